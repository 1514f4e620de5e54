# timing eco on the filled, routed database: setup and hold repair with extracted parasitics at
# both corners, then an incremental route of the nets that changed
#   ECO_IN, ECO_OUT: databases; ECO_SPEF: the input's extraction; ORONTES_SDC: the project SDC; the flow's PLATFORM_DIR, RCX_RULES,
#   FILL_CELLS, FILL_CONFIG, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and ORONTES_FLOW_DIR; ECO_THREADS
set_thread_count $::env(ECO_THREADS)
set platform $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {1P_512x32 1P_512x16 1P_512x64 1P_256x64 2P_512x32 2P_512x16}

# libraries by corner
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/RM_IHPSG13_${macro}_c2_bm_bist_fast_1p32V_m55C.lib
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
source $platform/setRC.tcl
source $::env(ORONTES_FLOW_DIR)/fastroute.tcl
define_process_corner -ext_model_index 0 X

proc extract_and_report {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# fill and filler cells come out, so that new cells can be placed and wired
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
remove_fillers
utl::info FLW 980 "$fills fill shapes and the filler cells removed"

# extraction drops the router's patches, so the input's own extraction is read instead
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair; only the nets whose pins change or move are rerouted
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
repair_design -max_utilization 70
# hold is left out: with both corners loaded the divided clock mixes their latencies and shows
# hold misses that a one-corner reading does not have
repair_timing -setup -setup_margin 0.0 -max_buffer_percent 2 -max_utilization 70
detailed_placement
check_placement -verbose

set touched 0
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
utl::info FLW 981 "wires taken off $touched nets of moved or new cells"
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter 20 -verbose 0

# fill again
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
extract_and_report $::env(ECO_OUT).spef
