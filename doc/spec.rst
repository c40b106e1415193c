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

* ``ptw_slice``, a walker slice that holds 48 walks, its page walk cache and its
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
     - ``WALKS``, walks a slice, 48 (the state tables stay 64 deep and the
       walk index stays 6 bits)

Every port, transfer rule and register is given in :doc:`interface`. The
protocol models are described in :doc:`protocol_model`, the detailed
floorplan and timing budgets in :doc:`floorplan_and_budgets`, and the review
cases with the runs that cover them in :doc:`design_review`.

Data flow
---------

A translation takes the following path through the block.

1. A miss enters the port register of its port in the spine, and its slice is
   computed as it enters. The slice is ``slice_of(vpn)``, the XOR of the VPN bit pairs 4:3, 6:5 up to 34:33, with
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
registers form one pipeline in the spine (the Die section gives where they
stand). The stages below are counted from the edge at which the miss
transfers (edge 0).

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
     - In the cycle before this edge the arbiter picks one requesting port.
       The picked VPN, tag, port and slice are registered, an intake entry of
       that slice is reserved, and the port register is freed.
   * - 2
     - Tag read
     - The tag word of set ``VPN[15:9]`` is read, only when the set holds a
       valid way or an insert into it is about to land. The set's valid
       flops are sampled.
   * - 3
     - Compare
     - Both tags are compared with ``VPN[35:16]``. On a hit, the entry array
       of the hit way is read at this edge, enabled by the compare, and the
       LRU flop is updated at the next. The other way's entry array is not
       read. A miss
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
full. The insert reads the tag word of its set in a cycle in which no lookup
reads the tag array, and writes the tag word and the victim way's entry array
in the next cycle. The arbiter takes no miss while the insert waits or reads,
so no lookup reaches the arrays between the insert's read and its write.

Control and ring
~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It passes
each register access to the control unit on ``core_clk`` through a
four-phase handshake, and the control unit drives the slices' ``root_ppn``,
``pwc_enable``, ``flush`` and ``resume`` inputs. The control unit raises every
slice's ``wake`` in the cycle before a flush or a resume.

Pass-through
~~~~~~~~~~~~

The neighbouring L2 block's 544-bit bus enters at the south edge and leaves at
the north edge after exactly two ``core_clk`` stages. Bit 543 is the bus's
valid bit and gates the clock of the data flops of each stage. The plan put
the stages at one third and two thirds of the height, but the flow does not
place them. In the routed top both stand in the spine's southern 61 um, and
the bus runs from the second stage to the north edge through buffers.

Slice step pipeline
-------------------

Each walk's miss and step state live in two ``fakeregfile_64x64`` tables. The
miss table holds the VPN, port and tag, written when the walk is allocated.
The step table holds the level, the combined permissions and the fault reason,
written back by every step that needs memory or faults. The walk's status is
kept in flops: live, ready, the next step's kind, the old bit, waiting,
staged, open head, pending read, the pending line (46 bits), the head, the
word and the line-buffer slot. Walk indices are 6 bits wide and the tables
are 64 deep, of which ``WALKS`` entries are used.

A new walk from the top is allocated in the cycle after the slice registers
``new_valid``. Its miss is written into the miss table and it is marked ready,
and from then on it is picked like any other walk. The scheduler picks one
ready walk a cycle in round robin over the ``WALKS`` ready bits, and the pick
and the wake-up compare are each a single-cycle loop. A lookup step is not
picked while the page walk cache has an insert queued. A step that reads an
entry from the line buffer, and so may finish the walk, is picked only while a
done credit is free, and it takes the credit at the pick. An abort step is
picked the same way. A step that does not finish gives the credit back at its
write-back. A report step is picked only
while the slice holds its fault credit.

A walk occupies at most one stage, so a table is never read and written at one
address on one edge.

