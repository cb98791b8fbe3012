Sign-off from a clean checkout
==============================

``make signoff`` was run on fresh clones of the repository, each with an empty
``build/``, as ``make signoff SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` (the first
with ``SIGNOFF_JOBS=5``). It synthesizes and lays out every level to GDS,
writes the partitions' views from their finished layouts, runs the sign-off
command on both partitions side by side and then on the top, and ends with
``make project-checks``. The layouts of every level came out byte for byte
equal to those of the working build, because every stage runs at a fixed
thread count.

Runs before the clean checkout
------------------------------

The credit manager, rebuilt from the committed scripts, gave SIGNOFF PASS in
the working build (run 56). The wider bank passed every check there except the
record of its figures (run 57), which moved with its outline::

   fail core_area_um2: 7498.6, recorded as 6858.4 (within 137)
   fail wire_length_um: 1.0615e+05, recorded as 1.0932e+05 (within 2.19e+03)

The clean runs pass ``--record``, so ``runs/signoff.csv`` now holds the
figures of the last clean run for every level.

The top's whole run on the older partition runs (run 58) failed its slew
limit on one clock buffer::

   fail slew/func/SS: 1 pins over; worst clkbuf_2_2__f__01438_/A 0.08814 ns (at most 0.08)

The clock gate of bank 3's payload registers stands in the north-west region
and also clocks one register in the ring column, so the tree ran a 127 um wire
from its root buffer. With at most 60 um between tree cells
(``-distance_between_buffers``) the electrical, slack and clock checks passed
(run 59), with +20.9 ps of setup on the dispatch inputs into the credit
manager and +10.2 ps of hold.

First clean run
---------------

Run 60 gave SIGNOFF PASS on both partitions, and the project checks passed. The
top failed only its routing check, on end-of-line keepouts where the top's
wires end on partition pins::

   fail rules/Lef58EolKeepOut/M4: 134 in .../routing/violations.txt: _01320_ and inst:u_credit at 162.948 151.776 um ...
   fail rules/Lef58EolKeepOut/M5: 1910 in .../routing/violations.txt: _01313_ and inst:u_credit at 253.152 161.904 um ...

The partitions' abstracts list the stub of each pin's own wire as an
obstruction that overlaps the pin. For ``disp_throttle[1]`` of the credit
manager the pin spans 43.116 to 43.2 um and the obstruction 43.093 to 43.2 um,
so a top wire that ends at the bottom of the pin has the partition's own stub
in its keepout. The router of the flow reported 0 violations, and the sign-off
routing check counts the stub as a foreign shape. The abstract script now
moves every obstruction shape up to 2 um long that touches a pin on its layer
into that pin (507 shapes on 191 pins of the credit manager, 1,055 on 442 pins
of the bank). Shapes that touch are one net, so this states the layout as it
is. With the new abstracts the top's routing check passed (run 61).

Final clean run
---------------

Runs 62 to 65 are one ``make signoff`` from a clean checkout at the commit
that draws the partitions at 360 pixels, which follows the abstract fix. It
exited 0 after 75 minutes. Every level gave SIGNOFF PASS, and the top's check
of its levels read the two partition runs of the same build::

   SIGNOFF PASS sb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sb_credit: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS sb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   levels sb_bank | build/signoff/sb_bank/report.json says PASS
   levels sb_credit | build/signoff/sb_credit/report.json says PASS

The record check was not compared in this run, because ``--record`` wrote
the figures to ``runs/signoff.csv``. A later ``make signoff`` without it is
held to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - sb_bank
     - sb_credit
     - sb_top
   * - Setup slack at SS (ps)
     - +181.1
     - +93.4
     - +64.0
   * - Hold slack at FF (ps)
     - +13.6
     - +9.5
     - +9.9
   * - Worst slew at SS (ps)
     - 77.0
     - 59.7
     - 68.0
   * - Static IR drop, worse rail
     - 0.65%
     - 0.16%
     - 0.29%
   * - Routing rules, opens
     - 0, 0
     - 0, 0
     - 0, 0
   * - Power, workload at TT (mW)
     - 14.89
     - 3.22
     - 66.96 with the partitions
   * - Cells, buffers and ties aside
     - 15,423
     - 19,871
     - 3,616
   * - Placed cells, finished layout
     - 23,461
     - 30,848
     - 11,610

The top's worst setup path runs from ``disp_class[4]`` to the credit
manager's pin, and its worst hold path from ``commit1_mask[7]`` to its input
register. The finished layouts hold 136,302 placed cells in all (four banks,
the credit manager and the top), against about 125,900
at placement and the specification's estimate of about 126,000.

The project checks of the same run all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Scan shift, every level alone and the top with its partitions
     - 48 chains at the top, 23,374 flops, longest 584
     - 800 flops
   * - Four-state run of the top's RTL
     - no unknown control output after reset
     - none unknown
   * - Flat setup, func, SS
     - +22.7 ps (top alone +64.0)
     - 0
   * - Flat hold, func and shift, FF
     - +7.3 ps (top alone +9.9)
     - 0
   * - Hold buffers
     - bank 2.67%, credit manager 0.45%, top 3.92% of cell area
     - under 8%
   * - SLVT cells
     - bank 0.25%, credit manager 0.41%, top 3.38%
     - at most 28%
   * - Utilization, finished layout
     - bank 53.47%, credit manager 58.70%
     - 54% and 58%, 2.5 points either way
   * - Widest channel between partitions
     - 10.8 um (bank 2 to the credit manager)
     - at most 12 um
   * - Reserved M7 tracks
     - 33.53%
     - at least a third
   * - Static IR drop, top with a partition
     - 0.94%
     - 3%

The DRC deck ran on a sample of each die's windows (36 of 88 of the bank, 36
of 80 of the credit manager, 113 of 561 of the top). Its markers lie only in
rules that stock blocks break too (10, 11 and 13 rules), which the command does
not judge. Windows outside the sample were not checked in this run.

Paths through the SRAMs rest on their typical-only view, so their timing
figures are estimates. The top's IR drop counts from its M7 supply pins, and
the core's grid above them adds its own drop.

Hand-off views
--------------

``make handoff`` on the same build (run 66) wrote the views of every level to
``build/handoff/base/``: GDS, LEF, Liberty at SS, TT and FF, the routed
netlist, SPEF at SS, TT and FF, and the SDC. The top's own LEF and Liberty
views were written there from its finished layout, one corner a session.
