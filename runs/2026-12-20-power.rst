Power runs and the power targets
================================

Power is taken by ``signoff run --only power`` at each level, once for each of
the three workloads of the testbench (``+test=full_load``,
``+test=partial_load`` and ``+test=idle``). The workload is the ``workload``
entry of ``[vars]`` in ``signoff/ptw_slice.toml`` and ``signoff/ptw_top.toml``,
which ``[power] workload = "+test=$workload"`` passes to the bench. It is
``full_load`` unless you give ``-D workload=NAME``, so the IR check keeps its
full-load power. ``[power] from_ns`` and ``to_ns`` name the window that each
workload prints (``FIGURE power_start_ns`` and ``power_end_ns``), so power
leaves out the warm-up, the drain and the checks that follow the window.

The power runs pass the bench only ``+test=NAME``, so all three run at the
bench's default seed of 1. The bench's own runs of ``partial_load`` and
``idle`` use seeds 2 and 3. Both workloads passed at seed 1 with the
synthesized slice netlist in all four places.

``scripts/power.mk`` runs the three workloads of a level one after another,
each into its own folder, with four threads:

.. code-block:: text

   signoff run signoff/LEVEL.toml --only power -D workload=W --out build/power/LEVEL-W -j 4

``make power-slice`` then simulates the SRAM enables on the slice's final
netlist and runs ``scripts/power_report.py``, which writes
``build/power/summary.txt`` and exits 1 on any bound missed or any figure it
cannot compute. ``make power-top`` does the same for the top and adds the
block's figures. ``POWER_SLICE_NETLIST`` and ``POWER_TOP_NETLIST`` name the
netlists (by default ``build/power/LEVEL-full_load/layout/final.v``, which the
full-load run writes). The fragment is not yet included by the ``Makefile``,
so until it is you run it as ``make -f scripts/power.mk TARGET``.

What the report counts
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - How it is counted
   * - Standard-cell power
     - ``power_mw`` less ``macro_power_mw`` and ``pad_power_mw`` of the power
       check. This is the sum of the sequential, combinational and clock
       groups, and the report fails unless the groups add up to the total
       within 1%. Clock-tree buffers and inverters and the clock gates are in
       the clock group, so the clock tree counts as standard-cell power. The
       flops' own clock-pin power is in the sequential group. At the top the
       macro group holds the four slices, so the top's figure is its own cells.
   * - Idle and partial load against full load
     - Each level's idle power against its full-load power (at most 15%). The
       top's partial load against its full load (at most 40%). The slice's run
       measures ``u_slice_nw``, which takes all the traffic under partial load,
       so its partial-load share is listed but judged only for the block. The
       block adds four slices to the top's cells, and under partial load counts
       the loaded slice at its partial-load power and the three idle slices at
       the slice's idle power. That last figure is an estimate, because the
       idle slices still see the line-return data bus toggle at their inputs.
   * - Flops behind clock gates
     - Flops (Liberty cells with an ``ff`` group) whose clock pin is reached
       from the output of a clock-gating cell through buffers and inverters
       only, against every flop of the level's own netlist (at least 90%).
   * - SLVT cells
     - Standard cells named ``*_ASAP7_75t_SL`` against all standard cells of
       the netlist, macros, taps, fill and decap left out (at most 32%).
   * - SRAM enables in idle cycles
     - Rising edges of ``core_clk`` at which an enable is high, in the idle
       run's window (after ``power_start_ns`` up to ``power_end_ns``, 4,000
       cycles). In that window the bench offers no miss and keeps the
       pass-through bus quiet. The enables are ``ce_in`` of the fakeram arrays
       and ``ren_in`` and ``wen_in`` of the fakeregfile arrays, all active
       high in the models in ``sim/macros``. The slice level counts its 11
       enables in all four copies, and the top its three leaf-cache arrays.
   * - SRAM enables in idle slices under partial load
     - The same count over the partial-load window (5,000 cycles), for every
       slice that takes no ``new_valid`` and no ``line_valid`` in the window.
       The report fails unless these are exactly ``u_slice_sw``,
       ``u_slice_ne`` and ``u_slice_se``.

