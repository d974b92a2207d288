#!/bin/sh
set -eu

cd "$(dirname "$0")/.."

RUNS="workload idle sparse_dense back_to_back gate_close short_reset empty_frames power_on core_reset axi_reset
      commands moderate"
PERIOD_NS=13.333
FILES=${TB_FILES:-tb/files.f}
OUT=${TB_OUT:-build/tb}
BUILD=$OUT/verilator
LOGS=$OUT/logs

selected=${1:-all}
start=${2:-zeros}
[ "$selected" = all ] && selected=$RUNS

case $start in
    zeros) start_args="+verilator+rand+reset+0" ;;
    ones) start_args="+verilator+rand+reset+1" ;;
    random) start_args="+verilator+rand+reset+2 +verilator+seed+${SEED:-7}" ;;
    *) echo "usage: tb/run.sh [RUN|all] [zeros|ones|random]" >&2; exit 2 ;;
esac

# BUILD
mkdir -p "$BUILD" "$LOGS"
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
sources=$(sed -e 's://.*::' -e '/^[-+]/d' -e '/^ *$/d' -e "s|\$PDK_ROOT|$PDK_ROOT|" "$FILES")
for directory in $(sed -n 's/^-y //p' "$FILES"); do
    sources="$sources $(ls "$directory"/*.v)"
done
stale=0
[ -x "$BUILD/zse_tb" ] || stale=1
cmp -s "$FILES" "$BUILD/files.f" || stale=1
for source in $FILES $sources; do
    [ "$source" -nt "$BUILD/zse_tb" ] && stale=1
done
if [ $stale = 1 ]; then
    echo "building $BUILD/zse_tb"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --x-assign unique --x-initial unique -j 3 \
        --top-module zse_tb -f "$FILES" -Mdir "$BUILD" -o zse_tb > "$LOGS/build.log" 2>&1 || {
        grep -E '%Error' "$LOGS/build.log" | head -20
        echo "build failed, see $LOGS/build.log" >&2
        exit 1
    }
    cp "$FILES" "$BUILD/files.f"
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
for name in $selected; do
    log=$LOGS/$name.$start.log
    run_start=$(date +%s.%N)
    "$BUILD/zse_tb" $start_args +test=$name +period_ns=$PERIOD_NS > "$log" 2>&1 || true
    seconds=$(awk -v start="$run_start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
    last=$(grep -v '^- \|^\[' "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
        passed=$((passed + 1))
        printf '%-14s pass  %6.2f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-14s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$log"
        grep -E 'BENCH ERROR|BENCH FAIL|%Error' "$log" | head -5 | sed 's/^/    /'
    fi
    grep -E '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'all runs %.2f s\n' "$(awk -v start="$total_start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')"
echo "$passed passed, $failed failed"
[ $failed = 0 ]
