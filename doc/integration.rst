Abidjan-ZSE integration notes
=============================

Abidjan-ZSE is placed on the chip as one hard block, ``zse_top``, in
sky130hd. It holds four placements of the hard partition ``zse_strip``
(``u_strip0`` to ``u_strip3``, strip 0 at the left) and six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It takes one clock, ``clk`` at
75 MHz, and one supply pair, ``VDD`` and ``VSS`` at 1.8 V, whose pins are the
met5 straps of the block. Ports and register behaviour are given in the
Abidjan-ZSE interface, and the design in the Abidjan-ZSE design
specification. These notes give what placing the block needs.

Release 1.1 adds the strip enable of the interface as an ECO of the
released top. Pins, outline, placement and clock tree of 1.0 stay, the
partition is the same, and the chip takes the ECO'd top's views in place of
the released top's (see Release 1.1 below). Release 2.0 lays the 1.1
function out anew in a smaller outline, ``zse_top_compact``, with the same
ports and partition (see Release 2.0 below). Figures of the ECO'd top come
from r19, a run of ``make signoff`` in a clean checkout of commit feb531d
(release 1.1) with an empty build folder, which gave the same figures as
r18 before it. Unless a figure names another run, it comes from r15, a run of ``make
signoff`` in a clean checkout of commit 761cf6c with an empty build folder.
The run rebuilt both levels from the RTL through the ECO stage to GDS and the
hand-off views. The sign-off command gave SIGNOFF PASS at both levels, the
top with the partitions as hard blocks, and the project's own checks, the
read-back of the top's views and the mutant proofs passed on the same
layouts. Figures that are not in a run record were read from the reports and
layouts of r15.

Outline
-------

The block is a rectangle with the partitions in column order along its top
edge, under the matrix pins, and the SRAMs in three rows below them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Block die, width x height
     - 2,258.60 x 2,372.80 um (height over width 1.05)
     - r15
   * - Block core, width x height
     - 2,219.04 x 2,350.08 um
     - r15
   * - Partition die, width x height
     - 532.22 x 783.36 um
     - r15
   * - Partition core, width x height
     - 527.62 x 777.92 um
     - r15
   * - Partition utilization at the floorplan
     - 49.97%
     - r15
   * - Channels between partitions
     - 29.90 um
     - r15
   * - Top edge of the partitions below the die edge
     - 20.00 um
     - r15

.. list-table:: Macro placement in block coordinates (um)
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left
     - Upper right
   * - ``u_strip0``
     - ``zse_strip``
     - R0
     - 19.78, 1,569.44
     - 552.00, 2,352.80
   * - ``u_strip1``
     - ``zse_strip``
     - R0
     - 581.90, 1,569.44
     - 1,114.12, 2,352.80
   * - ``u_strip2``
     - ``zse_strip``
     - R0
     - 1,144.02, 1,569.44
     - 1,676.24, 2,352.80
   * - ``u_strip3``
     - ``zse_strip``
     - R0
     - 1,706.14, 1,569.44
     - 2,238.36, 2,352.80
   * - ``u_fb_sram0.u_sram`` (strip 0)
     - SRAM
     - R0
     - 59.80, 1,047.06
     - 742.90, 1,463.60
   * - ``u_fb_sram1.u_sram`` (strip 1)
     - SRAM
     - MX
     - 59.80, 564.06
     - 742.90, 980.60
   * - ``u_fb_sram2.u_sram`` (strip 2)
     - SRAM
     - MX
     - 1,515.70, 564.06
     - 2,198.80, 980.60
   * - ``u_fb_sram3.u_sram`` (strip 3)
     - SRAM
     - R0
     - 1,515.70, 1,047.06
     - 2,198.80, 1,463.60
   * - ``u_link_fifo.u_link_sram0.u_sram``
     - SRAM
     - MX
     - 416.30, 81.06
     - 1,099.40, 497.60
   * - ``u_link_fifo.u_link_sram1.u_sram``
     - SRAM
     - MX
     - 1,159.20, 81.06
     - 1,842.30, 497.60

The positions were read from the DEF of r15 and have not changed since r12.
They follow from the partition size and the channel heights, as the
specification derives in its section Floorplan.

Pins
----

We read the pin maps below from the final DEF and LEF of each level of r15
with a query of the pin shapes. No pin has moved or changed its layer or
size since r11 and r12. Pins are grouped by bus, and positions are pin
centres along the edge. Bit 0 of a bus stands at the lowest coordinate.

Block pins
~~~~~~~~~~

Pins on the top and bottom edges are met2 shapes of 0.14 x 0.49 um. Pins on
the left and right edges are met3 shapes of 0.80 x 0.30 um. The clock pin is
at the bottom centre, and the link pins lie either side of it over the link
SRAMs.

.. list-table:: Top, bottom and right edges (r15)
   :header-rows: 1

   * - Edge
     - Pins
     - Dir
     - Layer
     - Count
     - Position (um)
   * - top
     - ``mtx_hit[15:0]``, ``mtx_count[191:0]``, ``mtx_valid[0]`` (strip 0)
     - in
     - met2
     - 209
     - x 46.69 to 525.09
   * - top
     - ``mtx_hit[31:16]``, ``mtx_count[383:192]``, ``mtx_valid[1]`` (strip 1)
     - in
     - met2
     - 209
     - x 608.81 to 1,087.21
   * - top
     - ``mtx_read``, ``mtx_row[7:0]``, ``mtx_group[1:0]``
     - out
     - met2
     - 11
     - x 1,117.57 to 1,140.57
   * - top
     - ``mtx_hit[47:32]``, ``mtx_count[575:384]``, ``mtx_valid[2]`` (strip 2)
     - in
     - met2
     - 209
     - x 1,170.93 to 1,649.33
   * - top
     - ``mtx_hit[63:48]``, ``mtx_count[767:576]``, ``mtx_valid[3]`` (strip 3)
     - in
     - met2
     - 209
     - x 1,733.05 to 2,211.45
   * - bottom
     - ``link_data[32:0]``
     - out
     - met2
     - 33
     - x 446.89 to 1,109.29
   * - bottom
     - ``clk``
     - in
     - met2
     - 1
     - x 1,129.53
   * - bottom
     - ``link_data[63:33]``, ``link_valid``, ``link_last``
     - out
     - met2
     - 33
     - x 1,149.77 to 1,797.45
   * - bottom
     - ``link_ready``
     - in
     - met2
     - 1
     - x 1,817.69
   * - right
     - ``scan_en``, ``scan_mode``
     - in
     - met3
     - 2
     - y 52.02, 77.18
   * - right
     - ``scan_in[7:0]``
     - in
     - met3
     - 8
     - y 102.34 to 279.82
   * - right
     - ``scan_out[7:0]``
     - out
     - met3
     - 8
     - y 304.98 to 481.78

Each strip's 209 matrix pins stand at a pitch of 2.30 um straight above the
partition pins that they feed, in pixel order: the hit bit of pixel p, then
its 12 count bits, and ``mtx_valid`` last. The matrix control outputs stand in
the channel between ``u_strip1`` and ``u_strip2``.

