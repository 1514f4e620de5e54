`timescale 1ns/10ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real PIX_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real CORE_RESET = 80.0;
  localparam real TAP_RESET = 50.0;
  localparam int RUN_CYCLES = 600;
  localparam int SHOWN = 10;

  // chip pins at their idle levels
  logic pix_clk = 1'b0;
  logic [15:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_eop = 1'b0;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_last;
  logic out_stop = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b1;
  logic jtag_trst_n = 1'b1;
  wire jtag_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  orontes_seg dut (
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_eol(pix_eol),
    .pix_eop(pix_eop),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_stop(out_stop),
    .clk(clk),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // free-running clocks, none in phase with another
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.0;
    forever #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #7.0;
    forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
  end

  // checks
  bit checking = 1'b0;
  int samples = 0;
  int unknown_count = 0;
  int data_unknown_count = 0;
  int words = 0;

  function automatic void report(string message);
    if (unknown_count + data_unknown_count <= SHOWN) begin
      $display("FAIL reset: %s at %0.2f ns", message, $realtime);
    end
  endfunction

  task automatic sample();
    samples++;
    if ($isunknown(out_valid)) begin
      unknown_count++;
      report($sformatf("out_valid is %b", out_valid));
    end
    if ($isunknown(out_last)) begin
      unknown_count++;
      report($sformatf("out_last is %b", out_last));
    end
    if ($isunknown(out_clk)) begin
      unknown_count++;
      report($sformatf("out_clk is %b", out_clk));
    end
    if ($isunknown(irq)) begin
      unknown_count++;
      report($sformatf("irq is %b", irq));
    end
    if ($isunknown(spi_miso)) begin
      unknown_count++;
      report($sformatf("spi_miso is %b", spi_miso));
    end

    // a released tdo pad is z, an unknown enable shows as x
    if (jtag_tdo === 1'bx) begin
      unknown_count++;
      report("jtag_tdo is x");
    end

    if (out_valid === 1'b1 && $isunknown(out_data)) begin
      data_unknown_count++;
      report($sformatf("out_data is %h with out_valid", out_data));
    end
  endtask

  always #0.5 begin
    if (checking) sample();
  end

  always @(posedge out_clk) begin
    if (checking && out_valid === 1'b1) words++;
  end

  // a few cycles in an unknown state, then both resets for their minimum lengths
  initial begin
    repeat (12) @(posedge clk);
    #1.7;
    $display("reset: before reset out_valid %b, out_last %b, out_clk %b, irq %b, spi_miso %b, jtag_tdo %b",
             out_valid, out_last, out_clk, irq, spi_miso, jtag_tdo);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #TAP_RESET;
    jtag_trst_n = 1'b1;
    #(CORE_RESET - TAP_RESET);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset: both resets released at %0.2f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("reset: %0d samples over %0d clk cycles, %0d words left the chip", samples, RUN_CYCLES, words);
    if (samples == 0) begin
      $display("FAIL reset: no samples taken");
    end else if (unknown_count + data_unknown_count > 0) begin
      $display("FAIL reset: %0d unknown control samples, %0d unknown data words", unknown_count, data_unknown_count);
    end else begin
      $display("PASS reset: out_valid, out_last, out_clk, irq, spi_miso and jtag_tdo known after reset");
    end
    $finish;
  end

endmodule
