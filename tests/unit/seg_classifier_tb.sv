`timescale 1ns / 1ps

module seg_classifier_tb;
  import seg_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  thresholds_t thresholds;
  logic in_valid = 1'b0;
  logic in_ready;
  item_t in_item = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  item_t out_item;

  always #4.1665 clk = !clk;

  seg_classifier dut (
    .clk(clk),
    .rst_n(rst_n),
    .thresholds(thresholds),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_item(in_item),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_item(out_item)
  );

  item_t expected [$];
  thresholds_t page_thresholds;
  bit ref_open = 1'b0;
  int errors = 0;
  int received = 0;
  int ready_percent = 70;
  int gap_percent = 20;
  int class_count [4];

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
    errors++;
  endtask

  function automatic logic [1:0] classify(input item_t comp, input thresholds_t t);
    longint width;
    longint height;
    width = longint'(comp.xmax) - longint'(comp.xmin) + 1;
    height = longint'(comp.ymax) - longint'(comp.ymin) + 1;
    if (comp.flags[0]) begin
      return CLS_HALFTONE;
    end
    if (width <= t.noise_max && height <= t.noise_max) begin
      return CLS_NOISE;
    end
    if (width <= t.text_max && height <= t.text_max) begin
      return CLS_TEXT;
    end
    if ((height <= t.rule_thick && width >= t.rule_len) || (width <= t.rule_thick && height >= t.rule_len)) begin
      return CLS_RULE;
    end
    if (longint'(comp.count) * 256 >= longint'(t.halftone_density) * width * height) begin
      return CLS_HALFTONE;
    end
    return CLS_RULE;
  endfunction

  // the reference takes its thresholds at the edge where the first item of a page is accepted
  task automatic model(input item_t item);
    item_t result;
    if (!ref_open) begin
      page_thresholds = thresholds;
    end
    ref_open = (item.kind != ITEM_PAGE);
    result = item;
    result.count = '0;
    if (item.kind == ITEM_COMP) begin
      logic [1:0] cls;
      cls = classify(item, page_thresholds);
      class_count[cls]++;
      if (cls == CLS_NOISE) begin
        return;
      end
      result.kind = ITEM_BOX;
      result.cls = cls;
    end
    expected.push_back(result);
  endtask

  function automatic item_t random_comp(input int size);
    item_t item;
    int width;
    int height;
    item = '0;
    item.kind = ITEM_COMP;
    width = $urandom_range(1, size);
    height = $urandom_range(1, size);
    item.xmin = X_BITS'($urandom_range(0, 5120 - width));
    item.xmax = X_BITS'(int'(item.xmin) + width - 1);
    item.ymin = Y_BITS'($urandom_range(0, 16384 - height));
    item.ymax = Y_BITS'(int'(item.ymin) + height - 1);
    item.flags[0] = ($urandom_range(19) == 0);
    case ($urandom_range(3))
      0: item.count = COUNT_BITS'($urandom_range(1, width * height));
      1: item.count = COUNT_BITS'((longint'(width) * height * $urandom_range(0, 256)) / 256);
      2: item.count = COUNT_BITS'($urandom);
      default: item.count = COUNT_BITS'(width * height);
    endcase
    return item;
  endfunction

  function automatic item_t random_other(input logic [2:0] kind);
    item_t item;
    item = item_t'({$urandom, $urandom, $urandom, $urandom});
    item.kind = kind;
    item.cls = '0;
    item.dtype = '0;
    item.count = '0;
    return item;
  endfunction

  task automatic randomize_thresholds();
    thresholds.noise_max = X_BITS'($urandom_range(0, 4));
    thresholds.text_max = X_BITS'($urandom_range(0, 200));
    thresholds.rule_thick = X_BITS'($urandom_range(0, 16));
    thresholds.rule_len = X_BITS'($urandom_range(0, 400));
    thresholds.halftone_density = 8'($urandom);
  endtask

  // called on a falling edge, returns on the falling edge after the transfer
  task automatic send(input item_t item);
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
    model(item);
    @(negedge clk);
  endtask

  always @(negedge clk) begin
    out_ready = ($urandom_range(99) < ready_percent);
    #1;
    if (out_valid && out_ready) begin
      received++;
      if (expected.size() == 0) begin
        fail("unexpected item");
      end else begin
        item_t want;
        want = expected.pop_front();
        if (out_item != want) begin
          fail($sformatf("item %0d: got kind %0d cls %0d x %0d..%0d y %0d..%0d flags %h, want kind %0d cls %0d x %0d..%0d y %0d..%0d flags %h",
                         received, out_item.kind, out_item.cls, out_item.xmin, out_item.xmax, out_item.ymin,
                         out_item.ymax, out_item.flags, want.kind, want.cls, want.xmin, want.xmax, want.ymin,
                         want.ymax, want.flags));
        end
      end
    end
  end

  task automatic wait_empty();
    int quiet;
    quiet = 0;
    in_valid = 1'b0;
    while (quiet < 20) begin
      @(negedge clk);
      quiet = (expected.size() == 0) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    #5000000;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    int start_received;
    int stalls;

    thresholds = '0;
    thresholds.noise_max = 13'd2;
    thresholds.text_max = 13'd128;
    thresholds.rule_thick = 13'd8;
    thresholds.rule_len = 13'd256;
    thresholds.halftone_density = 8'd64;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // a new text limit written during page 0 applies from page 1
    send(random_other(ITEM_LINE));
    for (int i = 0; i < 6; i++) begin
      send(random_comp(100));
    end
    thresholds.text_max = 13'd0;
    for (int i = 0; i < 6; i++) begin
      send(random_comp(100));
    end
    send(random_other(ITEM_PAGE));
    gap_percent = 0;
    for (int i = 0; i < 6; i++) begin
      send(random_comp(100));
    end
    send(random_other(ITEM_PAGE));
    thresholds.text_max = 13'd128;
    send(random_comp(100));
    send(random_other(ITEM_PAGE));
    wait_empty();

    // random pages, thresholds written at random times
    gap_percent = 20;
    for (int page = 0; page < 60; page++) begin
      int items;
      items = $urandom_range(0, 40);
      for (int i = 0; i < items; i++) begin
        if ($urandom_range(9) == 0) begin
          randomize_thresholds();
        end
        case ($urandom_range(9))
          0: send(random_other(ITEM_LINE));
          1: send(random_other(ITEM_TAG));
          2: send(random_comp(5120));
          3: send(random_comp(4));
          default: send(random_comp(400));
        endcase
      end
      send(random_other(ITEM_PAGE));
    end
    wait_empty();

    // one item a cycle with the output always ready
    ready_percent = 100;
    gap_percent = 0;
    stalls = 0;
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          send(random_comp(300));
        end
        in_valid = 1'b0;
      end
      begin
        repeat (210) begin
          @(negedge clk);
          #2;
          stalls += int'(in_valid && !in_ready);
        end
      end
    join
    send(random_other(ITEM_PAGE));
    wait_empty();
    if (stalls != 0) begin
      fail($sformatf("%0d stalls with the output ready", stalls));
    end

    $display("items %0d, text %0d rule %0d halftone %0d noise %0d", received,
             class_count[CLS_TEXT], class_count[CLS_RULE], class_count[CLS_HALFTONE], class_count[CLS_NOISE]);
    if (errors == 0) begin
      $display("PASS seg_classifier_tb");
    end else begin
      $display("FAIL seg_classifier_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
