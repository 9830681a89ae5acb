source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set db_block [block]
set scan_masters [dict values $scan_twins]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

# Instance names carry the escapes of the netlist, so patterns match the plain name.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc registers_of {patterns} {
  set items {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_masters || ![matches [plain_name $inst] $patterns]} { continue }
    lassign [$inst getLocation] x y
    lappend items [list $inst [microns $x] [microns $y]]
  }
  return $items
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# CORE RESET
# The spare flops take the reset net that most flops reach through buffers, so that the reset tree of scan
# stitching counts them among its sinks.
proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "no root above [$net getName]"
}

set reset_votes {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} { continue }
  dict incr reset_votes [[buffer_root [$reset getNet]] getName]
}
if {![dict size $reset_votes]} { error "no scan flop has a reset" }
set reset_net [$db_block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $reset_votes] 0]]
puts "SPARES core reset [$reset_net getName] ([dict get $reset_votes [$reset_net getName]] flops)"
set clock_net [[$db_block findBTerm clk] getNet]

# SCAN ENABLE
# Placement built the enable's tree from buffers and inverters, so only its nets of the port's polarity qualify.
set enable_nets {}
set pending [list [[$db_block findBTerm scan_en] getNet] 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  if {!$inverted} { lappend enable_nets $net }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { continue }
    set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }] 0]
    if {$output ne "NULL"} { lappend pending $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}] }
  }
}

