// Test access port

module lq_tap #(
  parameter logic [31:0] IDCODE_VALUE = {4'h1, 16'h4c51, 11'h000, 1'b1}
) (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  input  logic         test_mode,
  output logic         tdo,
  output logic         mbist_request,
  output logic         logic_reset,
  input  logic         running,
  input  logic         done,
  input  logic         fail_any,
  input  logic         refused,
  input  logic [149:0] diag
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0010;
  localparam logic [3:0] MBIST_STATUS = 4'b0011;
  localparam logic [3:0] MBIST_DIAG = 4'b0100;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]   state;
  logic [3:0]   next_state;
  logic         tap_reset_n;
  logic [3:0]   instruction;
  logic [3:0]   instruction_shift;
  logic         select_idcode;
  logic         select_ctrl;
  logic         select_status;
  logic         select_diag;
  logic [3:0]   status_tck;
  logic [31:0]  idcode_shift;
  logic         ctrl_shift;
  logic [3:0]   status_shift;
  logic [149:0] diag_shift;
  logic         bypass_shift;
  logic         data_out;

  // Hold the TAP in reset during scan test
  assign tap_reset_n = trst_n & ~test_mode;

  // Follow the TMS state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift and load the instruction
  // Updates happen on the rising edge that leaves Update-IR or Update-DR, so tdo is the only falling-edge flop.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Decode the instruction, unused codes select BYPASS
  assign select_idcode = instruction == IDCODE;
  assign select_ctrl = instruction == MBIST_CTRL;
  assign select_status = instruction == MBIST_STATUS;
  assign select_diag = instruction == MBIST_DIAG;

  // Synchronize the controller status
  // The synchronizer stays out of the TAP reset because that reset is asynchronous and lq_sync resets synchronously.
  lq_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (tck),
    .rst_n (1'b1),
    .data_in ({refused, fail_any, done, running}),
    .data_out (status_tck)
  );

  // Capture and shift the data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      ctrl_shift <= mbist_request;
      status_shift <= status_tck;
      bypass_shift <= 1'b0;
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      ctrl_shift <= tdi;
      status_shift <= {tdi, status_shift[3:1]};
      bypass_shift <= tdi;
    end
  end

  // Take the fail records only once done has crossed
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_diag) begin
      diag_shift <= status_tck[1] ? diag : '0;
    end else if (state == SHIFT_DR && select_diag) begin
      diag_shift <= {tdi, diag_shift[149:1]};
    end
  end

  // Set the request level
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      mbist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_request <= ctrl_shift;
    end
  end

  // Flag Test-Logic-Reset for the core side
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      logic_reset <= 1'b1;
    end else begin
      logic_reset <= next_state == TEST_LOGIC_RESET;
    end
  end

  // Select the register in front of tdo
  always_comb begin
    if (state == SHIFT_IR) begin
      data_out = instruction_shift[0];
    end else if (select_idcode) begin
      data_out = idcode_shift[0];
    end else if (select_ctrl) begin
      data_out = ctrl_shift;
    end else if (select_status) begin
      data_out = status_shift[0];
    end else if (select_diag) begin
      data_out = diag_shift[0];
    end else begin
      data_out = bypass_shift;
    end
  end

  // Drive tdo from the falling edge
  always_ff @(negedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR || state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
