// Planted macro faults

package lq_macro_fault_pkg;

  // Fault description, set by a testbench
  bit          fault_enable = 1'b0;
  string       fault_instance = "";
  int unsigned fault_address = 0;
  int unsigned fault_bit = 0;
  bit          fault_value = 1'b0;

  // Count the instance names of a hierarchical path
  function automatic int name_count(input string path);
    int count;
    count = 1;
    for (int index = 0; index < path.len(); index++)
      if (path[index] == ".") count++;
    return count;
  endfunction

  // Take one instance name of a path, counted from its end, without the
  // escapes and spaces that a netlist's flattened names carry
  function automatic string name_from_end(input string path, input int position);
    string name;
    int seen;
    name = "";
    seen = 0;
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == ".") begin
        seen++;
        if (seen > position) break;
      end else if (seen == position && path[index] != "\\" && path[index] != " ") begin
        name = {path.substr(index, index), name};
      end
    end
    return name;
  endfunction

  // Match a macro path by its trailing instance names
  // A flattened netlist may prefix a name (u_payload becomes u_u_payload), so
  // each name of the fault's path need only end the path's name.
  function automatic bit targets(input string path, input int unsigned address);
    int wanted;
    string name;
    string part;
    if (!fault_enable || address != fault_address) return 1'b0;
    if (fault_instance.len() == 0) return 1'b0;
    wanted = name_count(fault_instance);
    if (wanted > name_count(path)) return 1'b0;
    for (int position = 0; position < wanted; position++) begin
      part = name_from_end(fault_instance, position);
      name = name_from_end(path, position);
      if (part.len() > name.len()) return 1'b0;
      if (name.substr(name.len() - part.len(), name.len() - 1) != part) return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
