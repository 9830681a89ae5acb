# FLOORPLAN
# The core is the compact derivative's, so that the die, the pins and the straps land where they are. The
# utilization follows from the grade's netlist at that core.
set core_size {1313.76 1081.08}
set utilization 0.586

# POWER GRID
# A TopVia1 cut of 0.42 um with the kit's 0.42 um TopMetal1 enclosure each side needs 1.26 um of rail under a strap.
set row_strap_overlap 1.26

# SCAN
# In shift mode rst_n reaches every flop through the test-mode multiplexer within one core period.
set reset_tree_sinks 1000
set reset_tree_fixed 1

# CLOCK TREE
# At 5.714 ns the SRAM read path meets only with the bank clocks about 0.9 ns ahead of the registers, which five
# buffers at the root of the registers' tree make room for.
set sram_clock_early {0.75 1.25}
set sram_clock_aim 0.95
set clock_root_delay {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}

# GLOBAL ROUTE
# The register crossing lost 0.93 ns from global route to sign-off in the compact derivative.
set crossing_route_margin 0.9
# The other paths lose up to 0.3 ns from global route to sign-off at 5.714 ns, so repair aims that far above zero.
set route_setup_aim 0.3
# The reset logic behind the test-mode multiplexer meets its shift-mode bound only when repaired in that mode.
set repair_shift_mode 1
