r10: the project's own checks on the final layouts
==================================================

``make own-checks`` and ``make check-idle-power`` on the final layouts of
both levels of commit 3901bc9 (the layouts of commit 05cf86b differ only in
the filler cells of the channel rows). All seven checks passed, the idle
power check after a second attempt.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Flat timing, func at ss
     - setup +0.845 ns, hold +0.380 ns
     - no negative slack
   * - Flat timing, func at ff
     - setup +4.081 ns, hold +0.072 ns
     - no negative slack
   * - Flat timing, shift at ss and ff
     - setup +11.873 ns, hold +0.146 ns at ff
     - no negative slack
   * - Insertion delay, ss and ff
     - 5.079 ns, 1.842 ns
     - 6.0 ns
   * - Skew over the block, ss and ff
     - 0.388 ns, 0.177 ns
     - 0.8 ns
   * - H-tree tap arrivals, ss and ff
     - 2.828 to 2.829 ns, 1.007 to 1.008 ns
     - within 0.15 ns
   * - Hold-buffer area
     - 2.54% (partition), 2.52% (top)
     - under 8%
   * - Partition utilization, channels
     - 49.97%, 29.90 um
     - 50%, at most 30 um
   * - Idle standard-cell power
     - 1.597 mW against 124.838 mW, 1.28%
     - 15%
   * - Scan shift, flops per chain
     - 2,919, 2,919, 2,920, 2,919, 2,919, 2,920, 2,919, 2,924
     - each chain delivers its pattern
   * - Four-state reset
     - every judged output known from edge 1, ``link_last`` from edge 2
     - no unknown after reset

The first idle power attempt read 125.980 mW idle, 100.9% of the workload
figure, and failed. The ``idle`` bench run had just gained a scan shift at its
end, which toggles every flop of the block. The shift moved to the end of
``power_on`` (commit 05cf86b), and the second attempt read 1.28%.

Power is at tt only, with each level's tt SPEF, and leaves the SRAMs out. The
flat timing and clock checks read the back end's extracted SPEF, not the
sign-off command's own extraction.
