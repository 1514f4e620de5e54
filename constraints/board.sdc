# board drivers and loads
set data_inputs [get_ports {pix_clk pix_data* pix_valid pix_eol pix_eop out_stop clk rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en}]
set jtag_inputs [get_ports {jtag_tck jtag_tms jtag_tdi jtag_trst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 $data_inputs
set_driving_cell -lib_cell sg13g2_buf_4 $jtag_inputs
set_load 5.0 [get_ports {out_clk out_data* out_valid out_last spi_miso irq}]
set_load 2.0 [get_ports jtag_tdo]
