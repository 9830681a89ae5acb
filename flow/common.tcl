source [file join [file dirname [info script]] settings.tcl]
# A derivative layout reads its own settings files over the project's, in the order given.
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) { source $settings_file }
}
set_thread_count $thread_count

# From the clock tree on, hold is repaired at the fast corner as well.
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
  }
}

# A query in the constraints that finds nothing stops the stage.
proc read_constraints {} {
  source $::wire_rc
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::loose_QUERY {*}$args]]
      if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
      return $found
    }]
  }
  set failed [catch {read_sdc $::sdc_func} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { error $message }
}

# Each stage starts from the checkpoint of the one before.
# Stages after the clock tree time propagated clocks, with port budgets from the mean arrival.
proc open_stage {previous {corners slow}} {
  read_libraries $corners
  read_db $::build_dir/$previous.odb
  set ::clock_tree_built [expr {$previous in {cts global_route detail_route route_eco}}]
  read_constraints
}

proc save_stage {stage} {
  file mkdir $::build_dir
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc report_file {name} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$name
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Repair with margins in hand leaves the SRAMs' outputs alone, since a buffer there costs the read its margin.
proc repair_design_margins {} {
  global repair_margins
  if {![llength $repair_margins]} {
    repair_design
    return
  }
  set kept {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        [$iterm getNet] setDoNotTouch 1
        lappend kept [$iterm getNet]
      }
    }
  }
  lassign $repair_margins slew load
  repair_design -slew_margin $slew -cap_margin $load
  foreach net $kept { $net setDoNotTouch 0 }
}

# CHECKS
# Unconstrained endpoints, missing delays, illegal macros and unconnected supplies each stop the flow.
proc check_design {stage {grid_mode -floorplanning}} {
  set findings {}
  set db_block [block]

  with_output_to_variable constraints { check_setup -verbose }
  if {[string trim $constraints] ne ""} { lappend findings $constraints }
  with_output_to_variable unconstrained { report_checks -unconstrained -format end -path_delay max -group_path_count 1000 }
  foreach line [split $unconstrained "\n"] {
    if {[regexp {\(unconstrained\)} $line]} { lappend findings "unconstrained endpoint: $line" }
  }

  set core [$db_block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend findings "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend findings "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend findings "macro $name is off the manufacturing grid" }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend findings "macros $name and $other overlap"
      }
    }
    lappend macros $name $box
  }

  foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net {VDD VSS} {
    # Before legalization the cells' own rails are off the rows, so only the grid itself is checked then.
    if {[catch {check_power_grid -net $net {*}$grid_mode -error_file [report_file ${stage}_grid_$net.rpt]} message]} {
      lappend findings "supply net $net: $message"
    }
  }

  set report [open [report_file ${stage}_checks.rpt] w]
  puts $report [join $findings "\n"]
  close $report
  if {[llength $findings]} {
    puts [join [lrange $findings 0 20] "\n"]
    error "$stage: [llength $findings] findings, see [report_file ${stage}_checks.rpt]"
  }
  puts "CHECKS $stage: constraints, macros and supplies clean"
}

