SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
BUILD := build
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := $(foreach m,1P_512x32 1P_512x16 1P_512x64 1P_256x64 2P_512x32 2P_512x16,$(SRAM_MODELS)/RM_IHPSG13_$(m)_c2_bm_bist.v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: coverage eco eco-sources eco-synth eco-xor repair corner-agreement bench-long merger-unit route final gds gds-density picture handoff pinout handoff-check layout-final-check bsdl-layout netlist-sims netsim-scan netsim-reset netsim-tap signoff layout-checks placed-check check ci model cases lint bench signoff-function mutants early floorplan-check place place-gp synth bsdl clean

# the test command: what CI runs on every landing
check: model bsdl lint fill-keepout-cases signoff-function

# mutants, coverage (from RTL freeze on) and the layout checks run side by side, four threads each
ci: check
	$(MAKE) -j 3 mutants coverage layout-checks

layout-checks: place-gp
	$(MAKE) -k placed-check early floorplan-check

model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

lint:
	verilator --lint-only -Wno-fatal -Wno-ASSIGNIN -Wno-MULTITOP --timing -Irtl $(RTL) $(MACRO_MODELS) $(IO_MODELS) --top-module orontes_seg

# built and run as sign-off's bench check does it: X values random, C++ at -O1, seed 1, one run at a time
bench:
	mkdir -p $(BUILD)/bench
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-ASSIGNIN --x-assign unique --x-initial unique \
		-DFUNCTIONAL -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 -Irtl -Itb --Mdir $(BUILD)/bench/obj \
		$(RTL) $(MACRO_MODELS) $(IO_MODELS) tb/orontes_seg_tb.sv --top-module orontes_seg_tb
	total=0; failed=0; for t in $$($(PYTHON) -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))"); do \
		start=$$(date +%s.%N); \
		output=$$($(BUILD)/bench/obj/Vorontes_seg_tb +verilator+seed+1 +test=$$t +period_ns=8.333 2>&1); \
		result=$$(echo "$$output" | grep -E '^(BENCH|FIGURE)' | tail -1); \
		echo "$$output" | grep -qx "BENCH PASS" || failed=$$((failed + 1)); \
		seconds=$$(awk "BEGIN {printf \"%.1f\", $$(date +%s.%N) - $$start}"); \
		total=$$(awk "BEGIN {print $$total + $$seconds}"); \
		echo "$$t: $$result ($$seconds s)"; done; \
	echo "all runs: $$total s, $$failed failed"; test $$failed -eq 0

# runs with the pages that the bench's time budget leaves out: limits with the large-count pages, and
# page_sync with case text_small
bench-long: bench
	for t in limits page_sync; do \
		$(BUILD)/bench/obj/Vorontes_seg_tb +verilator+seed+1 +test=$$t +long +period_ns=8.333 | tee $(BUILD)/bench/$${t}_long.log; \
		grep -q "BENCH PASS" $(BUILD)/bench/$${t}_long.log || exit 1; done

# the merger's unit bench at three register counts; MERGER_RTL can name another copy of the merger
MERGER_RTL ?= rtl/seg_merger.sv
MERGER_UNIT := $(BUILD)/unit/merger

merger-unit:
	mkdir -p $(MERGER_UNIT)
	failed=0; for n in 4 8 12; do \
		log=$(MERGER_UNIT)/n$$n.log; rm -f $$log; \
		verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Werror-IMPLICIT -Wno-ASSIGNIN -Wno-TIMESCALEMOD \
			-y $(dir $(MERGER_RTL)) -y rtl --Mdir $(MERGER_UNIT)/n$$n -GMERGE_COMPARATORS=$$n rtl/seg_pkg.sv \
			$(MERGER_RTL) $(MACRO_MODELS) tests/unit/seg_merger_tb.sv --top-module seg_merger_tb \
			> $(MERGER_UNIT)/build_n$$n.log 2>&1 \
			&& $(MERGER_UNIT)/n$$n/Vseg_merger_tb +items=tests/cases/merger_items > $$log 2>&1 \
			&& grep -q "^PASS seg_merger_tb N=$$n:" $$log && ! grep -q "%Error" $$log || failed=$$((failed + 1)); \
		echo "N=$$n: $$(grep -shE '^(PASS|FAIL) seg_merger_tb|%Error' $$log $(MERGER_UNIT)/build_n$$n.log | head -1)"; done; \
	echo "merger-unit: $$((3 - failed)) passed, $$failed failed"; test $$failed -eq 0

