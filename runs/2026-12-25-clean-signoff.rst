Clean sign-off: both levels from an empty build folder at one commit
======================================================================

The thirteenth pass signed off the top on stages run by hand in a working build, and the slice's route, ECO and
finish stages had not run with the files that pass changed (:doc:`2026-12-24-thirteenth-pass`). This run builds
both levels with ``make signoff`` in a clean clone of commit ``1afc25a``, whose build folder was empty at the
start, and reads every verdict from that one invocation. No design, constraint or flow file changed. Figures are
from the run's logs and from the command's ``report.json`` at each level.

The run
-------

``make signoff`` ran with the flow's pinned thread counts (4 for each stage, 8 for detailed routing, ``-j 7`` for
each sign-off run). It printed ``signoff: every step passed`` after
13,986 s. The stages' own times, from the flow's logs:

.. code-block:: text

   flow: ptw_slice route took 1188.20 s
   flow: ptw_top global_route took 2618.42 s
   flow: ptw_top route took 4422.24 s
   flow: ptw_top eco took 239.71 s
   flow: ptw_top eco_route took 345.45 s

The top's route ended with the same one marker as the thirteenth pass, the ECO and the routed ECO wrote the same
lines (setup -20.0 ps after the SLVT swaps, 4.4 ps after the capture clock swap; 9 input ports delayed for hold;
``spine_port5003`` patched; after the routed ECO, hold 9.6, 9.8 and 7.2 ps at SS, TT and FF).

The DEF that each level's finish stage writes (``final.def``) and the top's ``final.v`` are byte for byte those of
the working build from which the slice's twelfth-pass and the top's thirteenth-pass sign-offs were read. The
``.odb`` files differ in their bytes; the DEFs written from the top's ``6_cts.odb`` of both builds are identical.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood outside the project's folder, so the command found no lock to compare (``there is no
../shared/lock, so nothing was compared``). ``signoff run --only lock`` at each level in the project's own checkout,
at commit ``d63471e`` (whose ``signoff/`` files equal those of ``1afc25a``), passed 2 of 2 items at each level.

Figures, equal to the ones that the README gave before:

- Slice: setup +16.2 ps (SS), hold +3.9 ps (FF); 0 router and 0 DRC violations, LVS passes; IR drop 0.499%;
  clock slew 53.0 ps, port-register skew 35.6 ps; 48.1 mW; 305,516 um of wire.
- Top: setup +4.4 ps (SS), +139.9 ps (TT), +209.1 ps (FF); hold +9.6, +9.8 and +7.2 ps; 0 router and 0 DRC
  violations, LVS passes; IR drop 1.59% (the worse rail); clock slew 53.9 ps, port-register skew 39.9 ps;
  226.0 mW; 983,843 um of wire; cell area 6,801.6 um2 in a die of 79,595.6 um2.

The ``record`` group passed at both levels, so ``runs/signoff.csv`` was not recorded again.

The project's scripts in the same invocation
--------------------------------------------

- ``check-arbiter-equiv``: the reworked arbiter equals ``d19af46``'s (891 cells proven, 0 unproven).
- ``check-scan-slice`` and ``check-scan-top``: 9 chains of 5,556 flops, and 48 chains of 29,175 flops, every length
  as recorded.
- ``check-four-state-slice`` and ``check-four-state-top``: 7 outputs, and 11 outputs, known after reset.
- ``power-slice`` and ``power-top``: every figure within its bound.
- ``flat-timing``: SS whole design +4.4 / +9.6 ps, across the slices' boundary +58.2 / +49.4 ps; FF +209.0 /
  +3.9 ps and +392.4 / +36.5 ps.
- ``clock-report``: every section passes at SS, TT and FF.

What was not done
-----------------

- ``make handoff``, ``make integration-figures``, the pictures and the IR maps were not run in the clean clone; the
  committed ones come from the thirteenth pass's working build, whose DEFs this run reproduced.
- ``signoff run --release`` was not run, and no release is cut from this run; release 1.0 is still the eighth
  pass's.
- The slices' timing views still leave out on-chip variation (case L26).
- ``make ci`` passed in a clean clone at ``7b5d25e`` with an empty ``HOME`` (``.ci/run``, 658 s).
