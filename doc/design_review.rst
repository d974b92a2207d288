Abidjan-ZSE design review
=========================

The architecture plan was read against the requirements before design work, by
working concrete cases through it: area and pins against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the
hazards of the design. Rows DR-1 to DR-11 were found by that reading of the
plan, and SR-1 to SR-4 by a second reading of the plan. GR-1 to GR-3 come from
reading the stream port of the Abidjan-ZSE interface, which replaced the plan's
burst flag with grants, and the merger that serves it. CR-1 to CR-6 are the
findings that held when the signed-off layouts of r11 and r12 were read again
for closure. ER-1 to ER-5 come from reading the release 1.1 change, the
strip enable, against the specification before its RTL was written, and
FR-1 to FR-3 from reading the signed-off release 1.0 again for that release.
AR-1 to AR-3 come from reading the release 2.0 plan, the compact top,
against the 1.x specification, run records, top scripts and the SRAM's
LEF before its floorplan was written. TR-1 to TR-5 come from
reading the release 3.0 plan, the 83.33 MHz speed grade, against the
requirements and the whole plan; TR-1 was checked against the released
constraints and the sign-off command's port-budget rule, is not a fault
and is kept with its reason. GR-3 and RR-1 to RR-2 are faults of the
delivered 3.0 RTL against the requirements and the interface, which
release 3.1 mends. Each row gives the
failing case, the fix now in the design and the test or run that covers it. A
run marked open has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - The plan's strip port had no word count, so the merger could not fill a
       count into a burst header. Waiting on a burst of a sparse strip let the
       dense strips fill, their credits reached zero, the sequencer stopped and
       the block deadlocked.
     - Each packer writes its own burst header every ``BURST_WORDS`` payload
       words, with no count, and the last burst ends at the end code. The
       merger forwards only whole bursts, granted as in SR-1.
     - Bench runs ``sparse_dense`` and ``workload``
   * - DR-2
     - high
     - Strip 0 is still sending frame f while strip 1 already has words of
       frame f+1. Round robin sends them inside frame f, ahead of its trailer
       and into its word count and CRC.
     - After a strip's ``last`` word the merger masks that strip until all
       four ``last`` words and the trailer have gone.
     - Bench run ``back_to_back``
   * - DR-3
     - high
     - The gates close on "no frame and FIFOs empty" while the last words and
       the trailer are still in the merger, framer, link FIFO read pipeline or
       link register. With ``link_ready`` low the frozen ``link_valid`` offers
       the same trailer in every cycle.
     - Busy is the OR of every valid bit in both gated branches,
       ``link_valid`` included. The gates close after 8 idle cycles with no
       frame running, no trigger pending and every credit back, where the
       plan had about 4. A clear that comes while the gates are closed is
       held in the always-on branch.
     - Bench run ``gate_close``, RTL assertion that a closed gate never meets
       a valid bit
   * - DR-4
     - high
     - A core reset pulse shorter than the matrix latency releases the strips
       before the beats of requests in flight arrive. They become groups of
       the next frame, every later group meets the wrong occupancy, and a
       surplus beat overfills the input buffer.
     - The internal core reset is held for 10 cycles after ``rst_n`` rises
       (8 stretch flops behind the 2 synchroniser flops), where the plan had
       8. The top's credit counters stay in reset until the strips' last
       credit pulses have arrived.
     - Bench run ``short_reset``, RTL assertion on the credit count bound
   * - DR-5
     - medium
     - The credit loop is 8 to 9 cycles against the plan's 8 credits, so an
       empty frame takes 1,152 cycles and not 1,024.
     - The loop is counted at 9 cycles, and credits and input buffer are 11.
     - Bench run ``empty_frames``, RTL assertion on the credit count bound
   * - DR-6
     - medium
     - The SRAM Liberty limits the address and mask transition to 0.04 ns. A
       register or ``buf_16`` gives 44 to 72 ps at ss, and the pins lie on
       three or four sides of each macro.
     - Each such pin has its own ``clkinv_16`` in the SRAM wrapper, placed by
       script within about 10 um, and the register before it holds the
       complement. SRAM timing is typical-only and marked as an estimate.
       The inverter still gives 0.03 to 0.08 ns at ss by its Liberty, so
       0.04 ns is not met in every case. The project holds these pins to
       0.10 ns and lists them as macro pins in sign-off.
     - Slew at the SRAM pins at ss from the sign-off timing reports of the
       routed top (r09): at most 0.087 ns on every address and mask pin that
       switches, and 0.166 ns on the link SRAMs' mask pins, which are tied
       high through their inverters and never switch. The sign-off
       electrical check holds all of them to the SDC's limit as listed macro
       pins. The 0.10 ns rule is missed on the constant mask pins, which is
       listed as open.
   * - DR-7
     - medium
     - A flip-flop divider puts the AXI sinks 1.1 to 1.5 ns away from every
       other sink, so the skew or the insertion limit fails.
     - ``clk_axi`` is a clock gate on ``clk`` that opens on alternate cycles,
       and ``s_axi_aclk`` comes from a toggle register at its pin.
     - ``make check-clock-tree`` on the final layouts (r10): insertion 5.08
       ns and skew 0.39 ns at ss over every register and SRAM clock pin.
       Flat hold at ff by ``make check-flat-timing`` (r10): +0.072 ns
   * - DR-8
     - medium
     - Both resets are asserted at power-on and the AXI reset is released
       first. An AXI synchroniser on a stopped ``clk_axi`` never releases, or
       a divider released straight from the pin gives a runt pulse on
       ``s_axi_aclk``.
     - The AXI reset is also synchronised into ``clk``. The half-rate enable
       register is reset only while both ``clk``-domain resets are asserted.
     - Bench run ``power_on``
   * - DR-9
     - medium
     - A partition signed off with an ideal clock at its pin pads matrix-input
       hold by about 0.2 ns, but flat at ff the bus needs about 1.6 ns. The 836
       matrix inputs fail and the top has no room for about 33,000 um2 of
       delay cells.
     - The partition's budgets take the H-tree tap arrival at each corner as
       the clock latency at its pin, so the partition pads its own inputs.
     - Flat hold at ff by ``make check-flat-timing`` (r10): +0.072 ns.
       Hold-buffer area by ``make check-hold-area`` (r10): 2.54% in the
       partition, 2.52% at the top
   * - DR-10
     - medium
     - The long skip code holds 1,024 values, but the end code must reach
       group 1,024 from group -1. An empty strip frame, the commonest case,
       cannot be ended.
     - The long skip holds the distance less 9 (9 to 1,032).
     - ``model/test_model.py``, bench run ``empty_frames`` with the model's
       cases
   * - DR-11
     - low
     - Three SRAM rows under 780 um partitions in a 2,250 um outline leave
       200 um of height for every channel, where about 280 um is needed at 70%
       track use.
     - The outline estimate is 2,240 x 2,330 um, still roughly square, and is
       fixed from the measured partition size.
     - Global route of the top (r07): 58 gcell edges over their derated
       capacity after repair, and a detailed route with no violation
   * - SR-1
     - high
     - With ``OUT_FIFO_DEPTH`` 24 and ``BURST_WORDS`` 22, the plan's
       ``out_burst_ready`` is registered in the strip and again at the top.
       The merger decides the next grant from a flag that is two cycles old,
       and in the last two cycles of a burst the flag still counts words of
       the burst that is leaving. It grants a burst that is not complete and
       waits on the strip in mid-burst. The other strips fill, their credits
       stop the sequencer, the waiting strip gets no more groups, and the
       block deadlocks.
     - The flag is replaced by counted pulses. The strip pulses
       ``out_burst_done`` with ``out_burst_len`` when a burst's final word
       enters its FIFO, and the merger grants each announced burst once with
       ``out_grant``.
     - Bench run ``sparse_dense``
   * - SR-2
     - high
     - The first-frame flag was not tied to its frame. When a clear comes
       while frames wait behind a stalled link, the flag goes into the header
       of the wrong frame, and the decoder rebuilds that frame against the
       wrong occupancy.
     - Each burst header carries the frame number, tag and first-frame flag,
       and the framer builds the frame header from the first burst header of
       the frame.
     - Bench run ``commands``
   * - SR-3
     - high
     - An asynchronous reset assertion reaches clock gates and configuration
       registers that feed logic not in reset. The gates can give runt pulses,
       and logic can run with part of its configuration reset.
     - Each pin acts asynchronously only on the first stages of its
       synchronisers, and every other register resets synchronously. The
       outputs that must drop at once are gated with the first-stage output.
     - The sign-off crossings check with the reset scheme on the top's
       netlist, which finds where each reset pin reaches (passed on the placed
       top). The bench runs ``short_reset``, ``core_reset``, ``axi_reset`` and
       ``power_on`` show only the function, since a simulation without delays
       cannot show a runt pulse.
   * - SR-4
     - medium
     - With ``BURST_WORDS`` up to ``OUT_FIFO_DEPTH - 2`` a strip's FIFO holds
       one burst. At moderate occupancy, about 0.3 words per group in each
       strip, a strip holding an announced burst stalls and stops the
       sequencer, and the link is idle about a quarter of the time.
     - ``BURST_WORDS = OUT_FIFO_DEPTH/2 - 1``, so the FIFO holds two whole
       bursts with their headers.
     - Bench run ``moderate``
   * - GR-1
     - high
     - The merger grants ahead so that bursts follow with no idle cycle. A
       room check that looks only at the link FIFO misses the words already
       granted but not yet written, and with ``link_ready`` low the FIFO
       overflows and words are lost.
     - Each grant reserves its burst, and a frame's first grant also the
       header and trailer. The merger grants only while the reservation
       leaves room for the longest burst the port can announce, with a header
       and a trailer. RTL assertion that the reservation stays within 512
       words.
     - Bench runs ``gate_close`` and ``commands``
   * - GR-2
     - high
     - The merger spaces its grants by the announced burst lengths and does
       not watch the strips' outputs. If one strip answered a grant later
       than another, two bursts would overlap at the merger and words of one
       would be lost.
     - Every strip sends its burst a fixed two cycles after the grant, on
       consecutive cycles, and holds further grants in a count. RTL
       assertion that at most one strip delivers a word per cycle.
     - Bench runs ``sparse_dense`` and ``workload``
   * - GR-3
     - medium
     - A strip picked only once its previous burst has arrived whole (the
       arrival being the first sign of ``last``) leaves one dense strip alone
       five idle cycles per 6-word burst: 0.546 link words a cycle against
       its packer's 0.800, so a detector triggered at the packer's rate drops
       about a third of its triggers whenever one strip is hot.
     - Each announcement carries ``out_burst_last``, and granting that burst
       masks the strip, so its next burst is granted while the one before is
       in flight (release 3.1).
     - ``dense_strip`` and ``dense_random`` hold a lone dense strip to 95% of
       its packer's rate and fail on 3.0's RTL (r38)

   * - CR-1
     - medium
     - The link SRAMs' ``wmask0`` pins read 0.166 ns at ss against the
       specification's 0.10 ns (r09, r12). They never switch, yet each had a
       ``clkinv_16`` fed from one tie cell shared across the top through a
       repair buffer, so the inverters saw a slow edge. No own check held the
       rule.
     - The RTL ties the pins, and the floorplan gives each constant address or
       mask pin a tie cell of its own beside it. ``make check-sram-slew``
       reads every address and mask pin of the six SRAMs at ss with the
       routed parasitics.
     - ``make check-sram-slew`` (r13: 0.071 ns, masks tied; r15)
   * - CR-2
     - medium
     - The flow repaired timing only before detailed routing. A violation
       that showed only with the extracted wires could be mended only by
       routing the level again.
     - An ECO stage at both levels repairs what fails against the extracted
       wires, legalises with the unchanged cells locked and reroutes the
       changed nets.
     - ECO stage logs (r13: a trial rerouted eight nets with no DRC fault;
       r15)
   * - CR-3
     - medium
     - The tap table of the partition's constraints disagreed with the routed
       top (typical 1.70 ns against 1.525 ns measured on r12), and the taps
       moved by up to 0.6 ns at ss between builds, since the H-tree is
       padded to the top's datapath branch. The partition's layout read the
       table, so a new figure meant a new partition layout and a new top.
     - The table holds the final top's taps at ss, tt and ff. Only the
       partition's sign-off and timing sessions read it. The clock-tree
       check fails where a tap differs from it by more than 0.05 ns.
     - ``make check-clock-tree`` at ss, tt and ff (r13; r15)
   * - CR-4
     - low
     - Idle power was reported at tt only, while the targets are stated at
       ss, 1.60 V, 100 C.
     - The idle-power check reads both corners, each with its own library and
       parasitics, and holds both to 15%.
     - ``make check-idle-power`` (r15)
   * - CR-5
     - medium
     - Flat timing applies the top's 1.0 ns slew limit to the whole block,
       and 44 pins in each partition read up to 1.13 ns there, while the
       partition's own constraints left the cells' 1.5 ns.
     - The partition's constraints set the same 1.0 ns limit.
     - Sign-off electrical check of ``zse_strip`` (r13, r15)
   * - CR-6
     - low
     - Five mutants survived the sign-off mutant check with reasoning only
       (top 5, 17 and 108, partition 9 and 15), one of them backed by a
       bounded proof that the project did not keep.
     - Two new checks catch 108 (a one-cycle core reset in scan mode behind
       a stalled link) and 15 (where requests stop behind a stalled link).
       The other three are proved equivalent in the block, by k-induction
       for the frame queue and by the equivalence checker for the two
       lock-up latch mutants, and each proof is refused on a mutant that
       changes an output.
     - Bench runs ``short_reset`` and ``empty_frames``, ``make
       mutant-proofs`` (r15)

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - ER-1
     - high
     - Stream ports have no ready, so a strip sends a burst only when
       granted. With ``STRIP_EN`` at 0xE, strip 0 is never granted, its
       last word never comes and no trailer is written. Its FIFO fills
       within six empty frames, credits fall to 0 and the sequencer stops
       for every strip.
     - The merger grants every burst that a disabled strip announces, in
       round-robin order with its own count of words in flight, reserves
       no link FIFO room for it and keeps its words out of
       ``merged_valid``. The last-word mask stays, and the framer counts
       every strip's last word.
     - Bench run ``strip_off``: each strip left out alone, fully hit, half
       hit and empty, and all four, with a frame-completion watchdog; the
       decoder holds the header enables, word count, CRC and the enabled
       strips (r19)
   * - ER-2
     - high
     - The sequencer serves all four strips together, so a disabled strip
       still sets the frame rate through its packer. Strip 3 fully hit
       takes about 4,700 cycles a frame, and the other three stay at about
       16 kHz of frames instead of 73 kHz.
     - The top forces a disabled strip's hit bits to zero from the first
       beat of the first frame that disables it, so its partition codes
       empty frames. It rejoins only at a first frame.
     - Bench run ``strip_rate``: 1,024 cycles a frame with strip 3 fully
       hit and left out, against 1,024.2 all sparse; flat timing of the
       ECO'd top at ss and ff on the matrix inputs (r19)
   * - ER-3
     - medium
     - With every strip disabled, ``CONTINUOUS`` set and ``link_ready``
       low, each frame writes a header and trailer without a grant, so no
       room or trailer check runs. Frame 7's trailer overwrites frame 3's
       entry about 8,200 cycles after the trigger and the link is
       misframed from then on.
     - A frame with no enabled strip reserves its header and trailer at its
       first grant and waits for room and a free trailer entry, and the
       drop of its strips' last words waits for that.
     - Bench run ``strip_off``: every strip left out, ``CONTINUOUS``,
       ``link_ready`` low for 20,000 cycles, 15 frames started, then every
       header and trailer counted in order; the link FIFO's trailer queue
       assertion (r19)
   * - ER-4
     - high
     - Sampled on the gated datapath branch, the enables miss a frame
       started from idle: ``start`` is high at AXI edge a, the gate's first
       pulse is at a+2, and the register keeps 0xF until the next first
       frame.
     - The sequencer samples the enables at ``start`` beside ``frame_tag``
       on the always-on branch, and the merger's and framer's copies load
       at ``frame_start``.
     - Bench run ``enable_timing``: gates closed, ``STRIP_EN`` at 0x7, then
       ``CLEAR`` with ``TRIGGER``; header bits 36:33 and ``STATUS`` [8:5]
       read 0x7 (r19)
   * - ER-5
     - medium
     - Sixteen new flops in one chain make its length 283 or 284 against
       267 or 268, which fails the floorplan and scan check (spread at most
       1), and the scan shift check reads a stitching report that the ECO
       does not rewrite.
     - Each new flop goes after the nearest flop of a chain that is shortest
       so far, so all eight chains grow, and the patch stage writes the
       stitching report again.
     - The floorplan and scan check and the scan shift simulation on the
       ECO'd top (r19: chains of 2,921 to 2,926 flops)
   * - FR-1
     - medium
     - Release 1.0 signed off the top's static drop with every met5 strap
       held at the supply along its whole length. Met5 is the top layer and
       the block covers it, so a chip reaches those straps only at the
       outline's left and right edges.
     - Sign-off feeds each met5 strap at both ends, from points generated
       from the final layout. The lowest VDD strap reaches neither edge and
       is fed through the met4 grid. The partition keeps its met4 pins as
       its feed: fed only at the via rows that the top places on them, its
       drop rose from 0.0074% to 0.0083% (VDD) and 0.0063% to 0.0071% (VSS).
     - ``make check-power-sources`` and the sign-off drop check of both
       tops (r19: 0.372% at worst on each)
   * - FR-2
     - medium
     - The top's ECO stage read its worst setup at +0.396 ns where sign-off
       read +0.767 ns (r15). The stage's worst was a scan input that
       sign-off's functional mode leaves out, and the router's own
       extraction put sign-off's framer path 0.206 ns lower.
     - The ECO stage and the final views extract as sign-off does, and the
       framer path now reads within 2 ps of sign-off. The different worst
       path of the stage is stated in the specification.
     - ECO stage of both tops against sign-off (r19: the stage read +0.308
       ns on the released top and +0.302 ns on the ECO'd top, sign-off
       +0.767 and +0.762 ns)
   * - FR-3
     - low
     - The top's setup fell from +1.066 ns (r12) to +0.767 ns (r15), the
       worst path moving into the framer (``word_header`` to ``crc[19]``).
     - No change of the framer: synthesis maps its CRC network anew when any
       input of the flat top changes. The link SRAM mask tie (c9a5d27) or
       the partition's new views alone each moved the estimate at
       ``crc[19]`` from -1.156 ns to -2.007 or -1.831 ns. The data path grew
       from 31 to 36 gates (0.286 ns), and the clock took 0.032 ns.
     - Resynthesis of the r12 and r15 tops, one input changed at a time


.. list-table:: Release 2.0
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - AR-1
     - high
     - Every SRAM has met3 pins on both sides (``addr0[2:8]``, ``csb0``,
       ``web0``, ``clk0`` on the left, ``addr1[2:6]``, ``csb1`` on the
       right). Two channels of about 84 um between three SRAMs leave the
       outer SRAMs 0.87 um from the core edges, inside their halo, with no
       ``clkinv_16`` site within 10 um of their side pins. One wide channel
       puts two SRAMs a halo apart with no row between their side pins.
     - Four gaps in each row, at the core edges and two inner ones, aligned
       in both rows, with rows in every gap. Their widths follow the first
       global routes (40.02, 50.14, 54.74 and 24.84 um), each upper write
       port faces the less loaded gap and its data registers stand at that
       gap's mouth.
     - Floorplan and scan check of the compact top (gaps, halos, rows within
       10 um of all 96 side pins, soft blockages) and SRAM pin slew at ss
       (r23); global routing of the first compact floorplans (r20: 1,761 to
       2,235 overflowing edges with equal gaps, 91 with the final ones)
   * - AR-2
     - high
     - The released trees stage pads each branch to the latest one in whole
       clock buffers and aims at the datapath branch, not the table, so a
       tap lands 0.18 ns below to 0.15 ns above its aim. The compact top may
       not rewrite the table, since the partition is reused, and it changes
       the trunk and the datapath tree.
     - The compact top's own matching step aims the partition chain at the
       table at ss and ff and the top branches at the table's tap plus the
       partition's own mean, resizing chain cells from ``clkbuf_1`` to
       ``clkbuf_16``, and fails if a top branch builds later. A second step
       after routing trims the partition chain on extracted wires.
     - Clock-tree and tap check of the compact top at ss, tt and ff, and
       flat hold at ff (r23)
   * - AR-3
     - high
     - The 1.0 channels' 280 um were a routing budget for SRAM drivers,
       capture and link registers. The logic of the 1.0 middle column
       (about 109,000 um2, 176,000 um2 at the placement density, 79 um over
       the core width) has no place in it, and with it the die is about
       2,030 um high, over a goal that left 5.8 um.
     - The height takes 80 um more for the logic's rows, given to the
       channel under the partitions (180 um), and the area goal is
       4,600,000 um2. One more row keeps the height at 0.9 of the width:
       2,258.60 x 2,032.80 um, 4,591,282 um2.
     - Die area goal of the compact top's sign-off and its row utilization
       (r23); placement density and global routing of the first compact
       floorplans (r20)

