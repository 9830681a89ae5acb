Release 1.0
===========

Both revisions were built and judged from clean clones placed beside the locked folder, with the machine's
``signoff`` 1.6d:

* ``make signoff SIGNOFF_FLAGS=--record`` on commit d6626fb built revision A to GDS, revision B through both ECO
  stages to GDS, ran the project's own checks and then the full sign-off of each revision, which recorded its
  figures. Both runs gave ``SIGNOFF PASS``, and the own checks passed.
* Commit 2073f66 added that record (``runs/signoff.csv``) and nothing else. ``make signoff
  SIGNOFF_FLAGS=--release`` on a clean clone of it ran the own checks again and both sign-off runs side by side
  with the release bars, which also compare every main figure with the record, in 16 minutes. A release of over
  10,000 cells leaves out the kit's extra DRC rules, which the recorded run had passed.

::

   d6626fb, --record
   SIGNOFF PASS trace_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS trace_decoder-revb: 30 passed; not applicable: rebuilt, levels, faults, record

   2073f66, --release
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults

The own checks of both runs passed: the floorplan and scan target check of each revision (with revision B's
macro placement against revision A's), its self-test, the SRAM clock offset and the spare clock slots, the scan
shift through all nine chains and the four-state reset check on both final netlists, and the proof of each ECO
stage against the RTL patched up to it (``Verdict: EQUIVALENT (exit 0)`` twice).

Figures
-------

.. list-table:: Sign-off figures of the recorded run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - setup slack, func, slow / typical / fast (ns)
     - +1.233 / +2.318 / +2.817
     - +0.342 / +2.315 / +2.816
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.657 / +3.171 / +4.606
     - +0.486 / +3.066 / +4.542
   * - hold slack, func, slow / typical / fast (ns)
     - +0.169 / +0.098 / +0.054
     - +0.170 / +0.099 / +0.054
   * - hold slack, shift, slow / typical / fast (ns)
     - +0.169 / +0.098 / +0.054
     - +0.170 / +0.099 / +0.054
   * - static IR drop, worst rail
     - 0.33 mV (0.027%)
     - 0.33 mV (0.027%)
   * - power on the workload (mW)
     - 33.2
     - 33.4
   * - placed cells, registers
     - 21,027; 3,969
     - 21,170; 3,985
   * - standard-cell area (um2)
     - 405,881
     - 408,405
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 99.9%, 99.3%
     - 100.0%, 99.7%
   * - mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
   * - against revision A: added, moved, removed, resized cells; nets rerouted
     -
     - 143, 1, 0, 0; 506

The IR drop is fed over every TopMetal1 pin of the block (sign-off's note: "static, with ideal supplies: VDD
over its 48 pin shapes on TopMetal1"); the share of the 3% that the block keeps is in the integration notes.

Timing excerpts
---------------

Revision A's worst paths are in ``revision_a_closure.rst``, and revision B's timing changes in ``eco_a.rst``.
The worst path of each revision at the slow corner, from the sign-off reports:

::

   revision A  func   1.2329  u_ring_drain.read_select[8] -> u_ring_drain.drain_data[71]
   revision A  shift  0.6570  rst_n -> u_reconstruction.timestamp[3][31] (recovery)
   revision B  func   0.3420  u_field_decoder0.decoded[129] -> u_reconstruction.timestamp[1][31]
   revision B  shift  0.4862  rst_n -> u_reconstruction.timestamp[0][31] (recovery)
   both        hold   0.054   g_ring[0].u_ring.write_records[78] -> g_ring[0].u_ring.u_bank0 (fast)

Not run
-------

The antenna deck's stricter copy, density rules and an IR drop at the top level's feed points were not run.
