Metal-only ECO stage: trial on the low-power stepping
=====================================================

The metal-only stage (``flow/eco_metal.tcl``, ``make eco-metal``) applies a connection list to a routed layout and
routes the touched nets again on Metal2 to Metal4, with Metal1 for pin access. No cell is added, moved, resized or
removed, and Cont and every layer below it, Via4, Metal5, TopVia1 and TopMetal1 stay as in the base, so a change
needs new masks for Metal1 to Metal4 and Via1 to Via3 only. We tried it on release 1.5's routed layout of the
low-power stepping. That layout has no spare cells, so the trial list moves pins of existing cells in a way that
keeps the function.

The stage
---------

The stage runs as one session of the layout tool, which clears its design twice:

* The base ``.odb`` is read and the list applied. Ties and the reset tree are ``dont_touch``, so the mark is lifted
  for each move and set again after it. Every touched net must keep exactly one driver, and a net that gains a load
  may have no more than the fanout limit of 8.
* A touched net that only gains loads keeps its base wiring, and only a branch to its new pins is routed (see
  *Branches* below). Every other touched net loses its whole wire. ``scripts/hold_nets.py`` counts that wire by
  layer in the base DEF and stops the stage if any shape lies on a held layer, because the new route on Metal2 to
  Metal4 could not put it back. Such a net must keep its pins, or the tap must come from a buffered copy.
* The same script writes a scratch DEF in which every other routed net is a special net, with its segments,
  patches and vias as special wiring. The router treats special wiring as fixed, so it routes the touched nets
  alone and moves no other wire.
* The scratch DEF is routed (global route, antenna repair with metal jumpers only, detailed route on Metal2 to
  Metal4). Antenna or routing violations on the new wires, or any cell the router adds, stop the stage. A net
  whose antenna cannot be cured on these layers must be split with a spare buffer in the list.
* ``scripts/splice_nets.py`` copies the touched nets' wiring into the patched DEF, which the base ``.odb`` wrote
  with those nets unwired. It checks that each net has the same connections in both and no new shape on a held
  layer.
* The spliced DEF is read with the libraries. Antennas and design rules are checked on the whole layout, the
  ``.odb``, ``.def`` and ``.v`` are written, and ``scripts/compare_def.py`` requires every line outside the touched
  nets to equal the base's (cells, fill, pins, supply wiring and every other net's wire). The result is then timed
  on extracted wires in the functional mode at the slow and fast corners, and slew, load and fanout are judged on
  the touched nets' pins.

``make gds-eco-metal`` streams the base DEF and the result alike with ``scripts/stream_gds.py`` and compares them
layer by layer with ``scripts/compare_gds.py``. Only ``METAL_ECO_LAYERS`` (Metal1 to Metal4 and Via1 to Via3) may
change. The comparison reads the cells below the top once and compares the flat layers only inside the boxes where
top-level wires or placements differ.

Branches
~~~~~~~~

A net is branched when no base pin leaves it and it gains at least one, so its driver stays. In the scratch DEF
the net keeps its base pins and is held like any other net, but for one segment on Metal2 to Metal4 near the new
pins. The middle of that segment, at least 1 um long and 0.3 um clear of the net's other shapes on its layer,
becomes a pin of a branch net (``eco_branch_N``) that also takes the new pins. The router then routes the branch
net alone. The segment's two ends stay held, each 1 um long at least, so that the via pads they join keep their
area. The gaps of 0.3 um beside the pin are too narrow for another net's wire.

``scripts/splice_nets.py`` adds the branch's wiring to the net's base wiring as further ``NEW`` statements. It
checks that the branch reaches its pin and has no shape on a held layer. ``scripts/compare_def.py`` then requires
every base shape of a branched net to be present in the result, and new shapes on Metal1 to Metal4 and Via1 to
Via3 alone. The held-layer stop therefore applies only to nets that lose a pin, and a net with Via4 and Metal5
wire can take a new load.

The stage's ``_held.rpt`` lists, before routing, the nets whose wire is removed (with their shapes by layer) and
the branched nets (with the branch pin and the new pins). ``_nets.rpt`` gives each branch's length after
routing.

Connection list
~~~~~~~~~~~~~~~

