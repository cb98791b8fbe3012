=========================
Chimney-SB specification
=========================

Chimney-SB is the store buffer and memory-ordering credit manager of one server
core, and each of the die's 128 cores has one. The core dispatches up to four
memory operations a cycle and commits up to two stores a cycle. Chimney-SB
allocates credits at dispatch, holds committed stores in four
address-interleaved banks, merges stores to the same 16-byte granule and drains
each bank into its L1 data-cache bank. The core's memory model is weak, so
stores are ordered only at fences, store-releases and atomics. The block is
built in ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C).

Every port, register and handshake rule that a testbench checks is given in
the Interface document. This document explains how the block works and how
its sizes and budgets were derived.

Levels and partitions
=====================

The block is a top with five hardened partitions. The bank partition is placed
four times, one per L1 bank.

.. list-table::
   :header-rows: 1
   :widths: 16 11 16 11 11 11 24

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized
     - Finished
     - Macros
   * - Bank partition
     - ``sb_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24,000 each
     - 15,432
     - 22,083
     - two ``fakeregfile_64x64`` (``u_data_lo`` for data bits 63:0,
       ``u_data_hi`` for bits 127:64), each behind ``sb_data_ram``
   * - Credit manager partition
     - ``sb_credit``
     - ``u_credit``
     - 20,000
     - 19,881
     - 27,765
     - none
   * - Top
     - ``sb_top``
     -
     - 10,000 of its own
     - 3,588
     - 11,549
     - four ``sb_bank`` and one ``sb_credit``

The whole design was planned at about 126,000 placed cells and eight SRAMs.
The built sizes are the sign-off command's counts (synthesized cells with the
scan registers, and placed cells without taps and fill) from the clean
rebuild of runs 70 to 72. The finished layouts hold 127,646 cells in all. The
top's own logic is smaller than estimated, about a third of it. It was not
padded, because every cell must serve the function.

The number of entries in each bank (``BANK_ENTRIES`` in ``sb_pkg``) is the
sizing parameter. It may lie between 32 and 64 without changing any rate. It
was planned at 48 and set once, from the first synthesis and placement of
every level, to 40, which brings the total nearest 126,000 placed cells (run
record "Bank entries from the first synthesis"). It is never changed to meet
timing. The
upper end is fixed by the SRAM depth, because an entry's data sits in the SRAM
row of the same index and each SRAM has 64 rows. If you change it, check
the scan chain lengths again (see Test and scan).

Shared parameters, the clock-gate wrapper ``sb_clock_gate``, the synchronizer
``sb_sync`` and the SRAM wrapper ``sb_data_ram`` are common to every level.
No instance overrides a parameter.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 14 34

   * - Clock
     - Port
     - Functional mode
     - Scan shift
     - Reaches
   * - Core clock
     - ``clk``
     - 1.25 ns
     - 10 ns
     - the top, every partition and every SRAM
   * - Ring clock
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring node in the top's east column only

The block has two modes. In ``func`` both clocks run at their functional
periods. In ``shift`` the scan enable is held at 1 by case analysis and both
clocks run at 100 MHz.

Every reset is synchronous and active low, because ASAP7 has no scan flop
with an asynchronous reset.

Core reset
----------

``rst_n`` is synchronous to ``clk`` and comes from a register in the core's
reset controller. The top registers it once at the pin. That register
(``rst_q``) is the reset of every partition, and the partitions do not register
it again. While ``rst_q`` is low, every register of the core domain is cleared
at each clock edge. Registers that hold only data may go without reset.

``rst_q`` also gates the handshake outputs directly. While it is low,
``disp_throttle`` is all ones, and ``commit0_ready``, ``commit1_ready`` and
every ``drainN_valid`` are low. No port therefore accepts a transfer while the
logic behind it is in reset. The one exception is dispatch after a reset of a
single cycle, which the credit manager's dispatch stage takes even while
``rst_q`` is low (see the Interface document). Note that ``rst_q`` lags ``rst_n`` by one cycle,
so a transfer made in the first cycle in which ``rst_n`` is low is still
completed at the pins. It is discarded with the rest of the state. The cycle
numbers are given in the Interface document, section Resets at the ports.

A core reset alone clears every store held, every credit, every epoch and
every configuration register. The ring side of the register ring keeps
running. The core side of the ring crossing keeps its acknowledge and read
data while the synchronized request is high, so that an access in flight is
completed (see The clock-domain crossing).

The core and the L1 banks take the same reset. The core does not dispatch
while its reset is low, and the L1 banks return no acknowledge for a drain
that they accepted before it.

Ring reset
----------

``ring_rst_n`` is synchronous to ``ring_clk`` and clears only the ring side of
the ring node: the forwarding register, the frame state and the ring side of
the crossing. While the ring reset is low, ``ring_out`` carries idle flits and
flits on ``ring_in`` are dropped. The core domain, including every ring
register, is untouched. Neither reset can restart the crossing halfway, because
the synchronizer flops have no reset and each side waits for the other's
handshake signal to fall.

Interfaces in summary
=====================

