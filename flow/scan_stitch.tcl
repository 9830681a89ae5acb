source [file join [file dirname [info script]] common.tcl]
open_stage [expr {$scan_stitch_start eq "" ? "global_place" : $scan_stitch_start}]

set db_block [block]
set scan_masters [dict values $scan_twins]

# HELD CELLS
# A listed cell leaves its global placement for a given point before the chains are stitched and the reset trees
# built, so that its wires to a pin stay short without placing the design again. Detailed placement legalizes it.
foreach {pattern point} $held_cells {
  set moved 0
  foreach inst [$db_block getInsts] {
    if {![string match $pattern [$inst getName]]} { continue }
    $inst setLocation {*}[lmap value $point { dbu $value }]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {!$moved} { error "no cell matches $pattern" }
  puts "PLACE $moved cells of $pattern moved to $point um"
}

# FLOPS BY CLOCK
set flops {}
foreach clock {clk ring_clk} {
  dict set flops $clock {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ni $scan_masters} { continue }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst [microns $x] [microns $y]]
  }
}
set clock_total [expr {[llength [dict get $flops clk]] + [llength [dict get $flops ring_clk]]}]
set scan_total [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
if {$clock_total != $scan_total} { error "$scan_total scan flops but $clock_total on clk and ring_clk" }

# The synchronizer wrappers name their first flop stage1; such a flop must not drive a scan output.
set first_stages {}
foreach cell [get_cells -quiet $synchronizer_first_stage] {
  dict set first_stages [[sta::sta_to_db_inst $cell] getName] 1
}
if {![dict size $first_stages]} { error "no synchronizer first stage matches $synchronizer_first_stage" }

# ORDER BY PLACE
# Each chain takes one band of rows, runs west along its lower half and back east along its upper half, so that it starts and ends near the test pins on the east edge.
proc snake {members} {
  set members [lsort -real -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set outward [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set back [lsort -real -index 1 [lrange $members $half end]]
  return [concat $outward $back]
}

proc split_bands {members count} {
  set members [lsort -real -index 2 $members]
  set bands {}
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [snake [lrange $members $first $last]]
  }
  return $bands
}

set chains [split_bands [dict get $flops clk] $scan_clk_chains]
lappend chains [snake [dict get $flops ring_clk]]

# STITCH
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    [$inst findITerm Q] connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the cells that drove only it.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} { return }
  set readers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $readers]} { return }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    foreach input $inputs { $input setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
}

# CHAIN ENDS
# A scan output is a plain output in functional mode, so it must show a known value after reset.
# A chain therefore ends on a flop with a reset that loads neither an SRAM's output nor a holding register.
set sram_capture_registers {*bank*_read*}