.. list-table:: Left edge, from the bottom up (r15)
   :header-rows: 1

   * - Pins
     - Dir
     - Count
     - Position y (um)
   * - ``rst_n``
     - in
     - 1
     - 41.14
   * - ``s_axi_aresetn``
     - in
     - 1
     - 45.22
   * - ``frame_trigger``
     - in
     - 1
     - 49.30
   * - ``s_axi_aclk``
     - out
     - 1
     - 53.38
   * - ``s_axi_awaddr[11:0]``
     - in
     - 12
     - 57.46 to 103.02
   * - ``s_axi_awprot[2:0]``
     - in
     - 3
     - 107.10 to 115.26
   * - ``s_axi_awvalid``
     - in
     - 1
     - 119.34
   * - ``s_axi_awready``
     - out
     - 1
     - 123.42
   * - ``s_axi_wdata[31:0]``
     - in
     - 32
     - 128.18 to 256.02
   * - ``s_axi_wstrb[3:0]``
     - in
     - 4
     - 260.10 to 273.02
   * - ``s_axi_wvalid``
     - in
     - 1
     - 277.10
   * - ``s_axi_wready``
     - out
     - 1
     - 281.18
   * - ``s_axi_bresp[1:0]``
     - out
     - 2
     - 285.26 to 289.34
   * - ``s_axi_bvalid``
     - out
     - 1
     - 293.42
   * - ``s_axi_bready``
     - in
     - 1
     - 297.50
   * - ``s_axi_araddr[11:0]``
     - in
     - 12
     - 301.58 to 347.14
   * - ``s_axi_arprot[2:0]``
     - in
     - 3
     - 351.22 to 360.06
   * - ``s_axi_arvalid``
     - in
     - 1
     - 364.14
   * - ``s_axi_arready``
     - out
     - 1
     - 368.22
   * - ``s_axi_rdata[31:0]``
     - out
     - 32
     - 372.30 to 500.82
   * - ``s_axi_rresp[1:0]``
     - out
     - 2
     - 504.90 to 508.98
   * - ``s_axi_rvalid``
     - out
     - 1
     - 513.06
   * - ``s_axi_rready``
     - in
     - 1
     - 517.14

The block has 1,049 signal pins and 85 supply pin shapes (r15).

Partition pins
~~~~~~~~~~~~~~

The partition's signal pins are met2 shapes of 0.14 x 0.49 um at a pitch of
2.30 um, matrix pins on the top edge and all others on the bottom edge. The
clock pin is a 1.6 um met4 square at the centre. The LEF and the DEF of r15
give the same shapes.

.. list-table:: Partition pins, in partition coordinates (r15)
   :header-rows: 1

   * - Edge
     - Pins
     - Dir
     - Count
     - Position x (um)
   * - top
     - ``mtx_hit[15:0]``, ``mtx_count[191:0]`` in pixel order
     - in
     - 208
     - 26.91 to 503.01
   * - top
     - ``mtx_valid``
     - in
     - 1
     - 505.31
   * - bottom
     - ``fb_rd_en``, ``fb_rd_addr[8:0]``
     - out
     - 10
     - 36.11 to 59.11
   * - bottom
     - ``fb_rd_data[31:0]``
     - in
     - 32
     - 61.41 to 139.61
   * - bottom
     - ``fb_wr_en``, ``fb_wr_addr[8:0]``, ``fb_wr_mask[3:0]``, ``fb_wr_data[15:0]``
     - out
     - 30
     - 141.91 to 213.21
   * - bottom
     - ``rst_n``, ``strip_id[1:0]``, ``frame_start``, ``frame_number[15:0]``,
       ``frame_tag[15:0]``, ``frame_first``
     - in
     - 37
     - 217.81 to 307.51
   * - bottom
     - ``credit_return``
     - out
     - 1
     - 309.81
   * - bottom
     - ``out_grant``
     - in
     - 1
     - 312.11
   * - bottom
     - ``out_burst_done``, ``out_burst_len[4:0]``, ``out_valid``, ``out_last``,
       ``out_data[63:0]``, ``busy``
     - out
     - 73
     - 314.41 to 493.81
   * - bottom
     - ``scan_en``
     - in
     - 1
     - 496.11
   * - bottom
     - ``scan_in[i]``, between the pins above
     - in
     - 8
     - 47.61, 102.81, 158.01, 215.51, 273.01, 330.51, 390.31, 452.41
   * - bottom
     - ``scan_out[i]``, between the pins above
     - out
     - 8
     - 75.21, 130.41, 185.61, 243.11, 300.61, 360.41, 420.21, 482.31
   * - centre
     - ``clk``
     - in
     - 1
     - x 271.86, y 391.68 (met4, 1.6 x 1.6 um)

The partition of release 3.1 adds ``out_burst_last`` to the stream group,
after ``out_burst_len[4:0]`` (x 326.83). The bottom pins move by one pitch
or less: ``credit_return`` stands at 308.43, ``out_grant`` at 310.73, the
stream group with ``busy`` (74 pins) runs from 313.03 to 494.73 and
``scan_en`` stands at 497.03 (its LEF, r38). The top's floorplan reads the
pins from that LEF.

Layers and blockages
--------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Clock routing
     - Wire by layer, met1 / met2 / met3 / met4 / met5 (um)
     - Run
   * - ``zse_strip``
     - met1 to met4
     - met3 to met4
     - 286,715 / 353,145 / 157,919 / 115,178 / 0
     - r15
   * - ``zse_top``
     - met1 to met5
     - met3 to met5
     - 326,502 / 365,642 / 234,730 / 176,605 / 28,486
     - r15

The top routes on met1 to met5, and its met5 supply straps cover the whole
outline, so the chip must treat the block as blocked on every routing layer
except at its pins. The SRAMs block met1 to met4 over their area.

Above the partitions, met5 carries only the supply straps and the H-tree. A
query of r15's routed wires over the partition outlines found no other met5
wire there, and the shapes below are unchanged from r12:

- 14 VDD and 14 VSS straps cross each partition, 3.2 um wide, and join the
  partition's met4 supply pins by a via4 at every crossing of one net, 532
  over each partition.
- The tap wire of each partition runs on met5 along y = 1,961.12 um from its
  tap buffer in the channel to the partition's clock pin, and drops onto it
  through a via4.
- The first-level branch of the H-tree runs on met5 at y = 1,963.50 to
  1,967.92 um across ``u_strip1`` and ``u_strip2``, from the split buffer in
  the middle channel to the tap buffers in the outer channels.

The met5 straps are offset so that the partition centre line falls midway
between a VSS strap (y = 1,945.72 to 1,948.92 um) and a VDD strap (y =
1,973.32 to 1,976.52 um), which leaves the H-tree a gap of 24.4 um.

