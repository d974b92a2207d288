r16: release bars on the build of r15
=====================================

``signoff run -j 8 signoff/zse_strip.toml --release`` and then the same for
``signoff/zse_top.toml``, in the clone and build folder of r15 at commit
761cf6c, once r15's own sign-off runs had finished (their reports were kept
beside these). The release bars apply every check and allow nothing open, and
``signoff/pending`` was empty. Both levels passed::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS zse_strip: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS zse_top: 31 passed; not applicable: frozen, rebuilt, faults

Each report says ``"release": true`` and lists no check as not run. The
record check compared every main figure with r15's row in
``runs/signoff.csv`` and found them equal, and the top's levels check read the
partition's release report. The strip run took 12 minutes beside r15's own
checks, and the top's 22 minutes beside its mutant proofs.

Commit 761cf6c is release 1.0. Frozen, rebuilt and faults had nothing to
judge, since the project keeps no ECO configuration, no committed views and
no planted faults of its own. Not checked, as in r15: the DRC deck's density
rules, glitch power, the inside of the SRAM macros, and SRAM timing beyond
the macro's typical-only view.
