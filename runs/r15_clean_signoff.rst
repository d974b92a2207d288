r15: the clean run, both levels signed off
==========================================

``make signoff`` in a fresh clone of commit 761cf6c, with ``build/`` linked to
an empty folder, at 4 threads for the flow and ``-j 8`` for the sign-off
command. It rebuilt both levels from the RTL to GDS with the ECO stage and
the hand-off views, ran the sign-off command on the partition and then on the
top with ``--record``, then the project's own checks, the read-back of the
top's views and the mutant proofs, all on the same layouts. Every step
passed, and ``make signoff`` ended with exit 0 after 65 minutes. The
figures went into ``runs/signoff.csv``.

Run r14 at bf8e82c, whose design and flow equal those of 761cf6c, made the
same layouts and passed every step up to the mutant proofs, where a fault of
the proof rule stopped it. Its final DEFs have the same checksums as those of
r15, and its recorded figures are the same. A trial of the same steps at
a389459, whose flow and RTL are the same again but whose testbench did not
yet hold the two new mutant checks, also made the same layouts.

Sign-off
--------

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    zse_strip figures: synth_cells=18388 die_area_um2=4.1692e+05 cell_area_um2=2.6479e+05
        power_mw=26.61 setup_slack_ns=1.3687 hold_slack_ns=0.065331
    zse_top figures: synth_cells=6419 die_area_um2=5.3592e+06 cell_area_um2=1.2354e+05
        power_mw=178.96 setup_slack_ns=0.76702 hold_slack_ns=0.054104

.. list-table::
   :header-rows: 1

   * - Figure
     - zse_strip
     - zse_top
   * - Setup, worst over func and shift at ss
     - +1.369 ns (shift), +1.586 ns (func)
     - +0.767 ns (func, ``u_framer.word_header`` to ``u_framer.crc[19]``)
   * - Hold, worst at ff
     - +0.065 ns
     - +0.054 ns
   * - Cells (synthesis)
     - 18,388
     - 6,416 logic cells, 79,968 over both levels
   * - Cell area after layout
     - 264,793 um2
     - 123,541 um2
   * - Static IR drop, VDD and VSS
     - 0.0074% (0.133 mV) and 0.0063% (0.113 mV)
     - 0.0644% (1.16 mV) on both
   * - Coverage, lines and branches
     - 353 of 353, 183 of 184
     - 786 of 786, 387 of 388
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Workload power at tt
     - 26.61 mW
     - 178.96 mW, six SRAMs included
   * - Die area goal
     - 416,920 um2 (at most 417,000)
     - 5,359,206 um2 (at most 5,360,000)
   * - Throughput goals
     - 4,790 and 4,770 Mb/s
     - 4,790 and 4,770 Mb/s (at least 4,560)

The IR drop is static with ideal supplies on each level's own pins (19 met4
pin shapes a rail in the partition, 43 and 42 met5 shapes at the top), and
counts each SRAM at its Liberty power plus 5 mW. The two levels add to
0.072% of the 3% limit. The mutant survivors that the command lists are top
5 and 17 and partition 9, which ``make mutant-proofs`` proves equivalent
below.

ECO stage
---------

The stage found nothing to repair at either level, and the final databases
are the routed ones::

    zse_strip: eco before: hold ff worst 0.070 ns, 0 slew, 0 capacitance, 0 fanout violations
    zse_strip: eco changes: 0 cells added, 0 resized, 0 removed, 0 nets to reroute
    zse_top:   eco before: setup ss worst 0.396 ns, hold ff worst 0.095 ns
    zse_top:   eco changes: 0 cells added, 0 resized, 0 removed, 0 nets to reroute

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Verdict
   * - Flat timing, both netlists with each level's parasitics
     - setup +0.562 ns (func ss), +11.399 ns (shift ss); hold +0.095 ns
       (func ff), +0.130 ns (shift ff)
     - PASS
   * - Clock tree at ss, tt and ff
     - insertion 5.181, 2.835 and 1.890 ns; skew 0.454, 0.296 and 0.218 ns;
       taps 2.995 to 2.996, 1.612 to 1.613 and 1.066 to 1.067 ns, within
       0.005, 0.003 and 0.004 ns of the tap table
     - PASS
   * - SRAM pin slew at ss
     - 0.071 ns at ``u_fb_sram0.u_sram/addr0[7]``, link SRAM masks tied
     - PASS
   * - Hold-buffer area
     - partition 2.45%, top 3.31%
     - PASS
   * - Floorplan figures
     - utilization 49.97%, channels 29.90 um
     - PASS
   * - Idle power
     - 2.00% at ss (1.988 against 99.397 mW), 1.29% at tt (1.611 against
       124.647 mW)
     - PASS
   * - Scan shift
     - 8 chains of 2,919 to 2,924 flops
     - PASS
   * - Four-state reset
     - RTL and final netlists
     - PASS
   * - Top views read-back
     - 1,051 pins; 4,120 ss figures at 1,030 ports, none outside 1% or 5 ps
     - PASS
   * - Mutant proofs
     - both lock-up latch mutants EQUIVALENT (exit 0); the frame queue's
       context, pair and cover steps passed
     - PASS

Compared with r11 and r12, the partition's cell area rose by 2.4% with its
1.0 ns slew limit, and the top's setup slack fell from +1.066 to +0.767 ns.
The worst top path now runs inside the framer, from the header flag to the
CRC register. We did not look further into the change, since the slack is
positive with 0.4 ns of uncertainty.

Not checked by this run: the DRC deck's density rules (the reports say
"density was not checked"), glitch power (the activity comes from a run
without cell delays), the inside of the SRAM macros, and SRAM timing beyond
the macro's typical-only view, so every SRAM path figure is an estimate.
