Top congestion
==============

The placement of :doc:`2026-12-20-top-legalization` met timing but left global routing with
congestion around the die's centre and over the slices, and 182 slew violations on the return data
(``line_data``). Three causes were found, one after the other, by cutting the placed spine at fixed
heights and counting the nets that cross each cut, and by reading the router's congestion report
(0.57 um gcells) by region and direction.

The leaf-cache arrays stood on the spine's east edge from 141 to 211 um, in front of the 512
line-data pins of ``u_slice_ne`` (144 to 194 um), with a 1.08 um gap. Those wires could leave only
on M6 over the arrays, where the L2 port wires also ran. The arrays now stand at the spine's north
end above all the slices' pins (``flow/ptw_top/floorplan.tcl``). Alone, this took the overflow in
the 20,000 reported gcells from 47,002 to 43,767, because most of it came from the spine's vertical tracks.

After run 1, about 3,150 nets crossed the 49.68 um spine at mid height (2,993 before it), which
has about 2,200 vertical tracks after the straps and the router's derate. Of those nets, 680 ran from a port's spine-side buffer to its
register and 478 from logic to an output's buffer, on average 88 um and 45 um along the spine.
The floorplan places the pins before any cell is placed, so the miss pins had fallen at 34 to 85 um
and 180 to 223 um while their registers stood at mid height. The placement stage now places the
pins again after global placement (``flow/ptw_top/ports.tcl``), with the floorplan's constraints.
On the same global placement, the mean distance from a west or east pin to its cells fell from
50.1 um to 18.9 um, and the wires across mid height from 1,152 to 99. The nets across mid height
fell to about 2,100, and the overflow to 11,507, of which 8,768 on M6 over the west slices.

Over a slice, where M1 to M5 are blocked, the router counts 3.7 of M6's 8.9 tracks in a gcell,
and the 25% derate left 3. The 1,472 west port wires need about 5.6 tracks a micron of the west
edge, more than the 5.3 that this leaves, however the pins are spread. With the power straps
removed from a copy, M6 still had only 1,248,491 of its tracks counted against about 2,090,000
on M7, so the straps are not the cause. The top now routes M6 without the derate
(``route_layer_adjustments`` in ``flow/ptw_top/setup.tcl``, read by ``flow/stages/timing.tcl``).
The spine is 55.512 um wide, sized for the 2,100 nets at 85% of the vertical tracks.

The slew violations were not a routing problem. ``repair_design`` counted the 182 nets as repaired
without a buffer or a resize, since its own estimate kept the ``INVx2`` drivers within the 320 ps
limit while timing read up to 355 ps. With ``-slew_margin 20`` it resized 362 cells and inserted
477 buffers on a copy of that placement, and no violation was left.

.. code-block:: text

   [INFO RSZ-0034] Found 182 slew violations.                 (repair_design, before)
        final |     +0.0% |       0 |       0 |           182 |         0
   [INFO RSZ-0034] Found 690 slew violations.                 (repair_design -slew_margin 20)
        final |     +0.2% |     362 |     477 |           356 |         0

The final global route (timing stage, 13 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              574331        209264           36.44%             2 /  0 /  8
   M3              705094        355625           50.44%             0 /  4 / 148
   M4              549781        225976           41.10%             4 /  0 / 13
   M5              509055        257061           50.50%             0 /  4 / 122
   M6             1190940        441455           37.07%             3 /  0 / 512
   M7             1304467        197701           15.16%             0 /  4 / 102
   Total          4833668       1687082           34.90%             9 / 12 / 905

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup WNS (ps)
     - hold (ps)
     - slew and cap violations
   * - before (legalization run 3)
     - 67,788 (M3 21,019, M6 16,018, M5 13,822)
     - 0.00 (worst +1.45)
     - 33.54
     - 182
   * - 1: arrays at the north end
     - 43,767 in the 20,000 gcells reported
     - 0.00 (worst +1.24)
     - 35.23
     - 168
   * - 2: pins placed again, repair slew margin 20%
     - 11,507 (M6 8,768)
     - 0.00 (worst +0.54)
     - 35.03
     - 0
   * - 2a: as 2, M6 not derated
     - 1,810 (M6 898)
     - 0.00 (worst +0.54)
     - 35.03
     - 0
   * - 3: as 2a, spine 55.512 um
     - 919 (M6 517)
     - -5.08
     - 32.11
     - 0
   * - 4: as 3, spine buffers beside the tag array fixed
     - 905 (M6 512) in 802 gcells
     - 0.00 (worst +1.10)
     - 32.11
     - 0

Every figure is at the slow corner with ideal clocks and the placement's wire estimate. Runs 1 to
2a, and the total of the run before, were routed in a scratch session with the timing stage's
settings and ``-verbose``, the others by ``make timing-top``. The timing stage of the run before
printed no total, and its report, which stops at 20,000 gcells, sums to 47,002. Run 1's total is
likewise the sum over that report, so it is a lower bound.

Run 4 mends a fault that run 3 brought in. The spine-side buffer of a west port level with the tag
array was put east of it, because the test for an array in the way looked only at one of its edges,
so 51 um of that port's wire ran unbuffered across the spine (``miss_vpn[412]``, 202.9 ps in its
spine buffer, -5.1 ps). The test now asks whether the array covers the buffer's place. The worst
path is now ``miss_vpn[516]`` through its two buffers (222 ps) and the five ``XNOR2`` of the
slice-steering fold into its port register, +1.1 ps. Utilization is 82.6% (5,476 um2 of cells), and
``make check-floorplan-top`` passes with the channels at 10.776 um.

The overflow left is in two places. 513 is horizontal over the west slices, 346 of it within 20 um
of the spine from 180 to 230 um. The west pins are packed at their minimum pitch (7.8 a micron from
74 to 263 um) against the router's 6.5 M6 tracks a micron over a slice, and there ``u_slice_nw``'s
own pins meet the spine as well. 258 is vertical in the spine, 233 of it from 100 to 135 um, where
the line data crosses the channel's height. Spreading the west pins further needs a second pin
layer, because 1,472 pins three M6 tracks apart need 283 um of a 265.68 um edge.

No detailed route was run, so whether M6 over the slices holds the port wires without the derate
is not known yet. A region adjustment that kept the derate beside the slices was tried first and
dropped, because the router wrapped the capacity of gcells with no M6 track left to 65,534
(GRT-0113, 479 times) and counted M6 at 3,855,357 tracks. The cause of the router's low M6 count
over a slice was not found. The channel between the slices stays at 10.776 um, and the scan chains
are not stitched yet.
