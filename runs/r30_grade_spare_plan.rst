r30: spare plan of the grade, and the cause of the 2.1 base's overflow
======================================================================

We laid out the compact top through the clock trees with a range of
spare plans. Every layout used the same netlist (the ECO's reference
netlist, as in release 2.1) and the same flow settings, with the router at
4 threads. ``make grade-congestion`` then ran global route alone on each
clock-tree database, with the route stage's layers and adjustments. For
the 2.1 plan we used the release build's own clock-tree database. The
layouts are named by plan:

- no spares: a plan with no cluster, which gives the 2.0 layout;
- one cluster: the 2.0 layout plus one 20-cell cluster in the bottom left
  corner at x 45.78, 50.78, 55.78, 60.78, 70.78 and 75.78 um;
- 2.1 plan, and the 2.1 plan without clusters 13 and 14 or without 30 and
  31;
- grade plan: ``flow/zse_top_83/spare_plan.tcl``, first as committed in
  654ad6d and then as committed in 7df2ff5 (51e4a9e writes the same
  clusters);
- shifted: a plan with every cluster moved along x by 5, -5, 10, -10, 15,
  -15 or 20 um. A shift of 15 um or more tests whether one figure holds
  when the clusters sit a few sites away, as in any later plan.

Cause
-----

The global route gives the recorded figures again, 91 edges without
spares and 482 with the 2.1 plan. By region (``regions.txt`` of each
run)::

    no spares  region upper gap 1: 65 edges (vertical 65), usage minus capacity 65
               region under: 17 edges (horizontal 15, vertical 2), usage minus capacity 19
    2.1 plan   region upper gap 1: 335 edges (vertical 335), usage minus capacity 453
               region under: 130 edges (horizontal 121, vertical 9), usage minus capacity 186
               window framer: 653 cells and 38 spares, cell area 50% of the box (spares 3%),
                   167.6 pins per 1000 um2, 67 overflowing edges
               window framer against the reference: 302 cells left the box, 262 entered it

In the 2.1 layout, clusters 30 and 31 stand among the framer's CRC logic
(the framer box is x 1,100 to 1,200 um of the channel under the
partitions). The logic there packs from 45% to 50% of the box and from
151 to 168 pins per 1,000 um2, and 302 of the 2.0 layout's cells have
left the box. Clusters 13 and 14 stand at the corners of the trunk gap's
two mouths (cell origins at x 725.9 to 741.5 um just under the upper row,
and x 793.0 to 803.6 um just over the lower row). Almost the same number
of nets cross the trunk gap (upper row, x 742.9 to 793.0 um): 171 without
spares, 177 with. Their guides run longer inside it, though: met2 and
met4 take 6,008 gcells there against 5,668, of which signal nets add 179,
clock nets 99 and ``scan_en`` 62. One more track along the full height of
the gap turns every edge of a column into an overflow, which gives the
335 edges.

Taking one pair of clusters out made the difference look decisive:
without 13 and 14 the overflow was 349, and without 30 and 31 it was 28.
The same plans shifted by a few um show that this is not so. The
overflow of a single layout follows which crossing of the upper SRAM row
the framer's link write data and the upper write ports take in that
placement: the trunk gap, the right inner gap, or met4 over the middle
SRAM. Any change of the placement moves them. With one 20-cell cluster in
the far corner of the 2.0 layout, the trunk gap overflows by 376 edges
(cluster at 75.78 um)::

    one cluster x75   region upper gap 1: 376 edges; region under: 129 edges;
                      region over the upper row's SRAMs: 49 edges
    one cluster x45   region under: 127 edges; region over the upper row's SRAMs: 125 edges;
                      region upper gap 1: 118 edges

.. list-table:: Global-route overflow, gcell edges
   :header-rows: 1

   * - Plan
     - Layouts
     - Overflow of each
     - Median
   * - No spares and one cluster (2.0)
     - 7
     - 91; 373, 82, 57, 454, 69, 560
     - 91
   * - 2.1 plan, unshifted and shifted 5, -5, 10, -10 um
     - 5
     - 482, 264, 531, 428, 413
     - 428
   * - 2.1 plan without 30 and 31, unshifted and 5, -5, 10 um
     - 4
     - 28, 231, 92, 357
     - 161.5
   * - 2.1 plan without 13 and 14
     - 1
     - 349
     -
   * - Grade plan at 654ad6d, unshifted and 5, -5, 10, -10, 15 um
     - 6
     - 367, 54, 170, 551, 341, 168
     - 255.5
   * - Grade plan at 7df2ff5, unshifted and 5, -5, 10, -10, 20, -15 um
     - 7
     - 74, 126, 177, 297, 210, 429, 203
     - 203

A second series perturbed the layouts differently, by moving one cluster
5 um more than 1,000 um away from both hotspots, and gave 482, 295, 196,
219 and 173 edges for the 2.1 plan (median 219), 28, 178, 151 and 217
without clusters 30 and 31, and 195, 178 and 266 for the 2.0 layout with
one far cluster, in the same two places. It confirms that one layout's
figure is a draw from a wide spread.

In the first series the 2.1 plan never went below 264 in five layouts, while the 2.0 layout
with one cluster ranged from 57 to 560. The spares therefore add to the
overflow, and the 2.1 plan more than the grade's, but a single figure
cannot rank two plans. Three of the 2.1 plan's shifted layouts (15, -15
and 20 um) failed the placement check on overlapping cells. The
first grade plan failed in the same way, and there the overlaps were
spare cells placed beside write data registers fixed below a gap, which
the scan stage had swapped for wider scan flops. The overlapping cells
of the three 2.1 layouts were not listed.

