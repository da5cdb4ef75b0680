# -----------------------------------------------------------------------------
# own_checks.mk : project checks beside the sign-off command
# -----------------------------------------------------------------------------

OWN_DIR := $(BUILD)/own

# Netlists, parasitics and chain reports of both levels. Until both levels
# are routed, the placed netlists stand in, with no wires and no clock tree.
SLICE_NETLIST ?= $(SLICE_DIR)/placed.v
TOP_NETLIST   ?= $(TOP_DIR)/placed.v
SLICE_SPEF    ?=
TOP_SPEF      ?=
SLICE_CHAINS  ?= $(SLICE_DIR)/reports/scan_chains.rpt
TOP_CHAINS    ?= $(TOP_DIR)/reports/scan_chains.rpt

# Sign-off reports that hold the IR drop of each level
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/hga_slice/report.json
TOP_SIGNOFF_REPORT   ?= $(BUILD)/signoff/hga_top/report.json

CORNER_LIBS_ss := $(SS_LIBS)
CORNER_LIBS_ff := $(FF_LIBS)
CORNER_LIBS_tt := $(TT_LIBS)

# Sub-makes read the same makefiles as this one
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call bad_case,LOG,EXPECTED,UNEXPECTED) : shows a check's log and keeps its
# failure, but exits 0 when it failed for another reason than the bad input
define bad_case
	@cat $(1); if grep -q -- '$(2)' $(1) $(if $(3),&& ! grep -q -- '$(3)' $(1)); then exit 1; fi; \
	    echo "the check did not fail with '$(2)' alone"; exit 0
endef

# =============================================================================
# Flat timing
# =============================================================================

# One session for each check, corner and mode. Each SPEF may hold @CORNER@.
# Revision B is timed with its own copy of the top's constraints
TOP_SDC_DIR ?= constraints

FLAT_ENV = LEF_FILES="$(LEF_FILES)" \
           SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
           SLICE_SPEF="$(SLICE_SPEF)" TOP_SPEF="$(TOP_SPEF)" TOP_SDC_DIR=$(TOP_SDC_DIR)
FLAT_INPUTS = $(SLICE_NETLIST) $(TOP_NETLIST) $(SRAM_RUN_LIB) \
              $(wildcard $(TOP_SDC_DIR)/hga_top.*.sdc $(TOP_SDC_DIR)/hga_top_fast.*.sdc) scripts/flat_design.tcl

flat_part = $(word $(1),$(subst _, ,$*))

# Constraints that a bad case adds
FLAT_EXTRA_SDC ?=

# Grades timed, and the core period that each one's setup report must show
GRADES ?= standard fast

PERIOD_standard := 941.2
PERIOD_fast     := 841.7

# Each grade has its own constraints in both modes, so every session runs at
# each grade named
FLAT_SESSIONS := setup_ss_func setup_ss_shift hold_ff_func hold_ff_shift

flat_prefix_standard := flat-
flat_prefix_fast     := flat-fast-

FLAT_TARGETS = $(foreach grade,$(filter standard fast,$(GRADES)),$(addprefix $(flat_prefix_$(grade)),$(FLAT_SESSIONS)))

# $(call flat_session,GRADE,NAME) : the session $* at GRADE, with its report
# and log named NAME
define flat_session
	@mkdir -p $(OWN_DIR)
	@$(FLAT_ENV) GRADE=$(1) CHECK=$(call flat_part,1) CORNER=$(call flat_part,2) MODE=$(call flat_part,3) \
	    LIBERTY_FILES="$(CORNER_LIBS_$(call flat_part,2)) $(SRAM_RUN_LIB)" \
	    REPORT=$(OWN_DIR)/$(2).rpt EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	    $(LAYOUT_RUN) scripts/flat_timing.tcl > $(OWN_DIR)/$(2).log 2>&1; \
	    status=$$?; if grep -q '^flat ' $(OWN_DIR)/$(2).log; then grep -h '^flat ' $(OWN_DIR)/$(2).log | sed 's/$$/, $(1) grade/'; \
	    else tail -n 20 $(OWN_DIR)/$(2).log; fi; \
	    exit $$status
	$(if $(filter setup_ss_func,$*),@grep -Eq '^ +$(PERIOD_$(1)) +$(PERIOD_$(1)) +clock core_clk \(rise edge\)$$' \
	    $(OWN_DIR)/$(2).rpt || { echo "flat setup at the $(1) grade did not time core_clk at $(PERIOD_$(1)) ps"; exit 1; })
