r13: development builds toward closure
======================================

A series of builds between commits ab534d0 and 0091f86, each in a folder of
its own at 4 threads, while the SRAM mask pins, the ECO stage, the tap table
and the top's views were brought in. The flow repeats exactly at a fixed
thread count: a clone of ab534d0 built from an empty folder gave the taps of
r12 to the picosecond, and a top rebuilt after a constraint change that
altered no command gave a DEF with the same checksum.

Empty folder
------------

``make top-final`` in a fresh clone of ab534d0, with ``build/`` linked to an
empty folder, stopped at the top's H-tree stage::

    Error: htree.tcl, 1 couldn't open "build/zse_strip/abstract/zse_strip.lef"

The top compared the partition's final views with the abstract of its placed
database, which only an older flow wrote. Every top stage depends on the
views' content, so the comparison and the make include's fallback to the
abstract were taken out (a97ac06). The partition and the top's placement
took 1.5 minutes, the top's back end 2 minutes more.

SRAM mask pins
--------------

With each link SRAM's ``wmask0`` pin tied from a tie cell of its own beside
it (c9a5d27), the floorplan reported::

    SRAM pin drivers: 124 inverters, 8 tie cells and 124 registers fixed, farthest inverter 11.3 um from its pin

``check-sram-slew`` on the r12 layout failed at 0.169 ns on those pins, the
chain being the shared tie cell, a ``buf_6`` from repair and the pin's
``clkinv_16``. On the build of a6a1e27 it passed at 0.071 ns on the switching
pins, with the eight mask pins reported as tied.

Tap arrivals
------------

The top's tree builder pads the H-tree to the latency of the top's datapath
branch, so the taps follow the top's netlist. The same H-tree stage gave
these taps at the end of the flow:

.. list-table::
   :header-rows: 1

   * - Build
     - Datapath branch built at ss
     - Taps at ss
     - Taps at ff
   * - ab534d0 (r12's layout)
     - 4.740 ns
     - 2.832 to 2.833 ns
     - 1.010 ns
   * - c9a5d27, tap table in the partition's layout
     - 4.472 ns
     - 2.412 to 2.413 ns
     - 0.862 ns
   * - a97ac06, tap table out of the layout
     -
     - 2.871 to 2.872 ns
     - 1.022 to 1.023 ns
   * - a6a1e27, partition at 1.0 ns slew
     -
     - 2.997 to 2.999 ns
     - 1.068 to 1.069 ns

The partition's layout no longer reads the tap table (38863a4), so a new
table changes only its timing sessions. ``check-clock-tree`` on the a6a1e27
build, still with the old table, failed at each corner::

    tap u_strip0 ss  table slow 2.830  measured 2.995  difference +0.165 ns
    tap u_strip0 tt  table typical 1.700  measured 1.612  difference -0.088 ns
    tap u_strip0 ff  table fast 1.010  measured 1.066  difference +0.056 ns

The table became 3.00, 1.61 and 1.07 ns (fa5adb0). Insertion there was
5.181 ns at ss, skew 0.454 ns at ss and 0.218 ns at ff, and the taps spread
by 0.001 ns.

ECO stage
---------

On the routed partition and top of a97ac06, the ECO stage found nothing to
repair at either level and passed the databases through::

    eco before: hold ff worst 0.064 ns, total negative 0.000 ns
    eco before: 0 slew, 0 capacitance, 0 fanout violations
    eco changes: 0 cells added, 0 resized, 0 removed, 0 nets to reroute

A trial on the partition with a hold margin of 0.1 ns exercised the rest of
the stage. It resized four hold buffers, rerouted eight nets and ended with no
DRC or antenna fault in 17 s. The worst hold at ff stayed at 0.063 ns, at an
endpoint that no resizing reaches. A first version of the stage let every
repair run and resized seven buffers on a clean database, since the hold
repair also pads endpoints that meet hold narrowly. It now repairs only what
fails.

Partition slew limit
--------------------

Flat timing at ss with the back end's parasitics on the r12 layout applied the
top's 1.0 ns limit to the partitions, where 44 pins in each read up to
1.132 ns, while the partition's own constraints left the cells' 1.5 ns. With
the 1.0 ns limit in the partition's constraints (a6a1e27), its cell area rose
from 258,390 to 264,790 um2 and its sign-off slack at ss from +1.138 to
+1.369 ns.

Sign-off of the builds
----------------------

.. list-table::
   :header-rows: 1

   * - Build
     - Level
     - Verdict
     - Setup
     - Hold
   * - a97ac06
     - zse_strip
     - SIGNOFF PASS, 28 passed (16 min)
     - +1.138
     - +0.060
   * - a6a1e27
     - zse_strip
     - SIGNOFF FAIL, record only (14 min)
     - +1.369
     - +0.065
   * - a6a1e27
     - zse_top
     - SIGNOFF FAIL, record and levels only (22 min)
     - +0.767
     - +0.054

The record check compares with ``runs/signoff.csv`` of r11 and r12. It failed
on the partition's cell area (+2.4%) and the top's setup slack (0.767 against
1.066 ns). The top's levels check failed only because the partition's report
said FAIL. The bench in these runs was a working copy with the first of the
new mutant tests. The mutant check then left survivors 5 and 17 at the top.

Views
-----

On the a6a1e27 layout rebuilt at 0091f86, ``make views`` wrote the top's
abstract (1,051 pins) and its Liberty at ss, tt and ff (212 AXI4-Lite timing
groups on ``s_axi_aclk``) in 25 s. ``check-top-views`` passed::

    compared 4120 figures at 1030 ports, 0 outside 1% or 5 ps

and the Liberty with one link arc 0.2 ns late failed it, as it must.

While the views were written, on a copy of r12's final top, the timing model
as the router writes it missed the 1% or 5 ps tolerance on 251 of the 4,120
ss figures. It gives no credit for clock reconvergence (14 to 40 ps
pessimistic), its delays carry no derates, its load axes have no point near
the 20 fF of the constraints (AXI outputs up to 80 ps short), and its
``scan_in`` setup was 0.233 ns optimistic for a cause not found. Each table
is therefore shifted so that at the constraints' slews and load it gives the
session's own figure, keeping the tool's slopes. OpenSTA read the view with
warning 1212 ("timing group from output port") 212 times, and with a
generated clock on the instance's ``s_axi_aclk`` pin its ``report_arrival``
did not finish within 60 s, with the raw model as with the shifted one. The
router's own timer timed the same wrapper.
