# PUMICE-PTW

PUMICE-PTW is the page table walker of one GPU shader engine. It takes the L1 TLB misses of sixteen compute units,
walks x86-64 four-level page tables with 4 KB and 2 MB pages, and returns each translation on the unit's fill port.
It is built in ASAP7 for a 900 MHz core clock as four hardened walker slices (`ptw_slice`, 48 walks each, with a
page walk cache and a line buffer) around a spine (`ptw_top`) that holds the miss and fill ports, a shared 2 MB leaf
cache, the L2 read port, the fault record, the register ring node and a neighbouring block's 544-bit pass-through.
The specification is [doc/spec.rst](doc/spec.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed slice](doc/images/ptw_slice_routed.png)

The slice is **signed off**: its whole sign-off run reads SIGNOFF PASS at the 54% outline of the RTL freeze, and
did so again at commit `9401513` in a build folder that started empty on a new machine, with the same figures. The
design as a whole is **not signed off**. The [eighth pass](runs/2026-12-22-eighth-pass.rst), the first top built
with its hold delay cells sized by the shortfall (case L21 of the review), was built by the same `make signoff` and
met setup at every corner at sign-off (+7.4 ps at SS) with 0 routing violations, DRC, LVS, IR drop and clocks
passing. It read SIGNOFF FAIL on `record` (the recorded figures were the fifth pass's; they are now this run's)
and stayed open on hold (three `miss_vpn` inputs, -12.8 ps at FF) and data slew (nine port wires that run along
the channel between the slices on M2, 365.4 ps at SS, case L22). The routed ECO now delays such input ports at
their input buffers, which routed clean and met hold on a scratch copy; `make signoff` was started again from the
ECO stage at commit `e31ca89`. The RTL is
frozen at commit `87dfb1d`, with two changes since: commit `fe6222a` lets the miss ports' 32 status flops run
ungated, and commits `76d3386` and `bebe15f` rework the miss arbiter's logic for timing, proved equal in function
to the arbiter they replace (`make check-arbiter-equiv`).

![Routed top](doc/images/ptw_top_routed.png)

## Targets and results