.. list-table::
   :header-rows: 1
   :widths: 18 46 10 26

   * - Interface
     - Ports
     - Edge
     - Budget at the pins
   * - Dispatch
     - ``disp_valid[3:0]``, ``disp_class[7:0]``, ``disp_rob_tag[31:0]``
     - north
     - input 500 ps
   * - Throttle
     - ``disp_throttle[3:0]``
     - north
     - output 625 ps
   * - Commit, two ports
     - ``commitN_valid``, ``commitN_ready``, ``commitN_addr[47:0]``,
       ``commitN_data[127:0]``, ``commitN_mask[15:0]`` for N = 0, 1
     - west
     - input 560 ps, ready output 625 ps
   * - Drain, four ports
     - ``drainN_valid``, ``drainN_ready``, ``drainN_addr[47:0]``,
       ``drainN_data[127:0]``, ``drainN_mask[15:0]``, ``drainN_ack`` for
       N = 0 to 3
     - south
     - output 500 ps, ready and acknowledge input 600 ps
   * - Register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in[7:0]``, ``ring_out[7:0]``
     - east
     - 40% of the ring period
   * - Test
     - ``scan_en``, ``scan_in[47:0]``, ``scan_out[47:0]``
     - east
     - 40% of the shift period
   * - Clock and reset
     - ``clk``, ``rst_n``
     - north
     - reset input 600 ps

Ports without a budget of their own take the tightest budget that the
specification gives a core port in their direction: 600 ps for the inputs
``drainN_ready`` and ``rst_n``, and 625 ps for the output ``commitN_ready``.
Every budget counts from the mean clock arrival at the registers. Each core
port is registered on its own side of the pin, with two exceptions. The
dispatch inputs feed the credit check directly (see Timing budgets), and
``drainN_ready`` steers the bank's drain output register and the release of
the entry in the same cycle. The handshake outputs leave their registers
through one gate with the registered reset.

Dispatch and credits
====================

Each dispatch slot carries a valid bit, a 2-bit class and an 8-bit ROB tag.
Slot 0 is the oldest, and the valid slots of one cycle are in program order.
The classes are:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Class
     - Draws on
   * - 0
     - store
     - one store credit
   * - 1
     - release
     - one store credit and one epoch row
   * - 2
     - fence
     - one fence credit and one epoch row
   * - 3
     - atomic
     - one atomic credit and two epoch rows

.. list-table:: Credit pools
   :header-rows: 1
   :widths: 22 12 16 50

   * - Pool
     - Size
     - Reserve ceiling
     - Returned
   * - Store
     - 96
     - 92
     - one per store counted in a drain return, after its acknowledge
   * - Fence
     - 8
     - 4
     - when the fence stops being pending
   * - Atomic
     - 8
     - 4
     - when the atomic's drain return arrives
   * - Epoch rows
     - 32
     - none
     - when ``drain_epoch`` moves past the row's epoch

After a reset 31 epoch rows are free, because the open epoch 0 holds one.
Note that a row must not return as soon as its epoch is complete. An epoch can
complete before an older one, and an empty epoch between two fences completes
at once, so its identifier could be given out again while the drain epoch has
not yet passed it, and two live epochs would then share a row.

Dispatch has no ready signal. Its only flow control is ``disp_throttle``,
registered in the credit manager, with one bit per class in class order.
While bit k is high in cycle c, no slot may carry an operation of class k in
cycle c+1. The throttle is written at the end of cycle c, after that cycle's
dispatches, so the dispatches of cycle c+1 are already allowed when it is
computed.

The usable credits of a pool are its free credits less its reserve. The
throttle must account for the cycle in flight. Operations dispatched in cycle
c+1 were allowed by the bits of cycle c and are not yet counted when the bits
for c+1 are computed. Bit k for cycle c+1 is therefore low exactly when every
pool P that class k draws on holds, after the dispatches of cycle c and the
drain returns registered at the credit manager's input, at least

    inflight(P) + 4 x need(k, P)

usable credits. Here need(k, P) is what one operation of class k takes from P
(two epoch rows for an atomic, otherwise one), and inflight(P) is the most
that four slots of the classes whose bits are low in cycle c can take from P:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pool
     - inflight(P)
   * - Store
     - 4 if the store or the release bit is low, else 0
   * - Fence
     - 4 if the fence bit is low, else 0
   * - Atomic
     - 4 if the atomic bit is low, else 0
   * - Epoch rows
     - 8 if the atomic bit is low, else 4 if the release or the fence bit is
       low, else 0

A pool covers the cycle in flight only for classes that can still arrive in
it, so a shortage in one class holds only the classes that draw on that pool.
Note that the margin must follow every class that shares the pool, not only
class k. A release allowed in the cycle in flight takes store credits, so a
store bit computed from its own bit alone could let four stores follow four
releases into a pool that holds only four. A reserve at its ceiling leaves
four usable credits, which the rule lets through at most every second cycle,
so the class is slowed but never stopped for good.

A pending fence sets all four bits (see Ordering and epochs).

At the sustained rate of two stores a cycle, 96 store credits cover a
round trip from dispatch to drain return of 48 cycles. At the reset watermark
of 8 a store waits about 16 cycles in its bank (eight entries at half an
arrival a cycle per bank). Commit to entry takes 5 cycles, the return path 4
and dispatch to commit at least 4. About 19 cycles are then left for the
drain pipeline, the transfer and the L1 bank's acknowledge together. These
figures are estimates, and the workload run measures the rate.

Ordering and epochs
===================

