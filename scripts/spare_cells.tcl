source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(CHECK_DB)
set before_tree [expr {[info exists ::env(SPARE_BEFORE_TREE)] && $::env(SPARE_BEFORE_TREE)}]

set db_block [block]
set scan_masters [dict values $scan_twins]
set tie_master [lindex $tie_low 0]
set failed 0

proc verdict {good text} {
  puts "[expr {$good ? "PASS" : "FAIL"}] $text"
  if {!$good} { incr ::failed }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc inputs_of {inst} {
  return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} ? $iterm : [continue]} }]
}

# The net above this one through buffers and inverters, and whether the signal is inverted on the way.
proc signal_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list $net $inverted] }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list $net $inverted]
    }
    set net [[lindex [inputs_of [$driver getInst]] 0] getNet]
  }
  error "no root above [$net getName]"
}

proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $::tie_master}]
}

# EXPECTED CELLS
# The stage names each cluster's cells in the order of its mix, and its tie cells apart.
set expected {}
set cluster_mix {}
foreach {cluster mix_name patterns count} $spare_clusters {
  for {set part 0} {$part < $count} {incr part} {
    set name [expr {$count > 1 ? "${cluster}_$part" : $cluster}]
    dict set cluster_mix $name [dict get $spare_mixes $mix_name]
    set index 0
    foreach {master number} [dict get $spare_mixes $mix_name] {
      for {set copy 0} {$copy < $number} {incr copy} {
        dict set expected spare_${name}_$index [list $name $master]
        incr index
      }
    }
  }
}

set spares {}
set ties {}
set unknown {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} { continue }
  if {[dict exists $expected $name]} {
    dict set spares $name $inst
  } elseif {[regexp {^spare_(.+)_tie_\d+$} $name -> cluster] && [dict exists $cluster_mix $cluster]} {
    dict set ties $name $inst
  } else {
    lappend unknown $name
  }
}

# PRESENCE BY TYPE AND CLUSTER
set missing {}
set resized {}
set counts {}
dict for {name entry} $expected {
  lassign $entry cluster master
  if {![dict exists $spares $name]} {
    lappend missing $name
    continue
  }
  set inst [dict get $spares $name]
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name is [[$inst getMaster] getName]"
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend missing "$name (unplaced)"
    continue
  }
  dict incr counts $cluster,$master
}
verdict [expr {![llength $missing]}] "spares present: [dict size $spares] of [dict size $expected] [join [lrange $missing 0 4] {, }]"
verdict [expr {![llength $resized]}] "spares keep their masters [join [lrange $resized 0 4] {, }]"
verdict [expr {![llength $unknown]}] "no spare outside the settings [join [lrange $unknown 0 4] {, }]"

# CONNECTIONS
# A logic spare has every input on a tie-low cell and its output open. A spare flop has D tied, its clock on a
# free-running clk leaf, its reset on the tree of the core reset, its scan enable on scan_en and its scan pins on a
# chain. Tie nets carry spares alone.
set reset_votes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} { continue }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { continue }
  dict incr reset_votes [[lindex [signal_root [$reset getNet]] 0] getName]
}
set core_reset [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_votes] 0]
set enable_net [[$db_block findBTerm scan_en] getNet]

# Chains are traced from each scan input port through buffers, delay cells and inverter pairs, which repair puts on
# scan paths.
proc scan_readers {net} {
  set readers {}
  set pending [list $net 0]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        if {!$inverted} { lappend readers $inst }
        continue
      }
      if {[string match sg13g2_inv_* $master]} {
        set flip 1
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set flip 0
      } else {
        continue
      }
      set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }] 0]
      if {$output ne "NULL"} { lappend pending $output [expr {$inverted ^ $flip}] }
    }
  }
  return $readers
}

