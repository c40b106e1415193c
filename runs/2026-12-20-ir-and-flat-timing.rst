IR feeds and flat timing
========================

Both levels' IR runs are fed where current really enters their grids. The top is fed at the bumps of the bump plan
in Floorplan and budgets, section Power grid: on each M9 strap of the bump's own net, along the 16 um under
its pad. The slice is fed where the top's M6 straps cross its M5 supply pins (Design review, finding D12 on the plan). The
points are written by ``scripts/ir_sources.tcl`` into ``signoff/ptw_slice.sources.toml`` and
``signoff/ptw_top.sources.toml``, which the two configurations include beside their locked limits. Flat timing reads
both levels' final netlists and parasitics in one ``sta`` session a corner (``scripts/flat_timing.tcl``).

Feed points
-----------

You write the fragments with ``make -f scripts/ir.mk ir-sources`` and compare them with the databases with
``make -f scripts/ir.mk check-ir-sources``. Each target takes the level's ``final.odb``, else its newest placed
database, or the one that ``IR_SLICE_DB`` or ``IR_TOP_DB`` names. The check compares everything but the first line,
which names the database.

For the slice, the M6 width, spacing, pitch and offset are read from ``flow/ptw_top/pdn.tcl``, and the slice's place
from ``flow/ptw_top/floorplan.tcl``. pdngen puts the centre line of a pair's first strap at the offset, and the first
strap is VSS, so the top's M6 straps stand at y = 4.860 um (VSS) and 5.244 um (VDD) plus multiples of 10.8 um.

.. list-table::
   :header-rows: 1

   * - slice placement
     - instances
     - slice y of the first VDD / VSS crossing
     - crossings a net
   * - R0, MY (north)
     - ``u_slice_nw``, ``u_slice_ne``
     - 7.404 / 7.020 um
     - 11 rows x 50 straps = 550
   * - MX, R180 (south)
     - ``u_slice_sw``, ``u_slice_se``
     - 3.420 / 3.804 um
     - 12 rows x 50 straps = 600

A mirror in y reverses the slice's y axis, so the south slices see another phase of the M6 pitch. A mirror in x
changes nothing, because every M6 strap spans the slice and meets all its straps. The committed fragment is for the
north placement, and the check keeps the placement that the fragment's first line names.
``IR_SLICE_ORIENT=MX`` writes the south points from the planned origin (2.160 um), but ``place_macro`` put the
south slices at y = 2.184 um to keep their mirrored pins on the M4 tracks, so those points lie 24 nm off the real
vias. When the top's database is read, the generator checks the slice fragment against the vias from M6 to the
slices' M5 pins, and prints each instance's real phase:

.. code-block:: text

   ir_sources: u_slice_ne MY: VDD 550 of 550 on the 550 vias to its pins, first at y 7.404 um, VSS 550 of 550 ...
   ir_sources: u_slice_nw R0: VDD 550 of 550 on the 550 vias to its pins, first at y 7.404 um, VSS 550 of 550 ...
   ir_sources: u_slice_se R180: VDD 0 of 550 on the 600 vias to its pins, first at y 3.420 um, VSS 0 of 550 ...

The top's fragment holds 30 VDD bumps and 25 VSS bumps whose pads lie on the die (287.712 x 265.680 um), each fed
as ten points 1.6 um apart along one M9 strap, 300 and 250 points in all.

Top grid against the bump plan
------------------------------

The top's grid as ``flow/ptw_top/pdn.tcl`` builds it does not follow the bump plan. On
``/work/wt-top/build/ptw_top/5_place.odb`` the generator failed:

.. code-block:: text

   ir_sources: VDD bump at (25, 25) has no M9 strap of VDD under its pad (VSS at x 24.200 lies there)
   ir_sources: FAIL 55 bumps stand over no strap of their net; the M8 and M9 straps do not follow the bump plan

Two things combine. The M8 and M9 offsets subtract half the strap width, but pdngen measures the offset to the strap's
centre line, so every strap stands 0.8 um low or to the left. pdngen also starts each pair with the ground net, so the
straps on the 25 um grid are VSS and those on the 50 um grid VDD, the reverse of the bumps. The straps of the built
grid are:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD centre lines
     - VSS centre lines
   * - M8 as built
     - y = 49.2 + 50k um
     - y = 24.2 + 50k um
   * - M9 as built
     - x = 49.2 + 50k um
     - x = 24.2 + 50k um
   * - bump plan
     - 25 + 50k um
     - 50 + 50k um

