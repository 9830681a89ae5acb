Release 1.6
===========

Release 1.6 gives the low-power stepping its tapeout database, the spared base, with a fabric of 476 spare cells
and a metal-programmable ``ID``, and adds ECO C, per-core overrun flags in ``STATUS`` [27:24] and ``ID``
0x5452_4402, as a change in Metal1 to Metal4 and Via1 to Via3 alone on that database (``doc/plan.rst``,
Spare-cell fabric and ECO C). The six other configurations keep release 1.5's sources, cases, settings, layouts,
figures and records, and rebuild to their 16 digests.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* Release 1.5's stepping was built on a clean clone of 38cbfd4 before anything changed, and its floorplan, routed
  DEF and GDS digests went into ``runs/released_layouts.rst`` as the layout that the spared base replaces.
* On a clean clone of ea9efa7 all eight databases were built (``make -j2 gds gds-ecob gds-revb gds-compact gds-fast
  gds-deep gds-lp gds-lp-ecoc``): the six released configurations kept their 16 digests, and the five new files
  gave the digests that ``make check-layouts`` now holds (21 in all). On that build the spared base and ECO C were
  judged alone with ``--record``, at 8 and 6 threads in two clones sharing the build folder: ``SIGNOFF PASS``, 30
  checks passed each. Commits 2382fb6 and 1c107df add their rows to ``runs/signoff.csv`` and change no other.
* Commit 41a85f8 adds the 21 digests. It is the release.
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 41a85f8 rebuilt the eight databases (ECO C from the
  spared base by its stage and committed list), ran the own checks and judged all eight side by side with the
  release bars: seven at two threads each and the ECO B stepping's at one, 15 threads on 15 cores, then the
  between-burst runs of the spared base and of ECO C with ``--only power,ir,goals,lock``. All eight gave
  ``SIGNOFF PASS``, every record check passed, both between-burst runs passed their lock, power, IR and goals, and
  the own checks passed. The whole target took 90 minutes (5,388 s), and the machine's used memory peaked at
  41.8 GB while the eight sign-off runs were going. The ECO B stepping's run, at one thread, ended 20 minutes after
  the others; the split that gave it one thread saved memory but not time.

::

   41a85f8, SIGNOFF_FLAGS=--release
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
   make signoff exit 0 after 5388 s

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
     - 57.839
     - 0.039, 0.026
     - +0.115 (shift), +0.086
     - 19 of 19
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

The six released configurations' figures equal release 1.5's, and the spared base's and ECO C's equal their
recorded runs. Between bursts the spared base draws 2.156 mW against release 1.5's 2.116 mW: the 32 spare flops'
clocks run there too, and the smaller tree takes back most of their 0.2 mW.

Own checks
----------

Every own check passed: the layouts against their digests (21 of 21 equal), the case check and its self-test, the
model's unit tests in five folders, the ten windows against their cases (``make power-window``) and the window
self-test, the bank energy self-test, the floorplan, layout and scan checks of every configuration with their
self-tests, the spared base's gated tree (0.139 ns against the compact derivative's 0.221 ns) and ECO C's
(0.142 ns), the spare slots of both (13 and 24 against 4), the spare check of the spared base (476 of 476 spares,
32 ID pairs) and its self-test, ECO C's committed list against what its generator writes, ECO C's GDS against the
base's (only Metal2 to Metal4 and Via1 to Via3 changed), scan shift through nine chains and the four-state reset
check on all eight final netlists, and eight proofs, each ending equivalent with exit status 0 (``tools/README.rst``
names the tool). After the runs ``make bank-energy`` held each window to the bench's count in its run's log, ran the
workload on each final netlist and counted the banks: every sign-off file's ``macro_mw`` held within 2% (1.154,
1.442, 1.435 and the spared base's and ECO C's 1.024 mW), and between bursts neither layout's banks had a clock
edge.

Not run
-------

* The release bars leave out the kit's extra DRC rules on designs of over 10,000 cells; the recorded runs of the
  spared base and ECO C ran them and passed.
* The views were not part of the target; ``make views-lp`` and ``make views-lp-ecoc`` ran on the clean clone of
  ea9efa7 (``doc/integration.rst``).
* ``make mutant-proof-lp`` is outside ``make signoff``. The control mutant that survives in the stepping and ECO C
  (``frame_ignored`` never reset) was tried with the same proof and ended undecided after 900 s.
