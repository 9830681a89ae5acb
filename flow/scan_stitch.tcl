source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set db_block [block]
set scan_masters [dict values $scan_twins]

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
repair_design
set enable_net [[$db_block findBTerm scan_en] getNet]
puts "SCAN enable drives [llength [$enable_net getITerms]] pins at the port"

global_connect
report_timing_summary scan_stitch
check_design scan_stitch

save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
