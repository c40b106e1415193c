Floorplan and budgets
=====================

The walker is built as four copies of one hardened slice (``ptw_slice``) around a spine that holds the top's own
logic (``ptw_top``). Figures that rest on the typical-only SRAM views or on the slice's abstract are estimates.

Slice floorplan
---------------

Every array of the kit has all its pins on one vertical edge on M4, and M1 to M4 are blocked over it. The macros
may only be placed R0, MX, MY or R180, so no pin edge can be turned to face north or south. The eight arrays of a
slice have 160.4 um of pin edge, which no edge of a square slice holds. They are therefore split between the two
outer edges of the slice master (west and north). The west column is placed MY, so its pins face east toward the
logic. The two walk-state tables stand back to back on the north edge, the first R0 with its pins facing west into
the data array's channel, the second MY with its pins facing east. Note that a table whose pins face a channel
closed by its neighbour sends its nets over that neighbour, where M2 and M4 are blocked.

.. list-table::
   :header-rows: 1

   * - array
     - master
     - place
   * - page walk cache data
     - ``fakeram7_64x256``
     - west column, north end
   * - page walk cache tags (4)
     - ``fakeram7_64x28``
     - west column, below the data array
   * - line buffer
     - ``fakeregfile_128x64``
     - west column, south end
   * - walk-state tables (2)
     - ``fakeregfile_64x64``
     - north edge, back to back, 2.16 um apart

The west column sets the slice's height. Each array's height is rounded up to the 2.16 um grid, on which array
origins sit on both the row pitch (0.27 um) and the M4 track pitch (0.048 um), and 2.16 um is kept between arrays.
The west column is then 120.96 um tall. A 16.2 um channel is left between the data array and the first walk-state
table for the page walk cache's merge logic and the first table's pins. The step pipeline, scheduler and batch compare fill the area between
the arrays and the east edge.

The outline was fixed at the RTL freeze from the planned 54% utilization. Utilization counts standard cells (taps
included, fill and decap not), buffers and macros over the core area. On the first routed slice, taps, scan flops,
the clock tree and repair buffers added a quarter to the synthesized cell area, so the core area is
(1.25 x cell area + macro area) / 0.54. The height is the column's, and the width follows from the area on the
0.216 um site grid, capped so that the die stays within its 14,532 um2 limit. The figures below are those of the routed slice of :doc:`/runs/2026-12-20-slice-54`.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 25,533 cells, 3,700 um2
   * - macros
     - 2,656 um2
   * - core needed, (1.25 x 3,700 + 2,656) / 0.54
     - 13,483 um2
   * - core
     - 111.672 x 120.960 um (517 sites, 13,508 um2)
   * - die (outline)
     - 115.992 x 125.280 um, 2.16 um margin on every side
   * - keep-out around arrays
     - 1.08 um (rows are cut)
   * - routed cells, with scan flops, taps, clock tree and repair
     - 4,650 um2, utilization 54.1%

Every signal pin is on the east edge on M4. The line return (``line_valid``, ``line_walk``, ``line_data``,
``line_credit``) and ``rd_credit`` take the southern 45% of that edge, because the master's south edge lies at the
die's centreline in every placement of the slice. The other pins take the rest of the edge up to 2.16 um below the
walk-state tables. No pin faces the tables, because a net from there to the logic west of them would have to cross
them, and only M2 and M4 run east to west.

Top floorplan
-------------

The die is built from the slice's outline. Two slices stand west of a 55.512 um spine and two east of it, with a
6.048 um port strip on the west and east edges and a 10.8 um channel between the slices on each side. The rows
of the channels are cut, so they hold no cells and no taps, while the rows of the spine and the strips run through
at that height. Every slice has its pins on the edge toward the spine. The south slices, placed MX and R180, stand
at y = 2.184 um instead of 2.160 um to keep their mirrored pins on the M4 tracks, so the built channel is
10.776 um. The figures below are those of the routed top of :doc:`/runs/2026-12-21-third-pass`.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - place
   * - ``u_slice_nw``
     - R0
     - west, north
   * - ``u_slice_sw``
     - MX
     - west, south
   * - ``u_slice_ne``
     - MY
     - east, north
   * - ``u_slice_se``
     - R180
     - east, south

