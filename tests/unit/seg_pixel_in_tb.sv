`timescale 1ns / 1ps

module seg_pixel_in_tb;

  logic pix_clk = 1'b0;
  logic clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_eop = 1'b0;
  logic beat_valid;
  logic beat_ready = 1'b0;
  logic [15:0] beat_data;
  logic beat_eol;
  logic beat_eop;
  logic beat_mark;
  logic [13:0] beat_lines;

  always #10.0 pix_clk = !pix_clk;
  always #4.1665 clk = !clk;

  seg_pixel_in dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_eol(pix_eol),
    .pix_eop(pix_eop),
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_eol(beat_eol),
    .beat_eop(beat_eop),
    .beat_mark(beat_mark),
    .beat_lines(beat_lines)
  );

  // line lengths and page ends as sent
  int line_length [int];
  bit line_page_end [int];
  int lines_sent = 0;
  int pages_sent = 0;
  int errors = 0;

  // receive side state
  int expect_line = 0;
  int expect_beat = 0;
  int data_beats = 0;
  int marks = 0;
  int mark_lines = 0;
  int pages_seen = 0;
  int stall_percent = 0;
  int first_mark_lines = 0;
  int beats_before_mark = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
    errors++;
  endtask

  // beats carry their own line and beat number
  function automatic logic [15:0] tag(input int line, input int beat);
    return {line[6:0], beat[8:0]};
  endfunction

  task automatic send_line(input int beats, input bit page_end, input int gap_percent);
    for (int b = 0; b < beats; b++) begin
      @(negedge pix_clk);
      pix_valid = 1'b1;
      pix_data = tag(lines_sent, b);
      pix_eol = (b == beats - 1) && !page_end;
      pix_eop = (b == beats - 1) && page_end;
      while ($urandom_range(99) < gap_percent) begin
        @(negedge pix_clk);
        pix_valid = 1'b0;
      end
    end
    @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_eol = 1'b0;
    pix_eop = 1'b0;
    line_length[lines_sent] = beats;
    line_page_end[lines_sent] = page_end;
    lines_sent++;
    if (page_end) begin
      pages_sent++;
    end
  endtask

  // consumer
  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready) begin
      if (beat_mark) begin
        if (marks == 0) begin
          first_mark_lines = int'(beat_lines);
          beats_before_mark = data_beats;
        end
        marks++;
        mark_lines += int'(beat_lines);
        if (beat_lines == 0) begin
          fail("mark with no line");
        end
        if (beat_eop && !line_page_end[expect_line + int'(beat_lines) - 1]) begin
          fail($sformatf("mark eop but line %0d is no page end", expect_line + int'(beat_lines) - 1));
        end
        if (beat_eop) begin
          pages_seen++;
        end
        expect_line += int'(beat_lines);
        expect_beat = 0;
      end else begin
        data_beats++;
        if (beat_data != tag(expect_line, expect_beat)) begin
          fail($sformatf("beat %h, expected line %0d beat %0d", beat_data, expect_line, expect_beat));
        end
        if (beat_eol != (expect_beat == line_length[expect_line] - 1)) begin
          fail($sformatf("eol wrong on line %0d beat %0d", expect_line, expect_beat));
        end
        if (beat_eop != (beat_eol && line_page_end[expect_line])) begin
          fail($sformatf("eop wrong on line %0d", expect_line));
        end
        if (beat_eop) begin
          pages_seen++;
        end
        if (beat_eol) begin
          expect_line++;
          expect_beat = 0;
        end else begin
          expect_beat++;
        end
      end
    end
  end

  always @(negedge clk) begin
    beat_ready = ($urandom_range(99) >= stall_percent);
  end

  task automatic drain();
    stall_percent = 0;
    repeat (200) @(posedge clk);
  endtask

  task automatic check_lines(input string phase);
    if (expect_line != lines_sent) begin
      fail($sformatf("%s: %0d lines received, %0d sent", phase, expect_line, lines_sent));
    end
    $display("%s: lines %0d, data beats %0d, marks %0d (%0d lines), pages %0d of %0d sent",
             phase, expect_line, data_beats, marks, mark_lines, pages_seen, pages_sent);
  endtask

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    // beats during reset are ignored
    repeat (3) @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_eol = 1'b1;
    pix_eop = 1'b1;
    repeat (6) @(negedge pix_clk);
    pix_valid = 1'b0;
    pix_eol = 1'b0;
    pix_eop = 1'b0;
    pix_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (data_beats != 0 || marks != 0) begin
      fail("entry delivered from a beat during reset");
    end

    // clean traffic
    for (int line = 0; line < 6; line++) begin
      send_line(10 + line, line == 5, 20);
    end
    drain();
    check_lines("clean");
    if (marks != 0) begin
      fail("mark without overrun");
    end

    // reader stalled for whole lines: beats drop, marks carry the line ends
    stall_percent = 100;
    for (int line = 0; line < 12; line++) begin
      send_line(30, (line % 4) == 3, 0);
    end
    stall_percent = 0;
    for (int line = 0; line < 4; line++) begin
      send_line(8, line == 3, 0);
    end
    drain();
    check_lines("stalled");
    if (marks == 0) begin
      fail("no mark after overrun");
    end

    // 63 entries plus the output register hold beats, and one slot stays free for the mark
    if (beats_before_mark - 75 != 64 || first_mark_lines != 1) begin
      fail($sformatf("first overrun: %0d beats then a mark of %0d lines, expected 64 and 1",
                     beats_before_mark - 75, first_mark_lines));
    end

    // partial stall, a line damaged in its middle
    stall_percent = 85;
    for (int line = 0; line < 20; line++) begin
      send_line(40, (line % 5) == 4, 0);
    end
    drain();
    check_lines("slow reader");

    // page ends merge while a mark waits
    stall_percent = 100;
    for (int line = 0; line < 70; line++) begin
      send_line(1, 1'b1, 0);
    end
    stall_percent = 0;
    send_line(3, 1'b1, 0);
    drain();
    check_lines("merged pages");

    if (errors == 0) begin
      $display("PASS seg_pixel_in_tb");
    end else begin
      $display("FAIL seg_pixel_in_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
