Bank, hold margin and SRAM clock arrival
========================================

Sign-off read the bank's hold at +2.2 ps at the fast corner, on the commit input registers behind
the ``cmt_*`` ports::

   Startpoint: cmt_addr[21] (input port clocked by clk)
   Endpoint: match_addr[21]$_DFF_P_
                                           0.0022   slack (MET)

Flat timing across the levels reads a block's hold a few picoseconds worse than the block alone,
so this margin was too thin. The flow had repaired hold with 10 ps in hand on estimated and global
routes only, and detailed routing then took most of it. The bank now repairs hold with 15 ps in
hand, and routing ends with a repair on the extracted routes, which holds that margin on the
wires as routed.

The SRAM clocks arrived 63 to 66 ps ahead of the mean flop arrival, where the plan asks for about
50 ps. Branch arrivals in the bank's tree come in steps of about 30 ps, and the pick had settled on
a branch 15 ps early. A buffer of a chosen size (``sram_clock_delay``) now stands between the
branch and the two SRAM clock buffers, and the pick tries each size with its own branch. The SRAM
buffers keep their size, so the edge at the SRAM pins is as sharp as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Hold at the fast corner, sign-off
     - +2.2 ps
     - +14.2 ps (``first_full_signoff.rst``)
   * - Hold at the end of routing, flow's extraction
     - +8.8 ps
     - +15.0 ps
   * - Setup at the end of routing, flow's extraction
     - +168.6 ps
     - +157.8 ps
   * - SRAM clocks ahead of the mean flop arrival, SS, extracted
     - 63.1 and 66.2 ps
     - 51.3 and 48.8 ps
   * - Hold buffers
     - 1,155
     - 1,869 (144.7 um2, 4.1% of the cell area)

The SRAM arrivals were measured on the finished layout with the flow's extraction at the slow
corner. Paths into the SRAMs rest on their typical-only view and are estimates. The edge at the
SRAM clock buffers' outputs is 77.3 ps at SS by sign-off, inside the 80 ps limit but over the
65 ps that the ECO will ask for.
