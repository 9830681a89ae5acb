ECO A: validity after an Error message
======================================

ECO A adds the address and timestamp validity flags of each core (*Trace decoder specification*, Revision B).
``make eco-a`` applies ``eco/eco_a.patch`` on top of ECO B's sources, writes the edits from ECO B's routed netlist
with ``scripts/eco_a.py`` and runs the stage on ECO B's final layout. Its result is revision B. The figures below
are from the build of release 1.9 (4bd3c04). Release 2.0 made ECO A again on the repaired revision A, and its
counts and sign-off figures are in ``runs/release_2_0.rst``.

Control nets
------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Signal
     - Where the change goes in
   * - lane 0 and lane 1 keep masks of the bases
     - the sync input of ``_17606_``, ``_17605_`` and ``remap5270`` (lane 0) and of ``_18098_`` and ``_18231_``
       (lane 1) takes the address replace select
   * - timestamp replace select of each lane
     - every load of the lane's ``replace_timestamp`` register but its scan path moves to the new select (five
       loads in lane 0, four in lane 1)
   * - synchronized next state
     - the D pins of ``synchronized[0]`` to ``[3]`` and of lane 1's record SYNC bit take ``old & !clear``
   * - fields_over[1] of each field decoder
     - from ``_08835_`` (two field ends in beats 1 to 10), ``_08834_`` (an end in beats 1 to 9) and the
       aligner's mark registers; revision A's synthesis had dropped the register as unused
   * - two- and three-field type decodes of each lane
     - existing nets of the field decoders, for the TSTAMP-present bit

The sync bit of a lane also feeds the synchronized flag, so ``scripts/eco_a.py`` sorts every load of it by the
registers that it reaches: the loads that reach only the bases and the record address take the replace select,
those that reach the synchronized flag keep the sync bit, and a load that reached both would stop the script.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ECO A against ECO B
   * - cells added (84 gates, 12 flops, 10 buffers and 1 hold buffer of the repair)
     - 107
   * - cells removed, resized, moved
     - 0, 0, 0
   * - pins moved
     - 20
   * - nets rerouted
     - 419
   * - clock tree cells changed
     - 0

The flops are 8 validity flags, 2 TSTAMP-present bits and the 2 revived ``s3_over`` registers. The validity flags
hang on ``clknet_leaf_272_clk``, ``clknet_leaf_283_clk`` and ``clknet_leaf_283_clk_spare`` beside the state
registers; the field decoder bits on ``clknet_leaf_49_clk``, ``clknet_leaf_41_clk`` and ``clknet_leaf_204_clk``.
Ten join chain 4 and two chain 0, so the clk chains hold 478 to 492 flops (2.9% apart).

Revision B against revision A (``build/revb/record_reva.rst``): 143 cells added of the 150 allowed, 1 moved of
400, none removed or resized, 506 nets rerouted, the clock tree's cells unchanged.

Runs that failed
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What happened
     - Fix
   * - gates at the mean of their nets, smallest sizes
     - setup -0.72 ns: the Error decode sat 300 um from its inputs and drove lane 1's replace select through weak
       gates
     - decode beside the lane's registers, the rest beside lane 1's keep mask, setup repair that only sizes
   * - flags read through the one-hot core bits
     - setup -0.67 ns on ``timestamp[c][31]``: the core bits' nets were full, so the new loads went through an
       inverter pair of 1 ns; repair then added 35 buffers, 157 cells in all
     - the flags are read by the SRC bits, which have few loads; setup repair adds no buffers
   * - first proof
     - ``NOT-EQUIVALENT`` at frame 394 on ring 3's write data; suspect ``remap5270``, a gate that folds lane 0's
       keep mask with ``same_core`` and took the sync bit directly
     - every load of the sync bit sorted by the registers it reaches
   * - first clean proof
     - chain 1 cut after 74 flops: a moved inverter pair of ``replace_timestamp`` also carried the scan path
       (floorplan check and scan shift simulation)
     - a scan path behind a moved repeater goes back onto the register; the stage counts every scan flop on the
       chains
   * - first sign-off timing
     - setup -0.13 ns at the slow corner (stage +0.21 ns): TCODE and SRC registers of lane 0 drove 100 to
       130 fF of new wire to the state logic, 570 um away
     - address-field decode beside each lane's registers, and a strong copy of each SRC bit there

Timing
------

.. list-table:: Extracted timing of the stage (func, worst of slow and fast)
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Setup slack (ns)
     - Hold slack (ns)
   * - after ECO B
     - +1.385
     - +0.063
   * - after ECO A (revision B)
     - +0.427
     - +0.063

Sign-off of revision B reads +0.342 ns of setup slack at the slow corner and +0.054 ns of hold at the fast
corner, on revision A's worst hold path (README). Its worst setup path runs from lane 0's SRC register through
the flag read and lane 0's timestamp replace select into the timestamp adder of lane 1; the path from lane 0's
core bits through the Error decode into the data bases follows within 1 ps. In shift mode the new flops' resets
took the reset tree's slack from +0.66 to +0.49 ns. The equivalence tool proves revision B's netlist equal to the RTL patched with both
ECOs (``make eco-a-equiv``): ``Verdict: EQUIVALENT (exit 0)``.
