# -----------------------------------------------------------------------------
# backend_eco.mk : revision B, the ECO on the routed top
# -----------------------------------------------------------------------------

# Revision B starts from the base's routed database and keeps the base's
# views, slice GDS and scripts. Its constraints are the base's with the
# patches of eco/ applied to a copy.
ECO_DIR       := $(BUILD)/hga_top_eco
ECO_SDC_DIR   := $(ECO_DIR)/constraints
ECO_PATCHES   := $(sort $(wildcard eco/*.sdc.patch))
ECO_SDC       := $(addprefix $(ECO_SDC_DIR)/,$(notdir $(TOP_SDC)))
ECO_FUNC_SDC  := $(ECO_SDC_DIR)/hga_top.func.sdc
ECO_SHIFT_SDC := $(ECO_SDC_DIR)/hga_top.shift.sdc

ECO_ENV := NUM_CORES=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/hga_top \
           RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
           ECO_BASE_DB=$(TOP_DIR)/routed.odb \
           SDC_FILE=$(ECO_FUNC_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
           ADDITIONAL_LEFS=$(TOP_SLICE_LEF) \
           ADDITIONAL_LIBS=$(TOP_SLICE_VIEWS)/hga_slice_@CORNER@.lib \
           CORNERS="ss ff"

ECO_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(ECO_SDC)

# =============================================================================
# Constraints
# =============================================================================

$(ECO_DIR)/constraints.inputs: $(TOP_SDC) $(ECO_PATCHES) FORCE
	$(call stamp_inputs,)

$(ECO_SDC) &: $(ECO_DIR)/constraints.inputs
	@rm -rf $(ECO_SDC_DIR)
	@mkdir -p $(ECO_SDC_DIR)
	cp $(TOP_SDC) $(ECO_SDC_DIR)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(ECO_DIR) < $(patch) &&) true

# =============================================================================
# ECO on the routed database
# =============================================================================

$(ECO_DIR)/routed.inputs: $(TOP_DIR)/routed.odb $(ECO_VIEWS) \
        flow/hga_top/eco.tcl $(TOP_BACKEND_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(ECO_DIR)/routed.odb $(ECO_DIR)/routed.def &: $(ECO_DIR)/routed.inputs
	$(call layout_stage,$(ECO_DIR),$(ECO_ENV),flow/hga_top/eco.tcl,eco)

# =============================================================================
# Fill, final database, parasitics and constraints
# =============================================================================

# The base's own finish, on the ECO's folder and constraints
ECO_FINAL_FILES := $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.spef \
                   hga_top.lef final.func.sdc final.shift.sdc)

$(ECO_DIR)/final.inputs: $(ECO_DIR)/routed.odb $(ECO_VIEWS) \
        flow/hga_top/finish.tcl $(TOP_BACKEND_FLOW) FORCE
	$(call stamp_inputs,$(LAYOUT_VERSION))

$(ECO_FINAL_FILES) &: $(ECO_DIR)/final.inputs
	$(call layout_stage,$(ECO_DIR),$(ECO_ENV),flow/hga_top/finish.tcl,finish)

# =============================================================================
# GDS
# =============================================================================

# The same merge as the base: the platform's cells and the routed slice
$(ECO_DIR)/gds.inputs: $(ECO_DIR)/final.def $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) \
        $(TOP_CELL_LEFS) $(TOP_CELL_GDS) flow/common/gds_merge.py FORCE
	$(call stamp_inputs,)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.inputs
	nice python3 flow/common/gds_merge.py --def $(ECO_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(abspath $(TOP_CELL_LEFS) $(TOP_SLICE_LEF))) \
	    $(addprefix --gds ,$(abspath $(TOP_CELL_GDS) $(TOP_SLICE_GDS))) \
	    --allow-empty 'fakeregfile_.*' --output $@ > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }

# =============================================================================
# Hand-off
# =============================================================================

ECO_HANDOFF := $(BUILD)/handoff/hga_top_eco

$(ECO_HANDOFF)/SHA256SUMS: $(ECO_FINAL_FILES) $(ECO_DIR)/final.gds
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_DIR)/final.gds       $(ECO_HANDOFF)/hga_top.gds
	cp $(ECO_DIR)/hga_top.lef     $(ECO_HANDOFF)/hga_top.lef
	cp $(ECO_DIR)/final.v         $(ECO_HANDOFF)/hga_top.v
	for corner in $(HANDOFF_CORNERS); do cp $(ECO_DIR)/final.spef $(ECO_HANDOFF)/hga_top_$$corner.spef; done
	cp $(ECO_DIR)/final.func.sdc  $(ECO_HANDOFF)/hga_top.func.sdc
	cp $(ECO_DIR)/final.shift.sdc $(ECO_HANDOFF)/hga_top.shift.sdc
	cd $(ECO_HANDOFF) && sha256sum hga_top.* hga_top_*.spef > SHA256SUMS

# =============================================================================
# Picture
# =============================================================================

$(ECO_DIR)/routed.png: $(ECO_DIR)/routed.def $(TOP_SLICE_LEF) flow/common/image.tcl
	$(call layout_image,$<,$(TOP_SLICE_LEF),$@)

# =============================================================================
# Equivalence
# =============================================================================

# The routed netlist against the frozen RTL, with the base synthesis's hints
ECO_EQ_DIR := $(ECO_DIR)/equivalence

$(ECO_EQ_DIR)/equivalence.inputs: $(ECO_DIR)/final.v $(RTL_FILES) $(EQUIVALENCE_SCRIPTS) $(SS_LIBS) $(SRAM_LIB) FORCE
	$(call stamp_inputs,$(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION))

$(ECO_EQ_DIR)/pass: $(ECO_EQ_DIR)/equivalence.inputs
	$(call equivalence,hga_top,$(ECO_EQ_DIR),$(ECO_DIR)/final.v,,scan_out,scan_en=0,$(TOP_DIR)/stages,clk reg_clk,hga_slice)

# =============================================================================
# Scan chains
# =============================================================================

# The ECO adds no flop and keeps the chains' order, so the project's own
# scan checks read the base's chain report
$(ECO_DIR)/reports/scan_chains.rpt: $(TOP_DIR)/reports/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Port budgets of the constraints
# =============================================================================

# Sign-off binds the first budget entry that matches a port, which for fc_*
# and ro_* is the base's in the included limits. This check holds revision
# B's SDC to the budgets of its own configuration.
ECO_CONFIG := signoff/hga_top_eco.toml

check-eco-sdc: $(ECO_SDC) $(ECO_CONFIG) scripts/check_port_budgets.py
	python3 scripts/check_port_budgets.py --config $(ECO_CONFIG) --mode func --sdc $(ECO_FUNC_SDC)

# Bad input: revision B's constraints with the base's false-color and
# readout budgets. The check must fail on it, and on nothing else.
ECO_BAD_SDC_DIR := $(ECO_DIR)/reverted_constraints

$(ECO_BAD_SDC_DIR)/hga_top.func.sdc: $(ECO_SDC) tests/cases/eco_budgets_reverted.sed
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(ECO_SDC) $(@D)/
	sed -i -f tests/cases/eco_budgets_reverted.sed $(@D)/hga_top.common.sdc
	@! cmp -s $(ECO_SDC_DIR)/hga_top.common.sdc $(@D)/hga_top.common.sdc \
	    || { echo "eco_budgets_reverted.sed changed nothing"; exit 1; }

check-eco-sdc-bad: $(ECO_BAD_SDC_DIR)/hga_top.func.sdc $(ECO_CONFIG) scripts/check_port_budgets.py
	@python3 scripts/check_port_budgets.py --config $(ECO_CONFIG) --mode func --sdc $< > $(<D)/check.log 2>&1; \
	    status=$$?; cat $(<D)/check.log; \
	    if [ $$status -ne 0 ] && grep -v '^FAIL \(fc\|ro\)_' $(<D)/check.log | grep -q '^FAIL'; then \
	        echo "the check failed on more than the reverted budgets"; exit 0; fi; \
	    exit $$status

# =============================================================================
# Targets
# =============================================================================

.PHONY: constraints-top-eco eco-top final-top-eco gds-top-eco handoff-top-eco image-top-eco equiv-top-eco \
        check-eco-sdc check-eco-sdc-bad
constraints-top-eco: $(ECO_SDC)
eco-top:             $(ECO_DIR)/routed.odb
final-top-eco:       $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/reports/scan_chains.rpt
gds-top-eco:         $(ECO_DIR)/final.gds
handoff-top-eco:     $(ECO_HANDOFF)/SHA256SUMS
image-top-eco:       $(ECO_DIR)/routed.png
equiv-top-eco:       $(ECO_EQ_DIR)/pass
