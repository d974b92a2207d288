#!/bin/sh
set -eu

cd "$(dirname "$0")/../.."

RUNS="workload idle sparse_dense back_to_back gate_close short_reset empty_frames power_on core_reset axi_reset
      commands moderate"
PERIOD_NS=${PERIOD_NS:-13.333}
FILES=${TB_FILES:-tb/files.f}
LOGS=${BENCH_LOGS:-build/tb/poppy}

selected=${1:-all}
start=${2:-x}
[ "$selected" = all ] && selected=$RUNS

case $start in
    x) start_args="" ;;
    random) start_args="--two-state=random:${SEED:-7} --two-state-module zse_top" ;;
    ones) start_args="--two-state=1 --two-state-module zse_top" ;;
    *) echo "usage: tools/sim/bench.sh [RUN|all] [x|random|ones]" >&2; exit 2 ;;
esac

mkdir -p "$LOGS"
passed=0
failed=0
for name in $selected; do
    log=$LOGS/$name.$start.log
    run_start=$(date +%s.%N)
    status=0
    poppy sim -f "$FILES" --timescale 1ns/1ps --threads 1 $start_args --top zse_tb \
        +test=$name +period_ns=$PERIOD_NS > "$log" 2>&1 || status=$?
    seconds=$(awk -v start="$run_start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
    last=$(grep -v -e '^ *$' -e '^poppy: ' "$log" | tail -1)
    if [ $status = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf '%-14s pass  %6.2f s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-14s FAIL  %6.2f s  exit %s  %s\n' "$name" "$seconds" "$status" "$log"
        grep -E 'BENCH ERROR|BENCH FAIL|error' "$log" | head -5 | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ $failed = 0 ]
