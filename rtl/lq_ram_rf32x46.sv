// Payload register file with BIST collar

module lq_ram_rf32x46 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_en,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        read_en,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_diag_shift,
  input  logic        bist_diag_in,
  output logic        bist_diag_out
);

  logic        test_write;
  logic        test_read;
  logic [4:0]  test_addr;
  logic [45:0] test_data;
  logic        macro_write;
  logic        macro_read;
  logic [4:0]  macro_write_addr;
  logic [4:0]  macro_read_addr;
  logic [45:0] macro_write_data;

  lq_mbist_collar #(
    .DEPTH (32),
    .WIDTH (46)
  ) u_collar (
    .clk (clk),
    .rst_n (rst_n),
    .bist_active (bist_active),
    .bist_clear (bist_clear),
    .bist_write (bist_write),
    .bist_read (bist_read),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_diag_shift (bist_diag_shift),
    .bist_diag_in (bist_diag_in),
    .bist_diag_out (bist_diag_out),
    .test_write (test_write),
    .test_read (test_read),
    .test_addr (test_addr),
    .test_data (test_data),
    .read_data (read_data)
  );

  // Give the ports to the collar in BIST
  assign macro_write = bist_active ? test_write : write_en;
  assign macro_read = bist_active ? test_read : read_en;
  assign macro_write_addr = bist_active ? test_addr : write_addr;
  assign macro_read_addr = bist_active ? test_addr : read_addr;
  assign macro_write_data = bist_active ? test_data : write_data;

  // Run both ports on the core clock
  fakeregfile_32x46 u_macro (
    .wclk (clk),
    .rclk (clk),
    .wen_in (macro_write),
    .ren_in (macro_read),
    .waddr_in (macro_write_addr),
    .raddr_in (macro_read_addr),
    .wdata_in (macro_write_data),
    .wmask_in ({46{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
