Counter ECO rounds on the ECO revision's top
============================================

The parity error counter was added to the routed top of the ECO revision (release 1.0 build,
run 94), on the ECO partitions of runs 92 and 93. Synthesis of the patched top gave 3,695 cells
with 1,323 registers, twelve more than the ECO top, and found eight changed registers (the read
data register) whose fan-in reads a new one. Every round below is one ``make counter-eco`` at six
threads; each took under 20 seconds. The figures after a round are the flow's own timing on its
extraction, which reads slew up to about 10 ps higher than sign-off's parasitics, with the ECO
constraints.

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Setup at SS, ps
     - Slew misses
     - Cells added
   * - 104
     - new nets without parasitics before routing
     - -374.5
     - 238
     - 224
   * - 105
     - hold cells barred from slew and setup repair
     - -227.4
     - 175
     - 222
   * - 106
     - new nets on placement estimates
     - -2.2
     - 66
     - 235
   * - 107
     - decode off the carry chain, touched nets on placement estimates
     - +11.6
     - 7
     - 216

New nets without parasitics (run 104)
-------------------------------------

The round read the ECO top's sign-off parasitics, as the hold and slew ECO does, and repaired
before routing. The new nets had no parasitics, so the repair saw setup met (+15.4 ps) and left
the counter's carry chain of FAx1 cells almost bare. On the routed wires the path to the count
register missed by 374 ps. Slew repair had put a hold cell after every full adder's carry
output, each adding about 60 ps::

   4    5.1  118.7   93.5  904.9 ^ load_slew10430/Y (HB1xp67_ASAP7_75t_R)
   1    1.6   82.6   55.9 1151.9 ^ counter_gate_143/CON (FAx1_ASAP7_75t_R)
   1    2.0   52.2   64.6 1216.5 ^ load_slew10431/Y (HB1xp67_ASAP7_75t_R)

The top frees the hold cells for hold repair, and slew repair took them as its smallest buffers.
Run 105 barred them from slew and setup repair, which still left the new nets without
parasitics, and the path missed by 227 ps after routing.

Placement estimates (runs 106 and 107)
--------------------------------------

Run 106 legalized the new cells first, estimated every net from the placement and read the
sign-off parasitics over them again, so that new nets kept their estimates. Setup came to -2.2
ps after routing, with 66 slew misses. The misses stood on old nets that had gained the counter's
loads, such as a read mux input behind ``rebuffer131`` (87.3 ps), because their sign-off wires
were read back without the new branch. The worst path still began with the address decode of the
write, about 270 ps of AND gates, in front of the subtractor's carry chain::

   3    2.7   65.1   61.6  623.9 ^ rebuffer162/Y (HB1xp67_ASAP7_75t_R)
   5    4.5   41.7   59.4  683.3 ^ counter_gate_29/Y (AND2x2_ASAP7_75t_R)
   4    3.8   53.5   49.8  733.1 ^ counter_gate_12/Y (AND3x1_ASAP7_75t_L)
   9    8.0   58.3   58.6  791.7 ^ counter_gate_16/Y (AND3x2_ASAP7_75t_L)

Run 107 took two fixes. The counter's RTL now forms the difference of the count and every
request's write data, and the decode selects it only at the end, so it stays off the carry chain
(synthesis then met the period with 136 ps to spare, against 90). And every net whose pins
changed is timed on its placement estimate: the stage copies the sign-off parasitics without
those nets (287 nets touched, 116 of them in the sign-off files). After routing, the flow's
extraction read +11.6 ps of setup and +8.8 ps of hold, with seven slew misses, all within
the 10 ps by which that extraction reads above sign-off. The sign-off run judges the level.

Sign-off (runs 108 and 111)
---------------------------

``signoff run signoff/sb_top_counter.toml -j 8`` on the layout of run 107 passed every check but
the record (run 108), which has no row for a new configuration until one run writes it. The same
run with ``--record`` (run 111) gave SIGNOFF PASS with 30 checks and wrote the configuration's 16
figures to ``runs/signoff.csv``. The netlist of the ECO was proved equal to the one synthesized
from the patched RTL, and the design's tests, coverage and mutants ran on the patched copy. The
frozen check passed on ports, pins, pin order, outline and clock tree, with the twelve new flops'
clock pins as the only changes to the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (run 94)
     - Counter revision (run 111)
   * - Setup at SS, ps
     - +32.2
     - +32.2
   * - Hold at FF, ps
     - +10.2
     - +10.2
   * - Worst transition at SS, ps
     - 63.9
     - 63.9
   * - Placed cells
     - 11,747
     - 11,936
   * - Cell area, um2
     - 1,428.4
     - 1,446.8
   * - Cells added, resized, removed
     -
     - 216, 6, 27
   * - Cells moved
     -
     - 1 (0.008%)
   * - Nets rerouted
     -
     - 381
   * - Power at TT, mW
     - 66.959
     - 66.975

The worst paths of the top are those of the ECO revision. The paths through bank 0's
``parity_error`` pin reach the new input register with 499 ps of setup to spare and the
PARITY_STATUS bit with 463 ps, by the flow's extraction.

Both layouts rebuild from the committed files. In a separate checkout of commit 40ed6d5 (run
110), whose build held only the base levels and the sign-off parasitics of the base and of the
ECO top, ``make eco counter-eco`` rebuilt the three ECO levels and the counter top. Synthesis of
the patched RTL, the cone file and every ECO level's and the counter top's GDS, DEF and netlist
came out byte for byte the same as those signed off.

Project checks (run 113)
------------------------

``make counter-project-checks`` ran the project's own checks on the counter top over the ECO
partitions, with the ECO's constraints, and passed:

- Scan shift through all 48 chains of the top with its partitions. Chain 46 now holds 194 flops
  with 194 inversions (182 and 182 in the ECO revision), and the longest chain is still 584.
- The four-state run of the patched RTL: no control output unknown after reset.
- Flat timing across the levels: setup +31.0 ps at SS and hold +10.2 ps at FF, as in the ECO
  revision. The paths from bank 0's ``parity_error`` flop reach the new input register with
  +522.8 ps and the PARITY_STATUS bit with +491.8 ps at SS::

     flat func  SS setup through u_bank0/parity_error from u_bank0/parity_error$_SDFF_PP0_/QN to u_registers.parity_error_seen[0]$_SDFF_PP0_/D    522.8 ps

- Targets: hold buffers 4.59% of the top's cell area (818, as before the change), SLVT cells
  3.77%, the channels and reserved M7 tracks as before.

The first try of the flat timing crashed (exit 139) in each session while it printed the whole
path through the bank's pin, a hierarchical pin of the flat netlist. The check now gives only the
path's ends and slack, which the timer finds without crashing.