.. list-table:: Step stages
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Stage
     - Work
   * - p
     - Pick
     - The picked walk's index, kind, slot and word are registered and its
       ready bit clears. The miss table is read.
   * - p+1
     - Read
     - A lookup step reads the four tag arrays and the data array at the set
       of its level. A step woken by a line reads its word from the line
       buffer at ``{slot, word}``, reads the step table and clears its staged
       bit. A report step reads the step table.
   * - p+2
     - Compare
     - In the cycle before this edge the tags are compared. The hit way's
       entry, or the line-buffer word, is registered.
   * - p+3
     - Check
     - In the cycle before this edge the entry is checked, the next line is
       computed and compared with every walk's pending line. The outcome is a
       further lookup, a read of the next line, a translation or a fault, and
       it is registered with the line compares.
   * - p+4
     - Write
     - In the cycle before this edge the walk joins, adds its word or becomes
       a head. At the edge the step table and the status flops are written,
       the walk's pending line is loaded, a finished walk loads the done
       register, a report loads the fault register, and an insert enters the
       page walk cache's queue.

A new head's pending-line register is written at the edge where it is decided.
The step that follows one cycle later has already made its line compare, so
its compare with that head goes through a bypass register, and it still
finds the open read.

A finished walk loads the done register at p+4 with the credit it took at the
pick. The walk is freed, and ``new_credit`` pulses, at the same edge. A step
that finds a fault writes the reason into the step table and leaves the walk
ready for a report step. The report step loads the fault register and parks
the walk.

Read issue
~~~~~~~~~~

Each walk has one pending-read bit. The slice picks open reads in round robin
and loads the ``rd`` register while it holds one of its two read credits.
Because pending reads are one bit a walk, no read queue can fill, and
``l2_rsp_ready`` never depends on ``l2_req_ready``.

Uncontended latency
~~~~~~~~~~~~~~~~~~~

The tables give the latency of each path with no other traffic, measured in
simulation of the RTL. A count between two signals runs from the cycle in
which the first is high to the cycle in which the second is high. A count
from an edge runs from the edge that takes the transfer.

.. list-table:: Uncontended latency by segment (measured)
   :header-rows: 1
   :widths: 30 45 25

   * - Level
     - From, to
     - Cycles
   * - ``ptw_top``
     - edge that takes the miss to ``new_valid`` at the slice
     - 4
   * - ``ptw_slice``
     - ``new_valid`` to ``rd_valid``, PD entry hits in the page walk cache
     - 9
   * - ``ptw_slice``
     - ``new_valid`` to ``rd_valid``, every level misses
     - 19
   * - ``ptw_top``
     - ``rd_valid`` to ``l2_req_valid``
     - 2
   * - ``ptw_top``
     - edge that takes ``l2_rsp`` to ``line_valid``
     - 0, set at that edge
   * - ``ptw_slice``
     - ``line_valid`` to ``done_valid``
     - 8
   * - ``ptw_slice``
     - ``line_valid`` to the next ``rd_valid``
     - 10
   * - ``ptw_top``
     - ``done_valid`` to ``fill_valid``
     - 2

Each lookup that misses adds one pass through the five step stages, which is
why a walk that misses at every level takes 10 cycles more than one whose PD
entry hits.

.. list-table:: Uncontended round trips (measured by ``+test=idle``)
   :header-rows: 1
   :widths: 50 35 15

   * - Path
     - From, to
     - Cycles
   * - Large-page hit in the leaf cache
     - edge that takes the miss to ``fill_valid``
     - 5 (limit 6)
   * - Walk whose PD entry hits in the page walk cache
     - edge that takes the miss to the edge at which the TLB samples
       ``fill_valid``
     - 640
   * - Testbench L2 latency
     - edge that takes ``l2_req`` to the edge that takes ``l2_rsp``
     - 613
   * - Walker's own cycles in that round trip
     - the round trip less the L2 latency
     - 27

The walker's 27 cycles are the segments above (4, 9, 2, 8 and 2) plus one
edge for the L2 to take the read and one for the TLB to sample the fill.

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
write mask. It reads the tag word only in a cycle with no lookup read, writes
it in the next cycle, and holds the arbiter in between, so no lookup meets the
set between the read and the write. A valid bit that is still on its way to
its flop is forwarded to the next access, so a second insert of the same tag
finds the first. The insert picks an invalid way, or else the LRU way, and
makes its way the most recently used. The replacement bit is read with the tag
word, so a hit whose update has not yet been written does not count, and the
insert can then replace the way that has just hit. It is dropped in these
cases:

* its tag already hits,
* the insert register is busy,
* it arrives in the cycle of a flush or within 8 cycles after it, because it
  may then come from a walk that had not yet seen the flush.

