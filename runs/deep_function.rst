Deep-ring derivative: function
==============================

The deep-ring derivative keeps 1,024 records per core in two single-port 512x64 banks. Its sources are revision
B's copy with ``deep/deep.patch`` applied (``make deep-source``). The patch widens the ring's pointer, count and
bank addresses in the RTL, and sets ``RING_DEPTH`` to 1024 in the model, from which every ring fill, overflow
boundary and unit-test count of the generator and the model tests is derived. The derivative's cases come from
that generator at 7.14 ns (``make deep-design``), and ``tests/deep_cases.sha256`` holds their digests.

We ran the locked bench on the derivative's RTL with its own cases, crossed the RTL and cases of revision B and
the derivative, and repeated the sign-off's coverage and mutants. All runs are at 7.14 ns. The sign-off run is
from 7da989d on branch deep-model, whose patch holds the RTL part of cc1d49d, and the other runs used the same RTL
and cases. A second sign-off run, from e00b576 on branch deep-gap, took the derivative's cases with the drain that
closes the one surviving mutant (Drain after 1023+2, below).

Runs
----

.. code-block:: sh

   make deep-design
   signoff run signoff/trace_decoder_deep.toml --only lock,design,bench,coverage,mutants \
     --out build/signoff/deep-function -j 3
   tools/race_sim.sh build/revb/src/rtl_files.txt build/deep/cases 7.14 TEST WORK
   SRAM_MACRO=RM_IHPSG13_1P_512x64_c2_bm_bist \
     tools/race_sim.sh build/deep/src/rtl_files.txt build/revb/src/tests/cases 7.14 TEST WORK
   SRAM_MACRO=RM_IHPSG13_1P_512x64_c2_bm_bist \
     python3 scripts/race_counts.py --src build/deep/src --run 7.14:build/deep/cases --only races --out build/race_deep

``TEST`` was ``trigger`` and ``registers``, the two runs whose cases place records against the depth.

Results
-------

The sign-off run passed all five checks it was given. A run with ``--only`` is no sign-off, so it ends with
``SIGNOFF PARTIAL``::

   PASS  bench        16 of 16 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 177 s
           note: survivor 25 (all): .../deep/src/rtl/record_ring.sv:60: 'record_count[9:1] == '1 &&
           (record_count[0] ? any_store : both_store)' stuck at 0, in the logic of g_ring[0].u_ring.full_next

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision B (release 1.3.1)
     - Deep-ring derivative
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 100%
     - 100%
   * - branches covered
     - 99.66%
     - 99.66%
   * - mutants caught
     - 30 of 30
     - 29 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - messages per cycle, latency
     - 2, 9 cycles
     - 2, 9 cycles

The one uncovered branch is the same in both, the ``else`` of ``register_ring.sv`` line 148. The longest run,
``registers``, ended 1.81 ms into simulation, well inside the bench's 5 ms watchdog. No deep case comes near the
bench's array limits (at most 30,635 commands, 29,979 live lines, 2,936 drained words and 82,558 input cycles
against 65,536, 65,536, 8,192 and 131,072).

Depth cases across revisions
----------------------------

Each revision's RTL fails the other's cases at the first place that depends on the depth.

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - RTL
     - Cases
     - Run
     - First mismatch
   * - revision B
     - derivative
     - ``trigger``
     - drained word 0 at cycle 6,523, the oldest pair of core 0, which took 2,051 records. The RTL drains the
       oldest pair of the last 512, the model that of the last 1,024.
   * - revision B
     - derivative
     - ``registers``
     - ``STATUS`` gave 0x000F_0D00, 0x0006_0D00 expected, at cycle 158,186. Earlier traffic took all four rings
       past 512 records but only cores 1 and 2 past 1,024. The next miss is after the fill to 1,022, 1,023, 1,023
       and 1,024 records (0x000F_0D01 for 0x0000_0D01).
   * - derivative
     - revision B
     - ``trigger``
     - drained word 0 at cycle 5,443, the oldest pair of core 0, which took 1,027 records. The RTL drains the
       oldest pair of the last 1,024, the model that of the last 512.
   * - derivative
     - revision B
     - ``registers``
     - ``STATUS`` gave 0x0006_0D00, 0x000F_0D00 expected, at cycle 158,186. The next miss is core 2 after 511+2,
       which sets no flag in a 1,024-record ring (0x0000_0D01 for 0x0004_0D01).

