# -----------------------------------------------------------------------------
# tools.mk : commands and options of the team's EDA tools
# -----------------------------------------------------------------------------

# =============================================================================
# Programs
# =============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Versions go into the input stamps, so a new tool redoes its stages
SYNTHESIS_VERSION   := $(shell $(GATESYN) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
LAYOUT_VERSION      := $(shell $(LAYPNR) -version 2>/dev/null)
SIMULATION_VERSION  := $(shell $(POPPY) --version 2>/dev/null)

# Scripts behind each recipe, for the input stamps
SYNTHESIS_SCRIPTS   := tools/synth.tcl tools/tools.mk
HIERARCHY_SCRIPTS   := tools/synth_hierarchy.tcl tools/tools.mk
EQUIVALENCE_SCRIPTS := tools/eqcheck/make_job.py tools/tools.mk

# =============================================================================
# Synthesis
# =============================================================================

# $(call synthesize,TOP,FOLDER,SDC,PARAMETERS,BLACK_BOXES,EXTRA_LIBS,GATING)
# GATING is a clock gate cell and the least and most bits behind one gate
# (ICG 8:32), or empty for no clock gating
define synthesize
	@mkdir -p $(2)
	@rm -f $(2)/synth.v
	nice $(GATESYN) tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
	    $(addprefix -lib ,$(SS_LIBS) $(6) $(SRAM_LIB)) \
	    $(foreach cell,$(SYNTH_DONT_USE),-dont_use '$(cell)') \
	    $(addprefix -param ,$(4)) $(addprefix -blackbox ,$(5)) \
	    $(if $(7),-clock_gate $(word 1,$(7)) -gate_bits $(word 2,$(7))) \
	    -threads $(LAYOUT_THREADS) -- $(RTL_FILES) > $(2)/synth.log 2>&1 \
	    || { tail -n 20 $(2)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]' $(2)/synth.log
endef

# $(call synthesize_hierarchy,TOP,FOLDER,SDC,PARAMETERS,BLACK_BOXES,EXTRA_LIBS)
# The same synthesis with every module instance kept, for the cell counts by
# unit. Its netlist is for counting only and goes no further.
define synthesize_hierarchy
	@mkdir -p $(2)
	@rm -f $(2)/cells_by_unit.rpt
	nice $(GATESYN) tools/synth_hierarchy.tcl -top $(1) -out $(2) -sdc $(3) \
	    $(addprefix -lib ,$(SS_LIBS) $(6) $(SRAM_LIB)) \
	    $(foreach cell,$(SYNTH_DONT_USE),-dont_use '$(cell)') \
	    $(addprefix -param ,$(4)) $(addprefix -blackbox ,$(5)) \
	    -threads $(LAYOUT_THREADS) -- $(RTL_FILES) > $(2)/synth.log 2>&1 \
	    || { tail -n 20 $(2)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]' $(2)/synth.log
endef

# =============================================================================
# Equivalence
# =============================================================================

EQCHECK_WALL_S ?= 3600

# $(call equivalence,TOP,FOLDER,NETLIST,PARAMETERS,REMOVED_OUTPUTS,HELD_INPUTS,HINTS,CLOCKS,BLACK_BOXES)
# eqcheck refuses a path through a symbolic link and inputs in its own working
# folder, so it runs in the real folder with every input one folder below.
define equivalence
	@rm -rf $(2)/in $(2)/out $(2)/pass
	@mkdir -p $(2)/in $(2)/out
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB)) \
	    $(addprefix -G ,$(4)) $(addprefix --blackbox ,$(9)) $(addprefix --remove-port ,$(5)) \
	    --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
	    || { tail -n 20 $(2)/ref.log; exit 1; }
	$(if $(7),cp -r $(7) $(2)/in/hints)
	python3 tools/eqcheck/make_job.py --top $(1) --netlist $(3) --folder $(2) \
	    $(addprefix --liberty ,$(SS_LIBS) $(SRAM_LIB)) \
	    $(addprefix --remove-output ,$(5)) $(addprefix --hold ,$(6)) \
	    $(if $(7),--hints in/hints) $(addprefix --clock ,$(8)) \
	    --wall $(EQCHECK_WALL_S) --threads $(THREADS)
	cd "$$(realpath $(2))" && { nice $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 30 eqcheck.log; \
	    echo "eqcheck exit $$status: 1 not equivalent, 2 no answer, 3 to 5 refused or failed"; exit 1; fi; }
	@grep -h 'Verdict' $(2)/eqcheck.log
	@touch $(2)/pass
endef

# =============================================================================
# Layout and simulation
# =============================================================================

LAYOUT_RUN    = nice $(LAYPNR) -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
SIMULATOR_RUN = $(POPPY) sim

# Older names, kept while scripts move to the ones above
LAYPNR_RUN = $(LAYOUT_RUN)
POPPY_SIM  = $(SIMULATOR_RUN)

# =============================================================================
# Project checks
# =============================================================================

# $(call netlist_simulation,FILE_LIST,TOP,LOG)
# Gate-level runs of flow/own_checks.mk: four states from X, kit cell models
# at zero delay without their specify blocks. The simulator exits 1 on $error.
define netlist_simulation
	nice $(SIMULATOR_RUN) -nospecify --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1 \
	    || { tail -n 30 $(3); exit 1; }
endef

# $(call rtl_simulation,FILE_LIST,TOP,LOG,PLUSARGS)
# Testbench runs on RTL, in four states. The bench prints its verdict instead
# of ending on $error, so the caller reads the log as well as the exit status.
define rtl_simulation
	nice $(SIMULATOR_RUN) --threads $(THREADS) -f $(1) --top $(2) $(4) > $(3) 2>&1 \
	    || { tail -n 30 $(3); exit 1; }
endef