A flush also cancels the insert held in the insert register. With
``CONTROL.leaf_enable`` at 0 the cache is neither looked up nor filled.

Page walk cache
~~~~~~~~~~~~~~~

Each slice has a page walk cache of 64 sets of four ways. Each way has its own
``fakeram7_64x28`` tag array, and the ``fakeram7_64x256`` data array holds the
four ways' 64-bit entries, way ``w`` at bits ``64w+63:64w``. The cache holds
PML4, PDPT and PD entries that point to a next table, each with the
permissions combined down to its level. Valid and pseudo-LRU bits are flops,
so a flush clears the cache in one cycle.

.. list-table:: Page-walk-cache index and tag
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Set
     - Stored tag
   * - PD
     - ``VPN[14:9]``
     - level and ``VPN[35:15]``
   * - PDPT
     - ``VPN[23:18]``
     - level and ``VPN[35:24]``
   * - PML4
     - ``VPN[32:27]``
     - level and ``VPN[35:33]``

A new or retried walk looks up PD (tag ``VPN[35:9]``), then PDPT
(``VPN[35:18]``), then PML4 (``VPN[35:27]``), one lookup a step, and starts
below the deepest hit. After three misses it reads the PML4 entry from memory
at the current ``root_ppn``. With ``pwc_enable`` at 0 the cache is neither
looked up nor filled, and a new walk reads the PML4 entry in its first step.

A walk that reads a PML4, PDPT or PD entry pointing to a next table offers it
as an insert at its write stage. Inserts wait in a queue of four entries,
because a batch can wake one walk a cycle and each of them may insert. While
the queue holds an entry, no lookup step is picked. The insert at the head of
the queue reads the tag arrays and the data word of its set in a cycle with no
lookup, and writes the victim way's tag and the merged data word in the next
cycle. Each read-modify-write therefore owns the arrays for its read and its
write, and no later access reaches the set before the write lands. This
serialization takes the place of forwarding the merged word. The victim is the
first invalid way, or else the pseudo-LRU way. Each set keeps a three-bit
tree pseudo-LRU, which every hit and insert points away from its way. When a
hit's update and an insert's write reach one set in the same cycle, only the
insert's update is made. An insert is dropped in these cases:

* its tag already hits when it reads the set,
* it finds the queue full,
* it arrives in the cycle the slice registers a flush, which also empties the
  queue.

A walk whose old bit is set inserts nothing.

Batching and the line buffer
----------------------------

Joins and heads
~~~~~~~~~~~~~~~

A walk that needs memory compares its next line with every walk's pending line
in its check stage. In the next cycle it decides, in this order:

1. It joins an open head whose pending line matches and whose old bit equals
   its own, including a head decided in the cycle before. It records the head
   and its word.
2. It joins the batch of a matching head whose line is accepted in this same
   cycle. It is staged at once with the batch's slot and adds its word.
3. It adds its word to the staged line when a staged walk of the staging
   register's slot has a matching pending line and an equal old bit.
4. Otherwise it becomes a head. Its walk index is the read ID and its
   pending-read bit is set.

The read therefore serves every walk that joined before the line came back,
and at most one read with a given ID is outstanding.

Line return and the staged bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice takes a line into its staging register when the register is empty
and one of the 16 line-buffer slots is free, and it pulses ``line_credit``
when both hold again. The staging register keeps the line's data and its slot.
The line's address and old bit are those of the walks staged on it, which keep
the line in their pending-line registers until they read their words. At
acceptance the batch closes. Every walk of the batch, the head included, gets
its staged bit set and the slot number. Only the words that staged walks need
are written into the line buffer (``fakeregfile_128x64``, address
``{slot, word}``), lowest word first, one a cycle.

A walk wakes when it is staged, its slot matches and its word matches the
write in progress. A walk that adds its word while the line is still staged is
woken at once if that word was already written, counting the word written in
the same cycle. The staging register drains when every needed word has been
written. After it drains, a walk that needs the same line becomes a new head.
A staged walk clears its staged bit when it reads its word. A scan visits one
slot a cycle and frees it when no staged walk refers to it and the staging
register does not hold it.

The staged bit keeps the wake-up exact when a head's walk index is reused. If
walk H finishes and is reallocated, and the new walk H becomes the head of
another read while H's old line still drains, the new batch's members are not
staged and are not woken by the old line's writes.

