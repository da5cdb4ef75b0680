# -----------------------------------------------------------------------------
# Makefile : build of the analyzer, from RTL to hand-off views
# -----------------------------------------------------------------------------

BUILD        ?= build
THREADS      ?= 4
NUM_SEGMENTS ?=

# Synthesis and layout repeat exactly only at one thread count, so theirs is
# fixed whatever THREADS the other steps take
LAYOUT_THREADS := 8

SLICE_DIR := $(BUILD)/hga_slice
TOP_DIR   := $(BUILD)/hga_top
KIT_DIR   := $(BUILD)/kit

.DEFAULT_GOAL := synth

# =============================================================================
# Kit
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS  := RVT LVT SLVT

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)

SRAM_LIB     := $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_RUN_LIB := $(KIT_DIR)/fakeregfile_128x64.lib

# The weak xp cells are barred as in the kit's own platform. Scan flops come
# only from the scan swap. DFFHQx4 and the negative-edge, set-reset and latch
# cells have no scan twin of the same output polarity, so the swap could not
# replace them.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# =============================================================================
# Sources
# =============================================================================

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SLICE_SDC := $(wildcard constraints/hga_slice.*.sdc constraints/hga_slice_*.sdc)
TOP_SDC   := $(wildcard constraints/hga_top.*.sdc constraints/hga_top_*.sdc)

SLICE_PARAMETERS := $(if $(NUM_SEGMENTS),NUM_SEGMENTS=$(NUM_SEGMENTS))

include tools/tools.mk

# =============================================================================
# Input stamps
# =============================================================================

# A stamp holds the hashes of a stage's inputs and its settings, and is
# rewritten only when they change, so that stages follow content, not dates.
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.$$$$.new; \
	    if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# Kit files at run time
# =============================================================================

$(KIT_DIR)/sram_lib.inputs: scripts/strip_liberty_power.py $(SRAM_LIB) FORCE
	$(call stamp_inputs,)

$(SRAM_RUN_LIB): $(KIT_DIR)/sram_lib.inputs
	python3 scripts/strip_liberty_power.py $(SRAM_LIB) $@

.PHONY: kit
kit: $(SRAM_RUN_LIB)

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_COMMON := $(RTL_FILES) $(SYNTHESIS_SCRIPTS) /opt/signoff/sdc.tcl $(SS_LIBS) $(SRAM_LIB)

# Enabled registers of the slice are clock gated in groups of 8 to 32 bits.
# A gate's clock pin loads the tree as much as four or five flops, so fewer
# bits would not pay, and more would need a tree behind each gate.
SLICE_CLOCK_GATING ?= ICGx1_ASAP7_75t_R 8:32

$(SLICE_DIR)/synth.inputs: $(SYNTH_COMMON) $(SLICE_SDC) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(SLICE_PARAMETERS) $(SYNTH_DONT_USE) $(SLICE_CLOCK_GATING) $(SLICE_FUNC_SDC))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.inputs
	$(call synthesize,hga_slice,$(SLICE_DIR),$(SLICE_FUNC_SDC),$(SLICE_PARAMETERS),,,$(SLICE_CLOCK_GATING))

# The top takes the slice as a hardened block, timed by its view once the
# slice has one
SLICE_VIEW ?=

$(TOP_DIR)/synth.inputs: $(SYNTH_COMMON) $(TOP_SDC) $(SLICE_VIEW) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(SLICE_VIEW) $(SYNTH_DONT_USE) $(TOP_FUNC_SDC))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	$(call synthesize,hga_top,$(TOP_DIR),$(TOP_FUNC_SDC),,hga_slice,$(SLICE_VIEW))

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

# =============================================================================
# Equivalence
# =============================================================================

# The last netlist of the flow through global placement, once there is one.
# Its scan chains are stitched, so the check holds scan_en at 0 and leaves
# scan_out out of both designs.
EQ_NETLIST ?= $(SLICE_DIR)/synth.v
EQ_DIR     := $(SLICE_DIR)/equivalence

$(EQ_DIR)/equivalence.inputs: $(EQ_NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(SS_LIBS) $(SRAM_LIB) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(SLICE_PARAMETERS))

$(EQ_DIR)/pass: $(EQ_DIR)/equivalence.inputs $(SLICE_DIR)/synth.v
	$(call equivalence,hga_slice,$(EQ_DIR),$(EQ_NETLIST),$(SLICE_PARAMETERS),scan_out,scan_en=0,$(SLICE_DIR)/hints,clk,)

TOP_EQ_DIR := $(TOP_DIR)/equivalence

$(TOP_EQ_DIR)/equivalence.inputs: $(TOP_DIR)/synth.v $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(SS_LIBS) $(SRAM_LIB) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION))

$(TOP_EQ_DIR)/pass: $(TOP_EQ_DIR)/equivalence.inputs
	$(call equivalence,hga_top,$(TOP_EQ_DIR),$(TOP_DIR)/synth.v,,scan_out,scan_en=0,$(TOP_DIR)/stages,clk reg_clk,hga_slice)

.PHONY: equiv-slice equiv-top
equiv-slice: $(EQ_DIR)/pass
equiv-top: $(TOP_EQ_DIR)/pass

# =============================================================================
# Early sign-off
# =============================================================================

# The slice is judged on its placed DEF, the top on its synthesized netlist
SLICE_EARLY_DB ?= $(SLICE_DIR)/placed.def

.PHONY: early-slice early-top
early-slice: $(SLICE_EARLY_DB) $(SRAM_RUN_LIB)
	signoff run signoff/hga_slice.toml --early $(SLICE_EARLY_DB) --out $(SLICE_DIR)/early -j $(THREADS)

early-top: $(TOP_DIR)/synth.v $(SRAM_RUN_LIB) $(addprefix $(SLICE_DIR)/views/,hga_slice.lef hga_slice_ss.lib hga_slice_tt.lib hga_slice_ff.lib)
	signoff run signoff/hga_top.toml --early $(TOP_DIR)/synth.v --out $(TOP_DIR)/early -j $(THREADS)

# =============================================================================
# Model and bench
# =============================================================================

.PHONY: model units bench mutants ci
model:
	python3 model/run.py

units:
	bash tests/unit/run_units.sh

# The testbench and its coverage run under the sign-off command, at both
# levels, exactly as sign-off builds them
BENCH_CHECKS ?= lock,design,bench,coverage

.PHONY: bench-top bench-slice
bench: bench-top bench-slice

bench-top: $(SRAM_RUN_LIB)
	signoff run signoff/hga_top.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_top -j $(THREADS)

bench-slice: $(SRAM_RUN_LIB)
	signoff run signoff/hga_slice.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench_slice -j $(THREADS)

mutants: $(SRAM_RUN_LIB)
	signoff run signoff/hga_top.toml --only mutants --out $(BUILD)/signoff/mutants_top -j $(THREADS)

# Continuous integration: every step runs, and the summary counts them
ci:
	bash scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command at each level
# and the project's own checks; outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# =============================================================================
# Layout
# =============================================================================

include flow/flow.mk
include flow/own_checks.mk
include flow/tables.mk
include flow/power.mk
include flow/proofs.mk
include flow/revision_a1.mk
include flow/backend_a1.mk
include flow/paths.mk

# Views of every revision for chip integration: GDS, LEF, Liberty of the
# slice at each corner, netlists, SPEF for each corner and SDC for each mode.
# Revision A1 changes the slice alone, so its top has GDS and netlist only.
.PHONY: handoff
handoff: handoff-slice handoff-top handoff-top-eco handoff-slice-a1 handoff-top-a1
