Project checks on the first finished layouts
============================================

The four project checks of ``scripts/checks.mk`` were run with ``make project-checks`` on the
finished layouts of every level and on the sign-off timing runs made from them. You can run each
check alone by its own target (``scan-shift``, ``fourstate``, ``flat-timing``,
``measure-targets``). The run took 14 minutes and failed on flat hold, two layout targets and the
IR split.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Scan shift, bank alone
     - 8 chains of 584 flops, 4,672 flops chained
     - 800 flops
     - PASS
   * - Scan shift, credit manager alone
     - 8 chains of 421 to 422 flops, 3,375 flops chained
     - 800 flops
     - PASS
   * - Scan shift, top with its partitions
     - 48 chains of 41 to 584 flops, 23,374 flops chained
     - 800 flops
     - PASS
   * - Four-state run of the top's RTL
     - 911 core and 112 ring cycles, 645 commits, 601 drains, no unknown control output
     - none unknown
     - PASS
   * - Flat setup, func, SS and FF
     - 82.6 and 323.4 ps
     - 0
     - PASS
   * - Flat hold, func and shift, SS
     - -2.8 ps, TNS -13.2 ps
     - 0
     - FAIL
   * - Flat hold, func and shift, FF
     - -4.4 ps, TNS -93.4 ps
     - 0
     - FAIL
   * - Hold buffers, bank
     - 2.62% of cell area (1,155 buffers)
     - under 8%
     - PASS
   * - Hold buffers, credit manager
     - 0.61% (277)
     - under 8%
     - PASS
   * - Hold buffers, top
     - 12.78% (2,284)
     - under 8%
     - FAIL
   * - SLVT cells, bank, credit manager, top
     - 0.26%, 0.40%, 0.79%
     - at most 28%
     - PASS
   * - Utilization, bank
     - 58.81%
     - 54% within 2.5 points
     - FAIL
   * - Utilization, credit manager
     - 58.80%
     - 58% within 2.5 points
     - PASS
   * - Widest channel between partitions
     - 10.800 um (credit manager over banks 1 to 3)
     - at most 12 um
     - PASS
   * - Reserved M7 tracks
     - 33.53% (1,720 of 5,130 tracks, none with the top's metal)
     - at least a third
     - PASS
   * - Static IR drop, each level and top plus partition
     - unread, since no level has run the ``ir`` check yet
     - 1.5% each, 3% added
     - FAIL

Scan shift
----------

The chains are traced backwards from each ``scan_out`` bit through buffers, inverters and scan
flops to a ``scan_in`` bit, across the partition boundary at the top. Every scan flop sits on
exactly one chain, and no chain ends on a synchronizer's first stage. The traced lengths and the
parity of the inversions then set what the simulator must see. Random bits are shifted in at the
10 ns shift period for the longest chain's length plus 64 cycles, and each bit must leave its chain
exactly one chain length later. The top run shifts all 48 chains through the linked partition
netlists and takes about 5 minutes.

Flat timing
-----------

The flat run links each level's netlist from sign-off, reads the top's SPEF and each partition's
SPEF under its instance, and constrains the top as sign-off does in each mode. Every level passes
hold alone (bank 2.2 ps, credit manager 9.4 ps, top 8.9 ps at FF), but flat hold fails on the top's
commit inputs:

.. code-block:: text

   flat func  FF hold from inputs           -4.4 ps  at u_commit.held_data0[6]$_DFF_P_/D
   flat func  FF hold to outputs            80.6 ps  at drain3_data[0]
   flat func  FF hold between registers      9.5 ps  at u_bank2/g_entry[34].u_entry.count[4]$_SDFF_PP0_/SI
   flat func  FF hold inside u_credit     12.2 ps  at u_credit/u_decode.staged_tag[7]$_DFF_P_/SI

The input delay counts from the mean clock arrival, which the flat run takes over every register of
the chip, partitions included, while the top alone takes only its own registers. The worst path
sees a 213 ps reference against 261 ps at its register:

.. code-block:: text

   213.2  213.2   clock network delay (propagated)
     0.0  213.2 v input external delay
    13.7  231.6 v hold7947/Y (BUFx2_ASAP7_75t_R)
    ...
   260.8  260.8   clock network delay (propagated)
          -4.4   slack (VIOLATED)

Register paths pass flat at 9.5 ps, and inside the banks the flat figure is better than the bank's
own, whose worst hold is at its ``cmt_addr`` input. The 4 to 6 ps that flat timing can lose inside a
block is therefore not seen here. An earlier flat run, on the sign-off results before the last
rebuild of every level, passed with 9.0 ps of hold at FF.

Open points
-----------

Flat hold at the top's inputs misses by 4.4 ps. Either the top's hold repair must work against the
mean arrival of the whole chip, or the reference of the port budgets must be settled between the
levels.

The top's hold buffers take 12.78% of its cell area, over the 8% limit.

The bank's utilization is 58.81% at the finished layout, against 55.42% at placement. The clock
tree, hold buffers and repair add the difference, so the core is sized to the target only at
placement.

No level has an IR figure yet, so the IR split cannot be stated, and the check fails on it.

Bad inputs
----------

``make check-cases`` ran each check once on a spoiled copy of its input (``tests/cases``), and each
failed. The clock-gate case passes the trace and is caught only by the shift, because the gated
flops then get an unknown clock:

.. code-block:: text

   case tied scan input: failed as it must
   trace: chain 3: broken after 29 flops, tied to 0
   scan shift: chain 3: FAIL, broken in the netlist
   case clock gates without test enable: failed as it must
   scan shift: chain 0: FAIL, 584 flops, 64 of 64 bits wrong
   case ring output without reset: failed as it must
   ERROR: scripts/fourstate/sb_fourstate_tb.sv:108: fourstate: ring_out is xx with unknown bits at 22000
   case missing top parasitics: failed as it must
   flat timing: cannot read build/checks/cases/signoff/sb_top/parasitics/SS.spef
   case every cell SLVT: failed as it must
   sb_bank  slvt_cells                 98.76% (23256)           at most 28.00%     FAIL
