r09: first whole sign-off of the top
====================================

``signoff run signoff/zse_top.toml -j 8 --record`` at commit 59cf72d with the
partition signed off in r08, in 22 minutes. The verdict was SIGNOFF FAIL: 25
checks passed, and structure, equiv, rtl, lvs and drc failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Cause and fix (commit 3901bc9)
   * - structure
     - 6 unread inputs, ``s_axi_awprot`` and ``s_axi_arprot``
     - unused by the design, as the interface says, now listed under
       ``[[allow]]``
   * - equiv, rtl
     - the next state of the 8 top lock-up latches differs
     - stitching moves each latch's input from ``scan_in`` to the last flop
       of the top's segment, and the latch feeds ``u_strip0``'s
       ``scan_in``, which the check compares. The latch inputs are now held
       in ``[[inserted]]`` with that reason
   * - lvs
     - the partition differs from its own GDS, and VDD is in 3 pieces
     - the GDS merge deleted the partition's instances of the kit cells that
       the top also uses. The H-tree's tap buffers in the channel rows had
       no met4 strap: the met4 pitch now divides the partitions' period, so
       every channel has a VDD and a VSS strap
   * - drc
     - 91,632 ``li.6`` inside the partition, 8 ``nwell.2a``
     - the ``li.6`` markers came from the same deleted instances. The n-well
       markers stood between the two tap buffers of a channel, whose rows
       were left unfilled; they are now filled

Lines from the run::

    PASS  slack        45 of 45 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       13 of 13 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    FAIL  lvs          9 of 11 items passed
            fail opens: 1 opens: VDD is in 3 pieces, the smallest with
            htree_tap1044/VPB (561.66, 1959.76)
    FAIL  drc          3 of 5 items passed
    SIGNOFF FAIL zse_top (not signed off): 25 passed
    figures: synth_cells=6474 cell_area_um2=1.2256e+05 power_mw=179.06
             setup_slack_ns=0.83853 hold_slack_ns=0.072517

The grid check passed although VDD was open, because the tap buffers' rails
were joined to the grid in the database's view of the power net. Only the
LVS extraction from the GDS showed the open.
