First mutant runs
=================

The first ``signoff run signoff/ptw_top.toml --only lock,design,bench,mutants``
failed before drawing any mutant::

    ERROR mutants      0 of 1 items passed, 330 s
      error run: with no mutant on, run test=full_load,seed=1 of ptw_tb does not
      pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR [5504] l2_req
      line 000000000019 is not in a page table

The bench passed on the RTL in Verilator, so the difference was in the view
that Yosys elaborates. Each slice unit was replaced in turn by its Yosys view
(read_slang, proc, flatten, write_verilog) under the same bench, and only
``ptw_slice_walk_cache`` failed. Running the two views side by side showed the
inserted way of the 256-bit data word written as zeros. The merge used a
left-hand part-select with a variable base (``data_wdata[64 * victim +: 64]``),
which Yosys writes out as a 64-bit mask shifted by ``64 * victim``, and the
simulator sizes that shift at 64 bits, so every way but way 0 was lost. The
merge now selects each way by its own compare, and the slice's Yosys view passes
the full-load run.

The second run, at 64 walks, drew its mutants and took 1,300 s:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all modules
     - 24 of 30 (80%)
     - 85%
   * - control logic
     - 13 of 20 (65%)
     - 70%

The survivors and the test that each needs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Missing test
   * - ``old_ahead`` window in ``ptw_top_done`` stuck, ``old_live`` reset stuck
     - flush done must not be read while a miss issued before the flush has no fill
   * - ``pick_report`` stuck in one slice
     - faults in every slice
   * - ``credit_busy`` stuck in one slice
     - isolated walks to one slice with idle gaps, so credits return to a stopped slice
   * - the join-in-acceptance slot and open-bit updates in two slices
     - the D3 join placed on the acceptance cycle in every slice
   * - pseudo-LRU bit stuck
     - a full walk-cache set whose victim choice shows in latency
   * - ring acknowledge wait stuck
     - ring requests sent back to back
   * - fill clock-gate reset term inverted
     - no fill in the first cycle after reset, from a random start
   * - tag SRAM clock stuck, state-table write clock inverted
     - the first needs a set that uses its fourth way in that slice. The second changes
       no output in zero-delay simulation, because no table is read and written at one
       address on one edge

After the survivor tests
------------------------

The bench then gained the tests in the table above, and both levels were run
again at 48 walks (``--out build/tb3/so_top`` and ``build/tb3/so_slice``):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``ptw_slice``
     - 27 of 30, passes
     - 14 of 20, passes
   * - ``ptw_top``
     - 25 of 30, fails (bar 26)
     - 16 of 20, passes

The top's five survivors in the all-modules draw:

- The post-flush window in ``ptw_top_done`` moves flush done 20 to 30 cycles
  early. A FLUSH poll cannot be applied sooner than about 110 core cycles after
  the flush, because the ring runs at 100 MHz with five-flit packets and one
  request in flight, so the ports cannot show it. The protocol model checks the
  rule (its ``TOP_MARKS_COMPLETIONS`` option).
- The inverted reset term of one fill port's clock gate only lets that port's
  fill data change while ``fill_valid`` is low, which the interface leaves free.
- ``credit_busy`` in one slice, and the ring node's wait for acknowledge, change
  only when a clock runs or how long a handshake waits. The slice's clock is kept
  running by other terms whenever a credit can arrive, and the ring is nine times
  slower than the core.
- The inverted write clock of one state table changes no output in zero-delay
  simulation.

The top's miss stands in ``signoff/pending``. The control-logic survivors at
both levels each touch one walk index or one walk-cache set that the tests do
not reach; hand-made versions that touch every index are caught.

Fill outputs between fills
--------------------------

The interface now states that a port's fill outputs hold the values of its last
fill until its next one, which the gated fill registers already did, and the
port model checks it. A copy of the RTL with the fill gates' reset term inverted
then fails the full-load run. The next run of the top
(``--out build/lead/so_top_final``) caught 26 of 30 over all modules and 16 of
20 in control logic, and both bars pass. Its remaining survivors are the flush
window, ``credit_busy``, the ring node's acknowledge wait and the state table's
write clock described above, and in control logic one pseudo-LRU bit, two
acceptance-cycle slot updates and one resume term, each in a single slice. The
pending row for the top's mutants was removed.

