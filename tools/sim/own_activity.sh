#!/bin/sh
set -eu

[ $# -eq 6 ] || { echo "usage: tools/sim/own_activity.sh RUN ACTIVITY_FILE FROM_PS LOG TOP_NETLIST STRIP_NETLIST" >&2; exit 2; }

cd "$(dirname "$0")/../.."
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
run=$1
activity=$2
from_ps=$3
log=$4
top_netlist=$5
strip_netlist=$6
for file in "$top_netlist" "$strip_netlist"; do
    [ -f "$file" ] || { echo "ERROR: $file not found" >&2; exit 1; }
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The testbench's own run on the netlists, writing the activity of every net
# below the design from FROM_PS on. Registers start from random values, so
# that the netlist's unreset registers carry no x into the activity.
mkdir -p "$(dirname "$activity")" "$(dirname "$log")"
poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 -nospecify -initreg random:7 \
    --top zse_tb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
    "$top_netlist" "$strip_netlist" "${BENCH_FILE:-tb/zse_tb.sv}" +test="$run" +period_ns="${PERIOD_NS:-13.333}" \
    --activity "$activity" --activity-scope zse_tb.dut --activity-from "$from_ps" > "$log" 2>&1