Old bit and flush
~~~~~~~~~~~~~~~~~

Each walk has one old bit. A flush pulse, from a FLUSH or a ROOT write, sets
it in every live walk, and allocation and retry clear it. A walk in the step
pipeline carries the pulse through its stages, and a walk allocated at the
edge where the slice registers the pulse is marked old at the next edge. A
walk whose old bit is set fills neither cache and joins only old heads, and a
clear walk joins only clear heads. The bit never wraps, so two flushes close
together leave no stale walk looking current.

The flush clears every valid bit of the leaf cache and of the four page walk
caches. The slice marks its own completions old only from the cycle it
registers the pulse. The top therefore counts as old every completion queued
in its completion FIFOs at the pulse, and every completion pushed within 8
cycles after it. Flush done is reported when no live walk that is not parked
has its old bit set, no old completion waits in the top, and no leaf-cache
lookup from before the flush is still on its way to a fill port. The control
unit samples this condition from the 6th cycle after the latest pulse. Parked
walks do not hold back flush done.

After flush done, every fill from before the flush has been sent, so you can
invalidate the L1 TLBs. A walk that was in flight at the flush may have read
entries of the old tables, and a walk that had not yet read its PML4 entry
reads the new root. Its fill still comes before flush done.

Fault record and resume
-----------------------

A faulting walk parks. It keeps its walk index and tag, and its state already
holds the record. No fill is sent for a parked walk until it is resumed. Each
slice reports each parked walk once, in round robin, through its fault
register while it holds its single fault credit. The top takes a slice's
report into its own holding register for that slice, and fills the block's one
fault record register from the holding registers in round robin. The credit
returns to the slice when its report moves into the record register. The host
reads the record over the ring, and the read clears it when it is applied, so
a ring reset that drops the read's response loses the record (:doc:`interface`,
Resets, gives the recovery). The record register
takes the part of the page fault register in "Supporting x86-64 Address
Translation for 100s of GPU Lanes" (HPCA 2014, section 5), where the host
handles the fault and then lets the walk go on.

The host answers with a RESUME write naming the slice and walk. A retry
clears the walk's old bit and walks again as a new walk would, from the
current root. An abort sends a fill with ``fill_fault`` at 1 and PPN,
permissions and size at 0, and then frees the walk. A resume is accepted only
for a parked walk whose fault report has already been sent to the top.
Otherwise it is ignored.

Protocol models
---------------

The batching, line-return, old-bit, flush-done and fault rules are checked in
two Murphi models with Rumur. ``protocol/ptw_messages.m`` follows the
transfers between a slice, the top and the L2, and ``protocol/ptw_step.m``
follows one slice's step pipeline cycle by cycle. You run both with
``make model``. It fails if a model reports an error or runs past five
minutes, and then clears each fix in turn and fails unless the expected
counterexample appears. :doc:`protocol_model` gives the sizes, the properties
and the results.

The models found three rules that the walk rules above now contain:

* A walk adds its word to a staged line only when their old bits are equal.
* The top counts as old the completions queued at a flush and those that
  reach it before the slice has registered the pulse.
* A word added to the staged line counts as written when it is written in the
  same cycle.

They also showed that the join in the acceptance cycle (D3 in
:doc:`design_review`), left unfixed, is worse than a lost walk, because the
walk is later woken by its head's next line. The old bit merges two flushes
that come close together, so a walk allocated between them can use a line read
before the first. This is accepted, because the walk is old, fills no cache,
and holds flush done until its fill has left.

Where the walk rules left a choice, the models took the following ones, and
the RTL follows them:

* A slot is busy while a staged walk or the staging register refers to it.
* A staged walk clears its staged bit when its line-buffer read is issued.
* The staging register writes the needed words lowest first.
* A line is accepted only with an empty staging register and a free slot.
* The walk-cache victim is the first invalid way, or else the pseudo-LRU way.
* A leaf fill that may come from before a flush is dropped, and the 8-cycle
  window after the pulse covers the path from the slice.

