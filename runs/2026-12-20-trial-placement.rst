Top trial placement
===================

The top synthesized with the slices as black boxes (21,720 cells), floorplanned and placed
globally with the port pins ignored. Its placement stage then failed in detailed placement:

.. code-block:: text

   [INFO RSZ-0027] Inserted 1773 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 1465 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0038] Inserted 6445 buffers in 2888 nets.
   [INFO DPL-0035]  wire5057
   [ERROR DPL-0036] Detailed placement failed.

The miss and fill ports stand on the west edge and the L2 port on the east edge, so each of
their nets crosses a slice, about 113 um, between its port buffer and the spine. ``repair_design``
split these long nets and put its buffers on the Steiner points, most of them over the slices,
where there are no rows. A second run that let the legalizer move cells up to 140 um
(``-max_displacement {140 40}``) had not finished after 21 minutes and was stopped.

The fix follows the plan, which carries these ports over the slices on unbuffered M6. Each west
and east port now gets a pair of ``BUFx4`` buffers: one at its pin in the port strip
(``buffer_ports``) and one at the spine's edge level with the pin (``insert_buffer``,
``flow/ptw_top/ports.tcl``). The wire between the two is set ``dont_touch``, so repair leaves it
alone and buffers only inside the spine (2,050 such wires). A miss input then reaches the spine
about 200 ps after its pin (``input661`` 64.6 ps, ``spine_port4772`` with the wire 139.4 ps, on the
placement's wire estimate), inside the 476 ps that the port budget leaves.

The first legalization with this fix placed every cell but failed the row check on 130 taps in
the channels between the slices (``DPL-0004 Placed in rows check failed (130)``). The channels
had rows under a placement blockage, and ``tapcell`` ignores blockages. The floorplan now cuts
the channels' rows and keeps their spine and strip parts, which leaves 487 taps instead of 630.

.. list-table::
   :header-rows: 1

   * - run
     - repair buffers
     - legalization
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - before
     - 6,445 in 2,888 nets
     - failed, DPL-0036
     - not reached
     - not reached
     - not reached
   * - port wire pairs, channel rows cut
     - 2,667 in 1,100 nets
     - legal, max displacement 31.8 um
     - -49.45
     - -257.08
     - 31.76

The timing is at the slow corner with ideal clocks, 5% OCV and 35 ps of setup uncertainty, with
the slices as their placed timing views. Repair had reached +0.02 ps before legalization, so
legalization cost about 50 ps. Its cause and the electrical violations of this run are taken up
in :doc:`2026-12-20-top-legalization`. The global route of this placement was stopped after
13 minutes, so its congestion was not seen.
