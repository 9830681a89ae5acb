source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set db_block [block]
set scan_enable [[$db_block findBTerm scan_en] getNet]

# SWAP
# A scan flop has two more pins than its plain twin, so each flop is rebuilt under its own name with the same connections.
set swapped 0
foreach inst [$db_block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} { continue }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $db_block $twin $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SCE] connect $scan_enable
  # Each scan input loops back to its own flop until the chains are stitched, so no input floats.
  [$scan_inst findITerm SCD] connect [[$scan_inst findITerm Q] getNet]
  incr swapped
}
puts "SCAN flops swapped: $swapped"

set unswapped [llength [get_cells -quiet -filter "ref_name =~ sg13g2_df*"]]
if {$unswapped > 0} { error "$unswapped plain flops are left without a scan twin" }

# TIE CELLS
# Synthesis drives every constant from one tie cell, so split each into cells of at most eight loads. The loads are
# taken by instance and then by place, and a tie cell serves neighbouring pins of one instance alone.
set tie_count 0
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} { continue }
  # The ID bits' tie cells have one output open and each serves its bit alone, so they are left as synthesized.
  if {$id_tie_wrapper ne "" && [string match $id_tie_wrapper.* [string map {\\ {}} [$inst getName]]]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} { continue }
    set box [$iterm getBBox]
    lappend loads [list [[$iterm getInst] getName] [$box yMin] [$box xMin] $iterm]
  }
  set loads [lsort -dictionary -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $loads]]]
  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group] == $tie_fanout || ([llength $group] && [lindex $group end 0] ne [lindex $load 0])} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  foreach group [lrange $groups 1 end] {
    set tie [odb::dbInst_create $db_block [$inst getMaster] "${master_name}_split_$tie_count"]
    set tie_net [odb::dbNet_create $db_block "${master_name}_split_net_$tie_count"]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach load $group {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $tie_net
    }
    $tie_net setDoNotTouch 1
    incr tie_count
  }
  # Repair would otherwise give every tied pin a cell of its own.
  $net setDoNotTouch 1
}
puts "FLOORPLAN tie cells added: $tie_count"

save_stage scan_swap
