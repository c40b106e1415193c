Placement with scan flops
=========================

Synthesis maps every flop to ``DFFHQNx1``, which has no scan input. The placement stage
(``flow/stages/place.tcl``) now swaps each of them for ``SDFHx1``, its scan twin, in place and
before any buffering or repair, so that repair sees the scan flops' timing and area. The two
reset synchronizers' flops (``DFFASRHQNx1``) stay out of scan. Until the chains are stitched,
scan enable and scan input are tied low by one ``TIELOx1`` for the flops of each 5.4 um square,
so no tie net leaves its neighbourhood.

.. code-block:: text

   slice  place: swapped 5481 flops for SDFHx1
          place: 358 tie cells hold scan enable and scan input low
   top    place: swapped 6947 flops for SDFHx1
          place: 327 tie cells hold scan enable and scan input low

The same run also lifts the case analysis on ``scan_en`` and ``test_mode`` while the ports are
buffered and the nets repaired. The functional constraints hold both constant, and
``buffer_ports`` and ``repair_design`` skip a constant net, so the first top placement with scan
flops left ``scan_en`` unbuffered with a slew of 3.8 ns at the clock gates' ``SE`` pins
(462 slew violations in ``placed_electrical.txt``). The constraints are read again before
timing repair.

Slice, placed, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
     - cells (um2)
     - utilization
   * - plain flops
     - 0
     - 11.87
     - 3.89
     - 3,948
     - 50.2%
   * - scan flops
     - 0
     - 9.82
     - 5.04
     - 4,363
     - 53.4%

The scan flops cost the slice 2 ps of slack and 3.2 points of utilization, which stays inside
the check's limit of 56%. Its worst path is unchanged: the pick of the walk scheduler (a chain
of ``OR5x1`` and ``OR4x1``) into the read address of a walk-state table. The top's figures with
scan flops are in :doc:`2026-12-20-top-legalization`.

``scripts/check_floorplan.tcl`` now counts scan flops whose scan enable and scan input are tied
low and reports the chains as not yet stitched. It fails when a scan flop is neither on a chain
nor tied low (shown once on a copy of the slice with one scan input cut). The chains are not
stitched yet, so the shift mode is not timed through them.
