Counter revision: random errors, ring phases and counter mutants
=================================================================

The counter revision's bench lacked a random run with parity errors, ran the ring clock at a
single phase, and the sign-off draw had put no mutant into the counter (run record Counter
revision function checks). These runs add what was missing. The RTL patch is unchanged, so the
counter top's GDS keeps its checksum, and ``tb/`` is unchanged.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``eco/counter/tb.patch``
     - The ring clock takes ``+ring_start_ns`` and ``+ring_period_ns``. The run
       ``+test=counter_random`` is new, ``+test=counter_writes`` reports where its writes landed,
       and ``+test=counter_resets`` gains a long core reset across a read of the count. The
       model tells on which side of a write the errors in its window were counted, and limits a
       read answered during a core reset to the count from before it. No test was removed.
   * - ``eco/counter/design.json``
     - three runs changed (see Runs that give way)
   * - ``eco/counter/mutants.toml``
     - new working configuration that draws mutants in the register file
   * - ``signoff/sb_top_counter.toml``
     - a ``[[fault]]`` of the counter with ``release = true``
   * - ``tests/cases/fault_counter_write_drops_errors.patch``
     - the planted fault, listed in the cases' README
   * - ``eco/counter/README.rst``
     - the bench's runs and the mutant configuration

``+test=counter_random`` first writes 5 to a count of 2 eight times, with four errors counted in
one cycle that moves by one cycle from write to write across the write's landing cycle. It then runs random traffic as the random runs do
(classes, ready, acknowledge latency, register reads and writes, pass-through frames) while the
ring master arms PARITY_INJECT on random banks, mostly all four at once. Up to saturation the
count is only read. Near 255 small writes are mixed in, and then random writes (the value last
read, a small value or any value), each often right after an arming write so that the errors
fall in its window, with core and ring resets. Every read of the count is checked against the
reference model, which accepts both orders inside a write's window and nothing else. Commits are
held while an arming write is in flight, because the Interface document leaves free which commit
an arming write in the cycle of a commit applies to.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 50 12 32

   * - Run
     - Command
     - Time
     - Result
   * - 134
     - ``signoff run signoff/sb_top_counter.toml --only lock,design,bench -j 4``
     - 82 s
     - PASS: lock 2 of 2, design 14 of 14, bench 16 of 16, with 12.0 s of simulation
   * - 135
     - ``signoff run eco/counter/mutants.toml --only mutants --seed N -j 4``, N = 1 to 5
     - 10 min
     - PASS on every seed. All 28 counter mutants caught, 8 survivors outside the counter
   * - 136
     - the same five seeds after the better test
     - 9 min
     - PASS on every seed. 4 survivors left, none in the counter
   * - 137
     - ``signoff run CONFIG --only faults -j 4`` on a copy of the configuration without
       ``release = true``
     - 174 s
     - PASS: the planted fault is caught by ``run/test=counter_writes``
   * - 138
     - signoff's bench executable of run 137, every run with ``+period_ns=1.110``
     - 4 s
     - 12 of 12 runs pass, with 14.0 s of simulation
   * - 139
     - ``signoff run signoff/sb_top_counter.toml --only lock,design,bench,coverage,mutants -j 4``
     - 9 min
     - PASS: coverage 100% of lines and 99.6% of branches, mutants 30 of 30 and 19 of 20

Each run had its own ``--out`` folder under ``/var/cache/chimney-sb``. Before run 135 the mutant
configuration was tried twice. ``[[mutants.keep]]`` can't name the top (``sb_top``), and it can
name only modules that the top instantiates, so the banks' and credit manager's inner modules
were dropped from the list and kept through their partitions.

Where the writes landed
-----------------------

