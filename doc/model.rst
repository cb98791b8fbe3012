==============================
Model checking of the ordering
==============================

Two Murphi models check the ordering protocol of Chimney-SB before its RTL is
final. The ordering model follows the messages among the credit manager, the
top and two banks. The bank pipeline model follows one bank cycle by cycle.
Both are explicit-state models checked with rumur, at the smallest size at
which requests collide, and both check ownership of credits, entries and
epoch rows, the data that reaches the L1 bank, the order of drains and the
absence of deadlock.

Running the models
==================

You run both models with ``make model``. The target needs the ``rumur``
package and a C compiler, and installs nothing. For each model it generates
the verifier under ``build/model/``, compiles it with ``-O2 -mcx16``, runs it
on two threads and writes the verifier's report to ``build/model/NAME.log``.
The models run one after the other. The target fails when a verifier reports
an error, when it exits without the line ``No error found``, or when it runs
longer than 300 seconds. It is not part of CI.

.. list-table:: Results of ``make model`` (rumur 2025.02.02, two threads)
   :header-rows: 1
   :widths: 24 22 22 16 16

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - ``ordering``
     - 3,492,857
     - 13,312,147
     - 106 s
     - no error
   * - ``bank_pipeline``
     - 2,078,292
     - 21,328,896
     - 154 s
     - no error

The whole target took 4 minutes 35 seconds, including generation and
compilation of both verifiers. The bank pipeline model is the nearer to the
limit of 300 seconds, and took between 154 and 170 seconds in the runs made
so far.

Ordering model
==============

The ordering model (``model/ordering.m``) holds the credit manager with its
pools, throttle, scoreboard rows, order window and ``drain_epoch``, the top
with its commit register and free-entry count per bank, two banks with their
entries, acknowledge queues and return registers, and the core and L1 banks
as the environment. Every step is one message or one register update, and the
steps interleave freely, so the model covers every order of arrival that the
design can produce and many that it cannot. A clock rule ends a dispatch
cycle: it moves the throttle register to the bits that govern the next cycle
and computes new bits by the rule in the specification, section Dispatch and
credits.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Model
     - Design
   * - Banks
     - 2
     - 4
   * - Entries per bank
     - 2
     - 48
   * - Acknowledges owed per bank
     - 2
     - 16
   * - Dispatch slots a cycle
     - 1
     - 4
   * - Store, fence and atomic credits
     - 3, 1, 1
     - 96, 8, 8
   * - Epoch rows and identifiers
     - 4
     - 32
   * - Granules per bank
     - 1
     - any granule address

Four epoch rows are the fewest that hold an atomic (two rows) next to a
release and the open epoch, so every pool, including the rows, reaches its
limit.

.. list-table:: Checks
   :header-rows: 1
   :widths: 38 62

   * - Message of the check
     - What it guards
   * - two live epochs share a row
     - a new epoch opens on a row whose epoch is still live or is still
       ``drain_epoch``
   * - store drained before an older epoch was acknowledged
     - every drain, against the acknowledges of all older epochs in both banks
   * - release drained before an older store
     - the same rule at the drain of a release, and at dispatch the release is
       the first store of its epoch
   * - atomic shares its epoch, atomic drained before an older store
     - an atomic drains alone, with a count of one, in an epoch of one
       operation
   * - drain return credited without a store owed
     - a return that the scoreboard row does not owe, for its bank
   * - epoch completed with a store not acknowledged
     - ``drain_epoch`` passes an epoch while one of its stores is not
       acknowledged, which is how a lost store shows
   * - fence released before an older store was acknowledged
     - the fence hold and its credit
   * - store, fence or atomic dispatched without a credit, epoch row taken
       without a credit
     - the throttle, with the cycle in flight
   * - commit reached a bank with no free entry, commit steered to a bank with
       no free entry
     - the top's free-entry count
   * - commit reported with an empty order window
     - a report that the credit manager does not expect
   * - store credits balance, atomic credits balance
     - free credits plus the counts held in the rows equal the pool
   * - free-entry count matches the bank
     - the top's count plus the bank's entries and its input equal the entries
   * - every store is acknowledged, stores (releases, fences, atomics) can
       dispatch
     - liveness: from every state the core can reach a state where no store is
       unacknowledged, and a state where each throttle bit is low
   * - deadlock
     - rumur's own check for a state from which no rule changes the state

