==========================
Chimney-SB design review
==========================

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. Every finding below was shown
with a failing case and was fixed in the plan, which the Specification now
follows. The column on the right names the testbench run, assertion or
sign-off run that shows the fix holds. Runs of the testbench are named by
their plus-argument.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four releases in each of two cycles from 12 live epochs reach 20
       epochs, or an atomic takes the seventeenth of 16 rows. A row is shared,
       never empties, and dispatch stops for good.
     - high
     - Epoch rows are a pool of 32 credits (release and fence one, atomic
       two), reserved for the cycle in flight like the other pools.
     - +test=limits (back-to-back releases and atomics from a nearly full
       pool), Murphi ordering model, planted fault
       ``fault_epoch_pool_overflow``
   * - 2
     - 1,250 ps less 500 input delay, 30 uncertainty, 36 setup, 15 clock
       derate and 46 port buffer leaves 623 ps, and the planned 650 ps of
       logic becomes 683 ps at 5% derate.
     - high
     - Every credit sum is precomputed from registered state, leaving about
       550 ps of logic after the pins.
     - placed timing of sb_credit at SS
   * - 3
     - Banks and credit manager fill the whole height, so 820 switching
       dispatch and drain ports reach only partition pins, with no room for
       the top's port buffers.
     - high
     - Eight top rows (2.16 um) at the north and south edges hold the port
       buffers and the interleave-bit ties.
     - floorplan check in CI
   * - 4
     - A drain taken in cycle 100, a reset in cycles 110 to 113, and its
       acknowledge in cycle 160 becomes a 97th store credit, or is matched
       to a new drain and releases a fence early.
     - high
     - The L1 banks share the reset and drop what they owe. A bank ignores an
       acknowledge that it does not owe.
     - +test=resets (stale acknowledges after a core reset), with the
       assertion that no acknowledge arrives unowed, planted fault
       ``fault_stale_ack_taken``
   * - 5
     - Counting six registers on the fence release path puts the throttle low
       in a+6 and the first dispatch in a+7, with no margin.
     - medium
     - Four registers and no top register on the return path: throttle low in
       a+5, first dispatch in a+6.
     - +test=ordering (assertion of at most 7 cycles)
   * - 6
     - One throttle for every class lets an atomic reserve that leaves 3
       credits hold plain stores to 1.5 a cycle.
     - medium
     - One throttle bit per class.
     - +test=workload (commit_per_cycle with an atomic reserve set)
   * - 7
     - With watermark 8 and 7 entries per bank, a fence closes the epoch but
       no bank drains until the 32-cycle timer.
     - medium
     - The drain epoch carries a closed bit, which makes the head eligible.
     - +test=ordering (fence after steady stores, release latency)
   * - 8
     - The two halves of one granule, committed as a pair, are matched a
       cycle apart, and the second finds no entry yet and takes another.
     - medium
     - A commit is also matched against the allocation between match and
       write.
     - +test=coalesce, Murphi bank pipeline model
   * - 9
     - In the first cycle after ``rst_n`` is registered low the registered
       ready and valid outputs are still high, so stores are taken into a
       state being cleared.
     - medium
     - The registered reset gates the handshake outputs directly, and a
       transfer in the first reset cycle is discarded.
     - +test=resets (every port in each reset cycle and the first cycle
       after)
   * - 10
     - A core reset clears the acknowledge and read data after the ring side
       has seen the acknowledge once, so the ring takes a wrong value or
       repeats the access.
     - medium
     - The core side keeps its acknowledge and read data while the
       synchronized request is high.
     - +test=resets (core reset during a ring read and during a ring write)
   * - 11
     - One granule written every 20 cycles keeps a single entry below the
       watermark for about 1,900 cycles, because each merge restarts the idle
       timer.
     - medium
     - The head drains once it was allocated 32 or more cycles ago.
     - +test=coalesce (sparse stores to one granule, drain time)
   * - 12
     - Ports without a budget were given 500 ps, the loosest input budget,
       not the tightest.
     - low
     - 600 ps for ``drainN_ready`` and ``rst_n``, 625 ps for
       ``commitN_ready``.
     - sign-off sdc check

Second review
=============

