r24: clean make signoff on a replacement machine, and the compact top's overflow read
=====================================================================================

``make signoff`` in a fresh clone of commit 517cc38 (release 2.0, e4e941d,
plus documents that no build step reads), on a replacement machine with
the same tool versions, ``build/`` linked to an empty folder, 4 flow
threads and ``-j 8`` for the sign-off command. It ended with exit 0 after
63 minutes 16 seconds.

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS          (released top, ECO'd top, compact top)
    released runs on the ECO PASS
    frozen table PASS
    top views PASS           (released top, ECO'd top, compact top)
    lockup_open: proved
    lockup_invert: proved

``runs/signoff.csv`` did not change under ``--record``. The final DEFs have
the MD5 sums of r23: 98e8b34e (partition), 951c8a48 (released top),
fcd00926 (ECO'd top) and 6dcd93be (compact top). ``signoff run --release``
was not run again on this build. ``.ci/run`` on a clean clone of 517cc38
with an empty HOME ended with exit 0 after 8 minutes 7 seconds on the same
machine.

Overflow of the compact top
---------------------------

The compact top's route stage reported 91 gcell edges over their adjusted
capacity after global routing and 111 after repair, as in r20 to r23. The
congestion report after repair (``build/zse_top_compact/route/congestion.rpt``)
was read entry by entry and sorted by place:

.. list-table::
   :header-rows: 1

   * - Place
     - Edges
     - Over capacity by
   * - left inner gap (x 742.9 to 793.0 um), vertical, across the upper
       row's height (y 704 to 849 um) and at its SRAM edges
     - 66 vertical, 2 horizontal
     - 1 or 2 tracks a gcell (usage 11 to 12 on 10, 15 to 16 on 14)
   * - channel under the partitions at the mouth of the right inner gap
       (x 1,440 to 1,540 um, y 1,055 to 1,215 um)
     - 21 horizontal, 3 vertical
     - 1 or 2 tracks
   * - left end of that channel, beside the AXI4-Lite pins
     - 6 horizontal
     - 1 track
   * - elsewhere in that channel
     - 5 horizontal
     - 1 track
   * - gcells cut by an SRAM's edge elsewhere, on clock leaf nets
     - 8 horizontal
     - 0 or 1 track (capacity 3 or 4)

The left inner gap, 50.14 um wide, carries the upper middle SRAM's write
port and part of the link write data (88 signals counted by the floorplan
script) and is short by about ten tracks over its seven gcell columns.
Widening it by one gcell would take 6.9 um from a neighbouring gap, and
the r20 trials showed each of them loaded too; the die's width is set by
the partitions and its area has 8,718 um2 left under the outline goal.
A region-wise layer adjustment for the gaps, which hold only the SRAM pin
drivers, was not tried. No new layout was made in this run: the release
stays at e4e941d, whose detailed route ended with no violation.
