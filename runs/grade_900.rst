900 MHz grade: first implementation and sign-off
=================================================

The grade was synthesized from the counter revision's patched RTL at 1.110 ns and laid out by
the base's flow with the grade's settings (``grade/README.rst``). This record follows it from
the first placement to sign-off. Runs 140 to 147 are layout runs at six threads, and their
figures are the flow's own (the report of each stage at SS, with scan flops, clock gates, 5%
derates and 30 ps of setup uncertainty).

First placement against the plan
--------------------------------

Synthesis at 1.110 ns gave nearly the base's netlists (bank 15,400 cells against 15,434, credit
manager 19,759 against 19,881, top 3,721 against 3,593), each meeting its clock by its own
estimate. The first placed timing of the dispatch credit check, read by ``make placed-dispatch-LEVEL`` on
the placed databases with ideal clocks and placement parasitics (run 148; the base's top was read
with the same commands on release 1.1's build before the target was committed):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Dispatch path at placement
     - Base
     - Grade
     - Change
   * - Credit manager alone, ``disp_*`` to the pool registers
     - -99.5 ps
     - -147.6 ps
     - -48.1 ps
   * - Top, ``disp_*`` pins to the credit manager's pins
     - +153.2 ps
     - +148.8 ps
     - -4.4 ps

The plan projects that the path loses 84 ps at the top and 122 ps in the credit manager, which
would start the top at about -52 ps at sign-off (finding 19). At placement the credit manager
lost 48 ps and the top 4 ps, because synthesis at the grade's period built faster logic on the
path and the top's share is wire that does not shrink. The base went from -99.5 ps at placement
to +96.9 ps at sign-off on the same path, so the grade was expected to close without an RTL
change, and none was made. The top's placed worst paths were the long wires from the credit manager to bank 0 (-215.7 ps
before any repair), as in the base (-130.9 ps), which repair after the clock tree closes.

From placement to sign-off
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 44 28

   * - Run
     - Level
     - Change and cause
     - Result
   * - 140
     - bank, credit manager
     - first layout; outline and pins copied from the base's floorplans
     - placed -59.6 and -143.8 ps; flow final +90.9 and +22.1 ps
   * - 141
     - top
     - first placement, on the partitions' placed views
     - placed -152.4 ps
   * - 142
     - bank, credit manager
     - sign-off
     - FAIL: the bank's two SRAM clock buffers left 77.6 ps of slew (limit 65 ps), and the
       case analysis of ``scan_en`` had lost its reason; bank utilization 57.76%, over the
       project's 56.5%
   * - 143
     - bank, credit manager
     - SRAM clock buffers at SLVT; slew repair keeps 10% of the limit in hand, not 25%, which
       had doubled the slew buffers (bank 627 against 299 um2)
     - flow final +77.1 and +42.5 ps; utilization 55.72% and 60.33%, SLVT 0.81% and 0.80%
   * - 144
     - top
     - on the finished partitions' views
     - sign-off FAIL: three clock trunk pins at 80 ps, and the ring clock's scan ports below
       the limits' functional share of the ring period
   * - 145
     - top
     - no clock-tree wire over 40 um; ``scan_in[47]`` and ``scan_out[47]`` at 48% and 50% of
       the ring period
     - sign-off FAIL on one pin: the wire from the ``clk`` pin to the tree's root, 87 um
       long, at 69.2 ps
   * - 146
     - top
     - repeaters on every clock wire over 40 um
     - rejected: flow final -63.3 ps at the banks' ``drain_ready`` pins
   * - 147
     - top
     - one repeater halfway between the ``clk`` pin and the root
     - flow final +30.5 ps, hold +10.1 ps

Runs 142 and 144 to 145 also showed that every other check passed at those stages. A census of
the finished layouts' cells by the step that added them (``make census-LEVEL_900``) gives:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Placed cells without taps
     - Synthesis
     - Placement
     - After the tree
     - Finished
   * - Bank, base
     - 15,434
     - 19,660
     - 21,914
     - 22,085
   * - Bank, grade
     - 15,400
     - 20,495
     - 24,151
     - 24,703
   * - Credit manager, base
     - 19,881
     - 26,874
     - 27,733
     - 27,765
   * - Credit manager, grade
     - 19,759
     - 27,307
     - 27,998
     - 28,012
   * - Top, grade
     - 3,700
     - 14,196
     - 15,755
     - 17,022

