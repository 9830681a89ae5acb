source [file join [file dirname [info script]] common.tcl]
read_libraries $corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints

set eco_name $::env(ECO_NAME)
set db_block [block]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set scan_masters [dict values $scan_twins]
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set inverter_masters sg13g2_inv_*

# START STATE
# Fill is taken out first and placed again at the end, so it is counted apart from the cells.
remove_fillers

# A net is wired again when one of its pins moves, turns or changes cell.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [pin_name $iterm] {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc signal_nets {} {
  return [lmap net [[block] getNets] { expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net} }]
}

set start_places {}
foreach inst [$db_block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [signal_nets] {
  dict set start_nets [$net getName] [net_signature $net]
}
set wired_nets $start_nets

# Nets whose pins changed or moved since their wires were last made.
proc changed_nets {} {
  set changed {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $::wired_nets $name] || [dict get $::wired_nets $name] ne [net_signature $net]} { lappend changed $net }
  }
  return $changed
}

proc clear_wires {} {
  set count 0
  foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    dict set ::wired_nets [$net getName] [net_signature $net]
  }
  return $count
}

# EDITS
set new_cells {}
set new_flops {}
set reconnections {}

proc eco_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [block] $name] }
  return $net
}

proc eco_cell {master name pins} {
  set master_cell [[ord::get_db] findMaster $master]
  if {$master_cell eq "NULL"} { error "eco_cell $name: no master $master" }
  if {[[block] findInst $name] ne "NULL"} { error "eco_cell $name: the instance exists" }
  set inst [odb::dbInst_create [block] $master_cell $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_cell $name: $master has no pin $pin" }
    $iterm connect [eco_net $net]
  }
  lappend ::new_cells $inst
  return $inst
}

proc eco_reconnect {name pin net} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "eco_reconnect: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} { error "eco_reconnect: $name/$pin is no input" }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
  lappend ::reconnections [list $name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] $net]
}

# The clock, scan input and scan enable are the stage's own, and are joined once the flop has a place.
proc eco_flop {master name pins} {
  foreach pin {CLK SCD SCE} {
    if {[dict exists $pins $pin]} { error "eco_flop $name: $pin is connected by the stage" }
  }
  foreach pin {D RESET_B} {
    if {![dict exists $pins $pin]} { error "eco_flop $name: no $pin given" }
  }
  if {$master ni $::scan_masters} { error "eco_flop $name: $master is no scan flop" }
  if {![dict exists $pins Q]} { dict set pins Q ${name}_q }
  set inst [eco_cell $master $name $pins]
  lappend ::new_flops $inst
  return $inst
}

global_route -start_incremental
# A new cell may be tied to an existing instance, next to which it is placed instead of at the mean of its nets.
set anchors [dict create]
proc eco_near {name anchor} {
  if {[[block] findInst $anchor] eq "NULL"} { error "eco_near $name: no instance $anchor" }
  dict set ::anchors $name $anchor
}

source $::env(ECO_EDITS)
puts "ECO $eco_name edits: [llength $new_cells] cells, [llength $new_flops] flops, [llength $reconnections] pins moved"
if {![llength $new_cells] && ![llength $reconnections]} { error "$::env(ECO_EDITS) makes no change" }

# PLACES
# Each new cell aims at the mean of its nets' placed pins, one point a net. Cells that touch only new cells follow
# in later passes. A flop's reset is left out, since it moves to a branch near the flop.
proc net_point {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skip || [$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set waiting $new_cells
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set points {}
    if {[dict exists $::anchors [$inst getName]]} {
      lassign [[[block] findInst [dict get $::anchors [$inst getName]]] getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { continue }
      if {$inst in $::new_flops && [[$iterm getMTerm] getName] eq "RESET_B"} { continue }
      set point [net_point $net $inst]
      if {$point ne ""} { lappend points $point }
    }
    if {![llength $points]} {
      lappend left $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $waiting]} { error "no connected pin places [join [lmap inst $left { $inst getName }]]" }
  set waiting $left
}

proc distance_to {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Nets of a repeater tree, each with its polarity. Repair built the scan enable and reset trees partly from
# inverters.
proc repeater_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match $::inverter_masters $master]} { return 1 }
  if {[llength [lmap pattern $::buffer_masters { expr {[string match $pattern $master] ? 1 : [continue]} }]]} { return 0 }
  return ""
}