Each slice's pins take the 89 um of the spine's edge nearest the channel, with the 512 line-data pins closest to
it. The three ``fakeram7_128x64`` leaf-cache arrays therefore stand at the spine's north end, above the slices'
pins, because an array in front of them would leave their wires only M6 over it. The tag array stands below the
east entry array and 4.32 um further from the spine's edge, so that the top 10 um of ``u_slice_ne``'s pins, which
it faces, can leave through the corridor beside it.

.. list-table::
   :header-rows: 1

   * - array
     - orientation
     - place
   * - ``u_leaf.u_entry0_ram``
     - MY, pins facing east
     - spine's west edge, at the top of the core, (123.120, 241.920) um
   * - ``u_leaf.u_entry1_ram``
     - R0, pins facing west
     - spine's east edge, at the top of the core, (159.732, 241.920) um
   * - ``u_leaf.u_tag_ram``
     - R0, pins facing west
     - below ``u_entry1_ram``, 5.4 um clear of ``u_slice_ne``, (155.412, 218.160) um

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 299.592 x 265.680 um, 2 x 6.048 + 2 x 115.992 + 55.512 wide and 2 x 2.16 + 2 x 125.28 + 10.8 tall
   * - core
     - 298.728 x 261.360 um, 0.432 um in from the west and east edges and 2.16 um from the south and north edges
   * - spine
     - 55.512 um wide (x = 122.040 to 177.552 um), full height
   * - port strips
     - 6.048 um, west and east
   * - channel between slices
     - 10.8 um planned, 10.776 um built
   * - routed cells, with scan flops, taps, port buffers and repair
     - 5,855 um2, utilization 83.6% with the slices and arrays (34.8% of the core outside the slices)

The spine's width follows from the vertical tracks at its mid height. About 2,100 nets of the placed spine cross
it there: the line data from the return register to the four slices (512), the pass-through (544, which as built
crosses it between the second stage and the north edge, because placement put both stages in the south) and the
spine's own logic. M3, M5 and M7 give 27.8, 20.8 and 15.6 tracks a micron, and 44.6 of them remain
beside the M5 and M7 straps and after global routing's 25% derate. At 85% of those tracks the nets need 55.4 um,
which is rounded up to the 0.216 um grid. The first floorplan's 49.68 um counted only the two buses, and its mid
height overflowed in global routing.

The port strips carry a soft placement blockage, so global placement keeps the port logic in the spine and only
the port buffers are legalized into the strips. The top's global placement also ignores the port pins, which stand
beyond the slices. Without both, the placer crowded the port registers against the slices and diverged. Global
placement aims at a density of 45%, because the scan flops, the port buffers and repair add about 45% to the cell
area after it. At 60%, legalization then cost 46 ps of slack. A short second round of repair follows legalization,
and its few cells are legalized again.

The floorplan places the pins before any cell is placed, so the miss, fill and L2 pins fall where nothing pulls
them. The placement stage places all pins again after global placement, with the floorplan's constraints, which
the database keeps. Left to the placer, the sixteen compute-unit ports' registers stood in 22 um of the spine's
height while their 1,472 pins took 200 um of the west edge, 59 um from their registers on average. During global
placement each port's registers and clock gates therefore stand fixed in a band of the spine's west edge, port 0 to
the south, and the pins are placed level with them afterwards (``flow/ptw_top/bands.tcl``). The cells are set in
slots, because the placer's fence regions gave each band a negative free area and diverged. After placement the
miss pins stand 1.0 um from their registers on average (5.2 um at most) and the fill pins 0.8 um.

Each miss, fill and L2 port has two buffers. One stands at the pin in the port strip, and the other at the spine's
edge level with the pin, or beside a leaf-cache array where one stands at that edge. The wire between them
crosses the slice on M6 without repeaters, since there are no rows over a slice, and it is kept out of repair.
With the built slice it is about 118 um long, and about 136 um for a port that passes an array (the second
buffer then stands at x = 141.4 um instead of 123.6 um). At the slow corner the two buffers and
the wire take about 200 ps with the placement's wire estimate, whose resistance is 2.7 times that of M6, against
the 476 ps that the port budget leaves inside the block. The rest goes to the slice-steering fold (five ``XNOR2``
levels, about 240 ps) ahead of the port register.

