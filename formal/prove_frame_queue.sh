#!/bin/sh
set -eu

cd "$(dirname "$0")/.."

[ $# = 2 ] || { echo "usage: formal/prove_frame_queue.sh MUTANT FOLDER" >&2; exit 2; }
mutant=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# RTL COPIES
python3 formal/mutate.py none "$out/original"
python3 formal/mutate.py "$mutant" "$out/mutant"

# CONTEXT
# The top with strip 3 and the sequencer as written. The other strips, the
# top datapath, the AXI registers and the data and datapath of strip 3 are
# cut into free values, which only adds behaviour.
rtl=$out/original/rtl
cat > "$out/context.ys" <<END
read_verilog -sv -noassert formal/cells.v $rtl/common/*.v $rtl/strip/*.v $rtl/top/*.v
hierarchy -check -top zse_top
cutpoint zse_top/u_strip0 zse_top/u_strip1 zse_top/u_strip2
cutpoint zse_top/u_axi_regs zse_top/u_merger zse_top/u_framer zse_top/u_link_fifo
cutpoint zse_top/u_fb_sram0 zse_top/u_fb_sram1 zse_top/u_fb_sram2 zse_top/u_fb_sram3
cutpoint zse_strip/u_header_queue zse_strip/u_occupancy zse_strip/u_rlc zse_strip/u_compactor
cutpoint zse_strip/u_packer zse_strip/u_out_fifo zse_strip/g_region[*].u_region
proc
cutpoint zse_strip_input/w:group_hit zse_strip_input/w:group_count
flatten
opt_clean
expose w:u_strip3.reset_n w:u_strip3.frame_valid w:u_strip3.u_frame_queue.count w:u_strip3.pop
expose w:u_strip3.pop_group_zero w:u_strip3.group_index w:u_strip3.u_input.count w:u_strip3.u_input.beat_valid
expose w:u_strip3.u_input.credit_return w:u_sequencer.group_index w:u_sequencer.read_request
expose w:u_sequencer.frame_running w:u_sequencer.credit3 w:u_sequencer.credit_pulse
expose w:frame_start w:core_reset_n w:core_sync_n w:gate_open
write_rtlil $out/context.il
END

# QUEUE PAIR
cat > "$out/pair.ys" <<END
read_verilog -sv -noassert $out/mutant/rtl/strip/zse_strip_frame_queue.v formal/frame_queue_pair.v
hierarchy -check -top frame_queue_pair
proc
flatten
expose w:original.count w:mutant.count w:original.entry_first w:mutant.entry_first
expose w:original.entry_second w:mutant.entry_second
write_rtlil $out/pair.il
END

for part in context pair; do
    yosys -q -l "$out/$part.log" "$out/$part.ys" > /dev/null 2>&1 || { tail -3 "$out/$part.log"; exit 1; }
done

# PROOFS
# Both by k-induction. The context proof shows that strip 3 never pushes a
# frame into a full queue without a pop, the one case in which the mutant
# acts otherwise. The pair proof shows that the mutated queue then matches
# the original in every cycle.
prove() {
    cat > "$out/$1.sby" <<END
[options]
mode $5
depth $3
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil $1.il
read -formal $2
prep -top $4

[files]
$out/$1.il
formal/$2
END
    sby -f -d "$out/$1" "$out/$1.sby" > "$out/$1.sby.log" 2>&1 || true
    if grep -q 'DONE (PASS' "$out/$1.sby.log"; then
        echo "$mutant: $1 passed"
    else
        grep -E 'failed assertion|DONE' "$out/$1.sby.log" | head -3
        echo "$mutant: $1 failed"
        return 1
    fi
}

prove context frame_queue_context.sv 24 frame_queue_context prove
prove pair frame_queue_pair.sv 4 frame_queue_pair_harness prove

# A contradiction among the assumptions would prove anything, so the
# context must also reach a running frame.
cp "$out/context.il" "$out/cover.il"
prove cover frame_queue_context.sv 80 frame_queue_context cover