signoff-function:
	signoff run signoff/orontes_seg.toml --only lock,design,bench --out $(BUILD)/signoff/function -j $(THREADS)

mutants:
	signoff run signoff/orontes_seg.toml --only mutants --out $(BUILD)/signoff/mutants -j $(THREADS)

coverage:
	signoff run signoff/orontes_seg.toml --only coverage --out $(BUILD)/signoff/coverage -j $(THREADS)

bsdl:
	$(PYTHON) scripts/make_bsdl.py --check

# layout flow through placement
FLOW_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/orontes_seg/base
FLOW := MAKEFLAGS= $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/flow \
	FLOW_VARIANT=base NUM_CORES=$(THREADS)

synth:
	$(FLOW) synth

place-gp:
	$(FLOW) $(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

place:
	$(FLOW) place

early:
	signoff run signoff/orontes_seg.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early -j $(THREADS)

placed-check:
	PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(THREADS) scripts/check_placed.tcl

floorplan-check:
	openroad -python -exit scripts/check_floorplan.py -- --odb $(FLOW_RESULTS)/3_3_place_gp.odb --config flow/config.mk

.PHONY: unit-cells fill-estimate fill-estimate-eco fill-keepout fill-keepout-eco fill-keepout-cases signoff-command signoff-eco signoff-handoff signoff-own

# cells by unit from a hierarchical synthesis, for the specification's size (scripts/unit_cells.py)
unit-cells:
	$(subst FLOW_VARIANT=base,FLOW_VARIANT=units SYNTH_HIERARCHICAL=1,$(FLOW)) synth
	set -o pipefail; $(PYTHON) scripts/unit_cells.py $(BUILD)/flow/reports/ihp-sg13g2/orontes_seg/units/synth_stat.txt \
		| tee $(BUILD)/unit_cells.csv

# layout flow to the finished GDS and the hand-off views
route:
	$(FLOW) route

final:
	$(FLOW) finish

# content stamps: each holds the hashes of a stage's inputs and is rewritten only when they change,
# so that the stages after it are redone on a change of content and never on a change of date alone
STAMPS := $(BUILD)/stamps
FLOW_INPUTS := $(RTL) $(filter-out flow/repair.tcl flow/corners.tcl flow/metal_eco.tcl flow/fill_top.json flow/README.rst,$(wildcard flow/*)) $(wildcard constraints/*.sdc)

define write_stamp
	mkdir -p $(STAMPS)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/flow.sha256: $(FLOW_INPUTS)
	$(write_stamp)

$(STAMPS)/repair.sha256: flow/repair.tcl flow/corners.tcl flow/fastroute.tcl flow/fill_top.json $(wildcard constraints/*.sdc)
	$(write_stamp)

$(STAMPS)/seal.sha256: flow/config.mk
	$(write_stamp)

$(STAMPS)/finish.sha256: scripts/finish_gds.py
	$(write_stamp)

$(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.odb &: $(STAMPS)/flow.sha256
	$(FLOW) finish

# post-route timing repair on the routed database (flow/repair.tcl), into the flow variant repair,
# whose final report and GDS are the chip's
REPAIR_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/orontes_seg/repair
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_REPAIR := $(subst FLOW_VARIANT=base,FLOW_VARIANT=repair,$(FLOW))

repair: $(REPAIR_RESULTS)/6_1_fill.odb

$(REPAIR_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(STAMPS)/repair.sha256
	mkdir -p $(REPAIR_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/
	REPAIR_THREADS=$(THREADS) REPAIR_IN=$(FLOW_RESULTS)/6_1_fill.odb REPAIR_OUT=$(REPAIR_RESULTS)/6_1_fill.odb \
		REPAIR_SPEF=$(FLOW_RESULTS)/6_final.spef ORONTES_SDC=$(CURDIR)/constraints/orontes_seg.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" MIN_ROUTING_LAYER=Metal2 \
		MAX_ROUTING_LAYER=Metal5 ORONTES_FLOW_DIR=$(CURDIR)/flow openroad -exit -no_init flow/repair.tcl

# the final report (netlist, DEF, extraction) and the GDS of the repair variant
$(REPAIR_RESULTS)/6_final.gds $(REPAIR_RESULTS)/6_final.odb &: $(REPAIR_RESULTS)/6_1_fill.odb
	cp $(REPAIR_RESULTS)/6_1_fill.sdc $(REPAIR_RESULTS)/6_final.sdc
	$(FLOW_REPAIR) do-6_report do-gds

# the repair's timing set-up (flow/corners.tcl) against a sign-off timing run (SIGNOFF_RUN, its --out
# folder) on the database and parasitics of that run
SIGNOFF_RUN ?= $(BUILD)/signoff/timing

corner-agreement:
	AGREEMENT_ODB=$(SIGNOFF_RUN)/layout/final.odb SIGNOFF_DIR=$(SIGNOFF_RUN) ORONTES_SDC=$(CURDIR)/constraints/orontes_seg.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_init -threads $(THREADS) scripts/corner_agreement.tcl

# finished layout: the kit's seal ring and base-layer fill over the flow's GDS
GDS_DIR := $(BUILD)/gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIZE := $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk))

gds: $(GDS_DIR)/orontes_seg.gds

# the wires of every setup path under 0.5 ns and of the fill estimate's 100 worst (func, slow
# corner, scripts/fill_cap.py), which the metal fill keeps clear of
FILL_CRITICAL := $(BUILD)/fill_critical
FILL_CRITICAL_ECO := $(BUILD)/fill_critical_eco
critical_list = mkdir -p $(2); $(FILL_ENV) openroad -python -exit scripts/fill_cap.py -- --step critical --odb $(1) \
	--out $(2) --threads $(THREADS)

$(STAMPS)/critical.sha256: scripts/fill_cap.py $(wildcard constraints/*.sdc)
	$(write_stamp)

$(FILL_CRITICAL)/critical.txt: $(REPAIR_RESULTS)/6_final.odb $(STAMPS)/critical.sha256
	$(call critical_list,$<,$(FILL_CRITICAL))

$(STAMPS)/critical_list.sha256: $(FILL_CRITICAL)/critical.txt
	$(write_stamp)

$(STAMPS)/critical_list_eco.sha256: $(FILL_CRITICAL_ECO)/critical.txt
	$(write_stamp)

# the kit's seal-ring script lays its width along y, so the die's height goes in as width
$(GDS_DIR)/sealring.gds: $(STAMPS)/seal.sha256
	mkdir -p $(GDS_DIR)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
		-rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd output=$(CURDIR)/$@

# the metal fill runs in one KLayout process per layer, Metal1 to Metal5 at once (about 2 GB each)
FINISH_JOBS := 5

$(GDS_DIR)/orontes_seg.gds: $(REPAIR_RESULTS)/6_final.gds $(GDS_DIR)/sealring.gds $(STAMPS)/finish.sha256 \
		$(STAMPS)/critical_list.sha256
	klayout -n sg13g2 -zz -r scripts/finish_gds.py -rd input=$< -rd seal=$(GDS_DIR)/sealring.gds -rd output=$@ \
		-rd jobs=$(FINISH_JOBS) -rd critical=$(FILL_CRITICAL)/critical.txt

# the kit's density deck alone, for fill work; sign-off runs the whole deck
gds-density: $(GDS_DIR)/orontes_seg.gds
	$(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=orontes_seg --density_only \
		--mp=1 --density_thr=$(THREADS) --run_dir=$(GDS_DIR)/density

# the picture in the README, drawn from the finished GDS (scripts/layout_picture.py)
picture: $(GDS_DIR)/orontes_seg.gds
	klayout -b -r scripts/layout_picture.py -rd gds=$< -rd lyp=$(KIT_KLAYOUT)/tech/sg13g2.lyp -rd png=doc/layout.png

# metal-only ECO: NOISE_MAX resets to 3 (eco/noise_max_reset.patch), wired on spare cells of the final
# database by flow/metal_eco.tcl into the flow variant eco_metal; rtl/ and tb/ stay as frozen, and the
# patched copies, their design JSON and their synthesis are what signoff/orontes_seg_eco.toml reads
ECO_METAL_PATCH := eco/noise_max_reset.patch
ECO_METAL_REGISTER := u_core.u_spi_regs.thresholds[102]
ECO_METAL_START ?= $(REPAIR_RESULTS)/6_final.odb
ECO_METAL_SOURCES := $(BUILD)/eco_metal
ECO_METAL_RESULTS := $(BUILD)/flow/results/ihp-sg13g2/orontes_seg/eco_metal
ECO_METAL_GDS := $(GDS_DIR)/orontes_seg_eco_metal.gds
FLOW_ECO_METAL := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco_metal,$(FLOW))

eco: $(ECO_METAL_GDS) eco-xor eco-synth

eco-sources: $(ECO_METAL_SOURCES)/design.json

$(ECO_METAL_SOURCES)/design.json: $(ECO_METAL_PATCH) $(RTL) $(wildcard tb/*) design.json
	rm -rf $(ECO_METAL_SOURCES)
	mkdir -p $(ECO_METAL_SOURCES)
	cp -r rtl tb $(ECO_METAL_SOURCES)/
	patch -d $(ECO_METAL_SOURCES) -p1 --no-backup-if-mismatch < $(ECO_METAL_PATCH)
	$(PYTHON) -c "import json; d = json.load(open('design.json')); at = lambda names: ['$(ECO_METAL_SOURCES)/' + n for n in names]; \
		d['files'] = at(d['files']); d['bench']['files'] = at(d['bench']['files']); d['bench']['inc'] = at(d['bench']['inc']); \
		json.dump(d, open('$@', 'w'), indent=2)"

eco-synth: $(ECO_METAL_RESULTS)/1_2_yosys.v

# the same files as flow/config.mk gives the base variant, from the patched copy
ECO_METAL_VERILOG := $(addprefix $(CURDIR)/$(ECO_METAL_SOURCES)/,$(filter-out rtl/seg_clock_gate.sv,$(RTL))) $(CURDIR)/flow/synth_map.v

$(ECO_METAL_RESULTS)/1_2_yosys.v: $(ECO_METAL_SOURCES)/design.json
	$(FLOW_ECO_METAL) synth VERILOG_FILES="$(ECO_METAL_VERILOG)"

$(ECO_METAL_RESULTS)/6_1_fill.odb: $(ECO_METAL_START) flow/metal_eco.tcl
	mkdir -p $(ECO_METAL_RESULTS)
	cp $(ECO_METAL_START:.odb=.sdc) $(ECO_METAL_RESULTS)/6_1_fill.sdc
	ECO_METAL_IN=$(ECO_METAL_START) ECO_METAL_OUT=$@ ECO_METAL_REGISTER='$(ECO_METAL_REGISTER)' \
		ECO_METAL_THREADS=$(THREADS) ORONTES_FLOW_DIR=$(CURDIR)/flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 openroad -exit -no_init flow/metal_eco.tcl 2>&1 | tee $(ECO_METAL_RESULTS)/metal_eco.log; exit $${PIPESTATUS[0]}

$(ECO_METAL_RESULTS)/6_final.gds $(ECO_METAL_RESULTS)/6_final.odb &: $(ECO_METAL_RESULTS)/6_1_fill.odb
	cp $(ECO_METAL_RESULTS)/6_1_fill.sdc $(ECO_METAL_RESULTS)/6_final.sdc
	$(FLOW_ECO_METAL) do-6_report do-gds

# the metal-only ECO's own list, from its database
$(FILL_CRITICAL_ECO)/critical.txt: $(ECO_METAL_RESULTS)/6_final.odb $(STAMPS)/critical.sha256
	$(call critical_list,$<,$(FILL_CRITICAL_ECO))

$(ECO_METAL_GDS): $(ECO_METAL_RESULTS)/6_final.gds $(GDS_DIR)/sealring.gds $(STAMPS)/finish.sha256 \
		$(STAMPS)/critical_list_eco.sha256
	klayout -n sg13g2 -zz -r scripts/finish_gds.py -rd input=$< -rd seal=$(GDS_DIR)/sealring.gds -rd output=$@ \
		-rd jobs=$(FINISH_JOBS) -rd critical=$(FILL_CRITICAL_ECO)/critical.txt

# every layer below Metal1 of the flow's GDS against the start's, which must be streamed beside its database
eco-xor: $(ECO_METAL_RESULTS)/6_final.gds
	klayout -b -r scripts/base_xor.py -rd before=$(ECO_METAL_START:.odb=.gds) -rd after=$< \
		-rd threads=$(THREADS) -rd report=$(ECO_METAL_RESULTS)/base_xor.txt

# hand-off views for chip integration (doc/integration.rst). Each corner's Liberty and each mode's SDC is
# written in an OpenROAD session of its own, since with several corners loaded the fast view gets the slow
# corner's delays. A corner's SPEF is the extraction with sign-off's capacitance factor in its unit line.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
HANDOFF_ENV := FINAL_ODB=$(REPAIR_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) \
	ORONTES_SDC=$(CURDIR)/constraints/orontes_seg.sdc
HANDOFF_SESSION := openroad -exit -no_init -threads $(THREADS) scripts/handoff.tcl
CORNER_CAPS := slow:1.12 typ:1 fast:0.88
MODES := func scan_shift scan_capture

handoff: gds
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	for entry in $(CORNER_CAPS); do corner=$${entry%:*}; factor=$${entry#*:}; \
		sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$factor PF/" $(REPAIR_RESULTS)/6_final.spef > $(HANDOFF)/orontes_seg_$$corner.spef; \
		grep -qx "\*C_UNIT $$factor PF" $(HANDOFF)/orontes_seg_$$corner.spef || exit 1; done
	$(HANDOFF_ENV) HANDOFF_PART=views $(HANDOFF_SESSION) > $(HANDOFF_LOGS)/views.log 2>&1
	for corner in slow typ fast; do \
		$(HANDOFF_ENV) HANDOFF_PART=liberty HANDOFF_CORNER=$$corner $(HANDOFF_SESSION) \
			> $(HANDOFF_LOGS)/liberty_$$corner.log 2>&1 || exit 1; done
	for mode in $(MODES); do \
		$(HANDOFF_ENV) HANDOFF_PART=sdc HANDOFF_MODE=$$mode $(HANDOFF_SESSION) > $(HANDOFF_LOGS)/sdc_$$mode.log 2>&1 || exit 1; done
	cp views/orontes_seg.bsd $(HANDOFF)/
	cp $(FLOW_RESULTS)/scan_chains.txt $(HANDOFF)/orontes_seg_scan_chains.txt
	cp $(GDS_DIR)/orontes_seg.gds $(HANDOFF)/
	openroad -python -exit scripts/make_pinout.py -- --odb $(REPAIR_RESULTS)/6_final.odb --interface doc/interface.rst \
		--csv $(HANDOFF)/orontes_seg_pinout.csv

# the pinout table of the integration manual, from the final database
pinout:
	openroad -python -exit scripts/make_pinout.py -- --odb $(REPAIR_RESULTS)/6_final.odb --interface doc/interface.rst \
		--rst doc/pinout.rst

# each hand-off view read back by the tool that reads it (scripts/check_handoff.sh)
handoff-check:
	HANDOFF_DIR=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) DIE_SIZE="$(DIE_SIZE)" MODES="$(MODES)" THREADS=$(THREADS) \
		scripts/check_handoff.sh

# the project's own checks on the final layout and netlist
layout-final-check:
	openroad -python -exit scripts/check_layout.py -- --odb $(REPAIR_RESULTS)/6_final.odb --def $(REPAIR_RESULTS)/6_final.def \
		--gds $(GDS_DIR)/orontes_seg.gds --config flow/config.mk

NETSIM_DB ?= $(REPAIR_RESULTS)/6_final.odb
NETSIM_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt

netlist-sims:
	$(MAKE) -k -j 2 netsim-scan netsim-reset netsim-tap

netsim-scan:
	scripts/netlist_sims.sh scan NETLIST=$(NETSIM_DB) CHAINS=$(NETSIM_CHAINS) OUT=$(BUILD)/netsim/scan

netsim-reset:
	scripts/netlist_sims.sh reset NETLIST=$(NETSIM_DB) CHAINS=$(NETSIM_CHAINS) OUT=$(BUILD)/netsim/reset

# TAP_PLUSARGS reach the bench, for example +idcode=10E56000 to see the IDCODE compare fail
netsim-tap:
	scripts/netlist_sims.sh tap NETLIST=$(NETSIM_DB) OUT=$(BUILD)/netsim/tap PLUSARGS="$(TAP_PLUSARGS)"

# the BSDL file against the final netlist's boundary chain and pads and the placed pad ring
BSDL_NETLIST ?= $(REPAIR_RESULTS)/6_final.v
BSDL_DEF ?= $(REPAIR_RESULTS)/6_final.def

bsdl-layout:
	$(PYTHON) scripts/make_bsdl.py --check --netlist $(BSDL_NETLIST) --def $(BSDL_DEF)

# metal fill is not in the extraction: the worst setup paths timed again with the finished GDS's fill
# near their wires counted as capacitance to ground (scripts/fill_cap.py, scripts/fill_near.py)
FILL_ESTIMATE := $(BUILD)/fill_estimate
FILL_ENV := PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	ORONTES_SDC=$(CURDIR)/constraints/orontes_seg.sdc

FILL_ESTIMATE_ECO := $(BUILD)/fill_estimate_eco
fill_estimate = mkdir -p $(3) \
	&& $(FILL_ENV) openroad -python -exit scripts/fill_cap.py -- --step paths --odb $(1) --out $(3) --threads $(THREADS) \
	&& klayout -b -r scripts/fill_near.py -rd gds=$(2) -rd regions=$(3)/regions.txt -rd output=$(3)/fill_boxes.txt \
	&& $(FILL_ENV) openroad -python -exit scripts/fill_cap.py -- --step slack --odb $(1) --out $(3) --threads $(THREADS)

fill-estimate:
	$(call fill_estimate,$(REPAIR_RESULTS)/6_final.odb,$(GDS_DIR)/orontes_seg.gds,$(FILL_ESTIMATE))

fill-estimate-eco:
	$(call fill_estimate,$(ECO_METAL_RESULTS)/6_final.odb,$(ECO_METAL_GDS),$(FILL_ESTIMATE_ECO))

# no fill of a finished GDS inside the keep-out of its own critical list (scripts/check_fill_keepout.py);
# fill-keepout-cases sees the check pass on a clean case and fail on a violation
fill_keepout = klayout -b -r scripts/check_fill_keepout.py -rd gds=$(1) -rd critical=$(2)
FILL_CASES := tests/cases/fill_keepout

fill-keepout:
	$(call fill_keepout,$(GDS_DIR)/orontes_seg.gds,$(FILL_CRITICAL)/critical.txt)

fill-keepout-eco:
	$(call fill_keepout,$(ECO_METAL_GDS),$(FILL_CRITICAL_ECO)/critical.txt)

fill-keepout-cases:
	mkdir -p $(BUILD)
	$(call fill_keepout,$(FILL_CASES)/clean.gds,$(FILL_CASES)/critical.txt)
	set -o pipefail; $(call fill_keepout,$(FILL_CASES)/violation.gds,$(FILL_CASES)/critical.txt) | tee $(BUILD)/fill_keepout_violation.txt; \
		test $$? -eq 1 && grep -q " 2 fill shapes inside their keep-out" $(BUILD)/fill_keepout_violation.txt

# the whole chip from an empty build folder, in two phases with pinned thread counts: the flow to the
# finished GDS at 12 threads beside the long bench, then the chip's sign-off command at 10 jobs beside
# the metal-only ECO (2 threads) and its sign-off at 6, the hand-off views and the project's own checks
# at 2 each. The chip's verdict comes first, and the ECO level's sign-off takes the cores that it frees.
# Each phase's and each part's end go to $(BUILD)/signoff_times.txt; the flow's own logs time its stages.
SIGNOFF_TIMES := $(BUILD)/signoff_times.txt
OWN_CHECKS := layout-final-check bsdl-layout netlist-sims fill-estimate fill-keepout
signoff_time = status=$$?; echo "$$(date +'%F %T') $(1), exit $$status" >> $(SIGNOFF_TIMES); exit $$status

signoff:
	rm -rf $(BUILD)/flow $(BUILD)/gds $(BUILD)/stamps $(HANDOFF) $(HANDOFF_LOGS) $(FILL_ESTIMATE) $(FILL_CRITICAL) \
		$(FILL_ESTIMATE_ECO) $(FILL_CRITICAL_ECO)
	mkdir -p $(BUILD)
	echo "$$(date +'%F %T') flow and long bench" > $(SIGNOFF_TIMES)
	$(MAKE) -j 2 gds bench-long THREADS=12
	echo "$$(date +'%F %T') sign-off, hand-off and own checks" >> $(SIGNOFF_TIMES)
	$(MAKE) -k -j 4 signoff-command signoff-eco signoff-handoff signoff-own; $(call signoff_time,end)

signoff-command:
	signoff run signoff/orontes_seg.toml --out $(BUILD)/signoff/full -j 10 --record; $(call signoff_time,sign-off command)

# the metal-only ECO on the repaired database and its own sign-off level
signoff-eco:
	$(MAKE) eco THREADS=2; $(call signoff_time,metal-only ECO)
	$(MAKE) -k fill-keepout-eco fill-estimate-eco THREADS=2; $(call signoff_time,ECO fill checks)
	signoff run signoff/orontes_seg_eco.toml --out $(BUILD)/signoff/eco -j 6 --record; $(call signoff_time,ECO sign-off)

signoff-handoff:
	$(MAKE) handoff THREADS=2; $(call signoff_time,hand-off views)
	$(MAKE) handoff-check THREADS=2; $(call signoff_time,hand-off check)

signoff-own:
	$(MAKE) -k $(OWN_CHECKS) THREADS=2; $(call signoff_time,own checks)

clean:
	rm -rf $(BUILD)/*
