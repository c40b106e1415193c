Integration
===========

PUMICE-PTW is delivered as one hardened block, ``ptw_top``, which contains
the four ``ptw_slice`` instances. You place it as a single macro of
299.592 x 265.680 um in ASAP7. It routes signals on M1 to M7, keeps M8 and M9
for its power grid, takes its supply from bumps over the whole block, and
runs on two asynchronous clocks. The ports and their transfer rules are
specified in :doc:`interface`, and this page gives what you need to place,
time, power and test the block.

The design is not signed off. The views are those of the best routed
databases, and every open item is listed at the end of this page with its
figure. Each figure below names the run that made it:

* "Top eighth pass" is the top's sign-off run of
  :doc:`/runs/2026-12-22-eighth-pass`, built with the slice by one
  ``make signoff`` in an empty build folder; release 1.0 is cut from it. The
  open items below and the tables that name it refer to it; tables that name
  an earlier pass were not measured again on it.
* "Top fifth pass" is the top's sign-off run of
  :doc:`/runs/2026-12-21-fifth-pass` on the working build at commit
  ``dabf200``, built on the signed-off slice. It is the build that the open
  items below and the timing figures of this page refer to where they name
  it; tables that name an earlier pass were not measured again on it.
* "Top fourth pass" is the top's sign-off run of
  :doc:`/runs/2026-12-21-fourth-pass` on the working build at commit
  ``94cee73``, built on the signed-off slice. The tables that name the third
  pass were not measured again on it.
* "Top third pass" is the top's sign-off run of
  :doc:`/runs/2026-12-21-third-pass` on the working build. That top was built
  on an earlier slice database, which no slice run of its own judged.
* "Slice third pass" is the slice's sign-off run on the database of commit
  ``5a81424`` (run v4 of the same record), which passed every check.
* "Top second pass" is the top's sign-off run of
  :doc:`/runs/2026-12-21-top-second-pass`, for figures that the third pass
  did not measure again.
* "Flat timing" is ``make flat-timing`` on the top third pass's sign-off
  folders and the slice database that the top was built on.
* "Database" figures were read from the top third pass's ``final.odb`` and
  the slice's LEF abstract.

Views
-----

``make handoff`` writes the views of each level into
``build/handoff/ptw_top`` and ``build/handoff/ptw_slice``. You need only the
top's views to use the block. The slice's views are for flat timing and for
a parent that places the slice on its own.

.. list-table:: Hand-off views, each level
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Corners or cases
     - Notes
   * - GDS
     - one
     - The top's layout contains the slices' layout. The SRAM cells are
       empty, because the kit's arrays have no layout.
   * - LEF abstract
     - one
     - Pins, obstructions and the M9 supply pins.
   * - Liberty timing view
     - SS, TT, FF
     - Written from the routed design with its extracted parasitics, from
       constraints without the boundary driver. Every input pin carries
       the standard cells' slew limit (``max_transition`` of 320 ps), and
       the outputs take it as the library default, so your repair and
       sign-off judge the wires that you bring to the block's pins.
   * - Netlist
     - one
     - Verilog, without taps and fill.
   * - SPEF
     - SS, TT, FF
     -
   * - SDC
     - ``func``, ``shift``
     - The port delays resolved against the mean clock arrival at the
       block's registers (see Clocks and port budgets).
   * - Timing reports
     - each mode and corner
     -
   * - Power reports
     - ``full_load``, ``partial_load``, ``idle``
     - Typical corner, activity from the testbench on the routed netlist.
   * - IR result
     - ``full_load``
     - Static drop on VDD and VSS.

Outline and pins
----------------

The die is 299.592 x 265.680 um and its core 298.728 x 261.360 um, inset by
0.432 um at the west and east edges and by 2.16 um at the south and north
edges. Every signal pin is on a die edge. Each compute-unit port's registers
stand in a band of the spine's west edge, port 0 to the south, and the
placement stage places the pins level with their registers, so the miss and
fill pins of one port stand together and the bits of a bus are not in index
order along the edge. The per-pin places are in the LEF.

