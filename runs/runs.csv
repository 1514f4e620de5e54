stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,commit,note
floorplan,,,,,,1447595,84262,uncommitted,place_01: RTL at 6dd402d; L 77.6% full against 52% planned; macro straps found unjoined
place_gp,-541.956,-4137453.25,-0.693,,,1505286,88189,uncommitted,place_02: before repair; slack held by unbuffered reset and scan enable; timing-driven mode aborts (signal 6)
place_dp,-22.912,-30938.969,-0.686,,,1596366,100156,uncommitted,place_02: clk group -13.48 ns on a 50-cell labeler intake path; L 82.1%; macro supplies found unconnected
place_gp,-543.047,-4063027.0,-0.685,,,1459046,85918,uncommitted,place_03: before repair; macro straps bridged to the core grid; spares legalized in the hook
place_dp,-21.444,-28859.51,-0.685,,,1546707,97479,uncommitted,place_03: clk group -13.02 ns (labeler intake); L 80.6%; VDD and VSS fully connected
place_gp,,,,,,1420990,79373,20578cf,place_04: die 3060 um; L 50.5%; ties shared
place_dp,-10.581,-8076.81,-0.686,,,1553920,94293,20578cf,place_04: merger control state to grid address; labeler read-delay fanout
cts,,,,,,,,uncommitted,route_01: trial; tdo -3.28 ns behind the tck tree; scan 4 chains of 3350 flops
grt,,,,overflow (stopped),,,,uncommitted,route_01: vertical overflow over the logic cloud at density 0.65; stopped at extra iteration 6
place_dp,-5.150,-2303.68,-0.689,,,1639238,99704,c6c0d40,place_05: labeler scanner and pixel FIFO read mux lead; merger state decode gone
place_dp,-7.539,-6459.74,-0.568,,,1653891,100779,3078cb2,route_02: density 0.50 spreads the cells over the L; extractor open and labeler skip lead before repair
cts,-0.719,-5.48,-0.488,,,,,3078cb2,"route_02: after the tree and repair (func mode, placement parasitics, hold read at the slow corner only); tdo -1.81 ns"
grt,,,,overflow (stopped),,,,3078cb2,route_02: no convergence in ten extra iterations; 102564 overflow in the first 20000 markers
cts,-0.865,-4.57,-0.089,,,1847638,106102,f56a3c7,"cts_01: after the tree and repair (func mode, placement parasitics, hold at the slow corner only); labeler line-end flags lead; tdo -1.79 ns"
place_dp,-5.508,-4553.47,-0.676,,,1648705,100195,408da11,route_03: scan chains by band (mean link 35 um); before repair; the labeler scanner leads
cts,-0.413,-2.19,-0.212,,,1831568,105273,408da11,"route_03: after the tree and repair (func mode, placement parasitics, slow corner); labeler line-end flags lead; tdo -1.78 ns; hold on the output unit's divided-clock registers"
grt,,,,0,,,,082c73b,route_03: converged after 21 extra iterations; 10.1 m of wire; rail under the held corner restored before decap
place_dp,-5.675,-2339.90,-0.688,,,1516104,85210,622c4d2,cts_02: 140 clock gates; before repair
cts,-1.772,-165.6,-0.443,,,1740077,91631,622c4d2,cts_02: gated branches clocked 0.9 ns early; output head register behind hold delay cells; gates reverted in 3de35f0
route,,,,0,0,,,082c73b,route_03: detailed routing clean in five passes; three antenna rounds (55 diodes); 7.82 m of signal wire
final,-13.015,-804.31,-0.473,0,0,,,082c73b,route_03: extracted; nets routed round the stacked macro pairs (slow setup; hold at the fast corner)
eco,-6.403,,,,,,,a355210,eco trial on route_03 (flow/eco.tcl): repair_design and setup repair; not signed off
signoff,-15.186,,-0.903,0,,,,082c73b,signoff_01: whole run in three modes and corners; SIGNOFF FAIL; misses in signoff/pending
place_dp,,,,,,1646401,100157,uncommitted,route_04: macros on the core edges (plan before 9a6e484); clk group -0.80 ns at placement before repair
cts,-0.465,-2.26,,,,1821496,104958,uncommitted,route_04: after the tree and repair (slow; placement parasitics); tdo -1.56 ns
grt,-0.213,-1.68,,0,,1829340,105695,uncommitted,route_04: repair at global route; converged after 6 extra iterations; 9.19 m; clk -0.213 ns (slow; global-route parasitics); tdo -1.18 ns; detailed route stopped in its first pass
cts,-0.013,-0.06,,,,,,uncommitted,route_05: edge strips (9a6e484) and the tdo branch of 1eb90fe without its hold false paths; tdo -0.027 ns
grt,-0.765,-1.72,,0,,,,uncommitted,route_05: hold delay cells of the two-corner repair behind u_out.pop_request (4.3 ns)
cts,-1.494,,-0.406,,,1836948,106760,4fd4031,route_06: after the tree and repair; output unit behind hold buffers; other clk paths -0.007 ns; fast hold read alone (output unit)
grt,-1.634,-13.11,,0,,1839936,107164,4fd4031,route_06: converged with no extra iteration; 9.12 m; -0.058 ns with the 66 hold buffers removed in a test session
route,,,,0,0,,,4fd4031,route_06: detailed routing clean in 7 passes; two antenna rounds (21 and 2 nets); 6.96 m of signal wire; 14726 decaps
eco,-0.360,,0.025,,,,,uncommitted,eco_01 round 1 (slow func) on route_06: 66 hold buffers removed; 4 clock pins moved; 10 long nets and 99 hold buffers; OpenROAD extraction after rerouting
eco,,,-0.017,,,,,uncommitted,eco_01 round 2 (slow scan_shift): 47 hold buffers (hold -1.298 before); scan_shift hold after rerouting
eco,0.034,,0.062,,,,107379,902b0a9,eco_01 round 3 (slow func): 5 buffers on SRAM read outputs; the eco variant signed off in signoff_03 (setup -0.437 ns there)
eco,-0.268,,0.042,,,,,6e99646,eco_02 round 1 (slow func) on route_06: 14726 decaps kept; 66 hold buffers removed; 4 clock pins moved; 99 hold buffers; 23 diodes; OpenROAD extraction unscaled after rerouting
eco,,,0.070,,,,,6e99646,eco_02 round 2 (slow scan_shift): 43 hold buffers (hold -1.298 before); unscaled extraction after rerouting
eco,-0.145,,0.059,,,,,49b8d82,eco_02 round 3 (slow func; capacitance x1.12 as in sign-off's parasitics): -0.937 before; 15 buffers and 33 cells resized; 7 hold buffers; 3 diodes
eco,,,0.042,,,,,49b8d82,eco_02 round 4 (fast scan_shift; capacitance x0.88): 34 hold buffers (hold -0.213 before); 1 diode
eco,,,0.052,,,,107503,49b8d82,eco_02 round 5 (fast func; capacitance x0.88): 16 hold buffers; instances from the final-layout check; judged in signoff_04
eco,-0.088,,0.119,,,,,4cbe346,eco_03 round 6 (slow func; capacitance x1.12): 6 hold delay cells off the read pick (-0.256 -> -0.145); 6 SRAM read outputs buffered; setup +0.026 before routing; 1 diode; rounds 6-7 with the script before its slow-edge step
eco,,,0.050,,,,,4cbe346,eco_03 round 7 (fast scan_shift; capacitance x0.88): 100 hold buffers at the pixel FIFO's storage outputs (hold -0.135 before) with 4738 listed nets kept out
eco,0.026,,0.119,,,,,4cbe346,eco_03 round 8 (slow func): 25 slow edges buffered with sg13g2_buf_4; 2 diodes; check run p05: setup +0.0256 and hold +0.0497 ns over every mode and corner
signoff,0.026,,0.050,,0,1846820,,c8330b1,signoff_05: whole run on eco_03 with the new metal fill; SIGNOFF OPEN (27 pass; open: routing 'tool:' row and merge rate); DRC and LVS pass
place_dp,-7.743,-1862.91,-0.688,,,1527120,86613,14b55d8,cts_03: 140 clock gates on the freeze L; before repair; the reset tree's recovery leads
cts,-0.027,-0.04,,,,1749943,93451,14b55d8,cts_03: after the tree and repair (slow; func; one corner; placement parasitics); clk -0.013 ns; gated clk registers 0.2 ns early on average; 1577 hold buffers
place_dp,-7.724,-2293.95,-0.688,,,1522640,86265,a963de5,route_08: gates; core 24 rows shorter; before repair
cts,-0.032,-0.04,,,,1734971,92567,a963de5,route_08: after the tree and repair (slow; func; one corner; placement parasitics); clk 0.000 ns; 1124 hold buffers
grt,-0.075,-0.27,,0,,1738730,93056,a963de5,route_08: converged after 7 extra iterations; 8.32 m; slow func one corner with global-route parasitics; labeler intake_xmax leads; tdo -0.05 ns
route,,,,0,0,,,a963de5,route_08: detailed routing clean in 8 passes; two antenna rounds (55 then 2 diodes); 6.37 m of signal wire; 13945 decaps
eco,-0.048,,0.083,,,,,4643f68,route_08 ECO round 1 (slow func): 31 hold buffers behind the divided clock removed; 128 slow edges; 11 slew and 19 capacitance outputs buffered; 57 hold buffers; 44 diodes; -1.361 before (extraction x1.12)
fill,,,,,,,,c8330b1,fill_01: metal fill of the finished GDS counted as ground on the 100 worst setup paths (slow func): 0.026 -> -0.636 ns; loss up to 0.776 ns; 152 fF
netsim,,,,,,,,e2fc861,netsim_tap_01: route_08 base 6_final.odb in Icarus; TAP from the pins: IDCODE; BYPASS; SAMPLE/PRELOAD; EXTEST; MBIST pass and injected fail on macro 10; a wrong IDCODE fails; BSDL matches the traced boundary chain and the placed ring
handoff,-1.586,,-0.990,,,,,8fad864,"handoff_01: hand-off views from route_08 before its ECO (copied into the eco variant); slow func as the hand-off SDC times the hand-off netlist and SPEF; make handoff-check passes on every view and failed on three planted faults; 10 min build, 4.7 min check"
place_dp,0.015,0.00,-0.765,,,878136,20253,a1df37a,merge_02: merger alone before the change (4 comparators; scan flops; setup repair; slow corner; placement parasitics); line-table read data to its read register leads; hold not repaired
place_dp,-0.072,-0.13,-0.764,,,896089,21282,66667fb,merge_02: merger alone after the change (search stage and fixed four-cycle loop); line-table read data leads; flop to flop +0.001 ns; 7.47 cycles a text box at 4 comparators
synth,,,,,,1336309,81958,66667fb,units_01: hierarchical synthesis by unit (make unit-cells); labeler 32265; merger 25043; 15582 flops
signoff,,,,,,,,af75654,ports_01: route_08 with the signal ports on the pads' Metal5 pad pins; check run r07: routing (top_layer 0 nets above Metal5) and lvs (58 ports) pass; 'tool:' row removed
cts,-0.032,-0.032,,,,1724970,92097,69e9dd5,cts_04: gates moved onto the register tree and balanced at both corners on route_08's placement (slow; func; one corner; placement parasitics); clk +0.001 ns; 294 hold buffers (1124 before)
floorplan,,,,,,,,d8b77dc,grid_02: floorplan and global placement from route_08's netlist; pads as route_08 on whole microns; inner pair joined at both ends; floorplan check clean
signoff,,,,,,,,af75654,grid_02: check run ir08 on route_08; IR VDD 0.675% (8.10 mV) and VSS 0.576% (6.91 mV) at 111.9 mW
signoff,,,,,,,,d8b77dc,grid_02: check run ir09 on route_08 with the inner-pair bridges; IR VDD 0.653% (7.83 mV) and VSS 0.574% (6.89 mV); grid passes
place_dp,-0.047,-0.11,-0.764,,,895799,21268,91c3a58,merge_03: merger alone of merge_02 placed again as the reference (4 comparators; chformal -remove added; two threads); line-table read data leads; flop to flop -0.020 ns
place_dp,-0.055,-0.11,-0.764,,,884876,20590,c5f08cc,"merge_03: merger alone after the design review fixes (14-bit ymax and null-terminated chains in the line table; early rule emit); line-table read data leads, same three cells; flop to flop -0.002 ns; 7.47, 6.18 and 5.54 cycles a text box at 4, 8 and 12 comparators"
metal_eco,-2.93,-30.16,,,0,1739000,93113,67442e1,metal_eco_01: on route_08 before the timing ECO; NOISE_MAX resets to 3 through spare159_nor at D and spare159_inverter at Q; 6 nets rerouted; base-layer XOR 0 differences on 16 layers; no cell added removed resized or moved; equiv and frozen pass
place_dp,,,,,,,88425,f1e2025,route_09: new merge engine (merge_02 RTL); ports on Metal5; S8 and S9 fixes
cts,-3.078,-40.2,-2.790,,,,94523,f1e2025,route_09: after the tree; gates balanced; both corners in one mode misread out_data; 16 hold buffers
grt,,,,0,,,95072,f1e2025,route_09: no overflow; 8.54 m; 13 hold buffers
route,,,,0,0,,,f1e2025,route_09: detailed routing clean after 7 passes; 36 antenna violations; antenna round not finished
repair,-0.075,-0.075,0.011,,,,,c359360,repair_01 round 1 on route_08 (func and scan modes at slow and fast in one session): 31 hold buffers behind the divided clock removed; 430 cells inserted (128 slow edges; 7 slew; 19 capacitance; 82 design-rule; 194 hold); 29 diodes; 145 min at 4 threads; sign-off timing setup -0.075 ns (remaining[3]; 1 endpoint); hold +0.011 ns; largest move 58.6 um
cts,-1.771,-5.5,0.050,,,,93112,9e908a9,route_10: after the tree; both corners in one mode misread a scan hop into out_data[12] (-0.02 ns with the slow corner alone); 489 hold buffers
grt,-1.308,-3.3,0.050,0,,,94390,9e908a9,route_10: no overflow; 8.45 m; 79 hold buffers
route,,,,0,0,,94443,9e908a9,route_10: detailed routing clean after 7 passes; 32 then 4 antenna violations fixed by two rounds; 81 min at 12 threads
repair,-1.144,,-0.817,,,,,9e908a9,route_10 repair input (flow extraction): func slow setup -1.144 (next_mask); hold -0.817 slow and -0.339 fast (out_last); stopped in the antenna step on DRT-0352 after 45 diodes
repair,-0.085,,-0.082,,,,,49f8700,route_10 repair round 1 again (repair script of 49f8700 in the 9e908a9 clone; 12 threads; 49 min): 402 cells inserted (49 launch delay cells); 38 diodes; largest move 34.1 um; own reading after routing: func slow setup -0.085 (remaining[24]); scan fast hold -0.082 (beat_entry[2]); 2 pins over slew or capacitance; second round not run
fill,,,,,,,,bf7bc25,"fill_02: metal fill 1.5 um from signal wires on its own layer and 0.5 um off those above and below, windows under 26% filled again with the cheapest tiles; on route_09 (unrepaired) estimate loss up to 0.934 -> 0.166 ns, mean 0.379 -> 0.066 ns, 142 -> 35 fF; density deck passes (Metal1-5 47.9/38.9/47.3/47.9/50.5%); finish step 9.8 -> 32.6 min"
signoff,-0.085,-0.228,-0.082,,,,,9e908a9,"route_10 after repair round 1 (repair script of 49f8700), make signoff's second phase stopped before its end: no verdict; FAIL electrical (2 SRAM pins), slack (setup -0.0854, scan hold -0.0823), rtl (4,616 registers unpaired: memories narrowed and renumbered by synthesis); lvs 30/30 and 22 other checks pass; drc not reported; fill-estimate -0.620 with the fill of that commit"
synth,,,,,,3908496,143174,8ab7387,"rtl_01: written arrays mapped to registers before coarse synthesis and the merger's constant registers taken out; rtl check on the synthesis netlist 6 of 6 (route_10's synthesis: 1,195 registers differing)"
grt,-0.06,-0.28,,0,,2858589,,1faad18,"route_11 (make signoff, stopped by hand in detailed routing for 8ab7387): global route no overflow, 8.43 m; flow setup -0.06 ns after global route (route_10: -1.308) with the generated clocks kept from the flow's repair; 526 hold buffers after the tree, 56 at global route"
route,,,,0,0,,94423,fe79734,"route_12 (make signoff of fe79734, moved to af04904 before its repair): global route no overflow 8.51 m, flow setup -0.048; detailed route clean after 3 passes in 76 min, 6.53 m"
repair,0.040,,-0.113,,,,,af04904,"route_12 repair round 1 (55 min at 12 threads): 956 cells (693 launch delay cells), 25 diodes, largest move 50.8 um; func slow setup -2.003 -> +0.040 (registers), func hold -1.482 -> +0.121 slow; scan fast hold -0.113 at beat_entry[14]; 3 SRAM pins over limits; round 2 started"
fill,,,,,,,,c0be0fa,"fill_03: finishing step with Metal1 to Metal5 filled in one KLayout process each (jobs=5) on route_10's repaired layout: 13.0 and 13.9 min against 28.4 (serial reference) and 33.9 (jobs=1, same loaded machine); XOR against the serial GDS 0 on 58 layers, shape counts and cells equal; largest process 1.85 GiB, 6.8 GiB together"
repair,,,,,,,,1faf557,"route_12 repair round 2 stopped before routing (FLW-0967: a long-wire buf_8 landed 94.9 um from its spot twice, limit 60 um); make signoff exit 2 after 3 h 50 min; round 2 started again by hand at 2c5a918 (limit 100 um)"
repair,-0.036,,0.021,,,,,40ae941,"route_12 repair of 40ae941 from the flow's database (8 threads, 60 min): 12 delay cells taken out (37 before), 788 cells, 552 launch delay cells, largest move 29.3 um, 12 SRAM read outputs buffered; after routing func slow setup -0.036 (beat_entry[9], +0.200 before routing), scan fast hold +0.021, func hold +0.122 slow, one net over the slew limit"
repair,-0.175,,0.079,,,,,40ae941,"route_12 repair of 40ae941, round 2 (63 min, beside route_13): 78 cells; setup +0.084 before routing and -0.175 after at beat_entry[15]; no pin over a limit"
route,,,,0,0,,,c4a9713,"route_13 (make signoff of c4a9713, moved to ac701b7 before its repair): flow 2 h 18 min to the repair at 12 threads, detailed route 78 min; results equal to route_12's"
repair,-0.021,,0.021,,,,,ac701b7,"route_13 repair round 1 (57 min at 12 threads): 798 cells, largest move 29.3 um; func slow setup -2.003 -> -0.021 (beat_entry[9]); scan fast hold +0.021; 2 pins (one net, wdata_q[0]) over the slew limit; stopped by hand in round 2"
cts,,,,,,,,7cc68e8,"cts_05 (trial from route_12's placement through global route, 8 threads): pixel clock aligned with 18 buffers at its pad; hold buffers 497 -> 267 after the tree, 31 -> 116 at global route; beat_entry scan hold +0.057 -> +0.239, func setup +2.326 -> +4.193 (placement parasitics); worst scan hold -0.276 slow at the read pointer's synchronizer"
route,-2.007,,-1.460,0,0,,,7cc68e8,"cts_05 routed (trial clone, 8 threads, detailed route 1 h 54 min beside other runs): post-route repair input reading; 194 failing setup endpoints (the flow's forwarded-clock paths, as on route_12), 0 delay cells on their worst paths (route_12: 37); scan hold -0.047 slow at the read pointer's synchronizer, +0.019 fast"
bench,,,,,,,,33d6e24,"mutants_01: the six survivors of route_12's mutant draw made by hand in copies of the RTL, each passing the 12 runs; five cannot change the pins in simulation (argued from the RTL, scratch checks over the 12 runs); the lost carry into bit 24 (107) caught by a page past 2^24 black pixels in limits +long (RULE for HALFTONE), which passes on the design in 148 s; 12 runs 55 s -> 59 s at one job (load of the shared machine)"
fill,,,,,0,,,c4b6b62,"fill_04: fill kept 2.52 um (own layer) and 1.05 um (layers above and below) off the wires of the 245 setup paths under 0.5 ns, window fill included, on route_12's repaired database: estimate worst with fill -0.1888 -> -0.1752 ns (database -0.1746), largest loss 0.2455 -> 0.0158 ns, largest added cap 48.1 -> 4.5 fF; 753 unlisted endpoints to 1.025 ns mean loss 0.082 -> 0.040 ns, worst +0.301; every window 26%; sign-off DRC (drc_fill) passes; finish step 695 s at 3 jobs"
bench,,,,,,,,8376306,"bench_01: 12 runs 13.07 -> 7.64 ms simulated; bench check at one job 59.1 s -> 30.9 s and 25.2 s (one run of 41 s on aedc9f5 under load); tall_page idles 2 clocks a blank line (7 at runs) for 15, glyph pages 96 beats, unchanged threshold writes left out, page_sync sends text_small only with +long; mutants and gatesim not run"
bench,,,,,,,,0a6dc3a,"mut_new: mutants check on the bench of bench_01 (3 jobs, beside route_14): PASS, 90% of the draw over all modules and 85% in control logic, the same six survivors as route_12's draw, 1,026 s"
route,,,,0,0,,,5f6b2eb,"route_14 (make signoff of 5f6b2eb; the clone took 6bd83f8 and ac25db3 for the second phase's job counts): flow 2 h 31 min to the repair at 12 threads, detailed route 85.5 min beside other work; 267 hold buffers after the tree, 116 at global route, as in cts_05"
repair,-0.025,,0.072,,,,,5f6b2eb,"route_14 repair round 1 (60 min, 12 threads): 793 cells, largest move 26.5 um; func slow setup -2.007 -> -0.025 (group_line_end[10]); 3 pins over a limit (the wdata_q[0] net, the box store's A_DIN[44])"
repair,0.030,,0.091,,,,,5f6b2eb,"route_14 repair round 2 (69 min): 35 cells; func slow setup +0.150 on registers, +0.030 at jtag_tdo; hold at least +0.091 in every mode at both corners; no pin over a limit; the repair ended after 2 h 9 min"
global_route,-0.05,-0.16,,0,,,,1dea560,"route_15's first start (make signoff of 1dea560, without merge_04), stopped at the end of global route: design repair to 70% slew and 80% capacitance put in 11,081 buffers on 2,371 nets after placement (+3.7% area), 274 hold buffers after the tree, 8.47 m"
bench,,,,,,,,0c4e730,"check runs cov_0c4 and mut_0c4 (2 jobs beside route_15): coverage PASS 97.97% lines, 96.84% branches; mutants PASS 90% / 90% (27 of 30, 18 of 20), survivors 1, 2, 14, 95, 107, 1,758 s; make bench at one job 37.7 s"
route,-0.08,-0.12,,0,0,,,0c4e730,"route_15 (make signoff of 0c4e730): flow 2 h 28 min to the repair at 12 threads; 11,495 buffers in the design repair after placement, 259 hold buffers after the tree, 44 at global route (8.66 m, no overflow, -0.05 ns), detailed route 78.2 min, 0 violations, 50 + 1 diodes; final report in one timing mode"
repair,0.211,,0.100,,,,,0c4e730,"route_15 repair round 1, readings after the edits and before their routing (not routed at this commit): func slow setup -1.514 -> +0.211 on registers, +0.015 at jtag_tdo; hold at least +0.100 in every mode at both corners; 842 cells"
repair,0.189,,0.098,,,,,c306d75,"route_15 repair round 1 after routing and extraction (47 min, 12 threads): func slow setup +0.189 on registers, +0.015 at jtag_tdo, hold at least +0.098 in every mode at both corners, no pin over a limit, no second round"
signoff,0.0153,,0.0976,0,0,1815630,147133,c306d75,"route_15 sign-off (10 jobs, 1 h 34 min): SIGNOFF PASS orontes_seg, 28 passed (lock n/a in the clone, passes in the project folder); power 115.4 mW, IR 0.66%; own checks pass except the final-layout check (tdo registers 333.8 um from a spare); fill estimate largest loss 0.018 ns; ECO stopped on a Makefile rule"
eco,0.0153,,,,,,,f55a276,"route_15 metal-only ECO restarted by hand: finished GDS with its own critical list (10,769 wires); base XOR 0 differences on 16 layers; fill keep-out 0 shapes; fill estimate largest loss 0.018 ns; ECO sign-off started 03:57, no verdict at this commit"
route,,,,0,0,,,cd6c0e2,"route_16 (make signoff of cd6c0e2 as one command, from 14:57): flow to the repair in about 1 h 5 min at 12 threads; global route 8.66 m, no overflow; detailed route 27.7 min, 13 violations after the first passes, 0 at the end, antenna clean"
repair,0.127,,0.054,,,,,cd6c0e2,"route_16 repair, two rounds (25 and 21 min): func slow setup -1.689 -> +0.031 -> +0.127 on registers, +0.029 at jtag_tdo; hold -1.084 -> +0.054 (scan fast)"
signoff,0.0286,,0.0539,0,0,1817218,147133,cd6c0e2,"route_16 sign-off (10 jobs, 17:01 to 18:04): SIGNOFF PASS orontes_seg, 28 passed (lock n/a in the clone); power 115.55 mW, IR 0.67%; own checks pass, spare reach 98.5 um; fill estimate largest loss 0.012 ns, keep-out 0 shapes of 11,107 wires"
bench,,,,,,,,81fc397,"merge_05 and CI run ci_81f (1,739 s, pass): full-page workload 7.63 cycles a text box at 4 comparators (9.06 before), 6.34 and 5.72 at 8 and 12; bench 150 s in sign-off's check; coverage 99.02% lines, 97.97% branches; mutants 26 of 30, 17 of 20, survivors 1, 2, 14, 26, 93, 95, 107"
eco,0.0286,,0.0548,,0,,,cd6c0e2,"route_16 metal-only ECO (52 min at 2 threads): base XOR 0 differences on 16 layers; fill keep-out 0 shapes of 11,107 wires; fill estimate largest loss 0.012 ns; ECO sign-off SIGNOFF PASS orontes_seg-eco_metal, 29 passed; make signoff 14:57 to 19:04 (4 h 7 min) as one command"
bench,,,,,,,,8b4d8ed,"merge_05 final: table line test as a wire (decode_match); full-page workload 6.98 cycles a text box at 4 comparators in Verilator and in Yosys's reading, 6.34 and 5.72 at 8 and 12; make bench 12 of 12 (139.6 s); CI of aa6b1e2 1,663 s pass, mutants 27 of 30 and 17 of 20"
bench,,,,,,,,8b4d8ed,"check run ci_8b4 (CI in a clean clone, 1,483 s, pass): bench 132 s; coverage 99.02% lines, 97.88% branches; mutants 27 of 30 and 17 of 20, survivors 1, 2, 14, 93, 95, 107"
repair,-0.352,,0.090,0,0,,,81fc397,"route_17 (make signoff of 81fc397, niced beside route_16's sign-off and CI): flow to the repair at 12 threads, global route 8.71 m, no overflow, detailed route 72.7 min, 0 violations; repair round 1 (26 min): func slow setup -1.930 -> -0.352 ns at u_merger.skip_found, +0.029 at jtag_tdo, hold at least +0.090; round 2 running when the session's results were recorded, no further figure"
repair,-0.246,,0.091,,,,,81fc397,"route_17 repair round 2 before its routing: func slow setup -0.246 ns at u_merger.skip_found, 14 endpoints below zero, all in the merger (RSZ-0062); stopped with the session in round 2's detailed route; cause read on round 1's database (runs/route_17.rst), mended in 9544f0f"
bench,,,,,,,,9544f0f,"check run ci_954 (CI in a clean clone, about 24 min, pass): bench 17 of 17, 132 s, workload 6.98 cycles a text box; coverage 99.02% lines, 97.89% branches; mutants 27 of 30 and 17 of 20, survivors 1, 2, 14, 93, 95, 107"
repair,0.163,,0.082,0,0,,,9544f0f,"route_18 (make signoff of 9544f0f, niced, CI beside it for 24 min): flow to the final report in 1 h 18 min at 12 threads, global route 8.65 m, no overflow, worst slack -0.05 ns at global route (route_17: -0.41), detailed route 36.9 min, 0 violations; repair round 1 input func slow -1.746 ns at u_out.head (the out_clk paths left to the repair), after routing -0.188 ns at u_labeler.u_scan.pending_free[13]; round 2 after routing +0.163 ns on registers, +0.029 ns at jtag_tdo, hold at least +0.082 ns; sign-off phase from 03:41"
signoff,0.0285,,0.0823,0,0,1810593,97377,9544f0f,"route_18 chip sign-off (03:41 to 05:33 at 10 jobs): SIGNOFF PASS orontes_seg, 28 passed; 116.44 mW, IR 0.71%, LVS 30 of 30; gate-level workload runs of the full page about 350 s on the synthesis netlist and about 91 min on the final netlist, activity run 98 min; own checks pass (spare reach 125.5 um); ECO layout 04:24, base XOR 0 differences on 16 layers, fill estimate largest loss 0.032 ns"
eco,0.0285,,0.0823,,0,,,9544f0f,"route_18 metal-only ECO sign-off (04:29 to 06:50): SIGNOFF PASS orontes_seg-eco_metal, 29 passed; base XOR 0 differences on 16 layers; make signoff of 9544f0f 01:22 to 06:50 (5 h 27 min) as one command"
bench,,,,,,,,854a2d4,"mutants_02 and check run ci_854 (CI in a clean clone, about 23 min, pass): merge_search sends two glyphs that close from the table at a page end in order of ymin; a close-candidate key without bit 12 of xmin passes 12 of 12 runs on the bench of 1891f19 and fails merge_search (5 failed checks) on this one, and fails make merger-unit at 4, 8 and 12; make bench 12 of 12, 106.5 s; sign-off's bench check 121 s; coverage 99.02% lines, 97.89% branches; mutants 27 of 30 and 17 of 20, survivors 1, 2, 14, 93, 95, 107"
