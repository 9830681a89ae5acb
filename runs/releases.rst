Release history
===============

Each release is the commit named in its paragraph. The paragraphs are kept as they were written when each
release was declared, newest first, so their figures and file names are those of that time.

Release 2.1 is commit e4bf008. It is release 2.0 with the spared base's
routed layout mended by a scripted route ECO, so that its setup at slow in
shift mode is +2.32 ns against its bar of +1.85 ns (release 2.0: +1.47 ns),
and ECO C made again on it. The six other databases keep release 2.0's
layouts and digests. The spared base's global route overflow (701 tracks,
411 in core 2's channel) and its power (37.15 mW streaming, 2.72 mW between
bursts, against 36.19 and 2.16 mW) stay listed with their causes
(``runs/lp_closure.rst``). ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of e4bf008 gave ``SIGNOFF PASS`` for all eight configurations,
both between-burst runs passing their lock, power, IR and goals, and the
project's own checks passing, in 42 minutes with the machine's used memory
at most 37.3 GB (``runs/release_2_1.rst``). No item is pending.

Release 2.0 is commit 96622b8. It repairs three faults of the RTL that
every configuration shared (an access whose frame spans a core reset, a
watchpoint in the first armed cycle, the aligner's state after a reset
without valid beats) and lays out all eight databases again in the same
dies, pins and pin order, with ECO B, ECO A and ECO C made again. The
175 MHz grade meets setup at slow by +0.080 ns, the spared base's
register clocks spread over 0.157 ns against the compact derivative's
0.171 ns and its drain lies 110 um from a full spare cluster, and the
deep-ring derivative's global route overflows 166 tracks. The spared
base's overflows 701 tracks, 411 in core 2's channel, against 325 and
108 after three attempts, and stays listed with its cause
(``runs/lp_closure.rst``). ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of 96622b8 gave ``SIGNOFF PASS`` for all eight
configurations, both between-burst runs passing their lock, power, IR
and goals, and the project's own checks passing, in 44 minutes with the
machine's used memory at most 36.2 GB (``runs/release_2_0.rst``). No item
is pending.

Release 1.9 is commit 4bd3c04. It lays out again the low-power stepping's
spared base, the database that goes to masks, in release 1.6's die, pins,
macro places and straps, and makes ECO C again on it in metal alone: its
global route overflows 287 tracks against 604 counted the same way, every
pin of every spare is reachable by a metal-only change, and ECO C passes
over no spare and leaves all 401 unused spares reachable. Core 2's channel
stays at 155 tracks against the bar of 108 after three attempts, and the
base draws 36.34 mW streaming and 2.31 mW between bursts against release
1.6's 36.19 and 2.16 mW; both misses are listed with their causes
(``runs/lp_closure.rst``). ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of 4bd3c04, placed beside the locked folder, gave ``SIGNOFF
PASS`` for all eight configurations, both between-burst runs passing
their lock, power, IR and goals, and the project's own checks passing, in
41 minutes with the machine's used memory at most 38.0 GB
(``runs/release_1_9.rst``). The six other configurations keep release
1.8's sources, figures and records and rebuild to their digests. No item
is pending.

Release 1.8 is commit 1575765. It holds every supply wire and via of the
eight released databases to the DC current-density limits of the kit's
process specification at each configuration's judged current, from
51.8 mA for the spared base and ECO C to 92.9 mA for the grade, and runs
that check in ``make signoff``: no limit is broken, the worst wire takes
22.1% of its limit and the worst via array 1.9%
(``runs/em.rst``). ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of 1575765, placed beside the locked folder, gave ``SIGNOFF PASS``
for all eight configurations, both between-burst runs passing their lock,
power, IR and goals, and the project's own checks passing, the new check
among them, in 38 minutes with the machine's used memory at most
38.5 GB (``runs/release_1_8.rst``). No grid was changed, so the eight
configurations keep release 1.7's sources, figures and records, and
rebuild to their 21 digests. No item is pending.

Release 1.7 is commit 4db53a7. It lays the deep-ring derivative out
again in release 1.4's die, pins, macros and TopMetal1 straps, with its
drain's collection redesigned as a chain through the four rings into a
collection register: its global route overflows by 148 tracks against
release 1.4's 1,343, its worst slew and load stand at 70% of their limits
against 95%, its collection keeps +1.21 ns and its shift-mode reset
+1.20 ns, and its drain gives three words every seven cycles with the
first one cycle later. Its sign-off run on a clean clone of 0360410 gave
``SIGNOFF PASS`` and was recorded alone; commit 4db53a7 adds those rows
and the derivative's three new layout digests and changes no other, and
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it, placed
beside the locked folder, gave ``SIGNOFF PASS`` for all eight
configurations, both between-burst runs passing their lock, power, IR and
goals, and the project's own checks passing, in 42 minutes with the
machine's used memory at most 38.7 GB (``runs/release_1_7.rst``). The
seven other configurations keep release 1.6's sources, figures and
records, and rebuild to their 18 digests. The control mutant of the
low-power stepping and ECO C is proved to change no output of the
register ring, the only unit it reaches.

