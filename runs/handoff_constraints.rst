Hand-off constraints read alone
===============================

``make handoff`` copied each level's constraints (``constraints/NAME.sdc``, and for the ECO
revision the same file followed by the ECO's two changed values) into the hand-off as
``NAME.sdc``. That file is written for the flow and for sign-off. It sources the sign-off
helper from its install path to count the port budgets from the mean clock arrival, takes its
mode from the environment variable ``SIGNOFF_MODE`` and falls back to the flow's own mode
without it, and never propagates its clocks, because the flow and sign-off do. A timer that
reads it alone stops at the ``source`` line, and one that gets past it times the flow's mode
with ideal clocks.

The bank's constraints, handed over unchanged as its functional SDC and read by
``handoff-sdc-check`` in ``make check-cases``, fail it::

   handoff sdc: base  sb_bank   func  setup SS    236.4 ps (sign-off 185.1)  hold FF   -0.3 ps (sign-off 11.0)  FAIL
     handoff sdc check: failed, 45 lines of the SDC would not read alone
     handoff sdc check: failed, reading the SDC stopped: Error: sb_bank.func.sdc, 49 source /opt/signoff/sdc.tcl refused, the SDC must read alone
     handoff sdc check: failed, clock clk is ideal
     handoff sdc check: failed, check_setup reports 5605 lines
     handoff sdc check: failed, setup at SS is 51.3 ps from sign-off, more than 25 ps

Fix
---

``make handoff-sdc`` now writes ``NAME.func.sdc`` and ``NAME.shift.sdc`` for every level of
every revision. ``scripts/handoff_sdc.tcl`` reads the finished level's netlist with the sign-off
parasitics at SS and FF, marks the clock tree as built, sets the mode, reads the revision's
constraints as they stand, propagates every clock and writes the result back with
``write_sdc``. It then refuses the file if any line is not a plain SDC command, holds a variable,
a namespace or a ``source``, or sets a port delay without a reference pin, or if a clock is left
ideal.

With both corners loaded, the helper picks one reference register per clock for SS and FF
together, where sign-off picks one at each corner. The chosen register lies within 0.4 ps of
the mean arrival at both corners in the partitions and the ring clock, and 2.3 ps early at SS
(1.0 ps at FF) for the top's core clock, whose registers spread more. The top's worst setup path
starts at a dispatch input and ends in the credit manager, so it moves with that offset, and it
reads 1.5 ps better than sign-off's.

``make handoff-sdc-check`` reads each file in a fresh OpenSTA session with the revision's
hand-off netlist, parasitics and Liberty views, without ``SIGNOFF_MODE`` or the clock-tree flag
and with ``source`` refused. It fails on a line that would not read alone, any error or
object not found while the SDC is read, an ideal clock, any report of ``check_setup``, and a
worst setup slack at SS or hold slack at FF more than 2% of the mode's core clock period
(25 ps in ``func``, 200 ps in ``shift``) away from the sign-off run of that level.

Results
-------

The copy loop of ``make handoff``, run alone, first wrote every view of both revisions to
``build/handoff-sdc-work/copy``, where they matched the hand-off views of run 102 byte for byte,
apart from the old ``NAME.sdc``. Every SDC was then written there and passed::

   make handoff-sdc HANDOFF_DIR=build/handoff-sdc-work/copy
   make handoff-sdc-check HANDOFF_DIR=build/handoff-sdc-work/copy CHECK_JOBS=4

