=====================
Chimney-SB interface
=====================

This document gives what the core, the L1 data-cache banks, the register ring
and the tester see at the ports of ``sb_top``. A testbench written from it
alone can check the block. How the block reaches these results is explained in
the Specification.

Conventions
===========

Every core port is sampled at the rising edge of ``clk``. Cycle c is the clock
period that ends at the edge which samples the ports, and a signal is "high in
cycle c" when it is high at that edge. A transfer is made in cycle c when
valid and ready are both high in cycle c. Ring ports are sampled at the rising
edge of ``ring_clk`` and counted in ring cycles in the same way.

The budget of an input is the delay outside the block after the clock edge
(input delay), and that of an output is the time the outside needs before
the next edge (output delay). Both count from the mean clock arrival at the
registers. Byte j of a data bus is bits [8j+7:8j], and bit j of a mask
enables byte j.

Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.25 ns, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - 600 ps
     - core reset, active low, synchronous
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - 4.0 ns
     - ring reset, active low, synchronous

Dispatch
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``disp_valid[3:0]``
     - in
     - 4
     - ``clk``
     - 500 ps
     - bit i: slot i carries an operation
   * - ``disp_class[7:0]``
     - in
     - 8
     - ``clk``
     - 500 ps
     - class of slot i in [2i+1:2i]: 0 store, 1 release, 2 fence, 3 atomic
   * - ``disp_rob_tag[31:0]``
     - in
     - 32
     - ``clk``
     - 500 ps
     - ROB tag of slot i in [8i+7:8i]
   * - ``disp_throttle[3:0]``
     - out
     - 4
     - ``clk``
     - 625 ps
     - bit k high in cycle c: no operation of class k in cycle c+1

Commit, N = 0 and 1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``commitN_valid``
     - in
     - 1
     - ``clk``
     - 560 ps
     - a committed store is presented
   * - ``commitN_ready``
     - out
     - 1
     - ``clk``
     - 625 ps
     - the block takes a presented store in this cycle
   * - ``commitN_addr[47:0]``
     - in
     - 48
     - ``clk``
     - 560 ps
     - address of the 16-byte granule, bits [1:0] select the bank
   * - ``commitN_data[127:0]``
     - in
     - 128
     - ``clk``
     - 560 ps
     - store data
   * - ``commitN_mask[15:0]``
     - in
     - 16
     - ``clk``
     - 560 ps
     - bytes written

Drain, N = 0 to 3
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``drainN_valid``
     - out
     - 1
     - ``clk``
     - 500 ps
     - a drained entry is presented to L1 bank N
   * - ``drainN_ready``
     - in
     - 1
     - ``clk``
     - 600 ps
     - L1 bank N takes the presented entry in this cycle
   * - ``drainN_addr[47:0]``
     - out
     - 48
     - ``clk``
     - 500 ps
     - granule address, bits [1:0] always equal N
   * - ``drainN_data[127:0]``
     - out
     - 128
     - ``clk``
     - 500 ps
     - merged data of the entry
   * - ``drainN_mask[15:0]``
     - out
     - 16
     - ``clk``
     - 500 ps
     - bytes written, the OR of the merged stores' masks
   * - ``drainN_ack``
     - in
     - 1
     - ``clk``
     - 600 ps
     - L1 bank N has performed its oldest unacknowledged drain

Register ring
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ring_in[7:0]``
     - in
     - 8
     - ``ring_clk``
     - 4.0 ns
     - flit from the previous node or the master
   * - ``ring_out[7:0]``
     - out
     - 8
     - ``ring_clk``
     - 4.0 ns
     - flit to the next node or the master

Test
----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - both
     - 4.0 ns in shift
     - scan shift, held low in functional mode
   * - ``scan_in[47:0]``
     - in
     - 48
     - both
     - 4.0 ns in shift
     - chain inputs: [8k+7:8k] to bank k, [39:32] to the credit manager,
       [47:40] to the top
   * - ``scan_out[47:0]``
     - out
     - 48
     - both
     - 4.0 ns in shift
     - chain outputs, in the same slices

The ring budgets are 40% of the ring period and the scan budgets 40% of the
shift period.

Handshake rules
===============

Dispatch
--------

