# DESIGN
set design_top trace_decoder
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/layout"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$project_dir/build/synth/$design_top.v"}]
set sdc_func $project_dir/constraints/func.sdc
set pin_file $flow_dir/$design_top.pins
set thread_count 8

# KIT
# Sign-off reads the layout with the platform's views of the kit, so the flow uses the same files.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set wire_rc $platform_dir/setRC.tcl
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout 8
set id_tie_wrapper {}                 ;# instance holding a tie-high and tie-low pair for each ID bit, kept as drawn

# FLOORPLAN
set utilization 0.46
set aspect 1.3                       ;# width over height
set core_size {1442.88 1099.98}      ;# width and height in um, fixed at RTL freeze (empty: derived from the netlist)
set core_margin_x 10.08              ;# 21 sites
set core_margin_y 11.34              ;# 3 rows
set channel_wires_extra 20           ;# clocks, resets and scan beside the bank pins
set channel_track_pitch 0.48         ;# Metal2 and Metal4
set channel_track_share 0.6
set channel_layers 2
set bank_pin_order mirrored          ;# bank 1 turned the other way (matched: mirrored, each bit at bank 0's height)
set halo_pin_side 2.5                ;# pin access, and 1.8 um of p-well from the bank's n-well (NW.b1)
set halo_back 2.0                    ;# each side of the gap between pairs
set halo_south 10.0
set channel_mouth 0                  ;# height of each SRAM channel's foot kept free of cells
set field_room_share 0.8             ;# most of the core height that the field and its south halo may take
set row_min_width 20.0               ;# no row slivers in the gaps between pairs
set track_pitch_x 0.48               ;# on the cells' grid, not the platform's
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 4.0
set strap_pitch 30.0                 ;# at least one VDD strap over each 38.8 um periphery band of a turned SRAM
set strap_spacing 11.0
set row_strap_overlap {}             ;# least rail under a strap at a row end, else the row is cut back (empty: rows as cut)
set strap_cover {}                   ;# least strap over a bank's supply stripe, else the field moves (empty: field centred)

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# SCAN
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_clk_chains 8
set scan_balance 0.05
set synchronizer_first_stage {*stage1*}  ;# first flop of sync_2ff and reset_sync
set reset_tree_sinks 0                ;# a reset net with this many flops or more gets its own tree, none when 0
set reset_tree_leaf sg13g2_buf_4
set reset_tree_buffer sg13g2_buf_8
set reset_tree_fanout {8 8 4 4 2}     ;# loads of each level's buffers, leaves first, the last for every level above
set reset_tree_fixed 0                 ;# keep later repair off the tree
set scan_stitch_start {}               ;# stage whose layout the chains are stitched on (empty: global placement)

# GLOBAL PLACEMENT
set place_density 0.60
set routability_target {}             ;# ratio of route demand to capacity that the placer swells cells to (empty: the placer's own)
set unit_regions {}                  ;# name, register patterns, box in um: each unit's registers kept inside its box
set place_blockages {}               ;# box in um and highest density in percent, held in global placement only
set held_cells {}                    ;# instance pattern, point in um: cells moved there after global placement
set held_port_buffers {rst_n}        ;# input ports whose buffer repair may not remove (rst_n: its loads sit beside the pin)
set repair_margins {}                ;# percent of each slew and load limit that repair keeps in hand, or none

# DETAILED PLACEMENT
set detail_max_displacement {200 40}

# CLOCK TREE
set corners {slow fast}
set max_fanout 8                     ;# the kit's limit, clocks included
set cts_buffer_distance 150
set cts_max_skew 0.18
set cts_cells {}                     ;# cells that the tree is built of, or the builder's choice
set sram_clock_early {0.3 0.8}       ;# SRAM clock pins ahead of the mean register arrival at slow
set sram_clock_aim 0.55
set clock_root_delay {}               ;# buffers from the clk pin to the registers' tree, ahead of the SRAM branch
set clock_split_share {}              ;# RMS share of a narrow wire's DC figure from which a clock net gets a second driver (empty: none)
set clock_early_bound {}              ;# ns ahead of the mean register arrival from which a gate's or free leaf's clock is delayed (empty: none)
set clock_delay_cell sg13g2_buf_1
set clock_delay_estimate 0.12           ;# ns that the cell adds to a branch on the global routes
set spare_slot_groups {
  reconstruction {u_reconstruction.program_base* u_reconstruction.data_base* u_reconstruction.timestamp* u_reconstruction.ownership* u_reconstruction.synchronized*}
  register_file {u_register_file.trigger_armed* u_register_file.frozen* u_register_file.drained* u_register_file.drop_count* u_register_file.error_count*}
}
set spare_slots_made 8               ;# twice the four flops of each ECO
set hold_margin 0.1                  ;# hold into the SRAMs

# GLOBAL ROUTE
set antenna_diode sg13g2_antennanp
set antenna_margin 30                ;# percent below the allowed ratios
set crossing_route_margin {}          ;# ns by which repair at global route tightens the ring-to-core crossing
set repair_shift_mode 0               ;# repair at global route in shift mode too
set route_setup_aim {}                ;# setup slack in ns that repair at global route aims at (empty: zero)

# DETAILED ROUTE
# Decap cells break the kit's M1.b rule, so the rows are filled with plain fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set spare_output_keepout {}           ;# instance pattern and layers kept clear over unconnected outputs while routing

# FINAL
set final_start detail_route          ;# stage whose layout the final stage writes out

# ECO STAGES
# Setup slack read 0.25 ns worse after the detailed route of an ECO than on its global routes.
set eco_setup_margin 0.3
set eco_shift_margin {}               ;# ns by which an ECO stage tightens the crossings and raw resets in shift mode (empty: no such repair)

# METAL ECO
# A metal-only change is routed on Metal2 to Metal4, with Metal1 for pin access, and the masks from Via4 up are
# reused unchanged. The stage runs beside other layout runs, so it takes four threads.
set metal_eco_layers Metal2-Metal4
set metal_eco_held_layers {Via4 Metal5 TopVia1 TopMetal1}
set metal_eco_mask_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}
set metal_eco_threads 4
