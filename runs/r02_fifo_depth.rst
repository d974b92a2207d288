r02: output FIFO depth
======================

The partition was synthesized at each allowed depth, with the same script and
RTL (commit f0d8cde), by a parameter given to synthesis only.

.. list-table::
   :header-rows: 1

   * - ``OUT_FIFO_DEPTH``
     - Cells
     - Registers
     - Area (um2)
     - Slack estimate (ns)
   * - 12
     - 18,425
     - 5,313
     - 205,184
     - +0.07
   * - 16
     - 19,162
     - 5,576
     - 214,500
     - +0.03
   * - 20
     - 19,989
     - 5,841
     - 224,120
     - +0.03
   * - 24
     - 21,058
     - 6,105
     - 232,796
     - +0.07
   * - 28
     - 21,522
     - 6,369
     - 241,565
     - +0.05

No depth reaches 17,000 cells. Depth 12 comes nearest, 8% over, and was
chosen (commit 36a0fce), so ``BURST_WORDS`` is 5 and a burst is six words. The
bench was run at depth 12 before the change: ``workload`` gave 4,790 Mb/s and
``moderate`` 4,770 Mb/s, the same as at depth 24, and every run passed that
passed at 24. Four runs failed at both depths on the meaning of ``STATUS``
bit 4, which the interface then settled (commit fc500ce). The planned size of
17,000 cells per partition is corrected to 18,425 in the specification.
