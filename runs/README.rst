Runs
====

Each row is one run of the flow on the committed RTL at the slow corner (slow_1p08V_125C, standard-cell
and SRAM slow Liberty), with scan flops, clock gates, 5% derates and 0.21 ns setup uncertainty. Clocks
are ideal until the clock tree is built, so hold is not yet meaningful at these stages. Overflow is
counted against the adjusted track capacity of the route probe. Area is the standard-cell area of the
placed design, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `first_placement <first_placement.rst>`_
     - b190bbe
     - detailed placement, global route probe
     - +1.06
     - 0.00
     - -0.71
     - 5,910 tracks on 3,636 edges, all with free tracks
     - not routed
     - 394,460
   * - `platform_views <first_placement.rst#platform-views>`_
     - f9c8573
     - detailed placement, global route probe
     - +1.01
     - 0.00
     - -0.53
     - 8,996 tracks on 5,229 edges, all with free tracks
     - not routed
     - 399,652
   * - `stage_checks <stage_checks.rst>`_
     - b190bbe
     - global placement, four faults injected
     - -
     - -
     - -
     - -
     - -
     - -
   * - `netsim <netsim.rst>`_
     - 006df66
     - global placement, scan shift and four-state reset simulations of the netlist
     - -
     - -
     - -
     - -
     - -
     - -
