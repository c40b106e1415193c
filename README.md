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
reads SIGNOFF OPEN in its whole sign-off run: 27 checks pass and only its IR drop fails. The top's first whole run
fails setup and hold (-153 ps and -86 ps at SS), data and clock slew, port-register skew, IR drop (6.2%), one
routing marker and V6 spacing in its power grid (DRC); its crossings, failed in the first run for want of
entries, pass in the second. In the second run every miss reads open against its pending row, and the one check
that fails is levels, which ran while the slice's own run was being repeated (run alone afterwards it reads OPEN). The RTL is frozen at commit `87dfb1d`.

![Routed top](doc/images/ptw_top_routed.png)

## Targets and results

Slice figures come from commit `fa74ebe` and the `signoff run --record` on its routed slice
([slice at 54%](runs/2026-12-20-slice-54.rst), figures in [runs/signoff.csv](runs/signoff.csv)), at SS, TT and FF
with sign-off's own extraction; the SRAM views are typical only, so paths through them are estimates. Top figures
come from commit `0b9478b` ([top sign-off](runs/2026-12-20-top-signoff.rst)) and the runs named in the last column, which
are recorded in [runs/](runs/index.rst).

| Target | Bound | Measured | Run |
|---|---|---|---|
| Throughput at full load | at least 400 translations per kilocycle | 313.4 at 48 walks a slice (369.9 at 64) | bench `+test=full_load` |
| Round trip, uncontended, upper levels hitting | 640 cycles from miss acceptance to fill | 640, of which 27 are the walker's own | bench `+test=idle` |
| Large-page leaf hit, uncontended | at most 6 cycles | 5 cycles from the acceptance edge to `fill_valid` (the bench's figure, 6, counts the acceptance cycle too) | bench `+test=idle` |
| Cells per slice | about 24,000 (estimate) | 25,533 at synthesis | `signoff run`, slice |
| Slice utilization | 54% | 54.1% routed (the plan's definition), outline 115.992 x 125.280 um | `scripts/check_floorplan.tcl` on `final.odb` |
| Slice setup and hold slack | not negative, every mode and corner | setup +4.0 ps, hold +6.1 ps | `signoff run`, slice |
| Slice routing, DRC and LVS | clean | 0 router violations, DRC and LVS pass | `signoff run`, slice |
| Slice clock slew and port-register skew | at most 60 ps; 5% of the period | both pass | `signoff run`, slice |
| Slice IR drop | at most 0.6% | 1.41% on VDD, 1.35% on VSS | `signoff run`, slice |
| Slice power, full load | reported | 48.1 mW at TT | `signoff run`, slice |
| SLVT cells | at most 32% | slice 0.9% | `make power-slice` |
| Scan chains | near 600 flops, one clock each | slice 9 chains of 617 or 618 (shift simulation passes); top 11 core chains and 1 ring chain | `make check-scan-slice` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | slice 27 and 14, top 26 and 16 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | slice 100% and 100%, top 99.81% and 99.48% | `signoff run --only coverage` |
| Slice idle power against full load (cells) | at most 15% | 3.5% (0.24 mW against 6.95 mW) | `make power-slice` |
| Flops behind clock gates | at least 90% a level | slice 99.96%, top 91.41% (routed) | `make power-slice`, `power-top` |
| SRAM enables in idle cycles and idle slices | none | slice 0 and 0 with the top as RTL; with both final netlists the script's simulation failed the bench, so not counted | `make power-slice`, `power-top` |
| Top global route | no overflow | 43 (3,069 before M6's tracks were respaced) | [top clock tree](runs/2026-12-20-top-clock-tree.rst) |
| Top setup and hold slack | not negative, every mode and corner | setup -153.0 ps (SS), output setup -64.3 ps, hold -86.1 ps (SS) and -71.4 ps (FF) | `signoff run`, top |
| Top routing, DRC and LVS | clean | 1 router marker (M2 spacing); DRC: 281 V6 spacing markers in the power grid's via arrays between M6 and M7; LVS passes | `signoff run`, top |
| Top IR drop | at most 1.8% | 6.24% on VDD, 3.66% on VSS | `signoff run`, top |
| Top clock slew and port-register skew | at most 60 ps; 5% of the period | 96.6 ps (TT); 82.5 ps (SS) | `signoff run`, top |
| Top power, cells | idle at most 15%, partial at most 40% of full load | top 20.6% and 21.8%; block (top and slices) 11.4% and 25.2% | `make power-top` |
| Flat timing, SS (setup / hold) | compared with each level's own | whole -126.6 / -129.9 ps against the top's own -153.0 / -86.1; across the slices' boundary +46.7 / -45.2; inside the slices as their own | `make flat-timing` |
| Top scan shift and four-state | every chain as stitched; no unknown control output | 48 chains, 29,171 flops; 11 outputs known after reset | `make check-scan-top`, `check-four-state-top` |
| Plain channels between slices | at most 12 um | 10.776 um | `make check-floorplan-top` |

## What is closed and what is open

Closed:
- The specification, the interface and the review table; the two Murphi models of the walker's memory protocol
  (`make model`), whose counterexamples are bench tests.
- The full-size RTL of both levels, the reference model and the self-checking testbench, with mutants and coverage
  in CI at both levels. The RTL is frozen ([RTL freeze](runs/2026-12-20-rtl-freeze.rst)).
- Scan: nine chains a slice and twelve at the top, stitched by location, reordered by clock leaf after the tree, and
  checked by a shift simulation through every chain of the final netlist (`make check-scan-slice`).
- The slice to GDS at the 54% outline, with each array's clock on its own buffer, an ECO stage on the routed
  database (threshold swaps for setup and hold, delay buffers sped up for late port registers), fill, stream out and
  hand-off views (`make handoff-slice`); its whole sign-off run passes every check but IR.
- The top to GDS: its clock tree with its registers behind one root buffer, global routing that counts M6 fully over
  the slices ([top clock tree](runs/2026-12-20-top-clock-tree.rst)), detailed routing, the ECO, fill, stream out
  and hand-off views (`make handoff-top`), and its first whole sign-off run, with every miss listed
  ([top sign-off](runs/2026-12-20-top-signoff.rst)).
- Scan shift and four-state simulations on the top's final netlist with the slices', flat timing at SS and FF, and
  the top's power runs.
- The project's own checks: scan shift, four-state reset simulation (Icarus), flat timing, IR feed points, and the
  power targets, each seen failing on a bad input ([scan and four-state](runs/2026-12-20-scan-and-four-state.rst),
  [power](runs/2026-12-20-power.rst), [IR and flat timing](runs/2026-12-20-ir-and-flat-timing.rst)).

Open:
- Throughput: 313.4 translations per kilocycle against 400. Hash steering of 256 tags over four slices of 48
  walks leaves walks idle while misses wait for a full slice.
- Slice IR drop (1.41% against 0.6%) at the tag arrays, fed at the top's M6 crossings; the feed pitch over the west
  column must shrink. Wider M5 straps were tried and overflowed global routing.
- The top's timing (setup -153 ps, hold -86 ps at SS), data and clock slew, port-register skew and its one router
  marker: hold was mended only on placement estimates, and repair ran on the first global route's guides, not on the
  full route after legalization. Hold repair on routed guides and an ECO that inserts buffers come next.
- The top's IR drop (6.24% against 1.8%) by the north edge, 40 um from the nearest VDD bump row, and the V6 spacing
  markers (281) where its M6 and M7 straps cross.
- The top's idle power against full load (20.6% against 15%; the block as a whole is at 11.4%), and the SRAM
  enables with both final netlists, whose simulation failed the bench.
- A whole top run after the slice's, so that its levels check reads the slice's finished report (alone it reads OPEN).
- `make signoff` has not been run whole from a clean checkout.
- The incremental router loses a pin's access point (DRT-1231) on these databases, so the ECO stage only swaps
  threshold flavours, which needs no new wire. The incremental global route after the top's repair did not end in
  35 minutes, so the top routes again in full.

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
It takes hours and runs outside CI. It has not yet been run whole from a clean checkout; the figures above come from
its steps run one at a time.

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