set on_chain {}
for {set chain 0} {[$db_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {$net ne "NULL" && $length < 100000} {
    set readers [scan_readers $net]
    if {[llength $readers] != 1} { break }
    set flop [lindex $readers 0]
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
}

set bad {}
set tie_nets {}
dict for {name inst} $spares {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend bad "$name [[$iterm getMTerm] getName] unconnected" }
  }
  if {$master ne $spare_flop} {
    foreach iterm [inputs_of $inst] {
      if {![tied_low $iterm]} {
        lappend bad "$name [[$iterm getMTerm] getName] not on a tie cell"
      } else {
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { lappend bad "$name [[$iterm getMTerm] getName] drives [$net getName]" }
    }
    if {![$inst isDoNotTouch]} { lappend bad "$name is not dont_touch" }
    continue
  }

  set data [$inst findITerm D]
  if {![tied_low $data]} {
    lappend bad "$name D not on a tie cell"
  } else {
    dict set tie_nets [[$data getNet] getName] [$data getNet]
  }
  # Before the tree is built a spare flop hangs on the clk port's own net.
  set clock [[$inst findITerm CLK] getNet]
  if {$before_tree} {
    if {$clock eq "NULL" || [lmap bterm [$clock getBTerms] { $bterm getName }] ne "clk"} { lappend bad "$name CLK not on the clk port's net" }
  } elseif {$clock eq "NULL" || [clock_root $clock] ne "clk" || [$clock getBTerms] ne ""} {
    lappend bad "$name CLK not on a free-running clk leaf"
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || [signal_root $reset] ne [list [$db_block findNet $core_reset] 0]} {
    lappend bad "$name RESET_B not on the core reset $core_reset"
  } elseif {$reset_tree_sinks > 0 && ![string match reset_tree_* [[[driver_of $reset] getInst] getName]]} {
    lappend bad "$name RESET_B not on a reset tree leaf"
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [signal_root $enable] ne [list $enable_net 0]} { lappend bad "$name SCE not on scan_en" }
  if {![dict exists $on_chain $name]} { lappend bad "$name is on no scan chain" }
  if {[$inst isDoNotTouch]} { lappend bad "$name is dont_touch, which stops the tree builder" }
}
dict for {name net} $tie_nets {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set others [lmap iterm $loads { expr {[dict exists $spares [[$iterm getInst] getName]] ? [continue] : [pin_name $iterm]} }]
  if {[llength $others]} { lappend bad "tie net $name also drives [join [lrange $others 0 2] {, }]" }
  if {[llength $loads] > $tie_fanout} { lappend bad "tie net $name has [llength $loads] loads" }
  if {![$net isDoNotTouch] || ![[[driver_of $net] getInst] isDoNotTouch]} { lappend bad "tie net $name or its cell is not dont_touch" }
}
set chained [llength [lmap name [dict keys $spares] { expr {[dict exists $on_chain $name] ? 1 : [continue]} }]]
verdict [expr {![llength $bad]}] "spares unconnected but for ties, clock, reset and scan: [dict size $tie_nets] tie nets, core reset $core_reset, $chained spare flops on chains [join [lrange $bad 0 5] {; }]"

# CLUSTERS
# A cluster is full while it holds every type of its mix. Its place is the mean of its cells.
set centres {}
set full {}
set spread_bad {}
dict for {cluster mix} $cluster_mix {
  set xs {}
  set ys {}
  dict for {name inst} $spares {
    if {[lindex [dict get $expected $name] 0] ne $cluster} { continue }
    lassign [$inst getLocation] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  if {![llength $xs]} { continue }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set centres $cluster [list $x $y]
  set span [tcl::mathfunc::max {*}[lmap cell_x $xs cell_y $ys { expr {abs($cell_x - $x) + abs($cell_y - $y)} }]]
  if {$span > $spare_cluster_span} { lappend spread_bad [format "%s %.0f um" $cluster $span] }
  set types [llength [lmap {master number} $mix { expr {[dict exists $counts $cluster,$master] ? 1 : [continue]} }]]
  if {$types == [llength $mix] / 2} { lappend full $cluster }
  set line [format "cluster %-11s at %7.1f %7.1f, cells within %.0f um:" $cluster $x $y $span]
  foreach {master number} $mix {
    append line " [string map {sg13g2_ {}} $master] [expr {[dict exists $counts $cluster,$master] ? [dict get $counts $cluster,$master] : 0}]/$number"
  }
  puts $line
}
verdict [expr {![llength $spread_bad]}] "every cluster within $spare_cluster_span um of its centre [join $spread_bad {, }]"
verdict [expr {[llength $full] == [dict size $cluster_mix]}] "full clusters: [llength $full] of [dict size $cluster_mix]"

set totals {}
dict for {key number} $counts {
  dict incr totals [lindex [split $key ,] 1] $number
}
puts "spares by type: [join [lmap {master number} [lsort -stride 2 $totals] { format %s=%d [string map {sg13g2_ {}} $master] $number }] {, }]"

# REACH
# Each group's registers against the nearest full cluster, in Manhattan distance.
set reach_bad {}
foreach {group patterns} $spare_reach_groups {
  set distances {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match spare_* [$inst getName]]} { continue }
    if {![matches [plain_name $inst] $patterns]} { continue }
    lassign [$inst getLocation] x y
    set best ""
    foreach cluster $full {
      lassign [dict get $centres $cluster] centre_x centre_y
      set distance [expr {abs([microns $x] - $centre_x) + abs([microns $y] - $centre_y)}]
      if {$best eq "" || $distance < $best} { set best $distance }
    }
    if {$best ne ""} { lappend distances $best }
  }
  if {![llength $distances]} {
    lappend reach_bad "$group has no register or no full cluster"
    continue
  }
  set distances [lsort -real $distances]
  set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
  puts [format "group %-13s %4d registers, nearest full cluster %.0f um on average, %.0f um at 90%%, %.0f um at most" $group \
    [llength $distances] $mean [lindex $distances [expr {int(0.9 * ([llength $distances] - 1))}]] [lindex $distances end]]
  if {$mean > $spare_reach} { lappend reach_bad [format "%s %.0f um" $group $mean] }
}
verdict [expr {![llength $reach_bad]}] "every group within $spare_reach um of a full cluster on average [join $reach_bad {, }]"