The power runs leave only toggle counts and high times per net for the whole
window, not values per cycle, and at the slice level they cover only
``u_slice_nw``. So the enables are counted in a netlist simulation of the
script's own (``power_report.py simulate``). It builds the bench in Verilator
with the netlists in place of the RTL, the cells modelled from the kit's
Liberty by Yosys (the clock gates from ``sim/cells``), and a probe bound into
each array model and into each slice. The report checks that the simulation
used the netlist it is judging, by its SHA-256.

Runs on the placed slice
------------------------

The routed netlists did not exist yet. A copy of the slice configuration in
``build/power/ptw_slice.trial.toml`` pointed ``[files] odb`` at
``build/ptw_slice/5_place.odb``. With the placement of 10:12, the command
stopped while it flattened the final netlist:

.. code-block:: text

   ERROR power        0 of 1 items passed, 5 s
           error run: yosys exited with 1: .../layout/final.v:137712: ERROR: Cannot add cell `\scan_tie_0'
           because a signal with the same name was already created at .../layout/final.v:27491.7-27491.17!

The tie cells of that placement had the same names as their nets. With the
placement of 10:27, where the chains are stitched, the workload ran on the
final netlist (``BENCH PASS``, window 5462.2 to 14350.2 ns) and the check then
stopped at extraction, so the power check needs a routed layout:

.. code-block:: text

   ERROR power        0 of 1 items passed, 199 s
           error run: extraction found no routed net; see .../parasitics/SS.log

No power figure was measured, so the power part of the report was exercised
on three stand-in ``report.json`` files with figures made up for the purpose
(``build/power/standin/``, slice 18.0, 15.8 and 1.6 mW of standard-cell power).

The netlist parts ran on the synthesized netlists (slice of 10:24, top of
10:21), on the slice's placed ``final.v`` of the 10:27 run, and on a netlist
written by ``write_verilog`` from the slice's ``6_cts.odb`` of 10:44, where
the clock tree stands between the gates and the flops:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Bound
     - Netlist
   * - Flops behind clock gates
     - 99.96% (5,554 of 5,556)
     - 91.41% (6,354 of 6,951)
     - at least 90%
     - ``build/power/trial/ptw_*_1_synth.v``
   * - Flops behind clock gates, placed slice
     - 99.96% (5,554 of 5,556)
     -
     - at least 90%
     - ``build/power/trial-ptw_slice-full_load/layout/final.v``
   * - Flops behind clock gates, slice after the clock tree
     - 99.96% (5,554 of 5,556)
     -
     - at least 90%
     - ``build/power/trial/ptw_slice_cts.v``
   * - SLVT cells
     - 0 of 25,533
     - 0 of 21,716
     - at most 32%
     - ``build/power/trial/ptw_*_1_synth.v``
   * - SLVT cells, placed slice
     - 2 of 27,855
     -
     - at most 32%
     - ``build/power/trial-ptw_slice-full_load/layout/final.v``
   * - SLVT cells, slice after the clock tree
     - 5 of 31,840
     -
     - at most 32%
     - ``build/power/trial/ptw_slice_cts.v``
   * - SRAM enables in idle cycles
     - 0 in 4,000 cycles
     - 0 (top as RTL)
     - 0
     - ``build/power/trial-enables/idle.log``
   * - SRAM enables in idle slices under partial load
     - 0 in 5,000 cycles
     -
     - 0
     - ``build/power/trial-enables/partial_load.log``
   * - SRAM enables, slice after the clock tree
     - 0 in idle cycles, 0 in idle slices
     - 0 (top as RTL)
     - 0
     - ``build/power/trial/enables-cts/*.log``

The slice's two ungated flops are the registered reset and the registered
``wake`` on ``core_clk``, which enable the root gate. The top's ungated flops are 488 on ``core_clk`` and 109
on ``ring_clk``, so the top clears the 90% bound by 1.4 points, or 97 flops.

With the top's synthesized netlist in the simulation too, the bench failed
before the workload began, so the report refused both levels' enable counts:

.. code-block:: text

   ERROR [2] fill_valid 8000 during core reset
   ERROR [17] ring_out_valid while the ring node is in reset

The reset synchronizers' flops (``DFFASRHQNx1``) see no falling reset edge
at time zero, so they assert only at the first clock edge, and the port
registers clear one edge after that. The bench judges ``fill_valid`` from the
second edge of the reset. The RTL starts from zeros and hides this. The
command's gate-level and power runs of the top simulate the same netlist and
have not been run yet.

Failures shown
--------------

Each failure case is a target of ``scripts/power.mk`` that passes only when
the report fails on its doctored input and names the figure:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Target
     - Input
     - Report
   * - ``power-bad-report``
     - idle ``report.json`` raised to 20% of full load (run here with
       ``POWER_DIR=build/power/standin``)
     - ``idle against full load (%) 20.0 <= 15 FAIL``
   * - ``power-bad-gating``
     - root clock gate replaced by ``assign clk = core_clk``
     - ``flops behind clock gates (%) 48.96 (2720 of 5556) >= 90 FAIL``, on
       the synthesized, the placed and the clock-tree slice
   * - ``power-bad-slvt``
     - ``SDFHx1``, ``DFFHQNx1``, ``INVx1``, ``AO21x1`` and ``OAI22x1`` renamed
       to SLVT
     - ``SLVT cells (%) 48.83 (12468 of 25533) <= 32 FAIL`` (43.99% on the
       placed slice, 38.73% after the clock tree)
   * - ``power-bad-enable``
     - ``ce_in`` of the page-walk-cache data array tied to ``1'b1``
     - 16,000 enables in idle cycles (4,000 in each slice) and 15,000 in the
       idle slices under partial load, both FAIL

The report also failed, with the reason in the table, on a missing
``report.json``, on the trial run's report (``power is ERROR, not PASS
(items run)``), on a report without ``clock_power_mw``, on a full-load report
given as the idle run (``the power items do not name the run +test=idle``),
and on the bench failure above.

Not done
--------

No power figure was measured on a routed netlist at either level, so the
15% and 40% bounds and the block's figures are not yet known. The netlist
parts have not run on a routed netlist, nor on any netlist of the top after
placement, and the top's enable counts wait for the bench to pass on the
top's netlist. The idle slices under partial load are counted at the slice's
idle power in the block's partial-load figure, which is an estimate.

Results on the routed slice
---------------------------

``make power-slice`` ran the three workloads on the routed slice (``build/power/ptw_slice-*``) and
the enable simulations. The first report failed, because the script read each check's figures as
bare numbers while the command writes them as ``{value: ...}`` records; the script now reads the
value. With that:

.. code-block:: text

   ptw_slice  standard-cell power, full_load (mW)        6.9311 (clock 2.5823)
   ptw_slice  standard-cell power, idle (mW)             0.2246 (clock 0.1745)
   ptw_slice  idle against full load (%)                 3.2                    <= 15   pass
   ptw_slice  flops behind clock gates (%)               99.96 (5554 of 5556)   >= 90   pass
   ptw_slice  SLVT cells (%)                             0.66 (195 of 29601)    <= 32   pass
   ptw_slice  SRAM enables in idle cycles (4000 cycles)  0                      0       pass
   ptw_slice  SRAM enables in idle slices under partial load (5000 cycles)  0   0       pass

The partial-load bound is judged for the whole walker, which needs the top's runs; the slice
measured here (``u_slice_nw``) carries all of the partial load's traffic (101.6% of its full-load
cell power). The top's power runs were not made in this pass.
