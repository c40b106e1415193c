Runs
====

Placement runs at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and 35 ps of setup
uncertainty, on the placement's wire estimate. The top reads the slices' placed timing views.
Overflow is the global router's sum over its congested gcells, from the timing stage. Area counts
standard cells with taps and buffers, and utilization adds the macros (at the top, the slices too)
over the core, as ``scripts/check_floorplan.tcl`` counts it. Routed runs give sign-off's slack, from its own
extraction at SS, TT and FF, and the router's violation count and sign-off's DRC verdict.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area
   * - :doc:`2026-12-20-trial-placement`, top before the fix
     - detailed placement failed (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - :doc:`2026-12-20-trial-placement`, top with port wire pairs
     - placed
     - -49.45
     - -257.08
     - 31.76
     - not run (stopped)
     - not run
     - 5,357 um2, 84.1%
   * - :doc:`2026-12-20-scan-placement`, slice with scan flops
     - placed
     - 0.00 (worst +9.82)
     - 0.00
     - 5.04
     - 1,082 in 727 gcells
     - not run
     - 4,363 um2, 53.4%
   * - :doc:`2026-12-20-top-legalization`, top 1
     - placed
     - -46.03
     - -265.08
     - 31.76
     - not run (stopped)
     - not run
     - 5,359 um2, 84.1%
   * - :doc:`2026-12-20-top-legalization`, top 2
     - placed
     - -10.47
     - -31.59
     - 33.54
     - not run
     - not run
     - 5,396 um2, 84.2%
   * - :doc:`2026-12-20-top-legalization`, top 3
     - placed
     - 0.00 (worst +1.4)
     - 0.00
     - 33.54
     - 47,002 in the 20,000 gcells reported
     - not run
     - 5,398 um2, 84.2%
   * - :doc:`2026-12-20-top-congestion`, top run 4
     - placed
     - 0.00 (worst +1.10)
     - 0.00
     - 32.11
     - 905 in 802 gcells
     - not run
     - 5,476 um2, 82.6%
   * - :doc:`2026-12-20-slice-route`, slice with back-to-back tables
     - global route
     - -1.4
     - -3.5
     - 9.9
     - 0
     - not run
     - not measured
   * - :doc:`2026-12-20-first-signoff`, slice
     - routed, GDS, whole sign-off
     - +0.1 (sign-off)
     - 0.0
     - +4.2 (sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,625 um2, 55.4%
   * - :doc:`2026-12-20-slice-54`, slice at the 54% outline
     - routed, GDS, whole sign-off
     - +4.0 (sign-off)
     - 0.0
     - +6.1 (sign-off)
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,650 um2, 54.1%
   * - :doc:`2026-12-20-top-signoff`, top
     - routed, GDS, whole sign-off
     - -153.0 (sign-off)
     - see the record
     - -86.1 (sign-off, SS)
     - 43
     - 1 router marker, LVS passes
     - not measured
   * - :doc:`2026-12-21-top-second-pass`, top
     - routed, GDS, whole sign-off, ``make signoff`` from a clean checkout
     - -92.0 (sign-off)
     - -806.4 (sign-off, 28 endpoints)
     - -49.3 (sign-off, SS)
     - 74
     - 1 router marker, DRC and LVS pass
     - not measured
   * - :doc:`2026-12-21-third-pass`, slice (v4, denser grid over the arrays)
     - routed, GDS, whole sign-off (SIGNOFF PASS)
     - +15.8 (sign-off)
     - 0.0
     - +7.2 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,634 um2, 54%
   * - :doc:`2026-12-21-third-pass`, top (port bands, centred bumps, aligned clocks)
     - routed, GDS, whole sign-off
     - -90.9 (sign-off)
     - -1,012 (sign-off, 44 endpoints)
     - -23.1 (sign-off, SS)
     - 23
     - 0 router violations, DRC and LVS pass
     - 65,264 um2, 84% (finish stage, with the slices)
   * - :doc:`2026-12-21-fourth-pass`, slice rebuilt from an empty build folder
     - routed, GDS, whole sign-off (SIGNOFF PASS with ``--record``)
     - +15.8 (sign-off)
     - 0.0
     - +7.2 (sign-off, FF)
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,634 um2, 54%
   * - :doc:`2026-12-21-fourth-pass`, top run C (port clock root, balanced gates, hold cells on every endpoint, ECO
       off the clock tree, M9 pairs)
     - routed, GDS, whole sign-off
     - -133.6 (sign-off)
     - -4,947 (sign-off, 94 endpoints)
     - -12.1 (sign-off, FF)
     - 7 congested gcells
     - 0 router violations, DRC and LVS pass
     - 6,399 um2 of cells, 84% with the slices
   * - :doc:`2026-12-21-fifth-pass`, top with the first arbiter rewrite
     - global route
     - -209.4 (stage)
     - -3,512 (stage)
     - -84.5 (stage)
     - 2 congested gcells
     - not run
     - not read
   * - :doc:`2026-12-21-fifth-pass`, top with the arbiter mapped apart
     - global route stopped (GRT-0232)
     - -113.5 (stage, after the first repair)
     - not reached
     - not reached
     - 20 congested gcells
     - not run
     - not read
   * - :doc:`2026-12-21-fifth-pass`, top (reworked arbiter, hold cells taken back, ECO on every net's wires)
     - routed, GDS, whole sign-off
     - +10.2 (sign-off)
     - 0.0
     - -12.6 (sign-off, SS)
     - 3 congested gcells, none after the final route
     - 0 router violations, DRC and LVS pass
     - 6,593 um2 of cells, 85% with the slices

   * - :doc:`2026-12-22-sixth-pass`, top on views that judge the slices' pins (clean build)
     - detailed routing (in progress when recorded)
     - -74.0 (stage, on the guides)
     - not read
     - -11.1 (stage, on the guides)
     - 29 congested gcells, none after the final route
     - not run
     - not read
   * - :doc:`2026-12-22-seventh-pass`, top with hold margins split by path (clean build, ``f8941c2``)
     - routed; routed ECO stopped (RSZ-3003), rerun at ``fb05ae2``
     - -12.3 (ECO, own extraction, SS)
     - -27.9 (ECO, SS)
     - -12.8 (ECO, own extraction, FF)
     - 157 congested gcells after the final slew route
     - 0 router violations
     - not read
   * - :doc:`2026-12-22-seventh-pass`, delay cells sized by the shortfall (scratch copy)
     - global route
     - -104.5 (stage)
     - -1,468.8
     - -19.9 (stage)
     - 142 congested gcells after the final slew route
     - not run
     - not read
   * - :doc:`2026-12-22-eighth-pass`, top with delay cells sized by the shortfall (empty build folder, ``9401513``)
     - signed off with the swapped design: SIGNOFF FAIL (record), open on hold and slew
     - +7.4 (sign-off, SS)
     - 0.0
     - -12.8 (sign-off, FF)
     - 142 congested gcells after the final slew route
     - 0 router violations, DRC and LVS pass
     - 6,806 um2 of cells, 84.8% with the slices
   * - :doc:`2026-12-22-eighth-pass`, routed ECO with delay cells at the input buffers (scratch copy)
     - routed ECO
     - +7.9 (ECO, own extraction, SS)
     - 0.0
     - +11.4 (ECO, own extraction, FF)
     - not run
     - 0 router violations
     - not read
   * - :doc:`2026-12-22-ninth-pass`, M2 at a fifth of its tracks beside the slices (``44818ce``)
     - global route (stopped in detailed routing)
     - -117.3 (stage)
     - -3,485.0
     - -11.1 (stage)
     - 188 congested gcells after the final slew route
     - not run
     - not read
   * - :doc:`2026-12-22-ninth-pass`, slow nets laid straight (``3b0c6e9``, ECO at ``b75749d``)
     - signed off with the swapped design: SIGNOFF FAIL; data slew and DRC pass; grid, routing, IR, LVS (one
       upside-down cell) and hold fail
     - +11.8 (sign-off, SS)
     - 0.0
     - -15.4 (sign-off, FF)
     - 142 congested gcells after the final slew route
     - 1 router marker and 1 short; DRC passes, LVS fails
     - not read
   * - :doc:`2026-12-23-tenth-pass`, via keep-outs on V1 to V5 beside the blocks (``f0caf9e``, ninth pass's guides)
     - detailed route (stopped)
     - -44.3 (route stage, guides)
     - not read
     - -16.1 (route stage, guides)
     - 142 congested gcells after the final slew route (unchanged guides)
     - 46 router violations after 24 passes
     - not read
   * - :doc:`2026-12-23-tenth-pass`, via keep-outs on V1 and V2 (``dccad30``, ninth pass's guides)
     - routed ECO (stopped on a renamed marker net)
     - +10.0 (ECO, own extraction, SS, swapped)
     - 0.0
     - -15.2 (ECO, own extraction, FF, swapped)
     - 142 congested gcells after the final slew route (unchanged guides)
     - 4 router markers (Cut Short, vias in the blockages)
     - not read
   * - :doc:`2026-12-23-tenth-pass`, routed ECO rerouting the whole top from its guides (scratch copy of the ninth pass)
     - routed ECO (refused: 2 router markers)
     - +10.3 (ECO, own extraction, SS, before the reroute)
     - 0.0
     - +2.3 (ECO, placement estimate on the new nets, FF)
     - 142 congested gcells after the final slew route (unchanged guides)
     - 2 router markers (V6 cut spacing, one net)
     - not read
   * - :doc:`2026-12-23-eleventh-pass`, held routed ECO (``bdaea7b``, clean clone)
     - signed off: SIGNOFF PASS at both levels; ``make flat-timing`` fails (-14.7 ps at SS across the slices)
     - +10.5 (sign-off, SS)
     - 0.0
     - +4.2 (sign-off, FF)
     - 142 congested gcells after the final slew route
     - 0 router violations; DRC and LVS pass
     - 6,808 um2 cells
   * - :doc:`2026-12-24-twelfth-pass`, slice with the batch fix (``8d2490d``, empty build folder)
     - signed off: SIGNOFF PASS at ``89fd48b``
     - +16.2 (sign-off, SS)
     - 0.0
     - +3.9 (sign-off)
     - not read
     - 0 router violations; DRC and LVS pass
     - 4,664 um2 cells
   * - :doc:`2026-12-24-twelfth-pass`, top on that slice (``a17fa50``, working build)
     - routed ECO stopped: its held route of 41 nets did not converge; no sign-off
     - -22.3 (ECO after swaps, SS)
     - -59.9
     - -9.1 (ECO, FF)
     - 127 congested gcells after the final route
     - 13 router markers after 41 passes, in one 4.6 x 11.6 um patch
     - not read
   * - :doc:`2026-12-24-thirteenth-pass`, top on that slice (``f5f0538``, working build)
     - signed off: SIGNOFF PASS
     - +4.4 (sign-off, SS)
     - 0.0
     - +7.2 (sign-off, FF)
     - 127 congested gcells after the final route (the twelfth pass's global route)
     - 1 router marker after 41 passes, mended by the routed ECO's metal change; 0 router violations; DRC and LVS
       pass
     - 6,802 um2 cells
   * - :doc:`2026-12-25-clean-signoff`, both levels by ``make signoff`` from an empty build folder (``1afc25a``)
     - signed off: SIGNOFF PASS at both levels
     - +16.2 slice, +4.4 top (sign-off, SS)
     - 0.0
     - +3.9 slice, +7.2 top (sign-off, FF)
     - the top's DEF equals the thirteenth pass's
     - 0 router violations; DRC and LVS pass at both levels
     - 6,802 um2 cells (top)

Synthesis and function runs are recorded apart from the placement table:

- :doc:`2026-12-20-first-synthesis`: the slice at 64 and 48 walks, and the choice of 48.
- :doc:`2026-12-20-check-demonstrations`: the floorplan and CI flow checks failing on bad inputs.
- :doc:`2026-12-20-first-mutants`: the synthesised view that failed the bench, and the mutant draws before and
  after the survivor tests.
- :doc:`2026-12-20-coverage`: coverage at both levels and the tests that raised the top's.
- :doc:`2026-12-20-scan-and-four-state`: the scan shift and four-state checks and their failing inputs.
- :doc:`2026-12-20-power`: the power targets' script and its failing inputs.
- :doc:`2026-12-20-ir-and-flat-timing`: the IR feed points, the slice's IR runs and the flat timing script.
- :doc:`2026-12-20-rtl-freeze`: the freeze, and the outline that 54% utilization gives.
- :doc:`2026-12-21-crossing-names`: the handshake registers named through synthesis, and the crossing check
  failing with one name removed.
- :doc:`2026-12-21-flat-timing-reference`: flat timing against the top's own port budgets, and the clock report.
- :doc:`2026-12-21-bench-throughput-and-mutants`: the throughput figure in the specified case, and the mutant tests.
- :doc:`2026-12-21-throughput-stagger`: the line-step ports started apart, and the throughput goal met.
- :doc:`2026-12-21-fourth-pass`: the slice rebuilt and signed off again, and the top on it (runs A to C).
- :doc:`2026-12-21-handoff`: the hand-off set and its checks.
- :doc:`2026-12-21-fifth-pass`: the miss arbiter reworked and proved equal, and the top's setup met.
- :doc:`2026-12-22-sixth-pass`: the slices' pins held to the slew limit, the routed ECO's cause found, and the clean
  build with its slice reproduced byte for byte.
- :doc:`2026-12-22-seventh-pass`: hold margins split between the input ports and the other paths, a converged
  detailed route, the routed ECO's RSZ-3003 stop, and delay cells that were sized by the margin.
- :doc:`2026-12-22-release-1.0`: release 1.0, its verdicts under ``--release`` and the scripts' lines.
- :doc:`2026-12-22-ninth-pass`: why repair left the port wires' slew, a strip adjustment tried and dropped, slow
  nets laid straight on the final global route, and the slice rebuilt in a clean clone.
- :doc:`2026-12-23-tenth-pass`: why the input ports miss hold, the routed ECO's port cells judged by setup and its
  reroute from the guides, and cut blockages beside the blocks' edges for the marker.
- :doc:`2026-12-23-eleventh-pass`: the routed ECO routes its nets with every other net held, checks them as regular
  wires, and the clean build's ``make signoff``.
- :doc:`2026-12-25-clean-signoff`: both levels built and signed off by one ``make signoff`` from an empty build
  folder, with every project script passing.
- :doc:`2026-12-24-thirteenth-pass`: the spine's supply stacks taken out round the congested gcells, the clock
  gates' enables, a metal change for the last marker, and the top signed off on the twelfth pass's slice.
- :doc:`2026-12-24-twelfth-pass`: the batch's join after two close flushes, the slice's die cap and port-clock
  balance, the views that leave out the derates, both levels built again, and the top's route and ECO stopped at
  13 markers in one patch.
- :doc:`2026-12-22-eighth-pass`: delay cells sized by the shortfall, built from an empty build folder; setup met
  at sign-off, hold closed by delay cells at the input buffers, and the slew of port wires that run along the
  channel on M2.
- :doc:`2026-12-21-routed-eco`: the opt-in routed ECO with new cells, on a copy of the fourth pass's top and on the
  fifth pass.
- :doc:`2026-12-20-top-clock-tree`: the top's clock tree, its arrays' clocks, the scan ports' budget and the M6
  tracks that global routing counts over the slices.