The figures come from the working build, at SS, TT and FF with sign-off's own extraction: the slice's from its
sign-off run at commit `58a2854` on the build of commit `321c837`, whose netlist and databases every later flow
change left byte-identical (the clean clone's sign-off at `290999c` read the same figures), the top's from its
sign-off run on the build of commit `dabf200`, as the [fifth pass](runs/2026-12-21-fifth-pass.rst) describes, and
from the project's scripts run on them. The top's figures were judged with slice views that had no slew limit at
their pins. The SRAM views are typical only, so paths through them are estimates. The recorded figures are in [runs/signoff.csv](runs/signoff.csv).

| Target | Bound | Measured | Run |
|---|---|---|---|
| Throughput, every translation reading its own leaf line | at least 300 translations per kilocycle (0.4 a cycle at 48 walks) | 302.0 (seed 1; 302.9 and 301.4 at seeds 2 and 3) | bench `+test=full_load`, second phase ([stagger](runs/2026-12-21-throughput-stagger.rst)) |
| Round trip, uncontended, upper levels hitting | 640 cycles from miss acceptance to fill | 640, of which 27 are the walker's own | bench `+test=idle` |
| Large-page leaf hit, uncontended | at most 6 cycles | 5 cycles from the acceptance edge to `fill_valid` (the bench's figure, 6, counts the acceptance cycle too) | bench `+test=idle` |
| Die area | slice at most 14,532 um2, top at most 79,596 um2 | 14,531 and 79,596 | `signoff run`, goals |
| Cells per slice | about 24,000 (estimate) | 25,533 at synthesis | `signoff run`, slice |
| Slice setup and hold slack | not negative, every mode and corner | setup +15.8 ps, hold +7.2 ps | `signoff run`, slice |
| Slice routing, DRC and LVS | clean | 0 router violations, DRC and LVS pass | `signoff run`, slice |
| Slice clock slew and port-register skew | at most 60 ps; 5% of the period | 51.2 ps; 53.4 ps | `signoff run`, slice |
| Slice IR drop | at most 0.6% | 0.499% on VDD, 0.476% on VSS | `signoff run`, slice |
| Slice data slew | at most 320 ps | passes | `signoff run`, slice |
| Power, full load | reported | slice 48.1 mW (TT); the top with its four slices and arrays 225.5 mW | `signoff run` |
| Scan chains | near 600 flops, one clock each | slice 9 chains, 5,556 flops; 48 chains and 29,175 flops with the top, every shift simulation passes | `make check-scan-slice`, `check-scan-top` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 29 and 16, top 26 and 20; the survivors are listed with their reasons in the [bench record](runs/2026-12-21-bench-throughput-and-mutants.rst) | `signoff run --only mutants` |
| Top global route | no overflow | 3 congested gcells after the first route; the count after the final route read a report file that the router never writes there, so "none" is not established; the seventh pass (not signed off) ended with 157 ([seventh pass](runs/2026-12-22-seventh-pass.rst)) | [fifth pass](runs/2026-12-21-fifth-pass.rst) |
| Top setup and hold slack | not negative, every mode and corner | setup +10.2 ps (SS), +126.0 ps (TT), +187.0 ps (FF); hold -12.6 ps (SS, 5 endpoints), -8.0 ps (TT, 6), -12.5 ps (FF, 19) | `signoff run`, top |
| Top routing, DRC, LVS and crossings | clean | 0 router violations; DRC, LVS and crossings pass | `signoff run`, top |
| Top IR drop | at most 1.8% | 1.44% on VDD, 1.58% on VSS, with the slices' current (225.7 mW in all) | `signoff run`, top |
| Top clock slew and port-register skew | at most 60 ps; 5% of the period | 49.9 ps; 35.1 ps | `signoff run`, top |
| Top data slew | at most 320 ps | 24 pins over at SS, worst 492.6 ps; 3 at TT, none at FF, on views without a limit at the slices' pins; 347 at SS (worst 616.0 ps) with the slices' pins judged | `signoff run`, top; a timer session with the new views ([sixth pass](runs/2026-12-22-sixth-pass.rst)) |
| Flat timing across the slices' boundary (setup / hold) | not negative | SS +31.6 / +44.1 ps, FF +362.6 / +24.1 ps; whole design as the top's own (setup +9.9 ps, hold -12.6 ps) | `make flat-timing` |
| Four-state reset | no unknown control output | slice 7 and top 11 outputs known after reset | `make check-four-state-slice`, `check-four-state-top` |
| Plain channels between slices | at most 12 um | 10.776 um | `make check-floorplan-top` |

The power targets come from the power runs of both levels (`make power-runs-slice`, `power-runs-top`), the enable
simulations and the report (`make power-enables-top`, `power-report-top`) on the fifth pass's databases, with the
bench of commit `f056672`; standard-cell power only, at TT.

| Target | Bound | Slice | Top | Block |
|---|---|---|---|---|
| Idle against full load | at most 15% | 3.4% (0.235 of 6.88 mW) | 12.6% (2.68 of 21.26 mW) | 7.4% (3.62 of 48.80 mW) |
| Partial load against full load | at most 40% | block figure only | 14.7% | 22.4%, idle slices estimated |
| Flops behind clock gates | at least 90% a level | 99.96% (5,554 of 5,556) | 90.90% (6,322 of 6,955) | |
| SLVT cells | at most 32% | 0.99% | 3.32% (1,564 of 47,096) | |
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
- Flat timing across the slices' boundary at SS and FF (`make flat-timing` on the fifth pass).
- Each level's own ECO and clock files, and `make handoff` with resolved SDC, reports and a manifest
  ([hand-off](runs/2026-12-21-handoff.rst)).
- The project's own checks: scan shift, four-state reset simulation (Icarus), flat timing, clock report, IR feed
  points and maps, and the power targets, each seen failing on a bad input.
- Timing views that give every pin the cells' slew limit, so that the top's repair and sign-off judge the wires
  into the slices (case L20, [sixth pass](runs/2026-12-22-sixth-pass.rst)).
- The slice rebuilt by `make signoff` in a clean clone, byte-identical to the working build, and signed off there.

Open:
- The top's hold, as the eighth pass's first sign-off left it: -0.1, -5.9 and -12.8 ps at SS, TT and FF on three
  `miss_vpn` inputs, whose registers took no delay cell on the final global route, which straightens the port
  clock's root after it sizes its cells (case L13). Delay cells at the ports' input buffers closed them on a scratch copy (+11.4 ps at FF) and are now the
  routed ECO's step; the rebuilt ECO's sign-off had not finished when this was written.
- The top's data slew: 9 pins over the limit at SS and 5 at TT on port wires that run 100 to 123 um along the
  channel between the slices on M2 (case L22). The routed ECO could not route their drivers sized up.
- The final global route still straightens clock nets after it sizes its delay cells (case L13), and the
  arbiter's select chain of OA211 gates along the spine (case L17).
- `make handoff` on the eighth pass and release 1.0.

Every open item that a sign-off check judges stands in [signoff/pending](signoff/pending) with its figure.

## Building and testing

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command, which judges
every level and is the only sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13, KLayout and
the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package `rumur`.

The test command is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the slice's flow through global
placement with the flow's own checks (`make ci-flow`), `signoff run --early` on the placed slice and on the top's
synthesized netlist, and `scripts/check_floorplan.tcl` on the slice. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both levels to GDS, runs `signoff run` at each level and then the project's own scripts.
The slice's run goes beside the top's build, and the top's beside the scripts that read no sign-off folder; those
runs log to `build/logs`. It runs outside CI; at commit `ac4d54d`, with every step in turn, it took 17,876 s (about
five hours) on this machine beside a second build of the top. In the clean clone at commit `290999c` the slice's
build from its global route and its sign-off took about half an hour beside the top's build, whose global route
took 3,178 s. It fails while the top's sign-off and flat timing do.

| Target | What it does |
|---|---|
| `make -f tb/bench.mk bench` | builds the testbench in Verilator and runs its eleven runs |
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
