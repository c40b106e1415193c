Eleventh pass: the routed ECO with every other net held
========================================================

The tenth pass (:doc:`2026-12-23-tenth-pass`) left the top with its routed ECO refused twice and one marker that
neither an incremental reroute of its net nor a reroute of the whole design cleared (case L24 of the review): the
last few nets need routing that does not disturb the wires around them. This pass adds that to the routed ECO
(commit ``74b4f05``), tries it on a copy of the ninth pass's swapped design, routes the top again in the working
build folder, and runs ``make signoff`` in a clean clone. Stage figures are from the flow's logs, sign-off figures
from ``signoff run``.

Routing a few nets with the others held
---------------------------------------

The router leaves special nets alone and reads their shapes as fixed obstructions of their nets. The routed ECO now
writes its design, with the wires of the nets that it must route removed, to a scratch folder, and two scratch
sessions of ``flow/stages/held_route.tcl`` route them:

- ``hold`` reads the design from ``.odb`` and turns every other net into a special net: each segment, via and patch
  of its wire becomes a special shape, its wire and its guides are removed. The design is written as DEF.
- ``route`` reads the DEF with the LEF abstracts, adds the route stage's V6 cut spacing, routes the named nets
  globally (the held wires count as blockages) and in detail, and writes each net's wire as a list of wire codes
  and the router's markers.

The ECO's own session then writes the codes into its nets (``encode_wire`` in ``flow/lib/held_route.tcl``) and goes
on as before: antenna check, extraction, and the comparison with the swapped design's figures, which refuses a
worse design. What the tool showed on the way, each on the ninth pass's ``8_route.odb``:

- With the held nets' guides left in place, the router stopped at once (DRT-0218, a guide not connected to the
  design) on every held net: their guides are removed with their wires.
- From the ``.odb``, the router crashed in ``updateDbAccessPoints`` while writing pin access into the database,
  both inside ``detailed_route`` and in a ``pin_access`` run on its own. From DEF it did not, which is why the
  route step reads DEF.
- The wire decoder's rectangle offsets (the patches) cannot be read from Tcl, so ``wire_ops`` reads them from the
  wire's own codes, in order. A round trip of 6,000 nets' wires (138,434 shapes) through ``wire_ops`` and
  ``encode_wire`` gave every net the same segments, vias and patches as before. Turning the 48,620 other nets into
  special nets takes 39 s.
- ``net13168``, the ninth pass's marker net, routed among the held wires on the route stage's own guides, kept one
  M2 spacing marker against the north-east slice's obstruction through 60 passes, at (177.539, 145.746) um on the
  same edge. Its guides run east past the slice's south-west corner to x = 180.1 um and back. Routed globally
  afresh among the held wires, it routed clean in 83 s.

On a scratch copy of the ninth pass's swapped design (``9_eco_swap.odb`` with its extraction and the ninth pass's
``route_drc.rpt``, six threads), the stage delayed the same 12 ports as the tenth pass's timer session, named
``net13168`` from the marker report, and routed all 25 nets:

.. code-block:: text

   eco_route: before, slow, setup 10.3 ps (0, total 0.0), hold -3.3 ps (2, total -3.4), slew - ps (0)
   eco_route: before, typical, setup 133.5 ps (0, total 0.0), hold -9.4 ps (5, total -27.0), slew - ps (0)
   eco_route: before, fast, setup 192.7 ps (0, total 0.0), hold -16.0 ps (8, total -74.7), slew - ps (0)
   eco_route: 12 cells added, 0 resized or moved, 24 nets to route
   eco_route: 1 routing markers in .../reports/route_drc.rpt, 1 more nets to route: net13168
   held_route: step hold took 48 s
   held_route: step route took 75 s
   eco_route: 25 nets routed (0 for pin access), 0 routing violations
   eco_route: 0 nets break the antenna ratio
   eco_route: after, slow, setup 10.3 ps (0, total 0.0), hold 15.2 ps (0, total 0.0), slew - ps (0)
   eco_route: after, typical, setup 133.5 ps (0, total 0.0), hold 15.7 ps (0, total 0.0), slew - ps (0)
   eco_route: after, fast, setup 192.7 ps (0, total 0.0), hold 3.3 ps (0, total 0.0), slew - ps (0)

