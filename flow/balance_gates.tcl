# clock gates after the tree. The tree builder hangs every gate's clock pin on the memories' tree
# and gives each gated net a tree of its own, so a gate's registers part from their ungated
# neighbours at the pad and arrive as early or late as those two trees make them (cts_04). Each gate
# is moved onto the ungated registers' tree, at the deepest buffer from which a buffered wire, the
# gate and its own branch stay short of the ungated mean at both corners, and buffers ahead of the
# gate's clock pin make up the rest. Gates that no tree buffer can serve stay where they are and
# are brought to the ungated mean the same way, with a delay ahead of the ungated root when they
# arrive late. The memories keep their own early tree.
set ::balance_gate_pattern sg13g2_*lgcp_*
set ::balance_delay_cell sg13g2_buf_2
set ::balance_route_cell sg13g2_buf_8
set ::balance_route_pitch 300
set ::balance_cluster_reach 150
# one buffer of a delay chain, and one stage of a buffered wire, late at the slow corner and early
# at the fast one (ns)
set ::balance_step_slow 0.098
set ::balance_step_fast 0.038
set ::balance_route_slow 0.16
set ::balance_route_fast 0.068
set ::balance_delay_count 0
set ::balance_route_count 0

# the chain of instances above a clock net, from the source down to the net's driver; a chain that
# stops at anything but a buffer, an inverter or a gate under the pad or port is marked open
proc clock_chain {net} {
  set name [$net getName]
  if {[info exists ::balance_chain($name)]} {
    return $::balance_chain($name)
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    set result [list 1 {}]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isPad]} {
      set result [list 1 [list $inst]]
    } elseif {[string match $::balance_gate_pattern $master] || [regexp {^sg13g2_(buf|inv)_} $master]} {
      set input_net NULL
      if {[string match $::balance_gate_pattern $master]} {
        set input_net [[$inst findITerm CLK] getNet]
      } else {
        set input_net [[$inst findITerm A] getNet]
      }
      if {$input_net == "NULL"} {
        set result [list 0 {}]
      } else {
        lassign [clock_chain $input_net] complete above
        set result [list $complete [concat $above [list $inst]]]
      }
    } else {
      set result [list 0 {}]
    }
  }
  set ::balance_chain($name) $result
  return $result
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# the registers of a clock by group: the nearest gate above each, or "" for none, with the root pin
# that a delay for the group goes ahead of
proc clock_groups {clock} {
  array unset ::balance_chain
  set groups [dict create]
  set ungated_chains {}
  set gate_chains {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$inst isBlock] || [string match $::balance_gate_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_chain [$iterm getNet]] complete chain
    if {!$complete || [llength $chain] == 0} {
      continue
    }
    # registers behind an odd number of inverters take the falling edge and are left out
    set gate ""
    set inverters 0
    foreach node $chain {
      set master [[$node getMaster] getName]
      if {[string match $::balance_gate_pattern $master]} {
        set gate $node
        set inverters 0
      } elseif {[string match sg13g2_inv_* $master]} {
        incr inverters
      }
    }
    if {$inverters % 2} {
      continue
    }
    if {$gate eq ""} {
      dict lappend groups "" $pin
      lappend ungated_chains $chain
    } else {
      dict lappend groups [$gate getName] $pin
      lappend gate_chains $chain
    }
  }

  # the ungated registers' common root and the buffers below it; once gates hang below it too, the
  # root takes no delay of its own
  set clock_name [get_property $clock name]
  set ::balance_tree($clock_name) {}
  if {[llength $ungated_chains] > 0} {
    set common [lindex $ungated_chains 0]
    foreach chain $ungated_chains {
      set length 0
      foreach a $common b $chain {
        if {$a ne $b || $a eq ""} {
          break
        }
        incr length
      }
      set common [lrange $common 0 [expr {$length - 1}]]
    }
    set root [lindex $common end]
    if {$root eq "" || [$root isPad]} {
      utl::error FLW 960 "the ungated registers of $clock_name share no clock buffer below the source"
    }
    set below_gate 0
    foreach chain $gate_chains {
      if {$root in $chain} {
        set below_gate 1
      }
    }
    if {!$below_gate} {
      dict set ::balance_roots($clock_name) "" [$root findITerm A]
    }
    set depth [expr {[llength $common] - 1}]
    set tree [dict create]
    foreach chain $ungated_chains {
      foreach node [lrange $chain $depth end] {
        if {[string match sg13g2_buf_* [[$node getMaster] getName]]} {
          dict set tree $node 1
        }
      }
    }
    set ::balance_tree($clock_name) [dict keys $tree]
  }
  foreach gate [dict keys $groups] {
    if {$gate ne ""} {
      dict set ::balance_roots([get_property $clock name]) $gate [[[ord::get_db_block] findInst $gate] findITerm CLK]
    }
  }
  return $groups
}

