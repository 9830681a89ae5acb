read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]

# UNITS
# Name patterns, legend text and highlight group. The groups are picked from the GUI's sixteen for contrast.
set units {
  aligner         {u_beat_aligner.*}                 "aligner"          4
  decoder0        {u_field_decoder0.*}               "field decoder 0"  8
  decoder1        {u_field_decoder1.*}               "field decoder 1"  1
  reconstruction  {u_reconstruction.*}               "reconstruction"   0
  builder         {u_record_builder.*}               "record builder"   2
  rings           {g_ring*.u_ring.* u_ring_drain.*}  "rings and drain"  7
  output          {u_output_port.*}                  "output port"      3
  register_ring   {u_register_ring.*}                "register ring"    13
  register_file   {u_register_file.*}                "register file"    12
}

# REGISTERS BY NAME
# Only the registers keep the hierarchy in their names. The database keeps the DEF escapes, which are dropped
# before matching.
array set unit_of {}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  foreach {unit patterns label group} $units {
    foreach pattern $patterns {
      if {[string match $pattern $plain_name]} {
        set unit_of($name) $unit
        break
      }
    }
  }
  if {![info exists unit_of($name)] && [regexp {^_[0-9]+_$} $name]} {
    lappend gates $inst
  }
}

# GATES BY CONNECTION
# Synthesis names its gates by number, so each gate takes the unit most common among the cells on its signal nets,
# repeated until no gate changes. Nets of more than 16 pins (resets, scan enable) would pull everything together
# and are skipped.
for {set round 0} {$round < 12} {incr round} {
  set changes {}
  foreach inst $gates {
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[info exists unit_of($other_name)]} {
          incr votes($unit_of($other_name))
        }
      }
    }
    set best ""
    set best_count 0
    foreach {unit count} [array get votes] {
      if {$count > $best_count} {
        set best $unit
        set best_count $count
      }
    }
    set name [$inst getName]
    if {$best ne "" && (![info exists unit_of($name)] || $unit_of($name) ne $best)} {
      lappend changes $name $best
    }
  }
  foreach {name unit} $changes {
    set unit_of($name) $unit
  }
  puts "round $round: [expr {[llength $changes] / 2}] gates changed"
  if {[llength $changes] == 0} {
    break
  }
}

# HIGHLIGHTS
foreach {unit patterns label group} $units {
  set group_of($unit) $group
  set cells($unit) 0
}
foreach {name unit} [array get unit_of] {
  gui::highlight_inst $name $group_of($unit)
  incr cells($unit)
}
foreach {unit patterns label group} $units {
  puts [format "%-16s %6d cells" $label $cells($unit)]
}

# VIEW
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# SRAM LABELS
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp {^g_ring\\?\[([0-9]+)\\?\]\.u_ring\.u_bank([0-9])\.u_macro$} [$inst getName] -> core bank]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x [expr {$y + 15}]] -anchor center -color white -size 14 "core $core"
  add_label -position [list $x [expr {$y - 15}]] -anchor center -color white -size 14 "bank $bank"
}

# LEGEND
array set color_of {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 7 #0000ff 8 #ffa500 12 #ffc0cb 13 #8b4513}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set y [expr {$die_height - 40}]
foreach {unit patterns label group} $units {
  add_label -position [list [expr {$die_width + 30}] $y] -anchor "left center" -color $color_of($group) -size 14 "\u25a0 $label"
  set y [expr {$y - 45}]
}

# Without an area the offscreen view has no size and the image is not written.
save_image -area [list 0 0 [expr {$die_width + 330}] $die_height] -width $::env(WIDTH) $::env(PNG)
