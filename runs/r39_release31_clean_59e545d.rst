r39: release 3.1, make signoff from an empty build folder at 59e545d
=====================================================================

Commit 59e545d was cloned afresh, ``build/`` was linked to an empty
folder, and ``make signoff`` ran with the default ``--record``, 4 flow
threads and ``-j 8`` for the sign-off command. It rebuilt the repaired
copy, both levels of the grade from synthesis to GDS, their views, the
sign-off command's runs and every check of the grade, and ended with exit 0
after 18 minutes (18m02s)::

    SIGNOFF PASS zse_strip_83: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS zse_top_83: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks PASS
    runs on the repaired copy PASS
    top views PASS
    the check failed on mutant 97, as it must
    the check failed on met1 drawn over the whole die, as it must

``runs/signoff.csv`` stayed as committed, so every recorded figure of r38
was met again. The final DEFs equal those of r38 (MD5 ``1db2b934...`` for
the partition, ``ef99a361...`` for the top). ``signoff run --release``
then ran on the same build, each level with its own ``--out``::

    SIGNOFF PASS zse_strip_83: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS zse_top_83: 31 passed; not applicable: frozen, rebuilt, faults

in 13m34s for both.

Figures are those of r38. Not run here: the mutant proofs on the repaired
copy (``make grade-mutant-proofs``), which the commits after 59e545d add
and which ran on r38's build, and CI, which ran on a clean clone of the
landing commit.
