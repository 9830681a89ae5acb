Release 1.3
===========

Release 1.3 adds the 175 MHz grade, revision B's function synthesized at 5.714 ns and laid out in the compact
derivative's die, pins and straps, as a fifth database. The grade is not signed off: the locked bench's
``directed`` run fails at 5.714 ns because its case generator aims the arm-against-trigger race at 7.14 ns, and the
coverage, mutant and gate-level runs that stop on it are listed with it in ``signoff/pending``
(``fast_closure.rst``). Every other check of the grade passes. Revision A, the ECO B stepping, revision B and the
compact derivative keep release 1.2's layouts, figures and records: their record checks passed against the
unchanged rows in both runs below, and revision A's and the compact derivative's floorplan and routed DEF rebuilt
with release 1.2's checksums (``fast_closure.rst``, Released layouts).

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=--record`` on commit 3a5ca25 built the five databases
  from the sources to GDS, ran the own checks, judged the four released configurations side by side at three
  threads each with the release bars, and then judged the grade alone with ``--record``. The four released configurations gave ``SIGNOFF PASS`` under the release bars, each
  passing its record check against the unchanged rows (18 of 18 figures for the three revisions, 19 of 19 for the
  compact derivative), and the grade gave ``SIGNOFF OPEN`` with 26 checks passed and only its listed rows open
  (bench, coverage, mutants, gate-level runs); it wrote the grade's 16 figures. The own checks passed. The whole
  target took 61 minutes.
* Commit 9cf0dfc adds the grade's 16 rows to ``runs/signoff.csv`` and changes no other row.
* ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=`` on a clean clone of 9cf0dfc rebuilt the five
  databases, ran the own checks again and judged all five side by side, the four released ones with the release
  bars and the grade without them. The four released configurations gave ``SIGNOFF PASS`` with their record checks passing
  (18 of 18 figures for the three revisions, 19 of 19 for the compact derivative), the grade gave ``SIGNOFF OPEN``
  with 27 checks passed, its record check among them (18 of 18 figures), and only its listed rows open, and the own
  checks passed. The whole target took 48 minutes.

::

   3a5ca25, SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=--record
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN trace_decoder_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

::

   9cf0dfc, SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN trace_decoder_fast (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules in the four released configurations; their
recorded runs ran them and passed, and the grade, judged without the release bars, ran them in both runs above and
passed.

Own checks of the grade, each passing (``make check-fast``): the floorplan and scan target check with the compact
derivative's settings, the grade's and the compact derivative's pin file, with the macros and the TopMetal1 straps
held to the compact derivative's routed layout, and its self-test, which adds a moved strap to the earlier cases;
the SRAM clock offsets and spare clock slots; scan shift through all nine chains and the four-state reset check on
its final netlist; and the proof of that netlist against revision B's patched RTL, which ended equivalent with exit
status 0.

::

   PASS chain balance: clk chains 480 to 481
   PASS macro placement: 8 macros, all as in the reference
   PASS strap wires: 88 TopMetal1 wires as in the reference
   PASS strap vias: 9762 of the reference's 9762 TopVia1 vias kept, 0 added
   67 passed, 0 failed
   PASS selftest: a TopMetal1 strap moved by one track is rejected
   9 passed, 0 failed
   PASS spare slots reconstruction: 17 on 89 leaves (0 gated, 0 over 8 loads), 4 needed
   PASS spare slots register_file: 8 on 10 leaves (0 gated, 0 over 8 loads), 4 needed
   PASS scan shift through 9 chains
   PASS no control output unknown after reset
