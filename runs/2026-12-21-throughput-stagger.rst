Throughput with the line-step ports started apart
=================================================

The throughput goal reads ``translations_per_kcycle`` from the second phase of
``+test=full_load``, where every translation reads its own leaf line. At the
bench of ``9e3b3fe`` it read 293.5 at seed 1 and 292.6 to 296.5 at seeds 1 to
6, against the goal of 300.

Cause
-----

A probe of slice 0 at seed 1, run on a copy of the bench outside the
repository, timed each walk: a walk is held 633 cycles for each translation
and is given its next miss 4 cycles after its release (the credit's register,
the intake's count, the top's ``new_valid`` register and the slice's input
register). It comes round every 637.25 cycles, so the four slices' 192 walks
give 192 / 637.25 = 0.301 translations a cycle, over the goal.

All sixteen ports started their line steps in the same cycle. Each walk keeps
the phase of its first miss, so the fills came in bursts of about 330 cycles
in each 637-cycle period, and the 8000-cycle window counted between 290 and
312 a kilocycle depending on where its two ends fell in the bursts. The 293.5
was that window's bias, not the walks' rate, and the specification's earlier
turnaround of 654 cycles was derived from it, not measured.

Fix
---

The bench (commit ``f056672``) starts port ``p`` of the second phase ``p``
twelfths of a round trip (53 cycles each) after port 0, so the walks' phases
spread over the period. The RTL is unchanged. A change to the intake that
would give a walk its next miss a cycle sooner was tried outside the
repository, gave a gain under 0.2%, and was not taken.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - translations per kilocycle
     - mean round trip (cycles)
     - translations under 640 cycles or not by their own read
   * - bench of ``9e3b3fe``, seed 1
     - 293.5
     - 727.5
     - 0 of 2,348
   * - bench of ``f056672``, seed 1
     - 302.0
     - 719.5
     - 0 of 2,416
   * - bench of ``f056672``, seeds 2 and 3
     - 302.9 and 301.4
     - not recorded here
     - 0
   * - bench of ``f056672`` at 64 walks (a copy of the RTL with ``WALKS`` at
       64), seeds 1 and 2
     - 387.8 and 392.4
     - 655.6 (seed 1)
     - 0 of 3,102 (seed 1)

``signoff run signoff/ptw_top.toml --only bench,goals`` at this bench reads
``bench_translations_per_kcycle=302`` and passes the goal's item; its other
goal item, ``die_area_um2``, needs a layout and fails in that partial run.
The goals row is gone from ``signoff/pending``.
