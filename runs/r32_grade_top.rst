r32: the compact top at the grade, zse_top_83
==============================================

The doubly patched copy (``eco/strip_enable``, then ``eco/clear_dropped``)
was synthesized at 12.000 ns against the views of ``zse_strip_83`` (r31)
and laid out by the compact top's stages with ``make grade-top-final`` at 4
flow threads. Five layouts were made. Each fixed what the one before showed.

First layout: two faults of the flow
------------------------------------

The first layout used the 2.1 spare plan. It finished with a setup of
-0.027 ns in the flow's own view (a scan path that sign-off does not time
in functional mode) and two faults:

- Two nets had no wires in the final DEF (``net3041``, a rebuffered scan
  input, and ``u_framer.word_data[19]``), while the router's checker
  reported no violation. The post-route ECO stage found nothing to repair,
  but its incremental global route dropped the wires of the nets that the
  taps stage had routed again. The stage now routes any net without wires
  before its checks (``eco open: 2 nets without wires``, then 0); the
  released layouts have none, and their final DEFs are unchanged.
- The skew at ss was 0.958 ns. The AXI registers came at 5.883 ns against
  a matched mean of 5.0 ns, since the route stage's slew repair put a
  ``buf_4`` and a ``buf_6`` on the 2 mm feed from the root to the half-rate
  gate by the AXI registers, after the branches had been matched::

      1    0.179    0.292    0.409   27.297 ^ clock_half_rate1040/X (sky130_fd_sc_hd__clkbuf_16)
      1    0.098    0.430    0.571   27.868 ^ load_slew1733/X (sky130_fd_sc_hd__buf_4)
      1    0.055    0.187    0.395   28.264 ^ load_slew1734/X (sky130_fd_sc_hd__buf_6)
      1    0.023    0.144    0.407   28.670 ^ u_axi_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)

  With ``HALF_RATE_GATE=root`` the gate stands beside the root, as the
  datapath gate does, and its own tree takes the distance. The finish
  stage then read a skew of 0.743 ns.

Spare plans
-----------

The grade plan of r30, drawn from the 2.1 base's registers, failed the
floorplan and scan check with ``CHECK_SPARE_RULE=grade`` on the grade's
layout: a register 175.5 um from its cluster (a 2.1 target), one redundant
cluster, one cluster among the control logic and 29 control registers
without a cluster beside their logic. The generator could not be rerun on
the grade's layout as it stood, since no site beside the control logic
reached six registers in the middle of the framer's CRC block within
75 um. Such a register is now reached at 150 um from beside the logic.
Three plans followed:

.. list-table::
   :header-rows: 1

   * - Plan
     - Clusters, cells, area
     - Redundant
     - Control registers without a cluster beside their logic
     - Overflow after repair
   * - from the 2.1 base's registers (r30)
     - 31, 630, 4,452 um2
     - 1 (and one among the control logic, one register at 175.5 um)
     - 29
     - 446
   * - from the grade's own first layout
     - 31, 631, 4,478 um2
     - 1
     - 14
     - 114, then 346 with the clock buffers below
   * - the same plan drawn again from its own layout
     - 31, 632, 4,504 um2
     - 1
     - 94
     - 274
   * - from the grade's first layout, with control points (committed)
     - 30, 611, 4,343 um2 (3.5%)
     - 1
     - 8
     - 384

The control points cover every 5 um of a channel within 25 um of the
control logic from beside it, since placement moves the control registers
by tens of um between layouts, and they count in the redundancy test.
Drawing the plan again from each new layout did not converge (14, then 94
registers). The last plan is kept as the best. Its layout has cluster 27
with no register in reach and eight control registers (two of the
framer's data registers and six of the sequencer's credit and request
registers) without a cluster of their clock beside the logic. The two
targets stand in ``signoff/pending``. Every 2.1 spare target passes:
the farthest channel register is within 150 um, and each gap register
within its reach.

The overflow moved between 114 and 384 edges with the plans and with the
clock buffers alone, on the same placement in the last two layouts, as r30
found for the 2.1 plan. The detailed route was clean in every layout.

Clock buffers
-------------

On the second plan's layout the clock-tree check read a skew of 0.840 ns
at ss. The lock-up latches of the top's chain ends came at 5.863 ns
against 5.591 ns for the latest flop, behind a ``clkbuf_4`` at the third
level of the always-on tree::

      4    0.083    0.393    0.666    5.405 ^ clkbuf_3_5__f_clock_always_on3076/X (sky130_fd_sc_hd__clkbuf_4)
      1    0.022    0.130    0.457    5.862 ^ clkbuf_leaf_23_clock_always_on3076/X (sky130_fd_sc_hd__clkbuf_4)

