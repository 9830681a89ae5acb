Low-power stepping closure
==========================

The low-power stepping is revision B's function with 64 clock gates (54 of them new) and load enables, laid out in
the compact derivative's die, pins and straps (the specification, Low-power stepping). Two attempts were laid out.
The first met every bar at global route except overflow, routed clean and missed only the shift-mode reset bound;
the second added the reset's own tree and closed. The figures below come from unrecorded sign-off runs of each
layout in the working tree, from the stage logs and from ``scripts/congestion_map.py`` and
``scripts/gate_tree.tcl``.

.. image:: ../doc/layout_lp.png
   :width: 600

The picture is ``make lp-picture``, and ``make lp-unit-picture`` gives the placement by unit:

.. image:: ../doc/placement_units_lp.png
   :width: 600

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Attempt 1
     - Attempt 2
     - Compact derivative
   * - settings on top of the compact derivative's
     - core kept, rows under straps kept to 1.26 um, spare slot groups on the free-running flags
     - as attempt 1, with the reset's own tree and shift-mode repair at global route
     - 
   * - synthesized cells, registers, clock gates
     - 16,686, 3,986, 64
     - as attempt 1
     - 17,035, 3,985, 10
   * - utilization by the plan's definition
     - 58.5%
     - 58.5%
     - 58.6%
   * - clock tree on clk: buffers, leaf buffers, wire
     - 782, 591, 103.6 mm
     - 779, 588, 101.5 mm
     - 492 leaf buffers, 62.7 mm
   * - clock latency at slow by the tree builder
     - 1.89 to 1.97 ns
     - 1.70 to 1.83 ns
     - 1.31 to 1.39 ns
   * - register clock spread at slow (``scripts/gate_tree.tcl``)
     - 0.140 ns
     - 0.175 ns
     - 0.221 ns
   * - SRAM clock lead at slow (tree stage)
     - 0.57 to 0.69 ns
     - 0.75 to 0.76 ns
     - 0.47 to 0.53 ns
   * - setup at slow after global placement (ideal clocks, before the reset tree)
     - -0.119 ns, core reset recovery into ring 3's read registers
     - -0.119 ns, the same path
     - +0.796 ns
   * - setup at slow after global route, hold
     - +1.110 ns, +0.100 ns
     - +0.994 ns, +0.097 ns
     - +1.386 ns, +0.100 ns
   * - overflow at the last global route
     - 986 tracks on 619 edges, 703 in core 2's channel
     - 954 tracks on 637 edges, 647 in core 2's channel
     - 104 tracks on 92 edges, 36 in core 3's channel
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
   * - sign-off slack, func at slow
     - +1.076 ns setup
     - +0.639 ns setup, ``msg_mark[1]`` into the input register's gate
     - +1.195 ns
   * - sign-off slack, shift at slow
     - recovery -0.179 ns (8 endpoints), setup -0.121 ns into ``u_pipeline_gate``
     - +1.855 ns setup, +2.664 ns recovery
     - +0.541 ns
   * - hold at fast and slow
     - +0.055 ns, +0.169 ns
     - +0.067 ns, +0.186 ns, into the banks' data pins
     - +0.080 ns, +0.223 ns
   * - IR drop, VDD and VSS
     - 
     - 0.027%, 0.025%
     - 0.028%, 0.037%
   * - power on streaming traffic, between bursts
     - 36.66 mW, 1.92 mW
     - 36.44 mW, 2.12 mW
     - 54.46 mW, 30.32 mW

Attempt 1 overflowed 986 tracks at global route, against the compact derivative's 104, and the bar at global route
let it through only because its detailed route finished with no violation. The extra overflow sits in the channel
of core 2, which the placer fills with core 2's ring and most of the drain, and comes with a tree that has 60% more
clock wire: each gate's subtree reaches flops spread over its unit, and the subtrees are balanced against the free
flops below the gates. The grid generator's warnings fell from the compact derivative's 368 to 264: the 104 where a
VSS strap met the rows of core 2's channel are gone, and the 264 from the banks' Metal4 stripes to straps that
cover only a sliver of them stay, since the banks cannot stand on the strap pitch in this die.

The first sign-off run of attempt 1 failed only the shift mode at slow (besides the GDS, which had not been
written, and the record):

::

   fail recovery/shift/slow_1p08V_125C: -0.17854 ns (at least 0), rst_n to
        u_reconstruction.ownership[0][16]$_DFF_PP0_/RESET_B; 8 of 3837 endpoints miss, by 1.416 ns in all
   fail setup/shift/slow_1p08V_125C: -0.12124 ns (at least 0), rst_n to u_pipeline_gate.u_cell/GATE;
        1 of 8606 endpoints miss, by 0.1212 ns in all

Every clock gate's enable takes the core reset, so in shift mode ``rst_n`` now reaches 64 enables besides the
flops through the test-mode multiplexer, within one core period. The 175 MHz grade met the same bound with the
reset's own tree and shift-mode repair at global route, and attempt 2 takes both settings. Its reset tree has 566
buffers in nine levels, and both modes pass at every corner. Its sign-off run in the working tree passed every
check but the record (30 checks), with 3,986 flops on nine chains and the bench, coverage, gate-level runs,
mutants, proof, DRC and LVS as in the recorded run below.

The worst setup path at slow is now ``msg_mark[1]`` into the input register's gate (+0.64 ns). The input budget
counts from the mean register arrival, and that gate is clocked 0.66 ns before it, at the root of its own
subtree; the plan had put the margin of this enable at about 2 ns.

Synthesis kept the 64 instantiated gates and inferred none, since the gate cell is on the don't-use list of the
synthesis script (``tools/README.rst``).

Gated clock tree
----------------

