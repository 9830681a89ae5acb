Trace decoder specification
===========================

The trace decoder takes the Nexus auxiliary-port message stream of up to
five target cores, four 16-bit beats per cycle, finds the message
boundaries, decodes the Class 2 and 3 messages into fixed fields and turns
each message into one 64-bit record. Full addresses and absolute
timestamps are rebuilt from per-core state. Records stream to the trace
store as they are made and are also written into a per-core record ring of
the last 512 records. On a trigger the rings freeze and are drained to the
same output port.

The block is one flat level, ``trace_decoder``, in IHP SG13G2 at 140 MHz.
It tracks ``CORES`` = 4 cores and holds eight 256x64 single-port SRAMs.
The first synthesis gave about 17,500 cells at four cores, 15,300 at three
and 19,400 at five, so no size comes near the 31,000 placed cells that
were estimated. Five cores would come nearest, but their ten banks make a
field about 1.8 mm wide that does not fit the 46% outline, so ``CORES``
stays at 4.
Ports and registers are tabled in the interface description
(*Trace decoder interface*); this document gives the behaviour behind them.

Units and pipeline
------------------

Every stage is one ``clk`` cycle. Lane 0 always carries the older of the
two messages of a cycle. The cycle column counts from cycle *N*, in which
the message's last beat is at ``msg_*``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 60

   * - Stage
     - Cycle
     - Module
     - Work
   * - S0
     - *N* + 1
     - ``trace_decoder``
     - input registers for ``msg_*``, no reset
   * - S1, S2
     - *N* + 2, *N* + 3
     - ``beat_aligner``
     - mark classification, message ends, partial message, packing into
       two 12-beat slots
   * - S3, S4
     - *N* + 4, *N* + 5
     - ``field_decoder`` (two)
     - TCODE and SRC, field ends, extraction into fixed slots, history
       normalization, same-core compare between lanes
   * - S5
     - *N* + 6
     - ``reconstruction``
     - per-core state read, address rebuild, absolute timestamp,
       forwarding from lane 0 to lane 1, state write
   * - S6
     - *N* + 7
     - ``record_builder``
     - 64-bit records, filters, trigger detection, counter events
   * - S7
     - *N* + 8
     - ``output_port``, ring write request
     - output word with skid buffer, write request on the record bus;
       the word is at ``rec_data`` in *N* + 9
   * - W1, W2
     - *N* + 9, *N* + 10
     - ``record_ring`` (one per core)
     - write register at the channel mouth, bank write
   * - D0 to D2
     -
     - ``record_ring``, ``ring_drain``
     - bank read, capture at the SRAM pins, drain bus
   * - ring_clk
     -
     - ``register_ring``
     - serial frame interface, request and acknowledge
   * - clk
     -
     - ``register_file``
     - configuration, trigger, counters, status, state read-back

A record leaves ``rec_data`` nine cycles after the cycle in which the last
beat of its message is at the ``msg_*`` pins, when the output is not
stalled. The specification's limit is 12 cycles.

Wrappers hide every kit cell: ``sram_256x64``, ``clock_gate``
(sg13g2_slgcp_1), ``sync_2ff`` and ``reset_sync``. Sizes and codes are in
``trace_pkg``.

Beats and marks
---------------

Beat *b* (0 to 3, beat 0 earliest) is ``msg_data[16b+15:16b]`` and its
mark is ``msg_mark[2b+1:2b]``. When ``msg_valid`` is low the cycle carries
no beat and the marks are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mark
     - Meaning
   * - ``00``
     - start or normal transfer
   * - ``01``
     - last beat of a variable-length field
   * - ``11``
     - last beat of the message (also ends its last field)
   * - ``10``
     - idle, no message data

A message starts on the first non-idle beat after an end-of-message or
idle beat. It is 2 to 12 beats long. Its first beat is the header:
TCODE in bits [5:0], SRC in bits [9:6] and the type's fixed fields from
bit 10. The header beat's mark may be ``00`` or ``01``. Each later field
is variable-length: it starts at bit 0 of the beat after the previous
field's end and ends on a beat marked ``01`` or ``11``. A field of *k*
beats has the value of its beats concatenated with the first beat least
significant. The decoder keeps the first two beats of a field (32 bits);
a field of three or more beats is cut.

Framing errors
~~~~~~~~~~~~~~

* A message of one beat (a header marked ``11``) or of more than 12 beats
  is malformed. It is dropped and ``ERROR_COUNT`` counts one. A message
  of more than 12 beats counts one error in all, when the hunt of its rest
  ends.
* An idle beat inside a message ends it as malformed, with one error.
* After a core-domain reset the aligner hunts: it discards beats up to and
  including the next end-of-message or idle beat. One error is counted
  when the hunt discarded at least one beat that was not idle. A stream
  that starts in mid-message is handled by the same hunt, and so is the
  rest of a message longer than 12 beats.
* The core domain leaves reset at the second rising ``clk`` edge after
  ``rst_n`` rises. The S0 registers keep sampling during reset, together
  with a flag that tells whether the last valid beat was idle or
  end-of-message. When it was, the hunt is already over: a message whose
  header is sampled at that edge is decoded. A cycle without a valid beat
  that is sampled while ``rst_n`` is low, or at the first rising edge
  after it rises, clears the flag. After a reset in which no valid beat
  was sampled the aligner therefore hunts.
* Every dropped or discarded message is a stream discard. A discard
  clears the synchronized flag of every core, because the SRC of a
  damaged message cannot be trusted. The clear travels down the pipeline
  in stream order with the next message that is not dropped, raw ones
  included, so a message
  older than the discard still sees the old flags.

At most two legal messages end in one cycle, so the aligner has two
output slots.

Decoded messages
----------------

TCODE numbers are those of IEEE-ISTO 5001-2003. Bracketed fields are
optional: a message may end before them. A missing field reads as zero.
Fields after the last one listed are ignored and set the record's
overflow flag.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 36

   * - TCODE
     - Message
     - Header fixed fields (beat 0)
     - Variable fields in order
   * - 2
     - Ownership trace
     - none
     - PROCESS, [TSTAMP]
   * - 3
     - Direct branch
     - none
     - I-CNT, [TSTAMP]
   * - 4
     - Indirect branch
     - B-TYPE [11:10]
     - I-CNT, U-ADDR, [TSTAMP]
   * - 5
     - Data write
     - DSZ [12:10]
     - U-ADDR, DATA, [TSTAMP]
   * - 9
     - Direct branch with sync
     - SYNC [13:10]
     - I-CNT, F-ADDR, [TSTAMP]
   * - 10
     - Indirect branch with sync
     - SYNC [13:10], B-TYPE [15:14]
     - I-CNT, F-ADDR, [TSTAMP]
   * - 11
     - Data write with sync
     - DSZ [12:10]
     - F-ADDR, DATA, [TSTAMP]
   * - 13
     - Watchpoint
     - none
     - WPHIT, [TSTAMP]
   * - 28
     - Indirect branch with history
     - B-TYPE [11:10]
     - I-CNT, U-ADDR, HIST, [TSTAMP]
   * - 29
     - Indirect branch with history and sync
     - SYNC [13:10], B-TYPE [15:14]
     - I-CNT, F-ADDR, HIST, [TSTAMP]

Every other TCODE, and a decoded TCODE whose SRC is ``CORES`` or more, is
passed through as a raw record.

Per-core state
--------------

Each tracked core (SRC 0 to ``CORES``-1) has these registers in
``reconstruction``. All reset to zero.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - State
     - Bits
     - Update
   * - program base
     - 32
     - U-ADDR of TCODE 4 and 28 is XORed in; F-ADDR of TCODE 9, 10 and 29
       replaces it
   * - data base
     - 32
     - U-ADDR of TCODE 5 is XORed in; F-ADDR of TCODE 11 replaces it
   * - timestamp
     - 32
     - TSTAMP of a sync message (9, 10, 11, 29) replaces it; TSTAMP of any
       other decoded message is added to it, modulo 2^32; a message without
       TSTAMP leaves it
   * - ownership ID
     - 32
     - PROCESS of TCODE 2 replaces it
   * - synchronized
     - 1
     - set by a sync message; cleared by a core-domain reset and by every
       stream discard

A U-ADDR is the unique portion of the address: the new address XOR the
previous one, with leading zeros dropped. The rebuilt address is therefore
the base XOR the zero-extended field. For example a program base of
0x0003_FC01 and a U-ADDR of 0xF64 give 0x0003_F365.

The state update is one cycle for both lanes, because the next message of
a core can follow in the next cycle. When both lanes carry the same core,
lane 1 sees lane 0's result: its base is lane 0's new base, its timestamp
starts from lane 0's new timestamp, and the state written back is lane 1's
result. Two relative updates in one cycle therefore give base XOR field 0
XOR field 1 and timestamp + TSTAMP 0 + TSTAMP 1.

The history field (HIST) holds taken/not-taken bits ended by a stop bit,
the most significant 1. Bit 0 is the newest branch and the bit below the
stop bit the oldest. Normalization gives the
history length (the stop bit's position) and the history bits below it. A
HIST of zero has length zero.

Records
-------

Every message that is not dropped gives exactly one 64-bit record. The
header is the same for every type.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Content
   * - [5:0]
     - TCODE
     - the message's TCODE
   * - [9:6]
     - SRC
     - the message's SRC
   * - [10]
     - SYNC
     - the core's synchronized flag after this message; 0 for raw records
   * - [11]
     - OVF
     - a field was cut or an extra field ignored
   * - [12]
     - DRN
     - 0 when streamed live, 1 when sent by a drain
   * - [63:13]
     - payload
     - by type, below

The main field of each type is kept whole. Secondary fields sit in
fixed-width slots. A value that does not fit its slot is cut to its low
bits and sets OVF. The absolute timestamp is carried modulo its slot
width, which is a wrap and does not set OVF.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Type
     - Payload
   * - program trace (3, 4, 9, 10)
     - [44:13] address, [52:45] I-CNT, [54:53] B-TYPE (0 for 3 and 9),
       [63:55] timestamp modulo 512
   * - program trace with history (28, 29)
     - [44:13] address, [52:45] I-CNT, [54:53] B-TYPE, [58:55] history
       length, [63:59] oldest five history bits
   * - data write (5, 11)
     - [44:13] DATA, [60:45] data address bits [15:0], [63:61] DSZ
   * - ownership (2)
     - [44:13] PROCESS, [63:45] timestamp modulo 2^19
   * - watchpoint (13)
     - [44:13] WPHIT, [63:45] timestamp modulo 2^19
   * - raw
     - [16:13] beat count, [22:17] header bits [15:10], [38:23] beat 1,
       [54:39] beat 2, [63:55] beat 3 bits [8:0]; beats that the message
       lacks read as zero

The address of TCODE 3 is the program base, which a direct branch does not
change. The SYNC code of sync messages is not carried.

OVF is set by: any variable field of three or more beats; a field listed
after the last one of its type; an I-CNT of 256 or more; a history length
above 5; a data address of 2^16 or more; a raw message of four
or more beats. Each field is cut before its use: a U-ADDR of three beats
rebuilds the address from its low 32 bits.

For history the length slot saturates at 15 and the bits slot keeps bits
*n*-1 down to *n*-5 of the normalized history, the five oldest branches,
placed at [63:59] with the oldest in bit 63. With *n* of 5 or
less the bits are right-aligned at bit 59 and the unused high bits are 0.

Filters
~~~~~~~

``FILTER`` enables five classes: ownership, program trace (3, 4, 9, 10,
28, 29), data write, watchpoint and raw. A record of a disabled class is
neither streamed nor stored. State updates happen whatever the filter.

Record rings
------------

Each tracked core keeps its last 512 records in two banks. Record *k* of
a core (counted from the last arm or reset) goes to bank *k* mod 2 at
address (*k* / 2) mod 256, so two records of one core in one cycle write
both banks. Raw records of an untracked SRC are streamed but not stored.

Rings record from reset on, whether armed or not. Writes stop when the
trigger fires.

Trigger, freeze and drain
~~~~~~~~~~~~~~~~~~~~~~~~~

* The trigger is armed by writing 1 to ``TRIGGER.ARM``. Arming empties
  every ring, clears ``STATUS.TRIGGERED`` and ``STATUS.DRAINED``, and
  recording restarts.
* While armed, the trigger fires on a watchpoint record (TCODE 13, of a
  tracked core, not filtered) whose WPHIT ANDed with ``TRIG_MASK`` is
  non-zero, or on a write of 1 to ``TRIGGER.FORCE``. Firing clears
  ``armed`` and sets ``STATUS.TRIGGERED``.
* The records of the triggering cycle in S6 (both lanes) are the last
  stored. The rings freeze from the next cycle on.
* The drain starts two cycles after the trigger fires, once the last
  write has reached the banks. It visits
  the cores round-robin from core 0, one output word per turn, skipping
  empty rings. A word holds two records of one core, the older in
  ``rec_data[63:0]``; a core's last single record leaves with
  ``rec_keep`` = ``2'b01``. Each ring drains from its oldest record
  (the 512 newest when it has wrapped). Drained records have DRN set.
* While the drain runs, the output port carries only drained words. Live
  records are still decoded, state is still updated, and live records
  are counted in ``DROP_COUNT`` instead of being streamed.
* The drain ends in the cycle after its last word has entered the output
  port. From the next cycle ``STATUS.DRAINED`` reads 1, an ``ARM`` is
  taken, and live records are streamed behind any drained word still in
  the port. The rings stay frozen and empty until the next arm.

Output port
-----------

``rec_data``, ``rec_keep`` and ``rec_valid`` come from registers. A
transfer happens on a cycle with ``rec_valid`` and ``rec_ready`` both
high. While ``rec_valid`` is high and ``rec_ready`` is low, the word is
held unchanged.

Live records of one S6 cycle form one word, packed from the low half: one
record leaves with ``rec_keep`` = ``2'b01`` in ``rec_data[63:0]``, two with
``2'b11``. The port holds two words (the output register and a skid
register). A live word is dropped when both registers are full and the
output register does not transfer in that cycle, and ``DROP_COUNT``
counts its records. A drained word is never dropped: the
drain waits for space.

Registers and the register ring
-------------------------------

Registers are 32 bits wide at 8-bit addresses and live in the core
domain (``register_file``). The register map is in the interface
description. Counters are 16 bits, saturate at 0xFFFF and clear on any
write. When a clear and an increment fall in the same cycle, the clear
wins and that cycle's events are not counted. A write to ``FILTER`` takes
effect for records built in S6 from the second cycle after the write, and
a write to ``TRIG_MASK`` for watchpoints in S6 from the second cycle after
it.

Frame format
~~~~~~~~~~~~

The ring interface runs on ``ring_clk`` and samples ``ring_frame`` and
``ring_in`` on its rising edge. A command frame is ``ring_frame`` high for
exactly 41 cycles, carrying MSB first: the write flag, eight address bits
and 32 data bits (ignored for a read). A frame of any other length is
ignored. A frame that starts before the response to the previous one has
been sent is ignored.

When the frame ends, the command is held in the ring domain and a request
crosses to the core domain. The response is sent on ``ring_out``, which
changes after the rising edge of ``ring_clk`` and is 0 when idle: a start
bit of 1, a status bit (1 done, 0 refused) and 32 read-data bits MSB
first (zero for a write or a refused access).

Crossing
~~~~~~~~

The ring to core crossing is a four-phase request and acknowledge through
``sync_2ff``.

