module seg_mbist
  import seg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic inject_enable,
  input  logic [3:0] inject_macro,
  output logic acknowledge,
  output logic [12:0] result,
  output logic hold,
  input  logic core_idle,
  output logic active,
  output logic finished,
  output bist_req_t bist_req,
  input  bist_resp_t bist_resp [11]
);

  localparam int MACROS = 11;
  localparam logic [2:0] ELEMENT_DONE = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    QUIET,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    SETTLE,
    REPORT,
    HANDBACK
  } state_t;

  state_t state;
  logic stale;
  logic [1:0] settle;
  logic core_idle_seen;
  logic inject_enable_run;
  logic [3:0] inject_macro_run;
  logic [MACROS-1:0] fail;
  logic pass;
  logic done;

  // march position
  // elements 0 to 5 are {up w0} {up r0 w1} {up r1 w0} {down r0 w1} {down r1 w0} {up r0}.
  logic [2:0] element;
  logic [8:0] address;
  logic second_op;
  logic single_op;
  logic descending;
  logic op_read;
  logic op_data;
  logic step_last;
  logic address_last;
  logic march_complete;
  logic march_stop;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element != 3'd0) && !second_op;
  assign op_data = op_read ? ~element[0] : element[0];
  assign step_last = single_op || second_op;
  assign address_last = descending ? (address == 9'd0) : (address == 9'd511);
  assign march_complete = element == ELEMENT_DONE;
  assign march_stop = march_complete || (!request && !second_op);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stale <= 1'b1;
      settle <= 2'd0;
      hold <= 1'b0;
      acknowledge <= 1'b0;
      finished <= 1'b0;
      core_idle_seen <= 1'b0;
      inject_enable_run <= 1'b0;
      inject_macro_run <= 4'd0;
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
      pass <= 1'b0;
      done <= 1'b0;
      bist_req <= '0;
    end else begin
      finished <= 1'b0;
      core_idle_seen <= core_idle && hold;

      // the request synchronizer reads low for its first cycles after reset
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end

      case (state)
        // a request still pending from before rst_n is answered without a test
        IDLE: begin
          if (!request && (settle == 2'd3)) begin
            stale <= 1'b0;
          end

          if (request && stale && (settle == 2'd3)) begin
            state <= HANDBACK;
            acknowledge <= 1'b1;
            pass <= 1'b0;
            done <= 1'b0;
          end else if (request && !stale) begin
            state <= WAIT_IDLE;
            hold <= 1'b1;
            inject_enable_run <= inject_enable;
            inject_macro_run <= inject_macro;
            element <= 3'd0;
            address <= 9'd0;
            second_op <= 1'b0;
            pass <= 1'b0;
            done <= 1'b0;
          end
        end

        WAIT_IDLE: begin
          if (!request) begin
            state <= REPORT;
          end else if (core_idle_seen) begin
            state <= QUIET;
          end
        end

        QUIET: begin
          state <= ENABLE;
          bist_req.enable <= 1'b1;
        end

        ENABLE, MARCH: begin
          if (march_stop) begin
            state <= DRAIN;
            bist_req.men <= 1'b0;
            bist_req.wen <= 1'b0;
            bist_req.ren <= 1'b0;
          end else begin
            state <= MARCH;
            bist_req.men <= 1'b1;
            bist_req.wen <= !op_read;
            bist_req.ren <= op_read;
            bist_req.addr <= address;
            bist_req.data <= op_data;

            if (!step_last) begin
              second_op <= 1'b1;
            end else begin
              second_op <= 1'b0;
              if (address_last) begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
              end else if (descending) begin
                address <= address - 9'd1;
              end else begin
                address <= address + 9'd1;
              end
            end
          end
        end

        DRAIN: begin
          state <= DISABLE;
          bist_req.enable <= 1'b0;
        end

        DISABLE: begin
          state <= SETTLE;
        end

        // the last read returns in this cycle
        SETTLE: begin
          state <= REPORT;
        end

        REPORT: begin
          state <= HANDBACK;
          done <= march_complete;
          pass <= march_complete && (fail == '0);
          acknowledge <= 1'b1;
          finished <= 1'b1;
          hold <= 1'b0;
        end

        HANDBACK: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // active from the grant to the hand-back, not while the page in progress drains
  assign active = (state != IDLE) && (state != WAIT_IDLE) && (state != HANDBACK);

  // expected data
  // bist_req.data carries the expected value of a read, and the wrappers return
  // the read three cycles after bist_req shows it, so the pipe has three stages.
  logic [2:0] expected;

  always_ff @(posedge clk) begin
    expected <= {expected[1:0], bist_req.data};
  end

  // compare
  logic [MACROS-1:0] response_check;
  logic [MACROS-1:0] response_ones;
  logic [MACROS-1:0] response_zeros;
  logic [MACROS-1:0] expected_ones;
  logic [MACROS-1:0] mismatch;

  for (genvar m = 0; m < MACROS; m++) begin : g_response
    bist_resp_t response;
    assign response = bist_resp[m];
    assign response_check[m] = response.check;
    assign response_ones[m] = response.ones;
    assign response_zeros[m] = response.zeros;
  end

  assign expected_ones = {MACROS{expected[2]}} ^ (inject_enable_run ? (MACROS'(1) << inject_macro_run) : '0);
  assign mismatch = response_check & ((expected_ones & ~response_ones) | (~expected_ones & ~response_zeros));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((state == IDLE) && request) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

  assign result = {fail, pass, done};

endmodule