The ports are placed as follows. Miss and fill ports are on the west edge and the L2 port is on the east edge, all on
M6, so that they cross the slices on M6, which is free there. ``pass_in`` is on the south edge and ``pass_out`` on the
north edge, both inside the spine's width on M5 and M7. The ring, clock, reset, test and scan ports are on the north
edge inside the spine's width.

Global routing derates every layer by 25%, except M6 at the top, which it does not derate. The 1,472 west port
wires need about 5.6 tracks a micron of the west edge. At the platform's 0.064 um M6 pitch the router counted only
about 40% of M6's tracks over a slice (3.7 of 8.9 in a 0.57 um cell), because it halves a layer over a macro where
the layer's default via is wider than 0.8 of its pitch. The top's floorplan therefore spaces M6's tracks 0.068 um
apart, which gives up 6% of them and lets the router count all of them over the slices. The first global route
of the third pass overflows by 23 in 12 gcells, against 74 in the second pass (:doc:`/runs/2026-12-20-top-clock-tree`,
:doc:`/runs/2026-12-21-third-pass`).

Repair at the top works to a slew margin of 20%. Without it, ``repair_design`` took the return register's drivers
of the line data to be within the 320 ps limit and left them, while timing with the placement's parasitics read up
to 355 ps. With the margin it buffers or resizes them. Slew is repaired once more on the final global route at both
levels, now to 40% below the limit, because detailed routing lengthens some wires further. On the slice a 26-pin
net that the first repair left within its 20% margin reached 364 ps once routed. The top's third pass ran this
repair at 20% and still has 62 pins over the limit at sign-off.

The top's global route stage routes the whole top again after repair and legalization (``route_after_repair``),
because the incremental route did not end, so the wires that detailed routing lays are not the ones that repair
saw. It then lays straight every clock net of up to 16 pins whose guides reach more than 10 um beyond its pins
(``route_clock_reach``), because congestion rounds had sent clock trunks up to 75 um round the spine. Detailed
routing keeps V6 cuts 45 nm apart (``route_cut_spacing``), because the rule deck asks for 45 nm where the
technology LEF allows 34 nm. Hold is left to the clock stage and the ECO (``route_hold_repair``), except on the
input ports' paths. An input has no external hold, so on the final guides each input path under 20 ps of hold slack
gets a delay cell at its register where setup allows (``route_port_hold_margin``). The cells are made in the
database, because ``insert_buffer`` crashed in the detailed placer there. The slice repairs hold on its guides
after the final slew repair, and lays its straight clock nets on M3 and M4, keeping the router's guides where a
straight net would cross an array on a layer that the array blocks.

Power grid
----------

The slice's grid has M1 and M2 rails on the rows and M5 straps (0.12 um wide, 0.072 um apart) across the whole
slice, which are the slice's supply pins. A VDD and VSS pair stands every 2.16 um, VSS at x = 3.240 + 2.16k um and
VDD at x = 3.432 + 2.16k um, and over the west column of arrays a second pair stands between them, at x = 4.320 and
4.512 + 2.16k um for k = 0 to 5, which gives 58 pairs. The arrays' M4 rails join the straps through V4. The tag
arrays draw the most current for their area (about 17 W/mm2), so they set the density.

The slice's share of the IR drop is 0.6%, or 4.2 mV, counted from the points where the top's M6 straps cross its M5
pins. At an M6 pitch of 10.8 um the slice dropped 9.9 mV at a tag array, 6.8 mV of it along the M5 straps between
crossings and 3.1 mV in the arrays' vias and rails. Sign-off's IR check was run on that slice with the feed points
of other pitches (:doc:`/runs/2026-12-21-third-pass`):