proc nearest_enable {x y} {
  set best ""
  foreach net $::enable_nets {
    if {[load_count $net] >= $::max_fanout} { continue }
    set driver [driver_of $net]
    if {$driver eq ""} {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found net_x net_y
    } else {
      lassign [[$driver getInst] getLocation] net_x net_y
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [expr {$best eq "" ? [lindex $::enable_nets 0] : [lindex $best 1]}]
}

# FREE SPACE
# Row area and placed cell area are binned over the core. Placement blockages take their area from the rows.
set core [$db_block getCoreArea]
set bin [dbu $spare_bin]
set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set lines [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
set capacity [lrepeat $lines [lrepeat $columns 0.0]]
set occupied [lrepeat $lines [lrepeat $columns 0.0]]

proc spread_area {grid_name box sign} {
  upvar 1 $grid_name grid
  global bin columns lines core
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x1 <= $x0 || $y1 <= $y0} { return }
  for {set row [expr {($y0 - [$core yMin]) / $bin}]} {$row < $lines && [$core yMin] + $row * $bin < $y1} {incr row} {
    set bottom [expr {[$core yMin] + $row * $bin}]
    set height [expr {min($y1, $bottom + $bin) - max($y0, $bottom)}]
    for {set column [expr {($x0 - [$core xMin]) / $bin}]} {$column < $columns && [$core xMin] + $column * $bin < $x1} {incr column} {
      set left [expr {[$core xMin] + $column * $bin}]
      set width [expr {min($x1, $left + $bin) - max($x0, $left)}]
      lset grid $row $column [expr {[lindex $grid $row $column] + $sign * [microns $width] * [microns $height]}]
    }
  }
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

foreach row [$db_block getRows] {
  spread_area capacity [box_of [$row getBBox]] 1
}
foreach blockage [$db_block getBlockages] {
  spread_area capacity [box_of [$blockage getBBox]] -1
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
  spread_area occupied [box_of [$inst getBBox]] 1
}

# Summed-area tables give any window's totals at once.
proc summed {grid} {
  set table [list [lrepeat [expr {[llength [lindex $grid 0]] + 1}] 0.0]]
  foreach line $grid {
    set above [lindex $table end]
    set running 0.0
    set next {0.0}
    set column 0
    foreach value $line {
      set running [expr {$running + $value}]
      lappend next [expr {$running + [lindex $above [incr column]]}]
    }
    lappend table $next
  }
  return $table
}

proc window_sum {table row column size} {
  set top [expr {$row + $size}]
  set right [expr {$column + $size}]
  return [expr {[lindex $table $top $right] - [lindex $table $row $right] - [lindex $table $top $column] + [lindex $table $row $column]}]
}

# The nearest window that takes the cluster, or the least filled one within the search radius when none does.
proc find_window {centre_x centre_y area} {
  global bin columns lines core capacity occupied spare_window_share spare_window_density spare_search_radius
  set capacity_table [summed $capacity]
  set occupied_table [summed $occupied]
  set size [expr {int(ceil(sqrt($area / $spare_window_share) / [microns $bin]))}]
  set reach [expr {int(ceil($spare_search_radius / [microns $bin]))}]
  set centre_column [expr {int(([dbu $centre_x] - [$core xMin]) / $bin) - $size / 2}]
  set centre_row [expr {int(([dbu $centre_y] - [$core yMin]) / $bin) - $size / 2}]
  set full [expr {$size * $size * [microns $bin] * [microns $bin]}]
  set best ""
  set fallback ""
  for {set row [expr {max(0, $centre_row - $reach)}]} {$row <= min($lines - $size, $centre_row + $reach)} {incr row} {
    for {set column [expr {max(0, $centre_column - $reach)}]} {$column <= min($columns - $size, $centre_column + $reach)} {incr column} {
      set distance [expr {hypot($column - $centre_column, $row - $centre_row) * [microns $bin]}]
      if {$distance > $spare_search_radius} { continue }
      set rows_area [window_sum $capacity_table $row $column $size]
      if {$rows_area < 0.9 * $full} { continue }
      set density [expr {([window_sum $occupied_table $row $column $size] + $area) / $rows_area}]
      set candidate [list $distance $row $column $size $density]
      if {$density <= $spare_window_density && ($best eq "" || $distance < [lindex $best 0])} { set best $candidate }
      if {$fallback eq "" || $density < [lindex $fallback 4]} { set fallback $candidate }
    }
  }
  if {$best ne ""} { return $best }
  if {$fallback eq ""} { error "no rows within $spare_search_radius um of $centre_x $centre_y" }
  return $fallback
}

# CLUSTERS
# Every input of a logic spare and the D pin of a spare flop is tied low, at most tie_fanout pins to a tie cell.
# The logic spares, the tie cells and their nets are kept by dont_touch. The spare flops must stay free for the
# tree builder, so they are clocked from clk and reset from the core reset like the flops around them.
proc make_cluster {name mix} {
  global db_block tie_master tie_pin tie_fanout spare_flop clock_net reset_net
  set cells {}
  set index 0
  foreach {master_name count} $mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $db_block $master spare_${name}_$index]
      incr index
    }
  }

  set order {}
  set ties {}
  set tied {}
  set pins {}
  foreach inst $cells {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND CLOCK} ? $iterm : [continue]} }]
    if {[[$inst getMaster] getName] eq $spare_flop} { set inputs [list [$inst findITerm D]] }
    foreach iterm $inputs {
      if {[llength $pins] == $tie_fanout} {
        lappend tied $pins
        set pins {}
      }
      lappend pins $iterm
    }
  }
  lappend tied $pins
  set tie_index 0
  foreach group $tied {
    set tie [odb::dbInst_create $db_block $tie_master spare_${name}_tie_$tie_index]
    set net [odb::dbNet_create $db_block spare_${name}_low_$tie_index]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm $group { $iterm connect $net }
    lappend ties $tie $net
    lappend order $tie
    foreach iterm $group {
      if {[$iterm getInst] ni $order} { lappend order [$iterm getInst] }
    }
    incr tie_index
  }

  foreach inst $cells {
    if {[[$inst getMaster] getName] ne $spare_flop} { continue }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect $reset_net
    set scan_net [odb::dbNet_create $db_block [$inst getName]_scan]
    [$inst findITerm Q] connect $scan_net
    [$inst findITerm SCD] connect $scan_net
  }
  return [list $cells $ties $order]
}

