Top second pass: straight clock trunks, V6 spacing, an M8 mesh and a quiet L2 bus
===================================================================================

The top's first whole run (:doc:`2026-12-20-top-signoff`) left setup, hold, clock skew, IR drop, idle
power and 281 V6 spacing markers open. Their causes were read from that run's reports and databases,
and the fixes below went into one pass from the power grid down, at commit ``37be555`` for the
flow and ``e3c0ab2`` for the bench. The slice was not changed. The top was rebuilt in the working
build one stage a session, and the same commits were then built from a clean checkout by
``make signoff``; the two builds' clock-tree databases and slice views are identical byte for byte.

Causes and fixes
----------------

**V6 spacing.** Every V6.S.1-2-3 marker was a pair of single V6 cuts on neighbouring M6 tracks,
36 nm apart, where a signal stepped from one M6 track to the next through M7. The top's M6 tracks
stand 0.068 um apart (:doc:`2026-12-20-top-clock-tree`), and the technology LEF allows 34 nm between
V6 cuts while the rule deck asks for 45. The route stage now adds a 45 nm V6 cut spacing rule before
detailed routing (``route_cut_spacing`` in ``flow/ptw_top/setup.tcl``). The power grid's via arrays
were not at fault.

**Clock detours.** Global routing's congestion rounds sent 18 clock nets far round the spine. The
trunk ``clknet_0_core_clk_top`` runs 32 um from its driver to ``clkbuf_1_0_0_core_clk_top``, but its
guides reached 73 um west and 80 um south, and the routed wire took 104 ps at SS on that branch
alone. The clock ports' wires (``core_clk``, ``ring_clk``) and several gate trunks went the same
way. After the last global route, each clock net of up to 16 pins whose guides reach more than
10 um beyond its pins gets new guides: a stack over each pin, a trunk on M7 in the driver's column
and M6 branches to the pins' rows. In this pass 16 nets were straightened, and the router laid them
straight.

**IR drop.** The three leaf-cache arrays by the north edge draw about 4 mW each at full load. With
M8 straps every 50 um, their current ran up to 40 um along the 0.544 um M7 straps to the M8 strap
at the bump row, and the drop reached 6.24%. M8 straps now run every 12.5 um (2 um wide) and the
M9 straps under the bumps are 4 um wide. Neither layer carries signals.

**Idle power.** The bench's L2 model drove random data on ``l2_rsp_data`` between responses in every
test, so in the idle workload 512 of the top's input buffers and their spine buffers switched every
cycle: 2.3 mW of the top's 4.9 mW. The power workloads now hold the response bus between responses,
and the other tests keep the random data. The random stream changed with it, and the full-load bench
now reads 331.9 translations per kilocycle (313.4 before).

**SRAM enables in netlist simulation.** The power script's Verilator models saw no edge on a reset
held low from time zero, so the top's reset synchronizers started released and the bench failed on
``fill_valid`` during core reset. Each asynchronous control in the cell models is now gated with a
bit that rises at time zero. With both final netlists the idle and partial-load runs pass the bench.

Flow
----

.. code-block:: text

   cts: wns max -6.1, hold 7.6 ps (placement estimate, as before)
   global_route: 44 congested gcells, overflow 74 (5 H, 5 V)
   global_route: 16 clock nets straightened: core_clk (31 um), ring_clk (39 um), clknet_0_core_clk, ...
   detailed route: 27,554 violations after the first round, 93 after the tenth, 3 from the 14th, 1 from the 40th
   eco: before, setup -27.2 ps, hold -56.5 ps, 301 slew and capacitance violations   (first pass: -117.7, -157.1)
   eco: 204 cells swapped to SLVT, setup 4.3 ps
   eco: 22 hold path drivers slowed, hold -76.4 ps

The router's one marker is the M2 spacing marker at ``u_leaf.u_entry1_ram`` that the first pass
also left. Detailed routing took 101 minutes on 8 threads, beside the clean checkout's slice flow.

Whole sign-off
--------------

``signoff run signoff/ptw_top.toml --record -j 6`` on the working build:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - setup, SS
     - -153.0 ps, 39 endpoints
     - -92.0 ps, 28 endpoints
   * - output setup, SS
     - -64.3 ps, 72 outputs
     - -46.6 ps, 12 outputs
   * - hold, SS / TT / FF
     - -86.1 / - / -71.4 ps, 1,579 endpoints at FF
     - -49.3 / -31.5 / -21.6 ps, 39 endpoints at FF
   * - data slew over 320 ps, SS
     - 336 pins, worst 544.6 ps
     - 325 pins, worst 533.3 ps
   * - clock slew, TT
     - 96.6 ps, 21 pins
     - 96.0 ps, 24 pins
   * - port-register skew, SS
     - 82.5 ps, 170 registers over
     - 66.1 ps, 1 register over
   * - IR drop, VDD / VSS
     - 6.24% / 3.66%
     - 3.67% / 2.77%
   * - V6 spacing markers (DRC)
     - 281
     - 0
   * - router markers
     - 1 (M2)
     - 1 (M2)