.. list-table:: Release 2.1
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - MR-1
     - high
     - The compact top routes signals on met1 to met5 and its H-tree legs
       are met5 wires. The released reroute routes up to met5, mends
       antennas with new ``diode_2`` cells and a detailed placement, and
       inserts fill again. A fix net of a few hundred um at the left end
       of the channel under the partitions is given met5 and breaks the
       frozen met5 and via4 layers, and a new diode breaks the base
       layers.
     - Only the changed nets are routed, on met1 to met4, with every other
       wire held. Antennas are mended by a layer jump or one of the two
       spare diodes of a cluster. No cell is added, moved or resized and
       the fill stays. ``signoff run --only frozen`` runs on the routed fix
       before the GDS.
     - Sign-off [frozen] of ``zse_top_compact_eco`` (base layers, clock
       tree, met5 and via4), its antenna and routing checks, and ``make
       check-fix-wires`` (r26: one held net moved 0.34 um on met2; r27:
       frozen PASS, 0 cells added, no held wire moved; r28: the same in
       the clean ``make signoff`` and the release run)
   * - MR-2
     - high
     - ``triggers_dropped`` is a 16-bit saturating counter with its reset
       in each bit's D logic. A mapper that copies changed cones needs a
       new driver for each of the 16 D pins plus the toggle, the crossing
       and the ``ID`` term, at least 23 gates at the left end, while a
       cluster clears about three bits and far spares take 300 to 700 um
       nets through the congested gaps.
     - The mix is sized from a worked 16-bit field clear (six two-input
       gates and two MUX2 per cluster), clusters stand within 75 um of the
       control registers, and the fix gates the field's existing reset
       term once and moves its loads. Nearest is measured by route length.
     - The fix's record: spares used by type, nets rerouted, longest new
       net, setup and hold at ss and ff (r26: ten spares in two clusters,
       23 nets, about 200 um)
   * - MR-3
     - medium
     - Three clocks meet at the left end. A mapper that picks flops by
       cell type puts the AXI toggle on a datapath spare, where
       ``write_accept`` lasts two core edges, so the toggle flips twice,
       and with the gates closed it is not clocked at all. The sequencer's
       copy on a ``clk_axi`` spare makes the clear last two core cycles.
     - Each cluster has a spare flop for each clock with registers within
       1.5 times its reach, each on a branch of that clock. A new flop
       takes a spare on the clock net that the reference netlist gives it,
       and the mapped netlist is proved equivalent to the patched RTL
       before routing.
     - Floorplan and scan check (spare flops on their named clocks); the
       fix's equivalence proof before routing and at sign-off; bench run
       ``clear_dropped`` with the gates closed (r26)
   * - MR-4
     - medium
     - 2% of the top's cell area is 17 to 21 clusters, while a 150 um reach
       along the channels needs about 25, and the ``write_address_n``
       registers in the gaps stand 160 to 190 um from any legal site.
     - A greedy cover of the 2.0 layout's registers and of every 5 um of
       each channel gives 38 clusters (10, 13, 14 and 1 by region), 5,450
       um2 with scan flops. The gap reach is 215 um, since the farthest
       gap register is 214 um from a legal site.
     - Floorplan and scan check of the base (farthest channel register
       143.8 um, gap register 208.9 um, runs r25 and r28); the base's
       sign-off and own checks

