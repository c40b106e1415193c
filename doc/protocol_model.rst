Protocol models
===============

The walker's memory protocol (batching, line return, the old bit, flush done,
fault and resume) is checked in two Murphi models with Rumur. The message model
in ``protocol/ptw_messages.m`` follows the transfers between a slice, the top and
the L2. The step model in ``protocol/ptw_step.m`` follows one slice's step
pipeline cycle by cycle. Both are kept at the smallest size at which requests
collide, and idle fields are undefined so that equal states compare equal.

You run both with ``make model``. The target generates C with Rumur into
``build/model/``, compiles it with ``cc -O2 -mcx16``, runs each checker on four
threads with a limit of five minutes, and fails if a model reports an error, runs
too long, or if ``rumur`` or ``cc`` is missing (Debian package ``rumur``). It then
runs ``make model-variants``, which clears each fix in turn and fails unless the
checker reports the expected counterexample. Logs and error traces are written
next to each checker in ``build/model/``.

Message model
-------------

The model contains one slice with its walks, page walk cache entry, staging
register and line-buffer slots, and the parts of the top that the protocol
passes through: the read queue, the L2, the return register, the completion
queue, the leaf-cache insert, the fault holding and record registers, and the
flush-done logic. The host writes FLUSH, reads FAULT and writes RESUME. Each
transfer is one rule, and a message that its receiver does not expect is an
error (a new walk with no free walk, a line for a walk with no open read, a
second read with one ID, a credit returned twice, a report over a full holding
register).

A walk needs a line at each step, chosen from two addresses, so joins and
staged adds happen at every level. The entry check ends in a next level, a leaf
or a fault. The outcome and whether a cache is filled are left free, because the
page tables are not modelled.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - size
   * - slices
     - 1
   * - walks
     - 2
   * - line addresses
     - 2
   * - line-buffer slots
     - 2
   * - memory levels a walk
     - 2
   * - read credits, line credits, completion credits, fault credits
     - 2, 1, 1, 1

Data is checked with ghost ages that are not design state. Each walk counts the
flushes since it was allocated or retried, and each read counts the flushes
since it was issued (both saturate at 2). The model checks the following:

* Ownership: one read is in flight for each open head and none for any other
  walk, a member waits on an open head of its own line, and the credits add up.
* Data: a walk with no flush since its allocation uses only lines read after the
  last flush, a walk uses only the line of its own read or batch, the page walk
  cache and the leaf cache hold only current entries once the flush is seen, and
  an old walk fills neither.
* Order: when flush done is reported, no unparked walk and no completion in the
  top carries a translation from before the flush.
* Progress: from every state, every walk can complete or park, flush done can
  be reported, and every line-buffer slot can be freed.

The host is modelled twice, chosen at reset. One host resumes a walk as soon as
it has read its record. The other waits for flush done before it writes RESUME,
as a fault handler does that changes the tables and flushes first.

Step model
----------

The model contains one slice's walk states, pending lines, ready and staged
bits, member records, staging register, line-buffer slots and their written
words, and one set of the page walk cache with its valid, tag and pseudo-LRU
flops, its data word and the insert in flight. One rule is one clock cycle. In
each cycle the environment may send a new walk and may return the line of any
open head, and the walk in the check stage takes any outcome, next line and
word.

The pipeline has these stages:

.. list-table:: Step pipeline
   :header-rows: 1

   * - stage
     - work
   * - pick
     - one ready walk is picked and its ready bit cleared, walk state read
   * - read
     - line-buffer read at ``{slot, word}`` and the staged bit cleared, or page
       walk cache lookup for a new walk
   * - check
     - entry check, line compare, join, add or new head recorded, walk state
       written, insert read
   * - (next cycle)
     - insert write of the merged word, tag, valid and pseudo-LRU

.. list-table:: Step model sizes
   :header-rows: 1

   * - item
     - size
   * - walks
     - 3
   * - line-buffer slots
     - 2
   * - words a line
     - 2
   * - line addresses
     - 2
   * - page walk cache
     - 1 set, 2 ways, 2 tags

The model checks that no walk reads its word before it is written or from
another read's line, that no walk is woken by another read's line, that the
line buffer is never read and written at one address in one cycle, that no walk
is picked while it is still in the pipeline, that a slot is allocated only when
free and that no staged walk or staging register refers to a free slot, that
two open heads never share a line, and that every valid cache way holds its own
tag's entry with no tag held twice. It also checks that every walk can finish
and every slot can be freed.

Results
-------

The runs used four threads.

.. list-table:: Model runs
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ptw_messages
     - 2,707,203
     - 16,048,111
     - 116 s
     - no error
   * - ptw_step
     - 2,608
     - 409,144
     - 8 s
     - no error

With a fix cleared, the checkers report these counterexamples. Each has a test
case under ``tests/cases/``.

