# KIT
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]

# PINS
# Revision A's pins and south order. The message and record groups keep about revision A's spans in the middle of
# their halves, and the west and east groups stay low, beside the logic band.
set pin_file $flow_dir/trace_decoder_deep.pins

# FLOORPLAN
# The four pairs of upright 512x64 banks span the core's width, so the field fixes the width and the utilization
# fixes the height of the logic band. Bank 1 mirrors bank 0 so that each bit crosses its channel at one height.
# The core that 46% gave the first netlist stays, so that the die, pins, field and straps do not move, and the
# utilization follows from the present netlist at that core.
set core_size {1950.24 1054.62}
set utilization 0.485
set aspect 1.84
set channel_track_share 0.821
set bank_pin_order matched
set field_room_share 0.78

# The foot of each channel carries every wire between the band and its ring. Band logic that the placer pushes up
# a channel adds its own wires there, so the lowest 100 um are kept free of cells.
set channel_mouth 100.0

# POWER GRID
# A TopVia1 cut of 0.42 um with the kit's 0.42 um TopMetal1 enclosure each side needs 1.26 um of metal under a
# strap, on a row end as on a bank's supply stripe.
set row_strap_overlap 1.26
set strap_cover 1.26

# SCAN
# Across a core about 1.95 mm wide the reset pin reaches every flop through the test-mode multiplexer by a built
# tree in shift mode, not by repair's buffering.
set reset_tree_sinks 1000
set reset_tree_fixed 1

# GLOBAL PLACEMENT
set place_density 0.75

# The rows below core 2's channel and east of the collection register, which the collection's words and the record
# bus cross into the output port, filled to 80% to 95% at 0.75 and ran out of tracks. They are held to 60%, at which
# the whole band routed there without overflow.
set place_blockages {
  {1150.0 50.0 1350.0 271.0} 60
}

# The drain's chain leaves the field at the foot of core 0's channel, and its collection register feeds the output
# port's word multiplexers beside the rec_* pins. The register is held in the band between the two, under core 2's
# bank 0, where it is clear of a channel's foot, so that neither side's wires run longer than about 800 um.
set unit_regions {
  register_ring {u_register_ring.*} {10.08 11.34 90.0 200.0}
  drain_collection {u_ring_drain.word_*} {1020.0 150.0 1180.0 270.0}
}

# Every net from a bank read register through the drain's collection to the output port is held to 70% of its
# slew and load limits on the global routes and 75% at sign-off, where the extracted loads of long band wires came
# out up to 1.8 times their estimates, so repair keeps half of each limit in hand.
set repair_margins {50 50}

# In shift mode rst_n reaches every flop through the test-mode multiplexer, bounded by one period from the registers'
# mean clock arrival. Global placement puts the core reset synchronizer at the band's west end, and the pin's net,
# buffered to it and back to the multiplexer, ran about 2 mm and took 1.8 ns. The synchronizer is held beside the pin.
set held_cells {
  {u_core_reset.*} {955.0 15.12}
}
# With its loads beside the pin, repair would take away the port's own buffer, which sign-off asks for.
set held_port_buffers {rst_n}

# GLOBAL ROUTE
# The register crossing lost 1.25 ns from global route to extraction here, in the read multiplexer's last gates,
# as in the 175 MHz grade, so repair at global route times it that much tighter.
set crossing_route_margin 1.25

# CLOCK TREE
# The 512x64 read keeps release 1.4's margin only with the bank clocks about 1.1 ns ahead of the registers, which
# six buffers at the root of the registers' tree make room for.
set sram_clock_early {0.95 1.5}
set sram_clock_aim 1.2
set clock_root_delay {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}

# On some placements the builder keeps to plain buffers alone, which made the tree 2.5 ns deep and left the reset
# of shift mode 0.95 ns short. It is given release 1.4's cells.
set cts_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
