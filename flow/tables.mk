# -----------------------------------------------------------------------------
# tables.mk : cell counts and pin map for the documents
# -----------------------------------------------------------------------------

# =============================================================================
# Cells by unit, synthesis with the hierarchy kept
# =============================================================================

SLICE_UNITS_DIR := $(SLICE_DIR)/hierarchy
TOP_UNITS_DIR   := $(TOP_DIR)/hierarchy

$(SLICE_UNITS_DIR)/synth.inputs: $(RTL_FILES) $(HIERARCHY_SCRIPTS) $(SS_LIBS) $(SRAM_LIB) $(SLICE_SDC) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(SLICE_PARAMETERS) $(SYNTH_DONT_USE))

$(SLICE_DIR)/cells_by_unit.rpt: $(SLICE_UNITS_DIR)/synth.inputs
	$(call synthesize_hierarchy,hga_slice,$(SLICE_UNITS_DIR),$(SLICE_FUNC_SDC),$(SLICE_PARAMETERS),,)
	cp $(SLICE_UNITS_DIR)/cells_by_unit.rpt $@

# The slice is a black box here, as in the top's own synthesis
$(TOP_UNITS_DIR)/synth.inputs: $(RTL_FILES) $(HIERARCHY_SCRIPTS) $(SS_LIBS) $(SRAM_LIB) $(TOP_SDC) $(SLICE_VIEW) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(SLICE_VIEW) $(SYNTH_DONT_USE))

$(TOP_DIR)/cells_by_unit.rpt: $(TOP_UNITS_DIR)/synth.inputs
	$(call synthesize_hierarchy,hga_top,$(TOP_UNITS_DIR),$(TOP_FUNC_SDC),,hga_slice,$(SLICE_VIEW))
	cp $(TOP_UNITS_DIR)/cells_by_unit.rpt $@

.PHONY: cells-by-unit
cells-by-unit: $(SLICE_DIR)/cells_by_unit.rpt $(TOP_DIR)/cells_by_unit.rpt

# =============================================================================
# Routed cells by kind
# =============================================================================

# The routed DEFs of another build folder may be named instead
KIND_SLICE_DEF ?= $(SLICE_DIR)/final.def
KIND_TOP_DEF   ?= $(TOP_DIR)/final.def

$(SLICE_DIR)/cells_by_kind.rpt: $(KIND_SLICE_DEF) scripts/cells_by_kind.py
	@mkdir -p $(@D)
	python3 scripts/cells_by_kind.py --def $(KIND_SLICE_DEF) > $@ || { rm -f $@; exit 1; }

$(TOP_DIR)/cells_by_kind.rpt: $(KIND_TOP_DEF) scripts/cells_by_kind.py
	@mkdir -p $(@D)
	python3 scripts/cells_by_kind.py --def $(KIND_TOP_DEF) > $@ || { rm -f $@; exit 1; }

.PHONY: cells-by-kind
cells-by-kind: $(SLICE_DIR)/cells_by_kind.rpt $(TOP_DIR)/cells_by_kind.rpt

# =============================================================================
# Reach of the spare cells
# =============================================================================

# The farthest placement row point and logic cell from a spare cluster, on
# the routed DEF of each level and revision (SLICE_MEASURE_DEF and
# TOP_MEASURE_DEF, as for the measurements), which holds the port buffers and
# every repair cell that a later fix may meet. Either level fails when a
# logic cell lies beyond the reach of a one-cycle fix at the fast grade's
# period. Release run R14 read it on the placed DEF, where the top's port
# buffers are not yet; on its routed top 53 port buffers of the west strip
# lay up to 60.2 um from a cluster.
SPARE_REACH_UM := 57
SPARE_TOP_ARGS  = --def $(TOP_DIR)/placed.def --partition hga_slice \
                  $(addprefix --lef ,$(LEF_FILES) $(SLICE_DIR)/views/hga_slice.lef)

.PHONY: spare-reach spare-reach-bad
spare-reach: $(SLICE_MEASURE_DEF) $(TOP_MEASURE_DEF) $(SLICE_DIR)/views/hga_slice.lef
	python3 scripts/spare_reach.py --def $(SLICE_MEASURE_DEF) $(addprefix --lef ,$(LEF_FILES)) \
	    --reach $(SPARE_REACH_UM)
	python3 scripts/spare_reach.py --def $(TOP_MEASURE_DEF) --partition hga_slice \
	    $(addprefix --lef ,$(LEF_FILES) $(SLICE_DIR)/views/hga_slice.lef) --reach $(SPARE_REACH_UM)

# Bad input: a reach of 1 um, which almost every top cell lies beyond. The
# target passes only when the script fails on the reach.
spare-reach-bad: $(TOP_DIR)/placed.def $(SLICE_DIR)/views/hga_slice.lef
	@python3 scripts/spare_reach.py $(SPARE_TOP_ARGS) --reach 1 > $(TOP_DIR)/spare_reach_bad.log 2>&1; \
	    status=$$?; cat $(TOP_DIR)/spare_reach_bad.log; \
	    if [ $$status -eq 0 ]; then echo "a reach of 1 um passed"; exit 1; fi; \
	    grep -q "beyond the reach of 1.0 um" $(TOP_DIR)/spare_reach_bad.log || \
	        { echo "the script failed for another reason than the reach"; exit 1; }

# =============================================================================
# Pin map of the top
# =============================================================================

PIN_MAP_DEF ?= $(TOP_DIR)/final.def

$(TOP_DIR)/pin_map.rst: $(PIN_MAP_DEF) scripts/pin_map.py
	@mkdir -p $(@D)
	python3 scripts/pin_map.py --def $(PIN_MAP_DEF) > $@ || { rm -f $@; exit 1; }

.PHONY: pin-map
pin-map: $(TOP_DIR)/pin_map.rst
