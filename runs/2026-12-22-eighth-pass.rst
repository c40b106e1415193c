Eighth pass: delay cells sized by the shortfall, built from an empty build folder
================================================================================

The seventh pass (:doc:`2026-12-22-seventh-pass`) found that the top's final global route sized its hold delay
cells by the margin rather than the shortfall (case L21 of the review), and judged the fix at global route only.
This pass is the first build with that fix. It ran on a machine whose build folder was empty, as one
``make signoff`` started at commit ``9401513``; the routed ECO's second attempt (below) was committed as
``5fe416c`` while the top was in detailed routing, before the ECO stages read their files. Stage figures are from the
flow's logs, sign-off figures from ``signoff run``.

Build times
-----------

From the stage lines of the ``make signoff`` log (seconds; the flow runs four threads a stage and eight for
detailed routing and the routed ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
   * - synthesis
     - 27
     - 13
   * - floorplan, grid, global placement, placement
     - 131
     - 109
   * - clock tree
     - 121
     - 178
   * - global route
     - 162
     - 1,994
   * - detailed route
     - 1,250
     - 3,435
   * - ECO (swaps, apply, extraction)
     - 75
     - 213

The slice's sign-off, run beside the top's build, read SIGNOFF PASS (29 passed) with the figures of the earlier
clean builds: setup +15.8 ps, hold +7.2 ps, 25,533 cells at synthesis.

Global route
------------

The stage's lines match the scratch run of the seventh pass's record, to the cell:

.. code-block:: text

   global_route: round 1, 7537 hold paths under their margins, 7532 delay cells, 3 taken back for setup
   global_route: round 2, 1863 hold paths under their margins, 1857 delay cells, 0 taken back for setup
   global_route: round 3, 130 hold paths under their margins, 124 delay cells, 1 taken back for setup
   global_route: 88 congested gcells after the final route
   global_route: 142 congested gcells after the slew route
   global_route: wns max -104.5
   global_route: 22 clock nets straightened
   route: 47 hold delay cells taken back from failing setup endpoints, 0 kept for hold; setup -65.1 ps,
     hold -16.1 ps on the guides

A timer session on a copy of the saved guides (slow, typical and fast corners, test controls free) read the worst
setup path as ``miss_vpn[324]`` to ``_38900_/D`` at -86.9 ps at SS before the take-back, through an HB4 and two HB1
cells that cost 253 ps at SS together. The four hold misses at FF were scan inputs, the worst ``_36442_/SI`` at
-16.1 ps, the shift path of the seventh pass's record: the launching register's clock arrives at 280.5 ps and the
capturing one's at 388.9 ps. The same session warned ``EST-0026 Missing route to pin`` on six of the 22 straightened
clock nets, so the guides' estimate leaves part of those nets' wire out; the detailed route connects them.

Detailed route
--------------

Detailed routing converged in 3,435 s at 8 threads, against 4,669 s on the seventh pass: 34,828 violations after
the first pass, 11,829, 10,838 and 2,561 after the next three, 99 after the eleventh and none after the 31st. The
antenna check found no violation.

The ECO
-------

.. code-block:: text

   eco: 2038 nets named apart from cells, setup -90.0 ps, hold -15.5 ps
   eco: 726 cells swapped to SLVT, setup -30.1 ps
   eco: 22 hold path drivers slowed, setup -30.0 ps, hold -15.5 ps
   eco: 3340 port registers, mean clock arrival core_clk 615.4, ring_clk 154.5 ps, 22 clock buffers sped up
     and 0 slowed, widest 46.6 ps from its mean
   eco: 766 changes written, wns max 0.0

The swap session's last figure is read after the constraints are read again, so that the port budgets count from
the mean clock arrival after the clock buffers' swaps. The routed ECO's own extraction of the swapped design read:

.. code-block:: text

   eco_route: before, slow, setup 7.9 ps (0, total 0.0), hold -0.7 ps (1, total -0.7), slew 365.41 ps (9)
   eco_route: before, typical, setup 114.3 ps (0, total 0.0), hold -6.3 ps (2, total -9.0), slew 334.64 ps (5)
   eco_route: before, fast, setup 173.4 ps (0, total 0.0), hold -12.8 ps (3, total -26.2), slew - ps (0)

Setup was met at every corner before the routed ECO, for the first time on the views that judge the slices' pins.
Of the nine pins over the slew limit at SS, four are output buffers' inputs (``output2510/A`` at 365.4 ps) and
four the port buffers' inputs over the slices (``spine_port4594/A``).

Routed ECO, second attempt
--------------------------

On the seventh pass the routed ECO's full repair left 227 routing violations and the swapped design was kept, and
on the fifth pass the router's markers stood on the nets that the slew step changed along the slices' edges. When
the first attempt is refused, the stage now starts a session of its own from the swapped design with the steps
that ``eco_route_retry_steps`` names, the hold step alone at the top (commit ``5fe416c``). The files of that
attempt carry the steps' names (``eco_route_hold_drc.rpt``, ``9_eco_route_hold.odb``). The mechanism was run on a
scratch copy of the slice's ECO database with a tolerance set to refuse every result: the first attempt was
refused, the second started with the hold step, routed its one delay cell clean, was refused in turn, and the
stage kept the swapped design and ended with status 0.

On this pass the first attempt sized nine drivers for slew (seven port buffers to BUFx6f up to BUFx24) and buffered
one net, and its hold step added eight delay cells: 9 cells added, 9 resized, 35 nets to route. One round stopped
on a pin without an access point (``_33663_/SE``, whose net was routed again), and the second round ended its 64
passes at 253 violations (846 after its first pass): 155 shorts, 51 end-of-line keep-outs, 23 metal spacings and
17 cut spacings, on M2 to M6. Counted by net, the markers stand on the resized drivers' nets: 94 on ``net13210``
(the buffered net, sized to BUFx24), 44 on ``spine_port4541_net`` and 19 to 31 on each of four other port wires.
The stage refused it and started the hold step alone.

Slew on the port wires
----------------------

The nine pins over the limit at SS all end long two-pin nets between the die's east edge and the spine. Read on
the saved guides in a timer session, each runs 100 to 123 um along the horizontal channel between the slices on
M2:

.. list-table::
   :header-rows: 1

   * - Load pin
     - Driver
     - M2 run on the guides (um)
     - Slew at SS on the guides (ps)
     - Slew at SS, extracted (ps)
   * - ``spine_port4594/A``
     - ``input468`` (BUFx4), from x = 299 um
     - 116.3
     - 236.1
     - 365.2
   * - ``spine_port4577/A``
     - ``input451`` (BUFx4), from x = 299 um
     - 123.5
     - 207.1
     - 354.8
   * - ``spine_port4553/A``
     - ``input427`` (BUFx4), from x = 299 um
     - 114.6
     - 262.1
     - 349.7
   * - ``output2510/A``
     - ``spine_port3991`` (BUFx4), to x = 1 um
     - 100.9
     - 253.2
     - 365.4

The final slew repair keeps 40% below the limit on the guides' estimate, and these nets came out 49% to 71% slower
once routed and extracted. The ports' pins stand level with their registers, which sit at the channel's height, so
the wire runs along the channel rather than across a slice on M6, and the router took M2 there. A swap of the nine
drivers to SLVT, tried in a timer session on the swapped design's extraction, left five pins over the limit at SS
(338.3 ps at worst) and one at TT, so the swap alone does not close them; sizing the drivers is what the routed
ECO's first attempt could not route.

The second attempt, the hold step alone, added eight delay cells at the registers and left 16 nets to route. Its
route ended at 26 violations (98 after its first pass), 16 of them shorts, all within x = 123 to 131 um and
y = 124 to 131 um, where the spine's west edge meets the channel. Sixteen markers stood on ``net820``, the net from
the port buffer ``spine_port4963`` to the ``miss_vpn[295]`` register ``_38865_``. The stage kept the swapped design.

First sign-off
--------------

``make signoff`` went on to finish, the stream and ``signoff run`` at the top, which read (its ``report.json``):

.. code-block:: text

   setup/func/SS pass  7.4 ps     hold/func/SS fail  -0.1 ps, miss_vpn[316] to _38886_/D, 1 endpoint
   setup/func/TT pass  114.5 ps   hold/func/TT fail  -5.9 ps, 2 endpoints
   setup/func/FF pass  173.8 ps   hold/func/FF fail  -12.8 ps, 3 endpoints
   slew/func/SS fail   9 pins over, worst output2510/A 365.4 ps
   slew/func/TT fail   5 pins over, worst output2510/A 334.6 ps
   record fail         cell_area_um2 6,806, recorded as 6,592.9

   SIGNOFF FAIL ptw_top (not signed off): 27 passed; failed: record; open: slack, electrical

The shift mode read the same hold and slew. Setup passed at every corner, and routing (0 violations), DRC, LVS, IR
drop (1.57%), clocks (slew 50.4 ps, port skew 40.8 ps) and every other group passed. ``record`` failed because
``runs/signoff.csv`` held the fifth pass's figures; it now holds this run's. Flat timing on these folders read
setup +7.4 ps and hold -0.4 ps at SS, and hold -12.9 ps at FF, the same input paths. The clock report was stopped
when the ECO was started again (below).

The three hold misses are ``miss_vpn[316]``, ``[320]`` and ``[321]``. The paths are short (the input buffer, the
port buffer across the west slice and the register), their registers' clocks arrive 70 ps after the port registers'
mean at FF, and their setup slack at SS is 251 to 265 ps. The saved guides of the final global route carry no delay
cell on these registers' inputs, and a timer session on them read +8.8 to +11.4 ps of hold at FF there, under the
input ports' 35 ps margin. The stage sizes its delay cells before it straightens the clock nets (case L13 of the
review), and the 22 straightened nets include the port clock's root, ``clknet_0_core_clk_port``, and two of its
branches.

