# -----------------------------------------------------------------------------
# power.mk : power by group, kind and unit, and activity by unit
# -----------------------------------------------------------------------------

# Sign-off runs of both levels, of either grade. The top's run finds the
# slice's run that it counted through its own report, and it must be the
# slice's run named here.
POWER_SLICE_RUN ?= $(BUILD)/signoff/hga_slice
POWER_TOP_RUN   ?= $(BUILD)/signoff/hga_top

# Reports go beside the run folders unless another folder is named, and take
# each run's name
POWER_REPORTS ?= $(patsubst %/,%,$(dir $(POWER_SLICE_RUN)))
SLICE_POWER    = $(POWER_REPORTS)/$(notdir $(POWER_SLICE_RUN))
TOP_POWER      = $(POWER_REPORTS)/$(notdir $(POWER_TOP_RUN))

# A 12G-SDI stream carries 594 Mpixel/s on an active line. The valid share
# follows from each run's own clock: 0.559 at 1.0625 GHz, 0.500 at 1.188 GHz.
POWER_PIXEL_RATE ?= 594

# The top's own units are its direct instances
POWER_TOP_DEPTH := 1

# =============================================================================
# Power by group, kind and unit
# =============================================================================

.PHONY: power-breakdown power-breakdown-bad
power-breakdown: scripts/power_breakdown.py scripts/layout_files.py scripts/check_floorplan.py
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/power_breakdown.py --signoff $(POWER_SLICE_RUN) --pixel-rate $(POWER_PIXEL_RATE) \
	    > $(SLICE_POWER).power.rpt || { rm -f $(SLICE_POWER).power.rpt; exit 1; }
	python3 scripts/power_breakdown.py --signoff $(POWER_TOP_RUN) --depth $(POWER_TOP_DEPTH) \
	    --pixel-rate $(POWER_PIXEL_RATE) --level-run $(POWER_SLICE_RUN) \
	    > $(TOP_POWER).power.rpt || { rm -f $(TOP_POWER).power.rpt; exit 1; }
	@cat $(SLICE_POWER).power.rpt $(TOP_POWER).power.rpt

# Bad inputs: the slice's run with its instance table cut off in the middle
# of row 1,000, and the top's run held to a slice run that it did not count
# (the cut copy). The target passes only if the script fails on each, for
# that reason.
POWER_BAD_RUN = $(POWER_REPORTS)/bad/$(notdir $(POWER_SLICE_RUN))

power-breakdown-bad: scripts/power_breakdown.py
	@rm -rf $(POWER_BAD_RUN)
	@mkdir -p $(POWER_BAD_RUN)/power
	cp $(POWER_SLICE_RUN)/report.json $(POWER_BAD_RUN)/
	ln -s $(abspath $(POWER_SLICE_RUN))/layout $(abspath $(POWER_SLICE_RUN))/activity $(POWER_BAD_RUN)/
	head -n 1000 $(POWER_SLICE_RUN)/power/instances.tsv | head -c -5 > $(POWER_BAD_RUN)/power/instances.tsv
	@if python3 scripts/power_breakdown.py --signoff $(POWER_BAD_RUN) \
	        --config signoff/$(notdir $(POWER_SLICE_RUN)).toml > $(POWER_BAD_RUN)/power.log 2>&1; then \
	    cat $(POWER_BAD_RUN)/power.log; echo "power_breakdown.py passed a cut instance table"; exit 1; fi
	@cat $(POWER_BAD_RUN)/power.log
	@grep -q 'instances.tsv:1000: cannot parse' $(POWER_BAD_RUN)/power.log \
	    || { echo "power_breakdown.py failed for another reason than the cut row"; exit 1; }
	@if python3 scripts/power_breakdown.py --signoff $(POWER_TOP_RUN) --depth $(POWER_TOP_DEPTH) \
	        --level-run $(POWER_BAD_RUN) > $(POWER_BAD_RUN)/level.log 2>&1; then \
	    cat $(POWER_BAD_RUN)/level.log; echo "power_breakdown.py passed a slice run that the top did not count"; exit 1; fi
	@cat $(POWER_BAD_RUN)/level.log
	@grep -q 'counted hga_slice from the run in .*, not from $(POWER_BAD_RUN)' $(POWER_BAD_RUN)/level.log \
	    || { echo "power_breakdown.py failed for another reason than the slice run"; exit 1; }

# =============================================================================
# Activity by unit
# =============================================================================

.PHONY: activity-by-unit activity-by-unit-bad
activity-by-unit: scripts/activity_by_unit.py scripts/power_breakdown.py
	@mkdir -p $(POWER_REPORTS)
	python3 scripts/activity_by_unit.py --signoff $(POWER_SLICE_RUN) \
	    > $(SLICE_POWER).activity.rpt || { rm -f $(SLICE_POWER).activity.rpt; exit 1; }
	python3 scripts/activity_by_unit.py --signoff $(POWER_TOP_RUN) --depth $(POWER_TOP_DEPTH) \
	    > $(TOP_POWER).activity.rpt || { rm -f $(TOP_POWER).activity.rpt; exit 1; }
	@cat $(SLICE_POWER).activity.rpt $(TOP_POWER).activity.rpt

# Bad input: the slice's activity cut off in the middle of line 1,000
ACTIVITY_BAD_RUN = $(POWER_REPORTS)/bad/$(notdir $(POWER_SLICE_RUN))_activity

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
