Trace decoder interface
=======================

This is what the trace decoder shows at its ports and registers. The
behaviour behind it is in the specification (*Trace decoder
specification*).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 12 50

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     -
     - south
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - async
     - south
     - core-domain reset, active low
   * - ``msg_data[63:0]``
     - in
     - ``clk``
     - south
     - four beats, beat *b* in bits [16b+15:16b]
   * - ``msg_mark[7:0]``
     - in
     - ``clk``
     - south
     - mark of beat *b* in bits [2b+1:2b]
   * - ``msg_valid``
     - in
     - ``clk``
     - south
     - the cycle carries four beats
   * - ``rec_data[127:0]``
     - out
     - ``clk``
     - south
     - two records, the older in [63:0]
   * - ``rec_keep[1:0]``
     - out
     - ``clk``
     - south
     - bit 0 for [63:0], bit 1 for [127:64]; ``2'b01`` or ``2'b11``
   * - ``rec_valid``
     - out
     - ``clk``
     - south
     - a word is offered
   * - ``rec_ready``
     - in
     - ``clk``
     - south
     - the trace store takes the word
   * - ``ring_clk``
     - in
     -
     - west
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - async
     - west
     - ring interface reset, active low
   * - ``ring_frame``
     - in
     - ``ring_clk``
     - west
     - high for the 41 bits of a command
   * - ``ring_in``
     - in
     - ``ring_clk``
     - west
     - command bits, MSB first
   * - ``ring_out``
     - out
     - ``ring_clk``
     - west
     - response: start bit, status, 32 data bits
   * - ``test_mode``
     - in
     - static
     - east
     - 1 bypasses the reset synchronizers for scan
   * - ``scan_en``
     - in
     - static
     - east
     - 1 shifts the scan chains; test enable of every clock gate
   * - ``scan_in[8:0]``
     - in
     - ``clk``, ``ring_clk``
     - east
     - chain inputs; chain 8 is on ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     - ``clk``, ``ring_clk``
     - east
     - chain outputs

South pins run west to east in the order of the capture block's ports:
beats 0 to 3, each as its 16 data bits from bit 0 and then its two mark
bits, then ``msg_valid``; ``clk`` and ``rst_n``; ``rec_ready``,
``rec_valid``, ``rec_keep[1:0]``, ``rec_data[0]`` to ``rec_data[127]``.

Register ring frames
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Direction
     - Bits
     - Content, MSB first
   * - command (``ring_in``)
     - 41
     - write flag, address [7:0], data [31:0]; ``ring_frame`` high for
       exactly these 41 ``ring_clk`` cycles
   * - response (``ring_out``)
     - 34
     - start bit 1, status (1 done, 0 refused), read data [31:0]

``ring_out`` is 0 between responses. A frame of another length, or one
that starts before the previous response has been sent, is ignored and
gets no response. A frame whose first bit is sampled at the rising edge
that samples the response's last bit is taken.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - 0x5452_4401
   * - 0x01
     - ``STATUS``
     - RO
     - [0] armed, [1] triggered (rings frozen), [2] draining, [3] drained,
       [15:8] synchronized flag of core 0 to ``CORES``-1 (all 0)
   * - 0x02
     - ``FILTER``
     - RW
     - [0] ownership, [1] program trace, [2] data write, [3] watchpoint,
       [4] raw; 1 enables the class (0x1F)
   * - 0x03
     - ``TRIGGER``
     - RW
     - write: [0] ARM, [1] FORCE, each acting when 1; read: [0] armed (0)
   * - 0x04
     - ``TRIG_MASK``
     - RW
     - watchpoint hits that fire the trigger (0)
   * - 0x05
     - ``DROP_COUNT``
     - RO, write clears
     - [15:0] live records dropped at the port or during a drain,
       saturating (0); records of a disabled class are not counted
   * - 0x06
     - ``ERROR_COUNT``
     - RO, write clears
     - [15:0] malformed messages and hunts, saturating (0)
   * - 0x10 + 4c
     - ``PROGRAM_BASE`` of core c
     - RO
     - program base (0)
   * - 0x11 + 4c
     - ``DATA_BASE`` of core c
     - RO
     - data base (0)
   * - 0x12 + 4c
     - ``TIMESTAMP`` of core c
     - RO
     - absolute timestamp (0)
   * - 0x13 + 4c
     - ``OWNERSHIP`` of core c
     - RO
     - ownership ID (0)

