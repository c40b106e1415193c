Sixth pass: the slices' pins held to the slew limit
===================================================

The fifth pass (:doc:`2026-12-21-fifth-pass`) left the top open on hold and data slew, and its routed ECO could
not route its new cells (:doc:`2026-12-21-routed-eco`). This pass found why the routed ECO failed, found that the
slices' input pins were never judged for slew, and rebuilt the top from its floorplan on timing views that judge
them. Stage figures are from the flow's logs and from sessions run on copies of the saved databases outside the
repository, sign-off figures from ``signoff run``.

Slew at the slices' pins
------------------------

``write_timing_model`` writes no ``max_transition``, so the slices' timing views gave their pins no slew limit,
and neither the top's repair nor its sign-off judged the wires that the top brings to them. Read with the fifth
pass's routed top and its extracted wires at SS, 323 of the 2,532 slice input pins took over 320 ps, the worst
616.0 ps at ``u_slice_sw/line_data[234]``, almost all on the line return buses, which one spine gate drives to all
four slices. Each slice input drives standard cells inside the slice (an input buffer or a hold delay cell), whose
input pins carry 320 ps in the cells' Liberty.

The abstract stage now copies the cells' limit into each timing view: ``max_transition`` on every input pin, and
``default_max_transition`` for the outputs (commit ``4af9e20``). Read with these views, the fifth pass's top has
347 pins over the limit at SS, 323 of them slice pins, where sign-off had counted 24. The views go to the
integration team too, so the parent's own repair now judges the wires that it brings to the block's pins.

The routed ECO on the fifth pass
--------------------------------

The routed ECO's detailed route stopped at 949 violations on the fifth pass. The stage's repair was run again in a
scratch session on a copy of the swapped database, and the cells and nets that it changed were listed. The
resizer's slew repair, with its 20% margin on the placement estimate of every net it touched, had rebuilt 73 nets
for the 12 nets that missed: it resized six inverters that drive the line return buses, so eight of those buses
(five pins each, spanning up to 56 by 100 um across the spine) lost their wires, and it split five of the slices'
``rd_line`` nets with buffers in the spine. Legalization then moved four port buffers beside a widened one by up
to 3.6 um, and their nets across the west half were routed again too. The router's markers stood along the slices'
edges (x = 120 to 140 um and 170 to 180 um), mostly on those buses and the new nets.

The stage now repairs only the nets that miss (commit ``4472c3c``). A simple gate is sized up one drive strength
at a time on its extracted wires, before any placement estimate is switched on, so that the figure is the routed
one (a trial session read ``_20316_/Y`` at 364.7, 299.9 and 254.0 ps as INVx4, INVx5 and INVx6 on the extracted
wires, where the estimate had driven it to INVx13). A register, a hardened block or a gate whose inputs carry a
clock or the scan enable keeps its cell, and gets a buffer beside it that drives the net's loads. Every other cell
is locked while the new ones are legalized. On the fifth pass this changed 7 drivers and added 5 buffers and 29
delay cells, and left 85 nets to route instead of 139. The router still stopped at 536 violations after 64
passes, 268 of them on the two sized line drivers' buses and 173 on the four buffered register nets, all along
the same slice edges. The line buses cannot be sized or buffered without routing them again, and the detailed
router in incremental mode did not clear them there.

The stage therefore keeps the swapped design, says why, and lets sign-off judge it, whenever its route or its
figures are refused, and the top now runs it by default (``FLOW_ECO_ROUTE``).

Changes to the global route stage
---------------------------------

- The fifth pass's final guides already carried 15 pins over the slew limit (574.5 ps at ``_27061_/A1``, on a
  register's 56 um net that fed a hold delay cell too): the slew repair came before the delay cells and their
  legalization. The top now repairs slew once more after them (``route_final_slew_repair``).
- The input paths lost up to 32.6 ps of hold between the final guides and sign-off (20 ps of margin there, -12.6 ps
  at sign-off), so the top delays them to 35 ps (``route_port_hold_margin``).
- With the slices' pins judged, the placement stage's repair inserted 5,400 buffers in 1,845 nets, and the first
  global route left 29 congested gcells (115 tracks over in all), where the fifth pass left 3. The route after
  repair left 54 congested gcells, 38 of them one track over and the worst five, at the centre of the die where
  the spine meets the channel between the north and south slices (x = 119.7 to 180.7 um, y = 119.1 to 139.1 um),
  and the final repair's incremental route refused to start on it (GRT-0232) after 55 minutes. That route now starts on the congested result (commit ``290999c``), as the stage's
  other routes already allow, and detailed routing is left to clear the overflow.