proc repeater_tree {net} {
  set tree [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    lassign [lindex $tree $index] tree_net inverted
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set flip [repeater_kind $inst]
      if {$flip eq ""} { continue }
      foreach output [$inst getITerms] {
        set output_net [$output getNet]
        if {![$output isOutputSignal] || $output_net eq "NULL" || [dict exists $seen [$output_net getName]]} { continue }
        dict set seen [$output_net getName] 1
        lappend tree [list $output_net [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $tree
}

# Nets downstream of this one that carry the same signal.
proc buffer_tree {net} {
  return [lmap entry [repeater_tree $net] { expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]} }]
}

# Every net of the repeater tree that this net belongs to, with its polarity.
proc same_signal {net} {
  set inverted 0
  set root $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $root]
    if {$driver eq "" || [set flip [repeater_kind [$driver getInst]]] eq ""} { break }
    set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { break }
    set root [[lindex $inputs 0] getNet]
    set inverted [expr {$inverted ^ $flip}]
  }
  return [lmap entry [repeater_tree $root] { expr {[lindex $entry 1] == $inverted ? [lindex $entry 0] : [continue]} }]
}

# The nearest of the nets with a free slot, or the first net when none has one.
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $::max_fanout} { continue }
    set distance [distance_to $net $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return [expr {$best eq "" ? [lindex $nets 0] : [lindex $best 1]}]
}

# CLOCK LEAVES
# A new flop joins the nearest free-running leaf on clk with a free slot. Leaves that also clock an SRAM gate are
# passed over, since their arrival was fitted to the banks.
proc free_leaves {} {
  set leaves {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [clock_root $net] ne "clk" || [load_count $net] >= $::max_fanout} { continue }
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getMaster] : [continue]} }]
    if {![llength $sinks]} { continue }
    if {[llength [lmap master $sinks { expr {[$master getName] in $::scan_masters ? [continue] : 1} }]]} { continue }
    lappend leaves $net
  }
  return $leaves
}

# SCAN CHAINS
# Chains are traced from each scan input port through buffers, and hold cells, to the scan output port.
proc scan_readers {net} {
  set flops {}
  foreach tree_net [buffer_tree $net] {
    foreach iterm [$tree_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend flops [$iterm getInst] }
    }
  }
  return $flops
}

proc trace_chains {} {
  set chains {}
  for {set index 0} {[[block] findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {1} {
      set readers [scan_readers $net]
      if {[llength $readers] > 1} { error "scan chain $index forks after [[lindex $members end] getName]" }
      if {![llength $readers]} { break }
      set flop [lindex $readers 0]
      lappend members $flop
      if {[llength $members] > 100000} { error "scan chain $index loops" }
      set net [[$flop findITerm Q] getNet]
    }
    lappend chains [list [clock_root [[[lindex $members 0] findITerm CLK] getNet]] $members]
  }
  return $chains
}

set chains [trace_chains]
puts "ECO scan chains: [join [lmap chain $chains { llength [lindex $chain 1] }] { }]"

# A flop goes between the neighbours that it lengthens the chain least for, on a clk chain that stays within the
# balance limit. It never follows a synchronizer's first stage.
proc stitch_flop {flop} {
  global chains scan_balance synchronizer_first_stage
  lassign [$flop getLocation] x y
  set best ""
  set index 0
  foreach chain $chains {
    lassign $chain root members
    set lengths [lmap other $chains { expr {[lindex $other 0] eq "clk" ? [llength [lindex $other 1]] : 0} }]
    lset lengths $index [expr {[llength $members] + 1}]
    set lengths [lsearch -all -inline -not $lengths 0]
    if {$root ne "clk" || [tcl::mathfunc::max {*}$lengths] > [tcl::mathfunc::min {*}$lengths] * (1 + $scan_balance)} {
      incr index
      continue
    }
    for {set position 1} {$position < [llength $members]} {incr position} {
      set before [lindex $members [expr {$position - 1}]]
      set after [lindex $members $position]
      if {[string match $synchronizer_first_stage [$before getName]]} { continue }
      lassign [$before getLocation] before_x before_y
      lassign [$after getLocation] after_x after_y
      set cost [expr {abs($x - $before_x) + abs($y - $before_y) + abs($x - $after_x) + abs($y - $after_y) - abs($after_x - $before_x) - abs($after_y - $before_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $position] }
    }
    incr index
  }
  if {$best eq ""} { error "no scan chain takes [$flop getName]" }
  lassign $best cost index position
  lassign [lindex $chains $index] root members
  set before [lindex $members [expr {$position - 1}]]
  set after [lindex $members $position]
  set scan_input [$after findITerm SCD]
  set net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $net
  lset chains $index 1 [linsert $members $position $flop]
  return [list $index [$before getName] [$after getName]]
}

# TAPS
# A new load that takes a net over the fanout limit moves to the nearest copy of its signal in the repeater tree
# that has a free slot.
set taps_moved 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} { continue }
    if {$inst in $new_flops && [[$iterm getMTerm] getName] in {RESET_B SCD SCE}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[load_count $net] <= $::max_fanout} { continue }
    set copies [same_signal $net]
    if {[llength $copies] < 2} { continue }
    $iterm disconnect
    set tap [nearest_net $copies $x $y]
    $iterm connect $tap
    if {$tap ne $net} { incr taps_moved }
  }
}
puts "ECO loads moved off full nets: $taps_moved"

