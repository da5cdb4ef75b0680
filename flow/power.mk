# -----------------------------------------------------------------------------
# power.mk : power by group, kind and unit, and activity by unit
# -----------------------------------------------------------------------------

# Sign-off runs of both levels. The top's run finds the slice's run that it
# counted through its own report.
POWER_SLICE_RUN ?= $(BUILD)/signoff/hga_slice
POWER_TOP_RUN   ?= $(BUILD)/signoff/hga_top

# Reports go beside the run folders unless another folder is named
POWER_REPORTS ?= $(patsubst %/,%,$(dir $(POWER_SLICE_RUN)))

# Valid share of an active line of a 12G-SDI stream: 594 Mpixel/s at 1.0625 GHz
POWER_DUTY ?= 0.559

# The top's own units are its direct instances
POWER_TOP_DEPTH := 1

# =============================================================================
# Power by group, kind and unit
# =============================================================================

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: scripts/power_breakdown.py scripts/layout_files.py scripts/check_floorplan.py
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/power_breakdown.py --signoff $(POWER_SLICE_RUN) --duty $(POWER_DUTY) \
	    > $(POWER_REPORTS)/hga_slice.power.rpt || { rm -f $(POWER_REPORTS)/hga_slice.power.rpt; exit 1; }
	python3 scripts/power_breakdown.py --signoff $(POWER_TOP_RUN) --depth $(POWER_TOP_DEPTH) --duty $(POWER_DUTY) \
	    > $(POWER_REPORTS)/hga_top.power.rpt || { rm -f $(POWER_REPORTS)/hga_top.power.rpt; exit 1; }
	@cat $(POWER_REPORTS)/hga_slice.power.rpt $(POWER_REPORTS)/hga_top.power.rpt

# Bad input: the slice's run with its instance table cut off in the middle of
# row 1,000. The target passes only if the script fails on that row.
POWER_BAD_RUN := $(POWER_REPORTS)/bad/hga_slice

power-breakdown-bad: scripts/power_breakdown.py
	@rm -rf $(POWER_BAD_RUN)
	@mkdir -p $(POWER_BAD_RUN)/power
	cp $(POWER_SLICE_RUN)/report.json $(POWER_BAD_RUN)/
	ln -s $(abspath $(POWER_SLICE_RUN))/layout $(abspath $(POWER_SLICE_RUN))/activity $(POWER_BAD_RUN)/
	head -n 1000 $(POWER_SLICE_RUN)/power/instances.tsv | head -c -5 > $(POWER_BAD_RUN)/power/instances.tsv
	@if python3 scripts/power_breakdown.py --signoff $(POWER_BAD_RUN) --config signoff/hga_slice.toml \
	        > $(POWER_BAD_RUN)/power.log 2>&1; then \
	    cat $(POWER_BAD_RUN)/power.log; echo "power_breakdown.py passed a cut instance table"; exit 1; fi
	@cat $(POWER_BAD_RUN)/power.log
	@grep -q 'instances.tsv:1000: cannot parse' $(POWER_BAD_RUN)/power.log \
	    || { echo "power_breakdown.py failed for another reason than the cut row"; exit 1; }

# =============================================================================
# Activity by unit
# =============================================================================

.PHONY: activity-by-unit activity-by-unit-bad
activity-by-unit: scripts/activity_by_unit.py scripts/power_breakdown.py
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/activity_by_unit.py --signoff $(POWER_SLICE_RUN) \
	    > $(POWER_REPORTS)/hga_slice.activity.rpt || { rm -f $(POWER_REPORTS)/hga_slice.activity.rpt; exit 1; }
	python3 scripts/activity_by_unit.py --signoff $(POWER_TOP_RUN) --depth $(POWER_TOP_DEPTH) \
	    > $(POWER_REPORTS)/hga_top.activity.rpt || { rm -f $(POWER_REPORTS)/hga_top.activity.rpt; exit 1; }
	@cat $(POWER_REPORTS)/hga_slice.activity.rpt $(POWER_REPORTS)/hga_top.activity.rpt

# Bad input: the slice's activity cut off in the middle of line 1,000
ACTIVITY_BAD_RUN := $(POWER_REPORTS)/bad/hga_slice_activity

activity-by-unit-bad: scripts/activity_by_unit.py scripts/power_breakdown.py
	@rm -rf $(ACTIVITY_BAD_RUN)
	@mkdir -p $(ACTIVITY_BAD_RUN)/activity
	cp $(POWER_SLICE_RUN)/report.json $(ACTIVITY_BAD_RUN)/
	ln -s $(abspath $(POWER_SLICE_RUN))/power $(ACTIVITY_BAD_RUN)/
	head -n 1000 $(POWER_SLICE_RUN)/activity/activity.tcl | head -c -5 > $(ACTIVITY_BAD_RUN)/activity/activity.tcl
	@if python3 scripts/activity_by_unit.py --signoff $(ACTIVITY_BAD_RUN) \
	        > $(ACTIVITY_BAD_RUN)/activity.log 2>&1; then \
	    cat $(ACTIVITY_BAD_RUN)/activity.log; echo "activity_by_unit.py passed a cut activity file"; exit 1; fi
	@cat $(ACTIVITY_BAD_RUN)/activity.log
	@grep -q 'activity.tcl:1000: cannot parse' $(ACTIVITY_BAD_RUN)/activity.log \
	    || { echo "activity_by_unit.py failed for another reason than the cut line"; exit 1; }
