# pixel bus, 9 ns max and 2 ns min before pix_clk at the pins; in scan mode pix_data[3:0] carry the chains' inputs
set pixel_inputs [get_ports {pix_data* pix_valid pix_eol pix_eop}]
# the budget is the board's, so it counts from pix_clk at its pin, not from the mean arrival at the registers
set_input_delay -clock pix_clk -max 9.0 $pixel_inputs
set_input_delay -clock pix_clk -min 2.0 $pixel_inputs