Every fence, release and atomic closes an epoch. The credit manager gives
each store-class operation its epoch at dispatch. Epoch identifiers are 5
bits wide and wrap. After a reset, epoch 0 is open and is the drain epoch.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Effect on epochs
   * - store
     - joins the open epoch
   * - release
     - closes the open epoch, opens a new one and is its first store
   * - fence
     - closes the open epoch and opens a new one, and takes no bank entry
   * - atomic
     - closes the open epoch, takes a new epoch alone that is closed at once,
       and opens a third epoch for what follows

The scoreboard has 32 rows, one for each live epoch. Each row holds the
count of its operations not yet committed, one count per bank of stores
committed and not yet returned, and a closed bit. An epoch is complete when it
is closed and all five counts are zero. Because live epochs are a credit pool,
and the release, fence and atomic bits reserve rows for the cycle in flight,
no row is ever shared by two live epochs.

The drain epoch (``drain_epoch``) is the oldest incomplete epoch. It is sent
to every bank with its closed bit and advances by at most one epoch a cycle. A
bank drains only entries of the drain epoch. A store moves from the
uncommitted count to its bank's count in the same update that takes the top's
report of its commit, and leaves the bank's count only with the drain return
that follows its acknowledge. A late report can only hold the drain epoch
back, never advance it early.

The banks' copy of ``drain_epoch`` is exactly one cycle behind the credit
manager's, and a store reaches its bank entry at least nine cycles after its
dispatch. Keep it so: a register added on the ``drain_epoch`` path that made it
as long as the path from dispatch to allocation would let a bank drain a store
of a reused row under the row's old epoch.

A store of an epoch is therefore never presented at a drain port before every
store of the older epochs has been acknowledged, while stores of one epoch in
different banks drain in any order. The rules that a testbench checks at the
drain ports are stated in the Interface document, section Ordering and data
at the drain ports. A release drains after every older store and may drain
together with younger stores of its own epoch. An atomic drains alone in its
epoch and never merges.

A fence is pending from its dispatch until every epoch up to the one it closed
is complete. While any fence is pending all four throttle bits are high.
Operations in later slots of the fence's own cycle and in the next cycle are
dispatched normally and belong to the epoch that the fence opened. When the
fence stops being pending its fence credit returns.

Commit path
===========

Each commit port carries a granule address, 128 data bits and a 16-bit byte
mask. When both ports are valid, port 0 carries the older store, and port 1
is never valid without port 0. One registered ready drives both
``commit0_ready`` and ``commit1_ready``, so a younger store can never be taken
ahead of an older one. A commit carries no class. Every store, release and
atomic commits exactly once in program order and fences never commit, so the
top matches each commit to its dispatch by order.

The top registers the accepted pair at the west pins (stage R). In the next
cycle it tags each commit with its epoch and kind from the order window,
reports the commits to the credit manager and steers each commit to the
output register of its bank. The bank is given by the granule address bits
[1:0]. The bank keeps address bits 47:2, and the top drives the two
interleave bits of each drain address as a constant.

The order window lists the oldest uncommitted store-class operations (four,
``ORDER_WINDOW``) with their epochs and kinds. The credit manager retires the
reported operations at the end of the cycle in which the report is presented,
so in cycle t the window excludes every commit reported before t. The top
tags with the window entries that follow the ones it reports in cycle t. At
most two entries are reported and two tagged in one cycle, which sets the
depth at four. An operation dispatched in cycle d may commit in cycle d+4 at
the earliest, so it is always in the window when it is tagged.

A bank takes one commit a cycle. When both commits of a pair go to the same
bank, the older is sent first and the younger in the next cycle, and ready is
low in that next cycle.

The top keeps a free-entry count for each bank, starting at
``BANK_ENTRIES``. A count is taken when a commit is steered to the bank and
returned for each entry freed by a drain and each commit merged into an
existing entry. Ready for the next cycle is low unless every bank's count,
after this cycle, is at least 4. Four covers the pair in R and a new pair
accepted in the next cycle, so no commit is ever lost. Note that one full bank
holds commits to every bank, because the top cannot know the next address.

The top sets ``cmt_inject`` on the next commit sent to a bank whose
parity-injection bit is armed (see Parity).

Bank entries
============

A bank keeps ``BANK_ENTRIES`` entries in allocation order in a circular list,
with pointers for the next entry to allocate and the next to select for
drain. The fields other than data are flip-flops. The 128 data bits sit in the
same row of ``u_data_lo`` and ``u_data_hi``, written with the byte mask
expanded to bits.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Bits
     - Meaning
   * - address
     - 46
     - granule address bits 47:2
   * - mask
     - 16
     - bytes written, the OR of the merged stores' masks
   * - parity
     - 16
     - even parity of each byte
   * - epoch
     - 5
     - epoch of every store in the entry
   * - count
     - 7
     - stores held in the entry, returned as store credits
   * - atomic
     - 1
     - the entry holds an atomic
   * - mergeable
     - 1
     - a store may still merge, cleared when the entry is selected

An entry holds 92 flops, so 40 entries take about 3,700 of the bank's flops.
The age rule of the drain needs no field per entry, because only the oldest
waiting entry is ever tested. The bank keeps a record of the allocations of
the last 32 cycles instead.

Coalescing
==========