Slot i carries an operation in cycle c when ``disp_valid[i]`` is high. The
valid slots of one cycle are in program order, slot 0 first, and a cycle may
leave any slots empty. Dispatch has no ready signal. The core must never
dispatch an operation of class k in cycle c+1 while ``disp_throttle[k]`` is
high in cycle c.

The core presents an operation only once it can no longer be squashed. Every
store, release and atomic that is dispatched is committed exactly once, in
program order, and a fence is never committed. A store-class operation
dispatched in cycle d is committed in cycle d+4 or later.

The throttle follows the credit rule in the Specification, section Dispatch
and credits. A testbench can check these results of it:

* While a fence is pending, all four bits are high. For a fence dispatched in
  cycle d this holds from cycle d+1. Operations in later slots of cycle d and
  in cycle d+1 are accepted and ordered after the fence.
* A fence dispatched in cycle d holds every bit in cycles d+1 and d+2 in any
  case. If the last acknowledge owed by stores older than the fence arrives in
  cycle a, the fence holds no bit after cycle a+4 or d+2, whichever is later.
  Where a+4 is later, a bit whose pools have the credits is low in cycle a+5
  and the first younger dispatch can be in cycle a+6; the specification's
  limit is a+7. If no acknowledge is owed after cycle d-2, the fence holds no
  bit after cycle d+2.
* A bit that is high only for want of store, fence or atomic credits is low at
  most 6 cycles after the acknowledge that returns enough of them. A bit held
  for want of epoch rows is low at most 7 cycles after the acknowledge that
  completes the drain epoch, if the row that this frees is enough. Further
  rows return only as the drain epoch moves on, one row a cycle.
* A core that keeps to the throttle never has more outstanding operations of
  a class than its pool holds: 96 stores and releases, 8 fences and 8
  atomics, counted from dispatch to the acknowledge of their drain (to the
  release of a fence).

Commit
------

Port 0 carries the older store when both ports are valid, and
``commit1_valid`` is never high without ``commit0_valid``. The two ready
outputs are always equal. A store is taken in the cycle in which its valid and
ready are high. The core presents the oldest untaken store on port 0 and
keeps presenting it until it is taken. A presented store is not looked at
while ready is low.

Ready is low in cycle c+1 only for these reasons:

* the core reset, as given under Resets at the ports,
* both ports made a transfer in cycle c and their address bits [1:0] were
  equal (then ready is low in cycle c+1 in every case),
* some bank has fewer than four free entries by the top's count.

The count of a bank is 40 (BANK_ENTRIES) out of reset. It falls by one at
the end of cycle c+1 for each commit to the bank transferred in cycle c (c+2
for the store on port 1 of a same-bank pair). It rises by one at the end of
cycle t+1 for each drain of the bank transferred in cycle t, and three cycles
after its fall for each commit that merges into an existing entry. Ready is
low in cycle x+1 when some count at the end of cycle x is below four.

Two commits a cycle are taken when they go to different banks and no bank is
close to full. A commit with an all-zero mask is taken and drained like any
other store.

Drain
-----

Once ``drainN_valid`` is high, it stays high with the same address, data and
mask until the transfer, except that a core reset drops it. Each port makes at
most one transfer a cycle, and ``drainN_addr[1:0]`` is always N.

L1 bank N acknowledges every drain of port N exactly once, in the order of
the transfers, in the cycle of the transfer or later. It may delay an
acknowledge for any time. The block keeps at most 16 drains of one port
unacknowledged and presents no further drain on that port until an
acknowledge arrives. An acknowledge that arrives when none is owed is
ignored.

A store's drain latency is not fixed. Entries that are allocated and not yet
selected for drain are waiting. While the L1 bank is ready and acknowledges,
a bank drains its oldest waiting entry once that entry's epoch is the drain
epoch and either at least DRAIN_WATERMARK entries are waiting, or the epoch
is closed, or the entry was allocated 32 or more cycles before. A waiting
entry is never selected before one of these holds. A testbench must therefore
accept any drain latency and detect a hang with a watchdog.

Ordering and data at the drain ports
====================================

Each store, release and atomic belongs to an epoch. Every release, fence and
atomic closes the open epoch. A release begins the next epoch, an atomic
forms an epoch of its own and a fence begins the next epoch without a store.
The drain ports keep these rules:

* A drain that contains a store of epoch e is never presented while a store of
  an older epoch is unacknowledged, in any bank.
* Within one bank, drains come in the order in which their oldest stores were
  committed.
