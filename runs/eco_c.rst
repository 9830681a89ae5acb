ECO C: overrun flags and a new ID in metal alone
================================================

ECO C adds the overrun flag of each core in ``STATUS`` [27:24] and reads ``ID`` as 0x5452_4402 (*Trace decoder
interface*, ECO C). It is made on the spared base's routed layout by the metal-only stage ``flow/eco_metal.tcl``
(``make lp-ecoc-route``), which reads the committed connection list ``eco/eco_c.eco``. ``scripts/eco_c.py`` writes
that list from the base's routed netlist and DEF (``make ecoc-list`` holds the committed list to what it writes):
it finds each control net by its function of named registers, takes spares from the clusters nearest the logic,
and passes over the spares of ``eco/eco_c_avoid.txt``. The RTL, model, bench and case changes are ``eco/eco_c.patch``
on the stepping's sources. The figures are from the build of the commit that the README names.

Mapping
-------

The patched RTL was synthesized (``make ecoc-synth``) and compared with the stepping's netlist: 4 registers
(``u_register_file.overrun[3:0]``), 13 gates for their next state and the read of ``response_data[27:24]``, and
the tie cells of ID bits 0 and 1. The list maps that difference onto the fabric:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Logic
     - Made of
     - Clusters
   * - Error of each core in each lane: valid, TCODE 8, SRC below 4, SRC[1:0]
     - per lane a nor4, a nor3 and an and4 on the S4 registers, four inverters for SRC[1:0] and both polarities,
       four nor2 core matches, four mux2 as AND
     - ``decoder0_*``, ``decoder1_*``
   * - set pulse of each core, both lanes
     - nor2 and inverter, then a buf_8 that drives the 500 to 700 um to the register file
     - ``state_*``
   * - flags: ``set | (flag & !(STATUS write & data[24 + c]) & !arm)``
     - a21oi, mux2 as AND, nor2 and inverter; the flag is a spare flop whose D moves off its tie
     - ``west_*``
   * - read: ``old | (STATUS read & flag)``
     - the read mux of each bit ends in a NAND whose output runs west on Metal5, so one NAND input X takes
       ``X & !(STATUS read & flag)`` through a mux2 beside the NAND; mux2 and inverter make the term beside the flag
     - ``west_*`` and the cluster nearest the NAND
   * - STATUS read select
     - the base's net, which has no room for four more loads, through a spare buf_4
     - ``west_*``
   * - ID bits 0 and 1
     - each bit's net moves from one tie cell of its pair to the other
     - (tie pairs)

