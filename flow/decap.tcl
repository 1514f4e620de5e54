# decap before detailed routing, 9.5% of the other standard cells' area, so that decaps make up 8.7%
# of the standard-cell area with themselves counted; each cell's capacitance is given as its area,
# so the target is an area
source $::env(ORONTES_FLOW_DIR)/corner_rails.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set decap_cells {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  lappend decap_cells $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap [expr {0.095 * $cell_area}] -cells $decap_cells -net VDD
global_connect
utl::info FLW 940 "decap target [format %.0f [expr {0.095 * $cell_area}]] um2 on [format %.0f $cell_area] um2 of cells"
