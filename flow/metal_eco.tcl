# ECO_METAL_REGISTER resets to 0; with a spare inverter at D and one at Q it stores the inverted
# value and reads as 1 after reset. Only pins are reconnected, so every base layer stays as it was.
set_thread_count $::env(ECO_METAL_THREADS)
read_db $::env(ECO_METAL_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register
set wanted $::env(ECO_METAL_REGISTER)
set flop ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+$} $name "" base] && $base eq $wanted} {
    if {$flop ne ""} {
      utl::error FLW 960 "two instances match $wanted"
    }
    set flop $inst
  }
}
if {$flop eq ""} {
  utl::error FLW 961 "no instance matches $wanted"
}
# the synthesis suffix names the reset level (PN0: reset to 0)
if {![string match {*_PN0*} [$flop getName]] || [$flop findITerm RESET_B] eq "NULL"} {
  utl::error FLW 962 "[$flop getName] is not a register that resets to 0"
}
set flop_d [$flop findITerm D]
set flop_q [$flop findITerm Q]
set d_net [$flop_d getNet]
set q_net [$flop_q getNet]
utl::info FLW 963 "register [$flop getName] ([[$flop getMaster] getName]), D on [$d_net getName], Q on [$q_net getName]"

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the scan path keeps the stored value, so that the chains shift as before; every other load takes
# the new inverter's output
set scan_loads {}
set logic_loads {}
foreach iterm [$q_net getITerms] {
  if {$iterm eq $flop_q || ![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_* [[$iterm getInst] getName]]} {
    lappend scan_loads $iterm
  } else {
    lappend logic_loads $iterm
  }
}
if {[llength [$q_net getBTerms]] > 0 || [llength $logic_loads] == 0} {
  utl::error FLW 964 "[$q_net getName] has a port or no logic load"
}
set d_driver [$d_net getFirstOutput]
if {$d_driver eq "NULL"} {
  utl::error FLW 965 "nothing drives [$d_net getName]"
}

# spares: the inverter, NAND2 and NOR2 of each group serve as inverters (the NAND2 and NOR2 with their
# inputs joined); a spare is unused while every input is still on its own tie cell
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare[0-9]+_(inverter|nand|nor)$} [$inst getName]]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
          || [[[[$net getFirstOutput] getInst] getMaster] getName] ne "sg13g2_tielo"} {
        set unused 0
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [$other getInst] ne [[$net getFirstOutput] getInst]} {
          set unused 0
        }
      }
    }
  }
  if {$unused} {
    lappend spares $inst
  }
}
utl::info FLW 966 "[llength $spares] unused spare inverters, NAND2 and NOR2"

# the pair with the least wire: driver to D spare to D, Q to Q spare to the loads' centre
set flop_place [centre $flop_q]
set driver_place [centre $d_driver]
set load_x 0
set load_y 0
foreach iterm $logic_loads {
  lassign [centre $iterm] x y
  set load_x [expr {$load_x + $x}]
  set load_y [expr {$load_y + $y}]
}
set load_place [list [expr {$load_x / [llength $logic_loads]}] [expr {$load_y / [llength $logic_loads]}]]
set reach [expr {300 * $dbu}]
set near {}
foreach spare $spares {
  lassign [$spare getLocation] x y
  if {[distance [list $x $y] $flop_place] <= $reach} {
    lappend near [list $spare [list $x $y]]
  }
}
set best ""
foreach d_candidate $near {
  lassign $d_candidate d_spare d_place
  set d_cost [expr {[distance $driver_place $d_place] + [distance $d_place $flop_place]}]
  foreach q_candidate $near {
    lassign $q_candidate q_spare q_place
    if {$q_spare eq $d_spare} {
      continue
    }
    set cost [expr {$d_cost + [distance $flop_place $q_place] + [distance $q_place $load_place]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $d_spare $q_spare]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 967 "fewer than two unused spares within 300 um of [$flop getName]"
}
lassign $best cost d_spare q_spare
foreach {side spare} [list D $d_spare Q $q_spare] {
  lassign [$spare getLocation] x y
  utl::info FLW 968 "$side side: [$spare getName] ([[$spare getMaster] getName]) at\
 [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}
utl::info FLW 969 "estimated new wire [format %.0f [expr {$cost / double($dbu)}]] um"

# metal fill comes out so that the new wires are not routed against it; the filler cells stay where
# they are
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 970 "$fills fill shapes removed"

source $::env(ORONTES_FLOW_DIR)/fastroute.tcl
global_route -start_incremental

# rewiring. dont_touch is lifted from the two spares while their pins move, since odb refuses to
# connect a dont_touch instance, and set again afterwards.
set touched [list $d_net $q_net]
proc spare_inputs {spare} {
  set inputs {}
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}
proc spare_output {spare} {
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 971 "[$spare getName] has no output"
}
foreach spare [list $d_spare $q_spare] {
  $spare setDoNotTouch 0
  foreach iterm [spare_inputs $spare] {
    set tie_net [$iterm getNet]
    if {$tie_net ni $touched} {
      lappend touched $tie_net
    }
    $iterm disconnect
  }
}

set next_net [odb::dbNet_create $block eco_metal_next]
set stored_net [odb::dbNet_create $block eco_metal_stored]
foreach iterm [spare_inputs $d_spare] {
  $iterm connect $d_net
}
$flop_d disconnect
$flop_d connect $next_net
[spare_output $d_spare] connect $next_net

$flop_q disconnect
$flop_q connect $stored_net
foreach iterm $scan_loads {
  $iterm disconnect
  $iterm connect $stored_net
}
foreach iterm [spare_inputs $q_spare] {
  $iterm connect $stored_net
}
[spare_output $q_spare] connect $q_net

foreach spare [list $d_spare $q_spare] {
  $spare setDoNotTouch 1
}
utl::info FLW 972 "[$d_net getName] -> [$d_spare getName] -> eco_metal_next -> D; Q -> eco_metal_stored ->\
 [$q_spare getName] -> [$q_net getName] ([llength $logic_loads] loads); [llength $scan_loads] scan loads on eco_metal_stored"

# the changed nets and the ties that the spares left lose their wires and are routed again
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 973 "wires taken off [llength $touched] nets: [lmap net $touched {$net getName}]"
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 20 -verbose 0 -output_drc $::env(ECO_METAL_OUT).drc.rpt

# antenna diodes would be new cells, so a violation on a rerouted net stops the ECO here
set antenna_nets 0
foreach net [concat $touched [list $next_net $stored_net]] {
  if {[check_antennas -net [$net getName]]} {
    incr antenna_nets
  }
}
if {$antenna_nets > 0} {
  utl::error FLW 974 "$antenna_nets rerouted nets break the antenna rule, and a metal-only ECO cannot add diodes"
}

# as after the post-route repair, only the top metals are filled here
density_fill -rules $::env(ORONTES_FLOW_DIR)/fill_top.json
write_db $::env(ECO_METAL_OUT)
