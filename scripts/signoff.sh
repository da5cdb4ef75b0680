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

# scripts/signoff.sh --list prints each lane's steps and runs none
LIST=0
if [ "${1:-}" = "--list" ]; then
    LIST=1
fi

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
LOGS=$BUILD/signoff_logs
if [ $LIST = 1 ]; then
    LOGS=$(mktemp -d)
    trap 'rm -rf "$LOGS"' EXIT
fi

# Grades to sign off. Both share one layout, so the layout, its own checks
# and the hand-off run whichever grade is named.
GRADES=${GRADES:-standard fast}
for grade in $GRADES; do
    case $grade in
        standard|fast) ;;
        *) echo "signoff.sh: unknown grade '$grade' in GRADES (standard, fast)"; exit 2 ;;
    esac
done
if [ -z "${GRADES// /}" ]; then
    echo "signoff.sh: GRADES names no grade (standard, fast)"
    exit 2
fi
has_grade() {
    [[ " $GRADES " == *" $1 "* ]]
}

# A whole run can peak at 20 to 36 GB, so at most two go side by side, one of
# each grade, at 7 and 6 threads, beside the own checks' simulations on 2. A
# run that starts once the other grade's lane has ended takes SIGNOFF_THREADS.
SIGNOFF_THREADS=${SIGNOFF_THREADS:-12}
PAIRED_THREADS=(${PAIRED_THREADS:-7 6})
OWN_THREADS=${OWN_THREADS:-2}

# Free space before anything starts: the nine whole runs and the layout took
# 34 GB under build/ in release run R13, whose disk filled near its end. The
# run stops here, with the figure, unless MIN_FREE_GB (default 60) are free
# on the file system that holds build/.
MIN_FREE_GB=${MIN_FREE_GB:-60}
if [ $LIST = 0 ]; then
    mkdir -p "$BUILD"
    free_kb=$(df -Pk "$BUILD/" | awk 'NR == 2 { print $4 }')
    if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
        echo "signoff.sh: could not read the free space under $BUILD/"
        exit 2
    fi
    if [ $((free_kb / 1048576)) -lt "$MIN_FREE_GB" ]; then
        echo "signoff.sh: $((free_kb / 1048576)) GB free under $BUILD/, $MIN_FREE_GB GB needed (MIN_FREE_GB)"
        exit 2
    fi
    rm -rf "$LOGS"
    mkdir -p "$LOGS"
fi

# One step: a name and a command; every step runs, whatever came before, and
# leaves its verdict in $LOGS/NAME.result
step() {
    local name=$1
    shift
    if [ $LIST = 1 ]; then
        echo "  $name: $*"
        touch "$LOGS/$name.result"
        return 0
    fi
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s${STEP_NOTE:+, $STEP_NOTE})" > "$LOGS/$name.result"
    else
        echo "FAIL  $name  ($((SECONDS - start)) s${STEP_NOTE:+, $STEP_NOTE})" > "$LOGS/$name.result"
    fi
    {
        cat "$LOGS/$name.result"
        grep -h '^SIGNOFF\|^FAIL\|^ *fail \|passed, .* failed\|^flat .* fails\|^IR SUM' "$LOGS/$name.log" \
            | head -n 40 | sed 's/^/      /'
    } > "$LOGS/$name.summary"
    cat "$LOGS/$name.summary"
}

