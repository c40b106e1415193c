Slice at the 54% outline
========================

The slice was built again from synthesis with ``make handoff-slice`` at the outline that the
:doc:`2026-12-20-rtl-freeze` record gives for 54%, with each array's clock pin on a buffer of its
own, and with a third step in the ECO stage for the port registers' clock skew. The first sign-off
run (:doc:`2026-12-20-first-signoff`) had failed the slew of one clock leaf that carried two arrays'
clock pins.

Build
-----

The floorplan now sizes the core with a cell growth of 1.25 over the synthesized area (1.20
before), which the first routed slice measured: 111.672 x 120.960 um of core (517 sites) in a
115.992 x 125.280 um outline.

.. code-block:: text

   flow: ptw_slice cts took 163.56 s              [INFO RSZ-0032] Inserted 270 hold buffers.
   flow: ptw_slice global_route took 166.64 s     global_route: 0 congested gcells; wns -0.5, hold +9.7
   flow: ptw_slice route took 1987.39 s
   eco: before, setup -45.7 ps, hold 8.0 ps, 0 slew and capacitance violations
   eco: 228 cells swapped to SLVT, setup 4.0 ps
   eco: 194 hold path drivers slowed, setup 4.0 ps, hold 6.1 ps
   eco: 622 port registers, mean clock arrival 389.8 ps, 8 delay buffers sped up
   check_floorplan: utilization 54.1% (cells 4650 um2, macros 2656 um2, core 13508 um2)
   check_floorplan: threshold flavours R 1860 L 27734 SL 262, SLVT 0.9%

Port register skew
------------------

The whole sign-off run on this build before the port-skew step (17:27) passed the clock slew, and
failed the port registers' skew at SS by 3.4 ps: ``_46199_``, the registered reset input, took its
clock at 419.4 ps against a mean of 360.4 ps (bound 55.55 ps). It hangs on the register tree, which
the tree builder delays behind a chain of 21 delay buffers (about 14.7 ps each) to meet the gated
registers. The ECO stage now swaps the delay buffers ahead of each port register that comes more
than 40 ps after the mean (in its own session's timing) to SLVT, nearest the register first; eight
went. ``signoff run --only clocks`` on the result then passed the port skew, and reported that
nothing fails under the pending clock-slew row any more, so the row was removed.

Whole sign-off
--------------

``signoff run signoff/ptw_slice.toml --record`` on this build, func and shift, SS, TT and FF:

.. code-block:: text

   SIGNOFF OPEN ptw_slice (not signed off): 26 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The IR drop is unchanged and stays in ``signoff/pending``. ``runs/signoff.csv`` holds the run's
figures: setup +4.0 ps, hold +6.1 ps, 48.1 mW at TT, die 14,531.5 um2.

The slice's GDS was streamed again when the finish stage's inputs were touched after a flow change
that left its database as it was, and the top's run then found that no run of the slice's own had
judged that file. ``signoff run signoff/ptw_slice.toml -j 6`` was repeated on it:

.. code-block:: text

   SIGNOFF OPEN ptw_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