.. list-table:: Release 3.0
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - TR-1
     - none (read as high)
     - Counted from the clock edge at the pin, the matrix request outputs
       (6.0 ns) launched from registers with about 5.25 ns of insertion
       at ss keep 12.000 - 0.4 - 6.0 - 5.25 = 0.35 ns for the register's
       clock-to-output of about 0.45 ns and the wire.
     - Not a fault. The top's port delays count from the mean clock
       arrival at its registers (``at_mean_arrival``), so the insertion
       cancels except the port register's offset from that mean, which
       the sign-off clocks check holds within 300 ps (500 ps with
       macros). The request outputs keep 5.6 ns and the link outputs
       6.3 ns from the mean.
     - Sign-off timing and clocks checks of ``zse_top_83``; the
       specification's table of top port paths at the grade (r29, r32)
   * - TR-2
     - medium
     - Sharing each crossing's 1.333 ns cut by wire length gives the top's
       side of the matrix inputs about 0.33 ns of it, while the 1.1 strip
       enable gate leaves the top about 0.27 ns of its 7.0 ns, so the
       top's side goes to -0.06 ns although the partition's side has more
       than 4 ns of slack.
     - Each cut goes to the side with the slack in the 2.1 layouts. The
       matrix inputs keep 7.0 ns at the partition pin and the partition
       takes their cut; every other crossing's budget falls from 8.0 to
       6.667 ns, since the top's side had the larger slack there.
     - The specification's partition budgets at the grade (r29); port
       budgets of ``zse_strip_83`` and ``zse_top_83`` at sign-off; flat
       timing across both levels
   * - TR-3
     - medium
     - A ``make signoff`` split into one run for the grade and one for the
       released levels never gives the single run that passes at every
       level.
     - One ``make signoff`` builds every level, the released ones and the
       grade's side by side at pinned thread counts, and runs the sign-off
       command on all seven configurations.
     - The release's clean ``make signoff``: r33 at 0866f1e, and r36 at
       f4d28d5 with the spares drawn after placement (exit 0, SIGNOFF PASS
       for all seven, own checks PASS on all five tops)
   * - TR-4
     - low
     - At about 0.116% of cell area per cluster, 3% allows 25 clusters;
       removing the three redundant pairs leaves 35 (about 4.0%), and new
       keep-outs push clusters away from their registers, which adds
       clusters. Keeping clusters out of the control logic's rows also
       contradicts the rule that clusters stand denser by that logic.
     - The area follows from the count and is reported against 2.1's
       4.4%. The control logic's clusters stand in the rows beside it,
       not among its cells.
     - The grade's spare figures and its floorplan and scan check with the
       grade's rules and their bad layouts (r30); global-route overflow
       against 2.0 and 2.1 (r30, r32). A plan placed at the floorplan
       missed two of those rules on the layout that it made (r32), so the
       clusters are drawn again after placement from the placed layout of
       the same run, and the check passes on the final layout (r34)
   * - TR-5
     - low
     - "Every port path loses 1.333 ns" is wrong for AXI, whose budget
       falls from 14.667 to 12.0 ns, while ``clk_axi`` paths lose
       2.667 ns. A worst-path view at -1.333 ns misses any 2.1 AXI path
       with less than 2.667 ns of slack.
     - The starting point is given by clock group (``clk`` -1.333 ns,
       ``clk_axi`` and the AXI ports -2.667 ns, the SRAM half-cycle
       capture -0.667 ns), and every 2.1 path group is listed at the
       grade.
     - The grade's first timing record, by path group (r29)
   * - RR-1
     - medium
     - The trigger pin's samples and the command toggles' copies follow
       their inputs through the core reset, so a rise sampled at edge 10
       after ``rst_n`` rises, or a ``COMMAND`` write accepted at AXI edge
       10, is compared after the reset ends and starts a frame at edge 11.
     - The pin and the commands are heard from the second cycle after the
       core reset ends (release 3.1).
     - ``reset_edges``, at edges 8 to 12 for the pin and the command, fails
       on 3.0's RTL (r38)
   * - RR-2
     - medium
     - After a core reset the strips refill their frame-buffer read-ahead by
       themselves, while the busy register still shows them idle, so a first
       frame with new enables triggered at edge 14 starts with the strips
       busy and the assertion ``enable_drained`` fails on legal input.
     - The drain also reads the strips' and datapath flags of the cycle, so
       such a start waits until the read-ahead ends; a start before the flags
       show it is harmless, since the read-ahead carries no frame data.
     - ``reset_first_frame``, a trigger acting at each edge from 12 to 31
       with the assertions on, fails on 3.0's RTL (r38)

The same readings found these parts of the plan sound: the 4-cycle frame-buffer
round trip and the half-cycle read capture, the row layout with two-byte masks,
read-ahead that never meets a written row across the frame wrap, the 284-bit
record bound, the H-tree symmetry with about 4.2 to 4.8 ns of insertion, the
port budgets at ss, the packer loop, the 64-bit CRC in one cycle, the partition
pin pitch, lock-up latches at 20 MHz, the split of the static drop and idle
power with gates at the root. With counted pulses a strip never stops with a
FIFO that holds no announced burst, since a partial burst is shorter than half
the FIFO.

The reading of the release 2.0 plan found these parts sound: the released
width with a width over height near 1.1, the four-cycle round trip of the
lower frame buffer with its half-cycle capture beside ``dout1``, the
lengths of the stream, credit and link paths, the edge-fed drop with the
SRAMs in two rows, the tap spread, insertion and skew with the taps at the
table, met5 gaps for a horizontal trunk leg, the trunk behind the partition
gate in idle, and scan shift with the partitions unchanged.
