#!/bin/bash
# ===========================================================================
# stall_diagnosis.sh
# The two ring-reset runs that failed with random framer stalls, listed
# cycle by cycle in the design's state
# ===========================================================================
# The bench of commit ae58b2a is taken from the history, its ring reset step
# is given the random framer stalls with which +seed=1 (48 queues) and
# +seed=12 (64 queues) failed, and tb/probe/state_probe.sv is bound into the
# bench top. Each run is repeated with the probe over the cycles around the
# reported pick. The script fails when either run no longer fails as it did.
set -u
cd "$(dirname "$0")/.."

OUT=${1:-build/stall_diagnosis}
BASE=ae58b2a
rm -rf "$OUT"
mkdir -p "$OUT/src"
git archive "$BASE" tb rtl design.json design_q64.json | tar -x -C "$OUT/src" || exit 1

# The ring reset step with the stalls of the traffic step before it
sed -i '/task automatic run_ring_reset/,/order_pkg::start/ s/u_framer.ready_mode = u_framer.READY_HIGH;/u_framer.ready_mode = u_framer.READY_RANDOM;/' \
    "$OUT/src/tb/bench_tests.svh"
if ! sed -n '/task automatic run_ring_reset/,/order_pkg::start/p' "$OUT/src/tb/bench_tests.svh" | grep -q READY_RANDOM; then
    echo "stall_diagnosis: the ring reset step of $BASE was not given random stalls"
    exit 1
fi
cp tb/probe/state_probe.sv "$OUT/src/tb/"
sed -i 's#tb/valance_sched_tb.sv"#tb/valance_sched_tb.sv tb/state_probe.sv"#' "$OUT/src/tb/run.sh"
grep -q 'tb/state_probe.sv' "$OUT/src/tb/run.sh" || { echo "stall_diagnosis: probe not added to the build"; exit 1; }

# Build each size once; the default seed of the build run does not matter
(cd "$OUT/src" && tb/run.sh --work ../b48 resets > ../build48.txt 2>&1)
(cd "$OUT/src" && tb/run.sh --design design_q64.json --work ../b64 resets > ../build64.txt 2>&1)
for size in 48 64; do
    [ -x "$OUT/b$size/obj/bench" ] || { echo "stall_diagnosis: no bench built at $size queues"; exit 1; }
done

# size seed first last queue_a queue_b expected error
run_case() {
    local size=$1 seed=$2 first=$3 last=$4 qa=$5 qb=$6 expect=$7
    local name="seed${seed}_q${size}"
    timeout 300 "$OUT/b$size/obj/bench" +test=resets +period_ns=12.8 "+seed=$seed" \
        "+probe_first=$first" "+probe_last=$last" "+probe_a=$qa" "+probe_b=$qb" > "$OUT/$name.log" 2>&1
    if ! grep -q "BENCH ERROR .*$expect" "$OUT/$name.log"; then
        echo "stall_diagnosis: +seed=$seed at $size queues no longer reports: $expect"
        return 1
    fi
    grep -h "BENCH ERROR" "$OUT/$name.log" > "$OUT/$name.txt"
    grep -h "^PROBE " "$OUT/$name.log" | sed 's/^PROBE //' >> "$OUT/$name.txt"
    echo "stall_diagnosis: $OUT/$name.txt, $(grep -c '^cycle=' "$OUT/$name.txt") cycles listed"
}

status=0
run_case 48 1 23536 23552 2 2 "pick interval 7 under backlog (picks at 23543 and 23550)" || status=1
run_case 64 12 23962 23976 5 10 "pick at 23974 took queue 5 with tag 166184..166194 over queue 10" || status=1
exit $status
