include = "signoff/orontes_seg.limits.toml"
name = "orontes_seg-eco_metal"
design = "build/eco_metal/design.json"
# the workload run sends a full page (6,600 lines, about 42 ms of pixel time): on a final netlist it runs
# about 90 minutes (route_16's netlist simulated 8.2 us a second), past four times the gate-level run's
# 20-minute time-out
patience = 8

# the frozen chip that the ECO starts from; -D start=PATH for a trial on another layout
[vars]
start = "build/flow/results/ihp-sg13g2/orontes_seg/repair/6_final.odb"

# the patched RTL's synthesis and the ECO variant's layout
[files]
synth = "build/flow/results/ihp-sg13g2/orontes_seg/eco_metal/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/orontes_seg/eco_metal/6_final.odb"
gds = "build/gds/orontes_seg_eco_metal.gds"

# a metal-only change: the same cells in the same places, fill cells too, and the clock tree, ports
# and outline as they were
[frozen]
start = "$start"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the reset value of NOISE_MAX changes on two spare cells by metal and vias alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# pad views beside the standard cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the output registers' divided clock, clk / 2
[[timing.clock]]
name = "out_clk_div"
modes = ["func"]
period_ns = 16.666

[[mode]]
name = "func"
sdc = ["constraints/orontes_seg.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/orontes_seg.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/orontes_seg.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the boundary register samples every signal pad on tck in SAMPLE/PRELOAD and EXTEST, with no
# relation to the functional clocks; the values are only shifted out
[[crossing]]
scheme = "other"
from = ["clk", "pix_clk", "pix_data", "pix_eol", "pix_eop", "pix_valid", "rst_n", "spi_sclk", "spi_cs_n",
        "spi_mosi", "out_stop", "u_clock_reset.out_clk_forward", "u_core.u_out.out_data",
        "u_core.u_out.out_last", "u_core.u_out.out_valid", "u_core.u_spi_regs.irq", "u_core.u_spi_regs.spi_miso"]
to = ["u_boundary.chain"]
reason = "boundary-scan capture of the pads on tck, which the test procedure reads only after the functional clocks are stopped or the pins held"

# in EXTEST the pads are driven from the boundary update stage; the instruction that selects it is
# loaded in Update-IR, while the functional outputs are not in use
[[crossing]]
scheme = "other"
from = ["u_boundary.update_out", "u_tap.instruction"]
to = ["out_data", "out_last", "out_valid"]
reason = "EXTEST drives the output pads from the tck-clocked update stage; the pads are not read in functional timing during EXTEST"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset is released through a two-stage synchronizer in each of the clk and pix_clk domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "in test mode the reset synchronizers are bypassed so the tester controls reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi", "out_stop"]
reason = "outside pins with no clock relation, each into a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the TAP reset is asynchronous by IEEE 1149.1 and clears the tck registers, the boundary update stages and the acknowledge synchronizer directly, with no synchronizer of its own"

# the pixel FIFO's Gray pointers and the BIST handshake between tck and clk; synthesis merges the top
# bit of the write pointer's Gray and binary counts, which are equal
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_in.write_gray", "u_core.u_pixel_in.write_bin[6]", "u_core.u_pixel_in.read_gray",
        "u_core.u_mbist.acknowledge", "u_tap.mbist_request"]
reason = "Gray-coded FIFO pointers and the four-phase BIST request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_in.g_entry*.value"]
to = ["u_core.u_pixel_in.beat_entry"]
reason = "pixel FIFO words, each entry behind its own clock gate, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_inject_macro", "u_tap.mbist_inject_enable"]
to = ["u_core.u_mbist.inject_macro_run", "u_core.u_mbist.inject_enable_run"]
reason = "fail-injection settings, held in the TAP while the request is up and taken by the BIST when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.done", "u_core.u_mbist.fail", "u_core.u_mbist.pass"]
to = ["u_tap.result_held"]
reason = "BIST result, held stable while the acknowledge is high and taken by the TAP when the synchronized acknowledge arrives"

# scan chains, lockup latches and the scan-out multiplexers are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "the flow swaps scan flops at the floorplan and stitches four chains after global placement; functional mode holds test_mode and scan_en low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the next, open while the launching clock is low"

# 16 mA output pads drive the 5 pF board load; their Liberty limit (2.1 pF) is below it while their tables reach 15 pF
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "g_pad_out_data*/pad", "u_pad_out_valid/pad", "u_pad_out_last/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_jtag_tdo/pad"]
reason = "the board load of 5 pF (2 pF on jtag_tdo) lies within the pad's delay tables, which reach 15 pF, but above its Liberty max_capacitance of 2.1 pF"

# the tdo window leaves no room for the tck tree's insertion delay
[[timing.offset]]
name = ["u_tap.tdo*"]
reason = "tdo and its enable are clocked from the tck pad by their own short branch beside the tdo pad, so they run ahead of the balanced tck tree by its insertion delay"

# the kit's extra DRC rules are left out, as sign-off's release bars leave them out over 10,000 cells:
# on this die one of their six groups ran over two hours (route_06); the other five found nothing there
[decks]
extra_rules = false
