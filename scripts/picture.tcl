read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Fill cells and the top straps would hide the cells and wires below them.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/TopMetal*" visible false
gui::set_display_controls "Misc/Instances/names" visible false

# Without an area the offscreen view has no size and the image is not written.
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width $::env(WIDTH) $::env(PNG)
