r26: the release 2.1 fix, CLEAR_DROPPED in metal on the base's spares
=====================================================================

The fix ``zse_top_compact_eco`` was built from the base's final database
of r25 with ``make fix-views`` (4 flow threads) and signed off with
``signoff run signoff/zse_top_compact_eco.toml --record``. The map stage
found the base nets by query and took ten spares, all in clusters 23 and
24 at the left end of the channel under the partitions:

.. list-table::
   :header-rows: 1

   * - New cell
     - Spare
     - Function
   * - AXI toggle
     - ``spare_23_flop_axi`` (``sdfxtp_1``, ``clk_axi``)
     - the bit 2 toggle, beside the 1.0 ``CLEAR`` toggle
   * - toggle logic
     - ``spare_24_nand2_1_0``, ``spare_23_xor2_1_0``, ``spare_23_nor2_1_0``
     - NOR2(AXI reset, XOR2(toggle, NAND2(wdata[2], enable)))
   * - core copy
     - ``spare_23_flop_free`` (``sdfxtp_1``, free clock)
     - the toggle's copy in the sequencer
   * - command
     - ``spare_24_xor2_1_0``
     - toggle and copy differ
   * - gated reset term
     - ``spare_24_a21oi_1_0``, ``spare_24_inv_2_1``, ``spare_24_buf_2_0``
     - core reset, or the AXI reset released and a command; its inverse;
       its active-low pins
   * - ID bit 0
     - ``spare_24_or2_1_0``
     - the ID select added to bit 0's OR term

Spares used by type: two ``sdfxtp_1``, two ``xor2_1``, one each of
``nand2_1``, ``nor2_1``, ``a21oi_1``, ``inv_2``, ``buf_2`` and ``or2_1``.
The 17 reset pins of the 62 cells that lie only on the way to the
``TRIG_DROPPED`` registers moved onto the new term (8 active low, 9
active high). One more cell of that cone, ``_05387_``, also feeds other
logic and keeps the old term; the proof shows that this is sound, since
the new term forces the counter to 0 whenever the old one does.

``make fix-equiv`` proved the mapped netlist equivalent to the doubly
patched RTL before routing (EQUIVALENT, exit 0, from both resets with scan
held off and the lock-up latches taking ``scan_in`` as in the RTL), and
``make fix-equiv-bad`` showed the proof failing with the used OR2 made an
AND2.

The route stage held 13,970 nets and routed the 23 changed ones again on
met1 to met4: 0 faults of the router's checker, 0 antenna violations, no
diode added. ``make check-fix-wires`` compares every net's wires with the
base's::

    wires: 1 held nets changed their wires: _01337_
    wires: special nets (power grid) unchanged
    wires: components (cells, places, fill) unchanged
    wires: 23 nets rerouted, on L1M1_PR, M1M2_PR, M2M3_PR, M3M4_PR, li1, met1, met2, met3, met4
    wires: longest rerouted net _01123_, 335.4 um
    wires FAIL

The held net ``_01337_`` had one met2 jog moved by 0.34 um beside the new
wires, although it was kept from the router; the router moves sound wires
to make way. It was listed in ``signoff/pending`` until r27, whose route
holds it. The longest new net is
``fix_read_term``, about 200 um. Metal and via layers that changed: li1,
met1 to met4 and their vias (mcon, via, via2, via3); met5 and via4 did
not.

First try and its repair
------------------------

The first build of the fix (map with nine spares) signed off every check
but one::

    FAIL  electrical   15 of 19 items passed, 145 s
            fail slew/func/ss_100C_1v60: 16 pins over; worst _06442_/B 1.668 ns (at most 1), _06445_/B 1.668 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_24_a21oi_1_0/Y 50.92 fF (at most 44.87), _06245_/Y 42.06 fF (at most 40.29)

The A21OI drove the inverter and the eight active-low reset pins, and the
OR2, taken by summed distances to every cell of the ID select's net, stood
in cluster 23 beside that net's driver, 185 um from the read logic, on
an ``o2111ai_1``. The map now gives the active-low pins a spare ``buf_2``
and counts, for each net of a new cell, the distance to the net's nearest
cell, where the new pin joins it. The OR2 then came from cluster 24,
beside the read logic, and the electrical check passed.

Sign-off and timing
-------------------

``signoff run signoff/zse_top_compact_eco.toml --record`` on the second
build, in the build folder of r25 (the partition's own run there)::

    PASS  electrical   19 of 19 items passed, 158 s
    PASS  frozen       7 of 7 items passed, 212 s
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS zse_top_compact_eco: 31 passed; not applicable: rebuilt, faults, record

The [frozen] figures are 0 cells added, removed, resized or moved and 24
nets rerouted (the 23 changed nets and the held net above), with
``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``,
met5 and via4 unchanged. ``make fix-own-checks`` passed every own check on
the fix, its floorplan and spare rules with the ten listed spares in use,
``make fix-released-runs`` passed every released run and ``clear_dropped``
on the patched RTL, its reference netlist and the fix's final netlists,
and ``make check-fix-views`` read the fix's views back.

.. list-table:: The base (r25) against the fix (r26)
   :header-rows: 1

   * - Figure
     - Base
     - Fix
   * - Setup and hold, sign-off
     - +0.786 and +0.143 ns
     - +0.781 and +0.143 ns
   * - Hold, flat, shift at ss
     - +0.086 ns
     - +0.084 ns
   * - Cell area, power with the workload
     - 128,677 um2, 178.68 mW
     - 128,677 um2, 178.68 mW
   * - Wire length (sign-off)
     - 1,040,100 um
     - 1,041,000 um
   * - Insertion and skew at ss
     - 5.372 and 0.593 ns
     - 5.372 and 0.593 ns
   * - Idle power at ss and tt
     - 1.95% and 1.25%
     - 1.95% and 1.26%
   * - Static drop, VDD and VSS
     - 0.368% and 0.376%
     - 0.368% and 0.376%

.. list-table:: Timing of the fix's paths (the router's timer on the finish stage's parasitics)
   :header-rows: 1

   * - Endpoint
     - Setup at ss
     - Hold at ff
   * - AXI toggle ``spare_23_flop_axi/D``
     - +7.585 ns
     - +0.530 ns
   * - core copy ``spare_23_flop_free/D``
     - +10.719 ns
     - +0.216 ns
   * - ``u_axi_regs.s_axi_rdata[0]`` D
     - +4.027 ns
     - +0.254 ns
   * - ``u_sequencer.triggers_dropped[0]`` D
     - +5.588 ns
     - +0.302 ns

These endpoint figures are from the first build; the block's worst slacks
did not move from the base's (setup ss +0.229 ns and hold ff +0.068 ns by
the finish stage's timer, in both builds), so no hold or slew repair with
spare delay cells was needed.