* Drains of one epoch on different ports come in any order.

Each drain of bank N holds one run of stores: the oldest store of the bank not
yet drained, followed by zero or more younger stores to the same granule in the
same epoch that come next among that bank's stores to that granule and epoch.
An atomic is always a run of one. The drain's mask is the OR of the run's
masks, and each byte of the mask holds the data of the youngest store of the
run that wrote it. Every store taken at a commit port is in exactly one drain.
How long a run grows is not fixed, except where the Cases section below fixes
it.

Resets at the ports
===================

Let ``rst_n`` be low in cycles r to s and high from cycle s+1.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Cycles
     - ``rst_q``
     - At the ports
   * - r
     - high
     - The outputs still come from the logic. A transfer made at any port in
       this cycle (dispatch, commit, drain or acknowledge) is discarded with
       the rest of the state.
   * - r+1 to s+1
     - low
     - ``disp_throttle`` is all ones, both ``commitN_ready`` and every
       ``drainN_valid`` are low. Every store held and every acknowledge owed
       is dropped.
   * - s+2
     - high
     - First cycle out of reset. No drain is presented. Ready and throttle
       come from the logic, and reach their idle values (ready high, throttle
       all zero) by cycle s+3 at the latest, unless an operation dispatched in
       cycle s+1 holds them. A fence there holds every bit in cycles s+2 and
       s+3.

A reset of a single cycle (r = s) needs care at dispatch. The throttle of
cycle r still comes from the logic, and the core's own reset has ended in cycle
s+1, so the core may dispatch in cycle s+1 although ``rst_q`` is low in it. That
dispatch is kept. The credit manager takes it into the state that it leaves
reset with, so its credits are counted and the operation must commit like any
other. After a longer reset the throttle of cycle s is all ones and nothing is
dispatched in cycle s+1.

Drains taken before the reset are never acknowledged. The L1 banks take the
same reset and drop what they owe. An acknowledge that arrives anyway for a
drain made before the reset finds none owed and is ignored. The testbench's
L1 banks send one only on purpose, to check that it is ignored. The ring side
is not affected by a core reset.

Let ``ring_rst_n`` be low in ring cycles r to s. Flits on ``ring_in`` in those
cycles are dropped, ``ring_out`` is idle (0x00) from ring cycle r+1 to s+1,
and a flit on ``ring_in`` in ring cycle s+1 is handled normally. The core
domain, including every ring register, is not affected by a ring reset.

Register ring
=============

Frames
------

A flit of 0x00 is idle. A frame is three flits in consecutive ring cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 16 58

   * - Flit
     - Bit 7
     - Bit 6
     - Bits 5:0
     - Meaning
   * - F0
     - 1
     - reply
     - hop
     - start of frame. Reply is 0 in a request, 1 in a reply. Hop is the
       number of nodes that the request passes before it is taken.
   * - F1
     - write
     - 0
     - address
     - 1 for a write, 0 for a read, and the register address
   * - F2
     - data
     - data
     - data
     - write data of a write request, read data of a read reply, otherwise 0

The node forwards every flit on ``ring_in`` to ``ring_out`` exactly one ring
cycle later, with these exceptions:

* A request whose hop is not zero leaves with the hop reduced by one.
* A request whose hop is zero is taken. Idle flits leave in place of its three
  flits. The node performs the access and then sends the reply frame
  {1, 1, 000000}, {write, 0, address}, {read data, or 0 for a write}.
* A reply passes unchanged.

Writes are answered too. The reply comes after a delay that depends on the
phase of the two clocks and is not fixed. A reply always comes, unless a ring
reset intervenes.

The ring master must keep these rules:

* At most one request is outstanding on the whole ring. The next request is
  sent after the reply to the last one, or after a ring reset.
* A frame's three flits are sent in consecutive ring cycles, with idle flits
  between frames.
* Every node and the master are reset together.

With at most 64 nodes the hop count reaches every node. A request addressed
beyond the last node comes back to the master as a request, with its hop
reduced by the number of nodes.

Ring registers
--------------

