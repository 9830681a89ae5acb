source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(CHECK_DB)

# An ECO adds one flop per core, so each group needs a slot for each pair of banks.
set db_block [block]
set cores [expr {[llength [lmap inst [$db_block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]] / 2}]

set failed 0
dict for {group patterns} $spare_slot_groups {
  set leaves [clock_leaves $patterns]
  set over [dict filter $leaves script {name count} { expr {$count > $max_fanout} }]
  set gated [dict filter $leaves script {name count} { expr {[clock_root [$db_block findNet $name]] eq ""} }]
  set spare [spare_slots $leaves]
  set good [expr {$spare >= $cores && ![dict size $over]}]
  puts [format "%s spare slots %s: %d on %d leaves (%d gated, %d over %d loads), %d needed" \
    [expr {$good ? "PASS" : "FAIL"}] $group $spare [dict size $leaves] [dict size $gated] [dict size $over] $max_fanout $cores]
  if {!$good} { incr failed }
}
if {$failed} { error "$failed groups short of spare clock slots" }
