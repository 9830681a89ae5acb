source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints
if {[[block] designIsRouted]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set mean [mean_clock_arrival clk]
lassign $sram_clock_early low high
set failed 0
set count 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set pin [pin_name [$inst findITerm A_CLK]]
  set early [expr {$mean - [clock_arrival $pin]}]
  set good [expr {$early >= $low && $early <= $high}]
  puts [format "%s SRAM clock %s: %.3f ns before the mean register arrival %.3f ns, window %.1f to %.1f" \
    [expr {$good ? "PASS" : "FAIL"}] $pin $early $mean $low $high]
  if {!$good} { incr failed }
  incr count
}
if {!$count} { error "no SRAM in the design" }
if {$failed} { error "$failed SRAM clock pins outside the window" }
