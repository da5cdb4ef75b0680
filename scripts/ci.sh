#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : integration checks of every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: a name and a command; its log goes to $LOGS/NAME.log and its
# verdict to $LOGS/NAME.result
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)" > "$LOGS/$name.result"
    else
        {
            echo "FAIL  $name  ($((SECONDS - start)) s)"
            tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
        } > "$LOGS/$name.result"
    fi
    cat "$LOGS/$name.result"
}

# A step that must fail: a check of the project's own, fed a bad input
step_fails() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "FAIL  $name  (passed on a bad input, $((SECONDS - start)) s)" > "$LOGS/$name.result"
    else
        echo "PASS  $name  (failed on its bad input as it must, $((SECONDS - start)) s)" > "$LOGS/$name.result"
    fi
    cat "$LOGS/$name.result"
}

# The three lanes share no build stage, so they run side by side on the
# 15 cores: 6 + 6 + 2 threads, and the layout's fixed 8 while the layout lane
# synthesizes and places.

# Testbench and coverage of the top, then the mutants of the top's draw,
# which spans the RTL of both levels
lane_bench() {
    step bench_top    make bench-top THREADS=6 BUILD=$BUILD
    step mutants      make mutants THREADS=6 BUILD=$BUILD
}

# Slice through global placement, its equivalence with the RTL, the
# floorplan check with its bad input, and the early sign-off of both levels
# at both grades. The floorplan check lays out the slice to its views and
# places the top. Last, the testbench's runs at the fast grade's 841.7 ps,
# which the sign-off command takes from the design file of the fast top.
lane_layout() {
    step place_slice  make place-slice THREADS=6 BUILD=$BUILD
    step equiv_slice  make equiv-slice THREADS=6 BUILD=$BUILD EQ_NETLIST=$BUILD/hga_slice/placed.v
    step floorplan    make check-floorplan THREADS=6 BUILD=$BUILD
    step_fails floorplan_bad  make check-floorplan-bad THREADS=6 BUILD=$BUILD
    step early_slice  make early-slice THREADS=6 BUILD=$BUILD
    step early_top    make early-top THREADS=6 BUILD=$BUILD
    step early_slice_fast signoff run signoff/hga_slice_fast.toml --early $BUILD/hga_slice/placed.def \
                          --out $BUILD/hga_slice/early_fast -j 6
    step early_top_fast   signoff run signoff/hga_top_fast.toml --early $BUILD/hga_top/synth.v \
                          --out $BUILD/hga_top/early_fast -j 6
    step bench_top_fast   signoff run signoff/hga_top_fast.toml --only lock,design,bench \
                          --out $BUILD/signoff/bench_top_fast -j 6
}

# Reference model and unit benches, the register port bench at the top's
# ports with its bad input (the front end lowering cfg_ack early), then
# revision A1's sources: its model, its testbench's twelve runs under
# sign-off, its overlay run, and that run on the frozen RTL, which must fail;
# last the testbench and coverage at the slice's level, which this lane has
# time for
lane_model() {
    step model        make model
    step units        make units
    step reg_hold     make reg-hold THREADS=2 BUILD=$BUILD
    step_fails reg_hold_bad  make reg-hold-bad THREADS=2 BUILD=$BUILD
    step model_a1     make model-a1 BUILD=$BUILD
    step bench_a1     make bench-a1 THREADS=2 BUILD=$BUILD
    step overlay_a1   make a1-bench BUILD=$BUILD
    step_fails overlay_a1_base  make a1-bench-base BUILD=$BUILD
    step bench_slice  make bench-slice THREADS=4 BUILD=$BUILD
}

# The sign-off runs and the layout both need the run-time SRAM view first
make kit BUILD=$BUILD > "$LOGS/kit.log" 2>&1 || { cat "$LOGS/kit.log"; echo "ci: 0 passed, 1 failed"; exit 1; }

lane_bench &
lane_layout &
lane_model &
wait

echo
passed=$(grep -l '^PASS' "$LOGS"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$LOGS"/*.result | wc -l)
expected=20
if [ $((passed + failed)) -ne $expected ]; then
    echo "ci: $((passed + failed)) of $expected steps left a result"
    failed=$((expected - passed))
fi
if [ "$failed" -ne 0 ]; then
    echo "failed: $(grep -l '^FAIL' "$LOGS"/*.result | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
