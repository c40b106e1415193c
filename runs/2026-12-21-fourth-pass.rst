Fourth pass: the top on the signed-off slice
=============================================

The third pass (:doc:`2026-12-21-third-pass`) built the top on a slice database that no slice run judged, and left
the top's setup, hold, data and clock slew, port skew and IR drop open. This pass changed the top's clock stage,
port bands, grid and global route, and built both levels again from an empty build folder on a new machine with
``make`` at commit ``321c837`` (flow) and the bench of ``f056672``. Stage figures are from the flow's logs and from
scripts run on the saved databases outside the repository; sign-off figures are from ``signoff run``.

Slice
-----

The slice's flow files did not change in a way that reaches its result: the global route's new branch
(``route_hold_everywhere``) is set only by the top. Built again from synthesis, the slice gave the signed-off
figures (25,533 cells at synthesis, 270 hold buffers at the clock stage, setup +15.8 ps and hold +7.2 ps at
sign-off, 14,531 um2). Its whole sign-off run at 8 threads failed only ``record``, on the two bench figures that the
staggered line steps changed (:doc:`2026-12-21-throughput-stagger`): 302 translations per kilocycle against the
recorded 293.5, and a mean round trip of 719.5 against 727.5 cycles. ``signoff run signoff/ptw_slice.toml --record
-j 8`` then read SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels, faults and record not
applicable, and wrote the new figures to ``runs/signoff.csv``.

Top: causes and changes
-----------------------

**Port clocks** (commit ``a80ab9e``). In the third pass the free-running port registers (the miss ports' status
registers, the L2 and pass-through handshakes) shared the register tree with the gated ones and stood up to 80 ps
after the port registers' mean, which cost port skew and, through the hold cells on their inputs, setup. They are
now found by a search forward from the input ports and backward from the outputs, and put behind a root buffer of
their own (``core_clk_port``), which the tree builder balances as a branch: 190 of the 4,051 port registers.

**Port bands** (``a80ab9e``). A clock gate joins a port's band when most of its registers belong to that port, and
takes its other registers with it. Each fill port's gate also clocks the port's round-robin mask, which stood by
the fill arbiter up to 100 um from the band, and whose leaf gave 84 ps of clock slew at TT once routed.

**Clock leaves** (``a80ab9e``). After the tree, a register that the tree builder hung on a branch net among leaf
buffers moves to the nearest leaf (1 register here), and a register leaf whose sinks span over 60 um is split
between two buffers (5 leaves here).

**Grid** (``a80ab9e``). The top's M8 pairs run every 6.25 um, 2 um wide (M8's widest), and the M9 straps under the
bumps are 10 um wide. A sign-off IR trial on the third pass's placement with the slices' own power read 1.375% on
VDD and 1.483% on VSS, against 2.066% and 2.209% with the third pass's grid. The feed points in
``signoff/ptw_top.sources.toml`` are written from the new grid.

