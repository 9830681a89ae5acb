Release 2.0
===========

Release 2.0 repairs three faults of the RTL that every configuration shares and lays out every database again from
the repaired sources, in the same dies, pin files and pin order. The ECO B, ECO A and ECO C stages are made again on
the new revision A and the new spared base. The repairs are:

* The register ring refuses a frame when its synchronized core-ready flag was clear at any bit of the frame or at its
  end. Before, the flag was read only when the command was taken, so a core reset that began and ended within a
  frame let the access through and it was answered done. The flag is not read in the two edges after a ring reset
  alone, while its synchronizer still shows the reset, so a frame in the first ``ring_clk`` cycle after a ring reset
  is still taken.
* The watchpoint trigger is gated by the arm in the register file alone. Before, the record builder also registered
  the arm, so a watchpoint in S6 in the first armed cycle did not fire.
* The S0 ended flag clears in a reset cycle without a valid beat. Before, it had no reset and loaded only with a
  valid beat, so after a power-up with ``msg_valid`` low the first message was decoded or hunted at random, and the
  four-state simulation showed ``rec_*`` and ``ring_out`` unknown.

The bench gained a test of each fault that fails on the RTL before the repair and passes after it (``tb/README.rst``),
and the four-state reset check now holds ``msg_valid`` low through reset, sends two messages after it and reads
``ERROR_COUNT`` over the ring.

Layout
------

The first build of the repaired sources showed four things, each mended before its recorded runs:

* Revision A and the compact derivative derive their core from the netlist's area. The repaired netlist grew
  revision A's die by a row (1122.66 to 1126.44 um) and the compact derivative's by a site (1333.92 to 1334.40 um),
  which put a TopMetal1 strap's via stacks 0.6 um from core 2 bank 1's pin edge and left 140 routing faults there.
  Both cores are now given outright at their released sizes.
* Revision A lost ``rst_n``'s port buffer to repair, which sign-off's port-buffer check failed in revision A and both
  ECO revisions. The buffer is now held, as in the deep-ring derivative.
* ECO A's edit script found no net of the three-field types of lane 0 in the new netlist. It now accepts a net that
  also takes in the two-field types, which the select's other input covers, and else decodes types 4 and 5 anew;
  on the final revision A the first kind was found. Lane 0's Error decode and address-field decode each drove about
  200 fF to the state logic, and revision B missed setup by 0.030 ns on that wire, so each now drives it through a
  strong buffer.
* ECO C's list took two taps whose base wiring offers no segment that a branch can start from. Its generator now
  takes taps only from nets that do, and on the first round's base it passed over spare ``spare_west_2_27``, whose
  output net offered none.

The first round's recorded runs (8869acd) signed off seven configurations, but the new layouts lost figures that
release 1.9's databases had met: the 175 MHz grade missed setup at slow by 0.064 ns after two attempts, the spared
base's and ECO C's register clocks spread over 0.198 ns against the 0.171 ns of the compact derivative's new tree,
the drain's group lay 162 um from a full spare cluster against 150 um, and global route overflowed 752 tracks in the
spared base and 575 in the deep-ring derivative against the bar of 325. The second round mends each of them on a new
layout of the same netlist, in the same dies, pins, macro places and straps:

* The global route stage repaired in shift mode even where shift mode met, and that repair sized 272 cells of the
  grade for area, 153 down, among them the ``rec_ready`` tree into the skid register's enables. It now repairs in
  shift mode only where shift mode misses (6e2036c). The grade meets setup at slow by +0.080 ns at sign-off, and the
  spared base's layout changes with it (``runs/fast_closure.rst``, Release 2.0).
* The deep-ring derivative's overflow sat in the band below core 2's channel, which global placement filled to 80%
  to 95% while the band's east end stayed empty. Global placement now holds that box to 60% of cells during the
  placer's run (``place_blockages``), and the count falls to 166 tracks (``runs/deep_closure.rst``, Release 2.0).
* In the spared base, a clock gate or free-running leaf whose registers lead the mean arrival by more than
  0.05 ns is delayed by one buffer once repair at global route has sized the tree (``clock_early_bound``), the
  drain gets two spare clusters of its own, and the placer aims at 80% of the tracks. On the kept layout the step
  delayed two free-running leaves; the spread is 0.157 ns (0.169 ns with ECO C) and the drain's distance 110 um. The overflow comes to 701 tracks, 411 in core 2's channel, after three attempts
  aimed at it, and stays listed (``runs/lp_closure.rst``, Release 2.0).
* ECO C's generator passes over a spare flop whose output net offers no segment for a branch, and the avoid list
  names ``spare_decoder0_0_21``, whose input branch met a VSS shape on the new base. ECO C takes 75 of the 508
  spares and passes over one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.9 (released)
     - Release 2.0, first round
     - Release 2.0
   * - 175 MHz grade: setup at slow, sign-off
     - +0.322 ns
     - -0.064 ns
     - +0.080 ns
   * - spared base: register clock spread, extracted; limit from the compact derivative's tree
     - 0.199 ns; 0.221 ns
     - 0.198 ns; 0.171 ns
     - 0.157 ns (ECO C 0.169 ns); 0.171 ns
   * - spared base: the drain's group to a full spare cluster, routed and before the tree (bar 150 um)
     - within 150 um
     - 162 um
     - 110 um
   * - spared base: global route overflow, in all; worst channel (bars 325; 108)
     - 287; 155 (core 2)
     - 752; 429 (core 2)
     - 701; 411 (core 2)
   * - deep-ring derivative: the same (bars 325; 108)
     - 148 to 191; 41 (core 2, in a build of 4bd3c04)
     - 575; 37 (core 2)
     - 166; 39 (core 1)

