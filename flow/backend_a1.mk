# -----------------------------------------------------------------------------
# backend_a1.mk : revision A1, the metal-only fix of the slice
# -----------------------------------------------------------------------------

# Revision A1 starts from the routed and filled slice of the base and
# rewires spare cells alone. Its top is the base top's layout with A1's
# slice views and GDS.
A1_RTL_FILES := $(addprefix $(A1_SRC)/,$(RTL_FILES))
A1_VIEWS     := $(A1_DIR)/views
A1_TOP_DIR   := $(BUILD)/hga_top_a1

$(A1_RTL_FILES): $(A1_SRC)/patched

# =============================================================================
# Model and testbench
# =============================================================================

# The A1 testbench's twelve runs under the sign-off command, on the patched
# copy of the RTL
.PHONY: bench-a1 model-a1
bench-a1: $(SRAM_RUN_LIB) $(A1_SRC)/patched
	signoff run signoff/hga_top_a1.toml --only lock,design,bench --out $(BUILD)/signoff/bench_a1 -j $(THREADS)

model-a1: $(A1_SRC)/patched
	python3 $(A1_SRC)/model/run.py

# =============================================================================
# Synthesis of the A1 RTL
# =============================================================================

# The netlist that sign-off proves the routed A1 slice against
$(A1_DIR)/synth.inputs: $(A1_RTL_FILES) $(SYNTHESIS_SCRIPTS) /opt/signoff/sdc.tcl $(SS_LIBS) $(SRAM_LIB) \
        $(SLICE_SDC) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(SLICE_PARAMETERS) $(SYNTH_DONT_USE) $(SLICE_CLOCK_GATING))

$(A1_DIR)/synth.v: RTL_FILES = $(A1_RTL_FILES)
$(A1_DIR)/synth.v: $(A1_DIR)/synth.inputs
	$(call synthesize,hga_slice,$(A1_DIR),$(SLICE_FUNC_SDC),$(SLICE_PARAMETERS),,,$(SLICE_CLOCK_GATING))

# =============================================================================
# ECO on the routed slice
# =============================================================================

A1_ENV := NUM_CORES=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/hga_slice \
          RESULTS_DIR=$(A1_DIR) REPORTS_DIR=$(A1_DIR)/reports \
          ECO_BASE_DB=$(SLICE_DIR)/final.odb \
          SDC_FILE=$(SLICE_FUNC_SDC) SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC) \
          ADDITIONAL_LEFS=$(SRAM_LEF) ADDITIONAL_LIBS=$(SRAM_RUN_LIB) \
          CORNERS="ss ff"

A1_FINAL_FILES := $(addprefix $(A1_DIR)/,final.odb final.def final.v final.spef final.func.sdc final.shift.sdc)

$(A1_DIR)/final.inputs: $(SLICE_DIR)/final.odb flow/hga_slice/eco_a1.tcl $(BACKEND_COMMON) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(A1_FINAL_FILES) &: $(A1_DIR)/final.inputs
	$(call layout_stage,$(A1_DIR),$(A1_ENV),flow/hga_slice/eco_a1.tcl,eco_a1)

# =============================================================================
# GDS and views
# =============================================================================

$(A1_DIR)/gds.inputs: $(A1_DIR)/final.def flow/common/gds_merge.py $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS) FORCE
	$(call stamp_inputs,$(SLICE_GDS_EMPTY))

$(A1_DIR)/final.gds: $(A1_DIR)/gds.inputs
	nice python3 flow/common/gds_merge.py --def $(A1_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(SLICE_GDS_LEFS))) $(addprefix --gds ,$(abspath $(SLICE_GDS_CELLS))) \
	    --allow-empty '$(SLICE_GDS_EMPTY)' --output $@ > $(A1_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(A1_DIR)/gds.log; rm -f $@; exit 1; }

A1_VIEW_ENV := $(SLICE_ENV) RESULTS_DIR=$(A1_DIR) REPORTS_DIR=$(A1_DIR)/reports \
               SDC_FILE=$(SLICE_VIEW_SDC) SDC_MODE=func VIEWS_DIR=$(A1_VIEWS)

