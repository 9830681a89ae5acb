# gatesyn script: gatesyn tools/synth.tcl
# Reads from the environment: DESIGN_TOP, RTL_FILES, SDC_FUNC, SYNTH_DIR, SYNTH_THREADS,
# STDCELL_SLOW_LIB, SRAM_SLOW_LIB, TECH_LEF, STDCELL_LEF, SRAM_LEF, SIGNOFF_SDC_DIR.
set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $env(STDCELL_SLOW_LIB)
read_liberty $env(SRAM_SLOW_LIB)
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
read_lef $env(SRAM_LEF)

# CELLS
# Scan flops are swapped in by the layout flow, so synthesis maps to plain flops only.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the rtl and equivalence checks pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

# Clock gates that are always on are kept too.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Tie cells that the RTL instantiates are kept with an open output as well, since a metal-only change can move a load
# onto them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/$env(DESIGN_TOP).v