* The command (address, data, write flag) is held in ring-domain
  registers while the request is high. Read data is held in core-domain
  registers while the acknowledge is high. These holding registers have no
  reset, so a reset on one side cannot change them while the other side
  samples them. Only the request, acknowledge, synchronizers and shift
  logic are reset.
* The core executes a request on a rising edge of its synchronized copy.
  Both stages of that synchronizer and the core's record of the last
  request reset to 1, so a request that was high across a core reset is
  not taken: a new request is recognized only after a real low level has
  been sampled.
* The ring domain's core-ready flag is a reset synchronizer on
  ``ring_clk``: the core reset clears it asynchronously and it is released
  two ``ring_clk`` edges after the core reset ends. It then passes
  through ``sync_2ff`` before any ring logic reads it, so its asynchronous
  fall cannot reach the request, state and response flops in one cycle.
* After a core reset the core takes no request until it has seen the
  ring's core-ready flag low and then high again, through its own
  ``sync_2ff``. The ring can raise a request before its synchronized flag
  shows a short core reset, and this rule keeps such a request from
  executing in a core that the ring then answers as refused.
* After the acknowledge the ring waits two ``ring_clk`` cycles before it
  answers, as long as the ready flag takes to cross, so a core reset that
  came before the acknowledge was seen is answered as refused.
* A frame counts from its first bit. The ring reads the synchronized
  flag at every bit and at the frame's end, and answers the frame as
  refused when it was clear at any of them, so a core reset that begins
  and ends within a frame is not missed. The flag becomes set at the
  fourth rising ``ring_clk`` edge after the core leaves reset, so a frame
  is taken when its first bit is sampled at that edge or later. After a
  ring reset alone the synchronized flag reads clear for two edges
  whatever the core does, and a frame does not read it until it has
  settled.
* While the synchronized flag is clear, the ring drops its request and
  answers the frame as refused. A request that has risen is therefore
  executed exactly once, or refused. A request executed just before a core
  reset and then answered as refused leaves no trace, because the core
  reset returns every register to its reset value.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring interface.
Both are active low, asserted asynchronously and released through
``reset_sync``, which ``test_mode`` bypasses.

* ``rst_n`` alone returns the core domain to its reset state: per-core
  state, rings (empty, not frozen), counters, configuration, trigger.
  Beats are discarded (the aligner hunts) and ``rec_valid`` is low. The
  ring interface stays up and refuses frames while the core is not ready.
* ``ring_rst_n`` alone resets the serial interface. A frame or response in
  flight is lost. The core registers keep their values.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 7.14 ns
     - every unit but the ring interface
   * - ``ring_clk``
     - ``ring_clk``
     - 40 ns
     - register ring interface, asynchronous to ``clk``

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1, both clocks at 40 ns). Scan is full,
with rising-edge scan flops only, in nine chains: ``scan_in[7:0]`` to
``scan_out[7:0]`` on ``clk``, balanced within 5%, and ``scan_in[8]`` to
``scan_out[8]`` on ``ring_clk``. No chain mixes clocks and none ends on a
synchronizer's first stage.

Clock gates take their test enable from ``scan_en``: one per record ring
(write pointer and drain state), one for the SRAM clock of each core and
one per group of configuration registers (enabled on write).

Bench stimulus timing
---------------------

The bench drives the message pins and the register ring from one command
list, so a register write that must meet the core's stream is placed by a
count of ``clk`` cycles, the lead, from issuing the write to the stream.
The case generator derives every such lead from the core clock period
(``model/gen_cases.py --period``, 7.14 ns unless given) in one function,
``race_lead``.

* The frame begins on the first falling ``ring_clk`` edge after the write
  is issued and lasts 41 ring periods. The ring samples its end half a
  period later, takes the command on the next rising edge and raises the
  request on the one after, 1740 ns after the frame began.
* The core's two synchronizer flops take the request on the next two
  ``clk`` edges, and the write executes in the cycle after the second.
* A watchpoint fires the trigger in S6, seven cycles after its cycle at
  the pins, and a record reaches its ring as a write request in S7, eight
  cycles after.

The write's place in the ring period sets the frame's start, so each race
takes the start that fits how its write is issued.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 12 13 13

   * - Race
     - Run
     - Frame begins after the issue
     - Depth
     - Lead at 7.14 ns
     - Lead at 5.714 ns
   * - force against watchpoints
     - ``trigger``
     - one ring period less one ``clk`` period, since the write follows
       the arm's response, which ends on a falling edge
     - 1 + 7
     - 242
     - 304
   * - arm against a watchpoint trigger
     - ``directed``
     - half a ring period, since the write follows a stream
     - 1 + 7
     - 240
     - 302
   * - overflow clear against overwrites (revision B)
     - ``registers``
     - half a ring period
     - 8
     - 240
     - 302

In the two watchpoint races the watchpoint is at the pins in the cycle
after the lead, and in the clear the last store is at the pins in the
lead's own cycle, which gives the depths above. The sweeps around these
leads are those of the released cases: eight
leads from the lead less 4 for the force, nine from the lead less 5 for
the arm, and 24 from the lead less 12 for the clear. At 7.14 ns the
generator writes ``tests/cases`` and the ECO source copies' cases byte for
byte (``make check-cases``). The cases have been run at two periods: at
7.14 ns by revision A, the ECO B stepping, revision B and the compact
derivative, and at 5.714 ns by the 175 MHz grade.

For a new period we write the revision's cases with ``--period`` into a
folder of the grade's own named ``cases`` and give that folder to the
grade's design description (``scripts/grade_design.py --cases``), as
``fast.mk`` does. The released cases are never rewritten. Before the
bench is trusted at that period, ``make race-counts`` (with the new
period added) measures in simulation of the RTL which outcomes each race
reached, since the leads themselves come from the derivation under test.
A race that misses an outcome is a weakness of the bench at that period.

Floorplan
---------

The outline is a rectangle with width to height 1.3:1 and the long side
south. Its core area is the standard-cell area of the scan-inserted
netlist divided by 0.46, plus the SRAM footprints and their keep-outs.
Utilization is measured the same way: standard-cell area at the
floorplan over the core area less the SRAM footprints and keep-outs. The
floorplan script derives the outline from the netlist and prints each
term. The outline is fixed at RTL freeze.

The SRAM (784.48 x 118.78 um) has its pins on its south edge in R0. Each
core's two banks stand upright with their pin edges facing each other
across a vertical channel: bank 0 on the west side with its pins facing
east, bank 1 on the east side with its pins facing west. The four pairs
stand side by side along the north core edge, core 0 westmost, flush with
that edge and away from the south port edge.

The channel carries up the write data, addresses and controls of both
banks (about 150 wires) and down the 128-bit drain word, clocks, reset and
scan (about 150). On Metal2 and Metal4 at a 0.48 um pitch, 300 wires at
no more than 60% of the tracks need 300 / (2 x 0.6) x 0.48 = 120 um. A
pair is then 2 x 118.78 + 120 = 357.6 um wide, and four pairs with their
keep-outs make a field about 1.45 mm wide and 0.80 mm tall.

The first netlists have about 0.37 mm2 of standard cells with scan, not
the 0.5 mm2 that was estimated. The core is then 0.37 / 0.46 + 8 x 0.0932
+ 0.04 of keep-outs = 1.58 mm2, which at 1.3:1 is 1.435 mm wide and just
narrower than the field. The outline therefore widens at the same area
until the field fits with a 2 um halo at each end: 1442.9 x 1100.0 um of
core, 1.31:1, which is still about 1.3:1. The floorplan script fails when
the ratio would move by more than 0.02.

The logic region below the field follows the data flow from west to east:
input registers and the aligner next to the ``msg_*`` pins, the field
decoders and reconstruction in the middle, the record builder under the
middle of the field where the record bus starts, and the drain and output
port in the east half next to the ``rec_*`` pins. We planned the
register ring and register file at the west edge next to the ``ring_*``
pins, but the placer put them at the east end of the band (figure
below), so their wires to the ring pins cross the band. The ring's 18 ns
port budget covers that with about 19.7 ns to spare at the slow corner
(``ring_out``, sign-off timing of revision A). In each
channel the A_DIN drivers and A_DOUT capture registers line the pin edges.

.. figure:: placement_units.png
   :width: 100%

   Standard cells by unit (registers by name, gates by their neighbours), generated by ``make unit-picture`` from the routed layout.

Pins are on Metal2 on the south edge in the interface description's
order, and on Metal3 on the west (``ring_*``) and east (test) edges,
never beside the SRAM field.

Power grid
----------

The block has VDD and VSS. Metal1 followpins run along every row, and
TopMetal1 vertical straps cover the whole core and are the block's supply
pins. The SRAMs' Metal4 supply stripes (VDD!, VDDARRAY!, VSS!) run across
each turned macro from east to west, along Metal5, so the vertical
TopMetal1 straps cross them and join them through stacked vias. TopMetal2 belongs to the top level
and is not used. Signals route on Metal1 to Metal5. Static IR drop is at
most 3% on each rail.

Electromigration
----------------

Every supply wire and via of each grid is held to the kit's DC limits,
from the *SG13G2 Process Specification*, section 2.15 (Maximum Current
Densities), which are set for less than 0.01% failures in 11 years at
105 C.

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 0.36 mA for widths of 0.16 to 0.36 um, 1 mA/um above
   * - Metal2 to Metal5
     - 0.6 mA for widths of 0.2 to 0.3 um, 2 mA/um above
   * - TopMetal1
     - 15 mA/um
   * - Via1 to Via4
     - 0.4 mA per via
   * - TopVia1
     - 1.4 mA per via

The kit's technology LEF gives the same numbers as DCCURRENTDENSITY
AVERAGE. The LEF language reads a cut layer's value per square micron of
cut, which for a 0.19 um Via1 cut would be 28 times stricter, so the
specification's per-via figures are used. The block's slow corner is
125 C, for which the kit gives no figure, so the grid is judged at the
105 C limits.

The current is the planning current of each configuration, densest
traffic at the fast corner (*Trace decoder integration*, Supply current),
split into banks, clock network and rest. The sign-off IR run spreads the
streaming window's power over the grid, and the check scales all of its
currents by the largest of the three parts' ratios between planning and
window. For revision A that is the banks' ratio, about 1.66, so the grid
is judged at about 76 mA, not at the 57 mA plan. Straps are the IR run's
sources, so a strap is held to all the TopVia1 current under it as if it
entered at one end. A bank's current sits at its pins in the IR run, so
the stacks on a bank stripe are judged from the stripe's share of the
bank's planning current, as an estimate.

The grids of flow/pdn.tcl use these wires and arrays. The estimates below
are for revision A at 76 mA. A Metal1 rail takes its cells' current over
15 um on each side of a stack, about 5 uA on average. Heavily loaded
cells (clock tree buffers driving up to 0.12 pF, which draw about 35 uA
each at 1.32 V and the judged factor, and repair buffers) draw many times
the mean, and a few of them on one segment set the worst.

.. list-table::
   :header-rows: 1

   * - Structure
     - Width or cuts
     - Most current
     - Estimated worst
   * - Metal1 followpin
     - 0.44 um
     - 0.44 mA
     - about 0.1 mA (25%) beside heavily loaded cells
   * - standard cell's Metal1 supply pin
     - 0.16 to 0.36 um
     - 0.36 mA
     - about 0.07 mA (20%) at a heavily loaded buffer
   * - Metal1 to TopMetal1 stack
     - 10 cuts on Via1 to Via4, 4 on TopVia1
     - 4.0 mA
     - twice a rail segment, under 0.2 mA (5%)
   * - Metal4 to TopMetal1 stack on a bank stripe
     - 48 Via4 cuts, 8 TopVia1 cuts
     - 11.2 mA
     - 2.6 mA per bank over about 260 stacks, so under 1% even for a
       stripe on one stack
   * - bank's Metal4 stripe (the macro's own)
     - 2.81 um
     - 5.6 mA
     - under 1%
   * - TopMetal1 strap
     - 4 um
     - 60 mA
     - 1.6 mA on average, about 3 mA (5%) on straps over the banks

Where a strap covers a bank stripe only in part, the stack has fewer cuts
(revision A has 64 with 42 Via4 and 6 TopVia1 cuts, the compact family 68
on VSS with 2 TopVia1 cuts, 8.4 and 2.8 mA).

The one factor bounds every wire that carries one part, or parts whose
ratios are alike. The banks' current reaches the straps only through the
banks' own stacks, and the clock network and the rest rise by the same
1.10 from window to plan in every configuration but the low-power
stepping and ECO C, whose rest rises more. There, in a rail segment
between two stacks where the clock tree's and the rest's currents flow
opposite ways, near the null point between the stacks, the judged figure
is not a bound. Such segments carry a small part of their stacks'
current.

Clock tree
----------

The tree is built under the kit's fanout limit of 8. The SRAM clock pins
hang on an early branch that arrives 0.3 to 0.8 ns before the mean
register clock. That early clock adds to the SRAM read path and to the
input hold margin and costs only input setup, where the SRAM has more
than 1 ns to spare. At least ``CORES`` spare sink slots per ECO are kept
on free-running leaves beside the per-core state registers in
``reconstruction`` and beside the status registers in ``register_file``.

Timing budgets
--------------

The period is 7.14 ns with 0.21 ns setup and 0.05 ns hold uncertainty and
5% derates early and late. About 5.9 ns is left for logic and wire in a
stage at the slow corner. The ``msg_*`` inputs arrive 2.9 ns after the
clock and are registered at the pins. The ``rec_*`` outputs come from
registers at the pins and leave 3.2 ns for the trace store; ``rec_ready``
arrives 3.2 ns after the clock. The ring ports have 18 ns of the 40 ns
period. Crossings and asynchronous inputs are bounded at one core period
by a maximum delay that ignores clock latency, with no hold check.

The SRAM read takes 5.15 ns from its clock at the slow corner, so A_DOUT
feeds a register directly. A_DIN, A_ADDR and A_BM need about 1.0 ns of
hold at the slow corner. At the first placement the slow-corner WNS must
be within 5% of the period (0.36 ns); paths beyond that are fixed in the
RTL.

RTL freeze
----------

The RTL is frozen at the commit that declares it. The outline is fixed
with it and is held by the sign-off configuration's goals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width (um)
     - Height (um)
   * - die
     - 1463.04
     - 1122.66
   * - core
     - 1442.88
     - 1099.98

The core is 1.31:1. With 368,456 um2 of scan-inserted standard cells at
the floorplan, over the core of 1,587,139 um2 less 745,444 um2 of SRAM
footprints and 42,792 um2 of keep-outs, the utilization by the plan's
definition is 46.1%. After the freeze an RTL change needs a reason from a
report, a review or a failing test, given in its commit.

Revision B
----------

Revision B is revision A with two functional changes made after the
freeze, ECO B and then ECO A. Revision A stays as it is: its RTL, bench
and scripts are unchanged and make rebuilds its layout. Each change is a
patch in ``eco/`` (RTL, model, bench and case generator) that make applies
to a copy under the build folder, and a scripted stage on the routed
database of the revision before it. ECO B comes first because it ships in
the next probe stepping. ECO A waits on the MCU vendor's confirmation of
its overrun behaviour, so it is applied last and can be withdrawn without
redoing ECO B.

