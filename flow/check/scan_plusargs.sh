#!/bin/sh
set -eu

[ $# -eq 4 ] || { echo "usage: flow/check/scan_plusargs.sh TOP_CHAINS STRIP_CHAINS TOP_NETLIST STRIP_NETLIST" >&2; exit 2; }
top_chains=$1
strip_chains=$2
top_netlist=$3
strip_netlist=$4
for file in "$@"; do
    [ -f "$file" ] || { echo "ERROR: $file not found" >&2; exit 1; }
done

# Chain i of the block is the top's chain i followed by chain i of each of
# the four partitions, as the stitching reports list them.
awk '
    FNR == 1 { level++ }
    /^chain [0-9]+ [0-9]+ / { length_of[level, $2] += $3; chains[$2] = 1 }
    END {
        count = 0
        for (chain in chains) count++
        if (count != 8) { print "ERROR: " count " chains listed" > "/dev/stderr"; exit 1 }
        for (chain = 0; chain < 8; chain++) {
            if (!((1, chain) in length_of) || !((2, chain) in length_of)) {
                print "ERROR: chain " chain " is missing at a level" > "/dev/stderr"; exit 1
            }
            printf "+length%d=%d\n", chain, length_of[1, chain] + 4 * length_of[2, chain]
        }
    }' "$top_chains" "$strip_chains"

# Every scan flop of the netlists, which the chains must hold between them.
top_flops=$(grep -c 'sky130_fd_sc_hd__sdf' "$top_netlist" || true)
strip_flops=$(grep -c 'sky130_fd_sc_hd__sdf' "$strip_netlist" || true)
[ "$top_flops" -gt 0 ] && [ "$strip_flops" -gt 0 ] || { echo "ERROR: no scan flops in the netlists" >&2; exit 1; }
echo "+flops=$((top_flops + 4 * strip_flops))"
