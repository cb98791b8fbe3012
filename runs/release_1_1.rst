Release 1.1: three revisions from a clean checkout
==================================================

Release 1.1 adds the counter revision to the two revisions of release 1.0.1. It rests on one
``make signoff`` from a clean checkout that builds and signs off the base, ECO and counter
revisions with their project checks, and on ``make handoff`` of the same build with the
hand-off constraints check (runs 116 to 133 in the run table).

The clean build
---------------

Runs 116 to 125 are one command on a fresh clone of commit 8673d19, with ``build/`` an empty
folder and an empty home folder::

   HOME=<empty> make -j2 signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record

It exited 0 after 193 minutes, with nothing else running on the machine. In order it:

- synthesized and laid out every base level to GDS, partitions first, and wrote the partitions'
  views one corner a session (about twelve minutes);
- signed off both partitions side by side and then the top (runs 116 to 118), whose check of
  its levels read the two partition runs of the same build;
- ran the base's project checks (run 119);
- ran the ECO round on each base level, wrote the ECO levels' views, and signed off the three ECO
  configurations (runs 120 to 122);
- ran the ECO's project checks (run 123);
- patched a copy of the RTL and testbench, synthesized the counter revision's top, found its new
  and changed registers' cones, ran the counter ECO on the ECO revision's routed top, signed it
  off (run 124) and ran its project checks (run 125).

Every verdict of the run, from its log::

   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sb_top_counter: 30 passed; not applicable: antenna, rebuilt, faults, record

``--record`` wrote the figures of all seven configurations to ``runs/signoff.csv``, and the file
came out unchanged: every recorded figure is the one that the runs of release 1.0 (runs 88 to 94)
and the counter's run 111 had written.

Layouts
-------

Every level's GDS has the checksum that the record of release 1.0 lists for the base and ECO
revisions, and the counter top's is that of the layout signed off in run 111 and rebuilt in run
110:

.. list-table::
   :header-rows: 1

   * - Level
     - Base GDS (md5)
     - ECO GDS (md5)
     - Counter GDS (md5)
   * - ``sb_bank``
     - c24c04261fa6b14996ca679becc5b427
     - 43399b6099fa2b733b87f513a206ac51
     - the ECO revision's
   * - ``sb_credit``
     - 8686bc017783693a9aacfd30bba05e44
     - 6a3f4c972edb7e00b53308658d294197
     - the ECO revision's
   * - ``sb_top``
     - 942d97a24981a9a97c22d0e08376ae23
     - 9e48e76bdd6e82b6cb3a90f5bf706c25
     - d90f92990637938383b0534eb624129b

The finished database, DEF, routed netlist, LEF and Liberty at SS, TT and FF of every
partition, and the finished database, DEF and netlist of every top, were compared with those of
the build of release 1.0 and the counter's run 111 (kept in the machine's cache) and came out
byte for byte the same. The synthesized netlist of the patched RTL and the ECO's cone file were
the same too: the cone search again found 12 new registers and 8 changed ones, with 148 gates
and 77 start nets.

Project checks
--------------

Each revision's project checks passed, with the figures of release 1.0 and of the counter's run
113:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (run 119)
     - ECO (run 123)
     - Counter (run 125)
   * - Scan shift
     - 48 chains, longest 584
     - 48 chains, longest 584
     - 48 chains, longest 584; chain 46 194 flops, 194 inversions
   * - Four-state run
     - passed
     - passed
     - passed, on the patched RTL
   * - Flat setup at SS, func
     - +54.5 ps
     - +31.0 ps
     - +31.0 ps; bank 0's ``parity_error`` to its input register +522.8 ps
   * - Flat hold at FF, func
     - +9.3 ps
     - +10.2 ps
     - +10.2 ps
   * - Hold buffers of the top
     - 3.93%
     - 4.65%
     - 4.59%
   * - SLVT cells of the top
     - 3.71%
     - 3.69%
     - 3.77%

The ECO's figures before and after (bank 1,075 cells added, 50 resized, 22 moved; credit
manager 62, 55 and 36; top 198, 61 and 0) and the counter's (216 added, 6 resized, 27 removed,
1 moved, 381 nets rerouted) were those of release 1.0 and of run 111.

Hand-off
--------

