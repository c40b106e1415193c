Third pass: port bands, denser grids, clock alignment and repair on the final guides
=====================================================================================

The second pass (:doc:`2026-12-21-top-second-pass`) left both levels' IR drop, the top's setup on the miss and
fill ports, hold on the input ports, slew, clock slew, port skew and one router marker open. This pass took each
class at its cause, judged the changes at global route where it could, and routed both levels again. The slice
went through four runs in a worktree (v1 to v4 below); its v2 database is the one that the top was built on, and
v4 is the slice of commit ``5a81424``. The top was built from synthesis by ``make`` in the working build at commit
``fe6222a``, with the global route stage of ``fbf0449`` and the ECO of ``b2c0c3c``. Both levels then ran their
whole sign-off.

Slice
-----

**IR drop.** Fed where the top's M6 straps cross its M5 pins every 10.8 um, the slice dropped 1.41% on VDD at a tag
array: 6.8 mV along the 0.12 um M5 straps and 3.1 mV in the arrays' vias and rails. Sign-off's IR check was run on
the second pass's slice with feed points for two other M6 pitches before any layout changed:

.. list-table::
   :header-rows: 1

   * - top M6 pitch, slice M5 over the tag arrays
     - VDD
     - VSS
   * - 10.8 um, straps every 2.16 um (second pass)
     - 1.41%
     - 1.35%
   * - 5.4 um, straps every 2.16 um
     - 0.701%
     - 0.655%
   * - 3.6 um, straps every 2.16 um
     - 0.606%
     - under 0.6%
   * - 5.4 um, straps every 1.08 um over the west column (this pass)
     - 0.499%
     - 0.476%

The top's M6 straps now run every 5.4 um, and the slice adds M5 straps between its own over the west column,
as wide as a tag array, where no signal crosses (``flow/ptw_slice/pdn.tcl``).

**Slew.** With the new straps the slice was placed again, and one 26-pin net (``net3527``, a BUFx10 driving 74 um
of wire) reached 364 ps against 320 once routed (9 pins at sign-off of v1), after global routing had judged it
within the repair's 20% margin. Repair after the final global route (v2) found nothing to mend, so the final
repair now works to 40% below the limit (v3 and v4: 118 slew misses mended with 188 buffers, none at sign-off).

**Port skew.** In v1 and v2 the port register ``_45868_`` was clocked 95 ps after the port registers' mean. Its
branch ``clknet_4_14__leaf_clk_regs`` had guides 20 um beyond its pins. The slice now straightens such clock nets
as the top does, on M3 and M4 (v3 used M5 and M4, and a straight M4 branch over an array came out shorted to the
array's VSS pin, so a net whose straight guides would cross a macro on a layer that the macro blocks keeps its
own guides). The ECO's port-clock step now takes every register on a port path (846, as sign-off counts them,
against 622 before) and swaps the nearest three buffers of a late or early one.

.. list-table:: Slice sign-off, whole runs at 4 threads
   :header-rows: 1

   * - run
     - verdict
     - open or failed
   * - second pass
     - OPEN, 26 passed
     - IR 1.41% / 1.35%
   * - v1: new grid
     - FAIL, 25 passed
     - slew 9 pins (353 ps), port skew 94.7 ps (1 register); IR 0.499% / 0.476% passes
   * - v3: final repair at 40%, clock nets straight on M5 and M4
     - FAIL
     - LVS and routing: 1 short, VSS to ``clknet_2_3__leaf_u_batch.g_line[30].line_clk`` on M4; hold -4.6 ps at FF
       at a tag array's ``wd_in[1]``; port skew 55.7 ps (1 register, limit 55.6)
   * - v4: straight on M3 and M4 off the arrays, hold repaired after the final repair
     - **PASS**, 28 passed
     - none

v4's ECO reported setup +15.8 ps, hold +6.1 ps, no slew or capacitance miss, and the widest port register 53.1 ps
from the mean. Its sign-off ran in the worktree, where the lock check does not apply; the slice is run again at
commit ``5a81424`` in the working build.

