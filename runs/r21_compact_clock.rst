r21: compact top, clock matching
================================

Builds of the compact top's H-tree, clock and taps stages on the r20
floorplans, at 4 threads, while the matching step was brought to land the
taps on the partition's table (2.95, 1.61, 1.07 ns at ss, tt, ff) and the
top's branches on the table's tap plus the partition's own mean (4.781 ns
at ss).

Datapath branch too late
------------------------

The first clock stage stopped:

::

    latency built    ss partition 4.144 always-on 2.518 datapath 4.888 half-rate 2.379
    top branch aim at ss: 4.781 ns (tap 2.950 ns and the partition's own 1.831 ns)
    ERROR: the datapath branch builds at 4.888 ns at ss, later than its aim of 4.781 ns

The released top built its datapath branch at 4.814 ns and padded the
partition branch up to it, so it never met this. The clock path to a
median register showed where the time went:

::

    0.442  0.760  clock_datapath1040/X (clkbuf_16, 0.273 pF, slew 0.411)
    0.748  1.508  u_datapath_gate.u_cell/GCLK (sdlclkp_4)
    ...    4.928  eight levels of the tree

The feed buffer drives a plain wire of about 1.3 mm to the gate at the
centre of its sinks, and the gate takes 0.75 ns with its slow input edge.
Seven cluster settings of the tree builder (sizes 20 to 60, diameters 150
to 500 um) gave 4.35 to 5.05 ns with the gate there, and the result moved
by 0.3 ns from one placement to the next. With the gate beside the root,
as the partition gate stands, the same settings gave 4.03 to 4.47 ns, and
the released settings (30 sinks, 250 um) 4.465 ns. The gate now stands
beside the root and the released settings stay.

Taps after routing
------------------

With the trunk as one wire of 2,342 um, the clock stage put the taps at
2.981 ns (ss) and 1.057 ns (ff), and the routed top's extraction gave
3.026 and 1.082 ns, 0.076 ns off the table at ss. The trunk's load had
grown from 0.323 to 0.406 pF, of which 0.116 pF was coupling to routed
nets beside it, among them two nets of the datapath tree in the same gap.
The split saw a 0.50 ns edge.

A repeater between the SRAM rows splits the trunk into 893 and 1,413 um,
with edges of 0.21 and 0.30 ns at ss, but the routed wires still moved the
taps: 2.950 to 3.036 ns at ss and 1.063 to 1.109 ns at ff, the upper part's
load growing from 0.188 to 0.233 pF. A taps stage after routing now
extracts the routed top, trims the partition chain, legalises the changed
cells with every other cell locked and routes their nets again:

::

    tap aim routed ss: mean tap 3.036 ns, +0.086 ns from the table
    tap aim routed ff: mean tap 1.109 ns, +0.039 ns from the table
    match partition: 2 delay buffers (clkbuf_1 clkbuf_2), error +0.009 ns
    eco changes: 0 cells added, 2 resized, 0 removed, 3 nets to reroute
    tap aim round 1 ss: mean tap 2.950 ns, -0.000 ns from the table
    tap aim round 1 ff: mean tap 1.078 ns, +0.008 ns from the table

Chain cells
-----------

The plan counted clock buffers of 0.30 to 0.36 ns. At the small loads of a
chain, ``clkbuf_1`` took about 0.16 ns and ``clkbuf_2`` 0.18 ns at ss, so
with ``clkbuf_1`` to ``clkbuf_4`` alone two cells gave 0.32 to 0.36 ns and
three 0.48 to 0.54 ns. With the repeater the partition branch needed 0.39
ns, and the stage stopped at +0.069 ns. The chains now take ``clkbuf_1`` to
``clkbuf_16`` (0.16 to 0.30 ns a cell). A chain that resizing leaves more
than 0.02 ns off gets one cell more or less and keeps it only if it comes
nearer; an earlier version kept a third cell that made the error worse
(+0.066 against -0.025 ns with two).

The taps stage first read the root buffer as part of the chain, since it
is a ``clkbuf_16`` too, and resized it. The chain now ends at the buffer
that the clk port drives.

Every chain loads the root net, so matching one branch moved the others:
the partition's taps matched to +0.031 ns drifted to -0.041 ns once the
top's chains were in. All chains are now trimmed twice over, and once more
after legalization.
