Compact derivative closure
==========================

The compact derivative was laid out in floorplan F3 (``runs/compact_floorplan.rst``) and routed with no
violation. It needed no post-route repair: the router's last timing on extracted wires read +1.35 ns of setup and
+0.08 ns of hold, and sign-off agreed. The figures below come from sign-off's reports of the recorded run, ``make
signoff SIGNOFF_COMPACT_FLAGS=--record`` on a clean clone of 9b14d7d beside the locked folder, by
``scripts/timing_paths.py`` and ``scripts/congestion_map.py``.

.. image:: ../doc/layout_compact.png
   :width: 600

The picture is ``make compact-picture``, and ``make compact-unit-picture`` gives the placement by unit:

.. image:: ../doc/placement_units_compact.png
   :width: 600

The band is empty east of about x = 1230 um, beyond core 3's channel (1116 to 1203 um). That strip is 94 um wide and
has 26,600 um2 of rows. After global placement it held 265 um2 of cells, nearly all of them the buffers and ties that
drive the ``scan_out`` pins until the chains are stitched, and the routed layout has 517 um2 there. No net pulls
logic that far east. The aligner is fed from the ``msg_*`` pins at 49 to 536 um and feeds the field decoders, which
reach 1142 um, and it ends at 1223 um. The 13 ``rec_data`` pins east of 1230 um (``rec_data[115]`` to
``rec_data[127]``, up to 1284.5 um) have their output registers at 1158 to 1215 um, at the mouth of core 3's channel.
The scan chains are stitched after global placement, so the ``scan_in`` pins had no load while it ran.

Nor did density push cells east. After global placement the band holds 237,400 um2 of cells in 372,500 um2 of full
rows, which at the placer's 0.75 target would fill 316,600 um2, or 85% of the band. West of 1230 um it is filled to
0.69 on average, and its 50 um columns from 60 to 1210 um run at 0.60 to 0.75.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Compact derivative
     - Revision B
   * - die
     - 1333.92 x 1103.76 um, 1,472,328 um2
     - 1463.04 x 1122.66 um, 1,642,496 um2
   * - utilization by the plan's definition
     - 58.6%
     - 46.1%
   * - placed cells
     - 21,535
     - 21,170
   * - setup at slow, func and shift
     - +1.195 ns, +0.541 ns
     - +0.342 ns, +0.486 ns
   * - hold at fast and slow
     - +0.080 ns, +0.223 ns
     - +0.054 ns, +0.170 ns
   * - IR drop, fed at every TopMetal1 pin
     - 0.031% (VSS), 0.026% (VDD)
     - 0.027%
   * - power on the workload, typical
     - 33.0 mW
     - 33.4 mW
   * - overflow at the last global route
     - 104 tracks
     - as revision A's, 1,437 tracks

Revision B's setup in functional mode is lower because ECO A's gates sit on the timestamp adder's select in a
layout that was not rebuilt for them; the derivative synthesizes and places them with the rest.

Worst paths
-----------

.. list-table:: setup, func slow_1p08V_125C, worst 5 of 20
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 1.195
     - ``u_register_ring.command_address[5]$_DFFE_PP_``
     - ``u_register_file.response_data[1]$_DFFE_PP_``
     - path delay
     - ``u_register_ring``, ``u_register_file``
   * - 1.266
     - ``u_register_ring.command_address[5]$_DFFE_PP_``
     - ``u_register_file.response_data[10]$_DFFE_PP_``
     - path delay
     - ``u_register_ring``, ``u_register_file``
   * - 1.311
     - ``u_beat_aligner.s1_first[3]$_DFF_PP0_``
     - ``u_beat_aligner.slot0_discard$_DFF_PP0_``
     - clk
     - ``u_beat_aligner``
   * - 1.350
     - ``u_field_decoder0.decoded[133]$_DFF_PP0_``
     - ``u_reconstruction.out1[97]$_DFF_PP0_``
     - clk
     - ``u_field_decoder0``, ``u_reconstruction``
   * - 1.361
     - ``u_field_decoder0.s3_header[1]$_DFF_PP0_``
     - ``u_field_decoder0.decoded[113]$_DFF_PP0_``
     - clk
     - ``u_field_decoder0``

The worst functional path is the crossing from the register ring's held command address to the register file's
read data, under its one-period bound (``set_max_delay`` ignoring clock latency, with the four-phase handshake
behind it). The register ring now sits at the west edge beside its pins and the register file beside the
reconstruction, so the address crosses the band's west part. The clock group's worst is the aligner at +1.311 ns.

.. list-table:: setup, shift slow_1p08V_125C, worst 5 of 15
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.541
     - ``rst_n``
     - ``u_reconstruction.data_base[2][17]$_DFFE_PP0P_``
     - path delay
     - ``u_reconstruction``
   * - 0.541
     - ``rst_n``
     - ``u_reconstruction.data_base[0][17]$_DFFE_PP0P_``
     - path delay
     - ``u_reconstruction``
   * - 0.541
     - ``rst_n``
     - ``u_reconstruction.data_base[1][17]$_DFFE_PP0P_``
     - path delay
     - ``u_reconstruction``
   * - 0.541
     - ``rst_n``
     - ``u_reconstruction.program_base[3][17]$_DFFE_PP0P_``
     - path delay
     - ``u_reconstruction``
   * - 0.544
     - ``rst_n``
     - ``u_reconstruction.program_base[0][17]$_DFFE_PP0P_``
     - path delay
     - ``u_reconstruction``

