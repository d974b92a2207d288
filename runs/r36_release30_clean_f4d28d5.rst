r36: clean make signoff of release 3.0 at f4d28d5
=================================================

``make signoff`` (``SIGNOFF_FLAGS`` left at ``--record``) in a fresh clone
of commit f4d28d5, with ``build/`` linked to an empty folder, 4 flow
threads and ``-j 8`` for the sign-off command. The released levels and the
83.33 MHz grade built side by side, each stream in order; the sign-off
command then ran on the seven configurations one at a time, while the
released tops' checks and the grade's checks ran beside it. It ended with
exit 0 after 101 minutes (6,086 s). Release runs (below) ran beside it
from the end of the first record run on, so it is longer than the run
alone would take.

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_compact_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_strip_83: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top_83: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS          (released top, ECO'd top, 2.1 base, 2.1 fix)
    own checks PASS          (grade top, the grade's spare rules included)
    released runs on the fix PASS   (2.1: rtl, synth and final, clear_dropped included)
    released runs on the fix PASS   (grade, at 12.0 ns: rtl, synth and final)
    throughput at the grade PASS    (5,323 and 5,300 Mb/s, goal 5,067)
    the check failed on mutant 97, as it must   (moderate run 4,740 Mb/s)
    wires PASS               (0 held nets changed, 23 nets rerouted)
    the proof failed on the changed gate, as it must
    released runs on the ECO PASS
    frozen table PASS
    top views PASS           (five times)
    lockup_open: proved
    lockup_invert: proved
    frame_queue_pop: context, pair and cover passed
    make exit 0

``--record`` left ``runs/signoff.csv`` as it was: every figure equals the
recorded one, the released levels' from r28, the grade partition's from
r31 and the grade top's from its record run on the layout of r34.

The final DEFs have the MD5 sums of the earlier runs: partition 98e8b34e,
released top 951c8a48, ECO'd top fcd00926, base fb88775e and fix 16df9df1
(r28); grade partition 63ae9a5e (r31); grade top bdad6719 (r34, r35). The
respare stage drew 31 clusters, 631 cells, 4,478 um2, with no loose
cluster moved, and took out the floorplan's 611 cells.

Release bars
------------

``signoff run --release`` on the build of r36, each with its own ``--out``,
started as each configuration's record run ended, at ``-j 4``; the seconds
are each run's own::

    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults          (622 s)
    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults                            (1,075 s)
    SIGNOFF PASS zse_top_eco: 32 passed; not applicable: rebuilt, faults                                (1,325 s)
    SIGNOFF PASS zse_top_compact: 31 passed; not applicable: frozen, rebuilt, faults                    (897 s)
    SIGNOFF PASS zse_top_compact_eco: 32 passed; not applicable: rebuilt, faults                        (1,009 s)
    SIGNOFF PASS zse_strip_83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults       (645 s)
    SIGNOFF PASS zse_top_83: 31 passed; not applicable: frozen, rebuilt, faults                         (about 1,140 s)

A second ``--release`` of ``zse_top_83``, started by hand into the same
``--out`` while the first was running, was refused at once ("another run
is using ... give another --out") and ran nothing. The script that started
the release runs was stopped then, so the time of the first
``zse_top_83`` run is read from its folder's and report's times (17:40:16
to 17:59:13).

Release 3.0 is ``zse_strip_83`` and ``zse_top_83`` at commit f4d28d5, with
every own check passing and ``signoff/pending`` empty.

Against release 2.1
-------------------

Figures of r36. The grade top's flat timing, clock, hold-buffer,
utilization and idle-power figures are those of the grade's own checks;
setup, hold, cell area, workload power, drop and throughput are the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 fix (r28)
     - Grade (r36)
   * - Period, core and ``clk_axi``
     - 13.333 and 26.667 ns
     - 12.000 and 24.000 ns
   * - Setup, partition and top (sign-off)
     - +1.369 and +0.781 ns
     - +0.868 and +0.272 ns (``u_framer.word_header`` to
       ``u_framer.crc[19]``)
   * - Hold, partition and top (sign-off)
     - +0.065 and +0.142 ns
     - +0.059 and +0.120 ns
   * - Flat setup and hold, func
     - +0.781 and +0.142 ns
     - +0.272 and +0.120 ns
   * - Flat hold in shift at ss
     - +0.085 ns
     - +0.243 ns
   * - Insertion at ss, tt, ff
     - 5.372, 2.958, 1.966 ns
     - 5.554, 3.061, 2.043 ns
   * - Skew at ss, tt, ff
     - 0.593, 0.328, 0.209 ns
     - 0.541, 0.309, 0.206 ns
   * - Taps at ss, tt, ff
     - 2.938 to 2.942, 1.610 to 1.612, 1.075 to 1.077 ns
     - 2.943 to 2.946, 1.606 to 1.608, 1.071 to 1.072 ns
   * - Top cells synthesized, own logic
     - 6,594
     - 6,803
   * - Top cell area at sign-off
     - 128,677 um2
     - 131,420 um2
   * - Spare clusters and area
     - 38, 5,450 um2 (4.4%)
     - 31, 4,478 um2 (3.6%), drawn from the placed layout
   * - Top core utilization, row utilization
     - 78.54%, 13.70%
     - 78.61%, 14.00%
   * - Global-route overflow, after repair
     - 482, 467
     - 559, 589 (detailed route clean)
   * - Hold buffers, top and partition
     - 3.40% (top)
     - 3.42% and 2.61%
   * - Workload power, sign-off (tt)
     - 178.7 mW
     - 195.8 mW
   * - Idle cell power against workload, ss and tt
     - 1.95% and 1.26%
     - 1.90% and 1.27%
   * - Static drop, top
     - 0.376%
     - 0.409% (VDD), 0.417% (VSS)
   * - Throughput, workload and moderate runs
     - 4,790 and 4,770 Mb/s
     - 5,323 and 5,300 Mb/s

The grade's overflow is above 2.1's; the detailed route of both is clean,
and the overflow's spread from layout to layout stays open (README).

Not run here: the DRC deck's density rules (the sign-off command notes
"density was not checked"), the inside of the SRAM macros, SRAM timing
beyond the typical-only view (the SRAM paths are estimates), and drop with
bump data.
