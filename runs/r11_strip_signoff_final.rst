r11: whole sign-off of the partition at RTL freeze
==================================================

``signoff run signoff/zse_strip.toml -j 6 --record`` at commit 05cf86b, in 14
minutes, with a whole run of the top going on beside it. The verdict was
SIGNOFF PASS with 27 checks passed. The layout is that of r08, since the
RTL changes of that commit touch only assertions and the synthesized netlist
came out the same.

::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS zse_strip: 27 passed
    figures: synth_cells=18388 cell_area_um2=2.5864e+05 power_mw=26.663
             setup_slack_ns=1.1952 hold_slack_ns=0.057775

The mutant check caught the header-queue mutant that r08 left, and two
survivors remain: a lock-up latch input inverted, which four copies of the
partition in one chain undo, and a group-0 compare of the header hold, which
changes only how many frames wait behind a stalled link. The specification
gives the reasoning for both.