Each run below writes 5 to a count of 2 with four errors counted at a chosen cycle of the window,
so the read after it (1 or 4) tells whether they were counted before or after the write. Cycles
are counted from the window's opening edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Core clock
     - Ring clock
     - Window
     - Before the write
     - After the write
     - Write landed
   * - ``counter_writes``
     - 1.25 ns
     - 10 ns from 1.7 ns
     - 56 cycles
     - up to +11
     - from +12
     - cycle 12
   * - ``counter_random`` seed 2
     - 1.25 ns
     - 10 ns from 0.7 ns
     - 56 cycles
     - up to +11
     - from +12
     - cycle 12
   * - ``counter_random`` seed 3
     - 1.25 ns
     - 10.004 ns from 1.7 ns
     - 56 cycles
     - up to +10
     - from +12
     - cycle 11 or 12
   * - ``counter_random`` seed 2
     - 1.110 ns
     - 10 ns from 0.7 ns
     - 63 to 64 cycles
     - up to +12
     - from +13
     - cycle 13
   * - ``counter_random`` seed 3
     - 1.110 ns
     - 10.004 ns from 1.7 ns
     - 63 to 64 cycles
     - up to +12
     - from +14
     - cycle 13 or 14

Errors counted inside the window were seen on both sides of the write at every phase, but the
write itself always landed 11 to 14 cycles after the window opened. That is one ring cycle in the
ring node, the two-flop synchronizer and the access cycle. The rest of the window, 44 to 51
cycles, is the acknowledge's way back and the start of the reply, so a write can't land there in
this design, and the phase of the two clocks moves the landing by one cycle at most. The
bench therefore never sees a write land late in its window. The model's acceptance of errors
counted before a write late in its window is not exercised by any run.

The random part of the ``counter_random`` runs resolved few writes, because most writes there
had no error in their window or both orders gave the same count. From the bench log at 1.25 ns::

   [25847] counter_random: 86 arming writes, 326 errors counted, 52 reads of the count (3 of 255), 25 writes
   [25847] counter_random: 15 writes with errors in their window: 19 errors counted before the write, 16 after it, 9 either way
   [25847] counter_random: every write landed 11 to 12 cycles after its window opened

Eight of those fifteen writes are the landing sweep. Seed 2 gave 91 arming writes, 316 errors,
64 reads (5 of 255) and 21 writes, ten with errors in their window (eight of them the sweep).

Counter mutants
---------------

``eco/counter/mutants.toml`` includes the counter's sign-off configuration and keeps
``sb_bank``, ``sb_credit``, ``sb_sync``, ``sb_top_commit`` and ``sb_top_ring_node`` as written,
so every mutant falls in ``sb_top_registers`` or in the top's own glue logic. Five seeds drew
28 mutants in the counter (lines 174 to 203 of the patched ``sb_top_registers.sv``) and its read
path (line 127), 27 of them distinct. Every one was caught in runs 135 and 136.