endef

.PHONY: flat-timing flat-timing-bad flat-timing-fast-bad \
        $(addprefix flat-,$(FLAT_SESSIONS)) $(addprefix flat-fast-,$(FLAT_SESSIONS))
$(addprefix flat-,$(FLAT_SESSIONS)): flat-%: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call flat_session,standard,flat_$*)

$(addprefix flat-fast-,$(FLAT_SESSIONS)): flat-fast-%: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call flat_session,fast,flat_fast_$*)

flat-timing:
	@if [ -z "$(strip $(FLAT_TARGETS))" ] || [ -n "$(filter-out standard fast,$(GRADES))" ]; then \
	    echo "flat timing: GRADES '$(GRADES)' names no grade or an unknown one (standard, fast)"; exit 1; fi
	@status=0; for session in $(FLAT_TARGETS); do \
	    $(OWN_MAKE) $$session || status=1; done; exit $$status

# Bad input: a setup uncertainty longer than the core period
flat-timing-bad:
	@mkdir -p $(OWN_DIR)/bad
	@$(OWN_MAKE) flat-setup_ss_func FLAT_EXTRA_SDC=tests/cases/wide_uncertainty.sdc \
	    OWN_DIR=$(OWN_DIR)/bad > $(OWN_DIR)/bad/flat_timing.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/flat_timing.log,flat setup fails in func at ss)

# Bad input of the fast grade: 99.5 ps more setup uncertainty, the distance
# between the two periods. The fast session must fail on it unless the layout
# meets 841.7 ps by that much, and one that timed 941.2 ps by mistake would
# pass on a layout that meets the fast period.
FAST_BAD_SDC = $(OWN_DIR)/bad/fast_uncertainty.sdc

flat-timing-fast-bad:
	@mkdir -p $(OWN_DIR)/bad
	@echo 'set_clock_uncertainty -setup 127.5 [get_clocks core_clk]' > $(FAST_BAD_SDC)
	@$(OWN_MAKE) flat-fast-setup_ss_func FLAT_EXTRA_SDC=$(FAST_BAD_SDC) \
	    OWN_DIR=$(OWN_DIR)/bad > $(OWN_DIR)/bad/flat_timing_fast.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/flat_timing_fast.log,flat setup fails in func at ss)

# =============================================================================
# Clock insertion and skew
# =============================================================================

# Judged at the slow corner, the others for information. Both grades share
# one layout and one tree, whose arrivals do not depend on the period, so
# the standard grade's constraints serve both and the check runs once.
INSERTION_CORNERS := ff tt ss

.PHONY: clock-insertion clock-insertion-bad $(addprefix clock-insertion-,$(INSERTION_CORNERS))
$(addprefix clock-insertion-,$(INSERTION_CORNERS)): clock-insertion-%: $(FLAT_INPUTS) scripts/clock_insertion.tcl
	@mkdir -p $(OWN_DIR)
	@$(FLAT_ENV) GRADE=standard CORNER=$* MODE=func ENFORCE=$(if $(filter ss,$*),1,0) \
	    LIBERTY_FILES="$(CORNER_LIBS_$*) $(SRAM_RUN_LIB)" \
	    REPORT=$(OWN_DIR)/clock_insertion_$*.rpt EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	    $(LAYOUT_RUN) scripts/clock_insertion.tcl > $(OWN_DIR)/clock_insertion_$*.log 2>&1; \
	    status=$$?; grep -h '^clk ' $(OWN_DIR)/clock_insertion_$*.log || tail -n 20 $(OWN_DIR)/clock_insertion_$*.log; \
	    exit $$status

clock-insertion:
	@status=0; for corner in $(INSERTION_CORNERS); do \
	    $(OWN_MAKE) clock-insertion-$$corner || status=1; done; exit $$status