In both ``trigger`` rows the word the RTL gave is exactly the one the model drains from the same cases with its
ring set to the other depth. At 7da989d the derivative's generator with ``RING_DEPTH`` set back to 512 wrote
revision B's 36 case files byte for byte, so every count derived from the depth takes its released value there.

Three changes to the derivative's RTL at the depth were run with its ``trigger`` and ``registers`` cases:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Change
     - Failing run
     - First failure
   * - overwrite only from a count of 1,024
     - ``registers``
     - ``STATUS`` after 1023+2 reads 0x0000_0D01, 0x0004_0D01 expected
   * - overwrite at 1,023 with one store
     - ``registers``
     - ``STATUS`` after 1023+1 reads 0x0002_0D01, 0x0000_0D01 expected
   * - bank address bit 8 tied to 0 (a 512-record ring)
     - ``trigger``, ``registers``
     - ``trigger`` drained word 0, the same word as revision B's RTL

The race counts on the derivative match revision B's for the arm (11 before, 9 in the same cycle, 16 after the
trigger) and for the overflow clear (12 kept, 1 raced, 11 cleared). The force race moves to 2 in the same cycle,
14 on the watchpoint and 8 on the force, against 3, 13 and 8, since the longer fills shift the ``ring_clk`` phase
of its sweep. Every outcome is still reached. The copy's bench notes give these figures.

Mutant survivor
---------------

The surviving mutant keeps ring 0 from seeing that it becomes full when two stores arrive at 1,023 records. The
count then steps to 1,025 and the oldest index stays put. The next store of that core restores both, so the fault
shows only when the ring is drained straight after. No run does that, since every ring that passes 1,023 with
two stores takes another store before its trigger. The same change on revision B's RTL, in ring 0, passed all 12
of revision B's runs as well, so the gap comes from the case set, not from the depth. The mutant cannot have been
in revision B's sign-off draw, whose 30 were all caught.

A trial case outside the patch filled each core to 1,023 records, stored two in one cycle and fired a
watchpoint trigger of another core in the next cycle. The derivative's RTL passed it and the mutant failed at
drained word 0. We left it out of the derivative's cases, because revision B's locked cases share the gap and a
fix belongs in both. The copy's bench notes list it as a weakness.

Drain after 1023+2
------------------

The derivative's ``registers`` run now ends with the trial case, added to the copy's ``model/eco_cases.py`` by a
hunk of ``deep/deep.patch`` with its counts written from ``RING_DEPTH``. For each core in turn the trigger is
armed, the core takes 1,023 records and then two more in one cycle, and a watchpoint of the next core arrives in
the following cycle. The trigger must come from another core, because a further store of the same core would
move the oldest index on and hide the fault. The case stands at the end of the run, so every earlier command,
live line and drained word of ``registers`` is as before, and the other 11 runs' cases are unchanged. The race
counts and counter bounds of the bench notes therefore still hold. The run's own count of the overflow clears
(``overflow clears: 1 kept, 1 cleared, 24 raced (13 of them kept)``) is the same as in the notes.

Revision B's cases are locked, so the case goes into the derivative's alone and revision B keeps the gap at 511+2,
which the copy's bench notes list as a weakness. With ``RING_DEPTH`` set back to 512 the copy's generator now
writes 33 of revision B's 36 case files byte for byte. Its three ``registers`` files hold revision B's lines
followed by the same drain after 511+2.

.. code-block:: sh

   make deep-design
   SRAM_MACRO=RM_IHPSG13_1P_512x64_c2_bm_bist \
     tools/race_sim.sh build/deep/src/rtl_files.txt build/deep/cases 7.14 registers WORK
   SRAM_MACRO=RM_IHPSG13_1P_512x64_c2_bm_bist \
     tools/race_sim.sh MUTANT/rtl_files.txt build/deep/cases 7.14 registers WORK
   signoff run signoff/trace_decoder_deep.toml --only lock,design,bench,coverage,mutants \
     --out build/signoff/deep-function -j 3

