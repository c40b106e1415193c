Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets, and reported only faults
they could show. The plan was fixed as given below, and no requirement was
eased. The changes made after that review were reviewed again in the same
way, and the second table keeps those cases. The last table holds the cases
that the bench, the models and the flow found later.

Bench runs are named by their ``+test`` argument. The runs are
``full_load``, ``partial_load``, ``idle``, ``stream``, ``batching``,
``caches``, ``flush``, ``core_reset``, ``ring_reset``, ``faults`` and
``registers``, and ``make -f tb/bench.mk bench`` runs them all. The protocol
models are ``protocol/ptw_messages.m`` (messages between slices, top and L2)
and ``protocol/ptw_step.m`` (the slice's step pipeline, cycle by cycle), run
by ``make model``. Each of their counterexamples is replayed by a bench run,
as the Counterexamples table of :doc:`protocol_model` lists.

The layout checks run on both routed levels: the floorplan check
(``scripts/check_floorplan.tcl``, run by ``make check-floorplan-slice`` and
``make check-floorplan-top``), the global-route congestion maps, the pictures
of the routed levels, the IR runs inside each level's sign-off run, flat
timing (``make flat-timing``), and the scan shift and four-state simulations
of the final netlists. The misses that these runs still show are cases of
the last table that are not marked fixed.

Findings on the plan
--------------------

.. list-table:: Serious findings
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Sixteen ports stream through one 4 MB buffer. A slice hash on VPN
       bits 35:12 sends all 1,024 pages to one slice, so the block gives
       about 0.1 translations a cycle, and that slice's full queue stops the
       shared arbiter and every leaf hit behind it.
     - serious
     - The slice is a fold of VPN bits 35:3, computed at the port register.
       The arbiter skips a port whose slice queue has no free entry.
     - ``+test=stream``, which checks slice balance and that other ports'
       leaf hits keep flowing
   * - D2
     - 256 tags each held for a 640-cycle L2 latency plus about 25 walker
       cycles give 256 / 665 = 0.385 translations a cycle, short of 0.4.
     - serious
     - The 640-cycle round trip runs from miss acceptance to fill. The
       testbench's L2 latency is 640 less the walker's own cycles from the
       latency table. The throughput follows the walk count, and its target
       and status at 48 walks are given in :doc:`spec`, section Throughput.
     - ``+test=full_load``, its ``translations_per_kcycle`` figure from the
       line-stepping phase (302.0 at 48 walks in
       :doc:`/runs/2026-12-21-throughput-stagger`) and its mean
       round trip, and ``+test=idle``, which measures the 640-cycle round trip
       and the walker's 27 cycles
   * - D3
     - Head H's line is accepted in cycle c while walk J, in its check,
       matches H's pending line and records the join at c+1. J is never
       woken, its tag is lost, and its leaked line-buffer slot finally holds
       ``l2_rsp_ready`` low. Waking the whole batch at acceptance instead
       lets a walk read its word before it is written.
     - serious
     - The batch closes at acceptance. A later match adds its word while the
       line is still staged, or becomes a new head. A walk wakes when its own
       word is written.
     - ``protocol/ptw_step.m`` (``CLOSE_AT_ACCEPT``) and
       ``+test=batching``, which places a join in the acceptance cycle in
       every slice
   * - D4
     - The 64x256 data array and the leaf tag word have no write mask. Two
       walks of one batch insert into one set on consecutive cycles, and the
       second writes back a stale copy of the first's way. A tag is then
       paired with another entry and a wrong PPN is returned.
     - serious
     - Every insert is a read-modify-write that owns the arrays for its read
       and its write, and is dropped if its tag already hits. In the slice,
       no lookup is picked while an insert is queued, which takes the place
       of forwarding the merged word.
     - ``+test=caches``, with sixteen walks on one 2 MB page and on one PD
       line and two tags queued for one walk-cache set, and
       ``protocol/ptw_step.m`` (``FORWARD_INSERT``)
   * - D5
     - A PDPT entry is read-only and the PD and PT entries below it are
       writable. The first walk returns read-only, and the next hits the
       cached PD entry and returns writable.
     - serious
     - Each cached entry keeps the permissions combined down to its level,
       and a walk that hits starts from them.
     - ``+test=caches``, walking such regions twice
   * - D6
     - Walk W reads its PML4 entry before a flush or root change and its
       PDPT entry after it. The PDPT entry of the freed table is cached as
       current, and later walks translate through it. A walk allocated after
       the flush can also join an older read.
     - serious
     - The flush state is kept per walk, not per read, and a root write
       flushes. Joins stay within one flush state, stale walks fill no cache,
       and flush done waits for every stale walk. The per-walk epoch was
       later replaced by one old bit (case 5 below).
     - ``+test=flush``, which changes the tables, flushes and changes the
       root with walks in flight and replays the model cases on flush (join
       across a flush, staged add across a flush, completion across a flush,
       two flushes merged), and ``protocol/ptw_messages.m``
       (``JOIN_SAME_OLD``, ``STAGED_ADD_SAME_OLD``)
   * - D7
     - A slice's root gate enable comes from flops behind that gate, which
       power up random, so the gate can stay shut through reset. Under
       partial load a flush misses the three stopped slices, which keep
       stale entries. A miss captured as a queue empties is never clocked.
     - serious
     - The synchronized reset is ORed into every gate enable, the root enable
       includes every input valid, and flush and resume raise the slices'
       ``wake``.
     - ``+test=partial_load``, which flushes while slices 1 to 3 are
       stopped and then walks every slice, and the sign-off function runs,
       which start the bench on the netlist from random and all-ones states
   * - D8
     - Walk 5 reads line X before a core reset, and the new walk 5 reads
       line Y after it with the same ID. X returns and is taken as Y.
     - serious
     - ``core_rst_n`` also resets the neighbouring L2, as an integration
       requirement, so no return arrives for an older read. The testbench's
       L2 model drops its reads on core reset.
     - ``+test=core_reset``, a core reset in mid-traffic with a ROOT write
       in the first ring cycle after it
   * - D9
     - The eight slice arrays have 160 um of pin edge against a 105 um outer
       edge, and the slice has no horizontal layer above M4 to cross a second
       column.
     - serious
     - The arrays stand in columns with their pins facing the logic, and the
       slice's shape is derived from their pin edges. The placement was
       revised for case 6 below, and the walk-state tables now stand back to
       back (:doc:`/runs/2026-12-20-slice-route`).
     - the floorplan check (macro orientation, pin sides) and the routed
       slice's picture (``doc/images/ptw_slice_routed.png``)
   * - D10
     - 54% of the core less the macros reads 65.6% as sign-off counts it, and
       69 to 75% after routing.
     - serious
     - Utilization has one definition, the area of standard cells with taps,
       hold and clock buffers, and macros over the core area of the routed
       slice. The project's script measures it at every stage.
     - the floorplan check at each stage, 54.1% on the slice routed at the
       outline that :doc:`/runs/2026-12-20-rtl-freeze` derives
       (:doc:`/runs/2026-12-20-slice-54`)
   * - D11
     - The pass-through (544 wires) and the line return (512) need 1,056 long
       vertical wires in a 40 um spine that has about 1,300 tracks after
       straps, and the leaf arrays block M1 to M4 at mid height.
     - serious
     - The return register stands at mid height with the slices' line-data
       pins near the centreline, the pass-through uses M7 and M5, and the
       spine width comes from a track count (55.512 um built).
     - the top's global-route congestion maps in
       :doc:`/runs/2026-12-20-top-congestion` and :doc:`/runs/2026-12-20-top-route`
   * - D12
     - Fed over whole M5 strap pins, the slice's IR run sees no drop along
       them, while the top's run stops at the vias. About 1.2% along M5
       under the tag arrays was counted by neither.
     - serious
     - The slice's IR run is fed where the top's M6 straps cross its M5
       pins, and the M6 pitch over the slices is fixed in the plan.
     - the IR runs of both levels, :doc:`/runs/2026-12-20-ir-and-flat-timing`,
       :doc:`/runs/2026-12-20-first-signoff` and the top's with its M8 mesh
       in :doc:`/runs/2026-12-21-top-second-pass`. The slice's drop along M5
       between the crossings now shows, and is case L4.

.. list-table:: Minor findings
   :header-rows: 1
   :widths: 40 8 30 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Leaf hits had fixed priority at the fill router, and a steady stream
       of them starved a slice's completions.
     - minor
     - Each fill port takes round robin between the leaf-hit path and the
       four slices.
     - ``+test=full_load``
   * - The step and line-buffer rates were misstated.
     - minor
     - A slice needs about 0.2 steps a cycle and writes about 0.1 words a
       cycle.
     - ``+test=full_load``
   * - A slice's staging register can hold the shared return register for up
       to 8 cycles.
     - minor
     - None. The full-load run measures the effect.
     - ``+test=full_load``
   * - A new head's pending line was not visible to the next step's compare,
       which then issued a second read of the same line.
     - minor
     - The pending-line register is written at the edge where the head is
       decided.
     - ``protocol/ptw_step.m`` and ``+test=batching``
   * - A transfer could be taken at the first edges of a reset.
     - minor
     - ``miss_ready`` and ``l2_rsp_ready`` are ANDed with the reset
       synchronizer's output, which asserts asynchronously.
     - ``+test=core_reset`` and the sign-off function runs from random
       states
   * - The fault log had no stated depth, so a burst of faults had nowhere
       to go.
     - minor
     - Records stay in the parked walks, the top holds one record register,
       and a resume to a walk that is not parked is ignored.
     - ``+test=faults``
   * - A scan chain that mixed ``core_clk`` and ``ring_clk`` flops needed a
       lock-up latch.
     - minor
     - Each chain holds flops of one clock.
     - the scan shift simulation through every chain of the final netlists
       (``make check-scan-slice``, ``make check-scan-top``: 48 chains,
       29,171 flops)
   * - A read queue that filled could make ``l2_rsp_ready`` depend on
       ``l2_req_ready``.
     - minor
     - Pending reads are one bit a walk, so no read queue can fill.
     - ``protocol/ptw_messages.m`` (deadlock) and ``+test=full_load``
   * - About 640 SRAM inputs a slice may need hold buffers, about 3,200
       cells.
     - minor
     - They count in the size estimate and in utilization.
     - the slice's synthesis cell count (25,533 in sign-off), its clock
       stage (270 hold buffers in :doc:`/runs/2026-12-20-slice-54`) and the
       floorplan check
   * - The 544 pass-through pins on the spine's north and south edges do not
       fit on one layer at a usable pin pitch.
     - minor
     - They use M5 and M7 together.
     - the floorplan check (pin sides and layers)
   * - The top has no root clock gate, so its free-running flops count
       against the 90% gating target.
     - minor
     - Every register group of the top has its own gate.
     - the gated-flop count of the top's final netlist (91.41% in
       ``make power-top``)

