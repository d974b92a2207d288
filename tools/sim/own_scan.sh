#!/bin/sh
set -eu

[ $# -ge 3 ] || { echo "usage: tools/sim/own_scan.sh LOG TOP_NETLIST STRIP_NETLIST PLUSARG..." >&2; exit 2; }

cd "$(dirname "$0")/../.."
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
log=$1
top_netlist=$2
strip_netlist=$3
shift 3
for file in "$top_netlist" "$strip_netlist"; do
    [ -f "$file" ] || { echo "ERROR: $file not found" >&2; exit 1; }
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Four states from power-up, so that a flop left off a chain shows as x at scan_out.
mkdir -p "$(dirname "$log")"
poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 -nospecify \
    --top zse_scan_tb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
    "$top_netlist" "$strip_netlist" tb/scan/zse_scan_tb.sv "$@" > "$log" 2>&1
