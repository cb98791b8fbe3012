ECO rounds, hold 10 ps and max transition 65 ps
===============================================

The ECO round was first written and run on a copy of the base build of runs 62 to 64, one round
a level, with ``make eco``. That base was then rebuilt with placement's buffering off (runs 70 to
72), and the ECO was run again on the rebuilt base, as the last section gives. Each round read the base's ``final.odb``, the sign-off parasitics of
its SS and FF corners and the ECO constraints. Figures before the round are the flow's timing on
the sign-off parasitics with the ECO constraints. Figures after it are the ECO sign-off runs.

Before the round
----------------

With the new limits, every level still met hold at the fast corner, by 4.4 ps (credit manager),
9.3 ps (bank) and 4.6 ps (top), less than the margins that the levels keep for flat timing. The
slew misses stood on clock nets that the base flow had left between 65 and 80 ps::

   u_data_hi_u_macro_clock_buffer/Y       65.0   77.0  -12.0 (VIOLATED)
   u_data_lo_u_macro_clock_buffer/Y       65.0   76.9  -11.9 (VIOLATED)
   clkbuf_3_1_0_clk/A                     65.0   68.1   -3.1 (VIOLATED)

and at the top on three data nets, the worst of them the bank pin behind ``_04044_``::

   u_bank1/cmt_data[26]                   65.0   87.7  -22.7 (VIOLATED)

That pin was at 68 ps or less on the base views. It is read here through the ECO bank's view,
whose input pin now carries the load of a hold buffer.

Clock drivers
-------------

A clock net keeps its topology, so each miss was mended by a stronger driver of the same kind
at the driver's origin. The SRAM clock buffers (BUFx12f, RVT) stand 3 um west of the SRAM pins,
against the bank's hold strip, so no larger size fits there::

   eco: clock driver u_data_hi_u_macro_clock_buffer as BUFx16f_ASAP7_75t_R, slew 62.8 ps, no room at its origin
   eco: clock driver u_data_hi_u_macro_clock_buffer as BUFx12f_ASAP7_75t_L, slew 63.9 ps
   eco: clock driver u_data_hi_u_macro_clock_buffer as BUFx16f_ASAP7_75t_L, slew 52.6 ps, no room at its origin
   eco: clock driver u_data_hi_u_macro_clock_buffer as BUFx12f_ASAP7_75t_SL, slew 56.2 ps

Both SRAM clock buffers became BUFx12f SLVT, and the top's ``clkbuf_2_0_0_clk`` the same
(61.5 ps, where BUFx16f at RVT reached only 64.4 ps on its long wire). A swap of threshold
voltage keeps the cell's pins and wire. The first try sized the SRAM buffers to BUFx16f at their
origin, which overlapped the hold strip's blockage and failed the placement check, so
a candidate must now fit in its row clear of blockages. The SRAM clocks arrive about 7 ps
earlier, which the SRAM hold report shows as 7 ps more slack into every SRAM pin and 5 ps less
out of the read data.

The frozen check of the clock tree compares cell types too, so the three drivers are listed under
``except`` with their reason. Their place, net and sinks are unchanged.

Hold and slew
-------------

``repair_design`` with a 10% margin and ``repair_timing -hold`` with the base's margins (15 ps in
the bank, 10 ps elsewhere) then converged in one pass on every level. Setup stayed above its
margin, so no setup repair ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sb_credit``
     - ``sb_bank``
     - ``sb_top``
   * - Hold at FF before, flow on sign-off parasitics, ps
     - 4.4
     - 9.3
     - 4.6
   * - Hold at FF after repair, ps
     - 10.1
     - 15.1
     - 10.1
   * - Slew misses before and after repair
     - 0 and 0
     - 2 and 0
     - 6 and 0
   * - Hold buffers before (share of cell area)
     - 208 (0.45%)
     - 1,188 (2.67%)
     - 708 (3.92%)
   * - Hold buffers after
     - 290 (0.64%)
     - 2,161 (4.66%)
     - 822 (4.35%)
   * - Cells added, resized, moved
     - 82, 52, 36
     - 973, 108, 55
     - 129, 33, 0
   * - Setup at SS after routing, flow's extraction, ps
     - 91.8
     - 151.6
     - 50.1

The hold buffers are counted by name against the logic cells' area, as the project's target
script counts them, and that script gives the same shares on the ECO layouts. Moved cells are
those that the sign-off frozen check counts: resized cells moved by legalization and cells that
made way for them. Every unchanged cell was held in place.

Timing on the flow's extraction
-------------------------------

The first top round stopped after routing on one slew miss read on the flow's own extraction::

   load_slew7815/A                        65.0   66.6   -1.6 (VIOLATED)

