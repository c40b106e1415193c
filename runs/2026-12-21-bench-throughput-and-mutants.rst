Bench throughput in the specified case, and tests for the surviving mutants
==========================================================================

The full-load run read 331.9 translations per kilocycle with a mean round trip
of 604.8 cycles, against the 640 cycles that an uncontended walk with upper
levels hitting takes (``+test=idle``). The goal reads this figure at a minimum
of 300, which is 0.4 translations a cycle scaled to 48 walks a slice. This
record finds the shorter translations, moves the figure to a workload in which
every translation reads its own leaf line, and adds tests for the mutants that
the last sign-off runs left. The runs below used the RTL of ``fbf0449``, which
these changes leave alone, and the bench of ``9e3b3fe``, which holds them.

Shorter translations under full load
------------------------------------

The bench now sorts each first walk of a measuring window by the L2 read that
brought its leaf line. A read that the L2 took at least 16 edges after the
miss (the walker's own path to the L2 without contention) is the walk's own.
Any earlier read was out before the walk could have sent one, so the walk
joined it. To count the translations of the 331.9 run itself, only this sorting
was added to the bench of ``fbf0449`` (``build/bench-trials/head``), which
reproduced the figure:

.. code-block:: text

   [12916] full_load: 2655 fills in 8000 cycles, mean round trip 604.8 cycles
   [12916] full_load: bursts: 631 translations by own read, mean round trip 761.2 cycles
   [12916] full_load: bursts: 2024 translations by read in flight at the miss, mean round trip 556.0 cycles
   [12916] full_load: bursts: 0 translations by line returned before the miss, mean round trip 0.0 cycles
   [12916] full_load: bursts: 0 translations by no read, mean round trip 0.0 cycles
   [12916] full_load: bursts: 1544 of 2655 translations shorter than 640 cycles (58.2%)

The bursts step one page a miss, and eight pages share a leaf line, so 76% of
the translations joined the read of a miss of the same slice that was already
out. The full-load tables map no 2 MB page, so no translation hit in the leaf
cache. The misses with reads of their own waited for a walk behind slices that
several ports missed into at once, and took 761.2 cycles on average. The 331.9
was therefore a balance of joins that were shorter than the specified case and
waits that were longer, and it moves with the seed: seeds 1 to 6 of that bench
give 308.9 to 331.9, with 51% to 58% of the translations under 640 cycles.

Figure from line steps
----------------------

The run keeps its burst phase unchanged as the power window and adds a second
phase of 8,000 measured cycles after 1,500 cycles of warm-up. Each port sends
bursts that step one leaf line a miss, at a random word of the line, and the
generator skips any line that a miss in flight, offered or queued already
walks. No two misses in flight share a line, so every translation needs its own
leaf read with its upper levels hitting, which is the case that the 0.4 figure
assumes. The second phase prints ``translations_per_kcycle`` and
``mean_round_trip_cycles``, and the burst phase prints them with the prefix
``burst_``. The second phase fails the run if any translation took under 640
cycles or did not own its read.

Counting only the translations of the specified case within the bursts was not
chosen. In the bursts those are 631 of 2,655 translations, and their rate
measures how many of them fit beside the joins, not what the walks sustain. A
copy of the bench whose generator does not skip lines in use
(``build/bench-trials/bad``) fails the new check::

   [23322] full_load: line steps: 257 of 2494 translations shorter than 640 cycles (10.3%)
   ERROR [23322] line steps: 275 of 2494 translations shared a read, or took under 640 cycles
   FIGURE translations_per_kcycle 311.8
   BENCH FAIL

.. list-table:: ``+test=full_load +seed=1`` at 48 walks
   :header-rows: 1

   * - Figure
     - before
     - after
   * - ``bench_translations_per_kcycle``
     - 331.9 (bursts)
     - 293.5 (line steps)
   * - ``bench_mean_round_trip_cycles``
     - 604.8
     - 727.5
   * - translations under 640 cycles
     - 1,544 of 2,655 (58.2%)
     - 0 of 2,348
   * - burst phase, translations a kilocycle
     - 331.9
     - 290.2
   * - burst phase, under 640 cycles
     - 1,544 of 2,655
     - 1,213 of 2,322 (52.2%)

The line-step phase keeps all four slices at 48 misses or more in nearly every
cycle (0.1 walks on average in a slice with fewer misses than walks). Its own
reads are taken 101.3 cycles after the miss (16 without contention), spend
614.9 cycles in the L2 (613) and fill 11.4 cycles after the return (11). The
wait is for a walk. Seeds 1 to 6 give 292.6 to 296.5, and the burst phase
290.2 to 319.9. A copy of the RTL with ``WALKS`` at 64
(``build/bench-trials/w64``) gives 393.8 at a mean round trip of 655.2 cycles,
with all 256 tags in flight and none of 3,150 translations under 640 cycles. At 48 walks 293.5 is 2.2% under
the goal, so the goal fails:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 96 s
   FAIL  goals        0 of 2 items passed, 0 s
           fail bench_translations_per_kcycle: 293.5 (at least 300)

The other goal item, ``die_area_um2``, was not measured by this run.

The burst phase's code did not change, but its figure moved from 331.9 to
290.2. The bench's random numbers come from one stream that the port, L2 and
pass-through models draw from at the same clock edges, and the added code
changed the order in which Verilator runs those processes. The power window
stays at 5,462.2 to 14,350.2 ns, but the activity inside it now comes from
another stream, so the power figures of the routed netlists were taken with the
earlier one.

Tests for the surviving mutants
-------------------------------

The last sign-off runs left 3 of 30 and 6 of 20 at the slice and 4 of 30 and 4
of 20 at the top. Each was read in the drawn netlist
(``build/signoff/*/mutants/mutated.v``). Three new parts of existing runs
answer the ones that a test can reach. A copy of the RTL of ``3d420e9`` with
each survivor written in by hand (``build/bench-trials/emu``, selected by a
plusarg) failed each of the nine that a test can reach before sign-off drew
the mutants again.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivors
     - Test
   * - slice 6: valid bits of walk-cache set 39 cleared every cycle. Slice 108:
       LRU bit 1 of set 36 rewritten every cycle. Top 90: LRU bit 1 of set 18 in
       ``u_slice_ne`` not updated by an insert into way 0 or 1
     - ``caches``: after a flush, one sequence of 27 walks in each of the 63
       walk-cache sets that hold no upper-level entry, in every slice, with a
       24-cycle L2. A set is known to hold an entry once the entry was inserted
       or hit, and an insert into a full set may evict only entries other than
       the two used last, so a walk on a known entry must not read its PD line.
       The order was searched on a model of the three LRU bits, so that losing
       or sticking any one update of any bit, from any starting bits, evicts an
       entry used last. The first order of 13 walks missed top 90.
   * - slice 24: walk 17's parked flag taken from walk 49. Slice 97: a resume of
       any walk also resumes walk 15. Top 108: walk 22 of ``u_slice_nw`` never
       resumes
     - ``faults``: 48 faulting misses fill every walk of slice 0. A flush while
       they wait to report and one after every record was read must finish, each
       walk index must report once, and each walk is resumed in a random order,
       half by abort and half by retry after its page is mapped
   * - top 93 and 102: the slot of walk 43 of ``u_slice_sw`` and walk 16 of
       ``u_slice_nw`` left wrong when the walk joins a batch in the cycle its line
       is accepted
     - ``batching``: a join in the acceptance cycle on every walk index of every
       slice, from the spec's latencies (decide at A + 11, accept before R + 2),
       with walks on held lines below the joiner. A line with two walks returns
       one cycle earlier, so the joined line gets another slot, and each index
       runs twice half a slot scan apart. Going down from the top index, the
       joiner's index last held the early line's slot

The hand-written copy also showed what each test reaches: with a display of
each acceptance-cycle join, all 48 indices of all four slices joined with a
slot other than the staging slot, and faults in the LRU updates of sets 7, 18
and 50 in other slices were caught as well.

The survivors that remain change no port's value:

- Slice 13, the reset value of LRU bit 1 of set 37. Every way of a set is
  filled by inserts, and the insert into way 1 writes the bit before any victim
  is chosen.
- Slice 92, 107, 109 and top 14, terms of a slice's clock enable (new or line
  input, line credit pulse, fault pulse, credit pulses). Other terms hold the
  clock on in each case: ``wake`` in the cycle of each transfer, the live walk
  that every line and every fault report belongs to, and the credit counters
  until each credit is counted.
- Slice 101, bit 1 of the slot scan inverted. The scan then visits 0, 3, 2, 1,
  4, 7, 6, 5 and so on, every slot once in 16 cycles.
- Top 5, the post-flush window of one completion queue. Flush done is set early
  by at most the time for that queue to drain into its fill port, and a FLUSH
  poll is answered about 110 core cycles after it is sampled
  (:doc:`2026-12-20-first-mutants`).
- Top 16, the ring node's wait for acknowledge to fall. The ring is nine times
  slower than the core, so the acknowledge has fallen before a new request.
- Top 25, the write clock of one state table inverted. The same write lands
  half a cycle earlier, and no table is read and written at one address on one
  edge.

.. list-table:: Mutants caught (``--only mutants``)
   :header-rows: 1

   * - Level, draw
     - before (``build/signoff``)
     - after (``build/bench-trials``)
   * - ``ptw_slice``, all modules
     - 27 of 30
     - 29 of 30
   * - ``ptw_slice``, control logic
     - 14 of 20
     - 16 of 20
   * - ``ptw_top``, all modules
     - 26 of 30
     - 26 of 30
   * - ``ptw_top``, control logic
     - 16 of 20
     - 20 of 20

The slice's draw was the same as before. At the top, the control-logic draw
moved by one place after the status register of ``ptw_top_ports`` lost its
clock gate (``fe6222a``): a mutant of ``d_abort`` in ``u_slice_nw`` came in,
and one of the fault record's ``record_valid`` left. The new one is caught, and
the four control-logic survivors of the last run are caught by ``caches``,
``batching`` (two) and ``faults``. Sign-off took 454 s for the slice's mutants
and 1,140 s for the top's, on three threads.

The sign-off runs were these, from the project's root:

.. code-block:: text

   make -f tb/bench.mk bench BENCH_JOBS=3
   signoff run signoff/ptw_slice.toml --only bench --out build/bench-trials/slice-bench -j 3
   signoff run signoff/ptw_top.toml --only bench,goals --out build/bench-trials/top-bench -j 3
   signoff run signoff/ptw_slice.toml --only mutants --out build/bench-trials/slice-mutants -j 3
   signoff run signoff/ptw_top.toml --only mutants --out build/bench-trials/top-mutants -j 3

Both bench checks pass, 14 of 14 items at the slice and 15 of 15 at the top.

Run time
--------

The runs now simulate 385 us together against 323 us. With each run of the
bench of ``fbf0449`` (``build/bench-trials/head``) and of the new bench taken in
turn, on a machine shared with other jobs, they took 21.3 s and 25.8 s of user
time:

.. list-table::
   :header-rows: 1

   * - run
     - before (us)
     - after (us)
   * - ``full_load``
     - 16
     - 27
   * - ``batching``
     - 55
     - 71
   * - ``caches``
     - 45
     - 62
   * - ``faults``
     - 29
     - 47
   * - the other seven
     - 178
     - 178

Not checked
-----------

- Gate-level simulation and power were not rerun. The four longer runs make
  gate simulation longer, and the burst phase's new random stream changes the
  activity in the power window.
- The goal ``bench_translations_per_kcycle`` fails at 293.5. In the line steps
  the slices hold a miss for every walk in nearly every cycle, so the shortfall
  is the 654 cycles that a walk takes from one miss to the next, against the
  640 of the round trip, and not idle walks. Where those 14 cycles go inside a
  slice was not measured.
- Slice 13, 92, 101, 107 and 109 and top 5, 14, 16 and 25 were judged from the
  RTL and the earlier record, not proved.