Delay cells at the input buffers
--------------------------------

The input buffers of these ports stand at the die's west edge (``input844`` at x = 0.5 um), away from the spine.
The routed ECO's new ``port_hold`` step finds the input ports whose paths are under the hold margin and puts a delay
cell in front of each port's input buffer, sized by the shortfall as on the final global route, where the port's
setup slack covers four times the shortfall and the setup margin. Only the short net from the pin and the new
cell's net are routed again. On a scratch copy of this pass's swapped design and its extraction:

.. code-block:: text

   eco_route: miss_vpn[316] delayed by HB3xp67 before input844, 22.8 ps short of the margin
   eco_route: miss_vpn[320] delayed by HB3xp67 before input849, 19.9 ps short of the margin
   eco_route: miss_vpn[321] delayed by HB2xp67 before input850, 13.5 ps short of the margin
   (five more ports, HB1xp67, 3.7 to 9.6 ps short)
   eco_route: 8 cells added, 0 resized or moved, 16 nets to route
   eco_route: 17 nets routed (1 for pin access), 0 routing violations
   eco_route: after, slow, setup 7.9 ps (0, total 0.0), hold 15.6 ps (0, total 0.0), slew 365.41 ps (9)
   eco_route: after, typical, setup 114.3 ps (0, total 0.0), hold 15.7 ps (0, total 0.0), slew 334.64 ps (5)
   eco_route: after, fast, setup 173.4 ps (0, total 0.0), hold 11.4 ps (0, total 0.0), slew - ps (0)

