# post-route timing repair on the filled, routed database, one OpenROAD session per round
# A round times every mode at the slow and the fast corner in one session (flow/corners.tcl), and
# repairs design rules, setup and hold against all of them, so that no repair at one corner or
# mode undoes another. The first round also takes out the hold buffers that the flow's repair put
# behind the divided clock's registers. A second round runs only where the first round's own
# extraction still reads a miss. REPAIR_ROUNDS (default 2) caps the rounds; REPAIR_START and
# REPAIR_IN start from a later round, with REPAIR_IN.spef beside the input.
# The script must not be edited while it runs: its sessions read it again, and one stopped on a
# half-read line after an edit.
if {![info exists ::env(REPAIR_ROUND)]} {
  set rounds 2
  if {[info exists ::env(REPAIR_ROUNDS)]} {
    set rounds $::env(REPAIR_ROUNDS)
  }
  set round 1
  if {[info exists ::env(REPAIR_START)]} {
    set round $::env(REPAIR_START)
  }
  set input $::env(REPAIR_IN)
  set spef ""
  if {$round > 1} {
    set spef $input.spef
  }
  while {$round <= $rounds} {
    set output [file rootname $::env(REPAIR_OUT)]_$round.odb
    utl::info FLW 982 "repair round $round: $input to $output"
    set start [clock seconds]
    exec env REPAIR_ROUND=$round REPAIR_IN=$input REPAIR_OUT=$output REPAIR_ROUND_SPEF=$spef \
      openroad -no_splash -exit -no_init [file normalize [info script]] >@ stdout 2>@ stderr
    utl::info FLW 983 "repair round $round took [expr {([clock seconds] - $start) / 60}] minutes"
    set input $output
    set spef $output.spef
    set misses [string trim [exec cat $output.misses]]
    if {$misses eq ""} {
      break
    }
    utl::info FLW 984 "after round $round: [join [split $misses \n] {; }]"
    incr round
  }
  foreach suffix {"" .spef} {
    file copy -force $input$suffix $::env(REPAIR_OUT)$suffix
  }
  exit
}

set round $::env(REPAIR_ROUND)
set_thread_count $::env(REPAIR_THREADS)
read_db $::env(REPAIR_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ORONTES_FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ORONTES_FLOW_DIR)/fastroute.tcl
define_process_corner -ext_model_index 0 X
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# parasitics: sign-off's (REPAIR_PARASITICS, its parasitics folder) for the first round, else the
# extraction of the flow or of the round before, written with a C_UNIT of 1 pF. Sign-off's
# parasitics carry the kit's extraction with its capacitance 12% up at the slow corner and 12% down
# at the fast, so a copy of the extraction with that C_UNIT is read at each corner; the rounds up to
# signoff_03 read it unscaled, which put their slow slack 0.14 to 0.4 ns above sign-off's.
set parasitics {}
set scaled_copies {}
foreach corner [dict keys $corner_views] {
  set factor [dict get $corner_views $corner cap_factor]
  if {[info exists ::env(REPAIR_PARASITICS)] && $round == 1} {
    set spef $::env(REPAIR_PARASITICS)/[dict get $corner_views $corner signoff].spef
    set unit [exec grep -m1 {^\*C_UNIT} $spef]
    if {$unit ne "*C_UNIT $factor PF"} {
      utl::error FLW 979 "$spef has '$unit', not sign-off's $factor pF"
    }
    dict set parasitics $corner $spef
    continue
  }
  set spef $::env(REPAIR_SPEF)
  if {[info exists ::env(REPAIR_ROUND_SPEF)] && $::env(REPAIR_ROUND_SPEF) ne ""} {
    set spef $::env(REPAIR_ROUND_SPEF)
  }
  set unit [exec grep -m1 {^\*C_UNIT} $spef]
  if {$unit ne {*C_UNIT 1 PF}} {
    utl::error FLW 978 "$spef has '$unit', not the extraction's 1 pF"
  }
  set copy $::env(REPAIR_OUT).$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $spef > $copy
  if {[exec grep -m1 {^\*C_UNIT} $copy] ne "*C_UNIT $factor PF"} {
    utl::error FLW 977 "capacitance factor not written into $copy"
  }
  dict set parasitics $corner $copy
  lappend scaled_copies $copy
}
proc read_parasitics {} {
  global scenes parasitics
  foreach scene $scenes {
    regexp {_(slow|fast)$} $scene -> corner
    read_spef -corner $scene [dict get $parasitics $corner]
  }
}

