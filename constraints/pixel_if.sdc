# pixel bus, 9 ns max and 2 ns min before pix_clk at the pins; in scan mode pix_data[3:0] carry the chains' inputs
set pixel_inputs [get_ports {pix_data* pix_valid pix_eol pix_eop}]
set pixel_clock [at_mean_arrival pix_clk]
set_input_delay {*}$pixel_clock -max 9.0 $pixel_inputs
set_input_delay {*}$pixel_clock -min 2.0 $pixel_inputs
