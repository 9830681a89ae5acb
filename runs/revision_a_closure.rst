Revision A closure
==================

We ran revision A's full sign-off on a clean clone of commit 71436db placed beside the locked folder, so that the
lock check judged the project's copy of the limits, and recorded the figures into ``runs/signoff.csv``. Every check
passed but LVS, whose layout extractor crashed at start (exit 139). That clone ran with HOME unset, as CI does. The
extractor crashed the same way when we started it by hand with HOME unset and read the layout with HOME set, so
``make signoff`` now gives the runs a home of their own when HOME is unset. The release runs of both revisions
(``release.rst``) repeated every check on clean clones of d6626fb and 2073f66: revision A gave ``SIGNOFF PASS``
with LVS and the lock passing and the same figures as below.

::

   PASS  lock         1 of 1 items passed
   ERROR lvs          4 of 5 items passed
           error run: magic exited with -11: Switching to BOX tool.
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL trace_decoder (not signed off): 28 passed; failed: lvs

Worst paths
-----------

The tables come from the sign-off timing reports of that run, by ``scripts/timing_paths.py``.

.. list-table:: setup, func slow_1p08V_125C
   :header-rows: 1
   :widths: 10 36 36 18

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Units
   * - 1.233
     - ``u_ring_drain.read_select[8]``
     - ``u_ring_drain.drain_data[71]``
     - ring drain
   * - 1.275
     - ``u_ring_drain.read_select[11]``
     - ``u_ring_drain.drain_data[121]``
     - ring drain
   * - 1.385
     - ``g_ring[2].u_ring.u_bank1`` (SRAM)
     - ``g_ring[2].u_ring.bank1_read[46]``
     - ring 2
   * - 1.390
     - ``g_ring[2].u_ring.u_bank1`` (SRAM)
     - ``g_ring[2].u_ring.bank1_read[55]``
     - ring 2
   * - 1.392
     - ``g_ring[2].u_ring.u_bank1`` (SRAM)
     - ``g_ring[2].u_ring.bank1_read[49]``
     - ring 2

The drain's word select fans out over four cores' 128-bit bank reads, which meet at the mouth of core 2's channel,
and the SRAM read paths carry the bank's access time at the slow corner. Both stay inside the rings and drain.

.. list-table:: setup, shift slow_1p08V_125C
   :header-rows: 1
   :widths: 10 36 36 18

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Units
   * - 0.657
     - ``rst_n``
     - ``u_reconstruction.timestamp[3][31]`` (RESET_B)
     - reset tree, reconstruction
   * - 0.657
     - ``rst_n``
     - ``u_reconstruction.timestamp[0][31]`` (RESET_B)
     - reset tree, reconstruction
   * - 0.658
     - ``rst_n``
     - ``u_reconstruction.timestamp[2][30]`` (RESET_B)
     - reset tree, reconstruction
   * - 0.659
     - ``rst_n``
     - ``u_reconstruction.timestamp[2][31]`` (RESET_B)
     - reset tree, reconstruction
   * - 0.877
     - ``rst_n``
     - ``u_reconstruction.timestamp[3][29]`` (RESET_B)
     - reset tree, reconstruction

In shift mode ``test_mode`` bypasses the reset synchronizer, so ``rst_n`` reaches every flop's reset through the
reset tree, and the asynchronous input is bounded at one core period. The depth of that tree to the far timestamp
registers limits the group.

.. list-table:: hold, func fast_1p32V_m40C
   :header-rows: 1
   :widths: 10 36 36 18

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Units
   * - 0.054
     - ``g_ring[0].u_ring.write_records[78]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.058
     - ``g_ring[0].u_ring.write_records[51]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.059
     - ``g_ring[0].u_ring.write_records[82]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.063
     - ``g_ring[0].u_ring.write_records[50]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.065
     - ``g_ring[1].u_ring.write_records[69]``
     - ``g_ring[1].u_ring.u_bank0`` (SRAM)
     - ring 1

.. list-table:: hold, func slow_1p08V_125C
   :header-rows: 1
   :widths: 10 36 36 18

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Units
   * - 0.169
     - ``g_ring[0].u_ring.write_records[51]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.173
     - ``g_ring[0].u_ring.write_records[50]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.192
     - ``g_ring[0].u_ring.write_records[14]``
     - ``g_ring[0].u_ring.u_bank0`` (SRAM)
     - ring 0
   * - 0.195
     - ``g_ring[1].u_ring.write_records[69]``
     - ``g_ring[1].u_ring.u_bank0`` (SRAM)
     - ring 1
   * - 0.199
     - ``g_ring[0].u_ring.write_records[71]``
     - ``g_ring[0].u_ring.u_bank1`` (SRAM)
     - ring 0

Every worst hold path ends at a bank's write data (A_DIN). The SRAM clocks branch off early, 0.54 to 0.70 ns ahead of
the registers, to give the read paths time, and an early capture clock adds to the hold margin at the banks' inputs
(the plan, Clock tree). The write data is worst because the SRAM's Liberty gives A_DIN the largest hold time of its
timed inputs, 0.40 ns at fast and 1.06 ns at slow, against 0.37 ns on A_ADDR and 0.21 to 0.22 ns on A_WEN, A_REN and
A_MEN at fast. At fast the lead is 0.23 to 0.30 ns, which covers the control pins' hold but only 57 to 75% of the
write data's. In the worst path A_CLK arrives at 0.441 ns, 0.188 ns before the clock of ``write_records[78]``. With
the library hold time of 0.380 ns, the uncertainty and 0.031 ns of CRPR, that leaves 0.211 ns for the register, the
bank-select AOI and an inverter, which take 0.265 ns with no hold cell (+0.054 ns). The address pins have no logic
after their registers and carry hold cells on 63 of 64, and their worst is +0.098 ns.

Hold at the fast corner and the ECOs
------------------------------------

The +0.054 ns sits on the write data of core 0's bank 0, at the far west of the SRAM field. ECO B adds logic beside
the record rings' pointers and the register file, and ECO A in the reconstruction and the field decoders; neither
touches a bank's write data, write register or clock. We therefore ran no hold repair on revision A. The ECO stages
repair hold on their own changed nets at the fast corner, and revision B's sign-off judges hold again on every path.

Congestion
----------

The router's last global route of revision A, counted against the adjusted track capacity (0.65 of Metal2, 0.5 of
Metal3, 0.15 above), left 1,437 tracks of overflow on 773 edges, all of them with free tracks for the detailed
router, which finished with no violation. ``scripts/congestion_map.py`` splits them by region:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Region
     - Edges
     - Overflow (tracks)
   * - channel of core 2
     - 593
     - 1,229
   * - channel of core 3
     - 119
     - 142
   * - channels of cores 0 and 1, and the gaps between pairs
     - 44
     - 48
   * - logic band
     - 17
     - 18
   * - over the SRAMs
     - 0
     - 0

All the fullest edges are vertical in core 2's channel (13 of 7 tracks at (871, 713) to (878, 727) um), where the
drain's bank reads leave the channels and the output port meets the record bus. By layer, Metal2 carries 62% of
its adjusted capacity and Metal4 50%.

Not run
-------

The antenna deck's stricter copy from the tools' notes, density rules (not asked by the configuration) and an IR
drop at the top level's real feed points (not known) were not run.
