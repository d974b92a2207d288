r33: clean make signoff of release 3.0
======================================

``make signoff`` in a fresh clone of commit 0866f1e, with ``build/``
linked to an empty folder, 4 flow threads and ``-j 8`` for the sign-off
command. The released levels (both levels of 1.0, the 1.1 ECO, the 2.1
base and its fix) and the 83.33 MHz grade built side by side, each stream
in order, and were done with their views after 18 minutes. The sign-off
command then ran on the seven configurations one at a time with
``--record``, while the released tops' checks and the grade's checks ran
beside it. It ended with exit 0 after 155 minutes. Release runs
(below) ran beside it for part of the time, so it is longer than the run
alone would take.

A first clean run at c6b4df7 stopped after 16 minutes: under the
two-stream make the fix's stages inherited its jobs and asked for the map
stage's netlist, a side output of its database with no rule of its own,
before the map stage had run. Commit 0866f1e runs each stream's steps in
makes of their own at ``-j 1``.

::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_top_compact: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS zse_top_compact_eco: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS zse_strip_83: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top_83: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS          (released top, ECO'd top, 2.1 base, 2.1 fix)
    zse_top_83/floorplan-top is open in signoff/pending
    own checks OPEN          (grade top: every check passes but the grade's spare rules)
    released runs on the fix PASS   (2.1: rtl, synth and final, clear_dropped included)
    released runs on the fix PASS   (grade, at 12.0 ns: rtl, synth and final)
    wires PASS               (0 held nets changed, 23 nets rerouted)
    the proof failed on the changed gate, as it must
    released runs on the ECO PASS
    frozen table PASS
    top views PASS           (five times)
    lockup_open: proved
    lockup_invert: proved
    frame_queue_pop: context, pair and cover passed
    make exit 0

``--record`` left ``runs/signoff.csv`` as it was: every figure equals the
recorded one, the grade's from r31 and r32.

The final DEFs of the released levels have the MD5 sums of r28 (partition
98e8b34e, released top 951c8a48, ECO'd top fcd00926, base fb88775e, fix
16df9df1), so the changes to the scripts that they share (the spare
stage's keep-out lines, the top ECO stage's routing of nets left open, the
floorplan's ``STRIP_CORE`` and the compact top's ``HALF_RATE_GATE`` and
``TOP_CLOCK_BUFFERS``, which the released levels do not set) left them as
they were. The grade's final DEFs are those of r31 and r32 (partition
63ae9a5e, top 9ce9efe6).

Release bars
------------

``signoff run --release`` on the build of r33, each with its own
``--out``, the five released configurations started as each one's run of
``make signoff`` ended, at ``-j 4`` to ``-j 6``::

    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS zse_top_compact: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS zse_top_compact_eco: 32 passed; not applicable: rebuilt, faults

The grade's two ran on the build of r31 and r32, whose final DEFs are the
same by MD5, before the clean run ended::

    SIGNOFF PASS zse_strip_83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top_83: 31 passed; not applicable: frozen, rebuilt, faults

After the clean run they ran again on r33's own build, side by side at
``-j 7``, with the same verdicts::

    SIGNOFF PASS zse_strip_83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top_83: 31 passed; not applicable: frozen, rebuilt, faults

Release 3.0 is ``zse_strip_83`` and ``zse_top_83`` at commit 0866f1e, with
the grade's spare rules open as ``signoff/pending`` lists them.

Not run here: the DRC deck's density rules, the inside of the SRAM
macros, and SRAM timing beyond the typical-only view.
