source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch

set_dont_use $dont_use
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose

global_connect
report_timing_summary detail_place
check_design detail_place {}

save_stage detail_place
write_verilog $build_dir/detail_place.v