The base's STATUS write decode and arm nets were found with room and taken as they are.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - ECO C against the spared base
   * - spares used (a21oi 4, and4 2, buf_4 1, buf_8 4, inv 20, mux2 20, nor2 16, nor3 2, nor4 2, scan flops 4)
     - 75 of 476
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - pins moved
     - 214
   * - nets touched
     - 153
   * - nets whose wire was removed and routed again (tie nets, the spares' new nets, the NAND inputs, the ID bits)
     - 120, none with a Via4 or Metal5 shape; 1,874 um of base wire, 13,923 um routed
   * - nets kept with a branch (the lanes' S4 registers, the decodes the base already had, the spare flops' outputs)
     - 33, 4,149 um of branches
   * - wire added
     - about 16.2 mm
   * - routing violations, antenna violations
     - 0, 0
   * - clock tree cells, sinks
     - unchanged

The stage's held report lists every removed net with its base shapes by layer and every branched net with its
branch pin; both are in ``build/lp_ecoc/layout/reports``. Five tie cells lose their last load and are left in
place, as any tie cell of a used spare.

Masks
-----

``make gds-lp-ecoc`` streams the ECO's DEF like the base's and compares the two GDS layer by layer
(``scripts/compare_gds.py``):

.. code-block:: text

   Via1.drawing         19/0       1566091    1566158    180      5.055  changed
   Via2.drawing         29/0        805197     805372    567     19.515  changed
   Metal3.drawing       30/0        816727     817786    393   2108.373  changed
   Via3.drawing         49/0        461128     461415    291     10.505  changed
   Metal4.drawing       50/0        136563     137125    143   1208.533  changed
   Via4.drawing         66/0        262474     262474      0      0.000  same
   Metal5.drawing       67/0         49909      49909      0      0.000  same
   TopVia1.drawing      125/0        54752      54752      0      0.000  same
   TopMetal1.drawing    126/0         9938       9938      0      0.000  same
   GDS layers changed: Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
   PASS no layer other than Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 changed

Six masks change: Metal2 to Metal4 and Via1 to Via3. Metal1, Cont and every layer below it, Via4, Metal5, TopVia1
and TopMetal1 are unchanged. Sign-off's frozen check holds the same against the base's routed DEF
(``base_layers``, ``clock_tree``, pins, pin order, outline and Via4, Metal5, TopVia1 and TopMetal1).

Runs that failed
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What happened
     - Fix
   * - the first stage, on the first spared base
     - stopped before routing: the lanes' S4 register nets, the read nets of ``response_data`` and the ID bits'
       nets had Metal5 and Via4 shapes, and the stage removed every touched net's wire
     - a net that only gains loads keeps its wire and gets a branch (``runs/metal_eco_branch_trial.rst``); the read
       goes through a NAND input instead of moving ``response_data``'s D; each ID pair is placed beside the gate
       that reads its bit, and the base was laid out again
   * - the list on the second spared base
     - the router found no access point to nine spare outputs (``DRT-0073``): other nets' wires, held in the
       scratch design, cover those pins
     - the nine spares are passed over (``eco/eco_c_avoid.txt``) and the list written again; the next stage run
       routed clean

Timing
------

Both layouts were signed off and recorded alone on clean clones of ea9efa7 (``SIGNOFF PASS``, 30 checks passed
each). Slack on extracted wires, worst path of each check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Spared base: setup, hold (ns)
     - ECO C: setup, hold (ns)
   * - func, slow
     - +1.062, +0.227
     - +0.962, +0.227
   * - func, fast
     - +2.841, +0.077
     - +2.839, +0.077
   * - shift, slow
     - +2.051, +0.227
     - +2.046, +0.227
   * - shift, fast
     - +5.295, +0.077
     - +5.293, +0.078

The ECO's worst setup path at slow runs from lane 0's SRC[0] register (``u_field_decoder0.decoded[129]``) through
the reconstruction into ``timestamp[1][31]``: ECO C's branch to the lane's SRC inverter adds wire to that register's
output (8 loads, 68 fF), which costs the path 0.10 ns, and it keeps +0.96 ns. The new paths through the set pulses,
which cross from the decoders to the register file through the spare buf_8 beside the state registers, have more. No hold
path changed by more than a picosecond, so no spare delay cell was needed. ECO C draws 36.243 mW on streaming
traffic against the base's 36.187 mW, the same static IR drop (0.027%), and 16.2 mm more wire.

Checks of the ECO's final netlist and layout
--------------------------------------------

* proof against ECO C's patched RTL (``make equiv-lp-ecoc``): ``Verdict: EQUIVALENT (exit 0)``
* scan shift through all nine chains, 484 and 485 flops on ``clk`` and 142 on ``ring_clk``, and the reset X check:
  both pass
* gated tree: register clock spread 0.142 ns at slow against the compact derivative's 0.221 ns
* spare slots beside the reconstruction's and the register file's flags: 13 and 24, 4 needed
* floorplan check with macros and TopMetal1 straps held to the compact derivative's: 67 passed
* views (``make views-lp-ecoc``): 234 of 234 abstract pins equal to the compact derivative's; clock to output at
  slow 2.01 to 2.59 ns on ``clk`` and 1.40 to 2.59 ns on ``ring_clk``
* bench, coverage and mutants on the patched RTL (sign-off): 16 of 16 runs, lines 100%, branches 99.7%, mutants
  29 of 30 and control 19 of 20, as the stepping; the one survivor of all is the stepping's proved mutant 9, and the
  control survivor is the stepping's mutant 101, whose analysis runs out of time with the ID's tie cells in place

Not checked
-----------

* The ECO's list avoids nine spares whose outputs the router could not reach; a later ECO routed the same way
  meets the same spares, and others may join them once more wire is held.
* The flags' outcome one or two cycles before an arm is decided by the state update, not by the record: such an
  Error's record can be in the new capture while its flag is clear (*Trace decoder interface*, ECO C).
