============================
Chimney-SB integration notes
============================

Chimney-SB is placed once in every core, between the core's dispatch and
commit stages on the north and west sides and the four L1 data-cache banks
on the south side. The register ring and the test ports enter on the east
side. This page lists what you must provide around it and what you get from
the build. The ports themselves are given in the Interface document.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Port
     - What you provide
   * - ``clk``
     - The core clock, 1.25 ns in functional mode and 10 ns in scan shift.
       It enters on the north edge and must arrive at the block's clock pin
       balanced with the core's registers that drive dispatch and commit and
       with the L1 banks' registers.
   * - ``rst_n``
     - The core reset, active low, from a register of the core's reset
       controller, synchronous to ``clk``, with 600 ps of budget. The core
       and the four L1 banks must take the same reset in the same cycles.
       Every core-domain register clears at the first edge at which the
       block's registered copy is low, so one cycle of reset is enough.
   * - ``ring_clk``
     - The ring clock, 10 ns, asynchronous to ``clk``, also 10 ns in scan
       shift. It enters on the east edge and reaches only the ring node.
   * - ``ring_rst_n``
     - The ring reset, active low, synchronous to ``ring_clk``. It must reset
       the ring master and every node of the ring in the same ring cycles.

Either reset can be applied alone, at any time and in mid-traffic. At power-up
apply both with the clocks running. Either clock may stop and start again at
any time. A ring access in flight waits and completes once both clocks run. Scan shift runs both clocks at 100 MHz,
and ``scan_en`` must be held low in functional mode.

The core's obligations
======================

At dispatch the core must:

* present an operation only once it can no longer be squashed,
* put the valid slots of a cycle in program order, slot 0 first,
* never dispatch class k in a cycle that follows one in which
  ``disp_throttle[k]`` is high,
* not dispatch while its own reset is low.

At commit the core must:

* commit every dispatched store, release and atomic exactly once, in program
  order, and never commit a fence,
* commit an operation dispatched in cycle d in cycle d+4 or later,
* put the older store on port 0 and use port 1 only together with port 0,
* keep presenting the oldest untaken store until it is taken.

The core must not expect both commit ports to be taken in every cycle. Ready
falls for a cycle after a pair to one bank, and for longer while a bank is
nearly full.

The L1 bank's obligations
=========================

Each L1 bank N is connected to drain port N and must:

* take a drain in any cycle in which ``drainN_valid`` and ``drainN_ready``
  are high (it may hold ``drainN_ready`` low for any time),
* acknowledge each drain exactly once, in drain order, no earlier than the
  cycle of its transfer,
* return no acknowledge for a drain taken before a core reset, including one
  taken in the first cycle in which ``rst_n`` is low.

At most 16 drains of a port are owed an acknowledge at once. Drains count
against the 16 from their selection, so to keep one drain a cycle on a port,
acknowledge within 11 cycles of the transfer. At the sustained rate of two
commits a cycle spread over the four banks, 13 cycles are enough at the reset
watermark of 8, and 26 at a watermark of 2 or less. A slower L1 bank lowers
the rate but loses nothing.

The L1 bank receives the granule address with bits [1:0] equal to its own
number, the merged data and the OR of the masks. It does not learn which
stores were merged, and an atomic arrives as an ordinary drain of its own.

The ring master's obligations
=============================

The master sits on the same ring as every other node of the core. It must:

* keep at most one request outstanding on the whole ring, and send the next
  one only after the reply to the last one or after a ring reset,
* send a frame's three flits in consecutive ring cycles,
* set the hop count of a request to the number of nodes between the master
  and the target, so the first node is reached with hop 0,
* treat a request that comes back to it unanswered as addressed beyond the
  last node,
* read a register back after a ring reset if it needs to know whether a write
  in flight took effect.