As in revision A, ``test_mode`` bypasses the reset synchronizer in shift mode, so ``rst_n`` reaches every flop's
reset through the reset tree under the one-period bound, and the far base registers limit it.

.. list-table:: hold, func fast_1p32V_m40C, worst 5 of 15
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.080
     - ``g_ring[0].u_ring.write_records[115]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank0.u_macro``
     - clk
     - ``g_ring[0].u_ring``
   * - 0.086
     - ``g_ring[0].u_ring.write_records[125]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank0.u_macro``
     - clk
     - ``g_ring[0].u_ring``
   * - 0.087
     - ``msg_data[11]``
     - ``beat_data[11]$_DFF_P_``
     - clk
     - 
   * - 0.088
     - ``g_ring[3].u_ring.write_records[63]$_DFF_PP0_``
     - ``g_ring[3].u_ring.u_bank1.u_macro``
     - clk
     - ``g_ring[3].u_ring``
   * - 0.089
     - ``g_ring[0].u_ring.write_records[88]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank1.u_macro``
     - clk
     - ``g_ring[0].u_ring``

.. list-table:: hold, func slow_1p08V_125C, worst 5 of 15
   :header-rows: 1
   :widths: 10 28 28 12 22

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group
     - Units
   * - 0.223
     - ``g_ring[0].u_ring.write_records[115]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank0.u_macro``
     - clk
     - ``g_ring[0].u_ring``
   * - 0.251
     - ``g_ring[0].u_ring.write_records[126]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank1.u_macro``
     - clk
     - ``g_ring[0].u_ring``
   * - 0.255
     - ``g_ring[0].u_ring.write_records[48]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank0.u_macro``
     - clk
     - ``g_ring[0].u_ring``
   * - 0.256
     - ``g_ring[3].u_ring.write_records[63]$_DFF_PP0_``
     - ``g_ring[3].u_ring.u_bank1.u_macro``
     - clk
     - ``g_ring[3].u_ring``
   * - 0.261
     - ``g_ring[0].u_ring.write_records[121]$_DFF_PP0_``
     - ``g_ring[0].u_ring.u_bank0.u_macro``
     - clk
     - ``g_ring[0].u_ring``

As in revision A, the worst hold paths end at the banks' write data, four of the five at fast and all five at slow.
The SRAM clocks branch off 0.47 to 0.53 ns ahead of the registers at slow, inside the plan's 0.3 to 0.8 ns, and an
early capture clock adds to the hold margin at the banks' inputs (the plan, Clock tree). The write data is worst
because the SRAM's Liberty gives A_DIN the largest hold time of its timed inputs, 0.40 ns at fast and 1.06 ns at
slow, against 0.37 ns on A_ADDR and 0.21 to 0.22 ns on the control pins at fast. At fast the lead over the mean
register clock (0.562 ns) is 0.21 to 0.23 ns, which matches the control pins' hold but pays only 51 to 57% of the
write data's.

Hold was repaired at the fast corner in the clock-tree and global-route stages, and 504 of the 512 write data pins
and all 64 address pins carry hold cells. In the worst path A_CLK arrives at 0.349 ns, 0.166 ns before the clock of
``write_records[115]``. With the library hold time of 0.401 ns, the uncertainty and 0.011 ns of CRPR, that leaves
0.275 ns. The register, the bank-select AOI and an inverter take 0.237 ns, and a dlygate4sd2_1 (0.117 ns) brings the
path to +0.080 ns.

Clock tree and scan
-------------------

The tree keeps every leaf at eight sinks or fewer. The SRAM clock pins arrive 0.47 to 0.53 ns before the mean
register clock at slow, and the spare leaf slots number 10 beside the reconstruction's state registers and 8
beside the register file's status registers, as in revision A. The nine scan chains hold 480 to 481 flops on
``clk`` and 142 on ``ring_clk``; scan shift through all nine and the four-state reset check passed on the final
netlist, and the final netlist was proved equivalent to revision B's patched RTL (``make check-compact``).

Congestion
----------

The last global route, counted at revision A's layer adjustments, left 104 tracks of overflow on 92 edges, all
vertical, against revision A's 1,437:

::

   Region                          Edges   Overflow
   SRAM channels                      72         83
     channel of core 0                 2          2
     channel of core 1                 9         10
     channel of core 2                32         35
     channel of core 3                29         36
   over the SRAMs                      1          1
   logic band                         19         20

   Layer         Resource        Demand        Usage (%)
   Metal2           45867         27040           58.95%
   Metal3          107634         44017           40.90%
   Metal4          118077         56977           48.25%
   Metal5          327084         87417           26.73%

The overflow sits near the mouths of the channels of cores 2 and 3, where the drain word comes down to the output
port. The detailed router finished with no violation.

IR drop
-------

Sign-off's static IR drop, fed at all 44 TopMetal1 pins of each net as in revision A, is 0.026% on VDD and 0.031% on VSS, against the block's 1% share of the 3% per rail. The top
level's real feed points are not known, so the figure says little about the chip.

Not run
-------

The antenna deck's stricter copy, density rules and an IR drop at the top level's real feed points were not
run, as for the other revisions.