We hand off three databases:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Database
     - Content
   * - revision A
     - the base layout
   * - ECO B stepping
     - revision A with ECO B alone: the ECO B stage's layout as that stage
       writes it, after its fill, antenna and hold repair, streamed to GDS
       with no layout step in between
   * - revision B
     - the ECO B stepping with the ECO A stage on top

Revision B's ECO A stage starts from exactly the ECO B stepping's
database, so the stepping can tape out alone if the vendor's confirmation
is late, and ECO A can follow later on its layout by the same stage. Each
of the three is signed off on its own.

ECO B: ring-overflow flags
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tracked core has a sticky flag, ``overflow[c]``, in
``register_file``. It is set when the stores of a cycle take the core's
ring past 512 records held since the last arm or reset, so that a record
is overwritten. ``record_ring`` gives a one-cycle pulse for this from the
count at the start of the cycle (the count stops at 512)::

   overwrite = any_store & (count >= 512 | (count == 511 & both_store))

A count of 510 with two stores, or 511 with one, fills the ring without
overwriting and gives no pulse; 511 with two stores and 512 with one give
a pulse.

* ``STATUS`` bits [16 + c] read the flags. Writing 1 to a bit of
  ``STATUS`` [23:16] clears that flag and writing 0 leaves it; the other
  bits of ``STATUS`` ignore writes.
* When a clear and a new overwrite meet in one cycle, the flag stays set,
  so no overflow is lost.
* An arm clears every flag in its cycle, because it empties the rings. A
  store in the arm cycle is not kept by the emptied ring and sets none.
* The rings take no stores while frozen or draining, so no flag is set
  then. The stores of the triggering cycle are kept, so they can set a
  flag.
* A core-domain reset clears the flags. A ring reset leaves them.

The next state of a flag is therefore
``!arm & (overwrite | (overflow & !clear))``, where ``clear`` is a
``STATUS`` write with bit 16 + c set.

ECO A: validity after an Error message
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An overrun in the target loses messages, and the next relative address or
timestamp of that core then lands on a stale base. We assume the
vendor's behaviour to be this: an overrun is reported by one Error
message (TCODE 8) whose SRC is the core that lost messages, sent before
that core's next message. Each tracked core gets two flags in
``reconstruction``, ``address_valid[c]`` and ``timestamp_valid[c]``, both
set by a core-domain reset.

* An Error message of a tracked SRC clears both flags of that core and its
  synchronized flag. Its record stays raw, as in revision A. An Error of
  an untracked SRC changes nothing.
* While ``address_valid[c]`` is clear, the next address field of core c
  (TCODE 4, 5, 9, 10, 11, 28 or 29) replaces the base it targets instead
  of being XORed into it, and sets the flag. One flag covers both bases,
  so after a data write has set it a relative program address is XORed
  into the old program base. A message of these types that was cut
  before its address field carries a zero field, as in revision A, so
  it then sets the base to 0.
* While ``timestamp_valid[c]`` is clear, the next TSTAMP of core c
  replaces the timestamp instead of being added to it, and sets the flag.
  A message without TSTAMP leaves the timestamp and its flag alone. The
  field decoders therefore register a TSTAMP-present bit with each
  message, since revision A carries a missing TSTAMP as 0.
* A sync message replaces the address and, when it has a TSTAMP, the
  timestamp as before, and sets both flags.
* Stream discards change the synchronized flags as in revision A and
  leave the validity flags alone.

The flags are part of the one-cycle state update. When both lanes carry
the same core, lane 1 sees the flags as lane 0 leaves them. When lane 0
holds an Error of lane 1's core, lane 1 sees both flags and the
synchronized flag cleared. When lane 1 holds an Error of lane 0's core,
lane 0 is processed first and the Error then clears the flags.

The Error is a raw record, so ``same_core`` and the one-hot core of lane 0
are 0 for it, and revision A's forwarding does not see it. We compute each
core's flags as lane 0 leaves them, and lane 1 reads those, so an Error in
lane 0 reaches lane 1 without a bypass. The synchronized flag keeps
revision A's forwarding, and lane 1 gets a bit of its own for it, lane 0
is an Error of the same SRC, decoded from the registered TCODE and SRC of
both lanes. ``same_core`` is not widened, because lane 1 would then take
lane 0's ownership result, which is 0 for a raw record. Both lanes read
the flags by their SRC bits rather than by the one-hot core, whose bits
already carry the wide state selects. A lane without a core writes no
state and its raw record carries no address or timestamp, so its reads
need no gating.

The flags are not readable over the register ring.

Method
~~~~~~

The base and timestamp registers' input cones hold several hundred
cells, and a fresh synthesis gives them new names, so a resynthesized
block would count them all as added. The RTL patches are written so that
each change sits on a few control signals: the keep masks of the bases,
the timestamp replace select, the synchronized next state, the status
read bits and the write decode. The ECO stages find those nets by their
logic function in revision A's netlist and insert the new gates and flops
there, leaving the datapath cells in place.

* The new flops hang on free-running clock leaves with spare slots (10
  near the state registers and 12 near the status registers were counted
  on revision A) and join the nearest scan chain.
* New cells are placed in the whitespace beside their logic with every
  other cell locked. Only the changed nets are routed again, followed by
  antenna and hold repair at the fast corner and fill.
* Clock tree, macro placement, power grid, pins and outline stay as in
  revision A, in the ECO B stepping and in revision B. The power grid is
  held on every layer: TopMetal1 and TopVia1 by sign-off's frozen check,
  and the Metal1 followpins, the Metal5 patches and every via below
  TopVia1 by the project's floorplan check against revision A's routed
  layout. Each ECO revision adds at most 150 instances and moves at most
  400 against revision A.
* Each stage's netlist is proved equivalent to the RTL patched up to it,
  and each stage has a record of the cells it added, removed, resized and
  moved and the nets it routed again.

Compact derivative
------------------

The compact derivative is revision B's function in a smaller die, for the
ASIC's next full-mask stepping, which gives the decoder at most
1,478,000 um2 as a rectangle from 1.2:1 to 1.5:1 with its long side south.
It keeps revision B's clocks, port budgets, modes, scan, clock gating,
layers, IR budget, throughput and latency, and the same eight 256x64
SRAMs, since each core still writes up to two records a cycle. It is a
second layout of one design: revision B's patched sources are synthesized
anew and laid out from the floorplan on, by the same stage scripts with a
settings file of its own (``flow/settings_compact.tcl``) read after the
project's. Revision A, the ECO B stepping and revision B are not touched.

Outline
~~~~~~~

The netlist has 313,459 um2 of standard cells, and the swap to scan flops
adds 57,843 um2 over 3,985 flops, so 371,302 um2 are placed at the
floorplan. The SRAM footprints take 745,444 um2 and the keep-outs about
38,200 um2. At a utilization of 58.5%, by the definition above, the core is
371,302 / 0.585 + 745,444 + 38,200 = 1,418,350 um2, and with the margins
the die stays under the limit at any aspect from 1.2:1 to 1.5:1.

The field still spans the core's width, so at a fixed die area the aspect
only shares the free area out between the logic band, which gets the
height left above the field, and the channels, which get the width left
beside the banks. We take the lowest aspect allowed, because the channels
cannot hold the band's logic (``runs/compact_floorplan.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width (um)
     - Height (um)
   * - die (1,472,328 um2, 1.21:1)
     - 1333.92
     - 1103.76
   * - core (1.215:1)
     - 1313.76
     - 1081.08
   * - SRAM field
     - 1309.76
     - 784.48
   * - logic band, below the field's 10 um halo
     - 1313.76
     - 286.60
   * - channel, each of four
     - 86.88
     - 784.48

The die is 170,169 um2 (10.4%) smaller than revision A's.

Macros
~~~~~~

The four pairs stand along the north edge as in revision A, core 0
westmost, pins facing their channel and away from the south port edge.
Bank 0 is turned R90 with its pins east. Bank 1 is the mirror image of
bank 0 (MXR90, ``FW`` in DEF) with its pins west, so each of its bits
faces the same bit of bank 0 at one height. The facing turns of revision A
reverse bank 1's order, and the drain's older/newer swap and the write
path's bank select then run each bit from height *h* to 784 - *h* inside
the channel. The floorplan check holds each core to the order its settings
name.

Channels
~~~~~~~~

Each core's banks have 277 signal nets that are not tied, and clocks,
resets and scan add about 20. With the banks mirrored, most of them cross
the channel on Metal3 at their own height. What runs along the channel is
the record bus coming in (128 data bits and the write controls), the
128-bit bank read going out to the drain, addresses and clocks, and the
wires of the ring's own registers: 144 to 183 nets crossed each channel's
mouth at global route, fewer higher up. A channel of 86.88 um has 181
tracks on each of Metal2 and Metal4, 217 at the router's adjustments
(0.35 and 0.85 of them), and 60% of the 362 tracks is also 217, so the
recounted wires keep to the 1.0 plan's 60%. The floorplan script sizes the
channel from its 297-wire count at 0.821 of the tracks, which gives that
width.

Each channel holds its core's ring (about 28,000 um2 with scan) in
64,230 um2 of rows, and what the band cannot take.

Band and regions
~~~~~~~~~~~~~~~~

The band has 376,524 um2 of rows. After the tree and repair the design
has about 413,000 um2 of cells, of which the rings and the drain take
about 111,000 um2. At the placement density of 0.75 the band holds up to
282,000 um2 of the other 302,000 um2, so about 20,000 um2 of
reconstruction, record builder and output port go into the channels'
lower ends. The routed layout has 249,489 um2 in the band and 36,475 to
43,415 um2 in each channel.

The regions follow the data flow:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Region
     - Units
     - Why there
   * - west edge, 80 x 189 um box
     - register ring
     - beside the ``ring_*`` pins, kept there by a placement region
   * - west band
     - reconstruction, register file
     - the register file reads each core's state (516 bits) from the
       reconstruction and talks to the register ring, so it sits between
       them
   * - centre band
     - field decoders, record builder at the band's top
     - the decoders sit between aligner and reconstruction, and the
       record bus turns up the channels of cores 1 and 2 from the builder
   * - east band, south half
     - aligner
     - see below
   * - east band, north half
     - output port
     - beside the ``rec_*`` pins and under the channels of cores 2 and 3,
       where the drain word comes down
   * - channels
     - each core's ring, the drain's collection spread over the channels
       of cores 2 and 3
     - beside the bank pins

Input and output share the south edge, so the datapath folds. It folds
on its narrowest bus: the ``msg_*`` inputs enter in the west half of the
edge, and the 73-bit beat stream and its input registers run east along
the edge to the aligner, while the wide buses (the aligner's two 12-beat
slots, the decoded fields, the 516-bit state read-back) stay short. The
placer chose this order with only the register ring held in place.

Pins, grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's pin file (``flow/trace_decoder_compact.pins``) has revision
A's pins and south order on the same shares of the south edge. The
``ring_*`` group takes 0.05 to 0.15 of the west edge and the test group
0.03 to 0.17 of the east edge, so both stay beside the band. The positions
differ from revision A's and are given in the integration notes.

The grid is revision A's: Metal1 followpins, TopMetal1 straps 4 um wide at
a 30 um pitch, which are the supply pins, and stacked vias down to the
SRAMs' Metal4 stripes, whose directions the mirror does not change. The
IR drop is judged as revision A's, fed at every TopMetal1 pin, against
the 3% per rail of which the block keeps 1%. No Metal5 strap was needed.

The clock tree is built as in revision A, under the fanout limit of 8,
with the SRAM clocks on an early branch 0.3 to 0.8 ns ahead of the mean
register arrival and the spare leaf slots for later ECOs.

175 MHz grade
-------------

The 175 MHz grade is revision B's function with the core clock at
5.714 ns, so that the decoder takes 64 message bits and two messages a
cycle at 11.2 Gb/s. It keeps the compact derivative's die (1333.92 x
1103.76 um), pins, supply pins and TopMetal1 straps, so that the chip's
top level can take either database in the same place. Every other target
is the compact derivative's, and the external budgets stay in ns: 2.9 ns
message input, 3.2 ns record output and ``rec_ready``, 18 ns ring I/O.
Crossings and raw resets keep their bound of one core period, now
5.714 ns. The grade is a third layout of revision B's sources, which are
synthesized anew at its period and laid out by the same stage scripts,
with the compact derivative's settings and then its own
(``flow/settings_fast.tcl``). The constraints take the period from
``CORE_PERIOD``, which only the grade sets, so the four released
configurations read exactly the values they read before.

Where 140 MHz margins leave it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path with slack *S* at 7.14 ns has about *S* - 1.43 ns at 5.714 ns. From
the compact derivative's recorded sign-off:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Class
     - 7.14 ns
     - 5.714 ns
     - Cause
   * - SRAM read
     - +1.370
     - -0.06
     - access 5.48 ns derated, read register setup 0.334 ns, bank clock
       0.55 ns ahead
   * - register crossing
     - +1.195
     - -0.23
     - read multiplexer, one ``a221oi_1`` driving 86 fF at 1.73 ns slew
   * - ``rst_n`` in shift mode
     - +0.541
     - -0.89
     - 15 buffers in a chain from the test-mode multiplexer, most of them
       ``buf_1``
   * - aligner, decoder into reconstruction, drain, timestamp
     - +1.23 to +1.39
     - -0.04 to -0.20
     - logic depth of the one-cycle stages
   * - record port
     - +1.40 (``rec_ready``)
     - about 0
     - 2.3 ns from the mean clock arrival for clock-to-output and wire,
       and for ``rec_ready``'s fan-out to the output register enables

SRAM reads
~~~~~~~~~~

The bank's access time at slow is 5.217 ns at the 0.18 ns clock slew and
3 fF load seen in the layouts, 5.478 ns with the 5% derate, and it hardly
moves with slew or load. The read register takes ``A_DOUT`` directly and
needs 0.334 ns of setup. Since the bank clock is on the late-derated
launch side, each ns of lead buys 1.05 ns, and the worst read path at
5.714 ns has -0.056 + 1.05 (*L* - 0.548) ns. It needs a lead *L* of
0.60 ns to meet, 0.89 ns for +0.3 ns and 1.08 ns for +0.5 ns.

The lead costs input setup at the banks, since the capture edge moves
earlier by *L*. ``A_DIN`` and ``A_ADDR`` have negative setup times (-0.84
to -0.62 ns at slow), ``A_WEN`` and ``A_MEN`` 0.33 to 0.42 ns, and the
worst input path keeps 2.05 ns at *L* = 1.0 ns. At the inputs hold goes
the other way: an earlier capture clock adds to the hold margin, about
0.43 ns at fast per ns of lead at slow, against the banks' hold times of
0.40 ns on ``A_DIN``, 0.37 ns on ``A_ADDR`` and 0.21 ns on the control pins
at fast. On the read side a larger lead launches the data earlier, but the
minimum access at fast is 1.77 ns, so the read registers keep 1.39 ns of
hold at *L* = 1.0 ns.

We aim at 0.95 ns, inside a window of 0.75 to 1.25 ns at the tree step
(which reads about 0.05 ns below sign-off). The tree itself cannot give
it: with the gate hung on the clock port's own net the banks came 0.67 ns
early in the first placement. Five ``buf_8`` between the clock pin and the
registers' tree (``clock_root_delay``) move the mean register arrival at
slow from 1.41 ns to 1.94 ns, and the SRAM clock gates tap the clock ahead
of them. The port budgets count from the mean arrival, so they do not
move. The paths that pay are those of ``rst_n`` in shift mode, whose
input delay also counts from the mean arrival.

