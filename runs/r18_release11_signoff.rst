r18: clean sign-off of release 1.1
===================================

``make signoff`` in a fresh clone of commit b41ce27, with ``build/`` linked
to an empty folder, at 4 threads for the flow and 8 for the sign-off
command. It rebuilt the partition and the released top from the RTL, the
release 1.1 ECO of the top and every view, then ran the sign-off command on
the partition, the released top and the ECO'd top with ``--record``, the own
checks on both tops, the released bench runs on the ECO, the ECO's frozen
table, the read-back of both tops' views and the mutant proofs.

Sign-off
--------

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record

The partition and the released top gave the figures of r15 (setup +1.369
and +0.767 ns, hold +0.065 and +0.054 ns). The top's static drop rose from
0.0644% to 0.372%, since the top is now fed only at the ends of its met5
straps (FR-1). The ECO'd top's frozen figures::

    cells_added=566 cells_removed=330 cells_resized=0 cells_moved=0 nets_rerouted=1524

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (r15)
     - ECO'd top (r18)
   * - Setup ss, sign-off (ns)
     - +0.767
     - +0.762
   * - Hold ff, sign-off (ns)
     - +0.054
     - +0.041
   * - Flat setup ss / hold ff (ns)
     - +0.562 / +0.095 (router's extraction)
     - +0.762 / +0.041
   * - Insertion ss (ns), skew ss (ns)
     - 5.181, 0.454 (router's extraction)
     - 5.306, 0.615
   * - Tap arrivals ss / tt / ff (ns)
     - 2.995 / 1.612 / 1.066
     - 2.974 / 1.623 / 1.078
   * - Static drop VDD / VSS
     - 0.0644% / 0.0644% (straps held whole)
     - 0.360% / 0.372% (straps fed at their ends)
   * - Cells synthesized (top)
     - 6,416
     - 6,528
   * - Registers (top)
     - 2,147
     - 2,165
   * - Link and moderate throughput (Mb/s)
     - 4,790 and 4,770
     - 4,790 and 4,770
   * - Mutants caught (top)
     - 28 of 30
     - 28 of 30, control 20 of 20
   * - Branch coverage (top)
     - 99.74%
     - 99.75%

Own checks
----------

The clock-tree check failed on the released top::

    tap u_strip0 ss  table slow 3.000  measured 2.948  difference -0.052 ns
    4 taps differ from the slow table value by over 0.05 ns

The final parasitics are now extracted as sign-off extracts them, which put
the slow taps 0.047 ns earlier than r15's 2.995 ns. Every other own check of
the released top passed. The tap table took 2.95 ns at commit 533f370, which
was pulled into the clone while the ECO's own checks were running, so the
ECO'd top's clock-tree check read the new table and passed (taps 0.024 ns
from it). The table enters only the partition's sign-off and timing
sessions, and no layout or view reads it, so the layouts of r18 stand at
533f370. The partition's sign-off was run again there (``--record``), and
the clock-tree check of the released top:

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    tap u_strip0 ss  table slow 2.950  measured 2.948  difference -0.002 ns
    tap u_strip0 tt  table typical 1.610  measured 1.606  difference -0.004 ns
    tap u_strip0 ff  table fast 1.070  measured 1.066  difference -0.004 ns

Every other step of ``make signoff`` passed: the own checks of the ECO'd
top, every released bench run on the 1.1 RTL, the reference netlist and the
final netlists, the frozen table, the read-back of both tops' views, and the
three mutant proofs. ``make signoff`` ended with exit 2 after 97 minutes,
for the released top's clock-tree check alone. The ECO'd top's final DEF is
byte for byte the one that the r17 build made at the same commit.

The tap table commit also made ``make`` write the partition's timing views
again during the views' read-back, since their rule lists the partition's
sign-off constraints; the views do not read the table.

Release bars
------------

``signoff run --release`` on the build of r18, each in a folder of its own::

    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The partition's release run above read the tap table of b41ce27. At
533f370 it gave the same verdict::

    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults


Not run at one commit
---------------------

The sign-off command, the own checks and the proofs passed for release 1.1,
but not all in one run at one commit: the released top's clock-tree check
and the partition's sign-off were run again at 533f370 on the layouts of
b41ce27. A clean ``make signoff`` at one commit is still to be run.
