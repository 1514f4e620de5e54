`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int EXTRA = 256;
  localparam int SEARCH = 64;
  localparam int SHOWN = 5;

  // chip pins, test mode with shift selected
  logic clk = 1'b0;
  wire pix_clk;
  logic [15:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_eop = 1'b0;
  wire out_clk;
  wire [15:0] out_data;
  wire out_valid;
  wire out_last;
  logic out_stop = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b1;
  logic jtag_trst_n = 1'b0;
  wire jtag_tdo;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;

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

  // the tester drives both clocks in phase
  always #(PERIOD / 2.0) clk = ~clk;
  assign pix_clk = clk;

  int length [CHAINS];
  int longest = 0;
  int cycles = 0;
  int seed = 1;
  logic [CHAINS-1:0] stream [];
  logic [CHAINS-1:0] seen [];
  int errors = 0;

  // chain lengths from the chain list, counted by the script
  function automatic bit read_lengths();
    int value;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) return 1'b0;
      length[c] = value;
    end
    void'($value$plusargs("seed=%d", seed));
    return 1'b1;
  endfunction

  // bits that match a shift register of the given length from the given input, or -1 at the first miss
  function automatic int match(int chain, int source, int delay, bit invert);
    int compared = 0;
    logic [CHAINS-1:0] out_bits;
    logic [CHAINS-1:0] in_bits;
    for (int k = delay - 1; k < cycles; k++) begin
      out_bits = seen[k];
      in_bits = stream[k - delay + 1];
      if (out_bits[chain] !== (in_bits[source] ^ invert)) return -1;
      compared++;
    end
    return compared;
  endfunction

  task automatic explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
        if (delay >= 1 && delay < cycles - 16) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (match(chain, source, delay, invert[0]) > 0) begin
              if (invert) begin
                $display("scan: out_data[%0d] follows pix_data[%0d] inverted after %0d clocks", chain, source, delay);
              end else begin
                $display("scan: out_data[%0d] follows pix_data[%0d] after %0d clocks", chain, source, delay);
              end
              return;
            end
          end
        end
      end
    end
    $display("scan: out_data[%0d] matches no chain within %0d clocks of its length", chain, SEARCH);
  endtask

  initial begin
    if (!read_lengths()) begin
      $display("FAIL scan: chain lengths missing, give +length0= to +length3=");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("FAIL scan: chain %0d has length %0d", c, length[c]);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
    end

    // random bits, a different sequence on every chain
    cycles = longest + EXTRA;
    stream = new[cycles];
    seen = new[cycles];
    for (int k = 0; k < cycles; k++) begin
      stream[k] = $random(seed);
    end

    // resets come straight from rst_n in test mode
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // shift, new bits on the falling edge and outputs read a quarter period after the rising edge
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      pix_data[CHAINS-1:0] = stream[k];
      @(posedge clk);
      #(PERIOD / 4.0);
      seen[k] = out_data[CHAINS-1:0];
    end

    for (int c = 0; c < CHAINS; c++) begin
      int compared;
      int shown;
      logic [CHAINS-1:0] out_bits;
      logic [CHAINS-1:0] in_bits;
      compared = match(c, c, length[c], 1'b0);
      if (compared > 0) begin
        $display("scan: chain %0d, %0d flops, %0d bits out of out_data[%0d] as shifted in", c, length[c], compared, c);
      end else begin
        errors++;
        $display("FAIL scan: chain %0d does not shift pix_data[%0d] to out_data[%0d] in %0d clocks", c, c, c, length[c]);
        shown = 0;
        for (int k = length[c] - 1; k < cycles && shown < SHOWN; k++) begin
          out_bits = seen[k];
          in_bits = stream[k - length[c] + 1];
          if (out_bits[c] !== in_bits[c]) begin
            $display("scan: chain %0d clock %0d read %b, expected %b", c, k, out_bits[c], in_bits[c]);
            shown++;
          end
        end
        explain(c);
      end
    end

    if (errors == 0) begin
      $display("PASS scan: all %0d chains shift bit for bit over %0d clocks", CHAINS, cycles);
    end
    $finish;
  end

endmodule
