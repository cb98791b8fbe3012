Bank, clock tree and routing
============================

The tree is built for the flops alone and the two SRAMs are then moved to an earlier branch of
the ungated tree, chosen for an arrival about 50 ps ahead of the mean flop arrival and near the
SRAM pins::

   SRAM clocks on clknet_3_5_0_clk at 202.2 ps, flops at 256.7 ps

The first try put them on ``clknet_0__05568_``, a branch behind a clock gate, because the pick
looked at arrival alone. A gated branch changes what the SRAM writes, so the pick now walks each
candidate's buffers back to the ``clk`` port and refuses any branch behind a clock gate.

Re-reading the constraints in the session that built the tree stopped the timer with only an
error code and no message. The repair behind the tree therefore runs in a fresh session
(``cts_repair.tcl``) that reads the constraints once, with the tree built, so that the port
budgets count from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold buffers added
   * - placement (ideal clocks)
     - +117.7
     - 0
     - -3.9
     - 0
   * - after the tree and repair
     - +66.0
     - 0
     - +10.0
     - 2,023
   * - global route and repair
     - +89.6
     - 0
     - +10.2
     - 529

Setup is at SS and hold at FF, with a hold margin of 10 ps. Most hold buffers sit on the scan
chains, whose flop-to-flop paths have no logic. Their share of the cell area is not measured yet.
