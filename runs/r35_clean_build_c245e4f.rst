r35: clean make signoff at c245e4f, sign-off runs refused
==========================================================

``make signoff SIGNOFF_FLAGS="--record --release"`` ran in a fresh clone
of commit c245e4f, with ``build/`` linked to an empty folder, 4 flow
threads and ``-j 8`` for the sign-off command. It ended after 81 minutes
with exit 2.

- The released levels and the grade built side by side from the RTL,
  their views included.
- The sign-off command refused all seven runs at once: "CI and releases
  compare figures with the record; write it in a run of your own". It
  takes ``--record`` and ``--release`` only in separate runs, so no
  configuration was signed off in this run.
- The checks' streams ran in full::

    own checks PASS          (released top, ECO'd top, 2.1 base, 2.1 fix)
    own checks PASS          (grade top, its spare rules included)
    released runs on the fix PASS   (2.1, and the grade at 12.0 ns)
    wires PASS
    the proof failed on the changed gate, as it must
    released runs on the ECO PASS
    frozen table PASS
    top views PASS           (five times)
    lockup_open: proved, lockup_invert: proved, frame_queue_pop passed

The final DEFs of the released levels have r28's MD5 sums (98e8b34e,
951c8a48, fcd00926, fb88775e, 16df9df1). The grade partition's is r31's
(63ae9a5e), and the grade top's is r34's (bdad6719).

After it, on the working copy's build, whose grade top has that final DEF:

- ``signoff run signoff/zse_top_83.toml --record`` gave SIGNOFF PASS
  (30 checks), and wrote the figures of r34's layout to
  ``runs/signoff.csv`` (98fbe1e).
- ``signoff run signoff/zse_top_83.toml --release`` then gave SIGNOFF
  PASS (31 checks; ``build/signoff/release_zse_top_83_r35``).
- CI (``.ci/run`` on a fresh clone of 4346e93 with an empty HOME) passed.

Release 3.0 stays at 0866f1e (r33). The next clean ``make signoff`` must
run with ``--record`` or ``--release``, not both.
