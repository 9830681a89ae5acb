175 MHz grade closure
=====================

The 175 MHz grade is revision B's function synthesized at 5.714 ns and laid out in the compact derivative's die,
pins and straps (the plan, 175 MHz grade). Its layout took three attempts to reach the bars at global route, and
two sign-off runs of the taken layout led to three more changes in the flow. The figures below come from sign-off's
reports of the recorded run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=--record`` on a clean clone
of 3a5ca25 beside the locked folder, by ``scripts/timing_paths.py``, ``scripts/path_classes.tcl`` and
``scripts/congestion_map.py``.

.. image:: ../doc/layout_fast.png
   :width: 600

The picture is ``make fast-picture``, and ``make fast-unit-picture`` gives the placement by unit:

.. image:: ../doc/placement_units_fast.png
   :width: 600

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 175 MHz grade
     - Compact derivative
   * - core clock
     - 5.714 ns
     - 7.14 ns
   * - die, pins, straps
     - 1333.92 x 1103.76 um, as the compact derivative's
     - 1333.92 x 1103.76 um
   * - utilization by the plan's definition
     - 58.6%
     - 58.6%
   * - placed cells, of them in the reset tree
     - 21,241, 563
     - 21,535, none
   * - setup at slow, func and shift
     - +0.322 ns, +0.341 ns
     - +1.195 ns, +0.541 ns
   * - hold at fast and slow
     - +0.092 ns, +0.310 ns
     - +0.080 ns, +0.223 ns
   * - IR drop, fed at every TopMetal1 pin
     - 0.048% (VSS), 0.026% (VDD)
     - 0.031% (VSS), 0.026% (VDD)
   * - power on the workload, typical
     - 40.2 mW at 175 MHz
     - 33.0 mW at 140 MHz
   * - overflow at the last global route
     - 325 tracks, detailed route clean
     - 104 tracks
   * - SRAM clock lead at slow (tree stage, sign-off)
     - 0.99 to 1.02 ns, 1.13 ns
     - 0.47 to 0.53 ns, 0.50 to 0.55 ns

The bench, the power workload and the gate-level runs ran at 5.714 ns. In release 1.3 the bench's ``directed`` run
failed there, because the case generator counted its ring-write races in clk cycles calibrated at 7.14 ns, and the
grade's verdict was ``SIGNOFF OPEN`` on that run, coverage, mutants and two gate-level replays (record of 3a5ca25,
release run of 9cf0dfc):

::

   SIGNOFF OPEN trace_decoder_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

The generator now derives those leads from the core period, and the grade runs cases of its own written at
5.714 ns (next section). Its layout is release 1.3's, byte for byte (Released layouts), and the release run of
release 1.3.1 gave:

::

   SIGNOFF PASS trace_decoder_fast: 31 passed; not applicable: rebuilt, levels, faults

Bench at 5.714 ns
-----------------

