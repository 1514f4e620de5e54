set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# one group: inverter, nand, nor, mux and a reset flop
set group_cells {
  inverter sg13g2_inv_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  mux sg13g2_mux2_1
  flop sg13g2_dfrbp_1
}
set group_size [dict size $group_cells]

set instance_count [llength [$block getInsts]]
set wanted_groups [expr {int(ceil($instance_count * $::env(SPARE_FRACTION) / $group_size))}]
set group_width [expr {40 * $dbu}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# free places: the rows, which are already cut around the macros and their halos
set core [$block getCoreArea]

proc free_place {x y} {
  upvar 1 block block group_width group_width
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $group_width <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

# a square grid over the free part of the L, its pitch chosen for the wanted count
set free_area 0
foreach row [$block getRows] {
  set free_area [expr {$free_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
}
set pitch [expr {min(round(sqrt($free_area / $wanted_groups)), $reach)}]
set places {}
while {[llength $places] < $wanted_groups} {
  set places {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {[free_place $x $y]} {
        lappend places [list $x $y]
      }
    }
  }
  set pitch [expr {round($pitch * 0.97)}]
}

# flops out of reach of the grid get a group of their own beside them
# the two tdo registers are counted where post_cts.tcl moves them, beside the tdo pad at the core's
# top edge, since their placed sites are left after the spares go in (route_15: 333.8 um to a spare)
set tdo_box [[$block findInst u_pad_jtag_tdo] getBBox]
set tdo_site [list [expr {([$tdo_box xMin] + [$tdo_box xMax]) / 2}] [expr {[$core yMax] - 20 * $dbu}]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] flop_x flop_y
  if {[regexp {^u_tap\.tdo(_enable)?\$} [$inst getName]]} {
    lassign $tdo_site flop_x flop_y
  }
  set covered 0
  foreach place $places {
    lassign $place x y
    if {abs($x - $flop_x) + abs($y - $flop_y) <= $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend places [list $flop_x $flop_y]
  }
}

# core clock registers by 20 um bucket
# spare flops sit on the core clock so they are timed and join the tree like any register
set core_clock [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set bucket [expr {20 * $dbu}]
set registers [dict create]
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend registers [list [expr {$x / $bucket}] [expr {$y / $bucket}]] [list $x $y [[$inst getMaster] getWidth]]
}

# hosts: registers with more than a leaf's worth of company within the cluster diameter
# each spare flop is placed beside its nearest host, because the tree builder hangs a flop that it cannot
# cluster alone on a branch buffer, as far as 500 um away
set leaf_size 8
set hosts [dict create]
dict for {key members} $registers {
  lassign $key column row
  set company 0
  foreach step_column {-1 0 1} {
    foreach step_row {-1 0 1} {
      set neighbour [list [expr {$column + $step_column}] [expr {$row + $step_row}]]
      if {[dict exists $registers $neighbour]} {
        incr company [llength [dict get $registers $neighbour]]
      }
    }
  }
  if {$company > $leaf_size} {
    dict set hosts $key $members
  }
}

# nearest host, ring by ring of buckets
proc nearest_host {x y} {
  upvar 1 hosts hosts bucket bucket
  set column [expr {$x / $bucket}]
  set row [expr {$y / $bucket}]
  set best {}
  set best_distance Inf
  for {set ring 0} {$ring < 400 && ($ring - 1) * $bucket <= $best_distance} {incr ring} {
    for {set host_column [expr {$column - $ring}]} {$host_column <= $column + $ring} {incr host_column} {
      for {set host_row [expr {$row - $ring}]} {$host_row <= $row + $ring} {incr host_row} {
        if {max(abs($host_column - $column), abs($host_row - $row)) != $ring} {
          continue
        }
        if {![dict exists $hosts [list $host_column $host_row]]} {
          continue
        }
        foreach host [dict get $hosts [list $host_column $host_row]] {
          lassign $host host_x host_y
          set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
          if {$distance < $best_distance} {
            set best $host
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

proc tie {block name cell_and_port} {
  lassign $cell_and_port master_name port
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$cell findITerm $port] connect $net
  return [list $cell $net]
}

# supplies are joined here, before dont-touch, which global_connect respects
# the ties and the logic cells keep their place through repair; the flop stays free for the clock tree
proc place_in_row {cells x y} {
  upvar 1 power_net power_net ground_net ground_net
  set offset 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      switch -- [[$iterm getMTerm] getSigType] {
        POWER { $iterm connect $power_net }
        GROUND { $iterm connect $ground_net }
      }
    }
    $cell setLocation [expr {$x + $offset}] $y
    $cell setPlacementStatus PLACED
    set offset [expr {$offset + [[$cell getMaster] getWidth]}]
    if {[[$cell getMaster] getName] ne "sg13g2_dfrbp_1"} {
      $cell setDoNotTouch 1
    }
  }
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]

set index 0
set flop_move 0
foreach place $places {
  lassign $place x y
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set prefix "spare${index}"

  # each logic cell has a tie of its own beside it
  # one tie for all four made a nine-pin net over up to four rows once legalized, and extraction left a
  # branch of one such net unjoined, so that net had no parasitics
  set logic {}
  set flop_cells {}
  dict for {role master_name} $group_cells {
    set cell [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    if {$role eq "flop"} {
      lassign [tie $block "${prefix}_tie_low_flop" {sg13g2_tielo L_LO}] low_cell low_net
      lassign [tie $block "${prefix}_tie_high_flop" {sg13g2_tiehi L_HI}] high_cell high_net
      [$cell findITerm D] connect $low_net
      [$cell findITerm RESET_B] connect $high_net
      [$cell findITerm CLK] connect $core_clock
      set flop_cells [list $low_cell $cell $high_cell]
      continue
    }
    lassign [tie $block "${prefix}_tie_low_$role" {sg13g2_tielo L_LO}] tie_cell tie_net
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend logic $tie_cell $cell
  }
  place_in_row $logic $x $y

  set host [nearest_host $x $y]
  if {$host eq ""} {
    utl::error FLW 921 "no clustered core clock register for the spare flop of $prefix"
  }
  lassign $host host_x host_y host_width
  place_in_row $flop_cells [expr {$host_x + $host_width}] $host_y
  set flop_move [expr {max($flop_move, abs($host_x - $x) + abs($host_y - $y))}]
  incr index
}
utl::info FLW 920 "spares: $index groups, [expr {$index * $group_size}] cells on a [format %.0f [expr {$pitch / 0.97 / $dbu}]] um grid,\
 [format %.1f [expr {100.0 * $index * $group_size / $instance_count}]]% of $instance_count instances"
utl::info FLW 922 "spare flops beside clustered core clock registers, at most [format %.0f [expr {$flop_move / $dbu}]] um from their group"

# legalize here so that the global placement database already passes the floorplan check;
# the flow legalizes again after repair
detailed_placement
