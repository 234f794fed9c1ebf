// Store-set SRAM with BIST collar

module lq_ram_sp256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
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
  logic [7:0]  test_addr;
  logic [31:0] test_data;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_addr;
  logic [31:0] macro_write_data;

  lq_mbist_collar #(
    .DEPTH (256),
    .WIDTH (32)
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

  // Give the port to the collar in BIST
  assign macro_enable = bist_active ? test_write | test_read : enable;
  assign macro_write = bist_active ? test_write : write_en;
  assign macro_addr = bist_active ? test_addr : addr;
  assign macro_write_data = bist_active ? test_data : write_data;

  fakeram7_256x32 u_macro (
    .clk (clk),
    .ce_in (macro_enable),
    .we_in (macro_write),
    .addr_in (macro_addr),
    .wd_in (macro_write_data),
    .rd_out (read_data)
  );

endmodule
