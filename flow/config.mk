export DESIGN_NAME = orontes_seg
export DESIGN_NICKNAME = orontes_seg
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := 1P_512x32 1P_512x16 1P_512x64 1P_256x64 2P_512x32 2P_512x16

# synthesis
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")

# the clock-gate wrapper is replaced by its kit cell, so its RTL model stays out
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/seg_clock_gate.sv,$(RTL_FILES))) \
                       $(FLOW_DIR)/synth_map.v
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 0
# arrays become registers before synthesis narrows them, so that they keep the RTL's bit names
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_memories.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

export SDC_FILE = $(FLOW_DIR)/flow.sdc
export ORONTES_SDC = $(PROJECT_DIR)/constraints/orontes_seg.sdc

# macros and corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/RM_IHPSG13_$(m)_c2_bm_bist.lef)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/RM_IHPSG13_$(m)_c2_bm_bist_fast_1p32V_m55C.lib)
# any entry here makes the slang front end treat every Liberty cell (pads, SRAMs, the clock-gate
# cell) as a black box; the views themselves come in through the corner lists
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/RM_IHPSG13_$(m)_c2_bm_bist.gds)
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.05

# floorplan
# the core is 24 rows shorter than it was before the clock gates, so that cells and macros still fill
# 52% of the L (cts_03)
export DIE_AREA = 0 0 3180 3089.28
export CORE_AREA = 355.2 355.32 2824.8 2732.94
export HELD_CORNER_AREA = 2174.88 2082.78 2824.8 2732.94
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_macro_links.tcl
export ORONTES_FLOW_DIR := $(FLOW_DIR)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pad order follows the slot table of the interface document: west and east run north to south
# and south to north, north and south west to east
export PADS_WEST = pix_clk pix_data[15] pix_data[14] pix_data[13] pix_data[12] pix_data[11] \
                   pix_data[10] pix_data[9] pix_data[8] \
                   u_pad_iovdd_west u_pad_vdd_west u_pad_vss_west u_pad_iovss_west \
                   pix_data[7] pix_data[6] pix_data[5] pix_data[4] pix_data[3] pix_data[2] \
                   pix_data[1] pix_data[0] pix_valid pix_eol pix_eop
export PADS_SOUTH = out_clk out_data[15] out_data[14] out_data[13] out_data[12] out_data[11] \
                    out_data[10] out_data[9] out_data[8] \
                    u_pad_iovdd_south u_pad_vdd_south u_pad_vss_south u_pad_iovss_south \
                    out_data[7] out_data[6] out_data[5] out_data[4] out_data[3] out_data[2] \
                    out_data[1] out_data[0] out_valid out_last out_stop
export PADS_NORTH = clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso irq \
                    u_pad_vss_north u_pad_vdd_north \
                    jtag_tck jtag_tdo jtag_tdi jtag_tms jtag_trst_n scan_en test_mode
export PADS_EAST = u_pad_vdd0_east u_pad_vss0_east u_pad_iovdd_east u_pad_iovss_east \
                   u_pad_vdd1_east u_pad_vss1_east u_pad_vdd2_east u_pad_vss2_east

# macros: instance, lower-left x and y from the core origin, orientation
# every pin edge faces open logic of its own unit: the labeler's tables line the north edge and its
# run buffers face them from a row whose back is turned to the merger, the merger's tables line the
# south edge, and the block table hangs under the held corner clear of the ring's inner side; strips
# of 60 um along the west, north and south edges carry the pad wires and hold the cells beside
# the pads, and the output bus also leaves through the gap between the line table and the box store
export MACRO_PLAN = u_comp_hi 0 2094.12 R0 u_comp_lo 705.6 2094.12 R0 u_equiv 1411.2 2094.12 R0 \
                    u_run_start0 60 801.36 MX u_run_label0 496.8 801.36 MX \
                    u_run_start1 753.6 801.36 MX u_run_label1 1190.4 801.36 MX \
                    u_block_table 1684.8 1572.48 R0 \
                    u_line_table 60 60.48 MX u_box_store 1248.48 60.48 MX u_box_grid 2052.96 60.48 MX

# placement
# the L holds cells and macros at about half its area; at 0.65 the cells gathered in a cloud whose
# vertical demand overflowed Metal2 and Metal4 at global route (trial run), so they spread further
export PLACE_DENSITY = 0.50
# timing-driven global placement aborts here in the resizer's rebuffering (an OpenSTA vector
# assertion, signal 6) in its second timing pass, so timing is left to the repair after placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# scan chains are stitched, then spares added; repair and the tree add about a fifth more
# instances after the spares are counted, so they are sized for 2.5%
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SPARE_FRACTION = 0.025
export SPARE_REACH = 150

# clock tree: the kit's fanout limit of 8 holds for the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# routing: a route that still overflows goes on to the detailed router, whose markers then count
# in sign-off; timing is repaired on global-route parasitics, since placement parasitics miss the
# detours that macros force; detailed routing stops after 20 passes, which bounds a run that
# cannot converge to about two hours here
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0
# the design repair after placement and after global route fixes slew to 70% and capacitance to 80%
# of each limit, because the post-route repair's reroutes lengthen untouched nets (the box grid's
# write-data net went from 74% to 110% of its slew limit in one round) and each such miss costs a
# further repair round of about an hour
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL = 1
