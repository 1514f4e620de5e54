module seg_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic tdo_enable,
  output logic bsr_capture,
  output logic bsr_shift,
  output logic bsr_update,
  output logic bsr_extest,
  input  logic bsr_tdo,
  output logic mbist_request,
  output logic mbist_inject_enable,
  output logic [3:0] mbist_inject_macro,
  input  logic mbist_acknowledge,
  input  logic [12:0] mbist_result
);

  localparam logic [3:0] OP_EXTEST = 4'b0000;
  localparam logic [3:0] OP_SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] OP_IDCODE = 4'b0010;
  localparam logic [3:0] OP_MBIST_RUN = 4'b1000;
  localparam logic [3:0] OP_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE = 32'h10E5_6001;

  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR_SCAN = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR_SCAN = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // controller
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case ({state, tms})
      {TEST_LOGIC_RESET, 1'b0}: state_next = RUN_TEST_IDLE;
      {TEST_LOGIC_RESET, 1'b1}: state_next = TEST_LOGIC_RESET;
      {RUN_TEST_IDLE, 1'b0}: state_next = RUN_TEST_IDLE;
      {RUN_TEST_IDLE, 1'b1}: state_next = SELECT_DR_SCAN;
      {SELECT_DR_SCAN, 1'b0}: state_next = CAPTURE_DR;
      {SELECT_DR_SCAN, 1'b1}: state_next = SELECT_IR_SCAN;
      {CAPTURE_DR, 1'b0}: state_next = SHIFT_DR;
      {CAPTURE_DR, 1'b1}: state_next = EXIT1_DR;
      {SHIFT_DR, 1'b0}: state_next = SHIFT_DR;
      {SHIFT_DR, 1'b1}: state_next = EXIT1_DR;
      {EXIT1_DR, 1'b0}: state_next = PAUSE_DR;
      {EXIT1_DR, 1'b1}: state_next = UPDATE_DR;
      {PAUSE_DR, 1'b0}: state_next = PAUSE_DR;
      {PAUSE_DR, 1'b1}: state_next = EXIT2_DR;
      {EXIT2_DR, 1'b0}: state_next = SHIFT_DR;
      {EXIT2_DR, 1'b1}: state_next = UPDATE_DR;
      {UPDATE_DR, 1'b0}: state_next = RUN_TEST_IDLE;
      {UPDATE_DR, 1'b1}: state_next = SELECT_DR_SCAN;
      {SELECT_IR_SCAN, 1'b0}: state_next = CAPTURE_IR;
      {SELECT_IR_SCAN, 1'b1}: state_next = TEST_LOGIC_RESET;
      {CAPTURE_IR, 1'b0}: state_next = SHIFT_IR;
      {CAPTURE_IR, 1'b1}: state_next = EXIT1_IR;
      {SHIFT_IR, 1'b0}: state_next = SHIFT_IR;
      {SHIFT_IR, 1'b1}: state_next = EXIT1_IR;
      {EXIT1_IR, 1'b0}: state_next = PAUSE_IR;
      {EXIT1_IR, 1'b1}: state_next = UPDATE_IR;
      {PAUSE_IR, 1'b0}: state_next = PAUSE_IR;
      {PAUSE_IR, 1'b1}: state_next = EXIT2_IR;
      {EXIT2_IR, 1'b0}: state_next = SHIFT_IR;
      {EXIT2_IR, 1'b1}: state_next = UPDATE_IR;
      {UPDATE_IR, 1'b0}: state_next = RUN_TEST_IDLE;
      {UPDATE_IR, 1'b1}: state_next = SELECT_DR_SCAN;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  logic in_reset;

  assign in_reset = state == TEST_LOGIC_RESET;

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= OP_IDCODE;
    end else if (in_reset) begin
      instruction <= OP_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // decode
  logic select_boundary;
  logic select_idcode;
  logic select_mbist_run;
  logic select_mbist_status;

  assign select_boundary = (instruction == OP_EXTEST) || (instruction == OP_SAMPLE_PRELOAD);
  assign select_idcode = instruction == OP_IDCODE;
  assign select_mbist_run = instruction == OP_MBIST_RUN;
  assign select_mbist_status = instruction == OP_MBIST_STATUS;

  assign bsr_capture = select_boundary && (state == CAPTURE_DR);
  assign bsr_shift = select_boundary && (state == SHIFT_DR);
  assign bsr_update = select_boundary && (state == UPDATE_DR);
  assign bsr_extest = instruction == OP_EXTEST;

  // bist handshake
  logic acknowledge_seen;
  logic run_start;
  logic [12:0] result_held;

  seg_sync #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(mbist_acknowledge),
    .q(acknowledge_seen)
  );

  // data registers
  logic bypass;
  logic [31:0] idcode_shift;
  logic [4:0] run_shift;
  logic [12:0] status_shift;
  logic capture;
  logic shift;

  assign capture = state == CAPTURE_DR;
  assign shift = state == SHIFT_DR;

  always_ff @(posedge tck) begin
    if (capture) begin
      bypass <= 1'b0;
    end else if (shift) begin
      bypass <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (capture && select_idcode) begin
      idcode_shift <= IDCODE;
    end else if (shift && select_idcode) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (capture && select_mbist_run) begin
      run_shift <= {mbist_inject_enable, mbist_inject_macro};
    end else if (shift && select_mbist_run) begin
      run_shift <= {tdi, run_shift[4:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (capture && select_mbist_status) begin
      status_shift <= result_held;
    end else if (shift && select_mbist_status) begin
      status_shift <= {tdi, status_shift[12:1]};
    end
  end

  // run request
  // a new run is taken only with the previous handshake fully returned to zero,
  // so the inject settings never change under a running BIST.
  assign run_start = (state == UPDATE_DR) && select_mbist_run && !mbist_request && !acknowledge_seen;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else if (in_reset) begin
      mbist_request <= 1'b0;
    end else if (run_start) begin
      mbist_request <= 1'b1;
    end else if (acknowledge_seen) begin
      mbist_request <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_inject_enable <= 1'b0;
      mbist_inject_macro <= 4'd0;
    end else if (run_start) begin
      mbist_inject_enable <= run_shift[4];
      mbist_inject_macro <= run_shift[3:0];
    end
  end

  // the result bus crosses from clk unsynchronized. It is stable while the
  // acknowledge is high, and it is sampled only once the synchronized acknowledge
  // is seen, then held here for MBIST_STATUS.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      result_held <= 13'd0;
    end else if (in_reset || run_start) begin
      result_held <= 13'd0;
    end else if (acknowledge_seen) begin
      result_held <= mbist_result;
    end
  end

  // tdo
  logic dr_out;

  always_comb begin
    if (select_boundary) begin
      dr_out = bsr_tdo;
    end else if (select_idcode) begin
      dr_out = idcode_shift[0];
    end else if (select_mbist_run) begin
      dr_out = run_shift[0];
    end else if (select_mbist_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr_out;
      end
    end
  end

endmodule
