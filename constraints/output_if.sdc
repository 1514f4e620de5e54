# descriptor bus, 7.5 ns before the forwarded out_clk at the pins
set descriptor_outputs [get_ports {out_data* out_valid out_last}]
if {$scan} {
  # out_data[3:0] carry the chains' outputs in scan mode
  set_output_delay -clock clk -max 7.5 $descriptor_outputs
  set_output_delay -clock clk -min 0.0 $descriptor_outputs
} else {
  set_output_delay -clock out_clk -max 7.5 $descriptor_outputs
  set_output_delay -clock out_clk -min 0.0 $descriptor_outputs
}
