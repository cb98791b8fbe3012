Bank, first placement
=====================

The first placement of the bank stopped in the placement check: 216 fixed cells, the first of
them the row-end cap ``PHY_EDGE_ROW_85_1_Right_84``, lay under a placement blockage (the router's
lines are quoted in ``tools/logs/failed_steps.txt``).

The half-density strip along the SRAM pin edge began right at the 1 um macro keep-out, where
the tap step puts the row-end caps. The strip now begins 0.5 um further west.

The core had been sized for the scan netlist's area grown by 8%. Timing-driven placement buffered
13.6% and repair another 1.3%, so the placed utilization was 57.5% against the specification's
54%. The growth allowance was raised to 15% for the bank, and to 25% for the credit manager, whose
timing repair costs more. Placed utilization is now 55.6% and 57.3%.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Utilization
     - WNS (ps)
   * - growth 8%
     - 70.85 x 102.60
     - 57.5%
     - stopped in the check
   * - growth 15%
     - 73.01 x 105.84
     - 55.6%
     - +47.7

The bank was also made taller (392 rows in place of 380), because four banks of the first width
with their gaps and the ring column did not fit the top's 2:1 outline.
