r04: first routed partition
===========================

The partition went from placement to GDS for the first time at
``OUT_FIFO_DEPTH`` 24. Timing with extracted parasitics was clean (setup +1.414
ns at ss, hold +0.058 ns at ff in func, tns 0 in both modes), but the
sign-off command's checks found two faults.

- ``electrical`` failed its port buffer item on 101 inputs that reached logic
  without a buffer. The clock-tree stage now buffers every port.
- ``drc`` failed with 12 ``npc.2`` markers, each at an edge of a
  ``sky130_fd_sc_hd__and2_0`` that abutted a decap cell, an ``o21ai_0`` or a
  ``clkbuf_1``. The 15 ``and2_0`` came from down-sizing in placement. The flow
  now bars that cell (commit 6c71e1a) and swaps any that synthesis left.

After both fixes the same stages gave a clean ``drc`` and ``lvs`` from the
command, run with ``--only`` on a scratch copy.
