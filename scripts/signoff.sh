#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh : every level to GDS, sign-off and own checks
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# The verdict of one whole sign-off run's log: PASS, OPEN or FAIL on the
# first line, then the open rows. Only PASS exits 0.
verdict_of() {
    local log=$1
    local verdict
    verdict=$(grep -h '^SIGNOFF ' "$log" | tail -n 1)
    case "$verdict" in
        "SIGNOFF PASS "*)
            echo PASS
            return 0
            ;;
        "SIGNOFF OPEN "*)
            echo OPEN
            echo "$verdict"
            grep -h '\[open: ' "$log" | head -n 40 | sed 's/^ */  /'
            return 1
            ;;
        *)
            echo FAIL
            echo "${verdict:-no verdict line}"
            return 1
            ;;
    esac
}

# scripts/signoff.sh --verdict LOG judges one log and does nothing else
if [ "${1:-}" = "--verdict" ]; then
    verdict_of "$2"
    exit $?
fi

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
SIGNOFF_THREADS=${SIGNOFF_THREADS:-12}
LOGS=$BUILD/signoff_logs
rm -rf "$LOGS"
mkdir -p "$LOGS"

# One step: a name and a command; every step runs, whatever came before, and
# leaves its verdict in $LOGS/NAME.result
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)" > "$LOGS/$name.result"
    else
        echo "FAIL  $name  ($((SECONDS - start)) s)" > "$LOGS/$name.result"
    fi
    {
        cat "$LOGS/$name.result"
        grep -h '^SIGNOFF\|^FAIL\|^ *fail \|passed, .* failed' "$LOGS/$name.log" | head -n 40 | sed 's/^/      /'
    } > "$LOGS/$name.summary"
    cat "$LOGS/$name.summary"
}

# A whole sign-off run passes only on its SIGNOFF PASS line. SIGNOFF OPEN
# exits 0 with its misses on the pending list, so it is counted apart, with
# the open rows shown under it.
signoff_step() {
    local name=$1
    local config=$2
    step "$name" signoff run "$config" -j "$SIGNOFF_THREADS" --record
    local judged
    judged=$(verdict_of "$LOGS/$name.log")
    case "$(head -n 1 <<< "$judged")" in
        PASS)
            ;;
        OPEN)
            sed -i 's/^PASS /OPEN /' "$LOGS/$name.result"
            { cat "$LOGS/$name.result"; tail -n +2 <<< "$judged" | sed 's/^/      /'; } > "$LOGS/$name.summary"
            cat "$LOGS/$name.summary"
            ;;
        *)
            sed -i 's/^PASS /FAIL /' "$LOGS/$name.result"
            sed -i '1s/^PASS /FAIL /' "$LOGS/$name.summary"
            ;;
    esac
}

# Netlists and parasitics of the routed levels, for the own checks
routed_base=(SLICE_NETLIST=$BUILD/hga_slice/final.v TOP_NETLIST=$BUILD/hga_top/final.v
             SLICE_SPEF=$BUILD/hga_slice/final.spef TOP_SPEF=$BUILD/hga_top/final.spef)
routed_eco=(SLICE_NETLIST=$BUILD/hga_slice/final.v TOP_NETLIST=$BUILD/hga_top_eco/final.v
            SLICE_SPEF=$BUILD/hga_slice/final.spef TOP_SPEF=$BUILD/hga_top_eco/final.spef
            TOP_SDC_DIR=$BUILD/hga_top_eco/constraints TOP_CHAINS=$BUILD/hga_top_eco/reports/scan_chains.rpt
            OWN_DIR=$BUILD/own_eco)
routed_a1=(SLICE_NETLIST=$BUILD/hga_slice_a1/final.v TOP_NETLIST=$BUILD/hga_top_a1/final.v
           SLICE_SPEF=$BUILD/hga_slice_a1/final.spef TOP_SPEF=$BUILD/hga_top/final.spef
           OWN_DIR=$BUILD/own_a1)

# =============================================================================
# Slice
# =============================================================================

