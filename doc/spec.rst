Abidjan-ZSE design specification
================================

Abidjan-ZSE encodes the hit map of a 256 x 256 hybrid pixel matrix for the
serializer link. The matrix is read in four strips of 64 columns. Each strip
goes to one instance of the hardened partition ``zse_strip``, which codes the
changes against the previous frame and the counts of the hit pixels into a
stream of 64-bit words. The top level ``zse_top`` runs the matrix sequencer,
holds the six SRAMs, merges the four streams into one framed 64-bit link and
holds the AXI4-Lite register port. The kit is sky130hd and the core clock is
75 MHz (13.333 ns).

Ports, formats, registers and reset behaviour are given in the Abidjan-ZSE
interface and are not repeated here. Names such as DR-5 or SR-1 are rows of the
Abidjan-ZSE design review, and names such as r02 are run records of the
project. Edges are rising edges of ``clk``, and "edge e+n" counts from the edge
named first.

Overview
--------

A frame is 1,024 group requests, sent by the sequencer to all four strips
together. The data passes these units in order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Clock branch
     - Function
   * - Matrix sequencer
     - ``zse_top``
     - always-on
     - Triggers, frame start, credits, group requests
   * - Input register and buffer
     - ``zse_strip``
     - partition
     - Captures the beats, absorbs the matrix latency
   * - Region units
     - ``zse_strip``
     - partition
     - Eight column-pair units form the change bits against the occupancy
   * - Run-length coder and compactor
     - ``zse_strip``
     - partition
     - Skip codes, change codes, terminator and counts of one record
   * - Packer and output FIFO
     - ``zse_strip``
     - partition
     - Records into 64-bit words, burst headers, ``OUT_FIFO_DEPTH`` words
   * - Frame-buffer SRAMs (4)
     - ``zse_top``
     - top datapath
     - Occupancy of the previous frame, one SRAM per strip
   * - Merger
     - ``zse_top``
     - top datapath
     - Grants whole bursts of the strips round robin
   * - Framer and CRC
     - ``zse_top``
     - top datapath
     - Frame header, trailer with word count and CRC-32
   * - Link FIFO (2 SRAMs) and link registers
     - ``zse_top``
     - top datapath
     - 512 words of 64 bits ahead of the link pins
   * - AXI4-Lite slave and registers
     - ``zse_top``
     - ``clk_axi``
     - Register map, commands to the sequencer
   * - Gate control and reset synchronisers
     - ``zse_top``
     - always-on
     - Busy rule, gate enables, internal resets

The matrix buses enter each partition from the top edge of the block, straight
above it. The strip sends its frame-buffer requests and its stream down to the
top logic below the partitions. The frame-buffer SRAMs stand in two stacks
below the partitions, and the link SRAMs sit at the bottom centre next to the
link pins.

Strip pipeline
--------------

Credit loop
~~~~~~~~~~~

The sequencer holds one credit counter per strip, reset to 11. It sends a
request when a frame is running and all four counters are above zero, and each
request takes one credit from each counter. A strip pulses ``credit_return``
when a group leaves its input buffer. The top registers the pulse and adds the
credit at the next edge. We count the loop of one credit as follows:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Sequencer request register drives the request
     - 1
   * - Matrix latency, worst case
     - 4
   * - Strip input register captures the beat
     - 1
   * - Write into the input buffer
     - 1
   * - Strip credit register (``credit_return``)
     - 1
   * - Top credit register, then the next request
     - 1
   * - Loop
     - 9

A strip sustains one group per cycle only if its credits cover the loop. We
add two groups of margin, so the credit count and the input buffer are both 11
groups. The buffer is as deep as the credit count, so it can never overflow.
With the plan's 8 credits the loop would limit an empty frame to
1,024 x 9 / 8 = 1,152 cycles (DR-5).

Frames follow one another with no gap. A pending trigger, or ``CONTINUOUS``,
starts the next frame at the edge that loads the last request of the running
one, and the next frame's group 0 follows at the next edge. In general the
sequencer loads a frame's first request at the edge after its start, however
the frame starts, while every strip has a credit, and otherwise as soon as
every strip has one.

Stages
~~~~~~

All groups pass the same register stages. A group is popped from the input
buffer only when its occupancy word is in the row ring and stage 1 can take
it. Stages 1 to 3 and the split register hand over by a valid/ready chain. A
group without a record (no hit, no change, not group 1023) leaves at stage 2
without waiting for stage 3.

.. list-table:: Earliest cycle of each step for a beat on the matrix ports in cycle 0, with no stall
   :header-rows: 1

   * - Stage
     - Registers
     - Cycle
   * - Input register
     - Beat valid, hit bits, counts
     - 1
   * - Input buffer
     - 11 entries of 208 bits
     - 2
   * - Stage 1 (pop)
     - Hit bits, counts, previous occupancy, group number, ``credit_return``
       and the frame-buffer write
     - 3
   * - Stage 2 (region units)
     - Change bits, counts of the hit pixels, prefix counts of the compactor
     - 4
   * - Stage 3 (coder)
     - Skip code, record lengths, packed counts, packed change positions
     - 5
   * - Split register
     - Assembled record (up to 288 bits) and its length
     - 6
   * - Word register
     - One 64-bit word from the packer
     - 7
   * - Output FIFO and ``out_burst_done``
     - ``OUT_FIFO_DEPTH`` words
     - 8

The first payload word of a frame comes one cycle later than the table shows,
because the burst header takes the packer cycle before it.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - Input buffer
     - 11 groups
     - Credit loop of 9 cycles plus 2
   * - Row ring
     - 8 words (4 rows)
     - Frame-buffer read-ahead
   * - Frame queue
     - 2 frames
     - Frame information until the frame's group 0 is popped
   * - Header queue
     - 2 frames
     - Frame information until the packer writes the frame's first burst header
   * - Output FIFO
     - ``OUT_FIFO_DEPTH`` words
     - Two whole bursts

Groups without a record pass stage 2 at one group per cycle even while the
packer is stalled. A group 0 is therefore popped only while the header queue
has room, which bounds the frames between the input buffer and the packer to
two. Without that hold a run of empty frames behind a stalled packer
overflows the header queue.

The frame information (``frame_start`` with number, tag and first-frame flag)
reaches the strip one cycle ahead of the frame's first request. The
strip applies the first-frame flag when the frame's group 0 is popped, and the
packer takes number, tag and flag for the frame's burst headers when it writes
the first one.

Record size and packer rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest record is a group with all 16 pixels changed and hit after a long
skip: 11 bits of skip code, 16 change codes of 5 bits, one terminator bit and
16 counts of 12 bits, 11 + 80 + 1 + 192 = 284 bits. A record of L bits takes
ceil(L/64) packer cycles and a burst header one more, so the longest
record takes five. An empty strip frame is one long skip code in one padded
word.

The packer emits at most one word per cycle, and the offset update, window
shift and word flush close in one cycle. It stops, and never drops, when the
output FIFO and the word register together hold ``OUT_FIFO_DEPTH`` words. A
strip carries at most ``BURST_WORDS`` payload words in ``BURST_WORDS + 1``
packer cycles. A record with h hit pixels and c changed pixels after a short
skip takes 5 + 5c + 12h bits, so a strip becomes packer-bound once its groups
average three or four hits that are also changes.

Output FIFO and burst size
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output FIFO holds ``OUT_FIFO_DEPTH`` words of 64 bits with their ``last``
bit, in flip-flops. The requirements accept a depth from 12 to 28, and we keep
it even. We set ``BURST_WORDS = OUT_FIFO_DEPTH/2 - 1``, so that one burst with
its header fills half the FIFO and the FIFO holds two whole bursts.

.. list-table::
   :header-rows: 1

   * - ``OUT_FIFO_DEPTH``
     - ``BURST_WORDS``
     - Burst with header (words)
     - Header share of the strip's words
     - Cells of ``zse_strip`` after synthesis
   * - 12
     - 5
     - 6
     - 17%
     - 18,425
   * - 16
     - 7
     - 8
     - 13%
     - 19,162
   * - 20
     - 9
     - 10
     - 10%
     - 19,989
   * - 24
     - 11
     - 12
     - 8.3%
     - 21,058
   * - 28
     - 13
     - 14
     - 7.1%
     - 21,522

The cell counts come from the synthesis of the partition at each depth (r02).
No depth reaches the first estimate of 17,000 cells, since flip-flops make up
70% of the partition's area, above all the 2,288 of the input buffer (r01). We
set the depth to 12, the depth that comes nearest, where the plan had 24, and
the planned size of ``zse_strip`` is 18,425 cells from here on. The cost is
header overhead. About a sixth of each strip's words are burst headers, so the
link carries at most about 4.0 Gb/s of payload against 4.4 Gb/s at depth 24.
The throughput target counts headers as link words. At depth 12 the
``workload`` and ``moderate`` bench runs gave 4,790 and 4,770 Mb/s, the same as
at depth 24 (r02).

The reason for two bursts is the throughput case at moderate occupancy. At
about 0.3 payload words per group in each strip, the four strips offer about
1.2 words per cycle against the link's one, so the link should run full. A
strip announces a burst only once the whole burst sits in its FIFO. If a
single burst filled the FIFO, a strip holding one announced burst would stall
its packer, fill its input buffer and stop the sequencer through its credits,
so the other strips could not complete their next bursts either. The link
then waits while the strips refill, and working the case through with
``BURST_WORDS`` at ``OUT_FIFO_DEPTH - 2`` left it idle about a quarter of the
time (SR-4). With room for a second burst, a strip keeps packing while its
announced burst waits for its grant, and some strip has a whole burst ready
whenever the link finishes one.

A partial burst holds at most ``BURST_WORDS`` words, so a full FIFO always
holds at least one announced burst, and the merger can always free room in a
strip that has stopped.

Stream port
~~~~~~~~~~~

The strip pulses ``out_burst_done`` in the first cycle in which a burst's
final word is in the FIFO. For each ``out_grant`` pulse it sends one whole
burst on consecutive cycles, and a grant that comes while a burst is being
sent is counted. The delay from grant to first word is given in the
Abidjan-ZSE interface, section Partition ports. It is the same in all four
strips, and the merger depends on it.

Top datapath
------------

Merger
~~~~~~

The top registers all strip outputs (data, valid, last, burst done, length
and the burst's last flag). Each strip announces a burst with its length and
with ``out_burst_last``, which is 1 when the burst holds the strip's last word
of the frame. For each strip the merger keeps both in a queue of 16 entries,
enough for a FIFO of the largest depth full of two-word bursts. It grants a strip only for a burst that has been announced and not yet
granted, so no strip is granted a burst that is still being written. This
replaces the plan's ``out_burst_ready`` level flag, which was registered in the
strip and again at the top and could still show a burst for two cycles after it
had gone (SR-1).

The merger works in two stages:

- The pick stage chooses, in the round-robin order of the Abidjan-ZSE
  interface, section Partition ports, among the strips that have an announced
  burst, are not masked and are not already picked. It loads the strip, the
  length and the last flag at the head of its queue.
- The grant stage pulses that strip's ``out_grant`` register when the pick is
  valid, the slot counter is zero and the link FIFO has room, and it loads the
  slot counter with the length less one.

The next grant therefore leaves exactly one burst length after the previous
one. All strips answer a grant after the same fixed delay, so the next
burst's first word follows the previous burst's last word with no idle cycle.
The pick for the next burst is made while the current one is sent.

A strip can be picked again while its previous burst is in flight, since
the last flag comes with the announcement, so one strip alone fills every
link cycle that its packer fills. The merger counts the words granted and not
yet arrived for each strip, and a word without a grant fails an assertion.
One dense strip alone leaves the block at 99% of its packer's rate (0.793 of
0.800 words a cycle), and a strip hit at random in half its pixels at 98%
(0.821 of 0.839), in the runs ``dense_strip`` and ``dense_random`` (r38).

Each grant reserves its burst length in the link FIFO, and the first grant of a
frame also reserves the header and the trailer. The merger grants only while
the reservation leaves room for the longest burst that the port can announce
(31 words) with a header and a trailer, so the link FIFO cannot overflow
(GR-1). The first grant of a frame also waits while three trailers are queued
in the link FIFO.

A strip is masked when its burst with the last flag is granted and unmasked
when the framer has written the trailer. A ``last`` word that arrives while
its strip is not masked fails an assertion. A strip that runs ahead into the next frame therefore
waits, and no frame carries a word of the next one (DR-2). The mask cannot
stop the block. Every request of a frame is sent before the first request of
the next, so a strip that is still in the old frame already holds all of its
groups and finishes without the sequencer, even when the masked strip has
filled up and stopped the credits.