The models leave out the other slices, the fill ports, resets, the ring, the
configuration bits, permissions, the four real levels, the leaf-cache pipeline
and the real sizes. The step model forwards an insert's merged word to later
accesses of its set, where the RTL holds lookups back until the insert has
written, and both give every access the same contents. The reuse of a head
while its old line drains (second review, case 1) needs about seven walks and
is beyond the models' reach, so the bench's batching run covers it.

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
synchronizers, and ``scan_en`` forces every clock gate on. There are 48
chains: nine for each slice (``SLICE_CHAINS``) and twelve for the top
(``TOP_CHAINS``), of which the last holds the ``ring_clk`` flops. Each chain
holds flops of one clock, so no lock-up latch is needed. Chains stay near
600 flops and end on a plain flop, never on a synchronizer's first stage. The
reset synchronizer flops are not scanned. Shift runs at 100 MHz. The chains
are stitched after synthesis, and the RTL drives ``scan_out`` at 0.

Every clock gate is ``ptw_clock_gate`` around ``ICGx1_ASAP7_75t_R``. Every
gate enable includes the synchronized reset, so every flop sees its
synchronous reset. The pass-through stages are the exception, because they
have no reset. The slice's root gate is enabled by these terms:

* the reset,
* ``wake``, registered in an ungated flop,
* any live walk,
* any input valid register (new walk, line, flush, resume),
* a credit pulse just received, or a done or fault credit not yet returned by
  the top, because the top returns credits without raising ``wake``,
* a busy step pipeline, read issue, staging register, line buffer or
  walk-cache insert queue,
* ``old_live``.

Below the root gate, each walk's pending-line register and the staging
register have their own gates. The top has no root gate. Its port registers,
pass-through stages, return register, fill registers, leaf valid and LRU flops
and its queues each have their own gates. At least 90% of the flops of each level sit behind a gate, and no
SRAM enable is asserted in a cycle where the logic has no use for it.

Floorplan
---------

The figures below are those of the routed slice of
:doc:`/runs/2026-12-20-slice-54` and the routed top of
:doc:`/runs/2026-12-21-third-pass`. :doc:`floorplan_and_budgets` gives
the detail and the flow that builds them, and :doc:`integration` the pins as
placed.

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
   * - ``fakeregfile_64x64`` (walk-state tables)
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

The 160.4 um of pin edge does not fit on one slice edge, so the arrays stand
along the two outer edges of the slice master, with their pins facing the
logic:

* The west column, placed MY with its pins facing east, holds the data array
  at its north end, the four tag arrays below it and the line buffer at its
  south end. Array heights are rounded up
  to the 2.16 um grid with 2.16 um between arrays, and the column is
  120.96 um tall, which sets the slice's height.
* The two walk-state tables stand back to back on the north edge, 2.16 um
  apart. The first is placed R0 with its pins facing west into the data
  array's channel, the second MY with its pins facing east.

The step pipeline, scheduler and batch compare fill the area between the
arrays and the east edge. Every signal pin is on the east edge on M4. The line
return and ``rd_credit`` take the southern 45% of that edge, because the
master's south edge lies at the die's centreline in every placement of the
slice.

The cell area sets the slice's area. Synthesis gives 3,700 um² of cells, and
the eight arrays take 2,656 um². On the first routed slice, taps, scan flops,
the clock tree and repair buffers added a quarter to the synthesized cell
area, so at 54% utilization the core needs (1.25 x 3,700 + 2,656) / 0.54 =
13,483 um². The core keeps the west column's height and is 111.672 um wide
(517 sites, 13,508 um²), and the outline adds 2.16 um on every side, to
115.992 x 125.280 um. This outline was fixed at the RTL freeze, and the
routed slice reaches 54.1%. Utilization counts standard cells with taps, hold
and clock buffers, and macros, over the core area, as sign-off counts it.

Die
~~~

.. list-table:: Die regions
   :header-rows: 1
   :widths: 35 65

   * - Region
     - Content
   * - West strip, 6.048 um
     - miss and fill port buffers
   * - ``u_slice_nw`` (R0), ``u_slice_sw`` (MX)
     - west slices, pins on their east edge
   * - Spine, 55.512 um
     - port and fill registers, arbiter, leaf cache and fill router, the
       three leaf arrays at the spine's north end above the slices' pins,
       intake queues, read FIFOs and completion FIFOs, return register, fault
       record, ring node, pass-through stages
   * - ``u_slice_ne`` (MY), ``u_slice_se`` (R180)
     - east slices, pins on their west edge
   * - East strip, 6.048 um
     - L2 port buffers