The rule's change
-----------------

``flow/zse_top_83/spare_plan.py`` reads the 2.1 base's final DEF, its
spares left out. It keeps the 2.1 cover (mix, 150 um along a channel,
75 um for control registers, the 5 um channel points) and adds the
three rules of the plan:

- after the cover, a cluster is removed when every register it reaches
  is reached by another cluster that has every clock of this one, one at
  a time until none is (five removed);
- each gap's mouths are kept out to the depth of the gap's width (40.0,
  50.1, 54.7 and 24.8 um), as keep-out boxes in the plan that the
  floorplan stage marks as used;
- the control logic is mapped on 10 um bins (a bin that the control
  blocks' registers and their logic cones fill to 30%). No cluster comes
  within 10 um of it, and a control register counts as reached only from
  a cluster within 30 um of it.

Four changes go beyond the plan, each for a reason that we observed:

- The gap reach grows with the mouth, to 215 um plus the gap's width
  less 10 um. With 55 um mouths no legal site reached the
  ``write_address_n`` registers 190 um up the gaps within 215 um, which
  is the release 2.1 derivation measured from a 10 um mouth.
- Cells fixed at the floorplan become keep-outs, 5 um wider on each
  side, for the placement failure above.
- Each cluster takes a flop for every clock with registers within twice
  its reach, not 1.5 times. ``u_sequencer.credit_pulse[0]`` (free clock)
  lies at x 762, 914 and 730 um in the 2.0, 2.1 and grade layouts, and
  with 1.5 times the grade layout had it 244.5 um from a free-clock flop.
- Control clusters keep 10 um clear of the control logic. At 0 um the
  first grade plan put cluster 25 in the empty rows right of the 2.1 CRC
  logic, and placement closed the logic round it again.

The cover also breaks ties between equal sites by their distance to the
clusters already chosen, and joins two clusters that one site can
replace. Without these, the pin rows had two clusters 5 um apart.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1 plan
     - Grade plan (7df2ff5)
   * - Clusters (bottom, middle, under, pin rows)
     - none
     - 38 (10, 13, 14, 1)
     - 31 (8, 10, 11, 2)
   * - Spare cells and area, scan flops counted
     - none
     - 772, 5,450 um2 (4.4%)
     - 630, 4,452 um2 (3.6%)
   * - Farthest register from a cluster of its clock, by the plan
     - none
     - 1.00 of its reach
     - bottom 149.4, middle 147.5, under 149.4 and pin rows 72.8 um,
       258.7 um from a gap
   * - The same, in the plan's own unshifted layout
     - none
     - 143.8 um along a channel, 208.9 um from a gap (r25)
     - 143.8 um along a channel, 251.4 um from a gap
   * - Global-route overflow, unshifted layout and median
     - 91 and 91
     - 482 and 428
     - 74 and 203

The pictures ``doc/images/congestion_spares_21.png`` and
``congestion_spares_83.png`` show the unshifted 2.1 and grade layouts
(``make grade-congestion-picture``): overflowing edges in red, spare
cells in blue.

``CHECK_SPARE_RULE=grade`` (``make check-grade-spares``) on the grade
plan's unshifted layout passes every 2.1 spare target and the mouth
target. It fails three targets:

- pin-row cluster 30 is redundant, because the matrix request registers
  moved about 15 um left and one pin-row cluster now reaches them all;
- cluster 24 stands among the control logic (11 of the 14 bins round it);
- 19 control registers (eight of ``u_framer.hold_data`` and
  ``word_data``, eleven of the ``u_sequencer`` credit registers and
  ``frame_running``) have no cluster of their clock within 75 um that
  stands within 30 um of the control logic.

The plan is drawn from the 2.1 base's positions, and the next placement
does not keep them. The grade's own layout, from a new netlist, moves
them further (r32).

Not done or not checked
-----------------------

- Overflow was measured after global route only, at the clock-tree
  stage. No layout was repaired, routed in detail or timed, and none at
  the grade's netlist.
- The grade plan's own layout fails three grade targets, as listed. The
  layout-level redundancy and control rules depend on where placement
  puts the registers and the logic, and no plan drawn from an earlier
  layout is shown to pass them.
- ``make check-grade-spares-bad`` was run on the grade plan's layout
  shifted by -10 um, which passes the mouth, redundancy and control-logic
  targets and misses the gap reach (one register) and the beside target
  (eight registers). Each bad layout failed on its own target, from 0 to
  1 for the mouth and for a cluster among the control logic, and from 0
  to 2 for the redundant cluster. A first version of the control case
  moved the cluster onto the framer's densest registers and did not break
  its target. It now moves the cluster onto the middle of the CRC
  registers.
- The beside target has no bad layout of its own, since no layout that
  we made passes it.
- ``make check-compact-floorplan`` on the release 2.1 base passed after
  the check changed, and ``make check-compact-floorplan-bad`` failed every
  released bad layout on its own target. With the 2.1 plan, the floorplan
  DEF after the change to the spare stage is identical byte for byte to
  the release build's.
- The grade plan keeps the 2.1 cover's channel points for the cover
  itself but drops them from the redundancy test. Some channels may
  therefore have stretches with no cluster where the 2.1 base had no
  register.
