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

# the SPI read path within the interface's 5 clk periods from the spi_sclk falling edge to spi_miso:
# the two bounds of the constraints plus the synchronizer's two stages and the miso register
set sdc_file [file join [file dirname $odb_file] check_placed_spi.sdc]
write_sdc -no_timestamp $sdc_file
set sdc [open $sdc_file]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set bounds {}
foreach line [split $text "\n"] {
  if {![string match "set_max_delay*" $line]} continue
  set from ""
  set to ""
  regexp -- {-from (.*?)(?: -to |$)} $line -> from
  regexp -- {-to (.*)$} $line -> to
  if {[string match "*{spi_sclk}*" $from] || [string match "*{spi_miso}*" $to]} {
    set bound ""
    regexp -- {([0-9.]+)\s*$} $line -> bound
    lappend bounds $bound
  }
}
set period [get_property [get_clocks clk] period]
if {[llength $bounds] != 2 || ![string is double -strict [lindex $bounds 0]] || ![string is double -strict [lindex $bounds 1]]} {
  puts "FAIL spi read path: expected a bound from spi_sclk and one to spi_miso, found {$bounds}"
  incr misses
} else {
  set spi_read [expr {[lindex $bounds 0] + [lindex $bounds 1] + 3 * $period}]
  set spi_limit [expr {5 * $period}]
  if {$spi_read > $spi_limit + 1e-6} {
    puts [format "FAIL spi read path: bounds %s and 3 clk periods give %.2f ns, over 5 periods (%.2f ns)" \
      [join $bounds " + "] $spi_read $spi_limit]
    incr misses
  } else {
    puts [format "spi read path: bounds %s and 3 clk periods give %.2f ns of %.2f ns" [join $bounds " + "] $spi_read $spi_limit]
  }
}

if {$misses > 0} {
  puts "placed check: $misses misses"
  exit 1
}
puts "placed check: clean"
