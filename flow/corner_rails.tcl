# pdngen drops the followpin rail that runs along the held corner's south edge, 0.2 um below the
# corner's obstruction, from the corner's west edge to the ring; the cells of that row under the
# corner then have no supply, so the rail is laid again between the two pieces that remain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(HELD_CORNER_AREA) {expr {round($value * $dbu)}}] corner_x0 corner_y0
set metal1 [[ord::get_db_tech] findLayer Metal1]
set near [expr {$dbu}]

set rails 0
foreach net_name {VDD VSS} {
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] != $metal1 || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      if {[$box yMax] <= $corner_y0 && [$box yMax] > $corner_y0 - $near} {
        lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $swire]
      }
    }
  }
  set west {}
  set east {}
  set laid 0
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 <= $corner_x0 + $near && $x1 > $corner_x0 - $near} {
      set west $piece
    } elseif {$x0 > $corner_x0 + $near} {
      set east $piece
    } elseif {$x0 > $corner_x0 - $near} {
      set laid 1
    }
  }
  if {$west eq "" || $east eq "" || $laid} {
    continue
  }
  lassign $west - west_x1 y0 y1 swire
  lassign $east east_x0
  odb::dbSBox_create $swire $metal1 $west_x1 $y0 $east_x0 $y1 FOLLOWPIN
  utl::info FLW 970 "$net_name rail under the held corner laid from [expr {$west_x1 / double($dbu)}] to [expr {$east_x0 / double($dbu)}] um"
  incr rails
}
