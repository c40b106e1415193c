Scan shift and four-state simulation
====================================

Two gate-level checks now run on each level's netlist, both in Icarus 13
(``/usr/local/bin/iverilog``). ``scripts/scan_shift.py`` shifts data through
every scan chain and compares each chain with the stitch record
(``build/LEVEL/reports/scan_chains.txt``). ``scripts/four_state.py`` starts a
level from an all-X state, resets it and checks that no control output is
unknown afterwards. ``scripts/checks.mk`` gives the targets, which write to
``build/checks/``:

.. code-block:: text

   make check-scan-slice        CHECK_SLICE_NETLIST=build/ptw_slice/final.v CHECK_SLICE_RECORD=...
   make check-scan-top          CHECK_TOP_NETLIST=build/ptw_top/final.v     CHECK_TOP_RECORD=...
   make check-four-state-slice
   make check-four-state-top

The netlists default to ``build/LEVEL/final.v`` and the records to
``build/LEVEL/reports/scan_chains.txt``. At the top, every ``ptw_slice``
instance is simulated with the slice's own netlist, and the slice's record
gives the lengths of its chains. The runs below were made with
``make -f Makefile -f scripts/checks.mk``, before the Makefile included the
fragment.

Cell models
-----------

The kit ships Verilog models for its RVT cells only. The scripts write them
into the output folder once for each of the L, SL and R flavours, without their
timing sections, and give every flop output a delay of 20 ps. Without that
delay a flop behind a clock gate takes, in the same zero-delay edge, the new
value of a flop on the ungated clock. ``ICGx1_ASAP7_75t_R`` comes from
``sim/cells`` and the arrays from ``sim/macros``. Tap and filler cells get
empty models, and any other cell without a model stops the check.

Scan shift
----------

The bench holds ``scan_en``, ``test_mode`` and both resets at 1, drives
``core_clk`` and ``ring_clk`` from one 100 MHz shift clock, and applies to
each chain its own pseudo-random stream, which changes in one cycle of eight.
A stream with a change every other cycle took the top 4 min 35 s, and this one
2 min 33 s. The run lasts the longest recorded chain plus 256 cycles. For each
chain the script then finds the delays at which ``scan_out`` repeats
``scan_in``, inverted once for each stage. Exactly one delay must fit, and it
must equal the record's length. The first flop named in the record must take
``scan_in`` at the first edge, the last must drive ``scan_out``, and the
measured lengths must add up to the number of ``SDFH`` flops in the netlists.
The slices' port bits come from the ``scan_in`` connections in
``rtl/ptw_top.sv`` (slice ``s`` at bits ``9s+8:9s``).

.. list-table::
   :header-rows: 1

   * - netlist
     - chains
     - scan flops
     - result
     - run time
   * - slice from synthesis, stitched by ``scripts/scan_helper.py`` (``build/scan-helper/ptw_slice/stitched.v``)
     - 9
     - 5,556
     - pass, lengths 617 and 618
     - 23 s
   * - top and four slices from synthesis, stitched likewise (``build/scan-helper/ptw_top/stitched.v``)
     - 48
     - 29,171
     - pass, top chains 621 and 622, ``ring_clk`` chain 107
     - 2 min 33 s
   * - slice placed by the flow, with its record (``build/scan-helper/ptw_slice/5_place.v``), two placement runs
     - 9
     - 5,556
     - pass, lengths 617 and 618
     - 18 s
   * - slice after the clock tree (``build/scan-helper/ptw_slice/6_cts.v``)
     - 9
     - 5,556
     - pass
     - 29 s

The placed and clock-tree netlists were written from ``5_place.odb`` and
``6_cts.odb`` by ``make scan-helper-database-slice`` (with
``SCAN_HELPER_DATABASE=6_cts`` for the second), which copies the record with
them. The target refuses a record newer than the database, as it did once
while a placement was running. The clock-tree stage added 3,953 buffers and
inverters, and every chain kept its length and polarity through them. No top
database with stitched chains existed yet, so the top has been checked only on
the stitched test netlists.

Four-state reset
----------------

