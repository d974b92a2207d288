r12: whole sign-off of the top at RTL freeze
============================================

``signoff run signoff/zse_top.toml -j 10 --record`` at commit 05cf86b, after
the partition's r11, in 23 minutes. The verdict was SIGNOFF PASS with 30
checks passed, and frozen, rebuilt, faults and record had nothing to judge.
The figures went into ``runs/signoff.csv``.

A run started 15 minutes earlier beside the partition's r11 stopped with an
error in lvs, because the partition's report was emptied by its own run at
that moment ("nothing shows that this macro is clean"). Every other check of
that run had passed. It was stopped and run again alone, which is this run.

::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS zse_top: 30 passed
    figures: synth_cells=6474 cell_area_um2=1.2259e+05 power_mw=179.2
             setup_slack_ns=1.0663 hold_slack_ns=0.037466

Compared with r09, the fixes of commits 3901bc9 and 05cf86b cleared
structure, equiv, rtl, lvs (the partition's GDS and the VDD open) and drc
(91,632 ``li.6`` and 8 ``nwell.2a``).

Not checked by this run: the DRC deck's density rules, glitch power, the
inside of the SRAM macros (the kit's, taken as black boxes), and timing of
SRAM paths beyond the macro's typical view, so those slacks are estimates.
The mutant check left the three survivors that the specification explains.