**Clock gates** (``321c837``). On the placement estimate at SS, ten gates stood 16 to 33 ps before the median top
register (617.4 ps): the return gate and the two pass-through gates, with over 500 registers each, the leaf cache's
read, compare and hit-queue gates, two fill ports' gates, one miss port's gate and one intake pointer gate. Each got
one buffer ahead of its clock pin, which brought it within 20 ps of the median. The slices are lined up with the
top after that (3 delay buffers, 50.9 ps, taken off the top's branch).

**Hold on the final guides** (``321c837``). The routed ECO only sizes and swaps cells, so a hold path that the final
global route leaves short stays short at sign-off. The delay cells that the third pass gave the input ports' hold
paths now go to every endpoint under 20 ps of hold slack, sized by the shortfall and placed at the pin, where setup
keeps room for them.

Top: stage figures
------------------

.. code-block:: text

   cts: 129 delay buffers from the tree builder; 1 register moved to a leaf; 5 leaves split
   cts: balance round 1, median register at 617.4 ps, 7 gates delayed; round 2, 3 gates; round 3, none
   cts: top registers at 613.8 ps, slices' registers at 552.5 ps; 3 delay buffers taken off, 50.9 ps
   cts: 1,741 hold buffers; wns -2.8 ps, hold +8.9 ps (placement estimate)
   global_route: 7 congested gcells after the first route (12 in the third pass)
   global_route: hold paths under 20 ps: 6,956, then 2,315, then 738; 9,856 delay cells in all
   global_route: setup -109.3 ps, hold -43.9 ps before the clock nets were straightened (26 nets)

Read again on the saved global route (``estimate_parasitics -global_routing``, SS, test controls free), setup is
-118.2 ps (TNS -4,081 ps) and hold -11.3 ps. The stage's -43.9 ps of hold was judged before it straightened 26
clock nets, and the delay cells were sized on those clocks; the straightening runs last in the shared stage, so the
hold cells do not see the final clock guides. On the same database the clock gates' register means span 536.9 to
603.0 ps at SS, against 584 to 601 ps on the placement estimate: the gates' spread comes back with global routing.

**Setup on the leaf lookup.** The worst paths end on the leaf cache's read registers (``_38506_`` and its
neighbours, ``D`` = ``pick_vpn``), launched by a free-running port register (``_37661_``). The data path alone takes
1,126 ps at SS from the launching clock pin, over the 1,111 ps period. Its cells zigzag along the spine: from the
register at y = 132.6 um to 114.2, 158.2, 132.3, 119.3, 99.4, 59.7, 30.0 and 91.0 um, and to the read register at
199.3 um, about 358 um of height for a path whose ends stand 67 um apart. The lookup picks one of sixteen ports'
pending misses, whose registers stand in the sixteen port bands down the spine's west edge, so the pick gathers from
the whole height. Skew cannot close it: the read gate's registers fail as endpoints by 118.2 ps and as
startpoints by 42.9 ps. In the third pass, global routing read -18.1 ps over the whole top after its repair; whether
this pass's bands drew the pick logic apart, or the third pass placed it as badly and its ports' hold cells set the
worst path instead, was not established.

Hold on the final guides, with and without the new delay cells
---------------------------------------------------------------