The registers are 8 bits wide and live in the core domain. The core reset
sets them to their reset values, and a ring reset leaves them alone. Bits
outside a field read 0 and are ignored on write. Any other address reads 0,
and a write to it is ignored. Every access is answered.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 8 8 50

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - STORE_RESERVE
     - [6:0]
     - rw
     - 0
     - store credits withheld from dispatch. A written byte above 92 is
       stored as 92.
   * - 0x01
     - FENCE_RESERVE
     - [2:0]
     - rw
     - 0
     - fence credits withheld. A written byte above 4 is stored as 4.
   * - 0x02
     - ATOMIC_RESERVE
     - [2:0]
     - rw
     - 0
     - atomic credits withheld. A written byte above 4 is stored as 4.
   * - 0x03
     - DRAIN_WATERMARK
     - [5:0]
     - rw
     - 8
     - a bank with at least this many entries waiting drains its oldest.
       Every value is allowed.
   * - 0x04
     - PARITY_STATUS
     - [3:0]
     - rw1c
     - 0
     - bit b is set by a parity error on a drain of bank b and cleared by
       writing 1. A set in the same cycle as a clear leaves the bit set.
   * - 0x05
     - PARITY_INJECT
     - [3:0]
     - rw1s
     - 0
     - writing 1 to bit b arms it, and writing 0 has no effect. The next
       commit sent to bank b has the parity of every byte inverted, and that
       clears the bit.
   * - 0x06
     - OLDEST_ROB_TAG
     - [7:0]
     - ro
     - 0
     - ROB tag of the oldest dispatched store-class operation not yet
       committed. It has no meaning while STATUS[0] is 0.
   * - 0x07
     - STATUS
     - [0]
     - ro
     - 0
     - 1 while a dispatched store-class operation has not been committed
   * - 0x08
     - PARITY_ERROR_COUNT
     - [7:0]
     - rw
     - 0
     - drain transfers with a parity error, up to four a cycle, saturating at
       255. A write subtracts the written byte, stopping at 0. Present in the
       counter revision. In the base and ECO revisions the address reads 0
       and a write to it is ignored.

A write takes effect in the core domain before its reply is sent. A reserve
above the free credits of its pool holds that class until credits return, and
no operation is lost. A read of OLDEST_ROB_TAG or STATUS returns them as they
stand in one core cycle that ends inside the access's window (see Parity
errors). A dispatch or commit at the pins shows two cycles after it is made.
The store on port 1 of a same-bank pair shows three cycles after, so its tag
can be read while the store on port 0 already counts as committed.

Parity errors
-------------

A drain has a parity error when one byte of its mask was last written by a
commit that PARITY_INJECT inverted. A later store merged into the entry that
writes every such byte removes the error. Each drain transfer on port b with a
parity error is one error of bank b, however many cycles ``drainN_ready`` held
the drain before the transfer. A transfer in cycle t sets PARITY_STATUS[b] at
the end of cycle t+1, and in the counter revision it is counted at the end of cycle t+2, so the count
includes it from cycle t+3. Up to four errors, one of each bank, are counted
in one cycle.

A write to PARITY_ERROR_COUNT gives the count less the written byte, or 0 if
the byte is larger, and errors counted in the cycle of the write are added to
that result. The saturation at 255 applies to the sum. A core reset clears the
count and PARITY_STATUS, and errors of transfers up to the cycle in which
``rst_n`` is first low are in neither after the reset. A ring reset leaves the
count as it is.

The core cycle in which a ring access is performed depends on the phase of the
two clocks and can't be seen at the ports. The window of an access runs from
the ring clock edge that samples the request's last flit (F2) to the ring
clock edge that sends the reply's first flit (F0). A write to
PARITY_ERROR_COUNT is performed at the end of one core cycle that ends inside
its window, and a read returns the count held in one such cycle. Which cycle
is not fixed. The count is exact outside the window:

* An error counted at the end of a cycle that ends before the window opens is
  in the count that the write subtracts from, and in the value that the read
  returns.
* An error counted at the end of a cycle that ends after the window closes is
  added after the write, and is not in the value that the read returns.
* An error counted inside the window may fall on either side of the access,
  and both outcomes are correct. Errors counted before the cycle of the write
  are subtracted from, and the rest are added after it.

For example, with a count of 2, a write of 5 and four errors counted inside
the window, the count afterwards is 1 or 4. With a count of 253, a write of 6
and the same errors, it is 249 or 251.

