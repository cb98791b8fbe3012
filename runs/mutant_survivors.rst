Mutants, coverage and the answered survivors
============================================

The sign-off command's coverage and mutant checks were run on each
configuration with ``--only bench,coverage,mutants -j 4``. The first run on the
top passed the bars but left six survivors, and the credit manager's first CI
run missed them (22 of 30 and 12 of 20). Every survivor that a test at the
ports can reach was answered with a test of what the specification states.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - sb_top
     - 100% (680 of 680)
     - 99.6% (238 of 239)
     - 30 of 30
     - 19 of 20
   * - sb_bank
     - 100% (181 of 181)
     - 100% (74 of 74)
     - 30 of 30
     - 20 of 20
   * - sb_credit
     - 100% (314 of 314)
     - 100% (62 of 62)
     - 29 of 30
     - 16 of 20

The tests that answered the survivors are runs of up to 95 stores merged into
every entry of every bank (the returned store credits and the parity of bytes
that a merge does not write), reads of OLDEST_ROB_TAG after every step of the
order window, core resets with sixteen live epochs followed by traffic through
every epoch row, and a PARITY_STATUS read that must leave the sticky bits set.
The credit manager's own directed bench counts as an extra bench of its
configuration and catches one more mutant of its tracker.

The uncovered branch of the top is the else arm of ``if (!ack_sync)`` in the ring
node's hold state. After a reply or a ring reset the acknowledge falls at least
two ring cycles before a new frame can finish, so no legal input reaches it.

Six survivors are left, and no test at the ports can see them:

- Top 92 and credit manager 100 change a tracker row's clock-gate enable so that
  the row after the tail is written with zero. That row is free, or it is the
  oldest and the order window has already copied it.
- Credit manager 21 and 92 delay ``drain_epoch_closed`` by one cycle, so a drain
  comes a cycle later. The specification does not fix the drain latency.
- Credit manager 91 and 107 change the closed bit of an epoch opened in the
  same cycle. No bank can hold a store of it yet, because a store reaches its
  entry at least nine cycles after its dispatch.

At a release only the design's own bench counts (runs 77 to 79), and the
credit manager then kept a seventh survivor, its mutant 3: bit 13 of
``write_data[index] | arrival[position]`` in ``rtl/sb_credit_tracker.sv``
stuck at 1. Bit 13 of a tracker row is bit 6 of the ROB tag that the row
holds, and the stuck bit is the one written into row 18 from the second
store-class slot of a dispatch cycle. It is seen only through OLDEST_ROB_TAG,
and only when that row's operation is the oldest uncommitted one after
passing through the queue behind the order window. The top's bench never
had that operation at that slot with bit 6 low and read the register while
it was the oldest, so only the unit bench caught it.

The ring run now begins, from the reset state, with a backlog of 104 stores
dispatched in groups of four, three, two and one, with the tags of every
second group complemented. Commits are held until dispatch stops (94
operations are then held), and OLDEST_ROB_TAG is read after every single
commit. With the mutant the read returns 52 where the reference model
expects 12, in the ring run at cycle 3600. The step adds about 13,400 cycles
to the ring run (31,500 of the 60,000 that its watchdog allows), and the
twelve runs take 6.9 s of simulation together.

The configurations were run again with ``--only design,bench,coverage,mutants
-j 3``. Every check passed, and the credit manager no longer differs between
its own bench and both benches:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
     - Own bench alone
   * - sb_top
     - 100% (680 of 680)
     - 99.6% (238 of 239)
     - 30 of 30
     - 19 of 20
     - no extra bench
   * - sb_bank
     - 100% (181 of 181)
     - 100% (74 of 74)
     - 30 of 30
     - 20 of 20
     - no extra bench
   * - sb_credit
     - 100% (314 of 314)
     - 100% (62 of 62)
     - 29 of 30
     - 16 of 20
     - 100% lines and branches, 96.7% all, 80.0% control

The credit manager's survivors by its own bench are now the five listed
above (21, 91, 92, 100 and 107). The top's five planted faults are still
caught (``--only faults``, 5 of 5). The release itself was not run again.

Counter revision
----------------

The counter revision's configuration was run on its patched copy with
``--only lock,design,bench,coverage,mutants -j 4`` (run record Counter
revision function checks). Every check passed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - sb_top_counter
     - 100% (693 of 693)
     - 99.6% (249 of 250)
     - 30 of 30
     - 19 of 20

The uncovered branch is the ring node's, as in the top above. The one
survivor is again the top's mutant 92, the tracker row's clock-gate enable
that writes the free row after the tail with zero, which no test at the
ports can see. The draw placed no mutant in the counter's own logic, so its
tests were also run on copies of the RTL with faults made by hand, as that
run record lists.