The interface decisions taken after the plan were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The L1 bank holds ready low while stores keep arriving for its bank.
       Nothing stops commits to a full bank, and stores are lost.
     - high
     - The top counts free entries per bank and lowers ready while any bank
       has fewer than four.
     - +test=limits (one bank filled with its drain port not ready, also
       behind pairs that end in it, no store lost), planted fault
       ``fault_full_bank_accepts``
   * - 2
     - With a ready signal per port, port 1 can be taken while port 0 waits,
       so a younger store overtakes an older one.
     - high
     - One registered ready drives both ``commitN_ready``.
     - +test=ordering, with the assertion in every run that the two ready
       outputs are equal, planted fault ``fault_commit_ready_split``
   * - 3
     - An operation squashed after dispatch never commits, so every later
       commit is matched to the wrong epoch.
     - high
     - The core presents an operation only once it cannot be squashed, and
       every store, release and atomic commits exactly once in program
       order. This is a rule of the core, so the block has no logic for it.
     - +test=ordering (the epoch of every drained store is checked)
   * - 4
     - A fence or atomic reserve of one leaves seven usable credits, fewer
       than the eight needed to cover the cycle in flight and the next, so
       that class is held for ever.
     - high
     - A pool covers the cycle in flight only for the classes whose throttle
       bits were low, by the most that four slots of them can take, and
       reserves are capped at 92 stores, 4 fences and 4 atomics.
     - +test=limits (reserves at their ceilings, fences and atomics still
       dispatch), with the throttle checked against the reference model in
       every run, planted fault ``fault_reserve_holds_class``
   * - 5
     - A reply sent by a node meets a flit being forwarded through it, and
       one of them is lost.
     - medium
     - One request is outstanding on the whole ring, and writes are answered
       too.
     - +test=ring

Review of the counter revision
==============================

The counter revision and the hand-off constraints were reviewed in the same
way, from the requirements and the plan with its section on the revisions
after release 1.0. The findings are numbered on from the review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Bank 0's ``parity_error`` pin is 225 to 290 um from the register file,
       0.50 to 0.64 ns of repeated wire at about 2.2 ps/um. That leaves 50 to
       200 ps of the bank's output budget for the popcount, the 8-bit add and
       the saturation, which need about 300 ps at SS.
     - high
     - The four pulses are registered in the east column and counted in the
       next cycle.
     - sign-off of the counter revision (setup at SS), and flat timing of the
       counter revision with the paths from bank 0's ``parity_error`` pin
       reported
   * - 14
     - A level's SDC creates the clocks and leaves their propagation to the
       flow and sign-off. Read alone by an integrator's timer, it shows hold
       misses of up to 50 ps at the SRAM inputs of a bank, whose hold rests on
       the SRAMs' early clock, and times the paths between the top and a
       partition without the tree's 427 ps at SS.
     - medium
     - Every hand-off SDC propagates its clocks.
     - the hand-off constraints check, which reads each hand-off SDC alone
       with its revision's netlist, Liberty and parasitics and compares the
       slack with sign-off's
   * - 15
     - An injected entry waits in the read pipeline behind an output register
       held by ``drainN_ready`` and is checked in several cycles. A
       ``parity_error`` that followed the check would count one drain three or
       four times.
     - medium
     - None needed, because the bank qualifies the pulse with the drain
       transfer. The Interface document states one error per drain transfer,
       however long the drain is held.
     - +test=counter (an injected drain held not ready for 24 cycles, and an
       injected entry behind a held drain, on every bank)
   * - 16
     - A read captures the count in core cycle t and the write that clears it
       lands about 100 core cycles later. Every error in between, up to four a
       cycle, is lost.
     - low
     - A write subtracts the written value, stopping at 0, so software writes
       back the value that it read.
     - +test=counter_writes (errors between a read and the write-back of the
       value read)
   * - 17
     - The core cycle in which a ring write lands depends on the phase of the
       two clocks, so a testbench that counts errors while a write is in
       flight can't predict the count.
     - low
     - The Interface document gives the window, from the request's last flit
       to the reply's first flit, in which an error may fall before or after
       the write, and accepts either outcome there. Outside it the count is
       exact.
     - +test=counter_writes (four errors counted before, inside and after the
       window of a write, with the count near 0, near 255 and in between)

Review of the 900 MHz grade
===========================

