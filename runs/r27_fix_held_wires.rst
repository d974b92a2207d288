r27: the release 2.1 fix routed with every other wire held
==========================================================

In r26 the fix's route moved one held net, ``_01337_``, by a 0.34 um met2
jog beside the new wires, although every unchanged net was kept from the
router; the router moves sound wires to make way. The route stage now
names the held nets whose pins lie within 20 um of the changed nets' area
(1,627 of 13,970) as the nets that are routed first and give way last.
The map, the proof before routing and the 23 changed nets are those of
r26 (commit c9aefe6, 4 flow threads)::

    route: 23 nets to route, 13970 held
    route: 1627 held nets in the changed nets' area give way last
    route: 0 faults of the router's checker
    route: 0 antenna violations
    PASS  frozen       7 of 7 items passed, 48 s
    wires: 0 held nets changed their wires
    wires: special nets (power grid) unchanged
    wires: components (cells, places, fill) unchanged
    wires: 23 nets rerouted, on L1M1_PR, M1M2_PR, M2M3_PR, M3M4_PR, li1, met1, met2, met3, met4
    wires: longest rerouted net _01123_, 336.2 um
    wires PASS

``make check-fix-wires``, which had failed on the r26 layout, passes, and
its row left ``signoff/pending``. The longest new net is
``fix_dropped_reset`` (164.6 um), and the longest rerouted one is the
existing AXI reset net ``_01123_`` (336.2 um, 304.8 um in the base).

``signoff run signoff/zse_top_compact_eco.toml --record`` on this layout,
in the build folder of r25 and r26::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS zse_top_compact_eco: 31 passed; not applicable: rebuilt, faults, record

The [frozen] figures: 0 cells added, removed, resized or moved, 23 nets
rerouted. Setup +0.781 ns and hold +0.142 ns at sign-off (r26: +0.781 and
+0.143 ns), cell area 128,677 um2 and power 178.68 mW as in the base.
``make fix-own-checks`` passed every own check on this layout (flat
setup +0.781 ns at ss, flat hold +0.142 ns at ff and +0.085 ns in shift
at ss, insertion 5.372 ns and skew 0.593 ns at ss, idle power 1.95% at ss
and 1.26% at tt, the spare rules with ten of ten listed spares in use),
``make fix-released-runs`` passed every released run and
``clear_dropped`` on the fix's final netlists, and ``make
check-fix-views`` read its views back.
