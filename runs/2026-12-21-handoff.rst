Hand-off set of both levels
===========================

The block goes to chip integration as the routed slice and top, each with its abstract, timing views,
netlist, parasitics, constraints and the reports that sign-off and the power runs made on it. ``make handoff``
builds that set from the final databases into ``build/handoff/ptw_slice`` and ``build/handoff/ptw_top``.
``scripts/handoff.mk`` holds the targets, ``scripts/handoff.py`` copies the views and writes the reports,
``scripts/handoff_sdc.tcl`` and ``scripts/handoff_sdc_check.tcl`` resolve and check the constraints, and
``scripts/handoff_liberty.py`` compares the slice's timing views with its sign-off. Scratch files go to
``build/handoff-checks``.

What a level holds
------------------

Each level's folder holds the files below. ``SOURCES.txt`` names the source of every file, and ``MANIFEST.txt``
gives each file's sha256 and size. Both are written only when every item of the level passed.

.. list-table::
   :header-rows: 1

   * - file
     - source
   * - ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_{SS,TT,FF}.lib``, ``LEVEL.v``
     - ``build/LEVEL/final.gds``, the abstract and timing views of ``flow/stages/abstract.tcl``, ``final.v``
   * - ``LEVEL_{SS,TT,FF}.spef``
     - ``build/signoff/LEVEL/parasitics/{SS,TT,FF}.spef``, sign-off's own extraction
   * - ``LEVEL.{func,shift}.{SS,TT,FF}.sdc``
     - ``constraints/LEVEL.{func,shift}.sdc``, resolved on ``build/LEVEL/final.odb``
   * - ``reports/timing_{func,shift}_{SS,TT,FF}.rpt``
     - ``build/signoff/LEVEL/timing/MODE/CORNER`` and the slack, clock and electrical items of its ``report.json``
   * - ``reports/power_full_load.rpt``
     - the power check of the sign-off run ``build/signoff/LEVEL``, which runs ``full_load``
   * - ``reports/power_{partial_load,idle}.rpt``
     - the power runs ``build/power/LEVEL-{partial_load,idle}``
   * - ``reports/ir_{VDD,VSS}.rpt``, ``reports/ir_{VDD,VSS}_voltage.csv``
     - ``build/signoff/LEVEL/ir``, loaded with the power of the same run's ``full_load``
   * - ``reports/liberty_check.txt`` (slice only)
     - ``scripts/handoff_liberty.py``

Every item refuses an input that is missing or was made from other files than the ones that stand. A sign-off or
power run is taken only when every input hash in its ``report.json`` matches the file as committed at ``HEAD``
(files that git tracks) or as it stands in ``build/`` (the rest), and when its ``layout/final.odb`` and
``layout/final.v`` are the level's own. Uncommitted edits are named and left out. The views are taken only when
``build/LEVEL/abstract.stamp`` matches its inputs, ``final.gds`` is the layout that the sign-off run checked, and
``final.v`` is the netlist that sign-off wrote from the final database. The three SPEF files are identical, because
ASAP7 has one set of RC rules and sign-off extracts once for all three corners.

``make handoff`` runs both levels and every item of each, after a failed one too, and fails at the end if any item
failed. ``make handoff-slice`` and ``make handoff-top`` do one level, ``make handoff-ITEM-LEVEL`` one item, and
``make handoff-fails`` shows each check failing on a bad input. The timer sessions use 3 threads.

Constraints
-----------

The project's constraints call ``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``, which measures the clock tree and
returns the register nearest the mean clock arrival as the reference pin of every port delay. Sign-off runs one
session a mode and corner, and at each corner it picks another register (the slice's ``_47006_``, ``_44054_`` and
``_47600_`` at SS, TT and FF). A trial three-corner session picked one register for all three, which moved the
slice's output slack at SS from 56.1 to 59.5 ps, and it could not hold the SRAM views (one typical file each) or
the FF release of the SIMPLE cells beside the other corners. So the hand-off carries one SDC per mode and corner,
each resolved as sign-off resolves it.

