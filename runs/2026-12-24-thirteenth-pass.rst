Thirteenth pass: the top routed again with the spine's congested stacks taken out
==================================================================================

The twelfth pass's slice stands (signed off at ``89fd48b``). Its top routed to 13 markers in one patch of the spine,
the routed ECO's held route could not clear them, and the ECO's threshold swaps left the enables of four clock gates
short of setup (:doc:`2026-12-24-twelfth-pass`). This pass changes three stages of the top and takes it from the
saved global route (``7_global_route.odb`` of the twelfth pass) to sign-off again. Stage figures are from the flow's
logs, sign-off figures from the command's reports.

The patch's markers and the supply stacks
-----------------------------------------

Eight of the twelfth pass's 13 markers were between a signal wire and the M3 or M4 landing of a supply via stack:
each M5 strap meets every M2 rail of its net through a stack of V2, V3 and V4 cuts, every 0.54 um along the strap.
Read from ``8_route.odb`` with the database calls, the marker at (167.778, 90.163) um on M3 is the 9 nm gap between
``line_data[105]``'s wire and the M3 landing of the VSS stack centred at x = 167.832 um, and the other seven lie at
such landings in the same way. The
other five were shorts between signal nets on M2 (four) and M6 (one).

Two held routes on scratch copies of that ``8_route.odb``, not part of the flow, tried the patch first:

- With the 135 stacks in the box (163.3, 89.9) to (168.3, 102.1) um taken out, and the ten nets of the five
  signal markers routed among the held wires, the router went from 344 violations after its first pass to 54
  after its 15th; the run was stopped there.
- With the same stacks out and all 1,335 nets that pass within 1 um of the box routed afresh, the first pass left
  21,874 violations; the run was stopped there.

A held route moves only the nets that it is given, among wires that the full route packed as tightly as it could,
so the patch needs the room before the whole design is routed.

The route stage now takes out, on the top only, every supply stack from M2 to M5 whose centre lies within one strap
pitch (2.16 um) of a gcell that the final global route reports congested (``flow/lib/supply.tcl``). The stacks are
found by their V2 cuts, which the arrays' M4 to M5 vias do not have, and all four shapes of each stack go together;
the stage fails if any stack loses fewer. Each rail keeps the stacks of the straps beyond. On the twelfth pass's
global route the trim takes out 644 stacks round the 127 congested gcells. The report reader fails on a report
whose boxes it cannot all read; fed a marker whose box lacks a comma, it stopped with
``supply: a box in /tmp/bad_boxes.rpt was not read``.

The routed ECO also takes out the stacks within 0.3 um of a route marker that names VDD or VSS, and routes only the
signal nets of the other markers; the held route's rule check then judges each such marker's box again. On the
twelfth pass's ``8_route.odb`` that took out 24 stacks at the eight supply markers and left ten nets of the five
signal markers to the held route, which went from 365 violations to 49 in its first 16 passes; that trial was
stopped.

The clock-gate enables
----------------------

The twelfth pass's worst setup path after the ECO's swaps ended at the enable of the leaf cache's hit FIFO entry 3
gate (-22.3 ps at SS): the launching register ``_33702_`` takes the clock at 606.9 ps, through the done FIFO's head
gate, and the gate at 376.2 ps, while the RVT gate's setup time is 68.0 ps. The ECO now swaps each clock gate whose
enable comes within 15 ps of missing setup to SLVT, and then slows the capture clock of the worst endpoint under
15 ps by one threshold flavour, on the five cells of its clock path nearest the register, one cell at a time. Each
swap stays only if the endpoint and the worst setup gain and hold keeps its worst slack and its count of endpoints
under 10 ps. On the twelfth pass's routed design (ECO session, both corners):

.. code-block:: text

   eco: 1089 cells swapped to SLVT, setup -22.3 ps
   eco: 7 of 7 clock gates swapped to SLVT, setup -5.9 ps, hold -10.6 ps
   eco: 3 capture clock cells slowed, setup 8.1 ps, hold -10.6 ps

The -5.9 ps left by the gate swaps was a leaf read register, ``_32497_``, clocked through the leaf cache's read
gate and launched from a port register; the slowed cells are leaf buffers of the read clock.

Top route
---------

From the twelfth pass's saved global route at 8 threads, with the 644 stacks out, the router went from 43,032
violations after its first pass to 66 after its 13th, 21 after its 15th and 1 after its 34th (the twelfth pass:
44,258, 232 after its 14th and 16 after its 36th), and wrote ``8_route.odb`` in 4,580 s (the twelfth pass: 9,471 s)
with one marker and no antenna violation:

.. code-block:: text

   violation type: Cut Spacing
           srcs: net:spine_port5003
           bbox = (11.2640, 151.3320) - (11.2960, 151.3680) on Layer V6

The net ran west of x = 11.28 um on the M6 track at y = 151.384 um and east of it on the track below, joined by a
jog through M7 whose two V6 cuts stand 68 nm apart, centre to centre; the rule deck asks 45 nm between 32 nm cuts
(the route stage's added cut spacing). No other wire uses the lower track from x = 6.3 to 11.28 um.

Routed ECO
----------

Routed again among the held wires, ``spine_port5003`` kept one M6 short against the held ``line_data[86]`` through
the router's 40 passes; with ``line_data[86]`` routed too (the held route now routes again with the held nets that
its own markers name), the router ended its passes at 3 to 5 violations, and that run was stopped. The M6 layer may
not bend in the rule deck (``M6.AUX.3``), so the jog cannot be laid on M6. The level's ``eco_route.tcl`` now lists a
metal change: the net's M5 riser at x = 6.3 um ends at the lower track, its V5 cut moves there, and the net runs on
that one track, without the M7 jog and its two V6 cuts. On a scratch copy of ``8_route.odb`` the router's rule check
of the box (5, 149) to (62, 153) um found the two cut spacing markers before the change and none after.

