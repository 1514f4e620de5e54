# scan flops go in before the grid, because scan_replace crashes on IHP once pdngen has run
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# test access, clock generation and both stages of every synchronizer stay off the chains; the
# database escapes the brackets of a bit index, and synthesis names the last stage after the output q
set excluded {^u_tap\.|^u_boundary\.|^u_clock_reset\.|_sync\.(stage|q)(\\?\[[0-9]+\\?\])?\$}

# the scan enable is the core side of the pad on port scan_en
set scan_enable "NULL"
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if {$scan_enable == "NULL"} {
  utl::error FLW 910 "no net from the scan_en pad"
}

# registers on the test clock stay off the chains, the tester does not pulse tck during scan
set test_clock "NULL"
foreach iterm [[[$block findBTerm jtag_tck] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set test_clock [[$pad findITerm p2c] getNet]
  }
}
if {$test_clock == "NULL"} {
  utl::error FLW 912 "no net from the jtag_tck pad"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $excluded $name] || [[$inst findITerm CLK] getNet] == $test_clock} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable

  # until the chains are stitched, each flop shifts its own output back in
  if {[dict exists $connections Q]} {
    [$scan_flop findITerm SCD] connect [dict get $connections Q]
  } else {
    [$scan_flop findITerm SCD] connect [dict get $connections D]
  }
  incr swapped
}
utl::info FLW 911 "scan flops: $swapped swapped, $kept left plain"