Register crossing
~~~~~~~~~~~~~~~~~

The crossing from ``u_register_ring.command_address`` to
``u_register_file.response_data`` is bounded at one core period. The
command address selects among the register file's read sources, among
them the 516-bit state read-back, and at 7.14 ns repair left the
multiplexer's last gates small because the path had 1.2 ns to spare. At
5.714 ns synthesis and repair size it, and the register file stays
beside the reconstruction, where the wide side of the multiplexer is. A
placement region that packed the register file beside the ring overflowed
the global route by 2,400 tracks (``runs/fast_closure.rst``).

This class loses the most between global route and sign-off, because the
multiplexer's gates drive long wires whose capacitance the global routes
underestimate: 0.93 ns in the compact derivative's records, against 0.25 ns
or less for every other class. Its bar at global route is therefore
+1.0 ns rather than +0.3 ns, and the grade's repair at global route times
the crossing 0.9 ns tighter (``crossing_route_margin``), which sizes those
gates before they are routed.

Reset distribution
~~~~~~~~~~~~~~~~~~

In shift mode ``test_mode`` passes ``rst_n`` through the test-mode
multiplexer of ``u_core_reset`` to all 3,737 flops of the core reset, and
the path must end within 5.714 ns of the mean clock arrival, less the
flops' recovery time (0.30 to 0.33 ns). The compact derivative left the
net to placement's and repair's buffering, which strung 15 buffers from
the multiplexer to the farthest flops (4.75 ns).

The grade builds the tree itself after the scan enable's repair
(``reset_tree_sinks``): the buffers that placement and repair had put on
the net are taken off, the flops are split by area (the band and each SRAM
channel, so that no group's wire goes down one channel and up another),
each area is halved by place into groups of 8 flops under a ``buf_4``,
then 8, 4, 4 and 2 loads under ``buf_8``, and the areas' roots join in the
band. The multiplexer moves to the root, and later repair leaves the tree
alone. That gives about 565 buffers in up to nine levels of about 0.2 ns,
and the pin reaches the multiplexer in about 0.9 ns, so the farthest flop
sees the reset about 2.7 ns after the mean clock arrival. In functional
mode the same tree carries the synchronizer's release. The multiplexer
also feeds the rings' pointer clock gates through an ``and2``, a path
that functional mode starts at the synchronizer and never stresses, so
the grade's repair at global route runs in shift mode as well
(``repair_shift_mode``).

Record port and register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rec_*`` leave registers at the pins, so their 2.3 ns hold clock-to-output
and the wire. ``rec_ready`` arrives 3.2 ns after the mean clock edge and
reaches about 130 register enables of the output port. The port keeps its
transfer rule, so ``rec_ready`` is not registered: repair duplicates the
enable's buffers and placement keeps the output port under the ``rec_*``
pins. The register-to-register classes are 0.04 to 0.20 ns short by the
estimate and are met by synthesis at 5.714 ns, placement and sizing.

Expected margins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Class
     - Fix at the cause
     - Expected at sign-off, slow
   * - SRAM read
     - bank clocks 0.95 ns ahead, behind five root buffers
     - +0.37 ns by the formula above
   * - register crossing
     - synthesis and repair at 5.714 ns, repair bound 0.9 ns tighter at
       global route, register file beside the reconstruction
     - +0.3 ns or more
   * - ``rst_n`` in shift mode
     - own reset tree, multiplexer at its root, repair in shift mode
     - +0.5 to +0.8 ns
   * - record port
     - duplicated enables, output port under the pins, sizing
     - +0.2 to +0.4 ns
   * - register to register
     - synthesis at 5.714 ns, placement, sizing
     - +0.3 to +0.5 ns

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage takes the grade's core outright (``core_size``,
1313.76 x 1081.08 um), which with the margins gives the compact
derivative's die, pins and strap positions. Synthesis at 5.714 ns gave
313,419 um2 of standard cells, 40 um2 less than at 7.14 ns, and
371,263 um2 with the scan flops. At the fixed core that is a utilization
of 58.6% (371,263 over 633,584 um2), which is the floorplan check's target
for the grade. The area added in layout is the reset tree (563
buffers, 9,025 um2), the clock root buffers and repair at the faster clock.
It is more than offset by the buffers that repair had strung on the reset
net before, so the routed grade holds 402,301 um2 of cells against the
compact derivative's 404,678 um2, 244,991 um2 of them in the band and
157,310 um2 in the channels, and the band's east end stays empty.

Power grid
~~~~~~~~~~

The grade keeps the compact derivative's grid and straps. The straps'
wires must stay where they are, while the grid below them may change. The
compact derivative's grid generator left out 368 via stacks. 104 of them
are from Metal1 where a VSS strap meets the rows of core 2's channel beside
bank 1's halo: those rows end 1.10 um under the strap, and a TopVia1 cut of
0.42 um with 0.42 um of TopMetal1 enclosure on each side needs 1.26 um.
The grade cuts such rows back clear of the strap (``row_strap_overlap``),
which gives up 624 sites. The other 264 join straps to the banks' own
Metal4 stripes that a strap covers by 0.04 to 1.18 um. They feed no rows,
and each of those stripes is joined by its other stacks, so they are
listed in the closure record rather than moved.

Deep-ring derivative
--------------------