.. list-table::
   :header-rows: 1

   * - top M6 pitch, slice M5 over the tag arrays
     - VDD
     - VSS
   * - 10.8 um, a pair every 2.16 um
     - 1.41%
     - 1.35%
   * - 5.4 um, a pair every 2.16 um
     - 0.701%
     - 0.655%
   * - 3.6 um, a pair every 2.16 um
     - 0.606%
     - under 0.6%
   * - 5.4 um, a pair every 1.08 um over the west column (built)
     - 0.499%
     - 0.476%

No M6 pitch meets the share alone, because the drop in the arrays' rails and vias stays. The top's M6 pitch is
therefore halved to 5.4 um, and the slice doubles its straps over the west column, where no signal crosses. Each
M6 pair takes 0.672 um, so 88% of M6 over the slices stays free for the port buses.

The top repeats the rails and M5 straps in the spine and strips, and doubles the M5 straps to a pair every 1.08 um
over the three leaf-cache arrays. Above them, the top has the straps below, as read from its database. Positions
are those of the centre lines in die coordinates, with k counting from 0.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - VDD
     - VSS
     - purpose
   * - M6
     - 0.288 um
     - y = 5.244 + 5.4k, 48 straps
     - y = 4.860 + 5.4k, 48 straps
     - crosses the slices' M5 pins and the spine's M5 straps
   * - M7
     - 0.544 um
     - x = 4.476 + 12.5k, 24 straps
     - x = 3.432 + 12.5k, 24 straps
     - joins M6 to M8
   * - M8
     - 2.0 um
     - y = 4.715 + 6.25k, 42 straps
     - y = 7.84 + 6.25k, 41 straps
     - keeps the current's path along M7 short
   * - M9
     - 4.0 um
     - x = 49.796 + 50k - 5 (six, the last beyond the last column) and
       x = 49.796 + 50k + 5 (five)
     - x = 24.796 + 50k - 5 and x = 24.796 + 50k + 5, six each
     - two straps under each bump column, and the block's supply pin

The bumps of each net stand on a 50 um grid with 16 um pads, VSS 25 um west and north of VDD, and each bump sits
over an M9 strap of its own net. In the second pass the worst drop was at the north edge between the two entry
arrays, where ``pass_out``'s 544 output buffers (about 2 mW) and the three leaf-cache arrays (4 mW each) stood
40 um from the nearest VDD bump row. The grid is therefore centred on the die and pulled to its north edge:

* A VDD column stands on the die's centre line, x = 299.592 / 2 = 149.796 um, so the VDD columns are at
  x = 49.796 + 50k um (five fit on the die) and the VSS columns 25 um west at x = 24.796 + 50k um (six).
* The top VSS row stands as near the north edge as a pad allows, y = 265.68 - 16 / 2 = 257.68 um, so the VSS rows
  are at y = 57.68 + 50k um and the VDD rows 25 um south at y = 32.68 + 50k um (five each).

This gives 25 VDD and 30 VSS bumps. ``flow/ptw_top/pdn.tcl`` sets the four origins (``vdd_bump_x``, ``vdd_bump_y``,
``vss_bump_x``, ``vss_bump_y``) and lays M9 under the columns, and the IR feed points are written from the same
numbers. The M8 straps were first laid every 50 um under the bump rows, where the leaf arrays' current ran up to 40
um along the narrow M7 straps and the drop reached 6.24%, so M8 ran every 12.5 um in the third pass and runs every
6.25 um since the fourth (grid of commit ``94cee73``), which M8 and M9 can afford because they carry no signals. M8
is at most 2 um wide, and the rule deck flags M9 wider than 4 um (M9.W.5), so each bump column has two 4 um M9
straps, 5 um either side of it, both under its 16 um pad. The last M6 pair stands at y = 258.7 and 259.0 um, about
4.5 um below the core's top edge. The vias from M6 to M7 are placed at a cut pitch of 0.078 um and those from M8 to
M9 at 0.114 um, because the default arrays break the cut spacing rules.

Each level's IR run uses full-load power. The slice's run is fed where the top's M6 straps cross its M5 pins, 1,334
points a net (58 straps and 23 crossings). The top's run is fed at its bumps, at points 4 um apart along each M9
strap under each pad: 200 on VDD and 228 on VSS (``signoff/ptw_top.sources.toml``).