That net was not touched. On the base layout the flow's extraction reads it at 66.7 ps and the
sign-off parasitics at 56.5 ps. The routed level is therefore no longer judged on the flow's
extraction. Its timing report is kept, and the ECO sign-off runs judge it.

Sign-off
--------

Each ECO level was signed off with a whole run (``signoff run signoff/LEVEL_eco.toml --record``),
the partitions first and the top on their runs. The first whole run of the credit manager passed
every check but ``record``, which had no rows for a new configuration::

   error run: runs/signoff.csv has no row for sb_credit_eco: run once with --record, and commit it

The runs were repeated with ``--record``. The figures of the ECO runs on the rebuilt base
(runs 80 to 82) have since replaced them in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sb_credit`` base
     - ``sb_credit`` ECO
     - ``sb_bank`` base
     - ``sb_bank`` ECO
   * - Verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup at SS, ps
     - 93.4
     - 93.4
     - 181.1
     - 155.2
   * - Hold at FF, ps (uncertainty 5 ps base, 10 ps ECO)
     - 9.5
     - 10.2
     - 13.6
     - 13.2
   * - Worst slew, ps (limit 80 base, 65 ECO)
     - 59.7
     - 59.7
     - 77.0
     - 56.1
   * - Hold buffers, share of cell area
     - 0.45%
     - 0.64%
     - 2.67%
     - 4.66%
   * - Cells added, resized, moved (of placed cells)
     -
     - 82, 52, 36 (0.12%)
     -
     - 973, 108, 55 (0.23%)
   * - Nets rerouted
     -
     - 261
     -
     - 2,140
   * - Cell area, um2
     - 3,909
     - 3,917
     - 3,507
     - 3,581

The bank lost 26 ps of setup. Its worst end is now ``drain_data[46]$_DFFE_PP_/D``, whose data
arrives 25 ps later after the repair (1,223.1 ps against 1,197.9 ps at SS), and the cause was not
traced further. Every SRAM pin group keeps at least 19 ps of hold at the fast
corner (``build/sb_bank_eco/sram_hold.rpt``, write data into ``u_data_hi`` the least).

The lock check passes a configuration whose limits file is not in the lock, with the note
"this configuration includes no locked \*.limits.toml, so its limits are its own".

Top
---

The top's whole run read the ECO partitions' views and their runs above. Its timing, frozen,
equivalence, electrical, clock, crossing, IR, LVS, bench and gate-level checks passed, with hold at
+10.1 ps at FF and the worst slew at 61.8 ps on ``clkbuf_3_1_0_clk/A`` (68.0 ps in the base). The
frozen check allowed the one clock driver listed under ``except``. The run was stopped during its
routing, DRC and mutant checks once the base had been rebuilt, so it gave no verdict.

On the rebuilt base
-------------------

The ECO was run again with ``make eco`` on the clean build of runs 70 to 72, from the committed
scripts, and each level was signed off with ``signoff run signoff/LEVEL_eco.toml --record`` (runs
80 to 82). The rebuilt top met 65 ps on every clock net, so no clock driver of the top was
resized, and its configuration lists none under ``except``. In the bank both SRAM clock buffers
became BUFx12f SLVT in place, as before.

.. list-table:: Rounds on the rebuilt base, as the round reports them
   :header-rows: 1

   * - Figure
     - ``sb_bank``
     - ``sb_credit``
     - ``sb_top``
   * - Before: setup at SS, hold at FF (sign-off parasitics, ECO constraints), ps
     - +170.1, +8.5
     - +91.8, +4.3
     - +48.7, +4.6
   * - Before: slew misses over 65 ps
     - 2 (SRAM clock buffers)
     - 0
     - 1 (``rebuffer5428/A``, 66.9 ps)
   * - After repair: setup, hold, ps
     - +170.2, +15.1
     - +71.7, +10.2
     - +33.8, +10.1
   * - Cells added, resized, moved
     - 1,075, 50, 22
     - 62, 55, 36
     - 198, 61, 0
   * - Hold buffers, share of cell area
     - 2.09% to 4.27%
     - 0.45% to 0.58%
     - 3.93% to 4.65%

The credit manager lost 20 ps of setup in the repair and keeps +67.9 ps at sign-off. Which
repair cost it was not traced.

