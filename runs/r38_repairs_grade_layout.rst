r38: release 3.1, three repairs and a new layout of the grade
=============================================================

Three faults of the delivered 3.0 RTL needed RTL changes. They are a third
patch set, ``eco/repairs``, on the 2.1 copy (``eco/strip_enable``, then
``eco/clear_dropped``), and both levels of the 83.33 MHz grade were
synthesized and laid out again from it at 4 flow threads in one build
folder, stage by stage. The testbench runs below are in the repaired
testbench, at 12.0 ns.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - 3.0 RTL
     - 3.1 RTL
   * - One dense strip alone leaves at the merger's rate, since a strip was
       picked only once its previous burst had arrived whole
     - ``dense_strip``, ``dense_random``
     - 0.545 link words a cycle against 0.800 and 0.839 from the packer
       (FAIL)
     - 0.793 (99%) and 0.821 (98%), PASS
   * - A trigger rise sampled, or a ``COMMAND`` write accepted, at edge 10
       after ``rst_n`` rises starts a frame at edge 11
     - ``reset_edges`` (edges 8 to 12, pin and command)
     - ``frame_trigger first sampled high at edge 10: 1 frames started
       after the core reset, expected 0``, the same for the write (FAIL)
     - edges 8 to 10 start nothing, 11 and 12 one frame each, PASS
   * - ``enable_drained`` fails on a first frame with new enables
       triggered after a core reset, since the strips refill their
       read-ahead while the busy register still shows them idle
     - ``reset_first_frame`` (a trigger acting at each edge from 12 to 31,
       assertions on)
     - ``zse_sequencer.v:252: [ProcAssertFail] ... enable_drained`` at
       edge 14 (FAIL)
     - PASS; triggers at edges 14 to 27 start at edge 27, first request
       at 28

The repairs: each burst announcement carries ``out_burst_last`` (a new
partition port), and granting such a burst masks the strip, so the
merger grants a strip's next burst while the one before is in flight;
the sequencer hears the trigger pin and the command toggles from the
second cycle after the core reset (``core_running``); the drain also
reads the strips' and the datapath's busy flags of the cycle.
``make repair-runs-bad`` runs the four new runs on the 3.0 RTL with the
repaired testbench and requires each to fail; it did. Every other run
passes on the repaired RTL, its synthesis and the final netlists (``make
grade-released-runs``: 21 runs on each).

Layouts
-------

The partition's first layout held: setup +0.874 ns, hold +0.066 ns, 18,492
cells (18,427 in 3.0), no change to its core. The top took five layouts.

1. The flat check failed at -1.131 ns, on 51 paths from ``rst_n`` to
   ``u_link_fifo.frames_sent``, which sign-off bounds at 5.0 ns from the
   pin::

       0.444    0.793 ^ _05531_/Y (sky130_fd_sc_hd__a222oi_1)
       ...
       0.576    2.977 v _06870_/X (sky130_fd_sc_hd__a31o_2)
       0.323    3.774 v load_slew2803/X (sky130_fd_sc_hd__buf_6)
       ...
               -1.207   slack (VIOLATED)

   Synthesis had merged the core reset's scan bypass (``scan_mode ? rst_n
   : stretch[7]``) into an ``a222oi`` with a consensus term, ``!rst_n &
   !stretch[7]``, which ``scan_mode`` at 0 does not cut, so the timer saw
   ``rst_n`` on the whole core reset tree. The flow's own view counts that
   budget from the registers' clock and left the path alone; the ECO stage
   with the sign-off bound (``RESET_BOUND``) found it and made no change,
   with the core 96.4% full.
2. Giving every stage the bound, with the maximum input delay taken at the
   pin and the minimum from the reference register, made two input delay
   sets: setup -6.5 ns and hold -5.4 ns at the clock tree. It was taken out;
   only the ECO stage keeps the bound. The spare plan of that layout found
   no site for two sequencer registers (``busy``, ``credit_pulse[0]``) that
   placement had put 230 um from any place beside the control logic.
3. The bypass multiplexers became a wrapper of one kit cell
   (``zse_scan_mux``, kept whole in synthesis), which the case analysis
   cuts. The reset paths left the worst list. The spare plan then failed
   on a framer register placed in an SRAM gap, and once a control register
   in a gap or beyond the channel reach of the control logic was reached
   as any register, the layout finished with flat setup -0.068 ns, from
   ``u_strip0/busy`` through the drain to ``frame_tag``, and one redundant
   spare cluster.
