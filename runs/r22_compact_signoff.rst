r22: compact top, first sign-off with --record
==============================================

The compact top of r20 and r21 built to GDS in the development build
(``build/`` from the r19 build, stages redone where their inputs changed, 4
threads), then ``signoff run -j 8 signoff/zse_top_compact.toml --record``,
the own checks with the compact top's files (``make compact-own-checks``)
and its views with their read-back (``make compact-views
check-compact-views``). The flow was at commit 2517439 and the sign-off
configuration at a355c74; the recorded figures went into ``runs/signoff.csv``
at 9500cc7.

::

    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record

The goals passed at 4,790 and 4,770 Mb/s and 4,591,282 um2 against 4,600,000.
Setup at ss was +1.010 ns (``u_framer.word_header`` to ``u_framer.crc[17]``,
the released top's worst path) and hold +0.125 ns at ff. The static drop was
0.368% on VDD and 0.376% on VSS with the straps fed at both ends. An earlier
sign-off of the same configuration without ``--record`` (on the build before
the matching step's last change) had failed only its record check, for want
of a row in ``runs/signoff.csv``.

Every own check passed. The view read-back failed first, on four AXI4-Lite
figures of the slow Liberty:

::

    s_axi_awaddr     hold       6 s_axi_awaddr[2]      rise   s_axi_aclk  -1.886  -2.008  0.122  OUTSIDE
    s_axi_wstrb      hold       7 s_axi_wstrb[3]       fall   s_axi_aclk  -1.777  -1.899  0.122  OUTSIDE
    compared 4120 figures at 1030 ports, 4 outside 1% or 5 ps

The view session left ``scan_en`` free, where flat timing holds it at 0 as
sign-off does, and an ``a32o_1`` that ``scan_en`` holds in the AXI
registers then took its fastest arc (0.187 against 0.305 ns). The view
script now holds ``scan_en`` at 0 (08424d3), and the read-back of the
released, ECO'd and compact tops compared 4,120 figures each with none
outside. The released views change by this, and no recorded sign-off figure
reads them.

.. list-table::
   :header-rows: 1

   * - Own check (r22)
     - Compact top
   * - Flat setup, func ss
     - +1.010 ns
   * - Flat hold, func ff and shift ss
     - +0.125 and +0.070 ns
   * - Insertion, latest sink, ss and ff
     - 5.334 and 1.969 ns
   * - Skew at ss, tt and ff
     - 0.546, 0.304 and 0.211 ns
   * - Taps at ss, tt and ff
     - 2.946 to 2.948, 1.615 to 1.616, 1.077 ns
   * - SRAM pin slew at ss
     - 0.087 ns
   * - Hold buffers, top
     - 3.10%
   * - Idle power at ss and tt
     - 1.88% and 1.19%
   * - Row utilization of the top
     - 13.14%
