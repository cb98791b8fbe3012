Top, hold buffers, slew and routing at the partitions' edges
============================================================

Hold buffers
------------

The top's hold buffers took 192.6 um2 in 2,284 cells. Sorted by the pin that each chain of them
feeds, they stood mostly on the drain outputs::

   241 drain3_data     187 drain2_data     173 drain1_data     155 drain0_data
    96 drain2_addr      69 drain3_addr      55 drain1_addr      52 drain0_addr

Those outputs did not need them. Timed on the global routes before hold repair, the worst drain
output met hold by 16.4 ps, and ``drain3_data[100]`` by 23.6 ps at the fast corner. What missed the
10 ps margin were the commit input registers (``u_commit.held_data0``, ``held_addr0`` and the like,
167 ends) and a few scan inputs. The hold repair worked on those and padded every end that it
judged close as well, which is where the drain outputs got their buffers. The repair now pads only
the ends that miss the margin, and the same repair on the same database added 66 buffers in place
of 1,557.

The commit input registers keep a real need of about 30 ps each at the fast corner. Their port
budget counts from the mean clock arrival, and the derates take 5% off the arrival at the
reference register and add 5% at the capturing register, on a latency of about 250 ps, with no
credit for the tree that they share::

   222.8 ^ u_commit.held_addr0[0]$_DFF_P_/CLK     reference, early
   253.6 ^ u_commit.held_data0[92]$_DFF_P_/CLK    capture, late

The top's flops are balanced against the banks' clock pins plus the banks' own insertion delay
(193 ps to the pins and 475 ps to the top's flops at the slow corner), which is the banks' mean
flop arrival within about 10 ps. The balancing target is therefore not the cause. The top now
frees the kit's hold cells (HB1xp67 to HB4xp67) for its own repair, which on the same database
halved the area that hold repair added (41.3 um2 against 80.3 um2).

Slew
----

On the flow's extraction, 87 pins of the finished top were over 80 ps at the slow corner, worst
``rebuffer2850/A`` at 251.6 ps. Routing now ends with a repair on the extracted routes, which
repairs slew, setup and hold, routes the changes and keeps a round only if it gains::

   Routed: setup slack 49.268, total 0.000, hold slack 3.691, pins at or over limits 36.
   Round 1 kept: setup slack 49.271, total 0.000, hold slack 9.406, pins at or over limits 10.
   Round 2 kept: setup slack 49.270, total 0.000, hold slack 10.083, pins at or over limits 0.

Routing at the partitions' edges
--------------------------------

The eight router violations were M5 and M4 spacing between top wires and the partitions' own
shapes at their north and south edges. The abstracts had grown the partitions' shapes until they
merged, so an obstruction covered the whole edge strip over the pins::

   OBS M5 13.776 105.733 38.16 105.84      (bank, north edge)
   PIN cmt_addr[0] M5 20.496 105.756 20.52 105.84

The abstracts now keep each shape at its true outline within 2 um of the edges, and the top
routed with no violation.

Channel under the credit manager
--------------------------------

The plan allows only repeaters in the channel that bank 3's commit wires cross. The finished top
held 283 other cells there, 102 of them flops. The floorplan check now counts them, and fails::

   FAIL 289 cells other than repeaters stand in the channel under the credit manager, such as _04589_

A soft placement blockage over the channel kept placement out of it, but the displaced logic then
went to the channels between the banks, and global routing could not finish: 610 nets had to
cross the edge of the area from (163.0, 0.0) to (197.2, 107.2) um, where the router counted 580
tracks, and it ended with congestion (its lines are quoted in ``tools/logs/failed_steps.txt``).

The blockage was taken out again, and this stays open. Keeping the logic in the north-west region
needs the channels between the banks blocked as well, which was not tried.

Results
-------

The first column is the top as it stood, the second the first rebuild with the hold repair of
missed ends, the repair on extracted routes and the true-shape abstracts, and the third the
rebuild that also frees the hold cells, on the bank rebuilt in ``bank_hold_and_sram_clock.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Repairs and abstracts
     - Hold cells freed
   * - Router violations
     - 8
     - 0
     - 0
   * - Pins over 80 ps at SS, flow's extraction
     - 87
     - 0
     - 0
   * - Setup WNS, flow's extraction (ps)
     - +65.7
     - +49.2
     - +15.3
   * - Hold WNS, flow's extraction (ps)
     - +4.2
     - +10.1
     - +10.2
   * - Hold buffers (``hold<N>``)
     - 2,284 (192.6 um2)
     - 1,291 (112.1 um2)
     - 574 (43.4 um2, 3.3% of 1,315 um2)

The first rebuild was also read by sign-off (``--only electrical,clocks,slack``): slack and clocks
passed, and one pin of the clock tree was over the slew limit::

   fail slew/func/SS: 1 pins over; worst clkbuf_leaf_7__01438_/A 0.08283 ns (at most 0.08)
   figures: period_ns=1.25 setup_slack_ns=0.068264 hold_slack_ns=0.011354

Freed for the whole top, the hold cells were also taken by the other repairs: 434 of them stand
as port buffers and repeaters (25.4 um2), and one of them sat on the path from bank 0's scan output
to its port, which was 17.4 ps short on the global routes before the repair on extracted routes
recovered it. Counting those too, the hold cells and buffers are 5.2% of the top's cell area.
Freeing them for hold repair alone is the better setting, and was not yet built.

The figures are the flow's own, on the partitions' timing views, and are estimates until sign-off
reads them. The picture ``doc/images/sb_top_layout.png`` is generated: ``make final-picture-sb_top``
draws ``build/sb_top/final.png`` from the finished top with ``flow/lib/picture.tcl``, and it was
copied from there.