The writer took 4 minutes for the twelve sessions, four at a time, and the check 2 minutes 48 s.
``make check-cases`` on these files then failed every one of its eight cases as it must, the
three of the hand-off SDC included, and exited 0. The sign-off figures are those of runs 88 to 90
and 92 to 94 on the same build. All slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Mode
     - Setup SS, sign-off
     - Setup SS, hand-off SDC
     - Hold FF, sign-off
     - Hold FF, hand-off SDC
   * - base
     - sb_bank
     - func
     - 185.1
     - 184.5
     - 11.0
     - 11.4
   * - base
     - sb_bank
     - shift
     - 5535.1
     - 5534.5
     - 11.0
     - 11.4
   * - base
     - sb_credit
     - func
     - 92.6
     - 92.8
     - 9.3
     - 9.3
   * - base
     - sb_credit
     - shift
     - 5230.1
     - 5230.3
     - 9.3
     - 9.3
   * - base
     - sb_top
     - func
     - 55.1
     - 56.6
     - 9.0
     - 9.3
   * - base
     - sb_top
     - shift
     - 1002.8
     - 1002.8
     - 9.0
     - 9.3
   * - ECO
     - sb_bank
     - func
     - 183.3
     - 183.6
     - 12.8
     - 12.5
   * - ECO
     - sb_bank
     - shift
     - 5533.3
     - 5533.6
     - 12.8
     - 12.5
   * - ECO
     - sb_credit
     - func
     - 67.9
     - 68.1
     - 10.2
     - 10.2
   * - ECO
     - sb_credit
     - shift
     - 5230.1
     - 5230.3
     - 10.2
     - 10.2
   * - ECO
     - sb_top
     - func
     - 32.2
     - 33.8
     - 10.2
     - 10.2
   * - ECO
     - sb_top
     - shift
     - 1002.8
     - 1002.8
     - 10.2
     - 10.2

Not covered
-----------

``make handoff`` itself was not run, because it calls the layout targets, and ``build/handoff``
still holds the copied ``NAME.sdc`` of run 102. The check times with OpenSTA only, and with the
clock gates' ``when`` condition removed from the kit's Liberty, as sign-off does. It reads both
corners in one session,
where sign-off reads one. One session a corner on the base top's functional file, run once by
hand, gave the same 56.6 ps of setup slack at SS and 9.3 ps of hold slack at FF. The typical
corner is not timed.

The 2% window does not catch ideal clocks by itself. With ``set_propagated_clock`` removed
(``tests/cases/handoff_sdc_ideal_clocks.sed``), the bank's functional figures become 207.6 ps
setup and -0.3 ps hold (at ``u_data_hi.u_macro/wdata_in[28]``), and the base top's, from the same
edit of its file, 75.7 ps and -1.2 ps. Both lie within 25 ps of sign-off, so only the check's own
rule on ideal clocks fails them.

Three revisions (run 112)
-------------------------

``make handoff`` then wrote the views of all three revisions into ``build/handoff``. Every view
of the base and ECO revisions came out byte for byte as in the work folder above, the SDC files
included. The counter revision's top passed once its sign-off report had been written again (its
first check ran while that sign-off run was still in progress, and failed on the missing report)::

   handoff sdc: counter sb_top    func  setup SS     33.7 ps (sign-off 32.2)  hold FF   10.2 ps (sign-off 10.2)  PASS
   handoff sdc: counter sb_top    shift setup SS   1004.3 ps (sign-off 1004.3)  hold FF   10.2 ps (sign-off 10.2)  PASS

Top views of the ECO and counter revisions (run 115)
----------------------------------------------------

The tops' own LEF and Liberty of the ECO and counter revisions were written by the base's view
script, which loads the partition views of the top's own setup, so the base partitions' views.
The tops are signed off and timed flat on the ECO partitions, and only these hand-off views
missed them. The view script now takes the revision's partition views for an ECO layout. The
partitions' views came out byte for byte as before, and only the two tops' Liberty changed. In
the ECO top's view at SS, for example, the core clock's minimum tree path went from 342.7 to
326.4 ps, since it now counts the ECO partitions' own clock latency, and the area from 21,070 to
21,394 um2. ``make handoff`` then wrote the views of the three revisions again, and the hand-off
SDC check passed on every level and mode. The SDC check does not read the tops' own Liberty,
because it times each top on its partitions' views.
