r25: the release 2.1 base, spare clusters in the compact top
============================================================

The compact top was rebuilt from its floorplan with the spare clusters of
``flow/zse_top_compact/spare_plan.tcl``, at 4 flow threads, and judged at
global route before the sign-off command ran. Three layouts reached the
route stage. All three routed in detail with no violation of the router's
checker and no antenna violation.

.. list-table::
   :header-rows: 1

   * - Layout
     - Clusters
     - Overflow, after global route and after repair
     - Spare check
   * - First plan: registers only, 0.9 of the channel reach
     - 31
     - 446 and 472
     - failed, a link write register 209.5 um from a cluster
   * - First plan, gaps given their own global-route adjustments
       (met2 0.2, met4 0.05 in the eight SRAM gaps)
     - 31
     - 1,208 and 1,201
     - not run
   * - Second plan: registers and every 5 um of each channel (committed)
     - 38
     - 482 and 467
     - passed, 143.8 um along a channel and 208.9 um from a gap

The first plan covered the 2.0 registers, but placement moved the link
SRAM write registers about 80 um along the channel between the rows, past
the reach of any cluster. The second plan covers every point of each
channel's length as well, so the reach holds wherever placement puts a
register in a channel, and it gives each cluster a flop for each clock
with registers within 1.5 times its reach.

The region-wise adjustment of the gaps, which r24 left untried, made the
overflow worse: both inner gaps of the upper row filled with 461 and 486
overflowing edges, as more nets were drawn into them than the extra
tracks held. It was taken out again.

With the spares the overflow is about four times that of 2.0 (91 and
111). Read by place after repair, 319 edges lie in the left inner gap of
the upper row (x 738 to 787 um) along its whole height, 103 in the
channel under the partitions at x 1,111 to 1,159 um, where the framer's
CRC logic now packs at 72% of the rows (42% in 2.0), and the rest are
spread. Three nets also cross over the upper middle SRAM on met4 (the
free clock's first buffer moved into the channel under the partitions,
and two repair buffers drive link write registers straight down). The
overflow is not a sign-off target and the detailed route is clean, so it
stays open with its figures.

Sign-off of the base
--------------------

``signoff run signoff/zse_top_compact.toml --record`` on the base at
commit 408fcff, after the partition's own run in the same build folder
(SIGNOFF PASS zse_strip, 29 checks)::

    PASS  lvs          11 of 11 items passed, 642 s
    PASS  drc          3 of 3 items passed, 1030 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

A first run on the same build failed lvs, levels and record, because it
started before the partition's own run had judged its GDS (the top's
power then left out the four partitions, 72.2 mW). ``--record`` moved the
recorded cell area from 123,251 to 128,677 um2. ``make
compact-own-checks`` passed every own check, and ``make
check-compact-floorplan-bad`` failed each of its eleven bad layouts on the
target it breaks.

.. list-table:: The spares' cost, r23 (2.0) against r25 (2.1 base)
   :header-rows: 1

   * - Figure
     - 2.0 (r23)
     - 2.1 base (r25)
   * - Die area
     - 4,591,282 um2
     - 4,591,282 um2
   * - Cell area of the top (sign-off)
     - 123,251 um2
     - 128,677 um2 (+4.4%)
   * - Spare cells and their area
     - none
     - 772 cells in 38 clusters, 5,450 um2 (4.4% of the 2.0 cell area)
   * - Cells placed (without taps, fill, decap and diodes)
     - 11,891
     - 12,755 (696 of them spares)
   * - Core utilization by cells and macros (sign-off)
     - 78.8%
     - 78.9%
   * - Global-route overflow, after global route and after repair
     - 91 and 111
     - 482 and 467
   * - Setup and hold, sign-off
     - +1.010 and +0.125 ns
     - +0.786 and +0.143 ns
   * - Setup and hold, flat (func ss, func ff)
     - +1.010 and +0.125 ns
     - +0.786 and +0.143 ns
   * - Hold, flat, shift at ss
     - +0.070 ns
     - +0.086 ns
   * - Insertion, latest sink, ss and ff
     - 5.334 and 1.969 ns
     - 5.372 and 1.966 ns
   * - Skew at ss, tt and ff
     - 0.546, 0.304 and 0.211 ns
     - 0.593, 0.328 and 0.209 ns
   * - Taps, spread and largest distance from the table
     - 0.002 and 0.007 ns
     - 0.004 and 0.012 ns (ss)
   * - Hold-buffer area of the top
     - 3.10%
     - 3.40% (the 38 spare delay cells count)
   * - Power with the workload's activity (sign-off, SRAMs included)
     - 178.71 mW
     - 178.68 mW
   * - Standard-cell power, workload, ss
     - 99.152 mW
     - 99.162 mW
   * - Idle power at ss and tt
     - 1.88% and 1.19%
     - 1.95% and 1.25%
   * - Static drop, VDD and VSS
     - 0.368% and 0.376%
     - 0.368% and 0.376%

The worst setup path moved from the framer's CRC to the sequencer
(``u_sequencer.credit2[1]`` to ``u_sequencer.group_index[4]``, +0.786 ns).
The finish stage's own timer read +0.229 ns, on a path from ``scan_in[2]``
to the first flop of its chain, which the sign-off command and flat
timing do not time in the functional mode. The spare area is 4.4% of the
top's cell area, over the plan's 3%, since the cover of the gap registers
and of the control logic at 75 um needs 38 clusters where the plan
estimated 25.
