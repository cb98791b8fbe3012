Top and credit manager, first placements
========================================

The first placement of the top missed the clock by 110 ps (TNS -384.6 ps). Every failing path
started at ``scan_en`` and ended at a partition's ``scan_en`` pin, whose timing view asks for
457 ps of setup, the depth of the partition's own scan-enable tree::

   600.0  600.0 v input external delay
   ...
     9.4  872.8 v u_bank0/scan_en (sb_bank)
  -457.2  762.8   library setup time
  -110.0   slack (VIOLATED)

The flow times the functional clock with ``scan_en`` free, so that shift paths get hold repair,
and so it timed the shift-to-capture switch of ``scan_en`` in one core cycle. The tester spaces
that switch by several cycles. The constraints now give ``scan_en`` a four-cycle setup in the
flow mode only; the sign-off modes hold it by case analysis and never see the exception.

The second placement missed by 73.4 ps (TNS -204.6 ps) on two kinds of path:

- The top's scan outputs: chains had been cut into vertical strips, so the chains of the western
  strips ended 300 um from their ``scan_out`` pins on the east edge (ten buffers, 668 ps against
  595 ps). Chains are now cut into horizontal bands that run west and back east, so both ends of
  every chain lie on the east side. The ring clock's chain (``scan_in[47]``, ``scan_out[47]``) had
  been timed against ``clk``; its ports now take ``ring_clk``.
- In the credit manager, ``report_bank[2]`` to ``u_scoreboard.committed[9][3][6]`` missed by
  17.9 ps with 500 ps of input delay. The top's report register stands beside the credit
  manager's west edge, so the budget was set to 350 ps. The path still holds about 700 ps of
  logic (a decode and five full adders with repair buffers), which the RTL could shorten by
  registering the decoded report.

The layout tool's repair had also used ``XOR2xp5`` and ``HB1xp67`` cells, which synthesis bars.
The flow now bars the same cells.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - TNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
   * - sb_top
     - -110.0
     - -384.6
     - +33.3
     - 0
   * - sb_credit
     - -17.9
     - -67.7
     - +30.4
     - 0
   * - sb_bank
     - +28.4
     - 0
     - +47.7
     - 0

All figures are at SS with ideal clocks, 5% derates and 30 ps of uncertainty, after placement,
with the top timed on the partitions' placed timing views. These views have no clock tree yet,
so the top's figures are estimates.
