# -----------------------------------------------------------------------------
# backend_slice.mk : clock tree, routing and hand-off of the slice
# -----------------------------------------------------------------------------

# Every stage reads the one before, writes its own .odb, DEF and reports, and
# keeps its inputs' hashes in a stamp, as the stages through placement do.

SLICE_SHIFT_SDC ?= constraints/hga_slice.shift.sdc
SLICE_VIEWS     := $(SLICE_DIR)/views
SLICE_HANDOFF   := $(BUILD)/handoff/hga_slice
BACKEND_COMMON  := flow/common/backend_reports.tcl $(SLICE_FLOW) $(SLICE_SDC)

# =============================================================================
# Clock tree
# =============================================================================

# Setup is repaired at the slow corner and hold at both
$(SLICE_DIR)/clocked.inputs: $(SLICE_DIR)/placed.odb flow/hga_slice/clock.tcl $(BACKEND_COMMON) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/clocked.odb $(SLICE_DIR)/clocked.def &: $(SLICE_DIR)/clocked.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV) CORNERS="ss ff",flow/hga_slice/clock.tcl,clock)

# =============================================================================
# Routing
# =============================================================================

$(SLICE_DIR)/routed.inputs: $(SLICE_DIR)/clocked.odb flow/hga_slice/route.tcl $(BACKEND_COMMON) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/routed.odb $(SLICE_DIR)/routed.def &: $(SLICE_DIR)/routed.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV) CORNERS="ss ff",flow/hga_slice/route.tcl,route)

# =============================================================================
# Fill, final database and parasitics
# =============================================================================

$(SLICE_DIR)/final.inputs: $(SLICE_DIR)/routed.odb flow/hga_slice/finish.tcl $(SLICE_SHIFT_SDC) $(BACKEND_COMMON) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef \
        $(SLICE_DIR)/final.func.sdc $(SLICE_DIR)/final.shift.sdc &: $(SLICE_DIR)/final.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV) CORNERS="ss tt ff" SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC),flow/hga_slice/finish.tcl,finish)

# =============================================================================
# GDS
# =============================================================================

# The cells' own layouts go into the routed DEF. The SRAM model has no drawn
# layout, so its cell alone may stay empty.
SLICE_GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF)
SLICE_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS_EMPTY := fakeregfile_.*

$(SLICE_DIR)/gds.inputs: $(SLICE_DIR)/final.def flow/common/gds_merge.py $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS) FORCE
	$(call stamp_inputs,$(SLICE_GDS_EMPTY))

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.inputs
	nice python3 flow/common/gds_merge.py --def $(SLICE_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(SLICE_GDS_LEFS))) $(addprefix --gds ,$(abspath $(SLICE_GDS_CELLS))) \
	    --allow-empty '$(SLICE_GDS_EMPTY)' --output $@ > $(SLICE_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(SLICE_DIR)/gds.log; rm -f $@; exit 1; }

# =============================================================================
# Timing views
# =============================================================================

# One session a corner, from the constraints without port drivers. The slow
# corner's session also writes the abstract.
SLICE_VIEW_ENV := $(SLICE_ENV) SDC_FILE=$(SLICE_VIEW_SDC) SDC_MODE=func VIEWS_DIR=$(SLICE_VIEWS)

$(SLICE_VIEWS)/views.inputs: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.spef flow/common/views_corner.tcl \
        $(SLICE_FLOW) $(SLICE_SDC) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_VIEWS)/hga_slice.lef $(SLICE_VIEWS)/hga_slice_ss.lib &: $(SLICE_VIEWS)/views.inputs
	$(call layout_stage,$(SLICE_VIEWS),$(SLICE_VIEW_ENV) CORNERS=ss WRITE_ABSTRACT=1,flow/common/views_corner.tcl,views_ss)

$(SLICE_VIEWS)/hga_slice_tt.lib $(SLICE_VIEWS)/hga_slice_ff.lib: $(SLICE_VIEWS)/hga_slice_%.lib: $(SLICE_VIEWS)/views.inputs
	$(call layout_stage,$(SLICE_VIEWS),$(SLICE_VIEW_ENV) CORNERS=$*,flow/common/views_corner.tcl,views_$*)

