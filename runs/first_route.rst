First routed layout and sign-off
================================

The flow now runs from the placed design through the clock tree, global and detailed routing and fill
to a GDS, and sign-off reads the routed DEF and the GDS. This record covers the runs on the RTL of
07a7ec8 and f0b4b39 (15,416 logic cells, 3,969 scan flops). They settled the early SRAM branch of the
tree, the tie cells of the SRAM pins and the keep-out beside the bank pin edges.

Clock tree
----------

The tree is built under the fanout limit of 8 with the four SRAM clock gates disconnected, so that the
builder does not balance the banks against the registers. On the final run ``clk`` got 621 buffers,
mostly leaves of eight sinks, with a placed latency of 1.49 to 1.59 ns at slow, and ``ring_clk`` got
38. Each SRAM gate then joins the tree net whose arrival puts its banks nearest 0.55 ns ahead of the
mean register arrival.

Hanging the gates took four tries:

- The first script took any free-running net as a tap and hung core 3's gate on the ``ring_clk`` tree.
  Taps are now limited to nets whose only source is the ``clk`` port.
- Gates fitted straight after the tree drifted once setup repair resized the upper tree buffers and
  the later gates loaded the nets above the earlier ones. Core 1 went from 0.54 to 0.33 ns early. The
  gates are now fitted after setup repair, fitted again until none moves, and checked again after
  legalization.
- On one netlist the builder made leaves of four sinks (1,107 buffers) and a latency of only 1.2 ns.
  No tree net with room lay early enough, and the stage stopped with ``no tree net puts the banks of
  g_ring[0]... early``. The clock port's own net is now a candidate too.
- Setup repair buffered the SRAM clock nets while their gates were off the tree, because it timed
  them as data. Those nets are now ``dont_touch`` from the start.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins, ns ahead of the mean at slow
     - Core 0
     - Core 1
     - Core 2
     - Core 3
   * - fitted before repair, after setup repair
     - 0.68
     - 0.33
     - 0.42
     - 0.57
   * - final layout, extracted (``make check-layout``)
     - 0.54
     - 0.67
     - 0.58
     - 0.70

Before the split the leaves beside the core state registers had 2 spare sinks and those beside the
status registers none. Splitting full leaves gave 10 and 12, against the 4 that each ECO needs.

Routing
-------

Global routing on Metal2 to Metal5 with adjustments of 0.65, 0.5, 0.15 and 0.15 leaves 998 gcell edges
over the adjusted capacity by 1,520 tracks, every one with free physical tracks. The tightest gcell is
in the channel of core 2, at 104% of what detailed routing can fill. Antenna repair added one diode.
The detailed router ended with no violation, and fill took 38,004 fill cells without decap.

Sign-off
--------

The first quick run (``--only slack,electrical,crossings,clocks``) passed slack and clocks and failed
the rest:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 414 pins over; worst g_ring[3].u_ring.u_bank1.u_macro/A_BIST_DIN[54] 2.041 ns (at most 0.5952)
   fail port_buffers: 152 ports meet logic with no buffer or pad between: msg_data[11], msg_data[3], ...
   fail unlisted/func: 1944 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset.stage2 ...

The tie split sorted its loads by pin name before instance, so one tie cell drove the same pin of all
eight banks across the die. It now takes the loads by instance and by place along the pin edge, and a
tie cell serves one instance alone (403 tie cells). The clock stage buffers every port, scan ports
included, before the tree. The crossings are listed in the sign-off configuration.

The first full run then failed on one slew and on the wells:

.. code-block:: text

   fail slew/func/fast_1p32V_m40C: 1 pins over; worst g_ring[3].u_ring.u_bank1.u_macro/A_BM[0] 0.411 ns (at most 0.38)
   fail rule/NW.b1: 520 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
        at (492.88, 718.20) in trace_decoder, (249.24, 718.20) in trace_decoder, ...

The slew came from a tie group that reached from the top of one bank's pin edge to the foot of the
next, which the one-instance rule cured. The NW.b1 markers lay between the SRAM's n-well at its pin
edge and the n-well of cells 1.55 to 1.72 um away, so the pin-side keep-out grew from 2.0 to 2.5 um.

.. list-table::
   :header-rows: 1

   * - Item
     - First route
     - First full run
     - Final layout
   * - tied SRAM pins over the slew limit
     - 414
     - 1
     - 0
   * - ports without a buffer
     - 152
     - 0
     - 0
   * - unlisted crossings
     - 1,944
     - 0
     - 0
   * - NW.b1 markers
     - not run
     - 520
     - 0
   * - setup slack at slow, func (ns)
     - +0.50
     - +1.07
     - +1.05
   * - hold slack at fast (ns)
     - +0.03
     - +0.05
     - +0.07

The full run on the final layout (RTL f0b4b39) gives SIGNOFF PASS with 29 checks passed. Its main
figures are recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 1395 s
   PASS  lvs          10 of 10 items passed
   figures: ... cell_area_um2=4.151e+05 wire_length_um=1.8144e+06 power_mw=33.302 period_ns=7.14
            setup_slack_ns=0.67212 hold_slack_ns=0.070834
   SIGNOFF PASS trace_decoder: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup slack, +0.67 ns, is in shift mode at slow. In functional mode it is +1.05 ns at slow.
The tree arrives 1.60 ns after the clock pin on average, with 0.17 ns of skew and 0.08 ns of port skew.

Own checks
----------

Sign-off does not measure the SRAM clock offset, the spare slots or the plan's utilization, so
``make signoff`` runs the project's checks on the final layout first. All pass on it (59 floorplan
items, 0.54 to 0.70 ns of SRAM clock offset, 10 and 12 spare slots). Each was seen to fail on a bad
input: the placed design without a tree for the two clock checks, and settings asking for 40% for the
utilization.

.. code-block:: text

   FAIL SRAM clock g_ring\[0\].u_ring.u_bank0.u_macro/A_CLK: -5.341 ns before the mean register arrival 19.443 ns, window 0.3 to 0.8
   FAIL spare slots reconstruction: 0 on 1 leaves (0 gated, 1 over 8 loads), 4 needed
   FAIL utilization: 46.5% (371380 um2 of cells over 1587139 - 745444 - 42792 um2), target 40%

A build from a clean checkout gave the same DEF as the final run.

Not checked
-----------

- IR drop is fed over all 48 TopMetal1 supply pins, which the top level's straps will not all reach,
  so the 0.04% drop of the first full run says little.
- The global route's edges over the adjusted capacity were judged by the detailed route alone.
