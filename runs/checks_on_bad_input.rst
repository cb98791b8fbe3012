Checks on bad input
===================

Each check of the flow was run once on an input made bad on purpose, and failed.

The flow checks read a copy of the bank's constraints with one port pattern misspelt and the
output delay of ``parity_error`` and ``scan_out`` removed. The first failure names the router's
warning that port ``no_such_port*`` was not found (the whole line is in
``tools/logs/failed_steps.txt``); the others read::

   FLOW CHECK FAILED: constraints leave paths untimed
   Error: 3 flow checks failed

The floorplan check read a copy of the placed bank with ``u_data_hi.u_macro`` mirrored and the
pin of ``cmt_valid`` moved to the west edge::

   FAIL macro u_data_hi.u_macro stands in MX, not R0
   pin cmt_valid is on the west side, not north
   FAIL 1 pins are on the wrong edge
   floorplan check of sb_bank: 2 failures

The equivalence check read the placed bank netlist with one ``AND2x2`` changed to ``OR2x2``::

   Verdict: NOT-EQUIVALENT (exit 1)

The unchanged inputs pass all three. The faulty copies were made by hand and are not kept.

The hand-off SDC check read the bank's constraints, handed over unchanged as its functional SDC,
in ``make check-cases``, and failed on the ``source`` line that it refuses::

   handoff sdc: base  sb_bank   func  setup SS    236.4 ps (sign-off 185.1)  hold FF   -0.3 ps (sign-off 11.0)  FAIL
     handoff sdc check: failed, reading the SDC stopped: Error: sb_bank.func.sdc, 49 source /opt/signoff/sdc.tcl refused, the SDC must read alone
