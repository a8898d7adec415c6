#!/bin/bash
# ===========================================================================
# run.sh
# Build the testbench once and run every test
# ===========================================================================
set -u

cd "$(dirname "$0")/.."

TESTS_ALL="workload resets hazards review store_full stalls closes ring drops ring_near ring_fast ring_slow"
PERIOD_NS=12.8
JOBS=4
WORK=build/tb
BAD=""

usage() {
    echo "usage: tb/run.sh [--bad] [--jobs N] [--work DIR] [TEST ...]"
    echo "  --bad    also build each wrapper in tests/cases and require the bench to fail on it"
    exit 2
}

TESTS=""
while [ $# -gt 0 ]; do
    case "$1" in
        --bad)  BAD=1 ;;
        --jobs) JOBS="$2"; shift ;;
        --work) WORK="$2"; shift ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) TESTS="$TESTS $1" ;;
    esac
    shift
done
[ -z "$TESTS" ] && TESTS="$TESTS_ALL"

BENCH_FILES="tb/bench_pkg.sv tb/order_pkg.sv tb/scoreboard_pkg.sv tb/tm_driver.sv tb/acm_driver.sv
             tb/framer_model.sv tb/ring_master.sv tb/valance_sched_tb.sv"

# ===========================================================================
# Build
# ===========================================================================
build() {
    local dir="$1"
    shift
    mkdir -p "$dir"
    if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
            --top-module valance_sched_tb -Mdir "$dir/obj" -o bench \
            "$@" tb/models/*.sv $BENCH_FILES > "$dir/build.log" 2>&1; then
        grep -E "%Error|error:" "$dir/build.log" | head -20
        echo "build failed, see $dir/build.log"
        return 1
    fi
}

# ===========================================================================
# Runs
# ===========================================================================
# A run passes when its last line from the bench is BENCH PASS and no line
# reports an error. The simulator's own closing report is skipped.
run_one() {
    local binary="$1" test="$2" log="$3"
    local start end verdict
    start=$(date +%s.%N)
    timeout 300 "$binary" "+test=$test" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    end=$(date +%s.%N)
    verdict=$(grep -v '^- ' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|BENCH ERROR|%Error" "$log"; then
        printf "%-12s PASS  %6.2f s\n" "$test" "$(awk "BEGIN { print $end - $start }")"
    else
        printf "%-12s FAIL  %6.2f s  (%s)\n" "$test" "$(awk "BEGIN { print $end - $start }")" "$log"
    fi
}
export -f run_one
export PERIOD_NS

build "$WORK" rtl/*.sv || exit 1
mkdir -p "$WORK/logs"
rm -f "$WORK"/logs/*.log
results=$(for test in $TESTS; do echo "$test"; done \
    | xargs -P "$JOBS" -I{} bash -c "run_one $WORK/obj/bench {} $WORK/logs/{}.log")
echo "$results"
case " $TESTS " in
    *" workload "*) grep -h '^FIGURE' "$WORK/logs/workload.log" ;;
esac
failed=$(echo "$results" | grep -c ' FAIL ')
passed=$(echo "$results" | grep -c ' PASS ')

# ===========================================================================
# Faulty designs
# ===========================================================================
# Each wrapper in tests/cases spoils one output of the design, renamed
# valance_sched_core in a copy, and the bench must fail on it.
if [ -n "$BAD" ]; then
    for wrapper in tests/cases/bench_bad_*.sv; do
        name=$(basename "$wrapper" .sv)
        mkdir -p "$WORK/$name"
        sed 's/^module valance_sched\b/module valance_sched_core/' rtl/valance_sched.sv \
            > "$WORK/$name/valance_sched_core.sv"
        others=$(ls rtl/*.sv | grep -v '/valance_sched.sv$')
        build "$WORK/$name" $others "$WORK/$name/valance_sched_core.sv" "$wrapper" || { failed=$((failed + 1)); continue; }
        test=$(sed -n 's/^\/\/ Caught by the \([a-z_]*\) run.*/\1/p' "$wrapper")
        run_one "$WORK/$name/obj/bench" "${test:-closes}" "$WORK/$name/run.log" > "$WORK/$name/verdict"
        if grep -q ' FAIL ' "$WORK/$name/verdict"; then
            printf "%-28s caught\n" "$name"
            passed=$((passed + 1))
        else
            printf "%-28s NOT caught\n" "$name"
            failed=$((failed + 1))
        fi
    done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
