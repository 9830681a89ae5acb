ECO B: ring-overflow flags
==========================

ECO B adds the sticky overflow flag of each core behind ``STATUS`` [23:16] (*Trace decoder specification*,
Revision B). ``make eco-b`` applies ``eco/eco_b.patch`` to a copy of the sources, writes the edits from revision
A's routed netlist with ``scripts/eco_b.py`` and runs the stage ``flow/eco.tcl`` on revision A's final layout.
The figures below are from the build of release 1.9 (4bd3c04). Release 2.0 made ECO B again on the repaired
revision A, and its counts and sign-off figures are in ``runs/release_2_0.rst``.

Control nets
------------

``scripts/eco_b.py`` finds each net by its function of named registers, over every value of them:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Signal
     - Net in revision A
   * - any store and both stores of ring c (record bus registers)
     - ``_01872_``/``net2713``, ``_01856_``, ``_00672_``, ``_01963_``/``net2723``; ``_06277_``, ``_01858_``,
       ``_06321_``, ``_01966_`` (the least loaded copy of each)
   * - the ring's count reaching 512 after the stores (``full_next``)
     - ``_08412_`` (inverted, ring 0), ``_08496_``, ``_08596_``, ``_08733_``
   * - execute, write strobe (inverted), ``STATUS`` address
     - ``net2358``, ``_00687_``, ``_01938_``
   * - arm
     - ``_01953_``
   * - read data of ``STATUS`` bits 16 to 19
     - the D pins of ``response_data[16]`` to ``[19]``, which take ``old | (read of STATUS & flag)``

Each pulse is ``full_next & ((count[9] & any) | (count[0] & both))``, two gates a core. Each flag takes three
gates, and the read one more. The flags and their decode are placed beside the status registers.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Count
   * - cells added (27 gates, 4 flops, 5 buffers of the repair)
     - 36
   * - cells removed, resized
     - 0, 0
   * - cells moved (``load_slew4836`` of the reset tree, 1.92 um)
     - 1
   * - pins moved (the four read-data D pins)
     - 4
   * - nets rerouted
     - 88
   * - clock tree cells changed
     - 0

The four flops hang on ``clknet_leaf_98_clk``, a free-running leaf that had four loads, and join scan chain 4,
which goes from 478 to 482 flops. The repair buffered five nets that the new loads took over their limits.

Timing
------

.. list-table:: Extracted timing of the stage (func, worst of slow and fast)
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Setup slack (ns)
     - Hold slack (ns)
   * - revision A
     - +1.384
     - +0.063
   * - after ECO B
     - +1.385
     - +0.063

The equivalence tool proves the ECO B netlist equal to the RTL patched with ECO B (``make eco-b-equiv``):
``Verdict: EQUIVALENT (exit 0)``.