.. list-table:: Blockages
   :header-rows: 1

   * - Where
     - Kind
     - Extent
   * - Partition abstract
     - Obstruction on nwell, pwell, li1 and met1 to met4
     - The whole 532.22 x 783.36 um outline, pins included
   * - Partition, around ``clk``
     - met4 routing obstruction, a ring 0.5 um wide, 0.3 um off the pin
     - x 270.26 to 273.46 um, y 390.08 to 393.28 um in the partition
   * - Top, around each partition
     - Placement halo
     - 4.0 um
   * - Top, around each SRAM
     - Placement halo
     - 3.0 um
   * - Top, channels between partitions
     - Rows removed except those at the tap line, whose free sites carry
       hard placement blockages
     - 17 blockages in the DEF of r15, y 1,955.68 to 1,966.56 um
   * - Top, between the SRAMs of each stack and between the link SRAMs
     - Soft placement blockages
     - 3 in the DEF of r15

Power
-----

.. list-table:: Supply pins
   :header-rows: 1

   * - Level
     - Net
     - Layer
     - Shapes
     - Width, pitch (um)
     - Extent (um)
     - Run
   * - ``zse_top``
     - ``VDD``
     - met5, horizontal
     - 43
     - 3.2, 55.2
     - x 19.78 to 2,238.82 (the lowest, at y 49.30, from x 403.72 to 1,867.04)
     - r15
   * - ``zse_top``
     - ``VSS``
     - met5, horizontal
     - 42
     - 3.2, 55.2
     - x 19.78 to 2,238.82
     - r15
   * - ``zse_strip``
     - ``VDD``
     - met4, vertical
     - 19
     - 1.6, 27.6
     - y 2.48 to 780.88
     - r15
   * - ``zse_strip``
     - ``VSS``
     - met4, vertical
     - 19
     - 1.6, 27.6
     - y 2.48 to 780.88
     - r15

VDD and VSS straps alternate, 27.6 um apart on met5 at the top and 13.8 um
apart on met4 in the partition. Inside the top, met1 rails (0.48 um) feed the
cells, and met4 straps of 1.6 um at a pitch of 28.11 um per net join them to
met5. That pitch divides the partitions' period, so every channel between
partitions holds one VDD and one VSS strap for the H-tree buffers there. The
SRAMs' met4 rings join met5 by via4.

The static drop limit of 3% per rail is shared as 1.5% at the top and 1.5%
in each partition, since the drop in a partition adds to the top's drop at
its pins. The chip can reach the block's met5 straps only at the outline's
left and right edges, since met5 is the top layer and the block covers it.
The sign-off command therefore feeds the top at both ends of every met5
strap, at the 84 points of each net in ``signoff/zse_top.sources.toml``,
which ``make power-sources`` writes from the final layout and ``make
check-power-sources`` compares with it. The lowest VDD strap reaches neither
edge and is fed through the met4 grid. The partition is fed at its met4 pin
shapes, where the top's via rows join them. Fed only at those via rows, its
drop came out at 0.0083% (VDD) and 0.0071% (VSS), so the pin shapes stand
for its feed. Both figures are at 1.8 V with ideal supplies at those
points.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Worst place
     - Run
   * - ``zse_strip``
     - 1.5%
     - 0.0074% (0.133 mV)
     - 0.0063% (0.113 mV)
     - logic cells near the left edge, about 262 um up
     - r15
   * - ``zse_top`` (release 1.1), fed at the straps' ends
     - 1.5%
     - 0.360% (6.49 mV)
     - 0.372% (6.69 mV)
     - ``u_strip1`` at (860.2, 1961.12) um (VDD), ``u_strip2`` at
       (1408.52, 1961.12) um (VSS), where the straps are farthest from both
       edges
     - r19
   * - Both levels
     - 3%
     - 0.368%
     - 0.379%
     -
     - r15, r19

The partition's drop rests on its own workload power of 26.61 mW. The
ECO'd top's drop rests on 179.14 mW in all (r19): 26.61 mW for each
partition, 17.96 mW for the top's own cells and 9.12 mW for each SRAM. The SRAM figure is the
4.12 mW that the macro's typical Liberty gives for the workload's activity
plus the 5 mW per SRAM of the specification, so the six SRAMs count
54.7 mW. Because the SRAM Liberty is typical only, the top's power and drop
are estimates. The chip's grid up to the straps' ends is not included. Release 1.0 (r15)
held every met5 strap at the supply along its whole length and gave 0.0644%
on both rails (FR-1 in the design review).

Clock
-----

``clk`` enters on met2 at the bottom centre of the block, where a
``clkbuf_16`` root buffer stands beside the pin. The constraints drive it, as
every input, with a ``sky130_fd_sc_hd__buf_4``. The root feeds the partition
branch through its clock gate and the H-tree, and the top's three branches
through feed buffers beside it. Each of the top's branches is balanced to the
tap arrival plus the partition's own tree, since every crossing between a
partition and the top is a flop-to-flop path on which hold falls.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Limit
     - Run
   * - Insertion delay, ``clk`` pin to any flop, latch or SRAM clock pin
     - 5.306 ns
     - 2.941 ns
     - 1.959 ns
     - 6.0 ns
     - r19
   * - Skew across the block
     - 0.615 ns
     - 0.419 ns
     - 0.297 ns
     - 0.8 ns
     - r19
   * - Arrivals at the top's 2,159 sinks
     - 4.727 to 5.181 ns
     - 2.539 to 2.835 ns
     - 1.672 to 1.890 ns
     -
     - r15
   * - Arrivals at each partition's 5,313 sinks
     - 4.846 to 4.983 ns
     - 2.635 to 2.716 ns
     - 1.749 to 1.804 ns
     -
     - r15
   * - H-tree tap arrivals, at the cells that each partition's clock pin
       drives
     - 2.974 ns
     - 1.623 ns
     - 1.078 ns
     - within 0.15 ns
     - r19
   * - Tap arrival in the partition's constraints
     - 2.95 ns
     - 1.61 ns
     - 1.07 ns
     - within 0.05 ns of the taps
     - r19
   * - Mean arrival at the top's registers
     - 4.969 ns
     - 2.746 ns
     - 1.828 ns
     -
     - r19
   * - Mean arrival at a partition's registers, with the tap arrival of its
       constraints as source latency
     - 5.045 ns
     - 2.761 ns
     - 1.842 ns
     -
     - r15
   * - ``s_axi_aclk`` at its pin, late arrival from the ``clk`` pin
     - 6.105 ns
     - 3.305 ns
     - 2.186 ns
     -
     - r15
   * - Slew at the clock pin of ``u_strip0``
     -
     - 76.5 ps
     -
     -
     - r15
   * - Worst clock slew at a register pin, top
     -
     - 143.0 ps
     -
     - 150 ps
     - r19
   * - Worst clock slew at a register pin, partition
     -
     - 106.2 ps
     -
     - 150 ps
     - r15

The first five rows come from the clock-tree check, which times both levels
flat with their extracted wires at each corner. The means, ``s_axi_aclk`` and
the slews come from the sign-off command, which times the top through the
partition's Liberty views and the partition with the tap arrival of its
constraints. The taps stand within 0.025 ns of the partition's table at every
corner (see Partitions under Port budgets). The ECO moved them by up to
0.026 ns, where it routed nets again beside the H-tree; the released top's
taps were 2.948, 1.606 and 1.066 ns (r19). Rows marked r15 are figures of
the released top in r15, read with the router's own extraction, and were
not measured again on the ECO'd top. The slew limit of 150 ps is the
sign-off command's limit for clock pins.

