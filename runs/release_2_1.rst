Release 2.1
===========

Release 2.1 is release 2.0 with the spared base's routed layout mended for setup in shift mode and ECO C made
again on it. Release 2.0's base kept +1.473 ns at slow in shift mode on sign-off's parasitics, against the bar of
+1.85 ns in the specification's table of the spared base's bars (Spared base laid out again, Estimates). The cause
and the fix are in ``runs/lp_closure.rst`` (Shift mode at sign-off: the route ECO): ``rst_n`` ran through a buffer
chain that went west to the core reset synchronizer and back before the test-mode multiplexer, and the response
register's inputs and the command decode into ring 3 lost more to the routed wires than the global routes showed.
A scripted ECO stage on the detailed route (``lp/route_eco.tcl`` through ``flow/eco.tcl``) gives the multiplexer a
buffer of its own, buffers 19 response register inputs and sizes 113 cells against the one-period bound less 2.2
ns. The global route, the clock tree and every spare are unchanged, and ECO C's connection list written from the
new base is the committed one.

The ECO stage's changes are off unless a layout sets them, so the six other configurations rebuild to release
2.0's digests; the spared base's and ECO C's routed DEF and GDS have new ones (17 of 21 files unchanged). The
deep-ring derivative's path classes were read on release 2.0's parasitics for its closure record (Release 2.0,
Sign-off), with every bar met.

Runs
----

All runs were made with the machine's ``signoff`` 1.6d.

* Recorded runs (``--record``, six jobs, side by side, each alone in a worktree of 50dee8f on the working build):
  ``SIGNOFF PASS`` for the spared base and ECO C, each changing only its own rows of ``runs/signoff.csv``
  (e4bf008). A first pair stopped at the macros check, since their worktrees had no build link for the design
  description's relative paths, and was run again.
* ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of e4bf008 with ``HOME`` unset rebuilt all eight
  databases, ran the own checks and judged all eight side by side under the release bars, then the two between-burst
  runs, the bank energy, the deep-ring derivative's collection nets and the electromigration check of all eight. It
  exited 0 after 2,517 s, and the machine's used memory peaked at 37.3 GB (sampled every 20 s).

::

   e4bf008, SIGNOFF_FLAGS=--release
   PASS: 21 of 21 layouts equal to runs/layout_digests.sha256
   PASS register clock spread 0.162 ns at slow, limit 0.171 ns
   PASS every group within 150.0 um of a full cluster on average
   PASS every spare pin reachable (508 spares, 1634 pins)
   PASS register clock spread 0.170 ns at slow, limit 0.171 ns
   PASS every spare pin reachable (433 spares, 1408 pins)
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
   PASS collection nets: 1598, worst slew 60.6%, worst load 62.0%, 0 over 75%
   PASS supply electromigration full: every wire and via within the limits at the judged current
   ... (the same for ecob, revb, compact, fast, deep, lp and lp_ecoc)
   make signoff exit 0 after 2517 s

The between-burst configurations are run with ``--only``, so sign-off calls them partial by design; their lock,
power, IR and goals are the checks they hold. The six other configurations gave release 2.0's figures
(``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup func, shift at slow; hold at fast (ns)
     - ``power_mw``
     - IR drop
     - Placed cells
     - Judged current (mA)
   * - spared base
     - +1.314, +2.315; +0.073
     - 37.147
     - 0.028%
     - 22,312
     - 53.1
   * - ECO C
     - +1.216, +2.031; +0.074
     - 37.192
     - 0.028%
     - 22,312
     - 53.2
   * - spared base, ECO C between bursts
     - not run
     - 2.722, 2.728 (limit 15.0)
     -
     -
     - not judged

Every figure equals the recorded row of ``runs/signoff.csv``. Against the spared base's bars the layout meets setup
(+0.86 ns func, +1.85 ns shift) and hold (+0.05 ns at fast), and misses the overflow (701 tracks in all, 411 in
core 2's channel, against 325 and 108) and both power bars (37.15 and 2.72 mW against 36.19 and 2.16 mW), which
stay listed with their causes (``runs/lp_closure.rst``, Release 2.0).

CI on a clean clone of 7af1cc4 with ``HOME`` unset passed 44 steps, none failed or pending, in 502 s, the spare
access self-test on the new ``west_1`` window among them.

After the release run, the same clone wrote the hand-off views and ran the figures outside ``make signoff``:

* ``make views views-ecob views-revb views-compact views-fast views-deep views-lp views-lp-ecoc`` with the five view
  self-tests: every view of all eight reads, carries every port and is fastest at the fast corner, each pin file
  places every port, and each abstract's pins are those of its reference or lie on the deep-ring derivative's edges
  in its order; each self-test rejected its altered copies. Exit 0.
* ``make clock-rms``: the spared base's and ECO C's highest clock nets stay at 83.4% and 83.5% of their narrow
  wire's DC figure (``clknet_0__00575_``), revision B's at 64.0%, and the grade's root delay net at 55.1% to 108.0%,
  as in release 2.0.
* ``make race-counts``: ``race_counts: PASS``.

Not run
-------

* Between-burst power of revision A, the ECO B stepping, revision B, the compact derivative, the grade and the
  deep-ring derivative; the README gives release 1.9's figures for them.
* The release bars leave out the kit's extra DRC rules on designs of over 10,000 cells; the recorded runs ran them.
* The stricter antenna deck, density rules and IR drop at the top level's feed points, as in earlier releases.
