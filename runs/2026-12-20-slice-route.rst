Slice to global route
=====================

The first clock tree and global route of the slice, with its chains stitched, showed three
faults: the horizontal layers overflowed, 75 flops had been left out of scan, and hold repair
strung thousands of buffers. Each was traced and fixed before detailed routing started.

Horizontal overflow
-------------------

Global route of the placed slice with timing-driven placement alone overflowed on M2 and M4,
while M5 stayed a third used:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              286934        243481           84.86%            10 /  1 / 26250
   M3              371512        272522           73.35%             2 /  8 / 461
   M4              292614        226502           77.41%            10 /  1 / 27408
   M5              263615         87503           33.19%             1 /  6 / 134
   Total          1214675        830008           68.33%            23 / 16 / 54253

With routability driving added to global placement, the wire length fell from 577,000 to
371,000 um and the overflow to 1,394, every unit of it in gcells of zero horizontal capacity
over the second walk-state table. Both tables stood on the north edge with their pins facing
east, so the first table's pins faced a 14 um channel that the second table closed. Nets from
that channel crossed the second table, where M2 and M4 are blocked. The tables now stand back
to back (``R0`` and ``MY``), the first facing west into the data array's channel and the second
facing east into the logic. Global route of that placement has no overflow. The floorplan
check now accepts a west-facing array where a 5 um strip beyond its pin edge lies in the core
and clear of other arrays, instead of asking every slice array to face east.

Flops left out of scan
----------------------

Timing-driven global placement resized 75 ``DFFHQNx1`` flops to larger drives, which have no
scan twin, so the scan swap skipped them (5,481 of 5,556 swapped, also in the earlier
placement runs). Every flop, latch and clock gate is now kept out of repair by
``dont_use_cells`` in ``flow/lib/views.tcl``, and all 5,556 flops are on the nine chains.

Hold buffers
------------

The tree builder puts the arrays' clock pins on a macro tree of their own, so the flow takes
them off before the tree is built and hangs each on the register leaf nearest to it. With the
chains stitched by location, hold repair at the slow and fast corners then found violations at
1,522 endpoints, 835 of them scan inputs, and inserted 3,451 buffers. The clock stage now
reorders each chain's inner flops by clock leaf, so that neighbours share a leaf, and frees the
``HB*xp67`` delay cells for hold repair only (the platform bars every ``*xp*`` cell).

.. list-table::
   :header-rows: 1

   * - clock stage
     - hold endpoints
     - scan-input endpoints
     - hold buffers
   * - chains by location, buffers only
     - 1,522
     - 835
     - 3,451
   * - chains reordered by clock leaf
     - 941
     - 211
     - 2,866
   * - and delay cells freed
     - 1,030
     - not counted
     - 339
   * - with the back-to-back tables
     - 965
     - not counted
     - 296

Result
------

.. code-block:: text

   cts:          wns max -0.3   worst slack max -0.3   worst slack min 9.4
   global_route: wns max -1.4   worst slack max -1.4   worst slack min 9.9
   M2 49.25%  M3 54.49%  M4 37.74%  M5 24.86%  total overflow 0, wire length 369,767 um

The slack figures are the flow's, with its own parasitic estimates at both corners. ASAP7 has no
antenna diode cell (``GRT-0246``), so antenna repair can only reroute.
