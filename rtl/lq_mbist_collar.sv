// Memory BIST collar

module lq_mbist_collar #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_active,
  input  logic                 bist_clear,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_diag_shift,
  input  logic                 bist_diag_in,
  output logic                 bist_diag_out,
  output logic                 test_write,
  output logic                 test_read,
  output logic [ADDR_BITS-1:0] test_addr,
  output logic [WIDTH-1:0]     test_data,
  input  logic [WIDTH-1:0]     read_data
);

  localparam int BIT_BITS = lq_pkg::BIST_BIT_BITS;
  localparam int RECORD_BITS = lq_pkg::BIST_RECORD_BITS;

  logic                   in_range;
  logic                   compare_valid;
  logic                   expected_bit;
  logic [7:0]             compare_addr;
  logic [WIDTH-1:0]       mismatch;
  logic [BIT_BITS-1:0]    failing_bit;
  logic [RECORD_BITS-1:0] record;
  logic                   diag_hold;

  // Skip addresses beyond this macro
  assign in_range = {1'b0, bist_addr} < 9'(DEPTH);

  // Drive the macro ports
  assign test_write = bist_active & bist_write & in_range;
  assign test_read = bist_active & bist_read & in_range;
  assign test_addr = bist_addr[ADDR_BITS-1:0];
  assign test_data = {WIDTH{bist_data}};

  // Hold the expected word for the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= test_read;
    end
  end

  always_ff @(posedge clk) begin
    expected_bit <= bist_data;
    compare_addr <= bist_addr;
  end

  // Compare and find the lowest failing bit
  assign mismatch = read_data ^ {WIDTH{expected_bit}};

  always_comb begin
    failing_bit = '0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (mismatch[index]) begin
        failing_bit = BIT_BITS'(index);
      end
    end
  end

  // Take the upstream bit between shift pulses
  // A store-set collar sees each pulse one cycle before a bank collar, which registers the bus again, so the bit is taken before it moves.
  always_ff @(posedge clk) begin
    if (!bist_diag_shift) begin
      diag_hold <= bist_diag_in;
    end
  end

  // Keep the first fail, shift the record out
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      record <= '0;
    end else if (bist_diag_shift) begin
      record <= {diag_hold, record[RECORD_BITS-1:1]};
    end else if (compare_valid && |mismatch && !record[0]) begin
      record <= {failing_bit, compare_addr, 1'b1};
    end
  end

  assign bist_diag_out = record[0];

endmodule
