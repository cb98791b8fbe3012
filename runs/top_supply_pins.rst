Top supply pins, bank size and the commit channel
=================================================

Runs 53 to 55 mend three misses of the first full sign-off (run 50) and of the
project checks: the top's static IR drop, the bank's utilization and the cells
in the channel under the credit manager.

Static IR drop of the top
-------------------------

Run 50 fed the top only at the ends of its M6 straps on the die edges, and the
drop across the die reached 41.2% on VDD::

   FAIL  ir         fail drop/VDD: 41.218 % (at most 1.5), 289 mV at u_bank1 (130.987, 54.639)

The top's M7 straps are now its supply pins, as the Integration notes state,
so the core's grid feeds the block over the whole die. Run 53 read the rebuilt
top with the ``ir`` and ``power`` checks alone, on the partitions' runs 51
and 52::

   PASS  power        4 of 4 items passed, 135 s
   drop/VDD   0.22429 % (at most 1.5), 1.57 mV at u_bank3 (274.411, 54.639)
   drop/VSS   0.22286 % (at most 1.5), 1.56 mV at u_bank2 (202.906, 54.61)
   note: static, with ideal supplies: VDD over its 30 pin shapes on M7; VSS over its 31 pin shapes on M7

The credit manager's power in that run is only what its Liberty view states,
so the figure is an estimate until the top reads the credit manager's own run.

Bank utilization
----------------

The bank's floorplan sized the core with 15% of growth from the scan netlist
to the finished layout. The finished bank of run 51 held 3,565 um² of cells
and taps against 2,812 um² of scan cells, a growth of 27%, and stood at 58.8%
against 54%. The setting now takes the measured growth.

.. list-table::
   :header-rows: 1

   * - Bank
     - Run 51
     - Run 54
   * - Core
     - 64.800 x 105.840 um
     - 70.848 x 105.840 um
   * - Utilization, finished layout (flow report)
     - 59%
     - 53%
   * - Setup at SS, flow report
     - +162 ps
     - +169 ps
   * - Hold, flow report
     - +14 ps
     - +15 ps

The top's die keeps its size, because its height is set by the partitions'
heights and the wider banks still fit beside the ring column. The four banks
now span 13.8 um to 318.0 um, and bank 1 ends where the credit manager begins.

Logic in the commit channel
---------------------------

The plan allows only repeaters in the channel under the credit manager. The
top of run 50 had 289 other cells there, and the rebuilt top had 316::

   FAIL 316 cells other than repeaters stand in the channel under the credit manager, such as _04614_

They were 98 scan flops and 218 gates of the top's own logic. A soft blockage over the channel alone had pushed
them into the gaps between the banks, where global routing then overflowed. Run
55 blocks the channel and the three bank gaps together, so the top's logic
stays in the north-west region::

   0 cells other than repeaters in the channel under the credit manager
   floorplan check of sb_top: passed

Detailed routing of the top ended with 0 violations, and the flow's report
gives +78 ps of setup and +10 ps of hold on the partitions' views. Global
routing reports 1,817 gcell edges over their adjusted capacity, all with free
tracks left, so none overflows.
