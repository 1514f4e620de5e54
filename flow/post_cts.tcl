# tdo and its enable change on the falling tck edge and must reach the pad 40% of tck before the
# rising edge; their registers take tck straight off the pad, beside the tdo pad, instead of a leaf of
# the balanced tree, which would cost them its insertion delay
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tck_pad [$block findInst u_pad_jtag_tck]
set tck_root [[$tck_pad findITerm p2c] getNet]
set tdo_pad [$block findInst u_pad_jtag_tdo]
set pad_box [$tdo_pad getBBox]
set core [$block getCoreArea]
set branch_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set branch_y [expr {[$core yMax] - 20 * $dbu}]

set registers {}
set inverters {}
foreach inst [$block getInsts] {
  if {![regexp {^u_tap\.tdo(_enable)?\$} [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver == "NULL" || ![string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 950 "[$inst getName] has no clock inverter of its own"
  }
  if {[llength [$clock_net getITerms]] != 2} {
    utl::error FLW 951 "the clock inverter of [$inst getName] drives other registers"
  }
  lappend registers $inst
  lappend inverters [$driver getInst]
}
if {[llength $registers] != 2} {
  utl::error FLW 952 "found [llength $registers] of the two tdo registers"
}
set register_names [lmap register $registers {$register getName}]

# the buffers go in before any cell is moved by hand, since the resizer refuses to work on
# parasitics that such moves have left stale

# the pad's core net runs a millimetre to the root of the tck tree, and that load slows the pad's
# falling edge by 0.2 ns, so a buffer beside the pad takes the tree
set tree_loads {}
foreach iterm [$tck_root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $inverters} {
    lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set tck_box [$tck_pad getBBox]
set trunk_x [expr {([$tck_box xMin] + [$tck_box xMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$tck_root getName]] -load_pins [get_pins $tree_loads] \
  -location [list $trunk_x [expr {$branch_y / $dbu}]] -buffer_name tck_trunk

# repair after placement buffered the pad pins from the registers' placed sites deep in the core, so
# the path would run there and back. The buffers are removed and each register drives its pad pin.
foreach pin_name {c2p c2p_en} {
  set pad_pin [$tdo_pad findITerm $pin_name]
  set buffers {}
  set driver [[$pad_pin getNet] getFirstOutput]
  while {$driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [[$driver getInst] getName]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver == "NULL" || [[$driver getInst] getName] ni $register_names} {
    utl::error FLW 953 "u_pad_jtag_tdo/$pin_name is not driven from a tdo register"
  }
  # remove_buffers with no instance removes every buffer in the design, so the list is checked first
  if {[llength $buffers] > 0} {
    if {[llength [get_cells $buffers]] != [llength $buffers]} {
      utl::error FLW 954 "buffers $buffers not found in the timing network"
    }
    remove_buffers {*}$buffers
  }
  set driver [[$pad_pin getNet] getFirstOutput]
  if {$driver == "NULL" || [[$driver getInst] getName] ni $register_names} {
    utl::error FLW 955 "u_pad_jtag_tdo/$pin_name still hangs on a buffer"
  }
}

# other loads of a register (the data register's hold path) go behind a buffer beside it
foreach register $registers {
  set q_net [[$register findITerm Q] getNet]
  set others {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] != $tdo_pad} {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $others] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$q_net getName]] -load_pins [get_pins $others] \
      -location [list [expr {$branch_x / $dbu + 10}] [expr {$branch_y / $dbu}]] -buffer_name tdo_hold
  }
}

foreach register $registers inverter $inverters {
  set inverter_input [$inverter findITerm A]
  $inverter_input disconnect
  $inverter_input connect $tck_root
  $inverter setLocation $branch_x $branch_y
  $register setLocation $branch_x $branch_y
}

# the stronger flop and inverter gain about 0.1 ns on the pad pin's load
set db [ord::get_db]
foreach register $registers {
  $register swapMaster [$db findMaster sg13g2_dfrbpq_2]
}
foreach inverter $inverters {
  $inverter swapMaster [$db findMaster sg13g2_inv_2]
}
detailed_placement

# timing repair against the built tree, with the clocks propagated. The moved registers' inputs now
# cross the core, so the design rules are repaired first
set ::clock_tree_built 1
source $::env(ORONTES_SDC)

# with both corners in one session the divided and the forwarded clock take one source latency
# for both corners, the early one from the fast corner and the late one from the slow, so every
# path into or out of them reads 1.7 to 4 ns short: hold repair put 4 to 6 ns of delay cells behind
# the output unit's registers (route_05, route_06), route_09's tree read -2.79 ns hold between two
# registers of the divided clock (launch 2.03 ns, capture 6.02 ns at one pin) and -3.10 ns setup at
# out_data[12] (+2.17 ns with one corner loaded), and route_10's tree a scan hop into out_data[12]
# read -1.77 ns setup against -0.02 ns. These paths are kept from the flow's repair here only:
# sign-off's constraints keep them, and the post-route timing repair times them one corner at a time.
set_false_path -from [get_clocks out_clk_div]
set_false_path -to [get_clocks out_clk_div]
set_false_path -to [get_clocks out_clk]
estimate_parasitics -placement

# gated branches against the ungated registers, ahead of any repair
source $::env(ORONTES_FLOW_DIR)/balance_gates.tcl
detailed_placement
estimate_parasitics -placement

# setup is repaired to 20 ps rather than to zero, which left clk endpoints at -14 to 0 ps (cts_04)
set ::env(SETUP_SLACK_MARGIN) 0.02
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