The run's verdict:

.. code-block:: text

   SIGNOFF FAIL ptw_top (not signed off): 21 passed; failed: drc; open: routing, ir, slack, clocks,
   electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   drc: fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ... remove the row

DRC found no V6 spacing marker, and its one failure was the pending row that no longer had a
marker under it; the row is removed. Levels reads the slice's report, which is OPEN for its IR drop.
The power figure is now 226.2 mW, since the slices count with their own run's 48.1 mW each; in the
first pass the slice's report was being rewritten and they counted nothing. ``runs/signoff.csv``
holds this run's figures, and every other miss stands in ``signoff/pending`` with its new figure.

The project's own checks on this build's final netlists:

.. code-block:: text

   scan-shift: PASS: 48 chains, 29171 flops, every length as recorded
   four-state: PASS: 11 outputs known at each of 406 core and 42 ring edges after reset

Clean build
-----------

``make signoff`` ran in a fresh clone under ``/var/cache``, with an empty ``HOME`` and an empty
``build/``. It was started at commit ``ac4d54d``; ``37be555``, which touched only the global route
stage and the top's setup, was pulled while the slice's clock tree was being built, before either
file was read. ``e3c0ab2`` (the bench) was pulled while the slice's sign-off run was under way, after
that run had built its bench, so the slice's run reads the earlier bench's figures (313.4
translations per kilocycle); the power steps and the top's run used the new bench. ``813b54f``
(this run's ``runs/signoff.csv`` and the pending rows) was pulled during the top's sign-off run, which
had read the pending rows already and so still failed DRC on the V6 row, but compared its figures
with the new ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN ptw_slice (not signed off): 26 passed; open: ir
   SIGNOFF FAIL ptw_top (not signed off): 21 passed; failed: drc; open: routing, ir, slack, clocks,
   electrical, levels, goals
   drc:    fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ... remove the row
   record: PASS 21 of 21 items (the clean top's figures within 2% of the working build's)
   scan-shift: PASS: 48 chains, 29171 flops, every length as recorded
   four-state: PASS: 11 outputs known at each of 406 core and 42 ring edges after reset

The script steps that followed:

.. code-block:: text

   flat-timing: FAIL SS: negative slack, setup -98.1 ps, hold -100.1 ps (across the slices +31.1 / +0.7)
   flat-timing: FAIL FF: negative slack, setup 110.6 ps, hold -43.2 ps (across the slices +351.8 / -1.1)
   ptw_top    idle against full load (%)                  11.1     <= 15    pass
   ptw_top    partial load against full load (%)          13.2     <= 40    pass
   block      idle against full load (%)                   6.8     <= 15    pass
   block      partial load, idle slices estimated (%)     21.5     <= 40    pass
   ptw_top    SLVT cells (%)                               4.32    <= 32    pass
   SRAM enables in idle cycles, both levels, and in idle slices under partial load: 0, 0 and 0
   power_report: every figure within its bound
   signoff: failed: signoff-top flat-timing
   make signoff took 17876.36 s

The top built from the clean checkout matched the working build: the clock-tree databases and the
slice's views are identical byte for byte, and every recorded figure agrees.

The slice's whole run was repeated in the working build with the new bench and ``--record``:
SIGNOFF OPEN, 26 passed, IR open; 331.9 translations per kilocycle, mutants 27 of 30 and 14 of 20.

What is left
------------

Hold now misses on input ports (``l2_rsp_id[7]`` to ``_34940_/D``, -49.3 ps at SS) and setup on the
miss ports' long wires: ``miss_vpn[487]`` enters at the west edge 64 um north of its port register,
so after crossing the slice its wire runs down the spine. The worst IR point is still among the
output buffers of ``pass_out`` at the north edge between the two entry arrays (25.7 mV at
``output2664``), where 544 buffers switch every cycle under full load. Data slew is still repaired
only on the first global route's guides. None of these was worked on in this pass.

One trial, not part of the flow, read the routed top with sign-off's SS and FF parasitics and ran
``repair_timing -hold`` with the test controls free: hold went from -69.2 to -34.8 ps with 1,152
cells added (RSZ-0064 left some endpoints), and the incremental global route then ended congested
(GRT-0116). With congestion allowed, the detailed route that followed started over the whole top
(26,213 violations at 80% of its first round after 11 minutes) and was stopped. Hold repair on the
routed top needs another way in, such as delay cells at the failing inputs' first registers before
global routing.