$(A1_VIEWS)/views.inputs: $(A1_DIR)/final.odb $(A1_DIR)/final.spef flow/common/views_corner.tcl \
        $(SLICE_FLOW) $(SLICE_SDC) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(A1_VIEWS)/hga_slice.lef $(A1_VIEWS)/hga_slice_ss.lib &: $(A1_VIEWS)/views.inputs
	$(call layout_stage,$(A1_VIEWS),$(A1_VIEW_ENV) CORNERS=ss WRITE_ABSTRACT=1,flow/common/views_corner.tcl,views_ss)

$(A1_VIEWS)/hga_slice_tt.lib $(A1_VIEWS)/hga_slice_ff.lib: $(A1_VIEWS)/hga_slice_%.lib: $(A1_VIEWS)/views.inputs
	$(call layout_stage,$(A1_VIEWS),$(A1_VIEW_ENV) CORNERS=$*,flow/common/views_corner.tcl,views_$*)

A1_VIEW_FILES := $(A1_VIEWS)/hga_slice.lef $(foreach corner,ss tt ff,$(A1_VIEWS)/hga_slice_$(corner).lib)

# =============================================================================
# Equivalence
# =============================================================================

# The routed A1 slice against the A1 RTL, with the A1 synthesis's hints.
# With the base synthesis's hints the proof had not ended after 17 minutes,
# and with these it took under four.
A1_EQ_DIR := $(A1_DIR)/equivalence

$(A1_EQ_DIR)/equivalence.inputs: $(A1_DIR)/final.v $(A1_RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(SS_LIBS) $(SRAM_LIB) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION) $(SLICE_PARAMETERS))

$(A1_EQ_DIR)/pass: RTL_FILES = $(A1_RTL_FILES)
$(A1_EQ_DIR)/pass: $(A1_EQ_DIR)/equivalence.inputs $(A1_DIR)/synth.v
	$(call equivalence,hga_slice,$(A1_EQ_DIR),$(A1_DIR)/final.v,$(SLICE_PARAMETERS),scan_out,scan_en=0,$(A1_DIR)/hints,clk,)

# Bad input: the same netlist against the frozen RTL. The proof must find
# them unequal (not merely give no answer).
A1_EQ_FROZEN_DIR := $(A1_DIR)/equivalence_frozen

.PHONY: equiv-a1-frozen-bad
equiv-a1-frozen-bad: $(A1_DIR)/final.v
	@$(OWN_MAKE) --no-print-directory $(A1_EQ_FROZEN_DIR)/pass > $(A1_DIR)/equivalence_frozen.log 2>&1; \
	    status=$$?; tail -n 5 $(A1_DIR)/equivalence_frozen.log; \
	    if [ $$status -ne 0 ] && ! grep -q 'eqcheck exit 1:' $(A1_DIR)/equivalence_frozen.log; then \
	        echo "the proof against the frozen RTL failed for another reason than a difference"; exit 0; fi; \
	    exit $$status

$(A1_EQ_FROZEN_DIR)/pass: $(A1_DIR)/final.v
	$(call equivalence,hga_slice,$(A1_EQ_FROZEN_DIR),$(A1_DIR)/final.v,$(SLICE_PARAMETERS),scan_out,scan_en=0,$(SLICE_DIR)/hints,clk,)

# Bad inputs of revision A1, each of which must fail: the routed A1 slice
# against the frozen RTL, and the A1 overlay run on the frozen RTL and on
# the base's routed slice
.PHONY: own-checks-a1-bad
own-checks-a1-bad:
	$(call run_checks,equiv-a1-frozen-bad a1-bench-base a1-bench-netlist-base,fail)

# =============================================================================
# Top of revision A1
# =============================================================================

