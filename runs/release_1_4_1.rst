Release 1.4.1
=============

Release 1.4.1 signs off the block's power on streaming traffic. Each configuration's sign-off file weighs the
power over the bench's throughput window and adds to each SRAM bank the energy counted from the workload run of
the final netlist beyond the engine's figure (``power.rst``). No RTL, constraint, flow script, setting, case or
layout changed, so the six databases are release 1.4's, and the five released layouts rebuilt to their digests.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* On a clean clone of c335a3e every layout was built (``make gds gds-revb gds-ecob gds-compact gds-fast
  fast-design gds-deep deep-design``) and each configuration then judged alone with ``--only power,ir
  --record`` at 14 threads, one after another. Each gave ``SIGNOFF PARTIAL`` with power and IR passing and one
  figure written, and the clone's layouts equalled the 13 digests. The six runs took 14 minutes.
* Commit ee975b0 adds those six ``power_mw`` rows to ``runs/signoff.csv`` and changes no other row. It is the
  release.
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ee975b0 rebuilt the six databases, ran the own
  checks and judged all six side by side with the release bars: the five released configurations at two threads
  each and the deep-ring derivative at four, 14 threads on 15 cores. All six gave ``SIGNOFF PASS``, every record
  check passed (19 of 19 for revision A and the ECO B stepping, 18 of 18 for the others), and the own checks
  passed, the new window and bank energy checks among them. The whole target took 44 minutes, and the machine's
  used memory peaked at 32.5 GB while the six sign-off runs were going.

::

   ee975b0, SIGNOFF_FLAGS=--release
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``power_mw``
     - IR drop (%)
     - Setup, hold (ns)
   * - revision A
     - 54.748
     - 0.029
     - +0.657 (shift), +0.054
   * - ECO B stepping
     - 54.798
     - 0.029
     - +0.497 (shift), +0.054
   * - revision B
     - 55.058
     - 0.029
     - +0.342, +0.054
   * - compact derivative
     - 54.459
     - 0.037
     - +0.541 (shift), +0.080
   * - 175 MHz grade
     - 67.208
     - 0.054
     - +0.322, +0.092
   * - deep-ring derivative
     - 57.839
     - 0.039
     - +0.115 (shift), +0.086

The power and IR figures equal the recorded run's, and the timing figures those of release 1.4.

Own checks
----------

Every own check passed: the released layouts against their digests (13 of 13 equal), the case check and its
self-test, the model's unit tests in the four trees, the six windows against their cases (``make power-window``)
and the window self-test, the bank energy self-test, the floorplan, layout and scan checks of every configuration
with their self-tests, scan shift and the four-state reset check on every final netlist, and six proofs, each
ending equivalent with exit status 0 (``tools/README.rst`` names the tool). After the sign-off runs ``make
bank-energy`` held each window to the bench's own count in the run's log, ran the workload on each final netlist
and counted the banks:

::

   The sign-off file adds 1.1540 mW per bank, the count gives +1.1539 mW, within 2%   (four at 140 MHz)
   The sign-off file adds 1.4420 mW per bank, the count gives +1.4419 mW, within 2%   (175 MHz grade)
   The sign-off file adds 1.4350 mW per bank, the count gives +1.4350 mW, within 2%   (deep-ring derivative)

A release of over 10,000 cells leaves out the kit's extra DRC rules, so all six ran 590 rules, as in release 1.4.

Not run
-------

* The recorded run judged power and IR alone. Every other figure of ``runs/signoff.csv`` is release 1.4's, and
  the release run compared all of them with the record.
* The views of the six configurations are not part of ``make signoff`` and were not rebuilt, since no layout
  changed.
* The idle, densest-traffic and fast-corner figures of the integration notes come from unrecorded runs and from
  the Liberty, and are estimates (``power.rst``).
