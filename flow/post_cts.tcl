# tdo and its enable change on the falling tck edge and must reach the pad 40% of tck before the
# rising edge; their registers take tck straight off the pad, beside the tdo pad, instead of a leaf of
# the balanced tree, which would cost them its insertion delay
set block [ord::get_db_block]
set tck_root [[[$block findInst u_pad_jtag_tck] findITerm p2c] getNet]
set tdo_pad [$block findInst u_pad_jtag_tdo]
set pad_box [$tdo_pad getBBox]
set core [$block getCoreArea]
set branch_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set branch_y [expr {[$core yMax] - 20 * [$block getDbUnitsPerMicron]}]

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tap\.tdo(_enable)?\$} [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver == "NULL" || ![string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 950 "[$inst getName] has no clock inverter of its own"
  }
  set inverter [$driver getInst]
  if {[llength [$clock_net getITerms]] != 2} {
    utl::error FLW 951 "the clock inverter of [$inst getName] drives other registers"
  }
  set inverter_input [$inverter findITerm A]
  $inverter_input disconnect
  $inverter_input connect $tck_root
  $inverter setLocation $branch_x $branch_y
  $inst setLocation $branch_x $branch_y
  incr moved
}
if {$moved != 2} {
  utl::error FLW 952 "found $moved of the two tdo registers"
}
detailed_placement

# timing repair against the built tree, with the clocks propagated
set ::clock_tree_built 1
source $::env(ORONTES_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