The grade gives the top's trees ``clkbuf_8`` and ``clkbuf_16`` only
(``TOP_CLOCK_BUFFERS``). The finish stage then read 0.598 ns on that
layout, and the clock-tree check 0.447 ns on the committed one, with 820
and 731 hold buffers against 1,128.

Sign-off and checks
-------------------

``signoff run signoff/zse_top_83.toml --record`` on the committed layout,
after ``zse_strip_83``'s own run in the same build folder::

    PASS  slack        45 of 45 items passed
    PASS  clocks       13 of 13 items passed
    PASS  levels       zse_strip: build/signoff/zse_strip_83/report.json says PASS
    PASS  goals        bench_link_mbps 5323 (at least 5067), bench_moderate_mbps 5300
                       (at least 5067), die_area_um2 4.5913e+06 (at most 4.6e+06)
    PASS  mutants      2 of 2 items passed
            note: survivor 5 (all): ... u_strip3.u_frame_queue.pop stuck at 1 ...
            note: survivor 17 (all): ... stuck at 0 at pin GATE_N of u_strip3.g_scan[3].u_lockup.u_latch
    SIGNOFF PASS zse_top_83: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst setup path is at the lock-up latch that ends chain 5, fed from a
spare flop across the channel; the latch borrows 0.010 ns of its open
phase and the path meets with 0.000 ns. The worst flop path has +0.282 ns
(``u_framer.crc[2]`` to ``u_framer.crc[19]``, flat). Survivors 5 and 17
are the released top's, which ``make mutant-proofs`` proves.

``make grade-own-checks`` passed flat timing, the clock tree and taps,
SRAM pin slew, hold-buffer area, the floorplan figures, idle power, scan
shift, the four-state reset and the feed points, and failed only the two
grade spare targets above (``own checks OPEN`` once they are listed).
``make grade-released-runs`` passed every released run and
``clear_dropped`` with the bench's clock at 12.0 ns on the doubly patched
RTL, its synthesis at the grade and the final netlists of both levels (12
and 1 runs each). ``make check-grade-views`` passed the read-back of the
views. ``make grade-check-floorplan-bad`` failed every released bad layout
and each grade bad layout on its own target.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 fix (r28)
     - Grade (r31, r32)
   * - Period, core and ``clk_axi``
     - 13.333 and 26.667 ns
     - 12.000 and 24.000 ns
   * - Setup, partition and top (sign-off)
     - +1.369 and +0.781 ns
     - +0.868 and +0.000 ns (a lock-up latch), +0.282 ns on flops
   * - Hold, partition and top (sign-off)
     - +0.065 and +0.142 ns
     - +0.059 and +0.125 ns
   * - Flat setup and hold, func
     - +0.781 and +0.142 ns
     - +0.000 and +0.125 ns
   * - Flat hold in shift at ss
     - +0.085 ns
     - +0.280 ns
   * - Insertion at ss, tt, ff
     - 5.372, 2.958, 1.966 ns
     - 5.459, 3.006, 2.001 ns
   * - Skew at ss, tt, ff
     - 0.593, 0.328, 0.209 ns
     - 0.447, 0.250, 0.164 ns
   * - Taps at ss, tt, ff
     - 2.938 to 2.942, 1.610 to 1.612, 1.075 to 1.077 ns
     - 2.943 to 2.946, 1.610 to 1.611, 1.071 to 1.072 ns
   * - Top cells synthesized, own logic
     - 6,594
     - 6,803
   * - Top cell area at sign-off
     - 128,677 um2
     - 130,558 um2
   * - Spare clusters and area
     - 38, 5,450 um2 (4.4%)
     - 30, 4,343 um2 (3.5%)
   * - Top core utilization, row utilization
     - 78.54%, 13.70%
     - 78.59%, 13.90%
   * - Global-route overflow, after repair
     - 482, 467
     - 381, 384
   * - Hold buffers, top
     - 3.40%
     - 3.03%
   * - Workload power, sign-off (tt)
     - 178.7 mW
     - 195.6 mW
   * - Idle cell power against workload, ss and tt
     - 1.95% and 1.26%
     - 1.92% and 1.29%
   * - Static drop, top
     - 0.376%
     - 0.408% (VDD), 0.417% (VSS)
   * - Throughput, workload and moderate runs
     - 4,790 and 4,770 Mb/s
     - 5,323 and 5,300 Mb/s

Not run here: no clean ``make signoff`` over all seven configurations; the
SRAM paths rest on the typical-only view and are estimates.
