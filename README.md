# PUMICE-PTW

PUMICE-PTW is the page table walker of one GPU shader engine. It takes the L1 TLB misses of sixteen compute units,
walks x86-64 four-level page tables with 4 KB and 2 MB pages, and returns each translation on the unit's fill port.
It is built in ASAP7 for a 900 MHz core clock as four hardened walker slices (`ptw_slice`, 48 walks each, with a
page walk cache and a line buffer) around a spine (`ptw_top`) that holds the miss and fill ports, a shared 2 MB leaf
cache, the L2 read port, the fault record, the register ring node and a neighbouring block's 544-bit pass-through.
The specification is [doc/spec.rst](doc/spec.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Routed slice](doc/images/ptw_slice_routed.png)

The design is **not signed off**. Both levels are routed to GDS. The slice, at the 54% outline of the RTL freeze,
reads SIGNOFF OPEN in its whole sign-off run: 26 checks pass and only its IR drop is open. The top's second pass
(straight clock trunks, a V6 cut spacing rule in routing, an M8 mesh) passes 21 checks, and its DRC finds no
marker; the run failed DRC only on the V6 pending row, which is now removed. Setup (-92 ps at SS), hold (-49 ps
at SS), data and clock slew, port-register skew, IR drop (3.67%) and one router marker are open against their
pending rows. The RTL is frozen at commit `87dfb1d`.

![Routed top](doc/images/ptw_top_routed.png)

## Targets and results

The figures come from `make signoff` run in a clean checkout, started at commit `ac4d54d` and brought to
`e3c0ab2` while it ran, as [top second pass](runs/2026-12-21-top-second-pass.rst) describes. It built both levels
from synthesis to GDS, ran `signoff run` at each level and then the project's scripts, at SS, TT and FF with
sign-off's own extraction. The slice's bench figures and mutants come from its repeated run with the new bench. The
SRAM views are typical only, so paths through them are estimates. The recorded figures are in
[runs/signoff.csv](runs/signoff.csv).

