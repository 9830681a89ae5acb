Checks at the end of global placement
=====================================

The global-placement and stitching stages end with ``check_design`` (``flow/common.tcl``). It stops
the flow on a constraint that matches nothing, an unconstrained endpoint or missing port delay, a
macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another, and
a supply pin or supply net that is not connected. Each fault was put once into the database of
``global_place`` (RTL b190bbe) in a scratch session, and the check run on it:

.. list-table::
   :header-rows: 1

   * - Fault
     - What the check printed
     - Exit
   * - none
     - ``CHECKS fault_none: constraints, macros and supplies clean``
     - 0
   * - a false path from a port that does not exist
     - ``get_ports no_such_port matches nothing``
     - 1
   * - the ``rec_*`` output delays left out
     - ``There are 131 output ports missing set_output_delay``, ``There are 131 unconstrained endpoints``
     - 1
   * - the first SRAM moved by 3 nm and unfixed
     - ``macro g_ring[0].u_ring.u_bank0.u_macro is not fixed``, ``... is off the manufacturing grid``
     - 1
   * - the VDD pin of one cell disconnected
     - ``supply pin _14055_/VDD is not connected``
     - 1

Before legalization the cells' own rails are off the rows, so ``check_power_grid`` runs in its
floorplanning form there and in full after detailed placement. The scratch session is not part of the
flow. The floorplan check has its own self-test (``make check-floorplan-selftest``), which turns one
bank the wrong way and expects the check to fail.