.. list-table:: Top pins by edge (hand-off LEF, top eighth pass)
   :header-rows: 1
   :widths: 10 40 10 18 22

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``miss_valid``, ``miss_ready``, ``miss_vpn``, ``miss_tag``
     - 672
     - M6
     - y 7.8 to 237.1
   * - West
     - ``fill_valid``, ``fill_tag``, ``fill_ppn``, ``fill_size``,
       ``fill_perm``, ``fill_fault``
     - 800
     - M6
     - y 1.2 to 231.7
   * - East
     - ``l2_req_*``, ``l2_rsp_*``
     - 578
     - M6
     - y 71.9 to 150.4
   * - South
     - ``pass_in``
     - 544
     - M5 (290), M7 (254)
     - x 132.0 to 172.9
   * - North
     - ``pass_out``
     - 544
     - M5 (301), M7 (243)
     - x 134.3 to 173.4
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``
     - 36
     - M7
     - x 151.0 to 172.6
   * - North
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``
     - 4
     - M5
     - x 145.3 to 161.8
   * - North
     - ``scan_in``, ``scan_out``
     - 96
     - M5 (70), M7 (26)
     - x 123.0 to 177.0

Every miss, fill and L2 port has a buffer at its pin, in a 6.048 um strip
along the west or east edge. A second buffer stands at the spine's edge level
with the pin, and the wire between the two crosses a slice on M6 without
repeaters. Both are inserted as ``BUFx4_ASAP7_75t_R`` and may be resized by
repair. Your routing must stay off the block, because its
signals use M1 to M7 and its grid M8 and M9 over its whole area.

Clocks and port budgets
-----------------------

``core_clk`` runs at 1111 ps in ``func`` and at 10 ns in ``shift``.
``ring_clk`` runs at 10 ns in both modes and is asynchronous to
``core_clk``. Each port budget below is the delay outside the block, and it
counts from the mean clock arrival at the block's registers, not from the
clock pin. Your clock must therefore reach the registers that drive and
capture these ports at the same time as the block's registers, which means
that the block's clock pins must be driven earlier than your registers by
the insertion delay in the table.