Bits not listed read 0. Addresses not listed, and core addresses of c at
or above ``CORES``, read 0 and ignore writes; the access is still answered
as done. A write to a read-only register is ignored, except that a write
to a counter clears it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - counter write and increment in one cycle
     - the clear wins; the events of that cycle are not counted
   * - counter at 0xFFFF and another event
     - it stays at 0xFFFF
   * - ``FILTER`` write while records flow
     - records built from the second cycle after the write follow the new
       value
   * - two lanes of one core in one cycle
     - lane 1 sees lane 0's result; the state written is lane 1's
   * - a message of a core in the cycle after its previous one
     - it sees the state written by the previous one
   * - a stream discard and messages in one cycle
     - messages older than the discard see the old synchronized flags;
       the next message after it sees all flags cleared
   * - trigger while records are written to a ring
     - records of the triggering S6 cycle are stored, later ones are not
   * - ``TRIGGER.ARM`` written after the trigger fired and before the
       drain ends
     - ignored; the drain completes
   * - ``TRIGGER.ARM`` written while armed
     - the rings are emptied again
   * - ``TRIGGER.FORCE`` written while not armed
     - ignored
   * - ``TRIGGER.ARM`` executed in the S6 cycle of a selected watchpoint
       while not armed
     - the watchpoint does not fire, and the new capture keeps its record,
       except while the rings are still frozen from an earlier trigger,
       since the freeze ends only in the next cycle; a selected watchpoint
       in S6 in the next cycle fires
   * - ``ARM`` and ``FORCE`` in one write
     - the rings are emptied and the trigger fires at once
   * - watchpoint trigger and ``FORCE`` write in one cycle
     - one trigger
   * - drain while messages arrive
     - only drained words leave; live records are decoded, update state
       and are counted in ``DROP_COUNT``
   * - ``rec_ready`` low while streaming
     - the word is held; the skid register takes the next word; further
       live words are dropped and counted
   * - ``rec_ready`` low while draining
     - the drain waits; no drained record is lost
   * - register access while ``rst_n`` is low, or before the ring has seen
       the core reset end
     - refused; an access counts from its frame's first bit, and a frame
       is taken only when its first bit is sampled at the fourth rising
       ``ring_clk`` edge after the core leaves reset, or later
   * - register access in flight when ``rst_n`` falls
     - executed once before the reset (and then undone by the reset) or
       not at all; the response is refused. A fall in the last two
       ``ring_clk`` cycles before the response's start bit can leave the
       access answered as done, with its write undone by the reset.
   * - register access in flight when ``ring_rst_n`` falls
     - no response; a request already taken by the core is executed once
   * - first ``clk`` cycle after the core reset ends
     - the core leaves reset at the second rising ``clk`` edge after
       ``rst_n`` rises; a message whose header is sampled at that edge is
       decoded when the last beat sampled before it was idle or
       end-of-message; a cycle without a valid beat sampled while ``rst_n``
       is low or at the first rising edge after it rises counts as a beat
       that was not, so after a reset in which no valid beat was sampled
       the aligner hunts
   * - first ``ring_clk`` cycle after ``ring_rst_n`` rises
     - a frame whose first bit is sampled at the second rising ``ring_clk``
       edge after ``ring_rst_n`` rises, or later, is taken; one whose first
       bit is sampled at the first is ignored and gets no response

Revision B
----------