Branches and gates
~~~~~~~~~~~~~~~~~~

Each gate is a ``sky130_fd_sc_hd__sdlclkp_4`` with ``scan_mode`` on its test
enable, so all gates are open in scan shift.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate
     - Sinks
     - Closed
   * - Partition
     - ``u_partition_gate``
     - The four partitions, through the H-tree
     - While ``gate_open`` is low
   * - Top datapath
     - ``u_datapath_gate``
     - Merger, framer, link FIFO, the six SRAM wrappers and SRAM clock pins,
       ``FRAMES_SENT``
     - While ``gate_open`` is low
   * - Always-on
     - none
     - Reset synchronisers and stretch, sequencer, gate control, command
       crossing, ``FRAMES_STARTED``, ``TRIG_DROPPED``, the ``s_axi_aclk``
       register, the top's lock-up latches and ``u_axi_gate``
     - Never
   * - Half rate (``clk_axi``)
     - ``u_axi_gate``
     - AXI4-Lite slave and registers
     - On alternate ``clk`` cycles, and throughout while both resets are
       asserted

Both datapath gates share the enable register ``gate_open``. A cycle is idle
when no frame is running, no trigger is pending, no frame starts, the busy
register is 0 and all four credit counters are back at 11. ``gate_open``
falls at the edge that completes the eighth idle cycle. A cycle that is not
idle, a frame start or any reset sets it again at the next edge. From idle, a
``frame_trigger`` that rises in cycle 0 opens the gates at edge 2, and the
gated clocks pulse from edge 3. With both gates closed only the root, the
always-on branch and the half-rate branch toggle, which is the idle state of
the power figures.

The clock tree stage matches the branches at ss by chains of clock buffers at
their roots: 4 ahead of the partition gate, 11 on the always-on branch, 3 on
the datapath branch and 13 on the half-rate branch. The mean arrivals at ss
were then between 4.645 and 4.828 ns at the four branches, from that stage's
parasitic estimate (r15).

Half-rate clocks
~~~~~~~~~~~~~~~~

``clk_axi`` is ``clk`` through ``u_axi_gate``, which opens on alternate
cycles. It is constrained as a clock generated from ``clk`` with edges 1, 2
and 5, so it has a period of 26.667 ns and a high phase of 6.667 ns, and its
sinks sit at the same tree depth as every other sink. ``s_axi_aclk`` leaves
the block from a register beside its pin, which toggles every cycle, so it
has a 50% duty cycle and rises at the ``clk`` edges at which ``clk_axi``
rises. It is constrained as ``clk`` divided by 2 at the pin, and the AXI4-Lite
ports are timed against it there. The AXI master must clock its port with
``s_axi_aclk``. The clock keeps running through a reset of either domain
alone, stops only while both resets are asserted, and starts within three
``clk`` cycles of either reset pin rising.

Port budgets
------------

The delays of ports on ``clk`` count from the mean clock arrival at the
registers of their own level, not from the ``clk`` pin. At the top that mean
lies 4.940 ns after the ``clk`` pin at ss and 1.817 ns at ff (r15), and the
chip's timing of these interfaces must add it. The AXI4-Lite ports count from
``s_axi_aclk`` at its pin. Every input is driven by a
``sky130_fd_sc_hd__buf_4`` and every output sees 20 fF.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Mode
     - Clock
     - Min (ns)
     - Max (ns)
   * - ``mtx_hit``, ``mtx_count``, ``mtx_valid``
     - in
     - func
     - ``clk``
     - 0.5
     - 6.0
   * - ``mtx_read``, ``mtx_row``, ``mtx_group``
     - out
     - func
     - ``clk``
     - 0.0
     - 6.0
   * - ``frame_trigger``
     - in
     - func
     - ``clk``
     - 0.5
     - 7.0
   * - ``link_ready``
     - in
     - func
     - ``clk``
     - 0.5
     - 5.3
   * - ``link_data``, ``link_valid``, ``link_last``
     - out
     - func
     - ``clk``
     - 0.0
     - 5.3
   * - ``s_axi_*`` inputs
     - in
     - func
     - ``s_axi_aclk``
     - 0.5
     - 12.0
   * - ``s_axi_*`` outputs
     - out
     - func
     - ``s_axi_aclk``
     - 0.0
     - 12.0
   * - ``rst_n``, ``s_axi_aresetn``
     - in
     - func
     - ``clk`` at the pin
     - no hold or removal check
     - assertion bounded at 5.0
   * - ``scan_in``, ``scan_out``
     - in, out
     - func
     -
     - not timed
     - not timed
   * - ``scan_en``, ``scan_mode``
     - in
     - func
     -
     - held at 0
     - held at 0
   * - Every input but ``clk``
     - in
     - shift
     - ``clk`` (50 ns)
     - 0.5
     - 10.0
   * - Every output
     - out
     - shift
     - ``clk`` (50 ns)
     - 0.0
     - 10.0

The maxima of the matrix inputs, the frame trigger, the link outputs and the
AXI4-Lite port are the specification's targets. The reset release is
synchronised inside the block, so it may come at any time against
``clk``. The block's worst
hold slack is on the AXI4-Lite read data, +0.054 ns at ff against the 0.0 ns
minimum (r15), so an AXI master that needs hold time at its inputs must be
given it outside the block.

Partitions
~~~~~~~~~~