The router's violations went 18, 13, 4, 1, 1 and 0. The top's routed ECO now runs this step alone (commit
``e31ca89``), and ``make signoff`` was started again from the ECO stage in the same build folder; the stamps of
every earlier stage were unchanged.

Second sign-off
---------------

The routed ECO at commit ``e31ca89`` repeated the scratch run line for line (8 cells, 0 routing violations, hold
+15.6, +15.7 and +11.4 ps on its own extraction) and wrote ``9_eco.odb``. The top's sign-off on it read:

.. code-block:: text

   setup/func  SS +7.4 ps   TT +114.5 ps   FF +173.8 ps
   hold/func   SS +15.6 ps  TT +15.7 ps    FF +11.4 ps
   slew/func/SS fail  9 pins over, worst output2510/A 365.4 ps
   slew/func/TT fail  5 pins over
   ir  VDD 1.42%, VSS 1.57%;  clocks: slew 50.4 ps at TT, port skew 40.8 ps at SS
   slack fail   nothing fails under the pending row ptw_top:slack:hold/*: remove the row
   record fail  hold_slack_ns 0.011427, recorded as -0.012786

   SIGNOFF FAIL ptw_top (not signed off): 27 passed; failed: slack, record; open: electrical

The shift mode read the same. The hold row was removed from ``signoff/pending`` and ``runs/signoff.csv`` took this
run's figures; ``signoff run signoff/ptw_top.toml --only slack,record,electrical`` (its own ``--out`` folder) then
read slack and record passing and electrical open (SIGNOFF PARTIAL). The slice's sign-off beside it read SIGNOFF
PASS again. Flat timing read the whole design at SS +7.4 / +15.6 ps and at FF +173.7 / +7.2 ps (setup / hold),
across the slices' boundary +31.3 / +30.2 ps and +379.4 / +25.0 ps. The power report read every target within its
bound (top idle 12.5% of full load, 3.15% SLVT cells, 90.90% of flops behind clock gates).

What was not done
-----------------

- The top is not signed off: data slew stays open (case L22). A global route that keeps such runs off M2, or pins
  placed so that the wires cross a slice on M6, has not been tried.
- The final global route still straightens clock nets after it sizes its delay cells (case L13).
- The whole ``signoff run`` at the top was not run again after the pending row and the recorded figures changed;
  only the three groups named above were.
