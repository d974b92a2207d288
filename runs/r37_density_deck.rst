r37: the kit's chip-level density deck on the grade top and the 2.1 fix
=======================================================================

The sign-off command's DRC notes "density was not checked". The kit's
KLayout rules hold one density deck, met_min_ca_density.lydrc: for li1
and met1 to met5 it takes the share of the die that the layer leaves
clear, over the whole die as one window, and reports a layer below its
minimum (0.4 for li1 and met1 to met4, 0.24 for met5). It has no windowed
rules. ``make check-grade-density`` and ``make check-fix-density`` run it
on the final GDS of the grade top and of the 2.1 fix, with the partitions
and SRAMs in it, and ``flow/check/density.py`` reads its log and report
database; a missing or unparsed density line or report fails.

Run at commit 332a30d on the build of r36 (the final GDS of f4d28d5; no
stage was redone), one check at a time:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum clear share
     - Grade top
     - 2.1 fix
   * - li1
     - 0.40
     - 0.5521
     - 0.5516
   * - met1
     - 0.40
     - 0.7545
     - 0.7540
   * - met2
     - 0.40
     - 0.8530
     - 0.8544
   * - met3
     - 0.40
     - 0.9176
     - 0.9187
   * - met4
     - 0.40
     - 0.8851
     - 0.8866
   * - met5
     - 0.24
     - 0.8782
     - 0.8785

Both pass, with no item in the report (about 70 s each). The ``-bad``
forms draw met1 over the whole die in a copy of each GDS: met1's clear
share falls to 0.0000 and the deck reports ``m1.pd.1d`` (202 items), so
the check fails, as it must, on both.

The first form of the check gave the deck a relative report path; the deck
wrote no report there, and the check failed on the missing report. Commit
332a30d gives it absolute paths.

Not checked: windowed density rules (in no deck here), and the released
1.0 top and ECO'd top and the 2.1 base, whose GDS were not run through the
deck. The block has no metal fill; a chip that needs minimum densities
fills at its own level.