# worst setup and hold slack of each scene, with its endpoint; a path end lives only until the
# next search, so its figures are taken at once
proc report_scenes {label} {
  global scenes
  set misses {}
  foreach scene $scenes {
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
      set slack [get_property $path_end slack]
      set endpoint [get_full_name [get_property $path_end endpoint]]
      utl::info FLW 985 [format "%s: %-18s %s %7.3f ns at %s" $label $scene \
                          [expr {$side eq "max" ? "setup" : "hold "}] $slack $endpoint]
      if {$slack < 0} {
        lappend misses [format "%s %s %.3f ns at %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
                          $slack $endpoint]
      }
      # jtag_tdo's fixed 15 ps at the slow corner hides the core's worst register
      if {$side eq "max" && [get_property [get_property $path_end endpoint] is_port]} {
        set path_end [lindex [find_timing_paths -path_delay max -scenes $scene -sort_by_slack \
                                -to [all_registers -data_pins]] 0]
        utl::info FLW 958 [format "%s: %-18s setup %7.3f ns at %s (registers)" $label $scene \
                            [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  return $misses
}

# fill and filler cells come out, so that new cells can be placed and wired. Only the FILL_CELLS
# masters go: remove_fillers takes the decap cells too, and the repair of signoff_03 lost all
# 14,726 of route_06's decaps that way. Decaps have no signal pins, so they need no new wire.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
set fillers 0
set decaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  } elseif {[string match sg13g2_decap_* $master]} {
    incr decaps
  }
}
utl::info FLW 980 "$fills fill shapes and $fillers filler cells removed, $decaps decaps kept"

read_parasitics
report_scenes "round $round input"

set drivers {}
if {$round == 1} {
  # hold buffers that the flow's repair put behind registers on the divided clock's tree: the flow
  # times both corners in one mode, where that clock takes the slow corner's latency at the fast
  # one; hold is repaired again below on the true latencies
  set delay_cells {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"
        || ![string match *out_clk_div* [[$clock_pin getNet] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pending [list [$iterm getNet]]
      set found 0
      while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [string match hold* [$cell getName]]
              && [regexp {^sg13g2_(dlygate|buf_)} [[$cell getMaster] getName]]} {
            lappend delay_cells [$cell getName]
            lappend pending [[$cell findITerm X] getNet]
            incr found
          }
        }
      }
      if {$found > 0} {
        lappend drivers $iterm
      }
    }
  }
  utl::info FLW 986 "[llength $delay_cells] hold buffers behind [llength $drivers] outputs of registers on the divided clock"
  # remove_buffers with no instance removes every buffer in the design
  if {[llength $delay_cells] > 0} {
    if {[llength [get_cells $delay_cells]] != [llength $delay_cells]} {
      utl::error FLW 987 "hold buffers not found in the timing network"
    }
    remove_buffers {*}$delay_cells
  }
}

# setup margin: the metal fill of the finished GDS is not in the extraction, and its estimate on
# route_09's 100 worst setup paths cost up to 0.166 ns (fill_02); routing after round 1 took route_10's
# worst path 0.185 ns below the repair's reading. The repair aims at 0.2 ns.
set setup_margin 0.2