The width is 6.048 + 115.992 + 55.512 + 115.992 + 6.048 = 299.592 um. The
height is 2.16 + 125.28 + 10.8 + 125.28 + 2.16 = 265.68 um, with a channel
between the north and south slices that holds no cells. The channel is
10.776 um as built, because the south slices stand 24 nm higher than planned
to keep their mirrored pins on the M4 tracks.

The floorplan fixes the slices, the leaf arrays, the strips and the pins, and
global placement places every other cell of the spine. The plan asked for
the registers at mid height (132.8 um), the ring node at the north end and
the pass-through stages at one third and two thirds of the height. In the
routed top they stand as follows (y of the cells, read from the database):

.. list-table:: Spine registers as placed
   :header-rows: 1
   :widths: 50 50

   * - Registers
     - y (um)
   * - miss port and fill registers, in one band a port along the spine's
       west edge
     - 2 to 236
   * - return register
     - 79 to 156
   * - ring node output registers
     - 127 to 136
   * - both pass-through stages
     - 5 to 122

Spine width
~~~~~~~~~~~

The spine's width comes from its vertical tracks at mid height. About 2,100
nets of the placed spine cross it there: the line data from the return
register to the four slices (512), the pass-through (544, which as built
crosses it between the second stage and the north edge) and the spine's own
logic. M3, M5 and M7 give 44.6 tracks a micron
beside the straps and after global routing's 25% derate. At 85% of those
tracks the nets need 55.4 um, which is rounded up to 55.512 um on the 0.216 um
grid. The port buses cross the slices on M6 to the spine's edge, and each
port's pins stand level with its registers' band, about 1 um from them on
average after placement, so those wires do not run along the spine.

Pins and layers
~~~~~~~~~~~~~~~

Miss and fill ports (1,472 pins) are on the west edge and the L2 port
(578 pins) is on the east edge, all on M6. The pass-through enters on the
south edge and leaves on the north edge, inside the spine's width on M5 and
M7 together. The ring, clock, reset, test and scan ports are on the north
edge inside the spine's width. Slices route on M1 to M5 and end their grid on
M5 straps. The top routes on M1 to M7 and uses M6 over the slices for the
port buses. M8 and M9 carry power only.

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

The bumps stand on a 50 um grid centred on the die, 25 VDD bumps from
(49.796, 32.68) um and 30 VSS bumps from (24.796, 57.68) um, so a VDD column
lies on the die's centre line and the top VSS row's pads reach the north
edge. Each bump feeds the M9 strap points under a 16 um pad. The top's grid
runs from M9 through M8, M7 and M6 to the slices' M5 pins and its own rails.
Its M6 straps cross each slice at a pitch of 5.4 um a VDD and VSS pair, 23 or
24 pairs over the 125.28 um slice. M8 runs every 12.5 um and M9 under the
bump columns, and :doc:`floorplan_and_budgets` derives the pitch and the bump
origins and gives every layer of the built grid.

The slice's own IR run is fed at the points where the top's M6 straps cross
its M5 pins, so the drop along its M5 straps counts in the slice's share. The
top's IR run loads each slice with the power of the slice's own sign-off run
at full load, drawn at the same M6 crossings. That power, 48.1 mW, counts the
cells (6.9 mW), the arrays by their Liberty views (27.7 mW) and the 13.5 mW of
SRAM that the requirements add (seven arrays at 1.5 mW and the 64x256 at
3 mW). The top's three leaf arrays add 1.5 mW each to their Liberty power.
The ``fakeram7_64x28`` tag arrays draw about 1.5 mW over 88 um², or
17 W/mm², so they set the pitch of the slice's M5 straps, a VDD and VSS pair
every 2.16 um over the whole slice and every 1.08 um over the west column of
arrays.

.. list-table:: IR drop at full load
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``ptw_slice``
     - 0.6%
     - 0.499%
     - 0.476%
     - slice of commit ``5a81424``, :doc:`/runs/2026-12-21-third-pass`
   * - ``ptw_top``
     - 1.8%
     - 1.785%
     - 2.12%
     - :doc:`/runs/2026-12-21-third-pass`