The place stage is not exactly repeatable here: v1 and v2 ran it on byte-identical global placements and
``optimize_mirroring`` mirrored 11,701 and 11,702 instances.

Top
---

**Miss and fill ports.** Left to the placer, all sixteen ports' registers stood in 22 um of the spine's height while
their 1,472 pins took 200 um of the west edge, so the pins stood on average 59 um from their registers (121 um at
most). During global placement each port's registers and clock gates (1,475 cells) now stand fixed in a band of the
spine's west edge, port 0 to the south, and the pins are placed afterwards (``flow/ptw_top/bands.tcl``). The
placer's fence regions gave each band a negative free area (GPL-0019, utilization -0.886%) and diverged, so the
cells are set in slots instead. After placement the miss pins stand 1.0 um from their registers on average (5.2 um
at most) and the fill pins 0.8 um.

**Status gate.** The 32 status flops of the miss ports were behind a clock gate whose enable ORed the sixteen
ports' accepts, and the gate's clock came 157 ps before the port registers'. They now run ungated
(``rtl/ptw_top_ports.sv``, the one RTL change since the freeze), which leaves the port registers behind their
per-port gates.

**Hold on input ports.** The input ports have no external hold. Hold repair over the whole top on the global route
found 1,675 endpoints and had not finished after 20 minutes on one thread, so it was stopped. On the final guides
the input ports' paths now get delay cells at their registers to 20 ps of slack where setup allows: 1,212, 786 and
286 cells in three rounds. ``insert_buffer`` crashed there in the detailed placer, so the cells are made in the
database.

**Clock.** The top's leaves take at most 12 sinks within 20 um (40 before), which took the widest leaf from 133 um
to 77 um in a trial. The tree builder put the slices' registers 67 ps before the spine's at SS in the second pass
(:doc:`2026-12-21-flat-timing-reference`); the slice's abstract stage now writes its registers' mean late clock
arrival, and the clock stage takes delay buffers off the top's branch to meet it. Here it measured the two 152.8 ps
apart and took off 9 buffers (148.3 ps).

**IR drop.** The hot spot was the north edge between the two entry arrays: 544 ``pass_out`` output buffers (about
2 mW) and the three leaf-cache arrays (4 mW each), 40 um from the nearest VDD bump row. The bump grid is now centred
on the die, with a VDD column on the centre line and a VSS row as near the north edge as a 16 um pad allows; the M6
straps run every 5.4 um, and the arrays get M5 straps every 1.08 um.

**Slew.** Slew is repaired again on the final global route (94 buffers), not only on the first.

.. code-block:: text

   cts: 9 delay buffers taken off the top's branch, 148.3 ps; 1,069 hold buffers; wns -8.9 ps (placement estimate)
   global_route: overflow 23 (4 H, 6 V, 12 gcells) after the first route (74 in the second pass)
   global_route: setup -18.1 ps after repair on the first route; 21 clock nets straightened
   route: 24,284 violations after the first round, 0 after the eleventh (52 minutes on 8 threads)
   eco: before, setup -164.1 ps, hold -74.2 ps, 60 slew and capacitance violations
   eco: 3340 port registers, mean clock arrival core_clk 547.1, ring_clk 143.6 ps, widest 58.8 ps from its mean

The ECO's first run held the ring registers to the core registers' mean and slowed their buffers; it was run
again with a mean for each clock (``b2c0c3c``). Its setup figure counts the scan paths with ``scan_en`` free, which
sign-off does not.

