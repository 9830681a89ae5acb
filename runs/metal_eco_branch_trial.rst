Metal-only ECO stage: branch trial on the spared base
=====================================================

ECO C adds loads to the S4 register outputs of both field decoders (``decoded[140]`` valid, ``[138:133]`` TCODE,
``[132:129]`` SRC), some of which run to the reconstruction on Metal5. The stage used to remove every touched
net's wire and route it again on Metal2 to Metal4, so it stopped on those nets. A net that only gains loads now
keeps its whole base wiring, and only a branch from that wiring to each new pin is routed. The mechanism is
described in ``runs/metal_eco_trial.rst`` (Branches). Nets that lose a pin are removed and routed again as before,
with the stop on held-layer shapes.

Trial
-----

``eco/metal_branch_trial.eco`` connects inputs A, B and C of the spare nor4 ``spare_decoder0_0_21`` to
``u_field_decoder0.decoded[138]``, ``[137]`` and ``[132]``, and its output to the input of the spare inverter
``spare_decoder0_0_4`` on a new net. In this base ``decoded[132]`` has two Via4 and one Metal5 shape, and
``[138]`` and ``[137]`` have none. The two tie nets that the spare inputs leave are routed again.

.. code-block:: sh

   make eco-metal gds-eco-metal eco-metal-selftest METAL_ECO_START=build/spared/trace_decoder.odb \
     METAL_ECO_LIST=eco/metal_branch_trial.eco METAL_ECO_DIR=build/branch_trial METAL_ECO_NAME=branch_trial

From the stage's report, before and after routing:

.. code-block:: text

   Wiring removed
   spare_decoder0_0_low_6                                0  Metal2 11 Metal3 5 Via1 9 Via2 4
   eco_trial_flag                                        0
   spare_decoder0_0_low_0                                0  Metal2 10 Metal3 12 Via1 9 Via2 10

   Wiring kept with a branch
   u_field_decoder0.decoded\[138\]   eco_branch_1   0  Metal3 ( 781200 224600 ) ( 791280 224800 ), spare_decoder0_0_21/A
   u_field_decoder0.decoded\[137\]   eco_branch_2   0  Metal3 ( 782160 224180 ) ( 785520 224380 ), spare_decoder0_0_21/B
   u_field_decoder0.decoded\[132\]   eco_branch_3   3  Metal3 ( 765360 225860 ) ( 774960 226060 ), spare_decoder0_0_21/C

   BRANCHED u_field_decoder0.decoded\[132\]: 22 of 22 base shapes kept, new shapes Metal2 11 Metal3 2 Via1 1 Via2 1
   COMPARE ... 21897 nets, 5 touched nets changed, 3 of them branched, 1 new, 0 other nets changed, 0 other differences
   TIMING branch_trial wns 1.182 tns 0.00 hold 0.067 antennas 0 drc 0 limits 0

.. list-table:: Branches after routing
   :header-rows: 1

   * - Net
     - Base wire (um)
     - Branch (um)
     - Branch layers
   * - ``u_field_decoder0.decoded[138]``
     - 73.0
     - 85.6
     - Metal2 to Metal4
   * - ``u_field_decoder0.decoded[137]``
     - 129.5
     - 84.8
     - Metal2 to Metal4
   * - ``u_field_decoder0.decoded[132]``
     - 160.6
     - 71.9
     - Metal2, Metal3

.. list-table:: Trial against the base
   :header-rows: 1

   * - Figure
     - Base
     - After the trial
   * - routing violations, whole layout (the router's check)
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - other nets whose DEF lines differ
     -
     - 0 of 21,897
   * - cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - nets rerouted (frozen check)
     -
     - 6
   * - setup slack, extracted, func, worst of slow and fast
     - +1.182 ns
     - +1.182 ns
   * - hold slack
     - +0.067 ns
     - +0.067 ns
   * - run time of the stage at four threads
     -
     - 24 s

The GDS comparison finds Metal2, Via1, Via2, Metal3, Via3 and Metal4 changed in four windows, and every other
layer equal, Via4 and Metal5 included. Sign-off's frozen check, with a scratch configuration outside the
repository as in the first trial, passed 9 of 9 items in 62 s.

Checks that must fail
~~~~~~~~~~~~~~~~~~~~~

``make eco-metal-selftest`` now also gives the DEF comparison two bad copies of the trial's result. Both are
rejected, as are the three earlier cases:

* ``branched net u_field_decoder0.decoded\[138\] lost 1 base shapes, first patch Metal2 at (779900, 224745,
  780100, 225265)``
* ``branched net u_field_decoder0.decoded\[138\] has new shapes on Metal5``

The splice's check that a branch reaches its pin failed as it should on a pin file with one box moved by 50 um.

Failures met
------------

We tried three ways of joining the branch to the held wiring before the one kept:

* A two-pin branch net from the new pin to the nearest base pin, with the net held under its own name. The router
  found no access point on that base pin (DRT-0073), because the held Via1 on it belongs to another net there.
* The same, with the base wiring held under the branch net's name. Access was still refused, so held special
  wiring shuts a pin even for its own net. Giving the branch every base pin made the router try to route the whole
  net, since it does not take special wiring as a connection.
* The branch net ending on a pin that covers a whole base segment. The pin then touched the net's vias at the
  segment's ends (6 shorts) and left their pads below the minimum area (5 violations on Metal3). Holding the
  segment's ends and keeping the pin 0.3 um clear of them cleared both.

Not checked
-----------

* Every branch in the trial ended on Metal3. A net whose only segments with room lie on a held layer stops the
  stage with ``no segment ... with room for a branch``, and has not been met.
* A via's pad is taken as 0.4 um square when the pin's clearance is worked out. The router's check on the whole
  layout is what proves the clearance.
* No proof or simulation was run on the trial, which changes the function only through spare cells whose outputs
  drive nothing.
