Integration
===========

PUMICE-PTW is delivered as one hardened block, ``ptw_top``, which contains
the four ``ptw_slice`` instances. You place it as a single macro of
299.592 x 265.680 um in ASAP7. It routes signals on M1 to M7, keeps M8 and M9
for its power grid, takes its supply from bumps over the whole block, and
runs on two asynchronous clocks. The ports and their transfer rules are
specified in :doc:`interface`, and this page gives what you need to place,
time, power and test the block.

Both levels are signed off, and the top's views are handed over from the top
thirteenth pass. Each figure below names the run that made it:

* "Top thirteenth pass" is the top's sign-off run of
  :doc:`/runs/2026-12-24-thirteenth-pass`, with the flow files of commit
  ``f5f0538``, on the slice of the twelfth pass; it read SIGNOFF PASS.
  ``make handoff-top``, ``make flat-timing``, ``make clock-report`` and
  ``make integration-figures`` ran on its folders, and the tables that name
  it come from them.
* "Slice twelfth pass" is the slice's sign-off run of
  :doc:`/runs/2026-12-24-twelfth-pass` at commit ``89fd48b``, on the layout of
  commit ``8d2490d``; it read SIGNOFF PASS.
* "Top eighth pass" is the top's sign-off run of
  :doc:`/runs/2026-12-22-eighth-pass`, built with the slice by one
  ``make signoff`` in an empty build folder; release 1.0 is cut from it. The
  tables that name it, or an earlier pass, were not measured again on the
  thirteenth pass.
* "Top fifth pass" is the top's sign-off run of
  :doc:`/runs/2026-12-21-fifth-pass` on the working build at commit
  ``dabf200``, built on the signed-off slice.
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

.. list-table:: Top pins by edge (hand-off LEF, top thirteenth pass)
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
     - 559.4
     - 407.0
     - 323.8
     - Top thirteenth pass
   * - ``ring_clk`` of ``ptw_top``
     - 147.0
     - 107.6
     - 87.9
     - Top thirteenth pass
   * - ``core_clk`` of ``ptw_slice``
     - 351.8
     - 258.2
     - 208.0
     - Slice twelfth pass

The port registers should stand within 55.6 ps (5% of the period) of the
mean. In the top thirteenth pass none of the 3,242 ``core_clk`` port
registers is further off at any corner: the widest is 39.9 ps at SS, 30.2 ps
at TT and 30.0 ps at FF. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driving them and outputs with a 10 fF load, so you must
drive no weaker and load no more. Every input has 0 ps of external hold.

.. list-table:: Port budgets and slack (ps, top thirteenth pass)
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
     - +17.2 (``miss_vpn``)
     - +8.8 at FF (``miss_vpn``)
   * - ``miss_ready`` (out)
     - core
     - 600
     - 5000
     - +87.7
     - +100.9 at FF
   * - ``fill_*`` (out)
     - core
     - 600
     - 5000
     - +55.0
     - +82.6 at FF
   * - ``l2_req_ready``, ``l2_rsp_*`` (in)
     - core
     - 420
     - 5000
     - +21.1 (``l2_rsp_id``)
     - +10.9 at FF
   * - ``l2_req_valid``, ``l2_req_line``, ``l2_req_id``, ``l2_rsp_ready``
       (out)
     - core
     - 420
     - 5000
     - +126.0
     - +108.0 at FF
   * - ``pass_in`` (in)
     - core
     - 500
     - 5000
     - +56.7
     - +20.0 at FF
   * - ``pass_out`` (out)
     - core
     - 500
     - 5000
     - +122.0
     - +105.0 at FF
   * - ``ring_in_*`` (in)
     - ring
     - 4000
     - 4000
     - +5292.0
     -
   * - ``ring_out_*`` (out)
     - ring
     - 4000
     - 4000
     - +5644.5
     - +109.8 at FF
   * - ``scan_in``, ``scan_out``
     - core (bits 46:0), ring (bit 47)
     - 300
     - 5000
     - +102.2 (``scan_in``)
     - +44.9 at FF (``scan_out``)

The slack figures are those of each endpoint's worst path in sign-off's
timing, in ``func``, read by ``make integration-figures``: an input counts
the paths that start at it and an output those that end at it, and
sign-off's table keeps each endpoint's worst path only, so an input's figure
can sit above its true worst. ``ring_in_*`` has no hold path of its own in
that table. The requirements budget no scan port. The 300 ps in ``func``
only keeps the chain wires buffered, because ``scan_en`` holds the chains in
that mode. The resets have no budget. Each is bounded by one period of its
own clock from the pin, with no hold check.

Every port meets setup and hold in the top thirteenth pass, at every mode and
corner, with 0 ps of external hold on the inputs; the block's worst hold is
+7.2 ps at FF and its worst setup +4.4 ps at SS, both inside the block. The
input with the least hold is ``miss_vpn[258]``, +8.8 ps at FF, whose
routed ECO could not delay it further without costing setup.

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
     - 1.44%
     - 1.59%
     - VDD at a ``pass_out`` output buffer, (149.7, 263.3) um; VSS at an
       input buffer by the south edge, (147.3, 2.7) um
     - Top thirteenth pass
   * - ``ptw_slice``
     - 0.6%, the M6 crossings to its cells
     - 0.499%
     - 0.476%
     - VDD at tag array ``g_tag[0]``, (9.5, 70.1) um; VSS at ``g_tag[2]``,
       (9.5, 52.4) um
     - Slice twelfth pass

Both levels meet their shares. The top's run loads each slice with the
slice's own full-load power, drawn where the top's M6 straps cross the
slice's M5 pins: 226.0 mW in all (top thirteenth pass). The route stage of
that pass takes the M2 to M5 supply via stacks out within 2.16 um of the
final global route's congested gcells (644 stacks in the spine); the drop
above is measured with them out. The top third pass, built
on a slice that no slice run judged, loaded the slices with nothing and read
1.785% and 2.12%; the top second pass, with the slices loaded and the
earlier grid, dropped 3.67% on VDD and 2.77% on VSS.

Scan and test
-------------

The block has 48 scan chains, each of one clock, so no lock-up latch is
needed. Shift runs at 100 MHz on both clocks. The four reset synchronizer
flops are not scanned. ``make check-scan-top`` shifted through every chain
of the final netlists of the top thirteenth pass (48 chains, 29,175 flops).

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

No check of the sign-off command fails at either level, and the project's
own scripts pass on the top thirteenth pass's folders. These weaknesses
stand:

* The slices' timing views leave out on-chip variation, because the timing
  model writer ignores the derates: on the eleventh pass the view gave the
  slice's ``core_rst_n`` 39.3 ps more setup slack than the netlist (case
  L26). ``make flat-timing`` passes on the thirteenth pass (+58.2 ps of
  setup and +49.4 ps of hold across the slices' boundary at SS, +392.4 ps
  and +36.5 ps at FF; the whole design +4.4 / +9.6 ps at SS and +209.0 /
  +3.9 ps at FF), so time the block flat with the slices' netlists where
  your margins are thin.
* The views of release 1.0 (:doc:`release`) come from the eighth pass
  (:doc:`/runs/2026-12-22-eighth-pass`), whose top was not signed off (data
  slew, case L22). No release is cut from the thirteenth pass, whose views
  ``make handoff-top`` writes.

:doc:`design_review`, section Cases found
later, gives the cause of each layout, timing and crossing item and the fix
where one exists.
