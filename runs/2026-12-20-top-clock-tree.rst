Top clock tree and port wires
=============================

Three faults in the top's clock stage and one in its global route were read from their timing
paths. The figures of the first three sections come from trial sessions of
``flow/stages/cts.tcl`` on the top's placed database of the second build in
:doc:`2026-12-20-top-route` (the first slice's views), at SS with placement parasitics, written to
a scratch folder; the last section's come from a trial global route and from the top's builds on
the slice of :doc:`2026-12-20-slice-54`. The committed flow carries each fix.

Uncommon clock paths
--------------------

The tree builder puts the slices' clock pins and every clock gate on its macro tree and the free
registers on a register tree, each with its own chain of about 400 ps of delay buffers, so that the
top's registers line up with the slices' insertion delay (about 650 ps). A path between a gated and
a free register then shares nothing below the clock port, and the 5% derate on both chains costs
about 60 ps of setup and as much of hold. The leaf cache's lookup into its read registers missed by
128 ps, of which 72 ps came from the derate on the two chains and 124 ps from a hold delay cell at
its start.

The clock stage now puts every top sink behind one root buffer (``core_clk_top_root``), so that only
the four slices' pins and that buffer stand on the port's net. The builder then delays that one
branch, which the top's registers share.

.. list-table::
   :header-rows: 1

   * - trial
     - setup WNS (ps)
     - setup TNS (ps)
     - hold buffers
   * - second build's clock stage
     - -150.9
     - -7,703.8
     - 2,700
   * - one root buffer for the top's sinks
     - -129.8
     - -2,788.9
     - 1,408
   * - and arrays one level up on a BUFx12f
     - -118.1
     - see below
     - 1,725

Leaf-cache arrays
-----------------

With the root buffer, the worst paths were the tag array's write data. The arrays stand about
80 um from the register leaves that they join, and a BUFx4 at each array's pin drove its 25 fF
clock pin in 98 ps (SS). At FF their edge came 145 ps after the gated registers that write them, so
hold repair strung six HB4xp67 cells (680 ps at SS) into the write data, which then missed setup by
130 ps. Each array now hangs one level above its leaf, on a BUFx12f at its pin: the tag array's
write data then missed by 75 ps.

Scan ports in functional mode
-----------------------------

The slices' chains run from the north edge straight to the slices' ``scan_in`` pins, up to 250 um.
Against the 600 ps budget that the functional constraints gave every scan port, the south-east
slice's chain 5 missed by 112 ps. The requirements budget no scan port, and ``scan_en`` holds every
chain in functional mode, so the functional budget is now 300 ps; shift mode times the chains at
100 MHz with 5 ns budgets.

Port wires at global route
--------------------------

A global route of the second build's clock database (13 minutes, same settings as the flow) left
2,178 of overflow and a worst setup slack of -578 ps. That path entered at ``miss_vpn[12]``: its
wire across the north-west slice, which the flow keeps unbuffered between the strip's port buffer
and the spine's, took 755 ps. Its guides held 197 um of M2 and 170 um of M3 and ran to x = 171 um
and back to the spine's edge at 121.6 um, against a straight 121 um on M6. Of the 2,050 crossing
wires, 238 had guides over twice their straight length.

The router counted 1,190,940 M6 resources against 1,934,120 on M7, and removing the M6 straps from a
copy added only 70,801. The cause is the router's model of fat vias: where a macro obstructs the
layer below, it halves a layer whose default via is wider than 0.8 of its track pitch. The default
via from M6 up (VIA67) is 0.054 um wide on M6, and the platform's M6 pitch is 0.064 um (0.84), so
over the slices, where the port wires cross on M6 without a via, it counted about 4 of 8.9 tracks
in a 0.57 um gcell. The top's floorplan now spaces M6's tracks 0.068 um apart (0.79), which gives up
6% of M6's tracks and lets the router count them all over the slices.

.. list-table::
   :header-rows: 1

   * - top build (this session)
     - M6 resources
     - overflow after global route
     - setup WNS before and after repair on the guides (ps)
   * - on the 54% slice, M6 at 0.064 um
     - 1,209,036
     - 3,069 (M6 1,589)
     - -522.9, -378.2 (29 endpoints)
   * - as above, M6 at 0.068 um
     - 1,920,265
     - 43 (M6 8)
     - see :doc:`2026-12-20-top-signoff`
