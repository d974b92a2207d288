r06: partition at OUT_FIFO_DEPTH 12 to GDS
==========================================

``make strip-final`` at commit 616929a, four threads, from a clean build: 1
minute 41 seconds from synthesis to views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After the tree
     - Final
   * - Cells (no taps or fill)
     - 
     - 21,524
     - 21,782
   * - Cell area (um2)
     - 250,484
     - 257,194
     - 258,390
   * - Setup func ss (ns)
     - +1.671
     - +1.364
     - +1.406
   * - Hold func ff (ns)
     - 
     - +0.064
     - +0.075
   * - Setup shift ss (ns)
     - 
     - 
     - +1.092
   * - Hold shift ff (ns)
     - 
     - 
     - +0.151

Final figures are with extracted parasitics, one mode and corner a session.
The core is 527.6 x 777.9 um at 50.0% utilization from the synthesized area,
64.6% at the end with taps. The tree has 395 buffers in 5 levels; insertion
from the clock pin is 1.61 to 1.90 ns at ss and 0.61 to 0.72 ns at ff, and
the clock-pin slew at tt is 115 ps. Hold buffers are 1,296 cells and 6,407
um2, 2.48% of the cell area. The router's DRC check found no violation,
antenna repair left none, and global routing left 2 gcell edges over their
derated capacity. The routed netlist was proved equal to the RTL.

The partition's insertion delay of up to 1.90 ns leaves the H-tree about 4.1
ns at ss for the block's 6.0 ns limit.
