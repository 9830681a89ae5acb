Release 1.3.1
=============

Release 1.3.1 signs off the 175 MHz grade on release 1.3's layout. Its only open rows in release 1.3 came from the
case generator, which placed the bench's ring-write races by leads in clk cycles calibrated at 7.14 ns. The
generator now derives those leads from the core period (the plan, Bench stimulus timing), and the grade's bench runs
cases of its own written at 5.714 ns into ``build/fast/cases``. No RTL, constraint, flow script, setting or layout
changed. Revision A, the ECO B stepping, revision B and the compact derivative keep their layouts, cases, figures
and records.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* ``make fast-route`` on a clean clone of 9cf0dfc gave the grade's floorplan and routed DEF checksums of release 1.3,
  which the release run below matched (``fast_closure.rst``, Released layouts).
* ``signoff run signoff/trace_decoder_fast.toml --only lock,design,bench`` on the grade's new cases: 16 of 16 runs
  passed, ``directed`` among them, so the listed rows no longer failed. ``--only
  lock,design,bench,coverage,mutants`` then passed (lines 100%, branches 99.66%, 30 of 30 mutants and 20 of 20
  control mutants caught), as revision B's did at 7.14 ns on the same sources, and commit 50b2884 removed the five
  rows and with them ``signoff/pending``.
* ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=--release`` on a clean clone of 50b2884 built the five
  databases from the sources to GDS, ran the own checks and judged all five side by side with the release bars.
  The run took 33 minutes and gave ``SIGNOFF PASS`` for all five, with the own checks passing and the record
  checks of all five within their bars. The layouts rebuilt with the checksums below, those of
  release 1.2 for revision A and the compact derivative and those of 9cf0dfc for the grade.

::

   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_fast: 31 passed; not applicable: rebuilt, levels, faults

The grade's checks that release 1.3 left open, and its record check, passed in the same run:

::

   PASS  coverage     3 of 3 items passed, 265 s
   PASS  bench        16 of 16 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1343 s
   PASS  record       18 of 18 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Layout
     - floorplan.def (SHA-256)
     - routed DEF (SHA-256)
   * - revision A (as release 1.2)
     - 7cd402c47f4c7c17…
     - 2f386042ad10b048…
   * - compact derivative (as release 1.2)
     - 64f3cb13eef1983a…
     - 46940a4d426bd828…
   * - 175 MHz grade (as 9cf0dfc)
     - 246733037d3f7504…
     - 44bd2fff17fb9198…

The grade's record check compared its figures with the rows of release 1.3's recorded run, so no new record was
written. A release of over 10,000 cells leaves out the kit's extra DRC rules; every configuration's recorded run
ran them and passed.

Own checks
----------

Each passing in the release run, as in release 1.3 (``release_1_3.rst``), with two added:

* ``make check-cases``: the generator at 7.14 ns wrote all 36 files of ``tests/cases`` byte for byte, and the ECO B
  stepping's and revision B's source copies wrote their 72 files with release 1.3's digests.
* ``make check-cases-selftest``: the unchanged tree passed, a generator with the force lead one cycle off failed on
  the ``trigger`` cases of all three, and one with the overflow clear's lead one cycle off failed on the ECO copies'
  ``registers`` cases.

::

   tests/cases: 36 files compared, 0 differ
   ECO copies: 72 files compared, 0 differ
   CASES PASS
   selftest unchanged: passes as it should
   selftest watch_lead: fails as it should (6 files differ, first: MISS tests/cases: trigger.cmd.hex differs)
   selftest clear_lead: fails as it should (6 files differ, first: MISS ECO copies: ecob/registers.cmd.hex differs)
   CASES SELFTEST PASS

Race counts
-----------

``make race-counts`` on 50b2884's sources (outside CI and the release run): every window reached each of its
outcomes at both periods, and both collision changes failed ``trigger`` at both. The tables are in
``fast_closure.rst`` (Bench at 5.714 ns).
