// Bank line filter

module lq_bloom
  import lq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      filter_enable,
  input  logic                      clear,

  // Load writes in the bank input register
  input  logic [2:0]                set_valid,
  input  logic [2:0][LINE_BITS-1:0] set_line,

  // Load writes at the bank pins
  input  logic [2:0]                arriving_valid,
  input  logic [2:0][LINE_BITS-1:0] arriving_line,

  // Probe 0, probe 1 and snoop at the bank pins
  input  logic [2:0]                test_valid,
  input  logic [2:0][LINE_BITS-1:0] test_line,
  output logic [2:0]                hit,
  output logic [2:0]                skip
);

  logic [BLOOM_HALF_BITS-1:0] half0;
  logic [BLOOM_HALF_BITS-1:0] half1;

  // Hash every line
  logic [2:0][BLOOM_INDEX_BITS-1:0] set_index0;
  logic [2:0][BLOOM_INDEX_BITS-1:0] set_index1;
  logic [2:0][BLOOM_INDEX_BITS-1:0] arriving_index0;
  logic [2:0][BLOOM_INDEX_BITS-1:0] arriving_index1;
  logic [2:0][BLOOM_INDEX_BITS-1:0] test_index0;
  logic [2:0][BLOOM_INDEX_BITS-1:0] test_index1;

  always_comb begin
    for (int port = 0; port < 3; port++) begin
      set_index0[port] = bloom_hash0(set_line[port]);
      set_index1[port] = bloom_hash1(set_line[port]);
      arriving_index0[port] = bloom_hash0(arriving_line[port]);
      arriving_index1[port] = bloom_hash1(arriving_line[port]);
      test_index0[port] = bloom_hash0(test_line[port]);
      test_index1[port] = bloom_hash1(test_line[port]);
    end
  end

  // Decode the set ports
  logic [BLOOM_HALF_BITS-1:0] set_bits0;
  logic [BLOOM_HALF_BITS-1:0] set_bits1;

  always_comb begin
    set_bits0 = '0;
    set_bits1 = '0;
    for (int port = 0; port < 3; port++) begin
      if (set_valid[port]) begin
        set_bits0[set_index0[port]] = 1'b1;
        set_bits1[set_index1[port]] = 1'b1;
      end
    end
  end

  // Set or clear the filter
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      half0 <= '0;
      half1 <= '0;
    end else begin
      half0 <= half0 | set_bits0;
      half1 <= half1 | set_bits1;
    end
  end

  // Test each half with both write bypasses
  logic [2:0] found0;
  logic [2:0] found1;

  always_comb begin
    for (int test = 0; test < 3; test++) begin
      found0[test] = half0[test_index0[test]];
      found1[test] = half1[test_index1[test]];
      for (int port = 0; port < 3; port++) begin
        if (set_valid[port] && (set_index0[port] == test_index0[test]))
          found0[test] = 1'b1;
        if (set_valid[port] && (set_index1[port] == test_index1[test]))
          found1[test] = 1'b1;
        if (arriving_valid[port] && (arriving_index0[port] == test_index0[test]))
          found0[test] = 1'b1;
        if (arriving_valid[port] && (arriving_index1[port] == test_index1[test]))
          found1[test] = 1'b1;
      end
    end
  end

  assign hit = {3{~filter_enable}} | (found0 & found1);

  // Count skipped searches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= '0;
    end else begin
      skip <= test_valid & ~hit;
    end
  end

endmodule
