Seventh pass: hold margins split by path
========================================

The sixth pass (:doc:`2026-12-22-sixth-pass`) delayed every hold path on the top's final global route to 35 ps of
slack, and its detailed route did not converge among 416 congested gcells beside the slices' pins. This pass keeps
35 ps for the input ports' paths, which missed at the fifth pass's sign-off, and gives every other endpoint 20 ps,
which had closed the fifth pass's shift paths. The top was rebuilt from synthesis in the clean clone by
``make signoff`` at commit ``f8941c2``. Stage figures are from the flow's logs and from timer sessions on copies of
the saved databases, sign-off figures from ``signoff run``.

Delay cells on the sixth pass
-----------------------------

The sixth pass's global route database held 16,039 delay cells (``port_hold_*``). By the pin that each drives:

.. list-table::
   :header-rows: 1

   * - Load of the delay cell
     - Cells
   * - scan input (``SDFHx1/SI``)
     - 6,264
   * - data input (``SDFHx1/D``)
     - 4,760
   * - another delay cell
     - 4,890

Most cells served scan shift paths, and almost a third stood behind another delay cell, added in the second and
third rounds.

Change
------

``route_port_hold_margin`` stays 35 ps, and ``route_hold_margin`` (20 ps) now covers every other endpoint (commit
``f8941c2``). Each endpoint takes the larger shortfall of the two queries.

The stage's log on this pass:

.. code-block:: text

   global_route: 29 congested gcells after the first route
   global_route: 35 congested gcells after the repair route
   global_route: round 1, 7537 hold paths under their margins, 7529 delay cells, 10 taken back for setup
   global_route: round 2, 2011 hold paths under their margins, 2002 delay cells, 21 taken back for setup
   global_route: round 3, 94 hold paths under their margins, 85 delay cells, 1 taken back for setup
   global_route: 93 congested gcells after the final route
   global_route: 157 congested gcells after the slew route
   global_route: wns max -174.3
   route: 103 hold delay cells taken back from failing setup endpoints, 5 kept for hold; setup -72.7 ps,
     hold -21.3 ps on the guides

The stage took 2,378 s, against 3,178 s on the sixth pass, and left 9,616 delay cells and 157 congested gcells,
against 16,039 and 416.

Detailed routing converged this time: 36,012 violations after the first pass, 11,875 and 11,284 after the next two,
1,413 to 680 over the middle passes and none at the end, in 4,669 s at 8 threads. The sixth pass had 5,605 left
after ten passes.

The ECO
-------

The swap ECO on the routed top read, with its own extraction:

.. code-block:: text

   eco: 2038 nets named apart from cells, setup -105.7 ps, hold -15.4 ps
   eco: 905 cells swapped to SLVT, setup -12.5 ps
   eco: 24 hold path drivers slowed, setup -12.5 ps, hold -15.4 ps
   eco_route: before, slow, setup -12.3 ps (4, total -27.9), hold -2.0 ps (2, total -2.2), slew 476.59 ps (11)
   eco_route: before, typical, setup 112.0 ps (0, total 0.0), hold -6.4 ps (2, total -11.2), slew 370.62 ps (3)
   eco_route: before, fast, setup 171.5 ps (0, total 0.0), hold -12.8 ps (7, total -46.7), slew 354.56 ps (1)

The routed ECO then sized seven drivers for slew and stopped on the eighth net with RSZ-3003
(``insertBufferAfterDriver: Failed to insert buffer after driver for net spine_port4685_net``). That net is the
``miss_tag[37]`` port wire, whose input buffer it had already sized to ``BUFx24`` (337.7 ps left against a target
of 304 ps), so the net went on to the buffer step. The stage ended there, and ``make signoff`` in the clean clone
wrote no GDS for the top and ran neither the top's sign-off nor the scripts that read it. The slice's sign-off, run
beside the top's build, read SIGNOFF PASS again (29 passed).

The stage now leaves a net that the resizer refuses to buffer to sign-off and goes on (commit ``fb05ae2``). The
clean clone's ``make signoff`` was started again from the swap ECO at that commit.

Delay cells sized by the margin
-------------------------------

A timer session on the global route database listed the failing setup endpoints with ``[$path_end slack]``, which
printed -0.0 for paths that ``report_checks`` gave at -156.6 ps: a path end gives its slack in seconds. The stage
subtracted that figure from the margin in picoseconds, so every shortfall read as the margin itself, and every cell
was sized by the margin alone. On this pass each input port's path took an HB4 and every other path an HB3 (the
fifth pass's 20 ps took HB1 everywhere and the sixth pass's 35 ps HB2). The worst setup path at global route carried
two HB4 cells, 234 ps at SS, on the ``miss_tag[37]`` input:

.. code-block:: text

   input554/Y (BUFx4_ASAP7_75t_R)           63.8  1255.4
   spine_port4697/Y (BUFx4_ASAP7_75t_R)    268.8  1524.2
   port_hold_132/Y (HB4xp67_ASAP7_75t_R)   117.5  1641.8
   port_hold_7921/Y (HB4xp67_ASAP7_75t_R)  116.4  1758.2
   slack (VIOLATED)                                -156.6

The same stage, with the slack converted to picoseconds, was run on a copy of this pass's clock tree database in a
scratch folder and judged at global route:

.. list-table::
   :header-rows: 1

   * - Global route
     - Sized by the margin (this pass)
     - Sized by the shortfall
   * - delay cells in rounds 1, 2 and 3
     - 7,529, 2,002 and 85
     - 7,532, 1,857 and 124
   * - congested gcells after the final and slew routes
     - 93 and 157
     - 88 and 142
   * - setup WNS and TNS (ps)
     - -174.3 and -3,152.0
     - -104.5 and -1,468.8
   * - hold WNS on the guides, before the clock nets are straightened (ps)
     - -17.7
     - -19.9

The fix is in the stage (commit below), and the route stage's take-back, which compared ``get_property``'s
picoseconds with 5e-12, now keeps 5 ps of hold as its comment says. Neither was built beyond global route in this
session; the top of this pass, still being built at commit ``fb05ae2``, carries the cells sized by the margin.

Hold on the final guides
------------------------

With the straightened clock nets, six endpoints missed hold on the saved guides, five of them scan inputs:

.. code-block:: text

   -21.3 _36442_/SI   -11.3 _39149_/SI   -7.9 _36770_/SI   -7.8 _39029_/SI   -5.6 _33975_/SI   -3.3 _38881_/D

The worst is a shift path from a register on the return state's gated clock (280.5 ps at FF) to one on the port
registers' trunk (389.3 ps), which the clock stage's HB4 already delays. The straightening of
``clknet_0_core_clk_top_regs`` and its leaf comes after the delay cells, so they were sized on the earlier clocks.

What was not done
-----------------

- When this record was written, the routed ECO, the stream, the top's sign-off, flat timing, the clock report,
  power and the scripts on the final netlists had not been run on this pass. The top is not signed off.
- The corrected delay cell sizing and take-back were judged at global route only.
