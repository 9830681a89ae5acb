Compact derivative: floorplans tried
====================================

The compact derivative must fit revision B's function into at most 1,478,000 um2 of die, 1.2:1 to 1.5:1, with
the long side south. Every floorplan below starts from the same netlist, a fresh synthesis of revision B's
patched sources (313,459 um2 of standard cells, 371,302 um2 with the 3,985 scan flops), and runs the stage
scripts through global route with the derivative's settings. Overflow is counted by ``scripts/congestion_map.py``
on the last global route, at revision A's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15),
which every floorplan here also routed with. Setup is the slow corner's after the global route's repair, and hold
is given at slow and at fast. The bars for detailed routing are at most 1,437 tracks of overflow (revision A's)
with no region holding most of it, and at least +0.3 ns of setup at slow with hold repaired.

.. list-table::
   :header-rows: 1
   :widths: 8 26 10 10 26 10 10

   * - Floorplan
     - Outline (die, um), channels, band
     - Utilization
     - Density
     - Overflow (tracks) by region
     - Setup slow (ns)
     - Hold slow / fast (ns)
   * - F1
     - 1463.04 x 1009.26 (1,476,588 um2, 1.45:1), channels 119.04 um, band 192 um, facing banks
     - 58.4%
     - 0.70
     - 6,152: channels 5,696 (core 0 1,522, core 1 1,343, core 2 963, core 3 1,861), band 456
     - +1.14
     - +0.16 / +0.10
   * - F1b
     - as F1, aligner and output port kept in the band
     - 58.4%
     - 0.62, 0.70, 0.80
     - the router stopped with congestion left: 2,029 to 2,879 nets must cross the band's edge against 938 tracks
     - not reached
     - not reached
   * - F2
     - 1326.24 x 1111.32 (1,473,880 um2, 1.19:1), channels 84.96 um, band 286 um, facing banks
     - 58.5%
     - 0.75
     - 2,476: channels 2,165 (core 2 710, core 3 1,181), over the SRAMs 49, band 12, outside 250
     - +1.15
     - +0.24 / +0.10
   * - F2
     - as above
     - 58.5%
     - 0.82
     - 1,001: channels 933 (core 2 595, core 1 190), band 65
     - +1.27
     - +0.22 / +0.10
   * - F2
     - 1380.00 x 1069.74 (1,476,210 um2, 1.29:1), channels 98.40 um, band 245 um
     - 58.3%
     - 0.80
     - 2,206: channels 2,084 (core 3 1,288, core 2 441), band 50
     - +1.21
     - +0.24 / +0.10
   * - F3
     - 1333.92 x 1103.76 (1,472,320 um2, 1.21:1), channels 86.88 um, band 287 um, mirrored bank 1
     - 58.6%
     - 0.82
     - 255: channels 209 (core 2 204), over the SRAMs 8, band 38
     - +1.11
     - +0.25 / +0.10
   * - **F3**
     - as above
     - 58.6%
     - **0.75**
     - **104: channels 83 (core 3 36, core 2 35, core 1 10, core 0 2), band 20, over the SRAMs 1**
     - **+1.39**
     - **+0.24 / +0.10**
   * - F3
     - 1463.04 x 1009.26 (as F1), channels 119.04 um, band 192 um, mirrored bank 1
     - 58.4%
     - 0.70
     - 3,049: channels 2,842 (core 0 1,811, core 1 894), band 134, outside 73
     - +1.31
     - +0.23 / +0.10

Setup held at every floorplan, because the pipeline has slack everywhere but at the SRAM reads and the
timestamp adder. The worst path at slow after global route was an SRAM read into its capture register in F1
(``g_ring[2].u_ring.bank1_read[62]``, +1.14 ns) and the timestamp update of the reconstruction in F2 and F3
(``u_reconstruction.timestamp[3][31]``, +1.27 and +1.39 ns), so congestion alone decided between them.

The floorplan in bold goes on. It reached global route with 104 tracks of overflow, the largest region holding
36 of them, and +1.39 ns at slow, so it was routed in detail. The utilization is the floorplan check's, by the
plan's definition; the densities are the placer's target.

Each trial ran ``make compact-global-route COMPACT_DIR=build/NAME COMPACT_SYNTH_DIR=build/compact/synth
COMPACT_SETTINGS=FILE`` at commit 6aa4573 plus the derivative's make file, with a settings file that differs from
the committed ``flow/settings_compact.tcl`` only in these values (all kept the register ring's region, and had
``field_room_share 0.85``, a guard that changes no layout):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Floorplan
     - Settings
   * - F1
     - ``aspect 1.46``, ``channel_track_share 0.6``, ``bank_pin_order mirrored``, ``place_density 0.70``
   * - F1b
     - as F1, with ``place_density`` 0.62, 0.70 and 0.80 and two more regions, ``u_beat_aligner.*`` in
       (10.08, 11.34) to (520, 203) and ``u_output_port.*`` in (950, 11.34) to (1452, 203)
   * - F2
     - ``aspect 1.2``, ``channel_track_share 0.842``, ``bank_pin_order mirrored``, ``place_density`` 0.75 and
       0.82; and ``aspect 1.3``, ``channel_track_share 0.727``, ``place_density 0.80``
   * - F3
     - as committed, with ``place_density`` 0.82 and 0.75; and as F1 with ``bank_pin_order matched``

F1: revision A's arrangement cut to the goal
--------------------------------------------

We first took revision A's floorplan to the goal: the same row of four upright pairs along the north edge, the
same 119 um channels from the same wire count, and the outline derived at 58.5% instead of 46%, which gives
1463.04 x 1009.26 um. The field spans the core's whole width, so the logic band keeps what is left of the height,
192 um against revision A's 305 um, which is 277,000 um2 for about 300,000 um2 of logic outside the rings and
the drain.
The placer filled the channels with that logic: reconstruction in the channels of cores 0 and 1, the output port
in core 3's, and the aligner at the band's east end.

::

   Region                          Edges   Overflow
   SRAM channels                    2453       5696
     channel of core 0               562       1522
     channel of core 1               618       1343
     channel of core 2               515        963
     channel of core 3               752       1861
   logic band                        284        456

The overflow lies along each channel wherever the band's logic sits, not at the channels' mouths: a channel is a
column 119 um wide, and logic spread up it wires itself vertically, on Metal2 and Metal4 alone, which the banks'
own wires already use. Keeping the aligner and the output port in the band (F1b) pushed the rest of the band's
logic into the channels instead, and the router gave up, reporting that 2,029 to 2,879 nets had to cross the
band's edge against 938 tracks. The goal cannot be met this way: the band is too short and the channels cannot
take logic.

F2: the lowest aspect
---------------------

At the goal the free area is fixed, about 635,000 um2, and only its split between band and channels changes
with the aspect. The band gets the height left above the 784 um field and the channels the width left beside the
eight banks, so the lowest aspect that the limits allow gives the tallest band. At 1.2:1 the band is 286 um and the
channels 85 um. The banks' wire count stays at 297 a channel, now at 84% of Metal2 and Metal4 instead of 60%.

Overflow fell to 1,001 tracks at density 0.82, but core 2's channel held 595 of them, most of the total. The
placer put the drain's collection there: 142 ``a22oi`` gates, which gather the four cores' bank reads, beside the
channel's capture registers and the drain word, between 250 and 450 um above the channel's mouth. The facing turns
(R90 and R270) reverse the pin order of bank 1 against bank 0, so bit *i* of bank 0 sits at height *h* and bit *i*
of bank 1 at 784 - *h*. The drain's older/newer swap joins exactly those two bits, and the write path's bank select
feeds both, so each of the 128 bits crosses the channel vertically, about 390 um on average. That is also the
cause of the 1,229 tracks in core 2's channel in revision A, where the drain meets the same swap. At 1.3:1 the
band shrank to 245 um, more logic went into the channels, and overflow rose to 2,206.

F2 was also 1.193:1 at the die, below the 1.2 limit, because the core's margins add more to the height than to
the width.

F3: bank 1 mirrored
-------------------

F3 turns bank 1 into the mirror image of bank 0 (MXR90, DEF ``FW``, which the macro's LEF allows by its
``SYMMETRY X Y R90``) instead of turning it the other way. Its pins still face the channel, and now each bit
of bank 1 sits at the height of the same bit of bank 0, so the swap and the bank select join pins across the
channel on Metal3, and only the record bus going in and the drain word coming out run along it. The core aspect
rises to 1.215 so that the die is 1.21:1.

At density 0.82 overflow fell to 255, but 204 of them stayed in core 2's channel, where the placer again packed
the drain's gates. At 0.75 the band holds less and the gates spread over the height of the channels, and overflow
fell to 104, none of the regions holding more than 36. Mirroring alone does not rescue revision A's outline shape
at the goal (3,049 tracks with 119 um channels and a 192 um band), so both changes are needed.

At global route the channels' mouths carry 144 to 183 nets each, against 217 tracks at the adjusted capacity
of Metal2 and Metal4 in 86.88 um, and fewer higher up (52 to 114 at 500 um above the mouth), by the placed
layout's net boxes.

Revision A unchanged
--------------------

The floorplan stage's fixed guard on the room below the field (0.8 of the core height), the banks' turns and the
unit regions became settings, and the stages read a derivative's settings file after the project's. Revision A's
settings keep its values. We rebuilt revision A from clean clones before and after that change, and again with the
derivative added, and compared the checksums of its floorplan DEF and routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - ``floorplan.def`` (sha256)
     - ``trace_decoder.def`` (sha256)
   * - 6ff39fd (release 1.1)
     - ``7cd402c47f4c7c17091b944853e23321024f33b6d9fea65a5e4417f96f28bb3f``
     - ``2f386042ad10b048c6552dd032d5d9809c2ef3d0c1dd28a7816538858aa58022``
   * - 6aa4573 (the settings)
     - ``7cd402c47f4c7c17091b944853e23321024f33b6d9fea65a5e4417f96f28bb3f``
     - ``2f386042ad10b048c6552dd032d5d9809c2ef3d0c1dd28a7816538858aa58022``
   * - 9b14d7d (with the derivative, the record run's clone)
     - ``7cd402c47f4c7c17091b944853e23321024f33b6d9fea65a5e4417f96f28bb3f``
     - ``2f386042ad10b048c6552dd032d5d9809c2ef3d0c1dd28a7816538858aa58022``

Both layouts are identical, so revision B's and the ECO B stepping's ECO stages start from the same database as
at release 1.1.
