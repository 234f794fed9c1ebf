// Simulation model of fakeram7_256x32

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];
  string instance_path;

  initial instance_path = $sformatf("%m");

  // Apply a planted stuck bit to the word read
  function automatic logic [31:0] stored_word(input logic [7:0] address);
    stored_word = memory[address];
    if (lq_macro_fault_pkg::targets(instance_path, 32'(address))) begin
      stored_word &= ~(32'(1) << lq_macro_fault_pkg::fault_bit);
      stored_word |= 32'(lq_macro_fault_pkg::fault_value) << lq_macro_fault_pkg::fault_bit;
    end
  endfunction

  // Read the old word and replace it on a write
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
      for (int word = 0; word < $size(memory); word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= stored_word(addr_in);
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
