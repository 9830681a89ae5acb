source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

global_placement -density $place_density -timing_driven -routability_driven

global_connect
report_timing_summary global_place
check_design global_place

save_stage global_place