# delay cells on failing setup paths come out: on eco_02 a hold repair at the fast corner put two
# delay cells (2.25 ns at the slow corner) on the pixel FIFO's read pick. Only as many come out as
# bring each path to the setup margin, the longest first: route_12's first round took out every delay
# cell on 214 failing paths (37 cells), which left the pixel FIFO's beat_entry at -0.238 ns of hold in
# the scan modes, and the merged nets that replace them read less delay after routing than estimated.
set delay_cells {}
set failed_ends 0
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  incr failed_ends
  set needed [expr {$setup_margin - [get_property $path_end slack]}]
  set candidates {}
  set previous_arrival 0
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/X$} $name -> cell]} {
      set inst [$block findInst $cell]
      if {$inst != "NULL" && [regexp {^sg13g2_(dlygate|buf_)} [[$inst getMaster] getName]]} {
        # the cell's delay on this path: its output's arrival less its input's
        set delay [expr {$arrival - $previous_arrival}]
        if {$cell in $delay_cells} {
          set needed [expr {$needed - $delay}]
        } else {
          lappend candidates [list $cell $delay]
        }
      }
    }
    set previous_arrival $arrival
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$needed <= 0} {
      break
    }
    lassign $candidate cell delay
    lappend delay_cells $cell
    set needed [expr {$needed - $delay}]
  }
}
# each chain of delay cells merges into the net of the first driver ahead of it
foreach cell $delay_cells {
  set driver [[[[$block findInst $cell] findITerm A] getNet] getFirstOutput]
  while {$driver != "NULL" && [[$driver getInst] getName] in $delay_cells} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver == "NULL"} {
    utl::error FLW 975 "no cell drives the delay cell $cell"
  }
  if {$driver ni $drivers} {
    lappend drivers $driver
  }
}
utl::info FLW 974 "$failed_ends endpoints under 0 ns of setup slack, [llength $delay_cells] delay cells on their\
 worst paths removed: $delay_cells"
if {[llength $delay_cells] > 0} {
  remove_buffers {*}$delay_cells
}

# the merged nets keep the wire of their first stretch only, which the incremental global route
# cannot read, so they are routed again from scratch; the wires go before the incremental session,
# since inside it the router stopped on those nets (GRT-0703, route_06)
foreach iterm $drivers {
  set net [$iterm getNet]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# register clock pins left on a trunk net far from its buffer (route_06: four of the pixel FIFO's
# read_select registers 450 to 700 um from a level-9 buffer, 206 ps of slew at the typical corner
# against 150) move to the nearest leaf net of the same tree with room under the fanout limit of 8.
# 0.16 ns at the slow corner is about 145 ps at the typical.
set moved_clock_nets {}
if {$round == 1} {
  set leaves {}
  foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver != "NULL"} {
        lappend leaves [list $net {*}[[$driver getInst] getLocation]]
      }
    }
  }
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= 0.16} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    if {[string match clknet_leaf_* [$old_net getName]]} {
      utl::warn FLW 988 "[get_full_name $pin] is over 0.16 ns on a leaf net, left as it is"
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    regsub {^clknet_[0-9_]+} [$old_net getName] {} trunk_suffix
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      regsub {^clknet_leaf_[0-9]+_} [$net getName] {} leaf_suffix
      if {$trunk_suffix ne $leaf_suffix || [llength [$net getITerms]] > 8} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 989 "no leaf net of the tree of [$old_net getName] has room for [get_full_name $pin]"
    }
    $iterm disconnect
    $iterm connect $best
    utl::info FLW 990 "[get_full_name $pin] moved from [$old_net getName] to [$best getName],\
 [format %.0f [expr {$best_distance / double($dbu)}]] um from its buffer"
    foreach net [list $old_net $best] {
      if {$net ni $moved_clock_nets} {
        lappend moved_clock_nets $net
      }
    }
  }
  foreach net $moved_clock_nets {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# only the nets whose pins change or move are rerouted
global_route -start_incremental
# the resizer estimates the nets that it changes from their global routes; without a source it
# takes wire-load models, which have no wire, and on route_06 it strung 1x buffers over millimetre
# nets. The extraction is read again over the estimates, so that unchanged nets keep their extracted
# parasitics. Later rounds estimate from placement: the global routes in the database are stale
# after a round's detailed routing (RSZ-0074 on route_06).
if {$round == 1} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_parasitics
# the merged nets have lost their wires: their global routes reach only the first stretch, so the
# resizer cannot rebuild them (RSZ-0074 on route_06), and they are estimated and left to the router
set merged_nets {}
foreach iterm $drivers {
  lappend merged_nets [get_nets [[$iterm getNet] getName]]
}
foreach net $merged_nets {
  est::estimate_parasitic_net $net
}
if {[llength $merged_nets] > 0} {
  set_dont_touch $merged_nets
}
# the legalizer's grid is built before any buffer goes in: on global-route parasitics insert_buffer
# legalizes each new buffer, and without a grid it stopped on a floating-point exception (route_08)
check_placement

report_scenes "round $round before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 100000 > $::env(REPAIR_OUT).before.rpt
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# a buffer for a macro pin is asked for outside the macro's halo in front of the pin, since no cell
# can stand at the pin itself
set halo [expr {11 * $dbu}]
set requested {}
proc buffer_spot {iterm} {
  global halo
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $halo}] }
      1 { set x [expr {[$box xMax] + $halo}] }
      2 { set y [expr {[$box yMin] - $halo}] }
      3 { set y [expr {[$box yMax] + $halo}] }
    }
  }
  return [list $x $y]
}

