source $::env(ORONTES_FLOW_DIR)/scan_stitch.tcl
source $::env(ORONTES_FLOW_DIR)/spares.tcl
