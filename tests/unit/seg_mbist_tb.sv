`timescale 1ns / 1ps

module seg_mbist_tb;
  import seg_pkg::*;

  localparam int MACROS = 11;
  localparam int MARCH_OPS = 5120;
  localparam int LAST_ELEMENT_START = 4608;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  int errors = 0;

  always #4.1665 clk = ~clk;
  always #25 tck = ~tck;

  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // tap side
  logic tdo;
  logic tdo_enable;
  logic bsr_capture;
  logic bsr_shift;
  logic bsr_update;
  logic bsr_extest;
  logic mbist_request;
  logic mbist_inject_enable;
  logic [3:0] mbist_inject_macro;
  logic acknowledge;
  logic [12:0] result;

  seg_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_enable(tdo_enable),
    .bsr_capture(bsr_capture),
    .bsr_shift(bsr_shift),
    .bsr_update(bsr_update),
    .bsr_extest(bsr_extest),
    .bsr_tdo(1'b0),
    .mbist_request(mbist_request),
    .mbist_inject_enable(mbist_inject_enable),
    .mbist_inject_macro(mbist_inject_macro),
    .mbist_acknowledge(acknowledge),
    .mbist_result(result)
  );

  // clk side
  logic request;
  logic hold;
  logic core_idle;
  logic active;
  logic finished;
  bist_req_t bist_req;
  bist_resp_t wrapper_resp [MACROS];
  bist_resp_t bist_resp [MACROS];

  seg_sync #(
    .WIDTH(1),
    .STAGES(2),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(mbist_request),
    .q(request)
  );

  seg_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .inject_enable(mbist_inject_enable),
    .inject_macro(mbist_inject_macro),
    .acknowledge(acknowledge),
    .result(result),
    .hold(hold),
    .core_idle(core_idle),
    .active(active),
    .finished(finished),
    .bist_req(bist_req),
    .bist_resp(bist_resp)
  );

  // memories, functional ports idle
  localparam int WORDS [MACROS] = '{512, 512, 512, 512, 512, 512, 512, 512, 512, 512, 256};
  localparam int BITS [MACROS] = '{32, 32, 16, 16, 32, 32, 16, 32, 64, 64, 64};
  localparam bit TWO_PORT [MACROS] = '{0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 0};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int AW = $clog2(WORDS[m]);
    if (TWO_PORT[m]) begin : g_2p
      logic [BITS[m]-1:0] a_rdata;
      logic [BITS[m]-1:0] b_rdata;
      seg_sram_2p #(
        .WORDS(WORDS[m]),
        .BITS(BITS[m])
      ) u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .a_en(1'b0),
        .a_we(1'b0),
        .a_addr('0),
        .a_wdata('0),
        .a_wmask('0),
        .a_rdata(a_rdata),
        .b_en(1'b0),
        .b_we(1'b0),
        .b_addr('0),
        .b_wdata('0),
        .b_wmask('0),
        .b_rdata(b_rdata),
        .bist_req(bist_req),
        .bist_resp(wrapper_resp[m])
      );
    end else begin : g_1p
      logic [BITS[m]-1:0] rdata;
      seg_sram_1p #(
        .WORDS(WORDS[m]),
        .BITS(BITS[m])
      ) u_sram (
        .clk(clk),
        .rst_n(rst_n),
        .en(1'b0),
        .we(1'b0),
        .addr('0),
        .wdata('0),
        .wmask('0),
        .rdata(rdata),
        .bist_req(bist_req),
        .bist_resp(wrapper_resp[m])
      );
    end
  end

  // stuck-at-zero bit on one macro, applied at its response
  int stuck_macro = -1;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      bist_resp[m] = wrapper_resp[m];
      if (m == stuck_macro) begin
        bist_resp[m].ones = 1'b0;
      end
    end
  end

  // pipeline model: a page in progress when the request arrives
  int busy_cycles = 0;
  int busy_left = 0;
  logic request_last = 1'b0;

  always @(posedge clk) begin
    request_last <= request;
    if (request && !request_last) begin
      busy_left <= busy_cycles;
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
    end
  end

  assign core_idle = busy_left == 0;

  // bus monitor
  int ops = 0;
  int reads = 0;
  int checks [MACROS];
  int finished_pulses = 0;
  logic enable_last = 1'b0;
  logic men_last = 1'b0;
  logic read_last = 1'b0;

  task automatic clear_counts();
    ops = 0;
    reads = 0;
    finished_pulses = 0;
    for (int m = 0; m < MACROS; m++) begin
      checks[m] = 0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_req.enable && !hold) begin
        check(1'b0, "bist enabled without hold");
      end
      if (bist_req.enable && !enable_last && (busy_left != 0)) begin
        check(1'b0, "bist enabled with the pipeline busy");
      end

      // men low in the cycles either side of an enable change
      if (bist_req.enable != enable_last) begin
        check(!men_last, "access in the cycle before an enable change");
        check(!bist_req.men, "access in the cycle after an enable change");
      end

      // a stop falls on a step boundary
      if (men_last && !bist_req.men && read_last && (ops < LAST_ELEMENT_START)) begin
        check(1'b0, $sformatf("march stopped inside a step after op %0d", ops));
      end

      if (bist_req.men) begin
        ops++;
        if (bist_req.ren) begin
          reads++;
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        if (wrapper_resp[m].check) begin
          checks[m]++;
        end
      end
      if (finished) begin
        finished_pulses++;
        check(!hold, "hold still high with finished");
      end

      enable_last = bist_req.enable;
      men_last = bist_req.men;
      read_last = bist_req.men && bist_req.ren;
    end else begin
      enable_last = 1'b0;
      men_last = 1'b0;
      read_last = 1'b0;
    end
  end

  // jtag
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic go(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic unused;
    go(1'b1);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], unused);
    end
    go(1'b1);
    go(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], data_out[i]);
    end
    go(1'b1);
    go(1'b0);
  endtask

  task automatic tap_reset_by_pin();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    #60;
    trst_n = 1'b1;
    go(1'b0);
  endtask

  task automatic start_run(input logic inject_enable, input logic [3:0] inject_macro);
    logic [31:0] unused;
    load_ir(4'b1000);
    shift_dr(5, {27'd0, inject_enable, inject_macro}, unused);
  endtask

  task automatic read_status(output logic [12:0] status);
    logic [31:0] data;
    load_ir(4'b1001);
    shift_dr(13, 32'd0, data);
    status = data[12:0];
  endtask

  task automatic wait_done(output logic [12:0] status);
    status = '0;
    load_ir(4'b1001);
    for (int poll = 0; poll < 200 && !status[0]; poll++) begin
      logic [31:0] data;
      repeat (20) @(posedge tck);
      shift_dr(13, 32'd0, data);
      status = data[12:0];
    end
  endtask

  task automatic wait_idle();
    for (int i = 0; i < 100000 && (u_mbist.state.name() != "IDLE" || mbist_request); i++) begin
      @(posedge clk);
    end
    check(u_mbist.state.name() == "IDLE", "bist not back to idle");
    repeat (4) @(posedge tck);
  endtask

  task automatic run_and_check(input logic inject_enable, input logic [3:0] inject_macro, input logic [12:0] expected, input string name);
    logic [12:0] status;
    clear_counts();
    start_run(inject_enable, inject_macro);
    wait_done(status);
    check(status == expected, $sformatf("%s: status %h, expected %h", name, status, expected));
    wait_idle();
    check(ops == MARCH_OPS, $sformatf("%s: %0d ops", name, ops));
    check(reads == 2560, $sformatf("%s: %0d reads", name, reads));
    for (int m = 0; m < MACROS; m++) begin
      check(checks[m] == ((WORDS[m] == 256) ? 1280 : 2560), $sformatf("%s: macro %0d returned %0d reads", name, m, checks[m]));
    end
    check(finished_pulses == 1, $sformatf("%s: %0d finished pulses", name, finished_pulses));
    check(!hold && !active && !bist_req.enable, $sformatf("%s: not released", name));
    $display("%s done, status %h", name, status);
  endtask

  task automatic wait_ops(input int count);
    while (ops < count) begin
      @(posedge clk);
    end
  endtask

  initial begin
    logic [12:0] status;

    #100;
    rst_n = 1'b1;
    trst_n = 1'b1;
    go(1'b0);

    read_status(status);
    check(status == 13'd0, $sformatf("status before any run %h", status));

    busy_cycles = 40;
    run_and_check(1'b0, 4'd0, 13'h0003, "pass");

    busy_cycles = 0;
    run_and_check(1'b1, 4'd4, 13'h0041, "inject u_comp_lo");
    run_and_check(1'b1, 4'd10, 13'h1001, "inject u_block_table");
    run_and_check(1'b1, 4'd0, 13'h0005, "inject u_run_start0");
    run_and_check(1'b1, 4'd12, 13'h0003, "inject unused number");

    stuck_macro = 7;
    run_and_check(1'b0, 4'd0, 13'h0201, "stuck bit in u_box_grid");
    stuck_macro = -1;

    // tap reset by pin in mid-march
    clear_counts();
    start_run(1'b0, 4'd0);
    wait_ops(1999);
    tap_reset_by_pin();
    wait_idle();
    check(ops < MARCH_OPS, $sformatf("trst_n: march ran to the end (%0d ops)", ops));
    check(finished_pulses == 1, "trst_n: no finished pulse");
    check(!u_mbist.done, "trst_n: done set");
    read_status(status);
    check(!status[0] && !status[1], $sformatf("trst_n: status %h", status));
    $display("tap reset by pin done after %0d ops", ops);
    run_and_check(1'b0, 4'd0, 13'h0003, "pass after trst_n");

    // tap reset by tms in mid-march, stopping inside an element
    clear_counts();
    start_run(1'b0, 4'd0);
    wait_ops(3001);
    for (int i = 0; i < 5; i++) begin
      go(1'b1);
    end
    go(1'b0);
    wait_idle();
    check(ops < MARCH_OPS, "tms reset: march ran to the end");
    check(finished_pulses == 1, "tms reset: no finished pulse");
    $display("tap reset by tms done after %0d ops", ops);
    run_and_check(1'b1, 4'd9, 13'h0801, "inject u_line_table after tms reset");

    // rst_n in mid-march: the held request starts a fresh run
    clear_counts();
    start_run(1'b0, 4'd0);
    wait_ops(2500);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!bist_req.enable && !hold && !acknowledge, "rst_n does not clear the bist");
    #40;
    rst_n = 1'b1;
    clear_counts();
    wait_done(status);
    check(status == 13'h0003, $sformatf("run after rst_n: status %h", status));
    wait_idle();
    check(ops == MARCH_OPS, $sformatf("run after rst_n: %0d ops", ops));
    $display("rst_n in mid-march done");

    if (errors == 0) begin
      $display("PASS seg_mbist_tb");
    end else begin
      $display("FAIL seg_mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
