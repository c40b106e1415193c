Top through clock tree and global route
=======================================

The top was built by ``make gds-top`` on the routed slice's abstract and timing views, with the
floorplan of :doc:`2026-12-20-top-congestion`, the scan chains stitched (eleven ``core_clk``
chains and the ``ring_clk`` chain), and the bump-aligned M8 and M9 straps. A trial run on the
placed slice's views came first and showed two faults that the final run no longer has.

- The leaf arrays stand at the spine's north end, 68 to 95 um from the nearest register leaf of
  their clock. Hung on that leaf, their clock edge came 450 ps after their registers', and the
  clock stage's setup slack was -351 ps. Each array now has a buffer of its own at its pin.
- The ring chain's scan ports were constrained against ``core_clk``, so the flow, which frees
  ``scan_en`` for repair, timed ``scan_in[47]`` into a ``ring_clk`` flop at -356 ps. Bit 47 is
  now constrained against ``ring_clk`` in both modes.

.. code-block:: text

   place: swapped 6947 flops for SDFHx1
   scan: stitched 12 chains of 6947 flops
   cts: wns max -150.8   tns max -7652.8   worst slack min 7.0
   [INFO RSZ-0032] Inserted 2700 hold buffers.

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              705094        366551           51.99%             0 /  5 / 518
   M5              509055        265878           52.23%             0 /  4 / 303
   M6             1190940        467592           39.26%             4 /  1 / 1141
   M7             1304467        235436           18.05%             0 /  3 / 223
   Total          4833507       1801103           37.26%             9 / 13 / 2236

The clock tree lines the top's registers up with the slices' own insertion delay, which the
builder takes from their timing views, so the top's registers sit at about 700 ps and the
leaf-cache arrays at 770 ps. Global route after ten rounds still overflows by 2,236, most of it on
M6 over the west slices, where the router counts about 40% of M6's tracks, and on M3 and M5 in
the spine. Setup repair on the routed guides left -65.7 ps (``RSZ-0062``), and hold repair then
had 1,153 endpoints to mend.

Hold repair on the routed guides ran on one thread and took most of the stage's 62 minutes, and
then legalization failed:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO DPL-0035]  wire12147
   [INFO DPL-0035]  wire12143
   [ERROR DPL-0036] Detailed placement failed.

Repair had buffered two long port wires with buffers that stand over a slice, farther from a row
than the legalizer searches. The top now legalizes with a displacement of up to 120 um
(``legalize_options``), which reaches a row from anywhere over a slice, and leaves hold to the
clock stage and the ECO (``route_hold_repair``), because repair on its congested guides was so
slow. The top was started again from synthesis with both changes; that build's global route left 1,901
congested gcells after ten rounds, and its setup repair again could not close
(``RSZ-0062``). It had not left the global-route stage when this pass ended, so detailed routing,
the top's GDS and its whole sign-off run were not reached. Not run either:
flat timing, the top's power and IR runs, and its scan shift and four-state simulations, which
all need the routed top.