Decisions in the ordering model
-------------------------------

These choices were made while writing the model. Each one is a rule that the
RTL must keep.

* After a reset 31 epoch rows are free, because the open epoch holds one.
  With all rows free at reset, the model reopens the row that
  ``drain_epoch`` still names and fails with "two live epochs share a row".
* An epoch row returns to the pool when ``drain_epoch`` moves past it, in
  order, and not when its epoch is complete. See the counterexample below.
* A bank allocates a store only after its registered copy of
  ``drain_epoch`` has caught up with the credit manager. In the design the
  copy is one cycle late and a store reaches its bank at least nine cycles
  after dispatch (four to commit and five to the entry), so the condition
  always holds. Note that the protocol depends on it. If a register is ever
  added between the credit manager and the banks on ``drain_epoch``, the
  path must stay shorter than dispatch to allocation, or a stale copy can
  name a reused row.
* The kind of a commit (store, release or atomic) is taken from the oldest
  uncommitted operation in the credit manager, in the same step as the report
  that moves it to its bank's count.
* The closed bit, the watermark and the age limit only decide when the head
  of ``drain_epoch`` drains. Because the age limit always comes, the model
  lets a bank select its head at any time once the head is in
  ``drain_epoch``. The closed bit still decides when ``drain_epoch`` can
  advance.

What the ordering model leaves out
----------------------------------

* One dispatch slot a cycle. Two operations in one cycle are covered as two
  consecutive steps of the interleaving, but the four-slot count of the
  throttle is not.
* One granule per bank. Every store of an epoch to a bank may merge with the
  one before it, and a store allocates a second entry only after a drain
  select or an epoch change. Neither model compares two different granules.
* One fence credit and one atomic credit, so at most one fence is pending.
* The reserves of the register ring, which only lower the usable credits.
* The two commit ports, the same-bank hold in the top and the ready margin of
  four. The top takes one commit at a time and sees its free-entry pulses at
  once. That can only make its count larger, so an overflow would show
  sooner than in the design.
* Resets, parity and the register ring.

A first size with two granules, three store credits and two fence and atomic
credits explored 39 million states in 613 seconds without finishing (the run
stopped on an overflow of a checker counter, since fixed), so the granules and
the fence and atomic credits were cut to one.

Bank pipeline model
===================

The bank pipeline model (``model/bank_pipeline.m``) fires one rule per clock
cycle. The rule's parameters are the inputs of that cycle, and its body
computes every register of the next cycle from the registers of this one.

.. list-table:: Registers and tables, in pipeline order
   :header-rows: 1
   :widths: 28 72

   * - Register
     - Contents
   * - top output register
     - the commit steered to the bank, sent only while the top's free-entry
       count is positive
   * - bank input register
     - ``cmt_*`` of the last cycle
   * - write register
     - the result of match and allocate: a merge into a row or an allocation
       of the next row, with mask and data
   * - entries
     - three rows in a circular list: granule, epoch, atomic, mask, byte
       parity, count, selected
   * - SRAM
     - two bytes a row, written with the byte mask
   * - select register
     - the row selected last cycle, read this cycle
   * - output register
     - the drain payload, held while ``drain_ready`` is low
   * - acknowledge queue, E0, E1
     - drains owed an acknowledge, the acknowledge register and the drain
       return register
   * - credit manager
     - stores not yet returned per epoch, ``drain_epoch`` and the bank's copy
       of it, one cycle later

Within a cycle the model does the following:

#. The output register transfers when ``drain_ready`` is high.
#. The select register's row is read. The mask and count are taken from the
   entry's flops in this cycle, and the data from the SRAM, into the output
   register if it is empty or transfers. Otherwise the read is repeated in
   the next cycle.
#. The oldest entry not yet selected is selected when its epoch is the bank's
   copy of ``drain_epoch``, a drain trigger holds, the select register is free
   and fewer than two drains are owed an acknowledge or in flight.
