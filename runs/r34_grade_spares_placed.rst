r34: the grade's spares drawn from the placed layout of the same run
===================================================================

Commits 7ede23c and db4e974, build folder ``build/grade83`` of the working
copy, the router at 4 threads.

Cause of the open spare rules
-----------------------------

After r32 the floorplan and scan check with the grade's spare rules left
one redundant cluster and eight control registers without a cluster of
their clock beside the control logic. Each plan was drawn from one layout
and then placed at the floorplan of another. The register positions of
r32's own layout, compared stage by stage (2,159 registers, spares left
out):

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Median move
     - 95th percentile
     - Largest
   * - global placement
     - final
     - 4.0 um
     - 14.2 um
     - 503.7 um (``u_merger.data_q[252]``); 320.4 um for the control
       register ``u_framer.hold_data[44]``
   * - end of the place stage
     - final
     - 0
     - 0
     - 5.1 um (``u_axi_regs.s_axi_rdata[20]``)

After the place stage no register moves more than 5.1 um. A plan drawn
there is exact for the rest of the run, where a plan drawn from another
layout is not, since the clusters' positions themselves change the
placement (r32: a plan drawn from the grade's own layout missed 14 control
registers on the layout that it made).

Change
------

The committed plan still places its 30 clusters at the floorplan, where
they hold room. A new stage after placement, ``respare``
(``flow/zse_top_83/respare.tcl``), runs only for the grade
(``PLACED_STAGE=respare``):

- ``spare_plan.py --margin 5`` draws the plan again from the placed DEF.
  Every reach is 5 um short, except for registers fixed at the floorplan,
  which keep it all but half a site. A control cluster must stand within
  25 um of the control logic. Every keep-out is written out.
- A control register that no site beside the logic reaches within 70 um
  is also reached at 70 um from beside a bin that its logic fills to 20%.
  Repair in later stages can fill such a bin to 30%, and the check then
  holds the register to the control reach.
- A cluster that has no item of its own by twice the margin is reported
  as loose. It is moved alone, or together with another loose cluster,
  to sites that keep the cover.
- The stage takes the floorplan's clusters out (611 cells) and splices
  their flops out of the scan chains. It then builds the new clusters in
  free sites nearest each centre, so no placed cell moves; a tie cell
  keeps a free site either side. Each new flop joins the chain just after
  its nearest member on its clock net, among the chains below their share,
  so the chains stay within one flop in length.
- The H-tree stage starts from this stage, and the grade's checks read its
  chains (``respare/scan_chains.txt``).

The released levels keep ``PLACED_STAGE=place`` and every path they had.

Trials
------

.. list-table::
   :header-rows: 1

   * - Plan
     - Floorplan and scan check with the grade's rules
   * - margin 5, first form: 32 clusters; 3 loose, of which 2 are at the
       right end of the middle channel, 35 um apart, one reaching deep
       into the upper row's right gap and one deep into the lower row's
     - on the respare stage's DEF: chain length spread 4, and cluster 16
       (middle, x 2,195.78) redundant
   * - the gap registers (fixed at the floorplan) keep their reach, and the
       chains are filled to their shares: 31 clusters, 1 loose (pin rows,
       x 1,240.78, own register 66.6 um away, the others' nearest 78.4 um)
     - PASS on the respare DEF; on the final DEF of its run 1 control
       register without a cluster beside its logic: ``u_framer.hold_data[44]``
       at x 1,738 um, away from the rest of the framer. Its own bin was
       26.3% full after placement and 33.8% at the end, so the final layout
       holds it to 75 um where the placed one took it as deep in the logic
   * - lone control registers also reached from beside a bin filled to 20%
       (this one): cluster 27 moves from x 1,800.78 to 1,775.78 um, 37.8 um
       from the register. 31 clusters, 631 cells, 4,478 um2 (3.6% of the
       release 2.0 cell area), 42 flops (free 10, datapath 29, axi 3)
     - PASS on the final DEF, and every bad layout of the grade's rules
       fails it (``make grade-check-floorplan-bad``)

The generator still lists six control registers (CRC bits and
``hold_data[1]``, ``[2]``, ``[44]``) that it reaches only at the channel
reach, although a place beside the logic lies within 80 um of them by the
check's own grid. On this layout the check reaches each of them from a
cluster beside the logic; on another layout one of them could miss again.
Spare cells stand at most 22.5 um from their cluster's centre. The
farthest new flop is 281.1 um from its chain neighbour (a pin-row cluster
on the free clock).

Final layout of the last trial
------------------------------

``make grade-top-final`` from the respare stage on took 4 minutes 33 s.

- Global-route overflow: 559 edges, 589 after repair. Detailed route and
  antenna check: 0 violations.
- The flow's own view, with ``scan_en`` free, ends at -0.192 ns before
  the ECO stage. Its worst paths run from ``scan_in[7]`` and
  ``scan_in[0]`` to the first flop of their chain; both sign-off modes
  hold ``scan_en`` by case analysis.
- The sign-off command without ``--record``
  (``build/signoff/trial_top83_r34``, 15 minutes 47 s) passed 30 checks.
  ``record`` failed alone, since the figures moved from r32: setup
  +0.272 ns against +0.000. The worst setup path is now flop to flop in
  the framer (``u_framer.word_header`` to ``u_framer.crc[19]``). The lock-up
  latch that ended r32's worst path has slack to spare. Hold is
  +0.120 ns at ff. Drop is 0.409% (VDD) and 0.417% (VSS). The cell area is
  131,420 um2. The bench gives the same throughput as r32, 5,323 and
  5,300 Mb/s.
- ``make grade-own-checks``: own checks PASS, the floorplan and scan check
  with the grade's rules included. The figures:

  - flat timing: setup +0.272 ns (func, ss), hold +0.120 ns (func, ff),
    shift hold +0.243 ns at ss;
  - clock tree: insertion 5.554, 3.061 and 2.043 ns, skew 0.541, 0.309
    and 0.206 ns at ss, tt and ff; taps within 0.002 ns of each other and
    at most 0.007 ns from the table;
  - hold buffers: 856 cells and 31 other delay cells, 3.42% of the top's
    cell area, and 2.61% in the partition;
  - SRAM pin slew: 0.070 ns;
  - idle power: 1.90% at ss (2.101 against 110.619 mW) and 1.27% at tt;
  - scan shift: chains of 2,927 to 2,931 flops through both levels,
    2,201 top flops in segments of 275 and 276;
  - reset state and the power sources pass.

The row ``zse_top_83/floorplan-top`` left ``signoff/pending`` (db4e974),
since own-checks fails a listed check that passes.