# pin buffers: a CELL at each named output pin takes all of the pin's loads. Pads' pins are left
# out, since sign-off holds them to the board's limits.
proc buffer_pins {names cell prefix} {
  global block dbu requested
  set buffered 0
  foreach name $names {
    # the name is looked up as it stands: escaped brackets found no bus pin, so that up to commit
    # 49b8d82 the SRAM read outputs (B_DOUT[30] and the like) were skipped without a word
    if {[regexp {^(u|g)_pad} $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 976 "$name not found in the timing network"
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [buffer_spot $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 992 "$prefix: $name, [llength $loads] loads, buffer at $location"
    # names are given, since without them the command crashed on a net with one load
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
    # the command appends a number to the name given, so the buffer is found on the driver's net
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict set requested [[$load getInst] getName] [list $x $y]
      }
    }
    incr buffered
  }
  return $buffered
}

# output pins within 10% of their CHECK limit (max_slew or max_capacitance) in any scene. The pins
# are read from the report of the 2,000 least slacks, since a report of every pin took too long and a
# design-wide set_max_transition does not tighten a limit that the cell's view sets (on route_12 the
# report read 2.51 ns after set_max_transition 2.25, and a box grid data input that read 1.87 ns
# before round 1 read 2.76 ns after its routing).
proc buffer_violators {check cell prefix} {
  sta::redirect_string_begin
  report_check_types -$check -digits 4 -no_line_splits -max_count 2000
  set report [sta::redirect_string_end]
  set names {}
  set read 0
  set near 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name limit slack]} {
      continue
    }
    incr read
    if {$slack < 0.1 * $limit} {
      incr near
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  if {$read >= 2000 && $near == $read} {
    utl::warn FLW 945 "all 2000 pins read are within 10% of the $check limit: more may be"
  }
  utl::info FLW 991 "[buffer_pins $names $cell $prefix] outputs within 10% of the $check limit buffered with $cell"
  return $names
}

# macro inputs over the slew limit: the SRAM data and address pins allow 0.595 ns at the slow corner,
# against 2.51 for the cells, so a driver inside its own limit can miss at the pin at the end of a
# long wire (A_DIN[2] of the box store, 0.795 ns, repair_01). Each such pin gets a CELL of its own
# in front of it, outside the halo, that takes only that pin.
proc buffer_macro_inputs {names cell prefix} {
  global block dbu requested
  set buffered 0
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 963 "$name not found in the timing network"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[get_property $pin direction] ne "input" || ![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [buffer_spot $iterm] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 962 "$prefix: $name, buffer at $location"
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins [list $pin] -location $location \
      -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
    dict set requested [[[[$iterm getNet] getFirstOutput] getInst] getName] [list $x $y]
    incr buffered
  }
  utl::info FLW 961 "$buffered macro inputs over the slew limit buffered with $cell"
}

# gates on paths within the setup margin whose output edge is slower than 0.6 ns drive long wires:
# each gets a 4x buffer beside it. The resizer alone left four such 1x gates in a row on the
# labeler's next_mask paths (eco_03), since it judged its changes on estimates that read those
# wires short.
# the setup margin is set above, where delay cells come out
set slow_drivers {}
set merged_names [lmap net $merged_nets {get_full_name $net}]
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 5 \
                    -unique_paths_to_endpoint] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]
        || [get_property $pin slew_max] <= 0.6} {
      continue
    }
    set name [get_full_name $pin]
    if {$name ni $slow_drivers && [get_full_name [get_nets -of_objects $pin]] ni $merged_names} {
      lappend slow_drivers $name
    }
  }
}
utl::info FLW 971 "[buffer_pins $slow_drivers sg13g2_buf_4 repair_edge_$round] slow edges on paths within\
 $setup_margin ns buffered with sg13g2_buf_4"