# FLOPS
set enable_tree [buffer_tree [[$db_block findBTerm scan_en] getNet]]
set enable_tree [lmap net $enable_tree { expr {[llength [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "SCE" ? 1 : [continue]} }]] ? $net : [continue]} }]
set flop_records {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set name [$flop getName]

  set leaf [nearest_net [free_leaves] $x $y]
  if {$leaf eq "" || [load_count $leaf] >= $max_fanout} { error "no free clk leaf for $name" }
  [$flop findITerm CLK] connect $leaf

  # The reset joins the nearest branch of its repeater tree with a free slot.
  set reset [$flop findITerm RESET_B]
  set reset_net [nearest_net [concat [list [$reset getNet]] [same_signal [$reset getNet]]] $x $y]
  if {$reset_net ne [$reset getNet]} {
    $reset disconnect
    $reset connect $reset_net
  }

  [$flop findITerm SCE] connect [nearest_net $enable_tree $x $y]
  lassign [stitch_flop $flop] chain before after
  dict set flop_records $name [list leaf [$leaf getName] chain $chain before $before after $after reset [$reset_net getName] enable [[[$flop findITerm SCE] getNet] getName]]
  puts "ECO flop $name: leaf [$leaf getName] ([load_count $leaf] loads), chain $chain between $before and $after, reset [$reset_net getName]"
}
global_connect

# LEGALIZATION
# Every cell of the start is locked unless it was sized, so only new and sized cells find sites.
proc legalize {} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_places $name]
        && [lindex [dict get $::start_places $name] 3] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::detail_max_displacement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

legalize
puts "ECO wires cleared: [clear_wires]"
global_route -end_incremental

# REPAIR
# The cells and nets of the start are held, so repair buffers the changed nets alone.
proc hold_start {flag} {
  set objects {}
  foreach net [signal_nets] {
    set name [$net getName]
    lappend objects [list net $name $net [expr {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_signature $net]}]]
  }
  foreach inst [[block] getInsts] {
    lappend objects [list inst [$inst getName] $inst [dict exists $::start_places [$inst getName]]]
  }
  foreach entry $objects {
    lassign $entry kind name object start
    if {$flag} {
      if {[$object isDoNotTouch]} { dict set ::touch_held $kind $name 1 }
      if {$start} { $object setDoNotTouch 1 }
    } elseif {![dict exists $::touch_held $kind $name]} {
      $object setDoNotTouch 0
    }
  }
}
set touch_held {}

global_route -start_incremental
estimate_parasitics -global_routing

