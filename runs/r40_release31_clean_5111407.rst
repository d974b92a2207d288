r40: release 3.1, make signoff from an empty build folder at 5111407
=====================================================================

Commit 5111407 was cloned afresh, ``build/`` was linked to an empty
folder, and ``make signoff`` ran with the default ``--record``, 4 flow
threads and ``-j 8`` for the sign-off command. It differs from r39's
59e545d in ``make ci``'s rules, in the mutant proofs on the repaired copy
that ``make signoff`` now runs, and in documents. It ended with exit 0
after 22 minutes (22m16s)::

    SIGNOFF PASS zse_strip_83: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top_83: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS
    runs on the repaired copy PASS
    top views PASS
    the check failed on mutant 97, as it must
    the check failed on met1 drawn over the whole die, as it must
    lockup_open: proved
    lockup_invert: proved
    frame_queue_pop: context passed
    frame_queue_pop: pair passed
    frame_queue_pop: cover passed

``runs/signoff.csv`` stayed as committed, and the final DEFs equal those
of r38 and r39 (MD5 ``1db2b934...`` for the partition, ``ef99a361...`` for
the top). ``signoff run --release`` then ran on the same build, each level
with its own ``--out``::

    SIGNOFF PASS zse_strip_83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top_83: 31 passed; not applicable: frozen, rebuilt, faults

in 15m27s for both.

Figures are those of r38. ``make ci`` passed (exit 0) on a clean clone of
the commit with an empty HOME, as it had on 3dc8848. Not run here: the
mutant proofs' ``-bad`` form, which ran on r38's build.
