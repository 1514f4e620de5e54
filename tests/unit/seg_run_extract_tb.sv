`timescale 1ns / 1ps

module seg_run_extract_tb;
  import seg_pkg::*;

  localparam int CTRL_NONE = 0;
  localparam int CTRL_SYNC = 1;
  localparam int CTRL_DISCARD = 2;
  localparam int CTRL_HOLD_ON = 3;
  localparam int CTRL_HOLD_OFF = 4;

  typedef struct {
    int ctrl;
    bit mark;
    bit eol;
    bit eop;
    logic [15:0] data;
    int lines;
  } entry_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beat_valid = 1'b0;
  logic beat_ready;
  logic [15:0] beat_data = '0;
  logic beat_eol = 1'b0;
  logic beat_eop = 1'b0;
  logic beat_mark = 1'b0;
  logic [13:0] beat_lines = '0;
  logic page_sync = 1'b0;
  logic discard_start = 1'b0;
  logic hold = 1'b0;
  logic page_active;
  logic discarding;
  logic out_valid;
  logic out_ready = 1'b0;
  item_t out_item;
  logic ev_overrun;
  logic ev_run_overflow;
  logic ev_y_overflow;
  logic ev_line_long;
  logic ev_partial_page;

  always #4.1665 clk = !clk;

  seg_run_extract dut (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_eol(beat_eol),
    .beat_eop(beat_eop),
    .beat_mark(beat_mark),
    .beat_lines(beat_lines),
    .page_sync(page_sync),
    .discard_start(discard_start),
    .hold(hold),
    .page_active(page_active),
    .discarding(discarding),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_item(out_item),
    .ev_overrun(ev_overrun),
    .ev_run_overflow(ev_run_overflow),
    .ev_y_overflow(ev_y_overflow),
    .ev_line_long(ev_line_long),
    .ev_partial_page(ev_partial_page)
  );

  entry_t entries [$];
  item_t expected [$];
  int errors = 0;
  int received = 0;
  int ready_percent = 70;

  // reference state
  bit ref_discard = 1'b1;
  bit ref_hold = 1'b0;
  bit ref_open = 1'b0;
  int ref_y = 0;
  int ref_beats = 0;
  logic [5119:0] ref_bits = '0;
  logic [7:0] ref_flags = '0;
  int expect_partial = 0;
  int expect_overrun = 0;
  int expect_run_overflow = 0;
  int expect_line_long = 0;
  int expect_y_overflow = 0;
  int seen_partial = 0;
  int seen_overrun = 0;
  int seen_run_overflow = 0;
  int seen_line_long = 0;
  int seen_y_overflow = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
    errors++;
  endtask

  function automatic item_t make(input logic [2:0] kind, input int xmin, input int xmax,
                                 input int ymin, input int ymax, input logic [7:0] flags);
    item_t item;
    item = '0;
    item.kind = kind;
    item.xmin = X_BITS'(xmin);
    item.xmax = X_BITS'(xmax);
    item.ymin = Y_BITS'(ymin);
    item.ymax = Y_BITS'(ymax);
    item.flags = flags;
    return item;
  endfunction

  task automatic ref_runs();
    int count;
    int x;
    int start;
    count = 0;
    x = 0;
    while (x < 16 * ref_beats) begin
      if (ref_bits[x]) begin
        start = x;
        while (x < 16 * ref_beats && ref_bits[x]) begin
          x++;
        end
        count++;
        if (count <= 512) begin
          expected.push_back(make(ITEM_RUN, start, x - 1, ref_y, ref_y, 8'h00));
        end else if (count == 513) begin
          expected.push_back(make(ITEM_TAG, start, 5119, ref_y, ref_y, 8'h02));
          ref_flags[PAGE_RUN_OVERFLOW] = 1'b1;
          expect_run_overflow++;
        end
      end else begin
        x++;
      end
    end
  endtask

  task automatic ref_page_end();
    expected.push_back(make(ITEM_PAGE, 0, 0, 0, (ref_y - 1 > 16383) ? 16383 : ref_y - 1, ref_flags));
    ref_y = 0;
    ref_flags = '0;
    ref_open = 1'b0;
  endtask

  task automatic ref_line_done();
    ref_y++;
    ref_beats = 0;
    ref_bits = '0;
  endtask

  task automatic ref_entry(input entry_t e);
    case (e.ctrl)
      CTRL_SYNC: begin
        ref_discard = 1'b0;
        return;
      end
      CTRL_DISCARD: begin
        ref_discard = 1'b1;
        return;
      end
      CTRL_HOLD_ON: begin
        ref_hold = 1'b1;
        return;
      end
      CTRL_HOLD_OFF: begin
        ref_hold = 1'b0;
        return;
      end
      default: begin
      end
    endcase
    if (e.mark) begin
      expect_overrun++;
    end
    if (!ref_open && (ref_discard || ref_hold)) begin
      expect_partial++;
      if (e.eop) begin
        ref_discard = 1'b0;
      end
      return;
    end
    ref_open = 1'b1;
    if (e.mark) begin
      if (ref_y <= 16383) begin
        ref_runs();
        expected.push_back(make(ITEM_TAG, (e.lines == 1) ? 16 * ref_beats : 0, 5119, ref_y,
                                (ref_y + e.lines - 1 > 16383) ? 16383 : ref_y + e.lines - 1, 8'h01));
      end
      for (int line = ref_y; line < ref_y + e.lines; line++) begin
        if (line <= 16383) begin
          expected.push_back(make(ITEM_LINE, 0, 0, 0, line, 8'h00));
        end else begin
          ref_flags[PAGE_Y_OVERFLOW] = 1'b1;
        end
      end
      if (ref_y <= 16383 && ref_y + e.lines - 1 >= 16383 && !(e.eop && ref_y + e.lines - 1 == 16383)) begin
        expect_y_overflow++;
      end
      ref_flags[PAGE_OVERRUN] = 1'b1;
      ref_y += e.lines;
      ref_beats = 0;
      ref_bits = '0;
      if (e.eop) begin
        ref_page_end();
      end
      return;
    end
    if (ref_beats < 320) begin
      ref_bits[16*ref_beats +: 16] = e.data;
      ref_beats++;
    end else begin
      ref_flags[PAGE_LINE_LONG] = 1'b1;
      expect_line_long++;
    end
    if (e.eol || e.eop) begin
      if (ref_y <= 16383) begin
        ref_runs();
        expected.push_back(make(ITEM_LINE, 0, 0, 0, ref_y, 8'h00));
        if (ref_y == 16383 && !e.eop) begin
          expect_y_overflow++;
        end
      end else begin
        ref_flags[PAGE_Y_OVERFLOW] = 1'b1;
      end
      ref_line_done();
    end
    if (e.eop) begin
      ref_page_end();
    end
  endtask

  // stimulus building
  function automatic logic [15:0] pattern(input int kind);
    case (kind)
      0: return 16'h0000;
      1: return 16'hffff;
      2: return 16'($urandom);
      3: return 16'($urandom & $urandom & $urandom);
      4: return 16'h5555;
      5: return 16'h8001;
      default: return 16'($urandom | $urandom);
    endcase
  endfunction

  task automatic add_beat(input logic [15:0] data, input bit eol, input bit eop);
    entry_t e;
    e = '{CTRL_NONE, 1'b0, eol, eop, data, 0};
    entries.push_back(e);
    ref_entry(e);
  endtask

  task automatic add_mark(input int lines, input bit eop);
    entry_t e;
    e = '{CTRL_NONE, 1'b1, 1'b1, eop, 16'h0000, lines};
    entries.push_back(e);
    ref_entry(e);
  endtask

  task automatic add_ctrl(input int ctrl);
    entry_t e;
    e = '{ctrl, 1'b0, 1'b0, 1'b0, 16'h0000, 0};
    entries.push_back(e);
    ref_entry(e);
  endtask

  task automatic add_line(input int beats, input int kind, input bit eop);
    for (int b = 0; b < beats; b++) begin
      add_beat(pattern(kind < 0 ? $urandom_range(6) : kind), b == beats - 1, eop && (b == beats - 1));
    end
  endtask

  task automatic add_partial(input int beats);
    for (int b = 0; b < beats; b++) begin
      add_beat(pattern($urandom_range(6)), 1'b0, 1'b0);
    end
  endtask

  task automatic add_random_page();
    int lines;
    lines = $urandom_range(1, 6);
    for (int line = 0; line < lines; line++) begin
      if ($urandom_range(9) == 0) begin
        int n;
        n = $urandom_range(1, 3);
        add_partial($urandom_range(0, 20));
        add_mark(n, line == lines - 1);
        if (line == lines - 1) begin
          return;
        end
      end else begin
        add_line($urandom_range(1, 40), -1, line == lines - 1);
      end
    end
  endtask

  // driver: inputs change on the falling edge, a transfer is seen just after it
  initial begin
    entry_t e;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      if (entries.size() == 0) begin
        beat_valid = 1'b0;
        @(negedge clk);
        continue;
      end
      e = entries.pop_front();
      if (e.ctrl != CTRL_NONE) begin
        beat_valid = 1'b0;
        do begin
          @(negedge clk);
          #1;
        end while (page_active);
        case (e.ctrl)
          CTRL_SYNC: page_sync = 1'b1;
          CTRL_DISCARD: discard_start = 1'b1;
          CTRL_HOLD_ON: hold = 1'b1;
          default: hold = 1'b0;
        endcase
        @(negedge clk);
        page_sync = 1'b0;
        discard_start = 1'b0;
        continue;
      end
      beat_valid = 1'b1;
      beat_data = e.data;
      beat_eol = e.eol;
      beat_eop = e.eop;
      beat_mark = e.mark;
      beat_lines = 14'(e.lines);
      #1;
      while (!beat_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
  end

  // output checker and event counters
  always @(negedge clk) begin
    out_ready = ($urandom_range(99) < ready_percent);
    #1;
    if (rst_n) begin
      seen_partial += int'(ev_partial_page);
      seen_overrun += int'(ev_overrun);
      seen_run_overflow += int'(ev_run_overflow);
      seen_line_long += int'(ev_line_long);
      seen_y_overflow += int'(ev_y_overflow);
    end
    if (out_valid && out_ready) begin
      received++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected item %p", out_item));
      end else begin
        item_t want;
        want = expected.pop_front();
        if (out_item != want) begin
          fail($sformatf("item %0d: got kind %0d x %0d..%0d y %0d..%0d flags %h, want kind %0d x %0d..%0d y %0d..%0d flags %h",
                         received, out_item.kind, out_item.xmin, out_item.xmax, out_item.ymin, out_item.ymax,
                         out_item.flags, want.kind, want.xmin, want.xmax, want.ymin, want.ymax, want.flags));
        end
      end
    end
  end

  task automatic wait_done();
    int quiet;
    quiet = 0;
    while (quiet < 50) begin
      @(negedge clk);
      quiet = (entries.size() == 0 && !beat_valid && !page_active && !out_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic check_count(input string name, input int seen, input int want);
    if (seen != want) begin
      fail($sformatf("%s events %0d, expected %0d", name, seen, want));
    end
  endtask

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    realtime start;
    int cycles;

    // partial page after reset is dropped
    add_line(5, 2, 1'b0);
    add_line(3, 2, 1'b1);
    add_line(4, -1, 1'b0);
    add_line(2, -1, 1'b1);
    wait_done();
    if (seen_partial == 0) begin
      fail("no partial page event");
    end

    // runs across word edges and the open run closed by the next word
    add_beat(16'hf000, 1'b0, 1'b0);
    add_beat(16'hffff, 1'b0, 1'b0);
    add_beat(16'h000f, 1'b0, 1'b0);
    add_beat(16'h8000, 1'b0, 1'b0);
    add_beat(16'h0000, 1'b0, 1'b0);
    add_beat(16'h8001, 1'b0, 1'b0);
    add_beat(16'h8001, 1'b0, 1'b0);
    add_beat(16'hffff, 1'b1, 1'b0);
    add_beat(16'h5555, 1'b0, 1'b0);
    add_beat(16'haaaa, 1'b1, 1'b1);

    // 600 runs on one line, and a mark with n = 3 cutting an open run
    add_line(75, 4, 1'b0);
    add_beat(16'h0001, 1'b0, 1'b0);
    add_line(75, 4, 1'b0);
    add_beat(16'h00ff, 1'b0, 1'b0);
    add_beat(16'hff00, 1'b0, 1'b0);
    add_mark(3, 1'b0);
    add_line(4, 2, 1'b0);
    add_beat(16'h8000, 1'b0, 1'b0);
    add_mark(1, 1'b0);
    add_line(2, 1, 1'b0);
    add_mark(2, 1'b1);
    wait_done();

    // a long line keeps only 320 beats
    add_line(324, 1, 1'b0);
    add_line(330, -1, 1'b1);

    // random pages with stalls
    for (int page = 0; page < 40; page++) begin
      add_random_page();
    end
    wait_done();

    // page sync ends the discard at once
    add_ctrl(CTRL_DISCARD);
    add_line(3, 2, 1'b0);
    add_ctrl(CTRL_SYNC);
    add_line(3, 2, 1'b1);
    wait_done();

    // hold with no page in progress drops entries, then the discard after a test
    add_ctrl(CTRL_HOLD_ON);
    add_line(4, 2, 1'b1);
    add_ctrl(CTRL_HOLD_OFF);
    add_ctrl(CTRL_DISCARD);
    add_line(2, 2, 1'b0);
    add_line(2, 2, 1'b1);
    add_line(3, 2, 1'b1);
    wait_done();

    // lines past 16383
    add_line(1, 2, 1'b0);
    add_mark(16380, 1'b0);
    add_line(2, 2, 1'b0);
    add_line(2, 2, 1'b0);
    add_line(2, 2, 1'b0);
    add_mark(2, 1'b0);
    add_line(2, 2, 1'b1);
    add_line(2, 6, 1'b1);
    wait_done();

    // rate: a beat a cycle when two runs end in one beat and none in the next
    ready_percent = 100;
    for (int b = 0; b < 300; b++) begin
      add_beat((b % 2) ? 16'h0000 : 16'h0f0f, b == 299, b == 299);
    end
    @(negedge clk);
    start = $realtime;
    wait_done();
    cycles = int'(($realtime - start) / 8.333) - 50;
    $display("300 beats took %0d cycles", cycles);
    if (cycles > 320) begin
      fail("beat rate below one a cycle");
    end

    check_count("partial page", seen_partial, expect_partial);
    check_count("overrun", seen_overrun, expect_overrun);
    check_count("run overflow", seen_run_overflow, expect_run_overflow);
    check_count("line long", seen_line_long, expect_line_long);
    check_count("y overflow", seen_y_overflow, expect_y_overflow);
    if (expected.size() != 0) begin
      fail($sformatf("%0d items never came", expected.size()));
    end
    $display("items %0d, run overflow %0d, line long %0d, y overflow %0d, partial %0d",
             received, seen_run_overflow, seen_line_long, seen_y_overflow, seen_partial);
    if (errors == 0) begin
      $display("PASS seg_run_extract_tb");
    end else begin
      $display("FAIL seg_run_extract_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
