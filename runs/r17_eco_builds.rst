r17: release 1.1 ECO development builds
========================================

Builds of the strip-enable ECO on the released top's final database, each
from the r15 build at 4 threads, while the patch stage and the RTL change
were brought to sign-off. Timing figures come from the ECO's final stage
and, where named, from ``signoff run --only`` on the result.

Netlist comparison
------------------

A trial patch that changed only the ``ID`` constant gave::

    roots changed 2, roots added 0, registers removed 0
    cells copied 27, nets reused 10, new registers 0

and the released runs on the final netlist read ``ID`` 0x5A5E0002, which
showed the copied cones in the routed database. With the strip-enable RTL
the comparison first gave 403 cells, and a second run 402: the reuse of a
database net followed the order of a Python set, so the choice of net and
the dead gates varied from run to run (317 to 320). The simulation order is
now sorted, and every later run removed the same 318 gates.

The RTL change as first written granted a disabled strip's burst without
link FIFO room. That changed the grant condition, and with it 87 merger
registers. Waiting for room like any grant changed 12, with the same link
contents in every bench run. The reservation adder then missed by 2.3 ns
through the lookup of the picked strip's enable, which is now registered
with the pick (18 registers added in all).

The first patched netlists failed the released runs in the simulator
(``make eco-released-runs``), although the RTL and the reference netlist
passed. Three faults of the comparison came out, each found with a
simulation of the patched database against the reference netlist, which the
patch stage now runs itself and fails on:

- The sweep removed a full adder whose sum was dead while its carry still
  had loads (``_09200_`` was left with an undriven input). A cell now goes
  only when all its outputs are dead.
- Database nets were looked up by the released netlist's names, but repair
  had rebuilt cones under those names (``_01063_`` no longer computed what
  it computed after synthesis). The database is now simulated itself.
- Even-odds values never switched the high bits of the frame count
  (``frames_started[13]`` to ``[15]`` differed on 0 of 262,144 patterns),
  and two sets of values agreed on a net that missed the write of
  ``STRIP_EN`` (``_01325_``). Three quarters of the values are now biased,
  a net is reused only if it depends on the same registers, macro outputs
  and ports, and the patch stage checks the result with a third set.

A fourth fault showed only in ``short_reset``, a one-cycle core reset in
scan mode: the comparison held ``scan_mode`` at 0, so copied cones reused a
reset net without the test-mode bypass. ``scan_mode`` now takes random
values. With these changes every released run passes on the final netlist,
and the patch copies 450 cells.

Placement of the new cells
--------------------------

.. list-table::
   :header-rows: 1

   * - Placement of new cells
     - Setup after repair (ns)
     - Skew ss (ns)
     - Released cells moved
   * - Beside the nearest connected cell, fill cleared nearby
     - -2.34
     - 0.695
     - not checked
   * - Same, all fill taken out
     - +0.206 (stage), -0.006 (router's extraction)
     - 0.455
     - 5
   * - Same, three rounds toward the pins' centre
     - -0.955, then -1.916
     - 0.499, 0.648
     - not checked
   * - Global placer among locked cells, clock leaf by distance to its buffer,
       released cells kept (faulty netlist, above)
     - +0.108 (sign-off)
     - 0.608 (sign-off extraction)
     - 0
   * - Same, corrected netlist (b41ce27)
     - +0.762 (sign-off)
     - 0.615 (sign-off extraction)
     - 0

Beside the nearest connected cell, an enable register took a clock leaf
1,281 um away, and the placer moved 103 cells more than 12 rows since the
rows were full of decap. Decap and fill are now taken out before the new
cells are placed and put back after routing; sign-off does not count them
as released cells. The post-route ECO stage then resized five released cells
and moved them when legalising, which the frozen check failed::

    fail placement: 5 changes: _05188_ (was 376.74 459.68 MY, is 378.12 459.68 MY), ...

The patch stage now marks the released cells dont_touch, so repair buffers
their nets and sizes only new cells.

The first post-route repair left six slew violations, on buffers whose new
routes were longer than the repair's estimate. The stage now runs up to
three rounds; the second round cleared them. A trial that repaired the new
nets before routing, with the released nets held, left 17 opens for the
extractor (``RCX-0577``) and was dropped. A trial that aimed the post-route
setup repair at 0.3 ns overlapped two cells in its third round and was
dropped too. With the corrected netlist the sign-off setup slack is
+0.762 ns and hold +0.041 ns without either.

Extraction
----------

The final stage's own extraction put the ECO'd top's worst setup at
-0.183 ns where sign-off's read +0.108 ns, the same 0.2 ns as on the
released framer path (FR-2 in the design review). The final stage now
extracts as sign-off does. On the released top this moved the figures of
the final stage from the r15 values:

.. list-table::
   :header-rows: 1

   * - Released top, final stage
     - r15 (router's extraction)
     - r17 (sign-off's extraction)
   * - Setup ss (ns), a scan input that sign-off does not time
     - +0.396
     - +0.308
   * - Hold ff (ns)
     - +0.095
     - +0.054
   * - Insertion ss (ns)
     - 4.727 to 5.181
     - 4.687 to 5.276
   * - Skew ss (ns)
     - 0.454
     - 0.589
   * - Tap arrival ss (ns)
     - 2.995 to 2.999
     - 2.951 to 2.952

The ss taps now lie 0.049 ns from the tap table's 3.00 ns, inside the
clock-tree check's 0.05 ns. The table was not changed.

Not checked in these builds: the whole sign-off, the own checks other than
flat timing and the four-state, scan and floorplan checks of the first
trial, and the mutants.
