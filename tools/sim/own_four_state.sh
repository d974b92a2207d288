#!/bin/sh
set -eu

[ $# -ge 2 ] || { echo "usage: tools/sim/own_four_state.sh LOG DESIGN_FILE..." >&2; exit 2; }

cd "$(dirname "$0")/../.."
: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
log=$1
shift
for file in "$@"; do
    [ -f "$file" ] || { echo "ERROR: $file not found" >&2; exit 1; }
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

mkdir -p "$(dirname "$log")"
poppy sim -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --threads 1 -nospecify \
    --top zse_reset_tb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
    "$@" tb/scan/zse_reset_tb.sv > "$log" 2>&1