.. list-table:: ECO sign-off on the rebuilt base (runs 80 to 82)
   :header-rows: 1

   * - Figure
     - ``sb_bank``
     - ``sb_credit``
     - ``sb_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS, base and ECO, ps
     - +185.1, +183.3
     - +92.6, +67.9
     - +55.1, +32.2
   * - Hold at FF, base (5 ps) and ECO (10 ps uncertainty), ps
     - +11.0, +12.8
     - +9.3, +10.2
     - +9.0, +10.2
   * - Worst slew at SS, base and ECO, ps
     - 77.2, 62.5 (``hold25707/A``)
     - 62.3, 62.3 (a clock gate's clock pin)
     - 66.9, 63.9 (``clkbuf_4_2__f_clk/A``)
   * - Cells added, resized, removed
     - 1,075, 50, 0
     - 62, 55, 0
     - 198, 61, 0
   * - Cells moved, share of placed cells
     - 22 (0.09%)
     - 36 (0.13%)
     - 0
   * - Nets rerouted
     - 2,255
     - 227
     - 462
   * - Power at TT, base and ECO, mW
     - 14.91, 14.93
     - 3.217, 3.219
     - 66.85, 66.96

Every level passed its frozen check (logic, ports, pins, pin order, outline and clock tree, with
the bank's two SRAM clock buffers allowed) and its equivalence with the base's routed netlist.
The top read the ECO partitions' views and their sign-off runs. Flat timing across the ECO levels
with the ECO's constraints gave +31.0 ps of setup at SS and +10.2 ps of hold at FF (run 83).

SRAM hold on the rebuilt base
-----------------------------

The bank's round reports the worst hold slack at FF, with the ECO's 10 ps of uncertainty, into and
out of every pin group of both SRAMs (``build/sb_bank_eco/sram_hold.rpt``). Before the ECO it is
read on the sign-off parasitics and after it on the flow's extraction. The SRAM clock buffers'
swap to SLVT brings the SRAM clock edge about 7 ps earlier, which adds slack into the SRAMs and
takes some from their read data::

   SRAM                   pins            before ps   after ps  worst endpoint after
   u_data_hi.u_macro      write_address        57.2       64.5  u_data_hi.u_macro/waddr_in[0]
   u_data_hi.u_macro      read_address         62.1       70.1  u_data_hi.u_macro/raddr_in[0]
   u_data_hi.u_macro      data                 20.9       27.1  u_data_hi.u_macro/wdata_in[29]
   u_data_hi.u_macro      mask                 56.1       62.5  u_data_hi.u_macro/wmask_in[24]
   u_data_hi.u_macro      write_enable         55.1       61.5  u_data_hi.u_macro/wen_in
   u_data_hi.u_macro      read_enable          46.9       54.2  u_data_hi.u_macro/ren_in
   u_data_hi.u_macro      read_data           158.1      152.5  drain_data[119]$_DFFE_PP_/D
   u_data_lo.u_macro      write_address        74.7       83.6  u_data_lo.u_macro/waddr_in[1]
   u_data_lo.u_macro      read_address         26.5       34.9  u_data_lo.u_macro/raddr_in[2]
   u_data_lo.u_macro      data                 22.7       30.5  u_data_lo.u_macro/wdata_in[40]
   u_data_lo.u_macro      mask                 62.3       70.3  u_data_lo.u_macro/wmask_in[8]
   u_data_lo.u_macro      write_enable         78.8       86.2  u_data_lo.u_macro/wen_in
   u_data_lo.u_macro      read_enable          21.3       29.6  u_data_lo.u_macro/ren_in
   u_data_lo.u_macro      read_data           159.4      153.4  drain_data[12]$_DFFE_PP_/D

Round without the retry
-----------------------

The round had a retry for a pin without an access point: when the router stopped on one, the
wires of the nets that its message named were destroyed and the route was run again. No round
ever reached that branch, so it was never tested. It was removed, and a routing failure now stops
the round with the router's message. The round's steps moved into ``flow/lib/eco_steps.tcl``,
which the counter revision's ECO shares, with the same commands in the same order.

``make eco`` was run again on the release 1.0 build (run 103), in a separate checkout whose build
held the base levels and their sign-off parasitics only, at the pinned six threads. All three
levels were rebuilt in 75 seconds, and every output came out byte for byte the same as the release
build's: final GDS, DEF and netlist of each level, and each partition's LEF and Liberty at SS, TT
and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - ECO GDS (md5), release 1.0
     - ECO GDS (md5), run 103
   * - ``sb_bank``
     - 43399b6099fa2b733b87f513a206ac51
     - 43399b6099fa2b733b87f513a206ac51
   * - ``sb_credit``
     - 6a3f4c972edb7e00b53308658d294197
     - 6a3f4c972edb7e00b53308658d294197
   * - ``sb_top``
     - 9e48e76bdd6e82b6cb3a90f5bf706c25
     - 9e48e76bdd6e82b6cb3a90f5bf706c25