.. list-table::
   :header-rows: 1
   :widths: 8 52 12 28

   * - Line
     - Mutant
     - Seed, number
     - Caught by
   * - 127
     - bit 7 of ``ADDR_PARITY_ERROR_COUNT`` inverted in the read multiplexer
     - 3, 12
     - ``random,seed=1``
   * - 127
     - bit 1 of ``ADDR_PARITY_ERROR_COUNT`` inverted in the read multiplexer
     - 5, 2
     - ``counter``
   * - 183
     - ``parity_error_seen[2]`` inverted in the error increment
     - 1, 26 and 5, 20
     - ``random,seed=1``
   * - 183
     - ``parity_error_seen[0]`` stuck at 1 in the error increment
     - 1, 29
     - ``random,seed=1``
   * - 183
     - bit 0 of the first partial sum stuck at 0
     - 2, 14
     - ``counter``
   * - 183
     - bit 2 of the three-bank partial sum inverted
     - 2, 20
     - ``random,seed=1``
   * - 183
     - bit 0 of the first partial sum stuck at 1
     - 4, 12
     - ``random,seed=1``
   * - 183
     - bit 1 of the first partial sum stuck at 0
     - 4, 22
     - ``counter``
   * - 188
     - bit 3 of ``ADDR_PARITY_ERROR_COUNT`` inverted in ``count_write``
     - 1, 2
     - ``counter``
   * - 188
     - ``write_strobe`` inverted in ``count_write``
     - 3, 6
     - ``counter``
   * - 188
     - bit 2 of ``ADDR_PARITY_ERROR_COUNT`` inverted in ``count_write``
     - 5, 15
     - ``counter``
   * - 188
     - ``count_write`` inverted
     - 5, 8
     - ``counter``
   * - 189
     - ``error_count[5]`` stuck at 1 in the subtraction
     - 1, 0
     - ``counter_random,seed=3``
   * - 189
     - ``core_write_data[5]`` stuck at 0 in the subtraction
     - 2, 16
     - ``counter``
   * - 189
     - ``error_count[1]`` inverted in the subtraction
     - 3, 10
     - ``counter``
   * - 190
     - the borrow ``count_difference[8]`` stuck at 0, so a write wraps below 0
     - 1, 30
     - ``counter_random,seed=3``
   * - 191
     - ``error_count[4]`` inverted where no write is made
     - 4, 25
     - ``random,seed=1``
   * - 195
     - ``count_sum[0]`` stuck at 0
     - 1, 17
     - ``counter``
   * - 195
     - ``count_left[3]`` inverted in the sum
     - 2, 26
     - ``random,seed=1``
   * - 195
     - ``count_sum[4]`` stuck at 0
     - 3, 21
     - ``counter``
   * - 195
     - ``count_left[3]`` stuck at 1 in the sum
     - 5, 26
     - ``random,seed=1``
   * - 197
     - ``error_count[2]`` stuck at 0
     - 3, 0
     - ``counter``
   * - 197
     - ``error_count[1]`` stuck at 0
     - 5, 16
     - ``counter``
   * - 199
     - bit 1 of the reset value stuck at 1
     - 2, 28
     - ``random,seed=1``
   * - 199
     - bit 2 of the saturated sum inverted
     - 5, 12
     - ``random,seed=1``
   * - 201
     - bit 5 of the saturation value inverted
     - 3, 3
     - ``counter``
   * - 201
     - the carry ``count_sum[8]`` stuck at 1, so the count sticks at 255
     - 4, 8
     - ``random,seed=1``

The random run catches many of them because it reads the count, which must stay 0 there. No
draw fell on the four input registers' own flops or their reset, only on their outputs in the
error increment.

Run 135 left eight survivors, all in the crossing logic of the register file or the glue logic:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Seed, number
     - Mutant
     - Outcome
   * - 2, 105 and 4, 4 and 4, 108 and 5, 92
     - ``core_read_data`` loaded in every cycle, or in every cycle but the access (line 112), so
       the read data follows the register until the ring side takes it
     - caught in run 136 by the new step of ``+test=counter_resets``
   * - 2, 95
     - ``rst_n`` stuck at 1 in ``access`` (line 99): a request taken in the cycle before a core
       reset is performed in the reset's first cycle, not after the reset
     - survives
   * - 4, 99 and 5, 90
     - the held request fields load in every cycle but ``request_start`` (line 88)
     - survive
   * - 5, 17
     - ``scan_in[35]`` inverted at the credit manager's pin (``sb_top.sv`` line 145)
     - survives

The better test is a read of the count with a core reset of 64 cycles that starts 16 to 26
cycles after the request's last flit is sent, after the read is performed and before its data
crosses to the ring clock. The reply then comes during the reset, so the read was performed
before it, and the Interface document (Cases where requests meet) gives the value from before
the reset. The model now accepts only such values for a read answered during a core reset. It
had accepted the value after the reset too. With the mutants the read returns 0 where 4 is
expected.

No test at the ports can catch the other four:

- 95 moves the cycle in which a request that meets a core reset is performed by one, between
  the two outcomes that the Interface document allows for a reset inside an access's window.
- 99 and 90 load fields that the ring node holds from a ring cycle before the request rises
  until the acknowledge. After a ring reset the node takes a new frame's fields only ring cycles
  after the synchronized request has fallen, so the same values are loaded.
- 17 inverts an input that ``sb_credit`` does not read, since scan is stitched in the layout.
  Keeping ``sb_credit`` as written hides it from the proof that would replace the mutant.

Planted fault
-------------

