`timescale 1ns/1ps

module orontes_seg_tb;

  // chip pins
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
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  wire jtag_tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  orontes_seg dut (
    .pix_clk,
    .pix_data,
    .pix_valid,
    .pix_eol,
    .pix_eop,
    .out_clk,
    .out_data,
    .out_valid,
    .out_last,
    .out_stop,
    .clk,
    .rst_n,
    .spi_sclk,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .irq,
    .jtag_tck,
    .jtag_tms,
    .jtag_tdi,
    .jtag_trst_n,
    .jtag_tdo,
    .test_mode,
    .scan_en
  );

  `include "bench_base.svh"
  `include "bench_spi.svh"
  `include "bench_jtag.svh"
  `include "bench_pixel.svh"
  `include "bench_output.svh"
  `include "bench_pages.svh"
  `include "bench_runs.svh"

  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  initial begin
    test_name = run_name();
    $display("bench: run %s, clk period %0.3f ns", test_name, clk_period);
    if (!(test_name inside {"workload", "reset_core", "reset_jtag", "reset_min", "spi", "jtag", "mbist", "overrun",
                            "limits", "page_sync", "merge_search", "labels"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // one process a run keeps each run's code apart
  initial if (run_name() == "workload") begin run_workload(); finish_run(); end
  initial if (run_name() == "reset_core") begin run_reset_core(); finish_run(); end
  initial if (run_name() == "reset_jtag") begin run_reset_jtag(); finish_run(); end
  initial if (run_name() == "reset_min") begin run_reset_min(); finish_run(); end
  initial if (run_name() == "spi") begin run_spi(); finish_run(); end
  initial if (run_name() == "jtag") begin run_jtag(); finish_run(); end
  initial if (run_name() == "mbist") begin run_mbist(); finish_run(); end
  initial if (run_name() == "overrun") begin run_overrun(); finish_run(); end
  initial if (run_name() == "limits") begin run_limits(); finish_run(); end
  initial if (run_name() == "page_sync") begin run_page_sync(); finish_run(); end
  initial if (run_name() == "merge_search") begin run_merge_search(); finish_run(); end
  initial if (run_name() == "labels") begin run_labels(); finish_run(); end

endmodule