.. list-table:: Counterexamples
   :header-rows: 1

   * - option cleared
     - error reported
     - time
     - test case
     - bench run
   * - ``JOIN_SAME_OLD`` (D6)
     - current walk uses a line issued before the last flush
     - under 1 s
     - ``model_join_across_flush.txt``
     - ``+test=flush``
   * - ``STAGED_ADD_SAME_OLD``
     - current walk uses a line issued before the last flush
     - under 1 s
     - ``model_staged_add_across_flush.txt``
     - ``+test=flush``
   * - ``PARKED_EXCLUDED`` (second review, case 2)
     - liveness "flush done is reported" violated
     - 150 s
     - ``model_parked_walk_flush_done.txt``
     - ``+test=faults``
   * - ``TOP_MARKS_COMPLETIONS``
     - flush done while a completion from before the flush waits in the top
     - under 1 s
     - ``model_completion_across_flush.txt``
     - ``+test=flush``, which cannot fail without the fix
   * - ``STRICT_DATA`` set
     - walk uses a line issued before a flush that it was allocated after
     - under 1 s
     - ``model_two_flush_merge.txt``
     - ``+test=flush``
   * - ``CLOSE_AT_ACCEPT`` (D3)
     - walk woken by another read's line
     - under 1 s
     - ``model_join_in_accept_cycle.txt``
     - ``+test=batching``
   * - ``ADD_SEES_WRITE``
     - deadlock (a walk is never woken)
     - 2 s
     - ``model_add_on_write_cycle.txt``
     - ``+test=batching``
   * - ``FORWARD_INSERT`` (D4)
     - invariant "every valid way holds its own tag's entry" failed
     - 2 s
     - ``model_insert_forwarding.txt``
     - ``+test=caches``

The head reuse of the second review's case 1 has its own test case,
``model_head_reuse_false_wake.txt``, covered by ``+test=batching``. The flush
run cannot fail without the ``TOP_MARKS_COMPLETIONS`` fix, because a
completion waits in the top for fewer cycles than a FLUSH read takes on the
ring, so the message model is the check for that fix.

A full ``make model`` takes about 7.5 minutes.

Findings
--------

The D3 case is worse than the review found. The walk that joins in the
acceptance cycle is not only left waiting. When its head issues its next read,
the lost walk is taken into that batch and woken by the wrong line.

The models found three rules that the walk rules did not state. The
specification and the RTL now contain them:

* A walk adds its word to the staged line only when the staged line's old bit
  equals its own. The staged line takes the old bit of its head at acceptance
  and is set by a flush. Without this, a walk allocated after a flush uses a
  line read before it.
* A flush must mark as old every completion waiting in the top's completion
  queues, and every completion that reaches the top before the slice has seen
  the pulse. Without this, flush done is reported while a translation from
  before the flush still waits for its fill port.
* "Already written" for a word added to the staged line must include the word
  being written in the same cycle. Otherwise the walk waits for a write that has
  just happened.

The old bit merges flushes. If a second flush comes before the first is
reported done, a walk allocated between them can use a line read before the
first. This is accepted because the walk is old, fills no cache, and holds flush
done until its fill has left, so the host invalidates the L1 TLBs after it.

The second review's case 1 (a head reused while its old line drains) is not
reachable at this size. A head needs three cycles from the write of its word
until it is a head again, and a member then joins one cycle later, so the old
line must still be writing about six cycles after the head's word. With one
word written a cycle that needs about six needed words and seven walks, which
the checker cannot explore in five minutes. The staged bit is kept in the model
(``STAGED_BIT``), and clearing it gives no error at three walks. The bench's
batching run covers the case with seven walks on seven words of one line.

Decisions
---------

The models make these choices where the walk rules leave one open:

* A slot is busy while a staged walk refers to it or the staging register holds
  it. A staged walk clears its staged bit when its line-buffer read is issued.
* The wake-up sets the ready flop, and the pick reads it in the next cycle. A
  walk woken at once in its check stage is therefore picked no earlier than the
  cycle after its state is written.
* The staging register writes the needed words lowest first and is empty from
  the cycle after its last needed word is written.
* A line is accepted only with an empty staging register and a free slot at the
  start of the cycle. The line credit's delay is not modelled.
* The page walk cache victim is the first invalid way, else the pseudo-LRU
  way. With one set, every access meets the insert in flight, so it takes the
  forwarded word and no port stall is needed. The RTL does not forward. It
  queues inserts and picks no lookup while one is queued, so no access reads
  the set before the write lands, which gives every access the same contents
  as forwarding.
* The slice sees a flush, a new walk and a resume in the order the top sent them.
  The host writes a second FLUSH only after the slices have seen the first,
  because ring writes are far slower than the slice's input registers.
* A leaf fill sent before the slice has seen the flush pulse, or still on its way
  at the flush, is dropped. The eight-cycle window after a flush must cover this
  path.
* Two slices, the shared return register and the round robin of fault records
  are left out, because three walks in one slice already ran past 30 minutes
  (75 million states without finishing). The walks were cut to two.

What the models leave out
-------------------------

The message model leaves out the other slices, the fill ports and their order,
core and ring resets, the ring, pass-through, configuration bits, permissions,
the four real levels and the leaf-cache lookup pipeline. The step model leaves
out old bits and flush, faults and parking, read credits and the L2, the
completion path, the three lookup levels, cache sets other than one (and so
port stalls between sets), four-way pseudo-LRU, the RTL's insert queue and
lookup hold, and the real sizes of 48 walks, eight words and sixteen slots.