The top hands each partition the budgets below, which its sign-off holds it
to. They cover the offset between the two levels' mean clock arrivals,
taken as 0.4 ns (half the block skew limit), and not the tap arrival. In the
partition's sign-off its clock carries the tap arrival as source latency,
from the tap table of its constraints (3.00 ns at ss, 1.61 ns at tt and
1.07 ns at ff), so that its latency figures count from the block's ``clk``
pin. The table holds the taps that the clock-tree check measured on the
routed top, and that check fails where a tap differs from it by more than
0.05 ns. In r15 the taps differed from it by at most 0.005 ns at ss, 0.003 ns
at tt and 0.004 ns at ff. The latency cancels out of every port path. The
partition's layout and its timing views never take the table, and the views
are written without a driver on ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Mode
     - Min (ns)
     - Max (ns)
     - Edge
     - Derivation
   * - ``mtx_hit``, ``mtx_count``, ``mtx_valid``
     - in
     - func
     - 0.1
     - 7.0
     - rise
     - Max 6.0 at the top's pin, 0.33 for the top's input buffer and about
       20 um of wire at ss and 0.4 of offset give 6.73, budgeted at 7.0. Min
       0.5 + 0.085 - 0.4 = 0.185, budgeted at 0.1, so the partition pads
       about 0.25 ns of hold at ff on 209 bits.
   * - ``rst_n``, ``strip_id``, ``frame_start``, ``frame_number``,
       ``frame_tag``, ``frame_first``, ``fb_rd_data``, ``out_grant``
     - in
     - func
     - -0.3
     - 8.0
     - rise
     - The top gets 8.0 - 0.4 = 7.6 for clock-to-output and up to about 2 mm
       of repeated wire, the partition 4.93 to its input register. Min
       -0.4 + 0.19 x 0.95 = -0.22, budgeted at -0.3.
   * - ``credit_return``, ``busy``, ``fb_rd_en``, ``fb_rd_addr``,
       ``fb_wr_en``, ``fb_wr_addr``, ``fb_wr_mask``, ``fb_wr_data``,
       ``out_data``, ``out_valid``, ``out_last``, ``out_burst_done``,
       ``out_burst_len``, ``out_burst_last``
     - out
     - func
     - -0.5
     - 8.0
     - rise
     - The partition gets 4.93 from its register to its pin, the top 7.6
       from the pin to its register. A top register clocked 0.4 after the
       partition's mean beside the pin gives a minimum of -0.4, budgeted at
       -0.5, so the top needs no hold buffers there.
   * - ``scan_in``
     - in
     - func, shift
     - -0.3
     - 4.0
     - fall
     - From the lock-up latch of the level before, which opens on the
       falling edge: 2.4 for that latch and its route to its pin, 1.6 for
       about 530 um of buffered top wiring and the offset.
   * - ``scan_out``
     - out
     - shift
     - -0.5
     - 22.2
     - rise
     - 25 - 2.4 - 0.4, so the next level gets its 4.0 after the falling
       edge.
   * - ``scan_out``
     - out
     - func
     - not timed
     - not timed
     -
     - Not defined in functional mode.
   * - ``scan_en``
     - in
     - func, shift
     - held at 0 in func
     - held at 1 in shift
     -
     - Case analysis in sign-off. The flow leaves it free at 0.5 to 2.0 ns,
       so that repair pads the shift paths.
   * - Every other port
     - in, out
     - shift
     - 0.5 in, 0.0 out
     - 10.0
     - rise
     - A fixed budget within the 50 ns shift period.

The clock-to-output and buffer delays behind these figures are read from the
kit's Liberty with small loads, as the specification lists in its section
Partition port budgets. The measured offset between the mean arrival at a
partition's registers and at the top's registers is 0.105 ns at ss, 0.031 ns
at tt and 0.025 ns at ff (r15), inside the 0.4 ns taken. Flat timing across
both levels with each level's extracted parasitics gave +0.562 ns of setup
slack at ss and +0.095 ns of hold slack at ff in func, and +11.399 ns and
+0.130 ns in shift (r15).

Resets
------

Each reset pin acts asynchronously only on the two flops of each of its
synchronisers, and every other register takes the reset synchronously at
``clk`` edges, so ``clk`` must run while a reset is asserted. The outputs that
must go quiet at once are gated with a synchroniser output and drop within
the cycle in which the pin falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - First access after it
   * - Core, ``rst_n`` low
     - Drops ``link_valid`` and ``mtx_read`` in the cycle in which the pin
       falls. Stops the sequencer, drops pending triggers and clears,
       empties the strips, merger, framer and link FIFO, resets the frame
       number and the status counts, and makes the next frame a first frame.
       The internal reset holds for 10 cycles after the pin rises, however
       short the pulse. ``CTRL``, ``TAG`` and ``SCRATCH`` keep their values,
       and the AXI4-Lite port and ``s_axi_aclk`` keep working.
     - The top's registers run from edge 11 after ``rst_n`` rises and the
       strips' from edge 12. A ``frame_trigger`` rise sampled at edge 11 or
       later, or a ``COMMAND`` write accepted at edge 11 or later, starts a
       frame, with its first request two cycles or more after the trigger.
       A rise sampled or a write accepted at edge 10 or earlier is ignored.
       AXI4-Lite transfers are accepted throughout the reset and in the
       first cycle after it, and the count registers then read 0. A frame
       cut by the reset ends on the link without a trailer.
   * - AXI, ``s_axi_aresetn`` low
     - Lowers ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid`` and ``s_axi_rvalid`` in the cycle in which the pin
       falls, drops any open transfer and returns ``CTRL``, ``TAG`` and
       ``SCRATCH`` to their reset values. A running frame continues with the
       tag that it sampled.
     - No transfer is accepted until the reset has been released for three
       AXI cycles. A transfer presented at once is accepted at the fifth AXI
       edge after the pin rises.

Both resets are asserted at power-on. ``s_axi_aclk`` then stays low, and its
first rise, with the first ``clk_axi`` pulse, comes at the third ``clk`` edge
after either pin rises. The resets may be released in either order. The
testbench's ``power_on`` run releases ``s_axi_aresetn`` first and ``rst_n``
100 cycles later, and writes ``TAG`` and reads ``SCRATCH`` in the first AXI
cycle after the core reset. ``CTRL`` resets to ``TRIG_EN`` set, so a rising
``frame_trigger`` starts a frame as soon as the core runs. The runs
``core_reset``, ``axi_reset`` and ``short_reset`` test each reset alone in
mid-traffic and an access in the first cycle after each. The behaviour is
specified in full in the Abidjan-ZSE interface, section Resets.

The receiver must drop a frame that has no trailer and resynchronise on the
next frame header. After a core reset that header is frame 0 with the
first-frame flag set.

Scan
----

Every register of the block shifts on ``clk`` through eight chains. Chain i
runs from ``scan_in[i]`` through the top's own segment and ``u_strip0`` to
``u_strip3`` in that order to ``scan_out[i]``. Each level's segment ends in a
lock-up latch (``g_scan[i].u_lockup``, a ``dlxtn`` transparent while its clock
is low), so a chain has five latches and the block 40. The top's latches are
on the always-on branch and the partitions' on their own trees, and each
latch gives its crossing half a cycle of hold margin. Chain 7 of the top
passes between two branches of the top's tree twice without a latch. Those
links are timed in shift like every other.

.. list-table:: Flops per chain
   :header-rows: 1

   * - Chain
     - Top segment (r15)
     - Each partition (r15)
     - Whole chain
     - Cycles from ``scan_in`` to ``scan_out`` in the shift simulation (r15)
   * - 0, 1, 3, 4, 6
     - 267
     - 663
     - 2,919
     - 2,919
   * - 2, 5
     - 268
     - 663
     - 2,920
     - 2,920
   * - 7
     - 268
     - 664
     - 2,924
     - 2,924

The chains hold 23,359 flops in all (r15). The shift simulation shifts a
pattern through every chain on the final netlists from a four-state
power-up, and it passed with 3,180 cycles shifted (r15).

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Functional mode
     - Scan shift
   * - ``scan_mode``
     - 0
     - 1, which opens every clock gate and bypasses the reset synchronisers
   * - ``scan_en``
     - 0
     - 1
   * - ``rst_n``, ``s_axi_aresetn``
     - functional
     - held at 1, since with the synchronisers bypassed a low pin resets the
       registers directly
   * - ``scan_in[7:0]``
     - any value, no functional register sees it
     - chain data
   * - ``scan_out[7:0]``
     - not defined
     - chain data
   * - ``clk``
     - 75 MHz
     - 20 MHz (50 ns)

