# modes: func, scan_shift, scan_capture from sign-off; the flow reads it with no mode set and leaves test_mode and scan_en free
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set scan [expr {$mode eq "scan_shift" || $mode eq "scan_capture"}]
set here [file dirname [file normalize [info script]]]

source $here/clocks.sdc
source $here/board.sdc

# sign-off's port budget helper
source /opt/signoff/sdc.tcl

source $here/pixel_if.sdc
source $here/output_if.sdc
source $here/host_if.sdc
source $here/jtag_if.sdc
source $here/crossings.sdc