Release 1.6 is commit 41a85f8. It lays the low-power stepping out again
as the chip's tapeout database, the spared base, with 476 spare cells in
20 clusters and an ``ID`` on a pair of tie cells per bit, and adds ECO C,
per-core overrun flags in ``STATUS`` [27:24] and ``ID`` 0x5452_4402, made
on that database in Metal1 to Metal4 and Via1 to Via3 alone (six masks
changed). The spared base draws 36.19 mW on streaming traffic and 2.16 mW
between bursts, ECO C 36.24 and 2.16 mW. Both were recorded alone on clean
clones of ea9efa7, and ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of 41a85f8, placed beside the locked folder, gave ``SIGNOFF PASS``
for all eight configurations, both between-burst runs passing their lock,
power, IR and goals, and the project's own checks passing, in 90 minutes
with the machine's used memory at most 41.8 GB (``runs/release_1_6.rst``).
The six other configurations keep release 1.5's sources, figures and
records, and rebuild to their 16 digests.

Release 1.5 is commit 38cbfd4. It adds the low-power stepping, revision
B's function with 64 clock gates and load enables, synthesized from the
low-power patch (``lp/lp.patch``) on revision B's sources and laid out
anew in the compact derivative's die, pins and TopMetal1 straps, to take
its place in the chip. It draws 36.44 mW on streaming traffic against
its limit of 46.0 mW (the compact derivative 54.46 mW) and 2.12 mW
between bursts against 15.0 mW (30.32 mW). Its sign-off run on a clean
clone of 78cdca2 gave ``SIGNOFF PASS`` and was recorded alone; commit
38cbfd4 adds those rows and changes no other, and ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it, placed beside the
locked folder, gave ``SIGNOFF PASS`` for all seven configurations, the
stepping's between-burst run passing its lock, power, IR and goals, and
the project's own checks passing, in 59 minutes with the machine's used
memory at most 34.9 GB (``runs/release_1_5.rst``). The six released
configurations keep release 1.4.1's sources, figures and records, and
their layouts rebuild to their 16 digests. One mutant of the stepping
survives sign-off's count, proved by our own check to change no output
(``runs/lp_closure.rst``). No item is pending.

Release 1.4.1 is commit ee975b0. It signs off the block's power on
streaming traffic: each configuration's sign-off power is now the mean
over the bench's throughput window, 3,000 cycles at two messages a cycle,
with each SRAM bank's energy counted from the workload run of the final
netlist and added where the power engine books too little
(``runs/power.rst``, ``doc/plan.rst``, Power). Revision A's figure goes
from 33.2 mW, a mean over a run that mostly reads registers, to 54.7 mW.
No RTL, constraint, flow script, setting or layout changed, and the five
released layouts rebuild to their digests. The power figures were
recorded alone (``--only power,ir --record``) on a clean clone of c335a3e,
and commit ee975b0 adds those six rows and changes no other. ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of ee975b0, placed
beside the locked folder, gave ``SIGNOFF PASS`` for all six
configurations with the project's own checks passing, in 44 minutes with
the machine's used memory at most 32.5 GB (``runs/release_1_4_1.rst``).
The integration notes give the supply current per configuration, between
bursts, at the densest traffic and at the fast corner
(``doc/integration.rst``, Supply current). No item
is pending.

Release 1.4 is commit 178d32a. It adds the deep-ring derivative,
revision B's function with 1,024 records per core in eight 512x64 SRAMs,
synthesized from the depth patch (``deep/deep.patch``) on revision B's
sources and laid out anew in 1970.40 x 1077.30 um (2,122,712 um2,
1.83:1), within its outline goals. ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_DEEP_FLAGS=--record`` on a clean clone of commit 3f0f50a, placed
beside the locked folder, gave ``SIGNOFF PASS`` for the five released
configurations under the release bars and recorded the derivative's
figures alone with ``SIGNOFF PASS``; commit 178d32a adds those rows and
changes no other, and ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of it gave ``SIGNOFF PASS`` for all six with the project's own
checks passing, in 52 minutes with the machine's used memory at
most 32.5 GB (``runs/release_1_4.rst``). The five released
configurations keep release 1.3.1's sources, cases, figures and records,
and their floorplans, routed DEFs and GDS rebuild with the SHA-256 digests
taken from 50b2884 before any shared script changed (``make
check-layouts``, ``runs/released_layouts.rst``). The derivative's function,
floorplans and closure are in ``runs/deep_function.rst``,
``runs/deep_floorplan.rst`` and ``runs/deep_closure.rst``. No item is
pending.