Shift timing at 20 MHz closed at both levels: at the top +11.651 ns of setup
at ss and +0.116 ns of hold at ff, in the partition +1.369 ns and +0.145 ns
(r15). The partition's setup figure is its ``scan_out`` budget
path. No capture mode is specified or timed. The modes are functional and
scan shift only.

Power figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Idle, tt
     - Workload, tt
     - Idle, ss
     - Workload, ss
     - Run
   * - Standard-cell power of the block
     - 1.611 mW
     - 124.647 mW
     - 1.988 mW
     - 99.397 mW
     - r15
   * - Sequential
     - 0.568 mW
     - 72.877 mW
     - 0.771 mW
     - 56.560 mW
     - r15
   * - Combinational
     - 0.070 mW
     - 15.561 mW
     - 0.386 mW
     - 13.308 mW
     - r15
   * - Clock
     - 0.973 mW
     - 36.204 mW
     - 0.831 mW
     - 29.531 mW
     - r15
   * - Idle against workload (limit 15%)
     - 1.29%
     -
     - 2.00%
     -
     - r15
   * - SRAMs by their typical Liberty, not in the figures above
     - 0.106 mW
     - 24.701 mW
     - 0.106 mW
     - 24.701 mW
     - r15

The idle and workload figures come from the testbench's ``idle`` and
``workload`` runs on the final netlists of both levels. The ``idle`` run
starts the block and then lets ``clk`` run for 3,000 cycles with no trigger,
so both datapath gates are closed. The ``workload`` run sends two continuous
frames of random hits in all four strips and measures the link at
4,790 Mb/s (r15). The activity of every net is taken from cycle 100 to the end
of each run and read with propagated clocks at tt_025C_1v80 with the tt SPEF
of each level and at ss_100C_1v60 with the ss SPEF, both from the back end's
extraction. The SRAMs have a typical view only, so their figure is the same
at both corners.

The sign-off command's own power figures come from its ``workload`` run at
tt: 26.61 mW for one partition, and 178.96 mW for the top with the four
partitions at that figure and the six SRAMs at 9.12 mW each (r15). These
count the SRAMs as the IR drop does and are not standard-cell figures.

H-tree script
-------------

``flow/zse_top/htree.tcl`` is the top's H-tree stage, which runs on the
placed top. It finds the partitions and the three clock gates by query, adds
the root buffer, the feed buffers of the top's branches, the trunk buffer,
the split buffer and one tap buffer for each partition (all
``clkbuf_16``), and fixes them in place. The root, the feed buffers, the
partition gate and the trunk buffer stand beside the ``clk`` pin, and the
datapath gate at the median of its sinks. The split buffer stands in the
middle channel at the tap line, and the tap buffers stand in pairs in the
channels between strips 0 and 1 and between strips 2 and 3. The script then
draws the wires as routed wire: the trunk on met4 up the middle channel
(x = 1,127.46 um in r15), the branch on met5 6.8 um above the tap line, and
each tap on met5 along the tap line onto its partition's pin. It extracts
the drawn wires and reports the tap arrivals. It stops with an error when the
partitions' clock pins are not on one line, when no free met4 track or legal
site is found, or when a gate cannot be told from its loads.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Tap-arrival report
   * - ``make top-htree``
     - Brings the placed top up to date, then runs the H-tree stage
     - ``build/zse_top/htree/taps.txt``
   * - ``make top-cts``
     - Also builds the top's own trees and the delay chains at the roots
     - ``build/zse_top/cts/taps.txt``
   * - ``make top-final``
     - Also routes, extracts and writes the final database and GDS
     - ``build/zse_top/final/taps.txt`` and ``insertion.txt``
   * - ``make check-clock-tree``
     - Insertion, skew and taps over the flat block from the final layouts,
       and the taps against the partition's tap table
     - ``build/checks/clock_tree/func.ss.log``, ``func.tt.log`` and
       ``func.ff.log``

Each stage reruns only when the content of one of its inputs changes. A
stage report has one line for each partition and corner (``tap u_strip0 ss
2.998``). The stages report ss and ff only.

.. list-table:: Tap arrivals from the H-tree stage reports (ns)
   :header-rows: 1

   * - Stage
     - Corner
     - ``u_strip0``
     - ``u_strip1``
     - ``u_strip2``
     - ``u_strip3``
     - Run
   * - H-tree
     - ss
     - 2.178
     - 2.179
     - 2.179
     - 2.178
     - r15
   * - H-tree
     - ff
     - 0.786
     - 0.786
     - 0.786
     - 0.786
     - r15
   * - Clock trees
     - ss
     - 2.944
     - 2.945
     - 2.945
     - 2.943
     - r15
   * - Clock trees
     - ff
     - 1.056
     - 1.057
     - 1.057
     - 1.056
     - r15
   * - Final
     - ss
     - 2.998
     - 2.998
     - 2.999
     - 2.997
     - r15
   * - Final
     - ff
     - 1.068
     - 1.069
     - 1.068
     - 1.068
     - r15

The H-tree stage's figures come before the delay chain that the clock tree
stage adds ahead of the partition gate. The final stage times the top with
its extracted wires and the partition's Liberty, while the clock-tree check
times both levels flat with their extracted wires, which gives 2.995 to
2.996 ns at ss and 1.066 to 1.067 ns at ff (r15).

Post-route ECO
--------------

Each level's flow ends in the ECO stage that the specification describes in
its section Post-route ECO (``make strip-eco``, ``make top-eco``). It repairs
only what fails against the routed wires at ss and ff, and the views, the GDS
and sign-off are made from the database that it writes. In r15 it found
nothing to repair at either level, and the DEF that it wrote equals the
routed one byte for byte. The figures below are the stage's own, with the
flow's constraints and extraction, so they differ from the sign-off slacks.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
     - Slew, load, fanout
     - Changes
     - Run
   * - ``zse_strip``
     - +1.525 ns
     - +0.159 ns
     - +2.044 ns
     - +0.070 ns
     - 0, 0, 0
     - none
     - r15
   * - ``zse_top``
     - +0.396 ns
     - +0.478 ns
     - +2.094 ns
     - +0.095 ns
     - 0, 0, 0
     - none
     - r15

Release 1.1
-----------

The ECO'd top keeps every pin shape, the outline, the placement of every
released cell and the clock tree of release 1.0, which the sign-off
command's frozen check confirms for ``zse_top_eco`` (r19). A chip built
around 1.0 therefore takes 1.1 without a change of floorplan or routing
to the block. What the chip sees anew:

- the registers and header bits of the interface's Release 1.1 section,
  with ``ID`` at ``0x5A5E0002``;
- new timing views, GDS, netlist and parasitics, from ``make eco-views`` in
  ``build/zse_top_eco/views`` and ``build/zse_top_eco/final``, with the file
  names of the table below;
- no new pin, port budget or supply.

The ECO added 18 registers, the 64 hit gates in the matrix input path and
their cones, 566 cells in all, and removed 330 gates, every one on a cone
that the change replaced (r19). The hit gates sit between each matrix pin's
input buffer and the partition, and flat timing of both levels covers them.

