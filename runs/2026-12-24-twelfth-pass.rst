Twelfth pass: the batch's first-head select, and both levels built again
=========================================================================

A walk that needs a PT line joins an open head of that line with its own old bit. After two flushes close
together, one line can have two such heads, one allocated before each flush, and the batch encoded the joiner's
head as the OR of both indices (case L25). The batch now takes the first matching head before it encodes (commit
``7bc1a1e``), and the bench's new run ``two_heads`` sets the case up twice, with the heads at walks 1 and 2 and at
walks 11 and 13. Since the RTL changed, both levels were built again from an empty build folder in the working
checkout, and each was taken to ``signoff run``. Stage figures are from the flow's logs, sign-off figures from the
command's reports.

The batch fix and its test
--------------------------

``join_head`` was ``encode(join_open)``, and ``encode`` ORs the indices of every set bit. The join now encodes
``join_open & ~below(join_open)``, the lowest matching head; both heads hold the same line with the same old bit,
so either serves the joiner. The other OR encoders and OR multiplexers were read: the scheduler's pick and free walk
and the batch's read grant take first-set masks, the walk cache's hit mux sees one way at most because an insert
that finds its tag is dropped, and the top's arbiters and leaf-cache insert select take first-set masks too.

``two_heads`` (seed 12) holds walk 0 of slice 3 on a line of its own, starts walk 1 as the head of a held read of
one PT line, applies a FLUSH, starts walk 2 as a second head of the same line, holds walk 3 on its PD line, applies
a second FLUSH, and then returns the PD line and both reads of the PT line. Each of the three misses must fill once
with the reference model's translation, the line must be read exactly twice, and the flush must finish. A second
round does the same with walks 0 to 10 and 12 held, so that the heads are walks 11 and 13 and the joiner walk 14.

Before the fix, on the RTL of ``49ac98a``, the first round fails and the second is skipped:

.. code-block:: text

   ERROR [2235] vpn a48c7e4ca on walk 3 has no fill 400 cycles after line 000000004159 was returned
   ERROR [9472] flush not done after 40 polls
   ERROR [9571] port 3 got 0 fills, expected 1
   BENCH FAIL

With the fix both rounds pass (3,550 cycles, 19 misses, 44 L2 reads). The slice's first sign-off run left a mutant
of the new select alive (span bit 13 stuck at 0, so that heads at 11 and 13 would both stay set); the second round
was added for it, and fails with that mutant written in by hand (``vpn 5bd69c76e on walk 14 has no fill``).

That run also left mutant 24 alive: walk 17's parked compare reading a walk that does not exist. The parked flags
feed only ``old_live``, which holds FLUSH pending, and the ``faults`` run parked all 48 walks of slice 0 at once, so
a walk counted as parked by mistake changed nothing. Each walk now first takes a miss on a held line while the walks
below it are parked, FLUSH must read pending until the line returns and then finish, and only then does the walk
park. The run fails with walk 17, and with walk 33 reading walk 1, written in as always parked
(``FLUSH reads done while walk 17 of slice 0 waits for its line``). A compare of walk w that reads a walk from 2
to w-1, which is parked but still waiting to report, is not reached by this step. The ``faults`` run grew from
41,948 to 68,680 cycles, under its 80,000-cycle watchdog.

Slice
-----

The slice was built from an empty build folder. Its first sign-off run, on the layout built at ``7bc1a1e``, failed
on two groups:

.. code-block:: text

   FAIL  clocks   port_skew/func/SS/core_clk: 0.064989 ns (at most 0.05555), _46897_/CLK at 0.4157, mean 0.3507;
                  2 of 847 port registers over
   FAIL  goals    die_area_um2: 14586 (at most 14532)

- The floorplan sizes the core from the synthesized cell area (3,727 um2 against 3,700 at the freeze), which added
  two site columns. The width is now capped at the die-area limit, which gives the freeze's 517 sites and a
  115.992 x 125.280 um die.
- The two registers that ``core_clk`` clocks straight (``_46896_`` and the reset register ``_46897_``) hang below
  a chain of 21 delay buffers that the tree builder adds to balance them against the gated branches. The ECO's
  port-clock balance walked back three buffers from a register, so it never reached the chain. It now goes on
  through buffers with a single load. On that slice's routed database it sped 13 buffers and left the widest port
  register 38.5 ps from the mean, against 63.2 ps before.

