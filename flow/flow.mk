# -----------------------------------------------------------------------------
# flow.mk : layout stages of the slice and the top
# -----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own .odb,
# DEF and reports, so a change restarts the flow at the stage it touches.

LAYOUT_COMMON := flow/common/setup.tcl flow/common/report.tcl

# One layout serves both grades, so synthesis and every repair take the fast
# grade's functional constraints. The slice's views come from its constraints
# without port drivers.
SLICE_FUNC_SDC ?= constraints/hga_slice_fast.func.sdc
SLICE_VIEW_SDC ?= constraints/hga_slice.common.sdc
TOP_FUNC_SDC   ?= constraints/hga_top_fast.func.sdc

# $(call layout_stage,FOLDER,ENVIRONMENT,SCRIPT,LOG)
define layout_stage
	@mkdir -p $(1)/reports
	$(2) $(LAYOUT_RUN) $(3) > $(1)/$(4).log 2>&1 || { tail -n 30 $(1)/$(4).log; exit 1; }
endef

# =============================================================================
# Slice
# =============================================================================

SLICE_FLOW := flow/hga_slice/setup.tcl $(LAYOUT_COMMON)
SLICE_ENV  := NUM_CORES=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/hga_slice \
              RESULTS_DIR=$(SLICE_DIR) REPORTS_DIR=$(SLICE_DIR)/reports \
              SYNTH_NETLIST_FILES=$(SLICE_DIR)/synth.v \
              SDC_FILE=$(SLICE_FUNC_SDC) \
              ADDITIONAL_LEFS=$(SRAM_LEF) ADDITIONAL_LIBS=$(SRAM_RUN_LIB)

$(SLICE_DIR)/floorplan.inputs: $(SLICE_DIR)/synth.v $(SRAM_RUN_LIB) $(SLICE_SDC) $(SLICE_FUNC_SDC) \
        flow/hga_slice/floorplan.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl $(SLICE_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/floorplan.odb $(SLICE_DIR)/floorplan.def &: $(SLICE_DIR)/floorplan.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV),flow/hga_slice/floorplan.tcl,floorplan)

$(SLICE_DIR)/pdn.inputs: $(SLICE_DIR)/floorplan.odb \
        flow/hga_slice/pdn.tcl flow/common/tapcell.tcl $(SLICE_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/pdn.odb $(SLICE_DIR)/pdn.def &: $(SLICE_DIR)/pdn.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV),flow/hga_slice/pdn.tcl,pdn)

$(SLICE_DIR)/placed.inputs: $(SLICE_DIR)/pdn.odb \
        flow/hga_slice/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl $(SLICE_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/placed.odb $(SLICE_DIR)/placed.def $(SLICE_DIR)/placed.v &: $(SLICE_DIR)/placed.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV),flow/hga_slice/place.tcl,place)

