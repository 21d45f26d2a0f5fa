# Tool commands of the SCH build, included by the top Makefile

THREADS := 8
SYNTH_VT ?= LVT RVT

# synthesis: $(call synthesize,OUT_DIR,RTL_FILES,TOP,SDC,BLACK_BOX,BLACK_BOX_SLOW_VIEW)
synthesize = SYNTH_DIR=$(1) SYNTH_VT="$(SYNTH_VT)" SYNTH_TOP=$(3) SYNTH_SDC=$(4) SYNTH_BLOCK=$(5) SYNTH_BLOCK_LIB=$(6) \
	gatesyn tools/synth.tcl $(2) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }

# place and route stage: $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null || { tail -40 $(2); exit 1; }

# equivalence: $(call equivalence,NETLIST,STAGES_DIR,WORK_DIR,RTL_FILES)
equivalence = CELL_VT="LVT RVT SLVT" EQUIV_TOP=$(LEVEL) EQUIV_CLOCKS="$(LEVEL_CLOCKS)" EQUIV_BLACKBOX=$(SYNTH_BLOCK) THREADS=$(THREADS) \
	tools/equiv.sh $(1) $(2) $(3) $(4)

# equivalence of two netlists of the layout: $(call equivalence_layout,GOLDEN,CANDIDATE,LIBRARY_WORK_DIR,WORK_DIR)
equivalence_layout = EQUIV_TOP=$(LEVEL) EQUIV_CLOCKS="$(LEVEL_CLOCKS)" THREADS=$(THREADS) tools/equiv_layout.sh $(1) $(2) $(3) $(4)

# simulation of the bench: $(call simulate,FILE_LIST,PLUSARGS)
simulate = poppy sim -f $(1) --top sch_tb --seed 1 $(2)

# four-state simulation with the kit's cell models, timing checks off:
# $(call simulate_cells,FILE_LIST,CELL_FILES,TOP,PLUSARGS)
simulate_cells = poppy sim -f $(1) $(addprefix -v ,$(2)) -nospecify --threads 4 --top $(3) --seed 1 $(4)

# versions, for the run records
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