The deep-ring derivative is revision B's function with twice the history:
each core keeps its last 1,024 records in two single-port 512x64 banks
(RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um, pins on one long
edge like the 256x64's). Each core still writes up to two records a cycle,
so it keeps two banks, eight in all. Clocks, port budgets, modes, scan and
clock gating, layers, IR budget, throughput and latency are revision B's.
The derivative gets a die of at most 2,200,000 um2 from 1.2:1 to 1.9:1,
long side south. Revision A, the ECO B stepping, revision B, the compact
derivative and the 175 MHz grade are not touched, and their layouts keep
the digests recorded before this work (``make check-layouts``).

Depth patch
~~~~~~~~~~~

The depth change is ``deep/deep.patch``, which make applies after ECO A
to a copy of revision B's sources under ``build/deep/src``. The copy's
generator at its default period writes the derivative's cases into
``build/deep/cases``, which the derivative's design description names for
the bench and the power workload. The places that hold the depth:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Place
     - Revision B
     - Derivative
   * - ``trace_pkg``: ``RING_DEPTH``, ``BANK_WORDS``
     - 512, 256
     - 1,024, 512
   * - ``record_ring``: write pointer, oldest index
     - 9 bits
     - 10 bits
   * - ``record_ring``: record count, ``FULL``
     - 10 bits, full at 512
     - 11 bits, full at 1,024
   * - ``record_ring``: bank addresses (two address terms, the four bank
       address registers)
     - 8 bits from pointer bits [8:1]
     - 9 bits from pointer bits [9:1]
   * - ``record_ring``: ECO B overwrite pulse
     - ``record_count[9]``, or 511 with two stores
     - ``record_count[10]``, or 1,023 with two stores
   * - bank wrapper
     - ``sram_256x64``, 8-bit address and BIST address
     - ``sram_512x64``, 9-bit address, BIST address tied to 0
   * - design description
     - ``sram_256x64.sv``, the 256x64 macro
     - ``sram_512x64.sv``, the 512x64 macro
   * - model: ``RING_DEPTH``
     - 512
     - 1,024
   * - trigger run's ring fills
     - 1,025, 600, 7, 10 and 3, 512, 0, 513
     - 2,049, 1,112, 7, 10 and 3, 1,024, 0, 1,025
   * - ECO B boundary cases
     - 510+2, 511+1, 511+2, 512+1
     - 1,022+2, 1,023+1, 1,023+2, 1,024+1
   * - ECO B fills past the depth (arm with full rings, clear, trigger,
       resets)
     - 512 and 513, 515
     - 1,024 and 1,025, 1,027
   * - stores into a drained core 3
     - 600
     - 1,112
   * - model unit tests (both files)
     - 510 to 1,025 as above
     - the same fills at 1,024

Every count in the generator, the ECO cases and the unit tests is written
from ``RING_DEPTH``, so none stays at its 512-record value. Counts that do
not place records against the depth stay: the 400 records a core that an
arm during a drain needs, the 400 stores into a draining core, which must
stay shorter than its drain, and ring fills of 60 records or fewer. The
drain, the register file and the output port hold no record count, and no
register field holds one. What a test sees at the pins that differs from
revision B is given in the interface description (Deep-ring derivative).

The locked bench runs the derivative's cases unchanged. Its largest case
file stays inside its arrays: the registers run has 32,712 commands and
32,035 live words, and drains 4,111 words against 8,192. That run ends
with a drain of each core straight after 1,023 + 2, triggered by a
watchpoint of the next core, which revision B's cases lack.
``make check-cases`` holds the copy's cases to ``tests/deep_cases.sha256``
besides the released manifests, and ``make model-tests`` runs the model's
unit tests in the released tree, both ECO copies and the derivative's copy.

SRAM reads and clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~

The 512x64 bank has the 256x64's input pins and timing arcs, so its setup
and hold times are those above, but its read is slower. In the kit's
Liberty the access from ``A_CLK`` to ``A_DOUT`` is 6.417 to 6.725 ns at
slow against 5.151 to 5.460 ns, 1.266 ns more at every slew and load, and
2.350 to 2.477 ns at fast against 1.884 to 2.010 ns. At the slew and load
seen in the layouts the slow access is about 6.48 ns, 6.81 ns with the 5%
derate.

We work the read path through from the compact derivative, whose worst
read at 7.14 ns had +1.37 ns with the banks 0.548 ns ahead of the mean
register clock. The slower access takes 1.05 x 1.266 = 1.33 ns of that,
and each ns of lead *L* gives 1.05 ns back, because the bank clock is on
the late-derated launch side. The worst read then has 0.04 + 1.05 (*L* -
0.548) ns. It meets at *L* = 0.51 ns, keeps +0.3 ns at 0.79 ns and
+0.5 ns at 0.99 ns. The compact derivative's window of 0.3 to 0.8 ns,
aimed at 0.55 ns, would leave the read near zero after routing.

The lead moves the banks' capture edge earlier, which costs the input
paths setup. ``A_DIN``, ``A_ADDR`` and ``A_BM`` have negative setup times
at slow and the control pins 0.33 to 0.42 ns at the layouts' slews. At
5.714 ns the grade's worst input path kept 2.05 ns at *L* = 1.0 ns, so at
7.14 ns it keeps about 3.5 ns, and about 3.2 ns at 1.25 ns. Hold at the
bank inputs gains from the lead. On the read side the data launches
earlier, but the fastest access at fast is 2.35 ns (2.23 ns derated), so
the read registers keep about 1.8 ns of hold at *L* = 1.0 ns. The window is
wide, so the read stays a single cycle and the derivative has no timing
exception of its own.

We take the grade's window of 0.75 to 1.25 ns at the tree step, aimed at
0.95 ns, which gives the read about +0.46 ns at the aim and +0.25 ns at
the window's low end. The tree gives it as the grade's does: five
``buf_8`` between the clock pin and the registers' tree
(``clock_root_delay``) delay every register, and the SRAM clock gates tap
the clock ahead of them. The mean register arrival moves later by about
0.5 ns.

Release 1.7 holds the read to release 1.4's margins, +0.566 ns at global
route and +0.514 ns at sign-off, which by the formula above needs about
1.1 ns of lead. The trees of its layouts left one core at 0.92 to 0.97 ns
and its read at +0.31 to +0.51 ns, and the earliest tap, the ``clk`` pin
itself, lay under 1.0 ns ahead in some of them. A sixth ``buf_8`` moves
every register another 0.1 ns later, and the window becomes 0.8 to 1.5 ns,
aimed at 1.15 ns. At 1.5 ns the input paths still keep about 3.0 ns and
the read registers about 1.3 ns of hold at fast. The port budgets count from the mean arrival, so the 2.9 ns input
and 3.2 ns output budgets do not move, but the clock-to-output seen from
the ``clk`` pin grows by about the same 0.5 ns, which the integration
notes give. Inside the block the paths that pay are those of ``rst_n`` in
shift mode, whose input delay also counts from the mean arrival.

Outline
~~~~~~~

The netlist has 314,383 um2 of standard cells, and the swap to scan flops
adds 58,133 um2 over 4,005 flops, so 372,516 um2 are placed at the
floorplan. The banks take 1,200,819 um2.

The four pairs stand along the north edge as in the compact derivative:
core 0 westmost, bank 0 turned R90 with its pins east, bank 1 its mirror
image (MXR90) with its pins west, so each bit of one bank faces the same
bit of the other at one height and the drain's older/newer swap and the
write path's bank select cross the channel straight. The pins face the
channel and the field is flush with the north edge, away from the south
port edge. The field then spans the core's width and fixes it, and the
utilization fixes the height of the logic band below.

Each core's banks have 279 signal nets that are not tied, two more than
the 256x64's for the ninth address bit, and clocks, resets and scan add
20, so 299 wires at the compact derivative's 0.821 of the tracks need
87.41 um. A pair is then 2 x 191.34 + 87.41 = 470.1 um wide, with a 4 um
gap. We round the pair pitch up to 16 strap pitches (480 um), because
the grid below needs it, and give the 6.44 um left to the channel, which
becomes 93.32 um. The field is 1,916.0 x 784.48 um.

At the 46% of the specification's starting utilization the core is
372,516 / 0.46 + 1,200,819 + 44,263 (keep-outs) = 2,054,901 um2. The
field and its halos, with one strap pitch of room to place it on the
straps, need 1,950.24 um of width, so the core is 1,950.24 x 1,054.62 um
and the die 1,970.40 x 1,077.30 um:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width (um)
     - Height (um)
   * - die (2,122,672 um2, 1.829:1)
     - 1970.40
     - 1077.30
   * - core (1.849:1)
     - 1950.24
     - 1054.62
   * - SRAM field
     - 1916.00
     - 784.48
   * - logic band, below the field's 10 um halo
     - 1950.24
     - 260.14
   * - channel, each of four
     - 93.32
     - 784.48

The die is 96.5% of the limit and inside the aspect range. The band has
507,000 um2 of rows against the compact derivative's 376,524 um2, for
about 300,000 um2 of logic outside the rings, so it is not short of room.
The floorplan check holds the layout to 46% by the definition above
(46.3% at the floorplan with the end strips kept out).

Release 1.7 keeps this core, so that the die, pins, field and straps stay
where release 1.4 put them, and gives it outright (``core_size``). Its
netlist places 373,331 um2 at the floorplan, 815 um2 more than release
1.4's, and the channel feet kept free take 35,520 um2 from the free area,
so by the same definition the floorplan stands at 48.5%, the figure that
the floorplan check holds it to.

Band, channels and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The band follows the data flow as in the compact derivative: aligner next
to the ``msg_*`` pins, then the decoders, the reconstruction in the
middle with the register file beside it, the record builder at the band's
top under core 2 and the output port east of it, next to the ``rec_*``
pins. Only the register ring is held by a region, in an 80 x 189 um box
beside the ``ring_*`` pins. Each channel holds its core's ring, about
24,000 um2 of cells with scan, in 73,000 um2 of rows. The routed layout
has about 257,000 um2 of standard cells in the band and 24,000 to
33,000 um2 in each channel, core 2's the fullest.

Release 1.4 collected the four cores' 128-bit reads in one AND-OR, which
the placer put in the middle of its sources, in core 2's channel. That
channel then carried the reads of the other three cores and overflowed at
global route. Release 1.7 collects them on a chain through the rings
instead (Drain chain, below). The foot of each channel, its lowest
100 um, is kept free of cells, because band logic that the placer pushes
up a channel brings its own wires into the place where every wire between
the band and the ring already passes.

Pins, grid and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The pins are revision A's, in the south order of the interface
description, from a pin file of the derivative's own
(``flow/trace_decoder_deep.pins``). The message group takes 0.06 to 0.33
of the south edge and the record group 0.60 to 0.91, so each keeps about
revision A's span near its units, with the clock pins between them. The
``ring_*`` group takes 0.05 to 0.15 of the west edge and the test group
0.03 to 0.17 of the east edge, beside the band. The integration notes give
the positions.

The grid is revision A's: Metal1 followpins, TopMetal1 straps 4 um wide at
a 30 um pitch as the supply pins, joined to the banks' Metal4 stripes by
stacked vias, with Metal5 free for signals. A strap that covers a bank's
supply stripe by less than 1.26 um (a 0.42 um TopVia1 cut with 0.42 um of
TopMetal1 on each side) gets no stack there, and the compact derivative and
the grade left 264 such stacks out. The stripes end at fixed depths into a
bank (VSS and four VDD stripes across the bank, VDD over the 38.83 um
periphery band and VDDARRAY over the array from 45.47 um), so the
floorplan puts every pair on the strap pitch and searches the field's
offset and the split of the spare width for one that clears every end
(``strap_cover``). Rows that end under a strap are cut back as in the grade
(``row_strap_overlap``). The grid generator gives no warning on this
floorplan. The straps are fed as in the other configurations, and IR is
held to 3% per rail with 1% kept by the block.

The tree is built as in the grade, under the fanout limit of 8, with the
clock root buffers and the SRAM window above, and the spare leaf slots for
later ECOs. The reset net gets the grade's buffer tree
(``reset_tree_sinks``), so that across a core 1.95 mm wide ``rst_n``
reaches the flops through the test-mode multiplexer by a built tree
rather than by repair's buffering, which the compact derivative, 1.31 mm
wide, still relied on. At sign-off the worst shift-mode recovery path from
``rst_n`` keeps +0.47 ns.

The input delay of ``rst_n`` counts from the mean register arrival, so a
deeper tree takes its time from the reset's bound. On some placements the
tree builder keeps to plain buffers alone, which in release 1.7's layouts
made the tree 2.5 ns deep instead of 1.5 ns and left the recovery of shift
mode 0.95 ns short at global route. Release 1.7 gives the builder release
1.4's cells, buffers and inverters of sizes 2, 4 and 8 (``cts_cells``).

Drain chain
~~~~~~~~~~~

The drain reads one ring at a time, so a drained word needs one path from
the field to the band, not one from each ring. The chain is that path.
Each ring has a link beside its bank read registers that passes on the OR
of its own record and the link of the ring east of it. Bit *i* of the
chain therefore runs at the height of bit *i*'s bank pins, from core 3's
channel to core 0's, on Metal5 over the banks between, and core 0's link
sends it down core 0's channel and along the band into the collection
register, which stands under core 2's bank 0, between the chain's exit and
the output port. A ring that is not read adds zero, because its selects
are low. Each link is a module that synthesis keeps whole, so that its
gates stay in its own channel; flattened, the OR of four would become
one gate in the middle of its inputs, as in release 1.4.

A word crosses in two halves of 64 wires, its older record in the cycle
after the bank read and its newer one a cycle later, because the bank
read registers hold a word for two cycles. The collection register takes
the older record into its low half and the newer one into its high half,
and holds the word until the output port takes it. Each ring registers
its own two half selects one cycle ahead, so no select with 64 loads
crosses a channel.

::

    y (um)                x (um): 40        231  325       516|520       711  805       996 ...
    1066  +-----------+----+-----------+ +-----------+----+-----------+
          |  core 0   |    |  core 0   | |  core 1   |    |  core 1   |
          |  bank 0   | ch |  bank 1   | |  bank 0   | ch |  bank 1   |
     h_i  |        link <==================== link <===================== ... core 3's link
          |           | 0  |   Metal5, 480 um a hop    | 1  |           |
          |           | |  |           | |           |    |           |
     381  |           | |  |           | |           |    |           |
     281  +-----------+-|--+-----------+ +-----------+----+-----------+
          channel feet   |   kept free of cells
     270  chain along the band ---> [collection register, x 1020 to 1180]   output port, x 1180 to 1790

.. list-table:: the chain's wires
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Length (um)
     - Layers
   * - bank read register to its ring's link
     - under 20
     - in the channel
   * - one link to the next, over two banks and the 4 um gap
     - 480
     - Metal5
   * - core 3's link to core 0's
     - 1,440
     - Metal5
   * - core 0's link down to the band
     - 10 to 920
     - Metal2 and Metal4 in core 0's channel
   * - along the band to the collection register
     - about 800
     - band
   * - longest, from the top of core 3's banks
     - about 3,200
     -
   * - collection register to the output port
     - 300 to 600
     - band

The chain crosses the banks on Metal5 because the channels cannot carry
four read paths. With a register of 64 bits under each channel, each
channel took 64 read wires down beside its own ring's wires, about 570 to
620 nets crossed the band's edge against its 815 tracks, and the global
route overflowed by 1,524 to 2,644 tracks, 500 to 1,400 of them in one
channel (``runs/deep_closure.rst``). The chain brings one path of 64 wires
down core 0's channel, which the other layouts showed carrying the fewest
nets, about 30 besides its reads.

The longest path starts at a ring's half select register, whose 64 loads
need about 1.5 ns of buffering, and passes four links of two gates each
and about 3.2 mm of wire. At slow we estimate 0.45 ns from the clock, 1.5
ns of select buffering, 4 x 0.6 ns in the links and 1.2 ns of wire, 5.6
ns of the 6.93 ns that the period leaves after uncertainty and setup, so
the class keeps about +1.3 ns at global route. Its bar there is release
1.4's +0.348 ns at sign-off plus 0.3 ns and the class's loss of 0.230 ns
from global route to sign-off in release 1.4, +0.878 ns. Repair keeps half
of each slew and load limit in hand, because long band wires extracted up
to 1.8 times their global-route estimates, and leaves the SRAM outputs
unbuffered, where a buffer would cost the read its margin. The collection
register stands clear of every channel's foot, since a region under a foot
pushed band logic up that channel.

The collection costs 10 registers: two half selects in each ring and two
tags in the drain. The collection register keeps its 129 flops, but they
load only in the two cycles of each word, behind two clock gates, where
release 1.4's drain register loaded every cycle; streaming and between
bursts that clock is saved. A drained word reaches the port one cycle
later.

Flow control
^^^^^^^^^^^^

A word counts from its issue until it leaves the output port: the bank
address and SRAM read cycles, the two halves, the collection register and
the port's two registers. A word is issued only when fewer than three
words count and none was issued in the cycle before. No stage before the
collection register can stall, so when ``rec_ready`` falls every word in
flight must land: the port's two registers take two and the collection
register, the drain's own buffer, takes the third. Release 1.4 counted to
two, because its drain register never held a word. The pause of a cycle
between issues keeps the bank read registers on one word for both of its
halves and gives the collection register one word at a time.

.. list-table:: the drain with ``rec_ready`` held high
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - Release 1.7
   * - cycles from an issue to ``rec_valid``
     - 5
     - 6
   * - words per cycle
     - 1/3 (two every six cycles)
     - 3/7 (three every seven cycles)
   * - four full rings, 2,048 words
     - about 6,150 cycles
     - about 4,780 cycles
   * - trigger to the first drained word
     - as specified
     - one cycle later

Shift-mode reset of the pointer clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each ring's pointer clock gate opened on ``!rst_n || clear ||
drain_issue || any_store``. In shift mode the test-mode multiplexer passes
``rst_n`` straight from its pin, so the reset term reached each of the
four gates from the band's centre. In release 1.4 the pin reached the
multiplexer at 4.13 ns of the 7.14 ns bound, a ``buf_1`` behind it drove
202 fF with a 1.26 ns slew towards the channels, and a ``nor2b`` and a
``nand3`` brought the term to the gate at 6.75 ns, against 6.865 ns less
the gate's setup: +0.115 ns. The term serves nothing, since every pointer
register has an asynchronous reset and needs no clock during reset. The
enable keeps ``clear``, ``drain_issue`` and ``any_store``, all from
registers of the core clock, so ``rst_n`` no longer reaches the gates and
their enable is timed from those registers in both modes.

The pin still reaches every flop's asynchronous reset in shift mode,
bounded by one period from the registers' mean clock arrival. Global
placement puts the core reset synchronizer at the band's west end, and
the pin's net, buffered to it and back east to the test-mode multiplexer,
ran about 2 mm and 1.8 ns, which left that recovery +0.12 ns. The layout
moves the synchronizer's two flops beside the pin after global placement
and keeps the pin's own buffer from repair, which gives about +1.2 ns
(``runs/deep_closure.rst``, Release 1.7).

Estimates
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4
     - Estimate for release 1.7
   * - global route overflow
     - 1,343 tracks, 1,146 in core 2's channel
     - 100 to 300, none over 50 in a channel
   * - worst collection net, share of the slew and load limits
     - 95% and 95% at sign-off
     - at most 50% on global routes, under 75% extracted
   * - collection class, setup at slow
     - +0.578 ns at global route, +0.348 ns at sign-off
     - about +1.3 ns at global route
   * - bank read, setup at slow
     - +0.566 ns at global route, +0.514 ns at sign-off
     - as before with the window below
   * - shift-mode reset into the pointer gates
     - +0.115 ns
     - no path
   * - power, bench workload
     - 57.84 mW
     - 0.2 to 0.4 mW less, the collection register's clock
   * - power between bursts
     - not signed off for the derivative
     - the same saving

Power
-----

The block's power is judged on the bench's ``workload`` run, which
streams two messages a cycle with the output port always ready. Sign-off
weighs the power over the run's throughput window alone, because the
rest of the run reads 23 registers over the 25 MHz ring with the core
clock running and almost nothing else switching, and a mean over the
whole run would hand integration a figure between the two.

Window
~~~~~~

The window is where the case's two window commands start and stop the
bench's throughput count. Its times follow from the bench's fixed start
and the core clock period ``P``, so ``scripts/workload_window.py`` derives
them from each configuration's workload case and design description and
writes them into the sign-off file's power table.

* ``ring_clk`` rises at 20 ns and then every 40 ns. The bench waits for
  three of its rising edges, 5 ns and three more, so the command list
  starts at 220 ns.
* ``clk`` rises at ``P/2 + k*P``. Each cycle command waits for the next
  rising edge and drives the pins 1 ns after it, so the first cycle is
  edge 31 at 7.14 ns and edge 39 at 5.714 ns.
* With ``B`` cycles before the window command and ``W`` inside it, the
  window opens 1 ns after edge ``first + B - 1`` and closes 1 ns after
  the edge ``W`` cycles later. Only cycle commands, waits and commands of
  no duration may come before the close, since a register access lasts
  as long as the design takes.
* Sign-off counts a toggle at a time after ``from_ns`` and up to
  ``to_ns``, so the window holds exactly the ``W`` rising edges after the
  one it opens on.

.. list-table::
   :header-rows: 1

   * - Configurations
     - ``P`` (ns)
     - ``B``
     - ``W``
     - ``from_ns``
     - ``to_ns``
   * - revision A, the ECO B stepping, revision B, the compact derivative,
       the deep-ring derivative
     - 7.14
     - 110
     - 3,000
     - 1004.170
     - 22424.170
   * - 175 MHz grade
     - 5.714
     - 110
     - 3,000
     - 849.529
     - 17991.529

The script also counts the messages that end and the message beats
driven inside the window (6,000 and 12,000) and must reproduce the
bench's printed ``messages_per_cycle`` and ``message_bits_per_cycle``
(2.000 and 64.00) from them, else it fails. CI holds each sign-off file to
its case and to the bench logs of its own runs, and ``make signoff`` to
the logs of the sign-off runs. The dump of the netlist simulation below
carries the bench's window flag, which must change at exactly these
times.

The low-power stepping's sign-off files hold their windows in the limits
files they include. The window check and the bank count therefore read
the power table merged over the included files, in which the including
file's keys come first. A window must equal either the throughput window
or the between-burst window, which opens 100 core cycles after the
throughput window closes and ends at 100,000 ns, while the bench reads
registers (23138.170 to 100000.000 ns at 7.14 ns).

SRAM bank energy
~~~~~~~~~~~~~~~~

The engine takes each bank pin's toggle rate and the fraction of time it
is high, and books the A_CLK energy of each Liberty state weighted by
the product of those fractions. The bank clock is gated per ring, so it
rises mostly while its ring writes, and the wrapper ties ``A_REN`` to the
inverse of ``A_WEN``. Both make that weighting low. We therefore count
the banks' energy from the workload run of the final netlist, with
``scripts/sram_energy.py`` on the dump that ``make bank-energy`` writes.

* Each A_CLK rising edge in the window is booked at the typical Liberty's
  energy for its (``A_MEN``, ``A_WEN``, ``A_REN``) state. The enables are
  registered on the same clock as the gated A_CLK and can change in the
  edge's own time step, so an edge takes the values held before that
  time step. An x or z at an edge is an error.
* Every other input bit's rise and fall is booked at the Liberty's energy
  for the state of ``A_MEN`` before its time step. ``A_DIN`` follows the
  ring's write register, which loads the record bus on every cycle.
* The output pins are not counted, and the engine keeps the leakage.

The dump comes from the project's own simulation of the final netlist
with the same bench, case and period, since the sign-off keeps no dump of
its run (``tools/README.rst`` names the simulator). Its flop outputs
change 0.1 ns after the clock, as in the scan and reset simulations. The
sign-off's own activity gives the same bank clock edges and enable duties
(``runs/power.rst``).

The sign-off file then adds to each bank

    ``macro_mw = (E_counted - E_engine) / (N_banks * (to_ns - from_ns))``

where ``E_counted`` is the counted energy of all banks in the window and
``E_engine`` the engine's internal energy of the same banks over the same
window (the internal column of ``power/instances.tsv`` of a run with the
window set and no ``macro_mw``). The signed-off bank figure is then the
counted one, and the IR check draws that current at the banks' own
supply pins.

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock
     - Counted (mW per bank)
     - Engine (mW per bank)
     - ``macro_mw``
   * - 256x64
     - 140 MHz
     - 1.900
     - 0.746
     - 1.154
   * - 256x64
     - 175 MHz
     - 2.374
     - 0.932
     - 1.442
   * - 512x64
     - 140 MHz
     - 2.291
     - 0.856
     - 1.435

The counted banks differ from their mean by -4.2% to +2.0% (ring 0's
banks store the fewest records), far inside the 20% at which one figure
per macro would misplace the IR check's current, and at most 0.1 mW per
bank either way. A change to the workload, the
rings or the wrapper changes the count, so ``make signoff`` counts the
banks again beside the engine's figure after every run
(``bank_energy.log``).

Breakdown and recovery
~~~~~~~~~~~~~~~~~~~~~~

The next stepping takes the compact derivative or the 175 MHz grade, so
the recovery is planned on their window. ``scripts/power_breakdown.py``
splits each window run by class and by unit, with the banks at their
counted figure, and estimates each candidate below
(``runs/power_breakdown_compact.txt``, ``runs/power_breakdown_fast.txt``,
from the window runs of ``runs/power.rst``). The flops' clock pins are the
Liberty's clock-pin energy for a clock edge that leaves the output
unchanged, times each flop's clock toggle rate.

.. list-table::
   :header-rows: 1

   * - Line
     - Compact derivative (mW)
     - 175 MHz grade (mW)
   * - clock tree buffers, clock gates and clock nets
     - 8.12
     - 9.90
   * - flops' clock pins (3,985 flops)
     - 11.09
     - 13.84
   * - flops' other internal power
     - 14.30
     - 17.84
   * - combinational internal power
     - 1.19
     - 1.08
   * - signal net switching (wire 3.09 and 3.72)
     - 4.57
     - 5.56
   * - bank clock pins (writes and idle clocks)
     - 12.06
     - 15.07
   * - bank data and other pins
     - 3.14
     - 3.93
   * - leakage
     - 0.01
     - 0.01
   * - total, the signed-off figure
     - 54.46
     - 67.21

By unit, each of the four rings with its two banks draws about 6.1 mW
(7.5 mW in the grade), the clock tree 8.1 mW, the state update 5.7 mW,
the beat aligner 4.6 mW and the output port 4.1 mW.

The clock network with the flops' clock pins costs 19.2 mW (23.7 mW in
the grade), a third of the block, and it runs between bursts as well, so
it sets most of the 30.3 mW there. The candidates below are estimates on
the window. They overlap, so they do not add, and none is carried out in
this release.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 10 22 20

   * - Candidate
     - Line it acts on
     - Compact (mW)
     - Grade (mW)
     - Estimate
     - Cost
   * - clock gates on the registers that only the drain and the register
       ring use (the eight ``bank*_read`` registers, the drain's data and
       selects, the register file and ring)
     - flops' clock pins, leaf buffers
     - 2.79
     - 3.44
     - clock pins of 872 flops, the leaf buffers that drive only them
       and the leaf nets' share, less one clock gate per 32 flops
     - RTL change with an enable from the drain's read request, about
       28 clock gates (860 um2) on the tree, so a new layout of the
       stepping
   * - clock gates on registers with load enables that this workload
       leaves idle (held fields, bases, timestamps, beat slots)
     - flops' clock pins, leaf buffers
     - 4.71
     - 5.90
     - as above over 1,240 flops, which other traffic loads more often,
       so the saving is the workload's
     - about 40 gates (1,200 um2) inferred by synthesis on the enables,
       whose timing joins the one-cycle state update (revision B's worst
       path, +0.34 ns)
   * - the ring's write register loaded only in a cycle that stores into
       that ring
     - bank data pins, flops' other internal, signal nets
     - 3.92
     - 4.91
     - A_DIN energy and the register's data toggles and output nets, times
       the 68% to 70% of cycles in which the ring stores nothing
     - one clock gate per ring (4 in all, 120 um2) enabled by its store
       request, on a path with slack
   * - one clock gate per bank, so that a bank's clock rises only when it
       is enabled
     - bank clock pins (idle clocks)
     - 0.07
     - 0.09
     - 3,395 idle edges at 0.53 pJ and half the ring's SRAM clock net,
       less one more gate per ring
     - four more gates (120 um2) on the SRAM clock branch, whose lead is
       set for one gate a ring
   * - data path wires 20% shorter (the output port's bus, the aligner's
       beats, the decoded fields)
     - signal net switching
     - 0.62
     - 0.75
     - switching scaled with each net's wire capacitance from the
       extracted parasitics
     - a floorplan that puts the output port beside the rings' record
       bus, so a new layout
   * - cells above drive 1 off the clock replaced by drive 1
     - flops' other internal, combinational
     - 0.09
     - 0.05
     - the Liberty's energy ratio of drive 1 to the cell's own drive,
       and its input capacitance on the driving net
     - slack, of which the compact derivative keeps +1.19 ns at slow, but
       synthesis already uses drive 1 for nearly every cell
   * - the grade's five root buffers, which make room for the SRAM clock
       lead
     - clock tree
     - none
     - 0.14
     - their own power
     - the SRAM lead must come from elsewhere, which the clock plan of
       the grade does not offer
   * - fewer leaf buffers
     - clock tree
     - none
     - none
     - the leaves already take eight sinks, the fanout limit
     - not available within the limit