Giving both ``add_pdn_stripe`` lines ``-offset [expr {25 - $core_y}]`` (``$core_x`` for M9) and ``-starts_with
POWER`` puts the straps under the bumps. That grid was built on a copy of the top's floorplan
(``build/ir-helper/top_pdn_fixed.odb``, 35 s), and ``check_power_grid`` passed on both nets. The committed
``signoff/ptw_top.sources.toml`` was written from it, so ``make -f scripts/ir.mk check-ir-sources-top`` holds the
top's own database to it once the grid is corrected. Until then the top's IR run cannot be fed at its bumps.

Slice IR
--------

The IR check needs a routed database. On the placed slice it stopped with ``extraction found no routed net``, and
the configuration now names ``build/ptw_slice/final.odb``, which did not exist yet:

.. code-block:: text

   signoff run signoff/ptw_slice.toml --only ir --out build/ir-helper/slice -j 4
   error run: files.odb: there is no file build/ptw_slice/final.odb

The runs below therefore read ``build/ir-helper/slice_routed.odb``, a copy of ``build/ptw_slice/8_route.odb``, through
copies of the configuration under ``build/ir-helper/`` that differ only in ``files.odb`` and in the fragment they
include (``signoff run build/ir-helper/ptw_slice.toml --only ir --out build/ir-helper/slice-r0 -j 4``). Each took
about 7 minutes. Power is measured at the typical corner (0.7 V) on the ``full_load`` workload. It is 48.1 mW, of which
the eight arrays take 27.7 mW by their Liberty views and 13.5 mW by ``power.macro_mw``, and the standard cells 6.9 mW.

.. list-table::
   :header-rows: 1

   * - run
     - feed
     - VDD drop
     - VSS drop
     - worst instance
     - worst standard cell
   * - ``slice-pins``
     - whole M5 pins (150 shapes a net)
     - 3.13 mV, 0.45%
     - 2.85 mV, 0.41%
     - ``u_walk_cache.g_tag[3]`` at (9.475, 44.16)
     - 1.27 mV
   * - ``slice-r0``
     - M6 crossings, north (committed)
     - 9.88 mV, 1.41%
     - 9.45 mV, 1.35%
     - ``u_walk_cache.g_tag[3]`` at (9.475, 44.16)
     - 1.94 mV
   * - ``slice-mx``
     - M6 crossings, south
     - 9.81 mV, 1.40%
     - 10.01 mV, 1.43%
     - ``u_walk_cache.g_tag[2]`` at (9.475, 52.8)
     - 2.16 mV

The south run used the planned points, 24 nm along the straps from the real vias. Fed at the crossings, the slice
misses its 0.6% limit by more than a factor of two:

.. code-block:: text

   fail drop/VDD: 1.412 % (at most 0.6), 9.88 mV at u_walk_cache.g_tag[3].u_tag.g_64x28.u_ram (9.475, 44.16)
   fail drop/VSS: 1.3506 % (at most 0.6), 9.45 mV at u_walk_cache.g_tag[3].u_tag.g_64x28.u_ram (9.475, 43.776)

The worst drop is always at a tag array in the west column, each of which draws about 4 mW on a 14.63 x 6.0 um
footprint. It falls on the array farthest along M5 from an M6 row. In the north phase that is ``g_tag[3]``, whose
centre is 4.4 um from the rows at 39.804 and 50.604 um, and in the south phase ``g_tag[2]``, midway between the rows
at 46.62 and 57.42 um. The run fed over the whole pins has no drop along M5, and still leaves 3.1 mV in the
arrays' V4 vias and M4 rails. About 6.8 mV therefore lie along the M5 straps, which is the drop that Design review
finding D12 expected. No standard cell drops more than 2.2 mV (0.31%), and the median is 0.10 mV.

How the top loads the slices
----------------------------

The top's IR run loads each slice with the power of the slice's own sign-off run, because neither its Liberty view
(no ``internal_power``) nor ``power.macro_mw`` gives one. That run measures the slice on its workload
(``full_load``) and adds the 13.5 mW that ``signoff/ptw_slice.limits.toml`` sets for its SRAMs (four
``fakeram7_64x28`` at 1.5 mW, ``fakeram7_64x256`` at 3.0 mW, two ``fakeregfile_64x64`` and one
``fakeregfile_128x64`` at 1.5 mW). This is what Design review, second review, case 4 asks for: the full-load
cell power plus 13.5 mW of SRAM. A ``macro_mw.ptw_slice`` entry would not add to that figure. It takes the place of the
slice's own power, so ``macro_mw.ptw_slice = 13.5`` would drop the cell power, and so no entry is set.

