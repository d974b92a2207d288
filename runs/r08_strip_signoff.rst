r08: whole sign-off of the partition
====================================

``signoff run signoff/zse_strip.toml -j 8 --record`` on the partition rebuilt
at commit 59cf72d (measured taps as the clock source latency), in 8 minutes.
The verdict was SIGNOFF PASS: 27 checks passed, and frozen, macros, rebuilt,
levels, goals, faults and record had nothing to judge. The figures went into
``runs/signoff.csv``.

An earlier whole run at commit 616929a had failed four checks, which set the
fixes of commit 55ab668:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause and fix
   * - structure
     - 8 latches not listed
     - the lock-up latches, now listed under ``[[allow]]``
   * - rtl
     - 792 of 5,305 registers differ
     - the output FIFO's array write, now decoded entry by entry
   * - gatesim
     - every run fails from random and all-ones starts
     - RTL assertions fired before reset acted, now gated by the reset port
       and the top's synchroniser
   * - record
     - no row in ``runs/signoff.csv``
     - recorded with this run

Lines from the passing run::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS zse_strip: 27 passed
    figures: synth_cells=18388 cell_area_um2=2.5864e+05 power_mw=26.663
             setup_slack_ns=1.1952 hold_slack_ns=0.057775

Not checked by this run: the DRC deck's density rules (the command notes that
density was not checked), and glitch power (the activity comes from a run
without cell delays). The mutant check left three survivors in the
partition's logic (a header-queue full flag, a lock-up latch input and a
group-0 compare of the header hold), which get better tests.
