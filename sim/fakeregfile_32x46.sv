// Simulation model of fakeregfile_32x46

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];
  string instance_path;

  initial instance_path = $sformatf("%m");

  // Apply a planted stuck bit to the word read
  function automatic logic [45:0] stored_word(input logic [4:0] address);
    stored_word = memory[address];
    if (lq_macro_fault_pkg::targets(instance_path, 32'(address))) begin
      stored_word &= ~(46'(1) << lq_macro_fault_pkg::fault_bit);
      stored_word |= 46'(lq_macro_fault_pkg::fault_value) << lq_macro_fault_pkg::fault_bit;
    end
  endfunction

  // Write the bits selected by the mask
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int word = 0; word < $size(memory); word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the word before any write of the same edge
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= stored_word(raddr_in);
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