# The cluster's cells are shared out over the rows of its window, ties next to their pins, and spread evenly along
# each row. Detailed placement legalizes them with the rest.
proc arrange {order row column size} {
  global db_block core bin
  set left [expr {[$core xMin] + $column * $bin}]
  set bottom [expr {[$core yMin] + $row * $bin}]
  set right [expr {$left + $size * $bin}]
  set top [expr {$bottom + $size * $bin}]
  set segments {}
  foreach db_row [$db_block getRows] {
    set box [$db_row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top || [$box xMax] <= $left || [$box xMin] >= $right} { continue }
    lappend segments [list [$box yMin] [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}] $db_row]
  }
  set segments [lsort -integer -index 0 $segments]
  set length 0
  foreach segment $segments { incr length [expr {[lindex $segment 2] - [lindex $segment 1]}] }
  set width 0
  foreach inst $order { incr width [[$inst getMaster] getWidth] }

  for {set share [expr {double($width) / $length}]} {$share <= 1.0} {set share [expr {$share + 0.05}]} {
    set shares {}
    set left_over $order
    foreach segment $segments {
      set room [expr {$share * ([lindex $segment 2] - [lindex $segment 1])}]
      set taken {}
      set used 0
      while {[llength $left_over] && $used + [[[lindex $left_over 0] getMaster] getWidth] <= $room} {
        set left_over [lassign $left_over inst]
        lappend taken $inst
        incr used [[$inst getMaster] getWidth]
      }
      lappend shares [list $segment $taken $used]
    }
    if {![llength $left_over]} { break }
  }
  if {[llength $left_over]} { error "the window's rows cannot take the cluster" }

  foreach entry $shares {
    lassign $entry segment taken used
    if {![llength $taken]} { continue }
    lassign $segment y x end db_row
    set site [[$db_row getSite] getWidth]
    set origin [[$db_row getBBox] xMin]
    set gap [expr {($end - $x - $used) / [llength $taken]}]
    set x [expr {$x + $gap / 2}]
    foreach inst $taken {
      set snapped [expr {$origin + (($x - $origin) / $site) * $site}]
      $inst setOrient [$db_row getOrient]
      $inst setLocation $snapped $y
      $inst setPlacementStatus PLACED
      set x [expr {$snapped + [[$inst getMaster] getWidth] + $gap}]
    }
  }
}

set report [open [report_file spares.rpt] w]
set cell_total 0
set tie_total 0
foreach {cluster mix_name patterns count} $spare_clusters {
  set mix [dict get $spare_mixes $mix_name]
  set registers [registers_of $patterns]
  if {[llength $registers] < $count} { error "cluster $cluster: [llength $registers] registers match $patterns" }
  set part 0
  foreach group [split_by_place $registers $count] {
    set name [expr {$count > 1 ? "${cluster}_$part" : $cluster}]
    incr part
    set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]

    lassign [make_cluster $name $mix] cells ties order
    set area 0.0
    foreach inst $order { set area [expr {$area + [master_area [$inst getMaster]]}] }
    lassign [find_window $x $y $area] distance row column size density
    arrange $order $row $column $size
    foreach inst $order { spread_area occupied [box_of [$inst getBBox]] 1 }
    foreach inst $cells {
      if {[[$inst getMaster] getName] eq $spare_flop} { [$inst findITerm SCE] connect [nearest_enable {*}[$inst getLocation]] }
    }

    foreach inst [concat $cells [dict keys $ties]] {
      if {[[$inst getMaster] getName] ne $spare_flop} { $inst setDoNotTouch 1 }
    }
    dict for {tie net} $ties { $net setDoNotTouch 1 }

    set window_x [expr {[microns [$core xMin]] + ($column + $size / 2.0) * $spare_bin}]
    set window_y [expr {[microns [$core yMin]] + ($row + $size / 2.0) * $spare_bin}]
    set line [format "cluster %s %s: %d cells, %d ties, %.0f um2, registers at %.1f %.1f, window %.0f um at %.1f %.1f, %.0f um off, %.0f%% filled" \
      $name $mix_name [llength $cells] [dict size $ties] $area $x $y [expr {$size * $spare_bin}] $window_x $window_y $distance [expr {100 * $density}]]
    puts $report $line
    puts "SPARES $line"
    incr cell_total [llength $cells]
    incr tie_total [dict size $ties]
  }
}
close $report
puts "SPARES $cell_total spare cells and $tie_total tie cells in [expr {[llength $spare_clusters] / 4}] cluster groups"