# design rules to 10% of margin, for the wires that rerouting changes, and setup to the margin above
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 70
# the resizer judges slew on its own estimates, and left 1x gates driving a millimetre of wire over
# the limit on the extraction (3.2 ns against 2.51 on route_06): each driver within 10% of the limit
# gets an 8x buffer beside it that takes all of its loads
buffer_macro_inputs [buffer_violators max_slew sg13g2_buf_8 repair_long_$round] sg13g2_buf_4 repair_macro_in_$round
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent 2 -max_utilization 70
# outputs within 10% of their capacitance limit on the extraction (13 SRAM read outputs at 84 fF
# against 64 in signoff_02, which the resizer's estimates do not show) get a 4x buffer
buffer_violators max_capacitance sg13g2_buf_4 repair_cap_$round
# 50 ps of hold margin as in the flow, for the wires that rerouting changes. The hold buffers keep the
# setup margin: without it, route_12's round put two delay cells on the pixel FIFO's read pick that
# left beat_entry[9] at -0.036 ns of setup after routing (+0.200 before).
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin -max_buffer_percent 2 -max_utilization 70

# hold misses that the resizer leaves at an endpoint whose own input is setup-critical get the delay
# at the launching register's output instead, where the setup room is. The pixel FIFO's entries
# reach beat_entry through the read pick, which is the core clock's worst setup path in func, while
# scan modes time them in phase with pix_clk late (route_10: -0.208 ns at beat_entry[12] after the
# resizer's hold repair). A register output with less than 0.6 ns of setup slack is left alone. Paths
# under 100 ps are taken, since routing took route_10's from +0.009 to -0.082 ns after round 1.
proc delay_hold_launches {cell short_cell prefix} {
  global block dbu requested
  # the launch pins are listed before any change, since an edit leaves the other path ends stale
  set launches {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0.1 -group_path_count 5000 -endpoint_path_count 100] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        if {![get_property $pin is_port] && [get_full_name $pin] ni $launches} {
          lappend launches [get_full_name $pin]
        }
        break
      }
    }
  }
  set delayed 0
  set short 0
  set kept 0
  foreach name $launches {
    set launch [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $launch]
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] == "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    # between 0.6 and 1 ns of setup room the shorter cell (0.35 ns slow, 0.15 fast) still leaves
    # more than the repair's setup margin
    set room [get_property $launch slack_max]
    if {$room < 0.6} {
      incr kept
      continue
    }
    set use $cell
    if {$room < 1.0} {
      set use $short_cell
      incr short
    }
    set net [get_nets -of_objects $launch]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $use -net $net -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_$delayed -net_name ${prefix}_net_$delayed
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict set requested [[$load getInst] getName] [list $x $y]
      }
    }
    incr delayed
  }
  utl::info FLW 960 "$delayed register outputs on hold misses delayed, $short of them with $short_cell,\
 $kept without 0.6 ns of setup room left"
  return $delayed
}
foreach pass {1 2} {
  if {[delay_hold_launches sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 repair_hold_launch_${round}_$pass] == 0} {
    break
  }
}
if {[llength $merged_nets] > 0} {
  unset_dont_touch $merged_nets
}

