First synthesis and the walk count
==================================

The slice was synthesised with the project's flow (``make synth-slice``,
``flow/stages/synth.tcl``) at the planned 64 walks, and then at 48 from a copy
of the tree with only ``WALKS`` changed in ``rtl/ptw_pkg.sv``. The counts are
the last line of ``build/ptw_slice/reports/synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - ``WALKS``
     - Cells
     - Against 24,000
     - Full-load translations per kilocycle
   * - 64
     - 31,110
     - +29.6%
     - 369.9
   * - 48
     - 25,253
     - +5.2%
     - 313.4

Most of the difference is a walk's own state: its 46-bit pending line with its
compare, its status and its share of the pick and wake-up, about 366 cells a
walk. ``WALKS`` was set to 48, the value in the accepted range that comes
nearest the estimate. The throughput figures are from the bench's
``+test=full_load`` run (``make -f tb/bench.mk bench``) on the same trees.

At 48 walks the four slices hold 192 walks for 256 tags, so about 64 misses
wait in the intake queues and at the port registers. The measured 313 per
kilocycle is what this walk count gives. The target of 400 is not met at either
count, because hash steering cannot keep 256 misses balanced over four slices of
64 walks (at 64 walks the bench saw on average 237 tags in flight and about nine
misses queued behind full slices). The target stays open in ``signoff/pending``.

The top was synthesised with the slice as a black box: see
:doc:`2026-12-20-trial-placement`.