# Layout to GDS and views. The top's levels check reads the slice's whole
# run, so every top-level run waits for it.
step slice_layout make final-slice views-slice-corners handoff-slice THREADS=$THREADS BUILD=$BUILD

# Revision A1: the metal-only fix on the routed slice, its views, and its
# overlay run on the A1 RTL and on the routed A1 slice. Its top follows the
# base top in the layout lane.
step a1_layout     make final-slice-a1 views-slice-a1 synth-slice-a1 check-a1-abstract handoff-slice-a1 \
                        a1-bench a1-bench-netlist check-handoff-sdc check-handoff-sdc-bad THREADS=$THREADS BUILD=$BUILD

# =============================================================================
# Top, both revisions, beside the slice's sign-off run
# =============================================================================

# The slice's sign-off run takes most of the cores. The top, its late
# change and the own layout checks run beside it on the rest.
lane_layout() {
    step top_layout    make final-top handoff-top THREADS=4 BUILD=$BUILD
    step eco_layout    make final-top-eco handoff-top-eco equiv-top-eco check-eco-sdc THREADS=4 BUILD=$BUILD
    step a1_top_layout make final-top-a1 handoff-top-a1 THREADS=4 BUILD=$BUILD
    step own_base      make own-layout-checks BUILD=$BUILD "${routed_base[@]}"
    step own_eco       make own-layout-checks BUILD=$BUILD "${routed_eco[@]}"
    step a1_equiv      make equiv-slice-a1 THREADS=4 BUILD=$BUILD
    step own_a1        make own-layout-checks BUILD=$BUILD "${routed_a1[@]}"
    step own_bad       make own-checks-bad BUILD=$BUILD "${routed_base[@]}"
    step own_a1_bad    make own-checks-a1-bad THREADS=4 BUILD=$BUILD OWN_DIR=$BUILD/own_a1
}

# Both slices' whole runs, one after the other
lane_slices() {
    signoff_step slice_signoff    signoff/hga_slice.toml
    signoff_step slice_a1_signoff signoff/hga_slice_a1.toml
}

lane_slices &
lane_layout &
wait

# =============================================================================
# Top sign-off, one whole run at a time
# =============================================================================

signoff_step top_signoff    signoff/hga_top.toml
signoff_step eco_signoff    signoff/hga_top_eco.toml
signoff_step top_a1_signoff signoff/hga_top_a1.toml

# Drops of both levels added per rail, once each level's report exists
step ir_sum_base   make ir-sum BUILD=$BUILD
step ir_sum_eco    make ir-sum BUILD=$BUILD TOP_SIGNOFF_REPORT=$BUILD/signoff/hga_top_eco/report.json
step ir_sum_a1     make ir-sum BUILD=$BUILD SLICE_SIGNOFF_REPORT=$BUILD/signoff/hga_slice_a1/report.json \
                        TOP_SIGNOFF_REPORT=$BUILD/signoff/hga_top_a1/report.json

# Power by group, kind and unit and activity by unit of the base's runs, the
# 12G-SDI estimate, and the spare reach's and these scripts' bad inputs,
# which pass only when the script fails
step power_tables  make power-breakdown activity-by-unit power-breakdown-bad activity-by-unit-bad \
                        spare-reach-bad BUILD=$BUILD

# =============================================================================
# Summary
# =============================================================================

order=(slice_layout a1_layout slice_signoff slice_a1_signoff top_layout eco_layout a1_top_layout a1_equiv own_base own_eco own_a1
       own_bad own_a1_bad top_signoff eco_signoff top_a1_signoff ir_sum_base ir_sum_eco ir_sum_a1 power_tables)
echo
passed=0
open=0
failed=0
for name in "${order[@]}"; do
    if [ -f "$LOGS/$name.result" ]; then
        cat "$LOGS/$name.result"
        case "$(cut -c1-4 "$LOGS/$name.result")" in
            PASS) passed=$((passed + 1)) ;;
            OPEN) open=$((open + 1)) ;;
            *)    failed=$((failed + 1)) ;;
        esac
    else
        echo "FAIL  $name  (left no result)"
        failed=$((failed + 1))
    fi
done
echo "signoff: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