Release 2.0
-----------

The compact top ``zse_top_compact`` has the function of release 1.1 in a
smaller outline, for a chip that needs the area. Its module and port list
are those of ``zse_top``, and the partition is the 1.0 one. Figures below
come from r23 unless they name another run.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
   * - Block die, width x height
     - 2,258.60 x 2,032.80 um (height over width 0.90)
     - 2,258.60 x 2,372.80 um
   * - Die area
     - 4,591,282 um2
     - 5,359,206 um2
   * - Block core, width x height
     - 2,219.04 x 2,010.08 um
     - 2,219.04 x 2,350.08 um
   * - Top edge of the partitions below the die edge
     - 20.00 um
     - 20.00 um

.. list-table:: Macro placement of the compact top in block coordinates (um)
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left
     - Upper right
   * - ``u_strip0`` to ``u_strip3``
     - ``zse_strip``
     - R0
     - x as in 1.0, y 1,229.44
     - x as in 1.0, y 2,012.80
   * - ``u_fb_sram1.u_sram`` (strip 1)
     - SRAM
     - MY
     - 59.80, 631.16
     - 742.90, 1,047.70
   * - ``u_fb_sram2.u_sram`` (strip 2)
     - SRAM
     - MY
     - 793.04, 631.16
     - 1,476.14, 1,047.70
   * - ``u_fb_sram3.u_sram`` (strip 3)
     - SRAM
     - MY
     - 1,530.88, 631.16
     - 2,213.98, 1,047.70
   * - ``u_fb_sram0.u_sram`` (strip 0)
     - SRAM
     - R0
     - 59.80, 92.96
     - 742.90, 509.50
   * - ``u_link_fifo.u_link_sram0.u_sram``
     - SRAM
     - MX
     - 793.04, 92.96
     - 1,476.14, 509.50
   * - ``u_link_fifo.u_link_sram1.u_sram``
     - SRAM
     - MX
     - 1,530.88, 92.96
     - 2,213.98, 509.50

Every pin keeps its side, layer and shape. The matrix pins keep their x
positions above the partitions on the top edge, and the matrix control
pins their place at the top centre. The other pins moved along their
edges with the outline and the SRAMs:

.. list-table:: Pins of the compact top that moved
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Positions (um)
   * - ``clk``
     - bottom, met2
     - x 1,129.53
   * - ``link_data``, ``link_valid``, ``link_last``, ``link_ready``
     - bottom, met2
     - x 823.63 to 2,182.01, under the link SRAMs, 10 um clear of
       ``clk`` on either side
   * - ``rst_n``, ``s_axi_aresetn``, ``frame_trigger``, ``s_axi_aclk``,
       AXI4-Lite
     - left, met3
     - y 1,061.14 to 1,220.26
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - right, met3
     - y 1,065.22 to 1,213.46

The supply pins are the met5 straps, at the 1.0 pitch and offset from the
partitions' centre line, across the whole width. The compact top's drop is
signed off with the supply at both ends of every strap, as listed in
``signoff/zse_top_compact.sources.toml``. The port budgets and the
partition's views are those of 1.0, and the tap arrivals at the partition
clock pins are those of the partition's table.

.. list-table:: Clock and timing of the compact top
   :header-rows: 1

   * - Item
     - Value
   * - Taps at ss, tt and ff
     - 2.946 to 2.948, 1.615 to 1.616 and 1.077 ns, within 0.002 ns of
       each other at each corner
   * - Insertion delay, latest sink
     - 5.334 ns at ss, 1.969 ns at ff
   * - Skew over every register and SRAM clock pin
     - 0.546 ns at ss, 0.304 ns at tt, 0.211 ns at ff
   * - Setup and hold, sign-off of the top
     - +1.010 ns and +0.125 ns
   * - Setup and hold, flat across both levels
     - +1.010 ns (func, ss) and +0.125 ns (func, ff), +0.070 ns in shift
   * - Static drop, VDD and VSS
     - 0.368% and 0.376% of 1.8 V, fed at both ends of each met5 strap

``make compact-views`` writes the compact top's LEF, Liberty at ss, tt and
ff and SDC in ``build/zse_top_compact/views``, with its GDS, netlist and
SPEF beside its final database in ``build/zse_top_compact/final``, under the
same file names as the released top's. ``make check-compact-views`` reads
them back as for the released top.

Release 2.1
-----------

Release 2.1 is the compact top with spare cells (the base) and its first
metal-only fix. For software, ``COMMAND`` bit [2] ``CLEAR_DROPPED`` clears
``TRIG_DROPPED``, and ``ID`` reads ``0x5A5E0003`` (see the interface). The
module, ports, pins, outline, clock tree, scan chains and timing views keep
the base's form, so a chip that has integrated the base takes the fix as a
change of metal and via layers below met5 only.

The base carries 38 spare clusters of the top's own cells, fixed at the
floorplan stage and named ``spare_NN_KIND_N``, with 772 cells and 5,450
um2 (run r25). Each cluster has two ``inv_2``, two ``nand2_1``, two
``nor2_1``, an ``and2_1``, an ``or2_1``, an ``a21oi_1``, an ``o21ai_1``, an
``xor2_1``, an ``xnor2_1``, two ``mux2_1``, a ``buf_2``, a
``dlygate4sd3_1``, two open ``diode_2``, a ``conb_1`` that ties every
input, and one ``sdfxtp_1`` for each clock with registers in reach (50 in
all: 37 on the gated datapath clock, 10 on the free core clock and 3 on
``clk_axi``). The spare flops are on the scan chains and on the clock
tree, so they count in the chain lengths, the tree's sinks and the idle
power. The spare delay cells count as hold buffers in the hold-buffer
figure. The partition has no spare cells: a change inside a strip still
needs new base layers.

The fix uses ten of the spares, in clusters 23 and 24 at the left end of
the channel under the partitions.

Release 3.1
-----------

Release 3.1 is the block to integrate: the compact top at the 83.33 MHz
grade, ``zse_top`` with four ``zse_strip`` partitions synthesized and laid
out at 12.000 ns (``clk_axi`` at 24.000 ns) from the repaired RTL. Its
outline, pin sides, SRAMs, supply straps and clock structure are those of
2.1. For software and for the receiver it differs from 2.1 in three points,
which the interface gives: one dense strip alone leaves at its packer's
rate, a ``frame_trigger`` rise sampled or a ``COMMAND`` write accepted up to
edge 10 after ``rst_n`` rises is ignored, and after a core reset a first
frame with new enables waits for the strips' read-ahead (up to edge 27).
The partition adds the internal port ``out_burst_last``.

``make grade-views`` builds the hand-off views in
``build/grade83/zse_top_compact/views`` (LEF, Liberty at ss, tt and ff,
SDC) and beside the final database in ``build/grade83/zse_top_compact/final``
(GDS, netlist, SPEF); the partition's stand in
``build/grade83/zse_strip/views``. The top carries 29 spare clusters,
590 cells and 4,182 um2, drawn from its placed layout and named
``spare_NN_KIND_N`` as in 2.1 (r38, r40).

