# PUMICE-PTW

PUMICE-PTW is the page table walker of one GPU shader engine. It takes the L1 TLB misses of sixteen compute units,
walks x86-64 four-level page tables with 4 KB and 2 MB pages, and returns each translation on the unit's fill port.
It is built in ASAP7 for a 900 MHz core clock as four hardened walker slices (`ptw_slice`, 48 walks each, with a
page walk cache and a line buffer) around a spine (`ptw_top`) that holds the miss and fill ports, a shared 2 MB leaf
cache, the L2 read port, the fault record, the register ring node and a neighbouring block's 544-bit pass-through.
The specification is [doc/spec.rst](doc/spec.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed slice](doc/images/ptw_slice_routed.png)

The twelfth pass ([record](runs/2026-12-24-twelfth-pass.rst)) mends the batch's join after two close flushes (case L25),
and the thirteenth pass ([record](runs/2026-12-24-thirteenth-pass.rst)) routes the top on that slice again.
`make signoff` in a clean clone of commit `1afc25a`, from an empty build folder, rebuilt both levels to the same DEFs
and read **SIGNOFF PASS** from the `signoff` command at both, with every project script passing
([clean sign-off](runs/2026-12-25-clean-signoff.rst)): the slice at setup +16.2 ps and hold +3.9 ps, the top at setup
+4.4 ps (SS) and hold +7.2 ps (FF), and `make flat-timing` at setup +4.4 ps and hold +3.9 ps over the whole design.
Release 1.0 ([release notes](doc/release.rst), tag `v1.0`) is cut from the eighth pass's databases, which are not signed
off at the top; `make handoff-top` wrote the top's hand-off set from the thirteenth pass's working build, whose layouts
the clean build reproduced. The RTL was frozen at commit `87dfb1d`, with four changes since: commit `fe6222a` lets the
miss ports' 32 status flops run ungated, commits `76d3386` and `bebe15f` rework the miss arbiter's logic for timing,
proved equal in function to the arbiter they replace (`make check-arbiter-equiv`), and commit `7bc1a1e` makes a joining
walk name one head.

![Routed top](doc/images/ptw_top_routed.png)

## Targets and results