Cases where requests meet
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two stores to one granule committed in consecutive cycles, same epoch,
       neither an atomic, with no store to the same bank between them in
       program order
     - The second joins the entry of the first, and they drain together. The
       one exception is when the first joined an older entry which is then
       selected for drain before the second is matched. The second then
       takes a new entry behind it.
   * - The same two stores with a store to another granule of the same bank
       between them (for example the second is on port 1 of a pair whose
       port 0 is that other store)
     - The second reaches the bank two cycles after the first, so it can meet
       the selection of the first's entry. It then takes a new entry behind
       it, as in the case of a store to a granule whose entry is selected.
   * - Two stores to one granule in one pair
     - Both go to the same bank, so port 0's is sent first and port 1's one
       cycle later, and ready is low in the next cycle. In one epoch they
       then share an entry as in the case above, and port 1's bytes win.
   * - A store to a granule whose entry is selected for drain in the cycle
       the store is matched
     - The selection wins. The store takes a new entry behind the selected
       one, and the granule is drained twice, the older data first. The
       first drain does not contain the new store.
   * - A store that joined an entry just before the entry was selected
     - The store is part of that entry's drain.
   * - Two stores of different granules in one pair to the same bank
     - Port 0's is sent first and port 1's one cycle later, and ready is low
       in the next cycle. Each has its own entry, in program order.
   * - Two stores to one granule in different epochs
     - They never share an entry and drain in epoch order.
   * - A bank that is full, or whose L1 bank is not ready
     - Ready falls for both ports while any bank has fewer than four free
       entries by the top's count, so commits to every bank wait. No
       commit is lost, and ready rises again as drains free entries.
   * - SRAM read and write of one row
     - They never fall in the same cycle. The SRAM model reports an error in
       any run where they do.
   * - Acknowledge in the cycle in which ``rst_n`` is first low
     - Discarded with the rest of the state.
   * - Acknowledge during a core reset, or after it for a drain made before
       it
     - Ignored, because no acknowledge is owed. The L1 banks send none, and
       the testbench sends one only to check that it is ignored.
   * - Acknowledges after a core reset
     - Matched in order to the drains made after the reset.
   * - Ring access during a core reset, performed before the reset began
     - Completes with its reply. A read returns the value from before the
       reset. A write is lost, because the reset then restores the reset
       value.
   * - Ring access during a core reset, first seen in the core domain during
       or after the reset
     - Performed after the reset ends and answered. A read returns the
       value after the reset.
   * - Ring access during a ring reset
     - No reply is sent. A request that had reached the crossing before the
       reset is performed exactly once, and one that had not is dropped. The
       master may send its next request once the reset ends, and a read
       tells it which happened.
   * - A ring request on the first ring cycle after a ring reset
     - Taken normally. If the crossing still shows the acknowledge of an
       access from before the reset, the new access waits for it to clear.
   * - Dispatch of class k while ``disp_throttle[k]`` was high in the cycle
       before
     - Not allowed. The result is undefined (a pool or the epoch rows can be
       overdrawn). The testbench asserts that its core never does it.
   * - A commit without a dispatch, or earlier than 4 cycles after its
       dispatch
     - Not allowed. The result is undefined (the commit gets another
       operation's epoch). The testbench asserts that its core never does
       it.
   * - A second request for the block before it has replied to the first,
       against the rule of one request on the ring
     - Not allowed. The result is undefined (the request can be lost without
       a reply).
   * - ``commit1_valid`` without ``commit0_valid``
     - Not allowed. The testbench asserts that its core never does it.
   * - Several releases, fences and atomics in one cycle
     - Each closes an epoch in slot order. An epoch left without stores
       completes at once and the drain epoch moves past it, one epoch a
       cycle.
   * - Arming PARITY_INJECT for a bank in the cycle in which a commit is sent
       to that bank
     - Exactly one commit carries the inversion, either that one or the next
       one to the bank. Which one is free.
   * - A parity error set and a write of 1 to clear it in one cycle
     - The bit stays set.
   * - A drain with a parity error held by ``drainN_ready`` low for several
       cycles
     - One error, counted from its transfer.
   * - A parity error counted while an access to PARITY_ERROR_COUNT is in
       flight, from the request's last flit to the reply's first flit
     - The error may fall before or after the write, or be in the value read
       or not, and either outcome is correct. Outside that window the count is
       exact, as given under Parity errors.
   * - A reserve written while credits of its pool are in use
     - In force before the reply to the write arrives. Operations already
       dispatched are not affected.
