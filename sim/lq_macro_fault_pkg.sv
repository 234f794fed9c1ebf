// Planted macro faults

package lq_macro_fault_pkg;

  // Fault description, set by a testbench
  bit          fault_enable = 1'b0;
  string       fault_instance = "";
  int unsigned fault_address = 0;
  int unsigned fault_bit = 0;
  bit          fault_value = 1'b0;

  // Match a macro path by its trailing instance names
  function automatic bit targets(input string path, input int unsigned address);
    int start;
    if (!fault_enable || address != fault_address) return 1'b0;
    if (fault_instance.len() == 0 || fault_instance.len() > path.len()) return 1'b0;
    start = path.len() - fault_instance.len();
    if (start > 0 && path.substr(start - 1, start - 1) != ".") return 1'b0;
    return path.substr(start, path.len() - 1) == fault_instance;
  endfunction

endpackage