Global route overflow at the end of the stage, counted at revision A's adjustments, is 128 tracks for the compact
derivative (release 1.2: 104) and 186 for the grade. Every database routes with no fault.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d.

* Recorded runs (``--record``, three jobs, four side by side, each alone in a worktree of d9d65ae on the working
  build): ``SIGNOFF PASS`` for the 175 MHz grade, the deep-ring derivative, the spared base and ECO C. A first ECO C
  run stopped at once on a source copy and synthesized netlist not yet built and was run again. Each run changed only
  its own rows of ``runs/signoff.csv`` (14cba72). Revision A, the ECO B stepping, revision B and the compact
  derivative keep their first-round layouts (the same digests) and records (8869acd).
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 96622b8 with ``HOME`` unset rebuilt all eight
  databases, ran the own checks and judged all eight side by side under the release bars, then the two between-burst
  runs, the bank energy, the deep-ring derivative's collection nets and the electromigration check of all eight. It
  exited 0 after 2,644 s, and the machine's used memory peaked at 36.2 GB (sampled every 20 s).

::

   96622b8, SIGNOFF_FLAGS=--release
   PASS: 21 of 21 layouts equal to runs/layout_digests.sha256
   PASS register clock spread 0.157 ns at slow, limit 0.171 ns
   PASS every group within 150.0 um of a full cluster on average
   PASS every spare pin reachable (508 spares, 1634 pins)
   PASS register clock spread 0.169 ns at slow, limit 0.171 ns
   PASS every spare pin reachable (433 spares, 1408 pins)
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_lp-ecoc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL trace_decoder_lp_idle (not signed off): 4 passed; not run: design, bench, ...
   SIGNOFF PARTIAL trace_decoder_lp_idle-ecoc (not signed off): 4 passed; not run: design, bench, ...
   PASS collection nets: 1598, worst slew 60.6%, worst load 62.0%, 0 over 75%
   PASS supply electromigration full: every wire and via within the limits at the judged current
   ... (the same for ecob, revb, compact, fast, deep, lp and lp_ecoc)
   make signoff exit 0 after 2644 s

The between-burst configurations are run with ``--only``, so sign-off calls them partial by design; their lock,
power, IR and goals are the checks they hold.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup func, shift at slow; hold at fast (ns)
     - ``power_mw``
     - IR drop
     - Placed cells
     - Judged current (mA)
   * - revision A
     - +1.274, +1.101; +0.017
     - 55.507
     - 0.027%
     - 21,801
     - 76.7
   * - ECO B stepping
     - +1.275, +1.099; +0.017
     - 55.557
     - 0.027%
     - 21,839
     - 76.7
   * - revision B
     - +0.113, +1.084; +0.017
     - 55.800
     - 0.027%
     - 21,947
     - 77.1
   * - compact derivative
     - +0.330, +0.330; +0.069
     - 54.186
     - 0.048%
     - 21,401
     - 74.9
   * - 175 MHz grade
     - +0.080, +0.097; +0.078
     - 67.874
     - 0.040%
     - 21,384
     - 93.8
   * - deep-ring derivative
     - +0.321, +0.788; +0.093
     - 56.433
     - 0.035%
     - 21,025
     - 82.5
   * - spared base
     - +1.317, +1.473; +0.075
     - 37.141
     - 0.028%
     - 22,290
     - 53.1
   * - ECO C
     - +0.877, +1.011; +0.076
     - 37.186
     - 0.028%
     - 22,290
     - 53.2
   * - spared base, ECO C between bursts
     - not run
     - 2.719, 2.726 (limit 15.0)
     - 
     - 
     - not judged

Every figure equals the recorded row of ``runs/signoff.csv``. CI on a clean clone of 0bacb03 with ``HOME`` unset
passed 44 steps, none failed or pending, in 484 s.

After the release run, the same clone wrote the hand-off views and ran the figures outside ``make signoff``:

* ``make views views-ecob views-revb views-compact views-fast views-deep views-lp views-lp-ecoc``: every view of all
  eight reads, carries every port and is fastest at the fast corner, each pin file places every port, and each
  abstract's pins are those of its reference (revision A's for the ECO revisions, the compact derivative's for the
  grade, the spared base and ECO C, 234 of 234) or lie on the deep-ring derivative's edges in its order. The
  self-tests of the comparisons (``make check-views-selftest``, ``check-views-compact-selftest``,
  ``check-views-fast-selftest``, ``check-views-deep-selftest``, ``check-views-lp-selftest``) each rejected their
  altered copies. Exit 0 after 75 s.
* ``make clock-rms`` on the release run's parasitics, fast corner: the highest clock net of revision B is at 64.0% of
  its narrow wire's DC figure, the spared base's and ECO C's at 83.4% and 83.5% (``clknet_0__00575_``, the first net
  below a gate), and the grade's root delay net ``clk_root_delay_25193`` has an upper figure of 0.33 to 0.65 mA,
  55% to 108% of the 0.6 mA DC figure of its 0.20 um wire.
* ``make race-counts`` on revision B's RTL at 7.14 ns and 5.714 ns: ``race_counts: PASS``; the arm's sweep met the
  trigger before, in and after its cycle at both periods, and the trigger met the force in all three orders.


Not run
-------

* Between-burst power of revision A, the ECO B stepping, revision B, the compact derivative, the grade and the
  deep-ring derivative; the README gives release 1.9's figures for them.
* The release bars leave out the kit's extra DRC rules on designs of over 10,000 cells; the recorded runs ran them.
* The stricter antenna deck, density rules and IR drop at the top level's feed points, as in earlier releases.