Framer and CRC
~~~~~~~~~~~~~~

The framer has three registers in line: the merged register of the merger, a
hold register and the output register. All words pass the hold register,
which frees the output slot in front of a frame for the header. The header is
built from the frame's first burst header while that word is in the merged
register, so the frame number, tag and first-frame flag are those of the
burst and not the sequencer's current state (SR-2). Frames can queue behind
a stalled link while the sequencer has moved on.

The CRC-32 (reflected polynomial 0xEDB88320) and the word count advance from
the output register by one 64-bit word a cycle, and the header restarts both.
The fourth ``last`` word reaches the output register at edge u, the CRC and
count include it at edge u+1, and the trailer enters the output register at
edge u+2. The masking keeps the merged input empty for at least three cycles
after the fourth ``last`` word and before a frame's first burst, which gives
the trailer and the header their slots.

Link FIFO
~~~~~~~~~

The link FIFO holds 512 words of 64 bits in the two link SRAMs side by side,
the low half of each word in one and the high half in the other, each behind
the wrapper ``zse_link_sram`` with the same pin drivers as the frame buffer.
Port 0 writes the framed words and port 1 reads them.

.. list-table:: Link FIFO pipeline, each column counted from its own edge 0
   :header-rows: 1

   * - Edge
     - Write
     - Read
   * - 0
     - Framer output register
     - Read request (FIFO not empty, fewer than 5 words requested and not
       yet in the link register)
   * - 1
     - Write registers and write pointer
     - Address registers
   * - 2
     - SRAM latch, the word may be requested for reading
     - SRAM latch
   * - 3
     -
     - Capture register on ``dout1``
   * - 4
     -
     - Read-ahead buffer (5 entries)
   * - 5
     -
     - Link register, at the earliest

A word can be requested for reading only from the edge at which its write is
latched, and its read reaches the SRAM two edges later, so a read never meets a
write of the same word. ``link_ready`` moves only the link register and the
buffer pop, not the SRAM read address, because the input budget of
``link_ready`` leaves no time to reach the SRAM pins. Five buffer entries cover
the loop from a pop to the refilled entry, so the link can take a word in each
cycle.

The SRAM word has no room for the trailer flag. The address of each trailer
is kept in a queue of four entries and compared with each read address as it
is requested, which is why the merger holds a frame's first grant while three
trailers are queued.

Frame buffer
------------

Each strip has its own frame-buffer SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``)
at the top, behind the wrapper ``zse_fb_sram``, holding the strip's occupancy
of the previous frame. The row layout and masks are given in the Abidjan-ZSE
interface, section Partition ports. Port 1 reads and port 0 writes.

Read-ahead
~~~~~~~~~~

The strip reads one word at a time, in word order 0 to 511 and then again
from 0, and keeps the words in a ring of eight. Word w holds groups 2w and
2w+1, so the group number selects the ring slot and the half directly. A read
is requested in each cycle in which fewer than eight words are requested and
not yet used, and a word is used when its odd group is popped.

A freed slot gets its next word seven cycles after the pop that freed it,
while one group per cycle needs a word every two cycles. Four words would
just keep up with the 4-cycle round trip, and eight keep up with a round trip
of up to twelve cycles.

Writes go one group at a time, in the cycle after the group's pop. All groups
are written, with or without hits, so the SRAM always holds the previous
frame's hits.

Read and write rows
~~~~~~~~~~~~~~~~~~~

The macro does not define a read of a row that is written in the same cycle.
A word is requested as soon as the ring has a slot for it, and at least
fourteen pops lie between the freeing of word w-8 and the first pop of word
w. Both words of a row are therefore requested before the row's first group
is popped, and so before the row's first write. Requests run at most eight
words ahead of the pop, and the written row is that of the group popped one
cycle earlier. The read row is thus one to four rows ahead of the written row,
modulo 256. Across the frame wrap a read of row r for frame f+1 comes at
least 252 rows after frame f wrote row r, so it returns frame f's hits. The
strip and the SRAM wrapper both assert that no cycle reads and writes one row.

Round trip
~~~~~~~~~~

The round trip is fixed at 4 cycles, against the limit of 6. Each step is a
one-cycle register-to-register path, and no multicycle path is used.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Path to the next edge
     - Slack estimate at ss
   * - 0
     - Strip request register (``fb_rd_en``, ``fb_rd_addr``)
     - Partition pin to the top's address register beside the SRAM
     - Port budgets
   * - 1
     - Wrapper select and complement address registers
     - ``clkinv_16`` to ``addr1`` within about 10 um
     - About 12 ns (setup 0.103 ns x 1.1)
   * - 2
     - SRAM input latch (``clk1`` rising)
     - Array read, ``dout1`` 0.38 to 0.53 ns (x 1.1) after the falling edge
     - Half a cycle
   * - 3
     - Capture register beside ``dout1``
     - Top to the partition pin
     - About 5.4 ns for the half cycle, then port budgets
   * - 4
     - Strip input register (``fb_rd_data``)
     -
     -

The capture register gets half a cycle (6.667 ns) less the SRAM's output delay,
the uncertainty and its setup. It sits within a few tens of microns of the
``dout1`` pins so that no wire eats into that half cycle. Writes follow the
same path to the SRAM, and the array is written at the falling edge of the
latch cycle. The macro has a typical view only, so all SRAM timing figures in
this note is an estimate.

Pin drivers
~~~~~~~~~~~

The SRAM Liberty limits the transition at ``addr0``, ``addr1`` and ``wmask0``
to 0.04 ns, which no cell meets at ss. A register or a ``buf_16`` gives
44 to 72 ps at ss. Each switching pin of these groups is therefore driven by
its own ``sky130_fd_sc_hd__clkinv_16``, instantiated in the SRAM wrapper and
placed by script within about 10 um of the pin, and the register before it
holds the complement. The link SRAMs always write whole words, so their
``wmask0`` pins are tied high in the RTL, and the floorplan gives each of
them a tie cell of its own, fixed beside the pin. ``csb0``, ``csb1`` and
``din0`` are driven straight from registers, and ``web0`` is tied low.

Even the ``clkinv_16`` gives 0.03 to 0.08 ns into 10 fF at ss, for an input
slew of 0.1 to 0.4 ns (Liberty estimate). The project therefore holds these
pins to 0.10 ns at ss with the routed parasitics, in its own check
(``make check-sram-slew``). A pin driven by a tie cell has no timing arc and
is reported as tied. The trial placement gave 0.167 ns at the address pins
until the registers before the drivers were sized up and their scan outputs
buffered, and 0.071 ns after (r03). Until the RTL tied them, the link SRAMs'
mask pins had ``clkinv_16`` drivers whose inputs came from one tie cell shared
across the top through a repair buffer, and read 0.166 ns (r09, r12). The flow
times against a run-time copy of the Liberty without the 0.04 ns limit, and
sign-off lists the pins as macro pins whose limit no cell meets.

First frames
~~~~~~~~~~~~

The SRAM content is undefined after power-on and of no use after a clear. A
first frame therefore takes an occupancy of zero in place of the read data and
writes its hits as usual, so the frame after it reads valid occupancy.

Clocking
--------

The block has one clock pin, ``clk``, at the bottom centre. A root buffer near
the pin feeds three branches:

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate
     - Sinks
   * - Partition
     - ``u_partition_gate``
     - The four partitions through the H-tree
   * - Top datapath
     - ``u_datapath_gate``
     - Merger, framer, link FIFO, the six SRAM wrappers and SRAM clock pins,
       ``FRAMES_SENT``
   * - Always-on
     - none
     - Reset synchronisers and stretch, sequencer, gate control, command
       crossing, ``FRAMES_STARTED``, ``TRIG_DROPPED``, the ``s_axi_aclk``
       register, top lock-up latches, and ``u_axi_gate`` with the AXI slave
       behind it

Each gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind the wrapper
``zse_clock_gate``, with ``scan_mode`` on its test enable. The two datapath
gates share one enable register (``gate_open``).

H-tree
~~~~~~

The partition branch runs from its gate as a trunk on met4 up the channel
between ``u_strip1`` and ``u_strip2`` to the height of the partition centres.
There it becomes a scripted H-tree on met5. The first split is in that channel
and the second splits are in the channels between strips 0 and 1 and between
strips 2 and 3. Each second split holds one ``clkbuf_16`` per partition,
since a single buffer for both legs left the slew at the partition clock pins
close to the sign-off limit for clock pins. Each leg is half a partition plus
half a channel long and ends in a tap that drops onto the partition's clock
pin at its centre on met4. The buffers stand in a few rows kept in the
channels at the height of the taps, since the partitions hold no top cells.
The layout is symmetric, so the tap arrivals differ only by placement and
wiring detail. The met5 power straps leave a gap at the height of the
partition centres for the tree.

Matching the branches
~~~~~~~~~~~~~~~~~~~~~

Every crossing between a strip and the top is a flop-to-flop path, and hold
falls on all of them: the frame-buffer requests and data, the streams and
grants, the credits and frame information, and the scan chains. The sequencer
and gate control on the always-on branch take part in these crossings as well
as the top datapath. Both top branches are therefore balanced to the H-tree
tap arrival plus the partition's own tree, not to the shortest path from the
root. The port budgets rely on the mean arrival at the top's registers on a
crossing lying within 0.4 ns of the partition's mean, half the block skew
limit.

The tap arrival and the partition's own tree share the insertion target. The
partition's tree took 1.61 to 1.90 ns from its clock pin at ss (r06), which
left the H-tree about 4.1 ns at ss, just below the plan's estimate of 4.2 to
4.8 ns. In the final layout the taps arrive at 2.995 ns at ss, the
partition's registers at 5.045 ns on average, and the latest sink of the
block at 5.181 ns (r15).

Half-rate clock
~~~~~~~~~~~~~~~

The AXI slave runs on ``clk_axi``, the output of ``u_axi_gate`` on the
always-on branch. Its enable is ``axi_enable``, a register that toggles every
cycle, ANDed with the OR of the two ``clk``-domain synchroniser outputs. The
AXI sinks are therefore at the same tree depth as the other sinks. A
flip-flop divider would add its clock-to-output and its own tree to them and
put them 1.1 to 1.5 ns away from the rest (DR-7).

``s_axi_aclk`` comes from a register beside its pin, loaded with
``axi_enable``, so it rises at the edges at which ``clk_axi`` pulses. Note that
``axi_enable`` and that register are complementary from reset on, and
synthesis must keep them as two registers.

The commands cross from ``clk_axi`` to ``clk`` by toggle flags, and the status
and counts are read straight from ``clk`` registers. Both crossings are timed,
since ``clk_axi`` is ``clk`` gated.

Clock gating
~~~~~~~~~~~~

A cycle is idle when no frame is running, no trigger is pending, no frame
starts, the busy register is 0 and all four credit counters are at 11. The
busy register is the OR of the four strips' ``busy`` ports and every valid bit
of the top datapath: SRAM wrapper select registers, merger input registers,
announced bursts, grants and bursts in flight, an open frame, the framer
stages, a link FIFO that is not empty, its read pipeline and read-ahead buffer,
and the link valid register.

An idle counter counts to 8, and ``gate_open`` falls at the edge that
completes the eighth idle cycle. Any cycle that is not idle, a frame start or
any reset sets ``gate_open`` at the next edge, so that the synchronous resets
reach all registers. The credit condition covers the beats in flight in the
matrix, which no busy bit can show. The strips' ``busy`` comes through a
register in the strip and the top's busy register, so the count of 8 covers
that lag with margin.

From idle, a trigger pin that rises in cycle 0 is sampled at edge 1. The frame
starts and ``gate_open`` rises at edge 2, the gated clocks pulse from edge 3,
and the first request register loads at edge 3, when the strips capture
``frame_start``. A ``COMMAND.TRIGGER`` accepted at AXI edge a starts the frame
at edge a+1 and loads the first request at edge a+2. A clear that arrives
while the gates are closed is held in the always-on branch. With both gates
closed only the root, the always-on branch and the AXI branch toggle, and the
idle-power target rests on that.

Resets
------

The core reset ``rst_n`` and the AXI reset ``s_axi_aresetn`` each have their
own synchronisers. A pin acts asynchronously only on the two flops of each of
its synchronisers. All other registers take the reset synchronously.

