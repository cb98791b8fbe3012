Top, scan outputs of the west bank
==================================

After the bank had grown to 73.9 um, the top missed by 63.0 ps on one path, just past the
placement target of -62 ps::

   0.0    0.0 ^ u_bank0/clk (sb_bank)
 242.9  242.9 v u_bank0/scan_out[1] (sb_bank)
  ... eleven buffers across the die ...
   9.1  658.0 v scan_out[1] (out)
-625.0  595.0   output external delay
 -63.0   slack (VIOLATED)

The top's scan pins are on the east edge, 320 um from bank 0, and the specification holds every
output in the functional mode to 625 ps. Inside the bank, chains ran in horizontal bands and
ended on its east side at every height, up to 100 um from the bank's scan pins on its north edge,
which cost 243 ps from the clock to ``scan_out``.

Chains now run in strips that stand across the edge holding the scan pins: upright strips for
the bank, whose scan pins are on the north edge, and flat bands for the credit manager and the
top, whose scan pins are on the east edge. Each chain runs away from the pins and back, so both
ends lie at the pins.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
   * - sb_top
     - -63.0
     - +63.7
   * - sb_bank
     - +117.1
     - +117.2
   * - sb_credit
     - +57.5
     - +57.5

Figures are at SS after placement with ideal clocks; the top's rest on the partitions' placed
timing views and are estimates.
