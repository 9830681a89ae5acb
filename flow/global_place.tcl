source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# UNIT REGIONS
# A listed unit's registers stay inside its box, and its gates follow them by their wires.
foreach {name patterns box} $unit_regions {
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set members 0
  foreach inst [[block] getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { error "region $name holds no instance" }
  puts "PLACE region $name: $members cells inside $box um"
}

# PARTIAL BLOCKAGES
# Each box holds cells under its own density during global placement only. The blockages are taken out again
# before the layout is saved, so that detailed placement and the floorplan checks see the floorplan's keep-outs alone.
set partial_blockages {}
foreach {box density} $place_blockages {
  set blockage [odb::dbBlockage_create [block] {*}[lmap value $box { dbu $value }]]
  $blockage setMaxDensity $density
  lappend partial_blockages $blockage
  puts "PLACE blockage over $box um, at most $density% cells"
}

set routability [expr {$routability_target eq "" ? {} : [list -routability_target_rc_metric $routability_target]}]
global_placement -density $place_density -timing_driven -routability_driven {*}$routability

foreach blockage $partial_blockages { odb::dbBlockage_destroy $blockage }

global_connect
report_timing_summary global_place
check_design global_place

save_stage global_place
