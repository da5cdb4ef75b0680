# -----------------------------------------------------------------------------
# paths.mk : setup endpoints by unit and path class
# -----------------------------------------------------------------------------

# One grade at a time. The sign-off runs of both levels at that grade give
# the slice and top views, and the routed netlists and parasitics of both
# levels give the flat view.
PATHS_GRADE ?= fast

paths_config_suffix = $(if $(filter fast,$(PATHS_GRADE)),_fast,)

PATHS_DIR       ?= $(BUILD)/paths/$(PATHS_GRADE)
PATHS_SLICE_RUN ?= $(BUILD)/signoff/hga_slice$(paths_config_suffix)
PATHS_TOP_RUN   ?= $(BUILD)/signoff/hga_top$(paths_config_suffix)

PATHS_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
PATHS_TOP_NETLIST   ?= $(TOP_DIR)/final.v
PATHS_SLICE_SPEF    ?= $(SLICE_DIR)/final.spef
PATHS_TOP_SPEF      ?= $(TOP_DIR)/final.spef
PATHS_SLICE_VIEWS   ?= $(SLICE_DIR)/views

# The flat endpoint list. Each view may be compared with its own list at the
# other grade (a sign-off run's sta.tsv or a flat list), which adds a column
# of worst slack by class.
PATHS_FLAT_DUMP     ?= $(PATHS_DIR)/flat.endpoints.tsv
PATHS_SLICE_COMPARE ?=
PATHS_TOP_COMPARE   ?=
PATHS_FLAT_COMPARE  ?=

PATHS_SLICE_SDC = constraints/hga_slice$(paths_config_suffix).func.sdc
PATHS_TOP_SDC   = constraints/hga_top$(paths_config_suffix).func.sdc
PATHS_GRADE_ENV = GRADE=$(if $(filter fast,$(PATHS_GRADE)),fast,standard)

PATHS_LIBS = $(SS_LIBS) $(SRAM_RUN_LIB)

# The flat view is timed as the project's flat timing times it. On the same
# netlist and parasitics the layout tool's timer reads some register paths up
# to 20.6 ps lower than sign-off's OpenROAD (one OA332x1 arc at 94.4 against
# 84.2 ps), so the worst paths of the sign-off views are reported in OpenROAD.
PATHS_FLAT_TIMER    ?= $(LAYOUT_RUN)
PATHS_SIGNOFF_TIMER ?= nice openroad -no_init -no_splash -exit -threads $(THREADS)

PATHS_FLAT_ENV = LEVEL=flat $(PATHS_GRADE_ENV) CORNER=ss MODE=func \
                 LIBERTY_FILES="$(PATHS_LIBS)" LEF_FILES="$(LEF_FILES)" \
                 SLICE_NETLIST=$(PATHS_SLICE_NETLIST) TOP_NETLIST=$(PATHS_TOP_NETLIST) \
                 SLICE_SPEF=$(PATHS_SLICE_SPEF) TOP_SPEF=$(PATHS_TOP_SPEF) TOP_SDC_DIR=constraints

PATHS_SLICE_ENV = LEVEL=hga_slice $(PATHS_GRADE_ENV) CORNER=ss MODE=func \
                  LIBERTY_FILES="$(PATHS_LIBS)" LEF_FILES="$(LEF_FILES)" \
                  NETLIST=$(PATHS_SLICE_RUN)/layout/final.v SPEF=$(PATHS_SLICE_RUN)/parasitics/SS.spef \
                  SDC_FILE=$(PATHS_SLICE_SDC)

PATHS_TOP_ENV = LEVEL=hga_top $(PATHS_GRADE_ENV) CORNER=ss MODE=func \
                LIBERTY_FILES="$(PATHS_LIBS) $(PATHS_SLICE_VIEWS)/hga_slice_ss.lib" \
                LEF_FILES="$(LEF_FILES) $(PATHS_SLICE_VIEWS)/hga_slice.lef" \
                NETLIST=$(PATHS_TOP_RUN)/layout/final.v SPEF=$(PATHS_TOP_RUN)/parasitics/SS.spef \
                SDC_FILE=$(PATHS_TOP_SDC)

# =============================================================================
# Flat endpoint list
# =============================================================================

$(PATHS_FLAT_DUMP): $(PATHS_SLICE_NETLIST) $(PATHS_TOP_NETLIST) $(PATHS_SLICE_SPEF) $(PATHS_TOP_SPEF) \
        $(SRAM_RUN_LIB) scripts/flat_design.tcl scripts/flat_endpoints.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@$(PATHS_FLAT_ENV) ENDPOINTS=$@.part $(PATHS_FLAT_TIMER) scripts/flat_endpoints.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }
	@grep -h '^endpoints ' $@.log
	@mv $@.part $@

.PHONY: path-endpoints
path-endpoints: $(PATHS_FLAT_DUMP)

# =============================================================================
# Classes, worst paths and their delay
# =============================================================================

