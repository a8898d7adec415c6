#!/bin/bash
# ===========================================================================
# run.sh
# Build the testbench once and run every test
# ===========================================================================
set -u

cd "$(dirname "$0")/.."

PERIOD_NS=12.8
JOBS=4
DESIGN=design.json
WORK=""
BAD=""

usage() {
    echo "usage: tb/run.sh [--design FILE] [--bad] [--jobs N] [--work DIR] [--seeds FIRST-LAST] [TEST ...]"
    echo "  --design FILE  design file whose defines choose the top and CLASSES, design.json by default"
    echo "  --bad          also build each wrapper in tests/cases and require the bench to fail on it"
    echo "  --seeds A-B    run each test once for every seed from A to B, not with the default seed"
    exit 2
}

TESTS=""
SEEDS=""
while [ $# -gt 0 ]; do
    case "$1" in
        --design) DESIGN="$2"; shift ;;
        --bad)  BAD=1 ;;
        --jobs) JOBS="$2"; shift ;;
        --work) WORK="$2"; shift ;;
        --seeds) SEEDS="$2"; shift ;;
        -h|--help) usage ;;
        -*) usage ;;
        *) TESTS="$TESTS $1" ;;
    esac
    shift
done

# ===========================================================================
# Design file
# ===========================================================================
# The design is built from the design file's own list of files, the runs are
# its plusargs entries, and its defines go to the RTL and the bench alike.
# Each design file gets its own build folder.
[ -f "$DESIGN" ] || { echo "no design file $DESIGN"; exit 2; }
read_design() {
    python3 - "$DESIGN" "$1" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
if sys.argv[2] == "top":
    print(design["top"])
elif sys.argv[2] == "files":
    print(" ".join(design["files"]))
elif sys.argv[2] == "defines":
    print(" ".join(f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()))
else:
    print(" ".join(entry.split()[0].removeprefix("+test=") for entry in design["bench"]["plusargs"]))
PYTHON
}
TOP=$(read_design top) || exit 2
RTL_FILES=$(read_design files) || exit 2
DEFINES=$(read_design defines) || exit 2
TESTS_ALL=$(read_design tests) || exit 2
if [ -z "$WORK" ]; then
    WORK=build/tb
    [ "$TOP" = valance_sched ] || WORK="build/tb_${TOP#valance_sched_}"
fi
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
            --top-module valance_sched_tb -Mdir "$dir/obj" -o bench $DEFINES \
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
    local binary="$1" test="$2" log="$3" seed="${4:-}"
    local start end verdict
    start=$(date +%s.%N)
    timeout 300 "$binary" "+test=$test" "+period_ns=$PERIOD_NS" ${seed:+"+seed=$seed"} > "$log" 2>&1
    end=$(date +%s.%N)
    verdict=$(grep -v '^- ' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|BENCH ERROR|%Error" "$log"; then
        printf "%-12s PASS  %6.2f s\n" "$test${seed:+ +seed=$seed}" "$(awk "BEGIN { print $end - $start }")"
    else
        printf "%-12s FAIL  %6.2f s  (%s)\n" "$test${seed:+ +seed=$seed}" "$(awk "BEGIN { print $end - $start }")" "$log"
    fi
}
export -f run_one
export PERIOD_NS

build "$WORK" $RTL_FILES || exit 1
mkdir -p "$WORK/logs"
rm -f "$WORK"/logs/*.log
if [ -n "$SEEDS" ]; then
    case "$SEEDS" in
        [0-9]*-[0-9]*) ;;
        *) echo "--seeds takes FIRST-LAST, not $SEEDS"; exit 2 ;;
    esac
    results=$(for test in $TESTS; do for seed in $(seq "${SEEDS%-*}" "${SEEDS#*-}"); do echo "$test $seed"; done; done \
        | xargs -P "$JOBS" -L1 bash -c 'run_one '"$WORK"'/obj/bench "$0" '"$WORK"'/logs/"$0".seed"$1".log "$1"')
else
    results=$(for test in $TESTS; do echo "$test"; done \
        | xargs -P "$JOBS" -I{} bash -c "run_one $WORK/obj/bench {} $WORK/logs/{}.log")
fi
echo "$results"
case " $TESTS " in
    *" workload "*) [ -z "$SEEDS" ] && grep -h '^FIGURE' "$WORK/logs/workload.log" ;;
esac
failed=$(echo "$results" | grep -c ' FAIL ')
passed=$(echo "$results" | grep -c ' PASS ')

# ===========================================================================
# Faulty designs
# ===========================================================================
# Each wrapper in tests/cases spoils one output of the design, and the bench
# must fail on it. The design file's top file is copied with its module
# renamed valance_sched_core, and the wrapper takes the top's name.
if [ -n "$BAD" ]; then
    top_file=$(grep -l "^module $TOP\b" $RTL_FILES | head -1)
    if [ -z "$top_file" ]; then
        echo "no file of $DESIGN declares module $TOP"
        exit 1
    fi
    others=$(for file in $RTL_FILES; do [ "$file" = "$top_file" ] || echo "$file"; done)
    for wrapper in tests/cases/bench_bad_*.sv; do
        name=$(basename "$wrapper" .sv)
        mkdir -p "$WORK/$name"
        sed "s/^module $TOP\b/module valance_sched_core/" "$top_file" > "$WORK/$name/valance_sched_core.sv"
        sed "s/^module valance_sched\b/module $TOP/" "$wrapper" > "$WORK/$name/$name.sv"
        if ! grep -q "^module valance_sched_core\b" "$WORK/$name/valance_sched_core.sv" \
                || ! grep -q "^module $TOP\b" "$WORK/$name/$name.sv"; then
            printf "%-28s not renamed\n" "$name"
            failed=$((failed + 1))
            continue
        fi
        build "$WORK/$name" $others "$WORK/$name/valance_sched_core.sv" "$WORK/$name/$name.sv" \
            || { failed=$((failed + 1)); continue; }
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
