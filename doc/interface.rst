PUMICE-PTW interface
====================

The walker meets the compute units' L1 TLBs on sixteen miss and fill ports at
the west edge, the L2 on one read port at the east edge, and the host on a
register ring at the north edge. The neighbouring L2 block's return bus
crosses it from south to north. This page gives every port of ``ptw_top`` and
of the ``ptw_slice`` partition, the transfer rules, the ring registers, and the
outcome wherever two requests meet on one address or resource. The walk
itself is specified in :doc:`spec`.

Top ports
---------

All ``core_clk`` ports are sampled and driven on its rising edge. The budget
is the external input or output delay in ``func`` mode, taken from the edge
of the port's clock.

.. list-table:: Clock, reset and test ports (north edge)
   :header-rows: 1
   :widths: 16 7 7 14 14 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 900 MHz in ``func`` and 100 MHz in ``shift``.
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low. Asserts asynchronously and is released on
       ``core_clk`` inside the block.
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Ring reset, active low. Released on ``ring_clk`` inside the block.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 bypasses both reset synchronizers, so the reset ports drive the
       flops directly. 0 in ``func``.
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``, ``ring_clk``
     - not budgeted
     - 1 selects shift and forces every clock gate on. 0 in ``func``.
   * - ``scan_in``
     - in
     - 48
     - ``core_clk``, ``ring_clk``
     - not budgeted by the requirements; 300 ps in ``func``, 5 ns in ``shift``
     - Chain inputs. Bits ``9s+8:9s`` go to slice ``s``, bits 46:36 to the
       top's ``core_clk`` chains and bit 47 to its ``ring_clk`` chain.
   * - ``scan_out``
     - out
     - 48
     - ``core_clk``, ``ring_clk``
     - not budgeted by the requirements; 300 ps in ``func``, 5 ns in ``shift``
     - Chain outputs, numbered as ``scan_in``.

.. list-table:: Miss ports (west edge)
   :header-rows: 1
   :widths: 16 7 7 14 14 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``miss_valid``
     - in
     - 16
     - ``core_clk``
     - 600 ps
     - Port ``p`` offers a miss (bit ``p``).
   * - ``miss_ready``
     - out
     - 16
     - ``core_clk``
     - 600 ps
     - Port ``p`` can take a miss. Driven from a flop and ANDed with the
       synchronized core reset.
   * - ``miss_vpn``
     - in
     - 576
     - ``core_clk``
     - 600 ps
     - VPN (``VA[47:12]``) of port ``p`` at ``[36p+35:36p]``.
   * - ``miss_tag``
     - in
     - 64
     - ``core_clk``
     - 600 ps
     - Tag of port ``p`` at ``[4p+3:4p]``.

.. list-table:: Fill ports (west edge)
   :header-rows: 1
   :widths: 16 7 7 14 14 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``fill_valid``
     - out
     - 16
     - ``core_clk``
     - 600 ps
     - Port ``p`` carries a fill in this cycle.
   * - ``fill_tag``
     - out
     - 64
     - ``core_clk``
     - 600 ps
     - Tag of the miss, port ``p`` at ``[4p+3:4p]``.
   * - ``fill_ppn``
     - out
     - 640
     - ``core_clk``
     - 600 ps
     - PPN, port ``p`` at ``[40p+39:40p]``. Bits 8:0 are 0 for a 2 MB page.
   * - ``fill_size``
     - out
     - 16
     - ``core_clk``
     - 600 ps
     - 1 for a 2 MB page, 0 for 4 KB.
   * - ``fill_perm``
     - out
     - 48
     - ``core_clk``
     - 600 ps
     - ``{no_execute, user, write}``, port ``p`` at ``[3p+2:3p]``.
   * - ``fill_fault``
     - out
     - 16
     - ``core_clk``
     - 600 ps
     - 1 when the host aborted the walk. PPN, permissions and size are 0.

.. list-table:: L2 read port (east edge)
   :header-rows: 1
   :widths: 16 7 7 14 14 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``core_clk``
     - 420 ps
     - A line read is offered.
   * - ``l2_req_ready``
     - in
     - 1
     - ``core_clk``
     - 420 ps
     - The L2 takes the read.
   * - ``l2_req_line``
     - out
     - 46
     - ``core_clk``
     - 420 ps
     - Physical address bits 51:6.
   * - ``l2_req_id``
     - out
     - 8
     - ``core_clk``
     - 420 ps
     - ``{slice[1:0], walk[5:0]}``.
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - 420 ps
     - A line returns.
   * - ``l2_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - 420 ps
     - The walker takes the return. Driven from a flop and ANDed with the
       synchronized core reset.
   * - ``l2_rsp_id``
     - in
     - 8
     - ``core_clk``
     - 420 ps
     - ID of the read being answered.
   * - ``l2_rsp_data``
     - in
     - 512
     - ``core_clk``
     - 420 ps
     - The line. Entry ``w`` of the line at ``[64w+63:64w]``.

.. list-table:: Pass-through and ring ports
   :header-rows: 1
   :widths: 16 7 7 14 14 42

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``pass_in``
     - in
     - 544
     - ``core_clk``
     - 500 ps
     - Neighbouring L2 block's return bus, south edge. Bit 543 is its valid.
   * - ``pass_out``
     - out
     - 544
     - ``core_clk``
     - 500 ps
     - The same bus two cycles later, north edge.
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 4 ns
     - A flit arrives.
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - 4 ns
     - Flit.
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 4 ns
     - A flit leaves.
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - 4 ns
     - Flit.

Transfer rules
--------------

Miss
~~~~

A miss transfers on a rising edge of ``core_clk`` where ``miss_valid[p]`` and
``miss_ready[p]`` are both high. Once ``miss_valid[p]`` is high, the TLB must
hold it and the port's VPN and tag stable until the transfer. A port must not
reuse a tag until the fill for that tag has arrived, so a port has at most 16
misses outstanding.

``miss_ready[p]`` is low while the core reset is asserted, until ROOT has been
written once after the core reset, and while the port register holds a miss.
Because it comes from a flop, it falls after each transfer and rises again
after the arbiter has taken the miss, so a port takes at most one miss every
two cycles.

Fill
~~~~

A fill has no ready, because a TLB can always write one. Each port carries at
most one fill a cycle. Fills of one port come back in any order, and the tag
tells them apart. Every accepted miss gets exactly one fill, with the
exceptions of a miss lost to a core reset and a miss whose walk is parked,
which gets its fill after the host resumes it.

Between two fills, a port's ``fill_tag``, ``fill_ppn``, ``fill_size``,
``fill_perm`` and ``fill_fault`` hold the values of its last fill, so the long
wires to the compute units toggle only when a fill is sent. After a core reset
they are 0 until the port's first fill.

L2 read
~~~~~~~

The read request uses valid and ready as an AXI read channel does. Once
``l2_req_valid`` is high, ``l2_req_line`` and ``l2_req_id`` stay stable until
the cycle in which ``l2_req_ready`` is high. At most one read with a given ID
is outstanding. The L2 may answer reads in any order.

A return transfers on an edge where ``l2_rsp_valid`` and ``l2_rsp_ready`` are
both high, and its ID must name an outstanding read. The walker may hold
``l2_rsp_ready`` low, and the L2 then holds its valid, ID and data.
``l2_rsp_ready`` never depends on ``l2_req_ready``.

Pass-through
~~~~~~~~~~~~

Bit 543 of ``pass_out`` is bit 543 of ``pass_in`` two cycles earlier. Each
stage loads its data bits only when its input's bit 543 is 1, so when bit 543
of ``pass_in`` was 1 two cycles earlier, ``pass_out[542:0]`` equals
``pass_in[542:0]`` of that cycle, and otherwise it holds its value. The bus
has no reset and keeps running through a core reset, and its data bits hold
in reset as in any other cycle in which bit 543 is 0.

Ring packets
~~~~~~~~~~~~

A packet is five flits, with ``ring_in_valid`` (or ``ring_out_valid``) high on
five consecutive ``ring_clk`` cycles. Reads carry four data flits too, and
their data is ignored.

.. list-table:: Packet format
   :header-rows: 1
   :widths: 15 20 65

   * - Flit
     - Bits
     - Field
   * - 0
     - 15:14
     - Command: 0 read, 1 write, 2 response, 3 reserved
   * - 0
     - 13:8
     - Hop count
   * - 0
     - 7:0
     - Register address
   * - 1 to 4
     - 15:0
     - 64-bit data, bits 15:0 in flit 1 and bits 63:48 in flit 4

A node forwards a response unchanged, and a read, write or reserved packet
whose hop count is not 0 with the hop count decremented, one ``ring_clk``
cycle later. A read or write with hop count 0 is for this node. The node
consumes it, carries it to the core domain by a four-phase handshake with the
address, command and data held, and answers with a response packet: command 2,
hop count 0, the same address, and as data the read value or, for a write,
the register's value after the write. A reserved packet with hop count 0 is
forwarded unchanged, as a response is, so the host must never send one. The host keeps at most one request in flight on
the ring, so a response never meets forwarded traffic.

The last flit of the response leaves 17 ``ring_clk`` cycles after the
request's header flit arrives, in ``func`` mode. Each phase of the handshake
is answered by the core domain within one ``ring_clk`` cycle, so the count
does not depend on the phase between the two clocks.

Registers
---------

Every register lives in the core domain and is reset by the core reset. Other
addresses read 0 and ignore writes. Bits not listed read 0, and writes to them
are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 12 14 66

   * - Addr
     - Name
     - Access
     - Summary
   * - 0x00
     - CONTROL
     - RW
     - Cache enables
   * - 0x01
     - ROOT
     - RW
     - PML4 table PPN and root_valid. A write starts a flush.
   * - 0x02
     - FLUSH
     - RW
     - A write starts a flush. Reads give the pending bit.
   * - 0x03
     - FAULT
     - R, clear on read
     - Fault record
   * - 0x04
     - RESUME
     - W
     - Resumes a parked walk
   * - 0x05
     - STATUS
     - R
     - Summary bits

.. list-table:: Register fields
   :header-rows: 1
   :widths: 12 10 18 8 52

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning and side effects
   * - CONTROL
     - 0
     - ``leaf_enable``
     - 1
     - 0 stops leaf-cache lookups and inserts, so every miss goes to its
       slice.
   * - CONTROL
     - 1
     - ``pwc_enable``
     - 1
     - 0 stops page-walk-cache lookups and inserts in every slice.
   * - ROOT
     - 39:0
     - root PPN
     - 0
     - PML4 table PPN. A write sets it and ``root_valid`` and starts a flush
       in the same cycle.
   * - ROOT
     - 63
     - ``root_valid``
     - 0
     - Read only. 1 once ROOT has been written after the core reset. While it
       is 0, every ``miss_ready`` is low.
   * - FLUSH
     - 0
     - pending
     - 0
     - Reads 1 from a flush's start until flush done. A write of any data
       starts a flush and sets it.
   * - FAULT
     - 63
     - valid
     - 0
     - 1 when the register holds a record.
   * - FAULT
     - 62:61
     - reason
     - 0
     - 0 not present, 1 reserved bit, 2 huge page (1 GB).
   * - FAULT
     - 60:59
     - level
     - 0
     - Level of the faulting entry (0 PT, 1 PD, 2 PDPT, 3 PML4).
   * - FAULT
     - 57:56
     - slice
     - 0
     - Slice index of the parked walk.
   * - FAULT
     - 55:50
     - walk
     - 0
     - Walk index of the parked walk.
   * - FAULT
     - 49:46
     - port
     - 0
     - Miss port.
   * - FAULT
     - 45:42
     - tag
     - 0
     - Miss tag.
   * - FAULT
     - 35:0
     - vpn
     - 0
     - VPN of the miss.
   * - RESUME
     - 7:6
     - slice
     -
     - Write only, reads 0. A write resumes the named walk if it is parked
       and its report has left the slice.
   * - RESUME
     - 5:0
     - walk
     -
     - Walk index.
   * - RESUME
     - 8
     - abort
     -
     - 1 aborts the walk (fill with ``fill_fault``), 0 retries it from the
       current root.
   * - STATUS
     - 0
     - ``root_valid``
     - 0
     - Copy of ROOT bit 63.
   * - STATUS
     - 1
     - flush pending
     - 0
     - Copy of FLUSH bit 0.
   * - STATUS
     - 2
     - fault record valid
     - 0
     - Copy of FAULT bit 63, read without clearing it.

A read of FAULT returns the record and clears the register, and the next
record moves in from the slices' holding registers in a later cycle. A write
to FAULT or STATUS is ignored and clears nothing, and its response carries
the register's current value. The response to a RESUME write is 0, and the
response to a ROOT write carries the new root with bit 63 set.

Slice partition ports
---------------------

Every port of ``ptw_slice`` is on ``core_clk``. Every slice output comes from
a flop, and every slice input goes to a flop, or to the root clock-gate
enable, before any logic. A path between the top and a slice therefore has
the whole cycle less uncertainty. The slice's pins lie on its inner edge.

.. list-table:: ptw_slice ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - Synchronized core reset from the top, synchronous, active low. The
       slice registers it once more.
   * - ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_en``
     - in
     - 1
     - As at the top.
   * - ``scan_in``
     - in
     - 9
     - Chain inputs (``SLICE_CHAINS``).
   * - ``scan_out``
     - out
     - 9
     - Chain outputs.
   * - ``wake``
     - in
     - 1
     - High in the cycle before and in every cycle of any transfer to the
       slice (new walk, line, flush, resume).
   * - ``root_ppn``
     - in
     - 40
     - PML4 table PPN. Changes only in the cycle before a flush pulse.
   * - ``pwc_enable``
     - in
     - 1
     - At 0 the page walk cache is neither looked up nor filled.
   * - ``new_valid``
     - in
     - 1
     - A new walk. Sent only while the top holds a walk credit.
   * - ``new_vpn``
     - in
     - 36
     - VPN of the new walk.
   * - ``new_port``
     - in
     - 4
     - Miss port.
   * - ``new_tag``
     - in
     - 4
     - Miss tag.
   * - ``new_credit``
     - out
     - 1
     - Pulses once for each walk freed.
   * - ``rd_valid``
     - out
     - 1
     - One L2 read. Sent only while the slice holds a read credit.
   * - ``rd_line``
     - out
     - 46
     - Line address.
   * - ``rd_walk``
     - out
     - 6
     - Head walk index, the low bits of the read ID.
   * - ``rd_credit``
     - in
     - 1
     - Pulses when the top's read FIFO for this slice frees an entry.
   * - ``line_valid``
     - in
     - 1
     - A returned line. Sent only while the top holds this slice's line
       credit.
   * - ``line_walk``
     - in
     - 6
     - Head walk index (``l2_rsp_id[5:0]``).
   * - ``line_data``
     - in
     - 512
     - The line, shared by the four slices.
   * - ``line_credit``
     - out
     - 1
     - Pulses when the staging register is empty and a line-buffer slot is
       free again.
   * - ``done_valid``
     - out
     - 1
     - A finished walk. Sent only while the slice holds a done credit.
   * - ``done_port``
     - out
     - 4
     - Fill port.
   * - ``done_tag``
     - out
     - 4
     - Fill tag.
   * - ``done_ppn``
     - out
     - 40
     - PPN.
   * - ``done_size``
     - out
     - 1
     - 1 for a 2 MB page.
   * - ``done_perm``
     - out
     - 3
     - ``{no_execute, user, write}``.
   * - ``done_fault``
     - out
     - 1
     - 1 for an aborted walk.
   * - ``done_old``
     - out
     - 1
     - The walk's old bit, used by the top for flush done.
   * - ``done_credit``
     - in
     - 1
     - Pulses when the top pops one completion of this slice.
   * - ``leaf_fill_valid``
     - out
     - 1
     - A 2 MB leaf found by a walk whose old bit is clear. The top may drop
       it.
   * - ``leaf_fill_vpn``
     - out
     - 27
     - VPN bits 35:9.
   * - ``leaf_fill_ppn``
     - out
     - 31
     - Physical address bits 51:21.
   * - ``leaf_fill_perm``
     - out
     - 3
     - Combined ``{no_execute, user, write}``.
   * - ``fault_valid``
     - out
     - 1
     - A parked walk's record. Sent only while the slice holds the fault
       credit.
   * - ``fault_walk``
     - out
     - 6
     - Walk index.
   * - ``fault_vpn``
     - out
     - 36
     - VPN.
   * - ``fault_port``
     - out
     - 4
     - Miss port.
   * - ``fault_tag``
     - out
     - 4
     - Miss tag.
   * - ``fault_level``
     - out
     - 2
     - Level of the entry that faulted.
   * - ``fault_reason``
     - out
     - 2
     - Fault reason.
   * - ``fault_credit``
     - in
     - 1
     - Pulses when the top moves the slice's report from its holding
       register into the fault record register.
   * - ``flush``
     - in
     - 1
     - One-cycle pulse for a flush or a root write. It sets the old bit of
       every live walk and clears every page-walk-cache valid bit.
   * - ``resume_valid``
     - in
     - 1
     - One-cycle pulse that resumes a walk.
   * - ``resume_walk``
     - in
     - 6
     - Walk index.
   * - ``resume_abort``
     - in
     - 1
     - 1 aborts the walk, 0 retries it from the root.
   * - ``old_live``
     - out
     - 1
     - High, from a flop, while a live walk that is not parked has its old
       bit set or the done register holds an old completion.

.. list-table:: Slice credits
   :header-rows: 1
   :widths: 18 22 12 48

   * - Channel
     - Credit held by
     - Initial
     - Returned by
   * - new walk
     - top, per slice
     - ``WALKS``
     - ``new_credit``, when a walk's completion loads the done register
   * - read
     - slice
     - 2
     - ``rd_credit``, when the top's read FIFO pops
   * - line
     - top, per slice
     - 1
     - ``line_credit``, when the staging register has drained and a slot is
       free
   * - done
     - slice
     - 4
     - ``done_credit``, when the top's completion FIFO pops
   * - fault
     - slice
     - 1
     - ``fault_credit``, when the top moves the report from its holding
       register into the fault record register

Each transfer uses one credit, and every credit pulse returns exactly one.
Both sides reset their counters together with the core reset. ``flush`` and
``resume_valid`` need no credit, and the slice takes every pulse. The top
raises ``wake`` while the slice's intake queue or its output register holds a
miss, while the slice
has an L2 read outstanding or a line waiting, and in the cycle before a flush
or resume pulse. ``root_ppn`` and ``pwc_enable`` are quasi-static.

Where requests meet
-------------------

The table gives the outcome, or says that the order is free, wherever two
requests can meet on one address or resource. A translation is correct when
every entry that it uses held that value at some time between the start of the
last flush (FLUSH or ROOT write) that was done before the fill and the fill.
Its levels may come from different times.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One VPN missed on two ports, or twice with two tags of one port
     - The misses are independent. Each gets its own fill with its own tag,
       from the leaf cache or its own walk, and the order of the fills is
       free. Their walks may share L2 reads by joining.
   * - Several walks need one line
     - The first becomes the head and issues one read. The others join if
       their old bits equal the head's. Each is woken when its own word is
       written, and the order of their fills is free.
   * - A walk needs a line in the cycle the line is accepted
     - The batch closes at acceptance. If the staging register still holds
       the line, the walk adds its word and is woken when the word is
       written, or at once if it already is. If the register has drained,
       the walk becomes a new head and reads the line again. The number of
       reads of that line is free.
   * - A head's walk index is reused while its old line still drains
     - The new walk's batch is not staged, so the old line's writes wake none
       of its members. They wait for their own read.
   * - Leaf-cache lookup and insert on one set
     - The insert reads the tag word in a cycle with no lookup read and
       writes it in the next, and the arbiter takes no miss while the insert
       waits or reads, so no lookup reaches the set in between. A lookup
       whose tag read comes before the insert's read sees the old contents
       and may walk. A later lookup sees the new entry.
   * - Two leaf-cache inserts on one set
     - The second reads the tag word after the first has written it. If its
       tag hits, it is dropped. Otherwise it takes an invalid way or the LRU
       way. An offer that finds the insert register full is dropped.
   * - Page-walk-cache lookup and insert on one set
     - Inserts wait in a queue of four. While it holds an entry no lookup is
       picked, and each insert reads its set in a cycle with no lookup and
       writes it in the next, so no access reaches the set before the write
       lands. A lookup picked before the insert was queued may miss the new
       entry, and every later one sees it. An insert whose tag already hits
       is dropped, and so is one that finds the queue full or arrives with a
       flush.
   * - Flush or ROOT write with walks in flight
     - Walks go on. Every live walk is marked old, fills no cache and joins
       only old heads. A walk that has not yet read its PML4 entry reads the
       new root. Every fill of an old walk, every completion that was waiting
       in the top, and every leaf hit looked up before the flush is sent
       before flush done.
   * - Flush while a cache insert is pending
     - The flush empties each slice's walk-cache insert queue and cancels the
       insert in the top's leaf insert register. The top drops leaf offers
       that arrive in the cycle of the flush pulse or within 8 cycles after
       it.
   * - Flush while a completion passes from a slice to the top
     - The slice marks its own completions old only from the cycle it
       registers the pulse. The top counts as old every completion queued in
       its FIFOs at the pulse and every one pushed within 8 cycles after it,
       so flush done waits for them.
   * - Two flushes close together (FLUSH or ROOT writes)
     - The second sets the old bit again and restarts the done tracking.
       FLUSH bit 0 stays 1 until the done after the last flush. The old bit
       cannot wrap.
   * - Flush with a parked walk
     - The parked walk does not hold back flush done. A retry walks from the
       current root with its old bit clear, and an abort fills with
       ``fill_fault``.
   * - Resume to a walk that is not parked
     - Ignored. The response to the RESUME write is 0.
   * - Resume to a walk that has faulted but whose report has not yet left
       the slice
     - Ignored, as for a walk that is not parked. A resume is accepted only
       for a parked walk whose report has been sent to the top.
   * - Resume to a parked walk whose record has not been read yet
     - Applied, once the report is in the top's holding register or in
       FAULT. The record is not withdrawn. A retry is always safe, but an
       abort must name a walk whose record the host has read, once for each
       record, or it may act on a later fault of the same walk index.
   * - Resume and flush pulse in the same cycle in one slice
     - They cannot meet, because each comes from its own ring write. If they
       did, the retry would clear the walk's old bit, and the walk would
       start from the new root with the caches already cleared.
   * - Several sources for one fill port in one cycle
     - The fill router takes one, in round robin between the hit queue and
       the four slices' completion FIFOs. The others wait. The order is
       free.
   * - Several slices report faults at once
     - Each report waits in the top's holding register of its slice, and the
       record register takes them in round robin.
   * - FAULT read while a record moves in
     - The read returns the record that is in the register and clears it. A
       record waiting in a holding register moves in at a later edge, so no
       record is lost.
   * - L2 return for a slice whose staging register is busy
     - The return register holds the line and ``l2_rsp_ready`` stays low.
       Returns for other slices wait behind it.
   * - CONTROL write with traffic in flight
     - The new enables apply to lookups and inserts that start after the
       write is applied. Translations are unaffected.
   * - Misses offered before the first ROOT write after a core reset
     - ``miss_ready`` stays low, and the misses wait. They are taken from the
       edge after ``root_valid`` is set.

Resets
------

.. list-table:: Outcome of each reset alone
   :header-rows: 1
   :widths: 18 41 41

   * - Port or state
     - Core reset (``core_rst_n`` low)
     - Ring reset (``ring_rst_n`` low)
   * - ``miss_ready``, ``l2_rsp_ready``
     - Fall as the reset is asserted, without a clock edge, and stay low
       while it lasts
     - Unchanged
   * - ``fill_valid``, ``l2_req_valid``
     - Low from the first ``core_clk`` edge in reset
     - Unchanged
   * - Walks, queues, credits, cache valid bits
     - Cleared. Misses in flight get no fill. The L1 TLBs and the L2 are
       reset with the walker, so no return arrives for an older read.
     - Unchanged
   * - Registers
     - Reset to the values in the register table. ``root_valid`` is 0.
     - Unchanged
   * - ``pass_out``
     - Keeps running with its two-cycle delay
     - Unchanged
   * - Ring node and ``ring_out_*``
     - Keep running. A request that waits for the core domain is applied
       after the reset ends and is answered then.
     - Cleared. ``ring_out_valid`` is low, flits arriving in reset are
       ignored, and a packet passing through is lost.
   * - A request whose handshake had started
     - Applied after the reset ends, even if it was applied once before the
       reset. Applying an access twice has the same effect as once.
     - Applied whole in the core domain or dropped, never in part. Its
       response is lost, and the host times out and reads again.

Each synchronizer releases its reset at the second rising edge of its clock
after the reset input rises. ``l2_rsp_ready`` rises at that release edge, and
from the first ``core_clk`` cycle after it the core side of the ring handshake
can take a request. ``miss_ready`` stays low until ROOT has been written. It
rises on every port at the edge that sets ``root_valid``, and a miss offered
in the cycle after that edge transfers at the next edge. In the first
``ring_clk`` cycle after release, the ring node takes a header flit.

A FAULT read whose response is lost to a ring reset also loses its record,
and the walk stays parked. You can recover it by writing a retry to RESUME
for every slice and walk. Walks that are not parked ignore it, and every
parked walk walks again and, if it faults again, reports a new record.

With ``test_mode`` at 1 the reset ports reach the flops without
synchronizers, so a reset then takes effect at the next rising edge of each
clock. Each slice registers ``core_rst_n`` once more, so inside the slices it
takes effect one ``core_clk`` edge later.