``MUTANT`` is a copy of the derivative's RTL whose ``record_ring.sv`` line 60 reads ``record_count[10] ||
(CORE != 0 && record_count[9:1] == '1 && ...)``, which is the survivor in ring 0 alone. The derivative's RTL passed
``registers``. The mutant failed at the first drained word of core 0 after 1023+2::

   BENCH FAIL: drained word 2059: expected keep=11 data=001dc000000018030012800000001803, seen keep=11 data=00128000000018030016800000001803 (cycle 255201, 1822135140)

The mutant drains from one index early. The newest record, which had overwritten the oldest, comes out first and
every later pair is shifted by one record. At 512 the case works the same way. Revision B's RTL passes the
``registers`` cases that the copy's generator writes at that depth, and the same change in ring 0 of revision B's
RTL fails them at drained word 1,035, the first of the added drain, while it still passes revision B's released
``registers`` cases.

The sign-off run from e00b576 passed all five checks it was given and ended with ``SIGNOFF PARTIAL``, as any run
with ``--only`` does::

   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 255 s
           all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)

Both runs had the same RTL and design description digests in their reports, and the draw is the same 30 mutants.
Mutant 25, the survivor, is now caught by ``registers``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 7da989d
     - e00b576
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lines covered
     - 100%
     - 100%
   * - branches covered
     - 99.66%
     - 99.66%
   * - mutants caught
     - 29 of 30
     - 30 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
   * - mutant 25 (ring 0's ``full_next``)
     - survived
     - caught by ``registers``
   * - end of ``registers`` in simulation
     - 1.81 ms
     - 1.90 ms
   * - largest case: commands, live lines, drained words, input cycles
     - 30,635, 29,979, 2,936, 82,558
     - 32,712, 32,035, 4,111, 84,666

After the change ``registers`` holds the largest figure of each kind, inside the bench's arrays (65,536, 65,536,
8,192 and 131,072) and its 5 ms watchdog.

* ``tests/deep_cases.sha256`` was written by ``scripts/check_cases.py --write-deep`` from the clean tree at
  1cb56c7. The three ``registers`` digests changed and the other 33 did not.
* ``make check-cases``: 36 released files, 72 ECO copy files and 36 deep copy files, 0 differ.
* ``make check-cases-selftest``: the unchanged tree passes, and the force lead (8 files), the overflow clear's lead
  (9 files) and ``RING_DEPTH`` 1023 (6 files, all in the deep copy) fail.
* ``make model-tests``: 9, 16, 24 and 24 tests pass, as before.

Checks around the patch
-----------------------

* ``make check-cases``: 36 released files, 72 ECO copy files and 36 deep copy files, 0 differ, with
  ``tests/eco_cases.sha256`` as released.
* ``make check-cases-selftest``: the unchanged tree passes, and the force lead (8 files), the overflow clear's lead
  (9 files) and a deep patch with ``RING_DEPTH`` 1023 (6 files, all in the deep copy) fail.
* ``make model-tests``: 9, 16, 24 and 24 tests pass in the released model and the ECO B, revision B and deep
  copies. A deep model that drops its oldest record one early fails 5 tests, and a folder with no test or a
  missing folder fails the target.

Not run
-------

* The rest of the sign-off (gate-level simulation, synthesis, layout and their checks) belongs to the
  derivative's layout runs and was not part of this record.
* The counter bounds in the bench notes were not measured again. Their stimulus comes before any depth-dependent
  stimulus in ``registers`` and ``directed`` and is unchanged.
* The trial case above and the three RTL changes were run by hand with ``tools/race_sim.sh`` and are not kept as
  a check. The mutant and revision B runs of the drain after 1023+2 were also run by hand. The sign-off's own
  mutant check is the one that holds it.
* The race counts were not measured again after the drain was added. The stimulus before it is unchanged.

Drain through the collection chain
----------------------------------

The derivative's drain now brings each record down a chain through the four rings into a collection register.
For a word issued in cycle *t* the older record is collected at *t* + 3, from the bank read registers, and the
newer one at *t* + 4. The word is offered from *t* + 5 and reaches ``rec_valid`` at *t* + 6, one cycle later than
with release 1.4's drain. Up to three words are counted from issue until they leave the port and issues are two
cycles apart, so with ``rec_ready`` high the drain gives three words every seven cycles against one every three.
The RTL stayed as it is. Only the patch's bench, generator, monitor and bench notes changed, and the runs below
are from bcf012c on branch deep-bench.

