Partitions, sign-off timing and electrical rules
================================================

The first sign-off read of the finished bank (``--only slack,electrical``) met every slack check
and failed the electrical rules::

   fail slew/func/SS: 38 pins over; worst sram_clock_buffer/Y 0.1558 ns (at most 0.08), u_data_hi.u_macro/rclk 0.1456 ns
   fail port_buffers: 14 ports meet logic with no buffer or pad between: cmt_kind[0], cmt_kind[1], cmt_valid, drain_epoch[0] ...

One buffer had driven the four SRAM clock pins (100 fF) over 56 um of wire. Each SRAM now has a
buffer of its own beside its clock pins. The placement stage did not buffer the ports, so ports
that fan out into logic met it directly; placement now runs ``buffer_ports`` on inputs and
outputs before repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup slack (ps)
     - Hold slack (ps)
     - Electrical
   * - sb_bank
     - first
     - +163.9
     - +6.2
     - 38 slew misses, 14 unbuffered ports
   * - sb_bank
     - SRAM clock buffers, port buffers
     - +197.0
     - +3.9
     - pass
   * - sb_credit
     - port buffers
     - +95.3
     - +9.0
     - pass

These are sign-off's own figures, from its extraction, in both modes at the SS, TT and FF corners.
Paths that touch the SRAMs rest on their typical-only view and are estimates. Placement, routing,
grid, power, drop and the decks were not run.