4. The frame information now loads in every cycle that wants a start, so
   the held start drives fewer loads. Its layout failed in the respare
   stage: no free site for a flop within 40 um of a cluster in the pin
   rows, which the request registers fill. Spreading such a cluster to
   150 um finished the layout (flat setup +0.040 ns) but made its
   neighbour redundant, so it was taken back.
5. Drawn from a placed layout, a pin-row cluster now stands only where its
   cells and flops find free sites within 40 um clear of the keep-outs.
   This is the final layout: 29 clusters, 590 cells, 4,182 um2, every
   spare rule met.

Results
-------

Sign-off with ``--record`` gave SIGNOFF PASS on both levels: zse_strip_83
with 28 checks in 5 min 21 s and zse_top_83 with 30 checks in 7 min 33 s.
``make signoff-checks-grade`` passed on the same layouts: own checks PASS
(the grade's spare rules included), 21 runs on RTL, synthesis and final
netlists, the views' read-back, the throughput check and its bad form on
mutant 97 (moderate 4,743 Mb/s), and the density deck and its bad form.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 (r31, r34)
     - 3.1 (r38)
   * - Partition setup and hold
     - +0.868, +0.059 ns
     - +0.874, +0.066 ns
   * - Top setup, sign-off and flat
     - +0.272 ns, framer CRC
     - +0.175 and +0.185 ns, strip ``busy`` through the drain
   * - Top hold, sign-off; flat shift at ss
     - +0.120; +0.243 ns
     - +0.140; +0.158 ns
   * - Insertion and skew at ss
     - 5.554, 0.541 ns
     - 5.607, 0.640 ns
   * - Tap spread and table error at ss
     - 0.002, 0.007 ns
     - 0.001, 0.005 ns
   * - Top cells, synthesized
     - 6,803
     - 6,795
   * - Top cell area at sign-off
     - 131,425 um2
     - 134,658 um2
   * - Hold buffers, partition and top
     - 2.61%, 3.42%
     - 2.47%, 4.10%
   * - Spare clusters
     - 31, 631 cells, 4,478 um2
     - 29, 590 cells, 4,182 um2
   * - Overflow, after global route and repair
     - 559, 589
     - 21, 24
   * - SRAM address and mask slew at ss
     - 0.070 ns
     - 0.087 ns
   * - Idle power at ss and tt
     - 1.90%, 1.27%
     - 1.87%, 1.24%
   * - Workload power (sign-off)
     - 195.8 mW
     - 195.0 mW
   * - Static drop, top
     - 0.417%
     - 0.414%
   * - ``workload``, ``moderate``
     - 5,323, 5,300 Mb/s
     - 5,325, 5,310 Mb/s
   * - One dense strip alone
     - 0.545 words a cycle
     - 0.793 words a cycle

Not checked or left open
------------------------

- The sign-off mutant check's survivors are 9 and 97 at the partition and 4
  and 17 at the top: the lock-up latch mutants, the frame queue's
  ``load_second`` and the packer's third stage. The own throughput check
  kills 97. After commit 59e545d, ``make grade-mutant-proofs`` ran the
  project's proofs on the repaired copy on this build: ``lockup_open`` and
  ``lockup_invert`` proved by the equivalence checker, ``frame_queue_pop``
  by k-induction (context, pair and cover passed), in 2 min 40 s; and
  ``make grade-mutant-proofs-bad`` refused its three output-changing
  mutants with a difference or a trace, in 22 min 41 s. The formal cell
  models gained the kit multiplexer that the reset bypass wrapper
  instantiates.
- The edges after a core reset in the interface (``STATUS[1]`` from edge
  14 to 26, the gates closed at edge 34) were measured with a probe
  simulation of the repaired RTL that is not in the repository; no bench
  run checks them.
- ``make grade-own-checks-bad`` and ``make grade-check-floorplan-bad``
  ran on this build after the final layout and every check failed on its
  bad input, among them the spare rules' redundant cluster, spare among
  the control logic, spare in a gap, mouth spare and untied spare. No bad
  layout tries the new branch for a control register in a gap or beyond
  the channel reach of the control logic.
- The flow's own view still reads -0.313 ns after the ECO stage, on paths
  into scan data pins (``u_link_fifo.link_data[63]/SCD``) timed at the core
  clock with ``scan_en`` free, which functional mode does not have; shift
  mode at 20 MHz meets them by 12.8 ns in the flat check.
