source $::env(ORONTES_FLOW_DIR)/scan_swap.tcl
source $::env(ORONTES_FLOW_DIR)/tie_share.tcl
