# SCAN
# The spare cells go in after global placement, so the chains are stitched on that stage's layout.
set scan_stitch_start spares

# SPARE CELLS
# Each cluster holds every type of the fabric. The band's clusters stand beside the logic that the ECOs so far have
# changed, and the smaller channel clusters beside the rings' registers and the drain.
set spare_mixes {
  band {
    sg13g2_inv_1 5
    sg13g2_nor2_1 4
    sg13g2_mux2_1 4
    sg13g2_a21oi_1 2
    sg13g2_a22oi_1 2
    sg13g2_nand3_1 1
    sg13g2_nand2_1 1
    sg13g2_o21ai_1 1
    sg13g2_nor3_1 1
    sg13g2_nor4_1 1
    sg13g2_and4_1 1
    sg13g2_xnor2_1 1
    sg13g2_buf_4 1
    sg13g2_buf_8 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_sdfrbpq_1 2
  }
  channel {
    sg13g2_inv_1 1
    sg13g2_nor2_1 1
    sg13g2_mux2_1 1
    sg13g2_a21oi_1 1
    sg13g2_a22oi_1 1
    sg13g2_nand3_1 1
    sg13g2_nand2_1 1
    sg13g2_o21ai_1 1
    sg13g2_nor3_1 1
    sg13g2_nor4_1 1
    sg13g2_and4_1 1
    sg13g2_xnor2_1 1
    sg13g2_buf_4 1
    sg13g2_buf_8 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_sdfrbpq_1 1
  }
}
set spare_flop sg13g2_sdfrbpq_1

# Name, mix, the registers beside which the clusters stand, and how many clusters share them by place.
set spare_clusters {
  west     band    {u_register_file.* u_register_ring.*} 4
  state    band    {u_reconstruction.program_base* u_reconstruction.data_base* u_reconstruction.timestamp* u_reconstruction.ownership* u_reconstruction.synchronized* u_reconstruction.address_valid*} 4
  decoder0 band    {u_field_decoder0.*} 2
  decoder1 band    {u_field_decoder1.*} 2
  channel0 channel {{g_ring\[0\].*}} 2
  channel1 channel {{g_ring\[1\].*}} 2
  channel2 channel {{g_ring\[2\].*}} 2
  channel3 channel {{g_ring\[3\].*}} 2
  drain    channel {u_ring_drain.*} 2
}

# A cluster goes to the nearest window around its registers' centre where it takes no more than this share of the
# rows, and where the placed cells and the cluster together fill no more than the density limit.
set spare_window_share 0.25
set spare_window_density 0.85
set spare_search_radius 120.0

# The tree builder's register spread reacts to where the spare flops land. With 5 um bins, which put the clusters up
# to 25 um from where 4 um bins put them, the registers' clock arrivals spread over 0.336 ns at slow against the
# gate tree check's 0.221 ns, and with 4 um bins over 0.157 ns.
set spare_bin 4.0
set spare_cluster_span 100.0          ;# Manhattan distance from a cluster's centre to any of its cells

# Register groups whose distance to the nearest full cluster the spare check reports, and the bound on the mean.
set spare_reach_groups {
  register_file {u_register_file.*}
  register_ring {u_register_ring.*}
  core_state    {u_reconstruction.program_base* u_reconstruction.data_base* u_reconstruction.timestamp* u_reconstruction.ownership* u_reconstruction.synchronized* u_reconstruction.address_valid*}
  decoder0      {u_field_decoder0.*}
  decoder1      {u_field_decoder1.*}
  ring0         {{g_ring\[0\].*}}
  ring1         {{g_ring\[1\].*}}
  ring2         {{g_ring\[2\].*}}
  ring3         {{g_ring\[3\].*}}
  drain         {u_ring_drain.*}
}
set spare_reach 150.0

# Each logic spare's output and the open side of each ID tie pair stay clear on Metal2 while the base is routed, so
# that an ECO can reach them.
set spare_output_keepout {{spare_* u_register_file.u_id.*} Metal2}

# ID TIE PAIRS
# Each ID bit of the register file has a tie-high and a tie-low cell, one of them used. The two stand in adjacent
# sites, so that a change in Metal1 or Metal2 can move the bit from one to the other. Scan swapping leaves them as
# synthesized.
set id_tie_wrapper u_register_file.u_id
set id_tie_reach 30.0                ;# um from the pair to the gate that reads its bit
