# core and pixel clocks; the tester drives both at 25 MHz in phase during scan
if {$scan} {
  create_clock -name clk -period 40.0 [get_ports clk]
  create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
} else {
  create_clock -name clk -period 8.333 [get_ports clk]
  create_clock -name pix_clk -period 20.0 [get_ports pix_clk]
}

# test clock
create_clock -name tck -period 50.0 [get_ports jtag_tck]

# test mode and shift enable
if {$mode eq "func"} {
  # functional mode holds the test pins low
  set_case_analysis 0 [get_ports test_mode]
  # functional mode holds the shift enable low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
  # shift mode: test clock muxes select clk and resets bypass their synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "scan_capture"} {
  # capture mode: test clock muxes select clk and resets bypass their synchronizers
  set_case_analysis 1 [get_ports test_mode]
  # capture mode: scan flops take their functional input
  set_case_analysis 0 [get_ports scan_en]
}

# output clock divider: generated on the test clock mux after the divider register
set divided [get_pins -of_objects [get_nets -hierarchical *out_clk_div] -filter "direction == output"]
if {!$scan} {
  create_generated_clock -name out_clk_div -source [get_ports clk] -divide_by 2 $divided
}

# forwarded output clock: a falling-edge toggle of clk, rising 1.5 clk periods after out_clk_div
if {!$scan} {
  create_generated_clock -name out_clk -source [get_ports clk] -edges {4 6 8} [get_ports out_clk]
}

# uncertainty and on-chip variation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