The whole stage took 377 s at commit ``74b4f05`` (353 s in a first run before the scratch steps were tidied), where
the tenth pass's reroute of the whole design took about an hour. That copy still
holds the ninth pass's upside-down delay cell, so it was not taken to sign-off.

Working build
-------------

The top was routed again in the working build folder from the ninth pass's saved guides (``7_global_route.odb``,
built at ``3b0c6e9``), with the route stage as at ``61ca202``, whose take-back keeps a put-back cell's orientation
(case L23): ``make -o build/ptw_slice/abstract.stamp -o build/ptw_slice/final.gds -o build/ptw_top/7_global_route.odb
build/ptw_top/8_route.odb``. The take-back read as on the ninth and tenth passes (35 cells taken back, one kept for
hold). Detailed routing took 3,997 s at eight threads and ended clean after 55 passes:

.. code-block:: text

   42707 12115 11180 2593 1429 874 721 474 335 268 153 129 65 32 26 26 12 12 12 8 8 8 8 8 8 8 6 6 5 5 5 5 5 5
   2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 1 1 1 1 0

so the marker at the north-east slice's edge did not recur, and no antenna violation was found. The ECO stages then
ran at ``74b4f05`` (``make ... -o build/ptw_top/8_route.odb build/ptw_top/final.gds``): the swaps took 188 s,
the extraction 39 s and the routed ECO 329 s:

.. code-block:: text

   eco_route: before, slow, setup 9.0 ps (0, total 0.0), hold -2.0 ps (1, total -2.0), slew - ps (0)
   eco_route: before, typical, setup 133.5 ps (0, total 0.0), hold -8.3 ps (4, total -22.9), slew - ps (0)
   eco_route: before, fast, setup 192.7 ps (0, total 0.0), hold -15.1 ps (7, total -69.6), slew - ps (0)
   eco_route: miss_vpn[299] left short of hold, 5.2 ps short of the margin: setup allows no delay cell
   eco_route: miss_vpn[309] left short of hold, 0.0 ps short of the margin: setup allows no delay cell
   eco_route: 10 input ports delayed for hold
   eco_route: 0 routing markers in build/ptw_top/reports/route_drc.rpt, 0 more nets to route:
   held_route: step hold took 48 s
   held_route: step route took 19 s
   eco_route: 20 nets routed (0 for pin access), 0 routing violations
   eco_route: 0 nets break the antenna ratio
   eco_route: after, slow, setup 9.0 ps (0, total 0.0), hold 15.8 ps (0, total 0.0), slew - ps (0)
   eco_route: after, typical, setup 133.5 ps (0, total 0.0), hold 15.7 ps (0, total 0.0), slew - ps (0)
   eco_route: after, fast, setup 192.7 ps (0, total 0.0), hold 3.9 ps (0, total 0.0), slew - ps (0)

``miss_vpn[299]`` and ``[309]`` stood at +4.8 and +10.0 ps of hold, under the 10 ps margin and not misses.

The working build's sign-off (``signoff run signoff/ptw_top.toml -j 7`` on that design) read SIGNOFF FAIL on three
groups, all at the two ports that the ECO tried and left alone, and at one of its delay cells:

.. code-block:: text

   FAIL  routing      opens: miss_vpn[299] (input824/A on M1 at 0.945 128.925 um does not reach port
                      miss_vpn[299]), miss_vpn[309] (input836/A ...); rules/Corner_Spacing/M3:
                      eco_port_hold_net_2 and spine_port4970_net at 0.855 130.733 um
   FAIL  lvs          opens: the same two nets
   FAIL  parasitics   SS, TT, FF: 2 of 48571 loaded nets have no or partial parasitics: miss_vpn[299], miss_vpn[309]
   PASS  slack, electrical, clocks, grid, ir, drc, crossings, record and the other 20 groups

Setup, hold, slew, grid, IR drop and DRC pass: the upside-down cell of case L23 is gone, and the input ports meet
hold with the delay cells in place.

- The two ports had no wires at all in ``9_eco.odb``. The ECO's trial cells for them were made, judged by setup,
  taken out and the input buffers joined back; the nets still had their wires after the repair, and none once
  ``global_route -end_incremental`` had run, which takes the wires of nets whose pins changed. The stage now routes,
  after that global route, every signal net of two or more pins that has no wire (commit below).