A store or release that reaches a bank is matched against its entries and
against the allocation still between match and write. It merges into the
entry with the same granule and epoch that is still mergeable, which excludes
an atomic and an entry selected for drain, including one selected in the same
cycle. There is never more than one such entry, because a second entry for a
granule and epoch is allocated only after the first has been selected. A merge
ORs the mask, writes only the new bytes into the SRAM row, recomputes the
parity of those bytes, increments the count and returns an entry to the top's
count. Where masks overlap, the younger store's bytes replace the older ones.
An atomic always takes an entry of its own and nothing merges into it. A
commit that finds no match allocates the next entry.

Matching the allocation in flight lets stores to one granule in consecutive
cycles share an entry, which is the common case of two halves of a granule
committed as one pair.

Drain and acknowledge
=====================

A bank selects its entries for drain strictly in allocation order, at most
one a cycle. Entries allocated and not yet selected are waiting. Because
epochs rise with allocation order, the oldest waiting entry is also the oldest
eligible one. It is selected when its epoch is the drain epoch, fewer than 16
(``ACK_DEPTH``) selected drains are still unacknowledged, and one of these
holds:

* at least the drain watermark of entries are waiting,
* the drain epoch is closed,
* the entry was allocated 32 (``AGE_LIMIT``) or more cycles ago.

A waiting entry is never selected before one of these holds.

The age counts from allocation and is not restarted by a merge, so a store
that is written into again and again still drains. A closed drain epoch
drains every bank at once, so a fence is not kept waiting for the watermark.

A selected entry takes no more merges. Its SRAM row is read, never in the same
cycle as a write of that row, its parity is checked and its address, data and
mask are loaded into the drain output register. The payload is held while
``drainN_valid`` is high and ``drainN_ready`` is low. Several selected entries
can be in the read pipeline at once. A read that finds the output register
still full is dropped and repeated, which is safe because a selected entry
keeps its data until it drains. The entry is freed when its drain transfers. A
bank can send one drain a cycle.

The L1 bank acknowledges drains in drain order, one acknowledge for each drain,
in the cycle of the transfer or later. The bank registers each acknowledge (E0)
and then sends a drain return with the entry's epoch, store count and atomic
flag to the credit manager (E1). An acknowledge that arrives when none is owed
is ignored.

Acknowledges are owed at most 16 deep. Drains count against the 16 from their
selection, so to keep one drain a cycle on a port, acknowledge within 11 cycles
of the transfer. At the sustained rate of two commits a cycle spread over the
four banks, 13 cycles are enough at the reset watermark of 8, and 26 at a
watermark of 2 or less.

Parity
======

A bank writes even parity for each byte at commit and checks it at drain on
the bytes of the mask. A byte that mismatches raises ``parity_error`` for one
cycle, the cycle after the drain's transfer at the port, and sets the bank's
sticky bit in PARITY_STATUS. The store still drains with its data unchanged.
The pulse is qualified by the transfer and not by the check. A drain held by a
low ``drainN_ready`` therefore raises it once, although its entry can be read
and checked in several cycles while the output register is full.

A commit sent with ``cmt_inject`` has the parity of all its bytes inverted. A
merge recomputes the parity of the bytes it writes, so the injected error
disappears if a later store merged into the same entry overwrites every
injected byte. PARITY_INJECT lets you test the whole status path from the
ring, and in the counter revision the error count as well.

Register ring
=============

The register ring is a daisy chain of nodes that carries 8-bit flits on
``ring_clk``. Chimney-SB is one node, and a master on the same ring reads and
writes its registers. Every access is a request frame of three flits (start
with reply flag and hop count, access type with register address, data)
answered by a reply frame of the same form.

A node forwards every flit one ring cycle later. A request is passed on with
its hop count less one until the count is zero, and the node that sees zero
takes it. That node puts idle flits in its place, performs the access through
the crossing and then sends the reply in the idle slots that follow. Replies
pass every node unchanged, and writes are answered too. The hop count
addresses the node, so no identity pins are needed, and 6 bits of hop count
allow 64 nodes on a ring.

The ring master keeps one request outstanding on the whole ring and sends the
next only after the reply to the last one, or after a ring reset. A node that
takes a request can then find only idle flits where its reply goes, so a
reply never meets a forwarded flit. The flit format is given in the Interface
document, section Frames.

The registers live in the core domain, so a ring reset leaves them alone and
a core reset restores them.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Register
     - Purpose
   * - 0x00
     - STORE_RESERVE
     - store credits withheld from dispatch
   * - 0x01
     - FENCE_RESERVE
     - fence credits withheld from dispatch
   * - 0x02
     - ATOMIC_RESERVE
     - atomic credits withheld from dispatch
   * - 0x03
     - DRAIN_WATERMARK
     - number of waiting entries at which a bank drains
   * - 0x04
     - PARITY_STATUS
     - sticky parity error bit per bank
   * - 0x05
     - PARITY_INJECT
     - inverts the parity of the next commit to a bank
   * - 0x06
     - OLDEST_ROB_TAG
     - ROB tag of the oldest uncommitted store, for hang diagnosis
   * - 0x07
     - STATUS
     - whether an uncommitted store exists
   * - 0x08
     - PARITY_ERROR_COUNT
     - drains that raised a parity error, in the counter revision only

Fields, access and reset values are listed in the Interface document, section
Ring registers.

Parity error count
------------------

