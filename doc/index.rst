==========
Chimney-SB
==========

Chimney-SB is the store buffer and memory-ordering credit manager of one
server core, built in ASAP7 at 800 MHz. It allocates store, fence and atomic
credits at dispatch, takes two committed stores a cycle, holds them in four
address-interleaved banks that merge stores to one 16-byte granule, and drains
one store a cycle into each L1 data-cache bank in the order that fences,
releases and atomics require.

Documents
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - What you find in it
   * - `Specification <spec.html>`_
     - how the block works: levels, clocks and resets, credits, ordering,
       commit, merging, drain, the register ring, pipelines, timing budgets,
       floorplan, clocking, power grid and scan
   * - `Interface <interface.html>`_
     - every port and ring register, the handshake rules, the behaviour at
       the ports in reset, and the outcome wherever requests meet
   * - `Design review <design_review.html>`_
     - the faults found in the plan, their fixes and the runs that cover them
   * - `Model checking <model.html>`_
     - the two protocol models, what they check and leave out, and what they
       found
   * - `Integration notes <integration.html>`_
     - what the core, the L1 banks and the ring master must provide, scan,
       the hand-off views and the partition port budgets

Start with the Specification if you are new to the block. If you are writing
a testbench, the Interface document is meant to be enough on its own.
