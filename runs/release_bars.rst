Release bars and outline goals
==============================

Outline goals
-------------

The outline goals (die area at most 7,500 um2 for a bank, 6,800 um2 for the
credit manager and 54,000 um2 for the top) were first run with ``--only
placement,goals,record`` (and ``bench`` at the top, whose goals include the
commit and drain rates) on the signed-off build of runs 62 to 64. Every goal
and every recorded figure passed::

   sb_bank    PASS  goals  1 of 1   die_area_um2=7498.6
   sb_credit  PASS  goals  1 of 1   die_area_um2=6699.8
   sb_top     PASS  goals  3 of 3   die_area_um2=53897 bench_commit_per_cycle=2 bench_drain_per_cycle=4

The bank stands 1.4 um2 under its goal, because its width was set from the
measured growth to reach 54% utilization. The rebuilt base of runs 70 to 72
keeps every outline, and its whole runs passed the goals again.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` was run once on each level of the
rebuilt base (runs 77 to 79), on the build of runs 70 to 72 and with the
figures that those runs recorded. A release runs every check, so ``--only`` is
refused. Beside a normal run it adds these bars:

- Nothing may be open. ``signoff/pending`` is empty, so nothing was.
- The record check compares the run's figures with ``runs/signoff.csv``. A
  normal run with ``--record`` writes them instead, so runs 70 to 72 had
  left it not applicable. At the release it passed at every level (16 of 16
  figures at a partition).
- Coverage and mutants count only the design's own bench. The credit
  manager's unit bench (``tb/unit/sb_credit_tb.sv``), which a normal run also
  counts, does not count at a release.
- Faults marked for releases only would run too. The project has none. The
  top's five planted faults run at every whole run, and at the top's release
  each turned a passing bench into a failing one.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - What differed from the normal run
   * - ``sb_bank``
     - SIGNOFF PASS
     - 29
     - record compared and passed; nothing else
   * - ``sb_credit``
     - SIGNOFF PASS
     - 28
     - record compared and passed; mutants 28 of 30 and 16 of 20 without
       the unit bench, against 29 of 30 and 16 of 20 with it
   * - ``sb_top``
     - SIGNOFF PASS
     - 31
     - record compared and passed (17 figures), and the five planted faults
       of the design review, added after run 72, all caught

The credit manager's extra survivor at the release was mutant 3, bit 13 of
``write_data[index] | arrival[position]`` in ``rtl/sb_credit_tracker.sv``
(line 98) stuck at 1. The unit bench caught it and the top's bench did not.
After the release runs the ring run of the top's bench gained a step that
reads OLDEST_ROB_TAG after every single commit behind a stalled backlog, which
catches it (see the record of mutant survivors). The credit manager's own
bench now catches 29 of 30, so the next release of it should match its
normal run.

The DRC deck ran on the same windows as in a normal run (36 of 88 in the
bank, 36 of 80 in the credit manager, 113 of 561 at the top). A release does
not widen the sample, so the windows outside it stay unchecked.

ECO partitions
--------------

``signoff run signoff/LEVEL_eco.toml --release`` was run on both ECO partitions of runs 80 and
81 at commit 26e8258, with the testbench step that catches the credit manager's tracker mutant 3
(runs 85 and 86). Both gave SIGNOFF PASS (30 checks in the bank, 29 in the credit manager), with
the recorded figures compared. The credit manager's own bench now catches 29 of 30 mutants at a
release, leaving only the survivors with reasons in the record of mutant survivors. The release
runs of all six configurations on the release build, the top's ECO configuration among them, are
in the record of release 1.0.

Counter revision
----------------

``signoff run signoff/sb_top_counter.toml --release -j 8 --out build/release/sb_top_counter`` ran
on the layout of run 107 at commit 366ccd3, with the counter's tests in the bench (run 114). It
gave SIGNOFF PASS with 31 checks and the 18 recorded figures of run 111 compared. Coverage was 100%
of lines and 99.6% of branches, mutants 30 of 30 and 19 of 20 of the control logic, with the
survivor of the base and ECO tops, and the counter's three runs passed on both netlists. No fault
is planted for the revision: its one high finding (13) is a timing case, which its sign-off and
flat timing cover.