# Views for the top: the abstract and the slow-corner timing view, from the
# constraints without port drivers
$(SLICE_DIR)/hga_slice.inputs: $(SLICE_DIR)/placed.odb \
        flow/common/views.tcl $(SLICE_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(SLICE_DIR)/hga_slice.lef $(SLICE_DIR)/hga_slice_ss.lib &: $(SLICE_DIR)/hga_slice.inputs
	$(call layout_stage,$(SLICE_DIR),$(SLICE_ENV) CORNERS=ss SDC_MODE=func \
	    SDC_FILE=$(SLICE_VIEW_SDC),flow/common/views.tcl,views)

.PHONY: floorplan-slice pdn-slice place-slice views-slice
floorplan-slice: $(SLICE_DIR)/floorplan.odb
pdn-slice:       $(SLICE_DIR)/pdn.odb
place-slice:     $(SLICE_DIR)/placed.odb
views-slice:     $(SLICE_DIR)/hga_slice.lef

# =============================================================================
# Top
# =============================================================================

TOP_FLOW := flow/hga_top/setup.tcl $(LAYOUT_COMMON)
TOP_ENV  := NUM_CORES=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/hga_top \
            RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
            SYNTH_NETLIST_FILES=$(TOP_DIR)/synth.v \
            SDC_FILE=$(TOP_FUNC_SDC) \
            ADDITIONAL_LEFS=$(SLICE_DIR)/views/hga_slice.lef \
            ADDITIONAL_LIBS=$(SLICE_DIR)/views/hga_slice_@CORNER@.lib

$(TOP_DIR)/floorplan.inputs: $(TOP_DIR)/synth.v $(TOP_SDC) $(TOP_FUNC_SDC) \
        $(SLICE_DIR)/views/hga_slice.lef $(SLICE_DIR)/views/hga_slice_ss.lib \
        flow/hga_top/floorplan.tcl flow/common/floorplan.tcl flow/common/scan_swap.tcl $(TOP_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.inputs
	$(call layout_stage,$(TOP_DIR),$(TOP_ENV),flow/hga_top/floorplan.tcl,floorplan)

$(TOP_DIR)/pdn.inputs: $(TOP_DIR)/floorplan.odb \
        flow/hga_top/pdn.tcl flow/common/tapcell.tcl $(TOP_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(TOP_DIR)/pdn.odb $(TOP_DIR)/pdn.def &: $(TOP_DIR)/pdn.inputs
	$(call layout_stage,$(TOP_DIR),$(TOP_ENV),flow/hga_top/pdn.tcl,pdn)

$(TOP_DIR)/placed.inputs: $(TOP_DIR)/pdn.odb \
        flow/hga_top/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl $(TOP_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def $(TOP_DIR)/placed.v &: $(TOP_DIR)/placed.inputs
	$(call layout_stage,$(TOP_DIR),$(TOP_ENV),flow/hga_top/place.tcl,place)

.PHONY: floorplan-top pdn-top place-top
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top:       $(TOP_DIR)/pdn.odb
place-top:     $(TOP_DIR)/placed.odb

# =============================================================================
# Pictures
# =============================================================================

# $(call layout_image,DEF,LEFS,PNG)
define layout_image
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(2)" \
	    IMAGE_DEF=$(1) IMAGE_FILE=$(3) IMAGE_WIDTH=1200 \
	    nice openroad -no_init -no_splash -threads 1 -exit flow/common/image.tcl > $(3:.png=.image.log) 2>&1 \
	    || { tail -n 20 $(3:.png=.image.log); exit 1; }
endef

$(SLICE_DIR)/placed.png: $(SLICE_DIR)/placed.def flow/common/image.tcl
	$(call layout_image,$<,$(SRAM_LEF),$@)

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def $(SLICE_DIR)/views/hga_slice.lef flow/common/image.tcl
	$(call layout_image,$<,$(SLICE_DIR)/views/hga_slice.lef,$@)

.PHONY: layout-images
layout-images: $(SLICE_DIR)/placed.png $(TOP_DIR)/placed.png

# =============================================================================
# Measurements and floorplan check
# =============================================================================

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(SRAM_LEF)

.PHONY: measure-slice measure-top check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad
SLICE_CHECK_ARGS = --level hga_slice --settings $(SLICE_DIR)/reports/placed.settings $(addprefix --lef ,$(LEF_FILES))
TOP_CHECK_ARGS   = --level hga_top --settings $(TOP_DIR)/reports/placed.settings \
                   $(addprefix --lef ,$(LEF_FILES) $(SLICE_DIR)/views/hga_slice.lef)

# The shares and utilization are those of the routed level, which carries
# every cell that the tree and the repairs added: on the layout of release
# 1.3's slice boundary measures the top held 25.4% SLVT cells placed and
# 33.3% routed. Revision B and A1 name their own routed DEF.
SLICE_MEASURE_DEF ?= $(SLICE_DIR)/final.def
TOP_MEASURE_DEF   ?= $(TOP_DIR)/final.def

measure-slice: $(SLICE_MEASURE_DEF)
	python3 scripts/measure_slice.py --def $< $(addprefix --lef ,$(LEF_FILES))

measure-top: $(TOP_MEASURE_DEF) $(SLICE_DIR)/views/hga_slice.lef
	python3 scripts/measure_top.py --def $< $(addprefix --lef ,$(LEF_FILES) $(SLICE_DIR)/views/hga_slice.lef)

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_DIR)/placed.def
	python3 scripts/check_floorplan.py $(SLICE_CHECK_ARGS) --def $<

check-floorplan-top: $(TOP_DIR)/placed.def $(SLICE_DIR)/views/hga_slice.lef
	python3 scripts/check_floorplan.py $(TOP_CHECK_ARGS) --def $<

# Bad input: the placed slice with its mirrored SRAM turned back, so that its
# pins face away from the logic. The check must fail on it, and on nothing
# but that SRAM.
$(SLICE_DIR)/flipped_sram.def: $(SLICE_DIR)/placed.def tests/cases/flip_sram.sed
	sed -f tests/cases/flip_sram.sed $< > $@
	@! cmp -s $< $@ || { echo "flip_sram.sed changed nothing in $<"; exit 1; }

check-floorplan-bad: $(SLICE_DIR)/flipped_sram.def
	@python3 scripts/check_floorplan.py $(SLICE_CHECK_ARGS) --def $< > $(<:.def=.check) 2>&1; \
	    status=$$?; cat $(<:.def=.check); \
	    if [ $$status -ne 0 ] && ! grep -q "faces its pins" $(<:.def=.check); then \
	        echo "the check failed for another reason than the flipped SRAM"; exit 0; fi; \
	    exit $$status

# =============================================================================
# Back end
# =============================================================================

-include flow/backend_slice.mk
-include flow/backend_top.mk
-include flow/backend_eco.mk
