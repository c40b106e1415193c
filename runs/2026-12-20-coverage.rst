Line and branch coverage
========================

The sign-off ``coverage`` check counts the lines and branches of the RTL that
the bench runs reach, and asks for 90% of each at every level. The slice is
counted in ``ptw_tb.dut.u_slice_nw`` of the top's bench, over the slice's own
modules only. The first runs (``--only coverage``, ``--out
build/cov-helper/slice`` and ``build/cov-helper/top``, RTL and bench of
``dbb5aca``) already passed at both levels::

    ptw_slice  lines 100 % (at least 90), 533 of 533 covered
               branches 100 % (at least 90), 184 of 184 covered
    ptw_top    lines 99.62 % (at least 90), 1050 of 1054 covered
               branches 98.95 % (at least 90), 377 of 381 covered; not
               rtl/ptw_reset_sync.sv:23 (cond_then), rtl/ptw_ring_node.sv:136 (elsif),
               rtl/ptw_ring_node.sv:143 (else), rtl/ptw_ring_node.sv:166 (case)

Two of the four holes at the top were reachable, and the bench now reaches
them. The other two cannot be reached by design.

New tests
---------

The bench tied ``test_mode`` to 0, so the synchronizer bypass of
``ptw_reset_sync`` never ran. The ``core_reset`` run now ends with a core reset
of one edge in mid-traffic with ``test_mode`` at 1. The mode changes while the
core reset is asserted and the ring reset is not, where both reset paths give
the same level. The run expects ``l2_rsp_ready`` high and ``miss_ready`` low at
the first edge after the release, STATUS and CONTROL at their reset values,
traffic checked against the reference model after the ROOT write, and ROOT read
back on the first ring cycle after a ring reset of one cycle.

The ring node's return from RECEIVE to IDLE on a missing flit was never taken.
A request arrives cut short when a ring reset upstream loses a packet that is
passing through. The ``ring_reset`` run now sends CONTROL writes of 0 cut after
one, two, three and four flits, and expects no response and CONTROL still at 3
after each. The interface gives no outcome for a cut request at a node that is
not itself in reset. The bench expects it dropped whole, as the reset table
asks of a request whose handshake a ring reset interrupts, and the interface
should say so.

Each new check fails on a broken copy of the RTL, built in
``build/cov-helper/brk_sync`` and ``build/cov-helper/brk_cut`` from the
committed RTL and the new bench. With ``rst_out_n`` taken from ``stage2`` alone
in ``ptw_reset_sync``, the ``core_reset`` run fails::

    ERROR [11176] l2_rsp_ready 0 miss_ready 0000 at the first edge after a test-mode reset
    ERROR [14504] root after a test-mode ring reset: register 01 reads 0000000000000000, expected 8000000000000100
    BENCH FAIL

With the ``!ring_in_valid`` arm removed from RECEIVE, the ``ring_reset`` run
fails::

    ERROR [5647] control after a write cut after 1 flits: register 00 reads 0000000000000002, expected 0000000000000003
    ERROR [7177] a packet cut after 4 flits was answered
    BENCH FAIL

Unreachable code
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Reason
   * - ``ptw_ring_node.sv:166``, the case's ``default`` arm
     - ``state`` is loaded only with the six codes of ``state_t``, so codes 6
       and 7 never occur.
   * - ``ptw_ring_node.sv:143``, the ``else`` of ARM's ``if
       (!acknowledge_sync)``
     - ARM follows the last flit of a request, at least five ring cycles after
       ``request`` last fell. The core drops ``acknowledge`` three core cycles
       after ``request`` falls, so ``acknowledge_sync`` is low in every ARM cycle
       while ``core_clk`` runs. The mutant draw agrees: ``acknowledge_sync``
       stuck at 0 in this condition survives at the top.

The ``default`` arm can be excluded by its text. The ARM branch cannot be
excluded on its own, because line 155 in RELEASE has the same text, and the
exclusion would also drop the covered lines and branches of RELEASE (a trial
configuration left out 4 branch points and 6 lines). That branch stays counted
as uncovered. The exclusion for ``signoff/ptw_top.toml`` is:

.. code-block:: toml

   [[coverage.exclude]]
   module = "ptw_ring_node"
   text = ["default: begin"]
   reason = "state is loaded only with the six codes of state_t, so codes 6 and 7 never occur"

The slice needs no exclusion, and this one would fail there, because an
exclusion must match something and the ring node is not counted in the slice.

Results
-------

The final runs used the RTL of ``87dfb1d`` and the new bench
(``--only lock,design,bench,mutants,coverage``, ``--out
build/cov-helper/full-slice`` and ``build/cov-helper/full-top``, both levels
side by side with ``-j 4``).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``ptw_slice``
     - 100% (533 of 533)
     - 100% (184 of 184)
     - 100% (533 of 533)
     - 100% (184 of 184)
   * - ``ptw_top``
     - 99.62% (1050 of 1054)
     - 98.95% (377 of 381)
     - 99.81% (1052 of 1054)
     - 99.48% (379 of 381)
   * - ``ptw_top`` with the exclusion
     -
     -
     - 100% (1052 of 1052)
     - 99.74% (379 of 380)

The mutant draws are those of the previous runs: the slice catches 27 of 30 and
14 of 20 in control logic, and the top 26 of 30 and 16 of 20.

The eleven bench runs take 21.1 s at the top and 26.2 s in the slice's run
(Verilator's wall times, summed), against the 40 s that sign-off allows. The
new sections add about 3 us of simulated time to ``core_reset`` and 4 us to
``ring_reset``, under half a second of wall time each.

.. list-table:: Wall time, both levels run side by side
   :header-rows: 1

   * - Level
     - With coverage
     - Without coverage
     - Coverage check alone
   * - ``ptw_slice``
     - 480 s
     - 412 s
     - 182 s
   * - ``ptw_top``
     - 1,102 s
     - 997 s
     - 219 s

The checks of one run go on side by side, so the coverage build and runs
overlap the mutant draw, which sets the time of each level. Coverage still
takes processor time from the draw and adds 68 s to the slice and 105 s to the
top. The top's 18.4 minutes leave little of the 20 that CI aims at, and the
layout jobs that run beside it in ``make ci`` were not running here.

Not checked
-----------

Gate-level simulation was not run on the new sections. The one-edge core reset
with ``test_mode`` at 1 reaches the slices' flops one edge later through their
own reset register, and the gate enables include that reset, but only the
``gatesim`` check can confirm it on the netlists.