``make handoff HANDOFF_JOBS=2`` on the same build (run 126) exited 0 after 16 minutes, beside two
release runs. It wrote the base and counter tops' own LEF and Liberty, one corner a session
(``make signoff`` had written the ECO top's), and the 14 hand-off SDC files, and read each SDC
alone against sign-off::

   handoff sdc: base  sb_bank   func  setup SS    184.5 ps (sign-off 185.1)  hold FF   11.4 ps (sign-off 11.0)  PASS
   handoff sdc: base  sb_bank   shift setup SS   5534.5 ps (sign-off 5535.1)  hold FF   11.4 ps (sign-off 11.0)  PASS
   handoff sdc: base  sb_credit func  setup SS     92.8 ps (sign-off 92.6)  hold FF    9.3 ps (sign-off 9.3)  PASS
   handoff sdc: base  sb_credit shift setup SS   5230.3 ps (sign-off 5230.1)  hold FF    9.3 ps (sign-off 9.3)  PASS
   handoff sdc: base  sb_top    func  setup SS     56.6 ps (sign-off 55.1)  hold FF    9.3 ps (sign-off 9.0)  PASS
   handoff sdc: base  sb_top    shift setup SS   1002.8 ps (sign-off 1002.8)  hold FF    9.3 ps (sign-off 9.0)  PASS
   handoff sdc: eco   sb_bank   func  setup SS    183.6 ps (sign-off 183.3)  hold FF   12.5 ps (sign-off 12.8)  PASS
   handoff sdc: eco   sb_bank   shift setup SS   5533.6 ps (sign-off 5533.3)  hold FF   12.5 ps (sign-off 12.8)  PASS
   handoff sdc: eco   sb_credit func  setup SS     68.1 ps (sign-off 67.9)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc: eco   sb_credit shift setup SS   5230.3 ps (sign-off 5230.1)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc: eco   sb_top    func  setup SS     33.8 ps (sign-off 32.2)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc: eco   sb_top    shift setup SS   1002.8 ps (sign-off 1002.8)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc: counter sb_top    func  setup SS     33.7 ps (sign-off 32.2)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc: counter sb_top    shift setup SS   1004.3 ps (sign-off 1004.3)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc check: PASS

Every SDC came within 1.6 ps of sign-off, as in run 115. All 77 files of the hand-off (GDS, LEF,
Liberty at SS, TT and FF, routed netlist, SPEF at SS, TT and FF and the two SDC files of each
level and revision) were compared with those of run 115 and came out byte for byte the same,
apart from the date line of each SPEF.

Release runs
------------

``signoff run signoff/NAME.toml --release -j N --out build/release/NAME`` ran on the same build
and commit, with the same empty home folder, and each top's check of its levels read the
partition runs of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Threads
     - Verdict
     - Checks passed
     - Record compared
     - Minutes
   * - 127
     - ``sb_top_counter``
     - 7
     - SIGNOFF PASS
     - 31
     - 18 of 18
     - 60
   * - 128
     - ``sb_top_eco``
     - 6
     - SIGNOFF PASS
     - 31
     - 18 of 18
     - 64
   * - 129
     - ``sb_bank``
     - 4, lower priority
     - SIGNOFF PASS
     - 29
     - 16 of 16
     - 21
   * - 130
     - ``sb_credit``
     - 4, lower priority
     - SIGNOFF PASS
     - 28
     - 16 of 16
     - 27
   * - 131
     - ``sb_top``
     - 7
     - SIGNOFF PASS
     - 31
     - 17 of 17
     - 60
   * - 132
     - ``sb_bank_eco``
     - 4
     - SIGNOFF PASS
     - 30
     - 17 of 17
     - 25
   * - 133
     - ``sb_credit_eco``
     - 4
     - SIGNOFF PASS
     - 29
     - 17 of 17
     - 29

Runs 127 and 128 ran side by side, with ``make handoff`` beside them for its first 16 minutes. The counter
release ran its bench with the counter's three runs on the RTL and on both netlists; coverage was
100% of 693 lines and 99.6% of 250 branches, and mutants 30 of 30 and 19 of 20 of the control
logic, with the one survivor of the base and ECO tops, whose reason the record of mutant
survivors gives. No fault is planted for the counter revision, and the ECO revision lists none,
so their fault checks were not applicable. The counter top passed its frozen check against the
ECO revision's routed top again, and the ECO top against the base's. The DRC deck ran on the same
113 of the top's 561 windows as a normal run.

The base levels' release runs followed, the partitions at lower priority beside the base top,
and then the ECO partitions' beside the base top's end. Every release of the clean build passed
with the figures of release 1.0's release runs (runs 96 to 101): coverage and mutants by each
level's own bench were the bank's 30 of 30 and 20 of 20, the credit manager's 29 of 30 and 16 of
20, and the top's 30 of 30 and 19 of 20 with 99.6% of branches, with the survivors that the record
of mutant survivors gives reasons for. The base top's five planted faults each turned the passing
bench into a failing one. The ECO partitions gave their base's counts and passed the frozen
check against the base's routed partitions. The DRC deck ran on the sampled windows of a normal
run at every level, so the windows outside the sample stay unchecked at this release too.

Continuous integration
----------------------

``.ci/run`` on a clean clone of the commit that declared release 1.1 (ae4d09b), with its own
empty home folder, passed: 33 passed, 0 failed, in 15 minutes.