# ID TIE PAIRS
set pairs {}
foreach inst [$db_block getInsts] {
  if {[regexp {^(.*)\.g_bit\[(\d+)\]\.u_(high|low)$} [plain_name $inst] -> wrapper bit side] && $wrapper eq $id_tie_wrapper} {
    dict set pairs $bit $side $inst
  }
}
if {![dict size $pairs]} {
  puts "ID tie pairs: none under $id_tie_wrapper in this layout"
} else {
  set bad {}
  foreach bit [lsort -integer [dict keys $pairs]] {
    if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
      lappend bad "bit $bit has one tie cell"
      continue
    }
    set high [dict get $pairs $bit high]
    set low [dict get $pairs $bit low]
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
      lappend bad "bit $bit not in adjacent sites"
    }
    set used 0
    foreach inst [list $high $low] {
      if {![$inst isDoNotTouch]} { lappend bad "bit $bit [plain_name $inst] not dont_touch" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} { incr used }
      }
    }
    if {$used != 1} { lappend bad "bit $bit drives loads from $used tie cells" }
  }
  verdict [expr {![llength $bad]}] "ID tie pairs: [dict size $pairs] adjacent with one output open [join [lrange $bad 0 4] {; }]"
}

# AREA
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set placed 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr placed
    }
  }
}
set core [$db_block getCoreArea]
set free [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]] - $macro_area}]
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  set free [expr {$free - [microns [$box dx]] * [microns [$box dy]]}]
}
puts [format "cells: %d placed without spares (%.0f um2), %d spares and ties (%.0f um2), utilization %.1f%% with spares, %.1f%% without" \
  $placed $cell_area [expr {[dict size $spares] + [dict size $ties]}] $spare_area [expr {100 * ($cell_area + $spare_area) / $free}] [expr {100 * $cell_area / $free}]]

if {$failed} { error "$failed spare cell checks failed" }