# Bad input: a source latency that no tree can absorb
clock-insertion-bad:
	@mkdir -p $(OWN_DIR)/bad
	@$(OWN_MAKE) clock-insertion-ss FLAT_EXTRA_SDC=tests/cases/late_source.sdc \
	    OWN_DIR=$(OWN_DIR)/bad > $(OWN_DIR)/bad/clock_insertion.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/clock_insertion.log,insertion or skew over its limit)

# =============================================================================
# Netlist simulations
# =============================================================================

SIM_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
              $(PLATFORM_DIR)/verilog/stdcell/empty.v rtl/models/fakeregfile_128x64.sv

# The kit models its cells in RVT alone. Every flavour has the same function,
# so the simulated copy of a netlist names the RVT cell throughout.
rvt_copy = sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(1) > $(2)

# =============================================================================
# Scan shift
# =============================================================================

SCAN_SLICE_DIR ?= $(OWN_DIR)/scan_slice
SCAN_TOP_DIR   ?= $(OWN_DIR)/scan_top
SCAN_SCRIPTS   := scripts/scan_shift/chain_lengths.py tests/scan/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SLICE_NETLIST) $(SLICE_CHAINS) $(SCAN_SCRIPTS)
	@mkdir -p $(SCAN_SLICE_DIR)
	python3 scripts/scan_shift/chain_lengths.py --slice-report $(SLICE_CHAINS) \
	    --slice-netlist $(SLICE_NETLIST) --out $(SCAN_SLICE_DIR)/lengths.f
	$(call rvt_copy,$(SLICE_NETLIST),$(SCAN_SLICE_DIR)/hga_slice.v)
	printf '%s\n' $(SIM_MODELS) $(SCAN_SLICE_DIR)/hga_slice.v tests/scan/scan_shift_tb.sv \
	    | cat - $(SCAN_SLICE_DIR)/lengths.f > $(SCAN_SLICE_DIR)/files.f
	$(call netlist_simulation,$(SCAN_SLICE_DIR)/files.f,scan_shift_tb,$(SCAN_SLICE_DIR)/simulation.log)
	@grep -h '^chain\|^SCAN' $(SCAN_SLICE_DIR)/simulation.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_SLICE_DIR)/simulation.log

scan-shift-top: $(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_CHAINS) $(TOP_CHAINS) $(SCAN_SCRIPTS)
	@mkdir -p $(SCAN_TOP_DIR)
	python3 scripts/scan_shift/chain_lengths.py --slice-report $(SLICE_CHAINS) \
	    --slice-netlist $(SLICE_NETLIST) --top-report $(TOP_CHAINS) --top-netlist $(TOP_NETLIST) \
	    --out $(SCAN_TOP_DIR)/lengths.f
	$(call rvt_copy,$(SLICE_NETLIST),$(SCAN_TOP_DIR)/hga_slice.v)
	$(call rvt_copy,$(TOP_NETLIST),$(SCAN_TOP_DIR)/hga_top.v)
	printf '%s\n' $(SIM_MODELS) $(SCAN_TOP_DIR)/hga_slice.v $(SCAN_TOP_DIR)/hga_top.v \
	    +define+SCAN_TOP tests/scan/scan_shift_tb.sv \
	    | cat - $(SCAN_TOP_DIR)/lengths.f > $(SCAN_TOP_DIR)/files.f
	$(call netlist_simulation,$(SCAN_TOP_DIR)/files.f,scan_shift_tb,$(SCAN_TOP_DIR)/simulation.log)
	@grep -h '^chain\|^SCAN' $(SCAN_TOP_DIR)/simulation.log
	@grep -q '^SCAN SHIFT PASS' $(SCAN_TOP_DIR)/simulation.log

# Bad input: the slice with the first flop of chain 0 bypassed
scan-shift-bad: $(SLICE_NETLIST) scripts/scan_shift/break_chain.py
	@mkdir -p $(OWN_DIR)/bad/scan
	python3 scripts/scan_shift/break_chain.py --netlist $(SLICE_NETLIST) --chain 0 \
	    --out $(OWN_DIR)/bad/scan/hga_slice_cut.v
	@$(OWN_MAKE) scan-shift-slice SLICE_NETLIST=$(OWN_DIR)/bad/scan/hga_slice_cut.v \
	    SCAN_SLICE_DIR=$(OWN_DIR)/bad/scan > $(OWN_DIR)/bad/scan_shift.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/scan_shift.log,chain 0 does not shift,chain [1-9][0-9]* does not shift)