The bench starts with no initialization. The reset ports are low from time 0,
``core_rst_n`` for 8 ``core_clk`` cycles and ``ring_rst_n`` for 4
``ring_clk`` cycles, each released on a falling edge of its own clock. The
clocks run at 900 MHz and 100 MHz with an offset of 0.37 ns, and every other
input, ``test_mode`` and ``scan_en`` included, is 0. The longest reset path
(the top's synchronizer, the slice's reset register and the clock gates that
the reset enables) takes three core edges, so 8 cycles leave margin. The
checked outputs are sampled at each rising edge of their clock from the first
edge after release, with no settle time, for 400 core cycles. They were all
known from the third core edge, still in reset.

.. list-table:: Outputs checked
   :header-rows: 1

   * - level
     - outputs
   * - ``ptw_top``
     - ``miss_ready``, ``fill_valid``, ``fill_fault``, ``l2_req_valid``, ``l2_rsp_ready``,
       ``pass_out[543]``, ``ring_out_valid`` (at ``ring_clk``), and ``fill_tag``, ``fill_ppn``,
       ``fill_size``, ``fill_perm``, which the interface requires at 0 after a core reset
   * - ``ptw_slice``
     - ``new_credit``, ``rd_valid``, ``line_credit``, ``done_valid``, ``leaf_fill_valid``,
       ``fault_valid``, ``old_live``

``scan_out`` is left out at both levels, since in ``func`` mode it shows a
chain's last flop, which can be a data flop without reset. Also left out are
the fields that are read only with their valid: ``l2_req_line``,
``l2_req_id``, ``ring_out_data``, ``pass_out[542:0]`` (no reset by design),
and at the slice the read, done, leaf and fault fields, ``done_fault`` and
``done_old`` among them. The script fails if an output is neither checked nor
left out. Both levels passed on the synthesized netlists (6 s and 28 s), on
the stitched test netlists, and the slice also on its placed and clock-tree
netlists, with 406 core edges checked and no unknown sample.

Bad inputs
----------

Each check was run once on a wrong input. ``make demo-checks`` repeats all of
them and passes only when each check fails with the expected message.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - failure
   * - ``demo-scan-skip``
     - slice chain 4 with the scan input of one flop taken from the flop before it
     - ``length 616, record says 617`` and ``the chains measured hold 5555 flops, the netlists 5556``
   * - ``demo-scan-cut``
     - slice chain 4 with one scan input undriven
     - ``257 unknown bits on scan_out after cycle 617; no delay up to 786 reproduces the input``
   * - ``demo-scan-no-record``
     - a record path that does not exist
     - ``stitch record ... is missing``
   * - ``demo-scan-old-icarus``, ``demo-four-state-old-icarus``
     - ``ICARUS=/usr/bin/iverilog`` (version 12)
     - ``no Icarus Verilog 13 or later``
   * - ``demo-four-state-x``
     - the slice with the data input of the flop behind ``rd_valid`` undriven
     - ``UNKNOWN rd_valid = x at core_clk edge 9``, 406 unknown samples

All exited with 1. ``make demo-checks check-helper`` took 4 min 33 s in
all. While the scripts were written, Icarus exited with 0 after a
netlist gave it several hundred syntax errors, so both scripts also fail on
an error line in the compile log or a missing compiled image.

Limits
------

The simulation has no delays, so neither check says anything about hold on
the shift paths, which the ``shift`` mode's timing covers. The array models
treat an unknown enable as off, so an unknown array enable is not seen by the
four-state check. The four-state check covers one reset length and idle
inputs only. The clock named in the sixth field of the record is not
compared with the clock of the flops.

On the routed slice
-------------------

Both checks ran on the routed slice's netlist (``build/ptw_slice/final.v``), whose chains were
reordered by clock leaf after the tree and carry hold buffers and delay cells:

.. code-block:: text

   $ make check-scan-slice
   scan-shift: total measured 5556, scan flops in the netlists 5556
   scan-shift: PASS: 9 chains, 5556 flops, every length as recorded
   $ make check-four-state-slice
   four-state: checked 406 core edges and 42 ring edges, 0 unknown samples
   four-state: PASS: 7 outputs known at each of 406 core edges after reset

The top's netlist was not routed in this pass, so ``check-scan-top`` and
``check-four-state-top`` were not run on it.