The slice was built again with both (commit ``8d2490d``): global route setup -33.1 ps, detailed route 1,124 s, and
the ECO:

.. code-block:: text

   eco: before, setup -50.0 ps, hold 6.0 ps, 0 slew and capacitance violations
   eco: 279 cells swapped to SLVT, setup 16.2 ps
   eco: 194 hold path drivers slowed, setup 16.2 ps, hold 3.9 ps
   eco: 847 port registers, mean clock arrival core_clk 373.2 ps, 14 clock buffers sped up and 0 slowed,
        widest 39.8 ps from its mean

Its sign-off at ``89fd48b`` (``signoff run signoff/ptw_slice.toml -j 7``, 19 minutes):

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup +16.2 ps (SS), hold +3.9 ps; port skew 35.6 ps (0 of 847 over); clock slew 53.0 ps;
   IR 0.499% VDD, 0.476% VSS; mutants 30 of 30, control 16 of 20; lines and branches 100%

The four control survivors are the clock-enable terms and the slot scan order that the bench record lists as
changing no port's value (:doc:`2026-12-21-bench-throughput-and-mutants`).

Slice timing views
------------------

The eleventh pass's ``make flat-timing`` failed at SS on the top's reset path into ``u_slice_se`` (-14.7 ps), where
each level's sign-off passed. The slice's reset register ``_46897_`` is clocked 350 ps after the slice's clock pin,
through the balance chain. Timing the slice's ``core_rst_n`` input from a wrapper with one slice instance, once
through the SS view and once through the routed netlist with its parasitics, under the same clock, uncertainty,
derates and input delay (800 ps):

.. list-table:: ``core_rst_n`` at SS, this pass's slice
   :header-rows: 1

   * - timed through
     - setup slack (ps)
     - hold slack (ps), input delay 0
   * - SS timing view
     - 356.5
     - -167.1
   * - netlist, parasitics, derates
     - 317.2
     - -181.8
   * - netlist, parasitics, no derates
     - 346.6
     - -154.6

A view written from a session without the derates has the same arcs, so ``write_timing_model`` ignores
``set_timing_derate``: the view is 39.3 ps better than the netlist for setup and 14.7 ps for hold. The top repairs
and signs off against the views, so it judges the paths into the slices as better than they are (case L26). This
pass does not correct the views, and ``make flat-timing`` is listed in ``signoff/pending`` while it fails.

Top
---

The top was built again on this slice from its floorplan (its synthesized netlist was unchanged). The clock tree
stage ended at setup -1.9 ps and hold +6.7 ps on the placement's estimate. The global route took 2,745 s:

.. code-block:: text

   global_route: 29 congested gcells after the first route
   global_route: 60 congested gcells after the repair route
   global_route: round 1, 7637 hold paths under their margins, 7610 delay cells, 10 taken back for setup
   global_route: round 2, 1629 hold paths under their margins, 1601 delay cells, 5 taken back for setup
   global_route: round 3, 93 hold paths under their margins, 65 delay cells, 0 taken back for setup
   global_route: 127 congested gcells after the final route
   global_route: 245 signal nets over their thresholds (kept 180 repaired 240 ps) of slew on the guides

with setup -149.1 ps and hold -79.9 ps on the guides. The route stage took back 109 delay cells from failing setup
endpoints (setup -104.8 ps, hold -10.4 ps on the guides). Detailed routing converged more slowly than on the
eleventh pass: 44,258 violations after the first pass, 1,556 after the eighth and 122 after the seventeenth, where
the eleventh pass stood at 12. From the 40th pass on it stayed at 13, and each pass took longer (the 45th was still
at 30% after ten minutes). The run was stopped there, about 4 hours 25 minutes after it started, because it was no
longer converging and the session had no time left for the ECO and sign-off; no routed database was written. The
next top run starts again from this pass's global route, and the stage's markers have to be read to find why the
last 13 do not clear.

Top, routed again
-----------------