The slice meets its share. The top's VSS misses, and the top's run loaded
the slices with no power, because the top was built on a slice database that
no slice run judged, so neither top figure is final. :doc:`design_review`
(case L4) gives the causes.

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
     - 92 um from the edge to the nearer stage as planned. As built, about
       5 to 122 um to the first stage and 144 to 260 um from the second to
       the north edge, buffered
   * - ``ring_in_*``, ``ring_out_*``
     - 4 ns
     - 10000 - 4000 - 35 = 5965 ps
     - ring node input and output registers

The 476 ps of a miss or fill path is before OCV, which takes about 24 ps of
it. The clock insertion delay at the fill registers also counts against the
output budget. Between the two pass-through stages the whole cycle, 1076 ps
after uncertainty, covers 92 um. In the routed top of
:doc:`/runs/2026-12-21-third-pass` the ``pass_out`` paths keep 149.9 ps of
setup slack at SS and the ``pass_in`` paths 49.4 ps, while some miss and L2
input paths and the ``miss_ready`` outputs miss setup (:doc:`integration`,
section Clocks and port budgets).

Every slice output comes from a flop and every slice input goes to a flop, so
a path between the top and a slice has the full 1076 ps. The top's tree drives
the slices' clock pins early so that their insertion delay lines up with the
spine's registers, and flat timing across both levels checks this. The
top's clock stage takes delay buffers off the top's branch to line the two up
from the slice's measured mean arrival. In the flat timing of the third pass
(``make flat-timing`` on the sign-off folders of
:doc:`/runs/2026-12-21-third-pass`), the paths across the slices' boundary
keep +88.3 ps of setup and +25.1 ps of hold at SS, and at FF +388.0 ps of
setup and +5.5 ps of hold. In shift mode both clocks run at 10 ns.

Three single-cycle loops cannot be pipelined: the slice's pick over the 48
ready bits, its wake-up compare over the 48 walks, and the root gate enable.
The root gate sits at the top of the slice's clock tree, so its clock arrives
earlier than the flops' clock by the insertion delay below it, and that delay
comes off the enable path. The enable is therefore an OR of flops and of small
compares over flops, the 48 live bits among them, with no other logic. The
routed slice of commit ``5a81424`` meets setup (+15.8 ps at SS) and hold
(+7.2 ps at FF) in every mode and corner of its sign-off run (run v4 of
:doc:`/runs/2026-12-21-third-pass`).

Throughput
----------

Throughput is the number of walks in flight over the time each is held. The
4-bit tags allow 16 misses outstanding a port and 256 in all. With 256 walks
busy and a round trip of 640 cycles, from the acceptance of a miss to its
fill, the block would give 256 / 640 = 0.4 translations a cycle. The round
trip includes the walker's own 27 cycles (see the latency tables), so the
testbench's L2 latency is 613 cycles.

The slice is built with 48 walks (see Size), so the four slices hold 192 walks
for 256 tags, and the other misses wait in the intake queues and at the port
registers. Throughput follows the walk count, and at 48 walks the same case
gives 192 / 640 = 0.3 translations a cycle, which is the goal of 300 a
kilocycle.

The figure is measured in that case. Every translation counted finds its
upper levels in the page walk cache and reads its leaf entry with an L2 read of
its own, so its round trip without contention is 640 cycles. Other
translations are shorter, because they hold no walk for a whole L2 read:

* A miss whose leaf line another walk of its slice is reading joins that read
  (see Batching and the line buffer). Its fill follows the line's return, so
  its round trip is shorter by the time that the read was already out.
* A miss whose line is still in the staging register adds its word to it and
  finishes with no L2 read.
* A large-page hit in the leaf cache returns in 5 cycles with no walk.

A workload rich in these gives more translations a cycle than the walks and
the round trip allow, so the figure counts none of them.

The full-load run (``+test=full_load``) has two phases. The first sends bursts
of consecutive pages on all sixteen ports and gives the power window. Eight
consecutive pages share one leaf line, so most misses of a burst join the read
of a miss just before them. The second phase steps each port's bursts one leaf
line a miss and never lets two misses that are in flight or queued share a
line, so every translation reads its own line. Its ports start a twelfth of a
round trip (53 cycles) apart. Each walk keeps the phase of its first miss, and
ports started together bunch the fills into bursts of about 330 cycles in each
walk period, so that an 8000-cycle window counted between 290 and 312 a
kilocycle depending on where its ends fell. You read the goal's figures from
the second phase as ``FIGURE translations_per_kcycle`` and ``FIGURE
mean_round_trip_cycles``. The run fails if a translation of the second phase
took under 640 cycles or was served by a read that it did not own. The first
phase prints the same figures with the prefix ``burst_``.

