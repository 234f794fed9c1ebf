// Bank address CAM and marks

module lq_cam
  import lq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Load writes in the bank input register
  input  logic [2:0]                 write_valid,
  input  logic [2:0][ENTRY_BITS-1:0] write_entry,
  input  logic [2:0][LINE_BITS-1:0]  write_line,
  input  logic [2:0][MASK_BITS-1:0]  write_mask,

  // Load writes at the bank pins
  input  logic [2:0][LINE_BITS-1:0]  arriving_line,
  input  logic [2:0][MASK_BITS-1:0]  arriving_mask,

  // Probe 0, probe 1 and snoop at the bank pins
  input  logic [2:0]                 search_valid,
  input  logic [2:0]                 filter_hit,
  input  logic [2:0][LINE_BITS-1:0]  search_line,
  input  logic [1:0][MASK_BITS-1:0]  probe_mask,
  input  logic [1:0][ENTRY_BITS-1:0] probe_from,
  input  logic [1:0][SSID_BITS-1:0]  probe_ssid,

  // Entry state
  input  logic [LQ_ENTRIES-1:0]      entry_valid,
  input  logic [LQ_ENTRIES-1:0]      entry_executed,
  input  logic [LQ_ENTRIES-1:0]      entry_dead,
  output logic [LQ_ENTRIES-1:0]      written,
  output logic [LQ_ENTRIES-1:0]      offer,

  // Marks of the oldest index
  input  logic [ENTRY_BITS-1:0]      read_index,
  output logic                       read_violated,
  output logic [SSID_BITS-1:0]       read_ssid
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (LQ_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [2:0] key_load;

  assign key_load = search_valid & filter_hit;

  // Compare searches with the writes arriving in the same cycle
  // Every write at the pins is in the bank input register during the compare, so its match
  // with each search is found here and stands in for the entry that it overwrites.
  logic [2:0][2:0] bypass_next;
  logic [2:0][2:0] bypass_match;

  for (genvar port = 0; port < 3; port++) begin : g_bypass
    for (genvar probe = 0; probe < 2; probe++) begin : g_probe
      assign bypass_next[probe][port] = (arriving_line[port] == search_line[probe]) &&
                                        (|(arriving_mask[port] & probe_mask[probe]));
    end
    assign bypass_next[2][port] = arriving_line[port] == search_line[2];
  end

  always_ff @(posedge clk) begin
    bypass_match <= bypass_next;
  end

  // Per-entry marks for the read mux
  logic                 violated [LQ_ENTRIES];
  logic [SSID_BITS-1:0] mark_ssid [LQ_ENTRIES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    // Search key registers of this group
    logic [2:0]                 key_valid;
    logic [2:0][LINE_BITS-1:0]  key_line;
    logic [1:0][MASK_BITS-1:0]  key_mask;
    logic [1:0][ENTRY_BITS-1:0] key_from;
    logic [1:0][SSID_BITS-1:0]  key_ssid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_valid <= '0;
      end else begin
        key_valid <= key_load;
      end
    end

    for (genvar search = 0; search < 3; search++) begin : g_key
      logic key_clk;

      lq_clock_gate u_key_gate (
        .clk       (clk),
        .enable    (key_load[search]),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
      );

      if (search < 2) begin : g_probe
        always_ff @(posedge key_clk) begin
          key_line[search] <= search_line[search];
          key_mask[search] <= probe_mask[search];
          key_from[search] <= probe_from[search];
          key_ssid[search] <= probe_ssid[search];
        end
      end else begin : g_snoop
        always_ff @(posedge key_clk) begin
          key_line[search] <= search_line[search];
        end
      end
    end

    for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : g_entry
      if (group * GROUP_SIZE + slot < LQ_ENTRIES) begin : g_used
        localparam int ENTRY = group * GROUP_SIZE + slot;

        // Decode the write ports
        logic [2:0] port_hit;

        for (genvar port = 0; port < 3; port++) begin : g_port
          assign port_hit[port] = write_valid[port] && (write_entry[port] == ENTRY_BITS'(ENTRY));
        end

        assign written[ENTRY] = |port_hit;

        // Store line and mask, the highest port winning
        logic                 entry_clk;
        logic [LINE_BITS-1:0] line;
        logic [MASK_BITS-1:0] mask;

        lq_clock_gate u_entry_gate (
          .clk       (clk),
          .enable    (written[ENTRY]),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          if (port_hit[2]) begin
            line <= write_line[2];
            mask <= write_mask[2];
          end else if (port_hit[1]) begin
            line <= write_line[1];
            mask <= write_mask[1];
          end else begin
            line <= write_line[0];
            mask <= write_mask[0];
          end
        end

        // Compare the stored address or the write bypass
        logic [2:0] stored_match;
        logic [2:0] bypass_result;
        logic [2:0] match;
        logic [1:0] younger;

        assign stored_match[0] = (line == key_line[0]) && (|(mask & key_mask[0]));
        assign stored_match[1] = (line == key_line[1]) && (|(mask & key_mask[1]));
        assign stored_match[2] = line == key_line[2];

        for (genvar search = 0; search < 3; search++) begin : g_search
          assign bypass_result[search] = port_hit[2] ? bypass_match[search][2] :
                                         port_hit[1] ? bypass_match[search][1] :
                                                       bypass_match[search][0];
        end

        assign match = key_valid & (written[ENTRY] ? bypass_result : stored_match);
        assign younger[0] = {1'b0, key_from[0]} <= (ENTRY_BITS+1)'(ENTRY);
        assign younger[1] = {1'b0, key_from[1]} <= (ENTRY_BITS+1)'(ENTRY);

        // Set marks on live, executed entries
        logic eligible;
        logic probe0_set;
        logic probe1_set;
        logic violated_set;
        logic snooped_set;
        logic snooped;
        logic ssid_load;

        assign eligible = entry_valid[ENTRY] && (entry_executed[ENTRY] || written[ENTRY]) &&
                          !entry_dead[ENTRY];
        assign probe0_set = match[0] && younger[0];
        assign probe1_set = match[1] && younger[1];
        assign violated_set = eligible && (probe0_set || probe1_set);
        assign snooped_set = eligible && match[2];
        assign ssid_load = violated_set && !violated[ENTRY];

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            violated[ENTRY] <= 1'b0;
            snooped <= 1'b0;
          end else begin
            violated[ENTRY] <= (violated[ENTRY] && !entry_dead[ENTRY]) || violated_set;
            snooped <= (snooped && !entry_dead[ENTRY]) || snooped_set;
          end
        end

        // Keep the ssid of the first marking probe
        always_ff @(posedge clk) begin
          if (ssid_load)
            mark_ssid[ENTRY] <= probe0_set ? key_ssid[0] : key_ssid[1];
        end

        assign offer[ENTRY] = (violated[ENTRY] || snooped) && !entry_dead[ENTRY];
      end
    end
  end

  // Read the marks of the oldest index
  assign read_violated = violated[read_index];
  assign read_ssid = mark_ssid[read_index];

endmodule