Clean build
-----------

A clone of the repository, in an empty build folder, was built with ``make`` at commit ``4af9e20``. Its slice
came out byte-identical to the working build's at every stage compared: the synthesized netlist, the global-route
and detailed-route databases and ``final.odb`` have the same sha256. The GDS files differ, as KLayout stamps the
time in the header. The clone then ran ``make signoff`` from commit ``3e9fde8``, after it was moved beside the lock
folder that ``signoff`` compares, and its slice read SIGNOFF PASS: 29 passed, ``lock`` among them, with setup
+15.8 ps and hold +7.2 ps, as at the slice's earlier runs.

``make signoff`` now runs the slice's sign-off while the top builds, and the top's beside the scripts that read
no sign-off folder (commits ``320d7ce`` and ``3e9fde8``). Its first form ran a second make for the slice's run,
which walked the slice's stamps while the top's build walked them too; the two clobbered one stamp, and the slice
was synthesized again, to the same netlist. The side-by-side runs now call ``signoff`` directly once their GDS
stands.

The top in the clean build
--------------------------

The clone's ``make signoff`` at commit ``290999c`` rebuilt the top from its floorplan on the new views, and its
slice's sign-off, run beside the top's build, read SIGNOFF PASS again (29 passed). The top's stages reported:

.. code-block:: text

   place: 1,875 slew violations on the placement estimate, 5,400 buffers in 1,845 nets
   global_route: 29 congested gcells after global route
   global_route: round 1, 10752 hold paths under 35 ps, 10716 delay cells, 4 taken back for setup
   global_route: round 2, 4073 hold paths under 35 ps, 4036 delay cells, 4 taken back for setup
   global_route: round 3, 1339 hold paths under 35 ps, 1298 delay cells, 3 taken back for setup
   global_route: 0 congested gcells after the final route
   global_route: 0 congested gcells after the slew route
   global_route: wns max -111.3
   route: 103 hold delay cells taken back from failing setup endpoints, 3 kept for hold; setup -74.0 ps,
     hold -11.1 ps on the guides

The two "0 congested gcells" lines are wrong. The router warned after both routes that they had ended with
congestion (GRT-0115), and wrote its report, 416 gcells at the end, to the file of the session's last full route
(``global_route_congestion_repair.rpt``), not to the files that the incremental routes named; the stage read those
missing files as zero. The fifth pass's "none after the final route" was read the same way, and is not
established. The stage now gives every route one report file, deletes it before each route and keeps it under the
route's name after (commit below); on the slice the stage's database came out byte-identical, with no congestion.
The 416 gcells are the likely cause of the slow detailed route below.

The global route stage took 3,178 s. In the fifth pass the last three lines read -103.3 ps, 172 cells taken back
and -78.7 ps. The 35 ps margin put 16,050 delay cells on the final guides, where the fifth pass's 20 ps put
12,329. Detailed routing, at 8 threads, went from 45,823 violations after its first pass to 21,431, 21,299, 10,503
and 8,440 after the next four, about 9 minutes a pass, where the fifth pass's whole route took 41 minutes.

The 416 congested gcells of the last report (579 tracks over in all, 272 of them vertical) stand in two places:
around x = 160 to 180 um, y = 80 to 120 um, along the east slices' inner edge, and around x = 120 to 140 um,
y = 100 to 160 um, along the west slices' edge and the channel between the north and south slices. Of the nets
named in them, 4,290 entries are repair buffers' and delay cells' nets (``netNNN``), 1,264 the delay cells' own
nets (``port_hold_net_N``), 652 the line return buses and 257 the port wires across the slices. The delay cells of
the 35 ps margin and the buffers on the wires into the slices fill the same strips beside the slices' pins.

What was not done
-----------------

- The top of this pass was not signed off: when this record was written its detailed route was in its eleventh pass,
  about 12 minutes a pass (45,823, 21,431, 21,299, 10,503, 8,440, 7,675, 7,019, 6,419, 6,172 and 5,605
  violations after its first ten passes). The session's time
  ran out before the routed ECO, the stream and sign-off could follow, so ``make signoff`` in the clean clone did
  not finish, and its top figures, flat timing, the power targets and the scripts on the final netlists were not
  measured on this pass.
- Nothing was changed to relieve the congestion above. The next pass should keep the 35 ps margin to the input
  ports' paths, where the fifth pass missed, and 20 ps elsewhere, and judge the result at global route by the
  corrected congestion count before it routes in detail.
- The routed ECO's failure along the slices' edges was traced but not cured: the line buses cannot change without
  being routed again.