# =============================================================================
# Four-state reset
# =============================================================================

XPROP_DIR ?= $(OWN_DIR)/xprop

.PHONY: xprop xprop-bad
xprop: $(SLICE_NETLIST) $(TOP_NETLIST) tests/xprop/xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	$(call rvt_copy,$(SLICE_NETLIST),$(XPROP_DIR)/hga_slice.v)
	$(call rvt_copy,$(TOP_NETLIST),$(XPROP_DIR)/hga_top.v)
	printf '%s\n' $(SIM_MODELS) $(XPROP_DIR)/hga_slice.v $(XPROP_DIR)/hga_top.v \
	    tests/xprop/xprop_tb.sv > $(XPROP_DIR)/files.f
	$(call netlist_simulation,$(XPROP_DIR)/files.f,xprop_tb,$(XPROP_DIR)/simulation.log)
	@grep -h 'unknown\|^read of\|^XPROP' $(XPROP_DIR)/simulation.log
	@grep -q '^XPROP PASS' $(XPROP_DIR)/simulation.log

# Bad input: ro_valid taken from a flop that no reset reaches
xprop-bad: $(TOP_NETLIST) scripts/xprop/unreset_output.py
	@mkdir -p $(OWN_DIR)/bad/xprop
	python3 scripts/xprop/unreset_output.py --netlist $(TOP_NETLIST) --port ro_valid \
	    --out $(OWN_DIR)/bad/xprop/hga_top_unreset.v
	@$(OWN_MAKE) xprop TOP_NETLIST=$(OWN_DIR)/bad/xprop/hga_top_unreset.v \
	    XPROP_DIR=$(OWN_DIR)/bad/xprop > $(OWN_DIR)/bad/xprop.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/xprop.log,ro_valid unknown)

# =============================================================================
# Floorplan measurements
# =============================================================================

.PHONY: measure-slice-bad measure-top-bad

# Bad input: every cell of the placed slice in SLVT
measure-slice-bad: $(SLICE_DIR)/placed.def tests/cases/all_slvt.sed
	@mkdir -p $(OWN_DIR)/bad
	sed -f tests/cases/all_slvt.sed $< > $(OWN_DIR)/bad/all_slvt.def
	@python3 scripts/measure_slice.py --def $(OWN_DIR)/bad/all_slvt.def $(addprefix --lef ,$(LEF_FILES)) \
	    > $(OWN_DIR)/bad/measure_slice.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/measure_slice.log,MISS SLVT share)

# Bad input: the placed top on a die four times as wide as high
measure-top-bad: $(TOP_DIR)/placed.def $(SLICE_DIR)/views/hga_slice.lef tests/cases/long_die.sed
	@mkdir -p $(OWN_DIR)/bad
	sed -f tests/cases/long_die.sed $< > $(OWN_DIR)/bad/long_die.def
	@python3 scripts/measure_top.py --def $(OWN_DIR)/bad/long_die.def \
	    $(addprefix --lef ,$(LEF_FILES) $(SLICE_DIR)/views/hga_slice.lef) > $(OWN_DIR)/bad/measure_top.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/measure_top.log,MISS aspect ratio)

# =============================================================================
# IR drop over both levels
# =============================================================================

.PHONY: ir-sum ir-sum-bad
ir-sum:
	python3 scripts/ir_sum.py --slice $(SLICE_SIGNOFF_REPORT) --top $(TOP_SIGNOFF_REPORT)

# Bad input: two small reports whose drops add to 3.1%
ir-sum-bad:
	@mkdir -p $(OWN_DIR)/bad
	@python3 scripts/ir_sum.py --slice tests/cases/ir_slice_report.json \
	    --top tests/cases/ir_top_report.json > $(OWN_DIR)/bad/ir_sum.log 2>&1 || true
	$(call bad_case,$(OWN_DIR)/bad/ir_sum.log,MISS rail)

# =============================================================================
# Register port with the request held after the acknowledge
# =============================================================================