# mean clock arrival of each group: slow corner with the late derate, fast with the early one
proc group_means {groups} {
  set means [dict create]
  dict for {gate pins} $groups {
    set slow {}
    set fast {}
    foreach pin $pins {
      lappend slow [get_property $pin arrival_max_rise]
      lappend fast [get_property $pin arrival_min_rise]
    }
    dict set means $gate [list [mean $slow] [mean $fast]]
  }
  return $means
}

# buffers that bring a group at (slow, fast) closest to the target at both corners; a fast error
# weighs 2.5 times a slow one, the ratio of the two steps
proc best_count {slow fast target_slow target_fast {most 20}} {
  set best_error 1e9
  set best 0
  for {set count 0} {$count <= $most} {incr count} {
    set error [expr {max(abs($slow + $count * $::balance_step_slow - $target_slow),
                         2.5 * abs($fast + $count * $::balance_step_fast - $target_fast))}]
    if {$error < $best_error - 0.001} {
      set best_error $error
      set best $count
    }
  }
  return [list $best $best_error]
}

# ungated delay that leaves the worst group error least, the smallest count within 10 ps of it
proc ungated_count {means moved} {
  lassign [dict get $means ""] slow fast
  set results {}
  for {set count 0} {$count <= 10} {incr count} {
    set target_slow [expr {$slow + $count * $::balance_step_slow}]
    set target_fast [expr {$fast + $count * $::balance_step_fast}]
    set worst 0.0
    dict for {gate group} $means {
      if {$gate ne "" && $gate ni $moved} {
        set worst [expr {max($worst, [lindex [best_count {*}$group $target_slow $target_fast] 1])}]
      }
    }
    lappend results [list $count $worst]
  }
  set least [tcl::mathfunc::min {*}[lmap result $results {lindex $result 1}]]
  foreach result $results {
    if {[lindex $result 1] <= $least + 0.01} {
      return [lindex $result 0]
    }
  }
}

proc insert_delay {root_iterm count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$root_iterm getInst]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set pin [get_pins [$inst getName]/[[$root_iterm getMTerm] getName]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::balance_delay_cell -load_pins $pin -location $location -buffer_name clkdelay
    incr ::balance_delay_count
    [$root_iterm getNet] setSigType CLOCK
  }
}

proc route_stages {distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {1 + int(ceil($distance / double($::balance_route_pitch * $dbu)))}]
}

