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
TOP_BACKEND_ENV := NUM_CORES=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow/hga_top \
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

TOP_HANDOFF     := $(BUILD)/handoff/hga_top
TOP_HANDOFF_SDC := $(TOP_DIR)/handoff_sdc

# The constraints of both grades and both modes. Scan shift runs at 100 MHz
# at either grade, so both grades' shift files come from one source.
TOP_SDC_NAMES   := hga_top.func hga_top.shift hga_top_fast.func hga_top_fast.shift
TOP_SDC_CORNERS := ss tt ff

TOP_SDC_SOURCE_hga_top.func       := constraints/hga_top.func.sdc
TOP_SDC_SOURCE_hga_top.shift      := constraints/hga_top.shift.sdc
TOP_SDC_SOURCE_hga_top_fast.func  := constraints/hga_top_fast.func.sdc
TOP_SDC_SOURCE_hga_top_fast.shift := constraints/hga_top.shift.sdc

TOP_SDC_PERIOD_hga_top.func       := 941.2
TOP_SDC_PERIOD_hga_top.shift      := 10000.0
TOP_SDC_PERIOD_hga_top_fast.func  := 841.7
TOP_SDC_PERIOD_hga_top_fast.shift := 10000.0

TOP_SDC_LIBS_ss := $(SS_LIBS)
TOP_SDC_LIBS_tt := $(TT_LIBS)
TOP_SDC_LIBS_ff := $(FF_LIBS)

# $(call top_timing_env,CORNER) : the top's netlist and parasitics, with the
# slices timed by their views
top_timing_env = CORNER=$(1) LIBERTY_FILES="$(TOP_SDC_LIBS_$(1)) $(TOP_SLICE_VIEWS)/hga_slice_$(1).lib" \
                 ADDITIONAL_LIBS=$(TOP_SLICE_VIEWS)/hga_slice_@CORNER@.lib \
                 LEF_FILES="$(LEF_FILES) $(TOP_SLICE_LEF)" NETLIST=$(TOP_DIR)/final.v SPEF=$(TOP_DIR)/final.spef

TOP_SDC_ARRIVALS := $(foreach corner,$(TOP_SDC_CORNERS),$(TOP_HANDOFF_SDC)/arrival_$(corner).tsv)
TOP_SDC_RAW      := $(foreach name,$(TOP_SDC_NAMES),$(TOP_HANDOFF_SDC)/raw/$(name).sdc)
TOP_SDC_FILES    := $(foreach name,$(TOP_SDC_NAMES),$(TOP_HANDOFF_SDC)/$(name).sdc)
TOP_SDC_INPUTS   := $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) $(TOP_SDC) \
                    scripts/port_arrival.tcl flow/common/insertion_report.tcl

# Clock arrival at every register of the top, one session a corner
$(TOP_SDC_ARRIVALS): $(TOP_HANDOFF_SDC)/arrival_%.tsv: $(TOP_SDC_INPUTS)
	@mkdir -p $(@D)
	$(call top_timing_env,$*) SDC=$(TOP_FUNC_SDC) ARRIVALS=$@ \
	    $(LAYOUT_RUN) scripts/port_arrival.tcl > $(@D)/arrival_$*.log 2>&1 \
	    || { tail -n 20 $(@D)/arrival_$*.log; rm -f $@; exit 1; }
	@grep -h '^arrival' $(@D)/arrival_$*.log

# Each source as the timer writes it, with port delays against the register
# that the source's helper picks as it reads
$(TOP_SDC_RAW): $(TOP_HANDOFF_SDC)/raw/%.sdc: $(TOP_SDC_INPUTS)
	@mkdir -p $(@D)
	$(call top_timing_env,ss) SDC=$(TOP_SDC_SOURCE_$*) WRITE_SDC=$@ \
	    $(LAYOUT_RUN) scripts/port_arrival.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

# The port delays referred to the mean arrival at the top's registers at
# every corner
$(TOP_SDC_FILES): $(TOP_HANDOFF_SDC)/%.sdc: $(TOP_HANDOFF_SDC)/raw/%.sdc $(TOP_SDC_ARRIVALS) \
        scripts/handoff/refer_to_mean.py
	python3 scripts/handoff/refer_to_mean.py --raw $< --output $@ \
	    --arrivals $(foreach corner,$(TOP_SDC_CORNERS),$(corner)=$(TOP_HANDOFF_SDC)/arrival_$(corner).tsv)

$(TOP_HANDOFF)/SHA256SUMS: $(TOP_FINAL_FILES) $(TOP_DIR)/final.gds $(TOP_SDC_FILES)
	@rm -rf $(TOP_HANDOFF)
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_DIR)/final.gds       $(TOP_HANDOFF)/hga_top.gds
	cp $(TOP_DIR)/hga_top.lef     $(TOP_HANDOFF)/hga_top.lef
	cp $(TOP_DIR)/final.v         $(TOP_HANDOFF)/hga_top.v
	for corner in $(HANDOFF_CORNERS); do cp $(TOP_DIR)/final.spef $(TOP_HANDOFF)/hga_top_$$corner.spef; done
	cp $(TOP_SDC_FILES) $(TOP_HANDOFF)/
	cd $(TOP_HANDOFF) && sha256sum hga_top.* hga_top_*.spef hga_top_fast.*.sdc > SHA256SUMS

