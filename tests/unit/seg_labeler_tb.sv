`timescale 1ns / 1ps

module seg_labeler_tb;
  import seg_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  item_t in_item = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  item_t out_item;
  logic ev_label_exhausted;
  logic idle;
  bist_req_t bist_req = '0;
  bist_resp_t bist_resp [7];

  always #4.1665 clk = ~clk;

  seg_labeler dut (
    .clk(clk), .rst_n(rst_n),
    .in_valid(in_valid), .in_ready(in_ready), .in_item(in_item),
    .out_valid(out_valid), .out_ready(out_ready), .out_item(out_item),
    .ev_label_exhausted(ev_label_exhausted), .idle(idle),
    .bist_req(bist_req), .bist_resp(bist_resp)
  );

  // stimulus and expected items
  item_t stimulus [$];
  int stimulus_page [$];
  bit timed_page [$];
  int budget_page [$];
  string page_name [$];
  item_t expected [$];
  int page_number = 0;
  int line_y = 0;

  function automatic item_t make_item(logic [2:0] kind, int xmin, int xmax, int ymin, int ymax,
                                      int count, int flags);
    item_t item;
    item = '0;
    item.kind = kind;
    item.xmin = X_BITS'(xmin);
    item.xmax = X_BITS'(xmax);
    item.ymin = Y_BITS'(ymin);
    item.ymax = Y_BITS'(ymax);
    item.count = COUNT_BITS'(count);
    item.flags = 8'(flags);
    return item;
  endfunction

  task automatic push_item(item_t item);
    stimulus.push_back(item);
    stimulus_page.push_back(page_number);
  endtask

  task automatic begin_page(string name, bit timed, int budget = 0);
    page_name.push_back(name);
    timed_page.push_back(timed);
    budget_page.push_back(budget);
    line_y = 0;
  endtask

  task automatic add_run(int xs, int xe);
    push_item(make_item(ITEM_RUN, xs, xe, line_y, line_y, 0, 0));
  endtask

  task automatic end_line();
    push_item(make_item(ITEM_LINE, 0, 0, 0, line_y, 0, 0));
    line_y++;
  endtask

  task automatic end_page(int flags);
    push_item(make_item(ITEM_PAGE, 0, 0, 0, line_y - 1, 0, flags));
    page_number++;
  endtask

  task automatic add_row(string row);
    int x;
    x = 0;
    while (x < row.len()) begin
      if (row[x] == "#") begin
        int xs;
        xs = x;
        while (x < row.len() && row[x] == "#") begin
          x++;
        end
        add_run(xs, x - 1);
      end else begin
        x++;
      end
    end
    end_line();
  endtask

  task automatic add_picture(string name, string rows [$]);
    begin_page(name, 1'b0);
    foreach (rows[i]) begin
      add_row(rows[i]);
    end
    end_page(0);
  endtask

  // golden labeler
  localparam int FREE = 0;
  localparam int ROOT = 1;
  localparam int CHILD = 2;
  localparam int CLOSED = 3;

  int golden_state [512];
  int golden_parent [512];
  int golden_xmin [512];
  int golden_xmax [512];
  int golden_ymin [512];
  longint golden_count [512];
  bit golden_free [512];
  bit golden_waiting [512];
  bit golden_children [512];
  bit seen_previous [512];
  bit seen_current [512];
  int previous_xs [$];
  int previous_xe [$];
  int previous_label [$];
  int current_xs [$];
  int current_xe [$];
  int current_label [$];
  bit golden_exhausted;
  int golden_exhaust_events = 0;
  longint count_max = (longint'(1) << 27) - 1;

  function automatic void golden_page_start();
    for (int i = 0; i < 512; i++) begin
      golden_state[i] = FREE;
      golden_parent[i] = i;
      golden_free[i] = (i != 511);
      golden_waiting[i] = 0;
      golden_children[i] = 0;
      seen_previous[i] = 0;
      seen_current[i] = 0;
    end
    previous_xs.delete();
    previous_xe.delete();
    previous_label.delete();
    current_xs.delete();
    current_xe.delete();
    current_label.delete();
    golden_exhausted = 0;
  endfunction

  function automatic int golden_root(int label);
    while (golden_state[label] == CHILD) begin
      label = golden_parent[label];
    end
    return label;
  endfunction

  function automatic void golden_fold(int label, int xmin, int xmax, int ymin, longint count);
    if (xmin < golden_xmin[label]) golden_xmin[label] = xmin;
    if (xmax > golden_xmax[label]) golden_xmax[label] = xmax;
    if (ymin < golden_ymin[label]) golden_ymin[label] = ymin;
    golden_count[label] = golden_count[label] + count;
    if (golden_count[label] > count_max) golden_count[label] = count_max;
  endfunction

  function automatic void golden_create(int label, item_t run);
    golden_state[label] = ROOT;
    golden_parent[label] = label;
    golden_xmin[label] = int'(run.xmin);
    golden_xmax[label] = int'(run.xmax);
    golden_ymin[label] = int'(run.ymin);
    golden_count[label] = longint'(run.xmax) - longint'(run.xmin) + 1;
  endfunction

  function automatic void golden_run(item_t run);
    bit roots [512];
    bit any;
    int label;
    any = 0;
    for (int i = 0; i < 512; i++) roots[i] = 0;
    foreach (previous_xs[i]) begin
      if (previous_xe[i] + 1 < int'(run.xmin)) continue;
      if (previous_xs[i] > int'(run.xmax) + 1) break;
      roots[golden_root(previous_label[i])] = 1;
      any = 1;
    end
    if (!any) begin
      label = -1;
      for (int i = 0; i < 511; i++) begin
        if (golden_free[i]) begin
          label = i;
          break;
        end
      end
      if (label >= 0) begin
        golden_free[label] = 0;
        golden_create(label, run);
      end else begin
        golden_exhausted = 1;
        golden_exhaust_events++;
        label = 511;
        if (golden_state[label] == ROOT) begin
          golden_fold(label, int'(run.xmin), int'(run.xmax), int'(run.ymin),
                      longint'(run.xmax) - longint'(run.xmin) + 1);
        end else begin
          golden_create(label, run);
        end
      end
    end else begin
      label = -1;
      if (roots[511]) begin
        label = 511;
      end else begin
        for (int i = 0; i < 512; i++) begin
          if (roots[i]) begin
            label = i;
            break;
          end
        end
      end
      for (int other = 0; other < 512; other++) begin
        if (roots[other] && other != label) begin
          golden_fold(label, golden_xmin[other], golden_xmax[other], golden_ymin[other], golden_count[other]);
          golden_state[other] = CHILD;
          golden_parent[other] = label;
          golden_children[other] = 1;
        end
      end
      golden_fold(label, int'(run.xmin), int'(run.xmax), int'(run.ymin),
                  longint'(run.xmax) - longint'(run.xmin) + 1);
    end
    seen_current[label] = 1;
    current_xs.push_back(int'(run.xmin));
    current_xe.push_back(int'(run.xmax));
    current_label.push_back(label);
  endfunction

  function automatic void golden_close(int label, int ymax);
    expected.push_back(make_item(ITEM_COMP, golden_xmin[label], golden_xmax[label], golden_ymin[label],
                                 ymax, int'(golden_count[label]), (label == 511) ? 1 : 0));
  endfunction

  function automatic void golden_line(item_t item);
    bit closed [512];
    for (int label = 0; label < 512; label++) begin
      closed[label] = 0;
      if (seen_previous[label] && !seen_current[label] && golden_state[label] == ROOT) begin
        golden_close(label, int'(item.ymax) - 1);
        if (label == 511) begin
          golden_state[label] = FREE;
        end else begin
          golden_state[label] = CLOSED;
          closed[label] = 1;
        end
      end
    end
    for (int label = 0; label < 512; label++) begin
      if (golden_waiting[label]) begin
        golden_state[label] = FREE;
        golden_free[label] = 1;
      end
      golden_waiting[label] = closed[label] | golden_children[label];
      golden_children[label] = 0;
      seen_previous[label] = seen_current[label];
      seen_current[label] = 0;
    end
    previous_xs = current_xs;
    previous_xe = current_xe;
    previous_label = current_label;
    current_xs.delete();
    current_xe.delete();
    current_label.delete();
    expected.push_back(item);
  endfunction

  function automatic void golden_page(item_t item);
    item_t trailer;
    for (int label = 0; label < 512; label++) begin
      if (golden_state[label] == ROOT) begin
        golden_close(label, int'(item.ymax));
      end
    end
    trailer = item;
    if (golden_exhausted) trailer.flags[PAGE_LABEL_EXHAUSTED] = 1'b1;
    expected.push_back(trailer);
    golden_page_start();
  endfunction

  function automatic void golden_feed(item_t item);
    case (item.kind)
      ITEM_RUN: golden_run(item);
      ITEM_LINE: golden_line(item);
      ITEM_PAGE: golden_page(item);
      default: expected.push_back(item);
    endcase
  endfunction

  // test pictures
  task automatic build_pictures();
    string rows [$];

    rows = '{"..####..",
             ".#....#.",
             "#......#",
             "#......#",
             ".#....#.",
             "..####.."};
    add_picture("o", rows);

    rows = '{"#.###.###.",
             "##...#...#",
             "#....#...#",
             "#....#...#"};
    add_picture("m", rows);

    rows = '{"#....#..#...#",
             "#....#..#...#",
             "#....#...#.#.",
             ".####.....#.."};
    add_picture("U and V", rows);

    rows = '{"#.#.#.#...##.#..#",
             "#######....####..",
             "..#........#...##"};
    add_picture("run touching three above", rows);

    // runs of one root one to three runs apart, merges right behind each other
    rows = '{"##.##.##.##.##.##.##.##",
             "#####.#####.#####.#####",
             "#.#.#.#.#.#.#.#.#.#.#.#",
             "#.#.#.#.#.#.#.#.#.#.#.#",
             "#######################",
             "#.....#.....#.....#....",
             "###.###.#.###.#.#.#.###",
             ".#.#.#.#.#.#.#.#.#.#.#.",
             "#.#.#.#.#.#.#.#.#.#.#.#"};
    add_picture("in-flight folds and merges", rows);

    // nested arches give labels 0..4 from outside in, the wide run links them 4 to 0
    rows = '{"############################################################################################",
             "##......................................................................................##",
             "##........####################################################################..........##",
             "##........##..................................................................##........##",
             "##........##........####################################################......##........##",
             "##........##........##..................................................##....##........##",
             "##........##........##..........######################################..##....##........##",
             "##........##........##..........##..................................##..##....##........##",
             "##........##........##..........##..........##################......##..##....##........##",
             "##........##........##..........##..........##..............##......##..##....##........##",
             "##........##........##..........##..........##..............##......##..##....##........##",
             "##........##........##..........##..........##...........##############################.##",
             "##........##........##..........##..........##...........................................",
             "##........##........##..........##..........##..........................................."};
    add_picture("parent chain", rows);
  endtask

  int zigzag [4] = '{0, 1, 2, 1};

  task automatic build_dense_lines();
    // 512 one-pixel runs on every line, each under one run above
    begin_page("512 runs a line, aligned", 1'b1, 530);
    for (int y = 0; y < 6; y++) begin
      for (int k = 0; k < 512; k++) begin
        add_run(2 * k, 2 * k);
      end
      end_line();
    end
    end_page(0);

    // 512 runs a line, none touching the line above
    begin_page("512 runs a line, staggered", 1'b1, 1060);
    for (int y = 0; y < 4; y++) begin
      for (int k = 0; k < 512; k++) begin
        add_run(4 * k + 2 * (y % 2), 4 * k + 2 * (y % 2));
      end
      end_line();
    end
    end_page(0);

    // two-pixel strokes that zigzag by one pixel, so on falling lines every run
    // first passes a run above that ends left of it
    begin_page("512 runs a line, zigzag", 1'b1, 530);
    for (int y = 0; y < 12; y++) begin
      for (int k = 0; k < 512; k++) begin
        add_run(4 * k + zigzag[y % 4], 4 * k + zigzag[y % 4] + 1);
      end
      end_line();
    end
    end_page(0);
  endtask

  task automatic build_exhaustion();
    begin_page("label exhaustion", 1'b0);
    for (int k = 0; k < 300; k++) add_run(3 * k, 3 * k + 1);
    end_line();
    for (int k = 0; k < 300; k++) add_run(3 * k, 3 * k);
    end_line();
    for (int k = 0; k < 300; k++) add_run(1000 + 3 * k, 1000 + 3 * k);
    end_line();
    for (int k = 0; k < 299; k++) add_run(1000 + 3 * k, 1000 + 3 * k + 2);
    end_line();
    add_run(0, 4000);
    end_line();
    end_line();
    for (int k = 0; k < 520 && 4 * k + 1 < 5120; k++) add_run(4 * k, 4 * k + 1);
    end_line();
    end_page(0);
  endtask

  task automatic build_random(int pages);
    for (int p = 0; p < pages; p++) begin
      int width;
      int height;
      int density;
      width = 16 + $urandom_range(0, 200);
      height = 2 + $urandom_range(0, 40);
      density = $urandom_range(20, 65);
      begin_page($sformatf("random %0d (%0dx%0d, %0d%%)", p, width, height, density), 1'b0);
      for (int y = 0; y < height; y++) begin
        string row;
        row = "";
        for (int x = 0; x < width; x++) begin
          row = {row, ($urandom_range(0, 99) < density) ? "#" : "."};
        end
        if ($urandom_range(0, 9) == 0) begin
          push_item(make_item(ITEM_TAG, $urandom_range(0, 100), 5119, line_y, line_y, 0, 2));
        end
        if ($urandom_range(0, 15) == 0) begin
          end_line();
        end else begin
          add_row(row);
        end
      end
      end_page($urandom_range(0, 3));
    end
  endtask

  // drive
  int cycle = 0;
  int stimulus_index = 0;
  int input_gap_percent = 20;
  int ready_percent = 70;
  bit timed = 0;
  int budget = 0;
  int last_line_cycle = -1;
  int last_progress = 0;
  int errors = 0;
  int checked = 0;
  int exhaust_pulses = 0;
  int announced_page = -1;

  // hazards the pictures must reach inside the labeler
  int merges = 0;
  int resolves = 0;
  int read_clashes = 0;
  int forwards [4] = '{0, 0, 0, 0};
  int passes = 0;
  int double_pops = 0;
  int single_passes = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.step && dut.merge) merges++;
      if (dut.resolve_issue) resolves++;
      if (dut.step && dut.op_reads && dut.read_clash) read_clashes++;
      if (dut.step && dut.skip) passes++;
      if (dut.queue_pop_two) double_pops++;
      if (dut.step && dut.left0 && !dut.skip) single_passes++;
      if (dut.stage3.valid && dut.stage3.kind != 2'd0 && dut.stage3.kind != 2'd3) forwards[dut.stage3.forward]++;

      // the kit model is ideal here, the macro is not
      if (((dut.table_write && dut.table_read) || (dut.equiv_write && dut.equiv_read))
          && dut.write_label == dut.read_label) begin
        $display("ERROR: port B reads label %0d while port A writes it", dut.read_label);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        if (in_item.kind == ITEM_LINE && timed) begin
          if (last_line_cycle >= 0) begin
            $display("  line %0d taken %0d cycles after the line before", in_item.ymax, cycle - last_line_cycle);
            if (budget > 0 && cycle - last_line_cycle > budget) begin
              $display("ERROR: line %0d took more than %0d cycles", in_item.ymax, budget);
              errors++;
            end
          end
          last_line_cycle = cycle;
        end
        stimulus_index = stimulus_index + 1;
        in_valid <= 1'b0;
      end
      if ((!in_valid || in_ready) && stimulus_index < stimulus.size()) begin
        int page;
        page = stimulus_page[stimulus_index];
        if (page != announced_page) begin
          $display("page %0d: %s", page, page_name[page]);
          announced_page = page;
          timed = timed_page[page];
          budget = budget_page[page];
          last_line_cycle = -1;
        end
        if (timed || $urandom_range(0, 99) >= input_gap_percent) begin
          in_valid <= 1'b1;
          in_item <= stimulus[stimulus_index];
        end
      end
      out_ready <= timed || ($urandom_range(0, 99) < ready_percent);
    end
  end

  // check
  always @(posedge clk) begin
    if (rst_n && ev_label_exhausted) begin
      exhaust_pulses++;
    end
    if (rst_n && out_valid && out_ready) begin
      last_progress = cycle;
      if (expected.size() == 0) begin
        $display("ERROR: unexpected item kind %0d", out_item.kind);
        errors++;
      end else begin
        item_t want;
        want = expected.pop_front();
        if (out_item !== want) begin
          if (errors < 20) begin
            $display("ERROR: item %0d: got kind %0d flags %h box %0d..%0d x %0d..%0d count %0d",
                     checked, out_item.kind, out_item.flags, out_item.xmin, out_item.xmax,
                     out_item.ymin, out_item.ymax, out_item.count);
            $display("       expected kind %0d flags %h box %0d..%0d x %0d..%0d count %0d",
                     want.kind, want.flags, want.xmin, want.xmax, want.ymin, want.ymax, want.count);
          end
          errors++;
        end
        checked++;
      end
    end
    if (rst_n && cycle - last_progress > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog, no output for %0d cycles (%0d items left)", WATCHDOG_CYCLES, expected.size());
      $display("FAIL");
      $finish;
    end
  end

  initial begin
    int seed;
    int random_pages;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("pages=%d", random_pages)) random_pages = 40;
    void'($urandom(seed));
    $display("seed %0d", seed);

    build_pictures();
    build_dense_lines();
    build_exhaustion();
    build_random(random_pages);

    golden_page_start();
    foreach (stimulus[i]) begin
      golden_feed(stimulus[i]);
    end
    $display("%0d items in, %0d items expected", stimulus.size(), expected.size());

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (stimulus_index == stimulus.size() && expected.size() == 0);
    repeat (20) @(posedge clk);
    if (!idle) begin
      $display("ERROR: labeler not idle at the end");
      errors++;
    end
    if (exhaust_pulses != golden_exhaust_events) begin
      $display("ERROR: %0d exhaustion pulses, expected %0d", exhaust_pulses, golden_exhaust_events);
      errors++;
    end
    $display("merges %0d, parent reads %0d, read clashes %0d, reads from memory %0d, forwarded from 1/2/3 writes back %0d/%0d/%0d",
             merges, resolves, read_clashes, forwards[0], forwards[1], forwards[2], forwards[3]);
    $display("runs above passed with the next %0d, of them two popped %0d, passed alone %0d",
             passes, double_pops, single_passes);
    if (merges == 0 || resolves == 0 || read_clashes == 0 || forwards[1] == 0 || forwards[2] == 0 || forwards[3] == 0
        || passes == 0 || double_pops == 0 || single_passes == 0) begin
      $display("ERROR: a labeler hazard was not reached");
      errors++;
    end
    $display("%0d items checked, %0d errors, %0d cycles", checked, errors, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
