r19: clean sign-off of release 1.1 at one commit
================================================

``make signoff`` in a fresh clone of commit feb531d, with ``build/`` linked
to an empty folder, at 4 threads for the flow and ``-j 8`` for the sign-off
command (the Makefile's defaults), on a machine that had not run the project
before. It rebuilt the partition and the released top from the RTL, the
release 1.1 ECO of the top and every view, then ran the sign-off command on
the partition, the released top and the ECO'd top with ``--record``, the own
checks on both tops, the released bench runs on the ECO's RTL and netlists,
the ECO's frozen table, the read-back of both tops' views and the mutant
proofs. Every step passed, and ``make signoff`` ended with exit 0 after 54
minutes. Nothing was pulled into the clone while it ran.

The recorded figures equal those of r18, so ``runs/signoff.csv`` did not
change. ``make eco-images`` on this build drew pictures byte for byte equal
to the committed ones from r18. The final DEFs' MD5 sums, for comparison with
later runs::

    98e8b34e19cfaaba87910fd04dd66256  zse_strip/final/zse_strip.def
    951c8a486ae14f05e8baf7140e8b8cd5  zse_top/final/zse_top.def
    fcd00926c72b797a8f0dca6312e1e2f2  zse_top_eco/final/zse_top.def

Sign-off
--------

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO'd top's checks, from the log of ``make signoff`` (the notes under each line left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  structure    7 of 7 items passed, 8 s
    PASS  crossings    4 of 4 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  parasitics   3 of 3 items passed, 75 s
    PASS  bench        15 of 15 items passed, 76 s
    PASS  slack        45 of 45 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 77 s
    PASS  rtl          6 of 6 items passed, 78 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  frozen       5 of 5 items passed, 84 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  macros       11 of 11 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 162 s
    PASS  exceptions   3 of 3 items passed, 163 s
    PASS  gatesim      24 of 24 items passed, 172 s
    PASS  power        3 of 3 items passed, 190 s
    PASS  routing      6 of 6 items passed, 192 s
    PASS  sdc          20 of 20 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  ir           2 of 2 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 338 s
    PASS  lvs          11 of 11 items passed, 425 s
    PASS  drc          3 of 3 items passed, 723 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO'd top's frozen check (pins, outline, placement and clock tree: 0
changes outside the listed exceptions) and its goals::

    cells_added=566 cells_removed=330 cells_resized=0 cells_moved=0 nets_rerouted=1524
    cells_moved 0 (at most 0), cells_added 566 (at most 624), nets_rerouted 1524 (at most 1900)
    bench_link_mbps 4790 (at least 4560), bench_moderate_mbps 4770 (at least 4560)

Release 1.0 against release 1.1
-------------------------------

The first column is the released top in r15 (commit 761cf6c), the second the
released top rebuilt in r19, the third the ECO'd top in r19. Sign-off rows
come from the sign-off command's report; flat rows, clock rows and idle
power from the own checks, which time both levels flat with their extracted
wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top, r15
     - Released top, r19
     - ECO'd top, r19
   * - Setup ss, sign-off (ns)
     - +0.767
     - +0.767
     - +0.762
   * - Hold ff, sign-off (ns)
     - +0.054
     - +0.054
     - +0.041
   * - Flat setup ss / hold ff, func (ns)
     - +0.562 / +0.095 (router's extraction)
     - +0.767 / +0.054
     - +0.762 / +0.041
   * - Insertion ss (ns), skew ss (ns)
     - 5.181, 0.454 (router's extraction)
     - 5.276, 0.589
     - 5.306, 0.615
   * - Tap arrivals ss / tt / ff (ns)
     - 2.995 / 1.612 / 1.066
     - 2.948 / 1.606 / 1.066
     - 2.974 / 1.623 / 1.078
   * - Tap table error ss / tt / ff (ns), limit 0.05
     - (table 3.00 / 1.61 / 1.07)
     - 0.002 / 0.004 / 0.004
     - 0.025 / 0.014 / 0.009
   * - Worst clock slew at a register pin (ps), limit 150
     - not in the r15 record
     - 126.1
     - 143.0
   * - Static drop VDD / VSS
     - 0.0644% / 0.0644% (straps held whole)
     - 0.372% at worst (straps fed at their ends)
     - 0.360% / 0.372% (straps fed at their ends)
   * - Cells synthesized (top), of which logic
     - 6,419, 6,416
     - 6,419, 6,416
     - 6,528, 6,525
   * - Registers (top)
     - 2,147
     - 2,147
     - 2,165
   * - Placed cells (top), cell area (um2)
     - 11,989, 123,541
     - 11,989, 123,541
     - 12,227, 125,532
   * - Hold-buffer area (top)
     - 3.31%
     - 3.31%
     - 2.92%
   * - Idle cell power, ss / tt
     - 2.00% / 1.29%
     - 2.00% / 1.30%
     - 2.03% / 1.33%
   * - Link and moderate throughput (Mb/s)
     - 4,790 and 4,770
     - 4,790 and 4,770
     - 4,790 and 4,770
   * - Mutants caught (top)
     - 28 of 30
     - 28 of 30
     - 28 of 30, control 20 of 20
   * - Branch coverage (top)
     - 99.74%
     - 99.74%
     - 99.75%

The r15 column is taken from the r15 and r18 records, not measured again.
Its flat and clock rows were read with the router's own extraction, which
the own checks no longer use (FR-2 in the design review), and its drop held
every met5 strap at the supply (FR-1). The hold-buffer and idle-power rows
of r15 are those of the released top in that run.

The released top's flat, clock and idle figures differ between r15 and r19
because the own checks now read the final parasitics as sign-off extracts
them, not because its layout changed: every figure that the sign-off command
recorded for the released top in r19 equals r15's in ``runs/signoff.csv``
(setup +0.767017 ns, hold +0.054104 ns, 6,419 cells, 123,541 um2,
178.963 mW).

Own checks
----------

On the released top and then on the ECO'd top, each line ``PASS``: flat
timing, clock tree and taps, SRAM pin slew (0.070 ns on switching pins at
ss, both tops), hold-buffer area (partition 2.45%), floorplan figures
(utilization 49.97%, channels 29.90 um), idle power, scan shift through all
eight chains (2,919 to 2,924 flops on the released top, 2,921 to 2,926 on
the ECO'd top), four-state reset (no control output unknown after reset, RTL
and final netlist), power sources and the top's floorplan and scan check.
After them: every released bench run on the ECO's RTL, reference netlist and
final netlists (12 passed, 0 failed, each), the frozen table's check, the
read-back of both tops' views and the three mutant proofs
(``lockup_open``, ``lockup_invert`` by equivalence, ``frame_queue_pop`` by
k-induction: context, pair and cover passed).

Release bars
------------

``signoff run --release`` on the build of r19, at feb531d, each in a folder
of its own at ``-j 5``, the three side by side::

    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_eco: 32 passed; not applicable: rebuilt, faults

With these, release 1.1 is signed off at feb531d: every level passes the
sign-off command and its release bars, and every own check passes, all on
the layouts of one clean run at one commit.
