Release 1.1
===========

Release 1.1 adds the ECO B stepping, revision A with ECO B alone, as a third signed-off revision, and holds the
whole supply grid of both ECO revisions against revision A. Release 1.0's revisions keep their layouts, figures and
records: their record checks passed against the unchanged rows in both runs below.

The stepping is the ECO B stage's layout as the stage writes it (after its fill, antenna and hold repair), streamed
to GDS by ``make gds-ecob`` with no layout step in between, so it is exactly the database from which revision B's
ECO A stage starts.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* ``make signoff SIGNOFF_ECOB_FLAGS=--record`` on commit 988576f built the three revisions from the sources to GDS,
  ran the own checks, judged revision A and revision B side by side without recording, and then judged the
  stepping alone with ``--record``. All three gave ``SIGNOFF PASS``; revision A and revision B passed their record
  check (18 of 18 figures within 2%), and the own checks passed. The whole target took 56 minutes, most of it in the mutant runs of the two judgements side by side.
* Commit 247087b adds the stepping's 16 rows to ``runs/signoff.csv`` and changes no other row.
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 247087b rebuilt the three revisions, ran the own
  checks again and judged all three side by side with the release bars, which also compare every main figure with
  the record, in 17 minutes. All three gave ``SIGNOFF PASS`` and the own checks passed.

::

   988576f, SIGNOFF_ECOB_FLAGS=--record
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults

Own checks of that run, each passing: the floorplan and scan target check of each revision with its self-test
(which now also rejects a layout with one followpin removed, one with a via stack moved and one with an unreadable
point), the SRAM clock offset and spare clock slots and their self-test, scan shift through all nine chains and the
four-state reset check on all three final netlists, the comparison of each ECO revision's macros and whole grid
with revision A, and the ECO proofs (``Verdict: EQUIVALENT (exit 0)`` for ECO B in ``check-ecob`` and again in
``check-revb``, and for ECO A).

::

   PASS chain balance: clk chains 478 to 482
   PASS macro placement: 8 macros, all as in the reference
   PASS grid nets: VDD and VSS read in both layouts
   PASS grid followpins: 925 as in the reference (Metal1 FOLLOWPIN 925)
   PASS grid vias: 33408 as in the reference (Via1 7264, Via2 7264, Via3 7264, Via4 11616)
   PASS grid wires: 7264 as in the reference (Metal5 DRCFILL 7264)
   scan flops 3973, in chains 3973; clk chains 478 to 482 flops; ring_clk chain 142 flops
   PASS scan shift through 9 chains
   PASS no control output unknown after reset

Figures of the ECO B stepping
-----------------------------

.. list-table:: Sign-off figures of the recorded run (988576f)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A
     - ECO B stepping
     - Revision B
   * - setup slack, func, slow / typical / fast (ns)
     - +1.233 / +2.318 / +2.817
     - +1.232 / +2.316 / +2.816
     - +0.342 / +2.315 / +2.816
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.657 / +3.171 / +4.606
     - +0.497 / +3.072 / +4.545
     - +0.486 / +3.066 / +4.542
   * - hold slack, func, slow / typical / fast (ns)
     - +0.169 / +0.098 / +0.054
     - +0.169 / +0.098 / +0.054
     - +0.170 / +0.099 / +0.054
   * - static IR drop, worst rail
     - 0.325 mV (0.027%)
     - 0.326 mV (0.027%)
     - 0.326 mV (0.027%)
   * - power on the workload (mW)
     - 33.2
     - 33.2
     - 33.4
   * - placed cells, registers
     - 21,027; 3,969
     - 21,063; 3,974
     - 21,170; 3,985
   * - DRC markers, router violations; LVS
     - 0, 0; matched
     - 0, 0; matched
     - 0, 0; matched
   * - coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%
     - 100.0%, 99.7%
   * - against revision A: added, moved, removed, resized cells; nets rerouted
     -
     - 36, 1, 0, 0; 88
     - 143, 1, 0, 0; 506

The stepping's frozen check found no change to revision A's clock tree (its four flags excepted), pins, pin order,
outline, TopMetal1 or TopVia1, and its goals held the outline and the limits of 150 added and 400 moved cells.

Timing excerpts
---------------

The worst path of each group of the stepping, from the sign-off reports of the recorded run by
``scripts/timing_paths.py``:

::

   setup  func  slow  +1.232  u_ring_drain.read_select[8] -> u_ring_drain.drain_data[71]
   setup  shift slow  +0.497  rst_n -> u_reconstruction.timestamp[3][31] RESET_B (recovery, one-period bound)
   hold   func  fast  +0.054  g_ring[0].u_ring.write_records[78] -> g_ring[0].u_ring.u_bank0 A_DIN[14]
   hold   func  slow  +0.169  g_ring[0].u_ring.write_records[51] -> g_ring[0].u_ring.u_bank0 A_DIN[51]

   ir     drop/VDD 0.027167 % (at most 3), 0.326 mV at _15910_ (957.118, 771.54)
   ir     drop/VSS 0.021667 % (at most 3), 0.26 mV at clkbuf_3_2_0_clk (919.637, 298.317)

The shift-mode recovery path lost 0.16 ns against revision A. In test mode ``rst_n`` drives the core reset tree
directly, and ECO B hangs two of its flags' resets on ``rebuffer3806`` (a ``buf_1``) of that tree, which doubles
its load (15.0 to 30.1 fF) and its delay (0.198 to 0.269 ns); the slower edge costs the next two stages the rest.
The path still meets its one-period bound by 0.497 ns, and revision B, whose ECO A stage starts from this layout,
shows the same path at +0.486 ns. The functional and hold paths are those of revision A.

Release run
-----------

::

   247087b, SIGNOFF_FLAGS=--release
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules in every configuration; the recorded run of
988576f ran them and passed on all three.

Views
-----

``make views views-ecob views-revb check-views-selftest`` on the built clone of 247087b wrote and checked the views
of all three revisions. Each ECO revision's abstract has revision A's pins, pin for pin and shape for shape, and the
comparison rejects the three bad copies of revision A's abstract. The stepping's models, from its own lines of the
view check:

::

   slow_1p08V_125C: 232 port bits, clk max 2.844 ns at scan_out[7], ring_clk max 3.091 ns at ring_out
   typ_1p20V_25C: 232 port bits, clk max 1.729 ns at scan_out[7], ring_clk max 1.833 ns at ring_out
   fast_1p32V_m40C: 232 port bits, clk max 1.093 ns at scan_out[7], ring_clk max 1.131 ns at ring_out
   pins: 234 of 234 match build/views/trace_decoder.lef
   FAIL pins: clk on Metal2 lacks RECT 688.22 0 688.42 0.72
   FAIL pins: clk on Metal2 has RECT 688.7 0 688.9 0.72, which the reference has not
   PASS selftest: a signal pin's rectangle moved by 0.48 um is rejected

Not run
-------

The antenna deck's stricter copy, density rules and an IR drop at the top level's feed points were not run, as for
release 1.0.
