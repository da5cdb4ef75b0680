# -----------------------------------------------------------------------------
# bench_a1.mk : overlay run of revision A1 on RTL
# -----------------------------------------------------------------------------

# The run takes the A1 testbench from the patched copy. a1-bench runs it on the
# A1 RTL, and a1-bench-base on the frozen RTL, where it must fail.
A1_BENCH_RTL   ?= $(A1_SRC)
A1_BENCH_DIR   ?= $(A1_DIR)/bench
A1_BENCH_TEST  := a1_overlay
A1_PLUSARGS    := +test=$(A1_BENCH_TEST) +period_ns=0.9412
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
A1_BASE_DIR := $(A1_DIR)/bench_base

a1-bench-base: $(A1_SRC)/patched
	@mkdir -p $(A1_BASE_DIR)
	@$(OWN_MAKE) a1-bench A1_BENCH_RTL=. A1_BENCH_DIR=$(A1_BASE_DIR) > $(A1_BASE_DIR)/bench.log 2>&1 || true
	@cat $(A1_BASE_DIR)/bench.log; \
	    if grep -q '$(A1_MISMATCH)' $(A1_BASE_DIR)/bench.log \
	        && ! grep '^ERROR cycle' $(A1_BASE_DIR)/bench.log | grep -v -q '$(A1_MISMATCH)'; then exit 1; fi; \
	    echo "the run did not fail with false-color mismatches alone"; exit 0
