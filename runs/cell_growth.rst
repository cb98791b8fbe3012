Cells added after synthesis
===========================

The finished layouts of the signed-off base (runs 62 to 64) held about half
again the synthesized cells: 15,434 to 23,463 in a bank and 19,881 to 30,848
in the credit manager, with setup slack of +181 and +93 ps at SS. ``make
census-LEVEL`` (``scripts/cell_list.tcl`` and ``scripts/cell_census.tcl``)
counts the cells of every stage database by the step that added them. A step
is known from the master (taps, registers, clock gates, fill) or from the
name prefix that it gives its cells. Placement's buffering, slew repair,
timing repair and hold repair are labelled with the stage in which the cell
first appears, because repair after the tree reuses placement's prefixes.
Counts leave out taps and fill, as the sign-off command's ``placed_cells``
does.

Where the cells came from
-------------------------

Census of the signed-off base (build of runs 62 to 64). The top's five
partitions are not counted.

.. list-table::
   :header-rows: 1

   * - Step
     - Bank
     - Credit manager
     - Top
   * - Synthesis, scan registers included
     - 15,434
     - 19,881
     - 3,635
   * - Port buffers
     - 412
     - 178
     - 1,287
   * - Buffering inside global placement
     - 5,699
     - 11,227
     - 5,317
   * - Synthesis buffers removed, ties added
     - -186
     - -348
     - -4
   * - Slew repair at placement (25% margin)
     - 304
     - 253
     - 1,384
   * - Clock tree
     - 333
     - 210
     - 152
   * - Hold repair after the tree
     - 1,043
     - 195
     - 631
   * - Timing and slew repair after the tree, net
     - 277
     - -761
     - -1,271
   * - Repair on routes (hold and slew)
     - 147
     - 13
     - 479
   * - Finished
     - 23,463
     - 30,848
     - 11,610

Global placement was run with timing weights, and in that mode it also
buffers and sizes the netlist twice while it spreads the cells. Those
buffers are most of the growth. In the credit manager 6,111 of its 11,227
are INVx1, then BUFx3 (1,036), BUFx5 (972) and BUFx2 (576), and they add
725 um2 (23%) to the placed area.

Timing repair after the tree then removed or rebuilt part of it, so its net
count is negative in the credit manager and the top. Hold repair added 1,188
cells to a bank, 946 of them BUFx2.

What each setting costs
-----------------------

Runs 67 and 68 repeated the credit manager and the bank from the signed-off
floorplan with one setting changed at a time, through detailed routing, at
three threads. Variant A gave the signed-off databases again byte for byte.
Run 69 did the same for the top, on the partitions of run 68's variant B and
their finished views.

.. list-table:: Credit manager at routing (run 67)
   :header-rows: 1

   * - Variant
     - Cells
     - Cell area (um2)
     - Setup at global route (ps)
     - Hold (ps)
   * - A: as signed off
     - 30,848
     - 3,933
     - +89.1
     - +9.8
   * - B: placement leaves the netlist alone
     - 27,765
     - 3,907
     - +81.1
     - +8.5
   * - C: placement gives spare slack back for area
     - 31,066
     - 3,937
     - +25.9
     - +8.2
   * - D: placement without timing weights
     - 27,371
     - 3,854
     - +40.3
     - +9.6
   * - E: as B, with slew repaired to 80 ps
     - 26,037
     - 3,813
     - +97.5
     - +8.6
   * - F: as A, with slew repaired to 80 ps
     - 31,326
     - 3,958
     - +80.2
     - +10.0

With placement's buffering off (B), slew repair found 5,338 nets over the
60 ps target and put 6,807 buffers on 5,016 of them, and timing repair after
the tree added 1,516 more. So most of placement's buffers serve the slew
limit, but 3,083 of them (10% of the cells) serve no limit and no path. The
area hardly changes, because the extra cells were mostly INVx1. Without
timing weights (D) setup fell to +40 ps. The 25% slew margin (E against B)
costs 1,728 cells, about 6%. It stays, because it is the headroom that the
ECO's 65 ps limit relies on.