The bench drives the register ring and the message pins from one command list, so three races place a ring write
against the core's stream by a lead in clk cycles (the plan, Bench stimulus timing). Release 1.3's generator fixed
those leads at their 7.14 ns values (242 cycles for the arm and the force, 240 for the overflow clear of revision
B's cases). At 5.714 ns the same 242 cycles are 1.38 us, where a ring write takes about 1.78 us to execute, so
every arm in ``directed`` executed after the trigger and its drain, and the run failed on STATUS (0x01 for 0x0a)
and TRIGGER (1 for 0).

The generator's ``race_lead`` now takes the period. The frame starts on the first falling ring_clk edge after the
write is issued (one ring period less one clk period for the force, which follows the arm's response; half a ring
period for the arm and the clear, which follow a stream), lasts 41 ring periods, and the request rises 2.5 ring
periods after its last bit. The core's synchronizer takes it on the next two clk edges and executes in the cycle
after. The depth is 1 + 7 cycles to the trigger in S6 for the watchpoint races and 8 cycles to the ring write
request in S7 for the clear:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Race
     - Execute (cycles after the issue) at 7.14 / 5.714 ns
     - Lead at 7.14 ns
     - Lead at 5.714 ns
   * - force against watchpoints (``trigger``)
     - 250 / 312
     - 242
     - 304
   * - arm against a watchpoint (``directed``)
     - 248 / 310
     - 240
     - 302
   * - overflow clear against overwrites (``registers``)
     - 248 / 310
     - 240
     - 302

At 7.14 ns these are the released leads (the arm's sweep of 235 to 243 is now written as 240 less 5 to 240 plus 3),
and ``make check-cases`` showed the generator writing ``tests/cases`` and both ECO copies' cases byte for byte
(36 and 72 files). Its self-test failed a generator with the force lead one cycle off (the ``trigger`` cases of all
three differ) and one with the clear lead one cycle off in the ECO copies (their ``registers`` cases differ). The
clear's lead lives in the ECO copies' own case file; the generator sets it from ``race_lead`` when that file is
loaded, which leaves it at 240 at 7.14 ns. Both locked patches still apply with no fuzz, at offsets of 2 and 47
lines.

The generator's offsets are not evidence, so ``make race-counts`` ran ``directed``, ``trigger`` and ``registers``
on revision B's RTL with monitors of the project's own bound in (``tests/race``), at 7.14 ns with revision B's cases
and at 5.714 ns with the grade's, and placed every try from the register file's execute, the trigger's cause and
the ring overwrites. All six runs passed, and every window reached each of its outcomes at both periods:

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - Race
     - Period
     - Leads
     - Outcomes (tries)
   * - arm (``directed``, 4 tries a lead)
     - 7.14
     - 235 to 243
     - before the trigger 11, same cycle 9, after the trigger 16
   * - arm
     - 5.714
     - 297 to 305
     - before the trigger 16, same cycle 5, after the trigger 15
   * - force (``trigger``, 3 tries a lead)
     - 7.14
     - 238 to 245
     - force first 8, same cycle 3, watchpoint first 13
   * - force
     - 5.714
     - 300 to 307
     - force first 6, same cycle 5, watchpoint first 13
   * - overflow clear (``registers``, 1 try a lead)
     - 7.14
     - 228 to 251
     - kept 12, raced 1, cleared 11
   * - overflow clear
     - 5.714
     - 290 to 313
     - kept 13, raced 2, cleared 9

The tries per lead, as measured (a try's *meets* is the lead at which its write would have executed in the cycle of
the event it races):

.. list-table::
   :header-rows: 1
   :widths: 16 8 36 40

   * - Race
     - Period
     - Meets (tries)
     - Outcome by lead
   * - arm
     - 7.14
     - 237 (1), 238 (15), 239 (8), 241 (2), 242 (4), 243 (6)
     - 235 to 237 all after; 238 all same; 239 to 243 mixed
   * - arm
     - 5.714
     - 298 (5), 299 (13), 300 (6), 303 (1), 304 (3), 305 (8)
     - 297, 298 all after; 299 same or after; 300, 301 all before; 302 to 305 mixed
   * - force
     - 7.14
     - 242 (18), 243 (6)
     - 238 to 241 watchpoint; 242 same (2) and watchpoint; 243 force (2) and same; 244, 245 force
   * - force
     - 5.714
     - 304 (7), 305 (17)
     - 300 to 303 watchpoint; 304 same (2) and watchpoint; 305 same; 306, 307 force
   * - clear
     - 7.14
     - 238 (20), 243 (4)
     - 228 to 237 cleared; 238 raced; 239, 240 kept; 241 cleared; 242 to 251 kept
   * - clear
     - 5.714
     - 299 (6), 300 (18)
     - 290 to 298 cleared; 299, 300 raced; 301 to 313 kept

At 5.714 ns seven clk periods are 39.998 ns, so the clk and ring_clk edges slip by only 2 ps a ring period, and we
expected the repeats of a lead to meet one ring phase. They do not. A try lasts about 400 ring periods, so the
request's rise moved 0.69 ns (``directed``), 0.84 ns (``trigger``) and 0.58 ns (``registers``) earlier in the clk
cycle from one try to the next, and the repeats of one lead spanned up to 2.07 ns of the period, against 4.14 ns at
7.14 ns. The write's place in the ring period also moves the frame's start by whole clk cycles: in ``directed`` the
four tries of lead 297 met 299, 299, 299 and 305. The force's writes follow the arm's response, so its tries met
only 304 or 305, one cycle apart.

The collision changes that tb/README.rst lists were made in a copy of the register file and the ``trigger`` run
repeated at both periods: with ``fire_once`` (stay armed when a watchpoint and a force fire together) the assertion
``fire_once`` failed 3 times at 7.14 ns and 5 times at 5.714 ns, once for each same-cycle try, while the bench's own
checks passed; with ``arm_ignored_until_drained`` (take an arm at any time) that assertion failed and the bench
failed at both periods. ``make race-counts`` also failed, as it should, when given revision B's 7.14 ns cases at
5.714 ns: every arm came after the drain, every try of the force race was watchpoint first and every clear cleared
(36, 24 and 24 tries), so ECO B's lead of 240 no longer straddles its stores at 5.714 ns, which is why the
generator now sets it.

With its own cases the grade's bench, coverage and mutants passed at 5.714 ns (``signoff run --only
lock,design,bench,coverage,mutants``, 50b2884's sources), as revision B's did at 7.14 ns on the same sources:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - revision B, 7.14 ns
     - 175 MHz grade, 5.714 ns
   * - bench
     - 16 of 16 runs
     - 16 of 16 runs
   * - lines, branches
     - 100% (760 of 760), 99.66% (296 of 297)
     - 100% (760 of 760), 99.66% (296 of 297)
   * - mutants, control mutants
     - 30 of 30, 20 of 20 caught (2 proved equivalent)
     - 30 of 30, 20 of 20 caught (2 proved equivalent)

Both runs drew the same 32 mutants and caught the same 30, so no mutant that revision B's run kills survives the
grade's. The release run of 50b2884 gave the same coverage and mutant figures, and its gate-level replays of every
bench run on the synthesized and the routed netlist at 5.714 ns passed, 24 of 24, each from three random start
states and from all ones.

Weaknesses that remain, all measured above:

* The clear's window at 7.14 ns reached ``raced`` in one try (lead 238). Had that try met 243, as four others did,
  the window would have missed it. At 5.714 ns two tries raced.
* The arm's sweep ends at the latest meet seen, 243 at 7.14 ns and 305 at 5.714 ns, so it has no lead to spare on
  that side.
* The arm and clear leads take the frame's start at half a ring period after the issue, but the tries met mostly
  238 and 239 at 7.14 ns and 299 and 300 at 5.714 ns, one to three cycles below the derived 240 and 302. The force
  lead matches its meets (242 and 304 are the earliest).
* The ``fire_once`` change is caught by the assertion alone; the bench's own checks pass with it at both periods.

Attempts
--------

Each attempt was judged at global route on its worst path per class at slow (``scripts/path_classes.tcl``,
functional mode, and shift mode for ``rst_n``), its hold (the flow's worst over both corners, with the 0.1 ns
margin into the SRAMs) and its overflow by region (``make fast-congestion``, counted at revision A's layer
adjustments). The bars were the compact derivative's regime (104 tracks, at most 36 in one region) and +0.3 ns of
setup, +1.0 ns for the register crossing (below).

.. list-table:: worst setup per class at global route, slow (ns), and overflow (tracks)
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 9 9 12

   * - Attempt
     - SRAM read
     - crossing
     - ``rst_n`` shift
     - ``rec_ready``
     - aligner
     - decoder to reconstruction
     - drain
     - hold
     - overflow (largest region)
   * - 1
     - +0.495
     - +0.876
     - -0.064
     - +0.355
     - +0.776
     - +0.454
     - +0.579
     - +0.100
     - 326 (core 2, 168)
   * - 2
     - +0.345
     - +1.042
     - +0.813
     - +0.452
     - +0.858
     - +0.354
     - +0.637
     - +0.100
     - 727 (core 2, 477)
   * - 3
     - +0.606
     - +1.079
     - +0.601
     - +0.568
     - +0.819
     - +0.582
     - +0.424
     - +0.098
     - 310 (core 2, 124)
   * - 4
     - +0.461
     - +1.037
     - +0.531
     - +0.369
     - +0.741
     - +0.470
     - +0.469
     - +0.100
     - 126 (core 2, 50)
   * - 5
     - +0.372
     - +0.961
     - +0.929
     - +0.131
     - +0.983
     - +0.276
     - +0.735
     - +0.103
     - 2,374
   * - taken
     - +0.624
     - +1.084
     - +0.863
     - +0.416
     - +0.909
     - +0.395
     - +0.413
     - +0.102
     - 325 (core 2, 150)

Before the first attempt, the clock stage could not hang the SRAM clock gates 0.7 ns ahead of the registers: on the
clock port's own net the banks came 0.665 ns early, and the stage stopped. The registers' tree was only 1.2 ns deep
at its mean. Buffers between the clock pin and that tree (``clock_root_delay``) make the room; three gave 0.90 to
1.14 ns, and five give 0.99 to 1.02 ns at the tree stage.

1. The reset tree was built before the scan enable's repair, and the first cut put the tree's groups by place alone.
   Repair then rebuilt the net into chains of ``buf_1`` with leaf buffers driving leaf buffers: ``rst_n`` in shift
   mode reached ``u_beat_aligner.slot0_beat[5][3]`` 5.47 ns after the clock (-0.064 ns). Core 2's channel held 168
   tracks of overflow.
2. The tree went after the repair and was marked ``dont_touch``, with fewer loads on its upper levels (8, 8, 4, 4,
   2), and global placement was given the banks' clock 0.9 ns early as a latency, so as not to pull the read
   registers towards the banks for a path the tree mends. The shift-mode reset rose to +0.813 ns, but overflow rose
   to 727 tracks, 477 of them in core 2's channel. Without the latency it was 859, and without ``dont_touch`` 572
   (and the reset again -0.747 ns); at a placement density of 0.85, 1,908. The unit picture showed core 2's channel
   full of drain and ring cells from its top to its mouth. The tree's groups spanned channels: a group of flops
   at one height in two channels is wired down one channel, across the band and up the other.
3. The tree was split by area, the band and each channel with a subtree of its own, joined in the band, and the
   placement latency was dropped. Overflow fell to 310 tracks, and every class was above +0.42 ns. The detailed
   route of this attempt finished with no violation (34, 9, 9 and 0 in its passes), which the regime allows.
4. The lower 40 um of each channel was kept free of cells, to leave the mouths to the bank buses. Overflow fell to
   126 tracks (50 in core 2's channel), and a 70 um keep-out gave 247. The detailed route was clean, but the
   register crossing lost 1.07 ns after it and ended at -0.028 ns: in this placement the read multiplexer's last
   gates drove longer wires.
5. The register file was held in a box beside the ring (90 to 330 um by the band's height), to shorten the read
   multiplexer. Its 516-bit read-back then crossed the band, and global route overflowed by 2,374 tracks (2,519
   without the mouth keep-out).

The taken layout is attempt 3 with changes that two sign-off runs of it asked for. The tree builder had hung
all 18 leaf buffers of ``ring_clk`` on the port, which broke the fanout limit of 8, so a clock port with more loads
now gets a level of buffers by place. The reset tree's nets had the names of their buffers, which the netlist reader
refused. And ``rst_n`` missed its shift-mode bound by 0.043 ns into ``g_ring[2].u_pointer_gate``: behind the
test-mode multiplexer a ``buf_4`` and an ``and2_1`` drove 278 fF and 145 fF to the rings' pointer clock gates, a
path that functional mode starts at the synchronizer a full period earlier and so never repairs. Repair at global
route now runs in shift mode as well (``repair_shift_mode``), and times the register crossing 0.9 ns tighter
(``crossing_route_margin``), the loss that class showed in the compact derivative. After the detailed route the
crossing read +0.266 ns without the tighter bound and +0.577 ns with it, on the router's extraction.

Loss from global route to sign-off
----------------------------------

The bar for detailed routing was +0.3 ns of setup after global route, the loss measured before. We measured it again
per class with ``scripts/class_loss.py``: each class's worst endpoint in the compact derivative's last global route
against sign-off's slack of the same endpoint in its recorded run.

.. list-table:: loss per class, slow (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class
     - Compact, global route
     - Compact, sign-off
     - Grade, global route
     - Grade, sign-off
   * - SRAM read
     - +1.390
     - +1.413
     - +0.624
     - +0.575
   * - register crossing
     - +2.124
     - +1.195
     - +1.084
     - +0.819
   * - ``rst_n`` in shift mode
     - +0.792
     - +0.541
     - +0.863
     - +0.702
   * - ``rst_n`` to ``g_ring[2]``'s pointer clock gate, shift mode
     - 
     - 
     - +1.007
     - +0.341
   * - ``rec_ready``
     - +1.399
     - +1.395
     - +0.416
     - +0.363
   * - aligner
     - +1.819
     - +1.894
     - +0.909
     - +0.658
   * - decoder into reconstruction
     - +1.387
     - +1.398
     - +0.395
     - +0.435
   * - drain
     - +1.651
     - +1.818
     - +0.413
     - +0.503

Only the register crossing lost more than 0.3 ns (0.93 ns), because the read multiplexer's last gates, a
``nand4_1`` and an ``a221oi_1``, drive wires whose capacitance the global routes underestimate (37 fF against 66 fF
after routing in attempt 4). Its bar was therefore +1.0 ns, and the grade's repair at global route times it 0.9 ns
tighter, which sizes those gates; the grade lost 0.27 ns on it. The shift-mode reset recovery lost 0.25 ns,
inside the bar. The reset logic in front of the rings' pointer clock gates lost 0.67 ns in the grade, for the same
reason as the crossing: behind the multiplexer a ``buf_2`` and an ``and2_2`` drive wires from the band's centre to
the four channels (202 fF and 79 fF at global route). It still meets by +0.341 ns, and it is the first thing to
watch in a later layout of the grade.

Worst paths
-----------

.. list-table:: setup, func slow_1p08V_125C, worst 5 of 20
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.322
     - ``rec_ready``
     - ``u_output_port.skid_data[92]$_DFFE_PP0P_``
     - clk
     - ``u_output_port``
   * - 0.323
     - ``rec_ready``
     - ``u_output_port.skid_data[77]$_DFFE_PP0P_``
     - clk
     - ``u_output_port``
   * - 0.326
     - ``rec_ready``
     - ``u_output_port.skid_data[105]$_DFFE_PP0P_``
     - clk
     - ``u_output_port``
   * - 0.327
     - ``rec_ready``
     - ``u_output_port.rec_data[112]$_DFFE_PP0P_``
     - clk
     - ``u_output_port``
   * - 0.332
     - ``rec_ready``
     - ``u_output_port.skid_data[85]$_DFFE_PP0P_``
     - clk
     - ``u_output_port``

.. list-table:: setup, shift slow_1p08V_125C, worst 5 of 15
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.341
     - ``rst_n``
     - ``g_ring[2].u_pointer_gate.u_cell``
     - path delay
     - ``g_ring[2].u_pointer_gate``
   * - 0.366
     - ``u_register_ring.command_address[7]$_DFFE_PP_``
     - ``u_register_file.response_data[10]$_DFFE_PP_``
     - path delay
     - ``u_register_ring``, ``u_register_file``
   * - 0.376
     - ``u_register_ring.command_address[1]$_DFFE_PP_``
     - ``u_register_file.response_data[13]$_DFFE_PP_``
     - path delay
     - ``u_register_ring``, ``u_register_file``
   * - 0.376
     - ``u_register_ring.command_address[7]$_DFFE_PP_``
     - ``u_register_file.response_data[1]$_DFFE_PP_``
     - path delay
     - ``u_register_ring``, ``u_register_file``
   * - 0.396
     - ``u_register_ring.command_address[7]$_DFFE_PP_``
     - ``u_register_file.response_data[2]$_DFFE_PP_``
     - path delay
     - ``u_register_ring``, ``u_register_file``

.. list-table:: hold, func fast_1p32V_m40C, worst 5 of 15
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.092
     - ``scan_in[5]``
     - ``g_ring[3].u_ring.bank1_read[9]$_DFF_PP0_``
     - clk
     - ``g_ring[3].u_ring``
   * - 0.092
     - ``msg_data[59]``
     - ``beat_data[59]$_DFF_P_``
     - clk
     - 
   * - 0.097
     - ``scan_in[4]``
     - ``u_output_port.skid_data[120]$_DFFE_PP0P_``
     - clk
     - ``u_output_port``
   * - 0.101
     - ``g_ring[1].u_ring.bank0_address[7]$_DFF_PP0_``
     - ``g_ring[1].u_ring.write_pointer[8]$_DFFE_PP0P_``
     - clk
     - ``g_ring[1].u_ring``
   * - 0.103
     - ``g_ring[1].u_ring.bank0_enable$_DFF_PP0_``
     - ``g_ring[1].u_ring.drain_single$_DFF_PP0_``
     - clk
     - ``g_ring[1].u_ring``

.. list-table:: hold, func slow_1p08V_125C, worst 5 of 15
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.310
     - ``msg_data[34]``
     - ``beat_data[34]$_DFF_P_``
     - clk
     - 
   * - 0.313
     - ``msg_data[59]``
     - ``beat_data[59]$_DFF_P_``
     - clk
     - 
   * - 0.320
     - ``msg_data[33]``
     - ``beat_data[33]$_DFF_P_``
     - clk
     - 
   * - 0.325
     - ``msg_data[39]``
     - ``beat_data[39]$_DFF_P_``
     - clk
     - 
   * - 0.328
     - ``scan_in[0]``
     - ``u_beat_aligner.s1_field_end[3]$_DFF_PP0_``
     - clk
     - ``u_beat_aligner``

The worst functional paths are ``rec_ready`` into the output port's enables, as the plan expected for the record
port: the pin arrives 3.2 ns after the mean clock edge and fans out to about 130 enables through repair's buffers.
In shift mode the worst is ``rst_n`` through the test-mode multiplexer to the reset logic of ``g_ring[2]``'s pointer
clock gate, ahead of the register crossing.

Clock tree and reset tree
-------------------------

Five ``buf_8`` stand between the clock pin and the registers' tree, which puts the mean register clock at 1.94 ns at
slow (1.41 ns in the compact derivative), and the SRAM clock gates tap the clock ahead of them. At the tree stage the
banks came 0.99 to 1.02 ns early, and on the routed layout 1.13 ns (``make check-fast``), against the plan's 0.75 to
1.25 ns. The ``ring_clk`` port drives three buffers by place in front of the tree builder's 18 leaves. The spare leaf
slots number 17 beside the reconstruction's state registers and 8 beside the register file's status registers.

The core reset's tree has 563 buffers (9,025 um2) in up to nine levels below the test-mode multiplexer, in five areas:
the band and the channels of the four cores. In shift mode the latest reset arrives about 2.7 ns after the mean clock arrival, and the worst reset recovery in that mode keeps +0.70 ns.

The nine scan chains hold 480 to 481 flops on ``clk`` and 142 on ``ring_clk``. Scan shift through all nine and the
four-state reset check passed on the final netlist, and the final netlist was proved equivalent to revision B's
patched RTL (``make check-fast``).

Congestion
----------

The last global route, counted at revision A's layer adjustments, left 325 tracks of overflow, against the compact
derivative's 104. The detailed router finished with no violation (34, 9, 9 and 0 in its passes), so the layout went
on under the regime's exception for an attempt whose detailed route is clean.

::

   Region                          Edges   Overflow
   SRAM channels                     224        279
     channel of core 0                30         40
     channel of core 1                57         73
     channel of core 2               123        150
     channel of core 3                14         16
   over the SRAMs                      3          3
   logic band                         37         43

Placed cells take 402,301 um2 (244,991 in the band, 157,310 in the channels), 2,377 um2 less than in the compact
derivative, although the reset tree adds 9,025 um2: the compact derivative's repair had strung about 630 buffers on
the reset net. The band's east end beyond core 3's channel stays as empty as in the compact derivative.

Power grid
----------

The rows of core 2's channel that ended 1.10 um under a VSS strap are cut back clear of it (``row_strap_overlap``,
624 sites), so the 104 Metal1-to-TopMetal1 stacks that the compact derivative lacked are no longer needed. The
TopMetal1 strap wires are the compact derivative's, all 88 of them, with its 9,762 TopVia1 vias and none added
(``make check-fast``). The grid generator still leaves out 264 stacks from TopMetal1 to the banks' own Metal4
stripes, where a strap covers a stripe by less than the 1.26 um a stack needs:

.. list-table:: stacks that the grid generator leaves out (its warnings in ``build/fast/layout/pdn.log``, named in the tools notes)
   :header-rows: 1
   :widths: 26 12 12 18 16 16

   * - Bank and pin
     - Stacks
     - Overlap (um)
     - x (um)
     - y (um)
     - Stacks kept on each stripe
   * - core 0 bank 1, ``VDD!``
     - 64
     - 0.90
     - 255.58 to 256.48
     - 312.20 to 1085.35
     - 1
   * - core 2 bank 1, ``VSS!``
     - 68
     - 0.04
     - 874.54 to 874.58
     - 317.82 to 1079.73
     - 4
   * - core 3 bank 1, ``VDDARRAY!``
     - 64
     - 1.13
     - 1248.45 to 1249.58
     - 312.20 to 1085.35
     - 2
   * - core 3 bank 1, ``VSS!``
     - 68
     - 1.18
     - 1320.58 to 1321.76
     - 317.82 to 1079.73
     - 4

Each row of the table is one stack on each of the bank's stripes of that pin, one stripe every 11.24 um. They feed
no standard-cell rows, so no row's IR drop depends on them, and each of those stripes is joined to the grid by its
other stacks; core 0 bank 1's ``VDD!`` periphery stripes keep a single stack each, the weakest point of the grid. Sign-off's static IR drop, fed at all 44
TopMetal1 pins of each net, is 0.048% on VSS and 0.026% on VDD at 40.2 mW, against the block's 1% of the 3% per
rail; the analysis lumps each bank's current at its pins, so it says nothing of the drop along these stripes.

Released layouts
----------------

Every flow change for the grade is a setting whose default leaves the released configurations' commands as they
were. Rebuilt from clean checkouts with the final scripts, revision A's floorplan and routed DEF and the compact
derivative's were identical to release 1.2's. Release 1.3 recorded no checksum of the grade's own layout, so its
pair below was taken from a clean clone of 9cf0dfc built to the grade's routed DEF (``make fast-route``). The release
run of release 1.3.1, on a clean clone of 50b2884, rebuilt all three with the same checksums, so the grade is signed
off on release 1.3's layout:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layout
     - ``floorplan.def`` (sha256)
     - ``trace_decoder.def`` (sha256)
   * - revision A
     - ``7cd402c47f4c7c17091b944853e23321024f33b6d9fea65a5e4417f96f28bb3f``
     - ``2f386042ad10b048c6552dd032d5d9809c2ef3d0c1dd28a7816538858aa58022``
   * - compact derivative
     - ``64f3cb13eef1983ad3b72b6e431879fbf00d474af42d3ad424faf99611def062``
     - ``46940a4d426bd8287682d1c24fc8e796f2e7b84c5ea11957c799d6d69a7a607a``
   * - 175 MHz grade
     - ``246733037d3f75048cb534580beda7d780bb473289c4d598136b7266df645462``
     - ``44bd2fff17fb9198322af31659ebb1be3e4b60f7ec683bf44dd90b12a49dab82``

Not run
-------

The antenna deck's stricter copy, density rules and an IR drop at the top level's real feed points were not run,
as for the other configurations. The race counts ran on the RTL only; the gate-level replays run the same cases but
are not counted by outcome.

Release 2.0
-----------

The repaired netlist, laid out with release 1.3.1's settings, missed setup at slow by 0.144 ns on the aligner's
error path with repair aimed at zero, and by 0.064 ns on ``rec_ready`` into the skid register's enables with repair
aimed at +0.3 ns (``runs/release_2_0.rst``). The global route stage's log of the second attempt shows the cause.
Repair at the aim left the worst path at +0.345 ns. The stage then repairs again in shift mode for the reset logic
behind the test-mode multiplexer, and that repair found no shift-mode violation yet sized 272 cells for area, 153 of
them down, among them the ``rec_ready`` tree: the stage ended at -0.060 ns.

::

   [INFO RSZ-0098] No setup violations found
       final |       0 |     272 |      307 |      0 |     1 |    +0.1% |    1.271 |   ...
   [INFO RSZ-0051] Resized 272 instances: 119 up, 0 up match, 153 down, 0 VT
   TIMING global_route wns -0.060 tns -0.17 hold 0.101

Attempt 3 repairs in shift mode only when shift mode misses (6e2036c), which the global route stage of every
configuration that asks for shift-mode repair now does. The grade ends the stage at +0.497 ns and its final stage
at +0.328 ns on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 3 (kept)
     - Attempt 2
   * - setup at slow at global route
     - +0.497 ns
     - -0.060 ns
   * - setup at slow, sign-off, func
     - +0.080 ns, ``u_beat_aligner.s1_first[2]`` to ``error_events[1]``; ``rec_ready`` paths above +0.35 ns
     - -0.064 ns, ``rec_ready`` into ``skid_data``
   * - overflow at the end of global route
     - 186 tracks
     - 197 tracks

The first sign-off run of attempt 3 on the working build failed only on the pending row, which no longer had a
miss, and on the record; both were then brought up to date.
