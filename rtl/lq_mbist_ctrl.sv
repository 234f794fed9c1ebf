// Microcoded memory BIST controller

module lq_mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request_tck,
  input  logic         tap_reset_tck,
  input  logic         queue_empty,
  input  logic         ready_to_start,
  output logic         links_closed,
  output logic         running,
  output logic         done,
  output logic         fail_any,
  output logic         refused,
  output logic [149:0] diag,
  output logic         bist_active,
  output logic         bist_clear,
  output logic         bist_write,
  output logic         bist_read,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_diag_shift,
  output logic         bist_diag_out,
  input  logic         bist_diag_in
);

  localparam int MACROS = lq_pkg::BIST_MACROS;
  localparam int RECORD_BITS = lq_pkg::BIST_RECORD_BITS;
  localparam int CHAIN_BITS = MACROS * RECORD_BITS;
  localparam int DRAIN_CYCLES = 32;
  localparam int FLUSH_CYCLES = 2;
  localparam int SHIFT_CYCLES = 4 * CHAIN_BITS;
  localparam int SETTLE_CYCLES = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    RUN,
    FLUSH,
    SHIFT,
    SETTLE
  } phase_t;

  phase_t                  phase;
  logic [9:0]              wait_count;
  logic                    request_level;
  logic                    request_seen;
  logic                    request_edge;
  logic                    tap_reset;
  logic                    missed;
  logic                    may_start;
  logic                    started;
  logic [1:0]              background;
  logic [2:0]              element;
  logic [2:0]              operation;
  logic [5:0]              row;
  logic [1:0]              column;
  logic [13:0]             microcode;
  logic [13:0]             next_microcode;
  logic [1:0]              operation_code;
  logic                    moving_down;
  logic                    next_down;
  logic                    last_operation;
  logic                    last_address;
  logic                    pattern;
  logic [CHAIN_BITS-1:0]   chain_capture;
  logic [MACROS-1:0]       fail_flags;

  // March SS microcode, after "March Tests and Programmable BIST Controller"
  // A word is {down, last operation, operations 4..0}, each operation {write, value}.
  function automatic logic [13:0] march_element(input logic [2:0] index);
    case (index)
      3'd0: march_element = {1'b0, 3'd0, 10'b00_00_00_00_10};
      3'd1: march_element = {1'b0, 3'd4, 10'b11_00_10_00_00};
      3'd2: march_element = {1'b0, 3'd4, 10'b10_01_11_01_01};
      3'd3: march_element = {1'b1, 3'd4, 10'b11_00_10_00_00};
      3'd4: march_element = {1'b1, 3'd4, 10'b10_01_11_01_01};
      default: march_element = {1'b0, 3'd0, 10'b00_00_00_00_00};
    endcase
  endfunction

  // Synchronize the request level
  // The level is followed through rst_n too, so that a rise during reset is seen and refused
  // afterwards, while a level that stays high across the reset gives no edge.
  lq_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst_n (1'b1),
    .data_in (request_tck),
    .data_out (request_level)
  );

  lq_sync #(.WIDTH(1)) u_tap_reset_sync (
    .clk (clk),
    .rst_n (1'b1),
    .data_in (tap_reset_tck),
    .data_out (tap_reset)
  );

  // Detect a rising request
  always_ff @(posedge clk) begin
    request_seen <= request_level;
  end

  assign request_edge = request_level & ~request_seen;

  // Keep a rise during reset until the first cycle after it
  // Test-Logic-Reset also clears the record, which gives it a known value after power-up.
  always_ff @(posedge clk) begin
    if (rst_n || tap_reset) begin
      missed <= 1'b0;
    end else if (request_edge) begin
      missed <= 1'b1;
    end
  end

  assign may_start = queue_empty & ready_to_start;

  // Decode the current operation
  assign operation_code = microcode[2 * operation +: 2];
  assign moving_down = microcode[13];
  assign next_microcode = march_element(element == LAST_ELEMENT ? 3'd0 : element + 3'd1);
  assign next_down = next_microcode[13];
  assign last_operation = operation == microcode[12:10];
  assign last_address = moving_down ? {row, column} == 8'h00 : {row, column} == 8'hff;

  // Select the background bit
  always_comb begin
    case (background)
      2'd0: pattern = 1'b0;
      2'd1: pattern = row[0] ^ column[0];
      2'd2: pattern = row[0];
      default: pattern = column[0];
    endcase
  end

  // Step the program
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      background <= '0;
      element <= '0;
      microcode <= '0;
      operation <= '0;
      row <= '0;
      column <= '0;
      started <= 1'b0;
      links_closed <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail_any <= 1'b0;
      refused <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (request_edge && may_start) begin
            phase <= DRAIN;
            wait_count <= 10'(DRAIN_CYCLES - 1);
            links_closed <= 1'b1;
            refused <= 1'b0;
          end else if (request_edge || missed) begin
            refused <= 1'b1;
          end
        end

        // Close the links and let the pipelines empty
        DRAIN: begin
          wait_count <= wait_count - 10'd1;
          if (wait_count == '0 && may_start) begin
            phase <= CLEAR;
            started <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            fail_any <= 1'b0;
          end else if (wait_count == '0) begin
            phase <= IDLE;
            links_closed <= started;
            refused <= 1'b1;
          end
        end

        CLEAR: begin
          phase <= RUN;
          background <= '0;
          element <= '0;
          microcode <= march_element(3'd0);
          operation <= '0;
          row <= '0;
          column <= '0;
        end

        // Walk operations, then addresses, elements and backgrounds
        RUN: begin
          operation <= last_operation ? 3'd0 : operation + 3'd1;
          if (last_operation && last_address) begin
            element <= element == LAST_ELEMENT ? 3'd0 : element + 3'd1;
            microcode <= next_microcode;
            row <= {6{next_down}};
            column <= {2{next_down}};
            if (element == LAST_ELEMENT) begin
              background <= background + 2'd1;
            end
            if (element == LAST_ELEMENT && background == 2'd3) begin
              phase <= FLUSH;
              wait_count <= 10'(FLUSH_CYCLES - 1);
            end
          end else if (last_operation && moving_down) begin
            column <= column - 2'd1;
            row <= column == 2'd0 ? row - 6'd1 : row;
          end else if (last_operation) begin
            column <= column + 2'd1;
            row <= column == 2'd3 ? row + 6'd1 : row;
          end
        end

        // Let the last compare land before shifting
        FLUSH: begin
          wait_count <= wait_count - 10'd1;
          if (wait_count == '0) begin
            phase <= SHIFT;
            wait_count <= 10'(SHIFT_CYCLES - 1);
          end
        end

        // Shift the fail records out
        SHIFT: begin
          wait_count <= wait_count - 10'd1;
          if (wait_count == '0) begin
            phase <= SETTLE;
            wait_count <= 10'(SETTLE_CYCLES - 1);
          end
        end

        // Settle the fail flag ahead of done, which the TAP synchronizes separately
        SETTLE: begin
          wait_count <= wait_count - 10'd1;
          fail_any <= |fail_flags;
          if (wait_count == '0) begin
            phase <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // Register the broadcast bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_diag_shift <= 1'b0;
    end else begin
      bist_active <= running;
      bist_clear <= phase == CLEAR;
      bist_write <= phase == RUN && operation_code[1];
      bist_read <= phase == RUN && !operation_code[1];
      // Pulse the shift once every four cycles
      // The gaps let every bit pass once while collars see the bus up to one cycle apart and the chain returns up to three cycles late.
      bist_diag_shift <= phase == SHIFT && wait_count[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= {row, column};
    bist_data <= operation_code[0] ^ pattern;
  end

  assign bist_diag_out = 1'b0;

  // Collect the chain, last collar first
  always_ff @(posedge clk) begin
    if (bist_diag_shift) begin
      chain_capture <= {bist_diag_in, chain_capture[CHAIN_BITS-1:1]};
    end
  end

  // Reverse the record order so that store-set copy 0 sits at bit 0
  for (genvar record = 0; record < MACROS; record++) begin : g_record
    assign diag[record * RECORD_BITS +: RECORD_BITS] = chain_capture[(MACROS - 1 - record) * RECORD_BITS +: RECORD_BITS];
    assign fail_flags[record] = chain_capture[record * RECORD_BITS];
  end

endmodule
