First whole sign-off
====================

The slice was taken from synthesis to GDS by ``make gds-slice`` and judged whole by
``signoff run signoff/ptw_slice.toml -j 6 --record``, in ``func`` and ``shift`` at SS, TT and FF.
The run wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL ptw_slice (not signed off): 25 passed; failed: ir, clocks; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=25533 die_area_um2=14153 core_area_um2=13142 cell_area_um2=4576.7
   wire_length_um=3.1065e+05 power_mw=48.11 period_ns=1.111 setup_slack_ns=0.000105
   hold_slack_ns=0.00423 timed_endpoints=23892

Three earlier runs of the same day failed on faults of the flow, each mended before this one:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause and fix
   * - ``routing``, ``lvs``
     - 15,009 M2 minimum-area and 3,765 M3 corner-spacing violations; four M2 wires missing from
       the GDS
     - The ECO stage extracted parasitics in the session that wrote its database, and extraction
       drops the router's patches. The ECO now writes only a list of threshold swaps, and a second
       session applies it to the routed database (``flow/stages/eco_apply.tcl``).
   * - ``equiv``
     - 5,556 registers' next states and the nine ``scan_out`` differ from the synthesized netlist
     - The scan stitched after synthesis is now declared under ``[[inserted]]``, compared with
       ``scan_en`` held at 0.
   * - ``structure``
     - ``test_mode`` unread in the slice
     - Listed under ``[[allow]]``: the slice has no reset synchronizer to bypass.
   * - ``slack``
     - hold -6.6 ps at SS and -1.8 ps at TT on one scan path (``_45282_/QN`` to ``_49044_/SI``)
     - The ECO now slows, by one threshold flavour, the driver of each hold path within 15 ps of
       failing where setup keeps 50 ps (191 cells), because sign-off's own extraction and its
       typical corner read hold up to 7 ps worse than the flow's.

What fails now:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 119.84 ps (at most 60), _44633_/CLK; 67 of 5556 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.412 % (at most 0.6), 9.88 mV at u_walk_cache.g_tag[3].u_tag.g_64x28.u_ram
           fail drop/VSS: 1.3506 % (at most 0.6), 9.45 mV at u_walk_cache.g_tag[3].u_tag.g_64x28.u_ram

The slow leaf is ``clknet_leaf_12_clk_regs``, which carries 20 flops and the clock pins of the
``tag[3]`` array and of the line buffer, hung there by the clock stage. The top gives each array a
buffer of its own at its pin; the slice will do the same at its next clock tree.

The IR run is fed where the top's M6 straps cross the slice's M5 straps, every 10.8 um, as the
second review's case 4 (D12) asks. The worst drop lies at the tag arrays in the west column,
which are farthest along M5 from a crossing: about 6.8 mV falls along the 0.12 um straps and
3.1 mV in the arrays' vias and rails (the IR and flat timing record has the split). Straps of
0.312 um were tried on the same placement and took enough of M3 and M5 for global routing to
overflow by 393, so they were taken back. The drop needs a denser feed over the west column,
from the top's M6 pitch there, which is the next change to the grid.

Both failures stand in ``signoff/pending``. The whole run was made again with those rows
(``signoff run signoff/ptw_slice.toml -j 6``), on the same GDS:

.. code-block:: text

   SIGNOFF OPEN ptw_slice (not signed off): 26 passed; open: ir, clocks; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults
