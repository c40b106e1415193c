PUMICE-PTW specification
========================

Design
------

PUMICE-PTW is the page table walker of one GPU shader engine. It takes the L1
TLB misses of the engine's sixteen compute units, walks x86-64 four-level page
tables with 4 KB and 2 MB pages, and returns each translation on the fill port
of the unit that missed. The walker follows the organization of a
highly-threaded walker with a shared page walk cache described in "Supporting
x86-64 Address Translation for 100s of GPU Lanes" (HPCA 2014, section 4). The
same paper reports that GPU TLB misses arrive in bursts and at high rates,
which is why the walker keeps many walks in flight and batches their memory
reads.

The block is built in ASAP7 for a 900 MHz core clock as two hardened levels:

* ``ptw_slice``, a walker slice that holds 64 walks, its page walk cache and its
  line buffer. It is placed four times, as ``u_slice_nw``, ``u_slice_sw``,
  ``u_slice_ne`` and ``u_slice_se`` (slice index 0 to 3 in that order).
* ``ptw_top``, the spine between the slices. It holds the sixteen miss and fill
  ports, the steering arbiter, a shared leaf cache for 2 MB pages, the L2 read
  port, the fault record, the register ring node and the neighbouring L2
  block's pass-through bus.

.. list-table:: Names used across the block
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Levels
     - ``ptw_slice``, ``ptw_top``
   * - Slice instances
     - ``u_slice_nw``, ``u_slice_sw``, ``u_slice_ne``, ``u_slice_se``
   * - Clocks
     - ``core_clk`` (900 MHz, 1111 ps), ``ring_clk`` (100 MHz, asynchronous)
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, active low, one a domain
   * - Modes
     - ``func`` and ``shift`` (``core_clk`` at 100 MHz in shift)
   * - Test ports
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` at both levels
   * - Sizing parameter
     - ``WALKS``, walks a slice, 48 to 64, planned 64

Every port, transfer rule and register is given in :doc:`interface`. The
protocol models are described in :doc:`protocol_model`, and the detailed
floorplan and timing budgets in :doc:`floorplan_and_budgets`.

Data flow
---------

A translation takes the following path through the block.

1. A miss enters the port register of its port in the spine. Its slice is
   ``slice_of(vpn)``, the XOR of the VPN bit pairs 4:3, 6:5 up to 34:33, with
   bit 35 folded into bit 0. The eight pages of one leaf-table line therefore
   go to one slice, and consecutive 32 KB groups rotate over the four slices.
2. A 16-way round-robin arbiter takes one miss a cycle into the leaf-cache
   pipeline. It skips a port whose slice intake queue has no free entry,
   counting the entries reserved by misses already in the pipeline, so a busy
   slice holds back only the ports that want it.
3. The leaf cache is looked up. On a hit, the cached 2 MB translation goes to
   the fill router with no walk. On a miss, the miss enters its slice's intake
   queue.
4. The top sends the head of the intake queue to its slice while it holds a
   walk credit for that slice. The slice allocates a walk and starts it in its
   step pipeline.
5. The slice advances each walk one level a step. A step looks up the page
   walk cache or reads a returned entry from the line buffer, checks the entry,
   and writes the walk state back. A walk whose upper levels hit takes two
   steps.
6. A walk that needs memory either joins an open read of the same 64-byte line
   or becomes the head of a new read. The slice sends the read to the top,
   which merges the four slices' reads onto the L2 read port with the ID
   ``{slice[1:0], walk[5:0]}``.
7. The top routes each returned line to its slice by ``l2_rsp_id[7:6]``. The
   slice stages the line, writes the words its walks need into the line
   buffer, and wakes each walk as its word is written.
8. A finished walk goes back to the top as a completion. The fill router
   serves each fill port in round robin between the leaf-hit path and the four
   slices. A 2 MB translation found by a walk is also offered to the leaf
   cache.
9. A walk that faults parks. Its record reaches the host through the fault
   record register on the ring, and the host resumes it with a retry or an
   abort.

Top pipelines
-------------

Miss intake and leaf cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers, the arbiter, the leaf cache, the fill router and the fill
registers stand together at mid height of the spine. The stages below are
counted from the edge at which the miss transfers (edge 0).

.. list-table:: Miss intake and leaf-cache stages
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Stage
     - Work
   * - 0
     - Port register
     - The miss transfers into its port register, and ``miss_ready`` of the
       port falls.
   * - 1
     - Arbiter register
     - In the cycle before this edge the slice number is computed from the
       port register and the arbiter picks one requesting port. The picked
       VPN, tag, port and slice are registered, an intake entry of that slice
       is reserved, and the port register is freed.
   * - 2
     - Tag read
     - The tag word of set ``VPN[15:9]`` is read, only when the set holds a
       valid way. The set's valid and LRU flops are sampled.
   * - 3
     - Compare
     - Both tags are compared with ``VPN[35:16]``. On a hit, the entry array
       of the hit way is read at this edge, enabled by the compare, and the
       LRU flop is updated. The other way's entry array is not read. A miss
       is written into its slice's intake queue at this edge.
   * - 4
     - Hit queue
     - A hit's translation enters the hit queue.
   * - 5
     - Fill register
     - The fill router moves the head of the hit queue into the port's fill
       register, and ``fill_valid`` is high in the following cycle.

With ``CONTROL.leaf_enable`` at 0, the miss passes the same stages without any
SRAM read and always goes to its intake queue. The hit queue holds five
hits, and the arbiter takes no miss while the hits already in the pipeline
could fill it.

Intake queues and new walks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has an intake queue of four entries in the spine beside its
pins. The top holds ``WALKS`` walk credits for each slice and sends the
queue's head on ``new_valid`` while it holds a credit. Each ``new_credit``
pulse returns one credit. The top raises the slice's ``wake`` while the
queue or its output register holds a miss, so ``wake`` is high in the cycle
before and in every cycle of each transfer.

Read merge
~~~~~~~~~~

Each slice has a read FIFO of two entries in the spine, matched by the
slice's two read credits. A round-robin arbiter over the four FIFOs loads the
``l2_req`` register, which adds the slice index to the walk index to form
``l2_req_id``. The register holds its line and ID until ``l2_req_ready``. Each
pop returns a credit to the slice on ``rd_credit``.

Line return
~~~~~~~~~~~

The return register stands at mid height beside the L2 port. It takes a
return when ``l2_rsp_ready`` is high and hands the line to the slice named by
``l2_rsp_id[7:6]`` while the top holds that slice's single line credit. The
512 data bits go to all four slices from the return register, and only the
target slice sees ``line_valid``. While the slice has no line credit, the
return register holds the line and ``l2_rsp_ready`` stays low. The top counts
the reads of each slice that are outstanding at the L2 and keeps the slice's
``wake`` high while the count is not zero.

Completions and fill router
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has a completion FIFO of four entries, matched by its four done
credits. For each fill port the fill router picks in round robin between the
head of the hit queue and the heads of the four completion FIFOs that are
addressed to that port. Up to five fills leave in one cycle, on different
ports. Each pop from a completion FIFO returns a credit on ``done_credit``.

Leaf-cache inserts
~~~~~~~~~~~~~~~~~~

A slice offers a 2 MB leaf on ``leaf_fill_valid`` without a credit. The top
takes one offer a cycle, in round robin over the slices, into its insert
register, and drops the other offers and any offer that finds the register
full. While an insert waits, the arbiter takes no miss. The insert reads the
tag word of its set in a cycle with no lookup, and writes the tag word and
the victim way's entry array in the next cycle, which no lookup uses.

Control and ring
~~~~~~~~~~~~~~~~

The ring node at the north end of the spine runs on ``ring_clk``. It passes
each register access to the control unit on ``core_clk`` through a
four-phase handshake, and the control unit drives the slices' ``root_ppn``,
``pwc_enable``, ``flush`` and ``resume`` inputs. The control unit raises every
slice's ``wake`` in the cycle before a flush or a resume.

Pass-through
~~~~~~~~~~~~

The neighbouring L2 block's 544-bit bus enters at the south edge and leaves at
the north edge after exactly two ``core_clk`` stages, placed at one third and
two thirds of the height. Bit 543 is the bus's valid bit and gates the clock
of the data flops of each stage.

Slice step pipeline
-------------------

The slice keeps each walk's 128-bit state in the walk-state table (two
``fakeregfile_64x64``) and its status in flops: live, ready, the next step's
kind, the old bit, parked, reported, the pending read, the pending line
(46 bits), the batch head and word, the staged bit and the line-buffer slot.
The scheduler picks one ready walk a cycle in round robin over the 64 ready
bits, and the pick and the wake-up compare are each a single-cycle loop.

A new walk from the top enters the pipeline in place of a pick and carries
its state in the pipeline registers, so it does not read the table. A walk
occupies at most one stage, so the table is never read and written at one
address on one edge.

.. list-table:: Step stages
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Stage
     - Work
   * - p
     - S0 pick
     - The picked walk index, or the new walk, is registered. The walk's
       ready bit clears.
   * - p+1
     - S1 read
     - Both halves of the walk state are read. A walk woken by a line also
       reads its word from the line buffer at ``{slot, word}`` and clears its
       staged bit.
   * - p+2
     - S2 tag
     - A lookup step reads the four tag arrays at the set of its level.
   * - p+3
     - S3 data
     - On a hit, the data array is read and the hit way's entry is selected.
   * - p+4
     - S4 check
     - The entry is checked. The result is another lookup, the next line, a
       translation or a fault.
   * - p+5
     - S5 write
     - In the cycle before this edge the next line is compared with the
       staged line and with every open head. At the edge the walk state is
       written back, the status flops take the join or the new head, and a
       finished walk loads the done register.

A new head's pending-line register is written at the edge where it is decided,
so the step that follows one cycle later already compares with it.

A finished walk loads the done register at S5 when the register is free and
the slice holds a done credit. Otherwise it waits, and a finish step later
reads its result from the table and loads the register. A walk is freed, and
``new_credit`` pulses, when its completion loads the done register. A parked
walk's record leaves the same way through the fault register, by a report
step that the slice schedules only while the register is free and it holds
the fault credit.

Read issue
~~~~~~~~~~

Each walk has one pending-read bit. The slice picks open reads in round robin
and loads the ``rd`` register while it holds a read credit. Because pending
reads are one bit a walk, no read queue can fill, and ``l2_rsp_ready`` never
depends on ``l2_req_ready``.

Uncontended latency
~~~~~~~~~~~~~~~~~~~

The table gives the latency of each path with no other traffic. Edges are
counted from the transfer of the first event. The values are planned from the
stage structure above and are replaced by the measured counts from the
simulation of the RTL.

.. list-table:: Uncontended latency (planned)
   :header-rows: 1
   :widths: 50 30 20

   * - Path
     - From, to
     - Cycles
   * - Large-page hit in the leaf cache
     - miss transfer to ``fill_valid``
     - 5 (limit 6), planned
   * - Walk whose PD entry hits in the page walk cache
     - miss transfer to ``l2_req_valid``
     - 14, planned
   * - Walk with no page-walk-cache hit
     - miss transfer to ``l2_req_valid``
     - 26, planned
   * - Next level after a returned line
     - ``l2_rsp`` transfer to ``l2_req_valid``
     - 11, planned
   * - Last level after a returned line
     - ``l2_rsp`` transfer to ``fill_valid``
     - 10, planned
   * - Walker's own cycles in one round trip (PD hit)
     - miss transfer to fill, less the L2 latency
     - 25, planned
   * - Testbench L2 latency for a 640-cycle round trip
     - ``l2_req`` transfer to ``l2_rsp`` transfer
     - 615, planned

The L2 latency of the testbench is 640 less the measured walker cycles of the
row above it.

Walk rules
----------

Addresses and entries
~~~~~~~~~~~~~~~~~~~~~

Virtual addresses are 48 bits and the VPN is ``VA[47:12]`` (36 bits). The
table indices are ``VPN[35:27]`` for PML4, ``VPN[26:18]`` for PDPT,
``VPN[17:9]`` for PD and ``VPN[8:0]`` for PT. An entry's address is the table
PPN times 4096 plus the index times 8. The line address is that address's
bits 51:6, and the word within the line is ``index[2:0]``.

.. list-table:: Entry fields used by the walker
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - 0
     - P, present
   * - 1
     - RW, writable
   * - 2
     - US, user
   * - 7
     - PS, page size (PDPT and PD levels)
   * - 51:12
     - next table PPN, or the page frame
   * - 63
     - NX, no execute

All other bits are ignored.

Checks
~~~~~~

Each entry is checked in this order, and the first rule that applies decides.

.. list-table:: Entry checks
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Outcome
   * - P is 0, at any level
     - fault ``NOT_PRESENT`` (0)
   * - PML4 entry with PS at 1
     - fault ``RESERVED`` (1)
   * - PDPT entry with PS at 1
     - fault ``HUGE_PAGE`` (2), because 1 GB pages are not supported
   * - PD entry with PS at 1 and any of bits 20:13 set
     - fault ``RESERVED`` (1)
   * - PD entry with PS at 1
     - 2 MB translation, ``ppn = {entry[51:21], 9'b0}``, size 1
   * - PT entry
     - 4 KB translation, ``ppn = entry[51:12]``, size 0
   * - any other entry
     - next level, at the table ``entry[51:12]``

Permissions combine over every level walked. Write is the AND of RW, user is
the AND of US, and no-execute is the OR of NX. The fill carries them as
``{no_execute, user, write}``. A walk that starts from a page-walk-cache hit
starts from the permissions stored with the entry, so the result is the same
as a full walk.

The fault level is the level of the entry that faulted (PT 0, PD 1, PDPT 2,
PML4 3).

Caches
------

Leaf cache
~~~~~~~~~~

The leaf cache in the top holds 2 MB leaves only. It has 128 sets of two ways,
with set ``VPN[15:9]`` and tag ``VPN[35:16]``. Both ways' tags share one
64-bit word of one ``fakeram7_128x64``, and each way's entries (physical
address bits 51:21 and the combined permissions) fill another. Valid and LRU
bits are flops. A hit returns the cached translation with size 1 and no walk.

An insert is a read-modify-write of the tag word, because the arrays have no
write mask. The insert picks an invalid way, or else the LRU way. It is
dropped if its tag already hits, if the insert register is full, or if it
arrives within 8 cycles after a flush, because it may then come from a walk
that had not yet seen the flush. A flush also cancels the insert held in the
insert register. With ``CONTROL.leaf_enable`` at 0 the cache is neither looked
up nor filled.

Page walk cache
~~~~~~~~~~~~~~~

Each slice has a page walk cache of 64 sets of four ways. Each way has its own
``fakeram7_64x28`` tag array, and the ``fakeram7_64x256`` data array holds the
four ways' 64-bit entries, way ``w`` at bits ``64w+63:64w``. The cache holds
PML4, PDPT and PD entries that point to a next table, each with the
permissions combined down to its level. The set index is the lowest six bits
of the level's tag (``VPN[14:9]`` for PD, ``VPN[23:18]`` for PDPT,
``VPN[32:27]`` for PML4), and the stored tag holds the level and the remaining
tag bits. Valid and pseudo-LRU bits are flops, so a flush clears the cache in
one cycle.

A new or retried walk looks up PD (tag ``VPN[35:9]``), then PDPT
(``VPN[35:18]``), then PML4 (``VPN[35:27]``), one lookup a step, and starts
below the deepest hit. After three misses it reads the PML4 entry from memory
at the current ``root_ppn``. With ``pwc_enable`` at 0 the cache is neither
looked up nor filled, and a new walk reads the PML4 entry in its first step.

A walk that reads a PML4, PDPT or PD entry pointing to a next table offers it
as an insert. The insert waits in the slice's insert register for a cycle in
which no lookup uses the arrays. It reads the tag arrays and the data word of
its set in that cycle and writes the victim way's tag and the merged data
word in the next, which no lookup may use, so it holds the arrays for both
cycles. Until the write lands, the merged word is forwarded to any later
access of the same set. The insert is dropped if its tag already hits, and an
insert that arrives while the register is full is dropped. A walk whose old
bit is set inserts nothing, and a flush cancels the insert in the register.

Batching and the line buffer
----------------------------

Joins and heads
~~~~~~~~~~~~~~~

A walk that needs memory compares its line in the cycle that ends with S5,
in this order:

1. with the line in the staging register, if that line's old bit equals the
   walk's. On a match the walk adds its word to the staged line.
2. with the pending line of every head whose read is open and whose old bit
   equals the walk's, including a head decided in the cycle before. On a
   match the walk joins and records the head and its word.
3. Otherwise the walk becomes a head. Its walk index is the read ID and its
   pending-read bit is set.

The read therefore serves every walk that joined before the line came back,
and at most one read with a given ID is outstanding.

Line return and the staged bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice takes a line into its staging register when the register is empty
and one of the 16 line-buffer slots is free, and it pulses ``line_credit``
when both hold again. The staging register keeps the line, its address and
the old bit of its head. At acceptance the batch closes. Every walk of the
batch, the head included, gets its staged bit set and the slot number. Only
the words that staged walks need are written into the line buffer
(``fakeregfile_128x64``, address ``{slot, word}``), one a cycle.

A walk wakes when it is staged, its slot matches and its word matches the
write in progress. A walk that adds its word while the line is still staged is
woken at once if that word was already written. The staging register drains
when every needed word has been written, counting a word added in the same
cycle. After it drains, a walk that needs the same line becomes a new head.
A slot is freed when no staged walk refers to it.

The staged bit keeps the wake-up exact when a head's walk index is reused. If
walk H finishes and is reallocated, and the new walk H becomes the head of
another read while H's old line still drains, the new batch's members are not
staged and are not woken by the old line's writes.

Old bit and flush
~~~~~~~~~~~~~~~~~

Each walk has one old bit. A flush pulse, from a FLUSH or a ROOT write, sets
it in every live walk, and allocation and retry clear it. The pulse also sets
the old bit of the staged line and of the completion in the done register,
and a walk allocated at the edge where the slice takes the pulse is marked
old. A walk whose old bit is set fills neither cache and joins only old
heads, and a clear walk joins only clear heads. The bit never wraps, so two
flushes close together leave no stale walk looking current.

The flush clears every valid bit of the leaf cache and of the four page walk
caches. In the top, it marks as old every completion in the completion FIFOs
and every completion that enters them within 8 cycles after the pulse,
because a slice sees the pulse through registers. Flush done is reported
when no live walk that is not parked has its old bit set, no old completion
waits in the top, and no leaf-cache lookup from before the flush is still on
its way to a fill port. The control unit samples this condition from the 6th
cycle after the latest pulse. Parked walks do not hold back flush done.

After flush done, every fill from before the flush has been sent, so you can
invalidate the L1 TLBs. A walk that was in flight at the flush may have read
entries of the old tables, and a walk that had not yet read its PML4 entry
reads the new root. Its fill still comes before flush done.

Fault record and resume
-----------------------

A faulting walk parks. It keeps its walk index and tag, and its state already
holds the record. No fill is sent for a parked walk until it is resumed. Each
slice reports each parked walk once, in round robin, through its fault
register while it holds its single fault credit. The top moves a slice's
report into its own holding register for that slice, and fills the block's one
fault record register from the holding registers in round robin. The host
reads the record over the ring, and the read clears it. The record register
takes the part of the page fault register in "Supporting x86-64 Address
Translation for 100s of GPU Lanes" (HPCA 2014, section 5), where the host
handles the fault and then lets the walk go on.

The host answers with a RESUME write naming the slice and walk. A retry
clears the walk's old bit and walks again as a new walk would, from the
current root. An abort sends a fill with ``fill_fault`` at 1 and PPN,
permissions and size at 0, and then frees the walk. A resume that names a
walk that is not parked is ignored.

Clocks and resets
-----------------

``core_clk`` runs everything but the ring node, and ``ring_clk`` runs the ring
node. The two are asynchronous, and register accesses cross by the four-phase
handshake with held data and two-flop synchronizers (``ptw_sync``) on request
and acknowledge. Each domain has a reset synchronizer (``ptw_reset_sync``)
that asserts asynchronously and releases on its own clock. All other flops
have a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The pass-through stages have no reset.

A core reset alone clears every walk, queue, credit, cache valid bit, the
fault record, ``root_valid`` and CONTROL. ``miss_ready`` and ``l2_rsp_ready``
are ANDed with the synchronizer output, so they fall as soon as the reset is
asserted. The L2 is reset with the walker, so no return arrives for a read
issued before the reset. After the reset, misses wait until ROOT has been
written. A ring request that is pending is applied after the reset ends.

A ring reset alone clears the ring node and leaves the walker running. A
request whose handshake had started is either applied whole in the core
domain or dropped, and its response is lost. The host times out and reads
again. :doc:`interface` gives the outcome at each port.

Test
----

Full scan uses the ASAP7 scan flop. ``test_mode`` bypasses both reset
synchronizers, and ``scan_en`` forces every clock gate on. There are 41
chains: eight for each slice (``SLICE_CHAINS``) and nine for the top
(``TOP_CHAINS``), of which the last holds the ``ring_clk`` flops. Each chain
holds flops of one clock, so no lock-up latch is needed. Chains stay near
600 flops and end on a plain flop, never on a synchronizer's first stage. The
reset synchronizer flops are not scanned. Shift runs at 100 MHz.

Every clock gate is ``ptw_clock_gate`` around ``ICGx1_ASAP7_75t_R``, and every
gate enable includes the synchronized reset, so every flop sees its
synchronous reset. The slice's root gate is enabled by the reset, by ``wake``
registered in an ungated flop, by any live walk, by any input valid register,
and while the pipeline, staging register or line buffer is busy. Below it,
each walk's pending-line register and the staging register have their own
gates. The top has no root gate. Its port registers, pass-through stages,
return register, fill registers and leaf valid and LRU flops each have their
own gates. At least 90% of the flops of each level sit behind a gate, and no
SRAM enable is asserted in a cycle where the logic has no use for it.

Floorplan
---------

The sizes below are planned. The slice outline is fixed from the synthesized
cell area at RTL freeze, and :doc:`floorplan_and_budgets` carries the
measured figures.

Slice
~~~~~

Every ASAP7 array used here has its pins on one vertical edge, on M4, with M1
to M4 blocked over the array. The legal orientations are R0, MX, MY and R180,
so the pins always face east or west and the arrays stand in columns. The
slice routes only up to M5, so no horizontal layer crosses a column, and the
logic that an array talks to must sit on its pin side.

.. list-table:: Slice arrays
   :header-rows: 1
   :widths: 35 15 25 25

   * - Array
     - Count
     - Size (um)
     - Pin edge (um)
   * - ``fakeram7_64x256`` (page-walk-cache data)
     - 1
     - 33.25 x 46.80
     - 46.8
   * - ``fakeregfile_64x64`` (walk-state table)
     - 2
     - 8.36 x 28.00
     - 56.0
   * - ``fakeregfile_128x64`` (line buffer)
     - 1
     - 8.36 x 33.60
     - 33.6
   * - ``fakeram7_64x28`` (page-walk-cache tags)
     - 4
     - 14.63 x 6.00
     - 24.0

The 160.4 um of pin edge does not fit on one slice edge, so the arrays form
two columns that face each other across the step pipeline:

* Column A stands on the outer edge with its pins facing the spine (MY). It
  holds the data array and both walk-state arrays. With 2 um between arrays
  and 2 um at each end it is 102.8 + 4 + 4 = 110.8 um tall.
* Column B faces column A (R0) and stands against the slice edge nearest the
  die's centreline. It holds the line buffer and the four tag arrays,
  57.6 + 8 + 2 = 67.6 um tall, so horizontal routes pass it on the side away
  from the centreline.

The step pipeline sits between the columns. The scheduler, the pending-line
compare, the staging register and the partition pins lie between column B and
the slice's inner edge.

The cell area sets the slice's area. At about 24,000 cells and a planned
average of 0.19 um² a cell (the slice is rich in scan flops), the cells need
about 4,560 um², and the eight arrays take 2,656 um². At 54% utilization
the slice needs (4,560 + 2,656) / 0.54 = 13,360 um². Column A needs at
least 111 um of height, and the die must come out about square, so the slice
is planned at 102 um wide and 130 um tall (13,260 um²). Utilization counts
standard cells with taps, hold and clock buffers, and macros, over the core
area, on the routed slice, as sign-off counts it.

The slice's partition pins lie on its inner edge on M4. The line-data pins
(519 with valid and walk) take about 50 um at two tracks a pin, on the part
nearest the die's centreline, and the other pins take about 35 um.

Die
~~~

.. list-table:: Planned regions
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Content
   * - West strip, 6 um
     - miss and fill port buffers
   * - ``u_slice_nw`` (R0), ``u_slice_sw`` (MX)
     - west slices, pins on their east edge
   * - Spine, 60 um
     - port and fill registers, arbiter, leaf cache and fill router at mid
       height, intake queues, read FIFOs and completion FIFOs beside each
       slice, return register at mid height, fault record, ring node at the
       north end, pass-through stages at one third and two thirds of the
       height
   * - ``u_slice_ne`` (MY), ``u_slice_se`` (R180)
     - east slices, pins on their west edge
   * - East strip, 6 um
     - L2 port buffers

The width is 6 + 102 + 60 + 102 + 6 = 276 um. The height is
3 + 130 + 10 + 130 + 3 = 276 um, with a 10 um channel between the north and
south slices (at most 12 um) and a 3 um margin at the north and south edges.

Spine width
~~~~~~~~~~~

The spine's width comes from its vertical tracks at mid height, where the
three leaf arrays block M1 to M4. Two buses run along the spine there: the
pass-through (544 wires, the full height) and the line data from the return
register to the slices' line-data pins (512 wires each way). That is 1,056
wires at any cut near mid height. M5 and M7 give 1/0.048 + 1/0.064 = 36.5
tracks a micron, and the planned straps take 20%, which leaves 29.2. The buses
may use 60% of those tracks, to leave the rest to the spine's own logic, so
the spine needs 1,056 / (0.6 x 29.2) = 60 um. The port buses do not run
along the spine, because they cross the west and east slices on M6 and M7 to
the registers at mid height.

Pins and layers
~~~~~~~~~~~~~~~

Miss and fill ports (1,472 pins) are on the west edge on M4 and M6, centred
on mid height. The L2 port (578 pins) is on the east edge at mid height. The
pass-through enters on the south edge and leaves on the north edge, on M5 and
M7 together. The ring, clock, reset and test ports are on the north edge.
Slices route on M1 to M5 and end their grid on M5 straps. The top routes on M1
to M7 and uses M6 and M7 over the slices for the port buses. M8 and M9 carry
power only.

Power intent and IR
-------------------

The block has one supply pair, VDD and VSS, shared by the top and the four
slices, with no power switching. Clock gates and SRAM enables are the only
power controls. Power is taken at the typical corner from the routed netlists
with the activity of three testbench runs (``+test=full_load``,
``+test=partial_load`` and ``+test=idle``).

.. list-table:: Power targets
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - Idle standard-cell power
     - at most 15% of full load
   * - Partial-load standard-cell power
     - at most 40% of full load
   * - Flops behind clock gates, each level
     - at least 90%
   * - SRAM enables in idle cycles, or in an idle slice under partial load
     - none
   * - SLVT cells
     - at most 32%
   * - Static IR drop at 1.25 times full-load power, each rail
     - at most 3%

Drop is linear in current, so 3% at 1.25 times full-load power is 2.4% at full
load. The levels share it because their drops add. The top takes 1.8%, from
the bumps to the slice pins and its own cells, and each slice takes 0.6%, from
its M5 pins to its cells. Each level's IR run uses full-load power.

VDD bumps stand on a 50 um grid over the whole die and VSS bumps on the same
grid offset by 25 um in x and y, about 36 of each on the planned outline. Each
bump feeds the M9 strap points under a 16 um pad. The top's grid runs from M9
through M8, M7 and M6 to the slices' M5 pins and its own rails. Its M6 straps
cross each slice at a planned pitch of 10.8 um a VDD and VSS pair, 12 pairs
over a 130 um slice.

The slice's own IR run is fed at the points where the top's M6 straps cross
its M5 pins, so the drop along its M5 straps counts in the slice's share. The
top's IR run loads each slice with its measured full-load cell power plus
13.5 mW of SRAM (seven arrays at 1.5 mW and the 64x256 at 3 mW), drawn at the
same M6 crossings. The top's three leaf arrays count 1.5 mW each. The
``fakeram7_64x28`` tag arrays draw about 1.5 mW over 88 um², or 17 W/mm², so
the slice grid is denser over them.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV, 35 ps of setup uncertainty
and 8 ps of hold uncertainty. Hold is also met at FF. The SRAM Liberty views
are typical only, so SRAM arcs take a 10% derate and their figures are
estimates. An SRAM read takes about 240 ps from clock to output, or 264 ps
derated.

.. list-table:: Port budgets (func mode)
   :header-rows: 1
   :widths: 25 15 20 40

   * - Ports
     - External delay
     - Inside the block
     - Covers
   * - ``miss_*``, ``fill_*``
     - 600 ps
     - 1111 - 600 - 35 = 476 ps
     - port buffer, up to 110 um of M6 across a west slice and 95 um of M7
       over it, and the port register
   * - ``l2_*``
     - 420 ps
     - 1111 - 420 - 35 = 656 ps
     - port buffer, 110 um across an east slice, the return or request
       register
   * - ``pass_in``, ``pass_out``
     - 500 ps
     - 1111 - 500 - 35 = 576 ps
     - 92 um from the edge to the nearer stage
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 10000 - 4000 - 35 = 5965 ps
     - ring node input and output registers

The 476 ps of a miss or fill path is before OCV, which takes about 24 ps of
it. The clock insertion delay at the fill registers also counts against the
output budget. Between the two pass-through stages the whole cycle, 1076 ps
after uncertainty, covers 92 um.

Every slice output comes from a flop and every slice input goes to a flop, so
a path between the top and a slice has the full 1076 ps. The top's tree drives
the slices' clock pins early so that their insertion delay lines up with the
spine's registers, and flat timing across both levels checks this. In shift
mode both clocks run at 10 ns.

Three single-cycle loops cannot be pipelined: the slice's pick over 64 ready
bits, its wake-up compare over 64 walks, and the root gate enable. The root
gate sits at the top of the slice's clock tree, so its clock arrives earlier
than the flops' clock by the insertion delay below it, and that delay comes
off the enable path. Every term of the enable therefore comes straight from a
flop, and the OR over the 64 live bits is kept in a registered summary.

Throughput
----------

Throughput is the number of walks in flight over the time each is held. The
4-bit tags allow 16 misses outstanding a port and 256 in all, which equals
four slices of 64 walks. With every walk busy and a round trip of 640 cycles,
from the acceptance of a miss to its fill, the block gives 256 / 640 = 0.4
translations a cycle. The round trip includes the walker's own cycles (see
the latency table), so the testbench's L2 latency is 640 less those cycles.

Below 64 walks the throughput falls in proportion, to 4 x ``WALKS`` / 640
(0.3 at 48). Batching cuts L2 reads but does not shorten a walk, so it adds
no throughput. The figure assumes misses spread evenly over the slices,
which the slice hash gives for streams.

At 0.4 translations a cycle with upper levels hitting, each slice takes
0.4 x 2 / 4 = 0.2 steps a cycle and writes about 0.1 words a cycle into its
line buffer. The L2 port carries at most 0.4 reads a cycle. The full-load run
prints ``FIGURE translations_per_kcycle N``, which must reach 400.

Size estimate
-------------

.. list-table:: Planned size
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Cells (planned)
     - Main contents
   * - ``ptw_slice``
     - 24,000
     - pending-line compare (46 bits a walk), walk status flops, pick,
       staging register, step pipeline, about 3,200 hold buffers on SRAM
       inputs
   * - ``ptw_top``
     - 15,000
     - pass-through (1,088 flops), 16 port registers, 512-bit return
       register, fill registers and router, leaf cache logic, queues, ring
       node and control
   * - Unique
     - 39,000
     -
   * - Placed
     - 111,000
     - four slices and the top, with 35 SRAMs (8 a slice and 3 in the top)

The flop counts behind these estimates are planned as follows. A slice holds
about 6,000 flops: 2,944 in the pending lines (64 x 46), about 1,300 of walk
status (about 20 a walk), about 570 in the staging register, and the
pipeline, input and output registers. Its pending-line compare adds about
64 x 60 = 3,840 gates. The top holds about 5,300 flops: 1,088 in the
pass-through, 656 in the port registers (16 x 41), 521 in the return
register, 800 in the fill registers (16 x 50), 704 in the intake queues
(4 x 4 x 44), 880 in the completion FIFOs, 416 in the read FIFOs and 210 in
the hit queue.

Most of a slice's size follows ``WALKS``. The first synthesis counts cells,
and ``WALKS`` is then set between 48 and 64 to come nearest the estimate. The
state arrays stay 64 deep. Cell counts and areas from synthesis replace these
figures in :doc:`floorplan_and_budgets`.
