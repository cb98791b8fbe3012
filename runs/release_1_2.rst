Release 1.2: four revisions from a clean checkout
=================================================

Release 1.2 adds the 900 MHz grade to the base, ECO and counter revisions of release 1.1.1. It
rests on one ``make signoff`` from a clean checkout of the release commit 5bad9c0 that builds and
signs off all four revisions with their project checks and the table of the grade against the
other revisions (runs 181 to 194 in the run table), on the same command on commit d49b8e9 (runs
161 to 174), on ``make handoff`` of that build with the hand-off constraints check (run 175), on
the grade's release runs of runs 156 to 158, and on the grade credit manager's sign-off with its
drain bench (run 177).

The clean build
---------------

Runs 161 to 174 are one command on a fresh clone of commit d49b8e9, with ``build/`` an empty
folder and an empty home folder::

   HOME=<empty> make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

It started at 17:54 and exited 0 after 104 minutes, with a separate check of the credit manager
running beside it for part of the time. Layout is short on this machine: every level of the
base and the grade had its GDS within three minutes. The rest is sign-off. Beside the base chain
the grade's runs took 2 threads each, and 4 at the top (``GRADE_BESIDE_JOBS``), so that the two
chains took about 16 threads together while the partitions ran:

- the base chain signed off both base partitions side by side and then the top (runs 161 to
  163, ending at 18:25), ran the base's project checks (run 164), ran the ECO rounds and signed
  off the ECO levels (runs 165 to 167, ending at 19:02), ran their project checks (run 168), and
  built and signed off the counter top and ran its project checks (run 169, ending at 19:37);
- the grade chain signed off both grade partitions (runs 170 and 171, ending at 18:26) and then
  the grade's top (run 172, at 19:14), and ran the grade's project checks (run 173, at 19:23);
- last, ``make revision-figures`` wrote the table of the grade against the counter revision and
  the base (run 174).

