Tenth pass: the input ports' hold, the routed ECO's reroute and the marker at the slice's edge
==============================================================================================

The ninth pass (:doc:`2026-12-22-ninth-pass`) left the top with three open items: hold on input ports (-15.4 ps at
FF), because the routed ECO was refused on the nets it routed again for pin access (case L24 of the review); one M2
marker at the north-east slice's edge; and one delay cell that the route stage put back upside down (case L23,
fixed in ``4f792be`` and not built). This pass reads the hold paths, changes the routed ECO and the route stage, and
routes the top again from the ninth pass's saved guides. Stage figures are from the flow's logs and from timer
sessions on saved databases, named below. The slice was not rebuilt.

Why the input ports miss hold
-----------------------------

A timer session on the ninth pass's swapped design with its extraction (``9_eco_swap.odb``, ``9_eco_swap.spef``)
gives the worst path at FF, ``miss_vpn[320]`` to ``_38890_/D``:

.. code-block:: text

   313.8   reference register _33397_/CLK (the port budgets' mean clock arrival)
   381.5   data at _38890_/D: input849 21.4 ps, the port wire and spine_port4992 45.1 ps
   385.6   _38890_/CLK (u_ports.g_port[8]), behind four delay buffers and the port gate
   397.4   required: clock uncertainty 8.0 ps, library hold 3.9 ps
   -16.0   slack

The port register is clocked 71.8 ps after the reference at FF with the derates (early 0.95, late 1.05), and the
data path from the port is two buffers and one straight port wire. The same path on the saved guides
(``7_global_route.odb``, ``estimate_parasitics -global_routing``) reads +11.4 ps: the clock arrivals differ by 2
ps, but the guides' estimate gives the buffer and the port wire 92.0 ps where the extraction gives 66.5. The port
wire is one of the 258 nets that the ninth pass laid straight with pin stacks; on them the guides' estimate is
slow by about a quarter at FF, which is pessimistic for setup and optimistic for hold. The final global route's
delay cells (35 ps margin on input ports) were therefore sized on figures that routing does not keep, and on the
guides the fourteen ports under 10 ps read -5.4 ps at worst, with 49 to 131 ps of setup slack at the port.

Only extracted wires judge these paths well enough, so the routed ECO stays the place for their delay cells.

The routed ECO's port cells
---------------------------

The ninth pass's ECO kept a port's net unless its setup slack covered four times the shortfall and the setup
margin, and left ``miss_vpn[323]``, ``[313]`` and ``[299]`` short. The delay cells take about twice their
fast-corner delay at the slow corner (HB1xp67 to HB4xp67 at a 10 ps slew and 0.72 fF: 14.8 to 37.8 ps at FF,
28.3 to 74.8 ps at SS, from the Liberty tables). Commit ``9f180f1`` judges a cell by the port's setup slack with
the cell in place, and gives way to the next smaller cell where the setup margin (20 ps) is not kept. On the ninth
pass's swapped design, in a timer session of the ECO's own steps:

.. code-block:: text

   eco_route: miss_vpn[320] delayed by HB3xp67 before input849, 26.0 ps short of the margin, setup 45.6 ps with it
   eco_route: miss_vpn[323] delayed by HB3xp67 before input852, 23.4 ps short of the margin, setup 24.8 ps with it
   eco_route: miss_vpn[313] delayed by HB1xp67 before input841, 19.6 ps short of the margin, setup 27.2 ps with
              it, a smaller cell than the shortfall asks
   eco_route: miss_vpn[299] left short of hold, 5.6 ps short of the margin: setup allows no delay cell
   eco_route: miss_vpn[309] left short of hold, 0.9 ps short of the margin: setup allows no delay cell
   eco_route: 12 input ports delayed for hold
   after: hold +15.2 ps at SS, +15.7 ps at TT, +2.3 ps at FF (placement estimate on the new nets)

No port is left with a hold miss on that estimate; two stay under the 10 ps margin.

The routed ECO's reroute
------------------------

Among the kept wires the router runs its first passes in incremental mode, and a pin at a worker's edge can lose
its access points (DRT-1231). On the ninth pass two untouched scan enable nets stopped it so (``net10629`` at
``_33267_/SE``, ``net13059`` at ``_37658_/SE``, 139 and 171 um from the nearest delay cell at the die's west
edge); once routed afresh among the kept wires, ``net10629`` was left with a short to a clock net and to
``_06012_`` at its pin and three spacing markers against ``net9303``. Commit ``9f180f1`` lets a level's
``eco_route.tcl`` ask for every signal net's wires to be removed once the cells are in, so that the whole design is
routed again from its guides, with the route stage's antenna repair after it; the top asks for it. A route from the
guides alone has no kept wires and so none of those pins. It costs a full detailed route (about 67 minutes at eight
threads).

One such reroute was run on a scratch copy of the ninth pass's swapped design, with ``port_hold_162`` turned to
its row's orientation (MX) by a script and no blockages, at twelve threads (``FLOW_BUILD_DIR`` on the scratch
folder): the stage delayed the same 12 ports as the timer session above, found every pin's access points in 165 s,
and routed the whole design in one round of 3,450 s, with no pin left without an access point. It ended at two
violations, both on one net:

.. code-block:: text

   Cut Spacing  net:spine_port3484_net  (14.784, 90.948) um  V6
   Cut Spacing  net:spine_port3484_net  (32.448, 90.948) um  V6
   eco_route: 25 nets routed (0 for pin access), 2 routing violations

so the stage kept the swapped design. The ninth pass's marker on ``net13168`` did not recur. Both markers are V6
cuts of one net closer than the 45 nm that the route stage adds to the technology's 34 nm (``route_cut_spacing``);
where they stand and which vias the router chose there was not read. A full reroute is thus a second draw of the
route's last markers, not a cure for them: the last few markers need a repair on the routed design.

The marker at the slice's edge
------------------------------

The ninth pass's marker, M2 spacing between ``net13168`` and ``u_slice_ne`` at (177.546, 143.955) um, is on a
detour: the net joins a BUFx10 at (174.6, 147.4) um to an AO21 at (167.9, 127.2) um, and its wires run east under
the slice's south edge to x = 179.757 um, north on M3, west along M2 and north again on the M3 track at x =
177.525 um, beside the slice's pin edge at 177.552 um, where they drop to M2. The M2 enclosure of that via ends at
177.539 um, 13 nm from the slice's M2 obstruction (the wire decoder's listing of the net in the ninth pass's
``8_route.odb``). A via centre needs about 45 nm from the edge for M2's end-to-end spacing.

Commit ``f0caf9e`` puts cut blockages in a strip of 0.108 um (three M3 tracks) outside each edge of each block
(the four slices and the three leaf-cache arrays) before detailed routing. On V1 to V5 the route held at 46
violations after 24 passes (the ninth pass had 15 after 16) and was stopped; that run wrote no markers, so where
they stood was not read. The slices' and arrays' pins are on M4 at their edges, and cuts on V3 to V5 join the
stacks down to them. Commit ``dccad30`` keeps the blockages on V1 and V2 only. With them the route went 42,835, 12,073 and 11,342
violations over its first passes (the ninth pass: 42,694, 12,116, 11,137), stood at 53 after its sixteenth, 12
after its 28th and 5 from its 43rd; its 53rd pass ran about 40 minutes on one worker, and the route ended after
8,552 s (the ninth pass: 4,024 s) with four markers, every one a Cut Short between a V2 via and a blockage strip:

.. code-block:: text

   Cut Short  obstruction, net:_07113_         (122.112, 149.652) um  V2
   Cut Short  obstruction, net:net7565         (122.076, 121.104) um  V2
   Cut Short  obstruction, net:spine_port3652  (69.732, 138.186) um   V2
   Cut Short  obstruction, net:net7152         (177.480, 116.748) um  V2

