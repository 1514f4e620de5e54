# four chains stitched by location after global placement; pix_data[3:0] in, out_data[3:0] out
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
# bands of 50 um: a step between neighbours in a band then costs about 17 um of upright wire on average
set band [expr {50 * $dbu}]

proc pad_core_net {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    utl::error FLW 930 "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [list $inst [[$inst findITerm $pin] getNet]]
    }
  }
  utl::error FLW 931 "no pad on port $port"
}

lassign [pad_core_net $block test_mode p2c] test_mode_pad test_mode_net
lassign [pad_core_net $block clk p2c] clk_pad clk_net
lassign [pad_core_net $block pix_clk p2c] pix_clk_pad pix_clk_net

# test clocks in chain order: pixel side first (west), the divided output clock last (south)
set clock_order [list [$pix_clk_net getName] [$clk_net getName] out_clk_div]
set groups [dict create]
foreach name $clock_order {
  dict set groups $name {}
}

# a flop behind a clock gate belongs to the clock that feeds the gate
proc root_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

set skipped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[root_clock_net $inst] getName]
  if {![dict exists $groups $clock]} {
    incr skipped
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend groups $clock [list $row $key $inst]
}
if {$skipped} {
  utl::error FLW 932 "$skipped scan flops on a clock that is not a test clock"
}

# serpentine over bands of rows within each clock; each chain takes a quarter of every clock's flops,
# so it starts on the pixel side beside its input pad and ends on the output registers that its pad follows
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains {}
}
set total 0
foreach name $clock_order {
  set flops {}
  # lsort is stable, so the last sort decides: by band, then along the band (x, or -x on odd bands)
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $name]]] {
    lappend flops [lindex $entry 2]
  }
  set count [llength $flops]
  if {$count < $chain_count} {
    utl::error FLW 933 "only $count scan flops on [lindex $name 0]"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    lset chains $chain [concat [lindex $chains $chain] [lrange $flops $first $last]]
  }
  incr total $count
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set high_net "NULL"
set latches 0
set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pad_core_net $block "pix_data\[$chain\]" p2c] in_pad shift_net
  set previous "NULL"

  foreach flop [lindex $chains $chain] {
    set clock_net [root_clock_net $flop]

    # a lockup latch, open while the launching clock is low, where the chain changes clock
    if {$previous != "NULL" && [[root_clock_net $previous] getName] ne [$clock_net getName]} {
      if {$high_net == "NULL"} {
        set high_cell [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        set high_net [odb::dbNet_create $block scan_lockup_high]
        [$high_cell findITerm L_HI] connect $high_net
        $high_cell setLocation {*}[$previous getLocation]
        $high_cell setPlacementStatus PLACED
      }
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$latches"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${latches}_q"]
      [$latch findITerm D] connect $shift_net
      [$latch findITerm GATE_N] connect [root_clock_net $previous]
      [$latch findITerm RESET_B] connect $high_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set shift_net $latch_net
      puts $chains_file "$chain lockup [$latch getName] [[root_clock_net $previous] getName]"
      incr latches
    }

    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $shift_net
    puts $chains_file "$chain flop [$flop getName] [$clock_net getName]"
    set shift_net [output_net $block $flop]
    set previous $flop
  }

  # the chain end joins the output pad through a test-mode multiplexer
  lassign [pad_core_net $block "out_data\[$chain\]" c2p] out_pad functional_net
  set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "scan_out_mux_$chain"]
  set pad_net [odb::dbNet_create $block "scan_out_pad_$chain"]
  [$out_pad findITerm c2p] disconnect
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $shift_net
  [$mux findITerm S] connect $test_mode_net
  [$mux findITerm X] connect $pad_net
  [$out_pad findITerm c2p] connect $pad_net
  $mux setLocation {*}[$previous getLocation]
  $mux setPlacementStatus PLACED
  utl::info FLW 934 "scan chain $chain: [llength [lindex $chains $chain]] flops"
}
close $chains_file

# power pins of the new cells
foreach inst [$block getInsts] {
  if {[string match scan_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      switch -- [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
      }
    }
  }
}
utl::info FLW 935 "scan: $total flops in $chain_count chains, $latches lockup latches"
