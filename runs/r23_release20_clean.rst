r23: clean make signoff of release 2.0
======================================

``make signoff`` in a fresh clone of commit e4e941d, with ``build/`` linked to
an empty folder, 4 flow threads and ``-j 8`` for the sign-off command. It
rebuilt the partition, the released top, the release 1.1 ECO and the
release 2.0 compact top from the RTL to GDS with their views, ran the
sign-off command on all four with ``--record``, every own check on the
three tops, the released bench runs on the 1.1 RTL and netlists, the ECO's
frozen table, the read-back of the three tops' views and the mutant proofs,
and ended with exit 0 after 73 minutes 39 seconds.

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS          (released top, ECO'd top, compact top)
    released runs on the ECO PASS
    frozen table PASS
    top views PASS           (released top, ECO'd top, compact top)
    lockup_open: proved
    lockup_invert: proved
    make exit 0

The recorded figures equal those in ``runs/signoff.csv`` (r19 for the
partition, the released top and the ECO'd top, r22 for the compact top),
so the file did not change. The final DEFs of the partition, the released
top and the ECO'd top have the MD5 sums of r19 (98e8b34e, 951c8a48,
fcd00926), and the compact top's that of r22 (6dcd93be). The released
tops' views differ from r19's only by the view session's ``scan_en`` at 0
(08424d3); their read-back compared 4,120 figures each with none outside.

Release bars
------------

``signoff run --release`` on the build of r23, two at a time with ``-j 7``:

::

    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS zse_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

Compact top against the ECO'd top
---------------------------------

Both tops carry the same function, from the same reference netlist, around
the same four partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO'd top, 1.1 (r19)
     - Compact top, 2.0 (r23)
   * - Die, width x height
     - 2,258.60 x 2,372.80 um
     - 2,258.60 x 2,032.80 um
   * - Die area
     - 5,359,206 um2
     - 4,591,282 um2 (-14.3%)
   * - Core utilization by cells and macros (sign-off)
     - 67.7%
     - 78.8%
   * - Cell area of the top
     - 125,532 um2
     - 123,251 um2
   * - Cells placed (without taps, fill, decap and diodes)
     - 12,206
     - 11,891
   * - Buffers and clock buffers
     - 4,014
     - 4,051
   * - Hold-buffer area of the top
     - 2.92%
     - 3.10%
   * - Wire length
     - 1,209,841 um
     - 1,033,298 um
   * - Global-route overflow, edges over capacity
     - 67 (the released top's route; the ECO routed incrementally)
     - 91
   * - Insertion, latest sink, ss and ff
     - 5.306 and 1.959 ns
     - 5.334 and 1.969 ns
   * - Skew at ss, tt and ff
     - 0.615, 0.419 and 0.297 ns
     - 0.546, 0.304 and 0.211 ns
   * - Taps at ss
     - 2.974 to 2.975 ns
     - 2.946 to 2.948 ns
   * - Taps at tt
     - 1.623 to 1.624 ns
     - 1.615 to 1.616 ns
   * - Taps at ff
     - 1.078 to 1.079 ns
     - 1.077 ns
   * - Setup and hold, sign-off
     - +0.762 and +0.041 ns
     - +1.010 and +0.125 ns
   * - Setup and hold, flat (func ss, func ff)
     - +0.762 and +0.041 ns
     - +1.010 and +0.125 ns
   * - Hold, flat, shift at ss
     - +0.296 ns
     - +0.070 ns
   * - Static drop, VDD and VSS
     - 0.360% and 0.372%
     - 0.368% and 0.376%
   * - Power with the workload's activity (sign-off, SRAMs included)
     - 179.14 mW
     - 178.71 mW
   * - Standard-cell power, workload, ss
     - 99.308 mW
     - 99.152 mW
   * - Idle power at ss and tt
     - 2.03% and 1.33%
     - 1.88% and 1.19%

The compact top's worst setup path is the released top's
(``u_framer.word_header`` to ``u_framer.crc[17]``), with 0.25 ns more
slack. Its taps lie within 0.007 ns of the table at every corner, against
0.025 ns for the 1.1 top, whose trees stage pads to its latest branch, and
its skew is smaller at every corner. The shift-mode hold margin is smaller,
+0.070 ns from ``s_axi_aresetn`` to ``u_axi_regs.u_axi_sync.stage2``, a
reset synchroniser stage that shift mode times.

Not checked
-----------

As for r19: the DRC deck's density rules, the inside of the SRAM macros,
and SRAM timing beyond the typical-only view. The sign-off command lists
mutants 5 and 17 of the tops and 9 of the partition as survivors, which
``make mutant-proofs`` proves equivalent.