The plan for the 900 MHz grade was reviewed in the same way, by recomputing
its budgets and limits across the levels.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The base gives the credit manager its dispatch inputs at 560 ps against
       500 ps at the top, and the path reads +92.6 ps in the partition and
       +55.1 ps at the top, so the top spends about 98 ps between the pins.
       A partition budget of 444 + 60 ps would let the partition pass while
       the top failed the same path by about 28 ps.
     - high
     - The grade's credit manager takes its dispatch inputs at 542 ps (444 +
       98), and the logic must be about 16% faster than the base's.
     - sign-off of the grade's top and credit manager, and the grade's flat
       timing with the paths through the credit manager's dispatch pins
   * - 19
     - The projected slack was scaled from the base, whose limits (5 ps of
       hold uncertainty, 80 ps of transition) are looser than the grade's.
       Scaled from the counter revision, the dispatch path starts at about
       -52 ps at the top, not -28 ps.
     - medium
     - The plan scales from the counter revision's sign-off and plans the
       closure for about 52 ps at the top.
     - the grade's first placed timing at SS, compared with the projection
       in the run record 900 MHz grade
   * - 20
     - A register stage between the dispatch pins and the throttle puts two
       cycles of dispatch in flight, so a class needs 12 free credits to
       release dispatch, and the fence and atomic pools hold 8.
     - medium
     - No register stage is added on the credit check. It closes by
       implementation.
     - +test=ordering, +test=limits and the random runs at 1.110 ns, in the
       bench of every level of the grade
   * - 21
     - At 1 ps precision a 1.111 ns clock runs at 1.112 ns, while the
       counter's model converts time to cycles at 1.111 ns, so the model's
       write window slips one cycle every 1.24 us.
     - medium
     - The grade's period is 1.110 ns, whose half period is a whole number
       of picoseconds.
     - the counter's runs (+test=counter, +test=counter_writes,
       +test=counter_resets) in the grade's bench at 1.110 ns
   * - 22
     - The grade's only area bound is the fixed outline, which it always
       meets, so timing repair at 1.110 ns could take the credit manager past
       60.5% utilization while every locked limit passes.
     - low
     - The project's utilization check (54% and 58%, each within 2.5 points)
       applies to the grade, and threshold-voltage swaps come before upsizing
       and buffering.
     - the grade's project checks (measured targets)

Where the covering runs stand
=============================

Every testbench run named for the plan and the second review passes on the
RTL, the synthesized netlist and the finished layout of the top, and runs in
CI at every landing. The
assertions of the fence release bound, of no acknowledge arriving unowed and
of no transfer during reset are checked in every run. Both Murphi models pass
(see Model checking). The credit manager's dispatch pins reach its throttle
register with +77.7 ps of setup slack at SS after placement (run 39 of the run
table), and +93.4 ps at sign-off (run 63). The floorplan check passes in CI on
the placed bank, and the sign-off command's sdc check passes on every level in
the early runs of CI. Every level gives SIGNOFF PASS in one run of
``make signoff`` from a clean checkout (runs 62 to 64).

The runs named for findings 15 to 17 belong to the counter revision's
testbench, which is the base testbench with the counter's patch applied. They
pass on the counter revision's RTL in the sign-off command's bench check, and
on its synthesized and finished netlists in the gate-level check of its
release run (run 114), with its coverage and mutant checks (run record
Counter revision function checks). Finding 13's paths are in the record of
the counter ECO rounds: bank 0's ``parity_error`` reaches the new input
register with +522.8 ps of setup at SS in flat timing (run 113), and the
revision's sign-off gives +32.2 ps at SS (run 111).

The runs named for findings 18 to 22 belong to the 900 MHz grade (run record
900 MHz grade). On one clean build (runs 156 to 159), the grade's credit
manager and top pass sign-off at 1.110 ns (+44.8 and +22.1 ps of setup at SS),
and flat timing across the levels gives the paths through the credit
manager's ``disp_valid`` and ``disp_class`` pins +81.2 ps at SS (finding 18).
The first placed timing of the dispatch path was -147.6 ps in the credit
manager and +148.8 ps at the top, against the plan's projection of about -52
ps at the top (run 148; finding 19). No register stage was added, and
``+test=ordering``, ``+test=limits`` and the random runs pass at 1.110 ns in
the bench check of every level's release run (finding 20). The counter's runs
pass in the same bench at 1.110 ns, and all twelve runs passed with
``+period_ns=1.110`` on signoff's own executable (run 138; finding 21). The
grade's measured targets give 55.72% and 60.33% utilization, each within 2.5
points of 54% and 58%, with SLVT at 0.81% and 0.80% (run 159; finding 22).
