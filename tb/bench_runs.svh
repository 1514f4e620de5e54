  // common steps

  task automatic bench_start(input bit sync);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #200;
    checks_on = 1'b1;
    jtag_tms = 1'b0;
    jtag_trst_n = 1'b1;
    tap_checks = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_status(STATUS_READY, 1'b1, 20000.0, "after reset");
    new_stream();
    clear_output();
    if (sync) page_sync();
  endtask

  // rst_n rises 1 ns after a clk edge, and the frame starts right after the second synchronizer stage releases
  task automatic release_and_read_id(input string what);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #1;
    spi_expect(REG_ID, CHIP_ID, what);
  endtask

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #200;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // time for beats of beat_mem from 0 on, idle cycles included, with margin
  function automatic real stream_time(input int beats);
    longint cycles;
    cycles = 0;
    for (int i = 0; i < beats && i < BEAT_WORDS; i++) cycles += 1 + beat_mem[i][23:20];
    return cycles * PIX_PERIOD * 1.5 + 60000.0;
  endfunction

  task automatic send_and_compare(input int first, input int last, input string what);
    int pages;
    pages = expected_page_count();
    clear_output();
    send_beats(first, last);
    wait_pages(pages, stream_time(last), what);
    compare_pages(pages, what);
  endtask

  task automatic short_page_check(input string what);
    int first;
    new_stream();
    first = beat_count;
    build_short_page();
    send_and_compare(first, beat_count, what);
  endtask

  function automatic void last_expected_trailer(output int last_line, output int descs);
    last_line = -1;
    descs = -1;
    for (int i = 3; i < expected_words.size(); i++) begin
      if (expected_words[i][16]) begin
        last_line = expected_words[i-1][13:0];
        descs = expected_words[i][15:0];
      end
    end
  endfunction

  task automatic wait_lines(input int lines, input string what);
    realtime limit;
    limit = $realtime + lines * 400 * PIX_PERIOD + 10000.0;
    while (lines_sent < lines && $realtime < limit) #50;
    if (lines_sent < lines) fail($sformatf("%s: only %0d lines sent", what, lines_sent));
  endtask

  task automatic wait_word_leaving(input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      @(posedge out_clk);
      if (out_valid === 1'b1) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: no word left within %0.0f ns", what, timeout_ns));
        return;
      end
    end
  endtask

  task automatic check_out_clk_period();
    realtime first;
    realtime second;
    @(posedge out_clk);
    first = $realtime;
    @(posedge out_clk);
    second = $realtime;
    if ((second - first) < 2.0 * clk_period * 0.99 || (second - first) > 2.0 * clk_period * 1.01)
      fail($sformatf("out_clk period %0.3f ns, expected %0.3f ns", second - first, 2.0 * clk_period));
  endtask

  // 1. workload

  localparam real MERGE_FIGURE = 6.98;

  task automatic run_workload();
    bit ok;
    int pages;
    int last_line;
    int descs;
    logic [31:0] busy;
    logic [31:0] boxes;
    realtime start;

    allow_time(200000.0);
    bench_start(1'b0);
    load_case("workload", ok);
    if (!ok) return;
    allow_time(stream_time(beat_count) + 400000.0);

    spi_write(REG_CTRL, 16'h0001 << CTRL_COUNTER_CLEAR);
    page_sync();
    check_out_clk_period();
    pages = expected_page_count();
    last_expected_trailer(last_line, descs);
    clear_output();
    start = $realtime;
    send_all_beats();
    wait_pages(pages, stream_time(beat_count), "workload");
    note($sformatf("workload: %0d beats in %0.1f us, last word at %0.1f us", beat_count,
                   ($realtime - start) / 1000.0, (last_word_time - start) / 1000.0));
    compare_pages(pages, "workload");

    spi_expect(REG_PAGE_COUNT, 16'(pages), "PAGE_COUNT after the workload");
    spi_expect(REG_LAST_LINES, 16'(last_line), "LAST_LINES after the workload");
    spi_expect(REG_LAST_DESCS, 16'(descs), "LAST_DESCS after the workload");

    spi_read32(REG_MERGE_BUSY_LO, REG_MERGE_BUSY_HI, busy);
    spi_read32(REG_TEXT_BOXES_LO, REG_TEXT_BOXES_HI, boxes);
    note($sformatf("MERGE_BUSY %0d, TEXT_BOXES %0d", busy, boxes));
    if (boxes == 0 || $isunknown(boxes) || $isunknown(busy)) fail("no text boxes counted, so no merge figure");
    else begin
      $display("FIGURE merge_cycles_per_box %0.2f", real'(busy) / real'(boxes));
      // the specification's rate at the chip's 4 comparators, and no slower than the figure it gives for this
      // version, so that a merger that loses speed shows while it still meets the rate. Only an upper bound is
      // set, since the netlists take fewer cycles than the RTL in this simulator.
      if (busy > 8 * boxes) fail($sformatf("merge rate %0.2f cycles a text box, above 8", real'(busy) / real'(boxes)));
      if (real'(busy) / real'(boxes) > MERGE_FIGURE + 0.05)
        fail($sformatf("merge rate %0.2f cycles a text box, above the specification's %0.2f", real'(busy) / real'(boxes),
                       MERGE_FIGURE));
    end
  endtask

  // 2. reset_core

  bit spi_background = 1'b0;

  task automatic background_write(input logic [6:0] address, input logic [15:0] value);
    spi_background = 1'b1;
    spi_write(address, value);
    spi_background = 1'b0;
  endtask

  task automatic run_reset_core();
    int partial_end;

    allow_time(800000.0);
    bench_start(1'b1);

    build_rule_page(80, 1, 79);
    expected_words.delete();
    partial_end = beat_count;

    fork
      send_beats(0, partial_end);
    join_none
    wait_lines(40, "reset_core partial page");

    // reset lands mid-page, inside a descriptor and inside a write frame
    fork
      background_write(REG_NOISE_MAX, 16'h0055);
    join_none
    #(SPI_HALF * 2 * 6);
    wait_word_leaving(5000.0, "reset_core before reset");
    if (!spi_background) fail("reset_core: the write frame was over before the reset");
    rst_n = 1'b0;
    clear_output();
    while (spi_background) #10;
    #200;
    release_and_read_id("ID in the first cycle after rst_n");
    clear_output();

    spi_expect(REG_NOISE_MAX, 16'd2, "NOISE_MAX after a write cut by rst_n");
    while (sending) #100;
    #2000;
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_PARTIAL_PAGE, "INT_STATUS.PARTIAL_PAGE after the partial page",
               16'h0001 << INT_PARTIAL_PAGE);
    if (got_words.size() != 0) fail($sformatf("%0d words came out of the partial page", got_words.size()));

    run_case("text_small");
  endtask

  // 3. reset_jtag

  task automatic run_reset_jtag();
    int pages;

    allow_time(800000.0);
    bench_start(1'b1);

    build_rule_page(160, 1, 159);
    pages = expected_page_count();
    clear_output();
    fork
      send_all_beats();
    join_none

    wait_lines(20, "reset_jtag");
    shift_ir(IR_BYPASS);
    trst_pulse(100.0);
    expect_idcode("IDCODE in the first TCK cycles after jtag_trst_n");

    wait_lines(70, "reset_jtag");
    shift_ir(IR_BYPASS);
    tap_reset_by_tms();
    expect_idcode("IDCODE right after Test-Logic-Reset");

    wait_pages(pages, stream_time(beat_count), "reset_jtag");
    compare_pages(pages, "page across TAP resets");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_PAGE_DONE, "INT_STATUS after TAP resets");
  endtask

  // 4. reset_min

  bit random_traffic = 1'b0;

  task automatic random_beats();
    random_traffic = 1'b1;
    while (random_traffic) begin
      @(posedge pix_clk);
      #(PIX_DRIVE);
      pix_valid = 1'($urandom);
      pix_data = 16'($urandom);
      pix_eol = ($urandom % 8) == 0;
      pix_eop = pix_eol && ($urandom % 8) == 0;
    end
    pix_valid = 1'b0;
    pix_eol = 1'b0;
    pix_eop = 1'b0;
  endtask

  task automatic random_registers(input int writes);
    logic [6:0] address;
    for (int i = 0; i < writes; i++) begin
      address = 7'(REG_INT_ENABLE + $urandom % 10);
      spi_write(address, 16'($urandom));
    end
  endtask

  // EXTEST and MBIST_RUN would take the pads or the core, so the random state avoids them
  task automatic random_tap();
    logic [63:0] unused;
    logic [3:0] code;
    code = 4'($urandom);
    if (code == IR_EXTEST || code == IR_MBIST_RUN) code = IR_BYPASS;
    shift_ir(code);
    shift_dr(1 + $urandom % 40, {$urandom, $urandom}, unused);
  endtask

  task automatic run_reset_min();
    int beat_first;

    allow_time(2000000.0);
    bench_start(1'b1);

    // rst_n alone from a random state
    fork
      random_beats();
    join_none
    random_registers(6);
    random_traffic = 1'b0;
    #40;
    rst_n = 1'b0;
    #80;
    release_and_read_id("ID after a minimum rst_n from a random state");
    spi_expect(REG_TEXT_MAX, 16'd128, "TEXT_MAX back to its reset value");
    page_sync();
    short_page_check("page after a minimum rst_n");

    // rst_n swept across one beat's crossing into clk
    for (int offset = 0; offset < 12; offset++) begin
      new_stream();
      build_lines(0, 0, 1, 1'b0);
      beat_first = beat_count;
      fork
        send_beats(0, 1);
      join_none
      @(posedge pix_clk);
      @(posedge pix_clk);
      repeat (offset) @(posedge clk);
      #1;
      rst_n = 1'b0;
      #80;
      release_and_read_id($sformatf("ID after rst_n at clk offset %0d", offset));
      while (sending) #20;
      page_sync();
      short_page_check($sformatf("page after rst_n at clk offset %0d", offset));
    end

    // jtag_trst_n alone, at four TCK phases, while a page streams
    for (int phase = 0; phase < 4; phase++) begin
      random_tap();
      new_stream();
      build_short_page();
      clear_output();
      fork
        send_all_beats();
      join_none
      @(posedge jtag_tck);
      #(phase * TCK_PERIOD / 4.0 + 0.5);
      trst_pulse(50.0);
      expect_idcode($sformatf("IDCODE after a minimum jtag_trst_n at phase %0d", phase));
      wait_pages(1, stream_time(beat_count), "page across a minimum jtag_trst_n");
      compare_pages(1, $sformatf("page across jtag_trst_n at phase %0d", phase));
    end

    // both resets together from a random state
    for (int offset = 0; offset < 3; offset++) begin
      random_tap();
      fork
        random_beats();
      join_none
      random_registers(3);
      repeat (offset) @(posedge clk);
      #1;
      random_traffic = 1'b0;
      rst_n = 1'b0;
      jtag_trst_n = 1'b0;
      #50;
      jtag_trst_n = 1'b1;
      #30;
      release_and_read_id("ID after both resets");
      expect_idcode("IDCODE after both resets");
      page_sync();
      short_page_check($sformatf("page after both resets, offset %0d", offset));
    end
  endtask

  // 5. spi

  typedef struct {
    logic [6:0] address;
    logic [15:0] reset_value;
    logic [15:0] mask;
  } register_t;

  task automatic run_spi();
    register_t writable [10];
    logic [15:0] value;
    logic [6:0] read_only [10];
    int cut_bits [5] = '{1, 8, 9, 16, 23};
    logic [15:0] previous;
    int first;
    int pages;

    allow_time(2000000.0);
    bench_start(1'b0);

    writable[0] = '{REG_INT_ENABLE, 16'h0000, 16'h007F};
    writable[1] = '{REG_NOISE_MAX, 16'd2, 16'h1FFF};
    writable[2] = '{REG_TEXT_MAX, 16'd128, 16'h1FFF};
    writable[3] = '{REG_RULE_THICK, 16'd8, 16'h1FFF};
    writable[4] = '{REG_RULE_LEN, 16'd256, 16'h1FFF};
    writable[5] = '{REG_HALFTONE_DENSITY, 16'd64, 16'h00FF};
    writable[6] = '{REG_LINE_GAP_X, 16'd48, 16'h1FFF};
    writable[7] = '{REG_LINE_CLOSE, 16'd160, 16'h3FFF};
    writable[8] = '{REG_BLOCK_GAP_Y, 16'd48, 16'h3FFF};
    writable[9] = '{REG_BLOCK_CLOSE, 16'd320, 16'h3FFF};

    // reset values
    spi_expect(REG_ID, CHIP_ID, "ID");
    spi_expect(REG_CTRL, 16'h0000, "CTRL reset value");
    spi_expect(REG_STATUS, 16'h0009, "STATUS after reset: READY and DISCARDING");
    spi_expect(REG_INT_STATUS, 16'h0000, "INT_STATUS reset value");
    foreach (writable[i]) spi_expect(writable[i].address, writable[i].reset_value, "reset value");
    for (logic [6:0] a = REG_PAGE_COUNT; a <= REG_TEXT_BOXES_HI; a++) spi_expect(a, 16'h0000, "counter reset value");
    if (irq !== 1'b0) fail("irq high after reset");

    // read and write every field
    foreach (writable[i]) begin
      spi_write(writable[i].address, 16'hFFFF);
      spi_expect(writable[i].address, writable[i].mask, "all ones written");
      spi_write(writable[i].address, 16'hAAAA);
      spi_expect(writable[i].address, 16'hAAAA & writable[i].mask, "0xAAAA written");
      spi_write(writable[i].address, 16'h5555);
      spi_expect(writable[i].address, 16'h5555 & writable[i].mask, "0x5555 written");
    end
    foreach (writable[i]) begin
      spi_write(writable[i].address, writable[i].reset_value);
      spi_expect(writable[i].address, writable[i].reset_value, "reset value written back");
    end

    // read-only registers and holes
    read_only = '{REG_ID, REG_STATUS, REG_PAGE_COUNT, REG_LAST_LINES, REG_LAST_DESCS, REG_MERGE_BUSY_LO,
                  REG_MERGE_BUSY_HI, REG_TEXT_BOXES_LO, REG_TEXT_BOXES_HI, REG_ID};
    foreach (read_only[i]) begin
      spi_read(read_only[i], previous);
      spi_write(read_only[i], ~previous);
      spi_expect(read_only[i], previous, "read-only register after a write");
    end
    foreach (writable[i]) spi_expect(writable[i].address, writable[i].reset_value, "register after writes to read-only ones");
    for (int a = 7'h15; a <= 7'h7F; a += 7) begin
      spi_write(7'(a), 16'hFFFF);
      spi_expect(7'(a), 16'h0000, "undefined address");
    end
    spi_write(7'h7F, 16'hFFFF);
    spi_expect(7'h7F, 16'h0000, "undefined address");

    // frames cut short
    foreach (cut_bits[i]) begin
      spi_frame(1'b0, REG_NOISE_MAX, 16'h0077, value, cut_bits[i]);
      spi_expect(REG_NOISE_MAX, 16'd2, $sformatf("NOISE_MAX after a write cut at %0d bits", cut_bits[i]));
    end
    spi_frame(1'b1, REG_ID, 16'h0000, value, 12);
    spi_expect(REG_TEXT_MAX, 16'd128, "read after a read cut short");

    // discarded beats set PARTIAL_PAGE, a page sets PAGE_DONE
    new_stream();
    build_short_page();
    expected_words.delete();
    send_all_beats();
    #3000;
    spi_expect(REG_INT_STATUS, 16'h0010, "INT_STATUS after a discarded page");
    spi_expect(REG_STATUS, 16'h0001, "STATUS after the discard ended", 16'h000F);
    spi_write(REG_INT_ENABLE, 16'h0010);
    #100;
    if (irq !== 1'b1) fail("irq low with PARTIAL_PAGE set and enabled");
    spi_write(REG_INT_ENABLE, 16'h006F);
    #100;
    if (irq !== 1'b0) fail("irq high with PARTIAL_PAGE masked");

    short_page_check("first page after the discard");
    #1000;
    spi_expect(REG_INT_STATUS, 16'h0011, "INT_STATUS after a page");
    if (irq !== 1'b1) fail("irq low with PAGE_DONE set and enabled");
    spi_write(REG_INT_STATUS, 16'h0000);
    spi_expect(REG_INT_STATUS, 16'h0011, "INT_STATUS after writing zeros");
    spi_write(REG_INT_STATUS, 16'h0001);
    spi_expect(REG_INT_STATUS, 16'h0010, "INT_STATUS after clearing PAGE_DONE");
    #100;
    if (irq !== 1'b0) fail("irq high after PAGE_DONE was cleared");
    spi_write(REG_INT_ENABLE, 16'h007F);
    #100;
    if (irq !== 1'b1) fail("irq low with every source enabled and PARTIAL_PAGE set");
    spi_write(REG_INT_STATUS, 16'hFFFF);
    spi_expect(REG_INT_STATUS, 16'h0000, "INT_STATUS after clearing all");
    #100;
    if (irq !== 1'b0) fail("irq high with INT_STATUS clear");
    spi_write(REG_INT_ENABLE, 16'h0000);

    spi_expect(REG_PAGE_COUNT, 16'd1, "PAGE_COUNT after one page");
    spi_expect(REG_LAST_LINES, 16'd23, "LAST_LINES after the short page");
    spi_expect(REG_LAST_DESCS, 16'd3, "LAST_DESCS after the short page");

    // TEXT_MAX written while a page streams applies from the next page only
    new_stream();
    first = beat_count;
    build_short_page();
    text_max = 0;
    build_short_page();
    text_max = 128;
    pages = expected_page_count();
    clear_output();
    fork
      send_all_beats();
    join_none
    wait_lines(8, "threshold write mid-page");
    spi_write(REG_TEXT_MAX, 16'd0);
    wait_pages(pages, stream_time(beat_count), "threshold write mid-page");
    compare_pages(pages, "pages around a TEXT_MAX write");
    spi_write(REG_TEXT_MAX, 16'd128);
    spi_expect(REG_PAGE_COUNT, 16'd3, "PAGE_COUNT after three pages");
  endtask

  // 6. jtag

  task automatic run_jtag();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [48:0] pads;
    logic [3:0] undefined [5];

    allow_time(1000000.0);
    bench_start(1'b1);

    // IDCODE is the instruction after reset
    expect_idcode("IDCODE after reset");
    shift_ir(IR_BYPASS);
    tap_reset_by_tms();
    expect_idcode("IDCODE after Test-Logic-Reset");
    shift_ir(IR_IDCODE);
    expect_idcode("IDCODE loaded");

    // BYPASS and the undefined codes: one cell that captures 0
    undefined = '{IR_BYPASS, 4'b0011, 4'b0111, 4'b1010, 4'b1110};
    foreach (undefined[i]) begin
      shift_ir(undefined[i]);
      pattern = 64'h0000_0000_B4C3_96A5;
      shift_dr(33, pattern, value);
      if (value[32:0] !== {pattern[31:0], 1'b0})
        fail($sformatf("instruction %b: 33 bits read %h, expected a 1-bit delay of %h", undefined[i], value[32:0], pattern[31:0]));
    end

    // 49 cells between jtag_tdi and jtag_tdo
    shift_ir(IR_SAMPLE);
    pattern = 64'h0000_0000_0000_5A3C;
    shift_dr(64, pattern, value);
    if (value[63:49] !== pattern[14:0])
      fail($sformatf("boundary register: bits shifted in came out as %h after 49 cells, expected %h", value[63:49], pattern[14:0]));

    // SAMPLE with the clocks held and known input levels, twice with opposite levels
    for (int round = 0; round < 2; round++) begin
      shift_ir(IR_SAMPLE);
      clk_running = 1'b0;
      pix_running = 1'b0;
      #100;
      pix_data = round ? 16'h3A5C : 16'hC5A3;
      pix_valid = round;
      pix_eol = !round;
      pix_eop = round;
      out_stop = !round;
      scan_en = round;
      spi_mosi = round;
      spi_sclk = !round;
      #100;
      pads = pad_vector();
      shift_dr(49, 64'h0, value);
      if (value[48:0] !== pads)
        fail($sformatf("SAMPLE captured %h, pads %h (differing cells %h)", value[48:0], pads, value[48:0] ^ pads));
      pix_data = '0;
      pix_valid = 1'b0;
      pix_eol = 1'b0;
      pix_eop = 1'b0;
      out_stop = 1'b0;
      scan_en = 1'b0;
      spi_mosi = 1'b0;
      spi_sclk = 1'b0;
      clk_running = 1'b1;
      pix_running = 1'b1;
      #200;
    end

    // PRELOAD then EXTEST drives the output pads from the update register
    monitor_on = 1'b0;
    for (int round = 0; round < 2; round++) begin
      pattern = round ? 64'h0000_5A5A_C3C3_3C3C : 64'h0001_A5A5_3C3C_C3C3;
      if (round == 0) begin
        shift_ir(IR_SAMPLE);
        shift_dr(49, pattern, value);
        shift_ir(IR_EXTEST);
      end else begin
        shift_dr(49, pattern, value);
      end
      #20;
      pads = pad_vector();
      if ((pads & OUTPUT_CELLS) !== (pattern[48:0] & OUTPUT_CELLS))
        fail($sformatf("EXTEST round %0d: output pads %h, expected %h", round, pads & OUTPUT_CELLS,
                       pattern[48:0] & OUTPUT_CELLS));
    end
    shift_ir(IR_IDCODE);
    #200;
    if (out_valid !== 1'b0 || irq !== 1'b0) fail("output pads not back to the core after EXTEST");
    clear_output();
    monitor_on = 1'b1;

    // the core still works
    short_page_check("page after boundary scan");

    test_mode_page();
  endtask

  // in test mode the output registers run on clk, so each word is valid for one clk period. out_data[3:0]
  // carries the scan outputs there, so only out_valid and out_last are counted.
  task automatic test_mode_page();
    int words;
    int valid_cycles;
    int lasts;
    realtime limit;

    new_stream();
    build_short_page();
    words = expected_words.size();
    monitor_on = 1'b0;
    test_mode = 1'b1;
    pulse_rst_n();
    wait_status(STATUS_READY, 1'b1, 20000.0, "READY in test mode");
    page_sync();

    valid_cycles = 0;
    lasts = 0;
    fork
      send_all_beats();
    join_none
    limit = $realtime + stream_time(beat_count);
    while (lasts == 0 && $realtime < limit) begin
      @(negedge clk);
      if (out_valid === 1'b1) valid_cycles++;
      if (out_valid === 1'b1 && out_last === 1'b1) lasts++;
    end
    repeat (40) begin
      @(negedge clk);
      if (out_valid === 1'b1) valid_cycles++;
    end
    if (lasts != 1 || valid_cycles != words)
      fail($sformatf("test mode: out_valid high for %0d clk periods with %0d trailer ends, expected %0d and 1",
                     valid_cycles, lasts, words));

    test_mode = 1'b0;
    pulse_rst_n();
    wait_status(STATUS_READY, 1'b1, 20000.0, "READY after test mode");
    page_sync();
    clear_output();
    monitor_on = 1'b1;
    short_page_check("page after test mode");
  endtask

  // 7. mbist

  task automatic mbist_run_and_check(input bit inject_enable, input int macro, input real timeout_ns,
                                     input string what);
    logic [12:0] result;
    logic [12:0] wanted;

    mbist_start(inject_enable, 4'(macro));
    wait_status(STATUS_BIST_ACTIVE, 1'b1, 20000.0, {what, ": BIST start"});
    wait_status(STATUS_BIST_ACTIVE, 1'b0, timeout_ns, {what, ": BIST end"});
    mbist_status(result);
    wanted = inject_enable ? {11'(1 << macro), 1'b0, 1'b1} : 13'b0_0000_0000_0011;
    if (result !== wanted) fail($sformatf("%s: MBIST_STATUS %b, expected %b", what, result, wanted));
  endtask

  // hand-back while a page arrives
  // a beat taken in the wrong clk cycle of the hand-back would open a page. The passes place the hand-back at four
  // points 5 ns apart in the pix_clk period, each once in the first and once in the second half of a line, so at
  // least one of them meets a beat in any one clk cycle. The request starts on a TCK edge with pix_clk low or high
  // (10 ns apart), and clk is slipped first so that that edge comes 1 or 6 ns after a clk edge.
  localparam int HANDBACK_PASSES = 8;

  task automatic handback_phase(input int pass);
    real offset;
    real target;

    target = pass[0] ? 6.0 : 1.0;
    do @(posedge jtag_tck); while (pix_clk !== pass[1]);
    offset = $realtime - clk_rise_time - target;
    while (offset < 0.0) offset += clk_period;
    while (offset >= clk_period) offset -= clk_period;
    clk_slip = offset;
    do @(posedge jtag_tck); while (pix_clk !== pass[1]);
  endtask

  // two rows of 6 x 9 glyphs 3 pixels apart, lines of 20 beats every 40 pixel clocks
  task automatic build_glyph_rows(input int lines);
    new_page();
    for (int row = 1; row + 8 < lines; row += 14)
      for (int k = 0; k < 35; k++) add_rect(new_group(), 4 + 9 * k, 9 + 9 * k, row, row + 8);
    build_lines(0, lines - 1, 20, 1'b1);
  endtask

  task automatic handback_page(input int pass);
    logic [15:0] status;
    logic [12:0] result;
    logic [63:0] seen[$];
    logic [63:0] trailer;
    bit ok;
    bit in_page;
    int first_line;
    int line;
    string what;

    what = $sformatf("hand-back during a page, pass %0d", pass);
    page_sync();
    spi_write(REG_INT_STATUS, 16'hFFFF);
    new_stream();
    build_glyph_rows(24);
    clear_output();

    // the page starts a fixed time after the request, about 7 us before the hand-back
    handback_phase(pass);
    mbist_start(1'b0, 4'd0);
    wait_status(STATUS_BIST_ACTIVE, 1'b1, 20000.0, {what, ": BIST start"});
    #30000;
    spi_read(REG_STATUS, status);
    if (status[STATUS_BIST_ACTIVE] !== 1'b1) fail($sformatf("%s: BIST over before the page (STATUS 0x%04h)", what, status));
    if (pass[2]) repeat (20) @(posedge pix_clk);
    first_line = lines_sent;
    fork
      send_paced_lines(0, beat_count, 40);
    join_none

    // DISCARDING must be 1 from the hand-back to the page end
    do spi_read(REG_STATUS, status); while (status[STATUS_BIST_ACTIVE] === 1'b1 && sending);
    in_page = sending;
    line = lines_sent - first_line;
    if (!in_page) fail($sformatf("%s: the page ended before the hand-back", what));
    else if (status[STATUS_DISCARDING] !== 1'b1)
      fail($sformatf("%s: STATUS 0x%04h after the hand-back in line %0d of 24, DISCARDING must be 1 up to pix_eop",
                     what, status, line));
    while (sending) #100;
    #3000;

    // nothing of the page may come out
    if (got_words.size() != 0) begin
      take_page(got_words, seen, trailer, ok, what);
      fail($sformatf("%s: the rest of the page came out as a page, %0d descriptors and %s", what, seen.size(),
                     describe(trailer)));
      clear_output();
    end
    spi_expect(REG_STATUS, 16'h0001, {what, ": STATUS after pix_eop"}, 16'h000F);
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_PARTIAL_PAGE, {what, ": PARTIAL_PAGE"}, 16'h0001 << INT_PARTIAL_PAGE);
    mbist_status(result);
    if (result !== 13'b11) fail($sformatf("%s: MBIST_STATUS %b", what, result));
    note($sformatf("%s: hand-back seen in line %0d", what, line));
  endtask

  // after the passes, a page of one 31 x 16 rectangle must come out alone
  task automatic handback_pages();
    int passes[$];

    for (int pass = 0; pass < HANDBACK_PASSES; pass++) passes.push_back(pass);
    foreach (passes[i]) handback_page(passes[i]);

    new_stream();
    new_page();
    add_rect(new_group(), 40, 70, 6, 21);
    build_lines(0, 29, 20, 1'b1);
    expect_groups(29, 8'h00);
    clear_output();
    send_paced_lines(0, beat_count, 40);
    wait_pages(1, 60000.0, "page after the hand-backs");
    compare_pages(1, "page after the hand-backs");
  endtask

  task automatic run_mbist();
    logic [12:0] result;
    int macros [4];
    int page_end;
    int pages;
    int pages_before;
    int waiting_reads;
    int ready_reads;
    logic [15:0] status;

    allow_time(6000000.0);
    bench_start(1'b0);

    mbist_status(result);
    if (result[0] !== 1'b0) fail($sformatf("MBIST_STATUS %b before any run, done set", result));
    mbist_run_and_check(1'b0, 0, 1000000.0, "BIST with the pipeline idle");

    macros = '{0, 4, 6, 10};
    foreach (macros[i]) mbist_run_and_check(1'b1, macros[i], 1000000.0, $sformatf("BIST with a fail on macro %0d", macros[i]));

    // the grant waits for the page in progress
    page_sync();
    new_stream();
    build_rule_page(60, 1, 59);
    page_end = beat_count;
    pages = expected_page_count();
    clear_output();
    fork
      send_all_beats();
    join_none
    pages_before = pages_sent;
    wait_lines(10, "BIST during a page");
    mbist_start(1'b0, 4'd0);
    repeat (50) @(posedge clk);
    spi_expect(REG_STATUS, 16'h0002, "STATUS 50 clk cycles after a BIST request during a page (READY 0, BUSY 1)");
    waiting_reads = 0;
    ready_reads = 0;
    while (sending) begin
      spi_read(REG_STATUS, status);
      if (status[STATUS_BIST_ACTIVE] && pages_sent == pages_before) fail("BIST started before the page ended");
      if (pages_sent == pages_before) begin
        waiting_reads++;
        if (status[STATUS_READY] !== 1'b0) ready_reads++;
      end
    end
    if (ready_reads > 0)
      fail($sformatf("READY read 1 in %0d of %0d STATUS reads while the BIST request waited for the page",
                     ready_reads, waiting_reads));
    wait_pages(pages, stream_time(page_end), "page during a BIST request");
    compare_pages(pages, "page during a BIST request");
    wait_status(STATUS_BIST_ACTIVE, 1'b0, 1000000.0, "BIST after the page");
    mbist_status(result);
    if (result !== 13'b11) fail($sformatf("BIST after the page: MBIST_STATUS %b", result));
    wait_status(STATUS_READY, 1'b1, 20000.0, "READY after BIST");
    page_sync();
    short_page_check("page after BIST");

    handback_pages();

    // a TAP reset stops the BIST
    mbist_start(1'b0, 4'd0);
    wait_status(STATUS_BIST_ACTIVE, 1'b1, 20000.0, "BIST before jtag_trst_n");
    #20000;
    trst_pulse(100.0);
    wait_status(STATUS_BIST_ACTIVE, 1'b0, 20000.0, "BIST stop after jtag_trst_n");
    wait_status(STATUS_READY, 1'b1, 20000.0, "READY after jtag_trst_n mid-BIST");
    expect_idcode("IDCODE after jtag_trst_n mid-BIST");
    page_sync();
    short_page_check("page after jtag_trst_n mid-BIST");

    // rst_n resets the BIST
    mbist_start(1'b0, 4'd0);
    wait_status(STATUS_BIST_ACTIVE, 1'b1, 20000.0, "BIST before rst_n");
    #20000;
    rst_n = 1'b0;
    #200;
    release_and_read_id("ID after rst_n mid-BIST");
    wait_status(STATUS_READY, 1'b1, 20000.0, "READY after rst_n mid-BIST");
    spi_expect(REG_STATUS, 16'h0009, "STATUS after rst_n mid-BIST");
    page_sync();
    short_page_check("page after rst_n mid-BIST");

    // rst_n inside the hand-back of a passing run
    // tck stops so that the acknowledge synchronizer still reads high when it restarts after rst_n, and
    // MBIST_STATUS is then loaded from a reset controller. Three edges let the TAP take the result and drop
    // its request.
    mbist_start(1'b0, 4'd0);
    tck_running = 1'b0;
    wait_status(STATUS_BIST_ACTIVE, 1'b1, 20000.0, "BIST with tck stopped");
    wait_status(STATUS_BIST_ACTIVE, 1'b0, 1000000.0, "BIST end with tck stopped");
    #1000;
    tck_running = 1'b1;
    repeat (3) @(posedge jtag_tck);
    tck_running = 1'b0;
    #1000;
    pulse_rst_n();
    #1000;
    tck_running = 1'b1;
    mbist_status(result);
    if (result !== 13'b11 && result !== 13'b0)
      fail($sformatf("rst_n in the hand-back: MBIST_STATUS %b, neither the result nor cleared", result));
    wait_status(STATUS_READY, 1'b1, 20000.0, "READY after rst_n in the hand-back");
    page_sync();
    short_page_check("page after rst_n in the hand-back");
  endtask

  // 8. overrun

  task automatic check_overrun_page(input int last_line, input int first_damage, input int last_damage,
                                    input logic [63:0] glyph, input bit rules, input string what);
    logic [63:0] seen[$];
    logic [63:0] trailer;
    bit ok;
    bit glyph_seen;
    int tags;
    bit covered [int];
    logic [15:0] w0;
    logic [15:0] w1;
    logic [15:0] w2;
    logic [15:0] w3;

    take_page(got_words, seen, trailer, ok, what);
    if (!ok) return;
    if (trailer[15:0] != seen.size()) fail($sformatf("%s: trailer counts %0d, %0d came out", what, trailer[15:0], seen.size()));
    if (trailer[31:16] != 16'(last_line)) fail($sformatf("%s: %s, last line should be %0d", what, describe(trailer), last_line));
    if (trailer[32] !== 1'b1) fail($sformatf("%s: %s without the overrun flag", what, describe(trailer)));

    glyph_seen = 1'b0;
    tags = 0;
    foreach (seen[i]) begin
      {w0, w1, w2, w3} = seen[i];
      if (seen[i] == glyph) glyph_seen = 1'b1;
      else if (w0[15:13] == DESC_TAG) begin
        tags++;
        if (w1[13] !== 1'b1 || w1[12:0] != 13'd5119 || w2 > w3 || w3 > 16'(last_line))
          fail($sformatf("%s: bad tag %s", what, describe(seen[i])));
        if (w2 < 16'(first_damage) || w3 > 16'(last_damage))
          fail($sformatf("%s: tag outside the damaged lines: %s", what, describe(seen[i])));
        for (int y = w2; y <= w3; y++) covered[y] = 1'b1;
      end else if (w3 > 16'(last_damage)) begin
        fail($sformatf("%s: descriptor below the damaged lines: %s", what, describe(seen[i])));
      end
    end
    if (!glyph_seen) fail($sformatf("%s: glyph below the damage missing: %s", what, describe(glyph)));
    if (tags == 0) fail($sformatf("%s: no overrun tag", what));

    // every rule on an undamaged line comes out whole
    if (rules) begin
      for (int y = 1; y <= last_damage; y += 2) begin
        logic [63:0] rule;
        bit found;
        if (covered.exists(y)) continue;
        rule = {DESC_RULE, 13'd8, 3'd0, 13'd279, 2'b00, 14'(y), 2'b00, 14'(y)};
        found = 1'b0;
        foreach (seen[i]) if (seen[i] == rule) found = 1'b1;
        if (!found) fail($sformatf("%s: undamaged line %0d lost its rule", what, y));
      end
    end
    note($sformatf("%s: %0d descriptors, %0d tags, %0d damaged lines", what, seen.size(), tags, covered.size()));
  endtask

  // the line ends inside the marks keep every y, and only tags and rules, whole or cut at a mark, come out
  task automatic check_long_mark_page(input int last_line, input string what);
    logic [63:0] seen[$];
    logic [63:0] trailer;
    bit ok;
    logic [15:0] w0;
    logic [15:0] w1;
    logic [15:0] w2;
    logic [15:0] w3;

    take_page(got_words, seen, trailer, ok, what);
    if (!ok) return;
    if (trailer[15:0] != seen.size()) fail($sformatf("%s: trailer counts %0d, %0d came out", what, trailer[15:0], seen.size()));
    if (trailer[31:16] != 16'(last_line)) fail($sformatf("%s: %s, last line should be %0d", what, describe(trailer), last_line));
    if (trailer[32] !== 1'b1) fail($sformatf("%s: %s without the overrun flag", what, describe(trailer)));
    foreach (seen[i]) begin
      {w0, w1, w2, w3} = seen[i];
      if (w0[15:13] == DESC_TAG) begin
        if (w1[13] !== 1'b1 || w1[12:0] != 13'd5119 || w2 > w3 || w3 > 16'(last_line))
          fail($sformatf("%s: bad tag %s", what, describe(seen[i])));
      end else if (w0[12:0] != 13'd8 || w1[12:0] > 13'd279 || w2 != w3 || w2[0] !== 1'b1 || w2 > 16'd199) begin
        fail($sformatf("%s: unexpected %s", what, describe(seen[i])));
      end
    end
  endtask

  task automatic run_overrun();
    int words_at_fall;

    allow_time(3000000.0);
    bench_start(1'b1);

    // out_stop held over many lines of rules
    new_stream();
    new_page();
    for (int y = 1; y <= 299; y += 2) add_rect(new_group(), 8, 279, y, y);
    add_rect(new_group(), 100, 119, 380, 391);
    build_lines(0, 419, 18, 1'b1);
    clear_output();
    fork
      send_all_beats();
    join_none
    wait_lines(10, "overrun by out_stop");
    wait_word_leaving(20000.0, "overrun by out_stop");
    out_stop = 1'b1;
    wait_lines(250, "overrun by out_stop");
    words_at_fall = total_words;
    out_stop = 1'b0;
    #2000;
    if (total_words == words_at_fall) fail("no word within 2 us after out_stop fell");
    wait_pages(1, stream_time(beat_count), "overrun by out_stop");
    check_overrun_page(419, 1, 300, {DESC_BLOCK, 13'd100, 3'd0, 13'd119, 2'b00, 14'd380, 2'b00, 14'd391}, 1'b1,
                       "long out_stop");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_OVERRUN, "INT_STATUS.OVERRUN after a long out_stop",
               16'h0001 << INT_OVERRUN);
    spi_write(REG_INT_STATUS, 16'hFFFF);

    // a dither faster than the labeler, then a glyph on wider lines
    new_stream();
    new_page();
    add_shape(SHAPE_CHECKER, new_group(), 0, 1023, 5, 34);
    add_rect(new_group(), 1600, 1619, 100, 111);
    build_lines(0, 39, 64, 1'b0);
    build_lines(40, 129, 120, 1'b1);
    clear_output();
    send_all_beats();
    wait_pages(1, stream_time(beat_count), "overrun by a dither");
    check_overrun_page(129, 5, 60, {DESC_BLOCK, 13'd1600, 3'd0, 13'd1619, 2'b00, 14'd100, 2'b00, 14'd111}, 1'b0,
                       "dither overrun");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_OVERRUN, "INT_STATUS.OVERRUN after a dither",
               16'h0001 << INT_OVERRUN);

    // a mark of more than 4,096 lines that takes the page end: out_stop held over a stream of one-beat lines
    spi_write(REG_INT_STATUS, 16'hFFFF);
    page_sync();
    new_stream();
    new_page();
    for (int y = 1; y <= 199; y += 2) add_rect(new_group(), 8, 279, y, y);
    build_lines(0, 199, 18, 1'b0);
    build_lines(200, 4399, 1, 1'b1);
    allow_time(stream_time(beat_count) + 1000000.0);
    clear_output();
    fork
      send_all_beats();
    join_none
    wait_lines(10, "long mark");
    wait_word_leaving(20000.0, "long mark");
    out_stop = 1'b1;
    while (sending) #100;
    #1000;
    out_stop = 1'b0;
    wait_pages(1, stream_time(beat_count), "long mark");
    check_long_mark_page(4399, "mark of over 4,096 lines");

    page_sync();
    short_page_check("page after the overruns");
  endtask

  // 9. limits

  task automatic run_limits();
    bit ok;
    int first;

    allow_time(8000000.0);
    bench_start(1'b1);

    // 600 runs under a bar, two a beat so that the extractor keeps pace: the 513th run starts at x = 4096
    new_stream();
    new_page();
    begin
      int bar;
      bar = new_group();
      add_rect(bar, 0, 4799, 1, 1);
      add_shape(SHAPE_DOTS, bar, 0, 4799, 2, 2, 8);
    end
    build_lines(0, 4, 320, 1'b1);
    expect_desc(DESC_TAG, 3'b010, 4096, 5119, 2, 2);
    expect_groups(4, PAGE_RUN_OVERFLOW, 1);
    send_and_compare(0, beat_count, "600-run line");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_RUN_OVERFLOW, "INT_STATUS.RUN_OVERFLOW", 16'h0001 << INT_RUN_OVERFLOW);

    // 330 beats a line: the last 10 are dropped
    new_stream();
    new_page();
    add_rect(new_group(), 5100, 5139, 1, 3);
    build_lines(0, 4, 330, 1'b1);
    expect_desc(DESC_BLOCK, 3'd0, 5100, 5119, 1, 3);
    expect_trailer(PAGE_LINE_LONG, 4, 1);
    send_and_compare(0, beat_count, "330-beat lines");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_LINE_LONG, "INT_STATUS.LINE_LONG", 16'h0001 << INT_LINE_LONG);

    // more than 16,384 lines
    load_case("tall_page", ok);
    if (ok) begin
      allow_time(stream_time(beat_count) + 1000000.0);
      page_sync();
      send_and_compare(0, beat_count, "tall_page");
      spi_expect(REG_INT_STATUS, 16'h0001 << INT_Y_OVERFLOW, "INT_STATUS.Y_OVERFLOW", 16'h0001 << INT_Y_OVERFLOW);
    end

    // a dense component past 2^22 black pixels
    if (file_exists("tests/cases/dense_count/beats.hex")) begin
      load_case("dense_count", ok);
      if (ok && stream_time(beat_count) > 2000000.0 && !$test$plusargs("long")) begin
        note($sformatf("dense_count not run: its %0d beats take longer than the run time budget allows", beat_count));
      end else if (ok) begin
        allow_time(stream_time(beat_count) + 1000000.0);
        page_sync();
        send_and_compare(0, beat_count, "dense_count");
      end
    end else begin
      fail("model case dense_count is missing");
    end

    // a solid component past 2^24 black pixels
    // The count reaches 16,773,120 after 3,276 full lines and carries into bit 24 on the last line,
    // from bit 12 through bits 13 to 23. A lost carry leaves 1,024, far below any density threshold.
    if ($test$plusargs("long")) begin
      new_stream();
      new_page();
      add_rect(new_group(), 0, 5119, 0, 3276);
      build_lines(0, 3276, 320, 1'b1);
      expect_desc(DESC_HALFTONE, 3'd0, 0, 5119, 0, 3276);
      expect_trailer(8'h00, 3276, 1);
      allow_time(stream_time(beat_count) + 1000000.0);
      page_sync();
      send_and_compare(0, beat_count, "count past 2^24");
    end else begin
      note("count past 2^24 not run: its 1,048,640 beats take longer than the run time budget allows");
    end
  endtask

  // 10. page_sync

  task automatic run_page_sync();
    bit ok;

    allow_time(600000.0);
    bench_start(1'b0);

    spi_expect(REG_STATUS, 16'h0008, "STATUS.DISCARDING before PAGE_SYNC", 16'h0008);
    page_sync();
    spi_expect(REG_STATUS, 16'h0000, "STATUS.DISCARDING after PAGE_SYNC", 16'h0008);

    // reset_core sends case text_small right after PAGE_SYNC too, so only +long sends it here
    if ($test$plusargs("long")) begin
      load_case("text_small", ok);
      if (ok) begin
        allow_time(stream_time(beat_count) + 600000.0);
        send_and_compare(0, beat_count, "text_small right after PAGE_SYNC");
      end
    end else begin
      short_page_check("short page right after PAGE_SYNC");
    end
    spi_expect(REG_INT_STATUS, 16'h0001, "INT_STATUS after the first pages");

    // without PAGE_SYNC the first page is dropped
    rst_n = 1'b0;
    #200;
    release_and_read_id("ID after rst_n");
    new_stream();
    build_short_page();
    expected_words.delete();
    build_short_page();
    send_and_compare(0, beat_count, "second page without PAGE_SYNC");
    spi_expect(REG_INT_STATUS, 16'h0011, "INT_STATUS after a dropped page");
  endtask

  // 11. merge_search

  // thresholds named in case.txt, the rest at their reset values
  task automatic case_thresholds();
    int value [9];
    string names [9];
    logic [6:0] addresses [9];

    names = '{"noise_max", "text_max", "rule_thick", "rule_len", "halftone_density", "line_gap_x", "line_close",
              "block_gap_y", "block_close"};
    value = '{2, 128, 8, 256, 64, 48, 160, 48, 320};
    addresses = '{REG_NOISE_MAX, REG_TEXT_MAX, REG_RULE_THICK, REG_RULE_LEN, REG_HALFTONE_DENSITY, REG_LINE_GAP_X,
                  REG_LINE_CLOSE, REG_BLOCK_GAP_Y, REG_BLOCK_CLOSE};
    foreach (names[i]) begin
      if (case_info.exists(names[i])) value[i] = case_info[names[i]].atoi();
      threshold_write(addresses[i], 16'(value[i]));
    end
    noise_max = value[0];
    text_max = value[1];
    rule_thick = value[2];
    rule_len = value[3];
    halftone_density = value[4];
  endtask

  task automatic run_case(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    allow_time(stream_time(beat_count) + 1000000.0);
    case_thresholds();
    page_sync();
    send_and_compare(0, beat_count, name);
  endtask

  // two lines that close together at the page end, the first taller than the second and around it, so the
  // block that the second joins keeps the first one's ymax. The short line sits between the tall line's parts,
  // more than LINE_GAP_X from each part it shares rows with.
  task automatic nested_lines_page();
    new_stream();
    new_page();
    case_info.delete();
    case_thresholds();
    add_rect(new_group(), 100, 110, 20, 25);
    add_rect(new_group(), 0, 10, 0, 100);
    add_rect(new_group(), 40, 50, 30, 100);
    add_rect(new_group(), 90, 110, 30, 100);
    build_lines(0, 109, 8, 1'b1);
    expect_desc(DESC_BLOCK, 3'd0, 0, 110, 0, 100);
    expect_trailer(8'h00, 109, 1);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "short line inside a taller block");
  endtask

  // forty one-glyph columns, so the block walks at the page end pass more than 32 open blocks
  task automatic many_blocks_page();
    new_stream();
    new_page();
    for (int k = 0; k < 40; k++) add_rect(new_group(), 60 * k + 4, 60 * k + 11, 10, 20);
    build_lines(0, 29, 160, 1'b1);
    expect_groups(29, 8'h00);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "forty open blocks");
  endtask

  // twelve columns of two glyphs, more lines than registers, so that some lines close from the table. Each
  // lower glyph joins the block of the one above only if that line closed on time.
  task automatic table_close_page();
    new_stream();
    new_page();
    case_info.delete();
    case_info["line_close"] = "6";
    case_info["block_gap_y"] = "4";
    case_info["block_close"] = "30";
    case_thresholds();
    for (int k = 0; k < 12; k++) begin
      add_rect(new_group(), 64 * k, 64 * k + 7, 0, 5);
      add_rect(new_group(), 64 * k, 64 * k + 7, 8, 13);
      expect_desc(DESC_BLOCK, 3'd0, 64 * k, 64 * k + 7, 0, 13);
    end
    build_lines(0, 59, 48, 1'b1);
    expect_trailer(8'h00, 59, 12);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "lines closed from the table");
  endtask

  // a glyph joins the oldest of four open lines at the line end at which two more boxes need registers. The
  // first eviction can then take the line the glyph has just raised, so the second line sent to the table has
  // the smaller ymax. That line must still close on time. Closed late, after the glyph below it and more than
  // BLOCK_GAP_Y away has opened a block, it would join that block.
  task automatic eviction_order_page(input int shift);
    new_page();
    add_rect(new_group(), 8, 15, 5 + shift, 10 + shift);
    add_rect(new_group(), 24, 31, 0, 20 + shift);
    add_rect(new_group(), 100, 107, 7 + shift, 12 + shift);
    add_rect(new_group(), 200, 207, 9 + shift, 14 + shift);
    add_rect(new_group(), 300, 307, 11 + shift, 16 + shift);
    add_rect(new_group(), 400, 407, 15 + shift, 20 + shift);
    add_rect(new_group(), 500, 507, 15 + shift, 20 + shift);
    add_rect(new_group(), 100, 107, 22, 31);
    build_lines(0, 55, 32, 1'b1);
    expect_desc(DESC_BLOCK, 3'd0, 8, 31, 0, 20 + shift);
    expect_desc(DESC_BLOCK, 3'd0, 100, 107, 7 + shift, 12 + shift);
    expect_desc(DESC_BLOCK, 3'd0, 200, 207, 9 + shift, 14 + shift);
    expect_desc(DESC_BLOCK, 3'd0, 300, 307, 11 + shift, 16 + shift);
    expect_desc(DESC_BLOCK, 3'd0, 400, 407, 15 + shift, 20 + shift);
    expect_desc(DESC_BLOCK, 3'd0, 500, 507, 15 + shift, 20 + shift);
    expect_desc(DESC_BLOCK, 3'd0, 100, 107, 22, 31);
    expect_trailer(8'h00, 55, 7);
  endtask

  // the shifts move the evictions against the victim scan. A queue keeps Verilator from unrolling the loop,
  // which would inline every beat of the pages.
  task automatic eviction_order_pages();
    int shifts[$];

    new_stream();
    case_info.delete();
    case_info["line_close"] = "12";
    case_info["block_gap_y"] = "4";
    case_thresholds();
    shifts = '{0, 1, 2, 3};
    foreach (shifts[i]) eviction_order_page(shifts[i]);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "second eviction with the smaller ymax");
  endtask

  // four lines fill the registers, then a glyph that joins none of them sends the one with the least ymax to the
  // table, and the glyph right behind it joins that line. The second glyph takes its search decision in the cycle
  // after the eviction, before the column bounds show the evicted line, so it must find the line by the victim's
  // own column.
  task automatic victim_rejoin_page();
    new_stream();
    new_page();
    case_info.delete();
    case_thresholds();
    add_rect(new_group(), 1000, 1007, 10, 20);
    add_rect(new_group(), 2000, 2007, 11, 21);
    add_rect(new_group(), 3000, 3007, 12, 22);
    add_rect(new_group(), 4000, 4007, 13, 23);
    add_rect(new_group(), 100, 107, 12, 27);
    add_rect(new_group(), 1020, 1027, 12, 27);
    build_lines(0, 39, 256, 1'b1);
    expect_desc(DESC_BLOCK, 3'd0, 1000, 1027, 10, 27);
    expect_desc(DESC_BLOCK, 3'd0, 2000, 2007, 11, 21);
    expect_desc(DESC_BLOCK, 3'd0, 3000, 3007, 12, 22);
    expect_desc(DESC_BLOCK, 3'd0, 4000, 4007, 13, 23);
    expect_desc(DESC_BLOCK, 3'd0, 100, 107, 12, 27);
    expect_trailer(8'h00, 39, 5);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "evicted line joined by the next glyph");
  endtask

  // U and L, U's glyph above L's in the same columns and more than BLOCK_GAP_Y apart, are the lines with the
  // least ymax when four more boxes come on one line end, so both are evicted to the table and all six close at
  // the page end. The close must take U before L. L taken first would open a block that U then joins, since
  // U.ymin - L.ymax - 1 is negative.
  task automatic table_close_order_page();
    new_stream();
    new_page();
    case_info.delete();
    case_thresholds();
    add_rect(new_group(), 1000, 1007, 100, 108);
    add_rect(new_group(), 1000, 1007, 170, 178);
    for (int k = 0; k < 4; k++) add_rect(new_group(), 1100 + 100 * k, 1107 + 100 * k, 185, 193);
    build_lines(0, 199, 96, 1'b1);
    expect_desc(DESC_BLOCK, 3'd0, 1000, 1007, 100, 108);
    expect_desc(DESC_BLOCK, 3'd0, 1000, 1007, 170, 178);
    for (int k = 0; k < 4; k++) expect_desc(DESC_BLOCK, 3'd0, 1100 + 100 * k, 1107 + 100 * k, 185, 193);
    expect_trailer(8'h00, 199, 6);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "table lines closed in order of ymin");
  endtask

  // the chip's MERGE_COMPARATORS, the number of lines held in registers
  localparam int MERGE_REGISTERS = 4;

  // V and MERGE_REGISTERS - 1 fillers close on line 1 and fill the registers, V in the lowest. On line 2, A closes
  // first, opens a line and evicts V (least ymax, lowest on a tie), and B closes `specks` noise specks later. B must
  // join V (gap 9, one row of overlap against heights 2 and 1) whatever the number of specks between them.
  task automatic evict_join_page(input int specks);
    new_page();
    add_rect(new_group(), 100, 102, 0, 1);
    for (int i = 0; i < specks; i++) add_rect(new_group(), 200 + 10 * i, 200 + 10 * i, 0, 1);
    add_rect(new_group(), 2452, 2454, 0, 1);
    add_rect(new_group(), 2464, 2466, 0, 0);
    for (int i = 0; i < MERGE_REGISTERS - 1; i++) add_rect(new_group(), 2800 + 160 * i, 2802 + 160 * i, 0, 0);
    build_lines(0, 3, 320, 1'b1);
    expect_desc(DESC_BLOCK, 3'd0, 100, 102, 0, 1);
    expect_desc(DESC_BLOCK, 3'd0, 2452, 2466, 0, 1);
    for (int i = 0; i < MERGE_REGISTERS - 1; i++) expect_desc(DESC_BLOCK, 3'd0, 2800 + 160 * i, 2802 + 160 * i, 0, 0);
    expect_trailer(8'h00, 3, MERGE_REGISTERS + 1);
  endtask

  // page p of the sweep has p specks
  task automatic evict_join_pages();
    int specks[$];

    new_stream();
    case_info.delete();
    case_thresholds();
    for (int k = 0; k <= 12; k++) specks.push_back(k);
    foreach (specks[i]) evict_join_page(specks[i]);
    allow_time(stream_time(beat_count) + 200000.0);
    send_and_compare(0, beat_count, "box joining the line evicted by the box before it");
  endtask

  task automatic run_merge_search();
    allow_time(200000.0);
    bench_start(1'b0);
    run_case("merge_search");
    run_case("close_early");
    page_sync();
    nested_lines_page();
    many_blocks_page();
    table_close_page();
    eviction_order_pages();
    victim_rejoin_page();
    table_close_order_page();
    evict_join_pages();
  endtask

  // 12. labels

  // one glyph right after a comb of four runs a beat, which backs up the pixel FIFO without overrunning it, and
  // the density threshold at the glyph's own black count. Lines of 96 beats give the labeler 230 cycles for the
  // comb's 160 runs, so each line drains before the next.
  task automatic glyph_page(input int shape_count, input int boxes [8][4], input string what);
    int glyph;
    int load;
    int xmin;
    int xmax;
    int ymin;
    int ymax;
    longint count;
    int density;

    new_stream();
    new_page();
    load = new_group();
    add_rect(load, 0, 639, 0, 0);
    add_shape(SHAPE_DOTS, load, 0, 639, 1, 19, 4);
    glyph = new_group();
    for (int i = 0; i < shape_count; i++) add_rect(glyph, boxes[i][0], boxes[i][1], boxes[i][2], boxes[i][3]);
    group_box(glyph, xmin, xmax, ymin, ymax, count);
    density = int'((count * 256) / ((xmax - xmin + 1) * (ymax - ymin + 1)));
    component_thresholds(density);
    build_lines(0, 21, 96, 1'b1);
    expect_groups(21, 8'h00);
    send_and_compare(0, beat_count, what);
  endtask

  // two runs that end in one word, the second starting at pixel 12, 13 or 14 of it, once behind a first run
  // that starts at pixel 12 itself. Every run is a component of its own.
  task automatic word_pairs_page();
    new_stream();
    new_page();
    add_rect(new_group(), 0, 1, 2, 9);
    add_rect(new_group(), 14, 14, 2, 9);
    add_rect(new_group(), 32, 32, 3, 8);
    add_rect(new_group(), 45, 46, 3, 8);
    add_rect(new_group(), 64, 65, 12, 20);
    add_rect(new_group(), 76, 77, 12, 20);
    add_rect(new_group(), 108, 108, 22, 30);
    add_rect(new_group(), 110, 110, 22, 30);
    component_thresholds(64);
    build_lines(0, 33, 8, 1'b1);
    expect_groups(33, 8'h00);
    send_and_compare(0, beat_count, "second run of a word");
  endtask

  // every label in use on line 0, so that a run on line 1 starts the overflow component, which then wins a merge
  // with label 0 on line 2, and label 329 becomes a child of 328 on line 3
  task automatic exhaustion_page();
    new_stream();
    new_page();
    add_rect(-1, 5, 5, 0, 4);
    add_shape(SHAPE_DOTS, -1, 15, 5105, 0, 4, 10);
    add_rect(-1, 3285, 3295, 3, 3);
    add_rect(-1, 0, 1, 1, 1);
    add_rect(-1, 0, 5, 2, 2);

    // the bars are dense enough for halftone, and only the overflow component makes the merged box one
    component_thresholds(255);
    build_lines(0, 4, 320, 1'b1);
    expect_desc(DESC_HALFTONE, 3'd0, 0, 5, 0, 4);
    expect_desc(DESC_RULE, 3'd0, 3285, 3295, 0, 4);
    for (int k = 1; k < 511; k++) begin
      if (k != 328 && k != 329) expect_desc(DESC_HALFTONE, 3'd0, 10 * k + 5, 10 * k + 5, 0, 4);
    end
    expect_trailer(PAGE_LABEL_EXHAUSTED, 4, 510);
    spi_write(REG_INT_STATUS, 16'hFFFF);
    send_and_compare(0, beat_count, "overflow component merged with label 0");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_LABEL_EXHAUSTED, "INT_STATUS after the overflow merge",
               16'h0001 << INT_LABEL_EXHAUSTED);
  endtask

  // a run that took a label, left of the run that makes that label a child on the same line, needs a parent
  // hop on the next line. Dots open labels 0 to 250 on line 0 and 253 to 452 on line 1, so the losers are 252
  // and 455. The second hop comes right after a read of label 453 (the column), which it must not reuse.
  task automatic child_hop(input int x, input int y);
    int shape;
    shape = new_group();
    add_rect(shape, x + 60, x + 60, y - 2, y);
    add_rect(shape, x, x + 10, y - 1, y - 1);
    add_rect(shape, x, x, y, y + 3);
    add_rect(shape, x + 10, x + 10, y, y);
    add_rect(shape, x + 10, x + 60, y + 1, y + 1);
    add_rect(shape, x - 10, x, y + 3, y + 3);
  endtask

  task automatic label_groups_page();
    new_stream();
    new_page();
    for (int k = 0; k <= 250; k++) add_rect(-1, 10 * k, 10 * k, 0, 0);
    for (int k = 0; k < 200; k++) add_rect(-1, 2620 + 10 * k, 2620 + 10 * k, 1, 1);
    add_rect(new_group(), 4620, 4620, 1, 6);
    child_hop(2540, 2);
    child_hop(4640, 3);

    set_thresholds(1, 0, 0, 8191, 128);
    build_lines(0, 7, 294, 1'b1);

    // line 1 walks 252 runs above and opens 203 labels, more than the labeler takes at the full beat rate
    for (int i = 294; i < 2 * 294; i++) beat_mem[i][23:20] = 4'd1;
    expect_groups(7, 8'h00);
    send_and_compare(0, beat_count, "children in label groups 7 and 14");
  endtask

  // the pixel FIFO's sizing strip of 320 runs in 80 beats, with every stroke leaning left. Each run touches
  // only the run above it to the right, and the run above to the left, kept from the run before, is passed in
  // the same cycle, so a line still takes one cycle a run and must not overrun.
  task automatic lean_strip_page();
    int strip;

    new_stream();
    new_page();
    case_info.delete();
    case_thresholds();
    strip = new_group();
    add_rect(strip, 0, 1303, 0, 0);
    add_rect(strip, 0, 1303, 23, 23);
    for (int y = 1; y < 23; y++) begin
      add_shape(SHAPE_DOTS, strip, 24 - y, 1300 - y, y, y, 4);
      add_shape(SHAPE_DOTS, strip, 25 - y, 1301 - y, y, y, 4);
    end
    build_lines(0, 23, 320, 1'b1);
    expect_desc(DESC_HALFTONE, 3'd0, 0, 1303, 0, 23);
    expect_trailer(8'h00, 23, 1);
    send_and_compare(0, beat_count, "strip leaning left");
  endtask

  task automatic run_labels();
    int boxes [8][4];

    allow_time(3000000.0);
    bench_start(1'b1);

    // o
    boxes[0] = '{660, 671, 4, 5};
    boxes[1] = '{660, 671, 14, 15};
    boxes[2] = '{660, 661, 4, 15};
    boxes[3] = '{670, 671, 4, 15};
    glyph_page(4, boxes, "o beside a loaded pipeline");

    // m
    boxes[0] = '{660, 679, 4, 5};
    boxes[1] = '{660, 661, 4, 15};
    boxes[2] = '{669, 670, 4, 15};
    boxes[3] = '{678, 679, 4, 15};
    glyph_page(4, boxes, "m beside a loaded pipeline");

    // U
    boxes[0] = '{660, 661, 4, 15};
    boxes[1] = '{670, 671, 4, 15};
    boxes[2] = '{660, 671, 14, 15};
    glyph_page(3, boxes, "U beside a loaded pipeline");

    // one run under three
    boxes[0] = '{660, 661, 4, 11};
    boxes[1] = '{665, 666, 4, 11};
    boxes[2] = '{670, 671, 4, 11};
    boxes[3] = '{660, 671, 12, 13};
    glyph_page(4, boxes, "run under three runs");

    word_pairs_page();
    exhaustion_page();
    label_groups_page();

    // the model's labeler cases
    run_case("glyph_o");
    run_case("glyph_m");
    run_case("glyph_u");
    run_case("touch_three");
    run_case("tall_stroke");
    run_case("strip_four_runs");
    lean_strip_page();
    spi_write(REG_INT_STATUS, 16'hFFFF);
    run_case("run_lines");
    spi_expect(REG_INT_STATUS, 16'h0005, "INT_STATUS after 384, 450, 512 and 600 runs a line");
    spi_write(REG_INT_STATUS, 16'hFFFF);
    run_case("label_exhaust");
    spi_expect(REG_INT_STATUS, 16'h0001 << INT_LABEL_EXHAUSTED, "INT_STATUS.LABEL_EXHAUSTED",
               16'h0001 << INT_LABEL_EXHAUSTED);
  endtask
