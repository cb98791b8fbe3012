===================
Hold and slew ECO
===================

The ECO revision of Chimney-SB raises the hold uncertainty of every clock from 5 to 10 ps
and lowers the max transition from 80 to 65 ps. The change follows fast-corner hold escapes
near the SRAMs on the previous core's silicon. The base revision tapes out unchanged, and both
revisions are delivered.

The ECO changes no function. It has no RTL or testbench patch, and the netlist of each level is
proved equal to the base's routed netlist. Only cells are added or resized on the base's routed
databases. The function, the clock tree's topology, the macros and the pins stay as they are, and
at most 2% of a level's placed cells may move.

Building it
===========

The ECO starts from the finished base levels and the parasitics of their sign-off runs, so run
``make signoff`` first. Then run:

.. code-block:: sh

   make eco

This runs the ECO of both partitions, writes their abstracts and timing views from the ECO
layouts (one corner a session, with the base's view script), and then runs the top's ECO on those
views. ``make eco-sb_credit``, ``make eco-sb_bank`` and ``make eco-sb_top`` run one level, and
``make eco-abstract-LEVEL`` writes that level's views as well. The base's finished files are read
by content and are never rebuilt by these targets, so a changed base must be rebuilt by its own
targets first.

``make signoff`` runs all of this after the base's sign-off, then signs off each ECO level with
its own configuration (``make eco-signoff``: both partitions side by side, then the top on their
runs) and runs the project checks on the ECO levels (``make eco-project-checks``). Those are the
scan shift through every chain, flat timing across the levels with the ECO's constraints, the
targets that the sign-off command does not measure, and a table of the figures of each level
before and after the ECO (``scripts/eco_figures.py``). To sign off one level by hand:

.. code-block:: sh

   signoff run signoff/sb_credit_eco.toml -j 6

Sign off both partitions before the top, whose configuration reads their runs in
``build/signoff``.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``constraints/LEVEL_eco.sdc``
     - the base's constraints with the hold uncertainty and max transition of the ECO
   * - ``flow/lib/eco.tcl``
     - the ECO round, shared by every level
   * - ``flow/lib/eco_steps.tcl``
     - the round's steps, which the counter revision's ECO shares
   * - ``flow/LEVEL/eco.tcl``
     - the margins of each level, and at the top the ECO partitions' views
   * - ``eco/eco.mk``
     - the make rules, included by the Makefile
   * - ``signoff/LEVEL_eco.toml``
     - sign-off of each ECO level, with a ``[frozen]`` table against the base's routed layout
   * - ``signoff/LEVEL_eco.limits.toml``
     - the base's locked limits with the ECO's hold uncertainty and max transition

The ECO writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` of each level to
``build/LEVEL_eco/``, beside its timing reports before the repair, after the repair and after
routing (``eco_before.timing.rpt``, ``eco_repair.timing.rpt``, ``eco_final.timing.rpt``). For the
bank, ``sram_hold.rpt`` gives the worst hold slack at the fast corner into and out of every pin
group of both SRAMs, before and after the ECO.

The round
=========

Each level gets one round on its base routed database, timed with the base's sign-off parasitics
at the slow and fast corners and with the ECO constraints:

#. Clock nets that miss 65 ps get a stronger driver of the same kind in place (a larger size
   first, then a faster threshold voltage), and only one that fits at the driver's origin. No
   clock buffer is added, removed or moved.
#. ``repair_design`` mends slew and capacitance on the other nets.
#. ``repair_timing -hold`` pads hold. Hold buffers load their drivers, and a scan flop's only
   output can pass the slew limit under them, so ``repair_design`` and ``repair_timing -hold`` run
   once more. ``repair_timing -setup`` follows only where that leaves setup under its margin.
#. Unchanged cells are returned to their base places and locked while the new and resized cells
   are legalized.
#. Nets whose pins changed or moved lose their wires, and the global and detailed routes are
   updated. Detailed routing runs up to three passes while violations remain.

At the top, the base's database holds the base partitions' views, which its routes were made on.
Before the repair, the round gives the partition instances the masters of the ECO partitions'
views, and the nets whose wires come within 200 nm of a shape that those views add (twice the
kit's widest same-layer rule) lose their wires with the touched nets, because the router checks
only the nets that it routes. On the ECO partitions this takes 152 of the top's nets.

The round stops with an error if the repair leaves hold, setup, slew or capacitance missed or the
hold buffers at 8% of the cell area or more, if it changes a clock net or resizes a clock buffer
of its own, if more than 2% of the cells move, or if routing fails or leaves violations. A routing
failure, such as a pin that the router can't reach, stops the round with the router's own message,
and no wire outside the touched nets is destroyed to retry it. The routed level is timed again on
the flow's extraction for comparison. That extraction reads slew higher than the sign-off
parasitics (66.7 ps against 56.5 ps on an untouched wire of the top), so the ECO sign-off run
judges the routed level.

Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Margin
     - ``sb_bank``
     - ``sb_credit``
     - ``sb_top``
   * - Hold, ps above the 10 ps uncertainty
     - 15
     - 10
     - 10
   * - Setup, ps
     - 10
     - 10
     - 10
   * - Slew and capacitance, % of the limit
     - 10
     - 10
     - 10

The hold margins are the base's. Flat timing across the levels reads a block's hold a few
picoseconds worse than the block alone, and the bank's commit input registers needed 15 ps. The
slew margin of 10% (58.5 ps) covers the rerouted nets, whose wires differ from the estimate. A
clock net is resized only where it misses 65 ps itself, because its sign-off parasitics are
exact. A larger clock driver must leave the same 10%, because its net is routed again. A driver
of another threshold voltage keeps its pins and wire, so it must leave only 2% (63.7 ps) for the
difference between the timers.