The gating candidates act on the flops' clock pins, 11.09 mW, and on the
5.80 mW of leaf buffers with their nets. Together with the write
register's load enable they would recover about 11 mW of the 54.5 mW on
this workload, and most of the first candidate's 2.8 mW between bursts as
well.

The script takes the window from the run's sign-off file and the files it
includes, so it splits a between-burst run as well. Without a bank count
it leaves the banks at the engine's figure and does not estimate the two
bank candidates. Between bursts (23138.170 to 100000.000 ns, 10,765
cycles) the compact derivative draws 30.32 mW: 8.00 mW in the clock
network, 10.98 mW in the flops' clock pins and 11.33 mW in their other
internal power, and less than 0.02 mW in signal nets, combinational
cells, banks and leakage together. The banks' clocks do not rise there,
so the engine's figure stands for them. Nearly every register group is
idle there, and gating them would save an estimated 16.2 mW.

Clock gate activity
~~~~~~~~~~~~~~~~~~~

A stepping that adds clock gates is judged on its RTL before it is laid
out. ``make gate-activity-lp`` runs the bench's workload run and its first
random run on the stepping's source copy with a probe in every
``clock_gate`` instance. ``scripts/gate_activity.py`` then counts, for
each gate, the rising edges of its clock in the streaming and
between-burst windows and those before which its enable was high. The
gated clock must rise on exactly those edges. The flops and banks behind
each gate come from the copy's synthesized netlist, and the saving
against an ungated clock is

    ``flops x (1 - open fraction) x E_clk x f``

with ``E_clk`` the Liberty's rise and fall clock-pin energy of each flop
with its output held (0.0261 pJ a cycle for ``sg13g2_dfrbpq_1``). The
banks behind a gate count the same way at their idle edge energy
(0.527 pJ). The gated nets and the tree are left out.

Revision B's copy (``make gate-activity-revb``) gives this for its ten
gates at 140 MHz:

.. list-table::
   :header-rows: 1

   * - Gates
     - Behind them
     - Open, streaming
     - Open, between bursts
     - Saved, streaming (mW)
     - Saved, between bursts (mW)
   * - ring pointer gates (4)
     - 120 flops
     - 29.6% to 31.6%
     - none
     - 0.30
     - 0.44
   * - ring SRAM gates (4)
     - 8 banks
     - 29.6% to 31.6%
     - none
     - 0.41
     - 0.59
   * - filter gate
     - 5 flops
     - none
     - none
     - 0.02
     - 0.02
   * - mask gate
     - 32 flops
     - none
     - none
     - 0.12
     - 0.12

The ring gates open on exactly the store cycles that the banks' count on
the final netlist finds (889, 937, 945 and 948 of 3,000). The random run
keeps them open on 1.5% to 1.8% of its edges, and the filter and mask
gates on 0.2%.

Low-power stepping
------------------

The low-power stepping (``trace_decoder_lp``) replaces the compact
derivative in the chip. It keeps revision B's function, the compact
derivative's die, pins and pin order, TopMetal1 straps, clocks, port
budgets, modes, scan chains, layers, IR budget, throughput and latency,
and adds clock gates and load enables. Its limits are the compact
derivative's with two power goals at typical: at most 46.0 mW over the
throughput window and at most 15.0 mW between bursts (23,138.170 to
100,000.000 ns of the ``workload`` run, while the ring reads registers
and no trace arrives). Its RTL is revision B's copy with the low-power
patch applied after ECO A, synthesized and laid out anew in the compact
derivative's die.

Where the compact derivative's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both windows are split by ``scripts/power_breakdown.py`` on runs of the
compact derivative's released layout (``runs/power_breakdown_compact.txt``
and ``runs/power_breakdown_compact_idle.txt``). The between-burst run is an
unrecorded ``--only power`` run of ``lp/between_bursts_compact.toml``,
which includes the stepping's between-burst limits.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Streaming
     - Between bursts
   * - clock network (tree buffers, gates, clock nets)
     - 8.12
     - 8.00
   * - flop clock pins
     - 11.09
     - 10.98
   * - other flop internal power
     - 14.30
     - 11.33
   * - banks (counted while streaming)
     - 15.20
     - 0.00
   * - signal nets, logic and leakage
     - 5.76
     - 0.01
   * - total
     - 54.46
     - 30.32

Between bursts nothing but the clocks switch, yet the flops draw 22.31 mW.
The engine books the flops' internal power per clock edge, so almost all
of it goes with the clock: 5.93 uW for each of the 3,760 flops whose
clock runs, plus 1.54 uW of leaf buffer and leaf net (5.80 mW over those
flops). We therefore cost an idle clock edge at 7.47 uW per flop at
140 MHz, and 1.33 uW on ``ring_clk``. By unit, the reconstruction (4.61
mW), the aligner (3.03), the output port (2.42), the two decoders (3.31)
and the four rings (6.62) draw most of the between-burst power besides the
tree. Streaming adds the banks, whose write register loads the record bus
on every cycle, so their data pins draw 3.10 mW while each ring stores on
about 31% of the cycles.

Register groups
~~~~~~~~~~~~~~~

Every register group of 8 flops or more is listed below with the
condition that loads it and how often that holds: over the streaming
window, on the bench's first random run (addresses, timestamps and
ownership change, 8% of its cycles carry a message), and between bursts.
The fractions are the open fractions of each group's gate counted on the
patched RTL (``make gate-activity-lp``). A group whose value is read in a
cycle in which it does not load keeps its clock, unless the enable only
drops edges on which the flops would reload their own value.

.. list-table::
   :header-rows: 1

   * - Group (flops)
     - Loads when
     - Streaming
     - Random
     - Between bursts
     - Read when not loaded
   * - ``beat_data`` (64)
     - ``msg_valid`` and a beat that is not idle
     - 100%
     - 11.7%
     - 0
     - no, the aligner reads it only in the next cycle
   * - aligner S1 data and field ends (71)
     - a valid beat that is not idle
     - 100%
     - 11.8%
     - 0
     - no
   * - aligner S1 flags (19), count and hunt state (15)
     - a live beat, or a change of the valid flag
     - 100%
     - 12%
     - 0
     - yes, gated only where they reload their value
   * - aligner held beats (58)
     - a live beat that leaves beats held
     - 0
     - 9.2%
     - 0
     - no, read only while the count holds beats
   * - aligner slots (131), upper slot beats (128)
     - a live beat; the upper beats also need an even count
     - 100%, 0
     - 11.8%, 9.1%
     - 0
     - no, a slot is read only with its valid
   * - decoder S3 registers (57, 53), held fields (121, 32)
     - the slot's valid; the held fields only for longer messages
     - 100%, 0
     - 0.5% to 8%
     - 0
     - no, masked by the beat count as before
   * - ``decoded`` of each lane (135, 136)
     - the S3 valid
     - 100%
     - 8.0%, 0.8%
     - 0
     - no, the valid, discard and core bits stay free-running
   * - ``program_base``, ``data_base``, ``timestamp``, ``ownership`` of each core (32 each)
     - a message of that core that carries the field
     - 24%, 3%, 0, 5%
     - 1.3%, 0.5%, 0.9%, 0.3%
     - 0
     - yes, gated only where they reload their value
   * - reconstruction ``out0``, ``out1`` (119 each)
     - the lane's valid
     - 100%
     - 8.0%, 0.8%
     - 0
     - no
   * - record payload and header of each lane (63 each)
     - the lane's valid
     - 100%
     - 8.0%, 0.8%
     - 0
     - no
   * - output port ``bus_data`` and ``bus_core`` (134)
     - a record of either lane
     - 100%
     - 8.0%
     - 0
     - no, read only with ``bus_store``
   * - ``rec_data`` (128)
     - a free output register and a word to send
     - 100%
     - 8.0%
     - 0
     - yes, it is the port (see below)
   * - ``skid_data`` (130)
     - a word that meets a busy output
     - 0
     - 0.2%
     - 0
     - no, read only with ``skid_valid``
   * - each ring's ``write_records`` and halves (130)
     - a store into that ring
     - 29.6% to 31.6%
     - 1.6% to 1.8%
     - 0
     - only by the banks' data pins, which are not written then
   * - each ring's pointers and bank addresses (47)
     - a store, a drain issue or a clear (gate of revision B)
     - 29.6% to 31.6%
     - 1.6% to 1.8%
     - 0
     - yes, gated only where they reload their value
   * - each ring's bank read registers (126)
     - the drain's read select for that ring
     - 0
     - 0.2%
     - 0
     - no, read only with the read valid
   * - drain data (128) and read pipeline (18)
     - the read valid; the pipeline while draining
     - 0
     - 0.2%
     - 0
     - no for the data; the pipeline reloads its value
   * - drop and error counters (16 each)
     - an event, an access or a clear
     - 0
     - 0.4%, 0.7%
     - 0.2%
     - yes, gated only where they reload their value
   * - ``response_data`` (32)
     - an executed access
     - 0
     - 0.2%
     - 0.2%
     - yes, as before
   * - trigger mask (32), filter (5)
     - a write to them (gates of revision B)
     - 0
     - 0.2%
     - 0
     - yes
   * - register ring shift, command and response (42, 41, 43; ``ring_clk``)
     - a frame bit, a taken command, a transfer in progress
     - 0
     - 1% to 43%
     - 1.2% to 49%
     - yes, gated only where they reload their value

The trigger, status and ECO B overflow flags, the synchronized and
validity flags of the per-core state, every valid, discard and core bit
of the pipeline, ``beat_valid``, ``beat_mark``, ``rec_valid``,
``rec_keep`` and the synchronizers keep a free-running clock (113
flops). ``beat_mark`` stays free-running because the framing logic reads
the marks of idle beats. The bench keeps ``msg_valid`` high between
bursts and sends idle beats, so the aligner's enables treat a cycle of
idle beats like a cycle without valid beats.

Measures and estimates
~~~~~~~~~~~~~~~~~~~~~~

Each measure saves the idle clock edges of its groups at 7.47 uW per flop
(1.33 uW on ``ring_clk``). The write register adds the saving that the
release 1.4.1 breakdown found for its data: the banks' data pins, the
register's own data power and its output nets, 3.92 mW while streaming,
scaled by each ring's store fraction. The workload's messages are all
two beats long, so the held fields and the bases, timestamps and
ownership never load in its window, and the random run shows that the
saving does not rest on that.

.. list-table::
   :header-rows: 1

   * - Measure
     - Flops
     - Streaming (mW)
     - Random (mW)
     - Between bursts (mW)
   * - write register loaded only on a store into its ring
     - 520
     - 6.6
     - 3.8
     - 3.9
   * - stage data registers loaded with their valid (aligner, decoders, reconstruction, record builder, output port)
     - 1,776
     - 3.5
     - 12.4
     - 13.3
   * - drain data, read pipeline and bank read registers only while draining
     - 650
     - 4.9
     - 4.9
     - 4.9
   * - register file and register ring only on an access or event
     - 190
     - 0.6
     - 0.6
     - 0.6
   * - per-core state only on its update
     - 512
     - 3.5
     - 3.8
     - 3.8
   * - 54 added gates with their enables
     - 
     - -0.2
     - -0.2
     - -0.2
   * - total
     - 3,648
     - 18.9
     - 25.3
     - 26.3