# The base top's layout unchanged, with A1's slice in the GDS and its views
# in the timing. The base top's DEF is used as it is, so its GDS differs from
# the base's only in the slice's cells.
$(A1_TOP_DIR)/final.v: $(TOP_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(A1_TOP_DIR)/gds.inputs: $(TOP_DIR)/final.def $(A1_VIEWS)/hga_slice.lef $(A1_DIR)/final.gds \
        $(TOP_CELL_LEFS) $(TOP_CELL_GDS) flow/common/gds_merge.py FORCE
	$(call stamp_inputs,)

$(A1_TOP_DIR)/final.gds: $(A1_TOP_DIR)/gds.inputs
	@mkdir -p $(@D)
	nice python3 flow/common/gds_merge.py --def $(TOP_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(TOP_CELL_LEFS) $(A1_VIEWS)/hga_slice.lef)) \
	    $(addprefix --gds ,$(abspath $(TOP_CELL_GDS) $(A1_DIR)/final.gds)) \
	    --allow-empty 'fakeregfile_.*' --output $@ > $(A1_TOP_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(A1_TOP_DIR)/gds.log; rm -f $@; exit 1; }

# The slice's abstract must not change with a metal-only fix
.PHONY: check-a1-abstract
check-a1-abstract: $(A1_VIEWS)/hga_slice.lef $(SLICE_VIEWS)/hga_slice.lef
	cmp $(SLICE_VIEWS)/hga_slice.lef $(A1_VIEWS)/hga_slice.lef

# =============================================================================
# Hand-off
# =============================================================================

A1_HANDOFF := $(BUILD)/handoff/hga_slice_a1
A1_TOP_HANDOFF := $(BUILD)/handoff/hga_top_a1

# Each grade's constraints, written as the base slice's are
A1_HANDOFF_SDC := $(foreach name,$(HANDOFF_SDC_NAMES),$(A1_DIR)/sdc/$(name).sdc)

$(A1_HANDOFF_SDC): $(A1_DIR)/sdc/%.sdc: constraints/%.sdc $(A1_DIR)/final.odb $(SRAM_RUN_LIB) \
        scripts/handoff/write_sdc.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call layout_stage,$(A1_DIR)/sdc,$(SLICE_ENV) RESULTS_DIR=$(A1_DIR) REPORTS_DIR=$(A1_DIR)/reports \
	    CORNERS="ss tt ff" SDC_FILE=$< SDC_OUT=$@,scripts/handoff/write_sdc.tcl,$*)

$(A1_HANDOFF)/SHA256SUMS: $(A1_FINAL_FILES) $(A1_DIR)/final.gds $(A1_VIEW_FILES) $(A1_HANDOFF_SDC)
	@rm -rf $(A1_HANDOFF)
	@mkdir -p $(A1_HANDOFF)
	cp $(A1_DIR)/final.gds $(A1_HANDOFF)/hga_slice.gds
	cp $(A1_DIR)/final.v   $(A1_HANDOFF)/hga_slice.v
	for corner in $(HANDOFF_CORNERS); do cp $(A1_DIR)/final.spef $(A1_HANDOFF)/hga_slice_$$corner.spef; done
	cp $(A1_VIEW_FILES) $(A1_HANDOFF_SDC) $(A1_HANDOFF)/
	cd $(A1_HANDOFF) && sha256sum $(sort $(notdir $(A1_VIEW_FILES) $(A1_HANDOFF_SDC))) \
	    hga_slice.gds hga_slice.v hga_slice_*.spef > SHA256SUMS

$(A1_TOP_HANDOFF)/SHA256SUMS: $(A1_TOP_DIR)/final.gds $(A1_TOP_DIR)/final.v
	@rm -rf $(A1_TOP_HANDOFF)
	@mkdir -p $(A1_TOP_HANDOFF)
	cp $(A1_TOP_DIR)/final.gds $(A1_TOP_HANDOFF)/hga_top.gds
	cp $(A1_TOP_DIR)/final.v   $(A1_TOP_HANDOFF)/hga_top.v
	cd $(A1_TOP_HANDOFF) && sha256sum hga_top.gds hga_top.v > SHA256SUMS

# =============================================================================
# Picture
# =============================================================================

$(A1_DIR)/final.png: $(A1_DIR)/final.def flow/common/image.tcl
	$(call layout_image,$<,$(SRAM_LEF),$@)

