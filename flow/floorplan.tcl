source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $stdcell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design_top
read_constraints
set_dont_use $dont_use

set db_block [block]
set tech [[ord::get_db] getTech]
set sram [[ord::get_db] findMaster $sram_master]
# The banks stand upright, so a turned bank is as wide as the macro is high.
set sram_width [microns [$sram getHeight]]
set sram_height [microns [$sram getWidth]]

# STANDARD-CELL AREA WITH SCAN
set cell_area 0.0
set scan_extra 0.0
set flop_count 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set scan_extra [expr {$scan_extra + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    incr flop_count
  }
}
set scan_area [expr {$cell_area + $scan_extra}]

# SRAM PAIRS
# Core and bank come from the first two numbers in each macro's instance name.
set pairs {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $numbers] < 2} { error "no core and bank index in [$inst getName]" }
  dict set pairs [lindex $numbers 0] [lindex $numbers 1] $inst
}
set core_count [dict size $pairs]
set cores [lsort -integer [dict keys $pairs]]

# CHANNEL WIDTH
# Constant pins (BIST port, mask, delay select) are tied and need no channel tracks.
set channel_wires 0
foreach core $cores {
  set nets {}
  foreach bank {0 1} {
    foreach iterm [[dict get $pairs $core $bank] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set tied 0
      foreach driver [$net getITerms] {
        if {[[[$driver getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} { set tied 1 }
      }
      if {!$tied} { dict set nets [$net getName] 1 }
    }
  }
  set channel_wires [expr {max($channel_wires, [dict size $nets] + $channel_wires_extra)}]
}
set channel_raw [expr {$channel_wires * $channel_track_pitch / ($channel_layers * $channel_track_share)}]
set channel_width [expr {ceil($channel_raw / $track_pitch_x) * $track_pitch_x}]

# FIELD AND KEEP-OUTS
set pair_width [expr {2 * $sram_width + $channel_width}]
set pair_gap [expr {2 * $halo_back}]

# STRAPS OVER THE BANKS
# A TopMetal1 strap that meets a bank's Metal4 supply stripes of its own net must cover them by strap_cover, or the
# grid generator leaves that via stack out. The stripes end at fixed depths into the bank, so the pair pitch is
# rounded up to the strap pitch, which gives every pair the same place under the straps, and the rest goes to the
# channel and the gap between pairs. The field's offset from the first strap is then chosen so that every end lies
# clear. Bank 0 has its pins east and bank 1 west, so a depth v from the pin edge lies at sram_width - v or at v
# from the bank's west edge.
set field_phase {}
if {$strap_cover ne ""} {
  set stripes {POWER {} GROUND {}}
  foreach mterm [$sram getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} { continue }
        set span [list [microns [$box yMin]] [microns [$box yMax]]]
        if {$span ni [dict get $stripes $type]} { dict lappend stripes $type $span }
      }
    }
  }
  set strap_step [expr {$strap_width + $strap_spacing}]
  proc strap_clear {left pins_east stripes} {
    global sram_width strap_pitch strap_width strap_step strap_cover
    dict for {type spans} $stripes {
      set first [expr {$strap_pitch / 4 + ($type eq "GROUND" ? $strap_step : 0) - $strap_width / 2}]
      foreach span $spans {
        lassign $span low high
        if {$pins_east} { lassign [list [expr {$sram_width - $high}] [expr {$sram_width - $low}]] low high }
        set low [expr {$left + $low}]
        set high [expr {$left + $high}]
        set strap [expr {$first + floor(($low - $first) / $strap_pitch) * $strap_pitch}]
        for {} {$strap < $high} {set strap [expr {$strap + $strap_pitch}]} {
          set overlap [expr {min($high, $strap + $strap_width) - max($low, $strap)}]
          if {$overlap > 1e-6 && $overlap < $strap_cover - 1e-6} { return 0 }
        }
      }
    }
    return 1
  }
  set pair_pitch [expr {ceil(($pair_width + $pair_gap) / $strap_pitch - 1e-9) * $strap_pitch}]
  set spare [expr {$pair_pitch - $pair_width - $pair_gap}]
  for {set gap_extra 0.0} {$gap_extra <= $spare + 1e-6 && $field_phase eq ""} {set gap_extra [expr {$gap_extra + $track_pitch_x}]} {
    set channel_try [expr {$channel_width + $spare - $gap_extra}]
    for {set phase 0.0} {$phase < $strap_pitch - 1e-6} {set phase [expr {$phase + $track_pitch_x}]} {
      if {[strap_clear $phase 1 $stripes] && [strap_clear [expr {$phase + $sram_width + $channel_try}] 0 $stripes]} {
        set field_phase $phase
        break
      }
    }
  }
  if {$field_phase eq ""} { error "no channel and field offset keep the straps clear of the bank stripe ends" }
  set channel_width $channel_try
  set pair_width [expr {2 * $sram_width + $channel_width}]
  set pair_gap [expr {$pair_pitch - $pair_width}]
  puts "FLOORPLAN pair pitch $pair_pitch um on the straps: channel $channel_width um, gap $pair_gap um, field $field_phase um past a strap pitch"
}
set field_width [expr {$core_count * $pair_width + ($core_count - 1) * $pair_gap}]
set field_height $sram_height
set sram_area [expr {2 * $core_count * $sram_width * $sram_height}]
# Gaps between pairs, a pin-side halo on each bank and a strip along the field's south edge. The strips at the field's ends follow from the outline.
set keepout_area [expr {($core_count - 1) * $pair_gap * $field_height \
  + 2 * $core_count * $halo_pin_side * $field_height \
  + $field_width * $halo_south}]

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set row_height [microns [$found getHeight]] }
}
# A grade that drops into another configuration's outline gives its core outright.
if {[llength $core_size]} {
  lassign $core_size core_width core_height
  set core_area [expr {$core_width * $core_height}]
} else {
  set core_area [expr {$scan_area / $utilization + $sram_area + $keepout_area}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_width [expr {ceil($core_area / $core_height / $track_pitch_x) * $track_pitch_x}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

  # The field needs a back halo at each end. Where the outline at 1.3:1 is narrower, it widens at the
  # same area, as far as the specification's "about 1.3:1" allows (the floorplan check's 0.02).
  set field_need [expr {$field_width + 2 * $halo_back + ($field_phase eq "" ? 0 : $strap_pitch)}]
  if {$core_width < $field_need} {
    set core_width [expr {ceil($field_need / $track_pitch_x) * $track_pitch_x}]
    set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
  }
}
set aspect_tolerance 0.02
set aspect_used [expr {$core_width / $core_height}]
if {abs($aspect_used - $aspect) > $aspect_tolerance} { error "outline at [format %.3f $aspect_used]:1 is not about $aspect:1" }

puts "FLOORPLAN standard cells $cell_area um2, scan flops add $scan_extra um2 over $flop_count flops"
puts "FLOORPLAN scan-inserted cells $scan_area um2 / $utilization = [expr {$scan_area / $utilization}] um2"
puts "FLOORPLAN channel $channel_wires wires x $channel_track_pitch / ($channel_layers x $channel_track_share) = $channel_raw um, taken as $channel_width um"
puts "FLOORPLAN field $core_count pairs x $pair_width um + gaps = $field_width x $field_height um"
puts "FLOORPLAN SRAM footprints $sram_area um2, keep-outs $keepout_area um2"
puts "FLOORPLAN core $core_area um2 at [format %.3f $aspect_used]:1 gives $core_width x $core_height um"
if {$field_width > $core_width} { error "SRAM field of $field_width um does not fit a core of $core_width um" }
if {$field_height + $halo_south > $field_room_share * $core_height} { error "SRAM field leaves too little room below it" }

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

set core_box [$db_block getCoreArea]
if {abs([microns [$core_box dy]] - $core_height) > 0.01 || abs([microns [$core_box dx]] - $core_width) > 0.01} {
  error "rows give a core of [microns [$core_box dx]] x [microns [$core_box dy]] um"
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACRO ORIENTATION
# Turn the first bank both ways and keep the turn that puts its signal pins on the east edge.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set centre [expr {$sum / $count}]
  return [expr {$centre > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}
set probe [dict get $pairs [lindex $cores 0] 0]
$probe setOrient R90
set east_turn [expr {[pin_side $probe] eq "east" ? "R90" : "R270"}]
set west_turn [expr {$east_turn eq "R90" ? "R270" : "R90"}]

# With matched pin order bank 1 is the mirror image of bank 0, so that each bit of one bank faces the same bit of
# the other across the channel. The two turns above reverse the order instead.
proc first_pin_height {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { return [expr {[[$iterm getBBox] yMin] - [[$inst getBBox] yMin]}] }
  }
}
if {$bank_pin_order eq "matched"} {
  set west_turn [dict get {R90 MXR90 R270 MYR90} $east_turn]
  set twin [dict get $pairs [lindex $cores 0] 1]
  $probe setOrient $east_turn
  $twin setOrient $west_turn
  if {[pin_side $twin] ne "west" || [first_pin_height $twin] != [first_pin_height $probe]} {
    error "bank 1 turned $west_turn does not mirror bank 0 turned $east_turn"
  }
}
puts "FLOORPLAN bank 0 turned $east_turn (pins east), bank 1 turned $west_turn (pins west), pin order $bank_pin_order"

# MACRO PLACEMENT
set core_left [microns [$core_box xMin]]
set core_bottom [microns [$core_box yMin]]
set core_top [microns [$core_box yMax]]
set field_left [expr {$core_left + round(($core_width - $field_width) / 2.0 / $track_pitch_x) * $track_pitch_x}]
if {$field_phase ne ""} {
  set steps [expr {round(($field_left - $core_left - $field_phase) / $strap_pitch)}]
  if {$field_phase + $steps * $strap_pitch < $halo_back} { incr steps }
  if {$field_phase + $steps * $strap_pitch + $field_width > $core_width - $halo_back} { incr steps -1 }
  set field_left [expr {$core_left + $field_phase + $steps * $strap_pitch}]
  if {$field_left < $core_left + $halo_back} { error "no field offset on the straps leaves a halo at both ends" }
}
set sram_bottom [expr {$core_top - $sram_height}]
set keepouts {}
foreach core $cores {
  set pair_left [expr {$field_left + $core * ($pair_width + $pair_gap)}]
  set east_left [expr {$pair_left + $sram_width + $channel_width}]
  foreach bank {0 1} left [list $pair_left $east_left] turn [list $east_turn $west_turn] {
    set inst [dict get $pairs $core $bank]
    $inst setOrient $turn
    $inst setLocation [dbu $left] [dbu $sram_bottom]
    $inst setPlacementStatus FIRM
  }
  set channel_left [expr {$pair_left + $sram_width}]
  lappend keepouts [list $channel_left $sram_bottom [expr {$channel_left + $halo_pin_side}] $core_top]
  lappend keepouts [list [expr {$east_left - $halo_pin_side}] $sram_bottom $east_left $core_top]
  if {$channel_mouth > 0} {
    lappend keepouts [list [expr {$channel_left + $halo_pin_side}] $sram_bottom [expr {$east_left - $halo_pin_side}] \
      [expr {$sram_bottom + $channel_mouth}]]
  }
  if {$core != [lindex $cores end]} {
    set gap_left [expr {$east_left + $sram_width}]
    lappend keepouts [list $gap_left $sram_bottom [expr {$gap_left + $pair_gap}] $core_top]
  }
}
# A strip beside the field too narrow for rows is kept out whole, a wider one gets a back halo.
set field_right [expr {$field_left + $field_width}]
set end_strip [expr {min($field_left - $core_left, $core_left + $core_width - $field_right)}]
set end_halo [expr {$end_strip < $row_min_width + $halo_back ? $end_strip : $halo_back}]
puts "FLOORPLAN field ends $end_strip um from the core edges, kept out over $end_halo um"
set foot [expr {$sram_bottom - $halo_south}]
lappend keepouts [list [expr {$field_left - $end_halo}] $foot $field_left $core_top]
lappend keepouts [list $field_right $foot [expr {$field_right + $end_halo}] $core_top]
lappend keepouts [list $field_left $foot $field_right $sram_bottom]

# KEEP-OUTS
set blocked 0.0
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $db_block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
}
cut_rows -halo_width_x $halo_pin_side -halo_width_y $halo_south -row_min_width $row_min_width

# ROW ENDS UNDER STRAPS
# The grid generator centres each rail-to-strap via stack on the overlap of rail and strap, and stretches a rail
# that ends under a strap out to the strap's far edge only where no bank is in the way. A row that ends less than
# row_strap_overlap under a strap that also covers a bank therefore gets no via there, so it is cut back to end
# clear of the strap. The strap lanes repeat the power grid stage's pattern (first power strap centred a quarter
# pitch into the core).
if {$row_strap_overlap ne ""} {
  set strap_step [expr {$strap_width + $strap_spacing}]
  set lanes {}
  for {set centre [expr {$core_left + $strap_pitch / 4}]} {$centre < $core_left + $core_width} {set centre [expr {$centre + $strap_pitch}]} {
    foreach net_centre [list $centre [expr {$centre + $strap_step}]] {
      lappend lanes [list [expr {$net_centre - $strap_width / 2}] [expr {$net_centre + $strap_width / 2}]]
    }
  }
  set banks {}
  foreach core $cores {
    foreach bank {0 1} {
      set bank_box [[dict get $pairs $core $bank] getBBox]
      lappend banks [lmap edge [list [$bank_box xMin] [$bank_box yMin] [$bank_box xMax] [$bank_box yMax]] { microns $edge }]
    }
  }

  set rows_cut 0
  set rows_dropped 0
  set sites_lost 0
  foreach row [$db_block getRows] {
    set box [$row getBBox]
    set site_width [microns [$row getSpacing]]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] row_left row_bottom row_right row_top
    set count [$row getSiteCount]
    set first 0
    set last $count
    foreach lane $lanes {
      lassign $lane strap_left strap_right
      set left_short [expr {$strap_left < $row_left && $row_left < $strap_right && $strap_right - $row_left < $row_strap_overlap}]
      set right_short [expr {$strap_left < $row_right && $row_right < $strap_right && $row_right - $strap_left < $row_strap_overlap}]
      if {!$left_short && !$right_short} { continue }
      set bank_in_way 0
      foreach bank_box $banks {
        lassign $bank_box x0 y0 x1 y1
        if {$x0 < $strap_right && $strap_left < $x1 && $y0 < $row_top && $row_bottom < $y1} { set bank_in_way 1 }
      }
      if {!$bank_in_way} { continue }
      if {$left_short} { set first [expr {max($first, int(ceil(($strap_right - $row_left) / $site_width - 1e-6)))}] }
      if {$right_short} { set last [expr {min($last, int(floor(($strap_left - $row_left) / $site_width + 1e-6)))}] }
    }
    if {$first == 0 && $last == $count} { continue }

    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    incr sites_lost [expr {$count - max(0, $last - $first)}]
    if {($last - $first) * $site_width < $row_min_width} {
      incr rows_dropped
      continue
    }
    odb::dbRow_create $db_block $name $site [expr {$origin_x + $first * $spacing}] $origin_y $orient HORIZONTAL [expr {$last - $first}] $spacing
    incr rows_cut
  }
  puts "FLOORPLAN rows cut back clear of straps $rows_cut, dropped $rows_dropped, sites lost $sites_lost"
}

# PINS
# Each group is spread evenly over its share of one edge, in the file's order.
set groups {}
set group ""
set pin_channel [open $pin_file]
foreach line [split [read $pin_channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  if {[lindex $line 0] eq "group"} {
    set group [lindex $line 1]
    dict set groups $group [list [lrange $line 2 end] {}]
    continue
  }
  dict set groups $group [list [lindex [dict get $groups $group] 0] [concat [lindex [dict get $groups $group] 1] [list $line]]]
}
close $pin_channel

set field_foot [expr {$sram_bottom - $halo_south}]
dict for {group entry} $groups {
  lassign $entry place names
  lassign $place edge layer from to
  set count [llength $names]
  if {$edge in {south north}} {
    set start [expr {$core_left + $from * $core_width}]
    set span [expr {($to - $from) * $core_width}]
    set pitch $track_pitch_x
  } else {
    set start [expr {$core_bottom + $from * $core_height}]
    set span [expr {($to - $from) * $core_height}]
    set pitch $track_pitch_y
    if {$start + $span > $field_foot} { error "pin group $group would stand beside the SRAM field" }
  }
  set step [expr {$count > 1 ? $span / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {round(($start + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
    }
    if {[$db_block findBTerm $name] eq "NULL"} { error "pin file names $name, which the netlist lacks" }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] is missing from the pin file"
  }
}

# UTILIZATION
set free_area [expr {$core_width * $core_height - $sram_area - $blocked}]
puts "FLOORPLAN keep-outs drawn $blocked um2"
puts [format "FLOORPLAN utilization %.1f%% (%.0f um2 of cells over %.0f um2)" [expr {100.0 * $scan_area / $free_area}] $scan_area $free_area]
puts [format "FLOORPLAN die %.2f x %.2f um" $die_width $die_height]

save_stage floorplan