We take neither per-bank SRAM clock gates nor cell sizing. The banks'
clock already stops on every cycle that neither stores nor drains, and
the idle edges of the bank that a store leaves out are worth 0.07 mW.
Sizing is worth 0.09 mW and would spend slack at the slow corner.

Clock gates
~~~~~~~~~~~

Every gate is the ``clock_gate`` wrapper around ``sg13g2_slgcp_1``,
instantiated at the top level beside the rings' gates, with its test
enable on ``scan_en``. A gate costs 4.1 uW of its own at 140 MHz and
takes a sink of the tree above it, about the share of one leaf buffer
(11 uW). With an idle clock edge at 7.47 uW a flop, a gate pays for
itself from about two flops that are idle all the time, so 8 flops is
the least group we gate, which also keeps the enable logic and the number
of subtrees small. There are 64 gates (54 new), 3,873 of the 3,986 flops
sit behind them.

The tree builder hangs each gate where the clock arrives early enough to
balance the subtree behind it against the free-running flops, so a gate
sees the clock earlier than its flops by the depth of its own subtree.
In the compact derivative the mean register clock arrives at 1.33 ns at
slow, so a gate with one or two levels of buffers behind it (0.3 to 0.6
ns) is clocked at about 0.7 to 1.0 ns. The gate's setup at slow is 0.09
to 0.31 ns for slews of 0.02 to 0.5 ns. An enable launched by a register
then has 7.14 - 0.21 - 0.31 - 0.6 = 6.0 ns for the register's clock to
output and its logic, which every enable meets with room. The enables of the aligner's slots,
the decoders, the reconstruction outputs, the record builder, the record
bus, the rings' read registers, the drain data and the ring's shift
register come from a valid or select register directly or through one
gate (18 gates). The others pass two to five levels of logic. The two enables that see a port
are the input register's (``msg_valid`` and ``msg_mark``, three levels
after the 2.9 ns input budget) and the skid and output register's
(``rec_ready``, four levels after its 3.2 ns budget), which we estimated
at about 2 ns. The layout left less on the first: the input budget counts
from the mean register arrival, and the input register's gate is clocked
0.66 ns before it, so ``msg_mark`` into that gate is the stepping's worst
setup path at slow with +0.64 ns (``runs/lp_closure.rst``). Every enable also takes the core reset, so that the gated flops
load their reset value like the free-running ones, and the reset tree
carries that load.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Window
     - Compact derivative (mW)
     - Estimate (mW)
     - Limit (mW)
     - Margin (mW)
   * - streaming
     - 54.46
     - 35.6
     - 46.0
     - 10.4
   * - between bursts
     - 30.32
     - 4.0
     - 15.0
     - 11.0

Between bursts what remains is the tree above the gates (2.2 mW in the
compact derivative), the 113 free-running flops (0.8 mW), the gates
themselves (0.3 mW) and the register ring's transfers. The streaming
estimate keeps the banks' clock pins (12.06 mW), since the gates do not
change how often the banks are written.

ECO spare slots
~~~~~~~~~~~~~~~

The core state and the status registers are gated, so their leaves are
no longer free-running and give an ECO's new flop no slot. The flags
beside them keep their clock for that purpose: the synchronized,
address-valid and timestamp-valid flags of each core (12 flops), which
ECO A's logic already uses, and the trigger, freeze, drain, overflow and
handshake flags of the register file (10 flops). The stepping's settings
name these as the spare slot groups, and the clock tree stage and the
spare slot check count their free-running leaves unchanged.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Hazard
     - Covered by
   * - a register loaded only with its valid starts unknown after reset, and an unknown reaches an output, a bank pin or a gate's enable
     - every gated register with a reset keeps it and every enable takes the reset; the four-state reset check on the final netlist; the gate-level bench from random starts and from all ones
   * - a gate closed in scan shift, or a gated flop off its chain
     - test enable on ``scan_en``; scan shift through all nine chains on the final netlist; the floorplan check's chain count
   * - the banks' clock lead moves when the tree grows under the gates
     - the SRAM clock check holds each bank 0.3 to 0.8 ns ahead of the mean register arrival, as in the compact derivative
   * - an enable that changes while the clock is high glitches the gated clock
     - the gate's latch holds the enable while the clock is high; sign-off times each gate's enable for setup and hold against its clock
   * - an enable misses its budget because the gate is clocked early
     - sign-off timing at slow and fast in both modes
   * - the gated design changes a record or its timing
     - the bench with revision B's cases, coverage and mutants on the patched RTL, and equivalence of the final netlist with the patched RTL
   * - repair removes, resizes or buffers a spare, or a spare flop leaves its free-running leaf or its chain
     - the spare check on the routed layout
   * - legalization parts an ID tie pair, or scan swapping splits an ID bit's loads over other tie cells
     - the pairs are locked by the spares stage, which stops on a broken pair; scan swapping leaves the ID cells alone; the spare check

Ports between records
~~~~~~~~~~~~~~~~~~~~~

The stepping shows the same ``rec_valid``, ``rec_keep``, ``ring_out`` and
records as revision B in every cycle. Between records ``rec_data`` holds
the last word sent (zero after reset), where revision B showed the word
in its output stage. At the banks, ``A_DIN`` holds the last records
written and ``A_ADDR`` and the write flag hold their last store or drain
values while the bank is not enabled.

Spared base laid out again
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6's spared base passed sign-off with the family's weakest global
route, and it has not gone to masks, so it is laid out again in the same
die, pins, pin order, macro places and TopMetal1 straps, and ECO C is made
again on it. The netlist, patches and checks stay as they are. The
baseline, every trial below and each attempt are recorded in
``runs/lp_closure.rst``. Trials ran the stages from global placement to
global route on the base's netlist in a scratch folder, 8 threads, and
were judged with ``make lp-congestion-first`` and ``make lp-congestion``;
they are not attempts.

Overflow
^^^^^^^^

Two counts come out of the global route stage. The router's table after
the first route gave the base's 814 tracks; the stage's congestion report
after repair and the last reroute, which the compact and deep-ring
derivatives' bars count, gives 604 (usage above capacity). The bars of
this layout are judged on the second, at revision A's layer adjustments,
and the first is recorded beside it.

.. list-table::
   :header-rows: 1

   * - Region
     - Base, first route
     - Base, end of stage
     - Compact derivative, end of stage
   * - channel of core 0, 1, 2, 3
     - 4, 281, 356, 19
     - 2, 243, 292, 4
     - 2, 10, 35, 36
   * - over the banks, between cores
     - 12, 9
     - 8, 5
     - 1, 0
   * - logic band
     - 93
     - 50
     - 20
   * - in all
     - 774
     - 604
     - 104

Nearly all overflow is vertical, in the two middle channels, and most of
it in the lowest 200 um of each, where the channel opens onto the band.
The route guides split each channel's vertical demand by kind of net.
Against the compact derivative, core 1's channel carries 28 mm more and
core 2's 10 mm more, of about 106 to 142 mm. The clock takes 12 to 14 mm
of each channel against 8 to 10 in the compact derivative, and the
reset's own tree 8 mm against the 6 to 7 that repair gives the compact
derivative's reset. In the mouths, 25 of the 40 mm of vertical guides
belong to nets with a cell inside the mouth, so the mouth's own cells,
not wires passing through, fill it.

The same netlist and settings with the placer's seeds 1, 3 and 4 gave 604,
1,091 and 1,142 tracks (seed 2 stopped in the tree stage, where no tree
net put the banks of core 2 inside their clock window), so a single draw
moves by several hundred tracks and a
change is judged on the cause it removes and on more than one draw.

Placement. The placer's routability mode swells cells until its own
route of the placed cells fits the adjusted capacity (a demand ratio of
1.0). That route has no clock tree, no reset tree and no repair or hold
buffers, which later take 20 to 22 mm of each middle channel's vertical
demand (14 to 16%). We set the ratio to 0.9, so that the placement keeps
that room; attempt 2 lowered it to 0.85 for the tighter tree below, and
the layout keeps 0.85 (287 tracks, ``runs/lp_closure.rst``). Over four seeds this took the end-of-stage count from 604,
1,091 and 1,142 (three seeds) to 287, 517, 720 and 616, about 40% lower
on average, and on the default seed from 604 to 287 tracks.

Clock. The tree builder gives the upper nets of every subtree a wide rule
(double spacing at the same width), also below each of the 64 gates, so
117 nets carry it against the compact derivative's 21. Dropping the rule
below the gates took the count from 287 to 267 tracks on the tree of skew
limit 0.18 ns, but on the tree of 0.10 ns that the gate tree check needs
(Clock gates below) only 8 nets lost it, the count moved from 424 to 414,
and the detailed route ended with one violation and 44 antenna
violations. The rule stays as the builder gives it.

Rejected by trial:

.. list-table::
   :header-rows: 1

   * - Trial
     - End of stage, in all (channels 1, 2)
     - Why not
   * - cells kept out of the lowest 100 um of each channel
     - 711 (394, 194)
     - the crowding moves up to the keep-out's edge
   * - drain registers held in the band
     - 3,160
     - the collection's 512 bits then cross every mouth twice
   * - drain and output port registers held in the band
     - 4,361
     - as above, and the band overflows
   * - placement density 0.70, 0.66 (0.75 released)
     - 498, 494
     - more cells go into the channels (137 to 148 mm of demand)
   * - placement density 0.80, 0.85, with the settings of attempt 1
     - 468, 775
     - the band overflows
   * - ratio 0.8
     - 415
     - within the draw-to-draw spread of 0.9
   * - no wide rule below the gates, skew limit 0.10 ns
     - 414
     - 10 tracks, one routing violation and 44 antenna violations left

Clock gates
^^^^^^^^^^^

The placer puts 41 of the 64 gates within 50 um of the centroid of the
flops behind them, and the farthest (the output words, the bus, the
drain data and the record builder) 110 to 216 um off. The routed base's
clock wire splits into 17 mm above the gates and 85 mm below them. Each
subtree is close to the shortest tree over its flops: a ring's write gate
drives 130 flops over the whole 740 um of its channel with 2.5 to 2.7 mm
of wire, and its read gate 126 flops with 3.2 to 3.6 mm. The extra wire
against the compact derivative is the price of separate subtrees over the
same area, since each leaf may only collect flops of its own gate.

We tried two arrangements on the base's placement:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Gates
     - Clock wire, leaf buffers
     - End-of-stage count
     - Setup at global route
   * - released (gates where the placer puts them)
     - 64
     - 102.3 mm, 614
     - 604
     - +1.147 ns
   * - a copy of the gate for each group of its flops within 150 um and 64 flops
     - 421
     - 93.2 mm, 721
     - 767
     - +0.640 ns
   * - each gate moved to its flops' centroid
     - 64
     - 103.3 mm, 606
     - 525
     - +0.830 ns

Copies take 9% off the clock wire, but the free-running tree then climbs
the channels to reach them, so the channels' clock demand stays at 11 to
12 mm and the count rises. Each copy also costs about 15 uW between bursts
(4.1 uW of its own and a sink of the free-running tree, Clock gates
above), so 357 copies would add about 5 mW to a window whose bar is
2.16 mW. Moving the gates changes every later stage and leaves the count
within the seeds' spread. The gates therefore stay where the placer puts
them, one per enable, each with its test enable on ``scan_en``, and 3,873
of the 3,986 flops stay gated.

The tree is built as before with one change: the builder's skew limit
goes from 0.18 to 0.10 ns. On the swelled placement it used its full
0.18 ns (172.9 ps), and the registers' clock arrivals then spread over
0.316 ns at global route against the gate tree check's 0.221 ns, from the
spare flops of the west clusters (1.68 ns) to the aligner's free-running
flags at the east end (1.96 ns). A second pass of the builder's own tree
repair did not mend it (0.296 ns). At 0.10 ns they spread over 0.115 ns at
global route and 0.143 ns on the routed and extracted trial layout. The
tighter tree costs about 70 leaf buffers and 1.7 mm of clock demand in
core 1's channel, which on the trial placement took the count from 287
to 423. The estimate for the tree is 105 mm of clock wire on about 650
leaf buffers, against the compact derivative's 62.7 mm on 492 and
release 1.6's 102.3 mm on 614.

The input register's gate (``u_beat_gate``) leads the mean register
arrival by 0.52 to 0.69 ns in the trials, against 0.63 ns in release 1.6
and 0.66 ns in release 1.5. The worst setup path at global route is now
the timestamp forwarding in the reconstruction (``timestamp[2]`` into
``timestamp[3]``), with 5.4 ns of logic, so the gate lead no longer sets
it.

Setup at global route
^^^^^^^^^^^^^^^^^^^^^

The swelled placement stretches the reconstruction's paths: setup at
global route fell to +0.74 to +0.89 ns against the bar of +0.947 ns
(release 1.6's +1.147 ns less 0.2). The stage's setup repair aims at zero
slack, so it did nothing. We give it 1.0 ns as its aim, the bar with
0.05 ns in hand; the stepping lost 0.085 ns from global route to sign-off
in release 1.6. On the trial placement an aim of 1.15 ns took setup to
+1.231 ns with 27 cells resized and 307 buffers, and 1.0 ns to +1.225 ns,
with the count unchanged either way. The buffers sit on reconstruction
paths that switch while streaming, so the aim is kept low.

Clock nets
^^^^^^^^^^

``scripts/clock_rms.tcl`` with ``CHECK_ESTIMATE=1`` gives each clock net's
RMS current at the tree stage, from placement-estimated loads and the
drivers' slews, and takes each net's narrowest wire at its rule's width
(0.2 um on Metal2 to Metal5, 0.6 mA). The root (``clknet_0_clk``) comes
to 0.27 mA (45%) at fast on the base and 0.12 mA (19%) on the trial tree
of attempt 1's settings. In the base the SRAM clock gates hang on the two
upper nets of the tree (``clknet_1_0__f_clk`` and ``clknet_1_1__f_clk``),
a buf_8 each driving 0.15 and 0.23 pF: 0.40 mA (67%) and 0.43 to 0.54 mA
(72 to 90%) at fast, the base's highest. On the trial tree the gates hang
on lower nets at 0.23 to 0.25 mA (38 to 42%), and the highest nets are
the first nets below the gates of the drain data and of two rings' read
registers, 0.50 to 0.53 mA (84 to 89%). Revision B's routed figure was
0.35 mA (58%).

The estimate was calibrated on release 1.6's base: on its sign-off
parasitics the highest net is the same upper net, at 0.40 to 0.51 mA
(67 to 85%), against 90% estimated at the tree stage, and no clock net of
the base or of ECO C is above its wire's figure. A wider rule cannot help
a net near its figure, because the router narrows a wide net to the
default width at its pins and the driver's stub carries the whole
current. A net whose estimate reaches 95% (the estimate reads about 4
points high) therefore gets a second driver on the same parent, which
takes half of its sinks. No net reaches it on the trial tree. ``make
clock-rms`` gives the routed table of the base and of ECO C on their
sign-off parasitics.

Spare access
^^^^^^^^^^^^

All nine spares that ECO C had to pass over were covered at their output.
A spare's inputs sit on tie nets, and the via that joins each input to
its tie cell keeps a way in free of other nets, which the ECO takes when
it removes the tie wire. An output has no net in the base, so nothing
keeps its access free, and the detailed router lays other nets' Metal2
and Metal3 over it. During the base's detailed route each open spare output, and the open
side of each ID tie pair, therefore gets a routing obstruction on Metal2
over those of the pin's own rectangles that stand 0.4 um clear of the
cell's other signal pins (the box around them takes in the cell's tied
inputs, and a rectangle next to one left its via landing short of the
minimum area), removed before the layout is saved. ECO C's stage does the
same for the outputs that were open in the base and stay open. A detailed
route that breaks the antenna rules round the obstructions is repaired
and routed again. The spare count, mix,
clusters, ties and ID tie pairs stay as released.