The counter revision adds PARITY_ERROR_COUNT at address 0x08, so that you can
see how many drains had a parity error and not only which banks had one. In
the base and ECO revisions the address reads 0 like any unused one.

Each bank raises ``parity_error`` once for each drain transfer with an error,
and the four pulses are registered in the east column before they are
counted. Bank 0's pin is up to about 290 um from the register file. At about
2.2 ps/um of repeated wire the pulse takes up to 0.64 ns to arrive, and only 50
to 200 ps of the bank's output budget is left, too little for the popcount,
the 8-bit add and the saturation (about 300 ps at SS). These start from the
registers in the next cycle, so an error reaches the count at the end of the
second cycle after its transfer.

The count takes up to four errors a cycle and saturates at 255. A write
subtracts the written byte from the count, stopping at 0. To clear the errors
that you have seen, write back the value that you read. Errors counted between
your read and your write then stay in the count. Errors that reach the count
in the cycle of a write are added after the subtraction, in the same way as a
PARITY_STATUS bit that is set in the cycle of its clear stays set. A read
returns the count as the core side captures it for the reply. Because that
cycle can't be seen at the ports, the Interface document gives the window in
which an error may fall on either side of an access.

The core reset clears the count and a ring reset leaves it, as for every ring
register. PARITY_STATUS and PARITY_INJECT are unchanged, so an injected error
sets its bank's status bit and adds one to the count.

The clock-domain crossing
=========================

The ring side holds the address, the write flag and the write data stable and
raises a request. The core side synchronizes the request in ``sb_sync``, and
when it sees the request high with its acknowledge low it performs the access
(the write, or the capture of the read data) and raises the acknowledge. It
lowers the acknowledge once the synchronized request is low. The ring side
synchronizes the acknowledge, takes the read data when it sees the
acknowledge high, lowers the request, waits for the acknowledge to fall and
then sends the reply.

The request and the acknowledge form a four-phase handshake. The read data
is written in the same core cycle as the acknowledge rises, so it has been
stable for more than a ring cycle when the ring side takes it, and no data
bit needs a synchronizer of its own. The signals that cross are
listed here for the crossing check.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - From, to
     - Scheme
   * - request
     - ring to core
     - two-flop synchronizer
   * - address, write flag, write data
     - ring to core
     - held stable while the request is high
   * - acknowledge
     - core to ring
     - two-flop synchronizer
   * - read data
     - core to ring
     - held stable while the acknowledge is high

The crossing survives either reset alone:

* After a core reset the core side keeps its acknowledge and read data while
  the synchronized request is high, so an access already performed completes
  with the value from before the reset. A write performed before the reset is
  then lost with the rest of the core registers. A request first seen during
  or after the reset is performed once the core is out of reset.
* A ring reset clears the request, the frame state and ``ring_out``. The core
  side lowers its acknowledge once the request has fallen, and the ring side
  starts no new request while it still sees the acknowledge high. A request
  that was raised before the ring reset is performed once and gets no reply.

Pipelines
=========

The cycle numbers below count from the cycle in which a transfer is made at
the pins. Where a stage is not fixed here, the Interface document gives the
bound that verification relies on.

.. list-table:: Dispatch credit check
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - c
     - dispatch at the pins, class decode, per-class count of the four slots,
       select among precomputed credit sums, throttle register written at the
       end of c
   * - c+1
     - ``disp_throttle`` reflects the dispatches of cycle c

.. list-table:: Commit
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - c
     - commit transferred at the west pins, stage R written at the end of c
   * - c+1
     - tag from the order window, report to the credit manager, steer, bank
       output register (``cmt_*``) written. The younger of a same-bank pair
       follows one cycle later.
   * - c+2
     - bank input register written
   * - c+3
     - match against the entries and the allocation in flight, allocate
   * - c+4
     - SRAM write and entry flops written at the end of c+4
   * - c+5
     - entry visible to drain select