# $(call path_view,VIEW,LIST OPTIONS,SESSION ENVIRONMENT,TIMER)
# Classifies every endpoint, reports the worst path of each class in full in
# a session of its own, and classifies again with the delay of those paths.
define path_view
	python3 scripts/path_classes.py --view $(1) $(2) --worst-paths $(PATHS_DIR)/$(1).worst.tsv \
	    > $(PATHS_DIR)/$(1).classes.log || { cat $(PATHS_DIR)/$(1).classes.log; exit 1; }
	@$(3) PATHS=$(PATHS_DIR)/$(1).worst.tsv PATH_REPORT=$(PATHS_DIR)/$(1).paths.rpt \
	    $(4) scripts/flat_endpoints.tcl > $(PATHS_DIR)/$(1).paths.log 2>&1 \
	    || { tail -n 20 $(PATHS_DIR)/$(1).paths.log; exit 1; }
	python3 scripts/path_classes.py --view $(1) $(2) --path-report $(PATHS_DIR)/$(1).paths.rpt \
	    > $(PATHS_DIR)/$(1).classes.rpt || { cat $(PATHS_DIR)/$(1).classes.rpt; rm -f $(PATHS_DIR)/$(1).classes.rpt; exit 1; }
endef

PATHS_SLICE_LIST = --signoff $(PATHS_SLICE_RUN)/timing/func/SS/sta.tsv --netlist $(PATHS_SLICE_RUN)/layout/final.v \
                   $(if $(PATHS_SLICE_COMPARE),--compare $(PATHS_SLICE_COMPARE))
PATHS_TOP_LIST   = --signoff $(PATHS_TOP_RUN)/timing/func/SS/sta.tsv \
                   $(if $(PATHS_TOP_COMPARE),--compare $(PATHS_TOP_COMPARE))
PATHS_FLAT_LIST  = --dump $(PATHS_FLAT_DUMP) --netlist $(PATHS_SLICE_NETLIST) \
                   $(if $(PATHS_FLAT_COMPARE),--compare $(PATHS_FLAT_COMPARE))

.PHONY: path-classes path-classes-bad
path-classes: $(PATHS_FLAT_DUMP) $(SRAM_RUN_LIB) scripts/path_classes.py scripts/flat_endpoints.tcl
	@mkdir -p $(PATHS_DIR)
	$(call path_view,slice,$(PATHS_SLICE_LIST),$(PATHS_SLICE_ENV),$(PATHS_SIGNOFF_TIMER))
	$(call path_view,top,$(PATHS_TOP_LIST),$(PATHS_TOP_ENV),$(PATHS_SIGNOFF_TIMER))
	$(call path_view,flat,$(PATHS_FLAT_LIST),$(PATHS_FLAT_ENV),$(PATHS_FLAT_TIMER))
	@grep -h '^path classes\|^endpoints' $(PATHS_DIR)/slice.classes.rpt $(PATHS_DIR)/top.classes.rpt \
	    $(PATHS_DIR)/flat.classes.rpt

# Bad inputs: the slice's list cut off in the middle of a setup record, and
# the same list with one path from an SRAM's read data straight into another
# SRAM, which no class holds. The target passes only if the script fails on
# each for that reason.
PATHS_BAD_DIR := $(PATHS_DIR)/bad

path-classes-bad: scripts/path_classes.py
	@rm -rf $(PATHS_BAD_DIR)
	@mkdir -p $(PATHS_BAD_DIR)
	awk -F'\t' '$$1 == "slack" && $$2 == "max" && $$3 == "setup" { print NR; exit }' \
	    $(PATHS_SLICE_RUN)/timing/func/SS/sta.tsv > $(PATHS_BAD_DIR)/line
	@test -s $(PATHS_BAD_DIR)/line || { echo "no setup record in the slice's list"; exit 1; }
	head -n $$(cat $(PATHS_BAD_DIR)/line) $(PATHS_SLICE_RUN)/timing/func/SS/sta.tsv | head -c -20 \
	    > $(PATHS_BAD_DIR)/cut.tsv
	@if python3 scripts/path_classes.py --view slice --signoff $(PATHS_BAD_DIR)/cut.tsv \
	        > $(PATHS_BAD_DIR)/cut.log 2>&1; then \
	    cat $(PATHS_BAD_DIR)/cut.log; echo "path_classes.py passed a cut list"; exit 1; fi
	@cat $(PATHS_BAD_DIR)/cut.log
	@grep -q "cut.tsv:$$(cat $(PATHS_BAD_DIR)/line): cannot parse" $(PATHS_BAD_DIR)/cut.log \
	    || { echo "path_classes.py failed for another reason than the cut record"; exit 1; }
	awk -F'\t' -v OFS='\t' '!done && $$1 == "slack" && $$2 == "max" && $$3 == "setup" { \
	    $$6 = "u_stats.u_hist_engine.g_macro[1].u_sram.u_macro/wdata_in[0]"; \
	    $$7 = "u_stats.u_hist_engine.g_macro[0].u_sram.u_macro/rdata_out[0]"; done = 1 } { print }' \
	    $(PATHS_SLICE_RUN)/timing/func/SS/sta.tsv > $(PATHS_BAD_DIR)/unknown.tsv
	@if python3 scripts/path_classes.py --view slice --signoff $(PATHS_BAD_DIR)/unknown.tsv \
	        --netlist $(PATHS_SLICE_RUN)/layout/final.v > $(PATHS_BAD_DIR)/unknown.log 2>&1; then \
	    cat $(PATHS_BAD_DIR)/unknown.log; echo "path_classes.py passed a path of no class"; exit 1; fi
	@cat $(PATHS_BAD_DIR)/unknown.log
	@grep -q "rdata_out\[0\] (sram_out) to .*wdata_in\[0\] (sram_in): no class for this path" \
	    $(PATHS_BAD_DIR)/unknown.log || { echo "path_classes.py failed for another reason than the path of no class"; exit 1; }
