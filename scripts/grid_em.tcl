read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
puts "UNITS $units"
set lines 0

# GRID WIRES AND VIA ARRAYS
# A via array's cuts are the boxes on its cut layer, and its place is the bounding box of all its boxes.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts "WIRE $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
        incr lines
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cuts [dict create]
      set layers {}
      set left {}; set bottom {}; set right {}; set top {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        } elseif {[lsearch $layers [$layer getName]] < 0} {
          lappend layers [$layer getName]
        }
        lappend left [expr {$x + [$shape xMin]}]; lappend bottom [expr {$y + [$shape yMin]}]
        lappend right [expr {$x + [$shape xMax]}]; lappend top [expr {$y + [$shape yMax]}]
      }
      if {[dict size $cuts] != 1 || [llength $layers] != 2} {
        error "via [$via getName] at $x $y on $net_name has cut layers {[dict keys $cuts]} and metal layers {$layers}"
      }
      set place "[tcl::mathfunc::min {*}$left] [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::max {*}$right] [tcl::mathfunc::max {*}$top]"
      puts "VIA $net_name [dict keys $cuts] [dict values $cuts] [lsort $layers] $x $y $place [$via getName]"
      incr lines
    }
  }

  # BLOCK PINS
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts "BPIN $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr lines
      }
    }
  }
}

# SUPPLY PINS OF INSTANCES
# Standard cells and banks alike, in block coordinates. The solver joins a cell's own pin shapes to the rails.
foreach inst [$block getInsts] {
  set transform [$inst getTransform]
  set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "MACRO" : "CELL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { continue }
    if {[$net getName] ni {VDD VSS}} { continue }
    set mterm [$iterm getMTerm]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} { continue }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        puts "PIN [$net getName] $kind [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName] [$mterm getName]"
        incr lines
      }
    }
  }
}

puts "END $lines"
