# hand-off views from the final database: one corner's Liberty per session, or the LEF and LVS netlist
set out $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {1P_512x32 1P_512x16 1P_512x64 1P_256x64 2P_512x32 2P_512x16}
file mkdir $out

if {$part eq "views"} {
  read_db $::env(FINAL_ODB)
  write_abstract_lef -bloat_occupied_layers $out/orontes_seg.lef

  # lvs netlist with the kit's cell, pad and memory netlists as masters
  set masters [list $kit/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl $kit/sg13g2_io/cdl/sg13g2_io.cdl]
  foreach macro $macros {
    lappend masters $kit/sg13g2_sram/cdl/RM_IHPSG13_${macro}_c2_bm_bist.cdl
  }
  # the bond pad is metal only and the kit gives it no netlist, so it gets an empty subcircuit
  set stub [open $out/bondpad.cdl w]
  puts $stub ".SUBCKT bondpad_70x70 pad\n.ENDS"
  close $stub
  lappend masters $out/bondpad.cdl
  write_cdl -masters $masters $out/orontes_seg.cdl
  exit
}

# liberty: the functional mode at one corner, with the final extraction
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $part] cell_corner pad_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(FINAL_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ORONTES_SDC)
read_spef $::env(FINAL_SPEF)

# the model carries the tree's insertion delay, not the board's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name orontes_seg_$part $out/orontes_seg_$part.lib
