# FLOORPLAN
# The core is the compact derivative's, so that the die, the pins and the straps land where they are. The
# utilization follows from the stepping's netlist at that core.
set core_size {1313.76 1081.08}
set utilization 0.585

# POWER GRID
# A TopVia1 cut of 0.42 um with the kit's 0.42 um TopMetal1 enclosure each side needs 1.26 um of rail under a strap.
set row_strap_overlap 1.26

# GLOBAL PLACEMENT
# The placer swells cells until its own route of them fits the tracks, but that route has no clock tree, reset tree
# or repair buffers, which later take about 17% of a middle channel's vertical tracks. The repaired netlist's
# first route puts 152 mm of vertical demand in core 2's channel against release 1.9's 143 mm, so the placer aims at
# 80% of the tracks.
set routability_target 0.80

# SCAN
# Every clock gate's enable takes the core reset, so in shift mode rst_n reaches 64 enables besides the flops
# through the test-mode multiplexer, and it meets one core period only by a tree of its own.
set reset_tree_sinks 1000
set reset_tree_fixed 1

# CLOCK TREE
# A skew limit of 0.18 ns let the registers' arrivals spread over 0.32 ns against the gate tree check's 0.221 ns.
# The tree stage's current estimate reads about 4 points of the DC figure above the routed one, so a net is split
# from 95%.
set cts_max_skew 0.10
set clock_split_share 0.95

# The core state and the status registers sit behind clock gates, so an ECO's new flops join the free-running
# leaves of the flags beside them, which keep their clock for that.
set spare_slot_groups {
  reconstruction {u_reconstruction.synchronized* u_reconstruction.address_valid* u_reconstruction.timestamp_valid*}
  register_file {u_register_file.trigger_armed* u_register_file.frozen* u_register_file.drained* u_register_file.overflow* u_register_file.acknowledge* u_register_file.last_request* u_register_file.ready_seen_low*}
}

# GLOBAL ROUTE
# The reset logic behind the test-mode multiplexer meets its shift-mode bound only when repaired in that mode.
set repair_shift_mode 1
# The swelled placement stretches the reconstruction's paths, and repair that aims at zero leaves them short of
# release 1.6's slack at this stage less 0.2 ns.
set route_setup_aim 1.0

# With 64 gates the builder leaves whole gated subtrees about 0.1 ns ahead of the mean register arrival, and the
# registers' arrivals spread over 0.196 ns against the compact derivative's 0.171 ns. A branch more than 0.05 ns
# ahead is delayed once repair has sized the tree.
set clock_early_bound 0.05

# ROUTE ECO
# On the sign-off's parasitics the first routed layout kept +1.47 ns in shift mode against the bar of +1.85 ns, on
# the register crossings and on rst_n through the test-mode multiplexer, where the global routes had given 0.13 ns
# to more than 0.6 ns more. The routed layout goes through the ECO stage (lp/route_eco.tcl), which repairs these
# paths against the one-period bound less 2.2 ns.
set final_start route_eco
set eco_shift_margin 2.2
