Release 1.0
===========

Release 1.0 hands PUMICE-PTW to chip integration as the routed slice and top, with their abstracts, timing views,
parasitics, resolved constraints, timing and power reports for the three workloads and the IR result at full load.
:doc:`integration` says how to place, time, power and test the block.

Status
------

The release is **not signed off** at the top. It is cut from the best routed databases, those of the eighth pass
(:doc:`/runs/2026-12-22-eighth-pass`), built by one ``make signoff`` in a build folder that started empty.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Open items
   * - ``ptw_slice``
     - SIGNOFF PASS
     - none
   * - ``ptw_top``
     - not signed off: setup, hold, routing, DRC, LVS, IR drop, clocks and
       crossings pass; data slew open
     - data slew, 9 pins over 320 ps at SS (worst 365.4 ps at
       ``output2510/A``) and 5 at TT, on port wires that run along the
       channel between the slices on M2 (case L22)

Every open item stands in ``signoff/pending`` with its figure and cause, and in the design review's later table
(:doc:`design_review`, case L22; cases L13 and L17 name flow and logic work that no check fails on).

Contents
--------

``make handoff`` writes the release into ``build/handoff/ptw_top`` and ``build/handoff/ptw_slice`` from the final
databases and the sign-off and power runs, and gives each level a ``MANIFEST.txt`` (every file with its sha256 and
size) and a ``SOURCES.txt`` (the run or script that wrote it) only when every item of that level passed its check.
The views are listed in :doc:`integration`, section Views. The GDS and the parasitics are not part of the
repository; they are rebuilt by ``make signoff`` and ``make handoff`` from the release commit.

How the release was made
------------------------

#. ``make signoff`` in an empty build folder, started at commit ``9401513``. The top's ECO stages were run again
   at commit ``e31ca89``, which changed only the routed ECO's files, and every earlier stage's stamp was unchanged.
#. ``signoff run`` at each level, from that ``make signoff``: SIGNOFF PASS at the slice, and at the top the
   verdict above. The recorded figures (``runs/signoff.csv``) and the pending rows were then brought to the run,
   and the top's ``slack``, ``record`` and ``electrical`` groups were run again on their own.
#. ``make handoff``, which wrote both levels' views, reports and manifests from those databases and runs: every
   item of both levels passed, 29 files for the slice and 28 for the top.

The release commit carries the tag ``v1.0``.

``signoff run --release`` at each level read SIGNOFF PASS at the slice and SIGNOFF FAIL at the top, on the data
slew alone (:doc:`/runs/2026-12-22-release-1.0`).

The figures are those of :doc:`/runs/2026-12-22-eighth-pass`. The README names the commit of the release.
