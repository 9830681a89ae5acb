source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# SRAM GRID
# The turned banks' Metal4 supply stripes run east-west, along Metal5, so the TopMetal1 straps cross them and join them by stacked vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file pdn_$net.rpt]
}

save_stage pdn