# SRAM pins within 10% of their slew or capacitance limit after every edit above get a buffer of their
# own: the limits are tight (0.595 ns and 64 fF at the slow corner) and the wires that routing
# rebuilds read longer than their estimates. route_10's first round left a box store data input at
# 0.622 ns and a line table read output at 67.4 fF after routing, route_12's a box grid read output
# at 70 fF, none of them over before routing. Each SRAM net is read on its own, since a report of
# every pin in the design took too long.
proc macro_pins_near {} {
  global block
  set inputs {}
  set outputs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set prefix "[$inst getName]/"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      sta::redirect_string_begin
      report_check_types -max_slew -max_capacitance -net [get_nets [$net getName]] -digits 4 -no_line_splits \
        -max_count 100
      set report [sta::redirect_string_end]
      set check ""
      foreach line [split $report "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> check]} {
          continue
        }
        if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name limit slack]
            || [string first $prefix $name] != 0 || $slack >= 0.1 * $limit} {
          continue
        }
        if {$check eq "slew" && [$iterm isInputSignal] && $name ni $inputs} {
          lappend inputs $name
        } elseif {$check eq "capacitance" && [$iterm isOutputSignal] && $name ni $outputs} {
          lappend outputs $name
        }
      }
    }
  }
  return [list $inputs $outputs]
}
lassign [macro_pins_near] near_inputs near_outputs
utl::info FLW 957 "SRAM pins within 10% of a limit: [llength $near_inputs] inputs (slew), [llength $near_outputs]\
 outputs (capacitance)"
buffer_macro_inputs $near_inputs sg13g2_buf_4 repair_macro_near_$round
utl::info FLW 956 "[buffer_pins $near_outputs sg13g2_buf_4 repair_macro_out_$round] SRAM outputs within 10% of the\
 capacitance limit buffered with sg13g2_buf_4"

# only new and resized cells move: the others, decaps included, are locked while the cells are
# legalized, so that no unchanged cell's wires or decap's shapes move under the routing
proc legalize {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    set box [$inst getBBox]
    set ideal [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $requested $name]} {
      set ideal [dict get $requested $name]
    }
    dict set new_cells $name $ideal
  }
}
legalize