#. The input register is matched against the entries that are not selected
   and not selected in this cycle, and against the allocation in the write
   register. An atomic never matches. A match becomes a merge, otherwise the
   next row is allocated.
#. The write register writes the SRAM bytes and the entry flops, and pulses
   ``entry_merged`` for a merge. A transfer frees its row and pulses
   ``entry_freed``. Both pulses reach the top's count one cycle later.
#. An acknowledge is registered, and the registered acknowledge pops the queue
   into the drain return register.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Model
     - Design
   * - Entries
     - 3
     - 48
   * - Acknowledges owed
     - 2
     - 16
   * - Granules
     - 1
     - any granule address
   * - Bytes a granule, data bits a byte
     - 2, 1
     - 16, 8
   * - Epoch identifiers
     - 2
     - 32
   * - Stores not yet returned
     - 3
     - 96 (store credits)

The environment chooses, every cycle, a commit or none (one of three masks,
one data bit, the same or the next epoch, store or atomic), ``drain_ready``,
``drain_ack`` when one is owed (from the transfer cycle on), and whether a
drain trigger holds. Only two
epochs are live. An atomic closes the epoch before it and the one after it.

.. list-table:: Checks
   :header-rows: 1
   :widths: 38 62

   * - Message of the check
     - What it guards
   * - drained data differs from the merged stores
     - whenever the bank is empty, the image of the L1 bank built from the
       drains equals the image built from the commits in order
   * - same row read and written in one cycle
     - the SRAM read of the selected row against the write register
   * - commit merged into a selected entry
     - the write register never merges into a row that is selected, in the
       read stage or in the output register
   * - two mergeable entries for one granule and epoch
     - at most one entry, counting the allocation in flight, can take a store
   * - drain order differs from allocation order
     - every transfer is the oldest live entry
   * - allocation into a live row, merge into a free entry
     - the row that match and allocate chooses
   * - parity error without injection
     - parity flops and SRAM are written together
   * - no store is lost
     - stores in the pipeline, in entries (by count), owed an acknowledge and
       in the return register equal the stores not yet returned
   * - free-entry count matches the bank
     - the top's count plus the registers, live entries and pulses in flight
       equal the entries
   * - atomic entry holds one store
     - an atomic never merges
   * - bank does not empty while every drain is taken
     - after 24 cycles with no commit and with ready, a trigger and every owed
       acknowledge given, the bank holds nothing

The last check stands in for a liveness property. With the liveness
property, at this size without atomics, rumur had explored the state space
after about 60 seconds but still had more than 1.1 million states to prove
after 90 seconds, so the bound of 24 cycles was used instead.

Decisions in the bank pipeline model
------------------------------------

* The drain takes the mask and count from the entry flops in the read cycle,
  one cycle after select, not at select. A merge that matched the allocation
  in flight is written in the select cycle, and a mask taken at select loses
  its bytes. See the counterexample below.
* A read that finds the output register full and not transferring is
  repeated, and no new entry is selected while the select register is held.
* The select pointer is the oldest entry not yet selected, and entries are
  freed in order at transfer. With the oldest live entry as the only
  candidate, a bank could send one drain every three cycles.
* Only an entry whose flops are written can be selected. An allocation still
  in the write register is not a candidate.

What the bank pipeline model leaves out
---------------------------------------

* One granule. Two entries of one epoch exist only when the older one is
  selected, so the order of two waiting entries of one epoch is never tested
  and a select of the youngest waiting entry shows only as a stall. Two
  granules without atomics had not finished after 240 seconds and 9.5
  million states, nor with fixed data after 286 seconds and 13.6 million
  states.
* Three stores not yet returned. With three entries, the top's free-entry
  count never reaches zero, so the ready margin of the top is not exercised.
  The count is still checked for exactness. Four stores had not finished
  after 229 seconds and 8 million states, nor without atomics after 168
  seconds and 7.2 million states.
* The top's commit register, the pairing of two commit ports and the
  same-bank hold.
* The watermark, the closed bit and the age counter, which are folded into
  one drain trigger chosen by the environment.
* Releases, which behave as stores in a bank, parity injection, resets and
  the ring.
