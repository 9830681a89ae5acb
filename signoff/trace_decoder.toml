include = "signoff/trace_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/synth/trace_decoder.v"
def = "build/route/trace_decoder.def"
gds = "build/gds/trace_decoder.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
