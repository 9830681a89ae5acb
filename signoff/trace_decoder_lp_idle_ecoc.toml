include = "signoff/trace_decoder_lp_idle.limits.toml"
name = "trace_decoder_lp_idle-ecoc"
design = "$build/lp_ecoc/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/lp_ecoc/synth/trace_decoder.v"
def = "$build/lp_ecoc/layout/trace_decoder.def"
gds = "$build/lp_ecoc/gds/trace_decoder.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains after synthesis"

[power]
workload = "test=workload,cases=cases"
# The banks' clocks do not rise between bursts, which the bank count holds, so the engine's figure for them
# stands and no macro_mw is added.

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.request", "u_register_file.acknowledge", "u_register_ring.u_ready_sync.q"]
reason = "four-phase request and acknowledge between the ring and core domains, and the ring's core-ready flag read back by the core, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.command_address", "u_register_ring.command_data", "u_register_ring.command_write"]
reason = "the command is held in the ring domain while the request is high, and the core takes it on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data"]
reason = "read data is held in the core domain while the acknowledge is high, and the ring loads it after its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released by reset_sync, which test_mode bypasses"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin is asserted asynchronously and released by reset_sync, which test_mode bypasses"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_register_ring.u_core_ready.stage1", "u_register_ring.u_core_ready.stage2"]
modes = ["func"]
reason = "the core reset clears the ring's core-ready flag asynchronously, and reset_sync releases it two ring_clk edges after the core reset ends"

# THE SPARED BASE IS THE START
# ECO C is made in metal alone on the spared base's routed layout: the same cells in the same places, fill
# included, the same clock tree, pins and outline, and every shape on Via4 and above as it was.
[frozen]
start = "$build/lp/layout/trace_decoder.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "ECO C changes Metal1 to Metal4 and Via1 to Via3 alone, on spare cells placed in the base"