The router treats the cut blockages as shapes that a via shorts, to be paid for, not as places that it may not
use, so it put vias in the strips where it found no other way, and its search round them slowed every later pass. A
second sample, the routed ECO's reroute from the guides on a scratch copy of the ninth pass's swapped design with
the same blockages and ``port_hold_162`` turned to its row's orientation (six threads), read 239, 126, 80, 65, 61,
43, 41, 40 and 57 violations over its 10th to 18th passes, where the ninth pass's route had 15 after 16; it was
stopped there. Commit ``edb054b`` takes the blockages out again, which leaves the route stage as at ``61ca202``,
and the marker's fix is still open.

Build
-----

The top was routed again from the ninth pass's saved guides (its ``7_global_route.odb``, built at ``3b0c6e9``) in
the working build folder, with the route stage at ``dccad30``: ``make -o build/ptw_slice/abstract.stamp -o
build/ptw_top/7_global_route.odb build/ptw_top/8_route.odb``. The stamps from synthesis on had changed with
``flow/ptw_top/setup.tcl``, whose new setting only the route stage reads, so the earlier stages were not run again
(a run started from synthesis by mistake was stopped in placement). The route stage's take-back:

.. code-block:: text

   route: 35 hold delay cells taken back from failing setup endpoints, 1 kept for hold; setup -44.3 ps, hold
          -16.1 ps on the guides
   route: 56 via keep-out strips of 0.108 um beside the macros and hardened blocks

The ECO stages then ran (``make -o build/ptw_slice/abstract.stamp -o build/ptw_slice/final.gds -o
build/ptw_top/7_global_route.odb build/ptw_top/final.gds``): the swaps took 206 s (695 cells to SLVT, setup
+15.9 ps), the extraction 35 s, and the routed ECO, on its own extraction, judged and delayed the ports and
stopped on reading the route's markers:

.. code-block:: text

   eco_route: before, slow, setup 10.0 ps (0, total 0.0), hold -2.5 ps (1, total -2.5), slew - ps (0)
   eco_route: before, typical, setup 142.7 ps (0, total 0.0), hold -8.5 ps (5, total -24.6), slew - ps (0)
   eco_route: before, fast, setup 198.0 ps (0, total 0.0), hold -15.2 ps (7, total -70.7), slew - ps (0)
   eco_route: miss_vpn[313] delayed by HB2xp67 before input841, 19.2 ps short of the margin, setup 28.9 ps with
              it, a smaller cell than the shortfall asks
   eco_route: miss_vpn[299] left short of hold, 4.4 ps short of the margin: setup allows no delay cell
   eco_route: 11 input ports delayed for hold
   Error: eco_route.tcl, 176 eco_route: no net spine_port3652, named in build/ptw_top/reports/route_drc.rpt

``miss_vpn[299]`` was at +5.6 ps of hold, under the margin and not a miss.

The ECO stage renames a net that shares its name with a cell to ``NAME_net`` (``rename_nets_apart``), and the
marker's net was one of those. Commit ``edb054b`` looks the name up in both forms. The route with the blockages was
not taken further, since its four markers stand in the blockages that the ECO's reroute would meet again.

What was not done
-----------------

- The top is not signed off, and no sign-off run has read this pass's changes. The routed ECO's port cells judged by
  setup were run in a timer session and twice in the ECO stage; its reroute from the guides ran once, on a scratch
  copy, and ended at two V6 cut spacing markers on one net, so its routed timing was not extracted or read.
- The route's last markers (one on the ninth pass, two on the scratch reroute) need a scripted repair on the routed
  design that does not disturb the wires around them; none exists yet.
- The marker at the slice's edge: its cause is read, and the cut blockages tried for it slowed detailed routing in
  both samples. The next attempt should leave the blockages out and mend the one net after routing, or keep the
  router off the M3 track beside the pin edge by a narrower means, judged on the saved route.
- The first run with blockages on V1 to V5 was stopped before it wrote its markers, so their place is not known.
- The slice was not rebuilt, and the whole design was not built by one ``make signoff`` at one commit.