# The spares that the fix used (black) among the others (grey), and the
# wires of every net that it changed, colored by layer
$(A1_DIR)/eco.png: $(A1_DIR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --report $(A1_DIR)/reports/eco_a1.rpt --output $@

# =============================================================================
# Targets
# =============================================================================

.PHONY: synth-slice-a1 eco-slice-a1 final-slice-a1 views-slice-a1 equiv-slice-a1 final-top-a1 \
        handoff-slice-a1 handoff-top-a1 image-slice-a1
synth-slice-a1:   $(A1_DIR)/synth.v
eco-slice-a1:     $(A1_DIR)/final.def
final-slice-a1:   $(A1_DIR)/final.def $(A1_DIR)/final.gds $(A1_DIR)/final.v
views-slice-a1:   $(A1_VIEW_FILES)
equiv-slice-a1:   $(A1_EQ_DIR)/pass
final-top-a1:     $(A1_TOP_DIR)/final.v $(A1_TOP_DIR)/final.gds
handoff-slice-a1: $(A1_HANDOFF)/SHA256SUMS
handoff-top-a1:   $(A1_TOP_HANDOFF)/SHA256SUMS
image-slice-a1:   $(A1_DIR)/final.png $(A1_DIR)/eco.png

# =============================================================================
# Hand-off constraints, each read alone
# =============================================================================

# Every hand-off SDC of the base slice and of A1's slice, of each grade and
# mode, is read alone in the timer on its own netlist. It must carry the
# mode's case analysis, the derates and its grade's period. The bad input is
# A1's functional SDC without its case analysis.
HANDOFF_PERIOD_hga_slice.func       := 941.2000
HANDOFF_PERIOD_hga_slice_fast.func  := 841.7000
HANDOFF_PERIOD_hga_slice.shift      := 10000.0000
HANDOFF_PERIOD_hga_slice_fast.shift := 10000.0000

HANDOFF_SDC_CHECKS := $(foreach level,hga_slice hga_slice_a1,$(foreach name,$(HANDOFF_SDC_NAMES), \
                          $(level)/$(name).sdc:$(HANDOFF_PERIOD_$(name))))
HANDOFF_SDC_ENV     = LIBS="$(SS_LIBS) $(SRAM_RUN_LIB)" TOP=hga_slice

.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc: $(SLICE_HANDOFF)/SHA256SUMS $(A1_HANDOFF)/SHA256SUMS $(SRAM_RUN_LIB)
	@mkdir -p $(BUILD)/handoff_sdc
	@status=0; for item in $(HANDOFF_SDC_CHECKS); do \
	    check=$${item%:*}; period=$${item##*:}; level=$${check%/*}; file=$${check#*/}; \
	    log=$(BUILD)/handoff_sdc/$$level.$${file%.sdc}.log; \
	    $(HANDOFF_SDC_ENV) NETLIST=$(BUILD)/handoff/$$level/hga_slice.v SDC=$(BUILD)/handoff/$$check \
	        $(LAYOUT_RUN) scripts/handoff/read_sdc_alone.tcl > $$log 2>&1; \
	    grep -h '^PASS\|^FAIL' $$log || { tail -n 5 $$log; status=1; continue; }; \
	    grep -q '^PASS' $$log || { status=1; continue; }; \
	    if ! grep -q "^create_clock -name core_clk -period $$period " $(BUILD)/handoff/$$check; then \
	        echo "FAIL $(BUILD)/handoff/$$check: core_clk is not created at $$period ps"; status=1; fi; \
	done; exit $$status

check-handoff-sdc-bad: $(A1_HANDOFF)/SHA256SUMS $(SRAM_RUN_LIB)
	@mkdir -p $(BUILD)/handoff_sdc
	grep -v '^set_case_analysis' $(A1_HANDOFF)/hga_slice.func.sdc > $(BUILD)/handoff_sdc/no_case.func.sdc
	if $(HANDOFF_SDC_ENV) NETLIST=$(A1_HANDOFF)/hga_slice.v SDC=$(BUILD)/handoff_sdc/no_case.func.sdc \
	        $(LAYOUT_RUN) scripts/handoff/read_sdc_alone.tcl > $(BUILD)/handoff_sdc/bad.log 2>&1; then \
	    echo "the SDC without case analysis passed"; exit 1; \
	fi
	grep -h '^FAIL' $(BUILD)/handoff_sdc/bad.log