# In shift mode rst_n and the register crossings have a bound of one core period. A layout that sets
# eco_shift_margin is repaired against that bound less the margin first, since the global routes read these long
# wires short. Cells of the start may be sized and their nets buffered, but no cell moves and the clock tree stays.
if {$eco_shift_margin ne ""} {
  set bound [expr {[get_property [get_clocks clk] period] - $eco_shift_margin}]
  set mode_sdc $sdc_func
  set sdc_func $project_dir/constraints/shift.sdc
  read_constraints
  set_max_delay $bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  set_max_delay $bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay $bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  estimate_parasitics -global_routing
  puts [format "ECO shift-mode slack against %.2f ns before repair %.3f" $bound [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  repair_timing -setup -skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_buffer_removal -skip_size_down
  puts [format "ECO shift-mode slack against %.2f ns after repair %.3f" $bound [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set sdc_func $mode_sdc
  read_constraints
  estimate_parasitics -global_routing
}
hold_start 1
repair_design
# New logic that lengthens a path is sized up, with margin for the routed wires. Only the new cells may change:
# no buffers, copies, pin swaps or clock tree moves, so that the count of added cells stays the edits' own.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
  -skip_last_gasp
puts [format "ECO setup after repair %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "ECO hold before repair %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $hold_margin
hold_start 0
legalize
puts "ECO wires cleared: [clear_wires]"
global_route -end_incremental

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
filler_placement $fill_cells
global_connect
check_placement -verbose
# Open spare outputs stay clear of the new wires, as in the layout's own detailed route.
set keepouts [keep_outputs_clear {*}$spare_output_keepout]
detailed_route -output_drc [report_file ${eco_name}_route_drc.rpt] -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
# A diode on a changed net is placed with the cells locked, and its net routed again.
set antenna_count [check_antennas -report_file [report_file ${eco_name}_antenna.rpt]]
for {set round 0} {$antenna_count && $round < 3} {incr round} {
  remove_fillers
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  legalize
  clear_wires
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc [report_file ${eco_name}_route_drc.rpt] -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  set antenna_count [check_antennas -report_file [report_file ${eco_name}_antenna.rpt]]
}
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# CHECKS
global_connect
set findings {}
check_placement -verbose
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend findings "[$inst getName] is not placed" }
}
foreach net [signal_nets] {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms > 1 && [$net getWire] eq "NULL"} { lappend findings "net [$net getName] has no wire" }
}
foreach inst [$db_block getInsts] {
  if {[dict exists $start_places [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend findings "[pin_name $iterm] is not connected" }
  }
}
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_root $net] ne "" && [load_count $net] > $max_fanout} {
    lappend findings "clock net [$net getName] has [load_count $net] loads"
  }
}
# The first chains are on clk by the scan plan; a chain that starts on a gated leaf has no free-running root, so the
# plan's count is used rather than the root. Every scan flop must still be on a chain.
set chains [trace_chains]
set lengths [lmap chain [lrange $chains 0 [expr {$scan_clk_chains - 1}]] { llength [lindex $chain 1] }]
puts "ECO scan chains: [join [lmap chain $chains { llength [lindex $chain 1] }] { }]"
if {[tcl::mathfunc::max {*}$lengths] > [tcl::mathfunc::min {*}$lengths] * (1 + $scan_balance)} { lappend findings "clk chains differ by more than [expr {100 * $scan_balance}]%: $lengths" }
set stitched [concat {*}[lmap chain $chains { lindex $chain 1 }]]
set scan_flops [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]} }]
if {[llength $stitched] != [llength $scan_flops]} {
  lappend findings "[llength $stitched] of [llength $scan_flops] scan flops are on the chains"
}
foreach flop $new_flops {
  if {$flop ni $stitched} { lappend findings "[$flop getName] is on no scan chain" }
}
if {$antenna_count} { lappend findings "$antenna_count antenna violations" }
detailed_route -check_only -output_drc [report_file ${eco_name}_drc.rpt]
set drc_count 0
if {[file exists [report_file ${eco_name}_drc.rpt]]} {
  set channel [open [report_file ${eco_name}_drc.rpt]]
  set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
if {$drc_count} { lappend findings "$drc_count routing violations" }

# MOVES
set repair_cells [lmap inst [$db_block getInsts] {
  expr {[dict exists $start_places [$inst getName]] || $inst in $new_cells || [[$inst getMaster] getName] in $fill_cells ? [continue] : $inst}
}]
set moved {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} { continue }
  lassign [dict get $start_places $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}

set path [report_file ${eco_name}_changes.rpt]
set channel [open $path w]
puts $channel "new cells [llength $new_cells], repair cells [llength $repair_cells], start cells moved [llength $moved]"
foreach inst [concat $new_cells $repair_cells] {
  lassign [$inst getLocation] x y
  puts $channel [format "added %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach reconnection $reconnections { puts $channel "reconnected [join $reconnection { }]" }
dict for {name record} $flop_records { puts $channel "flop $name [join $record { }]" }
foreach name $moved { puts $channel "moved $name" }
close $channel
puts "ECO $eco_name: [llength $new_cells] new cells, [llength $repair_cells] repair cells, [llength $moved] start cells moved"

if {[llength $findings]} {
  puts [join [lrange $findings 0 20] "\n"]
  error "$eco_name: [llength $findings] findings"
}
puts "CHECKS $eco_name: placed, wired, [llength $new_flops] flops on clock leaves and chains, no antenna or routing violation"

# The router's patches are dropped by extraction, so the layout is written first.
write_db $build_dir/$design_top.odb
write_def $build_dir/$design_top.def
write_verilog -remove_cells $fill_cells $build_dir/$design_top.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
check_design $eco_name {}
set path [report_file ${eco_name}_timing.rpt]
report_worst_slack -max > $path
report_tns >> $path
report_worst_slack -min >> $path
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 5 >> $path
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $path
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
report_clock_skew >> $path
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "TIMING %s wns %.3f tns %.2f hold %.3f antennas %d drc %d moved %d" $eco_name $setup_slack [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold_slack $antenna_count $drc_count [llength $moved]]
if {$setup_slack < 0 || $hold_slack < 0} { error "$eco_name: negative slack on extracted wires, see $path" }
