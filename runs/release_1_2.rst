Release 1.2
===========

Release 1.2 adds the compact derivative, revision B's function synthesized and laid out anew in a die of
1333.92 x 1103.76 um (1,472,328 um2, 10.4% less than revision A), as a fourth signed-off database. Revision A,
the ECO B stepping and revision B keep release 1.1's layouts, figures and records: their record checks passed
against the unchanged rows in both runs below, and revision A's floorplan and routed DEF rebuilt with the same
checksums as at release 1.1 (``compact_floorplan.rst``).

Runs
----

All runs were made with the machine's ``signoff`` 1.6d on clean clones placed beside the locked folder.

* ``make signoff SIGNOFF_COMPACT_FLAGS=--record`` on commit 9b14d7d built the four databases from the sources to
  GDS, ran the own checks, judged the three released configurations side by side at three threads each without
  recording, and then judged the derivative alone with ``--record``. All four gave ``SIGNOFF PASS``; the three
  released ones passed their record check (18 of 18 figures each), and the own checks passed. The whole target
  took 63 minutes.
* Commit 67ac7c3 adds the derivative's 17 rows to ``runs/signoff.csv`` and changes no other row.
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 67ac7c3 rebuilt the four databases, ran the own
  checks again and judged all four side by side with the release bars, which also compare every main figure with
  the record, in 29 minutes. All four gave ``SIGNOFF PASS``, the record checks passed (18 of 18 figures for each
  released configuration, 19 of 19 for the derivative) and the own checks passed.

::

   9b14d7d, SIGNOFF_COMPACT_FLAGS=--record
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

   67ac7c3, SIGNOFF_FLAGS=--release
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed
   SIGNOFF PASS trace_decoder_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-ecob: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS trace_decoder-revb: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules in every configuration; the recorded run of
9b14d7d ran them and passed on all four.

Own checks of the derivative in the recorded run, each passing (``make check-compact``): the floorplan and scan target
check with its settings and pin file, and its self-test, which rejects a bank turned the wrong way, a bank 1 with
its pins in the other order, a missed utilization target, a moved SRAM, a missing followpin, a moved via stack and
an unreadable point; the SRAM clock offsets and spare clock slots; scan shift through all nine chains and the
four-state reset check on its final netlist; and the proof of that netlist against revision B's patched RTL, which
ended equivalent with exit status 0 (``tools/README.rst`` names the tool).

::

   PASS chain balance: clk chains 480 to 481
   63 passed, 0 failed
   PASS selftest: a bank 1 with its pins in the other order is rejected
   8 passed, 0 failed
   PASS SRAM clock g_ring\[1\].u_ring.u_bank0.u_macro/A_CLK: 0.472 ns before the mean register arrival 1.331 ns, window 0.3 to 0.8
   PASS spare slots reconstruction: 10 on 84 leaves (0 gated, 0 over 8 loads), 4 needed
   PASS spare slots register_file: 8 on 10 leaves (0 gated, 0 over 8 loads), 4 needed
   scan flops 3985, in chains 3985; clk chains 480 to 481 flops; ring_clk chain 142 flops
   PASS scan shift through 9 chains
   PASS no control output unknown after reset

Figures
-------

.. list-table:: Sign-off figures of the recorded run (9b14d7d)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Revision A
     - ECO B stepping
     - Revision B
     - Compact derivative
   * - setup slack, func, slow / typical / fast (ns)
     - +1.233 / +2.318 / +2.817
     - +1.232 / +2.316 / +2.816
     - +0.342 / +2.315 / +2.816
     - +1.195 / +2.292 / +2.783
   * - setup slack, shift, slow / typical / fast (ns)
     - +0.657 / +3.171 / +4.606
     - +0.497 / +3.072 / +4.545
     - +0.486 / +3.066 / +4.542
     - +0.541 / +3.109 / +4.594
   * - hold slack, func, slow / typical / fast (ns)
     - +0.169 / +0.098 / +0.054
     - +0.169 / +0.098 / +0.054
     - +0.170 / +0.099 / +0.054
     - +0.223 / +0.129 / +0.080
   * - static IR drop, worst rail
     - 0.325 mV (0.027%)
     - 0.326 mV (0.027%)
     - 0.326 mV (0.027%)
     - 0.377 mV (0.031%)
   * - power on the workload (mW)
     - 33.2
     - 33.2
     - 33.4
     - 33.0
   * - die (um2), placed cells
     - 1,642,496; 21,027
     - 1,642,496; 21,063
     - 1,642,496; 21,170
     - 1,472,328; 21,535
   * - DRC markers, router violations; LVS
     - 0, 0; matched
     - 0, 0; matched
     - 0, 0; matched
     - 0, 0; matched
   * - coverage, lines and branches
     - 99.9%, 99.3%
     - 99.9%, 99.3%
     - 100.0%, 99.7%
     - 100.0%, 99.7%

The derivative's goals held its die area (at most 1,478,000 um2) and aspect (1.2 to 1.5, measured 1.2085), and
the bench's throughput and latency. Its worst paths are in ``compact_closure.rst``.

Views
-----

``make views-compact check-views-compact-selftest`` on the built clone of 9b14d7d wrote and checked the
derivative's views. The abstract's pins lie on the derivative's pin file's edges in its order, and the check
rejects a pin file with two south pins swapped and one with the ring group on the east edge:

::

   slow_1p08V_125C: 232 port bits, clk max 2.759 ns at rec_valid, ring_clk max 2.225 ns at scan_out[8], clk min 1.832 ns at rec_data[114], ring_clk min 1.036 ns at ring_out
   typ_1p20V_25C: 232 port bits, clk max 1.655 ns at rec_valid, ring_clk max 1.310 ns at scan_out[8], clk min 1.124 ns at rec_data[114], ring_clk min 0.629 ns at ring_out
   fast_1p32V_m40C: 232 port bits, clk max 1.033 ns at rec_valid, ring_clk max 0.797 ns at scan_out[8], clk min 0.725 ns at rec_data[114], ring_clk min 0.409 ns at ring_out
   pin edges: 232 pins of 232 on their edges of build/compact/views/trace_decoder.pins
   FAIL pin edges: group message is not in the pin file's order along the south edge
   PASS selftest: two south pins swapped is rejected
   PASS selftest: the ring group on the east edge is rejected

Not run
-------

The antenna deck's stricter copy, density rules and an IR drop at the top level's feed points were not run, as for
releases 1.0 and 1.1.
