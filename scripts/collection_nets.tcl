source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
read_db $::env(CHECK_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set sdc_func $project_dir/constraints/func.sdc
read_constraints
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "PARASITICS extracted, $::env(CHECK_SPEF)"
} elseif {[[block] designIsRouted]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts "PARASITICS extracted from the routed layout"
} elseif {[llength [[block] getGCellGrid]] && ![catch {estimate_parasitics -global_routing}]} {
  puts "PARASITICS global routes"
} else {
  error "the layout has neither routes nor global routes"
}

# COLLECTION REGISTERS
# The drain's read words pass from the bank read registers through the collection to the output port's two
# registers, with any registers of the collection between.
set launching {*bank*_read* *drain_half* u_ring_drain.word_* u_ring_drain.drain_data*}
set capturing {*drain_half* u_ring_drain.word_* u_ring_drain.drain_data* u_output_port.rec_data* u_output_port.skid_data*}

proc register_pins {patterns direction} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {![string match {sg13g2_*df*} [get_property $cell ref_name]]} { continue }
      foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        set port [get_property $pin lib_pin_name]
        if {$direction eq "output" || $port eq "D"} { lappend pins $pin }
      }
    }
  }
  return $pins
}

# With CHECK_ALL_NETS set, every net driven by a standard cell is read instead, for the design's worst shares; the
# nets that the banks, the ports and the tie cells drive are left out.
if {[info exists ::env(CHECK_ALL_NETS)]} {
  set nets {}
  foreach net [get_nets -hierarchical *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "output"} { continue }
      set ref [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_* $ref] && ![string match sg13g2_tie* $ref]} {
        dict set nets [get_full_name $net] $net
      }
      break
    }
  }
  puts "NETS [dict size $nets] (all nets driven by a standard cell)"
} else {
set outputs [register_pins $launching output]
set inputs [register_pins $capturing input]
if {![llength $outputs] || ![llength $inputs]} { error "no collection registers found" }
puts "REGISTERS [llength $outputs] outputs, [llength $inputs] inputs"

set ahead {}
foreach pin [get_fanout -from $outputs -flat] { dict set ahead [get_full_name $pin] 1 }
set nets {}
foreach pin [concat $inputs [get_fanin -to $inputs -flat]] {
  if {![dict exists $ahead [get_full_name $pin]]} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} { dict set nets [get_full_name $net] $net }
}
puts "NETS [dict size $nets]"
}

# SLEW AND LOAD
foreach {name net} $nets {
  set driver ""
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} { set driver $pin }
  }
  if {$driver eq ""} { error "net $name has no driver" }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  set load [expr {[sta::Net_capacitance $net [sta::cmd_corner] max] * 1e15}]
  puts [format "NET %s %s %s %.4f %.3f" $name $cell [get_property $driver lib_pin_name] $slew $load]
}
