source [file join [file dirname [info script]] common.tcl]
open_stage cts $corners

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [report_file global_route_congestion.rpt] -verbose

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file [report_file global_route_antenna.rpt]

# TIMING ON GLOBAL ROUTES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_margins

# The crossing into the core domain lost about 0.9 ns from global route to sign-off in an earlier layout, in gates
# that drive long wires. Repair here times it that much tighter, and the constraints are read again after.
if {$crossing_route_margin ne ""} {
  set bound [expr {[get_property [get_clocks clk] period] - $crossing_route_margin}]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
}
repair_timing -setup {*}[expr {$route_setup_aim eq "" ? {} : [list -setup_margin $route_setup_aim]}]
if {$crossing_route_margin ne ""} {
  read_constraints
  estimate_parasitics -global_routing
}

# In shift mode the test-mode multiplexer passes rst_n on to the reset logic under a bound of one core period,
# which functional mode does not time. A layout that asks for it is repaired in shift mode as well, but only where
# shift mode misses: repair sizes every cell for area as it goes, and took functional slack away where it had none
# to fix.
if {$repair_shift_mode} {
  set sdc_func $project_dir/constraints/shift.sdc
  read_constraints
  estimate_parasitics -global_routing
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup
  }
  set sdc_func $project_dir/constraints/func.sdc
  read_constraints
  estimate_parasitics -global_routing
}
delay_early_branches
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_file global_route_congestion.rpt]

global_connect
estimate_parasitics -global_routing
set path [report_file global_route_timing.rpt]
report_worst_slack -max > $path
report_tns >> $path
report_worst_slack -min >> $path
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 5 >> $path
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $path
puts [format "TIMING global_route wns %.3f tns %.2f hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
check_design global_route {}

save_stage global_route