The bank's growth is hold repair at 10 ps of uncertainty (3,448 hold buffers, all RVT) and slew
repair at the 65 ps limit. The top's is global placement's buffering of the long wires between
the partitions, which the top keeps, and slew repair.

Sign-off and release runs
-------------------------

Runs 149 to 151 signed off the three levels with ``--record`` (SIGNOFF PASS, 29, 28 and 30
checks), which wrote the grade's rows of ``runs/signoff.csv``. Release runs 152 and 153 of the
partitions on the same build passed (30 and 29 checks). The top's release run on that build
(run 154) and the logs of runs 149 to 155 were lost with the machine's cache before the top's
verdict was read; the figures above were read from those logs before the loss.

Run 155 was the counter top's release run with the counter's new tests (run record Counter
revision: random errors, ring phases and counter mutants), on the counter revision's routed top:
SIGNOFF PASS, 32 checks, with the planted counter fault caught and the GDS unchanged (d90f9299).

Runs 156 to 159 repeat the grade on a fresh clone of commit 7968146 with an empty build folder
and an empty home folder::

   HOME=<empty> make -j2 grade-layout
   HOME=<empty> make grade-signoff-runs SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release

The layouts took about six minutes, and the sign-off runs and project checks 34 minutes, with
nothing else running. The base levels were built first, as the grade's frozen checks read them;
their GDS kept release 1.0's checksums (c24c0426, 8686bc01, 942d97a2), and the grade's top kept
run 147's (6524a102). The verdicts, from the logs::

   SIGNOFF PASS sb_bank_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS sb_credit_900: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sb_top_900: 31 passed; not applicable: antenna, rebuilt, faults

Each release run compared every recorded figure (16, 16 and 17) within 2%, and the top's check of
its levels read runs 156 and 157 of the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Release runs 156 to 158
     - Bank
     - Credit manager
     - Top
   * - Setup at SS
     - +75.0 ps
     - +44.8 ps
     - +22.1 ps
   * - Hold at FF, 10 ps uncertainty
     - +14.3 ps
     - +9.6 ps
     - +10.8 ps
   * - Placed cells
     - 24,701
     - 28,012
     - 15,380
   * - Cell area
     - 3,676 um2
     - 4,018 um2
     - 1,746 um2
   * - Power at TT, workload activity
     - 16.74 mW
     - 3.78 mW
     - 75.64 mW
   * - Leakage at TT
     - 266.9 uW
     - 13.2 uW
     - 16.7 uW
   * - Utilization
     - 55.72%
     - 60.33%
     - (top)

The grade's project checks ran on the same build (run 159, ``make grade-project-checks``, called
by ``grade-signoff-runs``):

- Scan shift through all 48 chains of the top with its partitions (23,386 of 23,386 flops,
  longest chain 584), and through each partition's 8 chains alone: PASS.
- The four-state run of the patched RTL: PASS.
- Flat timing across the levels at 1.110 ns, in both modes at SS and FF: setup at SS +42.5 ps
  (alone: bank +75.0, credit manager +44.8, top +22.1 ps), hold at FF +1.1 ps, at
  ``u_commit.held_addr0[0]`` from an input port. The paths through the credit manager's
  ``disp_valid`` and ``disp_class`` pins, from the top's ports to the pool and throttle
  registers, have +81.2 ps at SS at worst (finding 18).
- Measured targets: hold buffers 7.20%, 0.46% and 4.78% of cell area (under 8%); SLVT cells
  0.81%, 0.80% and 4.36% (at most 28%); utilization 55.72% (54% within 2.5 points) and 60.33%
  (58% within 2.5 points); widest channel 10.8 um (at most 12 um); M7 tracks reserved 33.53%
  (at least 33.33%); static IR drop 0.73%, 0.23% and 0.33%, and 1.05% for the top with a
  bank (at most 3%).

The credit manager's mutant survivors
-------------------------------------

