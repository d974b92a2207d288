Abidjan-ZSE interface
=====================

Abidjan-ZSE is the hit-map zero-suppression encoder of a 256 x 256 hybrid pixel
matrix. The top level ``zse_top`` reads the matrix in four strips of 64 columns,
one strip per instance of the hardened partition ``zse_strip`` (``u_strip0`` to
``u_strip3``, strip 0 at the left), and sends one framed 64-bit word stream to
the serializers. This note gives everything that is seen at the ports and the
registers. Every clock edge named here is a rising edge of ``clk`` unless
another clock is named.

Top-level ports
---------------

All ports are synchronous to ``clk`` except the AXI4-Lite port, which is
synchronous to ``s_axi_aclk``, and the two reset inputs, whose assertion is
asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - bottom centre
     - Core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - left
     - Core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - left
     - AXI reset, active low
   * - ``mtx_hit``
     - in
     - 64
     - top
     - Hit bits, strip s on bits 16s to 16s+15
   * - ``mtx_count``
     - in
     - 768
     - top
     - 12-bit counts, strip s on bits 192s to 192s+191
   * - ``mtx_valid``
     - in
     - 4
     - top
     - Beat valid, bit s for strip s
   * - ``mtx_read``
     - out
     - 1
     - top
     - Group request
   * - ``mtx_row``
     - out
     - 8
     - top
     - Row of the request
   * - ``mtx_group``
     - out
     - 2
     - top
     - Group within the row
   * - ``frame_trigger``
     - in
     - 1
     - left
     - Frame trigger, a rising edge starts one frame
   * - ``link_data``
     - out
     - 64
     - bottom
     - Link word
   * - ``link_valid``
     - out
     - 1
     - bottom
     - Link word valid
   * - ``link_last``
     - out
     - 1
     - bottom
     - Marks the frame trailer
   * - ``link_ready``
     - in
     - 1
     - bottom
     - The serializer takes the word
   * - ``s_axi_*``
     - both
     - 
     - left
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``s_axi_aclk``
     - out
     - 1
     - left
     - Half-rate clock for the AXI4-Lite master, 37.5 MHz
   * - ``scan_en``
     - in
     - 1
     - right
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - right
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - right
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - right
     - Scan chain outputs

The AXI4-Lite port has ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. The protection inputs are not used.

Clocks
------

``clk`` is the only clock input. ``clk_axi`` is ``clk`` through a clock gate
that is open on alternate cycles, so it has one pulse every two ``clk``
cycles. ``s_axi_aclk`` is driven by a toggle register beside its pin and rises
at the ``clk`` edges at which ``clk_axi`` rises, with a 50% duty cycle. The
AXI4-Lite master samples the ``s_axi_*`` inputs of the block and drives its
own on the rising edge of ``s_axi_aclk``. An "AXI cycle" below is one period of
``s_axi_aclk``.

Matrix interface
----------------

The sequencer issues one group request per cycle at most to all four strips
together. A request is one cycle of ``mtx_read`` high, with ``mtx_row`` and
``mtx_group``, all three driven from registers. A frame is the 1,024 requests
from row 0 group 0 to row 255 group 3, in that order, with row r group j being
group ``g = 4r + j`` of the frame. Group j of a strip s holds pixels ``p`` = 0 to
15 of columns ``64s + 16j + p``.

The matrix answers every request with exactly one beat on each strip, in
request order. For a request shown after edge E, the beat of strip s is on
``mtx_valid[s]``, ``mtx_hit[16s+15:16s]`` and ``mtx_count[192s+191:192s]`` for
exactly one cycle, and is captured at one of the edges E+1 to E+4. Strips may
answer with different latencies. Pixel p has hit bit ``mtx_hit[16s+p]`` and
count ``mtx_count[192s+12p+11:192s+12p]``. The count of a pixel without a hit
is ignored. A beat that comes without an outstanding request is an error of
the matrix and is not defined here.

The sequencer holds a credit count for each strip and issues a request only
when every strip has a credit, so no beat is ever dropped. The credit loop and
its depth are in the specification. With empty frames and ``link_ready`` high
the requests of one frame come on 1,024 consecutive cycles.

Link interface
--------------

