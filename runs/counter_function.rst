Counter revision function checks
================================

The counter revision is tested by the top-level testbench with
``eco/counter/tb.patch`` applied to its copy, after ``rtl.patch``. The patch adds
PARITY_ERROR_COUNT to the reference model and three runs of directed tests
of the counter. The base testbench is unchanged.

The model keeps every history of the count that the ports allow. An error is
added at the end of the second core cycle after its drain transfer. A write
to the count may be performed at the end of any core cycle inside its window,
and a read may return the count of any such cycle. The testbench takes the
window's edges from the times of the request's last flit and the reply's
first flit. Outside the window a single value is left, so the count is
checked exactly there. A write cut off by a ring reset stays open until the
next access is answered, and is then taken as performed or dropped.

The bench may hold twelve runs, and the base has twelve. The counter
revision's design description therefore runs the six named tests, the three
counter runs and random seeds 1 to 3. Seeds 4 to 6 are left out of this
revision.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - +test=counter
     - one injected error on each bank alone; four errors in one cycle (every
       drain held and released together); a drain held not ready for 24
       cycles and an injected entry waiting in the read pipeline behind a held
       drain, each counted once on every bank; errors up to 252, four in one
       cycle from 252 and from 255, single errors from 253 to past 255, writes
       at 255
   * - +test=counter_writes
     - writes that subtract, of 0, of the whole count and of more than it; six
       errors between a read and the write-back of the value read; errors
       during a read; four errors at 16 offsets from before to after the
       window of a write with the count at 2 and at 253 (where the two
       outcomes differ), and at 4 offsets with the count at 100
   * - +test=counter_resets
     - a core reset at five points of a read and of a write of the count;
       injected drains transferred from three cycles before a core reset to
       its first cycle; a read and a write waiting in the crossing as a core
       reset ends; a ring request right after a core reset; a ring reset alone;
       a ring reset 1 to 14 ring cycles into a read or a write of the count,
       with a read sent in the first ring cycle after it

Runs
----

From the project's root::

   make counter-source
   signoff run signoff/sb_top_counter.toml --only lock,design,bench -j 4 --out build/counter-function
   signoff run signoff/sb_top_counter.toml --only lock,design,bench,coverage,mutants -j 4 --out build/counter-function

The second run took 9 minutes and reported::

   PASS  lock         1 of 1 items passed, 0 s
           note: this configuration includes no locked *.limits.toml, so its limits are its own
   PASS  design       14 of 14 items passed, 35 s
   PASS  bench        16 of 16 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 540 s
           note: survivor 92 (control): sb_credit_tracker.sv:98: bit 0 of a constant inverted in
           '3'(position) < arrivals', in the logic of u_credit.u_tracker.g_entry[55].u_gate.enable
   figures: bench_commit_per_cycle=2 bench_drain_per_cycle=4

The ECO revision's figures are those of its top's sign-off, run 94 of the run
table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (run 94)
     - Counter revision
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Simulation, all runs
     - 6.8 s
     - 9.5 s
   * - Lines
     - 100% (680 of 680)
     - 100% (693 of 693)
   * - Branches
     - 99.6% (238 of 239)
     - 99.6% (249 of 250)
   * - Mutants, all
     - 30 of 30
     - 30 of 30
   * - Mutants, control
     - 19 of 20
     - 19 of 20

The uncovered branch and the survivor are the ones of the base and ECO tops
(run record Mutants, coverage and the answered survivors). The longest new run
is +test=counter_writes, at 41,000 cycles of the 60,000 that the watchdog
allows and 1.9 s.

Where the write lands
---------------------

The window of a write was 56 core cycles long in every case. The write was
performed at the end of the 12th cycle after the window opened, so four errors
counted up to 11 cycles after the opening edge were subtracted from, and
errors counted from the 12th cycle on were added after the write. From the
sign-off run's log of +test=counter_writes::

   [11821] counter_writes: count 2, write 5, errors counted 11 cycles after the window opens at 11603,
           closing at 11659: read 1, errors before the write
   [12573] counter_writes: count 2, write 5, errors counted 12 cycles after the window opens at 12355,
           closing at 12411: read 4, errors after the write
   [28197] counter_writes: count 253, write 6, errors counted 0 cycles after the window opens at 27979,
           closing at 28035: read 249, errors before the write

A core reset 0, 5 and 11 cycles into a read of a count of 4 gave 0, and 19 and
31 cycles into it gave 4. A ring reset 1 or 3 ring cycles into a write of 5
to a count of 8 dropped the write, and 5 ring cycles or more into it left 3.

Faulty counters
---------------

The sign-off draw put no mutant into the counter's own logic, so the three
counter runs were also run on copies of the patched RTL with a fault made by
hand, built by the simulator as the bench check builds them. The copies are
not kept.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing run
   * - the count wraps at 256 instead of stopping at 255
     - +test=counter: ``ring read of PARITY_ERROR_COUNT returned 0, expected one of 255``
   * - errors counted in the cycle of a write are dropped
     - +test=counter_writes: ``returned 0, expected one of 1 4``
   * - a write wraps below 0
     - +test=counter_writes: ``returned 60, expected one of 0``
   * - the four pulses are ORed, not added
     - +test=counter: ``returned 5, expected one of 8``
   * - the bank raises ``parity_error`` in every cycle of a held drain
     - +test=counter: ``returned 38, expected one of 8``
   * - the core reset leaves the count
     - +test=counter_resets: ``returned 4, expected one of 0``
   * - the core reset leaves the four input registers
     - none

The last fault can't be seen at the ports. The count is cleared in every
reset cycle, and the banks' pulses are low by the last one, so the input
registers hold 0 when the reset ends.

Not checked
-----------

- Gate-level runs of the counter revision (``gatesim``) were not part of
  these runs. The release run of the revision (run 114) later passed the
  three counter runs on the synthesized and the finished netlist, each from
  four start states.
- The lock check found no locked limits file in this configuration, so it
  compared none of the counter revision's limits.
- The two-cycle latency of an error is not seen at the ports, because the
  write lands well inside its window. A counter that took one cycle more
  would still give an accepted outcome at every offset that the runs use.
- The testbench's two clocks have a fixed ratio and phase, so the write was
  seen to land at one point of its window only.
- No random run injects parity errors, because the Interface document leaves
  free which commit an arming write in the cycle of a commit applies to. The
  counter is tested by the directed runs alone, and the random runs read 0
  from it.
