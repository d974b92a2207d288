r01: first synthesis of both levels
===================================

Both levels were synthesized from the first complete RTL (commit f0d8cde for
the partition, fdba7b1 for the top) at the planned ``OUT_FIFO_DEPTH`` of 24,
at the slow corner, with every register kept by name and polarity.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Plan
   * - ``zse_strip``
     - 21,058
     - 6,105
     - 232,796
     - 17,000
   * - ``zse_top`` (own logic)
     - 6,440
     - 2,147
     - 
     - 11,000

A synthesis of an earlier, uncommitted state of the partition's RTL gave
20,978 cells. The figures above are those of the committed RTL.

Synthesis estimated +0.07 ns of slack at 13.333 ns for the partition and
+0.03 ns for the top. The latest partition path runs from ``stage2_group`` to
``u_rlc.length`` through 28 cell levels (the end-of-frame test, the distance
adder and the length select). The latest top path runs from
``u_framer.word_header`` to ``u_framer.crc`` through 29 levels.

The partition is 24% over its planned size. Flip-flops are 70% of its area,
mostly the input buffer (11 groups of 208 bits, 2,288 flops) and the output
FIFO. The top is 41% under its plan, because the link FIFO sits in the two
SRAMs and the merger and framer are narrow. Nothing was padded or cut. The
FIFO depth was then chosen from r02.
