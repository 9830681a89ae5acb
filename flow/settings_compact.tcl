# PINS
# The same pins and south order as revision A's. The west and east groups stay low, beside the logic band.
set pin_file $flow_dir/trace_decoder_compact.pins

# FLOORPLAN
# The outline meets the 1,478,000 um2 die at the lowest aspect allowed, which gives the tallest logic band. The
# channels are narrowed to carry the banks' wires and the rings' cells, and bank 1 mirrors bank 0 so that each bit
# crosses its channel at one height. The core is given outright, because the outline is fixed and a later netlist
# would move it by a site.
set core_size {1313.76 1081.08}
set held_port_buffers {}
set utilization 0.585
set aspect 1.215
set channel_track_share 0.821
set bank_pin_order matched
set field_room_share 0.75

# GLOBAL PLACEMENT
set place_density 0.75
set unit_regions {
  register_ring {u_register_ring.*} {10.08 11.34 90.0 200.0}
}