- The corner spacing marker is between the M3 enclosure of the delay cell net's V2 via and the line end of a port
  wire that the scratch route held as a special net; the router reported no violation there in the scratch
  session. ``drt::check_drc`` on the ECO's design, where every wire is a regular wire, finds it in 2 s. The stage now
  checks each routed net in a box 1 um round its wire after the held route, and routes again, together with the
  routed nets, every held net that a marker names, for up to three rounds. The check runs in a session of its own:
  in the ECO's session the router kept the design that it read at its first check, and a second round judged the
  new wires on the old ones (the same marker, at the same place, where the port wire had moved 36 nm away).

With commit ``bdaea7b`` the stage ran again on the working build's swapped design (532 s, 8 threads):

.. code-block:: text

   eco_route: 2 more nets without wires to route: miss_vpn[299], miss_vpn[309]
   eco_route: held route round 1, 1 markers in the rule check of the routed nets
   eco_route: marker {Corner Spacing} M3 846 130733 864 130733 {eco_port_hold_net_2 spine_port4970_net}
   eco_route: 1 held nets named by the markers to route as well: spine_port4970_net
   eco_route: held route round 2, 0 markers in the rule check of the routed nets
   eco_route: 23 nets routed (0 for pin access), 0 routing violations
   eco_route: after, slow, setup 9.0 ps (0, total 0.0), hold 15.8 ps (0, total 0.0), slew - ps (0)
   eco_route: after, typical, setup 133.5 ps (0, total 0.0), hold 15.7 ps (0, total 0.0), slew - ps (0)
   eco_route: after, fast, setup 192.7 ps (0, total 0.0), hold 3.9 ps (0, total 0.0), slew - ps (0)

The port wire, routed again among the held wires, moved from the M3 track at x = 0.873 um to x = 0.909 um at the
delay cells' column.

Clean build
-----------

A clean clone of commit ``17b1f77`` (``74b4f05`` with the top's pending rows dropped) in a build folder that
started empty ran ``make signoff`` from 09:27. Its slice reached its GDS and its sign-off read SIGNOFF PASS, 28
passed, with the recorded figures. Its top repeated the working build's lines stage for stage: the same take-back,
a detailed route of 4,245 s ending clean, and the same ECO lines from the stage that left the working build's two
ports without wires; the run was stopped in the scripts beside the top's sign-off. The
clone was then brought to ``bdaea7b`` and ``make signoff`` run again in it from 12:47: every stage's stamp up to the
top's route was unchanged, so the top's ECO stages (swaps, extraction, routed ECO), finish and stream ran again,
then both levels' sign-off and the scripts. The routed ECO repeated the working build's lines above.

Verdicts of the run at ``bdaea7b`` (started 12:47, ended 14:10):

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ptw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures (top): setup_slack_ns=0.010452 hold_slack_ns=0.004217 power_mw=225.81 wire_length_um=9.8049e+05
                  cell_area_um2=6807.7 die_area_um2=79596
   signoff: failed: flat-timing

Every other script passed (arbiter equivalence, scan shift and four-state reset at both levels, power at both
levels, clock report). ``lock`` is not applicable in the clone, which has no ``../shared`` beside it; the working
build's sign-off of the same top, in the project's own folder, compared the lock and passed it. ``record`` passed
on the recorded figures (within 2%, a slack within 2% of the period). ``signoff run signoff/ptw_slice.toml
--release`` in the same clone also read SIGNOFF PASS; the top's release run was not made.

``make flat-timing`` fails at SS: the two netlists timed flat read setup -14.7 ps (TNS -22.6 ps) across the slices'
boundary, on the path from the top's reset synchronizer ``u_core_reset.stage2_reg`` to ``u_slice_se/_46199_``,
where the top's own sign-off reads +10.5 ps and the slice's +15.8 ps. Hold passes (+15.8 ps), and FF passes (setup
+193.1 ps, hold +4.1 ps). The cause was not read in this pass.

What was not done
-----------------

- ``make signoff`` did not pass: the flat timing script fails at SS on the reset path above. The command's own
  verdicts at both levels are SIGNOFF PASS.
- The run was one clean clone with two invocations (``17b1f77``, then ``bdaea7b`` with the stages from the top's
  ECO on run again), not one invocation at one commit.
- The top's ``--release`` run, the hand-off set and the release from this run were not made.