Revision B has the same ports, pins, frames and timing as revision A.
Only ``STATUS`` changes:

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x01
     - ``STATUS``
     - RO, W1C [23:16]
     - as in revision A, and [23:16] ring-overflow flag of core 0 to
       ``CORES``-1 (all 0); writing 1 to one of these bits clears that
       flag, and the other bits ignore writes

Records of revision B differ from revision A's only after an Error
message (TCODE 8) of a tracked core: that core's next address field and
next TSTAMP are taken as absolute, and its records show SYNC clear until
its next sync message.

The ECO B stepping, revision A with ECO B alone, has the ``STATUS``
change above and revision A's records. Of the rows below, the first
three apply to it. The compact derivative shows exactly revision B's
behaviour, and every row below applies to it; only its pin positions
differ (*Trace decoder integration*, Compact derivative). The 175 MHz
grade shows revision B's behaviour cycle for cycle at its faster
``clk``, with the compact derivative's pins. Only timings counted in
``ring_clk`` cycles span more ``clk`` cycles there, such as the delay
from a frame's end to the core's execute of its access.

These rows are added to the requests that meet:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``STATUS`` write clearing a flag and an overwrite of that ring in
       one cycle
     - the flag stays set
   * - ``TRIGGER.ARM`` and an overwrite in one cycle
     - every flag is clear after the arm; the store of that cycle is not
       kept
   * - ``STATUS`` write of 1 to one flag bit
     - that flag clears; the others keep their value
   * - Error in lane 0 and a message of the same core in lane 1
     - lane 1 sees both validity flags and the synchronized flag clear
   * - message in lane 0 and an Error of the same core in lane 1
     - lane 0 is rebuilt with the flags as they were; the flags and the
       synchronized flag are clear afterwards
   * - Error and a message of the same core in consecutive cycles
     - the message sees the flags clear
   * - Error that carries a stream discard
     - every synchronized flag clears, and the Error's core loses both
       validity flags

Deep-ring derivative
--------------------

The deep-ring derivative has revision B's ports, frames, registers and
timing, and its own pin positions (*Trace decoder integration*, Deep-ring
derivative). Each ring keeps the last 1,024 records of its core instead of
512, so only what depends on the depth differs:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - Revision B
     - Deep-ring derivative
   * - records kept per core
     - 512
     - 1,024
   * - place of record *k* since the last arm or reset
     - bank *k* mod 2, address (*k* / 2) mod 256
     - bank *k* mod 2, address (*k* / 2) mod 512
   * - ring full, no flag (count at the start of the cycle + stores)
     - 510 + 2, 511 + 1
     - 1,022 + 2, 1,023 + 1
   * - ring-overflow flag set (``STATUS`` [16 + *c*])
     - 511 + 2, 512 + 1: the 513th record
     - 1,023 + 2, 1,024 + 1: the 1,025th record
   * - drain of a full ring
     - 256 words, 512 records
     - 512 words, 1,024 records
   * - drain of four full rings with ``rec_ready`` high
     - 1,024 words in about 3,075 cycles
     - 2,048 words in about 4,780 cycles
   * - words per cycle with ``rec_ready`` high
     - one every three cycles
     - three every seven cycles
   * - trigger to the first drained word
     - seven cycles after the cycle in which the trigger fires
     - eight cycles

A ring of *n* records drains *n* / 2 words, rounded up, the last one with
``rec_keep`` = ``2'b01`` when *n* is odd, in the order that the
specification gives. The derivative's drain passes each word through a
collection register of its own before the output port, so a drained word
reaches ``rec_valid`` one cycle later than in revision B, and the drain
issues a word whenever fewer than three words are between its issue and
the port's transfer, with a cycle between issues. While ``rec_ready`` is
high it delivers three words every seven cycles. When ``rec_ready`` falls,
no drained word is lost, repeated or reordered, and the output port still
holds two words, so live records are dropped exactly as in revision B
outside a drain. During a drain of four full rings ``DROP_COUNT`` can
count up to about 9,600 live records, against about 6,150 in revision B,
and it still saturates at 0xFFFF. While ``rec_valid`` is low during a
drain, ``rec_data`` shows a word of the collection register rather than
revision B's. No register field holds a record count, and ``ID`` reads
revision B's value.