* Selection of an entry in the cycle that its allocation is written.

A first size with two granules, two data bits a byte and four stores not yet
returned had not finished after 295 seconds and 6.4 million states. The sizes
in this list were measured on earlier versions of the model, before its last
checks were added.

Counterexamples and testbench cases
===================================

Each counterexample below was found while the models were written, against an
earlier form of a rule. The fix is in the committed model, and the case is a
testbench case.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Testbench case
     - Counterexample
     - Fix
   * - ``rows_atomic_then_release``
     - Each throttle bit covers the cycle in flight for its own class only.
       Two rows are free, the atomic bit is high and the release bit low. An
       atomic allowed in the cycle in flight takes both rows, and a release
       in the next cycle takes a row that does not exist ("epoch row taken
       without a credit", 297 states). At full size, a cycle that leaves 10
       free rows with every bit low keeps the release bit low (10 is at
       least 8) and sets the atomic bit. Four atomics in the cycle in flight
       take 8 rows, and four releases in the next cycle need 4 of the 2
       left.
     - inflight(P) follows every class that shares the pool, as in the
       specification, section Dispatch and credits.
   * - ``rows_empty_epoch_wrap``
     - An epoch row is returned when its epoch is complete. The oldest epoch
       completes and returns its row before ``drain_epoch`` moves past it.
       Later releases and an atomic wrap the identifiers onto that row, which
       is still ``drain_epoch`` ("two live epochs share a row", 1,928
       states). An empty epoch between two fences completes early in the same
       way while an older epoch is incomplete.
     - A row returns when ``drain_epoch`` moves past it.
   * - ``drain_epoch_lag`` (assertion)
     - A bank whose copy of ``drain_epoch`` is several epochs old drains a
       release of a reused row early ("release drained before an older
       store", 101,612 states).
     - A bank's copy is exactly one cycle behind the credit manager's, which
       the assertion checks, and allocation is at least nine cycles after
       dispatch.
   * - ``merge_then_select``
     - Two halves of a granule arrive in consecutive cycles, and the second
       merges into the allocation in flight. The entry is selected in the
       cycle that the second half is written. A mask and count taken at
       select drain only the first half ("no store is lost", 92,064 states).
     - Take mask and count in the read cycle.
   * - ``head_merge_at_select``
     - A store matches the head entry in the cycle that it is selected and
       merges. Its write falls in the read cycle of that row ("same row read
       and written in one cycle", 5,294 states).
     - The match excludes the entry selected in the same cycle, and the
       store allocates a new entry behind it.

Checks seen to fail
===================

To show that each check can fail, the committed models were changed by hand,
one bug at a time, in copies under ``build/model/``, and run with the same
sizes. The bugs are not in the committed models.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Bug
     - First check that failed
     - States
   * - a release selected for drain whatever ``drain_epoch`` is
     - release drained before an older store
     - 4,677
   * - younger stores join the atomic's epoch
     - store credits balance
     - 100
   * - the same, without the credit balance invariants
     - atomic shares its epoch
     - 25,988
   * - a merge does not increment the entry count
     - deadlock
     - 110,549
   * - every return credited to bank 0
     - drain return credited without a store owed
     - 4,855
   * - 32 epoch rows free after reset
     - two live epochs share a row
     - 297
   * - no match against the allocation in flight
     - two mergeable entries for one granule and epoch
     - 9,655
   * - a selected entry still takes merges
     - two mergeable entries for one granule and epoch
     - 5,143
   * - the same, without that check and the same-row check
     - commit merged into a selected entry
     - 12,558
   * - a merge does not update the entry mask
     - drained data differs from the merged stores
     - 101,446
   * - ``entry_freed`` pulsed at select instead of transfer
     - free-entry count matches the bank
     - 1,353
   * - the youngest waiting entry selected
     - bank does not empty while every drain is taken
     - 2,207,118

The states are those explored up to the first error. With two threads they
change a little from run to run, and so can the first check to fail when two
checks see the same bug.

Note that the last bug is caught only as a stall, after 156 seconds, and not
by the drain order check, because with one granule no two entries of one
epoch wait together.
