# RESET BRANCH TO THE TEST-MODE MULTIPLEXER
# In shift mode rst_n reaches every flop and clock gate enable through the core reset synchronizer's test-mode
# multiplexer, under a bound of one core period. Repair at placement buffered rst_n as one net with the
# synchronizer's flops at the west end, so the branch to the multiplexer, which stands about 290 um above the pin,
# ran west to them and back. The multiplexer gets a buffer of its own on the pin's net, and that branch goes.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc nets_through_buffers {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[nets_through_buffers [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $nets
}

set reset_net [[[block] findBTerm rst_n] getNet]
set test_mode_nets [nets_through_buffers [[[block] findBTerm test_mode] getNet]]
set bypass {}
foreach iterm [loads_through_buffers $reset_net] {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$inst findITerm S] getNet] in $test_mode_nets} {
    lappend bypass $iterm
  }
}
if {![llength $bypass]} { error "route_eco: rst_n reaches no test-mode multiplexer" }

# A multiplexer fed through buffers that drive nothing else gets its own buffer on the pin's net.
set bypassed 0
foreach iterm $bypass {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} { break }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $chain]} { continue }
  puts "route_eco: rst_n reached [pin_name $iterm] through [join [lmap inst $chain { $inst getName }] { }], from [$net getName]"

  set name [[$iterm getInst] getName]
  eco_cell sg13g2_buf_4 test_reset_buffer_$bypassed [list A [$reset_net getName] X test_reset_$bypassed]
  eco_reconnect $name [[$iterm getMTerm] getName] test_reset_$bypassed
  set chain_nets {}
  foreach inst $chain {
    lappend chain_nets [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $chain_nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  incr bypassed
}
if {!$bypassed} { error "route_eco: no buffer chain in front of a test-mode multiplexer" }

# READ DATA INTO THE RESPONSE REGISTER
# The response register stands beside the register ring at the west end, up to 360 um from the read multiplexer's
# last gates, whose single-strength outputs then drive the whole wire. Each such wire over 150 um gets a buffer
# at its gate.
set response_buffers 0
foreach inst [[block] getInsts] {
  if {![string match u_register_file.response_data* [$inst getName]]} { continue }
  set data [$inst findITerm D]
  set net [$data getNet]
  set driver [driver_of $net]
  set wire [$net getWire]
  if {$driver eq "" || $wire eq "NULL" || [llength [$net getITerms]] != 2} { continue }
  if {[microns [$wire getLength]] <= 150 || ![string match *_1 [[[$driver getInst] getMaster] getName]]} { continue }
  regexp {\[([0-9]+)} [$inst getName] -> bit
  eco_cell sg13g2_buf_4 response_data_buffer_$bit [list A [$net getName] X response_data_near_$bit]
  eco_near response_data_buffer_$bit [[$driver getInst] getName]
  eco_reconnect [$inst getName] D response_data_near_$bit
  incr response_buffers
}
puts "route_eco: $response_buffers response register inputs buffered"