A ring holds at most 64 nodes. The block answers every request that it takes,
writes included, unless a ring reset intervenes. The reply's delay depends on
the phase of the two clocks, so the master must not time out a request while
the block's clocks are running and no reset is applied.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Ports
     - Level
     - Notes
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``u_bank0``
     - chains of the bank's core-domain flops
   * - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``u_bank1``
     -
   * - ``scan_in[23:16]``, ``scan_out[23:16]``
     - ``u_bank2``
     -
   * - ``scan_in[31:24]``, ``scan_out[31:24]``
     - ``u_bank3``
     -
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - ``u_credit``
     -
   * - ``scan_in[47:40]``, ``scan_out[47:40]``
     - top
     - the top's own chains, with the ``ring_clk`` flops on chains of their
       own

Every chain has at most 800 flops and shifts at 100 MHz. The scan flops have
only an inverting output, so a chain may invert its data. The number of
inversions of each chain is written by the scan stitching and must be taken
into the test patterns. ``scan_en`` also enables every clock gate, so every
flop shifts.

The counter revision adds its twelve flops (the count and the four error
input registers) to the top's chain on ``scan_in[46]``. Every other chain is
the ECO revision's:

.. list-table::
   :header-rows: 1

   * - Chain
     - Base and ECO revisions
     - Counter revision
   * - ``scan_in[46]`` to ``scan_out[46]``
     - 182 flops, 182 inversions
     - 194 flops, 194 inversions

The chain's count of inversions stays even, so its data still comes out as it
went in. The scan shift check of the counter revision passes on all 48 chains
(run 113).

Floorplan at the core level
===========================

The block is a 2:1 rectangle of 328.32 x 164.16 um. Pins
are on the north edge for dispatch, throttle, clock and reset, on the west edge
for commit, on the south edge for drain and on the east edge for the ring and
test. The block routes on M1 to M7 and leaves a third of the M7 tracks free
as vertical stripes at a fixed pitch, for the core's load-result buses. Its
supply pins are M7 straps between those stripes. The specification's 3% of
static drop is counted from those pins and is used up inside the block, so
the core's grid must carry the drop above them in its own budget.

Hand-off views
==============

Each revision (base, ECO and counter) is handed off as a set of views for every level that it builds.
Run ``make signoff`` first, which rebuilds every level and writes the
parasitics, and then ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - File
     - Contents
   * - Layout
     - ``NAME.gds``
     - merged GDS of the level, partitions included at the top
   * - Abstract
     - ``NAME.lef``
     - pins, obstructions and the M7 stripes left free; a partition's pin
       includes the stub of its own wire at the pin
   * - Timing models
     - ``NAME_ss.lib``, ``NAME_tt.lib``, ``NAME_ff.lib``
     - the level at the slow, typical and fast corner, each written with that
       corner alone loaded and without the boundary's driving cell and load
   * - Netlist
     - ``NAME.v``
     - routed netlist with scan stitched
   * - Parasitics
     - ``NAME.SS.spef``, ``NAME.TT.spef``, ``NAME.FF.spef``
     - extracted parasitics of the routed level, one file a corner
   * - Constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - plain SDC of the functional and the scan shift mode, which reads alone

``make handoff`` writes the views of the base and ECO revisions to
``build/handoff/base/NAME/`` and ``build/handoff/eco/NAME/``, where NAME is
``sb_top``, ``sb_bank`` or ``sb_credit``, and those of the counter revision's
top to ``build/handoff/counter/sb_top/``. The counter revision takes the ECO
revision's partitions as they are, so its partition views are those in
``build/handoff/eco/``. The views are never committed.

Constraints
-----------

The SDC of each level and mode is written by the timer from the level's own
constraints, with the level's clock tree and the parasitics of its sign-off
run loaded at SS and FF. It is plain SDC, with no variable, no sourced file
and no call of the sign-off tools, so your timer can read it as it is. Each
file holds:

- the clocks of the mode with their uncertainty, each propagated
  (``set_propagated_clock``): ``clk`` at 1.25 ns in ``func`` and 10 ns in
  ``shift``, and at the top ``ring_clk`` at 10 ns,
- ``scan_en`` held low by case analysis in ``func`` and free in ``shift``,
  where it is timed with its 4.0 ns budget to every scan flop and clock gate,
  and the capture paths are timed at the shift rate. At the top its paths to
  the ring clock's scan flops cross the asynchronous clocks, so they take
  ``set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to
  [get_clocks ring_clk]`` (one shift period, in place of the handshake's
  bound of one core period) and no hold check: the tester holds ``scan_en``
  steady over several cycles of both clocks around each change,
