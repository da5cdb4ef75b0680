# -----------------------------------------------------------------------------
# backend_top.mk : clock tree, routing and hand-off of the top
# -----------------------------------------------------------------------------

# The top's back end times the slices by the routed slice's views, one
# Liberty file per corner, and merges the routed slice's GDS.
TOP_SLICE_VIEWS ?= $(SLICE_DIR)/views
TOP_SLICE_LEF   := $(TOP_SLICE_VIEWS)/hga_slice.lef
TOP_SLICE_LIBS  := $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/hga_slice_$(corner).lib)
TOP_SLICE_GDS   ?= $(SLICE_DIR)/final.gds
TOP_SHIFT_SDC   ?= constraints/hga_top.shift.sdc

# Steps that take the router's own commands
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# Setup is repaired at the slow corner and hold at the fast one, in one
# session with both loaded
TOP_BACKEND_ENV := NUM_CORES=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/hga_top \
                   RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
                   SDC_FILE=$(TOP_FUNC_SDC) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                   ADDITIONAL_LEFS=$(TOP_SLICE_LEF) \
                   ADDITIONAL_LIBS=$(TOP_SLICE_VIEWS)/hga_slice_@CORNER@.lib \
                   CORNERS="ss ff"

TOP_BACKEND_FLOW := $(TOP_FLOW) flow/common/backend_reports.tcl flow/common/insertion_report.tcl $(LAYOUT_HOOKS)
TOP_BACKEND_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(TOP_SDC)

# =============================================================================
# Clock tree
# =============================================================================

$(TOP_DIR)/clock.inputs: $(TOP_DIR)/placed.odb $(TOP_BACKEND_VIEWS) \
        flow/hga_top/clock.tcl $(TOP_BACKEND_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(TOP_DIR)/clock.odb $(TOP_DIR)/clock.def &: $(TOP_DIR)/clock.inputs
	$(call layout_stage,$(TOP_DIR),$(TOP_BACKEND_ENV),flow/hga_top/clock.tcl,clock)

# =============================================================================
# Routing
# =============================================================================

$(TOP_DIR)/routed.inputs: $(TOP_DIR)/clock.odb $(TOP_BACKEND_VIEWS) \
        flow/hga_top/route.tcl $(TOP_BACKEND_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(TOP_DIR)/routed.odb $(TOP_DIR)/routed.def &: $(TOP_DIR)/routed.inputs
	$(call layout_stage,$(TOP_DIR),$(TOP_BACKEND_ENV),flow/hga_top/route.tcl,route)

# =============================================================================
# Fill, final database, parasitics and constraints
# =============================================================================

TOP_FINAL_FILES := $(addprefix $(TOP_DIR)/,final.odb final.def final.v final.spef \
                   hga_top.lef final.func.sdc final.shift.sdc)

$(TOP_DIR)/final.inputs: $(TOP_DIR)/routed.odb $(TOP_BACKEND_VIEWS) \
        flow/hga_top/finish.tcl $(TOP_BACKEND_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(TOP_FINAL_FILES) &: $(TOP_DIR)/final.inputs
	$(call layout_stage,$(TOP_DIR),$(TOP_BACKEND_ENV),flow/hga_top/finish.tcl,finish)

# =============================================================================
# GDS
# =============================================================================

# The platform's cells and the routed slice, streamed into the top's DEF.
# The slice's SRAMs have no layout in the kit and stay empty cells.
TOP_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_CELL_GDS  := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_DIR)/gds.inputs: $(TOP_DIR)/final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) \
        $(TOP_CELL_LEFS) $(TOP_CELL_GDS) flow/common/gds_merge.py FORCE
	$(call stamp_inputs,)

# The reader takes LEF paths from the DEF's folder, so every path is absolute
$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.inputs
	nice python3 flow/common/gds_merge.py --def $(TOP_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(TOP_CELL_LEFS) $(TOP_SLICE_LEF))) \
	    $(addprefix --gds ,$(abspath $(TOP_CELL_GDS) $(TOP_SLICE_GDS))) \
	    --allow-empty 'fakeregfile_.*' --output $@ > $(TOP_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/gds.log; rm -f $@; exit 1; }

# =============================================================================
# Hand-off
# =============================================================================

TOP_HANDOFF := $(BUILD)/handoff/hga_top

$(TOP_HANDOFF)/SHA256SUMS: $(TOP_FINAL_FILES) $(TOP_DIR)/final.gds
	@rm -rf $(TOP_HANDOFF)
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_DIR)/final.gds       $(TOP_HANDOFF)/hga_top.gds
	cp $(TOP_DIR)/hga_top.lef     $(TOP_HANDOFF)/hga_top.lef
	cp $(TOP_DIR)/final.v         $(TOP_HANDOFF)/hga_top.v
	for corner in $(HANDOFF_CORNERS); do cp $(TOP_DIR)/final.spef $(TOP_HANDOFF)/hga_top_$$corner.spef; done
	cp $(TOP_DIR)/final.func.sdc  $(TOP_HANDOFF)/hga_top.func.sdc
	cp $(TOP_DIR)/final.shift.sdc $(TOP_HANDOFF)/hga_top.shift.sdc
	cd $(TOP_HANDOFF) && sha256sum hga_top.* hga_top_*.spef > SHA256SUMS

# =============================================================================
# Picture
# =============================================================================

# Drawn from the routed DEF, since the fillers of the final one hide the
# placement
$(TOP_DIR)/routed.png: $(TOP_DIR)/routed.def $(TOP_SLICE_LEF) flow/common/image.tcl
	$(call layout_image,$<,$(TOP_SLICE_LEF),$@)

# =============================================================================
# Targets
# =============================================================================

.PHONY: clock-top route-top final-top gds-top handoff-top image-top
clock-top:   $(TOP_DIR)/clock.odb
route-top:   $(TOP_DIR)/routed.odb
final-top:   $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
gds-top:     $(TOP_DIR)/final.gds
handoff-top: $(TOP_HANDOFF)/SHA256SUMS
image-top:   $(TOP_DIR)/routed.png