.. list-table::
   :header-rows: 1

   * - level
     - share at full load
     - VDD
     - VSS
     - worst point
   * - ``ptw_slice``
     - 0.6%
     - 0.499%, 3.49 mV
     - 0.476%, 3.33 mV
     - tag array ``g_tag[0]``, (9.475, 70.08) um
   * - ``ptw_top``
     - 1.8%
     - 1.785%, 12.5 mV
     - 2.12%, 14.9 mV
     - ``pass_out`` output buffer ``output3199``, (153.819, 262.98) um

The slice's figures come from its sign-off run on the database of commit ``5a81424`` (run v4 of
:doc:`/runs/2026-12-21-third-pass`), and the top's from the top's run in the same record. The top was built on an
earlier slice database that no slice run judged, so its IR run loaded the slices with no power and drew only the
top's own 32.6 mW. Its figures leave out the slices' 192 mW, and ``ptw_top:ir:drop/*`` stands in
``signoff/pending`` until the top is run on the signed-off slice.

Slice port budgets
------------------

Every slice port faces a register in the spine, and every slice input goes to a register (or the root clock gate's
enable) before any logic, while every slice output comes from a register. The budgets below split the 1,111 ps
cycle between the top's side (the port delay in the slice's constraints) and the slice's side. They count from the
mean clock arrival at the registers, and the 35 ps setup uncertainty comes on top. The figures for delays are
estimates at the slow corner.

.. list-table::
   :header-rows: 1

   * - path part
     - slice input (spine to slice)
     - slice output (slice to spine)
   * - spine register clock to output
     - 70 ps
     - (slice register) 70 ps
   * - spine logic (queue read mux, read merge, fill router)
     - 150 ps
     - 350 ps
   * - wire in the spine, up to 175 um with repeaters
     - 150 ps
     - 150 ps
   * - skew between spine and slice registers
     - 50 ps
     - 50 ps
   * - margin for the top
     - 80 ps
     - 150 ps
   * - port delay in the slice constraints
     - 500 ps
     - 700 ps
   * - left to the slice (1,111 - 35 - port delay)
     - 576 ps
     - 376 ps

Inside the slice, an input needs about 150 ps (the wire from the pin to its register and the setup time), and an
output about 200 ps (clock to output and the wire to the pin), so the slice keeps more than half of its share as
margin. The top's constraints must give the slices' pins the same split. In the routed slice's sign-off at SS,
paths from its inputs keep 189.9 ps of setup slack and paths to its outputs 56.1 ps
(:doc:`/runs/2026-12-20-slice-54`).

Running the flow
----------------

The flow is a Tcl library on OpenROAD and Yosys. It runs one tool session for each stage, and each stage writes its
result to ``build/<level>/``. You run it with make from the repository's root. The file ``flow/flow.mk`` is included
by the top Makefile.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - result
   * - ``synth-slice``, ``synth-top``
     - Yosys synthesis at the slow corner
     - ``1_synth.v``, ``reports/synth_stat.txt``
   * - ``floorplan-slice``, ``floorplan-top``
     - outline, arrays, taps and pins
     - ``2_floorplan.odb``
   * - ``pdn-slice``, ``pdn-top``
     - power grid, checked with ``check_power_grid``
     - ``3_pdn.odb``
   * - ``global-place-slice``, ``global-place-top``
     - timing- and routability-driven global placement
     - ``4_global_place.odb``
   * - ``place-slice``, ``place-top``
     - scan flops and chains, port pins and buffers, repair, detailed placement
     - ``5_place.odb``, ``reports/scan_chains.txt``
   * - ``timing-slice``, ``timing-top``
     - placed timing, congestion and pictures
     - ``reports/placed_*``
   * - ``cts-slice``, ``cts-top``
     - clock tree, chains reordered by clock leaf, setup and hold repair at SS and FF
     - ``6_cts.odb``, ``reports/cts_*``
   * - ``global-route-slice``, ``global-route-top``
     - global route, repair on routed guides, antenna repair
     - ``7_global_route.odb``, ``reports/global_route_*``
   * - ``route-slice``, ``route-top``
     - detailed route and antenna rounds
     - ``8_route.odb``, ``reports/route_*``
   * - ``eco-slice``, ``eco-top``
     - extraction, repair of what is left, incremental routing
     - ``9_eco.odb``, ``reports/eco_*``
   * - ``final-slice``, ``final-top``
     - fill, final netlist, parasitics and constraints
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.sdc``
   * - ``gds-slice``, ``gds-top``
     - stream out with the cells' layouts (and the slice's, at the top)
     - ``final.gds``
   * - ``abstract-slice``
     - abstract LEF and one timing view a corner, from the routed slice
     - ``ptw_slice.lef``, ``ptw_slice_{SS,TT,FF}.lib``
   * - ``ci-flow``
     - the slice through global placement, then its checks
     - ``ci.txt``
   * - ``check-floorplan-slice``, ``check-floorplan-top``
     - floorplan and scan check
     - printed verdict
   * - ``early-slice``, ``early-top``
     - ``signoff run --early``
     - ``build/flow-signoff/``

A stage reruns only when the content of one of its inputs changes (RTL, its scripts, the constraints or the
previous stage's result). Each stage keeps a stamp with the hashes of its inputs, which is rewritten only when they
differ. Every tool runs on four threads, except detailed routing and the ECO, which run on eight. The top's
floorplan needs the slice's abstract and timing views, which are written from the routed slice with its extracted
parasitics, in one session for each corner, from constraints without the boundary driver.

Synthesis maps every flop to ``DFFHQNx1``, whose scan twin is ``SDFHx1``. ``DFFHQx4`` is never used. The placement
stage swaps every ``DFFHQNx1`` for ``SDFHx1`` before any repair and stitches the chains of each clock by location.
Each chain is cut from a band of equal flop count and runs in a serpentine that starts and ends at the side of its
ports. A flop that captures another clock's data never ends a chain. The reset synchronizers' flops stay plain.
Flops, latches and clock gates are never resized, because a resized flop would have no scan twin. While the ports
are buffered and the nets repaired, the case analysis on ``scan_en`` and ``test_mode`` is lifted, because both nets
reach across the block and repair skips a constant net.

The clock stage takes the arrays' clock pins off their nets before the tree is built and hangs each on the register
leaf nearest to it, because the tree builder otherwise gives the arrays a macro tree of their own with an early
edge. At the top, the slices stay on the tree, which the builder balances by the insertion delay in their timing
views. Those views' clock paths span wider than the slice's registers, and in the second pass the slices' registers
were clocked 67 ps before the spine's at SS. The slice's abstract stage now writes its registers' mean late clock
arrival, and the top's clock stage takes delay buffers off the top's branch until the two line up (9 buffers,
148.3 ps, in the third pass). The top's clock leaves take at most 12 sinks within 20 um. The chains' inner flops are then reordered by clock leaf, so that neighbours share a leaf. Every repair after
the tree runs at SS and FF together with ``scan_en`` and ``test_mode`` free, so that hold is repaired on the shift
paths too, and hold repair may use the ``HB*xp67`` delay cells. Logic is
mapped to LVT and RVT cells, and placement repair may move critical cells to SLVT. The clock gates come from the RTL's
``ptw_clock_gate`` wrapper, and the arrays and the clock gate cell are read as black boxes from their Liberty files.

The CI target ``ci-flow`` fails on a constraint that matches nothing, an unconstrained endpoint, a macro that is
unplaced, turned, off the grid, outside the core or overlapping another, and a supply pin without its net or a grid
in pieces.

The script ``scripts/check_floorplan.tcl`` (``make check-floorplan-slice``) holds the newest database of a level,
or the one that ``DB`` names, to the floorplan: utilization by the definition above (between 40% and 56% for the
slice), no row or cell inside a 1.08 um keep-out, pins on their edges, macro orientations and the direction their
pins face, routing layers (M5 for the slice, M7 for the top) and the slice's M5 supply pins. It traces the scan
chains from ``scan_in`` to ``scan_out`` through buffers and fails on a chain that does not reach its output, a chain
over 660 flops, a chain count other than the plan's, or a scan flop on no chain.