Cases on the revised plan
-------------------------

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Head H's line is accepted and still drains from the staging register
       when H finishes and its index is reused for a new head of another
       line. The new batch's members match the old line's word writes by head
       and word and wake on the wrong data.
     - serious
     - Each walk has a staged bit, set for every member when its batch
       closes, and the wake compare requires it with the slot.
     - ``+test=batching``, with seven walks on one line so that the old
       line still drains when the head is reused. ``protocol/ptw_step.m``
       keeps the staged bit but cannot reach this case at its size.
   * - 2
     - A walk with its old bit set faults and parks. Flush done waits for
       every old walk, so it never comes while the host waits for flush done
       before it answers the fault.
     - serious
     - Parked walks are excluded from flush done. A retry clears the old
       bit, and an abort sends no translation.
     - ``+test=faults`` and ``protocol/ptw_messages.m``
       (``PARKED_EXCLUDED``)
   * - 3
     - After a core reset the root PPN is 0. Misses taken before the host
       writes ROOT walk from table 0 and return whatever translations or
       faults that memory gives.
     - serious
     - ``root_valid`` holds every ``miss_ready`` low until ROOT has been
       written after the core reset.
     - ``+test=core_reset`` and ``+test=registers``
   * - 4
     - The top's IR run had no load for the slices, so the current they draw
       through the top's grid was missing from the top's 1.8%.
     - serious
     - The top's IR run loads each slice with the power of the slice's own
       sign-off run at full load, drawn at the M6 crossings of its M5 pins.
       That power (48.1 mW) counts the cells, the arrays by their Liberty
       views and the 13.5 mW of SRAM that the requirements add.
     - the top's IR run in its sign-off
       (:doc:`/runs/2026-12-20-ir-and-flat-timing`, section How the top
       loads the slices, and :doc:`/runs/2026-12-21-top-second-pass`)
   * - 5
     - With an epoch of a few bits, flushes that follow each other faster
       than walks finish bring the counter back to the stamp of a walk from
       before them. That walk then looks current, fills the caches and joins
       current reads.
     - serious
     - One old bit a walk, set by every flush or root write and cleared at
       allocation and retry. It cannot wrap.
     - ``+test=flush``, whose fourth held-line round flushes twice before
       the first flush is done, and ``protocol/ptw_messages.m``
   * - 6
     - The plan turned the slice arrays by 90 degrees so that their pins
       faced the logic from the north and south edges. R90 is not a legal
       orientation for these arrays in ASAP7.
     - serious
     - Only R0, MX, MY and R180 are used. The west column is placed MY with
       its pins facing east toward the logic, and the two walk-state tables
       stand back to back on the north edge (D9). The slice's height is
       derived from the west column and its width from the 54% utilization
       (115.992 x 125.280 um built).
     - the floorplan check (macro orientation and pin sides) and the routed
       slice's picture (``doc/images/ptw_slice_routed.png``)