.. list-table::
   :header-rows: 1

   * - Synchroniser
     - Clock
     - Following stages
     - Drives
   * - ``u_core_sync``
     - ``clk``
     - 8 stretch flops, the last is ``core_reset_n``
     - Sequencer, top datapath, the strips' ``rst_n`` port
   * - ``u_axi_sync`` (AXI side)
     - ``clk_axi``
     - 1 flop (``axi_release``)
     - AXI registers and handshakes
   * - ``u_axi_sync`` (core side)
     - ``clk``
     - none
     - Half-rate gate enable, forcing the datapath gates open

Outputs that must go quiet at once are ANDed with a synchroniser output:
``link_valid`` and ``mtx_read`` with the core synchroniser, and
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` with the second AXI synchroniser flop. They drop within the
cycle in which the pin falls, while the registers behind them reset at the
next edges.

Core reset sequence
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Top
     - Strips
   * - ``rst_n`` falls in cycle 0
     - ``mtx_read`` and ``link_valid`` drop in cycle 0, ``core_reset_n`` is 0
       from edge 1, ``gate_open`` is forced to 1 at edge 2, gated clocks
       pulse from edge 3
     - Registered reset low from edge 2 (edge 3 if the gates were closed),
       control registers reset at the next edge
   * - ``rst_n`` rises in cycle 0
     - Synchroniser releases after edge 2, ``core_reset_n`` after edge 10,
       registers run from edge 11
     - Registers run from edge 12

The stretch covers the matrix beats in flight. The matrix sees no request
after the cycle in which the pin falls, so the last beat of an earlier request
reaches a strip input register by edge 3, which is inside the strips' reset
window even for the shortest pulse. The top's credit counters are still in
reset when the last ``credit_return`` pulse of the strips arrives, so no
surplus credit survives (DR-4). The plan asked for 8 cycles. The project keeps
8 stretch flops behind the 2 synchroniser flops, so the figure seen at the
pins is 10, and the windows above have several cycles of margin.

After the reset the next frame is a first frame with frame number 0.
Commands written during the core reset are dropped, since the ``clk`` side
follows the toggles while it is in reset. Triggers during the reset are
ignored. The pin's samples and the toggles' copies still follow their inputs
at the reset's last edge, so the sequencer compares them only from the
second cycle after the reset ends (``core_running``, one edge behind
``core_reset_n``). A ``frame_trigger`` rise sampled at edge 10 or earlier
after ``rst_n`` rises, and a ``COMMAND`` write accepted at edge 10 or
earlier, are ignored, and both act from edge 11 on (run ``reset_edges``).

AXI reset and power-on
~~~~~~~~~~~~~~~~~~~~~~

The AXI registers take ``axi_release`` synchronously. The first transfer can
be accepted at the fifth AXI edge after the pin rises: three for the
synchroniser and ``axi_release``, one to raise ready and one to accept. The
command crossing follows the toggles while the AXI registers are in reset,
so the clearing of the toggles is not taken as a command.

``clk_axi`` stops only while both ``clk``-domain synchroniser outputs are 0,
and ``axi_enable`` is held at 1 in that state. A reset of either domain alone
therefore leaves ``clk_axi`` and ``s_axi_aclk`` running. After power-on the
first ``clk_axi`` pulse and the first ``s_axi_aclk`` rise come at the third
``clk`` edge after either pin rises: edges 1 and 2 release the synchroniser,
and the gate latch opens in the low phase before edge 3. Without this the AXI
synchroniser, clocked by a stopped ``clk_axi``, would never release (DR-8).

In scan shift ``scan_mode`` bypasses the synchronisers, so that the internal
resets follow the pins and all registers shift on ``clk``.

Scan
----

Eight chains run from ``scan_in[i]`` through the top's own segment and
``u_strip0`` to ``u_strip3`` in order to ``scan_out[i]``. Each level's segment
ends in a lock-up latch (``zse_lockup_latch``, a ``dlxtn`` transparent while
its clock is low). The top's latches are on the always-on branch and the
partitions' on their own trees, up to the block skew apart, and each latch
gives its crossing half a cycle of hold margin. In shift each clock gate, the
half-rate one too, is held open by its test enable.

The layout flow swaps the flops for their scan twins after the floorplan and
stitches them by location after global placement, into eight chains of
balanced length at each level. No chain ends on the first stage of a reset
synchroniser.

.. list-table::
   :header-rows: 1

   * - Segment
     - Flops per chain
   * - Top (r07)
     - 267 or 268
   * - Each partition (r06)
     - 663, and 664 in chain 7

A whole chain holds 2,919 to 2,924 flops, which the scan shift simulation
finds at ``scan_out`` after as many cycles (r10). Chain 7 of the top passes between two
branches of the clock tree twice, with no lock-up latch there. Those links
are timed in shift mode like every other, and the sign-off slack check found
no hold miss on them at ff.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized by the floorplan script from the cell area of
its synthesized netlist at 50% utilization, with the plan's aspect of 780 to
528 (height to width), in whole rows and sites. The matrix pins lie on the top
edge in pixel order, all other pins on the bottom edge, and the clock pin at
the centre on met4. The partition routes on met1 to met4 and has its power
pins on met4 straps.

The clock pin is a 1.6 um met4 square with a ring of met4 blockage 0.5 um
wide around it, one met4 spacing (0.3 um) off the pin. The H-tree tap lands on
it through a via4 whose met4 pad is 1.18 um square, wider than one track. A
pin of one track width shorted against the partition's met4 obstruction at
each tap, and a ring that touched the pin shorted against it (r05).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area of ``zse_strip`` after synthesis (r02)
     - 205,184 um2
   * - Core, width x height (r06)
     - 527.6 x 777.9 um
   * - Utilization at the end, taps included (r06)
     - 64.6%

At the plan's 528 um width the top edge carries 209 matrix pins and the
bottom edge 201, about 2.5 and 2.6 um a pin.

Block
~~~~~

The four partitions lie along the top edge in column order, 20 um below it
and 30 um apart. The frame-buffer SRAMs (683.1 x 416.54 um each) form two
stacks of two below the partitions, at the left and right edges. The left
stack serves strips 0 and 1, the right one strips 2 and 3. The upper SRAM of a
stack turns its read port (``dout1`` on its top edge) towards the partitions.
The lower one is mirrored, so that the two write ports share the channel
between them, and its capture registers sit below it. The two link SRAMs stand
side by side at the bottom centre, mirrored so that their read ports face the
link pins. They are 1,366 um wide together and do not fit between the stacks
(874 um at the plan's width), so the SRAMs take three rows.

The top logic fills the middle column between the stacks and the rows around
the link SRAMs. It came to 6,440 cells after synthesis (r01), well under the
plan's 11,000, because the link FIFO sits in the SRAMs and the merger and
framer are narrow. The planned size of the top is 6,474 cells from here on,
its synthesis at RTL freeze (r12). The SRAMs block met1 to met4, so all
signals between the partitions and the top logic use the channels.

.. list-table::
   :header-rows: 1

   * - Channel
     - Height (um)
     - Use
   * - Below the partitions
     - 100
     - All strip ports towards the top, the frame-buffer read paths
   * - Between the SRAMs of a stack
     - 60
     - The two write ports
   * - Between the stacks and the link row
     - 60
     - Capture registers of the lower SRAMs, write ports of the link SRAMs
   * - Below the link row
     - 60
     - Link registers and pins

The plan review found about 280 um of channel height necessary at 70% track use
(DR-11), and the four channels add up to that. The floorplan places each
SRAM row's top edge 0.8 um above a multiple of 6.9 um, because other offsets
are known to overflow global routing at these macros on this kit.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - At the plan's partition size (um)
   * - Width
     - 4 partitions + 3 channels of 30 um + 2 x 20 um
     - 2,242
   * - Height
     - 20 + partition + 3 x (416.54 + 6.9) + 280 + 20
     - 2,370

The trial placement at depth 24 (r03) had a die of 2,394.76 x 2,424.48 um
around partitions of 561.66 x 829.60 um. At depth 12 the partition is
532.22 x 783.36 um and the die 2,258.60 x 2,372.80 um, height over width 1.05
(r07). These are the outline and partition size fixed at RTL freeze.

Partition port budgets
----------------------

Each partition port delay counts from the mean clock arrival at the
partition's own registers, as the top's port budgets count from the mean at
the top's registers. A budget therefore covers only the offset between the
two means, taken as 0.4 ns (see Matching the branches), and not the tap
arrival. In the partition's own sign-off the clock at its pin carries the
H-tree tap arrival as its source latency, by corner, so that its latency
figures count from the block's ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Tap arrival
   * - ss_100C_1v60
     - 2.95 ns
   * - tt_025C_1v80
     - 1.61 ns
   * - ff_n40C_1v95
     - 1.07 ns

The tap arrival follows from the top's own trees, since the H-tree is padded
to the latency of the top's datapath branch (see Matching the branches), so
it is known only once the top is routed. The table therefore holds the taps
of the final top as the clock-tree check measures them, and that check fails
where a measured tap differs from the table by more than 0.05 ns. The slow
value was 3.00 ns until the final parasitics were extracted as sign-off
extracts them, which put the taps at 2.948 ns (r18, r19). The plan's
estimate was 4.5 ns at ss. The views and the taps are kept apart so that this
loop closes without a second layout. The partition's layout flow and its
timing views never take the table: the views count from the partition's
clock pin and are written without a driving cell on ``clk``, and the top
reads them with its own tree in front. Only the partition's sign-off and
timing sessions take the table. The tap arrival also cancels out of each
port path, since the timer adds it to the port delays as well, so the
budgets below do not depend on it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Mode
     - Min (ns)
     - Max (ns)
     - Against
   * - ``mtx_hit``, ``mtx_count``, ``mtx_valid``
     - in
     - func
     - 0.1
     - 7.0
     - rise
   * - ``rst_n``, ``strip_id``, ``frame_start``, ``frame_number``,
       ``frame_tag``, ``frame_first``, ``fb_rd_data``, ``out_grant``
     - in
     - func
     - -0.3
     - 8.0
     - rise
   * - ``credit_return``, ``busy``, ``fb_rd_en``, ``fb_rd_addr``,
       ``fb_wr_en``, ``fb_wr_addr``, ``fb_wr_mask``, ``fb_wr_data``,
       ``out_data``, ``out_valid``, ``out_last``, ``out_burst_done``,
       ``out_burst_len``
     - out
     - func
     - -0.5
     - 8.0
     - rise
   * - ``scan_in``
     - in
     - both
     - -0.3
     - 4.0
     - fall
   * - ``scan_out``
     - out
     - shift
     - -0.5
     - 22.2
     - rise
   * - ``scan_out``
     - out
     - func
     - not timed
     -
     -
   * - ``scan_en``
     - in
     - both
     - case analysis
     -
     -
   * - Every other input
     - in
     - shift
     - 0.5
     - 10.0
     - rise
   * - Every other output
     - out
     - shift
     - 0.0
     - 10.0
     - rise

The budgets rest on these figures at ss and ff, read from the kit's Liberty
with small loads: ``dfxtp_1`` clock-to-output 0.57 to 0.64 ns at ss and 0.19 to
0.20 ns at ff, ``buf_4`` 0.22 to 0.27 ns at ss and 0.09 to 0.12 ns at ff, 5%
derates and the clock uncertainties of the Targets table.

- Matrix inputs come from the top's pins with 6.0 ns and 0.5 ns, through the
  top's input buffer and about 20 um of wire (0.33 ns at ss, 0.085 ns at ff).
  The maximum is 6.0 + 0.33 + 0.4 = 6.73 ns, budgeted at 7.0 ns, which leaves
  the partition 5.93 ns to its input register. The minimum is
  0.5 + 0.085 - 0.4 = 0.185 ns, budgeted at 0.1 ns, so the partition pads
  about 0.25 ns of hold at ff on 209 bits and the top adds nothing.
- Inputs from top registers give the top 8.0 - 0.4 = 7.6 ns for
  clock-to-output and up to about 2 mm of repeated wire, and the partition
  4.93 ns from its pin to its input register. The minimum is
  -0.4 + 0.19 x 0.95 = -0.22 ns, budgeted at -0.3 ns, and the partition pads
  about 0.35 ns at ff.
- Outputs to top registers leave the partition 4.93 ns from its output
  register to its pin and the top 7.6 ns from the pin to its register. The
  top's register may be clocked 0.4 ns after the partition's mean and sit
  next to the pin, so the minimum is -0.4 ns, budgeted at -0.5 ns, and the
  partition holds its outputs long enough that the top needs no hold buffers.
- ``scan_in`` comes from the lock-up latch of the level before, which opens on
  the falling edge. The 4.0 ns are 2.4 ns for that latch and its route to its
  pin and 1.6 ns for about 530 um of buffered top wiring and the offset.
  ``scan_out`` in shift gives the next level its 4.0 ns after the falling edge,
  of which 2.4 ns are this partition's: 25 - 2.4 - 0.4 = 22.2 ns.
- ``scan_en`` is held at 0 in func and 1 in shift by case analysis in sign-off.
  The flow leaves it free with 0.5 to 2.0 ns, so that placement and repair see
  the shift paths and pad their hold.

Each input is driven by ``sky130_fd_sc_hd__buf_4`` and each output sees
20 fF.

Power
-----

The static drop limit of 3% per rail is split as 1.5% at the top and 1.5% in
each partition, since the drop inside a partition adds to the drop of the
top's grid at the partition's pins. Each SRAM counts as 5 mW, all six in the
top's share.

The met5 straps run horizontally over the whole block and join the
partitions' met4 pins and the SRAMs' met4 rails. Met5 is the top layer and
the block covers it, so the chip can feed those straps only at the
outline's left and right edges, and the top's drop is signed off with the
supply at both ends of each strap alone (0.360% and 0.372%, r19). The idle target compares
standard-cell power with the clock running and no exposure against the
sustained workload. With both datapath gates closed only the root, the
always-on branch and the AXI branch toggle, and the ``idle`` bench run gives
the activity of that state.

Post-route ECO
--------------

Each level's flow ends in an ECO stage on its routed database. The stage
extracts the wires at ss and ff with the kit's rules and repairs only what
fails against them: slew, load and fanout, then setup, then hold with a
margin of 0.01 ns. The new and resized cells are legalised with every other
cell locked in place, and the nets whose pins changed or moved lose their
wires and are routed again incrementally, with antenna repair and at most
three more passes of the detailed router. At the top, up to three such
rounds run while anything still fails, since a new route can be longer than
the repair assumed. The stage prints what it changed and the slacks and
limit violations before and after, and its database is the level's final
one, from which the views, the GDS and sign-off are made. A database with
nothing to repair passes through unchanged.

The top's stage and its final views extract the wires as sign-off does,
from a DEF of the database with OpenROAD, the kit's rules and resistance per
cut. The router's own extractor read the framer's worst path (``word_header``
to ``crc[19]``) at +0.561 ns where sign-off read +0.767 ns on the same
layout (r15). The stage's worst setup path is still not sign-off's. It is a
scan input (``scan_in[5]`` to ``u_merger.data_q[137]/SCD``), which the flow's
constraints time with their 10 ns input delay so that the chains get their
hold padding, and which sign-off's functional mode leaves out because
``scan_in`` reaches no functional register with ``scan_en`` at 0. The stage
reads +0.308 ns there and sign-off reads the framer path.

RTL assertions
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Assertion
   * - Sequencer
     - A credit counter never exceeds 11 and never underflows
   * - Gate control (``gate_idle``)
     - With ``gate_open`` low, no strip and no datapath unit is busy
   * - Frame-buffer wrapper (``row_conflict``) and strip
     - No cycle reads and writes one row
   * - Merger
     - At most one strip delivers a word per cycle (``single_source``), no
       word without a grant, no overflow of an announcement queue, the link
       FIFO reservation at most 512
   * - Framer
     - Slots for header and trailer (``header_slot``, ``trailer_slot``), a
       burst header first in every burst (``burst_header_first``)
   * - Link FIFO (``word_conflict``)
     - No read of the word written in the same cycle

Verification
------------

The top-level testbench has the twelve runs of the Abidjan-ZSE design review
table and tests the partitions where they stand. All runs take about 4 s in
Verilator. The end of ``power_on`` shifts a pseudo-random sequence through
all eight chains in scan mode and finds it again at ``scan_out``, after no
cycle on the RTL and after 2,919 to 2,924 cycles on the stitched netlists.
The sign-off command's function checks gave, at both levels (runs r11 and
r12):

- every run passing on the RTL, and on the synthesized and final netlists
  from three random starts and from all ones;
- coverage of 786 of 786 lines and 384 of 388 branches over all runs;
- at the top, 28 of 30 mutants caught over all modules and 19 of 20 in
  control logic; in the partition's own draw, 48 caught, one proved to change
  nothing and two survivors.

Two survivors of earlier runs are now caught by checks that follow from this
specification and the interface:

- The packer's ``tail_pending`` without its reset (top mutant 108). The
  ``short_reset`` run stalls the link, lets the sequencer stop with a frame's
  last word waiting for output FIFO room in strip 3, and then resets the core
  for one cycle with ``scan_mode`` high, which bypasses the reset stretch
  (see Resets). The next frame must decode as frame 0 with the first-frame
  flag. The check rests on a fixed hit pattern that leaves that word waiting,
  and it covers strip 3 only.
- The header hold's group-0 compare with bit 5 stuck at 0 (partition
  mutant 15). Only group 0 waits for header-queue room, so behind a stalled
  link the requests stop with one input buffer of the next frame out, at
  group 11. The ``empty_frames`` run checks that position.

For the other three we found no input that changes an output, and
``make mutant-proofs`` proves them equivalent in the block. The sign-off
command still lists them as survivors, since it does not read these proofs.

- The frame-information queue with ``pop`` stuck at 1 in its full-and-pop
  term (top mutant 5). The queue is pushed at a frame start and popped when
  the frame's group 0 leaves the input buffer. A frame starts only after the
  1,024 requests of the one before, and 11 credits allow at most 11 groups in
  flight, so the queue never holds two entries when it is pushed. A
  k-induction proof on the top with the sequencer, the clock gates and strip
  3's control logic, the rest cut to free values and the matrix held to the
  interface's protocol, shows that strip 3 never pushes into a full queue
  without a pop. A second proof shows that the queue with the mutant then
  matches the original in every cycle. The proof holds in functional mode
  from the eighth cycle of the power-on reset; test mode rests on reasoning.
- A lock-up latch stuck open (top mutant 17). In the RTL the chain of
  lock-up latches has no flops between them, and each latch is closed
  whenever the one before it is, so an open latch gives the same
  ``scan_out`` in every mode. The equivalence checker proves the top's
  netlist with the mutant equal to the original RTL.
- A lock-up latch input inverted in the partition (partition mutant 9). The
  mutant sits in the partition's module, so all four copies in a chain
  invert and the sequence comes out unchanged at the top. It is visible at a
  single partition's ``scan_out``, so the proof, by the equivalence checker,
  holds only for the block as built. An inversion in one copy, or in the
  top's latch, is caught by the scan check of ``power_on``.

Each proof is refused on a mutant that does change an output: the top's own
lock-up latch stuck open and an inversion in ``u_strip0`` alone give a
difference at ``scan_out``, and a queue whose ``filled`` flag is wrong gives
a counterexample trace.

The RTL assertions are checked only once reset has acted and while scan is
off, since the netlist around the RTL holds random values before reset in
a gate-level run and is scrambled by a scan shift.

RTL freeze
----------

The RTL is frozen at commit 05cf86b. The block outline is 2,258.60 x
2,372.80 um and the partition 532.22 x 783.36 um (r07). From here on every
RTL change needs its reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``zse_link_sram`` ties ``wmask0`` high and loses its four
       ``clkinv_16`` mask drivers
     - The sign-off timing reports of r09 and r12 gave 0.166 ns at those
       pins against the 0.10 ns of Pin drivers. Their drivers never
       switched and served no function.

Release 1.1: strip enable
-------------------------

Release 1.1 adds the strip enable of the Abidjan-ZSE interface, section
Release 1.1: strip enable. The partition and its database do not change. The
change is made as an ECO of the 1.0 top's final database, and the 1.0 RTL,
constraints and flow stay as they are, so that ``make`` still rebuilds the
1.0 databases of both levels.

Where the enables are held
~~~~~~~~~~~~~~~~~~~~~~~~~~

``STRIP_EN`` is a ``clk_axi`` register in the register block. The sequencer
samples it at the start of each first frame into ``frame_enable``, beside
``frame_tag`` on the always-on branch of ``clk``, since a frame started from
idle has its ``start`` before the datapath gate gives its first pulse. The
core reset sets ``frame_enable`` to ``0xF``. The hit gates of the four strips
and ``STATUS`` [8:5] read ``frame_enable``. The merger and the framer each hold
a copy that loads at ``frame_start``, which the gated branch sees at its first
pulse.

We chose to let a first frame with new enables wait until the earlier frames
have drained, rather than carry the enables with each frame. The enables can
only change at a first frame, and a first frame with the same enables starts
as in 1.0, so the wait costs time only when software changes ``STRIP_EN``.
With the link ready, every word still in the block must cross the link
first: up to 518 below the strips (the link FIFO with its reservations, the
read-ahead and the link register) and up to about 96 in each strip (12 in
the output FIFO, the word register and packer window, the records of the 15
groups that the credits and stages hold at 284 bits each, and their burst
headers). The longest wait is therefore about 905 cycles, or 12 us. A
directed run with every group at its longest record waited 843 cycles. With
that rule a frame's enables never differ
from those of any older frame still in the strips, the merger or the framer,
so one register in each unit holds the enables of every frame in flight and
no queue is needed. A queue carrying the enables with each frame would need
one entry for every frame between the sequencer's start and the framer's
trailer, which a stalled link and empty frames make large. The wait ends when
every credit is back, no frame is running, the busy register is low and the
strips' ``busy`` ports and the datapath's busy flag of the same cycle are low
as well. The busy register alone shows the strips two cycles back and the
datapath one cycle back, which is not enough after a core reset: the strips
then refill their frame-buffer read-ahead by themselves (eight reads each),
with no frame and no credit out, and report busy one cycle after they start.
With the flags of the cycle, a first frame with new enables that is triggered
in the read-ahead waits until it ends: a trigger acting at edge 14 to 27
after ``rst_n`` rises starts it at edge 27, with its first request at edge
28 (run ``reset_first_frame``, r38). A start in the read-ahead's first cycle, before the flags show it, is
harmless, since the read-ahead carries no frame data and the enables reach
the strips only through the hit gates. The assertion ``enable_drained``
holds every such start to the flags of its cycle. While a start is held, its
trigger is kept as pending, also one that ``CONTINUOUS`` gave at the last
request.

Hit gates
~~~~~~~~~

Each strip's 16 hit bits pass an AND gate with its bit of ``frame_enable`` on
their way from ``mtx_hit`` to the partition. The gate sits in the matrix input
path, whose budget leaves about 0.27 ns, so the flat timing check must show it
at ss and ff. Because ``frame_enable`` changes only while the datapath is
empty, the first beat that the gate forces to zero belongs to the first frame
that disables the strip, and the last beats of the frame before keep their
hits.

Drop in the merger
~~~~~~~~~~~~~~~~~~

A strip sends a burst only when granted, so a disabled strip that is never
granted would fill its FIFO within a few empty frames and stop the sequencer
for every strip. The merger therefore grants every burst that a disabled strip
announces, in the same round-robin order and slot schedule, with its own
count of words in flight. Such a grant reserves no link FIFO room. It still
waits for room and a free trailer entry, as every grant does, which only a
stalled link withholds, and a stalled link stops the enabled strips in the
same way. The grant condition thus keeps its 1.0 function, and the ECO
changes 12 of the merger's registers instead of 87. The picked strip's enable
is registered with the pick, which keeps its lookup out of the reservation's
adder.

A disabled strip's words are kept out of ``merged_valid``, so the framer never
sends them. Drops follow the grant schedule, so the merge select needs no
change, and ``merged_last`` still marks the last word of every strip. The mask
on a strip's last word stays until the trailer, so no word of a strip reaches
the next frame.

A frame with no enabled strip reserves its header and trailer at its first
grant and waits for link FIFO room and a free trailer entry, as a first grant
does, and the drop of its strips' last words waits for that. The merger then
passes that grant's burst header to the framer as the one word of the frame,
so that the framer builds the frame header from it as usual. A stalled link
therefore stalls the strips and the sequencer as in 1.0, and the trailer
address queue cannot overflow. Dropped words count as busy, so the gates close
only once every dropped word has gone.

Framer
~~~~~~

The framer's header takes its copy of the enables in bits 36:33. The framer
counts the last words of all four strips, dropped ones included, and the
trailer follows the fourth. A trailer after the last enabled strip alone
would leave a disabled strip that finishes later masked into the next frame,
one frame behind from then on, and the next first frame that enables it
would never end. The last word sent before the trailer is still the last
word of the last enabled strip, and word count and CRC cover only the words
sent. In a frame with no enabled strip the framer sends the header built from
the merger's one word, but not the word itself, and then the trailer with a
word count of 1.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's testbench was written from the interface and this specification
apart from the RTL change, as a patch on the released bench. Its new runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``strip_off``
     - Each strip left out alone, fully hit, half hit and empty, and all
       four left out, with a frame-completion watchdog (ER-1). Every strip
       left out, ``CONTINUOUS``, ``link_ready`` low for 20,000 cycles: the
       sequencer stops and every header and trailer follows in order (ER-3)
   * - ``strip_rate``
     - Strip 3 fully hit and left out while the others are sparse: the frame
       period (``FIGURE disabled_frame_cycles``) within 8 cycles of an
       all-sparse reference (ER-2), ``STRIP_EN`` written without a clear,
       and a held ``CONTINUOUS`` start
   * - ``enable_timing``
     - The register's fields, ``STRIP_EN`` written with the gates closed and
       then ``CLEAR`` with ``TRIGGER`` (ER-4), a write in mid-frame, and a
       clear behind a stalled link with the same and with new enables
   * - ``enable_resets``
     - Core and AXI resets alone in mid-traffic with masks that leave out
       every strip at least once, and an access to ``STRIP_EN`` and
       ``STATUS`` in the first cycle after each reset ends

Every run's decoder checks header bits 36:33 against the enables, that no
burst of a left-out strip appears, and ``STATUS`` [8:5]. The released runs
keep what they check, with the four expectations that 1.1 changes.
``designs/zse_top_eco.json`` holds the four new runs, the two throughput
runs, the four reset runs, ``commands`` and ``back_to_back``. ``make
eco-released-runs`` runs every released run on the patched RTL, on the
reference netlist and on the final netlists in the simulator, and ``make
signoff`` includes it. Nineteen mutations of the patched RTL, one for each
new check, were each caught by a bench check; none survived. The sign-off
mutant check of ``zse_top_eco`` leaves the two survivors of release 1.0,
5 (frame queue) and 17 (lock-up latch). Both lie in modules that the patch
does not change, where ``make mutant-proofs`` proves them.

ECO of the released top
~~~~~~~~~~~~~~~~~~~~~~~

The RTL, testbench and model changes are patches in ``eco/strip_enable``.
``make eco-sources`` applies them to a copy under
``build/eco/strip_enable/src``, and ``make eco-synth`` synthesizes the copied
top with the released synthesis settings. That netlist is the ECO's
reference, against which sign-off proves the final netlist.

No tool computes a functional patch, so the patch stage
(``flow/zse_top_eco/patch.tcl`` with ``cones.py``) compares the released and
the new synthesized netlists itself. A root is an input pin of a register,
latch, clock gate, SRAM or partition, or an output port, and its cone is the
logic in front of it up to registers, macros, ports and constants, whose
names match in both netlists. Both netlists and the released database are
simulated with the same values on every register output, macro output and
input port, ``scan_en`` held at 0 and ``scan_mode`` free, in two independent
sets of 262,144 patterns. A quarter of the values are even odds and the rest
are biased towards 0 or 1, so that carries and wide compares switch too. A
root whose value differs in either set has a changed function, and its cone
is copied from the new netlist into the released final database. A net of
the copy is taken from the database instead where a database net has the
same values in both sets, switches in every block of patterns and depends on
the same registers, macro outputs and ports, so that a rare function is
always copied. The old cone's gates that drive nothing any more are removed
back to the registers, with the repair and hold buffers on them, and a cell
with two outputs goes only when both are dead. Before routing, the stage
simulates the patched database against the new netlist with a third set and
fails if any root differs. The sign-off command's equivalence check then
proves the final netlist against the new one.

New registers are made as the scan twins of their cells and are stitched by
location into the chains. Each goes after the nearest flop of a chain that
is shortest so far, so that the eight chain lengths stay within one flop,
and the stitching report is written again with them. Decap and fill are
taken out, and the global placer places only the new cells among the locked
cells of the released layout. Each new register then takes a clock leaf of
its own branch (``STRIP_EN`` on ``clk_axi``, ``frame_enable`` on the
always-on branch, the merger's and framer's copies on the datapath branch),
the one whose buffer is nearest, counting 3 um for each sink that the leaf
already drives, and moves beside that buffer. The detailed placer legalises
the new cells, the nets whose pins changed or moved are routed again
incrementally, and decap and fill return around them. The released cells
are then marked ``dont_touch``, so that the released post-route ECO stage
repairs the new cells and buffers nets but resizes or moves no released
cell. That stage repairs against the extracted wires in up to three rounds,
since a new route can be longer than the repair assumed, and the released
final stages write the parasitics, netlist, GDS and views of the changed top.

Trials that placed each new cell beside the nearest cell that it connects
to spread the copied cones over the block. One of the enable registers took a
clock leaf 1,281 um away, and after repair up to 2.3 ns of setup was missing
and the skew was up to 0.24 ns larger than the released top's (r17). The
global placer with the fill taken out left no path short after repair and
the skew within 0.03 ns of the released top's.

The plan estimated about 16 new registers, 64 hit gates and 100 to 200 other
gates. The RTL change needs 18 registers, two more than planned, for the
all-disabled frame's header word and the enable registered with the merger's
pick. It changes the next-state function of 94 register inputs and the 64
hit pins of the partitions, and a cone copied from a new synthesis is larger
than the change itself, since synthesis restructures the whole cone. The
patch stage counts its copy from the two netlists before any layout: 450
cells, the 64 hit gates among them, with 69 nets taken from the database,
and 330 released gates that the change leaves without loads. Repair of the
new nets may add up to one buffer for every three new cells, so the
estimate is at most 624 cells added. Each cell added or removed touches
about two nets that no other such cell touches, which bounds the nets
routed again at 1,900. No released cell may move. These three are the goals
of ``zse_top_eco``.

The ``[frozen]`` table of ``zse_top_eco`` starts from the released top's
final layout and keeps its pins, outline, placement and clock tree. The
removed gates and the new registers are listed under ``except``, from the
patch stage's own list (``make eco-frozen``, compared by
``make check-eco-frozen``).

Release 2.0: compact top
------------------------

Release 2.0 gives the chip back area. The 1.1 top holds no cell in about 45%
of its core, because the link SRAMs do not fit between the frame-buffer
stacks and the SRAMs take three rows. The compact top ``zse_top_compact``
lays out the 1.1 function in two rows of three SRAMs. It starts from the
ECO's reference netlist (the 1.1 RTL synthesized with the released
settings), and the partition, its database, its views and its tap-arrival
table are those of release 1.0. Its own scripts are the floorplan, the
H-tree, the clock matching and a second matching step after routing
(``flow/zse_top_compact``). The released stages for scan, placement,
routing, the post-route ECO, the final views and the GDS run on it
unchanged, and the 1.0 top and the 1.1 ECO are built as before.

Outline
~~~~~~~

The width is the released one. The height takes the partitions, two SRAM
rows, three channels and one more row that keeps the outline roughly square.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - um
   * - Width
     - 4 partitions of 532.22 + 3 channels of 30 + 2 x 19.78
     - 2,258.60
   * - SRAM rows
     - 2 x (416.54 + one step of the 6.9 um grid)
     - 846.88
   * - Channel under the partitions
     - partition pins, upper read ports, most of the top logic
     - 180
   * - Channel between the rows
     - three upper write ports, the lower read port, two link write ports
     - 120
   * - Bottom channel
     - link read ports, link registers, clock root
     - 60
   * - Height
     - 20 + 783.36 + 846.88 + 360 + 19.04, rounded up to rows, plus one
       row for a height of at least 0.9 of the width
     - 2,032.80
   * - Die area
     - goal at most 4,600,000 um2
     - 4,591,282 um2

The plan's 280 um of channel (DR-11) is kept and the 80 um for the logic
that stood in the 1.0 middle column (AR-3) goes mostly to the channel under
the partitions, which is 180 um instead of 100. The top's cells fill 13.1%
of the rows (r22), and they stand where the data flow puts them: the
sequencer and AXI registers at the left edge, the merger and framer under
the middle partitions, the link FIFO and link registers in the bottom
channel.

SRAM rows
~~~~~~~~~

Every SRAM has met3 pins on both sides, and each switching address pin
needs its ``clkinv_16`` within about 10 um (DR-6). Each row therefore has
four gaps, one at each core edge and two inner ones, at the same places in
both rows, with rows of sites in every gap (AR-1). The gaps are the only
passages through the rows, since the SRAMs block met1 to met4. Their widths
follow the traffic of the first global routes (r20):

.. list-table::
   :header-rows: 1

   * - Gap
     - Width (um)
     - Nets through the upper row (r20, trial i)
     - Carries
   * - Left edge
     - 40.02
     - 68
     - every signal of the lower frame buffer
   * - Left inner
     - 50.14
     - 86
     - ``u_strip1``'s write port, link SRAM 0's write port, two read
       addresses, the trunk
   * - Right inner
     - 54.74
     - 100
     - ``u_strip2``'s write port, link SRAM 1's write port, the rest of the
       link write data
   * - Right edge
     - 24.84
     - 31
     - ``u_strip3``'s write port

A gap of 45 um gives global routing about 87 vertical tracks on met2 and
met4 after the layer adjustments of the route stage. The plan counted about
272 signals on about 469 tracks. Global routing found 285 nets through the
upper row, on about 330 tracks that it can use in the four gaps. With equal inner gaps of 45 um the right inner gap took 116 to 125
nets and global routing overflowed 1,761 to 2,235 gcell edges (r20). With
the widths above and the placement rules below it overflowed 91 edges, all
in the left inner gap and the logic under the middle partitions, against 67
in the released top, and the detailed router ended with no violation. Logic
stays out of the gaps and 10 um of their mouths, under soft blockages, and
only the SRAM pin drivers, the write data registers and repair buffers stand
there.

Placement by data flow
~~~~~~~~~~~~~~~~~~~~~~

- The upper row holds the frame buffers of ``u_strip1``, ``u_strip2`` and
  ``u_strip3`` in column order, read ports (``dout1``, top edge) towards the
  partitions, with the capture registers beside ``dout1``.
- The lower row holds one frame buffer at an edge and the two link SRAMs.
  The lower frame buffer's read data climbs the edge gap, so it is the one
  of the outer partition whose read-data pins lie nearest the core edge:
  ``u_strip0``, 100 um, against 432 um for ``u_strip3``. It stands at R0 with
  its read port up, so that the half-cycle capture stays beside ``dout1`` and
  only the registered data makes the long way up. The round trip stays at
  four cycles.
- The link SRAMs stand mirrored (MX) in the middle and right slots, read
  ports towards the link pins, which lie under them either side of the
  clock pin.
- Each upper SRAM's write port (bottom edge, data pins at its left end at
  R0) faces the gap beside it that carries fewer signals so far, counting
  the lower frame buffer in its edge gap and each link SRAM's write port in
  the inner gap nearer its data pins. All three upper SRAMs turn out MY.
  With every write port turned for its shortest path, the link write data
  and two write ports shared the right inner gap (r20).
- The 16 registers that drive an upper SRAM's write data stand below the
  mouth of the gap that its write port faces. Placed freely, those of the
  middle SRAM stood at the far gap's mouth and took their nets through the
  busiest gap (r20).

Clock
~~~~~

The clock pin stays at the bottom centre, under the middle link SRAM. The
root buffer, the partition gate, the trunk buffer, the datapath gate and
the feeds of the top's branches stand beside it. The trunk runs on met4 to
a met5 leg between two straps in the bottom channel, climbs the left inner
gap on met4, which is 13 um nearer the pin than the right one, to a
repeater between the rows, climbs on through the upper row, returns along
the channel under the partitions on met5 and climbs the channel between
``u_strip1`` and ``u_strip2`` on met4 to the first split. From there the H-tree is the 1.0
one. The two parts of the trunk are 893 and 1,413 um long and give edges
of 0.21 and 0.30 ns at ss (r22). Without the repeater the 2,342 um trunk
gave the split a 0.50 ns edge (r21).

The datapath gate stands beside the root too, and its tree starts there. At
the centre of its sinks, as in the 1.0 top, the plain wire from the root
gave the gate a 0.41 ns edge at ss, and the datapath branch reached its
registers at 4.73 to 5.05 ns, later than its aim below, with every cluster
setting tried. From the root it took 4.03 to 4.47 ns (r21).

The partition is reused, so the tap table (2.95, 1.61 and 1.07 ns at ss, tt
and ff) is the aim, within 0.05 ns (AR-2). The released trees stage pads
each branch to the latest one in whole buffers and stays as it is. The
compact top's clock stage builds the top's trees as the released one does
and then matches every branch with a chain of clock buffers at its root:

- The partition branch is aimed at the table at ss and ff, the error being
  the larger of the two. The top's three branches are aimed at the table's
  tap plus the partition's own mean from its view, 2.95 + 1.83 = 4.78 ns at
  ss, where the partition's registers see the clock. The stage fails if a
  top branch builds later than that, because the port budgets allow only
  0.4 ns between the means.
- A chain is first made of ``clkbuf_4`` to within a cell of its aim, then
  its cells are resized one step at a time between ``clkbuf_1`` and
  ``clkbuf_16`` (about 0.16 to 0.30 ns each at ss, steps of 0.02 to
  0.04 ns) while the error shrinks. A chain still more than 0.02 ns off
  gets one cell more or less, and keeps it only if it comes nearer.
- Every chain changes the load on the root net and so every branch, so
  all chains are trimmed twice over and once more after legalization.
- The layout stages load ss and ff only. The taps at tt are held to the
  table by the clock-tree check, flat across both levels with extracted
  parasitics, as at ss and ff.

The clock stage measures on its own drawn H-tree with the rest of the top
unrouted. The routed wires beside the trunk add to its load (the upper part
from 0.188 to 0.233 pF), and the routed top's taps came 0.086 ns later at
ss and 0.046 ns later at ff (r22). A taps stage after routing extracts the
routed top, trims the partition chain again, legalises the changed cells
with every other cell locked and routes their nets again, as the post-route
ECO does.

.. list-table::
   :header-rows: 1

   * - Taps (r22)
     - ss
     - tt
     - ff
   * - Table
     - 2.950
     - 1.610
     - 1.070
   * - Clock stage, drawn H-tree
     - 2.950
     -
     - 1.063
   * - Routed, before the taps stage
     - 3.036
     -
     - 1.109
   * - Final, flat across both levels (check-clock-tree)
     - 2.946 to 2.948
     - 1.615 to 1.616
     - 1.077

Power
~~~~~

The met5 straps run across the whole width and are fed only at the left and
right edges, as in 1.1. Their feed points are written from the compact
top's own DEF (``signoff/zse_top_compact.sources.toml``, ``make
compact-power-sources``). The straps are as long as in 1.1 and feed about
the same current, and the top's static drop is 0.368% on VDD and 0.376% on
VSS (r22), within its 1.5% share.

What differs from 1.1
~~~~~~~~~~~~~~~~~~~~~

- Outline 2,258.60 x 2,032.80 um (4,591,282 um2) instead of 2,258.60 x
  2,372.80 um (5,359,206 um2), 14.3% less.
- SRAMs in two rows of three, with four gaps per row and the upper SRAMs
  MY; the 1.1 SRAMs stand in two stacks and a link row.
- The top logic stands in the channels, mostly under the partitions; 1.1
  has a middle column.
- Trunk through the left inner gap with a repeater; the datapath gate
  beside the root.
- Taps matched to the table by the compact top's own chains before and
  after routing, where 1.1 pads to the latest branch.
- The same netlist function as 1.1, laid out anew from the reference
  netlist rather than patched.

Release 2.1: spare cells and a metal-only fix
---------------------------------------------

Release 2.1 prepares the compact top for fixes in metal only and makes the
first one. The base is ``zse_top_compact`` with clusters of spare cells,
placed and fixed at the floorplan stage and re-closed with every target.
The fix, ``COMMAND.CLEAR_DROPPED`` (see the interface), is then mapped onto
those spares on the base's routed database. The partition has no spares,
so a change inside a strip still needs new base layers.

Spare mix
~~~~~~~~~

The mix is sized from a worked case, a 16-bit field cleared by a new term
such as ``TRIG_DROPPED``. A fix that gates the field's existing reset term
once and moves its loads needs a toggle and its copy across the clock
domains (two flops, an XOR2 and an AND2 or MUX2 each), the crossing
compare (XOR2, AND2), the gate on the reset term (NOR2 or OAI21) and a
register-map read term (OR2 or AOI21). One cluster therefore holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``inv_2``
     - 2
     - polarity
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - two-input logic
   * - ``and2_1``, ``or2_1``
     - 1 each
     - two-input logic without an inverter
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - a gated term or a reset in one cell
   * - ``xor2_1``, ``xnor2_1``
     - 1 each
     - toggles and compares
   * - ``mux2_1``
     - 2
     - enables and loads
   * - ``buf_2``
     - 1
     - a long new net
   * - ``dlygate4sd3_1``
     - 1
     - hold repair of a new path
   * - ``diode_2``
     - 2
     - antenna repair of a new net
   * - ``sdfxtp_1``
     - one per clock
     - a new register on each clock with registers in reach
   * - ``conb_1``
     - 1
     - the cluster's own tie cell

Drive strengths are the ones the top's own logic uses most (``inv_2``,
``nand2_1``, ``xor2_1``, ``buf_2``, ``sdfxtp_1``), not the smallest.
``o21ai_1`` stands for the more common ``o21ai_0``, which is too weak for
a reset term with 16 loads.

Count, reach and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/zse_top_compact/spare_plan.py`` derives the clusters from the
release 2.0 final layout (run r24) and writes ``spare_plan.tcl``, which is
committed. It is a greedy cover of two kinds of items, each of which must
be within reach of a cluster:

- every register of the top, 150 um along its channel, or 215 um out
  through the mouth for a register in an SRAM gap, and 75 um along the
  channel for the control registers (``u_axi_regs``, ``u_sequencer``,
  ``u_reset_control``, ``u_framer``), where register-map and control
  fixes land;
- every point of each channel's length, taken every 5 um, 150 um along the
  channel, so that the cover holds wherever placement moves a register
  along its channel.

The gap reach is 215 um rather than 200 um because the ``write_address_n``
registers stand up to 190 um up the gaps, and with the mouths and the
trunk's corridor kept free the nearest legal site is up to 214 um away.
Candidate sites lie on three lines along each channel and on the pin rows
above the partitions, never in an SRAM gap or within 10 um of its mouth,
within 60 um of the clock pin where the root cells stand, in the trunk's
gap column above the lower row, or within 20 um of the trunk's column to
the first split. The clusters then present are:

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - Bottom channel (link FIFO, lower SRAM drivers)
     - 10
   * - Channel between the SRAM rows (link write path, gap mouths)
     - 13
   * - Channel under the partitions, with its left end by the AXI pins
     - 14
   * - Pin rows above the partitions (matrix request registers)
     - 1

Each cluster gets one spare flop for each clock that has a register within
1.5 times its reach in the 2.0 layout, since placement moved registers by
up to 80 um along a channel. That gives 37 flops on the gated datapath
clock, 10 on the free core clock and 3 on ``clk_axi``.

The floorplan stage (``flow/zse_top_compact/spares.tcl``) places each
cluster's cells nearest its centre, within 40 um, with the keep-outs
marked as used, and fixes them before global placement. The cells are named
``spare_NN_KIND_N``. Every input is tied to the cluster's ``conb_1``, the
inputs alternating between its two outputs, and every output is open. The
diodes are left unconnected until a fix needs one. Gates and ties are
kept from repair. The flops enter as plain flops on their clock net, so
that the scan stage swaps them and the stitch puts them on the chains like
any other, and the tree builder gives each a branch of its clock. A used
flop therefore stays scanned, and a fix touches neither a chain nor the
tree.

The floorplan and scan check holds the layout to these rules: every spare
fixed, every input on its own cluster's tie cell, every gate output open,
each flop on the clock that its name gives and on a chain, no spare in a
gap, a mouth or the corridor, and every register within reach of a
cluster that has a flop on its clock. It fails on a layout with a spare
moved into a gap and on one with an input moved to another cluster's tie
cell.

What a metal-only fix may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix keeps every cell, its place and its orientation, and the fill. It
may connect spare pins in place of their ties, disconnect loads from a net
and connect them to another, and route the changed nets on met1 to met4.
It may not add, remove, move or resize a cell, touch the clock tree, a scan
chain, the met5 and via4 layers (the power grid and the H-tree), a pin or
the outline. A hold or slew repair uses spare buffers or delay cells, and
an antenna is mended by a layer jump or a spare diode.

The metal-only fix
~~~~~~~~~~~~~~~~~~

The fix ``zse_top_compact_eco`` starts from the base's final database. Its
reference netlist is the doubly patched RTL (``eco/strip_enable`` then
``eco/clear_dropped``) synthesized with the released settings. The map
stage (``flow/zse_top_compact_eco/map_fix.py`` and ``map.tcl``) reads the
base's final netlist and layout and writes the edits. It finds the base
nets by query:

- the write enable and the reset term of the 1.0 ``CLEAR`` toggle, whose
  logic is NOR2(reset, XOR2(Q, NAND2(data, enable))), and the net of
  ``s_axi_wdata[2]``;
- the core reset tree, which the last stage of the reset stretch reaches
  through buffers, inverters and the scan bypass multiplexer, each net
  with its polarity;
- the cells whose every load lies on the way to a ``TRIG_DROPPED`` D pin,
  and the pins of those cells on the core reset tree, which are the
  field's reset term;
- the ID select, the one net that feeds exactly the read-data bits that
  the 1.1 ID sets, and the OR term of the AOI cell on read-data bit 0.

The new logic copies the 1.0 toggle for bit 2, copies its state into the
core with a spare flop on the free clock, compares the two with an XOR2,
and gates the field's reset term once: an A21OI gives the new active-low
term (core reset, or the AXI reset released and a new command), an INV2
its inverse and a BUF2 drives its active-low pins. The 17 reset pins of
the counter's cone move onto them. An OR2 adds the ID select to bit 0's
OR term, so ``ID`` reads ``0x5A5E0003``. Ten spares are used. Each new
cell takes the free spare of its kind nearest by route length, taken as
the sum over its nets of the Manhattan distance to the nearest cell of
each, and each new flop a spare on the clock
that the reference netlist gives it (``clk_axi`` for the toggle, the free
clock for its copy). A spare flop keeps its output net, which carries the
scan chain on, so no chain changes.

The mapped netlist is proved equivalent to the doubly patched RTL before
any routing (``make fix-equiv``), with the partition a black box, the scan
outputs left out and scan held off. The route stage then holds every other
net, takes the changed nets' wires away and routes them again on met1 to
met4, with antennas mended by the router's metal bridges and no cell added.
The router moves sound wires to make way, even of held nets, so the held
nets with pins within 20 um of the changed nets' area are named as the
nets that give way last, and ``make check-fix-wires`` compares every other
net's wires, the power grid, the cells and the fill with the base's.
``signoff run --only frozen`` judges the routed fix before the finish stage
writes the parasitics, the GDS and the views.

Cost of the spares
~~~~~~~~~~~~~~~~~~

The base against release 2.0, both from a clean ``make signoff`` (r23 for
2.0, r28 for the base, whose layout is r25's):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r23)
     - 2.1 base (r28)
   * - Cell area of the top, sign-off
     - 123,251 um2
     - 128,677 um2, of which the spares 5,450 um2 in 772 cells (4.4%)
   * - Core utilization by cells and macros
     - 78.8%
     - 78.9%
   * - Global-route overflow, after global route and after repair
     - 91 and 111
     - 482 and 467 (r25), cleared by the detailed router
   * - Setup and hold, sign-off
     - +1.010 and +0.125 ns
     - +0.786 and +0.143 ns
   * - Insertion at ss, skew at ss
     - 5.334 and 0.546 ns
     - 5.372 and 0.593 ns
   * - Hold-buffer area
     - 3.10%
     - 3.40%, the 38 spare delay cells included
   * - Idle power at ss and tt, workload power
     - 1.88%, 1.19%, 178.71 mW
     - 1.95%, 1.25%, 178.68 mW
   * - Static drop, VSS
     - 0.376%
     - 0.376%

The spare area is 4.4% of the 2.0 cell area against the plan's 3%: the
cover of the gap registers, and of the control logic at 75 um, needs 38
clusters where the plan estimated 25. Of the overflow after repair, 319
edges lie in the upper row's left inner gap and 103 in the channel under
the partitions, where the framer's CRC logic now packs at 72% of the rows
against 42% in 2.0 (r25); the detailed route is clean.

Results of the fix
~~~~~~~~~~~~~~~~~~

The map stage used ten spares of clusters 23 and 24 at the left end of the
channel under the partitions: two flops (``clk_axi`` for the toggle, the
free clock for its copy), one NAND2, two XOR2, one NOR2, one A21OI, one
INV2, one BUF2 and one OR2. The proof before routing found the mapped
netlist equivalent to the doubly patched RTL, and fails on a netlist with
one changed gate (``make fix-equiv-bad``). The route changed 23 nets on
li1 and met1 to met4 with their vias; no held net, power wire, cell or
fill changed (``make check-fix-wires``). The longest new net is the reset
term ``fix_dropped_reset``, 164.6 um; the longest rerouted one is the
existing AXI reset net, 336.2 um against 304.8 um in the base. Sign-off
setup and hold went from +0.786 and +0.143 ns to +0.781 and +0.142 ns.
The first route (r26) failed the sign-off command's electrical check with
a 1.67 ns slew on the new reset term, which the spare BUF2 now drives, and
moved one held net's jog by 0.34 um, which naming the held nets near the
fix as the first to route mended (r27). The fix gave SIGNOFF PASS with its
[frozen] table in r27 and again in the clean ``make signoff`` and release
run of r28.

Release 3.0: 83.33 MHz speed grade
----------------------------------

Release 3.0 is a faster grade of the compact top for a detector that reads
its matrix faster. The core clock runs at 83.33 MHz (12.000 ns) and
``clk_axi`` at half that rate (24.000 ns). A frame of 1,024 cycles takes
12.3 us, 81,380 frames per second against 73,242. The grade is a drop-in
replacement for the compact top: ``zse_top_83`` holds four ``zse_strip_83``
partitions, and both keep the outlines, pins, SRAMs, partition grid and
clock structure of release 2.1. The function is that of release 2.1, with
``CLEAR_DROPPED`` synthesized into the base (the doubly patched copy of
``eco/strip_enable`` and ``eco/clear_dropped``). The RTL is not changed.
Both levels are synthesized again at 12.000 ns with the released settings
and laid out by the released stages with the grade's constraints, tap
table and spare plan (``flow/zse_top_83/grade.mk``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Grade
   * - Core clock, gated datapath clock, partition clock
     - 13.333 ns
     - 12.000 ns
   * - ``clk_axi``, ``s_axi_aclk``
     - 26.667 ns
     - 24.000 ns
   * - Scan shift
     - 50 ns
     - 50 ns
   * - Uncertainty, derates, corners
     - 0.4 and 0.05 ns, 5%, ss and ff
     - the same
   * - Top port delays
     - matrix 6.0, trigger 7.0, link 5.3, AXI 12.0, shift 10 ns
     - the same absolute values
   * - Partition budgets
     - 7.0 ns matrix, 8.0 ns every other crossing
     - 7.0 ns matrix, 6.667 ns every other crossing
   * - Link rate at 64 bits a cycle
     - 4,800 Mb/s
     - 5,333 Mb/s
   * - Throughput goal of the workload and moderate runs
     - 4,560 Mb/s
     - 5,067 Mb/s

The external delays keep their values because they are the neighbour's
wire, logic and setup, which the grade does not change. A core port path
therefore loses 1.333 ns and an AXI port path 2.667 ns.

Starting point
~~~~~~~~~~~~~~

The 2.1 layouts were timed at the grade before any new layout (r29), by
group of paths, since a worst-path view at 1.333 ns less misses any AXI
path with under 2.667 ns of slack. Every ``clk`` group lost 1.333 ns, every
``clk_axi`` group and AXI port 2.666 ns and the SRAM half-cycle capture
0.666 ns. Only the top's own register paths went negative, -0.552 ns from
``u_sequencer.credit2`` to ``u_sequencer.group_index``. The partition's
registers kept +0.694 ns, the SRAM capture +4.715 ns (an estimate), the
link outputs +1.298 ns and the AXI inputs +2.685 ns. Hold does not depend
on the period.

Top port paths
~~~~~~~~~~~~~~

The top's port delays count from the mean clock arrival at its registers
(``at_mean_arrival``), so a launching register's insertion cancels except
its offset from that mean, which the sign-off clocks check holds within
300 ps (500 ps with macros). The AXI ports count from ``s_axi_aclk`` at its
port. Read as counting from the clock edge at the pin, the request outputs
would keep only 0.35 ns after 5.25 ns of insertion; that reading is not
the constraint. Slacks are flat, at ss for setup and ff for hold, on the
grade's final layout (r34, ``make grade-path-groups``, the worst path
of each port group).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Time inside, from the mean arrival
     - Setup slack
     - Hold slack
   * - ``mtx_hit``, ``mtx_count``, ``mtx_valid`` in
     - ``clk``
     - 6.0 ns
     - 5.6 ns to the partition's input register
     - +3.175 ns
     - +0.461 ns
   * - ``mtx_read``, ``mtx_row``, ``mtx_group`` out
     - ``clk``
     - 6.0 ns
     - 5.6 ns
     - +1.174 ns
     - +0.571 ns
   * - ``frame_trigger`` in
     - ``clk``
     - 7.0 ns
     - 4.6 ns
     - +3.330 ns
     - +0.411 ns
   * - ``link_ready`` in
     - ``clk``
     - 5.3 ns
     - 6.3 ns
     - +1.771 ns
     - +0.558 ns
   * - ``link_data``, ``link_valid``, ``link_last`` out
     - ``clk``
     - 5.3 ns
     - 6.3 ns
     - +1.392 ns
     - +0.302 ns
   * - ``s_axi_*`` in
     - ``s_axi_aclk`` to ``clk_axi``
     - 12.0 ns
     - 11.6 ns
     - +3.824 ns
     - +0.781 ns
   * - ``s_axi_*`` out
     - ``clk_axi`` to ``s_axi_aclk``
     - 12.0 ns
     - 11.6 ns
     - +8.128 ns
     - +0.276 ns
   * - ``rst_n``, ``s_axi_aresetn``
     - bounded
     - 5.0 ns at most to the first stages
     - 
     - +3.980 ns
     - not timed (release synchronised)

Partition budgets
~~~~~~~~~~~~~~~~~

Each crossing's cut of 1.333 ns goes to the side that had the slack in the
2.1 layouts, read from each crossing's port paths (r29), not shared by
wire length. The matrix inputs keep 7.0 ns at the partition pin because
the top's side holds the 1.1 strip-enable gate in about 0.27 ns, so the
partition takes their cut and has 4.6 ns to its input register. On every
other crossing the top's side had the larger slack, so its budget falls
from 8.0 to 6.667 ns and the partition keeps its 4.933 ns.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Partition's slack in 2.1
     - Top's side in 2.1
     - Grade budget
   * - matrix inputs
     - +4.301
     - (top port 6.0 ns)
     - 7.0 ns
   * - frame control in
     - +2.324
     - +2.814
     - 6.667 ns
   * - frame-buffer read data in
     - +2.461
     - +4.753
     - 6.667 ns
   * - stream grant in
     - +2.624
     - +4.594
     - 6.667 ns
   * - ``credit_return``, ``busy`` out
     - +1.824
     - +4.868
     - 6.667 ns
   * - frame-buffer requests out
     - +1.702
     - +5.590
     - 6.667 ns
   * - stream out
     - +1.669
     - +6.135
     - 6.667 ns

The frame-buffer round trip keeps its four cycles. Its half-cycle capture
loses 0.667 ns and leaves about 4.7 ns for the SRAM's output and the wire to
the capture register beside ``dout1``. The SRAM has a typical-only view, so
that slack is an estimate.

Clock and taps
~~~~~~~~~~~~~~

The grade keeps the compact top's H-tree and matching steps. Two settings
of the grade differ from the released top, both for faults found in the
grade's first layouts (r32):

- The half-rate gate stands beside the root, as the datapath gate does
  (``HALF_RATE_GATE=root``). Left by the AXI registers at the left edge,
  its 2 mm feed was buffered by the route stage's slew repair after the
  branches were matched, and the AXI registers came 0.9 ns late.
- The top's trees use ``clkbuf_8`` and ``clkbuf_16`` only
  (``TOP_CLOCK_BUFFERS``). A ``clkbuf_4`` at the third level of the
  always-on tree gave its leaf a 0.39 ns edge and put the lock-up latches
  behind it 0.3 ns after every other register.

The partition's tap table is measured again on the grade's final top
(``constraints/zse_strip_83.tap.sdc``), since the partition is a new build:

.. list-table::
   :header-rows: 1

   * - Corner
     - Taps of the grade's top (r32; r34)
     - Table
   * - ss
     - 2.943 to 2.946 ns; the same
     - 2.95 ns
   * - tt
     - 1.610 to 1.611 ns; 1.606 to 1.608 ns
     - 1.61 ns
   * - ff
     - 1.071 to 1.072 ns; the same
     - 1.07 ns

The table keeps the values of release 2.1, which the measured taps meet
within 0.007 ns. Insertion takes up to 5.554 ns of the 12.000 ns period
at ss, against 6.0 ns allowed, with a skew of 0.541 ns (r34; 5.459 and
0.447 ns in r32).

Area
~~~~

Synthesis at 12.000 ns added 0.06% to the partition's cell area (205,232
against 205,115 um2), so it fits its released core at 50.00% and no area
had to be recovered. The floorplan's sizing rule would have widened the
core by one site, so the grade gives the released core's 286 rows of 1,147
sites (``STRIP_CORE``). The top's own logic grew by 1.8% (78,610 against
77,250 um2), within its rows.

Spares at the grade
~~~~~~~~~~~~~~~~~~~

The 2.1 rule holds (mix, 150 um along a channel, about 200 um from a gap,
75 um for the control registers, a flop for each clock in reach, scan,
ties, fixed cells), with these changes (r30, r32, r34):

- After the cover, a cluster goes when every register and control point
  it reaches is reached by another cluster with every clock of this one,
  until none goes. Channel points are left out of this test.
- Each gap's mouths are kept out to the depth of the gap's width.
- The control logic (the registers of the sequencer, framer, AXI registers
  and reset control and their logic cones, on 10 um bins filled to 30%) is
  kept 10 um clear, and only a cluster within 30 um of it reaches a control
  register. Every 5 um of a channel within 25 um of that logic is covered
  from beside it, since placement moves the control registers between
  layouts. A control register that no site beside the logic reaches within
  75 um lies deep in it (the middle of the framer's CRC block) and is
  reached at 150 um.
- The gap reach grows with the mouth, fixed cells are kept out with 5 um
  each side, and each cluster takes a flop for every clock within twice
  its reach (r30).

The committed plan (``flow/zse_top_83/spare_plan.tcl``, 30 clusters) is
placed at the floorplan, where it holds room. The clusters that the
layout keeps are drawn again after placement, from the placed layout of
the same run (r34):

- A stage after placement (``flow/zse_top_83/respare.tcl``) takes the
  floorplan's clusters out and splices their flops out of the scan chains.
- It then runs ``flow/zse_top_83/spare_plan.py --margin 5`` on the placed
  DEF. In that plan every reach is 5 um short, except for registers fixed
  at the floorplan. A control cluster stands within 25 um of the control
  logic. A lone control register is also reached at 70 um from beside a
  bin that its logic fills to 20%.
- Each cluster is built in the free sites nearest its centre, so no placed
  cell moves.
- Each new spare flop joins the chain beside its nearest member on its
  clock, among the chains below their share.

After the place stage no register moves more than 5.1 um, while between
global placement and the end some move by hundreds of um. A plan drawn
from any other layout moves the placement that it is meant to cover
(r32, r34). The final layout has 31 clusters, 631 cells and 4,478 um2,
3.6% against 4.4% in 2.1. Every grade rule holds on it, and every bad
layout of those rules fails the check.

Results
~~~~~~~

The partition gave SIGNOFF PASS at the grade with ``--record`` in r31.
Its setup is +0.868 ns and its hold +0.059 ns, and its packer loop keeps
+2.173 ns.

The top with the spares drawn after placement (r34) passed every check of
the sign-off command except ``record``, whose figures had moved from r32's,
and then gave SIGNOFF PASS with ``--record`` (r35). The clean ``make
signoff`` of release 3.0 (r36) gave the same layouts and figures, with
SIGNOFF PASS for both grade levels and the five released configurations,
with ``--record`` and then with ``--release``.
Its worst setup path is flop to flop in the framer's CRC, at +0.272 ns in
sign-off and flat. Hold is +0.120 ns. The workload and moderate runs give
5,323 and 5,300 Mb/s with the bench's clock at 12.0 ns, against the goal
of 5,067. Insertion is 5.554 ns at ss and skew 0.541 ns. Idle power is
1.90% of the workload figure at ss and 1.27% at tt. The top's static drop
is 0.417%. Every own check passes. The global-route overflow is 559 edges,
589 after repair, against 482 and 467 in 2.1 and 91 and 111 in 2.0, and
the detailed route is clean.

The first layout of the top at the grade (r32) gave SIGNOFF PASS with its
committed plan alone. Its worst setup path was the lock-up latch that
ends scan chain 5, which met with 0.000 ns, and two spare rules were
missed.

One mutant of the partition's sample survives at the grade (97: the
packer's third stage loads only when it is empty). It changes no word and
lowers the moderate run's throughput to 4,740 Mb/s, which the locked
testbench prints without a bound (r31). The project's own
``make check-grade-throughput`` holds the workload and moderate runs on
the grade's RTL to the goal of 5,067 Mb/s. It passes at 5,323 and
5,300 Mb/s and fails on this mutant (``check-grade-throughput-bad``).

Release 3.1: repairs
--------------------

Release 3.1 mends three faults of the 3.0 RTL and lays both levels of the
grade out again from the mended RTL, at 12.000 ns with the grade's
constraints, tap table and spare rules. The repairs are a third patch set,
``eco/repairs``, on the 2.1 copy, which stays as released.

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Run
   * - One dense strip alone left the block at 0.546 link words a cycle
       against its packer's 0.800 (GR-3)
     - The burst announcement carries ``out_burst_last``, and the merger
       grants a strip's next burst while one is in flight (section Merger)
     - ``dense_strip``, ``dense_random``
   * - A trigger rise sampled, or a ``COMMAND`` write accepted, at edge 10
       after ``rst_n`` rises started a frame (RR-1)
     - The pin and the commands are heard from the second cycle after the
       core reset (section Core reset sequence)
     - ``reset_edges``
   * - ``enable_drained`` failed on a first frame with new enables
       triggered after a core reset (RR-2)
     - The drain reads the strips' and datapath flags of the cycle as well
       (section Release 1.1)
     - ``reset_first_frame``

Each of the four runs fails on the 3.0 RTL (``make repair-runs-bad``) and
passes on the 3.1 RTL, its synthesis and its final netlists.

Two changes serve the layout. The scan bypass multiplexers of the resets
are one kit cell each (``zse_scan_mux``), which synthesis keeps whole:
merged into the logic around it, the core reset's multiplexer kept a
consensus term that ``scan_mode`` at 0 does not cut, and ``rst_n`` then
reached the whole core reset tree under sign-off's 5.0 ns bound. The
sequencer loads the frame information in every cycle that wants a start,
so that the start, which now waits for the strips' ``busy`` ports of its
cycle, drives fewer loads. The post-route ECO stage of the grade times the
reset pins with sign-off's bound (``RESET_BOUND``).

The grade's spare rules change in three points. A control register in an
SRAM gap, or one that placement puts beyond the channel reach of every
place beside the control logic, is reached as any register. Drawn from a
placed layout, a cluster in the pin rows stands only where its cells and
flops find free sites within 40 um, clear of the keep-outs. The final
layout has 29 clusters, 590 cells and 4,182 um2, and meets every rule.

Both levels gave SIGNOFF PASS with ``--record`` (r38), and the clean
``make signoff`` of release 3.1 (r40) gave the same layouts with SIGNOFF
PASS with ``--record`` and then with ``--release``. The partition has
setup +0.874 ns and hold +0.066 ns, the top setup +0.175 ns (+0.185 ns
flat, from a strip's ``busy`` through the drain) and hold +0.140 ns.
Insertion is 5.607 ns at ss and skew 0.640 ns. The workload and moderate
runs give 5,325 and 5,310 Mb/s, and one dense strip alone 0.793 link words
a cycle. Idle power is 1.87% of the workload figure at ss and 1.24% at tt,
and the top's static drop is 0.414%. Every own check passes. The
global-route overflow is 21 edges, 24 after repair.

Changes from the plan
---------------------

The figures of the Abidjan-ZSE architecture plan were first estimates. The
project departs from it in these points:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Project
     - Reason
   * - Strip stream
     - Registered ``out_burst_ready`` level flag
     - ``out_grant`` pulses against counted ``out_burst_done`` pulses with
       ``out_burst_len``
     - A flag registered twice can show a burst that has gone, and the merger
       then grants an incomplete burst and the block stops (SR-1). The lengths
       let the merger grant ahead with no idle cycle.
   * - ``OUT_FIFO_DEPTH``
     - 24
     - 12
     - The depth nearest the planned 17,000 cells per partition
   * - Planned size of ``zse_strip``
     - 17,000 cells
     - 18,425 cells
     - No depth reaches 17,000 (r02)
   * - Planned size of ``zse_top``
     - 11,000 cells
     - 6,474 cells
     - The link FIFO sits in the SRAMs, and the merger and framer are
       narrow (r01, r12)
   * - ``BURST_WORDS``
     - Up to ``OUT_FIFO_DEPTH - 2``
     - ``OUT_FIFO_DEPTH/2 - 1``
     - With one burst per FIFO the link idles about a quarter of the time at
       moderate occupancy (SR-4)
   * - Reset assertion
     - Asynchronous
     - Asynchronous only on the synchronisers' first stages, outputs gated
       separately
     - An asynchronous assertion reaching clock gates and configuration of
       logic not in reset gives runt clock pulses and mixed configuration
       (SR-3)
   * - First-frame flag and tag
     - In the frame header only
     - In every burst header, the frame header built from the first one
     - A clear while frames wait behind a stalled link put the flag into the
       wrong frame (SR-2). The frame tag, which the plan did not have,
       travels the same way.
   * - Core reset stretch
     - 8 cycles or more after the pin rises
     - 10 cycles, 8 stretch flops behind the 2 synchroniser flops
     - The synchroniser delay comes on top of the plan's count, and the
       interface states the total
   * - Gate close
     - About 4 cycles after busy falls
     - 8 idle cycles, which also need all credits back
     - Beats in the matrix show in no busy bit, and the strips' busy comes
       two registers late
   * - Branches matched to the H-tree
     - Top datapath branch
     - Top datapath, always-on and AXI branches
     - The sequencer and gate control also take part in crossings with the
       strips
   * - SRAM address and mask slew
     - 0.04 ns by the Liberty
     - 0.10 ns in the project's own report
     - Even a ``clkinv_16`` beside the pin gives up to 0.08 ns at ss
   * - Spare cells of the compact top
     - About 3% of the top's cell area, about 25 clusters
     - 4.4%, 38 clusters
     - A cover of every register and every 5 um of each channel within
       reach, of the gap registers at 215 um and of the control logic at
       75 um needs 38 (r25)

Targets
-------

The targets hold at ss, 1.60 V, 100 C with 5% OCV, and hold also at ff. The
``check-*`` targets are the project's own checks, which print their figures
and end in PASS or FAIL. A check marked open does not exist yet.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Core clock
     - 75 MHz (13.333 ns)
     - Sign-off slack, functional mode, at each level
   * - AXI4-Lite clock
     - 37.5 MHz, synchronous at half rate
     - Sign-off slack on ``clk_axi`` and ``s_axi_aclk``
   * - Scan shift
     - 20 MHz
     - Sign-off slack in shift mode, and the scan shift simulation through
       every chain (``make check-scan-shift``)
   * - Asynchronous clocks
     - none
     - Sign-off crossings check
   * - Uncertainty
     - 0.4 ns setup, 50 ps hold
     - Sign-off SDC check
   * - Matrix inputs
     - 6.0 ns input delay
     - Sign-off SDC check and slack
   * - Frame trigger
     - 7.0 ns input delay
     - Sign-off SDC check and slack
   * - Link outputs
     - 5.3 ns output delay
     - Sign-off SDC check and slack
   * - AXI4-Lite
     - 12 ns each way
     - Sign-off SDC check and slack
   * - Modes
     - functional and scan shift
     - Sign-off corners check
   * - Flat timing
     - no negative setup or hold slack across both levels, with extracted
       parasitics
     - ``make check-flat-timing``
   * - Partition utilization
     - 50% (within 0.5 points) at the floorplan
     - Floorplan check of the flow (``flow/check/floorplan_check.tcl``) and
       ``make check-floorplan-figures``
   * - Block outline
     - rectangle, height over width 0.9 to 1.1
     - Floorplan check of the flow
   * - Outline of the compact top (release 2.0)
     - die area at most 4,600,000 um2
     - Sign-off goals check of ``zse_top_compact``
   * - SRAM gaps of the compact top
     - four in each row, aligned within one site, each at least the halo
       and a ``clkinv_16`` for every SRAM side facing it, a row within
       10 um of every SRAM side pin, soft blockages over every gap and
       10 um of its mouths
     - Floorplan and scan check with ``CHECK_COMPACT=1``
       (``make check-compact-floorplan``)
   * - Row utilization of the compact top
     - cells at most the placement density (62%) of the rows
     - ``make check-floorplan-figures`` with ``CHECK_COMPACT=1``
   * - Channels between partitions
     - 30 um at most
     - Floorplan check of the flow and ``make check-floorplan-figures``
   * - Insertion delay
     - 6.0 ns at most to any flop or SRAM clock pin
     - ``make check-clock-tree``
   * - Skew
     - 0.8 ns at most across the block
     - ``make check-clock-tree``
   * - H-tree taps
     - within 0.15 ns of each other
     - ``make check-clock-tree``
   * - SRAM address and mask slew
     - 0.10 ns at ss
     - ``make check-sram-slew``
   * - Hold buffers
     - under 8% of cell area at each level
     - ``make check-hold-area``
   * - Idle power
     - standard cells at most 15% of the sustained workload, at ss and at tt
     - ``make check-idle-power`` on the ``idle`` and ``workload`` runs
   * - Static IR drop
     - 3% per rail, split as under Power
     - Sign-off IR check at each level
   * - Link throughput
     - 4,560 Mb/s (95% of 4.8 Gb/s)
     - ``FIGURE link_mbps`` of the ``workload`` run, sign-off goals check
   * - Throughput at moderate occupancy
     - 4,560 Mb/s
     - ``FIGURE moderate_mbps`` of the ``moderate`` run
   * - Frame-buffer round trip
     - 6 cycles at most
     - Fixed at 4 by the RTL. The bench decodes each frame against the
       previous one
   * - Packer loop
     - one cycle
     - Sign-off slack of ``zse_strip``
   * - Reset state
     - no control output unknown after reset
     - Four-state reset simulation (``make check-four-state``)
   * - Cells
     - 18,425 per partition (see Output FIFO and burst size) and 6,474 at
       the top (see Floorplan)
     - Sign-off size check against the locked ceilings

The project's own checks measure as follows:

- Flat timing runs one timer session per mode and corner (ss_100C_1v60 and
  ff_n40C_1v95) on both netlists, with the extracted parasitics of each level
  joined at the partition pins, propagated clocks and the top's SDC of the
  mode. It passes when no setup or hold slack is negative.
- The clock-tree check takes as sinks all register clock pins (flops and
  lock-up latches) and the twelve SRAM clock pins, but not the clock gates.
  Insertion is the late arrival of the rising edge of ``clk`` or ``clk_axi``
  at a sink, and skew is the spread of those arrivals over all sinks. A tap
  arrival is the latest arrival at the cells that a partition's clock pin
  drives. The check runs at ss, tt and ff, and it also fails where a tap
  differs by more than 0.05 ns from the tap-arrival table of the partition's
  constraints for that corner.
- Hold-buffer area counts the cells that hold repair adds (named ``hold`` and
  a number) and all delay cells (``dlygate4sd*``, ``clkdlybuf4s*``,
  ``dlymetal6s*``), which no other step may use. It divides their area by the
  level's standard-cell area without taps, fill, decap and antenna diodes.
- Idle power is the standard-cell power (total less the six SRAMs) at ss with
  ss parasitics and at tt with tt parasitics, from the activity of the
  ``idle`` and ``workload`` bench runs on the final netlists from cycle 100 to
  the end of each run. Both ratios must be at most 15%.
- The SRAM pin check reads the flat design at ss with the routed parasitics
  and propagated clocks, and takes the transition at every ``addr0``,
  ``addr1`` and ``wmask0`` pin of the six SRAMs. A pin whose driver is a tie
  cell passes as tied, and any other pin without a transition fails.
- The scan shift simulation shifts a pattern through each chain in scan mode
  from a four-state power-up. Each chain's delay must equal its length in the
  stitching report, and the chains together must hold every scan flop.
- The four-state reset simulation starts with all inputs unknown until the
  resets assert. ``link_valid``, ``link_last``, ``mtx_read``, the AXI ready
  and valid outputs and ``s_axi_aclk`` must be known from the fourth edge after
  assertion, and one empty frame must then run through.