proc report_timing_summary {stage} {
  estimate_parasitics -placement
  set path [report_file ${stage}_timing.rpt]
  report_worst_slack -max > $path
  report_tns >> $path
  report_worst_slack -min >> $path
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $path
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $path
  puts [format "TIMING %s wns %.3f tns %.2f hold %.3f" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# CLOCK TREE
# Rising-edge arrival at a pin, midway between early and late, as the port budgets take it.
proc clock_arrival {pin {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text { report_arrival {*}$scene -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no rising clock arrival at $pin" }
  return [expr {($early + $late) / 2.0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# The clock port behind a net when only buffers and inverters lie between them, else nothing: a net behind a clock
# gate is not free-running.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Leaf nets that clock the registers matching any of the patterns, each with its load count.
proc clock_leaves {patterns} {
  set leaves {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "CLOCK" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      dict set leaves [$net getName] [load_count $net]
    }
  }
  return $leaves
}

# Free sink slots under the fanout limit on the free-running leaves among them.
proc spare_slots {leaves} {
  set spare 0
  dict for {name count} $leaves {
    if {[clock_root [[block] findNet $name]] ne ""} { incr spare [expr {max(0, $::max_fanout - $count)}] }
  }
  return $spare
}

# Items {object x y} halved by place, along the wider spread each time, into the given number of groups.
proc split_by_place {items groups} {
  if {$groups <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set first [expr {$groups / 2}]
  set cut [expr {int(round([llength $items] * double($first) / $groups))}]
  return [concat [split_by_place [lrange $items 0 [expr {$cut - 1}]] $first] \
    [split_by_place [lrange $items $cut end] [expr {$groups - $first}]]]
}

# An unconnected output of a spare has no wire of its own to keep a way in free, so other nets can cover it and a
# metal-only ECO then finds no access. Obstructions over each such pin keep the router off it on the given layers;
# the caller takes them out again before the layout is saved.
# Open outputs of the matching cells, as instance and pin names. An open output can also sit alone on a net of its
# own, as the unused side of an ID tie pair does.
proc open_outputs {patterns} {
  set found {}
  foreach inst [[block] getInsts] {
    if {![llength [lmap pattern $patterns { expr {[string match $pattern [$inst getName]] ? 1 : [continue]} }]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} { continue }
      lappend found [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

proc keep_outputs_clear {{patterns {}} {layers {}} {margin 0.4} {only {}}} {
  if {![llength $patterns]} { return {} }
  set tech [[ord::get_db] getTech]
  set keepouts {}
  foreach pin [open_outputs $patterns] {
    if {[llength $only] && $pin ni $only} { continue }
    lassign $pin name pin_name
    set inst [[block] findInst $name]
    set iterm [$inst findITerm $pin_name]

    # Only the pin's own rectangles, and of those the ones clear of the cell's other signal pins: a tied input needs
    # room on Metal2 beside it for its via's landing.
    set transform [$inst getTransform]
    set others {}
    foreach other [$inst getITerms] {
      if {$other ne $iterm && [$other getSigType] eq "SIGNAL"} { lappend others [$other getBBox] }
    }
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        $transform apply $rect
        set clearance 1000000
        foreach box $others {
          set dx [expr {max(0, max([$box xMin] - [$rect xMax], [$rect xMin] - [$box xMax]))}]
          set dy [expr {max(0, max([$box yMin] - [$rect yMax], [$rect yMin] - [$box yMax]))}]
          set clearance [expr {min($clearance, max($dx, $dy))}]
        }
        lappend rects [list $clearance $rect]
      }
    }
    set clear [lmap item $rects { expr {[lindex $item 0] >= [dbu $margin] ? [lindex $item 1] : [continue]} }]
    if {![llength $clear]} { set clear [list [lindex [lsort -integer -index 0 $rects] end 1]] }
    foreach rect $clear {
      foreach layer $layers {
        lappend keepouts [odb::dbObstruction_create [block] [$tech findLayer $layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  puts "ROUTE [llength $keepouts] obstructions over unconnected outputs of $patterns on $layers"
  return $keepouts
}

# EARLY BRANCHES
# The builder balances the subtrees behind the clock gates against the free-running leaves only coarsely, and with
# many gates a few whole subtrees land well ahead of the rest. A gate whose earliest register sees the clock more
# than clock_early_bound ahead of the mean register arrival gets a buffer in front of its clock pin, and so does a
# free-running leaf buffer whose loads are all registers, unless the branch would then end later than the latest
# register. This is done on the global routes, after repair has sized the tree's cells.
# A flop, not a bank or a clock gate.
proc is_register {master} {
  return [expr {[$master isSequential] && [$master getName] ne $::sram_master && ![string match sg13g2_*lgcp_* [$master getName]]}]
}

proc register_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
        continue
      }
      if {[is_register $master]} { lappend sinks $iterm }
    }
  }
  return $sinks
}

proc delay_early_branches {} {
  global clock_early_bound clock_delay_cell clock_delay_estimate
  if {$clock_early_bound eq ""} { return }
  set mean [mean_clock_arrival clk slow]
  set branches {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set clock_pin [$inst findITerm CLK]
      if {[clock_root [$clock_pin getNet]] ne "clk"} { continue }
      lappend branches [list $clock_pin [register_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_root $net] ne "clk"} { continue }
      set flops [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]] ? $iterm : [continue]}
      }]
      if {[llength $flops] != [load_count $net]} { continue }
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      lappend branches [list $input $flops]
    }
  }
  set timed {}
  set latest ""
  foreach branch $branches {
    lassign $branch pin sinks
    if {![llength $sinks]} { continue }
    set arrivals [lmap iterm $sinks { clock_arrival [pin_name $iterm] slow }]
    lappend timed [list $pin [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    set latest [expr {$latest eq "" ? [lindex $timed end 3] : max($latest, [lindex $timed end 3])}]
  }
  set delayed 0
  foreach branch $timed {
    lassign $branch pin count earliest last
    if {$mean - $earliest <= $clock_early_bound || $last + $clock_delay_estimate > $latest} { continue }
    set name clock_delay_[incr delayed]
    set buffer [insert_buffer -load_pins [pin_name $pin] -buffer_cell $clock_delay_cell -buffer_name $name -net_name $name]
    if {[catch {$buffer getName}]} { set buffer [[block] findInst $buffer] }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { [$iterm getNet] setSigType CLOCK }
    }
    puts [format "ROUTE %s: %d registers from %.3f ns ahead of the mean, delayed" [pin_name $pin] $count \
      [expr {$mean - $earliest}]]
  }
  puts "ROUTE $delayed early clock branches delayed"
}