.. list-table:: Bank and top at routing (runs 68 and 69)
   :header-rows: 1

   * - Level and variant
     - Cells
     - Cell area (um2)
     - Setup at global route (ps)
     - Hold (ps)
   * - Bank A: as signed off
     - 23,463
     - 4,010
     - +161.3
     - +14.1
   * - Bank B: placement leaves the netlist alone
     - 22,085
     - 3,984
     - +172.6
     - +12.6
   * - Bank E: as B, with slew repaired to 80 ps
     - 20,304
     - 3,896
     - +144.6
     - +14.2
   * - Top A: as signed off
     - 11,615
     - 38,301
     - +36.0
     - +9.6
   * - Top B: placement leaves the netlist alone
     - 12,263
     - 38,304
     - -7.4
     - +7.8

The cell area of the bank and the top includes the SRAMs and the partitions.
At the top the long wires between partitions need placement's buffering.
Without it, slew repair and timing repair put in more cells than they saved,
setup missed by 7.4 ps at global route, and hold repair left misses with
1,103 hold cells against 708.

Change
------

The partitions now run global placement with ``-keep_resize_below_overflow
0``, which keeps its timing weights and leaves the netlist to slew repair and
to timing repair after the tree. The top keeps its buffering. The outlines
stay as they are, because the cell area is within 1% of the signed-off one.

Rebuilt base
------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on a fresh clone
rebuilt every level with the change and gave SIGNOFF PASS on all three
(runs 70 to 72). The layouts were byte for byte those of the working build.

.. list-table:: Base before and after, from the sign-off command's figures
   :header-rows: 1

   * - Figure
     - Bank, before
     - Bank, after
     - Credit manager, before
     - Credit manager, after
     - Top, before
     - Top, after
   * - Placed cells
     - 23,461
     - 22,083
     - 30,848
     - 27,765
     - 11,610
     - 11,549
   * - Cell area (um2)
     - 3,507
     - 3,481
     - 3,909
     - 3,883
     - 1,445
     - 1,417
   * - Utilization
     - 53.47%
     - 53.12%
     - 58.70%
     - 58.31%
     -
     -
   * - Power at TT (mW)
     - 14.89
     - 14.91
     - 3.217
     - 3.217
     - 66.96
     - 66.85
   * - Setup at SS (ps)
     - +181.1
     - +185.1
     - +93.4
     - +92.6
     - +64.0
     - +55.1
   * - Hold at FF (ps)
     - +13.6
     - +11.0
     - +9.5
     - +9.3
     - +9.9
     - +9.0
   * - Worst slew (ps)
     - 77.0
     - 77.2
     - 59.7
     - 62.3
     - 68.0
     - 66.9

The bank's power includes its two SRAMs at 1.5 mW each as the
specification states them, and the top's includes every partition. The
finished design now holds 127,646 placed cells (four banks, the credit
manager and the top), against 136,302 before and the estimate of about
126,000. At placement it holds 117,039. Placement's buffering that no limit
needed is gone, and what is left serves the slew limit with its margin
(bank 3,086 cells, credit manager 6,113), setup (1,938 and 1,516) and
hold (942 and 190). Leakage rose by 0.1% in the bank and fell by 12% in the
credit manager.

Census of the rebuilt partitions:

.. list-table::
   :header-rows: 1

   * - Step
     - Bank
     - Credit manager
   * - Synthesis, scan registers included
     - 15,432
     - 19,881
   * - Port buffers
     - 439
     - 188
   * - Synthesis buffers removed, ties added
     - -9
     - -2
   * - Slew repair at placement (25% margin)
     - 3,796
     - 6,807
   * - Clock tree
     - 325
     - 210
   * - Hold repair after the tree
     - 771
     - 185
   * - Timing and slew repair after the tree, net
     - 1,158
     - 464
   * - Repair on routes (hold and slew)
     - 171
     - 32
   * - Finished
     - 22,083
     - 27,765