The trigger run gains two parts after its force sweep:

* a drain of rings holding 13, 3, 301 and 5 records, every ring ending in a single record and the last 144
  words from core 2 alone, with ``rec_ready`` low 72 times for 1, 9 and 2 cycles in turn and 1 to 8 cycles high
  between, starting at the first issue
* drains of a lone record, of two records in two rings and of four full rings, each timed from its watchpoint
  trigger, with ``rec_ready`` high

Its first drain, of 1,033 words, is timed as well. A timing command takes no cycle, so every cycle of the 12 runs
before the added parts is as before.

The bench takes the trigger ``TRIGGER_DEPTH`` (7) cycles after the watchpoint's pins, as the race monitor
measured, and holds the first drained ``rec_valid`` to 8 cycles after it and the last transfer to 8 + 7 *q* + 2
*r* cycles for *n* = 3 *q* + *r* + 1 words. The four full rings print the figures. A drain monitor in the copy's
bench folder, bound in by ``tools/race_sim.sh`` outside the sign-off bench, counts the stages that hold a word
when ``rec_ready`` falls.

Runs
~~~~

.. code-block:: sh

   make deep-design                                                     # 33 s
   signoff run signoff/trace_decoder_deep.toml -D build=build --only design,bench \
     --out build/signoff/deep-bench-only -j 4                           # 13 s
   signoff run signoff/trace_decoder_deep.toml -D build=build --only design,bench,coverage,mutants \
     --out build/signoff/deep-bench -j 4                                # 2 min 5 s
   make race-counts-deep                                                # 8 s
   make drain-stalls-deep                                               # 7 s
   make check-cases check-cases-selftest model-tests                    # 26 s, 27 s, 14 s

Release 1.4's drain was run with the same bench and cases from a copy of its RTL (the patch at 1cb56c7) through
``tools/race_sim.sh``, and so were three changes to the credit.

Results
~~~~~~~

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  mutants      2 of 2 items passed, 124 s
   figures: bench_messages_per_cycle=2 bench_message_bits_per_cycle=64 bench_latency_max_cycles=9
     bench_drain_start_cycles=8 bench_drain_words=2048 bench_drain_last_word_cycles=4784
     bench_drain_words_per_cycle=0.4286

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4's drain
     - Collection chain
   * - cycles from the trigger to the first drained ``rec_valid``
     - 7
     - 8
   * - drained words a cycle with ``rec_ready`` high
     - 0.3334
     - 0.4286
   * - four full rings (2,048 words), trigger to last transfer
     - 6,146 cycles
     - 4,784 cycles
   * - a lone record, two records in two rings
     - 7, 8 cycles
     - 8, 10 cycles
   * - the first drain of ``trigger`` (1,033 words)
     - 3,103 cycles
     - 2,416 cycles
   * - lines covered
     - 100%
     - 100% (773 of 773)
   * - branches covered
     - 296 of 297
     - 296 of 297
   * - mutants caught, control mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Each figure matches the drain's specification: 8 cycles to the first word, three words in seven cycles, about
4,780 cycles for four full rings, and 8 and 10 cycles for a lone record and for two records, counted from the
trigger. Release 1.4's drain fails all four timed drains, and its 2,048 words match the 6,150 cycles given for
it. The uncovered branch is the ``else`` of ``register_ring.sv`` line 148, as before. Every drain mutant of the
draw is caught, most by ``trigger``.

The credit changes, each failing ``trigger``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change to ``ring_drain.sv``
     - First failure
   * - issue while fewer than two words are counted
     - last transfer of the first timed drain at 3,620 cycles, 2,416 expected. The derivative's bench and cases
       before this work passed it in ``trigger``, ``registers`` and ``directed``
   * - issue in consecutive cycles
     - drained word 0 with wrong records in both halves
   * - issue while fewer than four words are counted
     - last transfer at 2,072 cycles, then ``collection_free`` and drained word 1,058

Stalls by stage
~~~~~~~~~~~~~~~

