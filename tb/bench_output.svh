  localparam logic [2:0] DESC_BLOCK = 3'd0;
  localparam logic [2:0] DESC_RULE = 3'd1;
  localparam logic [2:0] DESC_HALFTONE = 3'd2;
  localparam logic [2:0] DESC_TAG = 3'd3;
  localparam logic [2:0] DESC_PAGE = 3'd7;

  localparam logic [7:0] PAGE_OVERRUN = 8'h01;
  localparam logic [7:0] PAGE_RUN_OVERFLOW = 8'h02;
  localparam logic [7:0] PAGE_LABEL_EXHAUSTED = 8'h04;
  localparam logic [7:0] PAGE_Y_OVERFLOW = 8'h08;
  localparam logic [7:0] PAGE_LINE_LONG = 8'h10;

  // words seen at the out_clk rising edge: {out_last, out_data}
  logic [16:0] got_words[$];
  int got_pages = 0;
  int total_words = 0;
  int stop_words = 0;
  realtime last_word_time = 0;

  always @(posedge out_clk) begin
    if (checks_on && monitor_on && rst_n) begin
      if (out_valid === 1'b1) begin
        if ($isunknown({out_last, out_data})) fail($sformatf("out_data %h out_last %b unknown", out_data, out_last));
        got_words.push_back({out_last, out_data});
        total_words++;
        last_word_time = $realtime;
        if (out_last === 1'b1) got_pages++;
        if (out_stop) begin
          stop_words++;
          if (stop_words == 5) fail("a fifth word left after out_stop rose");
        end
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b", out_valid));
      end
    end
  end

  always @(posedge out_stop) stop_words = 0;

  // outputs change half a clk period after an out_clk rise, which leaves a period and a half before the next
  realtime out_clk_rise_time = 0;

  always @(posedge out_clk) out_clk_rise_time = $realtime;

  always @(posedge out_valid) begin
    if (checks_on && monitor_on && rst_n && ($realtime - out_clk_rise_time < 0.25 * clk_period
                                             || $realtime - out_clk_rise_time > 0.75 * clk_period))
      fail($sformatf("out_valid rose %0.3f ns after out_clk", $realtime - out_clk_rise_time));
  end

  task automatic clear_output();
    got_words.delete();
    got_pages = 0;
  endtask

  task automatic wait_pages(input int pages, input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (got_pages < pages && $realtime < limit) #100;
    if (got_pages < pages) fail($sformatf("%s: %0d of %0d pages came out within %0.0f ns", what, got_pages, pages, timeout_ns));
  endtask

  function automatic string describe(input logic [63:0] desc);
    logic [15:0] w0;
    logic [15:0] w1;
    logic [15:0] w2;
    logic [15:0] w3;
    string kind;

    {w0, w1, w2, w3} = desc;
    case (w0[15:13])
      DESC_BLOCK: kind = "BLOCK";
      DESC_RULE: kind = "RULE";
      DESC_HALFTONE: kind = "HALFTONE";
      DESC_TAG: kind = "TAG";
      DESC_PAGE: return $sformatf("PAGE flags 0x%02h last line %0d descriptors %0d", w1[7:0], w2[13:0], w3);
      default: kind = $sformatf("type %0d", w0[15:13]);
    endcase
    return $sformatf("%s x %0d..%0d y %0d..%0d flags %0d", kind, w0[12:0], w1[12:0], w2[13:0], w3[13:0], w1[15:13]);
  endfunction

  // one page off the front of a word queue: descriptors and the trailer
  task automatic take_page(ref logic [16:0] words[$], output logic [63:0] descs[$], output logic [63:0] trailer,
                           output bit ok, input string who);
    logic [16:0] group [4];
    logic [63:0] desc;

    ok = 1'b0;
    descs.delete();
    trailer = '0;
    while (words.size() >= 4) begin
      for (int k = 0; k < 4; k++) group[k] = words.pop_front();
      desc = {group[0][15:0], group[1][15:0], group[2][15:0], group[3][15:0]};
      if (group[0][15:13] == DESC_PAGE) begin
        trailer = desc;
        if ({group[0][16], group[1][16], group[2][16], group[3][16]} !== 4'b0001)
          fail($sformatf("%s: trailer with out_last %b%b%b%b", who, group[0][16], group[1][16], group[2][16], group[3][16]));
        if (group[0][12:0] != 0 || group[1][15:8] != 0 || group[2][15:14] != 0)
          fail($sformatf("%s: trailer reserved bits set: %s", who, describe(desc)));
        ok = 1'b1;
        return;
      end
      if (group[0][16] || group[1][16] || group[2][16] || group[3][16])
        fail($sformatf("%s: out_last on a descriptor word: %s", who, describe(desc)));
      if (group[2][15:14] != 0 || group[3][15:14] != 0)
        fail($sformatf("%s: descriptor reserved bits set: %s", who, describe(desc)));
      descs.push_back(desc);
    end
    if (words.size() != 0 || descs.size() != 0)
      fail($sformatf("%s: %0d descriptors and %0d words with no trailer", who, descs.size(), words.size()));
    else
      fail($sformatf("%s: no page", who));
  endtask

  // the page's descriptors as a multiset, the trailer exactly
  task automatic compare_descs(input logic [63:0] wanted[$], input logic [63:0] wanted_trailer,
                               input logic [63:0] seen[$], input logic [63:0] seen_trailer, input string what);
    int i;
    int j;
    int missing;
    int extra;

    if (seen_trailer[15:0] != seen.size())
      fail($sformatf("%s: trailer counts %0d descriptors, %0d came out", what, seen_trailer[15:0], seen.size()));
    if (seen_trailer !== wanted_trailer)
      fail($sformatf("%s: trailer %s, expected %s", what, describe(seen_trailer), describe(wanted_trailer)));

    wanted.sort();
    seen.sort();
    i = 0;
    j = 0;
    missing = 0;
    extra = 0;
    while (i < wanted.size() || j < seen.size()) begin
      if (j >= seen.size() || (i < wanted.size() && wanted[i] < seen[j])) begin
        missing++;
        if (missing <= 6) fail($sformatf("%s: missing %s", what, describe(wanted[i])));
        i++;
      end else if (i >= wanted.size() || seen[j] < wanted[i]) begin
        extra++;
        if (extra <= 6) fail($sformatf("%s: unexpected %s", what, describe(seen[j])));
        j++;
      end else begin
        i++;
        j++;
      end
    end
    if (missing + extra > 0)
      fail($sformatf("%s: %0d descriptors missing, %0d unexpected, of %0d expected", what, missing, extra, wanted.size()));
  endtask

  // the next `pages` pages of expected_words against got_words
  task automatic compare_pages(input int pages, input string what);
    logic [63:0] wanted[$];
    logic [63:0] seen[$];
    logic [63:0] wanted_trailer;
    logic [63:0] seen_trailer;
    bit wanted_ok;
    bit seen_ok;

    for (int p = 0; p < pages; p++) begin
      take_page(expected_words, wanted, wanted_trailer, wanted_ok, $sformatf("%s expected page %0d", what, p));
      take_page(got_words, seen, seen_trailer, seen_ok, $sformatf("%s page %0d", what, p));
      if (!wanted_ok || !seen_ok) return;
      compare_descs(wanted, wanted_trailer, seen, seen_trailer, $sformatf("%s page %0d", what, p));
    end
    if (got_words.size() != 0) fail($sformatf("%s: %0d words beyond the expected pages", what, got_words.size()));
  endtask

  function automatic int expected_page_count();
    int pages;
    pages = 0;
    foreach (expected_words[i]) if (expected_words[i][16]) pages++;
    return pages;
  endfunction

  task automatic expect_desc(input logic [2:0] dtype, input logic [2:0] flags, input int xmin, input int xmax,
                             input int ymin, input int ymax);
    expected_words.push_back({1'b0, dtype, 13'(xmin)});
    expected_words.push_back({1'b0, flags, 13'(xmax)});
    expected_words.push_back({1'b0, 2'b00, 14'(ymin)});
    expected_words.push_back({1'b0, 2'b00, 14'(ymax)});
  endtask

  task automatic expect_trailer(input logic [7:0] flags, input int last_line, input int descs);
    expected_words.push_back({1'b0, DESC_PAGE, 13'd0});
    expected_words.push_back({1'b0, 8'd0, flags});
    expected_words.push_back({1'b0, 2'b00, 14'(last_line)});
    expected_words.push_back({1'b1, 16'(descs)});
  endtask