The solver draws a macro's current at one node joined to all its supply pin shapes. The slice's pins are its full M5
straps, and the top's grid reaches them only through the vias at the M6 crossings, so the slice's current enters at
those crossings, shared between them by the top grid's resistance. The drop inside the slice is its own run's, and
comes on top of the top's.

The default holds only where the slice's run can be found: a full sign-off run of the slice under
``build/signoff/`` with the same GDS as the top's ``[[macro]]`` entry for ``ptw_slice``, which must then name the
slice's ``gds``. Otherwise the slice draws nothing and sign-off notes that its power is only what Liberty states.

Flat timing
-----------

``make -f scripts/timing.mk flat-timing`` runs ``scripts/flat_timing.tcl`` in ``sta`` once for SS and once for FF.
Each session reads the standard cells of the corner in all three threshold flavours and the five SRAM views, the
slice's and the top's ``build/signoff/LEVEL/layout/final.v``, links ``ptw_top``, reads the top's
``parasitics/CORNER.spef`` and the slice's once for each of the four instances with ``-path``, and reads
``constraints/ptw_top.func.sdc`` with the tree built and clocks propagated. The slices' SRAM derate of 10%, which the
top's SDC does not name, is applied as the slice's own constraints do. It writes ``build/flat-timing/CORNER.txt`` and a
table of both corners in ``build/flat-timing/summary.txt``.

The run fails on a missing input, a leaf instance without a Liberty cell, fewer or more than four slices, more than 10
unannotated drivers (``MAX_UNANNOTATED``), or a negative setup or hold slack, and a corner passes only when its log
ends in ``PASS``.

The parasitics path was tried on the slice's export from the ``slice-r0`` run (``layout/final.v`` and
``parasitics/TT.spef``, the only corner that an IR run extracts) under the synthesized top, with a top SPEF that
holds one net. It read the slice's SPEF at all four instances and failed on the top's nets, as it must:

.. code-block:: text

   unannotated drivers with loads: 22796 (at most 10), and 2237 open outputs
   FAIL TT: 22796 drivers have no parasitics, first _17347_/Y, _17348_/Y, _17349_/Y, _17350_/Y, _17351_/Y

Of those drivers, 948 were the slices' output port buffers, whose nets run on into the top, and no other driver
inside a slice was among them. Outputs that drive nothing get no net from extraction and are not counted.

Until sign-off has written both levels, ``make -f scripts/timing.mk flat-timing-synth`` tries the mechanics on the
synthesized netlists (``build/ptw_slice/1_synth.v``, ``build/ptw_top/1_synth.v``) with ideal clocks and no
parasitics. Both corners linked 123,883 leaf instances with the four slices and failed on slack, as a netlist before
buffering must:

.. list-table::
   :header-rows: 1

   * - slack (ps), synthesized netlists
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - whole design
     - -6715.6
     - -14.5
     - -4236.7
     - -20.1
   * - across the slice boundary
     - -2274.3
     - 39.8
     - -903.9
     - 13.0
   * - inside the slices
     - -6715.6
     - 13.5
     - -4236.7
     - -20.1

The worst path starts at a slice flop that drives 632 loads unbuffered (5.7 ns of slew). These figures say nothing
about the design.

``make -f scripts/timing.mk flat-timing-fails`` shows both failures on bad inputs:

.. code-block:: text

   FAIL SS: missing input build/flat-timing/fails/none.spef
   FAIL SS: 4 instances have no Liberty cell, first u_slice_ne/_43959_ (DFFHQNx1_ASAP7_75t_NONE), ...

``make -f scripts/ir.mk check-ir-sources-fails`` takes one VDD strap out of a copy of the slice database, and the check
then failed with the 11 missing points in its diff.

Not run
-------

- The top's IR run. The top is not routed, its grid does not follow the bump plan, and the slice's sign-off run that
  gives its power does not exist yet.
- Flat timing on sign-off's netlists and parasitics, and the comparison with each level's own slack, which need both
  levels' full sign-off runs. Whether OpenSTA counts a port net as annotated once both the slice's and the top's
  SPEF hold their parts is not known until then.
- The slice IR on its final database, and on the real grid of a top whose M8 and M9 follow the bump plan.
