# clock domain crossings: Gray pointers, the BIST handshake and its result; every one lands on a seg_sync first stage
# or is held stable while a synchronized qualifier is seen
if {!$scan} {
  # pixel FIFO pointers and data: bounded by the faster clock's period so a Gray code moves one bit at a time
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
  # read pointer back to the pixel side
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
  # asynchronous clocks have no hold relation in func. The flow keeps these hold checks, since
  # scan capture and shift clock both domains in phase and need them met: left to the post-route
  # repair, the synchronizer stages read -1.1 ns at the slow corner on route_09.
  if {$mode eq "func"} {
    set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]
  }
}

# bist request, acknowledge and result between tck and the core clock
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# the result and acknowledge are read by tck after a two-stage synchronizer
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# boundary cells sample live pins and core outputs on tck; SAMPLE is only meaningful on pins that hold still
if {!$scan} {
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks {pix_clk out_clk_div}] -to [get_clocks tck]
  # sampled pins have no hold relation to tck
  set_false_path -hold -from [get_clocks {pix_clk out_clk_div}] -to [get_clocks tck]
} else {
  # scan modes: the pixel pins are timed against clk, which the bound above already covers toward tck
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks tck]
  # sampled pins have no hold relation to tck
  set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks tck]
}

# in EXTEST the output pads are driven from tck-domain update stages, which the board samples on tck
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks tck] -to [get_ports {out_clk out_data* out_valid out_last}]
# EXTEST drives are checked by the board on tck, so no hold relation to the output clock
set_false_path -hold -from [get_clocks tck] -to [get_ports {out_clk out_data* out_valid out_last}]
