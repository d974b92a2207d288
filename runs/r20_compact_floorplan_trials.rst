r20: compact top, floorplan trials at placement and global route
================================================================

Trials of the release 2.0 floorplan on the ECO's reference netlist, from the
r19 build at 4 threads. Each trial ran the compact top's floorplan, the
released scan, global placement and placement stages, its H-tree and clock
stages, and then a global route alone with the route stage's layer
adjustments (met1 0.5, met2 0.4, met3 0.2, met4 and met5 0.15) and its
congestion report. Nets through a gap are those whose route guides cross
the middle of the upper SRAM row on met2 or met4 inside the gap. Trials
that only repeated an earlier floorplan on a stale clock stage are left out.

First floorplan
---------------

SRAMs in two rows of three, all frame buffers at R0, link SRAMs MX,
``u_strip0``'s frame buffer at the lower left, gaps of 40.02, 44.62, 45.08
and 40.02 um, 180/120/60 um channels, die 2,258.60 x 2,030.08 um. The
placement was clean (setup +1.043 ns at placement, global placement
overflow 0.099) and the top's cells stood in the channel under the
partitions, in the bottom channel and at the right inner gap's mouths. Two
faults showed at once:

- 57 met4-met5 vias of the SRAM grids were not inserted, at y 85.0 um on
  the lower row's halo edge. The SRAM rows sat at the released 6.9 um grid
  offset, which fits the released top's strap phase only. Keeping the
  released phase between the rows' top edges and the met5 straps (offset
  3.08 um here) left none out.
- Global routing overflowed 2,025 gcell edges (met2 1,716, met4 288), 1,944
  of them in the right inner gap over the upper row's full height:

  ::

      upper/gap/V 420 edges, 1944 over capacity
      capacity 87, usage 109 to 117 across the gap's seven gcell columns

  122 nets crossed that gap, 72 the left inner gap, 66 the left edge gap
  and 22 the right edge gap. In the right inner gap were about 54 nets from
  the framer to the link FIFO's write registers, ``u_strip2``'s write port and
  read address, ``u_strip3``'s write data and repair buffer chains. The
  framer stood at x 1,558 um, between the merger and the link SRAMs' write
  ports (their data pins' mean at x 1,357 um).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Nets: left edge, left inner, right inner, right edge
     - Overflow (edges over capacity)
   * - b
     - first floorplan
     - 66, 72, 122, 22
     - 2,025
   * - c
     - each upper write port turned (MY) for its shortest path
     - 63, 61, 125, 35
     - 2,235
   * - e
     - write ports towards the less loaded gap, the link's whole write path
       counted in one gap; datapath gate beside the root (r21)
     - 61, 73, 116, 37
     - 1,761
   * - f
     - gaps 40.02, 45.08, 59.80, 24.84 um
     - 67, 73, 116, 31
     - 544; one datapath clock net over a link SRAM
   * - g
     - write data registers fixed at the mouth of their gap
     - 65, 109, 77, 30
     - 1,754, the left inner gap now full
   * - h
     - each link SRAM's write port counted in its nearer inner gap; gaps
       40.02, 45.08, 54.74, 29.90 um
     - 69, 88, 95, 33
     - 926
   * - i
     - gaps 40.02, 50.14, 54.74, 24.84 um
     - 68, 86, 100, 31
     - 71 (67 edges)
   * - j
     - gaps 40.02, 46.92, 57.96, 24.84 um
     - not counted
     - 924
   * - l
     - gaps 40.02, 55.20, 54.74, 19.78 um
     - not counted
     - 440 at the route stage

Global placement changes with every floorplan, and the overflow followed
it from trial to trial by a factor of up to ten for a few microns of gap.
Trial i kept the fewest, and its widths stand in the floorplan. In trials f
and j the datapath tree's root net, and in trial h two signal nets from the
top channel to the channel between the rows, were routed straight over an
SRAM, where met2 and met4 have no capacity.

Decision
--------

The floorplan keeps trial i: the frame buffer's edge gap at the planned
40 um, inner gaps of 50.14 and 54.74 um and the far edge gap at 24.84 um,
each upper write port towards the less loaded gap with its data registers
at that gap's mouth, and one more row for a height of 0.9 of the width,
which the floorplan and scan check asked for (0.899 at 2,030.08 um). The
route stage of that floorplan overflowed 91 edges after global routing and
111 after repair, in the left inner gap and among the logic under the
middle partitions, and the detailed router ended with no violation. The
released top had 67 and 66 (r15). Global routing with no overflow was not
reached, and the route went ahead on these figures, which the next runs
kept (r22, r23).

Not done
--------

The trials read congestion and timing at global route only. A layer
adjustment for the gaps themselves, which hold only the SRAM pin drivers,
was not tried, since the route stage is the released one.