.. list-table:: Drain
   :header-rows: 1
   :widths: 14 86

   * - Step
     - Action
   * - select
     - oldest waiting entry eligible and selected, merges into it stop
   * - read
     - SRAM row read (the macro's read data is registered)
   * - check
     - parity checked on the masked bytes
   * - output
     - drain output register at the south pins, held until ``drainN_ready``

.. list-table:: Fence release
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - a
     - last acknowledge owed by stores older than the fence arrives at the pins
   * - end of a
     - E0, acknowledge register in the bank
   * - end of a+1
     - E1, drain return register in the bank
   * - end of a+2
     - E2, drain return input register in the credit manager
   * - end of a+3
     - E3, scoreboard counts updated
   * - end of a+4
     - E4, throttle register written from the complete term
   * - a+5
     - ``disp_throttle`` low
   * - a+6
     - first younger dispatch, against the specification's limit of a+7

The complete term goes from the registered counts straight into the throttle
register, and the top adds no register between a bank's return register and
the credit manager. One cycle of margin is left against the limit.

Timing budgets
==============

Dispatch credit check
---------------------

The credit check is the tightest path of the design. It runs in one cycle
from the dispatch pins, 500 ps after the clock, to the throttle register in
the credit manager, while the credit counters take up to four drain returns a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left, ps
   * - Clock period
     - 1,250
     - 1,250
   * - Input delay of the dispatch pins
     - 500
     - 750
   * - Setup uncertainty
     - 30
     - 720
   * - Setup of the scan flop (``SDFHx1`` at SS), about
     - 36
     - 684
   * - Clock derate on the capture side (estimate)
     - 15
     - 669
   * - Port buffer in the north strip and the wire to the partition
       (estimate)
     - 46
     - 623
   * - Logic at 5% data derate, at most (623 / 1.05)
     -
     - 593

The logic is held to about 550 ps, which leaves about 45 ps at the derated
delay. To stay within it, every credit sum is computed beforehand from
registered credits and registered drain returns, with one candidate for each
possible count of this cycle's dispatches. After the pins only the class
decode, the per-class count of four slots and the select among candidates
remain, about eight gates. The placed timing of ``sb_credit`` at SS, with scan
flops, clock gates, OCV and uncertainty, is the check of this budget.

Paths between levels
--------------------

Every path between two partitions, or between a partition and the top's own
logic, starts and ends at a register. The dispatch inputs and the throttle of
the credit manager, and the drain ports of the banks, reach the pins without a
register, through the top's buffers in the edge strips. The longest wire is
from bank 0's return register to the credit manager, about 190 um, or about
0.42 ns at SS with repeaters, which leaves more than half of the cycle. The
commit bus to bank 3 is the longest top route, about 300 um from the west pins
to the bank's pins through the channel under the credit manager, and the stage
R and per-bank output registers split it. These wire lengths and delays are
estimates until the first top placement. The port budgets of the partitions
follow from them and are set from the flow, as the Integration notes describe.

SRAM timing
-----------

Every SRAM input comes straight from a register, and the read data
(218 ps after the clock in the macro's model) goes through the parity check
into the drain output register, so setup has ample room. The SRAM's 50 ps
input hold is met by taking its clock pins from an earlier point of the bank's
tree, about 50 ps ahead of the registers, and not by buffers. The SRAM
library has a single corner with constant tables, so every SRAM figure here
and in the reports is an estimate.

Model checking
==============

The ordering protocol is a main job of the block and is model-checked in
Murphi (``make model``, outside CI) at the smallest size at which requests
collide.

* The ordering model covers the messages among the credit manager, the top and
  two banks, with fences, releases and atomics, and with few enough credits
  and epoch rows that every pool reaches its limit. A message that a state
  does not expect is an error.
* The bank pipeline model covers one bank cycle by cycle with three entries,
  one commit and one drain a cycle, the merge into the allocation in flight and
  the refusal of a merge into a selected entry.

Both check data, order and deadlock. Each counterexample that they find
becomes a testbench case.

Floorplan
=========

All figures in this section are first estimates. They are redone from the
first synthesis and placement.

Partition sizes
---------------

Each area is the cell area at the target utilization, with the SRAMs and
their halos added. The cell area uses the scan flop ``SDFHx1`` (0.3645 um²)
for every flop and an assumed mean of 0.09 um² for every other cell.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 12 24

   * - Partition
     - Flops
     - Cell area, um²
     - Utilization
     - Area, um²
     - Planned outline, um
   * - ``sb_bank``
     - about 5,400
     - about 3,640
     - 54%
     - about 7,530 with the SRAMs
     - 76 x 105 (7,980 um²)
   * - ``sb_credit``
     - about 3,000
     - about 2,620
     - 58%
     - about 4,520
     - 107 x 43 (4,601 um²)

The bank's flops are the entries (about 3,700 at 40 entries), the input, write
and drain output registers, the read pipeline, the allocation record and 16
owed acknowledges. The credit manager's are mainly the scoreboard (32 rows of
36 bits) and the store tracker. The two SRAMs of a bank take 2 x 8.36 x 28 um,
or about 790 um² with a 2 um halo.

Top outline
-----------

The banks sit in a row along the south edge, facing the L1 banks, all in R0
orientation and 7 um apart. The north row holds the credit manager in its
north-east part, the top's commit logic in the north-west region and the
ring column at the east end.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - um
   * - Width: four banks of 76 and three channels of 7
     - 325
   * - South strip, eight top rows of 0.27
     - 2.16
   * - Bank row
     - 105
   * - Channel between the bank row and the credit manager
     - 10
   * - North row
     - 43
   * - North strip, eight top rows of 0.27
     - 2.16
   * - Height
     - about 162
   * - Aspect ratio (325 / 162)
     - 2.0

The strips of eight top rows at the north and south edges exist because every
switching top port needs a buffer of the top's own, and the top cannot place
cells inside a partition. They hold the port buffers of the dispatch and drain
pins and the ties of the drain addresses' interleave bits.

The north row splits into the north-west region (about 199 x 43 um) with the
commit input registers, the steering logic and the registers that feed each
bank, a channel of about 9 um, the credit manager (about 107 x 43 um), and a
10 um column of top logic at the east end. That column holds the ring node,
the crossing and the register file, facing the ring and test pins. Every
channel is 7 to 10 um wide, against the specification's limit of 12 um.

Pins and routing
----------------

Dispatch pins are on the north edge, commit pins on the west edge of the
north row, drain pins on the south edge under each bank and ring and test
pins on the east edge of the ring column.

The top routes on M1 to M7 and the partitions on M1 to M6. M7 is vertical, so
the top can cross a partition only from north to south. The core reserves a
third of the M7 tracks for its load-result buses. The floorplan script draws
that third as a routing blockage of vertical stripes at a fixed pitch over the
whole die, and the floorplan check in CI checks it. All horizontal top wiring
therefore lies in the north-west region and in the channel under the credit
manager.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Route
     - Wires
     - Room
   * - Commit pins on the west edge of the north row
     - 388
     - 43 um: 895 M4 tracks (0.048 um) and 671 M6 tracks (0.064 um)
   * - Bank 3's commit wires in the channel under the credit manager
     - about 200
     - 10 um: 208 M4 tracks and 156 M6 tracks
   * - Commit pins of one bank, west half of its north edge
     - about 200
     - 38 um: 791 M5 tracks
   * - Drain pins of one bank, its south edge
     - 194
     - 76 um: 1,583 M5 tracks

The commit bus (384 payload bits with control) enters on the west edge of the
north row and fans out there. Banks 0 to 2 take their commit wires straight
down from the north-west region, and bank 3 takes its wires through the
channel under the credit manager, where only repeaters are placed. Each bank's
drain pins lie on its south edge, above the top's drain pins.

Outline as built
----------------

The first synthesis and layouts changed the outline as the table shows. The
bank holds 40 entries and is sized from its scan netlist's area with the 27%
that placement, the clock tree and hold repair add, so that the finished bank
stands at 54%. The credit manager came out wider than planned, so it covers
banks 2 and 3, and both take their commit wires through the channel under it.
The top keeps its own logic out of that channel and out of the gaps between
the banks by soft placement blockages, so that only repeaters stand there.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Planned, um
     - Built, um
   * - Die
     - 325 x 162
     - 328.32 x 164.16
   * - Bank, each of four
     - 76 x 105
     - 70.848 x 105.84
   * - Gap between banks
     - 7
     - 6.912
   * - Channel under the credit manager
     - 10
     - 10.8
   * - Credit manager
     - 107 x 43
     - 155.088 x 43.2
   * - North-west region
     - 199 x 43
     - 162.43 x 54.0
   * - Ring column
     - 10
     - 10.368

The finished partitions of the last sign-off run from a clean checkout
(runs 227 and 228 of the run table) are drawn below, first the bank with its two
SRAMs on the east side, then the credit manager.

.. image:: images/sb_bank_layout.png
   :width: 180
   :alt: Finished bank with the two SRAMs stacked at mid-height on the east side

.. image:: images/sb_credit_layout.png
   :width: 360
   :alt: Finished credit manager

Inside a bank
-------------

The two SRAMs (8.36 x 28 um, pins on the west edge on M4) stand one above the
other at mid-height on the east side, with their pins facing the logic between
the commit pins (north) and the drain pins (south). The bank leaves
whitespace along the SRAM pin edges for the hold buffers of the ECO revision,
and the base flow repairs slew to about 60 ps so that the ECO's 65 ps limit
needs little work.

Clocking plan
=============

``clk`` enters on the north edge. The top's tree drives its own registers and
the clock pin of every partition. Each partition builds its own tree, and the
top balances the arrival at each partition pin against the partition's
insertion delay, so that the registers at every partition port are clocked
near the mean arrival of the top's registers. Skew at port registers is
checked by sign-off. The SRAM clock pins are taken about 50 ps early, as the
section SRAM timing explains.

``ring_clk`` enters on the east edge and reaches only the ring column. Clock
gates are ``ICGx1`` behind ``sb_clock_gate``, with the test enable tied to
``scan_en``. They gate wide registers written rarely (bank entries, tracker
rows and the top's payload registers).

Power grid and IR drop
======================

Each partition has M1 and M2 rails with M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps over the whole die, placed between
the reserved M7 stripes, and joins them to the partitions' M6 straps with
vias.

Drops of the two levels add, so the specification's limit of 3% static drop
per rail is split into 1.5% inside each partition and 1.5% in the top's grid.
The top's grid carries the current of every partition. Each SRAM is taken at
1.5 mW, or 12 mW for the eight. The strap pitch is set from the first power
analysis with the workload run's activity, and the IR figures are estimates
until that analysis runs on the routed design.

Test and scan
=============

Every flip-flop is a scan flop (``SDFHx1``). Its only output is QN, so the
chains invert and the test patterns account for it. Each level has 8 chains
(``scan_in[7:0]``, ``scan_out[7:0]``). The top has 48: slice [8k+7:8k] goes to
``u_bankk`` for k = 0 to 3, [39:32] to ``u_credit`` and [47:40] are the top's
own. The scan ports are declared in the RTL with the outputs tied low and are
stitched by the flow after a first global placement, by location.

The longest chain has at most 800 flops, or 8 us of shift at 100 MHz. A bank
of about 4,600 flops gives about 580 flops a chain at 40 entries. Each entry
adds 92 flops, so above about 58 entries a bank would exceed 800 flops a chain
with 8 chains.

Chains never mix clock domains, so no lockup latch is needed, and the top's
``ring_clk`` flops have chains of their own. No chain ends on the first stage
of a synchronizer. ``scan_en`` drives the test enable of every clock gate and
gets a buffer tree of its own.

900 MHz grade
=============

The 900 MHz grade is a second implementation of the counter revision's
function, for a derivative core whose clock runs at 900 MHz at SS, 0.63 V,
100 C. Its core period is 1.110 ns (900.9 MHz), because a half period of
0.555 ns is a whole number of picoseconds at the testbench's 1 ps precision.
It drops into the same place in the core: the top's outline, pins and pin
order, the partitions' outlines and positions, the channel, the M7
reservation and the power grid are the base's. The ring clock and scan shift
stay at 100 MHz. Every rate is counted per cycle, so the throughput goals of
2.0 commits and 4.0 drains a cycle and the fence release within 7 cycles
stand unchanged.

The grade's limits are the base's with 10 ps of hold uncertainty and 65 ps of
maximum transition, the rules of the ECO revision. Each SRAM is taken at
1.69 mW, its 1.5 mW scaled from 800 to 900 MHz. The port budgets keep the
base's share of the period, because the core around the block runs at the
same clock.

Dispatch credit check at 1.110 ns
---------------------------------

The credit check stays one cycle. A register stage on it would put two cycles
of dispatch in flight, so a class would need 12 free credits where the fence
and atomic pools hold 8, and those classes would never dispatch again.

The top spends about 98 ps between its dispatch pins and the credit manager's.
In the base, the credit manager takes these inputs at 560 ps against 500 ps at
the top, and the path reads +92.6 ps in the partition and +55.1 ps at the top.
That time does not shrink with the period, so the grade's credit manager takes
its dispatch inputs at 542 ps (444 + 98).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left, ps
   * - Clock period
     - 1,110
     - 1,110
   * - Input delay of the dispatch pins (40%)
     - 444
     - 666
   * - Setup uncertainty
     - 30
     - 636
   * - Setup of the scan flop (``SDFHx1`` at SS), about
     - 36
     - 600
   * - Clock derate on the capture side, about
     - 15
     - 585
   * - The top's port buffer and wire to the partition
     - 98
     - 487
   * - Logic at 5% data derate, at most (487 / 1.05)
     -
     - 464

The base holds this logic to about 550 ps, so the grade's must be about 16%
faster. Scaled from the counter revision's sign-off, the dispatch path loses
84 ps (140 ps of period, of which its input delay gives back 56 ps), so it
starts at about -52 ps at the top. It is closed by implementation: synthesis
at the grade's period, threshold-voltage swaps and sizing on the paths that
need them, and placement of the dispatch logic toward the credit manager's
north pins.

Paths between levels
--------------------

A partition's port budget is the base's share of the period. Where a path
passes the top's edge strips without a register, the partition adds the top's
fixed delay to the top's pin budget, as in the base.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Partition
     - Ports
     - Base (ps)
     - Grade (ps)
   * - ``sb_credit``
     - ``disp_valid``, ``disp_class``, ``disp_rob_tag`` (in)
     - 560
     - 542 (40% + 98)
   * - ``sb_credit``
     - ``disp_throttle`` (out)
     - 725
     - 655 (50% + 100)
   * - ``sb_credit``
     - ``report_*`` (in)
     - 350
     - 310.8 (28%)
   * - ``sb_credit``
     - ``return_*`` (in), ``order_*``, ``oldest_*``, ``scan_out`` (out)
     - 800
     - 710.4 (64%)
   * - ``sb_credit``
     - ``drain_epoch*`` (out)
     - 900
     - 799.2 (72%)
   * - ``sb_credit``
     - reserves, ``rst_n``, ``scan_en``, ``scan_in`` (in)
     - 600
     - 532.8 (48%)
   * - ``sb_bank``
     - ``cmt_*`` (in)
     - 500
     - 444 (40%)
   * - ``sb_bank``
     - ``drain_valid``, ``drain_addr``, ``drain_data``, ``drain_mask`` (out)
     - 600
     - 544 (40% + 100)
   * - ``sb_bank``
     - ``drain_ready``, ``drain_ack`` (in)
     - 650
     - 582.8 (48% + 50)
   * - ``sb_bank``
     - ``return_*`` (out)
     - 900
     - 799.2 (72%)
   * - ``sb_bank``
     - ``drain_epoch*`` (in), ``entry_*``, ``parity_error``, ``scan_out``
       (out)
     - 800
     - 710.4 (64%)
   * - ``sb_bank``
     - ``drain_watermark``, ``rst_n``, ``scan_en``, ``scan_in`` (in)
     - 600
     - 532.8 (48%)

Flat timing across the levels checks that the top honours these budgets.

SRAM timing and supply
----------------------

The SRAM read data (218 ps after the clock in the macro's model) still goes
through the parity check into the drain output register within the shorter
cycle, and every SRAM input comes straight from a register. The SRAM clock
pins keep their early clock, and their two clock buffers are built at SLVT,
because at RVT they left 77 ps of slew at the SRAM pins. With the SRAMs at
1.69 mW the bank's static drop stays under its 1.5% share.

Threshold-voltage plan
----------------------

Every logic cell may be RVT, LVT or SLVT. Synthesis maps at SS with all three
flavours and picks by its own estimate. After the clock tree and again on the
global routes, setup repair first swaps flavours on the failing paths, which
keeps every footprint, and only then sizes cells and adds buffers. Hold repair
adds RVT buffers. Flip-flops stay on their scan twins, and the clock tree
cells are placed by the tree builder, apart from the bank's SRAM clock
buffers. SLVT is held to 28% of the cells at each level, and utilization to
the base's 54% (bank) and 58% (credit manager), each within 2.5 points,
because the grade does not grow an outline. The shares at each level are in
the README's table for the grade.
