Crossing registers named through synthesis
==========================================

The top's ``[[crossing]]`` entries named the ring handshake's registers by the numbers that one synthesis gave
them (``_38017_``, ``_36465_`` and 107 more), because synthesis flattens the design and the registers of
``ptw_sync``, ``ptw_reset_sync``, ``ptw_ring_node`` and ``ptw_control`` kept no names of their own. Any change
of the netlist renumbered them, and the entries would then have named other registers or nothing.

Cause and fix
-------------

Yosys names a flop's cell after nothing once ``proc`` has run, and ``write_verilog`` numbers it. Renaming the
flops before technology mapping (``rename -wire``) changed what ABC mapped, from 21,723 to 22,312 cells. The
synthesis script now reads, before ``dfflibmap``, the wire that each flop of those four modules drives, and
renames the mapped cells after it just before the netlist is written (``request_reg``, ``request_data_reg[5]``,
``u_control.u_request_sync.stage1_reg``). No other cell changes name, so the rest of the netlist is untouched.
The placement stage's scan swap recreates each flop under its own name, so the names reach the final database.

The entries now read ``["request_reg", "acknowledge_reg"]`` for the synchroniser and
``["request_write_reg", "request_addr_reg", "request_data_reg", "response_data_reg"]`` for the qualified data;
a bus name covers every bit. The ring chain now ends on ``request_addr_reg[0]``, so ``scan_out[47]`` is no longer
listed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - cells, slice / top (``synth_stat.txt``)
     - 25,541 / 21,723
     - 25,541 / 21,723 (both reports byte-identical)
   * - slice netlist
     - 
     - byte-identical (none of the four modules is in the slice)
   * - top netlist without the rename step
     - 
     - byte-identical to the netlist before
   * - named flops
     - 0
     - 229, all present in ``5_place.odb`` and ``6_cts.odb``
   * - crossings, new names, clock-tree database of the new netlist
     - 
     - PASS, 5 of 5 items, the same 1,191 crossings as the second pass's whole run
   * - crossings, ``acknowledge_reg`` removed from its entry
     - 
     - FAIL, 3 of 5 items

The check was run with ``signoff run ... --only crossings`` on a copy of the configuration whose ``odb`` named
the clock-tree database of the new netlist, with finish's net renaming applied, because sign-off searches the
final netlist for the crossings and ``--early`` does not run this check. The failing copy printed::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: acknowledge_reg (core_clk) to
   u_ring_node.u_acknowledge_sync.stage1_reg (ring_clk)

The routed database with the new names is the top's third pass (:doc:`2026-12-21-third-pass`), whose sign-off
run checks the entries in full. The ring node's state flops get no name, because the FSM recoding drops their
source; no entry needs them.
