Sign-off timing of scan_en and of the SRAM's checks
===================================================

Two checks that the constraints claimed were not made at sign-off. ``scan_en`` was held by case
analysis in both sign-off modes, 0 in ``func`` and 1 in ``shift``, so no timed view reached its
buffer trees or its 4.0 ns shift budget; the flow's multicycle branch, which gives it four cycles,
is read only by the layout's repair. The SRAM's doubled derate was ``-cell_delay`` only, so its
setup and hold checks kept the typical view's 50 ps at SS and FF. This record covers the change
of the constraints (commit 6b3ace0), what it did to the layouts, and the sign-off of every level
of the four revisions on the result (runs 196 to 224 in the run table).

The change
----------

At every level and revision (base, ECO through the base's files, 900 MHz grade), in sign-off,
flat timing and the hand-off SDC:

- ``func`` holds ``scan_en`` low as before. ``shift`` leaves it free, so that the mode times
  ``scan_en`` itself to every scan flop's SE pin and every clock gate's test enable, the shift
  paths, and the capture paths at the shift rate, with the 4.0 ns budget.
- At the top, ``scan_en`` also reaches the ring clock's scan flops across the asynchronous
  clocks. A first draft took the ring crossing's bound of one core period off those paths with
  two ``-through`` false paths; sign-off's ``constrained`` check then found 41 paths from ``clk``
  to ``ring_clk`` and 1,281 the other way without a bound, and its ``exceptions`` check found
  that both false paths matched no path (run 198). The constraints now give the paths to the ring
  clock's flops ``set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to
  [get_clocks ring_clk]``, one shift period, with the crossing's hold removal (run 199: the top's
  timing passes with six exceptions, each with its reason).
- The SRAM's checks take ``set_timing_derate -cell_check`` of 1.10, early and late. A check
  derate scales the check's value, and OpenSTA applies the early factor to hold checks: on the
  bank's netlist without parasitics, an early factor of 0.90 lowered the hold requirement from
  111.89 to 106.89 ps and 1.10 raised it to 116.89 ps, so both factors are 1.10.

Before and after
----------------

The hand-off SDC check now reports the worst paths from ``scan_en`` and, for a bank, into the
SRAMs, with each check's value taken again without the check derate. Two bad-input cases put
back the constraints as they were, on the bank laid out with the change (run 201, on that bank's
timing-only sign-off parasitics).

Before: ``scan_en`` held at 1 in shift, as the constraints had it::

   handoff sdc check: scan_en setup at SS: no path
   handoff sdc check: scan_en hold at FF: no path
   handoff sdc check: failed, scan_en reaches no endpoint in shift (setup at SS)

Before: the SRAM's checks without the derate::

   handoff sdc check: sram hold  at FF      34.4 ps at u_data_hi.u_macro/wdata_in[48], check 50.0 ps (50.0 without derate)
   handoff sdc check: failed, the SRAM's hold check at FF is 1.000 times its typical value, not 1.10

After, the base bank's SDC as written (run 201)::

   handoff sdc check: scan_en setup at SS    5536.1 ps at g_entry[18].u_entry.u_gate.u_icg/SE, 4728 endpoints
   handoff sdc check: scan_en setup at FF    5743.9 ps at g_entry[18].u_entry.u_gate.u_icg/SE, 4728 endpoints
   handoff sdc check: scan_en hold  at SS      28.0 ps at g_entry[18].u_entry.parity[8]$_DFFE_PP_/SE, 4728 endpoints
   handoff sdc check: scan_en hold  at FF      17.4 ps at g_entry[31].u_entry.parity[13]$_DFFE_PP_/SE, 4728 endpoints
   handoff sdc check: sram setup at SS     602.7 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   handoff sdc check: sram setup at FF     877.9 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   handoff sdc check: sram hold  at SS     110.1 ps at u_data_lo.u_macro/wdata_in[51], check 55.0 ps (50.0 without derate)
   handoff sdc check: sram hold  at FF      29.4 ps at u_data_hi.u_macro/wdata_in[48], check 55.0 ps (50.0 without derate)

The worst ``scan_en`` and SRAM lines of every level and revision on the final build are under
Hand-off below.

What the change did to the layouts
----------------------------------

The flow reads the check derate, so both banks (base and grade) were laid out again: the base
bank's repair after the clock tree put in 805 hold buffers and its repair after routing 12, where
the earlier layout had 771 and 17. The credit manager's and the tops' flow constraints are the
same in effect, and the credit managers kept their GDS checksums. Everything built on the banks
followed, and four flow steps were mended on the way, each at its cause:

- The grade top's dispatch inputs reach the credit manager's pins through hold buffers in a
  window of a few picoseconds at FF. On the new banks its repair after routing left eight
  endpoints missing setup at SS, by 50.2 ps in all, the worst ``disp_valid[3]`` at -13.5 ps with
  hold +8.9 ps (run 200). A level may now ask for the buffers on its worst setup paths to take
  the next faster threshold voltage after that repair, each kept only while the worst hold stays
  at its floor; the grade top asks for it under 5 ps of setup with a 4 ps floor. Thirteen
  buffers changed flavour, and the top's timing passed with setup +3.7 ps and hold +3.3 ps
  (run 202).
- The base top's wire from the ``clk`` pin to the tree's root reached 66.5 ps of slew at SS,
  over the ECO's 65 ps, which the ECO may not mend with a clock buffer; its round stopped there.
  The base top now takes the grade's repeater halfway along that wire (run 203: setup +60.4 ps,
  hold +9.1 ps, worst slew 64.0 ps on a data net).
- The bank's ECO round put 1,122 hold buffers on nets that include scan flops' only outputs,
  and stopped with 15 slew misses (run 200). Slew and hold repair now run once more after the
  first hold repair. Legalization then carried one new hold buffer 9.1 um from where the repair
  put it, and the entry mask flop that feeds it drove 73.6 ps at SS in sign-off, over 65 ps:
  ``sb_bank_eco`` failed its electrical check with five pins over (run 211). Larger slew margins
  for the repair did not converge (run 212). After routing, the round now swaps the driver of each
  data net over the limit on its extraction to a faster flavour of its footprint, kept while the
  worst hold stays at 5 ps or more, and applies the swaps to the written level in a session of
  its own: one flop went from RVT to LVT, and the bank's ECO timing passed (run 213).
- The counter revision's new net at ``counter_gate_118`` was repaired to 58.5 ps on its placement
  estimate and reached 65.4 ps once routed, five pins over the limit (run 205). Its functional
  ECO now keeps a fifth of the limit in hand on the data nets (run 206).

The clean build
---------------