The global route stage was run a second time on the same clock-tree database, in a scratch worktree, with
``route_hold_everywhere`` at 0 (only the input ports' paths delayed, as in the third pass):

.. list-table:: Global route of the same tree, SS, as the stage reports it before straightening the clock nets
   :header-rows: 1

   * - delay cells on
     - hold paths under 20 ps (three rounds)
     - delay cells
     - setup
     - hold
   * - input ports only
     - 1,336, 1,258, 573
     - 3,146
     - -117.1 ps
     - -77.7 ps
   * - every endpoint
     - 6,956, 2,315, 738
     - 9,856
     - -109.3 ps
     - -43.9 ps

The delay cells on every endpoint took 34 ps of hold and cost no setup; the build keeps them.

Routed ECO and the clock tree
-----------------------------

Detailed routing took 47 minutes on 8 threads and ended with no violation. The first sign-off run (run A below) read
hold -46.4 ps at SS on 27 paths from the leaf cache's read registers to its compare registers, and the worst of
them had its launch clock 123 ps before its capture clock. The launch branch was on SLVT from the core clock's
root down to the read gate's leaf, and the capture branch was not: the ECO's setup swaps take every cell on a
failing path's pins, and a path's pins include its launch clock's tree, so the swaps had sped up the core clock's
root, the top's trunk and every launching branch of a failing setup path. The ECO now leaves cells that drive
clock nets on their masters at the top (commit ``872c415``); the slice keeps its own swaps, and its result is
unchanged. Run B is the same routed database with that ECO:

.. code-block:: text

   eco (A): before, setup -127.3 ps, hold -80.4 ps, 11 slew and capacitance violations
   eco (A): 583 cells swapped to SLVT, setup -97.0 ps; 50 hold path drivers slowed, hold -57.9 ps
   eco (A): 3344 port registers, mean clock arrival core_clk 557.3 ps, 3 clock buffers sped up and 22 slowed
   eco (B): 405 cells swapped to SLVT, setup -81.6 ps; 27 hold path drivers slowed, hold -75.1 ps
   eco (B): 3344 port registers, mean clock arrival core_clk 609.8 ps, no clock buffer swapped

The ECO's own figures count the scan paths with ``scan_en`` free, which sign-off does not.

**M9 width.** Run A's DRC found 10 markers of M9.W.5 (maximum width of M9) on the 10 um M9 straps, at y = 132.84 um
(x = 124.80, 149.80, 174.80 um and seven more). The deck sizes M9 down by 1 um twice, so a strap over 4 um wide is
flagged; the third pass's 4 um straps passed. Each bump column now has two 4 um straps, with centres 5 um either
side of the bump, both under its 16 um pad (commit ``94cee73``); with centres 3 um either side, pdngen built only
the first of each pair. The top was built again from the grid stage with it and with the new ECO (run C). The clock
tree stage printed the same figures as in the first build, but the global route did not repeat: 7,175, 2,746 and
1,035 hold paths under 20 ps (10,785 delay cells), setup -94.2 ps and hold -59.5 ps before the straightening,
against -109.3 ps and -43.9 ps. The routed ECO then read setup -133.6 ps, against -81.6 ps in run B. The pick path's
slack moved by 52 ps between two builds of one clock tree, so it rests on where global routing and its repair happen
to put a few long wires.

.. code-block:: text

   route (C): 26,997 violations after the first round, 0 after the last (2,502 s on 8 threads)
   eco (C): before, setup -156.6 ps, hold -70.1 ps, 8 slew and capacitance violations
   eco (C): 353 cells swapped to SLVT, setup -133.6 ps; 21 hold path drivers slowed, hold -64.9 ps
   eco (C): 3344 port registers, mean clock arrival core_clk 604.8, ring_clk 163.8 ps, widest 30.3 ps from its mean

Top sign-off
------------

Runs A and C are whole sign-off runs at 8 threads, each with ``--record``; run B ran only the ``slack``,
``clocks`` and ``electrical`` checks on run A's routed database with the new ECO.

.. list-table:: Top sign-off, third and fourth pass
   :header-rows: 1

   * - check
     - third pass
     - A (commit ``321c837``)
     - B (ECO of ``872c415``)
     - C (commit ``94cee73``)
   * - setup, SS
     - -90.9 ps, 44 endpoints
     - -121.5 ps, 74 endpoints
     - -81.6 ps, 103 endpoints
     - -133.6 ps, 94 endpoints (``_37661_/QN`` to ``_38511_/D``)
   * - output setup, SS
     - -9.5 ps, 4 outputs
     - passes
     - passes
     - passes
   * - hold, SS / TT / FF
     - -23.1 / -20.0 / -20.7 ps
     - -46.4 / -25.1 / -14.9 ps, read to compare registers
     - -6.0 / -8.3 / -13.6 ps
     - -8.5 / -3.0 / -12.1 ps, 7, 4 and 13 endpoints, scan shift paths and input ports
   * - data slew
     - 62 pins at SS, worst 502.3 ps
     - 13 pins at SS, worst 406.3 ps
     - 13 pins at SS, worst 406.3 ps
     - 8 pins at SS, worst 410.0 ps; 3 at TT and FF
   * - clock slew, port skew
     - 83.7 ps; 60.8 ps
     - 58.2 ps; 45.9 ps, pass
     - 58.2 ps; 39.8 ps, pass
     - 50.1 ps; 34.8 ps, pass
   * - IR drop, VDD / VSS
     - 1.785% / 2.12%, without the slices' current
     - 1.34% / 1.51%, with it (225 mW), pass
     - not run
     - 1.39% / 1.58%, with it, pass
   * - DRC, LVS, routing
     - pass
     - DRC fails (10 M9.W.5 markers); LVS and routing pass
     - not run
     - pass, 0 router violations
   * - levels, record
     - fail
     - pass (the top is recorded)
     - not run
     - pass (the top is recorded)

In run C the scan shift simulation passes through all 48 chains (29,171 flops) and the four-state reset simulation
passes with 11 outputs known (``make check-scan-top``, ``make check-four-state-top``). ``make flat-timing`` on run C's and the
slice's sign-off folders reads the whole design as the top's own (-133.6 / -8.5 ps at SS, +151.5 / -12.1 ps at FF)
and fails. Across the slices' boundary setup misses by 10.7 ps at SS (hold +41.7 ps), and FF passes (+382.2 /
+21.3 ps). The top's mean clock arrival rose from 557.3 ps at run A's ECO to 604.8 ps at run C's, once the ECO left
the clock tree alone, while the slices were lined up with the top at the clock stage; the cause was not traced
further.

Unchecked
---------

The power targets (``make power-top``, ``make power-slice``), the clock report and the hand-off set were not run on
this pass. The remedies for the pick path (a register stage, or its logic held at the spine's middle) were not
tried, and whether the third pass placed it any better was not established. ``make signoff`` from a clean checkout
was not run.