``scripts/spare_access.tcl`` judges access with the detailed router: every
net is held as special wiring, as the metal-only stage holds it, each
spare's own tie nets are set free and its open outputs joined to them, and
a pin that the router finds no access point to fails, as does an input on
a tie net with wire on Via4 or above, which no metal-only change may route
again. On release 1.6's base it finds the nine outputs that ECO C passed
over, 14 more, and 8 inputs of four decoder spares on a tie net that
reaches Metal5; on ECO C's layout two more outputs lie under ECO C's own
wires. On the trial layout routed with the obstructions every one of the
476 spares' 1,528 pins was reached.

Estimates
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Estimate
     - Bar
   * - overflow at the end of global route, in all
     - 604 (814 in the router's first table)
     - 420 on the default seed, 420 to 720 over draws
     - 325
   * - overflow in the worst channel
     - 292 (core 2)
     - 190 to 330
     - 108
   * - clock wire, leaf buffers
     - 102.3 mm, 614
     - 104 to 105 mm, 580 to 650
     - 
   * - setup at slow and hold at global route
     - +1.147 ns, +0.101 ns
     - +1.22 ns, +0.10 ns
     - +0.947 ns, -0.099 ns
   * - setup at slow at sign-off, func and shift
     - +1.062 ns, +2.051 ns
     - +1.0 ns, +2.0 ns
     - +0.86 ns, +1.85 ns
   * - hold at fast at sign-off
     - +0.077 ns
     - +0.07 ns
     - +0.05 ns
   * - register clock spread at slow
     - 0.139 ns
     - 0.14 ns
     - 0.221 ns
   * - spare pins reached
     - 1,497 of 1,528
     - 1,528
     - all
   * - power, streaming and between bursts
     - 36.19 mW, 2.16 mW
     - 36.2 to 36.5 mW, 2.16 to 2.22 mW
     - 36.19 mW, 2.16 mW
   * - static IR drop
     - 0.027%
     - 0.027%
     - 3%, with 1% kept by the block

The power estimate allows for the buffers of the setup aim and for a tree
of about 35 more leaf buffers than release 1.6's. Between
bursts the free-running tree is most of the power (1.45 mW of 2.12 in
release 1.5), so a tree a few leaf buffers larger can pass 2.16 mW; if so,
the miss is listed with its cause from the power report. The overflow
bars are expected to be missed: no trial met 108 tracks in a channel, and
the settings of attempt 1 gave 423 tracks with 197 in each middle channel.
The attempts are fixed now. Attempt 1 takes the settings above. Attempt 2
lowers the ratio to 0.85, since with the tighter tree the wires added
after placement come to about 17% of a middle channel's demand (13 to 15
mm of clock, 8 mm of reset tree and the repair and hold buffers). Attempt
3 takes a skew limit of 0.14 ns, between the limit that the spread needs
and the one that cost 70 leaf buffers, if attempt 1's spread leaves room.
The best of the three goes on with its misses listed.

Spare-cell fabric and ECO C
---------------------------

The low-power stepping's routed database goes to the mask shop, so it
carries a spare-cell fabric and a metal-programmable ``ID``, and its first
late change, ECO C, is made in metal alone. The spared base is the
stepping laid out again from its own settings with a settings addition for
the fabric (``flow/settings_lp_spares.tcl``) and a stage that places the
spares after global placement. Its function, pins, die, straps, limits and
checks are the stepping's. ECO C is a scripted stage on the spared base's
routed database that changes connections and wires only.

ECO C
~~~~~

Probe software cannot see that a core overran. ECO A clears the core's
validity flags on an Error message (TCODE 8), but those flags are not
readable, and the Error's raw record is neither streamed nor stored when
``FILTER`` drops raw records. ECO C adds an overrun flag per core, read
in ``STATUS`` [24 + c], and a new ``ID`` (0x5452_4402), so that software
can also tell the stepping with the flags from those without. The
interface gives the register and every outcome where a set meets a
clear, an arm or a reset (*Trace decoder interface*, ECO C).

The flag of core c is set at the end of the cycle in which an Error of
SRC c clears that core's validity flags, from the same two decodes that
ECO A uses, ``error_core0[c] | error_core1[c]``, so ``FILTER`` has no say.
Its next state is::

   overrun = set | (overrun & !clear & !arm)

where ``clear`` is an executed ``STATUS`` write with bit 24 + c set and
``arm`` is an ``ARM`` that takes effect. The set outweighs both.

For the clear this keeps every Error that software has not yet seen, as
ECO B does for its overwrites. For the arm the rule comes from the
pipeline. An Error's state update is written at the end of cycle *N* + 5.
Its store request reaches the ring three cycles later, in S7 (*N* + 8).
A ring drops the requests that reach it in the arm's execute cycle and
keeps the later ones, and a ring frozen after a drain drops one cycle
more. An Error in the arm's own cycle therefore has
everything that the rings can keep of it in the new capture, and it sets
its flag there. An Error one or two cycles earlier can also land its raw
record in the new capture (one cycle after a drain), yet its flag is
cleared by the arm. To keep those, each core would need a history of its
Errors over the last two cycles, two more flops a core and their logic,
which is not worth a metal-only change: with raw records kept, the
capture then holds the Error record itself, and with raw records dropped
nothing of that Error is in it. The first bench run of the patched copy
found this window one cycle shorter than our first reading of the
pipeline, and the interface gives the measured one.

The flags are free-running flops with the core reset, in
``register_file`` beside ECO B's overflow flags, so they use the same
status write decode, arm and read path. The set pulses come from the
reconstruction in the centre of the band. Nothing of ECO C touches the
input register's clock gate, whose enable from ``msg_mark`` is the
stepping's worst setup path.

Metal-programmable ID
~~~~~~~~~~~~~~~~~~~~~

``ID`` is read from the wrapper ``metal_id`` in ``register_file``. Each
of its 32 bits has a tie-high and a tie-low cell, and the bit is taken
from the one that its value selects. The kit's tie cells have one output
each, so a bit on a single tie cell could only change with a new cell.
Both cells of a bit are kept by synthesis and layout and placed side by
side, the unused output open, so a metal-only change flips a bit by
moving one connection on Metal1 or Metal2. The base reads revision B's
value, 0x5452_4401.

Spare-cell fabric
~~~~~~~~~~~~~~~~~

The requirements ask that every cell serve the function. The spares
serve the database's change path after tapeout: without them any later
change needs a new set of base layers. Every record counts them apart
from the placed cells.

The stepping carries a fabric of spare cells, so that ECO C and later
changes can be made in the metal layers alone. A stage of the stepping's
own (``flow/spares.tcl``, with ``flow/settings_lp_spares.tcl``) adds them
after global placement, and they go through scan stitching, the tree and
routing with the rest of the design.

ECO A is the largest change so far. The 107 cells of its stage's change
report come to 144 in the fabric's types, where a ``nor2b`` or an
``or2`` is a nor2 and an inverter, a ``mux4`` three mux2, an ``a21o`` an
a21oi and an inverter, a ``nand3b`` a nand3 and an inverter, an ``and2`` a
nand2 and an inverter, and the hold buffer a delay cell. The fabric holds
at least twice that of every type, so that half is left after a change of
that size, and every cluster holds every type:

.. list-table::
   :header-rows: 1

   * - Type (``sg13g2_``)
     - ECO A
     - Band cluster
     - Channel cluster
     - Fabric
   * - ``inv_1``
     - 27
     - 5
     - 1
     - 70
   * - ``nor2_1``
     - 22
     - 4
     - 1
     - 58
   * - ``mux2_1``
     - 21
     - 4
     - 1
     - 58
   * - ``a21oi_1``
     - 13
     - 2
     - 1
     - 34
   * - ``a22oi_1``
     - 10
     - 2
     - 1
     - 34
   * - ``nand3_1``
     - 7
     - 1
     - 1
     - 22
   * - ``nand2_1``, ``o21ai_1``
     - 4 each
     - 1 each
     - 1 each
     - 22 each
   * - ``nor3_1``, ``nor4_1``, ``and4_1``, ``xnor2_1``
     - 3, 2, 2, 2
     - 1 each
     - 1 each
     - 22 each
   * - ``buf_4`` and ``buf_8``
     - 14
     - 1 each
     - 1 each
     - 44
   * - ``dlygate4sd3_1``
     - 1
     - 1
     - 1
     - 22
   * - ``sdfrbpq_1``
     - 12
     - 2
     - 1
     - 34
   * - cells, with tie cells
     - 144
     - 29, 38
     - 16, 21
     - 508, 666

Twelve band clusters and ten channel clusters make 22, which sets the
count of the rarer types. ECO B and ECO C both land in the register file,
and ECO C alone takes 4 flops, 8 mux2, 8 inverters, 4 nor2 and 4 a21oi
there, so the west gets four band clusters, which leave half of those
types after ECO C. A band cluster takes 490 um2 with its nine tie cells
and a channel cluster 279 um2, 8,670 um2 in all, about one point of
utilization.

.. list-table::
   :header-rows: 1

   * - Clusters
     - Mix
     - Beside
   * - ``west_0`` to ``west_3``
     - band
     - the register file and the register ring
   * - ``state_0`` to ``state_3``
     - band
     - the per-core state registers and their flags
   * - ``decoder0_0``, ``decoder0_1``, ``decoder1_0``, ``decoder1_1``
     - band
     - each lane's field decoder, where ECO A's TSTAMP-present and type
       decode flops sit
   * - ``channel0_0`` to ``channel3_1``
     - channel
     - each ring's registers in its channel, two clusters along it
   * - ``drain_0``, ``drain_1``
     - channel
     - the drain's registers, which fill most of core 2's channel

The fabric costs about one point of utilization, 8,670 um2 of spares and
tie cells beside about 414,000 um2 of placed cells. The logic spares and ties
draw only leakage (0.1 uW in all), since their inputs are tied. The 34
spare flops stand on free-running leaves, so their clock pins draw
0.2 mW at 140 MHz in both windows, about 6 uW each. In the spared base's
sign-off this was more than made up by a tree of fewer buffers, and the
last global route overflowed 814 tracks against release 1.5's 954
(``runs/lp_spares.rst``).

The registers of each group are split by place into as many parts as the
group has clusters, and each cluster aims at its part's mean point. It
goes to the nearest window within 120 um of that point whose rows it
fills to at most a quarter, and where the placed cells and the cluster
fill at most 85% of the rows. On a grid of 4 um bins that gives a 48 um
square for a band cluster and a 36 um one in a channel. The cells are
spread over the window's rows, each tie cell next to its pins, and
detailed placement legalizes them with the rest.

* Every input of a logic spare is tied low, at most 8 inputs to a
  ``sg13g2_tielo``, and its output is left open. The logic spares, their
  tie cells and the tie nets are ``dont_touch``.
* A spare flop has D tied low, CLK on the ``clk`` port's net, so that the
  tree builder makes it a sink of a free-running leaf, RESET_B on the core
  reset, which the reset tree of scan stitching then counts among its
  sinks, and SCE on the scan enable's tree. Scan stitching takes it into
  the eight ``clk`` chains by place. It must not be ``dont_touch``,
  because the tree builder stops on a sink that is, so the spare check
  confirms instead that no later stage removed, resized or rewired it.

ECO C changes the register file's ID. Each ID bit is a tie-high and a
tie-low cell (``u_register_file.u_id``, ``g_bit[i].u_high`` and
``g_bit[i].u_low``) of which one drives the bit. Scan swapping leaves
these cells as synthesized, and the spares stage locks each pair in
adjacent sites of the nearest free row and marks both ``dont_touch``, so
that a change in Metal1 or Metal2 can move the bit from one cell to the
other. The stage stops when the netlist has the wrapper and a bit lacks a
cell, drives from both or from neither, or cannot be placed so.

``make check-lp-spares`` holds the routed layout to these rules:

* every spare of the settings is present, by cluster and type, with its
  master;
* every input of a logic spare is on a tie-low cell whose net carries
  spares alone and at most 8 of them, and its output drives nothing;
* every spare flop has D tied, CLK on a free-running ``clk`` leaf,
  RESET_B on a leaf of the core reset's tree, SCE on ``scan_en`` and a
  place on a scan chain, and is not ``dont_touch``;
* every cell lies within 100 um (Manhattan) of its cluster's centre;
* the registers of each group lie on average within 150 um (Manhattan)
  of the nearest full cluster. ECO A's first attempt placed a decode
  300 um from its inputs and missed setup by 0.72 ns, so the bound is
  half that;
* each ID pair stands in adjacent sites of one row, one output used and
  the other open.

Its self-test (``make check-lp-spares-selftest``) must see it fail on the
layout with one spare removed, with one spare's input moved off its tie
cell and, where the layout has ID pairs, with one tie-low cell moved a
site away.

Metal-only method
~~~~~~~~~~~~~~~~~

A metal-only change may change Metal1 to Metal4 and Via1 to Via3. Cont
and every layer below it, Via4, Metal5, TopVia1 and TopMetal1 stay as in
the base, so the change needs seven new masks. No cell is added, moved,
resized or removed, and fill stays, which sign-off's frozen check holds
with ``base_layers``, ``clock_tree``, pins, pin order, outline and the
held layers.

* The changed logic is derived, not guessed. The patched RTL is
  synthesized, its netlist is compared with the base's, and the
  difference is written by hand as a list of spare connections (a spare
  input moves from its tie net to a functional net, a functional pin
  moves to a spare's output), which the stage reads. The ECO's final
  netlist is then proved equal to the patched RTL.
* Untouched nets keep their wires. The router in a loaded database moves
  neighbours and clock trunks whatever their wire type, and capped at
  Metal4 it routes every Metal5 net again, so the stage routes in a
  scratch design where every other net is special wiring, and splices
  the touched nets' new wiring into the patched layout. Every other DEF
  line must then equal the base's.
* A touched net loses its whole wire and is routed again on Metal2 to
  Metal4 (Metal1 for pin access), so it must have no Via4 or Metal5 shape
  in the base. Metal5 took about 40% of the routing demand in the compact
  derivative's last global route, mostly on long nets. The stage lists
  every touched net with its Via4 and Metal5 shape counts before routing
  and stops on any count above zero. Such a tap is taken from another net
  that carries the signal, a copy in its repeater tree or a spare buffer
  on a short net, and the fabric is placed so that every tap has a short
  net within reach.
* Timing and hold are met with the spares alone: the logic is mapped
  onto spares near its inputs, a long net is driven by a spare buffer,
  and a hold miss takes a spare delay cell.
* A new wire that breaks an antenna rule is cured by the router with
  metal jumpers on Metal2 to Metal4. Any cell that the router would add
  stops the stage, and such a net is split with a spare buffer in the
  list instead.

The stage was tried first on release 1.5's routed layout with pin moves
that keep the function (``runs/metal_eco_trial.rst``): no other wire
moved, only Metal2, Via1, Via2 and Metal3 changed in the GDS, and the
frozen check passed.
