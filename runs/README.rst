Runs
====

One row for each run that reached a result, failed ones too. Slack figures
are at the slow corner (ss_100C_1v60, 5% derate, 0.4 ns setup uncertainty)
for setup and at the fast corner (ff_n40C_1v95) for hold, in ns. Area is the
standard-cell area without taps and fill. A record of each run that decided
something follows the table, in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - f0d8cde
     - zse_strip, zse_top
     - synthesis, OUT_FIFO_DEPTH 24
     - +0.07 (estimate)
     - 0
     - 
     - 
     - 
     - 232,796 (strip)
   * - `r02 <r02_fifo_depth.rst>`_
     - f0d8cde
     - zse_strip
     - synthesis at depths 12 to 28
     - +0.03 to +0.07 (estimate)
     - 0
     - 
     - 
     - 
     - 205,184 to 241,565
   * - `r03 <r03_trial_placement.rst>`_
     - fdba7b1
     - zse_strip, zse_top
     - placement, depth 24
     - +1.679 (strip), +0.930 (top)
     - 0
     - 
     - 15 (strip), 1 (top), trial route
     - 
     - 
   * - `r04 <r04_strip_first_route.rst>`_
     - 098432d
     - zse_strip
     - GDS, depth 24
     - +1.414
     - 0
     - +0.058
     - 1
     - 12 (npc.2 in the kit's deck)
     - 292,915
   * - `r05 <r05_clock_pin.rst>`_
     - 6c71e1a
     - zse_strip, zse_top
     - detailed route
     - 
     - 
     - 
     - 
     - 4 shorts at the top, then 4 in the strip
     - 
   * - `r06 <r06_strip_depth12.rst>`_
     - 616929a
     - zse_strip
     - GDS and views, depth 12
     - +1.406 (placed +1.671)
     - 0
     - +0.075
     - 2
     - 0 (router)
     - 258,390
   * - `r07 <r07_top_final.rst>`_
     - 59cf72d
     - zse_top
     - GDS and views
     - +0.613
     - 0
     - +0.087
     - 58
     - 0 (router)
     - 151,326
   * - `r08 <r08_strip_signoff.rst>`_
     - 59cf72d
     - zse_strip
     - whole sign-off, SIGNOFF PASS
     - +1.195
     - 0
     - +0.058
     - 
     - 0 (kit deck)
     - 258,640
   * - `r09 <r09_top_signoff_first.rst>`_
     - 59cf72d
     - zse_top
     - whole sign-off, SIGNOFF FAIL
     - +0.839
     - 0
     - +0.073
     - 
     - 91,640 (kit deck)
     - 122,560
   * - `r10 <r10_own_checks.rst>`_
     - 3901bc9
     - both
     - the project's own checks
     - +0.845 (flat)
     - 0
     - +0.072 (flat)
     - 
     - 
     - 
   * - `r11 <r11_strip_signoff_final.rst>`_
     - 05cf86b
     - zse_strip
     - whole sign-off, SIGNOFF PASS
     - +1.195
     - 0
     - +0.058
     - 2
     - 0 (kit deck)
     - 258,640
   * - `r12 <r12_top_signoff_final.rst>`_
     - 05cf86b
     - zse_top
     - whole sign-off, SIGNOFF PASS
     - +1.066
     - 0
     - +0.037
     - 58
     - 0 (kit deck)
     - 122,590
   * - `r13 <r13_closure_builds.rst>`_
     - ab534d0 to 0091f86
     - both
     - development builds to GDS, trial sign-offs
     - +1.369 (strip), +0.767 (top)
     - 0
     - +0.065 (strip), +0.054 (top)
     - 1 (strip), 66 (top), global route
     - 0 (router)
     - 264,793 (strip), 123,541 (top)
   * - `r14 <r14_clean_signoff_proofs.rst>`_
     - bf8e82c
     - both
     - make signoff from an empty folder, stopped at the mutant proofs
     - +1.369 (strip), +0.767 (top)
     - 0
     - +0.065 (strip), +0.054 (top)
     - 1 (strip), 66 (top), global route
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top)
   * - `r15 <r15_clean_signoff.rst>`_
     - 761cf6c
     - both
     - make signoff from an empty folder, SIGNOFF PASS at both levels, own
       checks and proofs passed
     - +1.369 (strip), +0.767 (top); flat +0.562
     - 0
     - +0.065 (strip), +0.054 (top); flat +0.095
     - 1 (strip), 66 (top), global route
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top)
   * - `r16 <r16_release.rst>`_
     - 761cf6c
     - both
     - release bars on the build of r15, SIGNOFF PASS at both levels
     - +1.369 (strip), +0.767 (top)
     - 0
     - +0.065 (strip), +0.054 (top)
     - 
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top)
   * - `r17 <r17_eco_builds.rst>`_
     - 79f0aff to b41ce27
     - zse_top_eco
     - release 1.1 ECO development builds on the r15 build
     - -2.34 to +0.762 (sign-off, last)
     - 0 (last)
     - +0.041 (last)
     -
     - 0 (router's checker)
     - 125,532 (ECO'd top, last)
   * - `r18 <r18_release11_signoff.rst>`_
     - b41ce27, 533f370
     - all three
     - make signoff from an empty folder, SIGNOFF PASS for the partition,
       the released top and the ECO'd top; the released top's clock-tree
       check failed on the tap table, which 533f370 corrected
     - +1.369 (strip), +0.767 (top), +0.762 (ECO'd top); flat +0.762
     - 0
     - +0.065 (strip), +0.054 (top), +0.041 (ECO'd top); flat +0.041
     - 1 (strip), 66 (top), global route
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top), 125,532 (ECO'd top)
   * - `r19 <r19_release11_clean.rst>`_
     - feb531d
     - all three
     - make signoff from an empty folder, exit 0 in 54 minutes: SIGNOFF
       PASS for the partition, the released top and the ECO'd top, every
       own check passing on both tops; release bars PASS for all three
       (release 1.1)
     - +1.369 (strip), +0.767 (top), +0.762 (ECO'd top); flat +0.762
     - 0
     - +0.065 (strip), +0.054 (top), +0.041 (ECO'd top); flat +0.041
     - 1 (strip), 66 (top), global route
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top), 125,532 (ECO'd top)
   * - `r20 <r20_compact_floorplan_trials.rst>`_
     - de8f521 and the trials before it
     - zse_top_compact
     - floorplan trials to global route; 2,025 overflowing edges on the
       first floorplan, 71 on the one kept
     - +0.359 to +0.742 (global route)
     - 
     - 
     - 2,235 to 71 (trials), 91 (route stage)
     - 
     - 
   * - `r21 <r21_compact_clock.rst>`_
     - de8f521 and the builds before it
     - zse_top_compact
     - clock stage stopped on a late datapath branch (4.888 against 4.781
       ns), then taps 0.076 and 0.086 ns late after routing; taps stage
       lands them within 0.009 ns
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `r22 <r22_compact_signoff.rst>`_
     - 2517439, 9500cc7
     - zse_top_compact
     - SIGNOFF PASS with --record, every own check passing; view read-back
       failed on 4 AXI4-Lite figures, fixed at 08424d3
     - +1.010; flat +1.010
     - 0
     - +0.125; flat +0.125
     - 91, global route
     - 0 (kit deck)
     - 123,251
   * - `r23 <r23_release20_clean.rst>`_
     - e4e941d
     - all four
     - make signoff from an empty folder, exit 0 in 74 minutes: SIGNOFF
       PASS for the partition, the released top, the ECO'd top and the
       compact top, every own check passing on the three tops; release
       bars PASS for all four (release 2.0)
     - +1.369 (strip), +0.767 (top), +0.762 (ECO'd top), +1.010 (compact
       top); flat +1.010 (compact)
     - 0
     - +0.065 (strip), +0.054 (top), +0.041 (ECO'd top), +0.125 (compact
       top); flat +0.125 (compact)
     - 1 (strip), 66 (top), 111 (compact), global route after repair
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top), 125,532 (ECO'd top), 123,251
       (compact top)
   * - `r24 <r24_replacement_machine.rst>`_
     - 517cc38
     - all four
     - make signoff from an empty folder on a replacement machine, exit 0
       in 63 minutes: SIGNOFF PASS for all four, every own check passing
       on the three tops, final DEFs identical to r23; overflow of the
       compact top read by place
     - as r23
     - 0
     - as r23
     - 1 (strip), 66 (top), 111 (compact), global route after repair
     - 0 (kit deck)
     - as r23
   * - `r25 <r25_spare_base.rst>`_
     - 408fcff
     - zse_top_compact (2.1 base)
     - spare clusters: two plans and a gap adjustment judged at global
       route; SIGNOFF PASS with --record on the committed plan, every own
       check passing
     - +0.786; flat +0.786
     - 0
     - +0.143; flat +0.143
     - 482, global route (467 after repair; 446 and 1,208 for the trials)
     - 0 (kit deck)
     - 128,677
   * - `r26 <r26_clear_dropped_fix.rst>`_
     - 8338248, 5d95a89
     - zse_top_compact_eco (2.1 fix)
     - map onto ten spares, proof before routing, route of 23 nets on met1
       to met4; first try failed electrical (slew 1.668 ns on the new
       reset term), then SIGNOFF PASS with --record and every own check
       passing; one held net moved 0.34 um
     - +0.781; flat +0.781
     - 0
     - +0.143; flat +0.143
     - none (incremental route of 23 nets)
     - 0 (kit deck)
     - 128,677
   * - `r27 <r27_fix_held_wires.rst>`_
     - c9aefe6
     - zse_top_compact_eco (2.1 fix)
     - route with the held nets near the fix giving way last: no held wire
       moved; SIGNOFF PASS with --record, every own check passing
     - +0.781; flat +0.781
     - 0
     - +0.142; flat +0.142
     - none (incremental route of 23 nets)
     - 0 (kit deck)
     - 128,677
   * - `r28 <r28_release21_clean.rst>`_
     - 25c3f78
     - all five
     - make signoff from an empty folder, exit 0 in 172 minutes (release
       runs and a test-command run beside it): SIGNOFF PASS for the
       partition, the released top, the ECO'd top, the 2.1 base and the
       2.1 fix with its [frozen] table, every own check passing on the
       four tops; release bars PASS for all five (release 2.1); final
       DEFs identical to r23, r25 and r27
     - +1.369 (strip), +0.767 (top), +0.762 (ECO'd top), +0.786 (base),
       +0.781 (fix); flat +0.781 (fix)
     - 0
     - +0.065 (strip), +0.054 (top), +0.041 (ECO'd top), +0.143 (base),
       +0.142 (fix); flat +0.142 (fix)
     - as r23 and r25; none for the fix (incremental route of 23 nets)
     - 0 (kit deck)
     - 264,793 (strip), 123,541 (top), 125,532 (ECO'd top), 128,677
       (base and fix)
   * - `r29 <r29_grade_first_measurements.rst>`_
     - e5cb6bd
     - 2.1 fix, 2.1 base and partition at the grade
     - the r28 layouts timed at 12.000 and 24.000 ns by path group, and
       both levels synthesized at 12.000 ns
     - -0.552 (fix, sequencer); every other group positive
     - 
     - +0.142 (period-independent)
     - 
     - 
     - 205,232 (strip, synthesized)
   * - `r30 <r30_grade_spare_plan.rst>`_
     - 6b24ac9
     - zse_top_compact with spare plans
     - global route alone on 30 layouts: the 2.1 overflow's cause, and the
       grade's spare rule
     - 
     - 
     - 
     - 91 (2.0), 482 (2.1), 74 (grade plan), one layout each; medians
       91, 428 and 203
     - 
     - 
   * - `r31 <r31_grade_partition.rst>`_
     - ef40a5e
     - zse_strip_83
     - synthesis at 12.000 ns to views in the released core; SIGNOFF PASS
       with --record
     - +0.868
     - 0
     - +0.059
     - 1
     - 0 (kit deck)
     - 266,090

   * - `r32 <r32_grade_top.rst>`_
     - c6b4df7
     - zse_top_83
     - five layouts: two flow faults fixed, three spare plans, clock
       buffers; SIGNOFF PASS with --record; own checks pass but the grade
       spare rules (open)
     - +0.000 (lock-up latch), +0.282 on flops; flat as sign-off
     - 0
     - +0.125; flat +0.125
     - 381, 384 after repair
     - 0 (kit deck)
     - 130,558
   * - `r33 <r33_release30_clean.rst>`_
     - 0866f1e
     - all seven
     - make signoff from an empty folder, exit 0 in 155 minutes: SIGNOFF
       PASS for the five released configurations and the grade's two,
       every own check passing but the grade's spare rules (open); release
       bars PASS for all seven (release 3.0); final DEFs identical to r28,
       r31 and r32
     - +1.369 (strip), +0.767 (top), +0.762 (ECO'd top), +0.786 (base),
       +0.781 (fix), +0.868 (strip_83), +0.000 (top_83, a lock-up latch)
     - 0
     - as r28; +0.059 (strip_83), +0.125 (top_83)
     - as r28, r32
     - 0 (kit deck)
     - as r28, r31 and r32
   * - `r34 <r34_grade_spares_placed.rst>`_
     - db4e974
     - zse_top_83
     - spares drawn from the placed layout of the same run (stage
       respare), three plans; own checks PASS with the grade's spare rules;
       sign-off without --record: 30 checks pass, record fails on moved
       figures
     - +0.272 (framer CRC); flat as sign-off
     - 0
     - +0.120; flat +0.120
     - 559, 589 after repair
     - 0 (kit deck)
     - 131,420
   * - `r35 <r35_clean_build_c245e4f.rst>`_
     - c245e4f
     - all seven
     - make signoff from an empty folder: every level built and every
       check passed (own checks PASS on five tops), but the sign-off
       command refused --record with --release, so nothing was signed off
     - as r28, r31 and r34
     - 0
     - as r28, r31 and r34
     - as r28, r34
     - 
     - as r28, r31 and r34
   * - `r36 <r36_release30_clean_f4d28d5.rst>`_
     - f4d28d5
     - all seven
     - make signoff from an empty folder, exit 0 in 101 minutes: SIGNOFF
       PASS with --record for all seven, every figure as recorded, own
       checks PASS on all five tops (the grade's spare rules included);
       release bars PASS for all seven (release 3.0); final DEFs as r28,
       r31 and r34
     - as r28; +0.868 (strip_83), +0.272 (top_83)
     - 0
     - as r28; +0.059 (strip_83), +0.120 (top_83)
     - as r28, r34
     - 0 (kit deck)
     - as r28, r31 and r34
   * - `r37 <r37_density_deck.rst>`_
     - 332a30d
     - zse_top_83, zse_top_compact_eco
     - the kit's chip-level density deck on the final GDS of r36: PASS on
       both, each least clear share li1 0.552, met1 0.754; the copies with
       met1 over the die fail
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r38 <r38_repairs_grade_layout.rst>`_
     - 2c73042 to HEAD
     - zse_strip_83, zse_top_83
     - release 3.1: the repaired copy laid out again; five top layouts
       (reset path through a merged bypass multiplexer, spare plan cases,
       a drain path); SIGNOFF PASS with --record on both (28 and 30
       checks), own checks and every grade check PASS
     - +0.874 (strip_83), +0.175 (top_83); flat +0.185
     - 0
     - +0.066 (strip_83), +0.140 (top_83)
     - 21, 24 after repair
     - 0 (kit deck)
     - 134,658 (top)
   * - `r39 <r39_release31_clean_59e545d.rst>`_
     - 59e545d
     - zse_strip_83, zse_top_83
     - make signoff from an empty folder, exit 0 in 18 minutes: SIGNOFF
       PASS with --record on both, every figure as recorded, every grade
       check PASS; release bars PASS on both (release 3.1); final DEFs as
       r38
     - as r38
     - 0
     - as r38
     - as r38
     - 0 (kit deck)
     - as r38
   * - `r40 <r40_release31_clean_5111407.rst>`_
     - 5111407
     - zse_strip_83, zse_top_83
     - make signoff from an empty folder, exit 0 in 22 minutes, with the
       mutant proofs: SIGNOFF PASS with --record on both, every figure as
       recorded, every grade check PASS; release bars PASS on both
       (release 3.1); final DEFs as r38
     - as r38
     - 0
     - as r38
     - as r38
     - 0 (kit deck)
     - as r38

Releases
--------

How each release was reached and signed off, in the order of the
releases. The README's table of releases gives their commits and runs.

Release 3.1 is commit 5111407. It mends three faults of the 3.0 RTL with
a third patch set, ``eco/repairs``, and lays both levels of the grade out
again from the repaired copy (r38). It was first named at 59e545d. Run r39
rebuilt them there from an
empty build folder with ``make signoff``, which now builds the delivered
design alone, and ended with exit 0 after 18 minutes: SIGNOFF PASS with
``--record`` on ``zse_strip_83`` and ``zse_top_83``, with
``runs/signoff.csv`` unchanged, every own check and grade check passing,
and the final DEFs of r38. ``signoff run --release`` then gave SIGNOFF
PASS on both. The commits after 59e545d add the mutant proofs on the
repaired copy to ``make signoff`` (run on r38's build), mend two faults
of ``make ci``'s own rules that made it fail on a clean clone of 59e545d
(two streams copying the repaired sources at once, and a nested build
folder for the top's early check; CI then passed in 6 minutes on
3dc8848), and change the README and the records. Run r40 then did the
same at 5111407, where ``make signoff`` also runs the mutant proofs on the
repaired copy: exit 0 after 22 minutes, SIGNOFF PASS with ``--record`` on
both levels with ``runs/signoff.csv`` unchanged, every check and proof
passing, the final DEFs of r38, and SIGNOFF PASS with ``--release`` on
both. The flows of releases 1.0 to 2.1 run at f4d28d5.

Release 3.0 is commit f4d28d5. Run r36 rebuilt every level there from an
empty build folder with ``make signoff``, which ended with exit 0 after
101 minutes: the five released configurations as in r28, and the
83.33 MHz grade, ``zse_strip_83`` and ``zse_top_83`` with its spare
clusters drawn from its placed layout (the respare stage, r34). The
sign-off command gave SIGNOFF PASS with ``--record`` for all seven, and
``runs/signoff.csv`` stayed as it was. Every own check passed on the five
tops, the grade's spare rules and its throughput check included, and so
did the released runs on the grade's RTL and netlists at 12.0 ns, the
fix's wires and proof, the frozen table, the read-back of the views and
the mutant proofs. ``signoff run --release`` on the build of r36 then gave
SIGNOFF PASS for all seven. At HEAD, ``make grade-top-final`` builds the
grade top and ``make signoff`` all of it. The commits after f4d28d5 add
an own check of the kit's chip-level density deck (r37), which no stage of
the layouts reads, and change the README and the run records.

An earlier form of release 3.0 was commit 0866f1e (r33), signed off the
same way but with the grade top's spare plan drawn at the floorplan; its
layout missed the grade's revised spare rules, which were listed as open
there. Run r35 at c245e4f built and checked everything of the new layout,
but asked the sign-off command for ``--record`` and ``--release`` at once,
which it refuses.

Release 2.1 is commit 25c3f78. Run r28 rebuilt every level there from an
empty build folder with ``make signoff``, which ended with exit 0 after
172 minutes: both levels of release 1.0, the 1.1 ECO of the top, the
compact top with its spare clusters (the 2.1 base), the metal-only fix on
the base's routed database, and all views. The sign-off command gave
SIGNOFF PASS with ``--record`` for ``zse_strip`` (28 checks), the released
``zse_top`` (30), ``zse_top_eco`` (31), the base ``zse_top_compact`` (30)
and the fix ``zse_top_compact_eco`` (31, its [frozen] table included: no
cell added, removed, moved or resized, 23 nets rerouted, met5 and via4
unchanged, the base layers, clock tree, pins, pin order and outline
kept). Every own check passed on the four tops, and so did every released
bench run on the 1.1 RTL and netlists, every released run and
``clear_dropped`` on the fix's RTL, reference netlist and final netlists,
the comparison of the fix's wires with the base's (no held wire moved),
the fix's proof failing on a changed gate, the ECO's frozen table, the
read-back of the four tops' views and the mutant proofs. ``signoff run
--release`` on the build of r28 then gave SIGNOFF PASS for all five.
Release 2.1 is ``zse_strip`` of release 1.0, the base ``zse_top_compact``
and its fix ``zse_top_compact_eco``; the fix's layout is the one handed
over. The final layouts of r28 are those of r25 (base) and r27 (fix), and
of r23 for the partition, the released top and the ECO'd top. At HEAD,
``make fix-final`` builds the fix and ``make compact-final`` the base; to
rebuild the release exactly, check out 25c3f78 and run ``make signoff``.
The partition has no spare cells, so any fix inside a strip still needs
new base layers. The commits after 25c3f78 change the test command (the
``ci`` target and the name of the stamps' temporary file, which no stage
takes as an input) and the README, the run records and the documents.

Release 2.0 is commit e4e941d. Run r23 rebuilt every level there from an
empty build folder with ``make signoff``, which ended with exit 0 after 74
minutes: both levels of release 1.0, the ECO of the top, the compact top
and all views. The sign-off command gave SIGNOFF PASS with ``--record`` for
``zse_strip`` (28 checks), for the released ``zse_top`` (30), for
``zse_top_eco`` (31) and for ``zse_top_compact`` (30, goals included).
Every own check passed on the three tops, and so did every released bench
run on the 1.1 RTL and netlists, the ECO's frozen table, the read-back of
the three tops' views and the mutant proofs. ``signoff run --release`` on
the build of r23 then gave SIGNOFF PASS for the partition and the three
tops. Release 2.0 is ``zse_strip`` of release 1.0 and ``zse_top_compact``.
The commits from e4e941d to 9b0964d change only the README, the run
records, the documents in ``doc/``, the pictures and ``tools/README.rst``,
which no build step reads; the 2.1 work follows them. Run r24 repeated the clean ``make signoff`` at 517cc38 on a
replacement machine: exit 0 after 63 minutes, SIGNOFF PASS for all four,
every own check passing, and final layouts identical to r23's.

Release 2.0's own layout, without spares, is built by checking out
e4e941d and running ``make compact-final`` there (or ``make signoff`` for
all of it); at HEAD ``make compact-final`` builds the 2.1 base, since the
spare clusters are part of the compact top's floorplan.

Release 1.1 is commit feb531d (r19) and release 1.0 is commit 761cf6c (r15,
r16). Both stay buildable at HEAD: ``make signoff`` still builds and signs
off the released top and the ECO'd top beside the compact one, and r23 gave
the same recorded sign-off figures and final layouts for them as r19. To
rebuild a release exactly, check out its commit and run ``make signoff``.
``rtl/`` holds the RTL of release 1.0 unchanged, which the sign-off
command's lock compares.
The 1.1 and 2.0 function is the patch set in ``eco/strip_enable`` (RTL,
testbench and model), which ``make eco-sources`` applies to a copy under
``build/``; ``make eco-synth`` synthesizes that copy with the released
settings. Release 1.1 patches the released top's final database with it
(``make eco-final``, ``flow/zse_top_eco``). Release 2.0 lays that netlist
out anew in the compact outline (``make compact-final``,
``flow/zse_top_compact``): its own floorplan, H-tree and clock matching,
and the released scan, placement, routing, ECO and view stages. The
specification's sections Release 1.1 and Release 2.0 describe both, and the
design review lists ER-1 to ER-5, FR-1 to FR-3 and AR-1 to AR-3.
The 2.1 function is the patch set in ``eco/clear_dropped`` (RTL, testbench
and model), which ``make fix-sources`` applies on top of the 1.1 copy;
``make fix-synth`` synthesizes it with the released settings as the fix's
reference netlist. The 2.1 base places the clusters of
``flow/zse_top_compact/spare_plan.tcl`` at the compact top's floorplan,
and the fix (``flow/zse_top_compact_eco``) maps the change onto spares of
the base's final database, proves it before routing and routes only the
changed nets. The specification's section Release 2.1 describes both, and
the design review lists MR-1 to MR-4.
