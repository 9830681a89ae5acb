First placement of the integrated RTL
=====================================

The integrated RTL (commit b190bbe, ``CORES`` = 4) was synthesized and taken through detailed
placement and a trial global route. This run fixed the field's keep-outs, recorded the cell count for
the choice of ``CORES`` and gave the congestion of the SRAM channels.

Cell count
----------

Synthesis gives 17,490 cells, 4,056 of them registers, and 1,064,675 um2 with the eight SRAMs, which
is 319,371 um2 of standard cells. Placement adds the scan twins, the split tie cells and repair
buffers, for 19,951 placed cells. The same synthesis with the package's ``CORES`` changed in a build
copy gave:

.. list-table::
   :header-rows: 1

   * - ``CORES``
     - Synthesized cells
     - Registers
     - Placed cells (+15 to 20%)
   * - 3
     - 15,349
     - 3,726
     - 17,700 to 18,400
   * - 4
     - 17,490
     - 4,056
     - 19,951 (placed)
   * - 5
     - 19,425
     - 4,578
     - 22,300 to 23,300

No value within 3 to 5 comes near 31,000 placed cells. The 3 and 5 figures were taken on an earlier
state of the RTL (17,782 cells at 4 cores), so they are estimates.

Floorplan
---------

The floorplan script derives the outline from the netlist:

.. code-block:: text

   FLOORPLAN scan-inserted cells 378244 um2 / 0.46 = 822270 um2
   FLOORPLAN channel 297 wires x 0.48 / (2 x 0.6) = 118.8 um, taken as 119.04 um
   FLOORPLAN field 4 pairs x 356.6 um + gaps = 1438.4 x 784.48 um
   FLOORPLAN core 1604064 um2 at 1.3:1 gives 1444.32 x 1111.32 um
   FLOORPLAN utilization 46.2% (378244 um2 of cells over 818732 um2)
   FLOORPLAN die 1464.48 x 1134.00 um

With 0.32 mm2 of cells in place of the plan's 0.5 mm2, the 46% outline is 1,444 um wide. The field with
10 um gaps between pairs and 5 um back halos at its ends needed 1,466 um and did not fit. We cut the gap
between pairs to 4 um (2 um each side) and keep out the strip at each end of the field whole, since it
is narrower than any row would be. The field then leaves 2.9 um at each end. This margin is thin: an RTL
that shrinks by about 1% more no longer fits the 46% outline at four cores.

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - After
   * - Gap between pairs
     - 10 um
     - 4 um
   * - Field width
     - 1,456.4 um
     - 1,438.4 um
   * - Outcome
     - field does not fit a 1,450.6 um core
     - fits a 1,444.3 um core, 46.2%

Timing
------

Placed timing at the slow corner, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - global placement
     - +1.06
     - 0.00
     - -0.71
   * - scan stitching and repair
     - +1.06
     - 0.00
     - -0.71
   * - detailed placement
     - +1.06
     - 0.00
     - -0.71
   * - global route probe
     - +1.06
     - 0.00
     -

The worst paths are the reset release from ``u_core_reset.stage2`` to the ring registers (recovery,
+1.57 ns), the ring-to-core crossing from ``u_register_ring.command_address`` to
``u_register_file.response_data`` under its 7.14 ns bound (+1.06 ns), and the SRAM read into
``g_ring[0].u_ring.bank1_read`` (+1.62 ns). The target of -0.36 ns is met with margin. The hold misses
are the SRAM inputs (``bank*_data`` into A_DIN, 0.94 ns of library hold), which the early SRAM clock
branch and hold repair after the clock tree are meant to cover.

Congestion and pin access
-------------------------

The trial global route on Metal2 to Metal5, with adjustments of 0.65, 0.5, 0.15 and 0.15:

.. code-block:: text

   Metal2   57162   35932   62.86%   0 / 7 / 4108
   Metal3  137250   52968   38.59%   2 / 0 / 66
   Metal4  171849   82022   47.73%   0 / 2 / 1688
   Metal5  368722  140911   38.22%   2 / 0 / 48

In all, 3,636 gcell edges exceed the adjusted capacity by 5,910 tracks, and every one of them still has
free physical tracks. The fullest gcell, (964.8, 720.0) to (993.6, 748.8) um, is at 117% of what
detailed routing can fill, and 0.5% of the die is above 100%.

This gcell lies in the channel of core 2, beside the pin edge of its bank 1, and the channels'
Metal2 takes most of the overflow. No edge is short of physical tracks, so the channels carry the buses
at their derived width. Pin access found access points for every pin (50,091, none missing), the SRAM
pins on their turned edges included.

Platform views
--------------

The early sign-off run could not read this DEF: sign-off reads layouts with the platform's technology
LEF, which names the TopMetal1 via rule differently and has another TopMetal1 pitch. The flow,
synthesis and the floorplan check now read the platform's LEF and Liberty files. The rerun on the RTL
of f9c8573 (17,259 synthesized cells, 4,064 registers) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit views (b190bbe)
     - Platform views (f9c8573)
   * - Placed cells
     - 19,951
     - 20,443
   * - Standard-cell area
     - 394,460 um2
     - 399,652 um2
   * - Utilization at the floorplan
     - 46.2%
     - 46.2%
   * - Die
     - 1,464.48 x 1,134.00 um
     - 1,464.00 x 1,134.00 um
   * - WNS at detailed placement
     - +1.06 ns
     - +1.01 ns
   * - Hold at detailed placement
     - -0.71 ns
     - -0.53 ns
   * - Overflow of the route probe
     - 5,910 tracks
     - 8,996 tracks, tightest gcell 123%
   * - Metal2 usage
     - 62.9%
     - 70.3%

The worst setup path is now the SRAM read of ``g_ring[0].u_ring.u_bank1`` into ``bank1_read[63]``
(+1.01 ns). ``signoff run --early`` on ``scan_stitch.def`` passes lock, sdc (23 items), constrained
(19 items) and exceptions (3 items), with ``rst_n`` and ``ring_rst_n`` timed by their maximum delay
alone. The tightest gcell stays in the channel of core 1, beside its bank 1 pin edge, and every edge
over the adjusted capacity still has free tracks.

Not checked
-----------

- No clock tree, detailed routing or DRC yet, so hold, IR drop and router markers are open.
- The global route's overflow against the adjusted capacity needs a detailed route to judge.
- Runtime of the whole flow through the route probe is under a minute.