# the gated registers share the tree with their ungated neighbours down to the tap, which keeps the
# early and late derates off most of their clock path; with the gates on the memories' tree the
# two parted at the pad and the derates alone cost about 0.2 ns of hold at the fast corner
proc retap_gates {clock_name means} {
  set block [ord::get_db_block]
  lassign [dict get $means ""] ungated_slow ungated_fast
  set taps [dict create]
  foreach node $::balance_tree($clock_name) {
    set net [[$node findITerm X] getNet]
    if {$net == "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set pin [get_pins [$node getName]/X]
    lassign [$node getLocation] x y
    dict set taps $net [list $loads [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $x $y]
  }

  # each gate's deepest tap that its buffered wire and branch leave short of the ungated mean
  set chosen [dict create]
  dict for {gate group} $means {
    if {$gate eq ""} {
      continue
    }
    set inst [$block findInst $gate]
    set pin [get_pins $gate/CLK]
    lassign $group group_slow group_fast
    set want_slow [expr {$ungated_slow - ($group_slow - [get_property $pin arrival_max_rise])}]
    set want_fast [expr {$ungated_fast - ($group_fast - [get_property $pin arrival_min_rise])}]
    lassign [$inst getLocation] gate_x gate_y
    set best ""
    set best_slow -1e9
    dict for {net tap} $taps {
      lassign $tap loads slow fast x y
      if {$loads >= 8} {
        continue
      }
      set stages [route_stages [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$slow + $stages * $::balance_route_slow > $want_slow
          || $fast + $stages * $::balance_route_fast > $want_fast} {
        continue
      }
      if {$slow > $best_slow} {
        set best_slow $slow
        set best $net
      }
    }
    if {$best ne ""} {
      dict lappend chosen $best [list $inst $gate_x $gate_y]
    }
  }

  # gates on one tap within 150 um of the first of them share a buffered wire, eight at most
  set moved {}
  set master [[ord::get_db] findMaster $::balance_route_cell]
  dict for {net members} $chosen {
    lassign [dict get $taps $net] loads slow fast tap_x tap_y
    while {[llength $members] > 0 && $loads < 8} {
      lassign [lindex $members 0] - seed_x seed_y
      set cluster {}
      set rest {}
      foreach member $members {
        lassign $member inst x y
        if {[llength $cluster] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $::balance_cluster_reach * [$block getDbUnitsPerMicron]} {
          lappend cluster $member
        } else {
          lappend rest $member
        }
      }
      set members $rest
      set sum_x 0
      set sum_y 0
      foreach member $cluster {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set end_x [expr {$sum_x / [llength $cluster]}]
      set end_y [expr {$sum_y / [llength $cluster]}]
      set stages [route_stages [expr {abs($tap_x - $end_x) + abs($tap_y - $end_y)}]]
      set drive_net $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction 0.0
        if {$stages > 1} {
          set fraction [expr {($stage - 1) / double($stages - 1)}]
        }
        set name clkroute_$::balance_route_count
        incr ::balance_route_count
        set buffer [odb::dbInst_create $block $master $name]
        set out_net [odb::dbNet_create $block ${name}_net]
        $out_net setSigType CLOCK
        [$buffer findITerm A] connect $drive_net
        [$buffer findITerm X] connect $out_net
        $buffer setLocation [expr {int($tap_x + $fraction * ($end_x - $tap_x))}] [expr {int($tap_y + $fraction * ($end_y - $tap_y))}]
        $buffer setPlacementStatus PLACED
        set drive_net $out_net
      }
      foreach member $cluster {
        set clock_pin [[lindex $member 0] findITerm CLK]
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $drive_net
        remove_unloaded $old_net
        lappend moved [[lindex $member 0] getName]
      }
      incr loads
    }
  }
  return $moved
}

# a clock net left with no load but the tree builder's dummy loads goes, with its driver and with
# every net above that is left the same way
proc remove_unloaded {net} {
  set block [ord::get_db_block]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
        return
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# a tree net over the kit's fanout limit of 8 (the tree builder left 16 on the root of one gated
# tree) is split into groups of nearby loads, each behind a buffer of its own
proc split_clock_fanout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] != "NULL"} {
      lappend wide $net
    }
  }
  set split 0
  foreach net $wide {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set parts [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($parts)))}]
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set part [lrange $loads $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $part {
        lassign $load iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [expr {$sum_x / double([llength $part]) / $dbu}] [expr {$sum_y / double([llength $part]) / $dbu}]]
      insert_buffer -buffer_cell $::balance_route_cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name clksplit
      [[lindex $part 0 0] getNet] setSigType CLOCK
    }
    incr split
  }
  return $split
}