.. list-table:: Full-load throughput (``+test=full_load +seed=1``)
   :header-rows: 1
   :widths: 20 16 16 16 18 14

   * - Phase
     - ``WALKS``
     - Translations a kilocycle
     - Mean round trip (cycles)
     - Shorter than 640 cycles
     - Goal
   * - Line steps
     - 48 (built)
     - 302.0
     - 719.5
     - 0 of 2,416
     - 300
   * - Line steps
     - 64
     - 387.8
     - 655.6
     - 0 of 3,102
     - 400
   * - Bursts
     - 48 (built)
     - 290.2
     - 642.4
     - 1,213 of 2,322
     - none

Seeds 2 and 3 give 302.9 and 301.4 in the line steps. There every slice holds
at least 48 misses in nearly every cycle, so the walks bound the rate. A
translation's own read is taken 95.3 cycles after its miss on average, against
16 without contention, because the miss waits for a free walk. The read then
spends 613.1 cycles in the L2, and the fill follows the line's return by 11.1
cycles (11). A walk is held 633 cycles for each translation and is given its
next miss 4 cycles after its release (the credit's register, the intake's
count, the top's ``new_valid`` register and the slice's input register), so it
comes round every 637 cycles, and 192 / 637 = 0.301 translations a cycle.
These times come from a probe of slice 0 at seed 1, outside the committed
bench. At 64 walks (a copy of the RTL with ``WALKS`` at 64) all 256 tags are
in flight, so the ports' tags bound the rate, and the round trip of 655.6
cycles sets it (392.4 at seed 2).

In the bursts, 1,674 translations joined a read that was out when their miss
was taken, and their round trip averaged 575.4 cycles. The misses that read
their own line waited behind slices that several ports missed into at once,
and averaged 816.6 cycles. The burst figure therefore depends on how the bursts
fall over the slices, and it moves with the seed.

At 0.4 translations a cycle with upper levels hitting, each slice takes
0.4 x 2 / 4 = 0.2 steps a cycle and writes about 0.1 words a cycle into its
line buffer. The L2 port carries at most 0.4 reads a cycle.

Size
----

The counts below come from synthesis with the project's flow (``make
synth-slice`` and ``make synth-top``), with the slices as black boxes in the
top, as the sign-off runs of :doc:`/runs/2026-12-21-third-pass` count
them (arrays left out). The slice's eight arrays are its four tag arrays, its
data array, its two walk-state tables and its line buffer. The top has the
three leaf-cache arrays, so the block holds 35.

.. list-table:: Cells at synthesis
   :header-rows: 1
   :widths: 22 14 12 14 10 28

   * - Part
     - Cells
     - Flops
     - Clock gates
     - Arrays
     - Planned cells
   * - ``ptw_slice``
     - 25,533
     - 5,556
     - 50
     - 8
     - 24,000
   * - ``ptw_top``
     - 21,704
     - 6,947
     - 113
     - 3
     - 15,000
   * - Unique
     - 47,237
     -
     -
     - 11
     - 39,000
   * - Four slices and the top
     - 123,836
     -
     -
     - 35
     - 111,000

The top's flop count leaves out the four flops of its two reset
synchronizers. The top was planned at about 5,300 flops and comes out larger
in both flops and cells, and the slice was planned at about 6,000 flops.
After scan, the clock tree and repair, the final netlists of the third pass
hold 30,107 standard cells a slice and 36,602 in the top (taps and fill left
out), or 157,030 in the block.

Most of a slice's size follows ``WALKS``. The first synthesis gave 31,110 cells
at 64 walks and 25,253 at 48 (run record "First synthesis and the walk
count"), about 366 cells a walk, and 48 is the value in the accepted range of
48 to 64 that comes nearest the 24,000 estimate. ``WALKS`` is therefore 48. The state tables stay
64 deep and the walk index stays 6 bits. The slice's count on the frozen RTL
is the 25,533 above. :doc:`floorplan_and_budgets` gives the areas.