| Target | Bound | Measured | Run |
|---|---|---|---|
| Throughput at full load | at least 400 translations per kilocycle | 331.9 at 48 walks a slice | bench `+test=full_load` |
| Round trip, uncontended, upper levels hitting | 640 cycles from miss acceptance to fill | 640, of which 27 are the walker's own | bench `+test=idle` |
| Large-page leaf hit, uncontended | at most 6 cycles | 5 cycles from the acceptance edge to `fill_valid` (the bench's figure, 6, counts the acceptance cycle too) | bench `+test=idle` |
| Cells per slice | about 24,000 (estimate) | 25,533 at synthesis | `signoff run`, slice |
| Slice utilization | 54% | 54.1% routed (the plan's definition), outline 115.992 x 125.280 um | `scripts/check_floorplan.tcl` on `final.odb` |
| Slice setup and hold slack | not negative, every mode and corner | setup +4.0 ps, hold +6.1 ps | `signoff run`, slice |
| Slice routing, DRC and LVS | clean | 0 router violations, DRC and LVS pass | `signoff run`, slice |
| Slice clock slew and port-register skew | at most 60 ps; 5% of the period | both pass | `signoff run`, slice |
| Slice IR drop | at most 0.6% | 1.41% on VDD, 1.35% on VSS | `signoff run`, slice |
| Power, full load | reported | slice 48.1 mW, top with four slices 226.2 mW (TT) | `signoff run` |
| SLVT cells | at most 32% | slice 0.9%, top 4.3% | `make power-slice`, `power-top` |
| Scan chains | near 600 flops, one clock each | slice 9 chains of 617 or 618; top 11 core chains and 1 ring chain, 48 with the slices, 29,171 flops, every shift simulation passes | `make check-scan-slice`, `check-scan-top` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 27 and 14, top 26 and 16 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.81% and 99.48% | `signoff run --only coverage` |
| Idle power against full load (cells) | at most 15% | slice 3.5%, top 11.1%, block 6.8% | `make power-slice`, `power-top` |
| Partial load against full load (cells) | at most 40% | top 13.2%, block 21.5% (idle slices estimated) | `make power-top` |
| Flops behind clock gates | at least 90% a level | slice 99.96%, top 91.41% (routed) | `make power-slice`, `power-top` |
| SRAM enables in idle cycles and idle slices | none | 0 in idle cycles at both levels and 0 in idle slices under partial load, both final netlists | `make power-top` |
| Top global route | no overflow | 74 (44 gcells) | [top second pass](runs/2026-12-21-top-second-pass.rst) |
| Top setup and hold slack | not negative, every mode and corner | setup -92.0 ps (SS), output setup -46.6 ps (SS), hold -49.3 ps (SS), -31.5 ps (TT), -21.6 ps (FF); TT and FF setup pass | `signoff run`, top |
| Top routing, DRC and LVS | clean | 1 router marker (M2, at a leaf-cache array's pins); DRC and LVS pass | `signoff run`, top |
| Top IR drop | at most 1.8% | 3.67% on VDD, 2.77% on VSS | `signoff run`, top |
| Top clock slew and port-register skew | at most 60 ps; 5% of the period | 96.0 ps (TT, 24 pins); 66.1 ps (SS, 1 of 3,240 registers) | `signoff run`, top |
| Top data slew | at most 320 ps | 325 pins over at SS, worst 533.3 ps | `signoff run`, top |
| Flat timing, SS (setup / hold) | compared with each level's own | whole -98.1 / -100.1 ps against the top's own -92.0 / -49.3; across the slices' boundary +31.1 / +0.7; inside the slices as their own | `make flat-timing` |
| Top four-state | no unknown control output | 11 outputs known after reset | `make check-four-state-top` |
| Plain channels between slices | at most 12 um | 10.776 um | `make check-floorplan-top` |

## What is closed and what is open

Closed:
- The specification, the interface and the review table; the two Murphi models of the walker's memory protocol
  (`make model`), whose counterexamples are bench tests.
- The full-size RTL of both levels, the reference model and the self-checking testbench, with mutants and coverage
  in CI at both levels. The RTL is frozen ([RTL freeze](runs/2026-12-20-rtl-freeze.rst)).
- Scan: nine chains a slice and twelve at the top, stitched by location, reordered by clock leaf after the tree, and
  checked by a shift simulation through every chain of the final netlist.
- The slice to GDS at the 54% outline, with each array's clock on its own buffer, an ECO stage on the routed
  database, fill, stream out and hand-off views (`make handoff-slice`); its whole sign-off run passes every check
  but IR.
- The top to GDS with its hand-off views (`make handoff-top`), in a second pass that lays detoured clock nets
  straight, keeps V6 cuts 45 nm apart in routing (DRC now passes) and feeds the grid through an M8 mesh
  ([top second pass](runs/2026-12-21-top-second-pass.rst)).
- Power: idle and partial load against full load, clock gating, SLVT share and the SRAM enables counted in
  netlist simulation of both final netlists all meet their bounds at both levels.
- `make signoff` from a clean checkout, which rebuilds both levels and runs the command and the project's scripts.
- The project's own checks: scan shift, four-state reset simulation (Icarus), flat timing, IR feed points, and the
  power targets, each seen failing on a bad input ([scan and four-state](runs/2026-12-20-scan-and-four-state.rst),
  [power](runs/2026-12-20-power.rst), [IR and flat timing](runs/2026-12-20-ir-and-flat-timing.rst)).

Open:
- Throughput: 331.9 translations per kilocycle against 400. Hash steering of 256 tags over four slices of 48
  walks leaves walks idle while misses wait for a full slice.
- Slice IR drop (1.41% against 0.6%) at the tag arrays, fed at the top's M6 crossings; the feed pitch over the west
  column must shrink. Wider M5 straps were tried and overflowed global routing.
- The top's timing: setup -92 ps at SS on the miss ports, whose pins stand up to 64 um north or south of their port
  registers, and hold -49 ps at SS (-22 ps at FF) on input ports. The ECO swaps thresholds only, since the
  incremental router loses pin access points (DRT-1231) on these databases, and data slew is still repaired only on
  the first global route's guides.
- The top's clock slew (96 ps at TT on 24 clock pins) and one port register 66 ps early against the 55.6 ps bound.
- The top's IR drop (3.67% against 1.8%) among the 544 `pass_out` output buffers at the north edge between the two
  entry arrays.
- The top's router marker at `u_leaf.u_entry1_ram`'s pins, left after 64 rounds.
- Flat timing shows hold 51 ps worse on the whole design than the top's own run at SS, on an input port path: the
  flat session's mean clock arrival, which counts the slices' registers too, is 485 ps against the top's 576 ps,
  and the port budgets follow it.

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
It runs outside CI and took 17,876 s (about five hours) on this machine beside a second build of the top, most of
it in the top's detailed routing and sign-off DRC. It fails while the top's sign-off and flat timing do.

| Target | What it does |
|---|---|
| `make -f tb/bench.mk bench` | builds the testbench in Verilator and runs its eleven runs |
| `make model` | runs the two Murphi protocol models (outside CI) |
| `make gds-slice`, `gds-top` | a level's flow from synthesis to GDS, one stage a session |
| `make abstract-slice`, `handoff-slice`, `handoff-top` | abstract LEF and one timing view a corner, and the hand-off views |
| `make signoff-slice`, `signoff-top`, `signoff` | the sign-off command at each level, and the whole sign-off |
| `make check-floorplan-slice`, `check-floorplan-top` | the floorplan and scan check on the latest database |
| `make check-scan-slice`, `check-scan-top` | shift through every chain of the final netlist |
| `make check-four-state-slice`, `check-four-state-top` | four-state reset simulation of the final netlist |
| `make power-slice`, `power-top` | the three workloads and the power targets |
| `make flat-timing` | both levels timed flat at SS and FF from the sign-off runs' netlists and parasitics |
| `make ir-sources`, `check-ir-sources` | the IR feed points, written from the databases and compared |
| `make pictures` | the routed layout pictures in `doc/images` |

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
| `flow/` | the Tcl flow: a library, per-level setup, floorplan and clock files, and one script a stage |
| `scripts/` | the project's own checks: floorplan and scan, scan shift, four-state, power, IR feeds, flat timing |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits, the IR feed points and the design descriptions |
| `doc/` | specification, interface, design review, protocol models, floorplan and budgets |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |
