Release 1.0
===========

Release 1.0 is cut from the eighth pass's databases (:doc:`2026-12-22-eighth-pass`). The build was one
``make signoff`` in an empty build folder on this machine, started at commit ``9401513``, whose top ECO stages were
run again at commit ``e31ca89``; the release commit, tagged ``v1.0``, changes no flow stage's file after that, so
every stage's stamp matches it. It was not built again from a clean checkout at the release commit.

Verdicts
--------

``signoff run signoff/NAME.toml --release``, each in its own ``--out`` folder at 7 jobs, side by side, after the
release commit:

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ptw_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna,
     rebuilt, faults
     fail slew/func/SS: 9 pins over; worst output2510/A 0.3654 ns (at most 0.32)
     fail slew/func/TT: 5 pins over; worst output2510/A 0.3346 ns (at most 0.32)
     (the shift mode reads the same)

Under ``--release`` an open item fails, so the top's data slew (case L22, pending row
``ptw_top:electrical:slew/*``) is the one failure; every other group at the top passed, ``slack`` and ``record``
among them. The slice's run took about 15 minutes and the top's about 43, mostly the mutants.

Build and scripts
-----------------

From the eighth pass's ``make signoff`` log: the slice reached its GDS about 30 minutes after the start and the top
its first sign-off about 3 hours 50 minutes after it; the ECO's second run, finish, stream and sign-off took about
1 hour 15 minutes more. The scripts' lines:

.. code-block:: text

   scan-shift: PASS: 9 chains, 5556 flops, every length as recorded
   scan-shift: PASS: 48 chains, 29175 flops, every length as recorded
   four-state: PASS: 7 outputs known at each of 406 core edges after reset
   four-state: PASS: 11 outputs known at each of 406 core and 42 ring edges after reset
   power_report: every figure within its bound
   flat-timing: PASS SS, PASS FF
   clock-report: PASS slice SS, TT, FF; PASS flat SS, TT, FF
   handoff: ptw_slice manifest, 29 files in build/handoff/ptw_slice
   handoff: ptw_top manifest, 28 files in build/handoff/ptw_top

``make signoff`` itself ended with ``signoff: failed: signoff-top``, from the top's whole run before the pending
row and recorded figures were brought to it (:doc:`2026-12-22-eighth-pass`).
