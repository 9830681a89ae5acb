ECO C: overrun flags and a new ID in metal alone
================================================

ECO C adds the overrun flag of each core in ``STATUS`` [27:24] and reads ``ID`` as 0x5452_4402 (*Trace decoder
interface*, ECO C). It is made on the spared base's routed layout by the metal-only stage ``flow/eco_metal.tcl``
(``make lp-ecoc-route``), which reads the committed connection list ``eco/eco_c.eco``. ``scripts/eco_c.py`` writes
that list from the base's routed netlist and DEF (``make ecoc-list`` holds the committed list to what it writes):
it finds each control net by its function of named registers, takes spares from the clusters nearest the logic,
takes taps only from nets whose base wiring has a segment that a branch can start from, and passes over the spares
of ``eco/eco_c_avoid.txt``. The RTL, model, bench and
case changes are ``eco/eco_c.patch`` on the stepping's sources. ECO C was made first on release 1.6's spared base and
made again in release 1.9 on the base laid out again (``runs/lp_closure.rst``); the figures below are those of
release 1.9, from the build of the working tree at 8d0aa10 and the recorded runs, with release 1.6's beside them.
Release 2.0 made it again on the repaired base, passing over one spare (``runs/release_2_0.rst``), and release 2.1
on that base after its route ECO, with the same connection list (``runs/release_2_1.rst``).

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
   :widths: 52 24 24

   * - Figure
     - ECO C, release 1.9
     - ECO C, release 1.6
   * - spares used (a21oi 4, and4 2, buf_4 1, buf_8 4, inv 20, mux2 20, nor2 16, nor3 2, nor4 2, scan flops 4)
     - 75 of 476
     - 75 of 476
   * - spares passed over for access
     - none
     - nine
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - pins moved; nets touched
     - 214; 150
     - 214; 153
   * - nets whose wire was removed and routed again, none with a Via4 or Metal5 shape
     - 44: 1,822 um of base wire, 10,530 um routed
     - 120: 1,874 um, 13,923 um
   * - nets kept with a branch
     - 33, 3,918 um of branches
     - 33, 4,149 um
   * - wire added
     - about 12.6 mm
     - about 16.2 mm
   * - routing violations, antenna violations
     - 0, 0
     - 0, 0
   * - clock tree cells, sinks
     - unchanged
     - unchanged

The stage's held report lists every removed net with its base shapes by layer and every branched net with its
branch pin; both are in ``build/lp_ecoc/layout/reports``. Tie cells that lose their last load are left in place, as
any tie cell of a used spare. While the new wires are routed, the outputs that were open in the base and stay open
are kept clear on Metal2, as in the base's route, so that the next change finds them free.

Masks
-----

``make gds-lp-ecoc`` streams the ECO's DEF like the base's and compares the two GDS layer by layer
(``scripts/compare_gds.py``):

.. code-block:: text

   Metal2.drawing       10/0       1898397    1898811    483    248.797  changed
   Via1.drawing         19/0       1566795    1566861    162      4.286  changed
   Via2.drawing         29/0        805369     805525    552     18.772  changed
   Metal3.drawing       30/0        816494     817467    404   1706.563  changed
   Via3.drawing         49/0        460626     460907    299     10.794  changed
   Metal4.drawing       50/0        134439     134963    146    954.550  changed
   Via4.drawing         66/0        261842     261842      0      0.000  same
   Metal5.drawing       67/0         49042      49042      0      0.000  same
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
   * - release 1.9, the first stage on the new base
     - one spacing violation between a held reset tree net and an obstruction over an ID tie cell's output, which
       the ECO opens when it moves the bit to the other cell of its pair
     - only outputs that were open in the base are kept clear; the next run routed clean

Timing
------

In release 1.9 both layouts were signed off on the working tree's build (``SIGNOFF PASS``, 31 checks each) and
recorded alone on a clean clone (``runs/lp_closure.rst``). Slack on extracted wires, worst path of each check, with
release 1.6's in brackets:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Spared base: setup, hold (ns)
     - ECO C: setup, hold (ns)
   * - func, slow
     - +1.157, +0.246 (+1.062, +0.227)
     - +0.909, +0.246 (+0.962, +0.227)
   * - func, fast
     - +2.847, +0.067 (+2.841, +0.077)
     - +2.843, +0.067 (+2.839, +0.077)
   * - shift, slow
     - +2.003, +0.246 (+2.051, +0.227)
     - +1.861, +0.246 (+2.046, +0.227)
   * - shift, fast
     - +5.307, +0.067 (+5.295, +0.077)
     - +5.233, +0.067 (+5.293, +0.078)

The ECO's worst setup path at slow now runs from ``u_register_file.frozen`` through the arm decode into ring 0's
``oldest[2]``: the four flags' next state takes the base's arm net (``_01924_``, an and2_2) as it is, and its four
new loads slow the decode, which keeps +0.909 ns, against +0.96 ns for release 1.6's worst ECO path, which ran from
lane 0's SRC register. In shift mode the new read terms of ``response_data[27:24]`` set the worst path
(``command_address[7]`` into ``response_data[25]``, +1.861 ns). No hold path changed by more than a picosecond, so
no spare delay cell was needed. ECO C draws 36.378 mW on streaming traffic against the base's 36.344 mW and 2.313 mW
between bursts against 2.309 mW, with the same static IR drop (0.053%).

Checks of the ECO's final netlist and layout
--------------------------------------------

* proof against ECO C's patched RTL (``make equiv-lp-ecoc``): ``Verdict: EQUIVALENT (exit 0)``
* scan shift through all nine chains, 484 and 485 flops on ``clk`` and 142 on ``ring_clk``, and the reset X check:
  both pass
* gated tree: register clock spread 0.203 ns at slow against the compact derivative's 0.221 ns
* spare slots beside the reconstruction's and the register file's flags: 12 and 24, 4 needed
* floorplan check with macros and TopMetal1 straps held to the compact derivative's: 67 passed
* spare access on ECO C's routed layout (``make check-lp-ecoc-spare-access``), for the 401 spares that it leaves
  unused: every one of their 1,302 pins reached under ECO C's wiring held, none covered (``PASS every spare pin
  reachable (401 spares, 1302 pins)``). On release 1.6's ECO C the same check finds 25 outputs without access, two
  of them under ECO C's own wires, and 8 inputs on a tie net that reaches Metal5.
* views (``make views-lp-ecoc``): 234 of 234 abstract pins equal to the compact derivative's and to release 1.6's
  ECO C; clock to output at slow 1.77 to 2.45 ns on ``clk`` and 1.36 to 2.04 ns on ``ring_clk``
* bench, coverage and mutants on the patched RTL (sign-off): 16 of 16 runs, every drawn mutant caught (100%) and
  control mutants 19 of 20 (95%); the control survivor is the stepping's mutant 101 (``runs/lp_closure.rst``)
* supply electromigration (``make check-em-lp_ecoc``): every wire and via within the limits at 52.0 mA judged

Not checked
-----------

* The flags' outcome one or two cycles before an arm is decided by the state update, not by the record: such an
  Error's record can be in the new capture while its flag is clear (*Trace decoder interface*, ECO C).
* The spare access check judges each spare alone, with only its own tie nets free; the wires that a later change
  adds for one spare can still cover another's pins, so the check must run again on that change's layout.
