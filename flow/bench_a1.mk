# -----------------------------------------------------------------------------
# bench_a1.mk : overlay run of revision A1 on RTL
# -----------------------------------------------------------------------------

# The run takes the A1 testbench from the patched copy. a1-bench runs it on the
# A1 RTL, and a1-bench-base on the frozen RTL, where it must fail. A1_GRADE
# sets the core period, and each grade's runs have folders of their own.
A1_GRADE           ?= standard
A1_PERIOD_standard := 0.9412
A1_PERIOD_fast     := 0.8417
A1_RUNS            := $(if $(filter fast,$(A1_GRADE)),_fast)
$(if $(A1_PERIOD_$(A1_GRADE)),,$(error A1_GRADE '$(A1_GRADE)' is neither standard nor fast))

A1_BENCH_RTL   ?= $(A1_SRC)
A1_BENCH_DIR   ?= $(A1_DIR)/bench$(A1_RUNS)
A1_BENCH_TEST  := a1_overlay
A1_PLUSARGS    := +test=$(A1_BENCH_TEST) +period_ns=$(A1_PERIOD_$(A1_GRADE))
A1_BENCH_FILES := rtl/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
                  tb/hga_tb_pkg.sv tb/hga_scoreboard.sv tb/hga_tb.sv

# =============================================================================
# Runs
# =============================================================================

.PHONY: a1-bench a1-bench-base
a1-bench: $(A1_SRC)/patched
	@mkdir -p $(A1_BENCH_DIR)
	printf '%s\n' $(addprefix $(A1_BENCH_RTL)/,$(RTL_FILES)) $(addprefix $(A1_SRC)/,$(A1_BENCH_FILES)) \
	    > $(A1_BENCH_DIR)/files.f
	$(call rtl_simulation,$(A1_BENCH_DIR)/files.f,hga_tb,$(A1_BENCH_DIR)/simulation.log,$(A1_PLUSARGS))
	@grep -h '^NOTE overlay\|^ERROR\|^FIGURE\|^BENCH' $(A1_BENCH_DIR)/simulation.log
	@tail -n 1 $(A1_BENCH_DIR)/simulation.log | grep -q '^BENCH PASS$$'

# Bad input: the frozen RTL still shows the overlay on zone-0 pixels. The run
# must fail, and every error that it prints must be a false-color mismatch.
comma       := ,
A1_MISMATCH := ^ERROR cycle [0-9]*: slice [0-9]* fc_data [0-9a-f]*$(comma) expected
A1_BASE_DIR := $(A1_DIR)/bench_base$(A1_RUNS)

a1-bench-base: $(A1_SRC)/patched
	@mkdir -p $(A1_BASE_DIR)
	@$(OWN_MAKE) a1-bench A1_BENCH_RTL=. A1_BENCH_DIR=$(A1_BASE_DIR) > $(A1_BASE_DIR)/bench.log 2>&1 || true
	@cat $(A1_BASE_DIR)/bench.log; \
	    if grep -q '$(A1_MISMATCH)' $(A1_BASE_DIR)/bench.log \
	        && ! grep '^ERROR cycle' $(A1_BASE_DIR)/bench.log | grep -v -q '$(A1_MISMATCH)'; then exit 1; fi; \
	    echo "the run did not fail with false-color mismatches alone"; exit 0

# =============================================================================
# Overlay run on the routed slice
# =============================================================================

# The same run with every slice taken from the routed A1 netlist, from X,
# with the kit's cell models at zero delay. The rest of the block is RTL.
A1_NETLIST_DIR  := $(A1_DIR)/bench_netlist$(A1_RUNS)
A1_TOP_RTL      := hga_sync_2ff hga_reset_sync hga_reg_frontend hga_reg_responder hga_cfg_broadcast \
                   hga_readout_arbiter hga_metadata hga_pixel_io hga_top
A1_BENCH_ONLY   := tb/models/ICGx1_ASAP7_75t_R.sv tb/hga_tb_pkg.sv tb/hga_scoreboard.sv tb/hga_tb.sv

A1_BENCH_NETLIST ?= $(A1_DIR)/final.v

.PHONY: a1-bench-netlist a1-bench-netlist-base
a1-bench-netlist: $(A1_SRC)/patched $(A1_BENCH_NETLIST)
	@mkdir -p $(A1_NETLIST_DIR)
	$(call rvt_copy,$(A1_BENCH_NETLIST),$(A1_NETLIST_DIR)/hga_slice.v)
	printf '%s\n' $(SIM_MODELS) $(A1_NETLIST_DIR)/hga_slice.v \
	    $(foreach unit,$(A1_TOP_RTL),$(A1_SRC)/rtl/$(unit).sv) $(addprefix $(A1_SRC)/,$(A1_BENCH_ONLY)) \
	    > $(A1_NETLIST_DIR)/files.f
	$(call rtl_simulation,$(A1_NETLIST_DIR)/files.f,hga_tb,$(A1_NETLIST_DIR)/simulation.log,-nospecify $(A1_PLUSARGS))
	@grep -h '^NOTE overlay\|^ERROR\|^FIGURE\|^BENCH' $(A1_NETLIST_DIR)/simulation.log
	@tail -n 1 $(A1_NETLIST_DIR)/simulation.log | grep -q '^BENCH PASS$$'

# Bad input: the same run on the routed slice of the base, which must fail
# with false-color mismatches alone
A1_NETLIST_BASE_DIR := $(A1_DIR)/bench_netlist_base$(A1_RUNS)

a1-bench-netlist-base: $(A1_SRC)/patched $(SLICE_DIR)/final.v
	@mkdir -p $(A1_NETLIST_BASE_DIR)
	@$(OWN_MAKE) a1-bench-netlist A1_BENCH_NETLIST=$(SLICE_DIR)/final.v A1_NETLIST_DIR=$(A1_NETLIST_BASE_DIR) \
	    > $(A1_NETLIST_BASE_DIR)/bench.log 2>&1 || true
	@grep -h '^BENCH\|^ERROR' $(A1_NETLIST_BASE_DIR)/bench.log | head -n 5; \
	    if grep -q '$(A1_MISMATCH)' $(A1_NETLIST_BASE_DIR)/bench.log \
	        && ! grep '^ERROR cycle' $(A1_NETLIST_BASE_DIR)/bench.log | grep -v -q '$(A1_MISMATCH)'; then exit 1; fi; \
	    echo "the run did not fail with false-color mismatches alone"; exit 0

# =============================================================================
# Bad inputs
# =============================================================================

# Both runs that must fail, at the grade's period
.PHONY: a1-bench-bad
a1-bench-bad:
	$(call run_checks,a1-bench-base a1-bench-netlist-base,fail)