# displacement of each inserted cell from where it was asked for (or where the resizer put it) and
# from its driver. A cell moved further than REPAIR_MAX_MOVE um (default 100) is asked for again after
# the decaps nearest its spot, within 25 um and twice its width, are taken out; a second miss stops
# the round. A spot inside a macro's halo is at least the halo (10 um) from a legal site, and on
# route_08 one slow-edge buffer moved 58.6 um with no decap within 25 um of its spot (repair_01), and
# route_12's second round stopped on a long-wire buffer that landed 94.9 um from its spot twice.
set max_move 100
if {[info exists ::env(REPAIR_MAX_MOVE)]} {
  set max_move $::env(REPAIR_MAX_MOVE)
}
proc measure_moves {} {
  global block dbu new_cells
  set moves {}
  dict for {name ideal} $new_cells {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $ideal ideal_x ideal_y
    set moved [expr {hypot($x - $ideal_x, $y - $ideal_y) / $dbu}]
    set from_driver 0
    set driver_name ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver != "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set from_driver [expr {max($from_driver, hypot($x - $driver_x, $y - $driver_y) / $dbu)}]
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      }
    }
    lappend moves [list $name $moved $from_driver $driver_name [[$inst getMaster] getName]]
  }
  return $moves
}
set moves [measure_moves]
set far {}
foreach move $moves {
  if {[lindex $move 1] > $max_move} {
    lappend far [lindex $move 0]
  }
}
if {[llength $far] > 0} {
  set decap_spots {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend decap_spots [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                             [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]]
    }
  }
  set reach [expr {25 * $dbu}]
  set removed 0
  foreach name $far {
    set inst [$block findInst $name]
    lassign [dict get $new_cells $name] x y
    set move [lsearch -inline -index 0 $moves $name]
    utl::info FLW 965 [format "%s (%s) moved %.1f um from %.1f %.1f, driven by %s" $name [lindex $move 4] \
                         [lindex $move 1] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [lindex $move 3]]
    set near {}
    foreach spot $decap_spots {
      lassign $spot decap decap_x decap_y width
      set distance [expr {hypot($decap_x - $x, $decap_y - $y)}]
      if {$distance <= $reach} {
        lappend near [list $distance $decap $width]
      }
    }
    set box [$inst getBBox]
    set needed [expr {2 * ([$box xMax] - [$box xMin])}]
    set freed 0
    foreach entry [lsort -real -index 0 $near] {
      lassign $entry distance decap width
      set decap_inst [$block findInst $decap]
      if {$decap_inst == "NULL"} {
        continue
      }
      odb::dbInst_destroy $decap_inst
      incr removed
      incr freed $width
      if {$freed >= $needed} {
        break
      }
    }
    $inst setLocation [expr {round($x - ([$box xMax] - [$box xMin]) / 2)}] [expr {round($y - ([$box yMax] - [$box yMin]) / 2)}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 969 "[llength $far] inserted cells moved over $max_move um: $removed decaps near their spots removed,\
 legalized again"
  legalize
  set moves [measure_moves]
}
set largest_move {"" 0}
set farthest {"" 0 0}
foreach move $moves {
  if {[lindex $move 1] > [lindex $largest_move 1]} {
    set largest_move $move
  }
  if {[lindex $move 2] > [lindex $farthest 2]} {
    set farthest $move
  }
}
utl::info FLW 968 [format "%d inserted cells; largest move from the asked-for spot %.1f um (%s, %s); farthest\
 from its driver %.1f um (%s from %s)" [llength $moves] [lindex $largest_move 1] [lindex $largest_move 0] \
                     [lindex $largest_move 4] [lindex $farthest 2] [lindex $farthest 0] [lindex $farthest 3]]
if {[lindex $largest_move 1] > $max_move} {
  utl::error FLW 967 "[lindex $largest_move 0] still [format %.1f [lindex $largest_move 1]] um from its spot"
}
check_placement -verbose

report_scenes "round $round after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 100000 > $::env(REPAIR_OUT).after.rpt
if {[info exists ::env(REPAIR_DRY)]} {
  utl::info FLW 966 "trial: no routing, nothing written"
  foreach copy $scaled_copies {
    file delete $copy
  }
  exit
}

# wires off the nets of moved, new and resized cells, the merged nets and the moved clock pins
set touched 0
foreach iterm $drivers {
  set net [$iterm getNet]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
foreach net $moved_clock_nets {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 981 "wires taken off $touched nets of moved or new cells and moved clock pins"
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 20 -verbose 0
# antenna repair as the flow's detailed routing does it: the new long nets of signoff_03's repair
# broke the rule on Metal3 (15 nets, ratio up to 443 against 200), since it had none
# -allow_congestion as in the incremental route above: without it the diodes' global routes were
# marked congested and the detailed router refused them (DRT-0352, route_10)
set antenna_rounds 0
if {[repair_antennas -allow_congestion]} {
  detailed_route -droute_end_iter 20 -verbose 0
}
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -allow_congestion
  detailed_route -droute_end_iter 20 -verbose 0
  incr antenna_rounds
}

# Metal1 to Metal5 fill is left to the finishing step, which keeps it further from the signal wires:
# a database fill shape that it took out failed sign-off's check that the GDS holds every shape of
# the database. The top metals, which it does not fill, get the platform's fill here, or they fall
# under the kit's 25% (TopMetal1 24.8%, TopMetal2 22.9% without it on route_10).
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(ORONTES_FLOW_DIR)/fill_top.json
global_connect
check_placement -verbose
write_db $::env(REPAIR_OUT)

# the round's own extraction, read as the next round and sign-off read it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPAIR_OUT).spef
foreach corner [dict keys $corner_views] {
  set factor [dict get $corner_views $corner cap_factor]
  set copy $::env(REPAIR_OUT).$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $factor PF/" $::env(REPAIR_OUT).spef > $copy
  dict set parasitics $corner $copy
  if {$copy ni $scaled_copies} {
    lappend scaled_copies $copy
  }
}
read_parasitics
set misses [report_scenes "round $round after routing and extraction"]
report_check_types -max_slew -max_capacitance -violators -no_line_splits -max_count 100000 > $::env(REPAIR_OUT).routed.rpt
set pins 0
foreach line [split [exec cat $::env(REPAIR_OUT).routed.rpt] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] && ![regexp {^(u|g)_pad} $name]} {
    incr pins
  }
}
if {$pins > 0} {
  lappend misses "$pins pins over their slew or capacitance limit"
}
set stream [open $::env(REPAIR_OUT).misses w]
puts $stream [join $misses "\n"]
close $stream
foreach copy $scaled_copies {
  file delete $copy
}