.. list-table:: Top sign-off, second and third pass
   :header-rows: 1

   * - check
     - second pass
     - third pass
   * - setup, SS
     - -92.0 ps, 28 endpoints
     - -90.9 ps, 44 endpoints (``miss_valid[12]`` to ``_37735_/D``)
   * - output setup, SS
     - -46.6 ps, 12 outputs
     - -9.5 ps, 4 outputs (``u_core_reset.stage2_reg`` to ``miss_ready[13]``)
   * - hold, SS / TT / FF
     - -49.3 / -31.5 / -21.6 ps
     - -23.1 / -20.0 / -20.7 ps, 10 endpoints, worst on scan shift paths (``_37064_/QN`` to ``_37085_/SI``); at FF
       also ``miss_tag[35]`` (-2.8 ps) and the leaf-cache arrays' ``ce_in`` and ``we_in``
   * - data slew, SS
     - 325 pins, worst 533.3 ps
     - 62 pins, worst 502.3 ps at ``_20053_/Y``; TT 2 pins, FF passes
   * - clock slew, TT
     - 96.0 ps, 24 pins
     - 83.7 ps, 12 pins (``_37721_/CLK``)
   * - port skew, SS
     - 66.1 ps, 1 register
     - 60.8 ps, 49 registers; TT 58.3 ps and FF 66.0 ps also over
   * - IR drop, VDD / VSS
     - 3.67% / 2.77%, with the slices' 48.1 mW each
     - 1.785% / 2.12% at ``output3199`` by the north edge, **without the slices' current** (see below)
   * - router markers
     - 1 (M2 at ``u_entry1_ram``)
     - 0
   * - DRC, LVS, crossings
     - pass
     - pass; crossings with the named registers (:doc:`2026-12-21-crossing-names`)
   * - utilization (finish stage)
     - 
     - 65,264 um2, 84% of the core with the slices

The worst setup path now carries 265 ps of delay cells: ``hold10299`` (HB4, 114 ps) from the clock stage and
three of the global route's port hold cells (HB2, HB2, HB1, 150 ps), on a status flop clocked 89 ps after the
reference register that the input budget counts from. The hold cells were sized from the global route's estimate
of the capture clock, which the routed tree puts later still; the free-running branch of the status flops sits
about 85 ps after the gated branches' mean. Hold at the input ports now passes, and setup pays for it. The clock
skew between the top's free and gated branches is the cause left for the next pass, for setup, hold and port
skew alike. The M2 marker of the first two passes did not recur; its cause was not traced.

The run also fails ``levels``, because the top was built on the slice's v2 views, which no slice run of their own
judged, ``goals`` on the new throughput figure (293.5, see the bench's own record) and ``record``, whose figures
changed. ``power_mw`` reads 32.6 mW for the top's own cells, since the slices' power comes only from a slice run
that judged their GDS. The IR check takes the same power, so its 1.785% on VDD and 2.12% on VSS leave out the four
slices' current (the second pass loaded 226.2 mW in all); the drop with the slices is not known until the top is
run on the signed-off slice. ``l2_rsp_id[6]`` also misses setup, by 17.7 ps.

Project scripts
---------------

On the third pass's sign-off folders (the top's, and the parasitics of the slice database that the top was built
on), ``make flat-timing`` gives the whole design as the top's own run, and the slices' boundary now holds at both
corners:

.. list-table:: Flat timing, slack in ps (setup / hold)
   :header-rows: 1

   * - 
     - SS, second pass
     - SS, third pass
     - FF, second pass
     - FF, third pass
   * - whole design
     - -92.3 / -49.5
     - -91.0 / -23.1
     - 100.7 / -21.8
     - 129.3 / -20.7
   * - across the slices' boundary
     - 20.6 / 0.7
     - 88.3 / 25.1
     - 327.6 / -1.1
     - 388.0 / 5.5
   * - inside the slices
     - 4.0 / 16.4
     - 16.8 / 17.1
     - 418.2 / 6.1
     - 424.7 / 6.8

``make flat-timing`` still fails, on the whole design's slack. The scan shift simulation passes through all 48
chains (29,171 flops) with that slice, and through the v4 slice's 9 chains (5,556 flops); the four-state reset
simulation passes at both levels. ``make clock-report`` could not report the slice alone from a run that measured
only parasitics, and was not repeated.

Unchecked
---------

The top was not rebuilt on the v4 slice in this pass, so neither its IR drop with the slices' current nor its
``levels`` check is known.
