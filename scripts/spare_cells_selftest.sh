#!/bin/sh
# Usage: PNR_RUN=COMMAND FLOW_SETTINGS=FILES spare_cells_selftest.sh DATABASE WORK_DIR
# The spare check must reject a layout with one spare removed and one with a spare's input moved off its tie cell,
# and, where the layout has ID tie pairs, one with a tie-low cell moved a site away from its tie-high cell.
database=$1
work=$2
mkdir -p "$work"
cat > "$work/damage.tcl" <<'TCL'
read_db $::env(CHECK_DB)
set db_block [ord::get_db_block]
set logic {}
foreach inst [$db_block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_tie_* $name] && ![[$inst getMaster] isSequential]} { lappend logic $inst }
}
set logic [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $logic]
if {![llength $logic]} { error "no logic spare in $::env(CHECK_DB)" }
set victim [lindex $logic 0]
switch $::env(DAMAGE) {
  removed {
    set tie_nets [lmap iterm [$victim getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    $victim setDoNotTouch 0
    foreach net $tie_nets { $net setDoNotTouch 0 }
    puts "removed [$victim getName]"
    odb::dbInst_destroy $victim
    foreach net $tie_nets { $net setDoNotTouch 1 }
  }
  untied {
    set iterm [lindex [lmap term [$victim getITerms] { expr {[$term isInputSignal] && [$term getSigType] eq "SIGNAL" ? $term : [continue]} }] 0]
    set tie_net [$iterm getNet]
    $victim setDoNotTouch 0
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $iterm connect [[$db_block findBTerm scan_en] getNet]
    $tie_net setDoNotTouch 1
    $victim setDoNotTouch 1
    puts "moved [$victim getName]/[[$iterm getMTerm] getName] from [$tie_net getName] to scan_en"
  }
  parted {
    set low ""
    foreach inst [$db_block getInsts] {
      if {[regexp {\.g_bit\\?\[\d+\\?\]\.u_low$} [$inst getName]]} { set low $inst }
    }
    if {$low eq ""} {
      puts "no ID tie pair"
      exit 3
    }
    lassign [$low getLocation] x y
    set site [[[lindex [$db_block getRows] 0] getSite] getWidth]
    $low setPlacementStatus PLACED
    $low setLocation [expr {$x + $site}] $y
    $low setPlacementStatus LOCKED
    puts "moved [$low getName] one site"
  }
}
write_db $::env(DAMAGED_DB)
TCL

failed=0
for damage in removed untied parted; do
  DAMAGE=$damage CHECK_DB="$database" DAMAGED_DB="$work/$damage.odb" $PNR_RUN "$work/damage.tcl" \
    > "$work/$damage.damage.log" 2>&1
  status=$?
  if [ "$damage" = parted ] && grep -q "^no ID tie pair" "$work/$damage.damage.log"; then
    echo "selftest: the layout has no ID tie pairs, so none is parted"
    continue
  fi
  if [ $status -ne 0 ]; then
    echo "FAIL selftest: could not make the $damage layout"
    tail -5 "$work/$damage.damage.log"
    failed=1
    continue
  fi
  if CHECK_DB="$work/$damage.odb" $PNR_RUN scripts/spare_cells.tcl > "$work/$damage.log" 2>&1; then
    echo "FAIL selftest: the spare check passed the $damage layout"
    failed=1
  elif ! grep -q "^FAIL" "$work/$damage.log"; then
    echo "FAIL selftest: the spare check stopped without judging the $damage layout"
    tail -5 "$work/$damage.log"
    failed=1
  else
    grep -m 1 -E "^(removed|moved)" "$work/$damage.damage.log"
    grep "^FAIL" "$work/$damage.log" | cut -c1-200
    echo "PASS selftest: the spare check rejects the $damage layout"
  fi
done
exit $failed
