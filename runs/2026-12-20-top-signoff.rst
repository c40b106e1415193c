Top routed and signed off whole
===============================

The top was built from synthesis by ``make handoff-top`` at commit ``356fcb8`` on the slice of
:doc:`2026-12-20-slice-54`, with the clock tree, array clocks and M6 tracks of
:doc:`2026-12-20-top-clock-tree`.

Clock tree and global route
---------------------------

.. code-block:: text

   flow: ptw_top cts took 211.78 s
   cts: wns max -6.1   tns max -25.6   worst slack min 7.6     (placement estimate, both corners)
   global_route: 36 congested gcells after global route        (43 of overflow, M6 8)
   repair on the guides: WNS -227.0 -> -62.6 ps, 24 endpoints left (RSZ-0062)
   flow: ptw_top global_route took 1706.63 s

After repair and legalization the top is routed globally again in full, since the incremental route
had not ended after 35 minutes. The slack that the stage then reports (WNS -140.2 ps, hold -131.0 ps)
is not a fair reading: the estimator warned of over a thousand pins without a route on the second
route's guides (EST-0026), so those nets' parasitics are missing. Detailed routing and sign-off's own
extraction replace it.

Detailed route, ECO and views
-----------------------------

.. code-block:: text

   detailed route: 19,105 violations after the first round, 670 after the fourth, 1 from the 17th to the 64th
   eco: before, setup -117.7 ps, hold -157.1 ps, 306 slew and capacitance violations
   eco: 382 cells swapped to SLVT, setup 19.7 ps
   eco: 2 hold path drivers slowed, setup 19.7 ps, hold -126.5 ps
   eco: 2671 port registers, mean clock arrival 676.4 ps, 0 delay buffers sped up
   finish: 2038 nets renamed apart from cells

Two faults stopped the first pass through these stages and were mended in the flow: the ECO's list
named clock gates inside generate blocks without the database's escaped brackets, and 2,038 nets
shared a name with a cell (the port buffers' counter), which Yosys refused when sign-off read the
netlist. The top's GDS, abstract and Liberty for SS, TT and FF (one session each) were then written.

Whole sign-off
--------------

``signoff run signoff/ptw_top.toml -j 8`` on this build, func and shift, SS, TT and FF:

.. code-block:: text

   PASS lock size placement structure grid design parasitics equiv bench corners macros coverage
        power lvs gatesim exceptions constrained sdc
   FAIL crossings    1191 crossings with no [[crossing]] entry (the ring and core handshake)
   FAIL electrical   slew: 336 pins over at SS, worst 544.6 ps at _25753_/B2
   FAIL slack        setup -153.0 ps (SS), output setup -64.3 ps, hold -86.1 ps (SS), -71.4 ps (FF)
   FAIL ir           6.24% on VDD, 3.66% on VSS (at most 1.8%), at output3043 by the north edge
   FAIL routing      1 M2 spacing marker at u_leaf.u_entry1_ram
   FAIL clocks       port skew 82.5 ps (SS), clock slew 96.6 ps (TT), 21 pins
   FAIL drc          281 of V6.S.1-2-3 (V6 spacing 45 nm) where the M6 and M7 straps cross
   PASS rtl mutants
   FAIL levels       the slice's GDS had been streamed again after its own run judged it
   ERROR record      runs/signoff.csv had no row for ptw_top (first run)
   OPEN goals        throughput 313.4 against 400, as pending
   SIGNOFF FAIL ptw_top (not signed off): 20 passed; failed: crossings, routing, ir, drc, slack,
   clocks, electrical, levels, record; open: goals

The crossings are the register handshake of the specification; ``signoff/ptw_top.toml`` now lists
its two synchronisers, both resets, and the held data as ``qualified`` (the data registers by the
names that the run printed). ``signoff run --only crossings`` then passed, 5 of 5 items. The slice's
GDS had been streamed again, byte for byte a new file, when the finish stage's inputs were touched,
so the slice's whole run was repeated on it. Every other failure stands in ``signoff/pending`` with
its figure.

The project's own checks on the top's final netlist, with the slices' final netlists:

.. code-block:: text

   scan-shift: PASS: 48 chains, 29171 flops, every length as recorded
   four-state: PASS: 11 outputs known at each of 406 core and 42 ring edges after reset

Power (``make power-top``, one run a workload, TT):

.. code-block:: text

   ptw_top    standard-cell power, full_load (mW)        23.7886 (clock 2.7421)
   ptw_top    standard-cell power, partial_load (mW)      5.1901
   ptw_top    standard-cell power, idle (mW)              4.9091
   ptw_top    idle against full load (%)                  20.6     <= 15    FAIL
   ptw_top    partial load against full load (%)          21.8     <= 40    pass
   block      idle against full load (%)                  11.4     <= 15    pass
   block      partial load, idle slices estimated (%)     25.2     <= 40    pass
   ptw_top    flops behind clock gates (%)                91.41    >= 90    pass
   ptw_top    SLVT cells (%)                              4.66     <= 32    pass
   SRAM enables in idle cycles and idle slices            cannot compute    FAIL

The SRAM enables could not be counted: the script's netlist simulation of both final netlists failed
the bench (``fill_valid`` during core reset, and ``ring_out_valid`` while the ring node is in
reset), though sign-off's gate-level simulation of the same top passed. The script's cell models
have no delay, and the top's netlist puts a clock tree in front of every register; a race behind
that tree is the first suspect, but it was not examined, and the figure is not claimed.

Flat timing (``make flat-timing``, both netlists and sign-off's parasitics, one session a corner), run
after the second whole run below, so that it compares with the top's own report:

.. code-block:: text

   SS slack (ps)             setup     hold        FF slack (ps)             setup     hold
   flat, whole design       -126.6   -129.9        flat, whole design         73.6    -82.6
   flat, across slices        46.7    -45.2        flat, across slices       349.0    -45.8
   flat, inside slices         4.0     16.4        flat, inside slices       418.2      6.1
   ptw_slice own               4.0     16.4        ptw_slice own             207.2      6.1
   ptw_top own              -153.0    -86.1        ptw_top own                41.1    -71.4

The script fails, as it must, on the negative slack. Inside the slices the flat figures equal the
slice's own. Flat hold on the whole design is 44 ps worse than the top's own at SS, and across the
slices' boundary it misses by about 45 ps at both corners, which the top's own run, timing the slices
by their views, does not show.

Second whole run
----------------

``signoff run signoff/ptw_top.toml --record -j 8``, with the crossings listed and the pending rows
above, beside the slice's repeated run:

.. code-block:: text

   SIGNOFF FAIL ptw_top (not signed off): 21 passed; failed: levels; open: routing, ir, drc, slack,
   clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

The two runs started together, and the top's levels check found no report of the slice's, which its
own run was rewriting. ``signoff run --only levels`` afterwards read the slice's finished run and
gave OPEN (the slice's IR row), so no check of the top is left failing that is not listed.
``runs/signoff.csv`` now holds the top's figures.
