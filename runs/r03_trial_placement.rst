r03: trial placement of both levels
===================================

The first run of the floorplan, scan and placement stages, at
``OUT_FIFO_DEPTH`` 24, with the constraints of the time. The constraints left
``scan_out`` and ``s_axi_aclk`` without an output delay, so the flow's own
check stopped the floorplan stage on unconstrained endpoints. The run went on
with a copy of the constraints that added the two delays, and its figures
count only as a trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``zse_strip``
     - ``zse_top``
   * - Cells placed
     - 22,386 and 6,140 taps
     - 8,869 and 25,224 taps
   * - Core or die (um)
     - 561.66 x 829.60
     - 2394.76 x 2424.48
   * - Worst slack after global placement
     - +1.674
     - +0.857
   * - Worst slack placed
     - +1.679
     - +0.930
   * - Trial global-route overflow
     - 15
     - 1

The worst register path of the partition ran from ``u_packer.word_valid`` to
``u_occupancy.reserved`` (+2.64 ns, 20 levels) and of the top from the framer's
header flag to its CRC (+1.25 ns, 26 levels). Both levels were well inside the
-0.67 ns target, so no RTL change was needed for timing. The worst slew at the
SRAM address pins was 0.167 ns until the registers before the pin drivers
were sized up and their scan outputs buffered, then 0.071 ns. The
constraints were mended in commit 6d313dd.
