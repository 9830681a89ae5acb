source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
read_db $::env(CHECK_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc_func $project_dir/constraints/$mode.sdc
read_constraints
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} elseif {[[block] designIsRouted]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {[llength [[block] getGCellGrid]] && ![catch {estimate_parasitics -global_routing}]} {
  puts "parasitics from the global routes"
} else {
  estimate_parasitics -placement
}

# CLASSES
# Each class is a from and to pattern, as the grade's plan names them.
set classes {
  sram_read      {-from {*u_macro}}                                        {-to {*bank*_read*}}
  register_cross {-from {u_register_ring.command_address*}}                {-to {u_register_file.response_data*}}
  reset          {-from {rst_n}}                                           {}
  record_out     {}                                                        {-to {rec_data* rec_keep* rec_valid}}
  record_ready   {-from {rec_ready}}                                       {}
  aligner        {-from {u_beat_aligner.*}}                                {-to {u_beat_aligner.*}}
  decoder_recon  {-from {u_field_decoder*}}                                {-to {u_reconstruction.*}}
  drain          {-from {u_ring_drain.* g_ring*}}                          {-to {u_ring_drain.* u_output_port.* g_ring*drain_half*}}
  timestamp      {}                                                        {-to {u_reconstruction.timestamp*}}
  any            {}                                                        {}
}

proc pins_of {option patterns} {
  if {![llength $patterns]} { return {} }
  set objects {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} { set found [get_cells -quiet $pattern] }
    lappend objects {*}$found
  }
  if {![llength $objects]} { error "$option $patterns matches nothing" }
  return [list $option $objects]
}

foreach corner_role {max min} {
  foreach {name from to} $classes {
    set args [concat [pins_of -from [lindex $from 1]] [pins_of -to [lindex $to 1]]]
    set path [lindex [find_timing_paths {*}$args -path_delay $corner_role -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts [format "CLASS %-5s %-4s %-15s no path" $mode $corner_role $name]
      continue
    }
    puts [format "CLASS %-5s %-4s %-15s %7.3f  %s -> %s" $mode $corner_role $name [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

if {[info exists ::env(CHECK_DETAIL)]} {
  report_checks {*}$::env(CHECK_DETAIL) -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