Every verdict of the run, from its log::

   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sb_top_counter: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sb_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` wrote the figures of all ten configurations to ``runs/signoff.csv``, and the file
came out unchanged. No project check failed: each revision's scan shift, four-state run, flat
timing and measured targets passed, and the ECO and counter revisions' tables of figures before
and after their ECO passed.

Flat timing across the levels, at SS for setup and at FF for hold, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - base (run 164)
     - +54.5 ps
     - +9.3 ps
   * - ECO (run 168)
     - +31.0 ps
     - +10.2 ps
   * - counter (run 169)
     - +31.0 ps
     - +10.2 ps
   * - grade, at 1.110 ns (run 173)
     - +42.5 ps
     - +1.1 ps

The release commit
------------------

Runs 181 to 194 repeat the command on a fresh clone of commit 5bad9c0, which adds the grade
credit manager's drain bench and the records above, with an empty build folder and an empty home
folder. It started at 20:21 and exited 0 after 102 minutes, with nothing else running:

- the base chain: base partitions at 20:32 and 20:34, base top at 20:53 (runs 181 to 183), base
  project checks (run 184), ECO partitions at 21:10 and 21:12 and ECO top at 21:29 (runs 185 to
  187), ECO project checks (run 188), and the counter top at 21:54 with its project checks (run
  189);
- the grade chain: partitions at 20:48 and 20:53 (runs 190 and 191), top at 21:40 (run 192),
  project checks at 21:48 (run 193);
- ``make revision-figures`` (run 194).

The ten verdicts are those of runs 161 to 174, word for word, and ``--record`` again left
``runs/signoff.csv`` unchanged. Every GDS has the checksum below, the table of
``make revision-figures`` is byte for byte that of run 174, and the grade top's picture is that of
the same run. Flat timing and the measured targets of every revision came out as in runs 164,
168, 169 and 173. The grade credit manager's mutant check now counts the drain bench: it catches
mutants 21 and 92 there, and leaves the three survivors 91, 100 and 107 (run 191).

Layouts
-------

Every GDS has the checksum of its revision's earlier sign-off:

.. list-table::
   :header-rows: 1

   * - Level
     - Base GDS (md5)
     - ECO GDS (md5)
     - Counter GDS (md5)
     - Grade GDS (md5)
   * - ``sb_bank``
     - c24c04261fa6b14996ca679becc5b427
     - 43399b6099fa2b733b87f513a206ac51
     - (the ECO revision's)
     - 871ad407a0284ed0ed494c4ff19958e7
   * - ``sb_credit``
     - 8686bc017783693a9aacfd30bba05e44
     - 6a3f4c972edb7e00b53308658d294197
     - (the ECO revision's)
     - caa7de00f93f442230c45b3f29305fee
   * - ``sb_top``
     - 942d97a24981a9a97c22d0e08376ae23
     - 9e48e76bdd6e82b6cb3a90f5bf706c25
     - d90f92990637938383b0534eb624129b
     - 6524a102e9919e640d5b2cbaa92b5444

The grade's three checksums are those of the grade's release runs on another clean clone
(runs 156 to 158).

Hand-off
--------

``make handoff HANDOFF_JOBS=6 CHECK_JOBS=6`` on the same build (run 175) gathered the views of
all four revisions, wrote the SDC of each mode and level, and read each back alone. The check
now takes each revision's core period from the design description that its sign-off
configuration names, so that the grade's files are held to 1.110 ns and the others to 1.25 ns.
All 20 sessions passed; the grade's lines::

   handoff sdc: grade sb_bank   func  setup SS     75.6 ps (sign-off 75.0)  hold FF   14.3 ps (sign-off 14.3)  PASS
   handoff sdc: grade sb_bank   shift setup SS   5540.8 ps (sign-off 5540.1)  hold FF   14.3 ps (sign-off 14.3)  PASS
   handoff sdc: grade sb_top    func  setup SS     20.2 ps (sign-off 22.1)  hold FF   10.8 ps (sign-off 10.8)  PASS
   handoff sdc: grade sb_top    shift setup SS    840.6 ps (sign-off 840.6)  hold FF   10.8 ps (sign-off 10.8)  PASS
   handoff sdc: grade sb_credit func  setup SS     44.7 ps (sign-off 44.8)  hold FF    9.5 ps (sign-off 9.6)  PASS
   handoff sdc: grade sb_credit shift setup SS   5292.6 ps (sign-off 5292.7)  hold FF    9.5 ps (sign-off 9.6)  PASS
   handoff sdc check: PASS

The largest difference of any level and mode is the grade top's func setup, 1.9 ps under
sign-off's (the tolerance is 2% of the period, 22.2 ps).

``make check-cases`` on the same build (run 176) ran every project check on its bad input, and
each failed as it must. The new case gives the base bank's func SDC the grade's period::

   case hand-off SDC, grade_period: failed as it must
   handoff sdc: base  sb_bank   func  setup SS     44.5 ps (sign-off 185.1)  hold FF   11.4 ps (sign-off 11.0)  FAIL
     handoff sdc check: failed, clk has a period of 1110.000000 ps in func mode
     handoff sdc check: failed, setup at SS is -140.6 ps from sign-off, more than 25 ps

The drain bench
---------------

Commit 56c596e names the grade credit manager's directed bench of the drain epoch's closed bit
as an extra bench of ``signoff/sb_credit_900.toml`` (run record 900 MHz grade). ``signoff run
signoff/sb_credit_900.toml -j 6`` from a clone of that commit, on the build of runs 161 to 174
(run 177), gave::

   SIGNOFF PASS sb_credit_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with every recorded figure compared (16 of 16). The bench runs in the coverage and mutant checks
only; CI's bench check of the grade does not run it.

CI
--

``.ci/run`` on a fresh clone of commit 56c596e with an empty home folder (run 180) passed: 42
checks passed and none failed, in 6 minutes 50 seconds. On a fresh clone of commit 917cc3a,
which records runs 181 to 194, it passed again with 42 checks and none failed, in 7 minutes
(run 195).

What stays open
---------------

The items of the run record 900 MHz grade's "What stays open" and of the README's known limits.
The grade's release runs (runs 156 to 158) ran on commit 7968146; the grade's design files,
constraints and layout have not changed since, and its GDS are the same, but the release runs
were not repeated on commit d49b8e9.
