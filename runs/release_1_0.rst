Release 1.0: both revisions from a clean checkout
=================================================

Release 1.0 rests on one ``make signoff`` from a clean checkout that builds
and signs off both revisions, the release runs of all six sign-off
configurations on that build, and ``make handoff`` on it (runs 87 to 102 in
the run table).

An earlier try, cut off
-----------------------

The first try (run 87) ran ``make -j2 signoff SIGNOFF_JOBS=7
SIGNOFF_ARGS=--record`` on a clone of commit f9097c8 with an empty home
folder. It gave SIGNOFF PASS on all six configurations and passed the base's
project checks, with the figures of runs 70 to 72 and 80 to 82. It was cut off
in the ECO's project checks when the machine was shut down, and its build
folder, kept in the machine's cache, was lost with it. Release runs had been
started beside it. Those of the two base partitions passed (29 and 28
checks). The top's release failed on a time-out of its routing check: one
routing window had not finished after 30 minutes, where it takes 14 to 18
minutes in a normal run. That run had been started at lower priority, with
four other sign-off runs on the machine, at a load of about 25 on 15 cores.
The fix is to run a top's release at normal priority and to keep the load
near the machine's 15 cores. Its logs went with its build, so what this
paragraph states was read from the runs' output while they ran, and no
figure of that try is used elsewhere.

The release build
-----------------

Runs 88 to 95 are one command on a fresh clone of commit d5ecab7, with
``build/`` an empty folder and an empty home folder::

   HOME=<empty> make -j2 signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record

It exited 0 after 173 minutes, with release runs beside it for most of
that time (the load stood between 15 and 32 on 15 cores). In order it:

- synthesized and laid out every level to GDS, partitions first (four
  minutes), and wrote the partitions' views from their finished layouts;
- ran the whole sign-off of both partitions side by side and then of the top
  (runs 88 to 90), whose check of its levels read the two partition runs of
  the same build;
- ran the project checks on the base (run 91);
- ran the ECO round on each base level, partitions first, wrote the ECO
  partitions' views one corner a session, and signed off the three ECO
  configurations (runs 92 to 94);
- ran the project checks on the ECO levels (run 95).

Every verdict of the run, from its log::

   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   flat func  SS setup wns     54.5 ps  tns        0.0 ps  alone: bank 185.1, credit 92.6, top 55.1  PASS
   flat func  FF hold  wns      9.3 ps  tns        0.0 ps  alone: bank 11.0, credit 9.3, top 9.0  PASS
   flat func  SS setup wns     31.0 ps  tns        0.0 ps  alone: bank 183.3, credit 67.9, top 32.2  PASS
   flat func  FF hold  wns     10.2 ps  tns        0.0 ps  alone: bank 12.8, credit 10.2, top 10.2  PASS
   eco sb_credit: hold buffers 0.45% before, 0.58% after
   eco sb_bank: hold buffers 2.09% before, 4.27% after
   eco sb_top: hold buffers 3.93% before, 4.65% after

The first four lines of flat timing are the base's and the ECO's project
checks; scan shift passed on all 48 chains of both revisions, and every
target that the project measures passed in both.

``--record`` wrote the figures of all six configurations to
``runs/signoff.csv``, and the file came out unchanged: every recorded figure
is the one that runs 70 to 72 and 80 to 82 had written. The ECO round printed
the same cell counts as in runs 80 to 82 (bank 1,075 added, 50 resized, 22
moved; credit manager 62, 55 and 36; top 198, 61 and 0). The picture of the
top that the run drew is the committed picture, byte for byte. The earlier
builds' layout files were lost with the machine's cache, so the layouts were
not compared file by file; the checksums below let a later build be.

.. list-table::
   :header-rows: 1

   * - Level
     - Base GDS (md5)
     - ECO GDS (md5)
   * - ``sb_bank``
     - c24c04261fa6b14996ca679becc5b427
     - 43399b6099fa2b733b87f513a206ac51
   * - ``sb_credit``
     - 8686bc017783693a9aacfd30bba05e44
     - 6a3f4c972edb7e00b53308658d294197
   * - ``sb_top``
     - 942d97a24981a9a97c22d0e08376ae23
     - 9e48e76bdd6e82b6cb3a90f5bf706c25

The release runs
----------------

``signoff run signoff/LEVEL.toml --release -j N --out build/release/LEVEL``
was run on each of the six configurations in the same clone, with the same
empty home folder, on the build of runs 88 to 95 (runs 96 to 101). The
partitions ran at four threads and at lower priority, the tops at seven
threads and normal priority, and the tops' check of their levels read the
partition runs of ``make signoff`` (``build/signoff``, the default). The base
partitions ran beside the base top's sign-off, the base top's release beside
the ECO's sign-off, and the ECO partitions and the ECO top's release beside
the ECO's sign-off and its project checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Checks passed
     - Record compared
     - Minutes
   * - 96
     - ``sb_bank``
     - SIGNOFF PASS
     - 29
     - 16 of 16
     - 43
   * - 97
     - ``sb_credit``
     - SIGNOFF PASS
     - 28
     - 16 of 16
     - 47
   * - 98
     - ``sb_top``
     - SIGNOFF PASS
     - 31
     - 17 of 17
     - 79
   * - 99
     - ``sb_bank_eco``
     - SIGNOFF PASS
     - 30
     - 17 of 17
     - 63
   * - 100
     - ``sb_credit_eco``
     - SIGNOFF PASS
     - 29
     - 17 of 17
     - 67
   * - 101
     - ``sb_top_eco``
     - SIGNOFF PASS
     - 31
     - 18 of 18
     - 62

Beside a normal run, a release found nothing open (``signoff/pending`` is
empty), compared the run's figures with ``runs/signoff.csv`` and counted
coverage and mutants on the design's own bench. The counts were those of the
normal runs: the bank 30 of 30 and 20 of 20, the credit manager 29 of 30 and
16 of 20, the top 30 of 30 and 19 of 20 with 99.6% of branches, with the
survivors that the record of mutant survivors gives reasons for. The ECO
configurations gave the same counts as their base. The base top's five
planted faults each turned the passing bench into a failing one. The ECO
configurations list no fault, since the ECO changes no function, so their
fault check was not applicable. The ECO releases passed the frozen check
against the base's routed databases again. The DRC
deck ran on the same sampled windows as a normal run (36 of 88 in the bank,
36 of 80 in the credit manager, 113 of 561 at the top), so the windows outside
the sample stay unchecked at the release too.

Hand-off
--------

``make handoff`` on the same build (run 102) exited 0. It wrote the top's
views from its finished layout, which ``make signoff`` does not need, found
the rest up to date, and copied 60 files: for each revision and level the
GDS, the LEF, Liberty at SS, TT and FF, the routed netlist, SPEF at SS, TT
and FF, and the SDC. The hand-off section of the integration notes says what
each view holds.
