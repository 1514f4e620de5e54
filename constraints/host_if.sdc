# spi, stop, reset and test pins are asynchronous to every clock; each reaches a synchronizer first stage
set async_inputs [get_ports {out_stop rst_n spi_sclk spi_cs_n spi_mosi}]
# spi_miso may change at most 5 clk periods after the spi_sclk falling edge. Two synchronizer stages and
# the miso register take 3, so the pin-to-synchronizer bound here and the miso bound below share the
# other 2 periods (16.67 ns): 5.5 + 11.0 ns. The pads take about 1 ns in and 3.5 ns into 5 pF out.
set_max_delay 5.5 -ignore_clock_latency -from $async_inputs
# asynchronous inputs have no hold relation
set_false_path -hold -from $async_inputs

# spi_miso and irq are sampled by the host with no relation to clk
set_max_delay 11.0 -ignore_clock_latency -to [get_ports {spi_miso irq}]
# the host samples spi_miso and irq asynchronously, so there is no hold relation
set_false_path -hold -to [get_ports {spi_miso irq}]

if {$scan} {
  # shift enable and test mode come from the tester in step with clk
  set test_pins [get_ports {test_mode scan_en}]
  set tester_clock [at_mean_arrival clk]
  set_input_delay {*}$tester_clock -max 9.0 $test_pins
  set_input_delay {*}$tester_clock -min 2.0 $test_pins
} elseif {$mode eq "flow"} {
  # the flow times functional clocks with the test pins free; they are static there, so a bound keeps their wires short
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  # static test pins have no hold relation in the flow
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}