.. list-table:: Clock insertion delay, mean arrival at the registers (ps)
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Clock pin
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` of ``ptw_top``
     - 578.5
     - 420.8
     - 335.5
     - Top eighth pass
   * - ``ring_clk`` of ``ptw_top``
     - 144.5
     - 105.5
     - 85.8
     - Top eighth pass
   * - ``core_clk`` of ``ptw_slice``
     - 357.4
     - 261.7
     - 210.5
     - Slice third pass

The port registers should stand within 55.6 ps (5% of the period) of the
mean. In the top third pass 49 of 3,242 ``core_clk`` port registers are
further off at SS (up to 60.8 ps), 5 at TT and 8 at FF, which is listed
below. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driving them and outputs with a 10 fF load, so you must
drive no weaker and load no more. Every input has 0 ps of external hold.

.. list-table:: Port budgets and slack (ps, top third pass)
   :header-rows: 1
   :widths: 30 10 12 10 18 20

   * - Ports
     - Clock
     - Budget, ``func``
     - Budget, ``shift``
     - Worst setup slack, SS
     - Worst hold slack
   * - ``miss_valid``, ``miss_vpn``, ``miss_tag`` (in)
     - core
     - 600
     - 5000
     - -90.9 (``miss_valid``)
     - -2.8 at FF (``miss_tag``)
   * - ``miss_ready`` (out)
     - core
     - 600
     - 5000
     - -9.5
     - +123.3 at FF
   * - ``fill_*`` (out)
     - core
     - 600
     - 5000
     - +87.9
     - +77.5 at FF
   * - ``l2_req_ready``, ``l2_rsp_*`` (in)
     - core
     - 420
     - 5000
     - -17.7 (``l2_rsp_id``)
     - +3.2 at FF
   * - ``l2_req_valid``, ``l2_req_line``, ``l2_req_id``, ``l2_rsp_ready``
       (out)
     - core
     - 420
     - 5000
     - +67.8
     - +104.0 at FF
   * - ``pass_in`` (in)
     - core
     - 500
     - 5000
     - +49.4
     - +20.4 at FF
   * - ``pass_out`` (out)
     - core
     - 500
     - 5000
     - +149.9
     - +116.7 at FF
   * - ``ring_in_*`` (in)
     - ring
     - 4000
     - 4000
     - +5294.4
     -
   * - ``ring_out_*`` (out)
     - ring
     - 4000
     - 4000
     - +5669.7
     - +107.3 at FF
   * - ``scan_in``, ``scan_out``
     - core (bits 46:0), ring (bit 47)
     - 300
     - 5000
     -
     - +22.1 at FF (``scan_in``)

The slack figures are those of each endpoint's worst path in sign-off's
timing. The requirements budget no scan port. The 300 ps in ``func`` only
keeps the chain wires buffered, because ``scan_en`` holds the chains in that
mode. The resets have no budget. Each is bounded by one period of its own
clock from the pin, with no hold check.

The input ports meet hold in the top third pass except ``miss_tag[35]``,
which misses by 2.8 ps at FF. A minimum input delay of 5 ps on ``miss_tag``
covers it until the hold row below is closed. The other hold misses are
inside the block (worst -23.1 ps at SS, mostly scan shift paths). The
``miss_ready`` setup miss comes from the core reset synchronizer, which
gates all sixteen ports' ``miss_ready``.

Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Assertion
     - Release
     - Requirement on you
   * - ``core_rst_n``
     - Asynchronous. ``miss_ready`` and ``l2_rsp_ready`` fall at once.
     - At the second rising edge of ``core_clk`` after the pin rises
     - ``core_clk`` must run while it is asserted, because every other flop
       has a synchronous reset. The neighbouring L2 block and the L1 TLBs
       must be reset with it.
   * - ``ring_rst_n``
     - Asynchronous
     - At the second rising edge of ``ring_clk`` after the pin rises
     - ``ring_clk`` must run while it is asserted.

You bring the block up in this order, which the testbench uses:

1. Assert both resets with both clocks running.
2. Release ``ring_rst_n``, then ``core_rst_n``.
3. Write ROOT over the ring. ``miss_ready`` rises on every port at the edge
   that sets ``root_valid``, and the block takes no miss before it.

After that, either reset can be applied alone at any time, and
:doc:`interface` (section Resets) gives the outcome at every port. The bench
holds the core reset for 25 to 200 ``core_clk`` cycles in ``func``. Shorter
functional resets have not been simulated.

The L2 must be reset by ``core_rst_n`` so that no return arrives for a read
issued before the reset. Walk indices are reused after a reset, and an
older return with the same ``l2_rsp_id`` would be taken as a new walk's line
(:doc:`design_review`, finding D8). The testbench's L2 model drops its
reads on a core reset, and the block relies on it.

Pass-through
------------

The neighbouring L2 block's 544-bit bus enters on ``pass_in`` at the south
edge and leaves on ``pass_out`` at the north edge exactly two ``core_clk``
cycles later. A bit sampled at edge n is on ``pass_out`` after edge n+1, so
your register at the north edge takes it at edge n+2. Both stages run on
``core_clk`` and have no reset. Bit 543 is the bus's valid bit.
It is registered every cycle, and it enables the clock of the 543 data flops
of each stage, so the data bits hold their last value while it is 0, also
during a core reset. ``pass_out[543]`` is therefore defined two cycles after
the bus's own block defines ``pass_in[543]``, and not before.

In the routed top both stages stand in the spine's southern half
(y = 5.4 to 121.8 um, database), and ``pass_out`` is driven from there to the
north edge through buffers. The 544 output buffers at the north edge are
where the top's IR drop is worst.

Power and IR
------------

The block has one supply pair, VDD and VSS, with no power switching. It
takes them through its M9 straps, which are its supply pins. Each bump
column has two straps of its net, 4 um wide, with centres 5 um either side
of x = 49.796 + 50k um for VDD (five columns) and x = 24.796 + 50k um for
VSS (six), over the core's height (the grid of commit ``94cee73``, top
fourth pass). The bump grid is
centred on the die, with a VDD column on its centre line (x = 149.796 um)
and the top VSS row's pads reaching the north edge. The IR runs feed the
block at the bumps of this plan, with ideal supplies there.

.. list-table:: Bump plan
   :header-rows: 1
   :widths: 15 45 15 25

   * - Net
     - Centres (um)
     - Bumps
     - Pad
   * - VDD
     - x = 49.796 + 50i, y = 32.68 + 50j (x 49.796 to 249.796, y 32.68 to
       232.68)
     - 25
     - 16 um, over a VDD M9 strap
   * - VSS
     - x = 24.796 + 50i, y = 57.68 + 50j (x 24.796 to 274.796, y 57.68 to
       257.68)
     - 30
     - 16 um, over a VSS M9 strap

.. list-table:: Power at TT, 0.7 V
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - Top's own cells and arrays at full load
     - 32.6 mW
     - Top third pass
   * - One slice at full load, cells and SRAM
     - 48.1 mW
     - Slice third pass
   * - Whole block at full load
     - 225.0 mW
     - derived, 32.6 + 4 x 48.1 mW
   * - Supply current at full load
     - 321 mA
     - derived, 225.0 mW / 0.7 V
   * - Supply current at 1.25 times full load
     - 402 mA
     - derived
   * - Mean current a VDD bump at full load
     - 12.9 mA
     - derived, 25 bumps

.. list-table:: Standard-cell power by workload at TT (mW, top second pass)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - ``full_load``
     - ``partial_load``
     - ``idle``
   * - ``ptw_slice``
     - 6.95
     - 7.06 (the loaded slice)
     - 0.24
   * - ``ptw_top``
     - 21.56
     - 2.84
     - 2.40
   * - Block, four slices and the top
     - 49.36
     - 10.62 (idle slices estimated)
     - 3.37

The static IR limit is 3% a rail at 1.25 times full-load power, which is
2.4% at full load. The block's IR runs count it from the bumps and share
all of it between the two levels, so any drop in your package and bumps
comes on top and must be held in your own budget.

.. list-table:: IR drop at full load
   :header-rows: 1
   :widths: 14 24 12 12 20 18

   * - Level
     - Share, measured from
     - VDD
     - VSS
     - Worst point
     - Run
   * - ``ptw_top``
     - 1.8%, the bumps to the slice pins and its own cells
     - 1.39%
     - 1.58%
     - VDD at ``pass_out``'s output buffers, (154.2, 263.3) um; VSS at an
       input buffer by the south edge, (158.1, 3.2) um
     - Top fourth pass
   * - ``ptw_slice``
     - 0.6%, the M6 crossings to its cells
     - 0.499%
     - 0.476%
     - tag array ``g_tag[0]``, (9.5, 70.1) um
     - Slice third pass

Both levels meet their shares. The top's run loads each slice with the
slice's own full-load power, drawn where the top's M6 straps cross the
slice's M5 pins: 225.5 mW in all (top fourth pass). The top third pass, built
on a slice that no slice run judged, loaded the slices with nothing and read
1.785% and 2.12%; the top second pass, with the slices loaded and the
earlier grid, dropped 3.67% on VDD and 2.77% on VSS.

Scan and test
-------------

The block has 48 scan chains, each of one clock, so no lock-up latch is
needed. Shift runs at 100 MHz on both clocks. The four reset synchronizer
flops are not scanned. ``make check-scan-top`` shifted through every chain
of the final netlists of the top second pass (48 chains, 29,171 flops).

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 30 15 10 25

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock
     - Chains
     - Flops a chain
   * - 8:0
     - ``u_slice_nw``
     - ``core_clk``
     - 9
     - 617 or 618
   * - 17:9
     - ``u_slice_sw``
     - ``core_clk``
     - 9
     - 617 or 618
   * - 26:18
     - ``u_slice_ne``
     - ``core_clk``
     - 9
     - 617 or 618
   * - 35:27
     - ``u_slice_se``
     - ``core_clk``
     - 9
     - 617 or 618
   * - 46:36
     - ``ptw_top``
     - ``core_clk``
     - 11
     - 621 or 622
   * - 47
     - ``ptw_top``, ring node
     - ``ring_clk``
     - 1
     - 107

.. list-table:: Test controls
   :header-rows: 1
   :widths: 16 12 12 60

   * - Port
     - ``func``
     - ``shift``
     - Effect at 1
   * - ``test_mode``
     - 0
     - 1
     - Bypasses both reset synchronizers, so the reset pins reach the flops
       directly and act at the next rising edge of each clock (one
       ``core_clk`` edge later inside the slices).
   * - ``scan_en``
     - 0
     - 1
     - Selects the scan input of every flop and forces every clock gate on.

Clock-domain crossings
----------------------

The only crossings are inside the block, between the ring node on
``ring_clk`` and the control unit on ``core_clk``. Every port is sampled and
driven on its own clock (the ring ports and ``scan_in[47]``,
``scan_out[47]`` on ``ring_clk``, every other on ``core_clk``), so you add no
synchronizer at the boundary. Sign-off found 1,191 crossings in the top, all
listed by register name, and none in the slice (top third pass, slice third
pass).

.. list-table:: Crossings in ``ptw_top``
   :header-rows: 1
   :widths: 32 18 22 28

   * - Signal
     - Direction
     - Scheme
     - Constraint
   * - Request
     - ring to core
     - two-flop synchronizer
     - ``set_max_delay 1111`` with ``-ignore_clock_latency``, no hold check
   * - Address and write data
     - ring to core
     - held until the acknowledge returns
     - as above
   * - Acknowledge
     - core to ring
     - two-flop synchronizer
     - as above
   * - Response data
     - core to ring
     - held until the request falls
     - as above
   * - ``core_rst_n``, ``ring_rst_n``
     - pin to each domain
     - reset synchronizer, asynchronous assertion
     - one period of the domain's clock, no hold check

Placing the slice on its own
----------------------------

The top is the slice's parent, and a parent that places ``ptw_slice``
directly must give it what the top gives it. The slice is 115.992 x
125.280 um, routes signals on M1 to M5, and has every signal pin on its east
edge on M4 (database). The line return (``line_valid``, ``line_walk``,
``line_data``, ``line_credit``) and ``rd_credit`` take y = 6.0 to 55.9 um,
and every other pin y = 56.0 to 89.2 um. Its supply pins are 58 VDD and 58 VSS
M5 straps, 0.12 um wide over its full height, a pair every 2.16 um and every
1.08 um over the west column of arrays (x below 16.4 um).

* Feed the M5 straps at least as densely as the top, whose M6 straps cross
  them every 5.4 um a VDD and VSS pair. The slice's 0.499% was measured at
  those crossings (slice third pass).
* Drive its ``core_clk`` pin early by the slice's insertion delay in the
  table above, so that its registers line up with yours.
* Keep to its port budgets, 500 ps on its inputs and 700 ps on its outputs
  against its mean clock arrival, with a ``BUFx4_ASAP7_75t_R`` driver and a
  5 fF load. Every slice input goes to a register, or to its root clock-gate
  enable, and every output comes from one.
* Give it the synchronized core reset, as the top does, because the slice has
  no reset synchronizer.

Typical-only SRAM views
-----------------------

The kit gives the five SRAM masters a typical Liberty view and an abstract
only. These figures rest on them and are estimates:

* every setup and hold slack on a path through an SRAM, which takes a 10%
  derate at every corner, and the SRAMs' minimum period,
* the slices' timing views, which contain their SRAM paths,
* SRAM power, which comes from the typical view plus the requirements'
  1.5 mW an array (3 mW for the 64x256), and with it the total power and
  both IR results,
* DRC and LVS, which take the arrays as black boxes by their LEF pins.

The GDS has empty cells for the arrays, so you must merge the real arrays'
layout, and time and power the block again with their real views.

Open items
----------

.. list-table:: Open items
   :header-rows: 1
   :widths: 30 38 32

   * - Item
     - Figure and run
     - Pending row
   * - Top data slew
     - 9 pins over 320 ps at SS, worst 365.4 ps at ``output2510/A``; 5 at
       TT, none at FF, on port wires that run along the channel between the
       slices on M2 (top eighth pass, case L22)
     - ``ptw_top:electrical:slew/*``

The views of release 1.0 (:doc:`release`) come from the eighth pass
(:doc:`/runs/2026-12-22-eighth-pass`), built on slice views that carry the
cells' slew limit at the slices' pins. Its top meets setup and hold at every
corner (+7.4 ps of setup and +15.6 ps of hold at SS, +11.4 ps of hold at FF);
its IR drop with the slices' current (1.42% on VDD, 1.57% on VSS), clock
slew, port skew, routing, DRC and LVS pass. Flat timing reads +31.3 ps of
setup and +30.2 ps of hold across the slices' boundary at SS, and +379.4 ps
and +25.0 ps at FF; the whole design timed flat reads +7.4 / +15.6 ps at SS
and +173.7 / +7.2 ps at FF (``make flat-timing`` on the eighth pass's
sign-off folders). The nine slew misses lie on wires inside the block,
between the buffers at the die's west and east edges and the spine, behind
the pins' own buffers, so the way you drive or load the pins does not change
them.
:doc:`design_review`, section Cases found
later, gives the cause of each layout, timing and crossing item and the fix
where one exists.
