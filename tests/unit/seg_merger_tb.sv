`timescale 1ns / 1ps

// The k-th loop_write answers the k-th loop_read, so the limit holds exactly when no write comes
// without an earlier read and every read is written by its LIMIT-th cycle after.
module seg_merger_loop_check #(
  parameter int LIMIT = 5
) (
  input logic clk,
  input logic rst_n,
  input logic loop_read,
  input logic loop_write,
  input logic search_read
);

  int reads = 0;
  int writes = 0;
  int overlaps = 0;
  int longest = 0;
  int read_cycles [$];
  int cycle = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads <= 0;
      writes <= 0;
      overlaps <= 0;
    end else begin
      reads <= reads + int'(loop_read);
      writes <= writes + int'(loop_write);
      overlaps <= overlaps + int'(loop_read && loop_write);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) loop_write |-> writes < reads)
    else $error("loop_write without an earlier loop_read");

  assert property (@(posedge clk) disable iff (!rst_n) writes + int'(loop_write) >= $past(reads + int'(loop_read), LIMIT))
    else $error("loop_read not followed by its loop_write within %0d cycles", LIMIT);

  assert property (@(posedge clk) disable iff (!rst_n) loop_write == $past(loop_read, 3))
    else $error("loop_write not exactly three cycles after loop_read");

  // a search reads table lines only while every box compared before it has been written, so a line it
  // takes out of the table is seen by no other box until its own box writes the merged record
  assert property (@(posedge clk) disable iff (!rst_n) search_read |-> reads == writes && !loop_read && !loop_write)
    else $error("table line read by a search while a box is in the merge loop");

  // longest read to write, for the report only
  always @(posedge clk) begin
    cycle++;
    if (rst_n && loop_read) begin
      read_cycles.push_back(cycle);
    end
    if (rst_n && loop_write && read_cycles.size() != 0) begin
      longest = (cycle - read_cycles[0] > longest) ? cycle - read_cycles[0] : longest;
      void'(read_cycles.pop_front());
    end
  end

endmodule

// a LINE or PAGE item starts only when no box is in either stage and no work is left behind; the counts
// show that the pages reach the tight cases
module seg_merger_order_check (
  input logic       clk,
  input logic       rst_n,
  input logic       line_start,
  input logic       boxes_pending,
  input logic       evict_write,
  input logic       search_read,
  input logic       loop_read,
  input logic       loop_write,
  input logic       table_join,
  input logic       cell_write_back,
  input logic [8:0] write_back_cell,
  input logic       victim_read,
  input logic [8:0] victim_cell
);

  int line_after_evict = 0;
  int victim_after_write_back = 0;
  int read_after_write = 0;
  int compare_after_join = 0;
  logic       evict_write_q;
  logic       loop_write_q;
  logic [1:0] table_join_q;
  logic       cell_write_back_q;
  logic [8:0] write_back_cell_q;

  always_ff @(posedge clk) begin
    evict_write_q <= evict_write;
    loop_write_q <= loop_write;
    table_join_q <= {table_join_q[0], table_join};
    cell_write_back_q <= cell_write_back;
    write_back_cell_q <= write_back_cell;
    if (rst_n) begin
      line_after_evict <= line_after_evict + int'(line_start && evict_write_q);
      victim_after_write_back <= victim_after_write_back
                               + int'(victim_read && cell_write_back_q && victim_cell == write_back_cell_q);
      read_after_write <= read_after_write + int'(search_read && loop_write_q);
      compare_after_join <= compare_after_join + int'(loop_read && table_join_q != '0);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) line_start |-> !boxes_pending)
    else $error("LINE or PAGE item started with a box or its work still in the merger");

endmodule

module seg_merger_tb;
  import seg_pkg::*;

  parameter int MERGE_COMPARATORS = 8;
  parameter int SEED = 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  thresholds_t thresholds;
  logic        in_valid = 1'b0;
  logic        in_ready;
  item_t       in_item = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  item_t       out_item;
  logic        idle;
  logic        perf_busy;
  logic        perf_text_box;
  bist_req_t   bist_req = '0;
  bist_resp_t  bist_resp [4];

  always #4.166 clk = ~clk;

  seg_merger #(.MERGE_COMPARATORS(MERGE_COMPARATORS)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .thresholds(thresholds),
    .in_valid(in_valid), .in_ready(in_ready), .in_item(in_item),
    .out_valid(out_valid), .out_ready(out_ready), .out_item(out_item),
    .idle(idle), .perf_busy(perf_busy), .perf_text_box(perf_text_box),
    .bist_req(bist_req), .bist_resp(bist_resp)
  );

  // merge loop limit on the loop signals of the specification
  bind seg_merger seg_merger_loop_check #(.LIMIT(5)) u_loop_check (
    .clk(clk), .rst_n(rst_n), .loop_read(loop_read), .loop_write(loop_write),
    .search_read(line_en && !line_we && walk_active && !walk_close)
  );

  bind seg_merger seg_merger_order_check u_order_check (
    .clk(clk), .rst_n(rst_n), .line_start(state[S_DISPATCH] && state_next[S_LINE_MARK]),
    .boxes_pending(search_valid || loop_read || loop_union1 || loop_union2 || loop_write || loop_work),
    .evict_write(state[S_EVICT_DATA]), .search_read(line_en && !line_we && walk_active && !walk_close),
    .loop_read(loop_read), .loop_write(loop_write), .table_join(table_join),
    .cell_write_back(state[S_WALK_NEXT] && walk_dirty), .write_back_cell(walk_cell),
    .victim_read(loop_union1 && evict_now), .victim_cell(evict_cell)
  );

  // golden model of the merge rules, with unbounded sets
  typedef struct {
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    int count;
  } rec_t;

  rec_t lines [$];
  rec_t blocks [$];
  logic [95:0] expected [$];
  logic [95:0] received [$];
  logic [7:0]  received_kinds [$];
  int   expected_trailer_count;
  int   tallest_line;
  int   gap_x;
  int   close_y;
  int   block_gap;
  int   block_close_y;

  function automatic logic [95:0] pack(int dtype, int flags, int xmin, int xmax, int ymin, int ymax, int count);
    return {8'(dtype), 8'(flags), 16'(xmin), 16'(xmax), 16'(ymin), 16'(ymax), 16'(count)};
  endfunction

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit joins_line(rec_t b, rec_t l);
    int gap;
    int overlap;
    gap = imax(b.xmin - l.xmax, l.xmin - b.xmax) - 1;
    overlap = imin(b.ymax, l.ymax) - imax(b.ymin, l.ymin) + 1;
    return (gap <= gap_x) && (2 * overlap >= imin(b.ymax - b.ymin + 1, l.ymax - l.ymin + 1));
  endfunction

  function automatic void model_text_box(rec_t b);
    rec_t merged;
    rec_t kept [$];
    merged = b;
    merged.count = 1;
    foreach (lines[i]) begin
      if (joins_line(b, lines[i])) begin
        merged.xmin = imin(merged.xmin, lines[i].xmin);
        merged.xmax = imax(merged.xmax, lines[i].xmax);
        merged.ymin = imin(merged.ymin, lines[i].ymin);
        merged.ymax = imax(merged.ymax, lines[i].ymax);
        merged.count = imin(63, merged.count + lines[i].count);
      end else begin
        kept.push_back(lines[i]);
      end
    end
    kept.push_back(merged);
    lines = kept;
    tallest_line = imax(tallest_line, merged.ymax - merged.ymin + 1);
  endfunction

  function automatic void model_line_to_blocks(rec_t l);
    rec_t merged;
    rec_t kept [$];
    merged = l;
    merged.count = 1;
    foreach (blocks[i]) begin
      if (l.xmin <= blocks[i].xmax && blocks[i].xmin <= l.xmax && l.ymin - blocks[i].ymax - 1 <= block_gap) begin
        merged.xmin = imin(merged.xmin, blocks[i].xmin);
        merged.xmax = imax(merged.xmax, blocks[i].xmax);
        merged.ymin = imin(merged.ymin, blocks[i].ymin);
        merged.ymax = imax(merged.ymax, blocks[i].ymax);
        merged.count = imin(255, merged.count + blocks[i].count);
      end else begin
        kept.push_back(blocks[i]);
      end
    end
    kept.push_back(merged);
    blocks = kept;
  endfunction

  function automatic void model_close(int y, bit page);
    rec_t closing [$];
    rec_t open_lines [$];
    rec_t open_blocks [$];
    foreach (lines[i]) begin
      if (page || lines[i].ymax + close_y < y) begin
        closing.push_back(lines[i]);
      end else begin
        open_lines.push_back(lines[i]);
      end
    end
    lines = open_lines;
    closing.sort() with (item.ymin * 16384 + item.xmin);
    foreach (closing[i]) begin
      model_line_to_blocks(closing[i]);
    end
    foreach (blocks[i]) begin
      if (page || blocks[i].ymax + block_close_y < y) begin
        expected.push_back(pack(DESC_BLOCK, 0, blocks[i].xmin, blocks[i].xmax, blocks[i].ymin, blocks[i].ymax,
                                blocks[i].count));
      end else begin
        open_blocks.push_back(blocks[i]);
      end
    end
    blocks = open_blocks;
  endfunction

  function automatic void model_item(item_t it);
    rec_t b;
    b.xmin = int'(it.xmin);
    b.xmax = int'(it.xmax);
    b.ymin = int'(it.ymin);
    b.ymax = int'(it.ymax);
    b.count = 1;
    case (it.kind)
      ITEM_BOX: begin
        if (it.cls == CLS_TEXT) begin
          model_text_box(b);
        end else if (it.cls == CLS_RULE) begin
          expected.push_back(pack(DESC_RULE, it.flags, b.xmin, b.xmax, b.ymin, b.ymax, 0));
        end else if (it.cls == CLS_HALFTONE) begin
          expected.push_back(pack(DESC_HALFTONE, it.flags, b.xmin, b.xmax, b.ymin, b.ymax, 0));
        end
      end
      ITEM_TAG: begin
        expected.push_back(pack(DESC_TAG, it.flags, b.xmin, b.xmax, b.ymin, b.ymax, 0));
      end
      ITEM_LINE: begin
        model_close(int'(it.ymax), 1'b0);
      end
      ITEM_PAGE: begin
        model_close(int'(it.ymax), 1'b1);
        expected_trailer_count = expected.size();
      end
      default: begin
      end
    endcase
  endfunction

  // stimulus helpers
  item_t page_items [$];
  item_t boxes [$];
  int    errors = 0;
  int    pages = 0;
  bit    input_gaps = 1'b0;
  bit    output_stalls = 1'b0;
  int    busy_cycles = 0;
  int    text_boxes = 0;
  int    cycle = 0;
  bit    paced = 1'b0;
  int    stalls = 0;
  bit    bench_model = 1'b1;
  int    paced_start;
  int    paced_lines;
  int    accepted [$];
  int    item_waits [$];

  function automatic item_t make_box(int cls, int xmin, int xmax, int ymin, int ymax);
    item_t it;
    it = '0;
    it.kind = ITEM_BOX;
    it.cls = 2'(cls);
    it.flags = (cls == CLS_HALFTONE) ? 8'h01 : 8'h00;
    it.xmin = 13'(xmin);
    it.xmax = 13'(xmax);
    it.ymin = 14'(ymin);
    it.ymax = 14'(ymax);
    return it;
  endfunction

  // boxes are sorted by ymax and placed before the LINE item that closes them
  function automatic void build_page(int last_line, int flags);
    item_t it;
    int    next;
    page_items.delete();
    boxes.sort() with (int'(item.ymax));
    next = 0;
    for (int y = 0; y <= last_line; y++) begin
      while (next < boxes.size() && int'(boxes[next].ymax) == y - 1) begin
        page_items.push_back(boxes[next]);
        next++;
      end
      it = '0;
      it.kind = ITEM_LINE;
      it.ymin = 14'(y);
      it.ymax = 14'(y);
      page_items.push_back(it);
    end
    while (next < boxes.size()) begin
      page_items.push_back(boxes[next]);
      next++;
    end
    it = '0;
    it.kind = ITEM_PAGE;
    it.flags = 8'(flags);
    it.ymax = 14'(last_line);
    page_items.push_back(it);
  endfunction

  function automatic void set_thresholds(int gap, int line_close, int bgap, int bclose);
    gap_x = gap;
    close_y = line_close;
    block_gap = bgap;
    block_close_y = bclose;
    thresholds.noise_max = 13'd2;
    thresholds.text_max = 13'd128;
    thresholds.rule_thick = 13'd8;
    thresholds.rule_len = 13'd256;
    thresholds.halftone_density = 8'd64;
    thresholds.line_gap_x = 13'(gap);
    thresholds.line_close = 14'(line_close);
    thresholds.block_gap_y = 14'(bgap);
    thresholds.block_close = 14'(bclose);
  endfunction

  // output side
  item_t trailer;
  bit    trailer_seen;

  // sampled a little after the falling edge, once every input has settled
  always begin
    @(negedge clk);
    out_ready = output_stalls ? ($urandom_range(0, 3) != 0) : 1'b1;
    #1;
    if (rst_n && out_valid && out_ready) begin
      if (out_item.kind == ITEM_PAGE) begin
        trailer = out_item;
        trailer_seen = 1'b1;
      end else if (out_item.kind == ITEM_DESC) begin
        received_kinds.push_back(8'(out_item.dtype));
        received.push_back(pack(int'(out_item.dtype), int'(out_item.flags), int'(out_item.xmin), int'(out_item.xmax),
                                int'(out_item.ymin), int'(out_item.ymax), int'(out_item.count)));
      end else begin
        $display("ERROR: unexpected item kind %0d", out_item.kind);
        errors++;
      end
    end
    if (rst_n && perf_busy) begin
      busy_cycles++;
    end
    if (rst_n && perf_text_box) begin
      text_boxes++;
    end
    cycle++;
  end

  // in_ready depends on state only, so its value at the falling edge decides the next rising edge
  task automatic put(item_t it);
    bit taken;
    // lines of 320 beats come every 768 core cycles, and the classifier sends a box every second cycle
    if (paced) begin
      while (cycle - paced_start < paced_lines * 768) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      if (it.kind == ITEM_LINE) begin
        paced_lines++;
      end
    end
    if (input_gaps) begin
      while ($urandom_range(0, 2) == 0) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
    end
    in_item = it;
    in_valid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      taken = in_ready;
      if (taken) begin
        accepted.push_back(cycle);
      end else begin
        stalls++;
      end
      @(negedge clk);
    end
    if (paced && it.kind == ITEM_BOX) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  // items go back to back unless input gaps are enabled
  task automatic send_page(string name);
    int start_errors;
    int last_line;
    start_errors = errors;
    lines.delete();
    blocks.delete();
    expected.delete();
    received.delete();
    received_kinds.delete();
    tallest_line = 0;
    trailer_seen = 1'b0;
    accepted.delete();
    foreach (page_items[i]) begin
      model_item(page_items[i]);
    end
    last_line = int'(page_items[page_items.size() - 1].ymax);
    @(negedge clk);
    foreach (page_items[i]) begin
      if (i < item_waits.size() && item_waits[i] != 0) begin
        in_valid = 1'b0;
        repeat (item_waits[i]) @(negedge clk);
      end
      put(page_items[i]);
    end
    in_valid = 1'b0;
    item_waits.delete();
    while (!trailer_seen) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    check_page(name, last_line, int'(page_items[page_items.size() - 1].flags));
    pages++;
    if (errors != start_errors) begin
      $display("FAIL page %s", name);
    end else begin
      $display("pass page %s: %0d items, %0d descriptors", name, page_items.size(), received.size());
    end
  endtask

  task automatic check_page(string name, int last_line, int flags);
    if (!bench_model) begin
      if (!idle) begin
        $display("ERROR %s: merger not idle after the trailer", name);
        errors++;
      end
      return;
    end
    expected.sort();
    received.sort();
    if (expected.size() != received.size()) begin
      $display("ERROR %s: %0d descriptors, expected %0d", name, received.size(), expected.size());
      errors++;
    end
    for (int i = 0; i < imin(expected.size(), received.size()); i++) begin
      if (expected[i] != received[i]) begin
        $display("ERROR %s: descriptor %0d got %h expected %h", name, i, received[i], expected[i]);
        errors++;
        break;
      end
    end
    if (int'(trailer.count) != expected_trailer_count || int'(trailer.ymax) != last_line
        || int'(trailer.flags) != flags || trailer.dtype != DESC_PAGE) begin
      $display("ERROR %s: trailer count %0d ymax %0d flags %0h, expected %0d %0d %0h", name, trailer.count,
               trailer.ymax, trailer.flags, expected_trailer_count, last_line, flags);
      errors++;
    end
    if (!idle) begin
      $display("ERROR %s: merger not idle after the trailer", name);
      errors++;
    end
  endtask

  // one word of glyphs on one baseline
  function automatic int add_word(int x, int top, int letters);
    int width;
    for (int k = 0; k < letters; k++) begin
      width = 14 + (k * 7) % 9;
      boxes.push_back(make_box(CLS_TEXT, x, x + width - 1, top + ((k % 3 == 0) ? 0 : 10), top + 39));
      x = x + width + 5;
    end
    return x;
  endfunction

  task automatic test_one_word();
    boxes.delete();
    void'(add_word(100, 50, 6));
    build_page(120, 0);
    send_page("one word, back to back");
  endtask

  // fragment a leaves the registers before the g that joins a and b
  task automatic test_g_join();
    boxes.delete();
    boxes.push_back(make_box(CLS_TEXT, 100, 140, 100, 128));
    for (int k = 0; k < MERGE_COMPARATORS + 3; k++) begin
      boxes.push_back(make_box(CLS_TEXT, 400 + 300 * k, 430 + 300 * k, 100, 130));
    end
    boxes.push_back(make_box(CLS_TEXT, 190, 230, 100, 130));
    boxes.push_back(make_box(CLS_TEXT, 145, 185, 105, 135));
    build_page(200, 8'h10);
    send_page("g joins an evicted fragment");
  endtask

  // A closes, opens a line and evicts V; B arrives a set number of cycles later and must join V in the table,
  // also when it is loaded into the search stage in the cycle that the eviction is filed
  task automatic test_evict_join(int wait_cycles);
    item_t it;
    page_items.delete();
    item_waits.delete();
    page_items.push_back(make_box(CLS_TEXT, 2464, 2466, 0, 0));
    for (int k = 0; k < MERGE_COMPARATORS - 1; k++) begin
      page_items.push_back(make_box(CLS_TEXT, 2800 + 160 * k, 2802 + 160 * k, 0, 0));
    end
    it = '0;
    it.kind = ITEM_LINE;
    it.ymax = 14'd1;
    page_items.push_back(it);
    page_items.push_back(make_box(CLS_TEXT, 100, 102, 0, 1));
    page_items.push_back(make_box(CLS_TEXT, 2452, 2454, 0, 1));
    for (int y = 2; y <= 4; y++) begin
      it.ymax = 14'(y);
      page_items.push_back(it);
    end
    it = '0;
    it.kind = ITEM_PAGE;
    it.ymax = 14'd4;
    page_items.push_back(it);
    foreach (page_items[i]) begin
      item_waits.push_back((i == MERGE_COMPARATORS + 2) ? wait_cycles : 0);
    end
    send_page($sformatf("evicted line joined, %0d cycles apart", wait_cycles));
  endtask

  // pairs placed exactly at the edges of the gap and overlap rules
  task automatic test_edges();
    int pair;
    int left;
    int top;
    int heights [4] = '{5, 20, 21, 40};
    boxes.delete();
    pair = 0;
    for (int h = 0; h < 4; h++) begin
      for (int dy = -40; dy <= 40; dy++) begin
        left = 20 + (pair % 19) * 260;
        top = 60 + (pair / 19) * 150;
        boxes.push_back(make_box(CLS_TEXT, left, left + 39, top, top + 20));
        boxes.push_back(make_box(CLS_TEXT, left + 50, left + 89, top + dy, top + dy + heights[h] - 1));
        pair++;
      end
    end
    for (int gap = gap_x - 1; gap <= gap_x + 1; gap++) begin
      left = 20 + (pair % 19) * 260;
      top = 60 + (pair / 19) * 150;
      boxes.push_back(make_box(CLS_TEXT, left, left + 39, top, top + 20));
      boxes.push_back(make_box(CLS_TEXT, left + 40 + gap, left + 79 + gap, top, top + 20));
      pair++;
    end
    build_page(60 + (pair / 19 + 1) * 150, 0);
    send_page("edges of the gap and overlap rules");
  endtask

  // paragraphs that join into blocks and close within the page
  task automatic test_blocks();
    int x;
    boxes.delete();
    for (int row = 0; row < 12; row++) begin
      x = 50;
      for (int w = 0; w < 5; w++) begin
        x = add_word(x, 30 + row * 60 + ((row >= 6) ? 300 : 0), 4) + 25;
      end
      x = 2600;
      for (int w = 0; w < 3; w++) begin
        x = add_word(x, 30 + row * 60, 5) + 25;
      end
    end
    boxes.push_back(make_box(CLS_RULE, 0, 5000, 20, 24));
    boxes.push_back(make_box(CLS_HALFTONE, 3000, 4000, 900, 1200));
    boxes.push_back(make_box(CLS_NOISE, 10, 11, 5, 6));
    build_page(1400, 0);
    page_items.insert(300, '{kind: ITEM_TAG, cls: 2'd0, dtype: 3'd0, flags: 8'h02, xmin: 13'd4000,
                             xmax: 13'd5119, ymin: 14'd250, ymax: 14'd250, count: 27'd0});
    send_page("blocks join and close");
  endtask

  // random boxes with random thresholds
  task automatic test_random(int count, int height, string name);
    int x;
    int y;
    int w;
    int h;
    int c;
    int tries;
    tries = 0;
    do begin
      boxes.delete();
      for (int k = 0; k < count; k++) begin
        w = $urandom_range(3, 90);
        h = $urandom_range(3, 60);
        x = $urandom_range(0, 5119 - w);
        y = $urandom_range(0, height - h);
        c = $urandom_range(0, 99);
        if (c < 85) begin
          boxes.push_back(make_box(CLS_TEXT, x, x + w - 1, y, y + h - 1));
        end else if (c < 91) begin
          boxes.push_back(make_box(CLS_RULE, x, x + w - 1, y, y + h - 1));
        end else if (c < 96) begin
          boxes.push_back(make_box(CLS_HALFTONE, x, x + w - 1, y, y + h - 1));
        end else begin
          boxes.push_back(make_box(CLS_NOISE, x, x + 1, y, y + 1));
        end
      end
      build_page(height, $urandom_range(0, 31));
      tallest_line = 0;
      lines.delete();
      blocks.delete();
      expected.delete();
      foreach (page_items[i]) begin
        model_item(page_items[i]);
      end
      tries++;
    end while (tallest_line > 512 && tries < 20);
    send_page(name);
  endtask

  // three columns of text rows, as on a dense page
  task automatic test_dense(int rows);
    int x;
    int top;
    int column_left;
    int start_busy;
    int start_boxes;
    boxes.delete();
    for (int row = 0; row < rows; row++) begin
      top = 40 + row * 64;
      for (int col = 0; col < 3; col++) begin
        column_left = 60 + col * 1700;
        x = column_left;
        while (x < column_left + 1500) begin
          x = add_word(x, top, $urandom_range(2, 8)) + $urandom_range(16, 30);
          if ($urandom_range(0, 3) == 0) begin
            boxes.push_back(make_box(CLS_TEXT, x - 40, x - 35, top + 2, top + 7));
          end
        end
      end
    end
    build_page(rows * 64 + 100, 0);
    start_busy = busy_cycles;
    start_boxes = text_boxes;
    send_page("dense text");
    $display("dense page: N=%0d, %0d text boxes, %0d busy cycles, %0.2f cycles per box", MERGE_COMPARATORS,
             text_boxes - start_boxes, busy_cycles - start_busy,
             real'(busy_cycles - start_busy) / real'(text_boxes - start_boxes));
  endtask

  // merger item pages and the reference model's descriptors, written by make_merger_items.py
  logic [ITEM_BITS-1:0] model_items [32768];
  logic [ITEM_BITS-1:0] model_expect [1024];
  string items_folder;
  string only_pages;

  function automatic bit load_items(string name);
    foreach (model_items[i]) begin
      model_items[i] = '1;
    end
    foreach (model_expect[i]) begin
      model_expect[i] = '1;
    end
    $readmemh({items_folder, "/", name, "_items.hex"}, model_items);
    $readmemh({items_folder, "/", name, "_expect.hex"}, model_expect);
    if (&model_items[0] || &model_expect[0]) begin
      $display("ERROR %s: no items in %s/%s_items.hex or %s_expect.hex", name, items_folder, name, name);
      errors++;
      return 1'b0;
    end
    page_items.delete();
    for (int i = 0; !(&model_items[i]); i++) begin
      page_items.push_back(item_t'(model_items[i]));
    end
    return 1'b1;
  endfunction

  // descriptors as a multiset, BLOCK line counts included, and the trailer
  task automatic compare_model(string name);
    item_t it;
    logic [95:0] reference [$];
    logic [95:0] got [$];
    for (int i = 0; !(&model_expect[i]); i++) begin
      it = item_t'(model_expect[i]);
      if (it.kind == ITEM_DESC) begin
        reference.push_back(pack(int'(it.dtype), int'(it.flags), int'(it.xmin), int'(it.xmax), int'(it.ymin),
                                 int'(it.ymax), int'(it.count)));
      end else if (int'(it.count) != int'(trailer.count) || it.ymax != trailer.ymax || it.flags != trailer.flags) begin
        $display("ERROR %s: trailer differs from the model", name);
        errors++;
      end
    end
    got = received;
    reference.sort();
    got.sort();
    if (got.size() != reference.size()) begin
      $display("ERROR %s: %0d descriptors, the model has %0d", name, got.size(), reference.size());
      errors++;
    end
    for (int i = 0; i < imin(got.size(), reference.size()); i++) begin
      if (got[i] != reference[i]) begin
        $display("ERROR %s: descriptor %0d got %h, the model has %h", name, i, got[i], reference[i]);
        errors++;
        break;
      end
    end
  endtask

  // the kinds of the descriptors in the order sent, against the model's order
  task automatic compare_kinds(string name);
    item_t it;
    logic [7:0] reference [$];
    logic [7:0] got [$];
    for (int i = 0; !(&model_expect[i]); i++) begin
      it = item_t'(model_expect[i]);
      if (it.kind == ITEM_DESC) begin
        reference.push_back(8'(it.dtype));
      end
    end
    got = received_kinds;
    if (got.size() != reference.size()) begin
      $display("ERROR %s: %0d descriptor kinds, the model has %0d", name, got.size(), reference.size());
      errors++;
    end
    for (int i = 0; i < imin(got.size(), reference.size()); i++) begin
      if (got[i] != reference[i]) begin
        $display("ERROR %s: descriptor %0d of kind %0d, the model sends kind %0d there", name, i, got[i], reference[i]);
        errors++;
        break;
      end
    end
  endtask

  // the page files are the reference; the bench's own model has no line limit, so a page that fills the line
  // table is checked against the file alone
  task automatic test_review(string name, bit pace = 1'b0, bit limited = 1'b0);
    int start_errors;
    int start_stalls;
    string verdict;
    if (!load_items(name)) begin
      return;
    end
    start_errors = errors;
    start_stalls = stalls;
    paced = pace;
    paced_lines = 0;
    paced_start = cycle;
    bench_model = !limited;
    send_page(name);
    bench_model = 1'b1;
    paced = 1'b0;
    compare_model(name);
    if (pace) begin
      compare_kinds(name);
      if (stalls != start_stalls) begin
        $display("ERROR %s: input not ready in %0d cycles", name, stalls - start_stalls);
        errors++;
      end
    end
    verdict = (errors == start_errors) ? "pass" : "FAIL";
    $display("review %s: N=%0d, %0d descriptors, %0d input stalls, %s", name, MERGE_COMPARATORS, received.size(),
             stalls - start_stalls, verdict);
  endtask

  // pages of the design review, or with +page=PREFIX only those whose names start with it
  task automatic run_reviews(string prefix);
    string names [10] = '{"line_after_full", "drop_full", "evict_then_close", "last_table_line", "victim_cell",
                          "spare_first", "spare_second", "rule_burst", "tall_line", "crowded_cell"};
    foreach (names[i]) begin
      if (names[i].substr(0, prefix.len() - 1) == prefix) begin
        test_review(names[i], names[i] == "rule_burst", names[i] == "drop_full");
      end
    end
  endtask

  // the sparse page with random waits before its boxes, so that boxes are taken in every cycle of the
  // work that the box ahead leaves behind
  task automatic test_sparse(string name, int draw);
    int start_errors;
    string verdict;
    if (!load_items(name)) begin
      return;
    end
    start_errors = errors;
    foreach (page_items[i]) begin
      item_waits.push_back((page_items[i].kind == ITEM_BOX) ? $urandom_range(0, 14) : 0);
    end
    send_page($sformatf("%s, draw %0d", name, draw));
    compare_model(name);
    verdict = (errors == start_errors) ? "pass" : "FAIL";
    $display("sparse %s: N=%0d, draw %0d, %0d descriptors, %s", name, MERGE_COMPARATORS, draw, received.size(),
             verdict);
  endtask

  task automatic test_workload(bit pace);
    int start_busy;
    int start_boxes;
    int start_errors;
    string mode;
    string verdict;
    if (!load_items("workload")) begin
      return;
    end
    start_errors = errors;
    start_busy = busy_cycles;
    start_boxes = text_boxes;
    paced = pace;
    paced_lines = 0;
    paced_start = cycle;
    if (pace) begin
      mode = "paced";
    end else begin
      mode = "back to back";
    end
    send_page({"workload, ", mode});
    paced = 1'b0;
    compare_model({"workload, ", mode});
    verdict = (errors == start_errors) ? "pass" : "FAIL";
    $display("workload %s: N=%0d, %0d text boxes, %0d busy cycles, %0.2f cycles per box, %s",
             mode, MERGE_COMPARATORS, text_boxes - start_boxes, busy_cycles - start_busy,
             real'(busy_cycles - start_busy) / real'(text_boxes - start_boxes), verdict);
  endtask

  // The glyphs of each word arrive in consecutive cycles, the second one while the first is still being
  // merged, and each word must come out as one line, which the page makes a block of its own.
  task automatic test_forward(string name);
    int start_errors;
    int start_overlaps;
    int pairs;
    string verdict;
    if (!load_items(name)) begin
      return;
    end
    start_errors = errors;
    start_overlaps = dut.u_loop_check.overlaps;
    send_page(name);
    compare_model(name);

    // the hazard is only exercised when the second glyph is taken while the first is still in the loop; a read
    // of the box store can hold the input for one cycle
    pairs = 0;
    for (int i = 1; i < page_items.size(); i++) begin
      if (page_items[i].kind == ITEM_BOX && page_items[i - 1].kind == ITEM_BOX) begin
        pairs++;
        if (accepted[i] > accepted[i - 1] + 2) begin
          $display("ERROR %s: item %0d taken %0d cycles after the box before it", name, i,
                   accepted[i] - accepted[i - 1]);
          errors++;
        end
      end
    end
    if (pairs == 0) begin
      $display("ERROR %s: no boxes back to back", name);
      errors++;
    end
    if (dut.u_loop_check.overlaps == start_overlaps) begin
      $display("ERROR %s: no box compared in the Write of the box ahead", name);
      errors++;
    end
    verdict = (errors == start_errors) ? "pass" : "FAIL";
    $display("forward %s: N=%0d, %0d descriptors, %0d boxes right behind another, %0d compares in a write, %s", name,
             MERGE_COMPARATORS, received.size(), pairs, dut.u_loop_check.overlaps - start_overlaps, verdict);
  endtask

  initial begin
    void'($urandom(SEED));
    set_thresholds(48, 160, 48, 320);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (!idle) begin
      @(posedge clk);
    end

    if ($value$plusargs("page=%s", only_pages)) begin
      if (!$value$plusargs("items=%s", items_folder)) begin
        $display("ERROR: no +items=<folder> for the model pages");
        errors++;
      end
      run_reviews(only_pages);
      if (pages == 0) begin
        $display("ERROR: no page named %s*", only_pages);
        errors++;
      end
      $display("%s seg_merger_tb N=%0d: %0d pages of %s*, %0d errors", (errors == 0) ? "PASS" : "FAIL",
               MERGE_COMPARATORS, pages, only_pages, errors);
      $finish;
    end

    test_one_word();
    test_g_join();
    for (int k = 0; k <= 40; k++) begin
      test_evict_join(k);
    end
    test_edges();
    set_thresholds(30, 20, 40, 60);
    test_blocks();
    set_thresholds(48, 160, 48, 320);
    test_dense(40);
    if (!$value$plusargs("items=%s", items_folder)) begin
      $display("ERROR: no +items=<folder> for the model pages");
      errors++;
    end else begin
      test_forward("forward_pair");
      test_forward("forward_run");
      test_forward("forward_evict");
      test_workload(1'b0);
      test_workload(1'b1);
      run_reviews("");
      for (int k = 0; k < 4; k++) begin
        test_sparse("sparse_random", k);
      end
      $display("tight cases: N=%0d, %0d LINE items right after an eviction, %0d victim cell reads right after its write back,",
               MERGE_COMPARATORS, dut.u_order_check.line_after_evict, dut.u_order_check.victim_after_write_back);
      $display("tight cases: N=%0d, %0d table line reads right after a loop write, %0d compares right after a table join",
               MERGE_COMPARATORS, dut.u_order_check.read_after_write, dut.u_order_check.compare_after_join);
    end

    input_gaps = 1'b1;
    output_stalls = 1'b1;
    for (int k = 0; k < 12; k++) begin
      set_thresholds($urandom_range(0, 120), $urandom_range(0, 300), $urandom_range(0, 120), $urandom_range(0, 400));
      test_random(150 + 40 * k, 400 + 50 * k, $sformatf("random %0d", k));
    end
    input_gaps = 1'b0;
    output_stalls = 1'b0;
    for (int k = 0; k < 4; k++) begin
      set_thresholds($urandom_range(20, 80), $urandom_range(0, 60), $urandom_range(0, 80), $urandom_range(0, 120));
      test_random(600, 600, $sformatf("random burst %0d", k));
    end

    // every text box passes the loop once, so a binding that never fires is caught here
    $display("loop: N=%0d, %0d reads, %0d writes, %0d text boxes, longest read to write %0d cycles", MERGE_COMPARATORS,
             dut.u_loop_check.reads, dut.u_loop_check.writes, text_boxes, dut.u_loop_check.longest);
    if (dut.u_loop_check.writes == 0 || dut.u_loop_check.writes != dut.u_loop_check.reads
        || dut.u_loop_check.writes != text_boxes) begin
      $display("ERROR loop: reads, writes and text boxes differ");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS seg_merger_tb N=%0d: %0d pages", MERGE_COMPARATORS, pages);
    end else begin
      $display("FAIL seg_merger_tb N=%0d: %0d errors", MERGE_COMPARATORS, errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL seg_merger_tb: timeout");
    $finish;
  end

endmodule