The route stage now ends the top at the router's iteration 40 (commit ``a17fa50``) and leaves its last markers to
the routed ECO, whose held route takes up the nets that they name. Run from the saved global route at 8 threads, the
draw repeated the stopped run's pass for pass (44,258 violations after the first pass, 232 after the 14th, 79 after
the 21st, 16 after the 36th) and ended at 13 after 41 passes (the router's iterations 0 to 40), in 9,471 s; the
antenna check found no violation. The 13 markers (six M3 spacing, four M2, two M4 and one M6 short) all lie in one
patch of 4.6 x 11.6 um, from (163.5, 90.2) to (168.1, 101.8) um, on four bits of the slices' line-return bus
(``line_data[105]``, ``[374]``, ``[424]``, ``[435]``), six nets of the global route's hold delay cells, a leaf net
of the return clock branch and seven other signal nets, several against the VDD and VSS rails.

The ECO on that ``8_route.odb``:

.. code-block:: text

   eco: before, setup -158.1 ps, hold -70.5 ps, 0 slew and capacitance violations
   eco: 2038 nets named apart from cells, setup -158.1 ps, hold -10.6 ps
   eco: 1089 cells swapped to SLVT, setup -22.3 ps
   eco: 46 hold path drivers slowed, setup -22.3 ps, hold -10.6 ps
   eco: 3340 port registers, mean clock arrival core_clk 598.9, ring_clk 158.3 ps, 20 clock buffers sped up and
        1 slowed, widest 41.6 ps from its mean
   eco_route: before, slow, setup -22.3 ps (6, total -59.9), hold 5.5 ps (0, total 0.0)
   eco_route: before, typical, setup 138.5 ps (0, total 0.0), hold -1.7 ps (1, total -1.7)
   eco_route: before, fast, setup 208.5 ps (0, total 0.0), hold -9.1 ps (5, total -25.7)
   eco_route: 11 input ports delayed for hold
   eco_route: 11 cells added, 0 resized or moved, 22 nets to route
   eco_route: 13 routing markers in build/ptw_top/reports/route_drc.rpt, 18 more nets to route
   eco_route: 1 more nets without wires to route: miss_vpn[258]

``miss_vpn[258]`` was left 0.5 ps short of the hold margin, because setup allowed no delay cell. A timer session on
the swapped design and its extraction at SS (``9_eco_swap.odb``, the level's SDC) read seven setup endpoints under 0
ps. Four are clock-gate enables: the leaf cache's hit FIFO entries 3 and 1 (-22.3 and -14.8 ps) and entries 1 and 0
of ``g_queue[3].u_done``'s FIFO (-8.8 and -8.0 ps); the other three are registers at -5.9, -0.2 and -0.1 ps. On the
worst path every data cell is already SLVT, and the gate takes its clock at 376.2 ps while the launching register
``_33702_`` takes it at 606.9 ps, 230.7 ps earlier. The held route of the 41 nets did not converge: 588 violations
after its first pass, 75 at best, and 235 after its 53rd pass, with short, spacing and end-of-line markers on M2 to
M7. The session had no time left for the rest of the stage, and the top has no ``final.odb``, GDS or sign-off
verdict from this pass. The swapped design, ``9_eco_swap.odb``, and the routed ``8_route.odb`` are on the working
build only.

The held route moves none of the other wires, so it cannot clear markers that come from crowding in the patch.
Nine of the 127 congested gcells in the final global route's report (``global_route_congestion_final.rpt``) lie in
it, in one column at x = 164.7 to 165.9 um from y = 89.5 to 99.2 um, each over its horizontal capacity by one or two
tracks; the largest groups elsewhere are around (180, 130) um (25 gcells) and (120, 140) um (22). The patch's cells
were not read in this session; they decide the next step (room in the patch before the top is routed again, or a
route of the patch with its neighbours free).

What was not done
-----------------

- The top on this slice has no sign-off run: its routed ECO did not converge on the route stage's 13 markers,
  so ``make flat-timing``, the clock report, the top's scripts, the hand-off set and the integration figures were
  not run on this pass. The clock-gate enables that miss setup after the ECO's swaps have no fix yet.
- The slices' timing views are not corrected for on-chip variation (case L26).
- ``make ci`` passed in a clean clone at ``9878c55`` with an empty ``HOME`` (``.ci/run``, 721 s), and again at
  ``a17fa50`` (704 s).