Release 1.3.1 is commit 50b2884. It signs off the 175 MHz grade on release
1.3's layout. The case generator now derives the leads with which the
bench races ring writes against the message stream from the core clock
period, and the grade runs cases of its own written at 5.714 ns, while the
released cases stay byte for byte as they were (``make check-cases``).
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=--release`` on a
clean clone of commit 50b2884, placed beside the locked folder, gave
``SIGNOFF PASS`` for all five configurations with the project's own checks
passing (``runs/release_1_3_1.rst``). The grade's floorplan and routed
layout rebuild identical to release 1.3's, and revision A's and the
compact derivative's to release 1.2's. Which outcomes each of the bench's
ring-write races reaches at 7.14 and 5.714 ns was measured in simulation
(``make race-counts``, ``runs/fast_closure.rst``).

Release 1.3 is commit 9cf0dfc. It adds the 175 MHz grade, revision B's
function synthesized at 5.714 ns and laid out in the compact derivative's
die, pins and straps, so that the chip's top level can take either
database in the same place, at 11.2 Gb/s. In release 1.3 the grade was
not signed off: its sign-off gave ``SIGNOFF OPEN``, with only its rows in
``signoff/pending`` open, all from one cause. The case generator then
aimed the ``directed`` run's arm-against-trigger race at a 7.14 ns core
clock, so at 5.714 ns the arm landed after the drain had begun and the
expected register reads no longer applied; the coverage and mutant runs
and two gate-level replays stopped on the same run. Every other check of
the grade passed: timing in both modes at every corner, DRC, LVS, IR, power
at 175 MHz, crossings, equivalence and the frozen pins and outline. ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=--record`` on a clean
clone of commit 3a5ca25, placed beside the locked folder, gave
``SIGNOFF PASS`` under the release bars for the four released
configurations and recorded the grade's figures alone; commit
9cf0dfc adds those rows and changes no other, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_FAST_FLAGS=`` on a clean clone of it gave
``SIGNOFF PASS`` for the four and ``SIGNOFF OPEN`` for the grade
(``runs/release_1_3.rst``). The grade's attempts and closure are in
``runs/fast_closure.rst``. Revision A's and the compact derivative's
floorplans and routed layouts rebuild identical to release 1.2's.

Release 1.2 is commit 67ac7c3. It adds the compact derivative, revision
B's function synthesized and laid out anew in 1333.92 x 1103.76 um
(1,472,328 um2 of die, 10.4% less than revision A), for the ASIC's next
full-mask stepping. All four databases are signed off: ``make signoff
SIGNOFF_COMPACT_FLAGS=--record`` on a clean clone of commit 9b14d7d,
placed beside the locked folder, gave ``SIGNOFF PASS`` for
``trace_decoder``, ``trace_decoder-ecob``, ``trace_decoder-revb`` and
``trace_decoder_compact`` with the project's own checks passing, and
recorded the derivative's figures alone; commit 67ac7c3 adds those rows
and changes no other, and ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of it passed for all four (``runs/release_1_2.rst``). The
derivative's floorplans and closure are in ``runs/compact_floorplan.rst``
and ``runs/compact_closure.rst``. Revision A's floorplan and routed
layout rebuild identical to release 1.1's.

Release 1.1 is commit 247087b. Its three revisions are signed off:
``make signoff SIGNOFF_ECOB_FLAGS=--record`` on a clean clone of commit
988576f, placed beside the locked folder, gave ``SIGNOFF PASS`` for
``trace_decoder`` (revision A), ``trace_decoder-ecob`` (the ECO B
stepping) and ``trace_decoder-revb`` (revision B) with the project's own
checks passing, and recorded the stepping's figures alone; commit 247087b
adds those rows and changes no other, and ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it passed for all three
(``runs/release_1_1.rst``). The ECO B stepping is the ECO B stage's
layout as written, the database from which revision B's ECO A stage
starts, so it can tape out alone if the MCU vendor's confirmation of
ECO A is late (``doc/integration.rst``). The whole supply grid of both
ECO revisions is now compared with revision A.

Release 1.0 is commit 2073f66. Both of its revisions were signed off:
``make signoff`` on a clean clone of commit d6626fb, placed beside the
locked folder, gave ``SIGNOFF PASS`` for ``trace_decoder`` (revision A)
and ``trace_decoder-revb`` (revision B) with the project's own checks
passing, and recorded the figures; commit 2073f66 adds that record, and
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it passed
for both (``runs/release.rst``). Release 1.1 keeps those layouts, figures
and records.
