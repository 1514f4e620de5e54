`timescale 1ns / 1ps

module seg_out_tb;
  import seg_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic divider = 1'b0;
  logic out_clk_div;
  bit same_clock = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  item_t in_item = '0;
  logic out_stop = 1'b0;
  logic [15:0] out_data;
  logic out_valid;
  logic out_last;
  logic idle;
  logic page_done;
  logic [13:0] page_lines;
  logic [15:0] page_descs;

  always #4.1665 clk = !clk;

  // divided clock as the clock unit makes it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // +same_clock runs the output registers on clk, as in test mode
  assign out_clk_div = same_clock ? clk : divider;

  seg_out dut (
    .clk(clk),
    .rst_n(rst_n),
    .out_clk_div(out_clk_div),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_item(in_item),
    .out_stop(out_stop),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .idle(idle),
    .page_done(page_done),
    .page_lines(page_lines),
    .page_descs(page_descs)
  );

  logic [16:0] expected [$];
  int errors = 0;
  int words = 0;
  int gap_percent = 30;
  int pages_expected = 0;
  int pages_seen = 0;
  logic [29:0] page_reports [$];
  bit stopped = 1'b0;
  int words_after_stop = 0;
  int max_after_stop = 0;
  int busy_periods = 0;
  int valid_periods = 0;
  bit measuring = 1'b0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
    errors++;
  endtask

  task automatic send(input item_t item);
    @(negedge clk);
    while ($urandom_range(99) < gap_percent) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_item = item;
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_desc();
    item_t item;
    item = item_t'({$urandom, $urandom, $urandom, $urandom});
    item.kind = ITEM_DESC;
    item.dtype = 3'($urandom_range(3));
    expected.push_back({1'b0, item.dtype, item.xmin});
    expected.push_back({1'b0, item.flags[2:0], item.xmax});
    expected.push_back({1'b0, 2'b00, item.ymin});
    expected.push_back({1'b0, 2'b00, item.ymax});
    send(item);
  endtask

  task automatic send_page();
    item_t item;
    item = item_t'({$urandom, $urandom, $urandom, $urandom});
    item.kind = ITEM_PAGE;
    expected.push_back({1'b0, 3'b111, 13'd0});
    expected.push_back({1'b0, 8'd0, item.flags});
    expected.push_back({1'b0, 2'b00, item.ymax});
    expected.push_back({1'b1, item.count[15:0]});
    page_reports.push_back({item.ymax, item.count[15:0]});
    pages_expected++;
    send(item);
  endtask

  task automatic send_other();
    item_t item;
    item = item_t'({$urandom, $urandom, $urandom, $urandom});
    item.kind = ITEM_LINE;
    send(item);
  endtask

  // words are checked between divided clock edges
  always @(negedge out_clk_div) begin
    if (out_valid) begin
      words++;
      if (stopped) begin
        words_after_stop++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", out_data));
      end else begin
        logic [16:0] want;
        want = expected.pop_front();
        if ({out_last, out_data} != want) begin
          fail($sformatf("word %0d: got last %b data %h, want last %b data %h",
                         words, out_last, out_data, want[16], want[15:0]));
        end
      end
    end else if (out_last) begin
      fail("out_last without out_valid");
    end
    if (measuring) begin
      busy_periods++;
      valid_periods += int'(out_valid);
    end
  end

  always @(negedge clk) begin
    if (page_done) begin
      pages_seen++;
      if (page_reports.size() == 0) begin
        fail("page_done with no page");
      end else begin
        logic [29:0] report;
        report = page_reports.pop_front();
        if ({page_lines, page_descs} != report) begin
          fail("page_lines or page_descs wrong");
        end
      end
    end
  end

  task automatic wait_empty();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk);
      quiet = (idle && !out_valid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    #5000000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    same_clock = $test$plusargs("same_clock");
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0 || idle !== 1'b1) begin
      fail("out_valid or idle wrong in reset");
    end
    rst_n = 1'b1;

    // mixed traffic with gaps
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(5))
        0: send_page();
        1: send_other();
        default: send_desc();
      endcase
    end
    wait_empty();

    // back to back: one word every divided clock
    gap_percent = 0;
    fork
      begin
        for (int i = 0; i < 30; i++) begin
          send_desc();
        end
        send_page();
      end
      begin
        @(posedge out_valid);
        @(negedge out_clk_div);
        measuring = 1'b1;
        repeat (100) @(negedge out_clk_div);
        measuring = 1'b0;
      end
    join
    wait_empty();
    if (!same_clock && valid_periods != busy_periods) begin
      fail($sformatf("only %0d words in %0d divided clocks", valid_periods, busy_periods));
    end

    // stop held while the fifo fills, then released
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          send_desc();
        end
        send_page();
      end
      begin
        repeat (13) @(negedge out_clk_div);
        for (int trial = 0; trial < 6; trial++) begin
          #($urandom_range(1000, 17000) * 1ps);
          out_stop = 1'b1;
          stopped = 1'b1;
          words_after_stop = 0;
          repeat (60) @(posedge clk);
          if (words_after_stop > max_after_stop) begin
            max_after_stop = words_after_stop;
          end
          if (words_after_stop > 4) begin
            fail($sformatf("%0d words after out_stop rose", words_after_stop));
          end
          out_stop = 1'b0;
          stopped = 1'b0;
          repeat ($urandom_range(2, 30)) @(posedge clk);
        end
      end
    join
    wait_empty();

    if (expected.size() != 0) begin
      fail($sformatf("%0d words never came", expected.size()));
    end
    if (pages_seen != pages_expected) begin
      fail($sformatf("page_done %0d times, %0d pages", pages_seen, pages_expected));
    end
    $display("words %0d, pages %0d, most words after a stop %0d", words, pages_seen, max_after_stop);
    if (errors == 0) begin
      $display("PASS seg_out_tb");
    end else begin
      $display("FAIL seg_out_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
