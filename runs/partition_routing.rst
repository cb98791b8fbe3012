Partitions and top, clock tree to routing
=========================================

The first detailed route of the bank stopped making progress at 11 to 13 violations after
15 minutes and was stopped by hand. A short run with six passes reported where they were::

   violation type: Lef58EolKeepOut
	srcs: net:cmt_addr[43] net:VSS
	bbox = (21.8400, 105.8400) - (21.8400, 105.8630) on Layer M5

Every one lay at a pin on the north or south edge, beside an M5 strap of the grid. The pins had
been placed before the grid was built, so the pin placer could not see the straps. The floorplan
stage now builds the grid first and places the pins after it. The bank then routed with one
violation left, between the two SRAMs, whose M4 blockages reach their edges and which stood
0.032 um apart once the second had been snapped to the M4 pitch. They now stand one pitch and
one spacing apart (28.08 um step), and the bank routes clean.

The SRAMs first sat on a branch chosen for its arrival alone. Their four clock pins load 100 fF,
which slowed that branch and every flop behind it, so the bank's clock latency spread from 240 to
504 ps, and the top's tree, which balances against a partition's largest insertion delay, put
its own flops 150 ps late. Output ports then missed hold by 153 ps at the top. The SRAM clock
pins now have a buffer of their own, whose input is moved until the pins arrive about 50 ps
ahead of the flops (213 ps against 271 ps), and the bank's flops stay between 240 and 310 ps.

The top's first detailed route left 4,810 violations at the partitions' edges: its wires reached
pins from M7 through via stacks inside the partitions' blockages, which the abstracts drew over
all of M1 to M6. The abstracts now carry the partitions' own shapes, and the top blocks M1 to
M6 over each partition itself, leaving M4 open for 1 um inside the east and west edges and M5
inside the north and south edges, where pins are reached along each layer's direction. The
top's M6 to M7 supply vias now step by 78 nm. A second and third call of the router go on from
the standing wires.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - Hold (ps)
     - Router violations
   * - sb_bank
     - final, extracted
     - +134.8
     - +5.6
     - 0
   * - sb_credit
     - final, extracted
     - +86.0
     - +11.6
     - 0
   * - sb_top
     - first route
     - 
     - 
     - 4,810
   * - sb_top
     - edge blockages, 78 nm cut pitch
     - +25.7 (global route)
     - +6.7
     - 19 to 113, by netlist

The top's routing does not close yet. What is left are M6 wires that the router runs along the
partitions' north edges just inside the blockage, and a few jogs in the south edge strip.
Setup is at SS and hold at FF, from the flow's own extraction. The top's figures rest on timing
views of the partitions and are estimates.
