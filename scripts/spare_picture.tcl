read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Only the cells' outlines are drawn, with the spares and their tie cells highlighted.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
select -type Inst -name "spare_*" -highlight 0

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $::env(WIDTH) $::env(PNG)
