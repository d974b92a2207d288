r07: top level to GDS with the scripted H-tree
==============================================

``make top-final`` at commit 59cf72d, four threads, with the partition's final
views. The top's stages from the floorplan to the GDS took about two and a
half minutes after the partition's.

The H-tree script places a root buffer beside the ``clk`` pin, the partition
branch's clock gate beside it, a met4 trunk up the middle channel, the first
split in that channel, met5 branches to the channels between strips 0 and 1
and strips 2 and 3, and one ``clkbuf_16`` for each partition there. Each tap
drops onto its partition's centre pin through a via4. One buffer for a pair
of taps gave 143 ps of slew at the clock pins at tt, against 150 ps, so each
tap has its own. The top's three trees are built on their own nets and
brought to the tap plus the partition's tree by buffer chains at each branch
root.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - Tap arrivals from the ``clk`` pin (ns)
     - 2.645 to 2.647
     - 0.943 to 0.944
   * - Insertion to every register and SRAM clock pin (ns)
     - 4.554 to 4.904
     - 1.664 to 1.779
   * - Skew over the block (ns)
     - 0.350
     - 0.115
   * - Setup slack, extracted (ns)
     - +0.613
     - +2.116
   * - Hold slack, extracted (ns)
     - +0.401
     - +0.087

Placed, the top had +0.923 ns of setup slack at ss. Hold buffers are 614
cells and 2,895 um2, 1.91% of the cell area of 151,326 um2. Global routing
left 58 gcell edges over their derated capacity after repair. The detailed
route closed with no violation from the router's checker and no antenna
violation. Partition registers enter the insertion and skew figures through
the partition's timing view, not through flat timing.

Earlier passes of the same stages found three faults, now fixed: the four
shorts at the partitions' clock pins (r05), 906 ports without a buffer (the
836 matrix inputs now get port buffers in four rows of cells above the
partitions), and 9 pins at 1.005 to 1.06 ns of slew on the ``scan_mode`` net
to the clock gates, which the flow's repair had left because the net is
constant under case analysis. The slew and port-buffer fixes have not yet
been judged by the sign-off command.