Low-power stepping
------------------

The low-power stepping has revision B's ports, frames, registers, timing and the compact derivative's pin
positions (*Trace decoder integration*, Low-power stepping), and shows revision B's ``rec_valid``, ``rec_keep``,
``ring_out``, records and register reads in every cycle. It differs in one place. While ``rec_valid`` is low,
``rec_data`` holds the last word that the port offered, or zero after a core-domain reset, where revision B
showed the word in its output stage. The word offered with ``rec_valid`` high is the same in both.

ECO C
-----

ECO C is a metal-only change of the low-power stepping. It keeps the stepping's ports, pins, frames, records,
timing and ports between records, and changes two registers:

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - 0x5452_4402
   * - 0x01
     - ``STATUS``
     - RO, W1C [27:16]
     - as in revision B, and [27:24] overrun flag of core 0 to ``CORES``-1 (all 0); writing 1 to one of these bits
       clears that flag

The overrun flag of core *c* is set by every Error message (TCODE 8) whose SRC is *c*, whatever ``FILTER`` holds. It is
set at the end of the Error's state update cycle, the cycle in which the Error clears the core's validity flags (*Trace
decoder specification*, Revision B). That is the fifth ``clk`` cycle after the cycle in which the Error's last beat is
at ``msg_*`` (*N* + 5), and the updated state is held from *N* + 6, S5 in the pipeline table. A ``STATUS`` read executed
in the state update cycle still shows the flag clear, and one executed in the next cycle shows it set. An Error of an
untracked SRC, a message cut off as malformed and the stream discards set no flag. Decoding goes on while the rings are
frozen or draining, and so do the flags. A core-domain reset clears every flag, and a ring reset leaves them. Writes to
``STATUS`` [31:28] are ignored.

An arm that takes effect clears every flag. The flags count Errors by their state update against the register
file's execute cycle, not by their records. An Error's store request reaches its ring three cycles after its state
update, and a ring drops the store requests that reach it in the arm's execute cycle and keeps later ones. While the
rings are frozen after a drain, the freeze drops one cycle more. An Error in the arm's own cycle therefore sets its
flag: the set outweighs the arm, because everything of that Error that the rings can keep belongs to the new
capture. An Error one or two cycles before the arm has its flag cleared by the arm, though its raw record is still
written into the new capture (one cycle before, when the rings were frozen after a drain), where it shows the Error
itself. Keeping those flags as well would take a history of each core's Errors over the last two cycles, two more
flops a core.

These rows are added to the requests that meet:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Error of core *c* in the state update cycle that is also the execute cycle of a ``STATUS`` write with bit
       24 + *c* set
     - the flag stays set
   * - ``STATUS`` write with bit 24 + *c* set, executed after the flag was set
     - that flag clears; the other flags keep their value
   * - Error of core *c* in the execute cycle of an ``ARM`` that takes effect
     - the flag is set after the arm, and the other flags are clear
   * - Error of core *c* one to four cycles before the execute cycle of an ``ARM`` that takes effect
     - the flag is clear after the arm; with raw records kept, the Error's record is in the new capture when the
       Error came one or two cycles before the arm (one cycle while the rings were frozen after a drain)
   * - Error of core *c* in the execute cycle of an ``ARM`` that is ignored (frozen and not yet drained)
     - the flag is set, and every flag that was set stays set
   * - Errors of core *c* in both lanes of one state update cycle
     - the flag is set, and one clear takes it
   * - Errors of two cores in the two lanes of one cycle
     - both flags are set
   * - Error whose header is sampled in the first ``clk`` cycle after the core reset ends
     - it is decoded as any message in that cycle, and sets its flag at its state update
