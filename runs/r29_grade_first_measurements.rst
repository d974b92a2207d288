r29: first measurements at the 83.33 MHz grade
================================================

Release 2.1 was timed at the grade before any new layout. The final
netlists and extracted parasitics of r28's build (the 2.1 fix, the 2.1
base and the partition) were loaded flat and read with the grade's top
constraints, ``constraints/zse_top_83.func.sdc`` (``clk`` at 12.000 ns,
``clk_axi`` and ``s_axi_aclk`` at 24.000 ns, the port delays unchanged),
by ``flow/check/path_groups.tcl``. The script reports the worst setup and
hold slack of every group of paths, taken by where a path starts and ends
and by clock pair, so that a group with little slack is seen behind the
worst path. The same script with ``constraints/zse_top.func.sdc`` gave the
2.1 figures beside them.

Setup at ss with 5% OCV, the 2.1 fix
------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - 13.333 ns
     - 12.000 ns
     - Worst path at the grade
   * - top registers to top registers (``clk``)
     - +0.781
     - **-0.552**
     - ``u_sequencer.credit2[1]`` to ``u_sequencer.group_index[4]``
   * - partition registers to partition registers
     - +2.027
     - +0.694
     - ``u_strip2/stage2_group[1]`` to ``u_strip2/u_rlc.length[2]``
   * - top to partition
     - +5.138
     - +3.805
     - ``u_sequencer.frame_tag[8]`` to ``u_strip3/frame_info[24]``
   * - partition to top
     - +6.692
     - +5.359
     - ``u_strip3/busy`` to ``u_sequencer.busy``
   * - SRAM read to its half-cycle capture (estimate)
     - +5.381
     - +4.715
     - ``u_fb_sram2.u_sram/dout1[0]`` to ``u_fb_sram2.read_data[0]``
   * - top to SRAM pins (estimate)
     - +9.910
     - +8.577
     - ``u_fb_sram0.write_value[9]`` to ``din0[25]``
   * - matrix inputs to partitions
     - +4.628
     - +3.295
     - ``mtx_hit[35]``
   * - frame trigger
     - +4.705
     - +3.372
     - ``frame_trigger`` to ``u_sequencer.trigger_sample``
   * - ``link_ready``
     - +2.796
     - +1.463
     - to ``u_link_fifo.frames_sent[15]``
   * - matrix request outputs
     - +3.331
     - +1.998
     - ``u_reset_control.u_core_sync.stage2`` to ``mtx_read``
   * - link outputs
     - +2.631
     - +1.298
     - ``u_reset_control.u_core_sync.stage2`` to ``link_valid``
   * - AXI inputs (``s_axi_aclk`` to ``clk_axi``)
     - +5.351
     - +2.685
     - ``s_axi_araddr[8]`` to ``u_axi_regs.s_axi_rdata[0]``
   * - AXI outputs (``clk_axi`` to ``s_axi_aclk``)
     - +11.112
     - +8.446
     - ``u_axi_regs.u_axi_sync.stage2`` to ``s_axi_rvalid``
   * - ``clk_axi`` to ``clk_axi``
     - +20.526
     - +17.860
     - ``u_axi_regs.axi_release`` to a spare flop
   * - ``clk_axi`` to ``clk``
     - +4.632
     - +3.299
     - ``u_axi_regs.axi_release`` to ``u_sequencer.group_index[4]``
   * - reset pins, bounded at 5.0 ns
     - +3.880
     - +3.880
     - ``rst_n`` to ``u_reset_control.u_core_sync.stage2``

Every ``clk`` group lost 1.333 ns, every ``clk_axi`` group and AXI port
2.666 ns and the SRAM capture 0.666 ns, as the specification's Release 3.0
gives. The reset bound does not depend on the period. Only one group is
negative, the sequencer's credit count into the group index, the path
that r28 already named as the top's worst. The 2.1 base reads the same
within 5 ps (-0.547 ns on the same path). In scan shift the worst setup
is +12.827 ns (a partition's last lock-up latch to ``scan_out``).

Hold at ff does not depend on the period. The worst groups are the
AXI outputs (+0.142 ns), ``clk`` to ``clk`` (+0.145 ns, into a scan
input), the SRAM address pins (+0.197 ns) and partition to partition
(+0.242 ns).

Partition crossings
-------------------

The partition alone was timed with its port budgets at both periods
(``LEVEL=partition``), and each crossing flat. The top's side of a
crossing is the flat slack less the partition's slack against its budget.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Budget in 2.1
     - Partition's slack, 13.333 ns
     - Top's side, 13.333 ns
     - Flat at 12.000 ns
   * - matrix inputs
     - 7.0
     - +4.301
     - (top port 6.0 ns)
     - +3.295
   * - frame control in
     - 8.0
     - +2.324
     - +2.814
     - +3.805
   * - frame-buffer read data in
     - 8.0
     - +2.461
     - +4.753
     - +5.881
   * - stream grant in
     - 8.0
     - +2.624
     - +4.594
     - +5.885
   * - ``credit_return``, ``busy`` out
     - 8.0
     - +1.824
     - +4.868
     - +5.359
   * - frame-buffer requests out
     - 8.0
     - +1.702
     - +5.590
     - +5.959
   * - stream out
     - 8.0
     - +1.669
     - +6.135
     - +6.471

The top's side has the larger slack on every crossing but the matrix
inputs, so the grade's budgets give it the whole cut there (8.0 to
6.667 ns) and leave the partition its 4.933 ns. The matrix inputs keep
7.0 ns at the partition pin and the partition takes their cut, with
4.301 - 1.333 = +2.968 ns left inside.

Synthesis at 12.000 ns
----------------------

Both levels were synthesized with the released settings and the grade's
constraints. The top's first run took the partition's 2.1 views, the
second the grade partition's own (r31).

.. list-table::
   :header-rows: 1

   * - Level
     - 2.1 cells
     - 2.1 cell area, um2
     - Grade cells
     - Grade cell area, um2
   * - partition
     - 18,388
     - 205,115
     - 18,427
     - 205,232 (+0.06%)
   * - top, own cells, 2.1 partition views
     - 6,594
     - 77,250
     - 6,758
     - 78,549 (+1.7%)
   * - top, own cells, grade partition views
     - 6,594
     - 77,250
     - 6,803
     - 78,610 (+1.8%)

The partition's utilization in its released core of 410,446 um2 is
50.00% against 49.97% in 2.1, inside 50 +- 0.5%, so no area recovery was
needed before layout. The floorplan's sizing rule would have widened the
core by one site (1,148 sites for 1,147), so the grade gives the released
core's 286 rows of 1,147 sites explicitly (``STRIP_CORE``) and the outline
stays 532.22 x 783.36 um.

Not run here: the SRAM paths rest on the macro's typical-only view and
are estimates; hold at the grade's new layouts follows in their own runs.