The sign-off rows come from the clean `make signoff` at `1afc25a` ([clean sign-off](runs/2026-12-25-clean-signoff.rst)),
at SS, TT and FF with sign-off's own extraction, and equal those of the slice's twelfth-pass run at `89fd48b` and the
top's thirteenth-pass run with the files of `f5f0538`; the mutant, layout and power-target rows name their runs. The
SRAM views are typical only, so paths through them are estimates. The recorded figures are in
[runs/signoff.csv](runs/signoff.csv), which the clean run matched within the command's 2% (the `record` group passed),
so it was not recorded again.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Throughput, every translation reading its own leaf line | at least 300 translations per kilocycle (0.4 a cycle at 64 walks, scaled to the 48 built) | 302.0 (seed 1; 302.9 and 301.4 at seeds 2 and 3) | bench `+test=full_load`, second phase ([stagger](runs/2026-12-21-throughput-stagger.rst)) |
| Round trip, uncontended, upper levels hitting | 640 cycles from miss acceptance to fill | 640, of which 27 are the walker's own | bench `+test=idle` |
| Large-page leaf hit, uncontended | at most 6 cycles | 5 cycles from the acceptance edge to `fill_valid` (the bench's figure, 6, counts the acceptance cycle too) | bench `+test=idle` |
| Die area | slice at most 14,532 um2, top at most 79,596 um2 | 14,531 and 79,596 | `signoff run`, goals |
| Cells per slice | about 24,000 (estimate) | 25,882 at synthesis | `signoff run`, slice |
| Slice setup and hold slack | not negative, every mode and corner | setup +16.2 ps, hold +3.9 ps | `signoff run`, slice |
| Slice routing, DRC and LVS | clean | 0 router violations, DRC and LVS pass | `signoff run`, slice |
| Slice clock slew and port-register skew | at most 60 ps; 5% of the period | 53.0 ps; 35.6 ps | `signoff run`, slice |
| Slice IR drop | at most 0.6% | 0.499% on VDD, 0.476% on VSS | `signoff run`, slice |
| Slice data slew | at most 320 ps | passes | `signoff run`, slice |
| Power, full load | reported | slice 48.1 mW (TT); the top with its four slices and arrays 226.0 mW | `signoff run` |
| Scan chains | near 600 flops, one clock each | slice 9 chains, 5,556 flops; 48 chains and 29,175 flops with the top, every shift simulation passes | `make check-scan-slice`, `check-scan-top` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 30 and 16 (twelfth pass), top 26 and 20 (thirteenth pass); the survivors are listed with their reasons in the [bench record](runs/2026-12-21-bench-throughput-and-mutants.rst) | `signoff run`, mutants |
| Top global route | no overflow | 127 congested gcells after the final slew route (twelfth pass's global route); with the supply stacks round them taken out, detailed routing left 1 marker after 41 passes, which the routed ECO's metal change mends | global route, route and ECO stages ([thirteenth pass](runs/2026-12-24-thirteenth-pass.rst)) |
| Top setup and hold slack | not negative, every mode and corner | setup +4.4 ps (SS), +139.9 ps (TT), +209.1 ps (FF); hold +9.6 ps (SS), +9.8 ps (TT), +7.2 ps (FF) | `signoff run`, top |
| Top routing, DRC, LVS and crossings | clean | 0 router violations; DRC, LVS and crossings pass | `signoff run`, top |
| Top IR drop | at most 1.8% | 1.44% on VDD, 1.59% on VSS, with the slices' current (226.0 mW in all) | `signoff run`, top |
| Top clock slew and port-register skew | at most 60 ps; 5% of the period | 53.9 ps; 39.9 ps | `signoff run`, top |
| Top data slew | at most 320 ps | none over at any corner, with the slices' pins judged (case L22) | `signoff run`, top |
| Flat timing across the slices' boundary (setup / hold) | not negative | SS +58.2 / +49.4 ps, FF +392.4 / +36.5 ps; whole design SS +4.4 / +9.6 ps, FF +209.0 / +3.9 ps | `make flat-timing` |
| Four-state reset | no unknown control output | slice 7 and top 11 outputs known after reset | `make check-four-state-slice`, `check-four-state-top` |
| Plain channels between slices | at most 12 um | 10.776 um | `make check-floorplan-top` |

The power targets come from the power runs of both levels (`make power-runs-slice`, `power-runs-top`), the enable
simulations and the report (`make power-enables-top`, `power-report-top`), standard-cell power only, at TT. The
slice's column is the twelfth pass's (`make power-slice`); the top and block columns are the thirteenth pass's
(`make power-top`).

| Target | Bound | Slice | Top | Block |
|---|---|---|---|---|
| Idle against full load | at most 15% | 3.6% (0.249 of 6.89 mW) | 12.4% (2.66 of 21.54 mW) | 7.5% (3.66 of 49.10 mW) |
| Partial load against full load | at most 40% | block figure only | 14.6% | 22.4%, idle slices estimated |
| Flops behind clock gates | at least 90% a level | 99.96% (5,554 of 5,556) | 90.90% (6,322 of 6,955) | |
| SLVT cells | at most 32% | 0.96% (293 of 30,449) | 3.65% (1,657 of 45,415) | |
| SRAM enables in idle cycles | none | 0, and 0 in idle slices under partial load | 0 | |

![Slice IR drop, VDD](doc/images/ptw_slice_ir_VDD.png)

![Top IR drop, VSS, with the slices' current](doc/images/ptw_top_ir_VSS.png)

## What is closed and what is open

Closed:
- The specification, the interface and the review table; the two Murphi models of the walker's memory protocol
  (`make model`), whose counterexamples are bench tests.
- The full-size RTL of both levels, the reference model and the self-checking testbench, with mutants and coverage
  in CI at both levels. The throughput goal is measured with every translation reading its own leaf line, and
  met with the line-step ports started apart ([stagger](runs/2026-12-21-throughput-stagger.rst)).
- The slice, signed off at the 54% outline: a denser grid over its arrays, slew repair on the final global route and
  straight clock nets ([third pass](runs/2026-12-21-third-pass.rst)), rebuilt from an empty build folder with the
  same figures ([fourth pass](runs/2026-12-21-fourth-pass.rst)).
- Clock-domain crossings named by registers that survive synthesis
  ([crossing names](runs/2026-12-21-crossing-names.rst)).
- Flat timing against the top's own port budgets, and the clock insertion and skew report
  ([flat timing reference](runs/2026-12-21-flat-timing-reference.rst)).
- The top on the signed-off slice: setup at every corner, after the miss arbiter's logic was reworked without a
  change of function, hold delay cells were taken back from failing setup paths before detailed routing, and the
  ECO timed every net with its wires ([fifth pass](runs/2026-12-21-fifth-pass.rst)); its IR drop with the slices'
  current on both rails, clock slew, port skew, DRC, LVS and routing; the router marker.
- Each level's own ECO and clock files, and `make handoff` with resolved SDC, reports and a manifest
  ([hand-off](runs/2026-12-21-handoff.rst)).
- The project's own checks: scan shift, four-state reset simulation (Icarus), flat timing, clock report, IR feed
  points and maps, and the power targets, each seen failing on a bad input.
- Timing views that give every pin the cells' slew limit, so that the top's repair and sign-off judge the wires
  into the slices (case L20, [sixth pass](runs/2026-12-22-sixth-pass.rst)).
- The slice rebuilt by `make signoff` in a clean clone, byte-identical to the working build, and signed off there.
- The top's setup and hold at every corner in one `make signoff` from an empty build folder: delay cells sized by
  the shortfall (case L21), and delay cells in front of the input buffers of the ports that still missed hold after
  routing, which the routed ECO routes clean ([eighth pass](runs/2026-12-22-eighth-pass.rst)). Flat timing across
  the slices' boundary and over the whole design at SS and FF (`make flat-timing` on the eighth pass).

- The top's data slew: the final global route lays every signal net over a slew threshold on its guides straight
  on M6 and M7, and the ninth pass's sign-off reads no pin over the limit (case L22,
  [ninth pass](runs/2026-12-22-ninth-pass.rst)).

- The batch's join after two close flushes (case L25): a joining walk names one head, and the bench's `two_heads`
  run fails on the RTL before the fix. The slice is signed off with it ([twelfth pass](runs/2026-12-24-twelfth-pass.rst)).

- The top on the twelfth pass's slice, signed off: the route stage takes the supply via stacks out round the final
  global route's congested gcells, the ECO swaps the clock gates whose enables near setup to SLVT and slows capture
  clocks where hold allows, and the routed ECO mends the route's last marker by a listed metal change
  ([thirteenth pass](runs/2026-12-24-thirteenth-pass.rst)). Flat timing passes on its folders, and the top's
  hand-off set (`make handoff-top`) and the integration notes come from that run.

- Both levels from one `make signoff` in a clean clone of `1afc25a`, with an empty build folder: SIGNOFF PASS at
  each, every project script passing, and DEFs equal to the thirteenth pass's; the lock group, which the clone could
  not compare, passed at both levels in the project's checkout ([clean sign-off](runs/2026-12-25-clean-signoff.rst)).

Open:
- The slices' timing views leave out on-chip variation, because `write_timing_model` ignores the derates: on the
  eleventh pass the view gave the slice's `core_rst_n` 39.3 ps more setup slack than the netlist (case L26), and
  `make flat-timing` failed there at SS by 14.7 ps. On the thirteenth pass flat timing passes (the reset path
  across the boundary has +58.2 ps of setup at SS, and the whole design +4.4 ps), but the views are not corrected.
- The final global route still straightens clock nets after it sizes its delay cells (case L13), and the
  arbiter's select chain of OA211 gates along the spine (case L17).
- Release 1.0 is cut from the eighth pass's databases, which are not signed off at the top
  ([release notes](doc/release.rst)); no release is cut from the thirteenth pass.
- `signoff run --release` was not run on the thirteenth pass or on the clean build.

No check of the `signoff` command fails at either level, and [signoff/pending](signoff/pending) has no row.

## Release 1.0

Release 1.0 (tag `v1.0`, [release notes](doc/release.rst), [release record](runs/2026-12-22-release-1.0.rst)) hands
both levels over from the eighth pass. `signoff run --release` read SIGNOFF PASS at `ptw_slice` and SIGNOFF FAIL at
`ptw_top` (29 groups passed, `electrical` failed on data slew, case L22): the top is **not signed off**.

## Building and testing

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command, which judges
every level and is the only sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package `rumur`.

The test command is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice's flow through global
placement with the flow's own checks (`make ci-flow`), `signoff run --early` on the placed slice and on the top's
synthesized netlist, and `scripts/check_floorplan.tcl` on the slice. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and then the project's own scripts. The
slice's run goes beside the top's build, and the top's beside the scripts that read no sign-off folder; those runs log
to `build/logs`. It runs outside CI. From an empty build folder in a clean clone of commit `1afc25a` it took 13,986 s
(about 3 hours 53 minutes) on this machine, of which the top's global route took 2,618 s and its detailed route 4,422 s
([clean sign-off](runs/2026-12-25-clean-signoff.rst)). `make signoff` does not make the top's abstract; `make handoff`
makes each level's first.

| Target | What it does |
|---|---|
| `make -f tb/bench.mk bench` | builds the testbench in Verilator and runs its twelve runs |
| `make model` | runs the two Murphi protocol models (outside CI) |
| `make gds-slice`, `gds-top` | a level's flow from synthesis to GDS, one stage a session |
| `make abstract-slice` | abstract LEF, one timing view a corner and the registers' mean clock arrival |
| `make handoff`, `handoff-fails` | the hand-off views, reports and manifest of both levels in `build/handoff`, and their checks failing on bad inputs |
| `make integration-figures` | port slack by group, pins by edge, clock insertion and IR of the top, as the integration notes cite them, from the sign-off run and the hand-off abstract |
| `make signoff-slice`, `signoff-top`, `signoff` | the sign-off command at each level, and the whole sign-off |
| `make check-floorplan-slice`, `check-floorplan-top` | the floorplan and scan check on the latest database |
| `make check-arbiter-equiv`, `demo-arbiter-equiv` | prove the reworked miss arbiter equal to the arbiter of commit `d19af46`, and show the proof failing on a wrong pick |
| `make eco-top` | the top's ECO: swaps, then the routed ECO with new cells, which keeps the swapped design when refused |
| `make check-scan-slice`, `check-scan-top` | shift through every chain of the final netlist |
| `make check-four-state-slice`, `check-four-state-top` | four-state reset simulation of the final netlist |
| `make power-slice`, `power-top` | the three workloads and the power targets |
| `make flat-timing` | both levels timed flat at SS and FF from the sign-off runs' netlists and parasitics |
| `make clock-report` | clock insertion and skew of each level and across the slices' boundary, at SS, TT and FF |
| `make ir-sources`, `check-ir-sources` | the IR feed points, written from the databases and compared |
| `make pictures`, `ir-maps` | the routed layout pictures and the IR drop maps in `doc/images` |

A stage reruns only when the content of its inputs changes. Results go to `build/`, which is not part of the
repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, with wrappers for the SRAMs, clock gates and synchronizers |
| `sim/` | simulation models of the five SRAM macros and of the clock-gate cell |
| `model/` | the reference model of the walk that the testbench scores against |
| `tb/` | the self-checking top-level testbench |
| `protocol/` | the Murphi models of the walker's memory protocol |
| `tests/cases/` | the protocol models' counterexamples, each naming the bench run that covers it |
| `constraints/` | SDC for `func` and `shift` at each level |
| `flow/` | the Tcl flow: a library, per-level setup, floorplan, grid, port, clock and ECO files, and one script a stage |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, four-state, power, IR feeds, flat timing |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits, the IR feed points and the design descriptions |
| `doc/` | specification, interface, design review, protocol models, floorplan and budgets |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