For each mode and corner, ``scripts/handoff_sdc.tcl`` reads the final database in OpenROAD with sign-off's libraries
(read from sign-off's session script) and its SPEF, sets ``clock_tree_built``, sources the constraints, propagates
the clocks and writes the copy with ``write_sdc``. ``scripts/handoff_sdc_check.tcl`` then reads the final netlist,
the same libraries and SPEF and the copy alone in ``sta``, with nothing but ``PATH`` and ``HOME`` in its
environment. The check fails when:

- the copy still sources or names ``/opt/signoff``, or the ``sta`` session defines ``at_mean_arrival``;
- ``sta`` warns or errs while reading the copy;
- the constraints that the two sessions write back differ in any line;
- the clocks differ, or the worst setup and hold slack, their totals, or the worst input-to-register and
  register-to-output path at either side differ by over 0.01 ps;
- any port delay, its clock or reference pin differs from sign-off's own ``effective.sdc`` for that mode and corner.

Every copy passed. The worst slacks read from the copies (ps) are sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - port delays, reference registers (SS, TT, FF)
   * - slice, func
     - 3.970 / 16.363
     - 150.409 / 12.427
     - 207.215 / 6.080
     - 1,732; ``_47006_``, ``_44054_``, ``_47600_``
   * - slice, shift
     - 4578.886 / 16.363
     - 4714.852 / 12.427
     - 4787.563 / 6.080
     - 1,732; as func
   * - top, func
     - -92.047 / -49.272
     - 33.165 / -31.494
     - 100.800 / -21.604
     - 6,536; core ``_34069_``, ``_38634_``, ``_33542_``
   * - top, shift
     - 4297.446 / -49.272
     - 4462.628 / -31.494
     - 4554.731 / -21.604
     - 6,536; as func

.. code-block:: text

   handoff: ptw_top func SS: sta read build/handoff/ptw_top/ptw_top.func.SS.sdc without a warning
   handoff: ptw_top func SS: written back alike, port delays 6536, clocks 2
   handoff: ptw_top func SS: clocks alike, slacks alike within 0.01 ps: max -92.047, min -49.272, input_max -79.050,
            output_max -46.615, input_min -49.272, output_min 72.930 ps
   handoff: ptw_top func SS: port delays and references as in build/signoff/ptw_top/timing/func/SS/effective.sdc
            (_34069_/CLK, _37090_/CLK)

``make handoff-sdc-fails`` cuts the slice's ``new_vpn[22]`` budget from 500 to 450 ps in a copy of
``ptw_slice.func.SS.sdc``, and hands ``constraints/ptw_slice.func.sdc`` itself to the ``sta`` session. Both fail:

.. code-block:: text

   handoff: FAIL ptw_slice compare-sdc: the constraints written back differ, original 'set_input_delay 500.000000
            ... [get_ports {new_vpn[22]}]' against copy 'set_input_delay 450.000000 ... [get_ports {new_vpn[22]}]'
   handoff_sdc: FAIL constraints/ptw_slice.func.sdc loaded the sign-off helper

Note that the copies keep sign-off's session: clocks propagated and on-chip variation with the derates that the
SDC sets. The analysis type is a session setting that ``write_sdc`` does not write, so you must time the copies with
on-chip variation, as both sessions here did.

Reports
-------

Timing reports hold sign-off's items for the mode and corner, then its path and check reports:

.. code-block:: text

   ptw_top timing, func mode, SS corner
   From sign-off run build/signoff/ptw_top (verdict FAIL), build/signoff/ptw_top/timing/func/SS
     setup/func/SS            fail  -0.092047 ns (at least 0), miss_valid[6] to u_ports.u_status_gate.u_icg/ENA; 28 of 16684 endpoints miss
     hold/func/SS             fail  -0.049272 ns (at least 0), l2_rsp_id[7] to _34940_/D; 20 of 16681 endpoints miss
     port_skew/func/SS/core_clk fail  0.066058 ns (at most 0.05555), _31978_/CLK at 0.5099, mean 0.576

Power reports give the power check's figures, items and notes:

.. code-block:: text

   ptw_top power, idle
   From run build/power/ptw_top-idle (power check pass)
     power_mw                     207.0760
     clock_power_mw               1.7449
     macro_power_mw               204.6724
     total                              pass  207.1 mW on the run +test=idle, mode func, corner TT
     each ptw_slice counts with the 48.13 mW of its own run

Note that sign-off counts each slice at the top with its own run's full-load power, so the top's idle and
partial-load totals (207.1 and 207.5 mW) carry four slices at full load. Less the macros, the top draws 2.4 and
2.8 mW.

IR reports give the item and the IR tool's report for each rail:

.. code-block:: text

   ptw_top IR drop on VDD at full load
   From sign-off run build/signoff/ptw_top, loaded with its own power check: 226.2 mW on the run +test=full_load
     drop/VDD                           fail  3.6737 % (at most 1.8), 25.7 mV at output2664 (154.251, 263.25)
   Worstcase IR drop: 2.57e-02 V

.. list-table::
   :header-rows: 1

   * - level
     - full load (sign-off run)
     - IR drop VDD / VSS
   * - slice
     - 48.1 mW, ``build/signoff/ptw_slice``
     - 1.41% (9.88 mV) / 1.35% (9.45 mV)
   * - top
     - 226.2 mW, ``build/signoff/ptw_top``
     - 3.67% (25.7 mV) / 2.77% (19.4 mV)

Slice timing views against sign-off
-----------------------------------

``scripts/handoff_liberty.py`` compares two boundary arcs of each of the slice's Liberty views with the slice's own
sign-off at that corner, in shift mode, where sign-off prints a whole input path:

- input to register: the first path from an input port in ``timing/shift/CORNER/setup.rpt``. Sign-off's data delay
  from the port and its capture clock latency from the clock port are divided by the late and early derates of its
  ``effective.sdc``, and with the library setup time they give the setup constraint that the view should hold.
- register to output: the output with the least setup slack in ``sta.tsv``. Its arrival is the period plus the
  arrival at its reference register, less uncertainty, output delay and slack. The reference arrival is read from
  the input path, which uses the same register, and the clock port's driver delay is taken off before the late
  derate. The view's ``rising_edge`` delay is read at the port's 5 fF load, the larger of rise and fall.

A difference over 20 ps fails. The views are made with an ideal transition at every port, clock included, while
sign-off drives each port through ``BUFx4_ASAP7_75t_R``. A trial TT view made in ``build/handoff-checks/explain``
with sign-off's extraction gave the same values as the flow's, and with ``BUFx4`` on every port it moved the two
arcs by -13.6 and +20.2 ps. On the current views the differences are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``new_vpn[22]`` fall setup, view / sign-off (ps)
     - ``old_live`` clock to output, view / sign-off (ps)
   * - SS
     - -10.8 / 1.7 (-12.4)
     - 637.4 / 631.5 (+5.9)
   * - TT
     - -43.8 / -30.3 (-13.5)
     - 463.6 / 454.3 (+9.3)
   * - FF
     - -61.8 / -47.7 (-14.1)
     - 365.1 / 353.9 (+11.3)

The check also finds the views that the top's sign-off reads: ``signoff/ptw_top.toml`` names
``build/ptw_slice/ptw_slice_{SS,TT,FF}.lib`` as the slow, typical and fast views of the ``ptw_slice`` macro, and
the top's run ``build/signoff/ptw_top`` recorded the same hashes as the handed-off files.

``make handoff-liberty-fails`` files the TT view as the SS one, under the SS library name, and then removes the SS
shift report from a linked copy of the sign-off folder:

.. code-block:: text

   handoff_liberty: SS input new_vpn[22] (fall) to _46222_/D: Liberty setup -43.8 ps, sign-off 1.7 ps ... difference -45.5 ps: FAIL
   handoff_liberty: SS output _46189_/QN to old_live: Liberty clock to output 463.6 ps at 5 fF, sign-off 631.5 ps ... difference -167.9 ps: FAIL
   handoff_liberty: FAIL 2 of the comparisons at SS, TT, FF
   handoff_liberty: SS: FAIL missing input build/handoff-checks/bad/liberty/signoff/timing/shift/SS/setup.rpt

``make handoff-manifest-fails`` writes the manifest of a copy of the slice's folder (26 files, without the power
reports), then adds a file that no item delivered, and the manifest step fails on it:

.. code-block:: text

   1534d9c0807f0f8e02ccce8984bad2bc7baf4add6eadeae81c548579b5bdc71a        352705  ptw_slice.func.SS.sdc
   646184118ab90fe9277431469856f75aa0622d5941ac1b9bb8023a5c2d14371a      67735076  ptw_slice.gds
   handoff: ptw_slice files and sources differ
   > notes.txt

The three failure targets (``make handoff-fails``) took 49 s.

Run on the current databases
----------------------------

``make handoff`` ran on the second-pass top and the current slice at commit ``bd1d3a0``, with the sign-off runs
``build/signoff/ptw_slice`` and ``build/signoff/ptw_top`` and the power runs in ``build/power``. It took 20 minutes
beside other place-and-route jobs, most of it in the 24 timer sessions of the constraints, and failed one item of
each level, so neither level has its manifest:

.. code-block:: text

   handoff: FAIL ptw_slice power: build/power/ptw_slice-partial_load was made from other versions of tb/ptw_tb.sv,
            tb/ptw_tb_l2.sv than commit bd1d3a0 and build/ hold
   handoff: ptw_slice failed: power; no manifest written
   handoff: FAIL ptw_top views: the abstract and timing views of ptw_top were made from another
            build/ptw_top/final.odb; the flow's abstract rule must remake them
   handoff: ptw_top failed: views; no manifest written

The slice's partial-load and idle runs were made before the power workloads held the L2 response bus, so they
time another stimulus than the committed bench. The top's LEF and Liberty views date from the first pass: their
stamp holds the first pass's ``final.odb`` and an older ``flow/ptw_top/setup.tcl``. Every other item of both levels
passed. Note that ``make abstract-top`` would not remake the views alone, because ``flow/stages/eco.tcl`` changed
in ``bd1d3a0`` and its stamp would rerun the top's ECO and finish stages too.

Missing and unchecked
---------------------

- The top's LEF and Liberty views and the slice's partial-load and idle reports are not in the set, so neither
  level has ``SOURCES.txt`` or ``MANIFEST.txt``.
- The Liberty check compares two setup arcs a corner. Hold arcs and the other ports are not compared, and the top's
  views are not compared with its sign-off.
- The views hold scalar constraints and no input transition axis, so an integrator's port transitions do not
  reach them.
- The SPEF files are one extraction. The three corners differ only in their libraries.
- The GDS is checked by its hash against the sign-off run that ran DRC and LVS on it, not opened.
