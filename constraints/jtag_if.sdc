# jtag pins, 40% of tck each way; tdo leaves on the falling edge
set_input_delay -clock tck -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -min 2.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -max 20.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]

# trst_n is an asynchronous reset of the tap alone
set_max_delay 20.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
# asynchronous reset input, no hold relation
set_false_path -hold -from [get_ports jtag_trst_n]
