# SCH build
# Two levels: the hardened boundary store sch_bstore, then the top sch, which
# places it as a macro. LEVEL picks the level of a stage target; the targets
# without a level (final, views, ci, signoff) build the block first.

include tools/tools.mk

LEVEL ?= sch
BLOCK := sch_bstore
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SIGNOFF_OUT := build/signoff

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR := $(BUILD)
export LEVEL
export SDC_FILE := flow/constraints/$(LEVEL)_func.sdc

ifeq ($(LEVEL),$(BLOCK))
DESIGN_JSON := designs/$(BLOCK).json
SDC := flow/constraints/$(BLOCK)_func.sdc flow/constraints/$(BLOCK)_ports.sdc
SYNTH_BLOCK :=
SYNTH_BLOCK_LIB :=
LEVEL_VIEWS :=
LEVEL_CLOCKS := clk
else
DESIGN_JSON := design.json
SDC := flow/constraints/sch_func.sdc flow/constraints/sch_ports.sdc flow/constraints/sch_crossings.sdc
SYNTH_BLOCK := $(BLOCK)
LEVEL_CLOCKS := clk ring_clk
# The block's abstract, timing views and GDS, from its own build
export BLOCK_VIEWS ?= build/$(BLOCK)/views
LEVEL_VIEWS := $(BLOCK_VIEWS)/$(BLOCK).lef
SYNTH_BLOCK_LIB := $(BLOCK_VIEWS)/$(BLOCK)_ss.lib
endif
SDC_MODES := $(SDC) flow/constraints/$(LEVEL)_capture.sdc flow/constraints/$(LEVEL)_shift.sdc

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LEVEL_SCRIPTS := $(wildcard flow/$(LEVEL)/*.tcl)
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl $(LEVEL_SCRIPTS) flow/scan_swap.tcl
PLACE_SCRIPTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/enable_tree.tcl $(LEVEL_SCRIPTS)

SIGNOFF_THREADS ?= 2
.PHONY: signoff-groups views block-views level-views bench-block check-levels scan-chains flat-timing ir-levels
.PHONY: netlist-bench ir-estimate all synth synth-timing floorplan place cts groute route final picture picture-route bench coverage mutants early early-placed equiv equiv-place equiv-route route-check model ci signoff clean FORCE
all: place picture

# A stamp holds the sha256 of a stage's inputs and settings, and is rewritten only
# when that changes. Stages depend on stamps, so they rerun on content, not on dates.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo "$(2)"; } | sha256sum | cut -c1-64 > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
# The top's synthesis keeps the block as a black box.
NETLIST := $(BUILD)/synth/$(LEVEL).v
synth: $(NETLIST)

$(STAMPS)/synth: $(SYNTH_BLOCK_LIB) FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk $(SDC) $(SYNTH_BLOCK_LIB),$(LEVEL) $(SYNTH_VT))

$(NETLIST): $(STAMPS)/synth
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(RTL),$(LEVEL),$(SDC_FILE),$(SYNTH_BLOCK),$(SYNTH_BLOCK_LIB))
	python3 scripts/count_cells.py $@ | tee $(BUILD)/synth/counts.txt

# OpenSTA on the synthesised netlist: ideal clocks, no wires
synth-timing: $(BUILD)/reports/synth_timing.txt

$(BUILD)/reports/synth_timing.txt: $(NETLIST) scripts/time_netlist.tcl $(SDC) $(SYNTH_BLOCK_LIB)
	mkdir -p $(BUILD)/reports $(LOGS)
	NETLIST=$(NETLIST) BLOCK_LIB=$(SYNTH_BLOCK_LIB) REPORT=$@ sta -no_splash -threads $(THREADS) -exit scripts/time_netlist.tcl > $(LOGS)/synth_timing.log

# floorplan, macros, pins, grid, taps, scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) $(LEVEL_VIEWS) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS) $(SDC) $(LEVEL_VIEWS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(LOGS) $(BUILD)/reports
	$(call layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

# placement, scan stitching, repair
place: $(BUILD)/3_place.odb

$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.def $(PLACE_SCRIPTS) $(SDC) flow/constraints/$(LEVEL)_capture.sdc $(wildcard $(BLOCK_VIEWS)/*_ss.lib))

$(BUILD)/3_place.odb: $(STAMPS)/place
	mkdir -p $(LOGS) $(BUILD)/reports
	$(call layout,flow/place.tcl,$(LOGS)/3_place.log)

$(BUILD)/3_place.def: $(BUILD)/3_place.odb

# clock tree, then timing repair against port budgets that count from it
LEVEL_LIBS := $(wildcard $(BLOCK_VIEWS)/*.lib)
cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts_tree: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.def flow/setup.tcl flow/cts.tcl flow/clock_gates.tcl flow/clock_roots.tcl flow/enable_tree.tcl $(SDC) $(LEVEL_LIBS))

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts_tree
	$(call layout,flow/cts.tcl,$(LOGS)/4_1_cts.log)

$(STAMPS)/cts: $(BUILD)/4_1_cts.odb FORCE
	$(call stamp,$(BUILD)/4_1_cts.def flow/setup.tcl flow/scenes.tcl flow/cts_repair.tcl $(SDC_MODES) $(LEVEL_LIBS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call layout,flow/cts_repair.tcl,$(LOGS)/4_2_cts_repair.log)

# global route and repair on its wires
groute: $(BUILD)/5_1_grt.odb

$(STAMPS)/groute: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.def flow/setup.tcl flow/scenes.tcl flow/groute.tcl $(SDC_MODES) $(LEVEL_LIBS))

$(BUILD)/5_1_grt.odb: $(STAMPS)/groute
	$(call layout,flow/groute.tcl,$(LOGS)/5_1_grt.log)

# detailed route, then the scripted repair of the last misses on extracted wires
route: $(BUILD)/5_3_eco.odb

$(STAMPS)/route: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.def flow/setup.tcl flow/route.tcl)

$(BUILD)/5_2_route.odb: $(STAMPS)/route
	$(call layout,flow/route.tcl,$(LOGS)/5_2_route.log)

$(STAMPS)/eco: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.def flow/setup.tcl flow/scenes.tcl flow/sram_clocks.tcl flow/eco.tcl $(SDC_MODES) $(LEVEL_LIBS))

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	$(call layout,flow/eco.tcl,$(LOGS)/5_3_eco.log)

# fillers, final DEF and netlist, and the GDS
final: $(BUILD)/6_final.gds

$(STAMPS)/final: $(BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(BUILD)/5_3_eco.def flow/setup.tcl flow/scenes.tcl flow/finish.tcl $(SDC_MODES) $(LEVEL_LIBS))

$(BUILD)/6_final.def: $(STAMPS)/final
	$(call layout,flow/finish.tcl,$(LOGS)/6_final.log)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def scripts/merge_gds.py $(LEVEL_VIEWS)
	python3 scripts/merge_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(if $(LEVEL_VIEWS),--lef $(LEVEL_VIEWS) --gds $(BLOCK_VIEWS)/$(BLOCK).gds) \
	  --out $@ > $(LOGS)/6_final_gds.log || { tail -20 $(LOGS)/6_final_gds.log; exit 1; }

# picture of the placement, drawn by OpenROAD from the DEF
picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) -log $(LOGS)/3_place_image.log flow/image.tcl > /dev/null

# picture of the routed layout
picture-route: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.def flow/image.tcl
	IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) \
	  -log $(LOGS)/6_final_image.log flow/image.tcl > /dev/null

# testbench under sign-off's rules
bench:
	signoff run signoff/sch.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/sch.bench

# the same bench under the block's own configuration, which names u_store
bench-block:
	signoff run signoff/$(BLOCK).toml -j $(THREADS) --only design,bench --out $(SIGNOFF_OUT)/$(BLOCK).bench

# mutants drawn from the RTL against the bench
# Each of the check's Yosys proofs can reach 20 GB at SCH's size, so two run at once at most.
MUTANT_JOBS ?= 2
mutants:
	signoff run signoff/sch.toml -j $(MUTANT_JOBS) --only mutants --out $(SIGNOFF_OUT)/sch.mutants

# constraints and taps on the placed layout; early-placed takes the placed
# DEF as it stands, so that it can run beside the later stages of a flow
# without a second make on the same stamps
EARLY = signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(BUILD)/3_place.def --out $(SIGNOFF_OUT)/$(LEVEL).early
early: $(BUILD)/3_place.def
	$(EARLY)

early-placed:
	@test -f $(BUILD)/3_place.def || { echo "early-placed: no $(BUILD)/3_place.def"; exit 1; }
	$(EARLY)

# synthesised netlist against the RTL
equiv: $(BUILD)/equiv/passed

$(STAMPS)/equiv: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(RTL) tools/equiv.sh)

$(BUILD)/equiv/passed: $(STAMPS)/equiv
	$(call equivalence,$(NETLIST),$(BUILD)/synth/stages,$(BUILD)/equiv,$(RTL))
	touch $@

# placed netlist, scan chains stitched, against the RTL
equiv-place: $(BUILD)/equiv_place/passed

$(BUILD)/3_place.v: $(BUILD)/3_place.odb scripts/write_netlist.tcl
	DB=$(BUILD)/3_place.odb NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(LOGS)/3_place_netlist.log)

$(BUILD)/equiv_place/passed: $(BUILD)/3_place.v
	EQUIV_SCAN=1 $(call equivalence,$(BUILD)/3_place.v,$(BUILD)/synth/stages,$(BUILD)/equiv_place,$(RTL))
	touch $@

# routed netlist, after fillers, against the RTL
# The routed netlist is proved equal to the placed one, which equiv-place proves
# equal to the RTL. The copy in tests/cases/equiv has one gate changed and
# must fail first; the checker finds its difference but, with the copied clock
# gates unpaired, gives no trace, so it ends with no answer (exit 2) and is
# given 300 s.
equiv-route: $(BUILD)/equiv_route/passed

$(BUILD)/equiv_route/passed: $(BUILD)/6_final.def $(BUILD)/equiv_place/passed tests/cases/equiv/swap_gate.sed
	mkdir -p $(BUILD)/equiv_route_bad
	sed -f tests/cases/equiv/swap_gate.sed $(BUILD)/6_final.v > $(BUILD)/equiv_route_bad/candidate.v
	@if cmp -s $(BUILD)/6_final.v $(BUILD)/equiv_route_bad/candidate.v; then echo "equiv-route: the bad case changed nothing"; exit 1; fi
	@if EQUIV_BUDGET=300 $(call equivalence_layout,$(BUILD)/3_place.v,$(BUILD)/equiv_route_bad/candidate.v,$(BUILD)/equiv_place,$(BUILD)/equiv_route_bad/work) > $(BUILD)/equiv_route_bad/run.log 2>&1; then \
	  echo "equiv-route: the netlist with a changed gate passed"; exit 1; fi
	@grep -o 'Verdict: [A-Z]*' $(BUILD)/equiv_route_bad/run.log | sed 's/^/equiv-route bad case: /'
	$(call equivalence_layout,$(BUILD)/3_place.v,$(BUILD)/6_final.v,$(BUILD)/equiv_place,$(BUILD)/equiv_route)
	touch $@

# own static drop estimate of the routed layout, to compare power grids;
# IR_PDN=script builds another grid on the same placement first
IR_ESTIMATE := $(BUILD)/ir_estimate
ir-estimate: $(BUILD)/6_final.def
	IR_ODB=$(BUILD)/6_final.odb IR_OUT=$(IR_ESTIMATE) $(if $(IR_PDN),IR_PDN=$(IR_PDN)) \
	  $(call layout,scripts/ir_estimate.tcl,$(LOGS)/ir_estimate.log)
	python3 scripts/ir_worst.py $(IR_ESTIMATE)

# router violations and negative slack of the routed layout, each within the
# figure that its row in signoff/pending gives
route-check: $(BUILD)/6_final.def
	python3 scripts/check_route.py --self-test tests/cases/route
	python3 scripts/check_route.py --level $(LEVEL) --drc $(BUILD)/reports/5_3_eco_drc.rpt --slack $(BUILD)/reports/6_final_slack.rpt \
	  --pending signoff/pending

# line and branch coverage of the bench
coverage:
	signoff run signoff/sch.toml -j $(THREADS) --only coverage --out $(SIGNOFF_OUT)/sch.coverage

CHECKS := build/checks
.PHONY: xprop scan-shift

# four-state reset run of the RTL: the mutant in tests/cases/xprop must show an unknown output, then the RTL none
XPROP_FILES := $(RTL) $(filter tb/macros/%,$(BENCH)) tb/sch_ref_pkg.sv tb/sch_xprop_tb.sv
XPROP_MUTANT := $(foreach file,$(XPROP_FILES),$(or $(wildcard tests/cases/xprop/$(notdir $(file))),$(file)))
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_*.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_AO_RVT_*.v)
xprop:
	@mkdir -p $(CHECKS)/xprop
	@printf '%s\n' $(XPROP_MUTANT) > $(CHECKS)/xprop/mutant.f
	@printf '%s\n' $(XPROP_FILES) > $(CHECKS)/xprop/rtl.f
	@if $(call simulate_cells,$(CHECKS)/xprop/mutant.f,$(CELL_MODELS),sch_xprop_tb) > $(CHECKS)/xprop/mutant.log 2>&1; then \
	  echo "xprop: the mutant passed"; exit 1; fi
	@grep -o 'XPROP [^ ]* is [xz].*' $(CHECKS)/xprop/mutant.log | sed 's/^/mutant: /' | grep . || \
	  { echo "xprop: the mutant failed without an unknown output"; tail -20 $(CHECKS)/xprop/mutant.log; exit 1; }
	@$(call simulate_cells,$(CHECKS)/xprop/rtl.f,$(CELL_MODELS),sch_xprop_tb) > $(CHECKS)/xprop/rtl.log 2>&1 || \
	  { grep -o 'XPROP.*' $(CHECKS)/xprop/rtl.log; tail -20 $(CHECKS)/xprop/rtl.log; exit 1; }
	@grep -o 'XPROP PASS.*' $(CHECKS)/xprop/rtl.log

# scan shift through all 16 chains, each through the block's segment and then
# the top's: netlists edited by the recipes in tests/cases/scan must fail, then
# SCAN_NETLIST with SCAN_BLOCK_NETLIST must pass
SCAN_NETLIST ?= $(if $(wildcard $(BUILD)/6_final.v),$(BUILD)/6_final.v,$(BUILD)/3_place.v)
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_BLOCK_NETLIST ?= $(if $(wildcard build/$(BLOCK)/6_final.v),build/$(BLOCK)/6_final.v,build/$(BLOCK)/3_place.v)
SCAN_BLOCK_CHAINS ?= build/$(BLOCK)/scan_chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --simulate '$(call simulate_cells,{sources},{cells},sch_scan_tb,{plusargs})'
scan-shift: $(SCAN_NETLIST) $(SCAN_BLOCK_NETLIST)
	@mkdir -p $(CHECKS)/scan
	@for recipe in tests/cases/scan/*.links; do \
	  name=$$(basename $$recipe .links); \
	  python3 tests/cases/scan/swap_links.py $(SCAN_NETLIST) $(SCAN_CHAINS) --block-netlist $(SCAN_BLOCK_NETLIST) \
	    --block-chains $(SCAN_BLOCK_CHAINS) $$recipe $(CHECKS)/scan/$$name || exit 1; \
	  $(SCAN_SHIFT) $(CHECKS)/scan/$$name/top.v $(SCAN_CHAINS) --block-netlist $(CHECKS)/scan/$$name/block.v \
	    --block-chains $(SCAN_BLOCK_CHAINS) --work $(CHECKS)/scan/$$name > $(CHECKS)/scan/$$name.txt; \
	  status=$$?; grep -v 'bits through' $(CHECKS)/scan/$$name.txt; rm -f $(CHECKS)/scan/$$name/top.v $(CHECKS)/scan/$$name/block.v; \
	  if [ $$status -ne 1 ]; then echo "scan-shift: $$name must fail on a broken chain, ended with status $$status"; exit 1; fi; \
	done
	$(SCAN_SHIFT) $(SCAN_NETLIST) $(SCAN_CHAINS) --block-netlist $(SCAN_BLOCK_NETLIST) --block-chains $(SCAN_BLOCK_CHAINS) \
	  --work $(CHECKS)/scan/netlist

# every bench run on the last netlists in the project's simulator, in four
# states: the sign-off command's netlist simulation fails on its simulator
# (README, Status), and this stands in. The top's netlist edited by the recipe
# in tests/cases/netlist must fail the interface run first.
NETLIST_BENCH = python3 scripts/netlist_bench.py --simulate '$(call simulate_cells,{sources},{cells},sch_tb,{plusargs} +period_ns=0.952)'
netlist-bench: $(SCAN_NETLIST) $(SCAN_BLOCK_NETLIST)
	@mkdir -p $(CHECKS)/netlist_bench
	@sed -f tests/cases/netlist/bypass_swap.sed $(SCAN_NETLIST) > $(CHECKS)/netlist_bench/bad.v
	@if cmp -s $(SCAN_NETLIST) $(CHECKS)/netlist_bench/bad.v; then echo "netlist-bench: the bad case changed nothing"; exit 1; fi
	@$(NETLIST_BENCH) $(CHECKS)/netlist_bench/bad.v --block-netlist $(SCAN_BLOCK_NETLIST) --only +test=interface \
	  --work $(CHECKS)/netlist_bench/bad; \
	  status=$$?; rm -f $(CHECKS)/netlist_bench/bad.v; \
	  if [ $$status -ne 1 ]; then echo "netlist-bench: the bad case must fail the interface run, ended with status $$status"; exit 1; fi
	$(NETLIST_BENCH) $(SCAN_NETLIST) --block-netlist $(SCAN_BLOCK_NETLIST) --work $(CHECKS)/netlist_bench/netlist

# Checks across the two levels, on what the flows of both have written. They
# name the built files in their recipes, not as prerequisites, so that they
# judge the layouts as they stand and never start a flow; a missing file
# fails them. Flat timing and the drop sum read their own rows of
# signoff/pending and pass a miss only within the figure listed for it.
check-levels:
	python3 scripts/check_levels.py --self-test tests/cases/levels
	python3 scripts/check_levels.py --block-def build/$(BLOCK)/6_final.def --top-def build/sch/6_final.def

scan-chains:
	python3 scripts/scan_chains_whole.py --self-test tests/cases/scan_chains_whole
	python3 scripts/scan_chains_whole.py --block-chains build/$(BLOCK)/scan_chains.txt --top-chains build/sch/scan_chains.txt \
	  --top-netlist build/sch/6_final.v --block-netlist build/$(BLOCK)/6_final.v

# Eighteen sessions of up to 12 min and 4.3 GB each (the flat ones), most of
# it single-threaded: six at once.
FLAT_TIMING := python3 scripts/flat_timing.py --timer "sta -no_splash -exit -threads 2"
flat-timing:
	$(FLAT_TIMING) --self-test tests/cases/flat_timing
	$(FLAT_TIMING) --block build/$(BLOCK) --top build/sch --work $(CHECKS)/flat_timing --jobs 6 --pending signoff/pending

# The drop of both levels added needs both levels' sign-off runs.
ir-levels:
	python3 scripts/ir_levels.py --self-test tests/cases/ir_levels
	python3 scripts/ir_levels.py --block-run $(SIGNOFF_OUT)/$(BLOCK) --top-run $(SIGNOFF_OUT)/sch --pending signoff/pending

model:
	$(MAKE) -C model model

# CI runs two lanes side by side, every step even after a failure, so one
# run shows all that is broken. The function lane runs the bench, coverage,
# the reset run and the mutants. The layout lane builds the block, then the
# top on the block's views, then the checks across both levels, the two
# simulations beside flat timing; each level's early check starts once it is
# placed and runs beside the later stages. The
# mutants run one at a time there, since their proofs can take 20 GB each
# beside a flow. The protocol models run outside CI (make model).
CI_FUNCTION := bench bench-block coverage xprop mutants
CI_LEVEL := synth floorplan place picture early-placed& equiv-place cts groute route final equiv-route route-check
CI_ACROSS := check-levels scan-chains scan-shift& netlist-bench& flat-timing
CI_LAYOUT := $(addprefix $(BLOCK):,$(CI_LEVEL) level-views) $(addprefix sch:,$(CI_LEVEL)) $(CI_ACROSS)
ci:
	python3 scripts/ci.py --log-dir build/ci --make-args "MUTANT_JOBS=1" --lane "$(CI_FUNCTION)" --lane "$(CI_LAYOUT)"

# The whole sign-off from this checkout: the block is built and signed off
# first, then the top on the block's views, each run recording its figures;
# then the own checks across both levels. One level's run at a time, since
# each takes most of this machine's memory.
SIGNOFF_JOBS ?= 4
signoff:
	status=0; \
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) level-views || exit 1; \
	signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$(BLOCK) || status=1; \
	$(MAKE) --no-print-directory LEVEL=sch level-views || exit 1; \
	signoff run signoff/sch.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/sch || status=1; \
	for step in $(BLOCK):equiv-route $(BLOCK):route-check sch:equiv-route sch:route-check $(subst &,,$(CI_ACROSS)) ir-levels xprop; do \
	  level=sch; target=$$step; case $$step in *:*) level=$${step%%:*}; target=$${step#*:};; esac; \
	  $(MAKE) --no-print-directory LEVEL=$$level $$target || status=1; \
	done; \
	exit $$status

# The same checks of one level, group by group, one at a time, each in its own folder
SIGNOFF_GROUPS := project function logic layout decks timing
signoff-groups: $(BUILD)/6_final.gds
	status=0; for group in $(SIGNOFF_GROUPS); do \
	  signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_THREADS) --only $$group --out $(SIGNOFF_OUT)/$(LEVEL).$$group || status=1; \
	done; exit $$status

# hand-off views: abstract, Liberty at each corner in a session of its own,
# netlist, parasitics, constraints and GDS
# Each Liberty set is MODE:NAME, written under that mode's constraints as
# NAME_CORNER.lib. The block has one set, from the capture constraints, since
# with scan_en free it holds the functional arcs and those of scan_en and
# scan_in; the top's func mode holds scan_en at 0 by case analysis, so the
# same model serves the top in every mode. The top hands off a functional set
# and a test set (test_mode high, scan_en free) for capture and shift.
VIEWS := $(BUILD)/views
VIEW_SETS := $(if $(filter $(BLOCK),$(LEVEL)),capture:$(BLOCK),func:sch capture:sch_test)
level-views: $(VIEWS)/$(LEVEL).lef

$(STAMPS)/views: $(BUILD)/6_final.gds FORCE
	$(call stamp,$(BUILD)/6_final.def flow/views.tcl $(wildcard flow/$(LEVEL)/bands.tcl) $(SDC_MODES),$(VIEW_SETS))

$(VIEWS)/$(LEVEL).lef: $(STAMPS)/views
	rm -rf $(VIEWS)
	for set in $(VIEW_SETS); do \
	  mode=$${set%%:*}; name=$${set#*:}; \
	  for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_SDC=flow/constraints/$(LEVEL)_$$mode.sdc VIEW_NAME=$$name \
	      $(call layout,flow/views.tcl,$(LOGS)/views_$${name}_$$corner.log); \
	  done; \
	done
	cp $(BUILD)/6_final.v $(VIEWS)/$(LEVEL).v
	cp $(BUILD)/6_final.spef $(VIEWS)/$(LEVEL).spef
	cp $(BUILD)/6_final.gds $(VIEWS)/$(LEVEL).gds
	mkdir -p $(VIEWS)/constraints
	cp $(SDC_MODES) $(VIEWS)/constraints
	cp $(BUILD)/pin_order.txt $(VIEWS)/$(LEVEL)_pin_order.txt

# the block's views, which the top's floorplan and timing read
block-views:
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) level-views

# both levels, the block first
views:
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) level-views
	$(MAKE) --no-print-directory LEVEL=sch level-views

clean:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
