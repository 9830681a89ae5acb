source [file join [file dirname [info script]] common.tcl]
open_stage $final_start $corners

global_connect
check_placement -verbose
set antenna_count [check_antennas -report_file [report_file final_antenna.rpt]]
detailed_route -check_only -output_drc [report_file final_drc.rpt]

# The router's patches are dropped by extraction, so the layout is written first.
write_db $build_dir/$design_top.odb
write_def $build_dir/$design_top.def
write_verilog -remove_cells $fill_cells $build_dir/$design_top.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
check_design final {}
set path [report_file final_timing.rpt]
report_worst_slack -max > $path
report_tns >> $path
report_worst_slack -min >> $path
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 5 >> $path
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $path
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $path
report_clock_skew >> $path
puts [format "TIMING final wns %.3f tns %.2f hold %.3f antennas %d" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $antenna_count]
