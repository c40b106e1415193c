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
     - RELEASE_TOP_VERDICT
     - RELEASE_TOP_OPEN

Every open item stands in ``signoff/pending`` with its figure and cause, and in the design review's later table
(:doc:`design_review`, cases L13, L17 and L22).

Contents
--------

``make handoff`` writes the release into ``build/handoff/ptw_top`` and ``build/handoff/ptw_slice`` from the final
databases and the sign-off and power runs, and gives each level a ``MANIFEST.txt`` (every file with its sha256 and
size) and a ``SOURCES.txt`` (the run or script that wrote it) only when every item of that level passed its check.
The views are listed in :doc:`integration`, section Views. The GDS and the parasitics are not part of the
repository; they are rebuilt by ``make signoff`` and ``make handoff`` from the release commit.

How the release was made
------------------------

RELEASE_HOW