The ECO's first run on this route kept capture clock swaps while the worst hold and the count of endpoints under
10 ps held; one read clock leaf buffer slowed to RVT took the leaf read register ``_32469_`` to -8.9 ps of hold at
SS, which the routed ECO left. A clock cell's trial swap now also needs the data inputs of the registers that it
clocks to keep hold at 10 ps, or at their slack before the swap where that was less. The ECO as run:

.. code-block:: text

   eco: before, setup -153.0 ps, hold -69.6 ps, 0 slew and capacitance violations
   eco: 2038 nets named apart from cells, setup -153.0 ps, hold -9.2 ps
   eco: 1051 cells swapped to SLVT, setup -20.0 ps
   eco: 7 of 7 clock gates swapped to SLVT, setup -1.2 ps, hold -9.2 ps
   eco: 1 capture clock cells slowed, setup 4.4 ps, hold -9.2 ps
   eco_route: before, slow, setup 4.4 ps (0, total 0.0), hold 5.9 ps (0, total 0.0)
   eco_route: before, typical, setup 140.0 ps (0, total 0.0), hold -0.6 ps (1, total -0.6)
   eco_route: before, fast, setup 209.4 ps (0, total 0.0), hold -7.7 ps (4, total -16.7)
   eco_route: 9 input ports delayed for hold
   eco_route: 1 nets patched: spine_port5003
   eco_route: 0 supply via stacks taken out, 1 markers mended in place
   eco_route: 19 nets routed (0 for pin access), 0 routing violations
   eco_route: after, slow, setup 4.4 ps (0, total 0.0), hold 9.6 ps (0, total 0.0)
   eco_route: after, typical, setup 140.0 ps (0, total 0.0), hold 9.8 ps (0, total 0.0)
   eco_route: after, fast, setup 209.4 ps (0, total 0.0), hold 7.2 ps (0, total 0.0)

``miss_vpn[258]`` was again left 0.6 ps short of the 10 ps hold margin, because setup allowed no delay cell. The
stages ran by hand in the working build with the make recipe's command lines, and each stage's stamp was then
written from its inputs, as the make rule writes it.

Top sign-off
------------

The top was streamed to GDS and taken to ``signoff run signoff/ptw_top.toml -j 7`` in the working build, with the
flow files of commit ``f5f0538``; the slice's views are those of the twelfth pass's signed-off slice. The run took
about 45 minutes and read:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 445 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  ir           2 of 2 items passed, 946 s
   PASS  clocks       16 of 16 items passed, 1421 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ptw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +4.4 ps (SS), +139.9 ps (TT), +209.1 ps (FF); hold +9.6, +9.8 and +7.2 ps; 0 router violations,
0 DRC violations, LVS passes; IR drop 1.44% on VDD and 1.59% on VSS with the slices' current (limit 1.8%); clock
slew 53.9 ps; port-register skew 39.9 ps at SS, 0 of 3,242 ``core_clk`` port registers over 5% of the period;
226.0 mW at TT under ``full_load``; 983,843 um of wire; mutants 26 of 30, and 20 of 20 in control logic. The run's
figures lie within 2% of ``runs/signoff.csv`` (the ``record`` group), so the file was not recorded again.

The project's scripts, on the same folders
------------------------------------------

- ``make check-scan-top``: 48 chains, 29,175 flops, every length as recorded.
- ``make check-four-state-top``: 11 outputs known at each of 406 core and 42 ring edges after reset.
- ``make power-top``: every figure within its bound (top idle 12.4% of full load, partial load 14.6%, block 7.5% and
  22.4%; SLVT cells 3.65% of the top's 45,415).
- ``make flat-timing``: passes at SS (whole design +4.4 / +9.6 ps, across the slices' boundary +58.2 / +49.4 ps)
  and FF (+209.0 / +3.9 ps, +392.4 / +36.5 ps). The eleventh pass's -14.7 ps on the reset path into ``u_slice_se``
  is gone, so the row for it leaves ``signoff/pending``; the slices' views still leave out the derates (case L26).
- ``make clock-report``, ``make handoff-top`` (every item passed; 28 files in the manifest),
  ``make integration-figures``, ``make ir-maps`` and the top's layout picture. The integration notes now give the
  thirteenth pass's port slack, pins by edge, clock insertion, port-register skew and IR drop.

What was not done
-----------------

- ``signoff run --release`` was not run on the thirteenth pass, and no release is cut from it.
- The slice's route, ECO and finish stamps name files that this pass changed (``flow/stages/route.tcl``,
  ``flow/lib/eco.tcl`` and the new ``flow/lib/supply.tcl``). Their code for the slice is unchanged (the trim runs on
  the top only, and the new ECO steps are called from the top's ``eco.tcl``), but the slice was not built again to
  show it.
- The top's stages ran by hand, not from an empty build folder by ``make signoff``.
- The slices' timing views are not corrected for on-chip variation (case L26).
- ``make ci`` passed in a clean clone at ``94b72af`` with an empty ``HOME`` (``.ci/run``, 693 s).