# ID TIE PAIRS
# Each pair is locked in adjacent sites of the row nearest the gate that reads its bit, clear of keep-outs, macros and
# the pairs before it, so that detailed placement cannot part them. The bit's net then stays a short wire below the
# upper layers, which a metal-only change can move from one cell of the pair to the other.
set taken {}
foreach blockage [$db_block getBlockages] {
  if {![$blockage isSoft]} { lappend taken [box_of [$blockage getBBox]] }
}
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { lappend taken [box_of [$inst getBBox]] }
}

proc taken_overlap {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box left bottom right top
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} { return 1 }
  }
  return 0
}

proc place_pair {high low x y} {
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set rows [lsort -integer -index 0 [lmap db_row [[block] getRows] {
    list [expr {abs([[$db_row getBBox] yMin] - $y)}] $db_row
  }]]
  foreach entry [lrange $rows 0 20] {
    set db_row [lindex $entry 1]
    set box [$db_row getBBox]
    set site [[$db_row getSite] getWidth]
    set start [expr {[$box xMin] + (max(0, min($x, [$box xMax] - $width) - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} { continue }
        if {[taken_overlap $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]} { continue }
        foreach inst [list $high $low] offset [list 0 [[$high getMaster] getWidth]] {
          $inst setOrient [$db_row getOrient]
          $inst setLocation [expr {$candidate + $offset}] [$box yMin]
          $inst setPlacementStatus LOCKED
        }
        lappend ::taken [list $candidate [$box yMin] [expr {$candidate + $width}] [$box yMax]]
        return
      }
    }
  }
  error "no free sites for [plain_name $high] and [plain_name $low]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set pairs {}
foreach inst [$db_block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^(.*)\.g_bit\[(\d+)\]\.u_(high|low)$} $name -> wrapper bit side] && $wrapper eq $id_tie_wrapper} {
    dict set pairs $bit $side $inst
  } elseif {[string match $id_tie_wrapper.* $name]} {
    error "$name is neither tie cell of an ID bit"
  }
}
if {![dict size $pairs]} {
  puts "SPARES no ID tie pairs under $id_tie_wrapper in this netlist"
}
set findings {}
foreach bit [lsort -integer [dict keys $pairs]] {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    lappend findings "ID bit $bit has [dict keys [dict get $pairs $bit]] alone"
    continue
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  if {[[$high getMaster] getName] ne [lindex $tie_high 0] || [[$low getMaster] getName] ne [lindex $tie_low 0]} {
    lappend findings "ID bit $bit is not a [lindex $tie_high 0] beside a [lindex $tie_low 0]"
    continue
  }
  set used 0
  foreach inst [list $high $low] {
    set net [output_net $inst]
    if {$net ne "NULL" && [load_count $net]} { incr used }
  }
  if {$used != 1} {
    lappend findings "ID bit $bit drives loads from $used of its two tie cells"
    continue
  }
  set xs {}
  set ys {}
  foreach inst [list $high $low] {
    set net [output_net $inst]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
  }
  set aim_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set aim_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  place_pair $high $low $aim_x $aim_y
  lassign [$high getLocation] pair_x pair_y
  if {abs($pair_x - $aim_x) + abs($pair_y - $aim_y) > [dbu $id_tie_reach]} {
    lappend findings "ID bit $bit: its tie cells stand more than $id_tie_reach um from the gate that reads it"
  }
  foreach inst [list $high $low] {
    $inst setDoNotTouch 1
    set net [output_net $inst]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || [$high_box xMax] != [$low_box xMin]} {
    lappend findings "ID bit $bit: its tie cells are not in adjacent sites"
  }
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "broken ID tie pairs: [llength $findings]"
}
if {[dict size $pairs]} { puts "SPARES [dict size $pairs] ID tie pairs locked in adjacent sites" }

global_connect
report_timing_summary spares
check_design spares

save_stage spares
