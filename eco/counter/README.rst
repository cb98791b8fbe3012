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
