r14: the first clean run, stopped at the mutant proofs
======================================================

``make signoff`` in a fresh clone of commit bf8e82c, with ``build/`` linked to
an empty folder. The flow, the ECO stage, the views, the sign-off command at
both levels with ``--record``, the project's own checks and the read-back of
the top's views all passed::

    SIGNOFF PASS zse_strip: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS
    top views PASS

The last step, the mutant proofs, stopped at its first proof after 63
minutes, and ``make signoff`` ended with exit 2::

    /bin/sh: 2: cannot create build/formal/equiv/lockup_open/exit: Directory nonexistent
    make[1]: *** [tools/formal/mutants.mk:15: mutant-equiv-lockup_open] Error 1

The proof rule changed into the job's folder to run the equivalence checker
and then wrote the exit status to a path relative to the project, in the same
shell. Where the proofs had been developed the build folder was an absolute
path, so the fault did not show. Commit 761cf6c runs the checker in a
subshell. ``make mutant-proofs`` then passed on r14's build in 6.5 minutes,
with both lock-up latch mutants proved (EQUIVALENT, exit 0) and the
frame-queue proof's three steps passed.

Since ``make signoff`` did not pass as a whole, r14 signs nothing off. Run r15
repeats it at 761cf6c. The figures of r14 equal those of r15, which its
record gives.