SLICE_VIEW_FILES := $(SLICE_VIEWS)/hga_slice.lef $(foreach corner,ss tt ff,$(SLICE_VIEWS)/hga_slice_$(corner).lib)

# =============================================================================
# Hand-off
# =============================================================================

# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name
HANDOFF_CORNERS := ss tt ff

# Constraints of each grade and mode, written from the final database in a
# session of their own, so that they stand alone: the source files read a
# helper of the sign-off command. The session loads the final stage's three
# corners, since the reference register of the port budgets follows them.
# Each file takes its source's name.
HANDOFF_SDC_NAMES := hga_slice.func hga_slice.shift hga_slice_fast.func hga_slice_fast.shift
SLICE_HANDOFF_SDC := $(foreach name,$(HANDOFF_SDC_NAMES),$(SLICE_DIR)/sdc/$(name).sdc)

$(SLICE_HANDOFF_SDC): $(SLICE_DIR)/sdc/%.sdc: constraints/%.sdc $(SLICE_DIR)/final.odb $(SRAM_RUN_LIB) \
        scripts/handoff/write_sdc.tcl $(SLICE_FLOW) $(SLICE_SDC)
	$(call layout_stage,$(SLICE_DIR)/sdc,$(SLICE_ENV) CORNERS="ss tt ff" SDC_FILE=$< SDC_OUT=$@,scripts/handoff/write_sdc.tcl,$*)

SLICE_HANDOFF_FILES := $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef $(SLICE_VIEW_FILES) \
                       $(SLICE_HANDOFF_SDC)

$(SLICE_HANDOFF)/SHA256SUMS: $(SLICE_HANDOFF_FILES)
	@rm -rf $(SLICE_HANDOFF)
	@mkdir -p $(SLICE_HANDOFF)
	cp $(SLICE_DIR)/final.gds  $(SLICE_HANDOFF)/hga_slice.gds
	cp $(SLICE_DIR)/final.v    $(SLICE_HANDOFF)/hga_slice.v
	for corner in $(HANDOFF_CORNERS); do cp $(SLICE_DIR)/final.spef $(SLICE_HANDOFF)/hga_slice_$$corner.spef; done
	cp $(SLICE_VIEW_FILES) $(SLICE_HANDOFF_SDC) $(SLICE_HANDOFF)/
	cd $(SLICE_HANDOFF) && sha256sum $(sort $(notdir $(SLICE_VIEW_FILES) $(SLICE_HANDOFF_SDC))) \
	    hga_slice.gds hga_slice.v hga_slice_*.spef > SHA256SUMS

# =============================================================================
# Picture
# =============================================================================

# Drawn from the routed DEF, since the fillers of the final one hide the
# placement
$(SLICE_DIR)/routed.png: $(SLICE_DIR)/routed.def flow/common/image.tcl
	$(call layout_image,$<,$(SRAM_LEF),$@)

# =============================================================================
# Targets
# =============================================================================

# Drop maps of both rails at the fast grade, from the fast slice's sign-off
# run, beside the routed slice
$(SLICE_DIR)/ir.png: $(SLICE_DIR)/routed.png $(SLICE_DIR)/final.def scripts/ir_map.py
	python3 scripts/ir_map.py --ir $(BUILD)/signoff/hga_slice_fast/ir --def $(SLICE_DIR)/final.def \
	    $(addprefix --lef ,$(LEF_FILES)) --net VDD --net VSS --image $(SLICE_DIR)/routed.png --shrink 2 --png $@

.PHONY: clock-slice route-slice final-slice views-slice-corners handoff-slice image-slice image-slice-ir
clock-slice:         $(SLICE_DIR)/clocked.odb
route-slice:         $(SLICE_DIR)/routed.odb
final-slice:         $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v
views-slice-corners: $(SLICE_VIEW_FILES)
handoff-slice:       $(SLICE_HANDOFF)/SHA256SUMS
image-slice:         $(SLICE_DIR)/routed.png
image-slice-ir:      $(SLICE_DIR)/ir.png