``make check-lp-gate-tree`` measures the registers' clock arrivals at slow on the final layout. With the gates, 3,747
of the 3,844 flops on ``clk`` are gated, and their arrivals spread over 0.175 ns, against 0.221 ns in the compact
derivative, which the check takes as its limit (it failed as it should with a limit of 0.1 ns). Each gate sees the
clock 0.46 to 0.80 ns ahead of the mean register arrival, the depth of its own subtree, which is the time its
enable loses. The three gates on ``ring_clk`` lead the core clock's mean by 1.7 ns, which only reflects the shorter
tree of that clock.

Spare slots
-----------

The spare slot check counts free-running leaves beside the flags that keep their clock: 11 slots on 3 leaves beside
the reconstruction's flags and 16 on 4 leaves beside the register file's, against 4 needed for each ECO.

Surviving mutant
----------------

Sign-off's mutant check on the patched RTL caught 29 of 30 drawn mutants and 20 of 20 in control logic (two
replaced as proved equivalent). The survivor is

::

   survivor 9 (all): build/lp/src/rtl/trace_decoder.sv:66: bit 1 of a constant inverted in
   'msg_mark != {BEATS{MARK_IDLE}}', in the logic of beat_clock_enable (Yosys's $ne, pin B, bit 1 of 8)

The mutant loads the input data register on cycles of four idle beats, which nothing reads, and skips the load on
marks ``8'hA8``: one beat followed by three idle beats, which ends any open message as malformed, so that beat's
data reaches no slot. The sign-off's own proof did not finish within its minute, and a plain proof of the mutant's
netlist against the patched RTL stopped undecided after 20 min 42 s, since the two designs' data registers hold
different values in states that nothing reads. ``make mutant-proof-lp`` gives the checker a relation that says
where those registers agree (wherever they are read), and the checker proves the relation and the equivalence
(exit 0, 2 min 18 s at four threads from ``make mutant-proof-lp``). The same set-up finds a difference for the constant's bit 0 inverted
(``8'hAB``, at ``rec_data[39]``) and for the enable held low (at ``rec_data[1]``). The mutant changes no output,
so no test can catch it; it stays a survivor of the sign-off's count.

Control survivor in the register ring
-------------------------------------

The release 1.6 sign-off runs of the stepping and of ECO C caught 19 of 20 control mutants. Both leave the same one:

::

   101,control,survived,,build/lp/src/rtl/register_ring.sv:107: u_register_ring.frame_ignored is never reset

In that mutant the flop of ``frame_ignored`` keeps its ``shift_clk`` and its enable but has no clear. The flag is read
only by ``command_taken``, and only while ``frame_length`` is 41. ``frame_length`` leaves 0 only at a ``ring_clk``
edge with ``frame_sample`` high, which is a frame start. The shift gate's enable (``!ring_rst_n || frame_sample``) is
high for that edge, so ``shift_clk`` has an edge as well and both flops load ``state != IDLE``. Neither loads again
until ``frame_length`` is back at 0, and a ring reset clears ``frame_length``. Wherever ``command_taken`` can be true
the two flags are therefore equal. Sign-off's own proof cuts instances out and sets clock gates aside, so
``shift_clk`` is free there and a frame can start with no edge on it. That proof reported a difference in frame 45.
The block cannot produce such a run, because ``shift_clk`` comes only from ``u_shift_gate``.

We proved the mutant on the smallest unit that holds it. ``lp/register_ring_unit.sv`` wires ``register_ring`` to its
three ``ring_clk`` gates as the stepping's top does, and the ring's outputs are the only way the flag reaches a pin.
ECO C's ``register_ring.sv`` and its gate wiring are the stepping's, and the target runs on both copies. The mutant is
the one sign-off draws: ``frame_ignored`` moves to a flop of its own on ``shift_clk`` with no reset. The proof holds
``ring_rst_n`` and ``core_rst_n`` low for four ``ring_clk`` ticks and then leaves them free, so a ring reset can
assert in the middle of a frame or a response, and ``scan_en`` is held at 0. Every power-up of the mutant's netlist
must act as one of the unmutated RTL. The checker found the invariant by itself, with no relation file.

::

   make mutant-proof-lp-ring EQUIV_THREADS=4 SYNTH_THREADS=4
   make mutant-proof-lp-ring-selftest EQUIV_THREADS=4 SYNTH_THREADS=4

.. list-table::
   :header-rows: 1

   * - Run
     - Mutant
     - Verdict
     - Time
   * - ``mutant-proof-lp-ring``, stepping
     - ``frame_ignored`` never reset
     - EQUIVALENT (exit 0)
     - 30 s
   * - ``mutant-proof-lp-ring``, ECO C
     - ``frame_ignored`` never reset
     - EQUIVALENT (exit 0)
     - 26 s
   * - self-test
     - ``frame_ignored`` held at 0
     - NOT-EQUIVALENT (exit 1) at ``command_data[11]``
     - 2 s
   * - self-test
     - command register cleared by the ring reset
     - NOT-EQUIVALENT (exit 1) at ``command_address[2]``
     - 3 s
   * - ``mutant-proof-lp-ring`` given ``frame_ignored`` held at 0
     - both copies
     - NOT-EQUIVALENT (exit 1) twice, make fails
     - 5 s
   * - by hand, ``register_ring`` alone
     - ``frame_ignored`` never reset, gated clocks free
     - INCONCLUSIVE (exit 2)
     - 79 s

The whole target took 59 s at four threads, synthesis of each mutant under a second. The command register's clear is
a difference that only a second reset shows, since the unmutated register has no reset and may power up at 0. Its
trace asserts ``ring_rst_n`` in the fifth ``ring_clk`` cycle and again in the 47th, after a frame, which shows that
the proof takes the ring reset as free after the first one.

.. list-table::
   :header-rows: 1

   * - Control mutant 101
     - Release 1.6
     - Now
   * - sign-off's count, stepping and ECO C
     - survived (19 of 20)
     - survived (19 of 20)
   * - proof
     - whole block undecided after 900 s
     - register ring unit equivalent, both copies

The sign-off count does not change, because the mutant changes no output and no test can catch it.

Not checked by this proof:

- glitches on clocks and resets (``control_rule: off``)
- a reset edge between two clock phases, since the checker changes inputs only at the phases
- scan mode, since ``scan_en`` is held at 0
- the reset synchronizers in front of the unit. The unit takes both resets from free inputs, which covers every
  waveform that the synchronizers can give.

Not done
--------

- No post-route repair stage was needed: attempt 2 routed clean with positive slack in both modes.
- The congestion bar at global route (104 tracks) was not met by either attempt; both were let through by their
  clean detailed routes.

Release 1.9: the spared base laid out again
===========================================

The spared base of release 1.6 is laid out again in the same die, pins, macro places and straps, so that its global
route overflow comes down and every spare stays reachable in metal. Attempts are judged at global placement and
global route; each is recorded here before the next one starts.

Baseline
--------

Release 1.6's spared base was built again to global route from a clean clone of release 1.8 (``make
lp-global-route`` on 8bc02db, 8 threads), before any setting changed. Its tree stage, global route and DEFs are
byte for byte those of the release 1.8 sign-off build. ``make lp-congestion-first`` (``flow/congestion_probe.tcl``)
routes the tree stage's layout once more as the global route stage first does, at revision A's layer adjustments,
and writes the report by edge and the route guides that the stage itself does not keep.

Two overflow figures come out of the global route stage, and earlier records mixed them. The router's table after
its first route gives the total that runs/lp_spares.rst records as 814 tracks. The stage then repairs timing and
routes the changed nets again, and its congestion report, which ``make lp-congestion`` and the compact derivative's
and deep-ring derivative's records count (usage above capacity), holds 604 tracks. The compact derivative's 104
tracks are of the second kind; at its first route it has 593 (672 in the router's table).

.. list-table::
   :header-rows: 1

   * - Overflow (tracks above capacity)
     - Spared base, first route
     - Spared base, end of the stage
     - Compact derivative, first route
     - Compact derivative, end of the stage
   * - in all (router's table)
     - 774 (814)
     - 604 (612)
     - 593 (672)
     - 104 (106)
   * - channel of core 0, 1, 2, 3
     - 4, 281, 356, 19
     - 2, 243, 292, 4
     - 35, 34, 139, 239
     - 2, 10, 35, 36
   * - between cores
     - 9
     - 5
     - 8
     - 0
   * - over the banks
     - 12
     - 8
     - 1
     - 1
   * - logic band
     - 93
     - 50
     - 137
     - 20

Of the base's overflowing edges 621 of 632 run vertically, and in core 1's and core 2's channels 234 of 294 and 206
of 372 tracks lie in the lowest 200 um, the channel's mouth onto the band. The route guides of the first route
(``scripts/channel_demand.py``) give the vertical demand in each channel by kind of net:

::

   Vertical guide length in each channel, mm (Metal2, Metal4)
   Channel                   all              data   data, wide rule             clock  clock, wide rule        reset tree
   spared base
   channel of core 0       106.3              86.4               0.0              10.9               0.4               8.6
   channel of core 1       134.0             112.7               0.0              11.9               1.6               7.8
   channel of core 2       142.3             121.2               0.0              10.1               2.8               8.2
   channel of core 3       111.1              92.1               0.0               9.4               1.8               7.8
   compact derivative
   channel of core 0       101.4              93.6               0.0               7.6               0.1               0.0
   channel of core 1       106.4              96.9               0.0               8.1               1.5               0.0
   channel of core 2       132.7             126.0               0.0               6.5               0.2               0.0
   channel of core 3       121.6             113.6               0.0               6.9               1.2               0.0

The compact derivative's reset is buffered by repair and counts as data there. Against it, core 1's channel of the
base carries 28 mm more (16 mm data, 5 mm clock, 8 mm of the reset's own tree) and core 2's 10 mm more (6 mm clock
and 8 mm reset tree, 5 mm less data).

.. list-table::
   :header-rows: 1

   * - Figure
     - Spared base (release 1.6)
     - Compact derivative
     - Release 1.5's stepping
   * - clock tree on ``clk``: buffers, leaf buffers, wire
     - 925, 614, 102.3 mm
     - 594, 492, 62.7 mm
     - 782, 591, 103.6 mm
   * - clock tree on ``ring_clk``: buffers, leaf buffers, wire
     - 28, 24, 2.9 mm
     - 21, 18, 2.1 mm
     - 
   * - clock nets under the tree's wide rule
     - 117
     - 21
     - 
   * - latency and skew at slow by the tree builder
     - 1.297 to 1.374 ns, 77 ps
     - 1.308 to 1.391 ns, 83 ps
     - 1.89 to 1.97 ns
   * - setup at slow and hold after the tree
     - +1.311 ns, +0.100 ns
     - +1.334 ns, +0.101 ns
     - 
   * - setup at slow and hold after global route
     - +1.147 ns, +0.101 ns
     - +1.386 ns, +0.100 ns
     - +1.110 ns, +0.100 ns

Release 1.5's column is its first attempt, from the records above. Each of the 64 gates starts a subtree of its own
under the wide rule, and the gates of the rings, the drain, the output words, the bus and the record builder reach
flops over 600 to 1,000 um of half perimeter: each ring's write and read gates drive 126 to 130 flops over the
whole 740 um height of its channel, beside the free-running leaves of the same flops' neighbours.

Trials
------

Before the attempts, the stages from global placement to global route ran on the base's netlist in a scratch
folder with one change at a time, 8 threads; the specification (Spared base laid out again) gives their reasons.
Counts are tracks above capacity at revision A's adjustments; the register clock spread is ``scripts/gate_tree.tcl``
on the global route database with placement-estimated wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - First route
     - End of stage (core 1, core 2)
     - Setup at global route
     - Clock wire, leaf buffers
     - Spread
   * - base, placer seed 1 (released)
     - 774
     - 604 (243, 292)
     - +1.147 ns
     - 102.3 mm, 614
     - 0.103 ns
   * - base, seeds 3 and 4
     - 1,116, 1,174
     - 1,091 (281, 509), 1,142 (323, 553)
     - +0.926, +1.387 ns
     - 102.7, 104.2 mm
     - 
   * - base, seed 2
     - stopped in the tree stage (no tree net puts core 2's banks 0.3 to 0.8 ns early)
     - 
     - 
     - 
     - 
   * - cells kept out of the lowest 100 um of each channel
     - 954
     - 711 (394, 194)
     - +0.851 ns
     - 114.1 mm, 670
     - 
   * - a gate copy for each group of flops within 150 um and 64 flops (357 copies)
     - 943
     - 767 (312, 364)
     - +0.640 ns
     - 93.2 mm, 721
     - 
   * - each gate at its flops' centroid
     - 613
     - 525 (255, 227)
     - +0.830 ns
     - 103.3 mm, 606
     - 
   * - placement density 0.70, 0.66
     - 945, 1,019
     - 498 (125, 276), 494 (204, 194)
     - +1.080, +1.103 ns
     - 111.7, 116.6 mm
     - 
   * - drain registers held in the band; with the output port's too
     - 3,393, 4,365
     - 3,160, 4,361
     - +0.803, +0.508 ns
     - 
     - 
   * - routability ratio 0.9 (seed 1)
     - 450
     - 287 (141, 115)
     - +0.867 ns
     - 104.0 mm, 578
     - 
   * - ratio 0.9, seeds 2, 3, 4
     - 897, 741, 958
     - 517 (227, 254), 720 (235, 293), 616 (252, 328)
     - +0.960, +0.972, +1.090 ns
     - 101.1 to 102.2 mm
     - 
   * - ratio 0.8
     - 810
     - 415 (187, 188)
     - +0.790 ns
     - 104.0 mm, 660
     - 
   * - ratio 0.9, gates at centroid, no wide rule below gates
     - 685
     - 450 (211, 192)
     - +0.800 ns
     - 105.4 mm, 611
     - 
   * - ratio 0.9, no wide rule below gates (same placement as ratio 0.9)
     - 419
     - 267 (124, 108)
     - +0.893 ns
     - 104.0 mm, 578
     - 0.316 ns
   * - as above, the builder's tree repair after the tree, setup aim 1.15 ns
     - 411
     - 265 (141, 104)
     - +1.278 ns
     - 104.0 mm, 578
     - 0.296 ns
   * - as above without the tree repair, skew limit 0.10 ns
     - 585
     - 423 (187, 193)
     - +0.740 ns
     - 105.0 mm, 648
     - 0.115 ns
   * - as above, setup aim 1.15 ns
     - 585
     - 423 (199, 184)
     - +1.231 ns
     - 105.0 mm, 648
     - 
   * - as above, placement density 0.80, 0.85
     - 936, 1,315
     - 468 (185, 211), 775 (188, 405)
     - +1.220, +1.488 ns
     - 97.8, 96.1 mm
     - 

   * - ratio 0.9, skew limit 0.10 ns, setup aim 1.0 ns, spare outputs kept clear in the detailed route; no wide
       rule below the gates
     - 585
     - 414 (198, 173)
     - +1.342 ns
     - 105.0 mm, 648
     - 
   * - the same with the builder's wide rule kept (attempt 1's settings)
     - 585
     - 424 (197, 197)
     - +1.225 ns
     - 105.0 mm, 648
     - 0.143 ns routed

The seeds were set through the placer's own option in the scratch copy of the scripts; the flow keeps the default
seed. The last two rows were routed. Without the wide rule below the gates (only 8 nets lost it on this tree) the
detailed route left one violation and 44 antenna violations, and final setup and hold were +1.100 and +0.064 ns;
with the rule kept the route was clean, with +1.194 and +0.075 ns, the registers' clock spread 0.143 ns on extracted
wires, and the spare access check reached all 476 spares' 1,528 pins. The last row has the settings that attempt 1
takes, and so shows what it should give.

Attempts
--------

The attempts were fixed before the first (*Trace decoder specification*, Spared base laid out again). Each ran the
stepping's stages on a build of the working tree at the commit named, 8 threads, and is recorded here before the
next starts. Overflow is counted at revision A's adjustments at the end of the global route stage (``make
lp-congestion``), with the first route (``make lp-congestion-first``) beside it; the spread is the gate tree script's
on the global route database with placement-estimated wires. Each picture is the global route DEF by unit.

Attempt 1 (e2e5f10 with 8d4e57f): routability ratio 0.9, tree skew limit 0.10 ns, split from 95% (no net reached
it), setup aim 1.0 ns at global route, open spare outputs and ID tie sides kept clear on Metal2 in the detailed
route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Bar
   * - overflow at the end of the stage, in all (router's figure)
     - 424 (427)
     - 325
   * - channel of core 0, 1, 2, 3
     - 1, 197, 197, 2
     - 108 each
   * - between cores, over the banks, logic band
     - 2, 3, 22
     - 
   * - first route, in all; channels of cores 1 and 2
     - 627 (647); 267, 261
     - 
   * - vertical demand, channels of cores 0 to 3
     - 103.1, 137.9, 143.5, 108.9 mm (clock 12.1, 15.0, 13.2, 11.2)
     - 
   * - clock tree on ``clk``: buffers, leaf buffers, wire, latency at slow
     - 993, 648, 105.0 mm, 1.715 to 1.801 ns
     - 
   * - setup at slow after global placement, the tree, global route
     - +0.972, +1.080, +1.225 ns
     - +0.947 ns at global route
   * - hold after global route
     - +0.101 ns
     - -0.099 ns
   * - register clock spread at global route; input register's gate lead
     - 0.115 ns; 0.519 ns
     - 0.221 ns

.. image:: lp_attempts/attempt_1.png
   :width: 600

Setup, hold and spread meet their bars; the overflow misses both, with the two middle channels at 197 tracks each.
In core 2's channel the ring and the drain fill the whole height, and in core 1's the output port and the record
builder take its lower half. The routed trial of these settings (Trials, last row) reached every spare pin and met
the spread on extracted wires.

Attempt 2 (5947633): attempt 1 with the routability ratio at 0.85, since with the tighter tree the
wires added after placement come to about 17% of a middle channel's vertical demand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2
     - Attempt 1
     - Bar
   * - overflow at the end of the stage, in all (router's figure)
     - 287 (287)
     - 424 (427)
     - 325
   * - channel of core 0, 1, 2, 3
     - 0, 89, 155, 5
     - 1, 197, 197, 2
     - 108 each
   * - between cores, over the banks, logic band
     - 3, 11, 24
     - 2, 3, 22
     - 
   * - first route, in all; channels of cores 1 and 2
     - 702 (805); 202, 298
     - 627 (647); 267, 261
     - 
   * - vertical demand, channels of cores 0 to 3
     - 103.7, 136.3, 142.6, 111.2 mm (clock 12.0, 12.8, 13.0, 11.4)
     - 103.1, 137.9, 143.5, 108.9 mm
     - 
   * - clock tree on ``clk``: buffers, leaf buffers, wire, latency at slow
     - 947, 610, 101.7 mm, 1.205 to 1.326 ns
     - 993, 648, 105.0 mm, 1.715 to 1.801 ns
     - 
   * - setup at slow after global placement, the tree, global route
     - +0.957, +0.996, +1.222 ns
     - +0.972, +1.080, +1.225 ns
     - +0.947 ns at global route
   * - hold after global route
     - +0.100 ns
     - +0.101 ns
     - -0.099 ns
   * - register clock spread at global route; input register's gate lead
     - 0.151 ns; 0.466 ns
     - 0.115 ns; 0.519 ns
     - 0.221 ns

.. image:: lp_attempts/attempt_2.png
   :width: 600

The total and core 1's channel now meet their bars; core 2's channel misses by 47 tracks, most of them (113) in its
lowest 200 um. The tree came out 0.5 ns shallower, with 38 fewer leaf buffers, and the spread stays within
the check.

Attempt 3 (8510d88): attempt 2 with a tree skew limit of 0.14 ns. On attempt 2's placement the limit
does not bind: at 0.10 and at 0.14 ns the builder makes the same tree (skew 120.5 ps, 610 leaf buffers, 101.7 mm),
and it reports that a limit of about 200 ps would leave room. Every figure of attempt 2 repeats, and so does the
picture, so none is committed for this attempt. Attempt 2's limit of 0.10 ns goes on.

The spared base goes on with attempt 2. Its one miss is core 2's channel, at 155 tracks against 108. That channel
holds the drain: 145 of its 156 registers sit at 340 to 767 um up the channel, beside the heights of the banks'
read pins, so that each ring's read bits reach them across the banks on Metal5, and the collection's 512 inputs
and its logic land there. Holding the drain's registers in the band sends all 512 bits down the four channels to
the band and took the count to 3,160 tracks (Trials), and the drain's structure is the stepping's RTL, which this
layout does not change.

The routed base
---------------

Attempt 2's layout was routed and checked on the build of the working tree (4d7bb26 and later, whose layouts
are those of the commits named). Its first detailed route, with obstructions over the whole of each open spare
output, left one minimum-area violation on a tie net beside a nor2's output and 48 antenna violations. The
obstructions now cover only the output's rectangles that stand 0.4 um clear of the cell's other signal pins, and a
route that breaks the antenna rules is repaired and routed again: the route then ended with no violation, after one
antenna round that added one diode. ``make check-lp`` passed every check.

.. list-table::
   :header-rows: 1

   * - Figure
     - New spared base
     - Release 1.6's
     - Bar
   * - overflow at the end of global route, in all; worst channel
     - 287; 155 (core 2)
     - 604; 292 (core 2)
     - 325; 108
   * - setup at slow and hold at global route
     - +1.222 ns, +0.100 ns
     - +1.147 ns, +0.101 ns
     - +0.947 ns, -0.099 ns
   * - detailed route: violations, antenna violations
     - 0, 0
     - 0, 0
     - 
   * - placed cells, spare and tie cells among them
     - 22,062, 624
     - 21,709, 624
     - 
   * - clock tree on ``clk``: buffers, leaf buffers; clock wire, all clocks, routed
     - 947, 610; 111.3 mm
     - 925, 614; 112.6 mm
     - 
   * - register clock spread at slow, extracted (``make check-lp-gate-tree``)
     - 0.199 ns
     - 0.139 ns
     - 0.221 ns
   * - input register's gate lead
     - 0.466 ns (global route)
     - 0.628 ns
     - 
   * - SRAM clocks ahead of the mean register arrival at slow
     - 0.423 to 0.552 ns
     - 0.572 to 0.665 ns
     - 0.3 to 0.8 ns
   * - spare slots beside the reconstruction's and the register file's flags
     - 12, 24
     - 13, 24
     - 4 each
   * - spare pins reached under held wiring (``make check-lp-spare-access``)
     - 1,528 of 1,528 (476 spares)
     - 1,497 of 1,528: 23 outputs covered, 8 inputs on a tie net with Metal5
     - all
   * - proof of the final netlist against the stepping's patched RTL
     - ``EQUIVALENT (exit 0)``
     - ``EQUIVALENT (exit 0)``
     - 

The spare check, its self-test, the floorplan check with its self-test (macros and TopMetal1 straps held to the
compact derivative's, utilization 58.5%), the SRAM clock and spare slot checks, scan shift through nine chains of
484 and 485 flops on ``clk`` and 142 on ``ring_clk`` and the reset X check all passed, and the spare access
self-test rejected a copy with one spare's output, and one with one spare's input, covered. The floorplan DEF's
digest is release 1.6's, so the die, pins, rows, keep-outs and grid below the routing are unchanged.

Sign-off
~~~~~~~~

``signoff run signoff/trace_decoder_lp.toml`` on the working tree's build gave ``SIGNOFF PASS`` (31 passed), and both
between-burst runs passed their lock, power, IR and goals. The run was then recorded alone on a clean clone of dc60269
(``--record``, 14 jobs), whose layouts have the working build's digests: ``SIGNOFF PASS trace_decoder_lp: 30
passed; not applicable: rebuilt, levels, faults, record``, with the same figures, which ``runs/signoff.csv`` now
holds.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - New spared base
     - Release 1.6's
     - Bar
   * - setup at slow, func and shift
     - +1.157 ns, +2.003 ns
     - +1.062 ns, +2.051 ns
     - +0.86 ns, +1.85 ns
   * - hold at fast and at slow
     - +0.067 ns, +0.246 ns
     - +0.077 ns, +0.227 ns
     - +0.05 ns at fast
   * - static IR drop, VDD and VSS
     - 0.053%, 0.024%
     - 0.021%, 0.027%
     - 3%, 1% kept by the block
   * - power on streaming traffic
     - 36.344 mW
     - 36.187 mW
     - 36.19 mW
   * - power between bursts
     - 2.309 mW
     - 2.156 mW
     - 2.16 mW
   * - clock network on streaming traffic
     - 4.968 mW
     - 4.888 mW
     - 
   * - wire length
     - 1,585,015 um
     - 1,590,530 um
     - 

Both power bars are missed. Between bursts the whole difference, 0.151 mW, is in the clock buffers, which draw
1.318 mW against 1.167 mW: the tree has 21 more buffers, and the swelled placement and the tighter skew limit give
the free-running part above the gates, which runs between bursts, more buffer and wire. Gates, flops and every other
cell draw within 3 uW of release 1.6's. On streaming traffic the clock network draws 0.08 mW more and the logic 0.08
mW more (``scripts/power_breakdown.py``: combinational +0.10 mW and signal nets +0.19 mW, the tree's nets -0.11 mW),
most of it in the aligner (72 more cells, +0.17 mW) and the record builder (+0.11 mW), where the setup aim at global
route added buffers and the swelling spread the cells. The worst VDD drop, 0.63 mV, lies in core 1's channel at
(463, 552) um.

Clock nets
~~~~~~~~~~

At the tree stage the estimate gave 84.5% of the narrow wire's figure to the highest net (the first net below the
drain data gate), under the 95% that would split it. On the sign-off parasitics (``make clock-rms``):

::

   fast corner, 1.32 V
   rank  net                driver               cell          C pF    I_rms mA       narrowest wire   DC limit mA  share
   1     clknet_0__00544_   clkbuf_0__00544_/X   sg13g2_buf_8  0.1941  0.4831         0.20 um          0.60         80.5%
   2     clknet_0__00539_   clkbuf_0__00539_/X   sg13g2_buf_8  0.1859  0.4461         0.20 um          0.60         74.3%
   3     clknet_0__00545_   clkbuf_0__00545_/X   sg13g2_buf_8  0.1572  0.4083         0.20 um          0.60         68.1%
   37    clknet_4_2__f_clk  clkbuf_4_2__f_clk/Y  sg13g2_inv_8  0.0853  0.2447-0.3019  0.20 um          0.60         40.8-50.3%
   102   clknet_0_clk       clkbuf_0_clk/Y       sg13g2_inv_4  0.0866  0.2166         0.20 um          0.60         36.1%

No clock net's upper figure reaches its narrowest wire's DC figure. ``clknet_4_2__f_clk`` and three leaf nets
(``clknet_leaf_5_clk``, ``_7_``, ``_9_``) feed the SRAM clock gates; the highest of them is at 50%. Release 1.6's base,
on its own sign-off parasitics, had its highest net at 85.2% (the upper net that fed two SRAM clock gates).

Abstract
~~~~~~~~

``make views-lp`` and ``make views-lp-ecoc`` hold the new abstracts' pins to the compact derivative's (234 of 234).
Against release 1.6's own abstracts, built by ``make views-lp views-lp-ecoc`` on a clean clone of release 1.8:

::

   $ python3 scripts/check_views.py --views build/lp/views --design trace_decoder --pin-edges \
       --reference-lef <release 1.8 clone>/build/lp/views/trace_decoder.lef
   pins: 234 of 234 match .../lp/views/trace_decoder.lef
   pin edges: 232 pins of 232 on their edges of build/lp/views/trace_decoder.pins
   PASS: every view reads, carries every port and is fastest at the fast corner, the pin file places every port and
   the abstract's pins are those of the reference
   (ECO C's: the same, 234 of 234)

Not met
~~~~~~~

- Core 2's channel overflows 155 tracks at the end of global route against the bar of 108, after three attempts;
  the cause is the drain's place (Attempt 3 above).
- Streaming power is 36.344 mW against release 1.6's 36.187 mW, and between bursts 2.309 mW against 2.156 mW, for
  the causes above. Both stay far inside the stepping's limits (46.0 and 15.0 mW).

Release 2.0: the spared base on the repaired netlist
====================================================

The repaired RTL adds three flops to the register ring and changes two gates, and the stepping's netlist, laid out
with release 1.9's settings, came out with 752 tracks of overflow, a register clock spread of 0.198 ns against the
compact derivative's new 0.171 ns, and the drain's group 162 um from a full spare cluster against 150 um. Each figure
below is from the working build at 8 threads (``make lp-congestion``, ``make check-lp-gate-tree``, ``make
check-lp-spares``), with the global route stage's shift-mode repair skipped where shift mode meets (6e2036c), which
alone took the count to 726.

Clock spread
------------

With 64 gates the builder leaves whole gated subtrees ahead of the mean register arrival: on the routed base the
field decoder's ``u_field2_gate1`` and the aligner's state gate reach their registers 0.10 ns early, the program
base gates 0.07 to 0.08 ns early, while the latest registers (``ownership`` of cores 0 and 1) are 0.10 ns late.
The builder's own option for balancing levels behind gates changes nothing here.

.. list-table::
   :header-rows: 1

   * - Trial
     - Spread (limit 0.171 ns)
     - Cause
   * - a buffer in front of each gate or free leaf more than 0.07 ns early, at the tree stage
     - 0.339 ns
     - leaves that drive the bank clock gates were counted as registers and delayed, and repair at global route
       sized the tree again afterwards
   * - the same, 0.10 ns
     - 0.283 ns
     - as above
   * - at global route after repair, bank clock gates left out, 0.08 ns
     - 0.180 ns
     - the gates that were early only on the routed wires were not caught
   * - at global route, 0.05 ns, a branch left alone when the buffer would take it past the latest register
     - 0.129 ns
     - kept (``clock_early_bound``)

The step is ``delay_early_branches`` in ``flow/common.tcl``, run in the global route stage before hold repair and off
unless a layout sets the bound. Every later change of the placement moves the tree, so the branches it delays differ
from layout to layout: on the kept layout below it delayed two free-running leaves (5 registers) and no gate, and
that layout's tree (661 leaf buffers, 105.2 mm of wire, skew 77 ps by the builder) spreads its registers over
0.157 ns.

Drain and spare clusters
------------------------

The drain's 156 registers fill core 2's channel from 340 to 770 um, where the channel is too full for a cluster
window within reach of their centre. Anchoring core 2's channel clusters on the drain as well left the group at
162 um (one window 104 um off), and one cluster of the drain's own at 152 um (115 um off). Two clusters of the
drain's own, each on half of its registers by place, bring it to 79 to 110 um. They add 32 spares and 10 tie cells
(508 spares in 22 clusters).

Overflow
--------

.. list-table::
   :header-rows: 1

   * - Attempt (with the spread and drain changes unless said)
     - Overflow, in all (router's figure)
     - Core 1's and core 2's channels
     - Setup at global route
     - Cause
   * - routability ratio 0.85, as released
     - 766 (delay step alone), 1,218 (with the drain clusters)
     - 282, 597
     - +1.111 ns
     - core 2's channel carries 152 mm of vertical demand at the first route against release 1.9's 143 mm, most of
       it data into and out of the drain
   * - 1: ratio 0.80
     - 598 (without the drain clusters), 701 (kept)
     - 233, 411
     - +1.374 ns
     - the placer swells the channels' cells further; core 2's channel still carries the drain's 128 output bits
       down to the band
   * - 2: ratio 0.80, core 1's and core 2's channels held to 70% of cells during global placement
     - 589
     - 8, 446
     - +1.373 ns
     - core 1's channel clears; core 2's channel is at 55% of cells and still overflows, so its demand is wire
       passing through, not cells; the spread rose to 0.199 ns. Core 1's channel held alone sent 848 tracks into
       core 2's
   * - 3: the drain's 128 data registers held half in core 2's channel and half in core 3's
     - 5,237 (boxes at the banks' mid height), 7,500 (full height)
     - 1,686, 1,407
     - +0.429 ns
     - the collection's logic stays between the two halves, and every channel fills with its wires
   * - placement without timing weights (ratio 0.80)
     - 1,845
     - 799, 787
     - +1.088 ns
     - the reconstruction's and drain's paths stretch across the band

Attempt 1 is kept. Its overflow misses the bar of 325 tracks and core 2's channel the bar of 108, and both stay
listed with this figure: the cause is the drain's place in core 2's channel, as in release 1.9, where one draw of
the same settings gave 287 tracks and three others 517 to 720.

ECO C on the new base
---------------------

The list was written again from the new base. Its generator now passes over a spare flop whose output net offers
no segment for a branch (``spare_west_1_27`` and ``spare_west_2_28`` on the trial layouts), so the avoid list no
longer names ``spare_west_2_27``. On the kept base the metal-only route left one short between VSS and the branch
to ``spare_decoder0_0_21``'s inputs on Metal3, and the avoid list now names that spare. ECO C takes 75 spares and
passes over one.

.. list-table::
   :header-rows: 1

   * - Figure (working build)
     - Kept base
     - Release 2.0's first layout
     - Bar
   * - overflow at the end of global route; core 1, core 2
     - 701; 233, 411
     - 752; 272, 429
     - 325; 108
   * - setup at slow at global route; hold
     - +1.374 ns; +0.100 ns
     - +1.211 ns at sign-off
     - +0.947 ns
   * - register clock spread at slow, extracted; with ECO C
     - 0.157 ns; 0.169 ns
     - 0.198 ns; 0.198 ns
     - 0.171 ns (compact derivative)
   * - the drain's mean distance to a full cluster, routed; before the tree
     - 110 um; 110 um
     - 162 um; 162 um
     - 150 um
   * - spare pins reachable; after ECO C
     - 1,634 of 508 spares; 1,408 of 433 spares
     - 1,528 of 476; 1,302 of 401
     - all

Shift mode at sign-off: the route ECO
-------------------------------------

The release run of 96622b8 gave the kept base +1.473 ns of setup at slow in shift mode, against the bar of +1.85 ns
(plan, Spared base laid out again, Estimates), where release 1.9's base had +2.003 ns. In shift mode every clocked
path but two kinds has a 40 ns period: the register crossings and the paths from ``rst_n`` and ``ring_rst_n`` keep
their bound of one core period, 7.14 ns, so the shift figure is the worst of these. On the run's slow parasitics
1,531 endpoints were under +1.85 ns, in three groups::

   u_register_file.response_data[3]/D         1.473   crossing, command_address[1] through the read multiplexer
   u_held_gate.u_cell/GATE                     1.543   rst_n through the test-mode multiplexer into a gate enable
   u_reconstruction.data_base[0][23]/RESET_B   1.659   rst_n through the test-mode multiplexer and the reset tree
   g_ring[3].u_ring.record_count[9]/D          1.768   crossing, command_address[7] through the command decode

* ``rst_n``. The pin's net was buffered at placement as one net with the core reset synchronizer's flops at the
  west end (x 122 um) and the synchronizer's test-mode multiplexer, which stands 287 um above the pin at x 689 um.
  Its buffers ran 430 um west to the flops and then back east and north to the multiplexer, 1.16 ns from the pin
  to the multiplexer's input, 0.61 ns of it in the last four buffers. Every flop's reset and every clock gate's
  enable in shift mode lies behind that multiplexer, so all of them shared the loss.
* The response register's inputs. The register stands beside the register ring at the west end, and 19 of its 32
  inputs come from ``nand4_1`` gates of the read multiplexer 170 to 360 um away. Bit 3's gate drove 68 fF with a
  1.24 ns slew, 1.17 ns of delay and 0.62 ns of setup time at the flop.
* The decode of the command into ring 3's counters and pointers, a chain of 19 gates and inverters across the
  band.

The global routes had given these paths 0.13 ns (``record_count[9]``) to more than 0.6 ns (``response_data[3]``)
more than sign-off's parasitics, so repair at global route, aiming at +1.0 ns, left them alone.

The fix is a scripted ECO on the detailed route's layout, in the ECO stage (``flow/eco.tcl``) with the edits of
``lp/route_eco.tcl``, before the final stage writes the layout out (``final_start``):

* ``rst_n`` reaches the multiplexer through a buffer of its own on the pin's net, and the four buffers of the old
  branch are removed. The edit finds the multiplexer as the ``mux2`` behind ``test_mode`` that ``rst_n`` reaches
  through buffers, and the branch as the buffers in front of it that drive nothing else.
* Each response register input whose wire is over 150 um long and driven by a single-strength gate gets a buffer
  beside the gate.
* The stage then repairs in shift mode against the one-period bound less 2.2 ns (``eco_shift_margin``), with no
  cell moves, no buffer removal, no down-sizing and no change of the clock tree. Sized cells find new sites,
  their nets are routed again, and the open spare outputs keep their obstructions while the stage routes.

Three trials on the same detailed route, each read on sign-off's parasitics (``signoff run ... --only
parasitics,slack`` on a build folder that held the trial's DEF):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at slow, shift; func (ns)
     - Hold at fast (ns)
     - Cells changed
   * - reset branch and repair with buffer removal and down-sizing; the response buffers' query missed the
       register's escaped names
     - +2.257; +1.252
     - +0.074
     - 381 sized, 45 buffers added, 60 removed, 192 moved
   * - the same with the response buffers and no buffer removal
     - +2.619; +1.237
     - +0.076
     - 402 sized, 16 buffers added, 76 moved
   * - the same with no down-sizing (kept)
     - +2.330; +1.314
     - +0.073
     - 114 sized, 79 moved

Down-sizing took about 0.07 ns from the functional worst path (the field decoder into the timestamp) in the first
two trials, so the kept stage sizes up only. On the kept stage ECO C's metal-only route then found no access
point on ``spare_west_2_0``'s output, which a wire of the ECO's own route covered: the ECO stage routed without the
obstructions that the base's detailed route keeps over open spare outputs. The stage now sets them too, and the
layout below is that stage's. ECO C's connection list written from the new base is the committed one, line for
line.

The stage's record against the detailed route (``build/lp/layout/route_eco/record.rst``): 26 cells added (the
reset buffer, 19 response buffers and 6 that the stage's own repair added), 4 removed, 113 sized, 79 moved, 319
nets routed again, clock tree unchanged. The detailed route, antenna check and DRC of the stage are clean, and
``make check-lp`` passed in full on the result: the floorplan and its self-test, SRAM clocks 0.61 to 0.70 ns ahead
of the registers, spare slots, the gated tree's spread 0.162 ns against 0.171 ns, all 508 spares in place with the
drain's group 109 um from a full cluster, every one of their 1,634 pins reachable, scan shift, the reset X check
and the proof. ``make check-lp-ecoc`` passed on ECO C made again on it: spread 0.170 ns, every one of the 433
unused spares' 1,408 pins reachable, the proof and only Metal1 to Metal4 and Via1 to Via3 changed against the
base.

Both were then recorded alone (``--record``, six jobs, side by side, each in a worktree of 50dee8f on the working
build), and each run changed only its own rows of ``runs/signoff.csv``::

   PASS  slack        39 of 39 items passed, 87 s
   PASS  drc          3 of 3 items passed, 730 s
   SIGNOFF PASS trace_decoder_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS trace_decoder_lp-ecoc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Before the ECO (release run of 96622b8)
     - After the ECO
     - ECO C after
     - Bar
   * - setup at slow, func
     - +1.317 ns
     - +1.314 ns
     - +1.216 ns
     - +0.86 ns
   * - setup at slow, shift
     - +1.473 ns
     - +2.315 ns (crossing into ``response_data[10]``)
     - +2.031 ns
     - +1.85 ns
   * - recovery at slow, shift (``rst_n``)
     - +1.659 ns
     - +2.764 ns
     - +2.761 ns
     -
   * - hold at fast
     - +0.075 ns
     - +0.073 ns
     - +0.074 ns
     - +0.05 ns
   * - power on streaming traffic
     - 37.141 mW
     - 37.147 mW
     - 37.192 mW
     - 36.19 mW
   * - static IR drop, VDD and VSS
     - 0.028%
     - 0.025%, 0.028%
     - 0.025%, 0.028%
     - 3%, 1% kept by the block

The CI window of the spare access check (``lp/spare_window_west_1.def``, ``make lp-spare-window``) was written
from the new base around cluster ``west_1``. Windows around 15 of the 22 clusters were tried on the new base. On
seven the check could not run on the unmodified window: ``decoder1_0``'s, the cluster of release 2.0's window, takes
in a spare of ``state_3`` whose tie net it does not hold, and the other six were not traced. Seven keep one or two
route faults at the window's edge on no spare, and only ``west_1``'s passes unmodified; its self-test rejects a
covered output and a covered input.

The shift and hold bars are met again. The global route, and so its overflow of 701 tracks (411 in core 2's
channel), is the same as before, and the two power bars stay missed (Release 2.0, above).

