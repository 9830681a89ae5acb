Netlist simulations of the stitched layout
==========================================

We ran both netlist benches of ``tests/netlist`` on the stitched netlist of ``make ci-flow`` (RTL at
006df66, 4,064 scan flops). Each is one four-state simulation with the kit's standard-cell models and
its functional SRAM model, with specify blocks off. The commands were ``make scan-sim``, ``make xcheck``
and their self-tests, all with ``NETLIST`` set to one copy of ``build/layout/scan_stitch.v``, so that
every run saw the same netlist.

Scan shift
----------

The bench holds ``test_mode`` and ``scan_en`` at 1 and both resets high, and shifts at 40 ns. The
``clk`` chains shift first with ``ring_clk`` held low, then chain 8 with ``clk`` held low, so that a
flop on the wrong clock breaks its chain. For each chain it measures the length from two ones, driven
after a flush of zeros and spaced by the chain's own number, so that an output fed from another
chain's input is named. It then shifts a walking zero and 256 pseudo-random bits more than the
longest chain, and compares every bit at ``scan_out`` with the bit driven exactly the measured length
of cycles before.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flops)
     - Bits compared
     - Wrong
   * - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 490
     - 9,874
     - 0
   * - 3, 7
     - ``clk``
     - 491
     - 9,873
     - 0
   * - 8
     - ``ring_clk``
     - 142
     - 8,826
     - 0

The nine chains hold 4,064 flops, every scan flop of the netlist. The ``clk`` chains are 490 to 491
flops long, 0.2% apart against the 5% allowed. The lengths agree with the stitching stage's own
report (``SCAN chains: 490 490 490 491 490 490 490 491 142``). The run passes in 2 s.

Reset from an unknown state
---------------------------

The second bench starts every register unknown with both clocks running (``clk`` at 7.14 ns,
``ring_clk`` at 40 ns) in functional mode. Both resets are asserted together at 160 ns, ``rst_n``
is released at 360 ns and ``ring_rst_n`` at 413.3 ns. The message inputs carry idle beats, and
``rec_ready`` stays low until 40 cycles after the ring release, so that an output register that
holds its value must have been reset. Every falling edge is checked, from two cycles of each clock
after the assertion until 440 ``clk`` cycles after the ring release.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Cycles checked
     - Unknown in
   * - ``rec_valid``, ``rec_keep[1:0]``, ``scan_out[3:0]``
     - 474 ``clk`` (26 in reset)
     - none
   * - ``rec_data`` while ``rec_valid`` is 1
     - none (``rec_valid`` stayed 0)
     - none
   * - ``scan_out[7:4]``
     - 474 ``clk``
     - 446, from the first edge after the core domain leaves reset
   * - ``ring_out``
     - 82 ``ring_clk`` (4 in reset)
     - none
   * - ``scan_out[8]``
     - 82 ``ring_clk``
     - all 82

The check fails. It prints, for example::

   FAIL scan_out[8] at 280.00 ns: scan_out[8] is x
   FAIL scan_out[4] at 378.42 ns: scan_out[4] is x
   FAIL scan_out[4] unknown or wrong in 446 cycles

The control outputs proper are known throughout, and the failures are all chain ends:

- ``scan_out[4]`` to ``scan_out[7]`` end on ``g_ring[3].u_ring.bank1_read`` bits. These registers are
  reset, but after the release they load the SRAM's read data on every edge, and that data is unknown
  until the bank is first read. In silicon the outputs would carry whatever the SRAM drives.
- ``scan_out[8]`` ends on ``u_register_ring.command_data[4]``, which has no reset on purpose (a ring
  reset must not change a command that the core domain is sampling). It stays unknown until the first
  command frame.

The stitching orders flops by place only, so the last flop of each chain is the one farthest east in
its band, and for chains 4 to 7 that is a ring 3 read register. The fix belongs in the stitching
stage. It already moves a synchronizer first stage away from a chain end, and the same swap can keep
the last flop of each chain to one that is reset and is not loaded from a macro output. An AND with
``scan_en`` at each scan output, added by the same stage, would also serve, for nine cells. Neither is
done here, so the four-state check fails on this netlist until one of them lands.

Self-tests
----------

Each self-test injects its fault into a copy of the netlist (``tests/netlist/inject_fault.py``) and
expects the check to fail with a message that the netlist as built does not show.

.. list-table::
   :header-rows: 1

   * - Fault
     - What the check printed
     - Result
   * - scan input of flop 246 of chain 3 tied low
     - ``FAIL chain 3: the walking one did not reach scan_out[3] within 4065 cycles``
     - rejected
   * - scan inputs of flop 123 of chain 3 and flop 368 of chain 5 swapped
     - ``FAIL chain 3: scan_out[3] carries the ones of scan_in[5]``, and the same for chain 5
     - rejected
   * - scan inputs of flops 123 and 368 of chain 6 swapped, which closes a loop of 245 flops
     - ``FAIL the chains hold 3819 flops, the netlist has 4064 scan flops``
     - rejected
   * - reset pin of the ``rec_valid`` register tied high
     - ``FAIL rec_valid at 178.50 ns: rec_valid is x``, unknown in 74 cycles
     - rejected

The scan self-tests take 10 s together and the reset self-test 2 s.

What was not checked
--------------------

- Only the stitched netlist of global placement was simulated. The netlist after clock tree and
  routing runs with the same targets (``make scan-sim NETLIST=...``). Its clock buffers are covered by
  the delayed flop outputs in the run-time copy of the cell models.
- Both benches run at zero delay with specify blocks off, so neither says anything about hold or setup
  in shift or at the reset release.
- Capture is not simulated: the chains are only shifted, with ``scan_en`` held at 1.
- The reset bench runs idle. No record is made and no register is accessed, so ``rec_data`` was never
  checked with ``rec_valid`` high, and ``ring_out`` was only seen at 0.