# A directed bench at the top's ports, on RTL in four states (tests/port)
REG_HOLD_DIR ?= $(OWN_DIR)/reg_hold
REG_HOLD_RTL ?= $(RTL_FILES)
REG_HOLD_BENCH := rtl/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/port/hga_reg_hold_tb.sv

.PHONY: reg-hold reg-hold-bad
reg-hold: $(REG_HOLD_RTL) $(REG_HOLD_BENCH)
	@mkdir -p $(REG_HOLD_DIR)
	printf '%s\n' $(REG_HOLD_RTL) $(REG_HOLD_BENCH) > $(REG_HOLD_DIR)/files.f
	$(call rtl_simulation,$(REG_HOLD_DIR)/files.f,hga_reg_hold_tb,$(REG_HOLD_DIR)/simulation.log)
	@grep -h '^ERROR\|^NOTE\|hga_reg_hold_tb$$\|hga_reg_hold_tb:' $(REG_HOLD_DIR)/simulation.log | head -n 20
	@tail -n 1 $(REG_HOLD_DIR)/simulation.log | grep -q '^PASS hga_reg_hold_tb$$'

# Bad input: the front end's ANSWER state lowers cfg_ack while the registered
# request is still high
REG_HOLD_BAD := $(OWN_DIR)/bad/reg_hold

reg-hold-bad: rtl/hga_reg_frontend.sv tests/port/ack_before_req_low.sed
	@mkdir -p $(REG_HOLD_BAD)
	sed -f tests/port/ack_before_req_low.sed rtl/hga_reg_frontend.sv > $(REG_HOLD_BAD)/hga_reg_frontend.sv
	@cmp -s rtl/hga_reg_frontend.sv $(REG_HOLD_BAD)/hga_reg_frontend.sv && echo "the bad input equals the RTL" || true
	@$(OWN_MAKE) reg-hold REG_HOLD_DIR=$(REG_HOLD_BAD) \
	    REG_HOLD_RTL="$(filter-out rtl/hga_reg_frontend.sv,$(RTL_FILES)) $(REG_HOLD_BAD)/hga_reg_frontend.sv" \
	    > $(REG_HOLD_BAD).log 2>&1 || true
	$(call bad_case,$(REG_HOLD_BAD).log,cfg_ack fell with cfg_req held high)

# =============================================================================
# All checks
# =============================================================================

# The layout checks read the routed netlists alone. ir-sum reads both
# levels' sign-off reports, so it runs after those runs.
OWN_LAYOUT_CHECKS := flat-timing clock-insertion scan-shift-slice scan-shift-top xprop \
                     measure-slice measure-top spare-reach
OWN_CHECKS        := $(OWN_LAYOUT_CHECKS) ir-sum reg-hold

# Each bad case passes here when its check fails on it. Revision B is a
# deliverable of the standard grade alone.
OWN_BAD_CASES := $(if $(filter standard,$(GRADES)),flat-timing-bad) $(if $(filter fast,$(GRADES)),flat-timing-fast-bad) \
                 clock-insertion-bad scan-shift-bad xprop-bad measure-slice-bad measure-top-bad ir-sum-bad reg-hold-bad \
                 $(if $(filter standard,$(GRADES)),check-eco-sdc-bad)

# $(call run_checks,TARGETS,OUTCOME) : OUTCOME is pass for the checks and
# fail for their bad cases
define run_checks
	@mkdir -p $(OWN_DIR)/logs
	@passed=0; failed=0; for target in $(1); do \
	    if $(OWN_MAKE) $$target > $(OWN_DIR)/logs/$$target.log 2>&1; then outcome=pass; else outcome=fail; fi; \
	    if [ $$outcome = $(2) ]; then passed=$$((passed + 1)); verdict=PASS; \
	    else failed=$$((failed + 1)); verdict=FAIL; fi; \
	    printf '%-4s  %-20s %s\n' $$verdict $$target "$$(grep -v '^make' $(OWN_DIR)/logs/$$target.log | tail -n 1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

.PHONY: own-checks own-layout-checks own-checks-bad
own-checks:
	$(call run_checks,$(OWN_CHECKS),pass)

own-layout-checks:
	$(call run_checks,$(OWN_LAYOUT_CHECKS),pass)

own-checks-bad:
	$(call run_checks,$(OWN_BAD_CASES),fail)