The grade's credit manager draws its mutants from the same text as the base's, and with the
design's own benches its mutant check passes but leaves mutant 21 of the draw over all modules and
the four control survivors 91, 92, 100 and 107, the numbers and places of the base's
(``runs/mutant_survivors.rst``; runs 178 and 179 below). Mutants 21 and 92 make
``drain_epoch_closed`` a cycle late: 21 holds row 14's closed bit at 0 where the following row's
bit is taken as the drain epoch moves, and 92 drops the term for a following epoch that a
dispatch closes in the cycle of the move. The drain then comes a cycle later, which the locked
benches do not check, and the locked unit bench only checks that the bit is never set for an open
epoch.

The grade's own bench ``grade/tb/sb_credit_drain_tb.sv`` answers both. It runs 42 chains of 3 to
9 releases, each release standing in the epoch that it opens, the second release 0 to 5 cycles
after the first, and returns each release once its epoch is the drain epoch. In every cycle
``drain_epoch_closed`` must be set once a release closed the drain epoch two cycles before or
earlier (the locked unit bench's ``drain_epoch`` test asks the same of a release in steady state),
the cycle of the move included. The bench checks 175 moves onto a closed epoch, 21 of them in the
cycle of the closing, over all 32 rows, in 252 epochs, and fails if a row or the closing case
is missed. Hand-made copies of the scoreboard with mutant 21 and with mutant 92 failed it (6 and
21 errors) before it was named in the configuration, and the unchanged copy passed.

``signoff run signoff/sb_credit_900.toml --only design,bench,coverage,mutants -j 4`` on the
patched copy (run 178 with the first version of the bench, which checked only moves and caught
21; run 179 with the bench as committed):

- bench, coverage and mutants PASS; with every bench, 30 of 30 mutants and 17 of 20 in control
  logic, 21 and 92 caught by the drain bench; by the design's own bench alone, which binds at a
  release, 29 of 30 and 16 of 20, as before.
- Survivors 91 and 107 hold, in ``closed_following``, the term for a following epoch that is
  opened in the cycle of the move (91 ``offset_following == opened_count`` stuck at 0, 107 the
  whole negation stuck at 1). By reasoning, not by a proof: the drain moves only when its epoch
  is complete, which needs that epoch's registered closed bit, so the open epoch is already past
  it and the following epoch was opened a cycle or more before; the term can only come true
  again when the 5-bit epoch wraps with 33 or more rows live, which the epoch pool's limit of 32
  rows forbids. The term is redundant under the pool's limit, so no test at the ports reaches
  it, and the proof in the check stays undecided.
- Survivor 100, the tracker's clock-gate enable of row 24, is the base's, with the base's
  reason: the row after the tail is written with zero, and that row is free or already copied by
  the order window.

What stays open
---------------

- The credit manager's utilization, 60.33%, is 0.17 points under the bound of 60.5%.
- Flat hold at FF is +1.1 ps, at an input port's path into the top's commit register; each
  level alone holds +9.6 ps or more. Hold from the ports rests on the input budgets.
- The grade's top lists no ``[[fault]]``, so its release run plants none; the base top's five
  faults and the counter's fault are planted on the other revisions' tops only.
- The credit manager keeps three mutant survivors with every bench (91 and 107 in a term that
  the epoch pool's limit makes redundant, by reasoning only, and 100 in the tracker's clock
  gate). The drain bench that catches 21 and 92 does not count at a release, where the design's
  own bench still leaves them.
- The flow's placement reads ideal clocks; the first placed figures above are the flow's.
- The drain bench runs only in the sign-off's coverage and mutant checks, so CI, which runs the
  grade's lock, design and bench checks, does not run it. The credit manager's sign-off runs it
  (run 177), and so does ``make signoff`` from commit 56c596e on (runs 181 to 194).

Release 1.2
-----------

One ``make signoff`` of all four revisions from a clean checkout of commit d49b8e9 signed off
every level of the grade again beside the base, ECO and counter chain, with the same figures and
GDS checksums, ran the grade's project checks with the same results, and wrote the table of the
grade against the counter revision and the base (runs 170 to 174; run record Release 1.2, whose
table the README shows). ``make handoff`` on that build (run 175) passed the grade's six
hand-off SDC, now held to the grade's own period of 1.110 ns, where run 160 had failed the three
func files on the constant 1.25 ns period. The credit manager's sign-off with the drain bench
passed on the same build (run 177).