Cases found later
-----------------

.. list-table:: Cases found by the bench, the models and the flow
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The walk-cache insert merged its way into the 256-bit data word with
       a part-select of variable base on the left-hand side. Yosys writes
       this as a 64-bit mask shifted by 64 times the way, which the netlist
       simulator sizes at 64 bits, so in the synthesized view every inserted
       way but way 0 was written as zeros. A later hit on such a way walked
       from table 0 (run record "First mutant runs").
     - serious
     - The merge selects each way by its own compare, with constant
       part-selects only.
     - ``+test=full_load`` on the slice's Yosys view, and the sign-off
       function runs, which run the bench on the synthesized netlist
   * - L2
     - The slice held one walk-cache insert at a time and dropped any that
       arrived while it was in progress. A batch wakes one walk a cycle and
       each may insert, so when two lines returned back to back most of
       their inserts were lost, and later walks on those entries took a full
       walk.
     - minor
     - Inserts wait in a queue of four, and no lookup is picked while it
       holds an entry, so each read-modify-write owns the arrays for its
       read and its write.
     - ``+test=caches``, which returns two PD lines whose entries share one
       walk-cache set back to back and requires walks on both entries to
       hit
   * - L3
     - A completion from before a flush waits in the top's completion FIFO
       for its fill port, or leaves the slice before the slice has seen the
       pulse. Flush done is reported with it still queued, the host
       invalidates the L1 TLBs, and the stale fill arrives afterwards.
     - serious
     - The top counts as old every completion queued at the flush pulse and
       every one pushed within 8 cycles after it, and flush done waits for
       them.
     - ``protocol/ptw_messages.m`` (``TOP_MARKS_COMPLETIONS``). The flush
       run passes completions across the pulse but cannot fail without the
       fix, because a completion waits in the top for fewer cycles than a
       FLUSH read takes on the ring.
   * - L4
     - IR drop at both levels. Fed where the top's M6 straps cross its M5
       pins, the slice drops 1.41% on VDD and 1.35% on VSS against its 0.6%,
       at the tag array ``g_tag[3]`` (:doc:`/runs/2026-12-20-slice-54`). The
       top drops 3.67% and 2.77% against its 1.8%, among the 544 ``pass_out``
       output buffers at the north edge between the two entry arrays
       (:doc:`/runs/2026-12-21-top-second-pass`). The plan fixed the 10.8 um
       M6 pitch and the 0.12 um M5 straps without the drop along M5 between
       crossings, 6.8 mV at a tag array. With its M8 straps every 50 um, the
       leaf arrays' current ran up to 40 um along the 0.544 um M7 straps,
       and the top dropped 6.24% (:doc:`/runs/2026-12-20-top-signoff`).
     - serious
     - Fixed. The top's M6 straps run every 5.4 um and the slice adds M5
       straps every 1.08 um over its west column, which takes the slice to
       0.499% and 0.476% (run v4 of :doc:`/runs/2026-12-21-third-pass`).
       At the top, the bump grid is centred on the die with a VSS row at
       the north edge, M8 pairs run every 6.25 um and each bump column has
       two 4 um M9 straps. Loaded with the slices' current (225 mW in all),
       the top drops 1.39% on VDD and 1.58% on VSS
       (:doc:`/runs/2026-12-21-fourth-pass`).
     - the ``ir`` check of each level's sign-off run
   * - L5
     - Top setup on the miss and fill ports. Setup misses by 92.0 ps at SS
       from ``miss_valid[6]`` to the enable of ``u_ports.u_status_gate``'s
       clock gate (28 endpoints), and output setup by 46.6 ps to
       ``fill_ppn[170]`` (12 outputs), in
       :doc:`/runs/2026-12-21-top-second-pass`. A port drives a clock-gate
       enable, which is checked against the gate's own clock pin, higher in
       the tree than the registers it gates, while the 600 ps budget counts
       from the registers' mean arrival. The miss pins stand up to 64 um
       north or south of their port
       registers, so their wires cross the slice and then run along the
       spine. The fill port registers are clocked after the port registers'
       mean, which comes off the output budget.
     - serious
     - Open. In :doc:`/runs/2026-12-21-third-pass` each port's registers
       stand in a band level with its pins, and the status flops run
       ungated, so no port drives a clock-gate enable. Setup still misses by
       90.9 ps at SS from ``miss_valid[12]`` (44 endpoints), because the
       status flops' free-running branch is clocked about 85 ps after the
       gated branches' mean and the path carries 265 ps of port hold cells.
       Output setup misses by 9.5 ps from the core reset synchronizer to
       ``miss_ready[13]``, and the fill ports pass. In
       :doc:`/runs/2026-12-21-fourth-pass` the free-running port registers
       have a clock root of their own and the port paths pass, output
       setup too; the setup that is left is case L11. In
       :doc:`/runs/2026-12-21-fifth-pass` setup passes at every corner
       (cases L11 and L18), and the pending row is removed.
     - the ``slack`` check of the top's sign-off run
   * - L6
     - Top hold. Hold misses by 49.3 ps at SS, 31.5 ps at TT and 21.6 ps at
       FF from ``l2_rsp_id[7]`` to ``_34940_/D``, 39 endpoints at FF, mostly
       from input ports, whose external hold is 0 ps
       (:doc:`/runs/2026-12-21-top-second-pass`). The top's flow repairs hold
       only at the clock stage, on placement estimates, because hold repair
       on its congested routed guides took an hour on one thread, and the
       ECO swaps thresholds but inserts no delay cell.
     - serious
     - Open. The final global route now puts delay cells at the input
       ports' registers to 20 ps of hold slack, and in
       :doc:`/runs/2026-12-21-third-pass` hold misses by 23.1 ps at SS,
       20.0 ps at TT and 20.7 ps at FF on 10 endpoints, mostly scan shift
       paths between registers of different clock branches. One input,
       ``miss_tag[35]``, misses by 2.8 ps at FF, and :doc:`integration`
       gives the external hold that covers it. In
       :doc:`/runs/2026-12-21-fourth-pass` every endpoint's hold path gets
       delay cells on the final global route, and the ECO no longer swaps
       the clock tree's cells (case L12): hold misses by 8.5 ps at SS,
       3.0 ps at TT and 12.1 ps at FF, on scan shift paths and input ports
       (case L13). In :doc:`/runs/2026-12-21-fifth-pass` hold misses by
       12.6 ps at SS, 8.0 ps at TT and 12.5 ps at FF, on input ports and two
       register paths. Pending row ``ptw_top:slack:hold/*``.
     - the ``slack`` check of the top's sign-off run
   * - L7
     - Top slew and skew. 325 pins exceed the 320 ps slew limit at SS, worst
       533.3 ps at ``_33064_/D``. The clock slew is 96.0 ps at TT against
       60 ps on 24 clock pins, and the port register ``_31978_`` (the last
       flop of scan chain 36, which drives ``scan_out[36]``) takes its clock
       at 509.9 ps against a mean of 576.0 ps, 66.1 ps against 55.6 ps
       (:doc:`/runs/2026-12-21-top-second-pass`). The top is repaired on its
       first global route's guides and then routed globally again in full
       after legalization, so the wires that detailed routing lays are
       never repaired. The ECO only swaps thresholds, because the
       incremental router loses pin access points (DRT-1231) on these
       databases, and its port-skew step speeds up late port registers only.
     - serious
     - Fixed in the slice, open at the top. Slew is repaired again on the
       final global route, now to 40% below the limit, the slice lays its
       clock nets straight on M3 and M4, and the ECO brings every port-path
       register toward its clock's mean. The slice passes with clock slew
       51.2 ps and port skew 53.4 ps (run v4 of
       :doc:`/runs/2026-12-21-third-pass`). The top, with leaves of at most
       12 sinks within 20 um, has 62 pins over the slew limit (worst
       502.3 ps), clock slew 83.7 ps on 12 pins and port skew 60.8 ps on 49
       registers in the same record. Its port skew comes from the status
       flops' free-running branch. In
       :doc:`/runs/2026-12-21-fourth-pass` those flops have a clock root of
       their own, long leaves are split and the clock gates are balanced to
       the median register: clock slew and port skew pass at the top, and
       8 pins at SS still break the slew limit (worst 410.0 ps), and 24 in
       :doc:`/runs/2026-12-21-fifth-pass` (worst 492.6 ps). Pending row
       ``ptw_top:electrical:slew/*``.
     - the ``electrical`` and ``clocks`` checks of the top's sign-off run
   * - L8
     - One M2 spacing marker stays between ``u_leaf.u_entry1_ram`` and
       ``net3237`` at (159.726, 253.881) um, 6 nm west of the array's pin
       edge, after 64 rounds of detailed routing, in both passes of the top
       (:doc:`/runs/2026-12-20-top-signoff`,
       :doc:`/runs/2026-12-21-top-second-pass`).
     - minor
     - Closed. The marker did not recur in the third pass, which has no
       router marker (:doc:`/runs/2026-12-21-third-pass`), and its pending
       row is removed. The cause has not been traced.
     - the ``routing`` check of the top's sign-off run
   * - L9
     - Flat timing reads hold -100.1 ps at SS on the whole design against
       the top's own -49.3 ps, on the same ``l2_rsp_id[7]`` path
       (``make flat-timing`` in :doc:`/runs/2026-12-21-top-second-pass`).
       The script reads the top's functional constraints in one session
       over both levels, so the mean clock arrival that the port budgets
       count from takes in the slices' registers too, 485 ps against the
       top's 576 ps. Across the slices' boundary, where no port budget
       enters, hold reads +0.7 ps at SS and -1.1 ps at FF.
     - serious
     - Fixed. The flat session holds the slices' and arrays' clock pins out
       of the mean, as sign-off's top run does, and now reads -49.5 ps at SS
       against the top's own -49.3 ps (:doc:`/runs/2026-12-21-flat-timing-reference`).
       ``make clock-report`` shows the slices' registers clocked 67 ps before
       the spine's at SS, which the third pass lines up at the clock stage
       (:doc:`/runs/2026-12-21-third-pass`). On the third pass's sign-off
       folders, hold across the boundary reads +25.1 ps at SS and +5.5 ps
       at FF.
     - ``make flat-timing``
   * - L10
     - The top's first whole run found 1,191 crossings with no
       ``[[crossing]]`` entry (:doc:`/runs/2026-12-20-top-signoff`). Synthesis
       gives the handshake's registers no names of their own, so the entries
       in ``signoff/ptw_top.toml`` name them by the generated names of that
       run's netlist (``_38017_``, ``_38036_`` and 109 held-data registers).
       A synthesis that renumbers the cells leaves the entries naming other
       registers or none.
     - minor
     - Fixed. Synthesis renames the flops of the four handshake modules
       after the wires they drive, and the entries name ``request_reg``,
       ``acknowledge_reg`` and the held-data registers. With one name removed
       the check fails (:doc:`/runs/2026-12-21-crossing-names`).
     - the ``crossings`` check of the top's sign-off run
   * - L11
     - Top setup on the leaf lookup. The arbiter picks one of sixteen
       ports' misses and its VPN in one cycle for the leaf cache's read
       registers. The ports' registers stand in sixteen bands down the
       spine's west edge (L5's fix), so the request gathering, the grant
       and the VPN selection run over about 358 um of height, and the
       path takes 1.1 ns at SS against a 1.111 ns period. Sign-off reads
       -133.6 ps on 94 endpoints (:doc:`/runs/2026-12-21-fourth-pass`).
     - serious
     - Fixed without a register stage, which would have taken the
       large-page hit to the six-cycle limit. The arbiter finds its two
       candidates side by side and keeps its own copy of the read stage's
       reservation, proved equal in function to the old arbiter
       (``make check-arbiter-equiv``). With cases L15 and L18 the top meets
       setup at every corner, +10.2 ps at SS
       (:doc:`/runs/2026-12-21-fifth-pass`).
     - the ``slack`` check of the top's sign-off run
   * - L12
     - The routed ECO swapped every cell on a failing setup path's pins to
       SLVT, and a path's pins include its launch clock's tree. It sped up
       the core clock's root, the top's trunk and the leaf cache's read
       branch, whose registers then launched 123 ps before the compare
       registers they feed: hold -46.4 ps at SS on 27 paths
       (:doc:`/runs/2026-12-21-fourth-pass`, run A).
     - serious
     - Fixed at the top: its ECO leaves cells that drive clock nets on their
       masters. On the same routed design hold read -13.6 ps and setup
       -81.6 ps, against -46.4 ps and -121.5 ps (run B). The slice keeps its
       own swaps, with which it is signed off.
     - the ``slack`` check of the top's sign-off run
   * - L13
     - The final global route sizes the top's hold delay cells, then
       straightens the clock nets whose guides reach too far (26 at the
       top), which moves their registers' clocks. In
       :doc:`/runs/2026-12-21-fourth-pass` the stage reported hold -43.9 ps
       before the straightening, and the saved database read -11.3 ps.
     - minor
     - Open. The straightening is to run before the hold cells are sized,
       or the routed ECO is to insert delay cells. In
       :doc:`/runs/2026-12-21-fifth-pass` hold misses by 12.6 ps at SS,
       8.0 ps at TT and 12.5 ps at FF. On the eighth pass the port clock's
       root and two of its branches were straightened, and three
       ``miss_vpn`` registers read +8.8 to +11.4 ps of hold on the saved
       guides against the ports' 35 ps margin and -12.8 ps at FF at
       sign-off; the routed ECO now delays such ports at their input
       buffers (:doc:`/runs/2026-12-22-eighth-pass`). The straightening
       still follows the delay cells.
     - the ``slack`` check of the top's sign-off run
   * - L14
     - The top's M9 straps were made 10 um wide to feed the grid from
       each bump, and the rule deck flags M9 wider than 4 um (M9.W.5, 10
       markers in :doc:`/runs/2026-12-21-fourth-pass`, run A). The grid
       trial that chose the width did not run the DRC deck.
     - serious
     - Two 4 um straps under each bump column (run C). Run C has no DRC marker (:doc:`/runs/2026-12-21-fourth-pass`).
     - the ``drc`` check of the top's sign-off run
   * - L15
     - The final global route sized its delay cells by the hold shortfall
       and let a cell in wherever the endpoint's setup slack exceeded that
       shortfall by 10 ps. At SS a cell adds several times the shortfall,
       and the legalization and slew repair after it cost more on the same
       pins. A HB1 and a HB2 on a leaf read register's input added 203 ps to
       the pick, and the stage read -209.4 ps
       (:doc:`/runs/2026-12-21-fifth-pass`).
     - serious
     - Fixed. The stage takes back a cell whose endpoint is left under
       10 ps of setup slack, and the top's detailed route stage first takes
       back every delay cell ahead of a failing setup endpoint whose hold
       keeps 5 ps without it (172 cells in the fifth pass, setup -146.0 to
       -78.7 ps on the guides).
     - the route stage's log line and the ``slack`` check of the top's
       sign-off run
   * - L16
     - The global route stage routed the repaired nets again without
       ``-allow_congestion``, so a build with more congestion than the
       others stopped there after an hour with GRT-0232
       (:doc:`/runs/2026-12-21-fifth-pass`).
     - minor
     - Fixed. That route allows congestion like the stage's other two, and
       the stage prints the congested gcells after each.
     - the global route stage's log
   * - L17
     - ABC holds every output of a mapping run to the required time of its
       slowest path, so logic that is shallow in ABC's model but crosses the
       spine is mapped for area. The arbiter's 16-way select came out as a
       chain of OA211 gates whose cells stand apart along the spine
       (:doc:`/runs/2026-12-21-fifth-pass`).
     - serious
     - Open. Mapping the arbiter in an ABC run of its own made the select
       five gates deep but left 20 congested gcells, and the stage stopped
       (case L16).
     - the ``slack`` check of the top's sign-off run
   * - L18
     - The routed ECO read its parasitics from a SPEF in which 2,038 nets
       share their names with cells (the port buffers' nets among them), and
       those nets took no parasitics. The ECO timed the wire after
       ``miss_vpn[13]``'s input buffer at 0.5 fF against sign-off's 23.9 fF
       and ended at +1.9 ps of setup where sign-off read -45.6 ps
       (:doc:`/runs/2026-12-21-fifth-pass`).
     - serious
     - Fixed at the top: its ECO extracts again with those nets renamed,
       reads the constraints after the wires and swaps paths within 15 ps
       of failing. Setup passes at sign-off.
     - the ``slack`` check of the top's sign-off run
   * - L19
     - The routed ECO swapped cells only, because an incremental detailed
       route stopped with DRT-1231, so hold and slew misses left after
       detailed routing had no cure (cases L6, L7 and L13).
     - serious
     - Open. A routed ECO stage (``FLOW_ECO_ROUTE``) inserts delay
       cells and buffers, routes their nets and retries a net whose pin
       loses its access points. On a copy of the fourth pass's top it closed
       hold and slew at sign-off (:doc:`/runs/2026-12-21-routed-eco`). On
       the fifth pass its route stopped at 949 violations, because the
       resizer rebuilt 73 nets for 12 that missed, the slices' line buses
       among them; repairing only the nets that miss left 85 nets to route
       and still 536 violations along the slices' edges
       (:doc:`/runs/2026-12-22-sixth-pass`). The top runs the stage by
       default, and the stage keeps the swapped design when its route or
       figures are refused. On the seventh pass it stopped with RSZ-3003 on
       a port wire that the resizer would not buffer; it now leaves such a
       net to sign-off and goes on (:doc:`/runs/2026-12-22-seventh-pass`).
       On the eighth pass the full repair left 253 violations on the
       resized port buffers' nets and the hold step alone 26 at the
       registers where the spine meets the channel; delay cells in front
       of the failing input ports' input buffers, at the die's edge, routed
       clean and met hold at every corner. The top's routed ECO now runs
       that step alone, and slew is left open (case L22,
       :doc:`/runs/2026-12-22-eighth-pass`).
     - the routed ECO stage's log and the ``slack`` and ``electrical``
       checks of the top's sign-off run
   * - L20
     - The slices' timing views carried no slew limit, because
       ``write_timing_model`` writes none, so neither the top's repair nor
       its sign-off judged the wires that the top brings to the slices'
       pins: 323 of 2,532 slice inputs took over 320 ps at SS on the fifth
       pass (616.0 ps at worst), where sign-off counted 24 pins over the
       limit in all (:doc:`/runs/2026-12-22-sixth-pass`).
     - serious
     - Fixed in the views: the abstract stage gives every input pin the
       cells' ``max_transition`` and the outputs the library default. The
       top is rebuilt on them, and its repair now buffers those wires
       (sixth pass).
     - the ``electrical`` check of the top's sign-off run, which reads the
       views
   * - L21
     - The final global route sized each hold delay cell by the margin, not
       by the path's shortfall, because a path end gives its slack in
       seconds and the stage subtracted it from a margin in picoseconds.
       Every input port's path took an HB4 and every other path an HB3 on
       the seventh pass, and the worst setup path carried two HB4 cells
       (234 ps at SS, -156.6 ps of slack at global route). The route
       stage's take-back compared picoseconds with 5e-12 in the same way
       (:doc:`/runs/2026-12-22-seventh-pass`).
     - serious
     - Fixed in the stages. Judged at global route on a copy of the seventh
       pass's clock tree: setup -104.5 ps against -174.3 ps, TNS halved,
       142 congested gcells against 157. Built in the eighth pass, whose
       top met setup at every corner at sign-off (+7.4 ps at SS,
       :doc:`/runs/2026-12-22-eighth-pass`).
     - the global route stage's log and the ``slack`` check of the top's
       sign-off run
   * - L22
     - The final slew repair keeps 40% below the limit on the guides'
       estimate, but nine two-pin port nets between the die's edges and
       the spine, which run 100 to 123 um along the channel between the
       slices on M2, came out 49% to 71% slower once routed and extracted:
       nine pins over the limit at SS (365.4 ps at worst) and five at TT
       on the eighth pass. The routed ECO could not route their drivers
       sized up (253 violations), and a swap of the drivers to SLVT left
       five pins over (:doc:`/runs/2026-12-22-eighth-pass`).
     - serious
     - Fixed on the ninth pass: the port wires are kept from repair, so
       no repair could mend them, and global routing sent their runs round
       the slices onto M2. The final global route now lays every signal net
       over a slew threshold on its guides straight (180 ps for the wires
       kept from repair, 240 ps for the others: 258 nets), with the clock
       nets' guides on M6 and M7. An M2 adjustment beside the slices was
       tried first and sent other port wires round the spine instead. The
       ninth pass's sign-off reads no pin over the slew limit at any corner
       (:doc:`/runs/2026-12-22-ninth-pass`).
     - the ``electrical`` check of the top's sign-off run
   * - L23
     - The route stage's take-back of hold delay cells put a cell that hold
       still needed back in the default orientation, not its row's: on the
       ninth pass ``port_hold_162`` stood upside down in a row of MX, its
       VDD pin on the VSS rail, and sign-off's ``grid``, ``routing``,
       ``lvs`` and ``ir`` checks failed on it
       (:doc:`/runs/2026-12-22-ninth-pass`).
     - serious
     - Fixed in the route stage, which now keeps the cell's orientation.
       The tenth pass's route stage ran with it and kept one cell for hold
       (:doc:`/runs/2026-12-23-tenth-pass`). The eleventh pass's clean
       build's sign-off passes ``grid``, ``routing``, ``lvs`` and ``ir``
       (:doc:`/runs/2026-12-23-eleventh-pass`).
     - the ``grid``, ``routing``, ``lvs`` and ``ir`` checks of the top's
       sign-off run
   * - L24
     - The routed ECO routes again the nets whose pins the router finds
       without an access point (DRT-1231), and on the ninth pass those
       nets (``net10629``) kept violations after three rounds, so the ECO
       was refused twice and the input ports' hold stayed short (-15.4 ps
       at FF). Detailed routing also left one M2 spacing marker at the
       north-east slice's edge, which the ECO could not clear by routing
       its net afresh (:doc:`/runs/2026-12-22-ninth-pass`).
     - serious
     - Fixed in the routed ECO (eleventh pass,
       :doc:`/runs/2026-12-23-eleventh-pass`). Tenth pass: the hold paths
       were read (the port registers stand 71.8 ps after the budgets'
       reference at FF, and the guides' estimate of the straight port
       wires is slow by about a quarter, so only extracted wires judge
       them), and a port's delay cell is kept where the port's setup keeps
       its margin with the cell in place; cut blockages beside the blocks'
       edges and a reroute of the whole top from its guides were tried for
       the marker and dropped. Eleventh pass: the ECO routes its nets, the
       route stage's marker nets and any net left without a wire in
       scratch sessions where every other net is held as a special net,
       so that no other wire moves; it then checks the routed nets with
       the router's rule check as regular wires and routes again with any
       held net that a marker names. On a copy of the ninth pass's design
       ``net13168`` routed clean on fresh guides; on the eleventh pass's
       top the route stage ended clean, and the ECO routed 22 nets and one
       port wire named by its check. The clean build's sign-off reads
       SIGNOFF PASS at the top (hold +4.2 ps at FF).
     - the ``slack`` and ``routing`` checks of the top's sign-off run
   * - L25
     - After two flushes close together, one PT line could have two open
       heads with the old bit set, one allocated before each flush. A walk
       that needed the line matched both, and the batch's OR encoder
       recorded the OR of their indices as its head: with heads 1 and 2 the
       walk named itself (walk 3) and never filled, so the flush never
       finished; with other indices it took another walk's line.
     - serious
     - Fixed in the batch: the join takes the first matching head before
       it encodes (twelfth pass, :doc:`/runs/2026-12-24-twelfth-pass`). The
       other OR encoders and OR multiplexers of both levels take first-set
       masks or cache hits whose inserts drop a tag that is present.
     - the bench's ``two_heads`` run, which fails on the RTL before the fix
   * - L26
     - The slices' timing views leave out on-chip variation, because
       ``write_timing_model`` ignores ``set_timing_derate``: the SS view
       read the same arcs with and without the derates. On the twelfth
       pass's slice, the view gives ``core_rst_n`` 39.3 ps more setup slack
       at SS than the netlist with its parasitics and the derates (9.9 ps
       more than the netlist without derates), and 14.7 ps more hold slack,
       so the top's repair and sign-off judge the paths into the slices as
       better than they are. ``make flat-timing``
       read -14.7 ps at SS on the top's reset path into ``u_slice_se`` on
       the eleventh pass, where each level's own sign-off passed.
     - serious
     - Open. The views need their arcs corrected pin by pin from the
       netlist timed with the derates, or the top must meet the slices'
       own port budgets. Listed in ``signoff/pending`` while
       ``make flat-timing`` fails.
     - ``make flat-timing``
   * - L27
     - The slice's die was sized from the synthesized cell area, so the
       batch fix's few more cells widened it by two site columns, to
       14,586 um2 against the 14,532 um2 limit. The tree builder's balance
       chain above the two registers that ``core_clk`` clocks straight left
       them 65.0 ps after the port registers' mean at SS, and the ECO's
       port-clock balance walked back three buffers only.
     - serious
     - Fixed in the slice's floorplan, which caps the width at the limit,
       and in the ECO, which goes on along single-load buffers (twelfth
       pass).
     - the ``goals`` and ``clocks`` checks of the slice's sign-off run
