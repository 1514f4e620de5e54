`timescale 1ns / 1ps

module seg_spi_regs_tb;
  import seg_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  thresholds_t thresholds;
  logic page_sync;
  logic [6:0] events = 7'd0;
  logic [3:0] status = 4'b1001;
  logic page_done = 1'b0;
  logic [13:0] page_lines = 14'd0;
  logic [15:0] page_descs = 16'd0;
  logic perf_busy = 1'b0;
  logic perf_text_box = 1'b0;
  logic irq;
  int errors = 0;

  seg_spi_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .thresholds(thresholds),
    .page_sync(page_sync),
    .events(events),
    .status(status),
    .page_done(page_done),
    .page_lines(page_lines),
    .page_descs(page_descs),
    .perf_busy(perf_busy),
    .perf_text_box(perf_text_box),
    .irq(irq)
  );

  always #4.1665 clk = ~clk;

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

  // register map: address, write mask, reset value
  localparam int REGISTERS = 21;
  localparam logic [15:0] WRITE_MASK [REGISTERS] = '{
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h007F, 16'h1FFF, 16'h1FFF, 16'h1FFF,
    16'h1FFF, 16'h00FF, 16'h1FFF, 16'h3FFF, 16'h3FFF, 16'h3FFF, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };
  localparam logic [15:0] RESET_VALUE [REGISTERS] = '{
    16'h5E61, 16'h0000, 16'h0009, 16'h0000, 16'h0000, 16'd2, 16'd128, 16'd8,
    16'd256, 16'd64, 16'd48, 16'd160, 16'd48, 16'd320, 16'h0000, 16'h0000,
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000
  };

  // spi master, sclk at clk / 12
  localparam realtime HALF_SCLK = 50.0;

  task automatic frame(input logic [7:0] command, input logic [15:0] data_in, output logic [15:0] data_out, input int bits);
    logic [23:0] word;
    word = {command, data_in};
    data_out = '0;
    spi_cs_n = 1'b0;
    #(HALF_SCLK);
    for (int i = 0; i < bits; i++) begin
      spi_mosi = word[23 - i];
      #(HALF_SCLK);
      spi_sclk = 1'b1;
      if (i >= 8) begin
        data_out[23 - i] = spi_miso;
      end
      #(HALF_SCLK);
      spi_sclk = 1'b0;
    end
    #(HALF_SCLK);
    spi_cs_n = 1'b1;
    #(2 * HALF_SCLK);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    frame({1'b0, address}, value, unused, 24);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    frame({1'b1, address}, 16'h0000, value, 24);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s: register %h reads %h, expected %h", name, address, value, expected));
  endtask

  // miso stays low while deselected or in reset
  int deselected_cycles = 0;

  always @(posedge clk) begin
    if (spi_cs_n || !rst_n) begin
      deselected_cycles++;
    end else begin
      deselected_cycles = 0;
    end
    if ((deselected_cycles > 4 || !rst_n) && spi_miso !== 1'b0) begin
      check(1'b0, "miso driven while deselected or in reset");
    end
  end

  int page_sync_pulses = 0;
  logic page_sync_last = 1'b0;

  always @(posedge clk) begin
    if (page_sync) begin
      page_sync_pulses++;
      check(!page_sync_last, "page_sync longer than one cycle");
    end
    page_sync_last = page_sync;
  end

  task automatic pulse(ref logic signal, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      signal = 1'b1;
      @(posedge clk);
      #1;
      signal = 1'b0;
    end
  endtask

  task automatic pulse_events(input logic [6:0] bits);
    @(posedge clk);
    #1;
    events = bits;
    @(posedge clk);
    #1;
    events = 7'd0;
  endtask

  function automatic logic [15:0] threshold_value(input int address);
    case (address)
      5: return 16'(thresholds.noise_max);
      6: return 16'(thresholds.text_max);
      7: return 16'(thresholds.rule_thick);
      8: return 16'(thresholds.rule_len);
      9: return 16'(thresholds.halftone_density);
      10: return 16'(thresholds.line_gap_x);
      11: return 16'(thresholds.line_close);
      12: return 16'(thresholds.block_gap_y);
      13: return 16'(thresholds.block_close);
      default: return 16'h0000;
    endcase
  endfunction

  task automatic test_reset_values();
    for (int a = 0; a < REGISTERS; a++) begin
      expect_register(7'(a), RESET_VALUE[a], "reset value");
      if (a >= 5 && a <= 13) begin
        check(threshold_value(a) == RESET_VALUE[a], $sformatf("threshold %0d after reset", a));
      end
    end
    expect_register(7'h15, 16'h0000, "undefined");
    expect_register(7'h7F, 16'h0000, "undefined");
    check(!irq && !page_sync, "irq or page_sync after reset");
    $display("reset values done");
  endtask

  task automatic test_read_write();
    logic [15:0] written [REGISTERS];

    // every register written, the read-only ones must keep their value
    for (int a = 0; a < REGISTERS; a++) begin
      written[a] = 16'($urandom());
      if (a != 1 && a != 3) begin
        write_register(7'(a), written[a]);
      end
    end
    for (int a = 0; a < REGISTERS; a++) begin
      if (a != 1 && a != 3) begin
        logic [15:0] expected;
        expected = (WRITE_MASK[a] != 0) ? (written[a] & WRITE_MASK[a]) : RESET_VALUE[a];
        expect_register(7'(a), expected, "read after write");
        if (a >= 5 && a <= 13) begin
          check(threshold_value(a) == expected, $sformatf("threshold %0d output", a));
        end
      end
    end

    // undefined addresses ignore writes
    write_register(7'h15, 16'hFFFF);
    write_register(7'h40, 16'hFFFF);
    write_register(7'h7F, 16'hFFFF);
    for (int a = 4; a <= 13; a++) begin
      expect_register(7'(a), written[a] & WRITE_MASK[a], "after undefined writes");
    end

    // a frame cut short has no effect
    begin
      logic [15:0] unused;
      frame({1'b0, 7'h06}, 16'h0ABC, unused, 23);
      frame({1'b0, 7'h06}, 16'h0ABC, unused, 8);
      frame({1'b1, 7'h00}, 16'h0000, unused, 12);
    end
    expect_register(7'h06, written[6] & WRITE_MASK[6], "short frame");

    // reset values again for the rest of the bench
    for (int a = 4; a <= 13; a++) begin
      write_register(7'(a), RESET_VALUE[a]);
    end
    $display("read and write done");
  endtask

  task automatic test_control();
    int pulses_before;
    pulses_before = page_sync_pulses;
    write_register(7'h01, 16'h0001);
    repeat (4) @(posedge clk);
    check(page_sync_pulses == pulses_before + 1, "PAGE_SYNC did not pulse once");
    expect_register(7'h01, 16'h0000, "CTRL self-clears");

    // counters
    fork
      pulse(perf_text_box, 37);
      begin
        repeat (3) @(posedge clk);
        #1;
        perf_busy = 1'b1;
        repeat (1000) @(posedge clk);
        #1;
        perf_busy = 1'b0;
      end
    join
    expect_register(7'h11, 16'd1000, "MERGE_BUSY_LO");
    expect_register(7'h12, 16'd0, "MERGE_BUSY_HI");
    expect_register(7'h13, 16'd37, "TEXT_BOXES_LO");
    expect_register(7'h14, 16'd0, "TEXT_BOXES_HI");

    // carry into the high half and saturation
    @(posedge clk);
    #1;
    force u_regs.merge_busy = 32'h0000_FFFE;
    force u_regs.text_boxes = 32'hFFFF_FFFD;
    @(posedge clk);
    #1;
    release u_regs.merge_busy;
    release u_regs.text_boxes;
    perf_busy = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    perf_busy = 1'b0;
    pulse(perf_text_box, 6);
    expect_register(7'h11, 16'h0003, "MERGE_BUSY_LO carry");
    expect_register(7'h12, 16'h0001, "MERGE_BUSY_HI carry");
    expect_register(7'h13, 16'hFFFF, "TEXT_BOXES_LO saturated");
    expect_register(7'h14, 16'hFFFF, "TEXT_BOXES_HI saturated");

    write_register(7'h01, 16'h0002);
    expect_register(7'h11, 16'd0, "MERGE_BUSY_LO cleared");
    expect_register(7'h12, 16'd0, "MERGE_BUSY_HI cleared");
    expect_register(7'h13, 16'd0, "TEXT_BOXES_LO cleared");
    expect_register(7'h14, 16'd0, "TEXT_BOXES_HI cleared");

    // page record
    for (int p = 0; p < 3; p++) begin
      @(posedge clk);
      #1;
      page_lines = 14'(8399 + p);
      page_descs = 16'(100 * p + 7);
      page_done = 1'b1;
      @(posedge clk);
      #1;
      page_done = 1'b0;
    end
    expect_register(7'h0E, 16'd3, "PAGE_COUNT");
    expect_register(7'h0F, 16'd8401, "LAST_LINES");
    expect_register(7'h10, 16'd207, "LAST_DESCS");

    status = 4'b0110;
    expect_register(7'h02, 16'h0006, "STATUS");
    $display("control and counters done");
  endtask

  task automatic test_interrupts();
    pulse_events(7'b101_0101);
    expect_register(7'h03, 16'h0055, "INT_STATUS set");
    check(!irq, "irq with every source masked");

    write_register(7'h04, 16'h0004);
    repeat (2) @(posedge clk);
    check(irq, "irq not raised by an enabled source");

    write_register(7'h03, 16'h0005);
    expect_register(7'h03, 16'h0050, "INT_STATUS after a clear");
    repeat (2) @(posedge clk);
    check(!irq, "irq stays after its source was cleared");

    // a set in the cycle of the clear wins
    fork
      write_register(7'h03, 16'h0050);
      begin
        @(posedge u_regs.write_strobe);
        #1;
        events = 7'b001_0000;
        @(posedge clk);
        #1;
        events = 7'd0;
      end
    join
    expect_register(7'h03, 16'h0010, "set against clear");
    write_register(7'h03, 16'h007F);
    expect_register(7'h03, 16'h0000, "INT_STATUS cleared");
    write_register(7'h04, 16'h0000);
    $display("interrupts done");
  endtask

  task automatic test_reset_in_frame();
    logic [25:0] word;

    // reset in mid-frame
    word = {2'b00, 1'b0, 7'h06, 16'h0055};
    spi_cs_n = 1'b0;
    #(HALF_SCLK);
    for (int i = 2; i < 26; i++) begin
      spi_mosi = word[25 - i];
      if (i == 12) begin
        rst_n = 1'b0;
      end
      if (i == 16) begin
        rst_n = 1'b1;
      end
      #(HALF_SCLK);
      spi_sclk = 1'b1;
      #(HALF_SCLK);
      spi_sclk = 1'b0;
    end
    #(HALF_SCLK);
    spi_cs_n = 1'b1;
    #(2 * HALF_SCLK);
    expect_register(7'h06, 16'd128, "frame cut by reset");
    expect_register(7'h00, 16'h5E61, "first frame after reset");

    // frame begun in reset, a whole write frame clocked after release
    rst_n = 1'b0;
    #(HALF_SCLK);
    spi_cs_n = 1'b0;
    #(HALF_SCLK);
    for (int i = 0; i < 26; i++) begin
      spi_mosi = word[25 - i];
      #(HALF_SCLK);
      spi_sclk = 1'b1;
      #(HALF_SCLK);
      spi_sclk = 1'b0;
      if (i == 1) begin
        rst_n = 1'b1;
      end
    end
    #(HALF_SCLK);
    spi_cs_n = 1'b1;
    #(2 * HALF_SCLK);
    expect_register(7'h06, 16'd128, "frame begun in reset");
    $display("reset in frame done");
  endtask

  initial begin
    #100;
    rst_n = 1'b1;
    #100;
    test_reset_values();
    test_read_write();
    test_control();
    test_interrupts();
    test_reset_in_frame();
    if (errors == 0) begin
      $display("PASS seg_spi_regs_tb");
    end else begin
      $display("FAIL seg_spi_regs_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
