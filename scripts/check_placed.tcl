# placed-database gate for CI: unconstrained endpoints, macro legality, supply connections
# usage: openroad -exit -no_init scripts/check_placed.tcl with PLACED_ODB set
set odb_file $::env(PLACED_ODB)
if {![file exists $odb_file]} {
  puts "FAIL input: no database $odb_file"
  exit 2
}

# libraries at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1P_512x32 1P_512x16 1P_512x64 1P_256x64 2P_512x32 2P_512x16} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $odb_file
read_sdc [file dirname [info script]]/../constraints/orontes_seg.sdc

set misses 0

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set shown 0
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*" $line]} continue
  # an endpoint reached only through a set_max_delay bound (an asynchronous pin into its synchronizer) is constrained
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1} {
    set bounded [find_timing_paths -to $pins -path_delay max]
    if {[llength $bounded] > 0 && [get_property [lindex $bounded 0] slack] < 1e9} continue
  }
  if {$shown < 40} {
    puts "FAIL check_setup: $line"
  }
  incr shown
  incr misses
}
if {$shown > 40} {
  puts "FAIL check_setup: [expr {$shown - 40}] more not shown"
}

# macros placed, fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr misses
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr misses
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr misses
  }
  foreach {other other_rect} $boxes {
    lassign $rect ax0 ay0 ax1 ay1
    lassign $other_rect bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "FAIL macro $name overlaps $other"
      incr misses
    }
  }
  lappend boxes $name $rect
}
if {[llength $boxes] != 22} {
  puts "FAIL expected 11 macros, found [expr {[llength $boxes] / 2}]"
  incr misses
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr misses
    }
  }
}

if {$misses > 0} {
  puts "placed check: $misses misses"
  exit 1
}
puts "placed check: clean"