puts "clock nets over the fanout limit split: [split_clock_fanout]"
foreach clock [all_clocks] {
  if {[get_property $clock is_generated] || [get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_property $clock name]
  set ::balance_roots($clock_name) [dict create]
  set groups [clock_groups $clock]
  if {[llength [dict keys $groups]] < 2 || ![dict exists $groups ""]} {
    continue
  }
  set means [group_means $groups]
  lassign [dict get $means ""] slow fast
  puts [format "clock %s: %d gates, ungated mean %.3f ns slow, %.3f ns fast" $clock_name \
    [expr {[llength [dict keys $groups]] - 1}] $slow $fast]
  # the ungated root stays above every tap, so a delay there moves the moved gates along
  set root ""
  if {[dict exists $::balance_roots($clock_name) ""]} {
    set root [dict get $::balance_roots($clock_name) ""]
  }
  set moved [retap_gates $clock_name $means]
  puts "clock $clock_name: [llength $moved] gates moved onto the ungated tree, $::balance_route_count wire buffers so far"
  if {[llength $moved] > 0} {
    estimate_parasitics -placement
    set ::balance_roots($clock_name) [dict create]
    set groups [clock_groups $clock]
    set means [group_means $groups]
    if {$root ne ""} {
      dict set ::balance_roots($clock_name) "" $root
    }
  }

  # the ungated root first, then each gate against the ungated mean as measured; a second round
  # tops up what the first fell short by
  set added 0
  if {[dict exists $::balance_roots($clock_name) ""]} {
    set added [ungated_count $means $moved]
    insert_delay [dict get $::balance_roots($clock_name) ""] $added
  }
  foreach round {1 2} {
    estimate_parasitics -placement
    set means [group_means $groups]
    lassign [dict get $means ""] target_slow target_fast
    dict for {gate group} $means {
      if {$gate ne ""} {
        set count [lindex [best_count {*}$group $target_slow $target_fast] 0]
        insert_delay [dict get $::balance_roots($clock_name) $gate] $count
        incr added $count
      }
    }
  }
  estimate_parasitics -placement
  set means [group_means $groups]
  lassign [dict get $means ""] target_slow target_fast
  set slow_errors {}
  set fast_errors {}
  set wide {}
  dict for {gate group} $means {
    lappend slow_errors [expr {[lindex $group 0] - $target_slow}]
    lappend fast_errors [expr {[lindex $group 1] - $target_fast}]
    if {abs([lindex $fast_errors end]) > 0.05 || abs([lindex $slow_errors end]) > 0.2} {
      lappend wide $gate
    }
  }
  if {[llength $wide] > 0} {
    utl::warn FLW 962 "[llength $wide] gate groups of $clock_name stay over 50 ps fast or 200 ps slow from the ungated mean: $wide"
  }
  puts [format "clock %s: %d delay buffers, ungated mean %.3f ns slow, %.3f ns fast" $clock_name $added \
    $target_slow $target_fast]
  puts [format "clock %s: gate groups from %.3f to %+.3f ns slow, %.3f to %+.3f ns fast of it" $clock_name \
    [tcl::mathfunc::min {*}$slow_errors] [tcl::mathfunc::max {*}$slow_errors] \
    [tcl::mathfunc::min {*}$fast_errors] [tcl::mathfunc::max {*}$fast_errors]]
}

# In the scan modes the tester drives pix_clk and clk in phase, but the pixel clock's tree is the
# shallower: on route_12 the pixel FIFO's entries were clocked at 0.86 ns and the read side's
# beat_entry at 1.63 ns at the fast corner (2.27 and 3.14 ns slow). Every pixel-to-core path then
# needs about 0.9 ns of data delay at the fast corner to hold, which the hold repairs put into the
# FIFO's read pick, shared with the core clock's own setup paths through it, and the post-route
# repair then traded setup against hold there in every round. A delay at the pixel clock's pad
# output moves the whole pixel tree, gates and all, toward the core clock's ungated mean. In func the
# two clocks are asynchronous and their crossings are bounded with the clock latency ignored; the
# pixel inputs, timed against pix_clk at the pad, take the later capture as hold at the slow corner.
proc clock_ungated_mean {clock_name} {
  set ::balance_roots($clock_name) [dict create]
  set groups [clock_groups [get_clocks $clock_name]]
  if {![dict exists $groups ""]} {
    utl::error FLW 946 "$clock_name has no ungated registers to align"
  }
  return [dict get [group_means [dict create "" [dict get $groups ""]]] ""]
}
set align_pad [[ord::get_db_block] findInst u_pad_pix_clk]
if {$align_pad == "NULL"} {
  utl::error FLW 947 "no pixel clock pad u_pad_pix_clk"
}
set align_net [[$align_pad findITerm p2c] getNet]
estimate_parasitics -placement
lassign [clock_ungated_mean pix_clk] pix_slow pix_fast
lassign [clock_ungated_mean clk] clk_slow clk_fast
# the count that leaves the larger error least, up to 40 buffers
lassign [best_count $pix_slow $pix_fast $clk_slow $clk_fast 40] align_count align_error
# the buffers go one after another between the pad and every load of its core net
set align_loads {}
foreach iterm [$align_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend align_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$align_pad getLocation] pad_x pad_y
set core [[ord::get_db_block] getCoreArea]
set align_x [expr {min(max($pad_x, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu) / double($dbu)}]
set align_y [expr {min(max($pad_y, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu) / double($dbu)}]
for {set i 0} {$i < $align_count} {incr i} {
  insert_buffer -buffer_cell $::balance_delay_cell -load_pins $align_loads -location [list $align_x $align_y] \
    -buffer_name clkalign
  [[sta::sta_to_db_pin [lindex $align_loads 0]] getNet] setSigType CLOCK
}
estimate_parasitics -placement
lassign [clock_ungated_mean pix_clk] new_slow new_fast
puts [format "clock pix_clk: %d buffers at the pad toward clk's ungated mean (%.3f ns slow, %.3f ns fast):\
 ungated mean %.3f -> %.3f ns slow, %.3f -> %.3f ns fast" $align_count $clk_slow $clk_fast $pix_slow $new_slow \
  $pix_fast $new_fast]
