`timescale 1ns / 1ps

module seg_tap_tb;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_enable;
  logic bsr_capture;
  logic bsr_shift;
  logic bsr_update;
  logic bsr_extest;
  logic bsr_tdo;
  logic mbist_request;
  logic mbist_inject_enable;
  logic [3:0] mbist_inject_macro;
  logic mbist_acknowledge = 1'b0;
  logic [12:0] mbist_result = 13'd0;
  logic [27:0] pad_in = 28'd0;
  logic [20:0] core_out = 21'd0;
  logic [20:0] pad_out;
  int errors = 0;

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
    .bsr_tdo(bsr_tdo),
    .mbist_request(mbist_request),
    .mbist_inject_enable(mbist_inject_enable),
    .mbist_inject_macro(mbist_inject_macro),
    .mbist_acknowledge(mbist_acknowledge),
    .mbist_result(mbist_result)
  );

  seg_boundary u_boundary (
    .tck(tck),
    .trst_n(trst_n),
    .capture(bsr_capture),
    .shift(bsr_shift),
    .update(bsr_update),
    .extest(bsr_extest),
    .tdi(tdi),
    .tdo(bsr_tdo),
    .pad_in(pad_in),
    .core_out(core_out),
    .pad_out(pad_out)
  );

  always #25 tck = ~tck;

  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // boundary order, cell 0 next to tdo, as {output, slot}
  bit cell_output [49];
  int cell_slot [49];

  task automatic add_cells(input bit output_cell, input int first_slot, input int count, inout int position);
    for (int i = 0; i < count; i++) begin
      cell_output[position] = output_cell;
      cell_slot[position] = first_slot + i;
      position++;
    end
  endtask

  initial begin
    int position;
    position = 0;
    add_cells(1'b0, 0, 5, position);
    add_cells(1'b1, 0, 2, position);
    add_cells(1'b0, 5, 3, position);
    add_cells(1'b1, 2, 19, position);
    add_cells(1'b0, 8, 20, position);
  end

  // one tck period: drive on the falling edge, sample tdo on the rising edge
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

  task automatic tap_reset_by_pin();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    #60;
    trst_n = 1'b1;
  endtask

  task automatic tap_reset_by_tms();
    for (int i = 0; i < 5; i++) begin
      go(1'b1);
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    go(1'b1);
    go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], captured[i]);
    end
    go(1'b1);
    go(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("ir capture %b", captured));
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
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

  function automatic logic [48:0] boundary_view(input logic [27:0] inputs, input logic [20:0] outputs);
    logic [48:0] view;
    for (int c = 0; c < 49; c++) begin
      view[c] = cell_output[c] ? outputs[cell_slot[c]] : inputs[cell_slot[c]];
    end
    return view;
  endfunction

  function automatic logic [20:0] output_cells(input logic [48:0] chain);
    logic [20:0] values;
    for (int c = 0; c < 49; c++) begin
      if (cell_output[c]) begin
        values[cell_slot[c]] = chain[c];
      end
    end
    return values;
  endfunction

  // tdo and its enable move only on the falling edge
  always @(tdo or tdo_enable) begin
    if (trst_n && tck) begin
      check(1'b0, "tdo changed outside the falling edge");
    end
  end

  always @(negedge tck) begin
    #1;
    check(tdo_enable == ((u_tap.state.name() == "SHIFT_DR") || (u_tap.state.name() == "SHIFT_IR")), "tdo_enable outside shift");
  end

  // state walk over every arc of the controller
  logic walk_tms [44] = '{1, 0, 0, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0,
                          1, 1, 0, 1, 0, 0, 1, 0, 0, 1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1};
  string walk_state [44] = '{
    "TEST_LOGIC_RESET", "RUN_TEST_IDLE", "RUN_TEST_IDLE", "SELECT_DR_SCAN", "CAPTURE_DR",
    "EXIT1_DR", "PAUSE_DR", "PAUSE_DR", "EXIT2_DR", "SHIFT_DR", "SHIFT_DR", "EXIT1_DR",
    "UPDATE_DR", "SELECT_DR_SCAN", "CAPTURE_DR", "SHIFT_DR", "EXIT1_DR", "PAUSE_DR",
    "EXIT2_DR", "UPDATE_DR", "RUN_TEST_IDLE", "SELECT_DR_SCAN", "SELECT_IR_SCAN", "CAPTURE_IR",
    "EXIT1_IR", "PAUSE_IR", "PAUSE_IR", "EXIT2_IR", "SHIFT_IR", "SHIFT_IR", "EXIT1_IR",
    "UPDATE_IR", "SELECT_DR_SCAN", "SELECT_IR_SCAN", "CAPTURE_IR", "SHIFT_IR", "EXIT1_IR",
    "PAUSE_IR", "EXIT2_IR", "UPDATE_IR", "RUN_TEST_IDLE", "SELECT_DR_SCAN", "SELECT_IR_SCAN",
    "TEST_LOGIC_RESET"
  };

  task automatic test_state_walk();
    tap_reset_by_pin();
    check(u_tap.state.name() == "TEST_LOGIC_RESET", "state after trst_n");
    for (int i = 0; i < 44; i++) begin
      go(walk_tms[i]);
      #1;
      check(u_tap.state.name() == walk_state[i], $sformatf("walk step %0d: %s, expected %s", i, u_tap.state.name(), walk_state[i]));
    end

    // five tms ones reach Test-Logic-Reset from every state
    for (int k = 0; k < 44; k++) begin
      tap_reset_by_pin();
      for (int i = 0; i <= k; i++) begin
        go(walk_tms[i]);
      end
      tap_reset_by_tms();
      #1;
      check(u_tap.state.name() == "TEST_LOGIC_RESET", $sformatf("tms reset from %s", walk_state[k]));
    end
    $display("state walk done");
  endtask

  task automatic test_idcode();
    logic [63:0] data;
    tap_reset_by_pin();
    go(1'b0);
    shift_dr(32, 64'd0, data);
    check(data[31:0] == 32'h10E5_6001, $sformatf("idcode after trst_n %h", data[31:0]));

    load_ir(4'b1111);
    tap_reset_by_tms();
    go(1'b0);
    shift_dr(32, 64'd0, data);
    check(data[31:0] == 32'h10E5_6001, $sformatf("idcode after tms reset %h", data[31:0]));

    load_ir(4'b0010);
    shift_dr(40, 64'hA5, data);
    check(data[39:0] == {8'hA5, 32'h10E5_6001}, $sformatf("idcode shift through %h", data[39:0]));
    $display("idcode done");
  endtask

  task automatic test_bypass();
    logic [63:0] data;
    logic [3:0] codes [4] = '{4'b1111, 4'b0101, 4'b0011, 4'b1110};
    tap_reset_by_pin();
    go(1'b0);
    for (int k = 0; k < 4; k++) begin
      load_ir(codes[k]);
      shift_dr(17, 64'h1_6A5C, data);
      check(data[16:0] == {16'h6A5C, 1'b0}, $sformatf("bypass with %b gives %h", codes[k], data[16:0]));
      check(!bsr_extest, "bypass drives the pads");
    end
    $display("bypass done");
  endtask

  task automatic test_boundary();
    logic [63:0] data;
    logic [48:0] pattern;
    logic [20:0] expected;

    tap_reset_by_pin();
    go(1'b0);

    // update register cleared by trst_n
    load_ir(4'b0000);
    check(pad_out == 21'd0, $sformatf("extest after trst_n %h", pad_out));
    core_out = 21'h15_A5A5;
    #1;
    check(pad_out == 21'd0, "extest follows core_out");
    load_ir(4'b0001);
    check(pad_out == core_out, "sample does not follow core_out");

    // sample
    for (int k = 0; k < 4; k++) begin
      pad_in = 28'($urandom());
      core_out = 21'($urandom());
      shift_dr(49, 64'd0, data);
      check(data[48:0] == boundary_view(pad_in, core_out), $sformatf("sample %h, expected %h", data[48:0], boundary_view(pad_in, core_out)));
      check(pad_out == core_out, "pads leave the core during sample");
    end

    // preload then extest
    pattern = 49'({$urandom(), $urandom()});
    expected = output_cells(pattern);
    shift_dr(49, {15'd0, pattern}, data);
    check(pad_out == core_out, "preload reached the pads");
    load_ir(4'b0000);
    check(pad_out == expected, $sformatf("extest %h, expected %h", pad_out, expected));
    core_out = ~core_out;
    #1;
    check(pad_out == expected, "extest follows core_out");

    // extest update lands on the falling edge in Update-DR
    go(1'b1);
    go(1'b0);
    go(1'b0);
    for (int i = 0; i < 49; i++) begin
      go(i == 48 ? 1'b1 : 1'b0);
    end
    go(1'b1);
    #1;
    check(u_tap.state.name() == "UPDATE_DR", "not in Update-DR");
    check(pad_out == expected, "update before the falling edge");
    @(negedge tck);
    #1;
    check(pad_out == output_cells(49'd0), "update after the falling edge");
    go(1'b0);

    // back to the core after a tms reset
    tap_reset_by_tms();
    #1;
    check(pad_out == core_out, "pads not returned to the core after reset");
    $display("boundary done");
  endtask

  initial begin
    #100;
    trst_n = 1'b1;
    test_state_walk();
    test_idcode();
    test_bypass();
    test_boundary();
    if (errors == 0) begin
      $display("PASS seg_tap_tb");
    end else begin
      $display("FAIL seg_tap_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