``make drain-stalls-deep`` counts stalls that start during a drain, by the stages that hold a word in their first
cycle. The skid register is counted over the whole stall instead: it takes a drained word only in a cycle with
``rec_ready`` low and gives it up in the next cycle with ``rec_ready`` high, so it is empty whenever ``rec_ready``
falls. Over ``trigger``, ``registers`` and ``directed``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - Cases before (1, 2, 7 or more cycles)
     - With the stalled drain
   * - word just issued
     - 88, 34, 0
     - 94, 46, 9
   * - bank address registers
     - 75, 21, 0
     - 86, 30, 11
   * - SRAM read
     - 59, 27, 0
     - 65, 35, 9
   * - bank read registers, older record collected
     - 72, 19, 0
     - 82, 28, 14
   * - newer record collected
     - 61, 27, 0
     - 73, 32, 6
   * - collection register
     - 73, 22, 0
     - 78, 31, 10
   * - output register
     - 78, 25, 0
     - 93, 33, 6
   * - skid register, any cycle of the stall
     - 0, 1, 0
     - 0, 4, 23

The cases before reached every stage with stalls of one and two cycles, all of them in the drain under
backpressure (1,200 cycles of ``rec_ready`` random at one in three low), but no stall of seven or more began
during a drain. The target fails on them with eight misses, one for each stage at seven or more, and on
``registers`` alone, whose drains see no stall. It passes with the new cases. Every stall of the monitor ends with
the drained words in order and complete, which the bench checks against the model.

Ring-write races
~~~~~~~~~~~~~~~~

``make race-counts-deep`` runs ``scripts/race_counts.py`` on the derivative's copy with its own cases and writes
``build/deep/race/race_counts.rst``. The sweeps come before the added drains, so only the drain's pace moves the
``ring_clk`` phase of their tries. Release 1.4's column repeats the counts given above for its drain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outcome
     - Release 1.4's drain
     - Collection chain
   * - arm before the trigger, same cycle, after
     - 11, 9, 16
     - 11, 9, 16
   * - force first, same cycle, watchpoint first
     - 8, 2, 14
     - 8, 3, 13
   * - overflow clear kept, raced, cleared
     - 12, 1, 11
     - 12, 1, 11

Every outcome is reached. The watchpoint's trigger follows its pins by 7 cycles in both sweeps. Both collision
changes fail ``trigger``: ``fire_once`` by its assertion with the bench passing, and
``arm_ignored_until_drained`` by its assertion and the bench.

Checks around the patch
~~~~~~~~~~~~~~~~~~~~~~~

* ``tests/deep_cases.sha256`` was written by ``scripts/check_cases.py --write-deep`` from the clean tree at
  b7c429f. The three ``trigger`` digests changed and the other 33 did not.
* ``make check-cases``: 0 files differ in any of the three sets. ``make check-cases-selftest`` fails the force
  lead (8 files), the clear's lead (9 files) and ``RING_DEPTH`` 1023 (6 files), as before.
* ``make model-tests``: 9, 16, 24, 24 and 35 tests pass.
* ``trigger`` now has 10,313 commands, 8,612 live words, 5,150 drained words and 16,338 input cycles, and ends at
  842 us against 726 us. The 12 runs took 5.3 and 5.4 s of simulation in two sign-off runs, against 5.3 and
  5.3 s before, and the bench check 12 s each time.

Not checked
~~~~~~~~~~~

* The stage counts come from a monitor outside the sign-off bench, so a later change in the drain's pipeline can
  move the stalls off a stage without a failing run. ``make drain-stalls-deep`` must be repeated after one.
* A stall of one cycle cannot find the skid register full, so that case does not exist for drained words.
* The timed drains use watchpoint triggers. A forced trigger's cycle cannot be seen at the pins, and its drains
  are checked for content alone.
* The interface description's deep-ring section was brought to these figures in the same release (three words
  every seven cycles, about 4,780 cycles for four full rings, the first word one cycle later, and ``DROP_COUNT``
  up to about 9,600 during such a drain). Its ``DROP_COUNT`` figure is an estimate from the drain's length, not a
  count of the bench.
* The arm table of the bench notes (*D* against the outcome) and the counter bounds were not measured again.
  Their runs, ``directed`` and ``registers``, are unchanged, and the arm totals match.
* Gate-level simulation and the layout's checks were not run for this record; the recorded sign-off of the new
  layout ran them (``runs/deep_closure.rst``, Release 1.7).
