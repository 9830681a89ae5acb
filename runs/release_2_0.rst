Release 2.0 (not declared)
==========================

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

The first build of the repaired sources showed four things, each mended before the runs below:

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
  takes taps only from nets that do, and passes over spare ``spare_west_2_27``, whose output net offers none.

The 175 MHz grade was laid out twice and is not signed off:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair aim at global route
     - Worst setup at global route
     - Worst setup at sign-off, slow
   * - 1
     - zero, as in release 1.3.1
     - +0.038 ns
     - -0.144 ns, the aligner's error path (4 endpoints)
   * - 2 (kept)
     - +0.3 ns, the bar its release 1.3 attempts were held to
     - -0.060 ns, ``rec_ready`` into the skid register's enables
     - -0.064 ns on the same path (5 endpoints, -0.143 ns in all)

It stays in ``signoff/pending`` with these figures; a third attempt would work on the placement of ``rec_ready``'s
fanout at the pins, which release 1.3's layout met with +0.416 ns at global route.

Global route overflow at the end of the stage, counted at revision A's adjustments, is 128 tracks for the compact
derivative (release 1.2: 104), 197 for the grade, 575 for the deep-ring derivative (release 1.7: 191) and 752 for the
spared base (release 1.9: 287 with the same settings; the count varies by hundreds of tracks between placements of one
netlist). Every database routes with no fault.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d. Each configuration was signed off and recorded alone in a
worktree of the commit of its layout's last change (``--record``, two or three jobs, eight and then four side by side),
on the working build of the compact derivative, the grade, the deep-ring derivative, the spared base and ECO C, and on
a second build for revision A and its two ECO revisions after ``rst_n``'s buffer was held (8869acd). Each run changed
only its own rows of ``runs/signoff.csv``. A first round of runs of the spared base, ECO C and revision A ended on a
routing-check time-out under the load of ten runs and of CI, and ECO C's on a synthesized netlist not yet built; they
were run again and passed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup func, shift at slow; hold at fast (ns)
     - ``power_mw``
     - IR drop
     - Placed cells
   * - revision A
     - ``SIGNOFF PASS``
     - +1.274, +1.101; +0.017
     - 55.507
     - 0.027%
     - 21,801
   * - ECO B stepping
     - ``SIGNOFF PASS``
     - +1.275, +1.099; +0.017
     - 55.557
     - 0.027%
     - 21,839
   * - revision B
     - ``SIGNOFF PASS``
     - +0.113, +1.084; +0.017
     - 55.800
     - 0.027%
     - 21,947
   * - compact derivative
     - ``SIGNOFF PASS``
     - +0.330, +0.330; +0.069
     - 54.186
     - 0.048%
     - 21,401
   * - 175 MHz grade
     - ``SIGNOFF OPEN``
     - -0.064, +0.218; +0.079
     - 67.924
     - 0.040%
     - 21,692
   * - deep-ring derivative
     - ``SIGNOFF PASS``
     - +0.400, +0.769; +0.073
     - 56.997
     - 0.038%
     - 21,351
   * - low-power stepping, spared base
     - ``SIGNOFF PASS``
     - +1.211, +1.197; +0.058
     - 36.166
     - 0.025%
     - 22,104
   * - ECO C
     - ``SIGNOFF PASS``
     - +1.211, +1.194; +0.058
     - 36.210
     - 0.025%
     - 22,104

The between-burst runs (``--only power,ir,goals,lock``) gave 2.336 mW for the spared base and 2.339 mW for ECO C
(limit 15.0 mW), both passing. ECO B added 38 cells and ECO A 108, so revision B holds 146 added cells against
revision A (bar 150) and moves none. ECO C takes 75 spares and passes over one.

The own checks of ``make signoff`` were run one by one on the same builds: the case checks and their self-test, the
model tests, the power-window and bank-energy self-tests, the floorplan and layout checks with their self-tests, scan
shift and the four-state reset check on revision A, and ``check-ecob``, ``check-revb``, ``check-compact``,
``check-fast``, ``check-deep`` passed. ``check-lp`` and ``check-lp-ecoc`` passed everything (every spare pin
reachable: 476 spares, 1,528 pins) but the register clock spread (0.198 ns against 0.171 ns) and, in ``check-lp``,
the drain's distance to a spare cluster (162 um against 150 um), both pending. ``make check-em``, ``make
bank-energy`` and ``make check-deep-collection`` were not run. The digests in ``runs/layout_digests.sha256`` were
taken from the same builds, not from a clean clone.

Not run
-------

* ``make signoff SIGNOFF_FLAGS=--release`` was not run, and it could not pass with the grade's setup and the two own
  checks pending, so release 2.0 is not declared and release 1.9 stays the last declared release. The figures come
  from the recorded runs above, made side by side on the working builds.
* Views and their abstract-pin comparison against earlier releases, the clock-net RMS estimate (``make clock-rms``)
  and ``make race-counts`` were not run on the new databases.
* The pictures in ``doc/`` other than ``doc/layout.png`` show release 1.9's layouts.
