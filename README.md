# PUMICE-PTW

PUMICE-PTW is the page table walker of one GPU shader engine. It takes the L1 TLB misses of sixteen compute units,
walks x86-64 four-level page tables with 4 KB and 2 MB pages, and returns each translation on the unit's fill port.
It is built in ASAP7 for a 900 MHz core clock as four hardened walker slices (`ptw_slice`, 48 walks each, with a
page walk cache and a line buffer) around a spine (`ptw_top`) that holds the miss and fill ports, a shared 2 MB leaf
cache, the L2 read port, the fault record, the register ring node and a neighbouring block's 544-bit pass-through.
The specification is [doc/spec.rst](doc/spec.rst), and the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Placed top level: four slices around the spine](doc/images/ptw_top_placed.png)

The design is **not signed off**. It has been placed at both levels; clock trees, routing, GDS and the full sign-off
run come next.

## Targets and results

Figures come from commit `b38aeae` (the RTL and flow are those of the placement runs at `aab5e2e`) and the runs named in the last column, which are recorded in
[runs/](runs/index.rst). Placement figures are at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and
35 ps of setup uncertainty, on the placement's wire estimate; the SRAM views are typical only, so paths through them
are estimates.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Throughput at full load | at least 400 translations per kilocycle | 313.4 at 48 walks a slice (369.9 at 64) | bench `+test=full_load` |
| Round trip, uncontended, upper levels hitting | 640 cycles from miss acceptance to fill | 640, of which 27 are the walker's own | bench `+test=idle` |
| Large-page leaf hit, uncontended | at most 6 cycles | 5 cycles from the acceptance edge to `fill_valid` | bench `+test=idle` |
| Cells per slice | about 24,000 (estimate) | 25,540 at synthesis | `make synth-slice`, [first synthesis](runs/2026-12-20-first-synthesis.rst) |
| Cells at the top | about 15,000 (estimate) | 21,678 at synthesis, slices as black boxes | `make synth-top` |
| Slice utilization | 54% | 53.4% placed (the plan's definition) | `make check-floorplan-slice` |
| Placed setup slack, slice | within 5% of the period (-55 ps) | worst +9.8 ps, WNS 0 | `make timing-slice`, [scan placement](runs/2026-12-20-scan-placement.rst) |
| Placed setup slack, top | within 5% of the period (-55 ps) | worst +1.4 ps, WNS 0 | `make timing-top`, [top legalization](runs/2026-12-20-top-legalization.rst) |
| Placed hold slack | not negative | slice +5.0 ps, top +33.5 ps | the same two runs |
| Plain channels between slices | at most 12 um | 10.776 um | `make check-floorplan-top` |
| SLVT cells | at most 32% | slice 0.0%, top 0.9% | `make check-floorplan-slice`, `check-floorplan-top` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 27 of 30 and 14 of 20; top 26 of 30 and 16 of 20 | `signoff run --only mutants` |
| Top global route | no overflow | 47,002 in 20,000 gcells | `make timing-top` |
| Flops behind clock gates | at least 90% a level | not measured yet | |
| Idle and partial-load power | at most 15% and 40% of full load | not measured yet (needs the routed netlists) | |
| SRAM enables in idle cycles | none | not measured yet | |
| Static IR drop | at most 3% a rail (top 1.8%, slice 0.6%) | not measured yet | |

## What is closed and what is open

Closed:
- The specification ([doc/spec.rst](doc/spec.rst)), the interface ([doc/interface.rst](doc/interface.rst)) and the
  review table ([doc/design_review.rst](doc/design_review.rst)).
- The two Murphi models of the walker's memory protocol (`make model`), whose counterexamples are bench tests.
- The full-size RTL of both levels, the reference model and the self-checking testbench. `signoff run --only
  lock,design,bench,mutants` passes at both levels.
- `WALKS` set to 48 from the first synthesis, the count nearest the 24,000-cell estimate.
- Constraints for `func` and `shift`, and the Tcl flow through placement at both levels with scan flops swapped in.
  Both levels place on their designed floorplans with no negative setup or hold slack at the slow corner.

Open:
- Throughput: 313.4 translations per kilocycle against 400. Hash steering of 256 tags over four slices of 48
  walks leaves walks idle while misses wait for a full slice.
- The top's global route overflows near the die's centre, where the return data fans out to all four slices, and
  182 return-data nets exceed the slew limit. The floorplan needs work before the clock tree.
- Clock trees, scan stitching, routing, GDS, the hand-off views, power, IR, flat timing, the four-state and scan
  shift simulations, coverage and a whole sign-off run have not been done. The top's IR run must also carry each
  slice's load (second review, case 4), which is specified but not built.
- RTL freeze has not been declared.

Every open item that a sign-off check judges stands in [signoff/pending](signoff/pending) with its figure.

## Building and testing

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command, which judges
every level and is the only sign-off), OpenROAD, Yosys with `read_slang`, Verilator, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package `rumur`.

The test command is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the slice's flow through placement with the
flow's own checks (`make ci-flow`), `signoff run --early` on the placed slice and on the top's synthesized netlist,
and `scripts/check_floorplan.tcl` on the placed slice. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make -f tb/bench.mk bench` | builds the testbench in Verilator and runs its eleven runs |
| `make model` | runs the two Murphi protocol models (outside CI) |
| `make synth-slice`, `place-slice`, `timing-slice`, `abstract-slice` | the slice's flow stages |
| `make synth-top`, `place-top`, `timing-top` | the top's flow stages, on the slice's abstract |
| `make check-floorplan-slice`, `check-floorplan-top` | the floorplan and scan check on the latest database |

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
| `scripts/` | the project's own floorplan and scan check |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the design descriptions |
| `doc/` | specification, interface, design review, protocol models, floorplan and budgets |
| `runs/` | the run table and a record of each run that decided something |
