Propagated clocks after the tree
================================

The stages after the clock tree (global route, detailed route and the
final report) read the constraints without the tree flag. Their timing
repair and the final report therefore timed ideal clocks, with port
budgets counted from the clock port instead of the mean register
arrival. Sign-off had passed on that layout, because it times the
propagated tree itself.

Each stage after the tree now sets the flag before it reads the
constraints. The whole flow and sign-off were rerun from a clean clone of
commit 2a9091d with ``make gds``, the project's layout and netlist
checks, ``make views`` and ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - f0b4b39 (ideal after the tree)
     - 2a9091d (propagated)
   * - setup slack, func at slow (ns)
     - +1.05
     - +1.23
   * - setup slack, shift at slow (ns)
     - +0.67
     - +0.66
   * - hold slack at fast (ns)
     - +0.07
     - +0.05
   * - hold slack at slow (ns)
     - +0.29
     - +0.17
   * - placed cells
     - 21,726
     - 21,027
   * - cell area (um2)
     - 415,102
     - 405,881
   * - power on the workload (mW)
     - 33.3
     - 33.2

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: ... cell_area_um2=4.0588e+05 wire_length_um=1.812e+06 power_mw=33.196 period_ns=7.14
            setup_slack_ns=0.657 hold_slack_ns=0.054193
   SIGNOFF PASS trace_decoder: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone that has no locked folder
beside it, and the record check only writes its figures when it records.
The own checks passed on this layout: the floorplan check, the SRAM clock
offset (0.54 to 0.70 ns early), the spare slots (10 and 12 against 4),
scan shift through all nine chains and the four-state reset check.