``tests/cases/fault_counter_write_drops_errors.patch`` drops the errors counted in the cycle of
a write, so errors that arrive while software writes back the count are lost. The counter exists
only in the patched copy, so the patch applies to ``build/counter/rtl/sb_top_registers.sv``,
which the fault check copies with the build folder, and needs no build step. The entry has
``release = true``. A release runs every check and can't be combined with ``--only``
(``a release runs every check: drop --only``), and ``--only faults`` without ``--release``
reports the check N/A, so run 137 used a copy of the configuration without ``release = true``,
which was not kept::

   PASS  faults       1 of 1 items passed, 173 s
   caught by bench:run/test=counter_writes: BENCH FAIL: cycle 12552: ring read of
   PARITY_ERROR_COUNT returned 0, expected one of 1 4

On the faulty copy the bench passed 13 of 16 items, and both ``counter_random`` runs failed too
(cycle 3815 and 3817, in their landing sweeps). The clean copy passed.

Runs that give way
------------------

The bench holds twelve runs. The revision now runs the six named base runs, ``counter``,
``counter_writes``, ``counter_resets +ring_start_ns=1.3``, ``random +seed=1`` and
``counter_random`` with seeds 2 and 3. Random seeds 2 and 3 give way to the two
``counter_random`` runs (seeds 4 to 6 had given way to the directed counter runs), because the
counter needs a random run with errors at two more ring phases and no run is left. Each
``counter_random`` run keeps the random run's traffic, resets and register accesses. The twelve
runs took 12.0 s of simulation in run 134, against the 40 s allowed.

900 MHz grade
-------------

Every one of the twelve runs passed with ``+period_ns=1.110`` (run 138), from signoff's own
executable and command line with only the period changed. The longest was
``counter_random +seed=2`` at 2.2 s, and ``counter_writes`` ran about 45,500 of the 60,000
cycles that the watchdog allows. At 1.110 ns the writes landed in cycle 13 or 14 of a window of 63 to
64 cycles. The fixed offsets of ``counter_writes`` skip from +11 to +53 there, so that run does
not resolve the landing, and the sweep of the ``counter_random`` runs does.

Final run
---------

Run 139 on the final files, 9 minutes at four threads::

   PASS  lock         2 of 2 items passed, 0 s
           note: this configuration includes no locked *.limits.toml, so its limits are its own
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 520 s
           note: survivor 92 (control): sb_credit_tracker.sv:98: bit 0 of a constant inverted in
           '3'(position) < arrivals', in the logic of u_credit.u_tracker.g_entry[55].u_gate.enable
   figures: bench_commit_per_cycle=2 bench_drain_per_cycle=4

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run record Counter revision function checks)
     - Run 139
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Simulation, all runs
     - 9.5 s
     - 12.2 s
   * - Lines
     - 100% (693 of 693)
     - 100% (693 of 693)
   * - Branches
     - 99.6% (249 of 250)
     - 99.6% (249 of 250)
   * - Mutants, all
     - 30 of 30
     - 30 of 30 (one more proved equivalent)
   * - Mutants, control
     - 19 of 20
     - 19 of 20

The uncovered branch and the survivor are the base top's (run record Mutants, coverage and the
answered survivors). The sign-off draw is unchanged and again put no mutant in the counter. Its
two mutants in the register file, ``write_strobe`` inverted in the status clear and ``access``
inverted in ``write_strobe``, were caught by ``ring`` and ``random,seed=1``.

Not checked
-----------

- The whole release run of the counter top, which alone applies ``release = true``, was not run
  in this work tree, because it had no routed build. Run 137 shows the catch on the bench alone.
  It ran later on a routed build of these files (run 155, run record 900 MHz grade): SIGNOFF
  PASS, 32 checks, with the planted counter fault caught and the gate-level runs of the new tests
  passing; its log was lost with the machine's cache after its verdict was read.
- Gate-level runs (``gatesim``) of the new runs were not made in this work tree (see run 155).
- No write was seen to land late in its window, as explained above.
- The random part of the ``counter_random`` runs resolves few writes with errors in their
  window. The landing sweep gives the landing cycle.
- The case of an arming write in the cycle of a commit is not exercised, because commits are
  held across every arming write. No core or ring reset is started while an arming write is in
  flight either, because the model can't tell whether a cut arming write armed its banks.
- The four survivors above stay listed. The lost reset of the four input registers can't be seen
  at the ports, as the earlier run record says, and no draw fell on it.