``link_valid``, ``link_data`` and ``link_last`` come from registers. A word is
taken at an edge at which ``link_valid`` and ``link_ready`` are both high. Once
``link_valid`` is high, it stays high, and ``link_data`` and ``link_last`` stay
unchanged, until the word is taken, except at a core reset, which drops
``link_valid`` within the cycle in which ``rst_n`` falls.

Each frame is sent as one frame header, the strips' bursts, and one trailer:

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Frame number, counted from 0 after a core reset, modulo 65,536
   * - 31:16
     - Frame tag, the value of ``TAG`` when the frame started
   * - 32
     - First frame: the changes of this frame are coded against an occupancy of zero
   * - 39:33
     - Zero
   * - 63:40
     - Sync pattern ``24'hC35A96``

.. list-table:: Frame trailer (``link_last`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - CRC-32 of the frame
   * - 47:32
     - Word count: the words from the frame header to the word before the trailer, both included
   * - 55:48
     - Zero
   * - 63:56
     - Marker ``8'hE7``

The CRC-32 uses the polynomial 0x04C11DB7 in the zlib convention (reflected,
initial value and final XOR 0xFFFFFFFF) over the eight bytes of each word from
the frame header to the word before the trailer, least significant byte first.
In Python it is ``zlib.crc32(b"".join(w.to_bytes(8, "little") for w in words))``.

Between the header and the trailer come whole bursts of the four strips, in
the order in which the merger granted them. A burst is one burst header and
up to ``BURST_WORDS`` payload words of one strip:

.. list-table:: Burst header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Frame number
   * - 31:16
     - Frame tag
   * - 32
     - First frame
   * - 34:33
     - Strip number
   * - 35
     - First burst of the strip's frame
   * - 41:36
     - ``BURST_WORDS``
   * - 55:42
     - Zero
   * - 63:56
     - Marker ``8'hB5``

Every strip sends at least one burst in each frame. A frame carries exactly
the bursts of its own frame number, and the frame header repeats the frame
number, tag and first-frame flag of those burst headers.

Strip stream
~~~~~~~~~~~~

Each strip codes its 1,024 groups of a frame into one bit stream. Stream bit k
is bit ``k mod 64`` of payload word ``k / 64``. Every field below is written
least significant bit first, so a field of n bits with value v takes stream
bits ``k`` to ``k+n-1`` with bit ``k+i`` equal to bit i of v.

A group is non-empty when it has a hit or a change. The change bit of pixel p
is its hit bit XOR its occupancy in the previous frame of that strip, taken as
zero in a first frame. Each non-empty group g gives one record:

1. A skip code for the distance ``d = g - g_prev``, where ``g_prev`` is the last
   non-empty group of the frame, or -1 for the first record.
2. For each changed pixel in increasing pixel order, a change code holding the
   in-group delta: the pixel number for the first changed pixel of the group,
   otherwise the pixel number less that of the previous changed pixel, less 1.
3. A terminator bit, 0.
4. For each pixel with a hit, in increasing pixel order, its 12-bit count.

.. list-table:: Codes
   :header-rows: 1

   * - Code
     - Bits
     - Layout (bit 0 first)
   * - Short skip, d = 1 to 8
     - 4
     - 0, then ``d - 1`` in 3 bits
   * - Long skip, d = 9 to 1,032
     - 11
     - 1, then ``d - 9`` in 10 bits
   * - Change
     - 5
     - 1, then the delta in 4 bits
   * - Terminator
     - 1
     - 0
   * - Count
     - 12
     - the count

After the last record the strip writes an end code, a skip code whose distance
points to group 1,024 (``d = 1024 - g_prev``, 1,025 for an empty strip frame).
No change code, terminator or count follows it. The word that holds the end
code's last bit is the strip's last word, and its higher bits are zero. A
record is 284 bits at most.

The strip writes a burst header before payload word i whenever i is a
multiple of ``BURST_WORDS``, so a burst holds ``BURST_WORDS`` payload words,
except the strip frame's last burst, which ends with the last word. A decoder
finds that end from the end code. The decoder rebuilds each strip's hits as
the change bits XOR its own copy of the previous frame's hits, starting from
zero in a first frame.

Registers
---------

The registers are 32 bits wide on word addresses. Unused bits read 0 and are
ignored on write. ``s_axi_wstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x5A5E0001``
     - Block identifier and version
   * - 0x004
     - ``CTRL``
     - RW
     - ``0x00000001``
     - [0] ``TRIG_EN``: rising edges of ``frame_trigger`` start frames. [1] ``CONTINUOUS``: a new frame starts as soon as the last request of the previous one is issued
   * - 0x008
     - ``COMMAND``
     - WO
     - 
     - [0] ``TRIGGER``: start one frame. [1] ``CLEAR``: the next frame to start is a first frame. Writing 1 acts once, reads give 0
   * - 0x00C
     - ``TAG``
     - RW
     - ``0x00000000``
     - [15:0] tag copied into the headers of each frame that starts later
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - [0] frame running (requests still to issue). [1] datapath busy. [2] clock gates open. [3] trigger pending. [4] first frame pending: the next frame to start is a first frame, as after a clear or a core reset
   * - 0x014
     - ``FRAMES_STARTED``
     - RO
     - 0
     - [15:0] frames started since the last core reset, modulo 65,536
   * - 0x018
     - ``FRAMES_SENT``
     - RO
     - 0
     - [15:0] trailers taken by the link since the last core reset, modulo 65,536
   * - 0x01C
     - ``TRIG_DROPPED``
     - RO
     - 0
     - [15:0] triggers dropped because one was already pending, held at 65,535
   * - 0x020
     - ``SCRATCH``
     - RW
     - 0
     - [31:0] free for software

Only the bytes that hold a register's fields are written: ``CTRL`` and
``COMMAND`` act only when ``s_axi_wstrb[0]`` is set, and ``TAG`` takes bytes 0
and 1. All 12 address bits are decoded, so an address that is not a multiple
of 4 is an unmapped address. ``CTRL``, ``TAG`` and ``SCRATCH`` are reset by the
AXI reset. The status and
count registers are reset by the core reset. A read accepted at the AXI edge
that falls on ``clk`` edge a returns the values that they held after edge a-1.
An access to any other address is answered with ``SLVERR``, changes nothing
and, for a read, returns 0. Every other access gives ``OKAY``.

The port accepts a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high and no write response is waiting, by raising ``s_axi_awready`` and
``s_axi_wready`` together for one AXI cycle, and gives ``s_axi_bvalid`` in the
next AXI cycle. It accepts a read when ``s_axi_arvalid`` is high and no read
data is waiting, and gives ``s_axi_rvalid`` in the next AXI cycle. Ready rises
at the AXI edge that ends an AXI cycle in which the valids are high and no
response waits. A response taken at an AXI edge still counts as waiting at
that edge, so a transfer that waits for a response sees ready rise at the
next AXI edge and is accepted at the second AXI edge after that response is
taken. A transfer presented to an idle port is likewise accepted at the
second AXI edge after the one that presents it. Reads and writes are
independent and follow these rules alike. A register is written at the AXI
edge at which its write is accepted.

Triggers and frames
-------------------

A trigger comes from a rising edge of ``frame_trigger`` while ``TRIG_EN`` is
1, or from a write of 1 to ``COMMAND.TRIGGER``. A rise sampled at edge e
counts when ``TRIG_EN``, as written at an AXI edge up to e, is 1. A trigger
comes in the cycle after the edge that samples the rise or accepts the write,
and both in the same cycle count as one trigger. When a trigger comes while no
frame is running and no trigger is pending, the frame starts: the gates open
if they were closed, and the first request follows at least two cycles after
the trigger. When a frame is running, the trigger is held as pending and
starts the next frame at the edge that loads the last request of the running
frame. A trigger that comes while one is pending is dropped and counted in
``TRIG_DROPPED``. With ``CONTINUOUS`` set, each frame's last request is
followed by the next frame's start without a trigger.

The cycle of a frame's last request is the cycle that ends with the edge
that loads that request. A trigger in that cycle, with none pending, starts
the next frame at that edge, as a pending trigger does, and with
``CONTINUOUS`` set it is taken by this start rather than held as pending.
With one pending, it is dropped (section Where requests meet).

Each frame samples ``TAG`` and the first-frame state when it starts. After a
core reset, and after a write of 1 to ``COMMAND.CLEAR``, the next frame to
start is a first frame. The frames after it are not, until the next clear or
core reset.

The clock gates of the strips and of the top's datapath close once the
datapath has been idle, with no frame running, no trigger pending and every
strip's credits returned, for 8 cycles. While they are closed, the link holds ``link_valid`` low and the
matrix sees no request. ``STATUS`` and the AXI port keep working.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write of one register accepted in the same AXI cycle
     - The read returns the value before the write
   * - ``COMMAND.TRIGGER`` and a ``frame_trigger`` edge in the same cycle
     - One trigger
   * - ``COMMAND.CLEAR`` and a trigger in the same cycle
     - The clear acts first, so the frame that the trigger starts is a first frame
   * - ``COMMAND.CLEAR`` during a frame
     - The running frame is unchanged, the next frame to start is a first frame
   * - ``COMMAND.CLEAR`` while the gates are closed
     - Held in the always-on logic, and the next frame is a first frame
   * - ``TAG`` written during a frame
     - The running frame keeps its tag, later frames take the new one
   * - ``frame_trigger`` rise sampled, or ``COMMAND`` write accepted, during a core reset or up to edge 10 after ``rst_n`` rises
     - Ignored. No frame starts and nothing is pending when the reset ends. A rise sampled or a write accepted at edge 11 or later acts (run ``reset_edges``)
   * - Trigger while a frame runs
     - Pending, or dropped and counted when one is already pending
   * - Trigger in the cycle of a frame's last request while another is pending, with or without ``CONTINUOUS``
     - Dropped and counted. The pending trigger starts the next frame at the edge that loads the last request
   * - Link FIFO full (``link_ready`` low for long)
     - The merger stops granting bursts, the strips' FIFOs and input buffers fill, credits run out and the sequencer stops issuing. Nothing is lost and every frame is sent whole once the link resumes
   * - Frame-buffer read and write of one strip in one cycle
     - Never on the same row. A read of row r in frame f+1 returns the hits of row r in frame f
   * - Frames queued behind a stalled link across a clear
     - Each frame keeps its own first-frame flag, carried in its burst headers

Resets
------

Both resets are asserted at power-on. Each reset pin acts asynchronously only
on the first stage of its synchronisers, and every other register takes the
reset synchronously.

A core reset (``rst_n`` low) drops ``link_valid`` and ``mtx_read`` within the
cycle in which ``rst_n`` falls and holds them low. It stops the sequencer,
drops pending triggers and clears, empties the strips, the merger, the framer
and the link FIFO, resets the frame number and the status counts, and makes
the next frame a first frame. The internal core reset is held for 10 cycles
after ``rst_n`` rises, however short the pulse, so that every matrix beat still
in flight is dropped. The AXI registers keep their values, and the AXI port
keeps working.

Below, edge n is the n-th edge after ``rst_n`` rises, so the internal reset
ends after edge 10. The pin and the commands are heard from the second cycle
after that. A ``frame_trigger`` rise sampled at edge 10 or earlier, and a
``COMMAND`` write accepted at edge 10 or earlier, are ignored. A rise sampled
at edge 11 or later, and a write accepted at edge 11 or later, act (run
``reset_edges``).

When the internal reset ends, every strip refills its frame-buffer
read-ahead, with no frame running. The busy register behind ``STATUS[1]`` is
set at edge 14 and cleared at edge 26, and the gates close at edge 34 if no
frame starts. Read through the AXI port, ``STATUS[1]`` is 1 for reads
accepted at edges 15 to 26, and ``STATUS[2]`` is 0 for reads accepted at
edge 35 or later.

A frame that a core reset cuts ends on the link without a trailer, and the
next word on the link is the header of frame 0 with the first-frame flag set.
The receiver must drop a frame that has no trailer and resynchronise on the
next frame header.

An AXI reset (``s_axi_aresetn`` low) lowers ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` within the cycle in
which it falls, drops any open transfer, and returns ``CTRL``, ``TAG`` and
``SCRATCH`` to their reset values. A frame in progress continues with the tag
that it sampled. No transfer is accepted until the reset has been released for
three AXI cycles.

``s_axi_aclk`` keeps running through a reset of either domain alone. It stops
only while both resets are asserted, and starts within three ``clk`` cycles of
either pin rising. While both are asserted it is held low, from the first
``clk`` edge after the second pin falls, as at power-on.

In scan shift (``scan_mode`` and ``scan_en`` high) every register shifts on
``clk`` through eight chains from ``scan_in[i]`` through the top's own segment
and ``u_strip0`` to ``u_strip3`` to ``scan_out[i]``. In functional mode
``scan_en`` and ``scan_mode`` must be 0 and ``scan_out`` is not defined.

With ``scan_mode`` high the reset synchronisers and the core reset stretch
are bypassed, so every internal reset is its pin, and a ``rst_n`` held low
across one ``clk`` edge resets the core logic at that edge.
Such a reset leaves the block in its reset state, as a functional reset
does: the next frame after ``scan_mode`` returns to 0 is frame 0 and carries
the first-frame flag.

Release 1.1: strip enable
-------------------------

Release 1.1 lets software leave any strip out of the link, for example a
strip whose sensor region is noisy and would otherwise fill its packer in
every frame. With all strips enabled, 1.1 behaves as 1.0 except for these
items:

- ``STRIP_EN`` at 0x024 is new, so that address answers ``OKAY``.
- ``ID`` reads ``0x5A5E0002``.
- ``STATUS`` bits [8:5] are new and read ``0xF`` with all strips enabled.
- Frame header bits 36:33 carry the frame's enables, ``0xF`` with all strips
  enabled. Bits 39:37 stay zero.
- A first frame whose enables differ from those of the frame before it starts
  only once the frames before it have left the block, and after a core reset
  only once the strips have refilled their frame-buffer read-ahead.

.. list-table:: Registers added or changed in 1.1
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x5A5E0002``
     - Block identifier and version
   * - 0x010
     - ``STATUS``
     - RO
     -
     - [4:0] as in 1.0. [8:5] enables of the frame that started last, ``0xF`` after a core reset
   * - 0x024
     - ``STRIP_EN``
     - RW
     - ``0x0000000F``
     - [3:0] one enable per strip, bit s for strip s

``STRIP_EN`` is reset by the AXI reset, like ``CTRL`` and ``TAG``, and is
written only when ``s_axi_wstrb[0]`` is set.

Each first frame samples ``STRIP_EN`` when it starts, as it samples ``TAG``.
Every frame after it keeps that sample until the next first frame starts, so
a write to ``STRIP_EN`` acts at the next ``COMMAND.CLEAR`` or core reset. A
strip's changes are coded against its previous frame, so a strip can rejoin
only at a frame that codes every strip against zero.

A strip is enabled in a frame when its bit of the frame's sample is 1. For a
disabled strip:

- Its 16 hit bits are forced to zero on their way into its partition, from
  the first matrix beat of the first frame that disables it. The partition
  therefore codes empty frames at full rate and never slows the sequencer,
  whose requests serve all four strips together. The counts are passed
  unchanged and are not read for a group without hits.
- Its bursts are taken from the strip and dropped. None of its words reaches
  the link, and none counts in the trailer's word count or CRC.

A frame therefore carries the frame header, the bursts of its enabled strips
only, and the trailer. With all four strips disabled a frame is its header and
trailer, with a word count of 1. Every enabled strip still sends at least one
burst in each frame. The frame header repeats the frame number, tag and
first-frame flag as before, and bits 36:33 give the enables of that frame
(bit 33 for strip 0).

A first frame whose sample differs from the enables of the frame that started
before it waits until every word of the earlier frames has left the strips,
the merger, the framer and the link FIFO, so that its start follows the
trailer of the frame before it on the link. Until then its trigger is held as pending, and a
start that ``CONTINUOUS`` would give at the last request of the running frame
is held in the same way. A trigger that comes while one is held is dropped
and counted in ``TRIG_DROPPED`` as in 1.0. A first frame whose sample equals
the enables in force starts exactly as in 1.0.

After a core reset the enables in force are ``0xF``. A first frame with other
enables then waits until the strips and the top's datapath are idle again
after the read-ahead that the reset starts (section Resets). A trigger that
would start it at edge 14 to 27 after ``rst_n`` rises starts it at edge 27,
with its first request at edge 28. At edge 12 or 13, or at edge 28 or later,
it starts at once (run ``reset_first_frame``).

With a dense strip disabled, the frame rate is that of the enabled strips
alone. With all strips enabled, the link carries exactly what 1.0 carries.
A stalled link stalls the strips and the sequencer as in 1.0, also when every
strip is disabled: each frame's header and trailer wait for room in the link
FIFO, and no frame is lost or merged with another.

.. list-table:: Where requests meet in 1.1
   :header-rows: 1

   * - Case
     - Outcome
   * - ``STRIP_EN`` written during a frame
     - No effect on that frame or later ones until the next first frame starts
   * - ``COMMAND.CLEAR`` while earlier frames still drain, with ``STRIP_EN`` changed
     - The earlier frames are sent with their own enables. The first frame starts once they have left the datapath and carries the new enables
   * - ``STRIP_EN`` written while the gates are closed, then ``COMMAND.CLEAR`` and ``COMMAND.TRIGGER``
     - The frame that starts carries the new enables in its header and in ``STATUS`` [8:5]
   * - AXI reset alone
     - ``STRIP_EN`` returns to ``0xF``. Frames in flight and the frames after them keep their sample until the next first frame
   * - Core reset alone
     - Frames in flight are dropped as in 1.0. ``STATUS`` [8:5] reads ``0xF`` until a frame starts, and the next frame, a first frame, samples ``STRIP_EN``. With ``STRIP_EN`` not ``0xF`` that frame waits for the strips' read-ahead as given above
   * - AXI access to ``STRIP_EN`` or ``STATUS`` in the first cycle after either reset ends
     - Answered as any access at that time: after an AXI reset no transfer is accepted for three AXI cycles, after a core reset the access is answered at once with the values above

Release 2.1: clear of the dropped-trigger count
-----------------------------------------------

Release 2.1 lets software clear ``TRIG_DROPPED`` without a core reset, so
that the count can be read per exposure. It is made as a metal-only change of
the compact top and behaves as 1.1 except for these items:

- ``COMMAND`` bit [2] ``CLEAR_DROPPED`` is new.
- ``ID`` reads ``0x5A5E0003``.

.. list-table:: Registers changed in 2.1
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - ``0x5A5E0003``
     - Block identifier and version
   * - 0x008
     - ``COMMAND``
     - WO
     -
     - [0] ``TRIGGER`` and [1] ``CLEAR`` as in 1.0. [2] ``CLEAR_DROPPED``: ``TRIG_DROPPED`` returns to 0. Writing 1 acts once, reads give 0

A write of 1 to ``COMMAND.CLEAR_DROPPED`` with ``s_axi_wstrb[0]`` set crosses
to the core as ``TRIGGER`` and ``CLEAR`` do. It acts in the cycle after the
AXI edge that accepts it, and ``TRIG_DROPPED`` is 0 from the next edge. A
read accepted at the same AXI edge as the write still returns the old count.
Triggers dropped after that cycle are counted from 0 again. Like the other
command bits, it is dropped when it is written during a core reset (section
Resets gives the edges). A ``COMMAND`` write accepted before an AXI reset
asserts still acts. The count is reset by the core reset only, as before.

.. list-table:: Where requests meet in 2.1
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CLEAR_DROPPED`` and a dropped trigger in the same core cycle
     - The clear wins. ``TRIG_DROPPED`` reads 0 and that trigger is not counted
   * - ``CLEAR_DROPPED``, ``CLEAR`` and ``TRIGGER`` in one write
     - All three act in the same core cycle. The trigger is taken as in 1.0, and starts a first frame, is held as pending, or is dropped without being counted
   * - ``CLEAR_DROPPED`` with the count at 65,535
     - ``TRIG_DROPPED`` reads 0 and counts again from there
   * - ``CLEAR_DROPPED`` while the gates are closed
     - It acts, since the sequencer runs on the free clock, and the gates stay closed
   * - ``CLEAR_DROPPED`` written during a core reset
     - Ignored. ``TRIG_DROPPED`` reads 0 after the core reset in any case
   * - AXI reset asserted after a ``CLEAR_DROPPED`` write is accepted
     - A ``COMMAND`` write accepted before an AXI reset asserts still acts
   * - AXI access in the first cycle after either reset ends
     - Answered as in 1.1. A ``CLEAR_DROPPED`` write acts as any other ``COMMAND`` write, so after a core reset it acts when it is accepted at edge 11 or later

Partition ports
---------------

Every port of ``zse_strip`` except ``clk``, ``scan_en`` and the scan chain ends
is registered inside the partition. Matrix ports lie on the partition's top
edge, the clock pin at its centre and every other port on its bottom edge. The
port budgets are in the specification.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Partition clock, from the top's H-tree tap
   * - ``rst_n``
     - in
     - 1
     - Synchronous core reset from the top, active low
   * - ``strip_id``
     - in
     - 2
     - Strip number, tied at the top
   * - ``mtx_hit``
     - in
     - 16
     - Hit bits of the strip's beat
   * - ``mtx_count``
     - in
     - 192
     - Counts of the strip's beat
   * - ``mtx_valid``
     - in
     - 1
     - Beat valid
   * - ``frame_start``
     - in
     - 1
     - One-cycle pulse, a new frame's information is valid
   * - ``frame_number``
     - in
     - 16
     - Frame number, with ``frame_start``
   * - ``frame_tag``
     - in
     - 16
     - Frame tag, with ``frame_start``
   * - ``frame_first``
     - in
     - 1
     - First-frame flag, with ``frame_start``
   * - ``credit_return``
     - out
     - 1
     - One-cycle pulse for each group that leaves the input buffer
   * - ``fb_rd_en``
     - out
     - 1
     - Frame-buffer read request
   * - ``fb_rd_addr``
     - out
     - 9
     - Frame-buffer word address of the read
   * - ``fb_rd_data``
     - in
     - 32
     - Read data, at the port three cycles after the request, so that the round trip to the strip's input register is four cycles
   * - ``fb_wr_en``
     - out
     - 1
     - Frame-buffer write
   * - ``fb_wr_addr``
     - out
     - 9
     - Frame-buffer word address of the write
   * - ``fb_wr_mask``
     - out
     - 4
     - Byte mask of the write
   * - ``fb_wr_data``
     - out
     - 16
     - Hit bits of one group, written to both halves of the word
   * - ``out_data``
     - out
     - 64
     - Stream word
   * - ``out_valid``
     - out
     - 1
     - Stream word valid
   * - ``out_last``
     - out
     - 1
     - Last word of the strip's frame
   * - ``out_grant``
     - in
     - 1
     - One-cycle pulse, send one whole burst
   * - ``out_burst_done``
     - out
     - 1
     - One-cycle pulse when a burst's final word enters the output FIFO
   * - ``out_burst_len``
     - out
     - 5
     - Words of that burst, its header included, with ``out_burst_done``
   * - ``out_burst_last``
     - out
     - 1
     - 1 when that burst holds the strip's last word of its frame, with ``out_burst_done``
   * - ``busy``
     - out
     - 1
     - Any group, word or grant is held in the partition
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, each from a lock-up latch

The frame-buffer word of group j of row r is ``2r + j/2``, with the group's 16
hit bits in the low half for even j (``fb_wr_mask`` = ``4'b0011``) and in the
high half for odd j (``4'b1100``). A read returns one word, so a row takes two
reads. The top sends ``frame_start`` information for a frame before the
frame's first request, and the strip applies it to its next group 0.

The stream port carries no ready. The strip sends the words of one whole burst
on consecutive cycles for each ``out_grant`` pulse, in order, and may hold
several grants. The first word of a burst is on ``out_valid`` two cycles after
the grant pulse at the port when the strip is not sending another burst, and
right after the previous burst's last word otherwise. Every strip answers with
the same delay, which the merger uses to start each burst in the cycle after
the previous one ends. The merger counts ``out_burst_done`` pulses for each strip and
grants a strip only as many bursts as it has announced, and only while the
link FIFO has room for the burst and the frame's trailer and next header. The
merger takes the strips round robin: after picking strip s it looks at
strips s+1, s+2, s+3 and s, in that order (modulo 4), and picks the first
that has an announced burst, is not masked and is not already picked. A strip
is masked from the grant of its burst with ``out_burst_last`` set until the
frame's trailer is written. It can be picked again while its previous burst
is still arriving, so the merger does not slow a strip that sends alone.
After a core reset the search starts at strip 0. So while every strip of a
frame has bursts waiting, the bursts on the link come from the strips in
turn.
