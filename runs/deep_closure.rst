Deep-ring derivative closure
============================

Release 1.7 lays the derivative out again with the drain's collection redesigned (*Trace decoder specification*,
Deep-ring derivative: Drain chain, Flow control, Shift-mode reset of the pointer clock gates, Estimates), and its
layout replaces release 1.4's. Its record follows release 2.0's, which lays out the repaired netlist. Release
1.4's record follows as it was written, under Release 1.4; release 1.4's floorplan, routed DEF and GDS digests are
kept in ``runs/released_layouts.rst``.

Release 2.0
-----------

The derivative was laid out again from the repaired netlist (three register-ring flops and two gates changed in
RTL) with release 1.7's settings, and judged at global route as release 1.7's attempts were (Release 1.7, How
each attempt was judged). Its overflow rose from 148 to 575 tracks (556 by usage), over the bar of 325. Release
1.9's build of the old netlist with the same settings has the same hot spot, smaller (148 in all), so the spot is
the settings' and the new netlist only made it larger. ``make deep-congestion`` on that layout::

   Overflowing edges (usage above capacity): 348, total overflow 556 tracks
   Edges the router counts as congested at or below capacity: 18, router's congestion figures sum to 575
   SRAM channels                      32         51
     channel of core 2                24         37
   over the SRAMs                      2          2
   logic band                        314        503

The band's overflow lay in the rows at x 1150 to 1350 um and y 100 to 300 um, below core 2's channel and east
of the drain's collection register (x 1020 to 1180 um). Every overflowing edge there carries several of the
register's 128 word nets, which run east through it to the output port's multiplexers (x 1350 to 1550 um), with the
record bus (``u_output_port.bus_data``) and the wires that come down the channel's foot. At a placement density of
0.75 the band's middle was 80% to 95% full of cells, 1,599 of them in that box at global route (240 of them repair
buffers, 139 of the reconstruction), while the band's east end beyond x 1650 um held none, although the band's cells need only
about half of its free rows.

Attempts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 12 12 12

   * - Attempt
     - What changed
     - Overflow (tracks)
     - Collection (ns)
     - Bank read (ns)
     - Collection nets, slew and load
   * - before
     - release 1.7's settings on the repaired netlist
     - 575: core 2's channel 37, between cores 2 and 3 6, between cores 1 and 2 3, core 3's 3, core 1's 2, over
       core 2's bank 1 2, band 503
     - +1.451
     - +0.881
     - 43.8%, 48.3%
   * - 1
     - placement density 0.60 instead of 0.75
     - 224: core 1's channel 63, core 3's 29, core 2's 1, between cores 1 and 2 1, band 114, beside the field 12
     - +1.589
     - +0.723
     - 34.2%, 45.3%
   * - 2
     - placement density 0.75 again, with a partial blockage over x 1150 to 1350 um and y 50 to 271 um that holds
       cells there to 60% during global placement alone
     - 166: core 1's channel 39, core 2's 21, between cores 1 and 2 2, between cores 2 and 3 2, band 96
     - +1.618
     - +0.695
     - 42.6%, 48.7%

Overflow is the router's sum of congestion figures, with the worst channel and the band by usage. Hold was
repaired in every attempt (+0.102 ns before, +0.100 ns in attempt 1 and +0.101 ns in attempt 2, the worst hold at
global route).

Attempt 1 spread the band over its whole length, 55% to 75% full, and the rows under core 2's channel lost their
overflow. The band keeps 114 tracks, in small patches under core 2's bank 1 and at the band's west end. Core 1's
channel holds as many cells as before, but its overflow rose from 2 to 63 tracks, all vertical at y 350 to 450 um
just above its free foot, where the wires between the band and rings 0 and 1 pass (the chain's exit, the record
bus into the rings' write records, the bank reads). Its cause was not traced further.

Attempt 1 also lengthened the wires by 7% at global route (2,523,756 um against 2,362,008 um), since the whole band
spread. Attempt 2 therefore spreads only the rows where the overflow was. The band stays at 0.75, and a partial
blockage made in the global placement stage holds the box below core 2's channel to 60%, the density at which
attempt 1 left it without overflow. The blockage is taken out again after global placement, so that the floorplan
and the later stages keep their own keep-outs. The box now holds 40% to 60% of cells and 135 repair buffers in
place of 240, the wires come to 2,336,865 um, and core 1's channel gives back 24 of its tracks. What overflow is
left lies at the band's top under core 2's channel (about 60 tracks, on the collection's words) and in the feet of
core 1's and core 2's channels.

Routed layouts
~~~~~~~~~~~~~~

Both attempts met every bar at global route and were routed (``make gds-deep``). ``make check-deep`` passed on
each: the floorplan and its self-test, the SRAM clock offsets in their window of 0.9 to 1.5 ns, the spare leaf
slots, scan shift through 9 chains, the reset X check and the proof of the final netlist against the RTL. The
floorplan DEF kept its digest in both, and ``make check-deep-floorplan`` passed 63 of 63 items.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - Attempt 1
     - Attempt 2
   * - overflow at global route, in all
     - 575
     - 224
     - 166
   * - worst channel, band
     - 37 (core 2's), 503
     - 63 (core 1's), 114
     - 39 (core 1's), 96
   * - wire at global route (um)
     - 2,362,008
     - 2,523,756
     - 2,336,865
   * - collection, bank read at global route (ns)
     - +1.451, +0.881
     - +1.589, +0.723
     - +1.618, +0.695
   * - collection nets at global route
     - 43.8%, 48.3%
     - 34.2%, 45.3%
     - 42.6%, 48.7%
   * - routed wire (um), vias
     - not routed
     - 1,991,814, 196,660
     - 1,827,463, 191,810
   * - routed setup, hold (ns)
     - not routed
     - +0.600, +0.047
     - +0.627, +0.098
   * - SRAM clocks ahead of the registers (ns)
     - not routed
     - 1.272 to 1.292
     - 1.195 to 1.450

Both routed layouts end with no DRC fault and no antenna. On the flow's own extraction of attempt 2's routed
layout the collection keeps +1.516 ns, the bank read +0.627 ns and the collection nets 53.3% and 54.5%; these are
not sign-off's parasitics. We keep attempt 2, which has the most margin on every overflow figure and the least
wire. The partial blockage is a setting of its own, ``place_blockages``, which the project's settings must give
empty for the other configurations, so that their layouts do not change.

Sign-off
~~~~~~~~

The release run of 96622b8 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, ``runs/release_2_0.rst``)
gave ``SIGNOFF PASS`` for the derivative, and ``make check-deep-collection`` in that run read the collection nets
on its slow parasitics. The path classes were read on the same parasitics afterwards, by ``scripts/path_classes.tcl``
on the run's routed layout (``CHECK_SPEF`` set to its slow SPEF, ``CHECK_MODE`` func and shift), and the pointer
clock gates by a query of every path into their enables on the same files. The release run of e4bf008
(``runs/release_2_1.rst``) rebuilt the same layout, and the classes read on its parasitics gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 34

   * - Bar (sign-off, slow)
     - Limit
     - Release 2.0
     - Path
   * - collection class
     - at least +0.648 ns
     - +1.231 ns
     - ``g_ring[3].u_ring.half_from[1]`` to ``u_ring_drain.word_high[1]``
   * - bank read
     - at least +0.514 ns
     - +0.666 ns
     - ``g_ring[2].u_ring.u_bank1.u_macro`` to ``g_ring[2].u_ring.bank1_read[3]``
   * - collection nets, share of the slew and load limits
     - at most 75%
     - 60.6%, 62.0%
     - 1,598 nets, none over 75%
   * - shift mode: reset into the pointer clock gates
     - at least +0.5 ns
     - no path
     - the gates' worst path is the register crossing, +3.37 ns

Every bar is met. The other classes and the worst paths of the run:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Mode, corner
     - Slack (ns)
     - Path
   * - func, slow, setup
     - +0.321
     - ``u_field_decoder0.decoded[116]`` to ``u_reconstruction.out1[81]``, lane 1's address into its record
       field (class ``decoder_recon``)
   * - func, slow, setup, register crossing
     - +0.788
     - ``u_register_ring.command_address[0]`` to ``u_register_file.response_data[13]``
   * - shift, slow, setup
     - +0.788
     - the same crossing, under its one-period bound
   * - shift, slow, reset
     - +1.603
     - ``rst_n`` to the reset of ``u_reconstruction.program_base[0][12]``
   * - func, slow, hold
     - +0.278
     - ``msg_data[19]`` to ``beat_data[19]``
   * - func and shift, fast, hold
     - +0.093
     - ``ring_frame`` to ``u_register_ring.frame_sample``

The worst setup path is no longer the bank read (+0.684 ns in release 1.7) but the field decoder into the
reconstruction's lane 1 output, +0.321 ns, which carries no bar of its own. On attempt 2's global routes the same
class kept +0.869 ns (``u_field_decoder0.decoded[129]`` to ``u_reconstruction.timestamp[2][31]``), above the bank
read's +0.695 ns, so it lost 0.55 ns to the extracted wires.

Open and not run
~~~~~~~~~~~~~~~~

* Core 1's banks lead the registers by 1.450 ns, 0.05 ns inside the window's top, since the registers' mean
  clock arrival fell from 2.257 ns in attempt 1 to 1.969 ns.
* Attempt 2's wire is 3% longer than release 1.7's routed 1,773,594 um.

Release 1.7
-----------

How each attempt was judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each attempt was taken to global route and judged there before any detailed route:

* overflow by region, ``make deep-congestion`` at revision A's layer adjustments (the derivative's settings do not
  change them): at most 325 tracks in all and 108 in any one channel
* the path classes of ``scripts/path_classes.tcl`` at slow on the global routes' parasitics: the collection (class
  ``drain``) at least +0.878 ns (release 1.4's +0.348 ns at sign-off, 0.3 ns more, and that class's loss of
  0.230 ns from global route to sign-off in release 1.4), the bank read (class ``sram_read``) at least release
  1.4's +0.566 ns there, hold repaired
* every net from a bank read register through the collection to the output port's registers at most 70% of its
  slew and load limits, ``make deep-collection-gr``

An attempt that met them was routed, and the same classes and nets were read on the slow parasitics that
sign-off extracts (``signoff run ... --only parasitics,slack,electrical``), against the sign-off bars: the
collection at least +0.648 ns, the bank read at least +0.514 ns, each collection net at most 75%, and the
shift-mode reset into the pointer clock gates at least +0.5 ns.

Attempts
~~~~~~~~

Attempts 1 to 13 and 15 to 20 were made in a scratch folder outside the repository with copies of the settings
and the patch. That folder, with their settings, congestion files and pictures, was lost when the machine
restarted, before they were committed. Only the figures below survive for them, taken from the notes kept while
they ran; their pictures and overflow by region cannot be shown. Attempts 14, 21 and 22 are committed (0e1fc01,
b8de19b, 9caca2e); 14 and 21 were built again from their commits for this record, which reproduced each one's
overflow exactly. Their global-route pictures are in ``runs/deep_attempts/``; attempt 22's two first tries, made in
a scratch clone, have no picture.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 12 12 12

   * - Attempt
     - What changed
     - Overflow (tracks)
     - Collection (ns)
     - Bank read (ns)
     - Collection nets, slew and load
   * - 1
     - settings not kept
     - 22,860
     - not kept
     - not kept
     - not kept
   * - 2 to 12
     - release 1.4's collection split into a 64-bit register under each channel, with floorplan and repair
       variants; attempts 5 and 8 each stopped once at the tree stage, whose bank window they missed, before
       they ran
     - 1,524 to 2,644, of them 500 to 1,400 in one channel
     - not kept
     - not kept
     - not kept
   * - 13
     - the drain chain (plan, Drain chain)
     - 184
     - not kept
     - not kept
     - not kept
   * - 14
     - the chain with its collection register at the foot of core 0's channel (x 200 to 360 um); channel feet
       kept free of cells; repair keeping 35% of each limit in hand; bank window 0.8 to 1.5 ns, six root buffers
     - 191: core 2's channel 42, core 0's 1, between cores 2 and 3 1, over core 2's bank 1 1, band 146
     - +1.270 (+0.221 extracted)
     - +0.735 (+0.676)
     - 62.1%, 57.5% (77.7%, 85.4% extracted; 30 nets over 75%)
   * - 15 to 20
     - variants of the collection register's place, the repair margins and the bank window between attempts 14
       and 21; settings not kept
     - 428, 784, 296, 280, 233, 249
     - not kept
     - not kept
     - not kept
   * - 21
     - the collection register under core 2's bank 0 (x 1020 to 1180 um), between the chain's exit and the
       output port; repair keeping half of each limit; the register crossing repaired 1.25 ns tighter at global
       route; bank window 0.95 to 1.5 ns aiming at 1.2 ns
     - 134: core 2's channel 35, core 1's 4, between cores 1 and 2 1, between cores 2 and 3 2, band 92
     - +1.360 (+1.046)
     - +0.720 (+0.675)
     - 36.4%, 48.4% (62.1%, 63.7%)
   * - 22
     - the core reset synchronizer moved beside the ``rst_n`` pin after global placement, and the pin's own
       buffer kept from repair. A first try held the synchronizer in a unit region beside the pin during global
       placement: shift-mode reset +1.435 ns, but the whole placement changed and the overflow rose to 448
       tracks (core 2's channel 82, band 345), over the bar. A second try moved it after global placement
       without keeping the buffer, and sign-off's port buffer item failed on ``rst_n``
     - 148: core 2's channel 41, core 1's 6, between cores 1 and 2 1, between cores 2 and 3 3, over core 2's
       bank 1 2, band 95
     - +1.638 (+1.207)
     - +0.742 (+0.679)
     - 40.5%, 47.3% (62.3%, 67.1%)

Figures in brackets are on extracted parasitics. Attempt 14 met every bar at global route and missed two at
sign-off: its collection register stood 800 to 1,600 um west of the output port's registers, and the long band wires
between them extracted up to 1.8 times their global-route loads, so the collection class kept +0.221 ns
(``u_ring_drain.draining`` to ``u_output_port.rec_data[95]``) and 30 collection nets went over 75%. Attempt 21
moved the register between the chain's exit and the port, so that no wire on either side runs much over 800 um,
and made repair keep half of each limit. It passed a full sign-off (recorded on a clean clone of 84b95e7, not kept
as the record), but its shift mode kept +0.122 ns, on the recovery of ``rst_n`` into
``u_ring_drain.word_low[3]``: the pin's net ran about 2 mm, west along the band's foot to the core reset
synchronizer that global placement had put at the band's west end (x 283 um) and back east to the test-mode
multiplexer at x 1281 um, through nine buffers and 1.77 ns, before the reset tree's 2.15 ns. Attempt 22 moves the
synchronizer's two flops beside the pin after global placement, before the chains and reset trees are made, so
that the rest of the placement stays as it was; holding them in a region during global placement instead had moved
the whole placement and overflowed by 448 tracks. Repair then left the flops on the pin's net with no buffer of the
port's own, and sign-off's electrical check failed that layout on its port buffer item
(``signoff run ... --only parasitics,slack,electrical``), so the pin's buffer is kept from repair. The shift-mode reset gained 1.08 ns
at global route and 1.09 ns extracted, the collection, bank read and register crossing gained, the overflow rose
by 14 tracks and the worst collection load from 63.7% to 67.1% of its limit. Attempt 22
is the layout signed off.

Pictures
~~~~~~~~

``runs/deep_attempts/attempt_14.png``, ``attempt_21.png`` and ``attempt_22.png`` show each committed attempt's
global route (``scripts/picture.tcl`` on its global-route DEF). ``doc/layout_deep.png`` (``make deep-picture``) is
the routed layout and ``doc/placement_units_deep.png`` (``make deep-unit-picture``) its placement by unit: the
collection register is the block of drain cells under core 2's bank 0, and the band's east end beyond core 3's
channel stays empty. The chain's links stand in each channel at the bank pins' heights.

Sign-off
~~~~~~~~

The layout of attempt 22 was judged on a clean clone of 0360410 placed beside the locked folder, after ``make -j2
gds gds-ecob gds-revb gds-compact gds-fast gds-deep gds-lp gds-lp-ecoc deep-design`` had built all eight layouts
(the other seven equal to their digests), with ``signoff run signoff/trace_decoder_deep.toml -D build=build
--record --out build/signoff/deep -j 14``, alone. It took 676 s and ended ``SIGNOFF PASS trace_decoder_deep: 29
passed; not applicable: frozen, rebuilt, levels, faults, record``, and wrote the derivative's 21 rows of
``runs/signoff.csv``, four of them the drain figures that the bench now prints, and changed no other row. Excerpt
of its log, seconds left out::

   PASS  bench        16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   figures: ... bench_drain_start_cycles=8 bench_drain_words=2048 bench_drain_last_word_cycles=4784
     bench_drain_words_per_cycle=0.4286 synth_cells=16940 cell_area_um2=4.1732e+05 wire_length_um=1.7736e+06
     power_mw=58.016 period_ns=7.14 setup_slack_ns=0.68372 hold_slack_ns=0.088685
   SIGNOFF PASS trace_decoder_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst paths, from the run's reports and, by class, from ``scripts/path_classes.tcl`` on the run's slow parasitics:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Mode, corner
     - Slack (ns)
     - Path
   * - func, slow, setup
     - +0.684
     - ``g_ring[1].u_ring.u_bank1.u_macro`` to ``g_ring[1].u_ring.bank1_read[3]``, the bank read
   * - func, slow, setup, collection
     - +1.207
     - ``g_ring[3].u_ring.half_from[1]`` to ``u_ring_drain.word_high[4]``, a ring's half select through the
       chain into the collection register
   * - func, slow, setup, register crossing
     - +0.768
     - ``u_register_ring.command_address[5]`` to ``u_register_file.response_data[8]``
   * - shift, slow, setup
     - +0.770
     - the same crossing, under its one-period bound
   * - shift, slow, reset
     - +1.197
     - ``rst_n`` to the reset of ``u_field_decoder1.decoded[112]``
   * - func, slow, hold
     - +0.277
     - ``msg_data[4]`` to ``beat_data[4]``
   * - func and shift, fast, hold
     - +0.089
     - the same path
   * - func, typical, setup
     - +2.092
     - ``rec_ready`` to ``u_output_port.rec_data[6]``

The banks' clocks arrive 1.29 ns (cores 2 and 3) to 1.31 ns (cores 0 and 1) ahead of the mean register arrival,
2.27 ns at slow (``make check-deep``, window 0.9 to 1.5 ns on the routed layout); sign-off puts the mean port
register arrival at 2.335 ns and the tree's skew at 0.239 ns. The design's worst slew is 70.3% of its limit
(``_11031_``, a ``nor2_1`` of 138 fF) and its largest load 69.6% (``net1619``), against 95% and 95% in release
1.4 (``make deep-all-nets``, every net that a standard cell drives, on the run's slow parasitics); the collection
nets keep 62.3% and 67.1% (``make check-deep-collection``). Coverage is 773 of 773 lines and 296 of 297
branches (the ``else`` of ``register_ring.sv`` line 148, as before), the mutants 30 of 30 and 20 of 20, and the
bench 16 of 16 items with the drain's figures: 8 cycles from the trigger to the first drained word, 0.4286 words a
cycle, 2,048 words in 4,784 cycles (``runs/deep_function.rst``, Drain through the collection chain).

Against the bars
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bar
     - Limit
     - Global route
     - Sign-off
   * - overflow, in all
     - at most 325 tracks
     - 148
     - -
   * - overflow, any one channel
     - at most 108 tracks
     - 41 (core 2's)
     - -
   * - collection class at slow
     - +0.878 ns at global route, +0.648 ns at sign-off
     - +1.638 ns
     - +1.207 ns
   * - bank read at slow
     - +0.566 ns at global route, +0.514 ns at sign-off
     - +0.742 ns
     - +0.679 ns
   * - collection nets, share of the slew and load limits
     - 70% at global route, 75% at sign-off
     - 40.5%, 47.3%
     - 62.3%, 67.1%
   * - shift mode: reset into the pointer clock gates
     - at least +0.5 ns
     - no path
     - no path
   * - hold
     - repaired
     - +0.291 ns at slow
     - +0.277 ns at slow, +0.089 ns at fast

The pointer clock gates no longer take ``rst_n`` (plan, Shift-mode reset of the pointer clock gates), so no path
runs from the pin to a gate's enable in either mode, and no exception or port budget was changed for it. The
shift-mode reset's worst path now ends at a flop's asynchronous reset, +1.197 ns extracted
(``rst_n`` to ``u_field_decoder1.decoded[112]``), against +0.471 ns in release 1.4 and +0.122 ns in attempt 21.

Against release 1.4 and the estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4
     - Estimate (plan)
     - Release 1.7
   * - global route overflow
     - 1,343 tracks, 1,146 in core 2's channel
     - 100 to 300, none over 50 in a channel
     - 148, 41 in core 2's channel
   * - worst collection net, slew and load
     - 95% and 95% extracted
     - at most 50% at global route, under 75% extracted
     - 40.5% and 47.3% at global route, 62.3% and 67.1% extracted
   * - collection class, setup at slow
     - +0.578 ns at global route, +0.348 ns extracted
     - about +1.3 ns at global route
     - +1.638 ns at global route, +1.207 ns extracted
   * - bank read, setup at slow
     - +0.566 ns at global route, +0.514 ns extracted
     - as before
     - +0.742 ns at global route, +0.679 ns extracted
   * - shift-mode reset into the pointer clock gates
     - +0.115 ns
     - no path
     - no path; the shift-mode reset's worst path +1.197 ns (release 1.4: +0.471 ns)
   * - hold at fast
     - +0.086 ns
     -
     - +0.089 ns
   * - power, streaming window, typical
     - 57.84 mW (clock network 8.25 mW)
     - 0.2 to 0.4 mW less
     - 58.02 mW (clock network 8.42 mW, banks 18.33 mW)
   * - power between bursts, typical (unrecorded runs)
     - 30.6 mW
     - the same saving
     - 30.73 mW
   * - placed cells, cell area
     - 21,072, 410,998 um2
     -
     - 21,688, 417,317 um2
   * - wire, vias
     - 1,860,294 um, 190,739
     -
     - 1,773,594 um, 195,411
   * - drain: trigger to first word, words a cycle
     - 7 cycles, 0.3334
     - one cycle later, 3/7
     - 8 cycles, 0.4286
   * - IR drop, VDD and VSS
     - 0.031% and 0.022%
     -
     - 0.031% and 0.027%

Every bar is met, and the overflow, the collection and the bank read come out better than estimated. The power
estimate missed: the layout draws 0.18 mW more on streaming traffic and 0.13 mW more between bursts, not less.
The collection register's clock is gated as planned, but the redesign added 616 cells and 6,319 um2 (the
chain's links, the rings' half selects and the buffers that repair adds with half of each limit in hand), and
the clock network draws 0.17 mW more, so its saving is outweighed. The between-burst figure comes from an
unrecorded run on the same clone, of a copy of the derivative's configuration in the build folder with the power
table's window from 23,138.17 ns (100 cycles after the streaming window) to the run's end and no bank figure added
(``signoff run ... --only power``), as release 1.4's was made; ``make bank-energy`` for the derivative on the same
clone counted the banks at 18.33 mW over the streaming window and held the configuration's added 1.435 mW per bank
(within 2%). The breakdown by class is from ``scripts/power_breakdown.py`` on the recorded run.

Outline
~~~~~~~

``make compare-deep-outline DEEP_BEFORE=...`` compared the new layout with release 1.4's, built on a clean clone of
3147a0a whose floorplan, routed DEF and GDS equal release 1.4's recorded digests. Its output is committed as
``runs/deep_outline.txt``: the die, the 232 pins (layers, shapes and places, so their order too), the 8 macros
(masters, places, orientations), the 130 TopMetal1 straps, the abstract's size and its 234 pins are the same, so the
top level sees no change of outline. The same comparison failed with exit 1 on a copy of the new floorplan whose
``clk`` pin was moved by 0.48 um. The floorplan DEF itself differs from release 1.4's, since it now carries the
keep-outs at the channels' feet.

Views
~~~~~

``make views-deep`` wrote the views again and its check passed, the abstract's 232 pins on their pin file's edges
in its order. The registers' clock arrives about 0.1 ns later than in release 1.4 and the ports' registers stand
in new places, so the clock to output moved (``doc/integration.rst``, Deep-ring derivative):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Corner
     - ``clk`` to output (ns), release 1.4
     - ``clk`` to output (ns), release 1.7
   * - ``slow_1p08V_125C``
     - 2.73 to 3.42
     - 2.88 to 3.90
   * - ``typ_1p20V_25C``
     - 1.67 to 2.06
     - 1.75 to 2.33
   * - ``fast_1p32V_m40C``
     - 1.08 to 1.31
     - 1.13 to 1.46

The latest ``clk`` output is now ``scan_out[7]``, 0.48 ns later at slow than release 1.4's latest, and the
earliest, ``rec_data[74]``, 0.15 ns later than release 1.4's earliest. The top level must take the new models.

Open and weak
~~~~~~~~~~~~~

* The records of attempts 1 to 13 and 15 to 20 were lost before they were committed; only their overflow totals
  and, for 2 to 12, their range and approach survive (above).
* The drain start is one cycle later (8 cycles from the trigger), as the plan states and the interface gives.
* The collection nets keep 62% and 67% of their limits extracted, with the bar at 75%; the global routes
  underestimate the long band wires' loads by up to 1.8 times, which the repair margin of half each limit covers.
* IR is with ideal supplies at every TopMetal1 pin, as for the other configurations.

Not run
~~~~~~~

* The per-attempt extracted figures of attempts 15 to 20 were not read, and attempt 13 was not extracted.
* The stricter antenna deck and the density rules were not run, as for every configuration.

Release 1.4
-----------

The derivative was laid out from floorplan F1 (``runs/deep_floorplan.rst``) by the project's stage scripts with
``flow/settings_deep.tcl`` and its own pin file, and it met every sign-off check on its first routed layout. No
post-route repair stage was needed, since the detailed route ended with no violation and sign-off found no setup,
hold or electrical miss, so the derivative has none. The figures below come from the sign-off run of that layout
in the working tree (``build/signoff/deep1``, ``signoff run signoff/trace_decoder_deep.toml -j 4``), which failed
only its record check, since no row was recorded yet. The recorded run is in ``runs/release_1_4.rst``.

Timing
~~~~~~

Worst paths at sign-off, with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Mode, corner
     - Slack (ns)
     - Path
   * - func, slow, setup
     - +0.348
     - ``u_ring_drain.read_select[8]`` to ``u_ring_drain.drain_data[108]``, the drain's collection
   * - func, slow, setup, bank read
     - +0.514
     - ``g_ring[3].u_ring.u_bank1.u_macro`` to ``g_ring[3].u_ring.bank1_read[41]``
   * - shift, slow, setup
     - +0.115
     - ``rst_n`` to ``g_ring[3].u_pointer_gate.u_cell/GATE``
   * - shift, slow, recovery
     - +0.471
     - ``rst_n`` to ``u_reconstruction.ownership[1][7]``
   * - func, slow, hold
     - +0.283
     - ``g_ring[3].u_ring.write_records[115]`` to ``g_ring[3].u_ring.u_bank1.u_macro/A_DIN[51]``
   * - func, fast, hold
     - +0.086
     - the same path
   * - func, typical, setup
     - +2.166
     - ``rec_ready`` to ``u_output_port.rec_data[126]``

The bank read is where the SRAM timing derivation put it. The banks' clocks arrive 0.86 ns (cores 2 and 3) to
1.11 ns (cores 0 and 1) ahead of the mean register arrival at slow (``make check-deep``, window 0.8 to 1.2 ns on
the routed layout), and the worst read, in core 3, keeps +0.51 ns against +0.37 ns from the formula. The read
registers' hold at fast is not among the worst paths. The mean register clock arrives at 2.156 ns at slow (1.993 to 2.318 ns) and
0.878 ns at fast, about 0.5 ns later than in the compact derivative, behind the five root buffers.

The worst setup path is the drain's collection, whose AND-OR of the four cores' reads sits in core 2's channel.
Its longest wire gives the slowest slew in the design, 2.387 ns at ``u_ring_drain.drain_data[20]`` against the
2.507 ns limit, and the largest load, 284.2 fF at ``u_ring_drain.drain_data[31]`` against 300 fF. The worst
shift-mode path is the reset logic in front of the rings' pointer clock gates, as in the 175 MHz grade, which the
functional mode starts at the synchronizer and never stresses.

Layout
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - die, core
     - 1970.40 x 1077.30 um (2,122,712 um2, 1.829:1), core 1950.24 x 1054.62 um
   * - placed cells
     - 21,072, 410,998 um2 (17,026 from synthesis)
   * - routing
     - 1,860,294 um of wire, 190,739 vias, router 0 violations, DRC 0, antennas 0
   * - global route overflow, last global route
     - 1,343 tracks over capacity: 1,146 in core 2's channel, 56 in core 1's, 31 in core 3's, 9 over core 2's
       bank 1, 101 in the band
   * - grid generator warnings
     - 0
   * - static IR drop
     - VDD 0.031% (0.367 mV), VSS 0.022% (0.262 mV), fed at all 65 TopMetal1 pin shapes of each net
   * - LVS
     - clean, every pin and port matched
   * - power, bench workload, typical
     - 33.28 mW (macros 0.93 mW, clock 8.25 mW)

The picture (``doc/layout_deep.png``, ``make deep-picture``) and the placement by unit
(``doc/placement_units_deep.png``, ``make deep-unit-picture``) show the band's east end beyond core 3's channel
empty, as in the compact derivative, and core 2's channel fuller than the others. Long Metal5 wires run over
the banks from the channels of cores 0, 1 and 3 to core 2's, carrying their reads to the drain's collection.

Function
~~~~~~~~

Sign-off's bench, gate-level replays, coverage and mutants on the derivative's own cases: 12 of 12 bench runs,
24 of 24 gate-level items, lines 100% (760 of 760) and branches 99.66% (296 of 297, the ``else`` of
``register_ring.sv:148`` as in revision B), throughput 2 messages and 64 bits a cycle, latency 9 cycles. The run
above drew 30 mutants and caught 29, with 20 of 20 control mutants. The survivor, ring 0's ``full_next`` stuck at
0, shows only when a trigger follows a drain after 1,023 + 2 records, and the derivative's ``registers`` run now
has that case (``runs/deep_function.rst``), so the recorded run catches 30 of 30.

Open
~~~~

* The global route overflow is 13 times the compact derivative's; the detailed route is clean.
* The drain's collection keeps the slowest slew and largest load at 95% of their limits, and the shift-mode reset
  to the pointer clock gates keeps +0.115 ns.
* IR is with ideal supplies at every TopMetal1 pin, as for the other configurations.
