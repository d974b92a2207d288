r28: clean make signoff of release 2.1
======================================

``make signoff`` in a fresh clone of commit 25c3f78, with ``build/`` linked
to an empty folder, 4 flow threads and ``-j 8`` for the sign-off command.
It rebuilt the partition, the released top, the release 1.1 ECO, the
compact top with its 38 spare clusters (the 2.1 base) and the metal-only
fix on the base's routed database, from the RTL to GDS with their views;
ran the sign-off command on all five with ``--record``, every own check on
the four tops, every released bench run and ``clear_dropped`` on the fix's
RTL, reference netlist and final netlists, the comparison of the fix's
wires with the base's, the fix's proof on a netlist with one changed gate,
the released bench runs on the 1.1 RTL and netlists, the ECO's frozen
table, the read-back of the four tops' views and the mutant proofs, and
ended with exit 0 after 171 minutes 33 seconds. The release runs below
ran beside it, and from its 136th minute a run of the test command on a
clean clone of a later commit (15 minutes), so the time is longer than the
run alone would take.

::

    PASS  frozen       7 of 7 items passed, 46 s      (--only frozen, before the fix's GDS)
    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_compact_eco: 31 passed; not applicable: rebuilt, faults, record
    own checks PASS          (released top, ECO'd top, 2.1 base, 2.1 fix)
    released runs on the fix PASS   (rtl, synth and final netlists, clear_dropped included)
    wires: 0 held nets changed their wires
    wires: 23 nets rerouted, on L1M1_PR, M1M2_PR, M2M3_PR, M3M4_PR, li1, met1, met2, met3, met4
    wires PASS
    the proof failed on the changed gate, as it must
    released runs on the ECO PASS
    frozen table PASS
    top views PASS           (four times: compared 4120 figures at 1030 ports, 0 outside 1% or 5 ps)
    lockup_open: proved
    lockup_invert: proved
    frame_queue_pop: context, pair and cover passed
    make exit 0

The fix's [frozen] table in its whole run: ``base_layers``,
``clock_tree``, ``pins``, ``pin_order``, ``outline``, ``layer/met5`` and
``layer/via4`` with 0 changes each; 0 cells added, removed, resized or
moved; 23 nets rerouted. ``--record`` left ``runs/signoff.csv`` as it was,
since every figure equals the recorded one (r19 for the partition, the
released top and the ECO'd top, r25 for the base, r27 for the fix).

The final DEFs have the MD5 sums of the earlier runs: partition 98e8b34e,
released top 951c8a48, ECO'd top fcd00926 (r19, r23), base fb88775e (r25)
and fix 16df9df1 (r27). ``make fix-images`` on this build drew the
pictures ``doc/images/zse_top_compact_eco.png`` and its large copy byte
for byte as committed.

Release bars
------------

``signoff run --release`` on the build of r28, each with its own
``--out`` and ``-j 5``, started as each configuration's run of ``make
signoff`` ended, so at most two ran beside ``make signoff``:

::

    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS zse_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_compact_eco: 32 passed; not applicable: rebuilt, faults

Release 2.1 is ``zse_strip`` of release 1.0, the base ``zse_top_compact``
and its fix ``zse_top_compact_eco`` at commit 25c3f78.

Figures of the 2.1 fix
----------------------

From the sign-off command's run and ``make fix-own-checks`` in r28. The
base's figures are those of r25 (same layout) except where its table says.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 fix (r28)
   * - Setup and hold, sign-off
     - +0.781 and +0.142 ns (base +0.786 and +0.143 ns)
   * - Flat: func ss setup, func ff hold, shift ss hold
     - +0.781, +0.142 and +0.085 ns
   * - Insertion, latest sink, ss, tt and ff
     - 5.372, 2.958 and 1.966 ns
   * - Skew at ss, tt and ff
     - 0.593, 0.328 and 0.209 ns
   * - Taps at ss, tt and ff
     - 2.938 to 2.942, 1.610 to 1.612 and 1.075 to 1.077 ns; at most
       0.012 ns from the table
   * - SRAM pin slew at ss, switching pins
     - 0.070 ns at ``u_fb_sram2`` ``wmask0[1]``
   * - Hold-buffer area
     - partition 2.45%, top 3.40% (878 hold buffers and the 38 spare
       delay cells)
   * - Core utilization by cells and macros
     - 78.54% (own check), 128,442 um2 of cells
   * - Idle standard-cell power
     - 1.95% at ss (1.934 against 99.163 mW), 1.26% at tt (1.563 against
       124.524 mW)
   * - Power with the workload's activity (sign-off)
     - 178.68 mW
   * - Static drop, VDD and VSS
     - 0.368% (6.62 mV) and 0.376% (6.76 mV)
   * - Scan
     - 8 chains of 2,927 to 2,932 flops through the partitions, the top's
       segments of 275 and 276; 50 spare flops, all on the chains
   * - Reset state
     - no control output unknown, on the patched RTL and the final netlist

Not checked
-----------

As for r23: the DRC deck's density rules, the inside of the SRAM macros,
and SRAM timing beyond the typical-only view. The sign-off command lists
mutants 5 and 17 of the tops and 9 of the partition as survivors, which
``make mutant-proofs`` proves equivalent.
