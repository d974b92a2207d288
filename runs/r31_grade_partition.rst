r31: the partition at the grade, zse_strip_83
==============================================

The released partition RTL was synthesized at 12.000 ns with the released
settings and the grade's constraints (``constraints/zse_strip_83.*``: the
budgets of r29, the matrix inputs at 7.0 ns and every other crossing at
6.667 ns), and laid out by the released stages with ``make
grade-strip-final`` at 4 flow threads, in the released core of 286 rows of
1,147 sites.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1 (r28)
     - Grade (r31)
   * - Cells after synthesis
     - 18,388
     - 18,427
   * - Cell area after synthesis
     - 205,115 um2
     - 205,232 um2
   * - Utilization at the floorplan
     - 49.97%
     - 50.00%
   * - Outline
     - 532.22 x 783.36 um
     - 532.22 x 783.36 um
   * - Cells and area after routing (taps and fill left out)
     - 22,997, 264,793 um2
     - 23,220, 266,090 um2
   * - Global-route overflow, after repair
     - 1
     - 1
   * - Setup at ss, timing views
     - +1.525 ns at 13.333 ns
     - +0.848 ns at 12.000 ns
   * - Hold at ff, timing views
     - +0.070 ns
     - +0.058 ns
   * - Insertion from the clock pin at ss
     - 1.806 to 2.130 ns
     - 2.041 to 2.385 ns
   * - Hold buffers
     - 1,309 cells, 2.45%
     - 1,412 cells, 2.61%

The post-route ECO stage found nothing to repair (0 cells added, resized or
removed). The packer's loop (offset update, window shift and word flush)
stays in one cycle. Its worst register-to-register path at the grade, from
``u_packer.word_valid`` to ``u_packer.split_data[223]``, has +2.173 ns at
ss, read in a timing session of the final netlist and parasitics.

Sign-off
--------

``signoff run signoff/zse_strip_83.toml`` first ran without ``--record``
and failed only its record check, since ``runs/signoff.csv`` had no row
for the grade. The run with ``--record`` followed::

    PASS  slack        30 of 30 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 9 (all): rtl/common/zse_lockup_latch.v:9: g_scan[1].u_lockup.d inverted ...
            note: survivor 97 (control): rtl/strip/zse_strip.v:82: u_packer.split_free stuck at 0 in
                  '!stage3_valid || split_free', in the logic of ready3
    PASS  lvs          9 of 9 items passed

Its figures: setup +0.868 ns, hold +0.059 ns, throughput of the workload
run 5,323 Mb/s and of the moderate run 5,300 Mb/s with the bench's clock
at 12.0 ns.

Survivor 9 is the one that ``make mutant-proofs`` proves for the released
partition. Survivor 97 is new to the grade's sample of mutants. It lets
the packer's third stage load only when it is empty, which changes no
word but slows the packer. The released testbench with this mutant at
12.0 ns (``tools/sim/bench.sh``, a copy of the RTL with the one line
changed) passed, and printed 5,315 Mb/s for the workload run against
5,323 and 4,740 Mb/s for the moderate run against 5,300. The moderate
figure is under the grade's throughput goal of 5,067 Mb/s, which the top's
sign-off holds on the design, but the testbench prints the figure with no
bound, so the mutant check counts it as a survivor. The testbench is
locked and is not changed for the grade, so the survivor stays listed.