Runs 211 to 223 are one ``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 516dc9f, with an empty build folder and an empty home folder. It started at 09:31 and
exited 2 after 114 minutes. Its verdicts::

   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sb_top_eco (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL sb_top_counter (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sb_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top and the counter top fail one item each, the same one::

   fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: inst:u_bank1 and net2960 at 161.829 107.796 um

It is in the ECO round's routing of the top laid out again; the counter revision starts from that
routed top. Both rows stand in ``signoff/pending``; the violation is not mended.

Timing passes at every level of every revision. Setup at SS and hold at FF in sign-off, and flat
across the levels (project checks, all passing):

.. list-table::
   :header-rows: 1

   * - Revision
     - bank
     - credit manager
     - top
     - flat func, setup SS / hold FF
   * - base (runs 211 to 214)
     - +182.5 / +14.4 ps
     - +92.6 / +9.3 ps
     - +60.4 / +9.1 ps
     - +49.7 / +2.0 ps
   * - ECO (runs 215 to 218)
     - +184.8 / +14.7 ps
     - +67.9 / +10.2 ps
     - +36.4 / +10.2 ps
     - +30.8 / +4.5 ps
   * - counter (run 219)
     - the ECO's
     - the ECO's
     - +30.5 / +10.1 ps
     - +30.5 / +10.2 ps
   * - grade (runs 220 to 223)
     - +83.8 / +13.1 ps
     - +44.8 / +9.6 ps
     - +3.7 / +3.3 ps
     - +15.6 / +9.9 ps

The base's flat hold of +2.0 ps is at ``u_bank2/u_ack_queue.ack_q``, on the path from the
``drain2_ack`` port; the grade's flat setup through the credit manager's dispatch pins is +15.6
ps. ``--record`` wrote every configuration's figures to ``runs/signoff.csv``; ``timed_endpoints``
rose (bank 19,800 to 24,528, credit manager 13,812 to 17,291) and ``exceptions`` fell from 2 to 1
at each partition, because ``scan_en`` is no longer a constant in shift.

GDS checksums: base bank 88c1ee1d, credit manager 8686bc01 (unchanged), top 9af4acb8; ECO bank
2655723d, credit manager 6a3f4c97 (unchanged), top 5fb73423; counter top f53a890c; grade bank
0fd2371d, credit manager caa7de00 (unchanged), top 2fe6a362.

Not run on this build: ``make handoff`` and ``make check-cases`` (the hand-off check's new lines
and both new bad-input cases were run on the base bank only, run 201), and the ECO scripts'
later runs. CI ran on the final commit (run 224).

The ECO top's routing at the partitions' edges
-----------------------------------------------

The corner spacing lies between the top's net2960 and a shape of ``u_bank1``'s view. net2960 was
routed the same in the base and ECO tops, and the shape is new in the ECO bank's view: an M4 wire
of the bank's ECO routing, from x 65.413 to 70.229 um at y 105.600 um in the bank, near its north
edge, which the view keeps. The top's ECO round read the base top's database, whose partition
masters are the base's views; it read the ECO views' timing, but their shapes never reached the
database, so the round's routes were checked against the base partitions while sign-off reads the
ECO views.

The round now reads each ECO partition view as a library of its own and gives the partition
instances its master before the routes are opened for edits (commit b9474e8). The router checks
only the nets that it routes, so the nets whose wires come within 200 nm of a shape that the new
view adds lose their wires with the touched nets. A first try, which compared the view files and
took the bank's placement-stage view for the base's, named 1,918 nets; the databases' masters
give 1,683 new shapes a bank and 1,685 in the credit manager, 8,417 placed in the top, and 152
nets near them (run 225, on a copy of the build of runs 211 to 223)::

   eco: 4 instances of sb_bank take the view of build/sb_bank_eco/sb_bank.lef, with 1683 new shapes
   eco: 1 instances of sb_credit take the view of build/sb_credit_eco/sb_credit.lef, with 1685 new shapes
   eco: 8417 new shapes placed in the level, 152 nets of the level near them
   eco: 156 nets to route again
   eco final: setup 39.1 ps, hold 9.8 ps, slew misses 1, capacitance misses 0, hold buffers 863 (4.71% of cell area)

The partitions' ECO rounds came out byte for byte the same. Sign-off of the new ECO top found
nothing under the pending row and asked for its removal (run 226)::

   fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row sb_top_eco:routing:rules/Corner_Spacing/M4: remove the row

The rows were removed and ``signoff/pending`` is empty (commit 3660bef).

The clean build after the mend
------------------------------

Runs 227 to 239 are one ``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` on a fresh clone
of commit 3660bef, with an empty build folder and an empty home folder. It started at 12:47 and
exited 0 after 102 minutes::

   SIGNOFF PASS sb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sb_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sb_bank_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_credit_900: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sb_top_900: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS sb_top_counter: 30 passed; not applicable: antenna, rebuilt, faults, record

Every base, grade and ECO partition GDS has the checksum of runs 211 to 223. The ECO top is the
one of run 225 (64f78dcc), and the counter top changed with it (6cf36e5e). Their figures:
``sb_top_eco`` setup +35.9 ps and hold +9.9 ps, worst slew 62.0 ps, 0 routing violations;
``sb_top_counter`` setup +32.7 ps and hold +10.2 ps, 5 cells moved (0.04%). Flat timing across
the levels: ECO +30.7 / +4.2 ps, counter +30.7 / +10.2 ps; base and grade as runs 214 and 223.
Every project check passed. ``--record`` renewed the figures of the ECO and counter tops in
``runs/signoff.csv``. Every ECO script and patch in the tree ran in this build on the new
layouts; none was left without use.

Hand-off
--------

``make handoff HANDOFF_JOBS=6 CHECK_JOBS=6`` on that build wrote the views and SDC of all four
revisions, and the check read all 20 SDC alone within 1.1 ps of sign-off's slack (run 240). The
worst ``scan_en`` paths in shift, and the banks' SRAM checks with their derated values, in every
level and revision (``func`` finds no ``scan_en`` path, as it holds ``scan_en`` low; the
``func`` SRAM lines are the same as ``shift``'s for hold)::

   base    sb_bank   func  sram setup at SS     602.7 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   base    sb_bank   func  sram setup at FF     877.9 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   base    sb_bank   shift scan_en setup at SS    5536.1 ps at g_entry[18].u_entry.u_gate.u_icg/SE, 4728 endpoints
   base    sb_bank   shift scan_en setup at FF    5743.9 ps at g_entry[18].u_entry.u_gate.u_icg/SE, 4728 endpoints
   base    sb_bank   shift scan_en hold  at SS      28.0 ps at g_entry[18].u_entry.parity[8]$_DFFE_PP_/SE, 4728 endpoints
   base    sb_bank   shift scan_en hold  at FF      17.4 ps at g_entry[31].u_entry.parity[13]$_DFFE_PP_/SE, 4728 endpoints
   base    sb_bank   shift sram setup at SS    9352.7 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   base    sb_bank   shift sram setup at FF    9627.9 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   base    sb_bank   shift sram hold  at SS     110.1 ps at u_data_lo.u_macro/wdata_in[51], check 55.0 ps (50.0 without derate)
   base    sb_bank   shift sram hold  at FF      29.4 ps at u_data_hi.u_macro/wdata_in[48], check 55.0 ps (50.0 without derate)
   base    sb_credit shift scan_en setup at SS    5532.2 ps at u_scoreboard.committed[1][1][2]$_SDFF_PP0_/SE, 3479 endpoints
   base    sb_credit shift scan_en setup at FF    5725.5 ps at u_tracker.g_entry[61].u_gate.u_icg/SE, 3479 endpoints
   base    sb_credit shift scan_en hold  at SS      33.2 ps at u_scoreboard.uncommitted[13][6]$_SDFF_PP0_/SE, 3479 endpoints
   base    sb_credit shift scan_en hold  at FF      19.3 ps at u_scoreboard.committed[13][3][3]$_SDFF_PP0_/SE, 3479 endpoints
   base    sb_top    shift scan_en setup at SS    4585.1 ps at u_bank0/scan_en, 1322 endpoints
   base    sb_top    shift scan_en setup at FF    5268.0 ps at u_bank0/scan_en, 1322 endpoints
   base    sb_top    shift scan_en hold  at SS      61.8 ps at u_bank3/scan_en, 1281 endpoints
   base    sb_top    shift scan_en hold  at FF      24.0 ps at u_registers.core_write_data[0]$_DFFE_PP_/SE, 1281 endpoints
   eco     sb_bank   func  sram setup at SS     584.8 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   eco     sb_bank   func  sram setup at FF     872.1 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   eco     sb_bank   shift scan_en setup at SS    5538.9 ps at g_entry[18].u_entry.u_gate.u_icg/SE, 4728 endpoints
   eco     sb_bank   shift scan_en setup at FF    5745.5 ps at g_entry[18].u_entry.u_gate.u_icg/SE, 4728 endpoints
   eco     sb_bank   shift scan_en hold  at SS      29.1 ps at drain_store_epoch[2]$_DFFE_PP_/SE, 4728 endpoints
   eco     sb_bank   shift scan_en hold  at FF      17.3 ps at g_entry[9].u_entry.epoch[1]$_DFF_P_/SE, 4728 endpoints
   eco     sb_bank   shift sram setup at SS    9334.8 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   eco     sb_bank   shift sram setup at FF    9622.1 ps at u_data_lo.u_macro/wmask_in[63], check 55.0 ps (50.0 without derate)
   eco     sb_bank   shift sram hold  at SS     118.3 ps at u_data_hi.u_macro/wdata_in[7], check 55.0 ps (50.0 without derate)
   eco     sb_bank   shift sram hold  at FF      25.4 ps at u_data_hi.u_macro/wdata_in[48], check 55.0 ps (50.0 without derate)
   eco     sb_credit shift scan_en setup at SS    5532.2 ps at u_scoreboard.committed[1][1][2]$_SDFF_PP0_/SE, 3479 endpoints
   eco     sb_credit shift scan_en setup at FF    5725.5 ps at u_tracker.g_entry[61].u_gate.u_icg/SE, 3479 endpoints
   eco     sb_credit shift scan_en hold  at SS      28.2 ps at u_scoreboard.uncommitted[13][6]$_SDFF_PP0_/SE, 3479 endpoints
   eco     sb_credit shift scan_en hold  at FF      14.3 ps at u_scoreboard.committed[13][3][3]$_SDFF_PP0_/SE, 3479 endpoints
   eco     sb_top    shift scan_en setup at SS    4585.9 ps at u_bank0/scan_en, 1322 endpoints
   eco     sb_top    shift scan_en setup at FF    5268.7 ps at u_bank0/scan_en, 1322 endpoints
   eco     sb_top    shift scan_en hold  at SS      56.6 ps at u_registers.request_pending$_SDFF_PP0_/SE, 1281 endpoints
   eco     sb_top    shift scan_en hold  at FF      18.6 ps at u_registers.core_write_data[0]$_DFFE_PP_/SE, 1281 endpoints
   counter sb_top    shift scan_en setup at SS    4585.6 ps at u_bank0/scan_en, 1334 endpoints
   counter sb_top    shift scan_en setup at FF    5268.4 ps at u_bank0/scan_en, 1334 endpoints
   counter sb_top    shift scan_en hold  at SS      49.2 ps at u_registers.core_write_data[0]$_DFFE_PP_/SE, 1293 endpoints
   counter sb_top    shift scan_en hold  at FF      16.8 ps at u_registers.core_write_data[0]$_DFFE_PP_/SE, 1293 endpoints
   grade   sb_bank   func  sram setup at SS     521.2 ps at u_data_lo.u_macro/wmask_in[34], check 55.0 ps (50.0 without derate)
   grade   sb_bank   func  sram setup at FF     761.8 ps at u_data_lo.u_macro/wmask_in[34], check 55.0 ps (50.0 without derate)
   grade   sb_bank   shift scan_en setup at SS    5443.7 ps at u_ack_queue.g_slot[1].u_gate.u_icg/SE, 4728 endpoints
   grade   sb_bank   shift scan_en setup at FF    5690.0 ps at u_ack_queue.g_slot[1].u_gate.u_icg/SE, 4728 endpoints
   grade   sb_bank   shift scan_en hold  at SS      59.8 ps at g_entry[22].u_entry.count[4]$_SDFF_PP0_/SE, 4728 endpoints
   grade   sb_bank   shift scan_en hold  at FF      21.0 ps at u_ack_queue.g_slot[2].count[5]$_DFF_P_/SE, 4728 endpoints
   grade   sb_bank   shift sram setup at SS    9411.2 ps at u_data_lo.u_macro/wmask_in[34], check 55.0 ps (50.0 without derate)
   grade   sb_bank   shift sram setup at FF    9651.8 ps at u_data_lo.u_macro/wmask_in[34], check 55.0 ps (50.0 without derate)
   grade   sb_bank   shift sram hold  at SS     104.0 ps at u_data_hi.u_macro/wdata_in[41], check 55.0 ps (50.0 without derate)
   grade   sb_bank   shift sram hold  at FF      15.7 ps at u_data_lo.u_macro/wdata_in[41], check 55.0 ps (50.0 without derate)
   grade   sb_credit shift scan_en setup at SS    4912.8 ps at u_tracker.write_base[34]$_SDFFE_PP0P_/SE, 3479 endpoints
   grade   sb_credit shift scan_en setup at FF    5450.6 ps at u_tracker.write_base[33]$_SDFFE_PP0P_/SE, 3479 endpoints
   grade   sb_credit shift scan_en hold  at SS      49.6 ps at u_scoreboard.closed[4]$_SDFF_PP0_/SE, 3479 endpoints
   grade   sb_credit shift scan_en hold  at FF      19.9 ps at u_scoreboard.closed[20]$_SDFF_PP0_/SE, 3479 endpoints
   grade   sb_top    shift scan_en setup at SS    3812.0 ps at u_bank0/scan_en, 1334 endpoints
   grade   sb_top    shift scan_en setup at FF    4885.7 ps at u_bank0/scan_en, 1334 endpoints
   grade   sb_top    shift scan_en hold  at SS      68.5 ps at port_enable$_DFF_P_/SE, 1293 endpoints
   grade   sb_top    shift scan_en hold  at FF      18.9 ps at u_bank3/scan_en, 1293 endpoints

``make check-cases`` on the same build: all 11 bad-input cases failed as they must, the two of
this change among them (run 241)::

   case hand-off SDC, sram_check_underated: failed as it must
     handoff sdc check: failed, the SRAM's setup check at SS is 1.000 times its typical value, not 1.10
   case hand-off SDC, scan_en_held: failed as it must
     handoff sdc check: failed, scan_en reaches no endpoint in shift (setup at SS)

CI ran on the commit of this record's figures (run 242: 42 passed, 0 failed).

What stays open
---------------

- Thin margins: the grade top's +3.7 ps setup and +3.3 ps hold in its own sign-off, the base's
  flat hold of +2.0 ps at FF (at ``u_bank2/u_ack_queue.ack_q`` from ``drain2_ack``; the levels
  alone hold +9.1 ps or more), and the grade bank's SRAM hold of +15.7 ps at FF.
- The ECO round's routing check near the partitions rests on a halo of 200 nm around each new
  shape of their views; sign-off's routing check covers the whole top.
