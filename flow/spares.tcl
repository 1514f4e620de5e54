set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# one group: inverter, nand, nor, mux and a reset flop, with its own ties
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
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] flop_x flop_y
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

proc tie {block name cell_and_port} {
  lassign $cell_and_port master_name port
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$cell findITerm $port] connect $net
  return [list $cell $net]
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# spare flops sit on the core clock so they are timed and join the tree like any register
set core_clock [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]

set index 0
foreach place $places {
  lassign $place x y
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set prefix "spare${index}"

  lassign [tie $block "${prefix}_tie_low_logic" {sg13g2_tielo L_LO}] low_logic_cell low_logic
  lassign [tie $block "${prefix}_tie_low_flop" {sg13g2_tielo L_LO}] low_flop_cell low_flop
  lassign [tie $block "${prefix}_tie_high_flop" {sg13g2_tiehi L_HI}] high_flop_cell high_flop
  set members [list $low_logic_cell $low_flop_cell $high_flop_cell]

  dict for {role master_name} $group_cells {
    set cell [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    lappend members $cell
    foreach iterm [$cell getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [$mterm getName] {
        RESET_B { $iterm connect $high_flop }
        CLK { $iterm connect $core_clock }
        D { $iterm connect $low_flop }
        default { $iterm connect $low_logic }
      }
    }
  }

  # supplies are joined here, before dont-touch, which global_connect respects
  # the ties and the logic cells keep their place through repair; the flop stays free for the clock tree
  set offset 0
  foreach cell $members {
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
  incr index
}
utl::info FLW 920 "spares: $index groups, [expr {$index * $group_size}] cells on a [format %.0f [expr {$pitch / 0.97 / $dbu}]] um grid,\
 [format %.1f [expr {100.0 * $index * $group_size / $instance_count}]]% of $instance_count instances"

# legalize here so that the global placement database already passes the floorplan check;
# the flow legalizes again after repair
detailed_placement