- every port delay counted from the mean clock arrival at the registers,
  given as ``-reference_pin`` on the clock pin of one register, the one nearest
  the mean at both SS and FF,
- the boundary that sign-off times, which stands for the core's cells at
  the pins: every input driven by ``BUFx4_ASAP7_75t_R`` (pin ``Y``) and
  every output loaded with 5 fF,
- the derates (5% on cells and nets, early and late, and 10% on the SRAM,
  which has a typical view only: its delays, and its setup and hold checks,
  which grow by 10%) and the revision's hold uncertainty and max transition,
- at the top, the bound of one core period on the ring crossing
  (``set_max_delay -ignore_clock_latency``) with its hold checks removed,
  because both handshake signals pass two-flop synchronizers and the data
  is held while they are high.

The clocks must stay propagated. The SRAM inputs of a bank meet hold only
through the SRAMs' early clock, and every path between the top and a
partition depends on the tree's latency, so a timer that keeps the clocks
ideal reports hold misses at the SRAMs and times the top's paths into the
partitions without the latency. Times are in ps and loads in fF, the units of
the kit's Liberty.

To time a level as sign-off does, read the following into one session a
corner, or into one session with both corners defined:

- the kit's NLDM Liberty at the corner for the RVT, LVT and SLVT cells
  (``INVBUF`` of 220122, ``SIMPLE``, ``AO`` and ``OA`` of 211120, ``SEQ`` of
  220123), with the ``when`` condition removed from the ``CLK`` to ``GCLK``
  arc of the ``ICGx`` cells,
- ``fakeregfile_64x64.lib`` for a bank, and the partitions'
  ``NAME_ss.lib`` or ``NAME_ff.lib`` of the same revision for the top,
- ``NAME.v`` (link ``NAME``), ``NAME.SS.spef`` or ``NAME.FF.spef``, and then
  ``NAME.func.sdc`` or ``NAME.shift.sdc``.

Time in on-chip-variation mode with recovery, removal and clock gating checks
enabled. The ``when`` condition must go because OpenSTA passes no clock edge
through a gate whose enable is held at 1, which leaves every gated register
untimed in shift mode. Use the partitions' views of the revision that you
time, because the top of the ECO revision is signed off on the ECO's
partitions.

``make handoff-sdc`` writes the SDC files again from the levels and sign-off
runs in ``build/``, and ``make handoff-sdc-check`` reads each one alone in
this way and compares its worst setup slack at SS and hold slack at FF with
sign-off's. It also gives the worst setup and hold from ``scan_en`` at SS and
FF, which must exist in ``shift``, and for a bank the worst setup and hold
into the SRAMs at SS and FF with each check's value, which must be 1.10 times
the typical view's. ``make handoff`` runs both. The figures of all three revisions
are in the run record Hand-off constraints read alone, and those of release
1.1's clean build in the run record Release 1.1.

Pins and supplies
-----------------

The top's signal pins are on M4 on the west and east edges (commit, ring,
register ring reset and test) and on M5 on the north and south edges
(dispatch, throttle, clock, core reset and drain). Its supply pins ``VDD``
and ``VSS`` are the M7 straps between the reserved stripes. The reserved
third of M7 is 20 of every 60 tracks, as stripes 1.28 um wide at a pitch of
3.84 um over the whole die, and the abstract shows them as obstructions. The
core's grid must join the M7 straps from M8.

A bank's pins are on M5 on its north and south edges, the credit manager's
on M4 and M5, and each partition's supply pins are its M6 straps. These views are for the top's own build and are not needed
to place the block in the core.

Clock latency
-------------