Hand-off views
--------------

``make views`` builds the views of both levels from the final databases,
which ``make strip-final`` and ``make top-final`` build. The partition's
views stand in ``build/zse_strip/views``. The top's LEF, Liberty and SDC
stand in ``build/zse_top/views``, and its GDS, netlist and SPEF beside its
final database in ``build/zse_top/final``.

.. list-table::
   :header-rows: 1

   * - View
     - Partition file
     - Top file
   * - GDS
     - ``zse_strip.gds``
     - ``zse_top.gds``
   * - LEF abstract
     - ``zse_strip.lef``
     - ``zse_top.lef``
   * - Liberty at ss, tt and ff
     - ``zse_strip_ss.lib``, ``zse_strip_tt.lib``, ``zse_strip_ff.lib``
     - ``zse_top_ss.lib``, ``zse_top_tt.lib``, ``zse_top_ff.lib``
   * - Netlist, without fill and decap cells
     - ``zse_strip.v``
     - ``zse_top.v``
   * - SPEF for each extraction corner (maximum wires at ss, nominal at tt,
       minimum at ff)
     - ``zse_strip_ss.spef``, ``zse_strip_tt.spef``, ``zse_strip_ff.spef``
     - ``zse_top_ss.spef``, ``zse_top_tt.spef``, ``zse_top_ff.spef``
   * - SDC as read for ``func`` and for ``shift``
     - ``zse_strip.sdc``, ``zse_strip_shift.sdc``
     - ``zse_top.sdc``, ``zse_top_shift.sdc``

Each Liberty view is written in a session of its own, with only that
corner's cells, parasitics and, for the top, the partition's view of that
corner, from the constraints with no driver on the clock pin. The
partition's views count from its own clock pin, without the tap arrival. Its
abstract blocks nwell, pwell, li1 and met1 to met4 over the whole outline,
since the top reaches it from met5 only. The top's abstract blocks the same
layers and met5 over its whole outline and has 1,051 pins, the 1,049 signal
pins and the two supply pins with their 85 shapes (r15).

The top's Liberty times every port against ``clk``, except the AXI4-Lite
ports, which it times against ``s_axi_aclk`` at that clock's own pin (212
timing groups on 106 ports, r15). ``s_axi_aclk`` keeps its arc from
``clk``. Each table is shifted by a constant so that at the
constraints' input slews and 20 fF of load it gives the figure of that
corner's own timing session, while the model's slopes are kept. The largest
shift in r15 was 0.143 ns at ss, 0.081 ns at tt and 0.057 ns at ff, at
``scan_in[6]`` each time. Without the shift the model missed the read-back's
tolerance on 251 of 4,120 ss figures in the builds of r13, for four reasons:
it gives no clock reconvergence credit, its delays carry no derate, its load
axes have no point near 20 fF, and its ``scan_in`` setup was 0.233 ns
optimistic for a cause that was not found.

``make check-top-views`` reads the top's views back. In r15 the LEF, the
database and the GDS agreed on the size (2,258.600 x 2,372.800 um), the 1,051
pin names, the 1,049 signal pin shapes and the 85 supply shapes. The ss
Liberty, in the router's timer, agreed with flat timing of both levels at ss
on all 4,120 figures at 1,030 ports, within 1% or 5 ps. The Liberty leaves
out or approximates the following:

- Only the operating point is compared. Table values away from the
  constraints' slews and 20 fF are not checked, and the AXI4-Lite figures
  hold for 20 fF on the ``s_axi_aclk`` pin.
- It models the functional mode only, and no Liberty is written for scan
  shift. ``scan_en``, ``scan_in[7:0]``, ``rst_n`` and ``s_axi_aresetn`` have
  arcs but are not compared, since in func ``scan_en`` is held at 0, the
  chain inputs are false paths and the resets are bounded at 5.0 ns without
  clock latency. ``scan_mode`` and the AXI4-Lite protection inputs have no
  arcs.
- The clock tree path, the minimum period and the pulse width on ``clk`` are
  the timer's own figures, not shifted.
- The tt and ff views are shifted against their own sessions but not read
  back against flat timing.
- OpenSTA, reading the view in the builds of r13, printed warning 1212
  ("timing group from output port") 212 times, and with a generated clock on
  the instance's ``s_axi_aclk`` pin its ``report_arrival`` did not finish
  within 60 s. The router's timer timed the same wrapper correctly.

Not checked and estimates
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Status
     - Reason
     - Run
   * - DRC density rules
     - Not checked at either level
     - The sign-off command runs the kit's KLayout deck without its density
       rules, and both reports say that density was not checked. Fill and
       density must be checked on the chip.
     - r15
   * - Inside of the SRAM macros
     - Not checked by DRC or LVS
     - The kit's macros are taken as black boxes, and their layout comes
       from the kit.
     - r15
   * - Inside of the partitions in the top's DRC and LVS
     - Checked in the partition's own run
     - The top's run takes the partition as a black box that its own
       report shows clean.
     - r15
   * - SRAM timing
     - Estimate
     - The macro has a typical view only (1.8 V, 25 C). The constraints
       derate its cell delays by 0.90 and 1.10 at every corner, and every
       slack of a path through an SRAM is an estimate.
     - r15
   * - SRAM power and IR drop
     - Estimate
     - From the typical Liberty plus 5 mW per SRAM.
     - r15
   * - SRAM address and mask slew against the macro's own limit
     - The Liberty's 0.04 ns is not met. The specification's 0.10 ns holds,
       0.071 ns at most at ss.
     - No cell meets 0.04 ns at ss, so the flow times against a copy of the
       Liberty without that limit, and sign-off holds the 132 listed macro
       pins to the constraints' limits. ``make check-sram-slew`` measures
       every switching address and mask pin. The link SRAMs' eight mask
       pins are tied from a tie cell each, have no timing arc and are
       reported as tied.
     - r15
   * - Antenna ratio at the SRAM inputs
     - Not checked by sign-off
     - The macro's LEF gives no gate area. The flow's copy assumes
       0.06 um2 on each input for repair.
     - r15
   * - Glitch power
     - Left out
     - The activity comes from a simulation without cell delays.
     - r15
   * - Dynamic IR drop
     - Not checked
     - Only the static drop is computed, with ideal supplies at each
       level's pins.
     - r15
   * - Flat timing and clock figures
     - From the back end's extraction
     - The project's own checks read the SPEF of the flow, not the sign-off
       command's own extraction. The top's sign-off times the partitions
       through their Liberty views.
     - r15
   * - The top's Liberty away from its ss operating point
     - Not read back
     - See Hand-off views.
     - r15
   * - Global routing of the compact top
     - 91 gcell edges over their adjusted capacity after global routing
     - In the left inner SRAM gap and among the logic under the middle
       partitions. The detailed router ended with no violation, and the
       sign-off DRC and routing checks pass. No floorplan tried kept none.
     - r20, r23
   * - Scan capture
     - Not timed
     - Functional mode and scan shift are the only modes.
     -
