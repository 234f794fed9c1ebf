// Find the oldest marked entry

module lq_oldest
  import lq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LQ_ENTRIES-1:0] offer,
  output logic                  index_valid,
  output logic [ENTRY_BITS-1:0] index
);

  localparam int LEAVES = 1 << ENTRY_BITS;

  // Binary tree in heap order: node k has children 2k and 2k+1, leaf k stands for entry
  // k - LEAVES, and each node passes on its lower child when that child has a mark.
  logic [2*LEAVES-1:1]   node_valid;
  logic [ENTRY_BITS-1:0] node_index [1:2*LEAVES-1];

  // Place the entries at the leaves
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < LQ_ENTRIES) begin : g_entry
      assign node_valid[LEAVES + leaf] = offer[leaf];
    end else begin : g_pad
      assign node_valid[LEAVES + leaf] = 1'b0;
    end
    assign node_index[LEAVES + leaf] = ENTRY_BITS'(leaf);
  end

  // Pick the lower marked child at each node
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    assign node_valid[node] = node_valid[2*node] || node_valid[2*node + 1];
    assign node_index[node] = node_valid[2*node] ? node_index[2*node] : node_index[2*node + 1];
  end

  // Register the index
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= node_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    index <= node_index[1];
  end

endmodule
