  localparam real PIX_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;

  string test_name = "";
  int error_count = 0;
  real clk_period = 8.333;
  bit clk_running = 1'b1;
  bit pix_running = 1'b1;
  bit checks_on = 1'b0;
  bit monitor_on = 1'b1;
  realtime deadline = 2ms;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 200) $display("BENCH FAIL %s: %s (at %0.1f ns)", test_name, message, $realtime);
  endfunction

  function automatic void note(string message);
    $display("bench: %s (at %0.1f ns)", message, $realtime);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("bench: run %s done at %0.1f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, error_count);
    end
    $finish;
  endtask

  // clocks
  // a clk_slip set by a run lengthens the next half period of clk once, which moves clk against the other clocks.
  real clk_slip = 0.0;
  realtime clk_rise_time = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      if (clk_slip > 0.0) begin
        #(clk_slip);
        clk_slip = 0.0;
      end
      if (clk_running) clk = ~clk;
    end
  end

  always @(posedge clk) clk_rise_time = $realtime;

  // pix_clk starts out of phase with clk and keeps its own period
  initial begin
    #3.1;
    forever begin
      #(PIX_PERIOD / 2.0);
      if (pix_running) pix_clk = ~pix_clk;
    end
  end

  // watchdog
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline) begin
        $display("BENCH FAIL %s: watchdog expired at %0.1f ns", test_name, $realtime);
        $finish;
      end
    end
  end

  task automatic allow_time(input real time_ns);
    deadline = $realtime + time_ns;
  endtask

  // no port answers while its logic is in reset
  int cs_high_cycles = 0;

  always @(posedge clk) begin
    if (spi_cs_n) cs_high_cycles <= cs_high_cycles + 1;
    else cs_high_cycles <= 0;
  end

  always @(posedge clk) begin
    if (checks_on && !rst_n) begin
      if (out_valid !== 1'b0) fail("out_valid not 0 during rst_n");
      if (spi_miso !== 1'b0) fail("spi_miso not 0 during rst_n");
    end
    if (checks_on && monitor_on && rst_n && cs_high_cycles > 4 && spi_miso !== 1'b0) fail("spi_miso not 0 with spi_cs_n high");
  end
