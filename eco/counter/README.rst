==========================
Parity error counter ECO
==========================

The counter revision of Chimney-SB adds the register PARITY_ERROR_COUNT (ring address 0x08) to
the top's register file. The Specification and the Interface document describe its function.
It is built as a functional ECO on the routed top of the ECO revision, so that the top's closure
is kept. The partitions are the ECO revision's, unchanged, with their views and sign-off runs.

The base RTL and testbench stay as they are. The change is a set of patches in this folder, which
make applies to a copy of ``rtl/`` and ``tb/`` in ``build/counter/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``rtl.patch``
     - the counter and its input registers in ``sb_top_registers``
   * - ``tb.patch``
     - the reference model and the testbench's tests of the counter
   * - ``design.json``
     - the revision's design description, which names the patched copy and its tests
   * - ``mutants.toml``
     - a working configuration that draws mutants in the register file alone (not a sign-off)

Building it
===========

Build the ECO revision and its sign-off runs first (``make signoff`` does both). Then:

.. code-block:: sh

   make counter-eco
   signoff run signoff/sb_top_counter.toml -j 8
   make counter-project-checks

``make counter-eco`` patches the copy (``make counter-source``), synthesizes the patched top on
the ECO partitions' slow views (``make counter-synth``), finds the cones to copy
(``make counter-cones``) and runs the ECO stage on the ECO revision's routed top. Its files go to
``build/sb_top_counter/``: ``synth.v``, ``cones.tcl``, ``final.odb``, ``final.def``, ``final.v``
and ``final.gds``, the timing reports ``eco_before``, ``eco_placed``, ``eco_repair`` and
``eco_final``, and ``counter_bank0_parity_error.rpt`` with the paths through bank 0's
``parity_error`` pin. ``make counter-project-checks`` runs the scan shift through every chain of
the revision, the four-state run of the patched RTL, flat timing with the ECO's constraints
(with the paths from bank 0's pin), the targets that sign-off does not measure, and the figures
before and after the ECO.

Testbench runs
==============

The revision's bench is the base testbench with ``tb.patch`` applied. The reference model keeps
every history of the count that the ports allow, so a read is checked exactly outside the window
of a write and against each legal order inside it. The bench may hold twelve runs, and the
revision runs these:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Run
     - What it checks
   * - ``+test=workload``, ``ordering``, ``coalesce``, ``limits``, ``ring``, ``resets``
     - the base's directed runs, unchanged
   * - ``+test=counter``
     - errors on each bank, four in one cycle, held drains counted once, saturation at 255
   * - ``+test=counter_writes``
     - the subtract rule, the write-back of a value read, and four errors at 16 offsets around a
       write, with the cycle in which the write landed
   * - ``+test=counter_resets +ring_start_ns=1.3``
     - core and ring resets during accesses to the count, and a core reset that lasts from just
       after a read is performed until after its reply
   * - ``+test=random +seed=1``
     - the base's random run
   * - ``+test=counter_random +seed=2 +ring_start_ns=0.7``
     - random traffic with parity errors injected on random banks, random reads and writes of
       the count, saturation and both resets, after a sweep of four errors across the write's
       landing cycle
   * - ``+test=counter_random +seed=3 +ring_period_ns=10.004``
     - the same with a ring period of 10.004 ns, so that the ring clock's edges move along the
       core cycle through the run

``+ring_start_ns`` moves the ring clock's first edge (default 1.7 ns) and ``+ring_period_ns``
sets its period (default 10 ns). The values used keep every rising edge of the ring clock off
the core clock's rising edges, at 1.25 ns and at 1.110 ns. With a period that is a whole number
of core cycles, the start only moves the ring edges to another point of the core cycle.

The base has six random seeds. Seeds 4 to 6 gave way to the three directed counter runs, and
seeds 2 and 3 give way to the two ``counter_random`` runs, because the bench holds twelve runs
and the counter needs a random run at two more ring phases. Each ``counter_random`` run keeps the
random run's traffic, resets, pass-through frames and register accesses, so seed 1 stays as the
base's own random run. The twelve runs take about 12 s of simulation together, against the 40 s
that the bench is allowed, and every run also passes with ``+period_ns=1.110`` for the 900 MHz
grade.

Parity errors are injected with PARITY_INJECT. Commits are held while an arming write is in
flight, because an arming write in the cycle of a commit may apply to that commit or the next
one, and the model could not tell which store carries the error.

Each write to the count with errors inside its window prints the side of the write on which
they were counted, as the next read tells it, and each ``counter_random`` run ends with the
range of cycles in which its writes landed. At 1.25 ns with a 10 ns ring period a write lands
in the 12th core cycle after its window opens, whatever the ring clock's start. The 10.004 ns
period moves it between the 11th and the 12th, and at 1.110 ns it lands in the 13th or 14th of
63 or 64. The rest of the window is the acknowledge's way back, so no run sees a write land late
in its window.

Mutants in the counter
----------------------

The sign-off draw rarely falls in the counter, so ``mutants.toml`` keeps the partitions and the
top's other blocks as written and draws in ``sb_top_registers`` and the top's own glue logic:

.. code-block:: sh

   make counter-source
   signoff run eco/counter/mutants.toml --only mutants --seed 1 --out build/counter-mutants/1 -j 4

Use a new ``--out`` folder for each seed.

The stage
=========

``flow/lib/eco_cones.tcl`` reads the netlist synthesized from the patched RTL. A register that
the routed top lacks is new, and a register whose fan-in reads a new one is changed. For each of
them it writes the gates of its fan-in cone, back to registers, blocks and ports, to
``cones.tcl``. For this change that is the four input registers and eight count bits, the eight
bits of the read data register, and about 150 gates. A register whose logic changed without
reading a new register would not be found, and the equivalence check with the synthesized
netlist would then fail.

``flow/lib/functional_eco.tcl`` then works on the ECO revision's routed top, with the settings
of ``flow/sb_top/counter.tcl`` and the steps shared with the hold and slew ECO
(``flow/lib/eco_steps.tcl``):

#. The new registers are created as scan flops of their threshold voltage, on the clock net and
   scan enable of the nearest flop of the core clock. No clock buffer or clock gate is added,
   and the counter has no enable of its own.
#. Each cone's gates are copied under new names, with a new net for each gate output. A cone
   starts on the net of a register, block pin or port of the same name in the routed top, and
   takes the copy of that signal, through its repeaters, that lies nearest the register file.
#. The changed registers' data pins move to the new cones, and the gates that only fed the old
   ones are swept.
#. The new flops are stitched into the scan chain of the flop nearest them, after that flop. An
   even number of flops keeps the chain's polarity, and the chain must stay at 800 flops or
   fewer.
#. New cells start beside the register file in the east column and are legalized with every
   other cell locked. Nets whose pins changed, and the new nets, are timed on placement
   estimates, and every other net on the ECO revision's sign-off parasitics.
#. Clock nets that now miss 65 ps get a stronger driver in place, and slew, setup and hold are
   repaired with the ECO revision's margins. Slew and setup repair may not use the hold cells,
   which the top frees for hold repair alone.
#. The round is judged, the new cells legalized again, and only the touched nets are routed. The
   level is filled, written and streamed, and timed on the flow's extraction for comparison.

The stage stops with an error on any of the ECO round's conditions, and also if a start net is
missing from the routed top, if a new register has no scan twin, or if the chain would grow past
800 flops or be inverted.
