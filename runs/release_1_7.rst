Release 1.7
===========

Release 1.7 lays the deep-ring derivative out again with its drain's collection redesigned as a chain through the
four rings into a collection register, one record a cycle, in release 1.4's die, pins, macros and TopMetal1 straps
(*Trace decoder specification*, Deep-ring derivative: Drain chain), and replaces release 1.4's layout of it. The
seven other configurations keep release 1.6's sources, cases, settings, layouts, figures and records, and rebuild
to their 18 digests. The control mutant of the low-power stepping and ECO C (``frame_ignored`` never reset) is
proved to change no output of the register ring (``runs/lp_closure.rst``).

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* Release 1.4's derivative was built on a clean clone of 3147a0a, and its floorplan, routed DEF and GDS equal the
  digests that the record of released layouts keeps for it; the outline comparison read that build
  (``runs/deep_outline.txt``).
* On a clean clone of 0360410 all eight databases were built (``make -j2 gds gds-ecob gds-revb gds-compact gds-fast
  gds-deep gds-lp gds-lp-ecoc deep-design``): the seven other configurations kept their 18 digests, and the
  derivative's three new files gave the digests that ``make check-layouts`` now holds. On that build the
  derivative was judged alone with ``--record`` at 14 threads: ``SIGNOFF PASS``, 29 checks passed, in 676 s
  (``runs/deep_closure.rst``, Release 1.7). Commit 4db53a7 adds its 21 rows to ``runs/signoff.csv``, changes no
  other row, and adds the 21 digests. It is the release.
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 4db53a7 rebuilt the eight databases, ran the own
  checks and judged all eight side by side with the release bars, seven at two threads each and the ECO B
  stepping's at one, then the between-burst runs of the spared base and of ECO C with ``--only
  power,ir,goals,lock``. All eight gave ``SIGNOFF PASS``, every record check passed, both between-burst runs passed
  their lock, power, IR and goals, and the own checks passed. The whole target took 42 minutes (2,537 s), and the
  machine's used memory peaked at 38.7 GB (sampled every 20 s). The ECO B stepping's run, at one thread, ended last.

::

   4db53a7, SIGNOFF_FLAGS=--release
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
   PASS collection nets: 1595, worst slew 62.3%, worst load 67.1%, 0 over 75%
   make signoff exit 0 after 2537 s

The between-burst configurations are run with ``--only``, so sign-off calls them partial by design; their lock,
power, IR and goals are the checks they hold, and the target fails when any of them fails.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - IR drop VDD, VSS (%)
     - Setup, hold (ns)
     - Record checks
   * - revision A
     - 54.748
     - 0.029, 0.026
     - +0.657 (shift), +0.054
     - 18 of 18
   * - ECO B stepping
     - 54.798
     - 0.029, 0.026
     - +0.497 (shift), +0.054
     - 18 of 18
   * - revision B
     - 55.058
     - 0.029, 0.026
     - +0.342, +0.054
     - 18 of 18
   * - compact derivative
     - 54.459
     - 0.028, 0.037
     - +0.541 (shift), +0.080
     - 19 of 19
   * - 175 MHz grade
     - 67.208
     - 0.032, 0.054
     - +0.322, +0.092
     - 18 of 18
   * - deep-ring derivative
     - 58.016
     - 0.031, 0.027
     - +0.684, +0.089
     - 23 of 23
   * - low-power stepping, spared base
     - 36.187
     - 0.021, 0.027
     - +1.062, +0.077
     - 18 of 18
   * - ECO C
     - 36.243
     - 0.021, 0.027
     - +0.962, +0.077
     - 18 of 18
   * - spared base between bursts
     - 2.156 (limit 15.0)
     - 0.013, 0.020
     - not run
     - not run
   * - ECO C between bursts
     - 2.161 (limit 15.0)
     - 0.013, 0.020
     - not run
     - not run

The seven other configurations' figures equal release 1.6's. The derivative's figures equal its recorded run; its setup is the bank read's at slow in the functional mode,
no longer the shift-mode reset's (release 1.4: +0.115 ns in shift).

Own checks
----------

Every own check passed: the layouts against their digests (21 of 21 equal), the case check and its self-test, the
model's unit tests, the ten windows against their cases and the window self-test, the bank energy self-test, the
floorplan, layout and scan checks of every configuration with their self-tests (the derivative's banks 1.29 to
1.31 ns ahead of its mean register arrival, in its window of 0.9 to 1.5 ns), the gated trees, spare slots and
spare check of the spared base and ECO C, ECO C's committed list and its GDS against the base's, scan shift through
nine chains and the four-state reset check on all eight final netlists, and eight proofs, each ending equivalent
with exit status 0 (``tools/README.rst`` names the tool). After the runs ``make bank-energy`` held each window to
the bench's count and every sign-off file's ``macro_mw`` within 2% (the derivative's 1.435 mW per bank), and ``make
check-deep-collection`` held the derivative's 1,595 collection nets under 75% of their slew and load limits on its
run's slow parasitics.

Not run
-------

* The release bars leave out the kit's extra DRC rules on designs of over 10,000 cells; the derivative's recorded
  run ran them and passed.
* The views were not part of the target; ``make views-deep`` ran on the working build of 0360410, whose layout
  equals the recorded digests, and ``make compare-deep-outline`` compared its abstract with release 1.4's
  (``doc/integration.rst``, ``runs/deep_outline.txt``).
* ``make race-counts-deep`` and ``make drain-stalls-deep`` are outside ``make signoff``; their runs are in
  ``runs/deep_function.rst``.
