source [file join [file dirname [info script]] common.tcl]
open_stage detail_place

# A trial global route of the placed design: congestion by layer, the channels' load and SRAM pin access.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file [report_file route_probe_congestion.rpt] -verbose
pin_access

estimate_parasitics -global_routing
set path [report_file route_probe_timing.rpt]
report_worst_slack -max > $path
report_tns >> $path
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $path
puts [format "TIMING route_probe wns %.3f tns %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