One statement a line, ``#`` to the end of a line is a comment. Names are written as the DEF writes them
(``u_register_file.response_data\[10\]$_DFF_P_``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Statement
     - Effect
   * - ``net NAME``
     - makes a new net, which a later ``connect`` joins
   * - ``connect INSTANCE PIN NET``
     - the pin leaves its net, if it has one, and joins NET
   * - ``disconnect INSTANCE PIN``
     - the pin leaves its net

A spare's input moves from its tie net to a functional net with ``connect``, and a functional pin moves to the
spare's output net the same way. Both nets of every move are touched.

Use
~~~

.. code-block:: sh

   make eco-metal gds-eco-metal eco-metal-selftest METAL_ECO_START=build/base/trace_decoder.odb \
     METAL_ECO_LIST=eco/metal_trial.eco METAL_ECO_DIR=build/eco_metal_trial METAL_ECO_NAME=metal_trial

``METAL_ECO_START`` names the base ``.odb``, with its ``.def`` beside it. The held layers come from
``metal_eco_held_layers`` in ``flow/settings.tcl`` unless ``ECO_HELD_LAYERS`` is set, and the routing layers from
``metal_eco_layers``. The stage takes four threads.

Trial
-----

``eco/metal_trial.eco`` swaps the inputs of two commutative gates, the OR ``_25746_`` in front of
``u_register_file.ready_seen_low`` and the XOR ``_16824_`` in front of ``u_reconstruction.out0[53]``, and moves the
reset pin of ``u_register_file.response_data[10]`` from its tie-high cell to the neighbouring one. That makes five
pin moves on six nets, none of which has wire on a held layer. The first tie cell is left without a load.

.. list-table:: Trial against the base
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base
     - After the trial
   * - wire of the six touched nets
     - 165.8 um
     - 165.8 um
   * - other nets whose DEF lines differ
     -
     - 0 of 21,691
   * - cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 6
   * - routing violations, whole layout
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - setup slack, extracted, func, worst of slow and fast
     - +0.856 ns
     - +0.856 ns
   * - hold slack
     - +0.072 ns
     - +0.072 ns
   * - run time at four threads
     -
     - 25 s

Of the 25 s, holding the other nets in the scratch DEF took 8 s, routing 5 s, the splice 2 s, the checks and the
DEF comparison 5 s, and extraction and timing 3 s. From the stage's log:

.. code-block:: text

   HELD _00019_                                               0  Metal2 6 Metal3 5 Via1 4 Via2 5
   HOLD 21683 nets as special wiring, 6 left to route
   COMPARE ... 21697 nets, 6 touched nets changed, 0 new, 0 other nets changed, 0 other differences
   TIMING metal_trial wns 0.856 tns 0.00 hold 0.072 antennas 0 drc 0 limits 0

The GDS comparison (``build/eco_metal_trial/gds/layers.rpt``, 38 s) finds four layers changed. Counts are flat
shapes, and the XOR is taken inside the seven boxes of change. Metal1 keeps its geometry because the Via1 that went
lay inside a pin.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 14 14

   * - Layer
     - Base shapes
     - Result shapes
     - XOR shapes
     - XOR um2
     - Changed
   * - Metal2.drawing
     - 1,893,006
     - 1,893,003
     - 20
     - 11.005
     - yes
   * - Via1.drawing
     - 1,564,842
     - 1,564,841
     - 1
     - 0.036
     - yes
   * - Via2.drawing
     - 804,185
     - 804,184
     - 19
     - 0.686
     - yes
   * - Metal3.drawing
     - 815,185
     - 815,185
     - 10
     - 4.401
     - yes
   * - Cont, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
     - 4,329,531, 461,354, 136,685, 262,457, 50,134, 54,752, 9,938
     - the same
     - 0
     - 0
     - no

Sign-off's frozen check was run on the trial with a scratch configuration outside the repository, which includes
the stepping's limits, names the trial's DEF and GDS, and holds ``base_layers``, ``clock_tree``, ``pins``,
``pin_order`` and ``outline`` and the layers Via4, Metal5, TopVia1 and TopMetal1 against the base DEF. It passed
9 of 9 items in 60 s (``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted`` 6).

Checks that must fail
~~~~~~~~~~~~~~~~~~~~~

``make eco-metal-selftest`` gives each check a bad input. All three are rejected:

* The stage with a list that disconnects a pin of the first net with Metal5 wire stops before routing:
  ``net _00006_ has 21 shapes on held layers in the base (Via4 6, Metal5 15)``.
* The DEF comparison of the trial's DEF with one wire of ``_00001_`` moved by 0.48 um fails on that net.
* The GDS comparison of the trial's GDS with one box added on Metal5 fails on Metal5.drawing.

The load check failed as it should in the reach trials below, on a ``sg13g2_buf_1`` that drove 0.315 pF against its
limit of 0.300 pF.

Failures met
------------

Routing the changed nets in the loaded database with the router capped at Metal4 (incremental global route and
detailed route) routed anew every net that had wire above Metal4, 2,918 of the stepping's 21,697 nets, and left
19,327 violations after 29 s. The frozen check failed ``layer/Via4`` and ``layer/Metal5`` with 2,918 changes each.
With Metal5 allowed, the trial's nets routed without moving a neighbour, but nothing kept Metal5 out of their new
wires. We therefore hold every other net as special wiring in a scratch design.

Made special inside the database, the held wiring could not be written to a DEF, and the DEF reader refuses it as
well, because 1,728 router patches in the stepping are odd in both width and height and a special box needs one
even side. The scratch DEF draws each such patch as two overlapping boxes one unit narrower. Net by net, the held
special wiring then equals the base's 420,239 wire shapes, but for those patches.

Reach of a tap
--------------

To learn what the fabric must offer, we moved one input each to nets further away, in the same base (throw-away
lists, not committed). Every route closed without a violation or an antenna fault.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Move
     - Tap net's wire after (um)
     - Layers of that wire
     - Stage setup slack (ns)
   * - XOR input to a net 100 um east
     - 105
     - Metal2, Metal3
     - +0.341
   * - XOR input to a net 300 um east
     - 341
     - Metal2 to Metal4
     - +0.856
   * - XOR input to a net 300 um north
     - 316
     - Metal2 to Metal4
     - +0.204
   * - XOR input to a net 600 um east
     - 669
     - Metal2 to Metal4
     - +0.856
   * - scan flop D (0.226 um2 gate) to a net 600 um east
     - 727
     - Metal2 to Metal4
     - +0.856
   * - same D to a net 700 um east and 700 um north
     - 1,372
     - Metal2 to Metal4
     - +0.856 (3.685 on that path)
   * - inverter input, corner to corner
     - 2,176
     - Metal2 to Metal4
     - -13.16, load limit failed

New wire loads its driver with about 0.14 fF/um (0.198 pF for 1.37 mm). A ``sg13g2_buf_1`` drove that in 0.97 ns
at the slow corner with a 1.25 ns slew, and the x1 cells' limit of 0.3 pF is reached near 2 mm.

What the real ECO needs
-----------------------

* Every net that loses a pin must be free of Via4 and Metal5. That is each net whose load moves to a spare
  output, and the tie net a spare input leaves. A tap net that only gains spare inputs is branched and may have
  such wire (``runs/metal_eco_branch_trial.rst``). In the stepping 2,918 of 21,697 nets (13.4%) have such wire.
  Their median wire is 264 um against 21 um for the others, and of the 17,746 nets with less than 100 um of wire
  only 257 (1.4%) have any.
* Routing reach is not the limit on Metal2 to Metal4. Timing and load are. By the 1.37 mm figure above, a tap
  300 um from an x1 spare adds some 0.2 to 0.3 ns, and 2 mm reaches the load limit. Spares within 300 um of their
  taps, or x2 and x4 spares for longer taps, leave margin.
* A tie cell that loses its last load is left in place without a load. The lead should confirm whether sign-off's
  structure check accepts that, or keep one load on each tie net.

Not checked
-----------

* The antenna repair on Metal2 to Metal4 has not met a violation in any trial, so the jumper repair and the
  stage's stop on an antenna fault are untested on a real fault.
* The held clock nets keep their shapes in the scratch design but not their non-default rule, so the router spaces
  new wire from them by the default rule. The check on the whole layout after the splice passed in every trial, but
  a tap beside a clock trunk relies on that check.
* Only the frozen check of sign-off ran on the trial. No proof or simulation was run, since the trial keeps the
  function by construction.
* A GDS comparison where the change covers the whole die is slow. On the capped-router result it had not finished
  after 25 minutes and was stopped, so the flat comparison covers small changes only.
* The real connection list on the spared base has not been run.