Inside the block the core clock reaches its registers 427 ps after the
``clk`` pin at SS, 304 ps at TT and 234 ps at FF, and the ring clock 60, 42
and 32 ps after ``ring_clk``. The port budgets in the Interface document
count from that mean arrival. The Liberty views count their arcs from the
``clk`` pin, so a timer that reads them includes the latency. If you balance
the core's clock tree by hand, drive the block's ``clk`` pin early by this
latency, so that the block's registers and the core's share one edge. The
figures are from the sign-off run of the base top (run 72).

Estimates
---------

Some figures rest on models that are not the silicon's:

- Every path through an SRAM uses the macro's single typical view at every
  corner, with a derate of 10%, so SRAM setup and hold are estimates.
- SRAM power is taken as 1.5 mW a macro, as the specification states it, so
  the power and IR drop of a bank and of the top are estimates.
- The top is timed on the partitions' timing views. Flat timing across the
  levels (``make project-checks``) times the netlists and parasitics of all
  levels together and checks those views.

Differences between the revisions
---------------------------------

The ECO revision has the same function, pins, outline, macros and clock
tree as the base. Its equivalence to the base's routed netlist is proved at
every level. It is timed with 10 ps of hold uncertainty in place of 5 ps and
a max transition of 65 ps in place of 80 ps, and it meets both. It holds more
hold buffers and a few resized cells, and the two SRAM clock buffers of each
bank are SLVT. Its LEF views have the base's pins, and their obstructions
differ only where nets were routed again. Its Liberty views and parasitics
differ. Use the base's views with the base revision and the
ECO's with the ECO revision, because each revision's timing is signed off
only with its own views. The figures of both are in the README.

Partition port budgets
======================

The partitions are hardened on their own, so each partition port gets a budget
that the top honours. The budgets follow the first top placement and stand in
each partition's constraints and sign-off configuration. They are external
delays at the partition's ports, counted from the mean clock arrival, so a
larger input delay or output delay is a tighter budget for the partition.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 26 20

   * - Partition
     - Ports
     - Dir
     - Path
     - Budget (ps)
   * - ``sb_credit``
     - ``disp_valid``, ``disp_class``, ``disp_rob_tag``
     - in
     - top pins through the north strip, no register
     - input 560
   * - ``sb_credit``
     - ``disp_throttle``
     - out
     - throttle register to the top's reset gate and the north pins
     - output 725
   * - ``sb_credit``
     - ``report_valid``, ``report_bank``
     - in
     - top's report register
     - input 350
   * - ``sb_credit``
     - ``return_valid``, ``return_epoch``, ``return_count``,
       ``return_atomic``
     - in
     - bank return register (E1), through the top with no register
     - input 800
   * - ``sb_credit``
     - ``order_valid``, ``order_epoch``, ``order_kind``, ``drain_epoch``,
       ``drain_epoch_closed``, ``oldest_valid``, ``oldest_rob_tag``
     - out
     - credit manager registers to the top's tagging logic, the banks and
       the register file
     - output 800, ``drain_epoch`` 900
   * - ``sb_credit``
     - ``store_reserve``, ``fence_reserve``, ``atomic_reserve``
     - in
     - top's register file
     - input 600
   * - ``sb_bank``
     - ``cmt_*``
     - in
     - top's per-bank output register
     - input 500
   * - ``sb_bank``
     - ``entry_freed``, ``entry_merged``, ``return_*``, ``parity_error``
     - out
     - bank registers to the top's counts, the credit manager and the
       register file
     - output 800, ``return_*`` 900
   * - ``sb_bank``
     - ``drain_valid``, ``drain_addr``, ``drain_data``, ``drain_mask``
     - out
     - drain output register through the south strip
     - output 600
   * - ``sb_bank``
     - ``drain_ready``, ``drain_ack``
     - in
     - south pins through the south strip
     - input 650
   * - ``sb_bank``
     - ``drain_epoch``, ``drain_epoch_closed``, ``drain_watermark``
     - in
     - credit manager and register file, registered at the bank's input
     - input 800, ``drain_watermark`` 600

For a path that passes through the top without a register, the partition's
budget is the top's pin budget plus the delay of the strip buffer and the
wire. For a path between two partitions, the cycle is split between the
driving partition, the top's wire and the receiving partition in proportion
to the delays of the first placement, and each partition keeps its share.