# A whole sign-off run passes only on its SIGNOFF PASS line. SIGNOFF OPEN
# exits 0 with its misses on the pending list, so it is counted apart, with
# the open rows shown under it.
signoff_step() {
    local name=$1
    local config=$2
    local threads=$3
    STEP_NOTE="-j $threads" step "$name" signoff run "$config" -j "$threads" --record
    [ $LIST = 1 ] && return 0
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

# Threads of a grade's next whole run: its share while the other grade's
# lane still runs, all of SIGNOFF_THREADS once it has ended
run_threads() {
    local share=$1
    local other=$2
    if [ -f "$LOGS/lane_$other.done" ]; then
        echo "$SIGNOFF_THREADS"
    else
        echo "$share"
    fi
}

# Netlists and parasitics of the routed levels, for the own checks
routed_base=(SLICE_NETLIST=$BUILD/hga_slice/final.v TOP_NETLIST=$BUILD/hga_top/final.v
             SLICE_SPEF=$BUILD/hga_slice/final.spef TOP_SPEF=$BUILD/hga_top/final.spef)
routed_eco=(SLICE_NETLIST=$BUILD/hga_slice/final.v TOP_NETLIST=$BUILD/hga_top_eco/final.v
            SLICE_SPEF=$BUILD/hga_slice/final.spef TOP_SPEF=$BUILD/hga_top_eco/final.spef
            TOP_SDC_DIR=$BUILD/hga_top_eco/constraints TOP_CHAINS=$BUILD/hga_top_eco/reports/scan_chains.rpt
            TOP_MEASURE_DEF=$BUILD/hga_top_eco/final.def OWN_DIR=$BUILD/own_eco)
routed_a1=(SLICE_NETLIST=$BUILD/hga_slice_a1/final.v TOP_NETLIST=$BUILD/hga_top_a1/final.v
           SLICE_SPEF=$BUILD/hga_slice_a1/final.spef TOP_SPEF=$BUILD/hga_top/final.spef
           SLICE_MEASURE_DEF=$BUILD/hga_slice_a1/final.def)

# The layout checks of each revision run once, at the standard grade when it
# is named. The fast grade then adds its own flat timing alone.
first_grade=standard
has_grade standard || first_grade=fast

# Sign-off reports of each grade and revision
report() {
    echo "$BUILD/signoff/$1/report.json"
}

# =============================================================================
# Layout
# =============================================================================

# Every level and revision to GDS, views and hand-off, which serve both
# grades, before any whole run. Layout takes the Makefile's fixed thread
# count, so it runs alone.
if [ $LIST = 1 ]; then
    echo "grades: $GRADES; whole runs side by side take ${PAIRED_THREADS[*]} threads, one that starts alone $SIGNOFF_THREADS"
    echo "first"
fi
step slice_layout  make final-slice views-slice-corners handoff-slice THREADS=$THREADS BUILD=$BUILD
step a1_layout     make final-slice-a1 views-slice-a1 synth-slice-a1 check-a1-abstract handoff-slice-a1 \
                        check-handoff-sdc check-handoff-sdc-bad THREADS=$THREADS BUILD=$BUILD
step top_layout    make final-top handoff-top THREADS=$THREADS BUILD=$BUILD
if has_grade standard; then
    step eco_layout make final-top-eco handoff-top-eco equiv-top-eco check-eco-sdc THREADS=$THREADS BUILD=$BUILD
fi
step a1_top_layout make final-top-a1 handoff-top-a1 THREADS=$THREADS BUILD=$BUILD

# =============================================================================
# Own checks, beside the whole runs
# =============================================================================

# The own checks of each revision with their bad inputs, and A1's
# equivalence and overlay runs
lane_checks() {
    step own_base make own-layout-checks GRADES=$first_grade THREADS=$OWN_THREADS BUILD=$BUILD "${routed_base[@]}"
    step top_clock make arrival-top arrival-top-bad check-handoff-sdc-top check-handoff-sdc-top-bad \
                       THREADS=$OWN_THREADS BUILD=$BUILD
    if has_grade standard && has_grade fast; then
        step own_fast make flat-timing GRADES=fast THREADS=$OWN_THREADS BUILD=$BUILD OWN_DIR=$BUILD/own_fast \
            "${routed_base[@]}"
    fi
    if has_grade standard; then
        step own_eco make own-layout-checks GRADES=standard THREADS=$OWN_THREADS BUILD=$BUILD "${routed_eco[@]}"
    fi

    step a1_equiv make equiv-slice-a1 THREADS=$OWN_THREADS BUILD=$BUILD
    step own_a1   make own-layout-checks GRADES=$first_grade THREADS=$OWN_THREADS BUILD=$BUILD "${routed_a1[@]}" \
                      OWN_DIR=$BUILD/own_a1
    if has_grade standard && has_grade fast; then
        step own_a1_fast make flat-timing GRADES=fast THREADS=$OWN_THREADS BUILD=$BUILD OWN_DIR=$BUILD/own_a1_fast \
            "${routed_a1[@]}"
    fi

    # A1's overlay run on its RTL and on its routed slice at each grade's
    # period. The standard period's bad inputs run with A1's below.
    if has_grade standard; then
        step a1_bench make a1-bench a1-bench-netlist THREADS=$OWN_THREADS BUILD=$BUILD
    fi
    if has_grade fast; then
        step a1_bench_fast make a1-bench a1-bench-netlist a1-bench-bad A1_GRADE=fast THREADS=$OWN_THREADS \
            BUILD=$BUILD OWN_DIR=$BUILD/own_a1_fast
    fi

    # Bad inputs of the own checks, the spare reach's among them
    step own_bad    make own-checks-bad spare-reach-bad GRADES="$GRADES" THREADS=$OWN_THREADS BUILD=$BUILD \
                        "${routed_base[@]}"
    step own_a1_bad make own-checks-a1-bad THREADS=$OWN_THREADS BUILD=$BUILD OWN_DIR=$BUILD/own_a1
}

# =============================================================================
# Whole sign-off runs, a lane for each grade
# =============================================================================

# Each top follows its own slice's run, which its levels check reads.
# Revision B is of the standard grade alone and comes last, where it may
# have the machine to itself.
lane_standard() {
    local share=${PAIRED_THREADS[0]}
    signoff_step slice_signoff signoff/hga_slice.toml "$(run_threads "$share" fast)"
    signoff_step slice_a1_signoff signoff/hga_slice_a1.toml "$(run_threads "$share" fast)"
    signoff_step top_signoff signoff/hga_top.toml "$(run_threads "$share" fast)"
    signoff_step top_a1_signoff signoff/hga_top_a1.toml "$(run_threads "$share" fast)"
    signoff_step eco_signoff signoff/hga_top_eco.toml "$(run_threads "$share" fast)"
    [ $LIST = 1 ] || touch "$LOGS/lane_standard.done"

    # Drops of both levels added per rail, and the power tables with the
    # 12G-SDI estimate, each from this grade's runs
    step ir_sum_base make ir-sum BUILD=$BUILD
    step ir_sum_eco  make ir-sum BUILD=$BUILD TOP_SIGNOFF_REPORT="$(report hga_top_eco)"
    step ir_sum_a1   make ir-sum BUILD=$BUILD SLICE_SIGNOFF_REPORT="$(report hga_slice_a1)" \
                         TOP_SIGNOFF_REPORT="$(report hga_top_a1)"
    step power_tables make power-breakdown activity-by-unit power-breakdown-bad activity-by-unit-bad BUILD=$BUILD
}

# The fast lane takes its top before A1's slice, so that the two lanes'
# runs of one kind seldom meet at their peaks
lane_fast() {
    local share=${PAIRED_THREADS[1]}
    signoff_step slice_fast_signoff signoff/hga_slice_fast.toml "$(run_threads "$share" standard)"
    signoff_step top_fast_signoff signoff/hga_top_fast.toml "$(run_threads "$share" standard)"
    signoff_step slice_a1_fast_signoff signoff/hga_slice_a1_fast.toml "$(run_threads "$share" standard)"
    signoff_step top_a1_fast_signoff signoff/hga_top_a1_fast.toml "$(run_threads "$share" standard)"
    [ $LIST = 1 ] || touch "$LOGS/lane_fast.done"

    step ir_sum_fast    make ir-sum BUILD=$BUILD SLICE_SIGNOFF_REPORT="$(report hga_slice_fast)" \
                            TOP_SIGNOFF_REPORT="$(report hga_top_fast)"
    step ir_sum_a1_fast make ir-sum BUILD=$BUILD SLICE_SIGNOFF_REPORT="$(report hga_slice_a1_fast)" \
                            TOP_SIGNOFF_REPORT="$(report hga_top_a1_fast)"
    step power_tables_fast make power-breakdown activity-by-unit power-breakdown-bad activity-by-unit-bad BUILD=$BUILD \
                               POWER_SLICE_RUN=$BUILD/signoff/hga_slice_fast POWER_TOP_RUN=$BUILD/signoff/hga_top_fast
}

# A grade left out has no lane, so the other's runs take every thread
for grade in standard fast; do
    has_grade $grade || touch "$LOGS/lane_$grade.done"
done

if [ $LIST = 1 ]; then
    for lane in checks standard fast; do
        if [ $lane = checks ] || has_grade $lane; then
            echo "lane $lane"
            lane_$lane
        fi
    done
    exit 0
fi

lane_checks &
if has_grade standard; then
    lane_standard &
fi
if has_grade fast; then
    lane_fast &
fi
wait

# =============================================================================
# Summary
# =============================================================================

order=(slice_layout a1_layout top_layout)
has_grade standard && order+=(eco_layout)
order+=(a1_top_layout own_base top_clock)
has_grade standard && has_grade fast && order+=(own_fast)
has_grade standard && order+=(own_eco)
order+=(a1_equiv own_a1)
has_grade standard && has_grade fast && order+=(own_a1_fast)
has_grade standard && order+=(a1_bench)
has_grade fast && order+=(a1_bench_fast)
order+=(own_bad own_a1_bad)
has_grade standard && order+=(slice_signoff slice_a1_signoff top_signoff top_a1_signoff eco_signoff
                              ir_sum_base ir_sum_eco ir_sum_a1 power_tables)
has_grade fast && order+=(slice_fast_signoff top_fast_signoff slice_a1_fast_signoff top_a1_fast_signoff
                          ir_sum_fast ir_sum_a1_fast power_tables_fast)

echo
echo "grades: $GRADES"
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