proc reset_tied {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} { return 1 }
  set net [$reset getNet]
  if {$net eq "NULL"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc good_end {inst} {
  global first_stages sram_capture_registers
  set name [$inst getName]
  if {[dict exists $first_stages $name]} { return 0 }
  if {[string match $sram_capture_registers $name]} { return 0 }
  return [expr {![reset_tied $inst]}]
}

set lengths {}
set index 0
foreach chain $chains {
  set members [lmap member $chain { lindex $member 0 }]
  set end_at [expr {[llength $members] - 1}]
  set pick $end_at
  while {![good_end [lindex $members $pick]]} { incr pick -1 }
  if {$pick != $end_at} {
    set members [lreplace $members $pick $pick [lindex $members $end_at]]
    set members [lreplace $members $end_at $end_at [lindex $chain $pick 0]]
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The scan output was tied low until now.
  set out_port [$db_block findBTerm "scan_out\[$index\]"]
  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tied ne "NULL"} { remove_unread $tied }

  lappend lengths [llength $members]
  incr index
}

set clk_lengths [lrange $lengths 0 end-1]
set longest [tcl::mathfunc::max {*}$clk_lengths]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
puts "SCAN chains: [join $lengths { }]"
if {$longest > $shortest * (1 + $scan_balance)} { error "clk chains differ by more than [expr {100 * $scan_balance}]%" }

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate, so it is buffered as its own tree before the rest.
repair_design_margins
set enable_net [[$db_block findBTerm scan_en] getNet]
puts "SCAN enable drives [llength [$enable_net getITerms]] pins at the port"

# RESET TREES
# A reset net with many flops gets a tree before timing repair, which would otherwise string buffers along it. In
# shift mode the test-mode multiplexer passes the reset pin straight to every flop, under a bound of one core period.
# The sinks are halved by place into groups, and each group gets a buffer at its centre. The upper levels span the
# band, so they take fewer loads.

# Buffers of one level, each at the centre of its group of items, and the items of the level above.
proc reset_tree_level {items level prefix {ceiling ""}} {
  set fanout [lindex $::reset_tree_fanout [expr {min($level, [llength $::reset_tree_fanout] - 1)}]]
  set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
  set master [[ord::get_db] findMaster [expr {$level == 0 ? $::reset_tree_leaf : $::reset_tree_buffer}]]
  set next {}
  set index 0
  foreach group [split_by_place $items $groups] {
    set name ${prefix}_${level}_$index
    set buffer [odb::dbInst_create [block] $master $name]
    set group_net [odb::dbNet_create [block] ${name}_net]
    [$buffer findITerm X] connect $group_net
    lappend ::reset_tree_made $buffer $group_net
    set x 0
    set y 0
    foreach item $group {
      lassign $item iterm item_x item_y
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $group_net
      set x [expr {$x + $item_x}]
      set y [expr {$y + $item_y}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$ceiling ne ""} { set y [expr {min($y, $ceiling)}] }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $next
}

# The flops of each SRAM channel and of the band get a subtree of their own, since a group that spans two channels
# would send its wire down one channel and up the other. The subtrees' roots then join in the band.
proc build_reset_tree {net prefix} {
  set field_bottom ""
  set bank_rights {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} { continue }
    set box [$inst getBBox]
    lappend bank_rights [$box xMax]
    if {$field_bottom eq "" || [$box yMin] < $field_bottom} { set field_bottom [$box yMin] }
  }
  set areas {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "RESET_B"} { continue }
    lassign [$iterm getAvgXY] found x y
    set area band
    if {$y > $field_bottom} { set area channel[llength [lmap right $bank_rights { expr {$x > $right ? 1 : [continue]} }]] }
    dict lappend areas $area [list $iterm $x $y]
  }

  set ::reset_tree_made {}
  set roots {}
  set depth 0
  dict for {area items} $areas {
    set level 0
    while {[llength $items] > 1} {
      set items [reset_tree_level $items $level ${prefix}_$area]
      incr level
    }
    lappend roots {*}$items
    set depth [expr {max($depth, $level)}]
  }
  set level [expr {[llength $::reset_tree_fanout] - 1}]
  while {[llength $roots] > 1} {
    set roots [reset_tree_level $roots $level ${prefix}_top [expr {$field_bottom - [dbu $::halo_south] * 2}]]
    incr level
    incr depth
  }
  lassign [lindex $roots 0] root x y
  $root connect $net
  if {$::reset_tree_fixed} {
    foreach {buffer group_net} $::reset_tree_made {
      $buffer setDoNotTouch 1
      $group_net setDoNotTouch 1
    }
  }
  # The driver moves to the root, so that the reset pin's wire to it is buffered once, by repair.
  set driver [[driver_of $net] getInst]
  $driver setLocation [expr {int($x)}] [expr {int($y)}]
  puts "RESET tree on [$net getName]: [expr {[llength $::reset_tree_made] / 2}] buffers, [dict size $areas] areas, $depth levels below [$driver getName]"
}

# The buffers that placement and repair put on a reset net are taken off first.
proc buffer_cone {net} {
  set buffers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      lappend buffers [$inst getName]
      if {$output eq "NULL"} { continue }
      lassign [buffer_cone $output] more count
      lappend buffers {*}$more
      incr sinks $count
    } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr sinks
    }
  }
  return [list $buffers $sinks]
}

if {$reset_tree_sinks > 0} {
  set roots {}
  foreach net [$db_block getNets] {
    set driver [driver_of $net]
    if {$driver eq ""} { continue }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master] || $master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} { continue }
    lassign [buffer_cone $net] buffers sinks
    if {$sinks >= $reset_tree_sinks} { lappend roots $driver $buffers }
  }
  if {![llength $roots]} { error "no reset net reaches $reset_tree_sinks flops" }
  set tree_count 0
  foreach {driver buffers} $roots {
    if {[llength $buffers]} { remove_buffers {*}$buffers }
    build_reset_tree [$driver getNet] reset_tree_$tree_count
    incr tree_count
  }
}

global_connect
report_timing_summary scan_stitch
check_design scan_stitch

save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
