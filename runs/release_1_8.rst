Release 1.8
===========

Release 1.8 holds every supply wire and via of the eight released databases to the DC current-density limits of
the *SG13G2 Process Specification*, section 2.15, at each configuration's judged current, and runs that check in
``make signoff`` after the sign-off runs (*Trace decoder specification*, Electromigration; ``runs/em.rst``). No
limit is broken, so no grid was changed: the eight configurations keep release 1.7's sources, cases, settings,
layouts, figures and records, and rebuild to their 21 digests. The integration notes give the planning current of
each configuration by part, ECO C's included, and what the top level must still do.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* ``make signoff`` on a clean clone of 2f5549d gave ``SIGNOFF PASS`` for all eight in 56 minutes. On that build
  the fast-corner bank counts of the planning currents were made, and ``make check-em`` of 8852e2c passed for all
  eight in 60 s (``runs/em.rst``).
* CI on a clean clone of 8852e2c with ``HOME`` unset: 43 passed, 0 failed, 481 s (``runs/ci_time.rst``).
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 1575765 rebuilt the eight databases, ran the own
  checks and judged all eight side by side with the release bars, seven at two threads each and the ECO B
  stepping's at one, then the between-burst runs of the spared base and of ECO C with ``--only
  power,ir,goals,lock``. All eight gave ``SIGNOFF PASS``, every record check passed, both between-burst runs passed
  their lock, power, IR and goals, and the own checks passed, the electromigration check of all eight among them.
  The whole target took 38 minutes (2,258 s), and the machine's used memory peaked at 38.5 GB (sampled every
  20 s).

::

   1575765, SIGNOFF_FLAGS=--release
   PASS: 21 of 21 layouts equal to runs/layout_digests.sha256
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
   PASS supply electromigration full: every wire and via within the limits at the judged current
   PASS supply electromigration ecob: every wire and via within the limits at the judged current
   PASS supply electromigration revb: every wire and via within the limits at the judged current
   PASS supply electromigration compact: every wire and via within the limits at the judged current
   PASS supply electromigration fast: every wire and via within the limits at the judged current
   PASS supply electromigration deep: every wire and via within the limits at the judged current
   PASS supply electromigration lp: every wire and via within the limits at the judged current
   PASS supply electromigration lp_ecoc: every wire and via within the limits at the judged current
   make signoff exit 0 after 2258 s

The between-burst configurations are run with ``--only``, so sign-off calls them partial by design; their lock,
power, IR and goals are the checks they hold, and the target fails when any of them fails.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - Setup, hold (ns)
     - Judged current (mA)
     - Worst wire, via array, strap bound
   * - revision A
     - 54.748
     - +0.657 (shift), +0.054
     - 75.6
     - 16.3%, 1.5%, 4.9%
   * - ECO B stepping
     - 54.798
     - +0.497 (shift), +0.054
     - 75.7
     - 16.3%, 1.5%, 4.9%
   * - revision B
     - 55.058
     - +0.342, +0.054
     - 76.1
     - 16.3%, 1.5%, 4.9%
   * - compact derivative
     - 54.459
     - +0.541 (shift), +0.080
     - 75.2
     - 14.4%, 1.7%, 6.8%
   * - 175 MHz grade
     - 67.208
     - +0.322, +0.092
     - 92.9
     - 17.8%, 1.9%, 8.3%
   * - deep-ring derivative
     - 58.016
     - +0.684, +0.089
     - 84.8
     - 22.1%, 1.5%, 4.7%
   * - low-power stepping, spared base
     - 36.187
     - +1.062, +0.077
     - 51.8
     - 19.5%, 1.6%, 3.8%
   * - ECO C
     - 36.243
     - +0.962, +0.077
     - 51.9
     - 19.5%, 1.6%, 3.8%
   * - spared base between bursts
     - 2.156 (limit 15.0)
     - not run
     - not judged
     - not judged
   * - ECO C between bursts
     - 2.161 (limit 15.0)
     - not run
     - not judged
     - not judged

Every figure equals release 1.7's, and the electromigration reports of the release run equal those of the run of
2f5549d line for line.

Own checks
----------

Every own check passed, as in release 1.7: the layouts against their digests (21 of 21 equal), the case check and
its self-test, the model's unit tests, the ten windows against their cases and the window self-test, the bank
energy self-test, the floorplan, layout and scan checks of every configuration with their self-tests, the gated
trees, spare slots and spare check of the spared base and ECO C, ECO C's committed list and its GDS against the
base's, scan shift through nine chains and the four-state reset check on all eight final netlists, and eight
proofs, each ending equivalent with exit status 0 (``tools/README.rst`` names the tool). After the runs ``make
bank-energy`` held each window to the bench's count and every sign-off file's ``macro_mw`` within 2%, ``make
check-deep-collection`` held the derivative's 1,595 collection nets under 75% of their slew and load limits, and
``make check-em`` held the eight grids to the current-density limits. The ``FAIL`` lines in the log belong to the
self-tests' bad inputs, each of which must fail.

Not run
-------

* The release bars leave out the kit's extra DRC rules on designs of over 10,000 cells; the recorded runs ran them.
* ``make clock-rms`` is a figure outside ``make signoff``; its run on the build of 2f5549d is in ``runs/em.rst``.
* The electromigration check's self-test runs in CI, not in ``make signoff``.
* What the block leaves to the top level, fill and density, IR drop at the real feed points, crosstalk, dynamic
  IR drop, stuck-at coverage and signal electromigration, was not run (*Trace decoder integration*, Left to the
  top level).
