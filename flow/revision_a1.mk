# -----------------------------------------------------------------------------
# revision_a1.mk : sources of revision A1, the overlay fix
# -----------------------------------------------------------------------------

# Revision A1 changes the false-color overlay select. The frozen RTL,
# testbench and model stay as they are: make copies them and applies the
# patches of eco/hga_slice_a1/ to the copy. The copy's vectors are then
# written again by its own model, because the overlay change moves some of
# the expected false-color words.
A1_DIR      := $(BUILD)/hga_slice_a1
A1_SRC      := $(A1_DIR)/src
A1_PATCHES  := $(sort $(wildcard eco/hga_slice_a1/*.patch))
A1_COPIED   := rtl tb model tests/cases tests/unit
A1_SOURCES  := $(RTL_FILES) $(wildcard rtl/models/*.sv tb/*.sv tb/models/*.sv model/*.py model/tests/*.py tests/cases/* tests/unit/*)

# =============================================================================
# Patched copy
# =============================================================================

$(A1_SRC).inputs: $(A1_SOURCES) $(A1_PATCHES) FORCE
	$(call stamp_inputs,)

$(A1_SRC)/patched: $(A1_SRC).inputs
	@rm -rf $(A1_SRC)
	@mkdir -p $(A1_SRC)/tests
	cp -r rtl tb model $(A1_SRC)/
	cp -r tests/cases tests/unit $(A1_SRC)/tests/
	$(foreach patch,$(A1_PATCHES),patch -p1 -s -d $(A1_SRC) < $(patch) &&) true
	@find $(A1_SRC) -name '*.orig' -delete
	python3 $(A1_SRC)/model/make_vectors.py --out $(A1_SRC)/tests/cases
	@touch $@

.PHONY: a1-sources
a1-sources: $(A1_SRC)/patched

include flow/bench_a1.mk