# Each hand-off SDC read alone in the timer at every corner, with its case
# analysis, period and derates, and with every port delay of a clock set
# against one register and corrected to within 1 ps of the clock's mean
# arrival. The bad input is the fast functional file with every core_clk
# port delay moved as a reference 3 ps after the mean would move it.
# $(call top_sdc_alone,NAME,CORNER,SDC,LOG) : shows the check's lines and
# keeps its status
top_sdc_alone = $(call top_timing_env,$(2)) SDC=$(3) BUDGETS=$(TOP_HANDOFF_SDC)/raw/$(1).sdc \
    MODE=$(subst .,,$(suffix $(1))) PERIOD=$(TOP_SDC_PERIOD_$(1)) \
    $(LAYOUT_RUN) scripts/handoff/top_sdc_alone.tcl > $(4) 2>&1; code=$$?; \
    grep -h '^reference\|^PASS\|^FAIL' $(4) || tail -n 5 $(4); [ $$code -eq 0 ]

# The mean arrival at the top's registers against the slices' registers, at
# every corner, held within the specification's 15 ps. The bad input is a
# tolerance of 1 ps, and that target passes only when the measurement fails
# on it.
TOP_ARRIVAL_TOLERANCE := 15

# $(call top_arrival,CORNER,TOLERANCE,LOG)
top_arrival = $(call top_timing_env,$(1)) SDC=$(TOP_FUNC_SDC) TOLERANCE=$(2) \
    $(LAYOUT_RUN) scripts/port_arrival.tcl > $(3) 2>&1; code=$$?; \
    grep -h '^arrival\|^FAIL' $(3) || tail -n 5 $(3); [ $$code -eq 0 ]

.PHONY: arrival-top arrival-top-bad check-handoff-sdc-top check-handoff-sdc-top-bad
arrival-top: $(TOP_SDC_INPUTS)
	@mkdir -p $(TOP_HANDOFF_SDC)/check
	@failed=0; \
	$(foreach corner,$(TOP_SDC_CORNERS), \
	    $(call top_arrival,$(corner),$(TOP_ARRIVAL_TOLERANCE),$(TOP_HANDOFF_SDC)/check/arrival_$(corner).log) \
	    || failed=1;) \
	exit $$failed

arrival-top-bad: $(TOP_SDC_INPUTS)
	@mkdir -p $(TOP_HANDOFF_SDC)/check
	@if $(call top_arrival,ss,1,$(TOP_HANDOFF_SDC)/check/arrival_bad.log); then \
	    echo "a tolerance of 1 ps passed"; exit 1; fi; \
	grep -q "from the slices' registers at ss, over 1 ps" $(TOP_HANDOFF_SDC)/check/arrival_bad.log \
	    || { echo "the measurement failed for another reason than the tolerance"; exit 1; }

check-handoff-sdc-top: $(TOP_SDC_FILES) scripts/handoff/top_sdc_alone.tcl
	@mkdir -p $(TOP_HANDOFF_SDC)/check
	@failed=0; \
	$(foreach name,$(TOP_SDC_NAMES),$(foreach corner,$(TOP_SDC_CORNERS), \
	    $(call top_sdc_alone,$(name),$(corner),$(TOP_HANDOFF_SDC)/$(name).sdc,$(TOP_HANDOFF_SDC)/check/$(name).$(corner).log) \
	    || failed=1;)) \
	exit $$failed

check-handoff-sdc-top-bad: $(TOP_SDC_FILES) scripts/handoff/top_sdc_alone.tcl
	@mkdir -p $(TOP_HANDOFF_SDC)/check
	awk '/^set_input_delay .*core_clk.*-reference_pin/ { $$2 = sprintf("%.4f", $$2 + 3) } \
	    /^set_output_delay .*core_clk.*-reference_pin/ { $$2 = sprintf("%.4f", $$2 - 3) } { print }' \
	    $(TOP_HANDOFF_SDC)/hga_top_fast.func.sdc > $(TOP_HANDOFF_SDC)/check/late_reference.sdc
	@if $(call top_sdc_alone,hga_top_fast.func,ss,$(TOP_HANDOFF_SDC)/check/late_reference.sdc,$(TOP_HANDOFF_SDC)/check/bad.log); then \
	    echo "the check read no failure"; exit 1; fi; \
	grep -q 'effective reference of core_clk is +[0-9.]* ps from the mean' $(TOP_HANDOFF_SDC)/check/bad.log \
	    || { echo "the check failed for another reason than the reference"; exit 1; }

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
