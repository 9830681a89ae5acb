include = "signoff/trace_decoder.limits.toml"
name = "trace_decoder-revb"
design = "$build/revb/src/design.json"

[vars]
build = "build"

[files]
synth = "$build/revb/synth/trace_decoder.v"
def = "$build/revb/trace_decoder.def"
gds = "$build/revb_gds/trace_decoder.gds"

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
mode = "func"
workload = "test=workload,cases=cases"
# bench's throughput window, written by scripts/workload_window.py
from_ns = 1004.170
to_ns = 22424.170
# The engine books the banks' write energy on few of their clock edges, so the energy counted per bank over
# the same window, less the engine's own figure, is added to each bank.
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 1.154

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

# REVISION A IS THE START
# Both ECOs are stages on revision A's routed layout: its clock tree, pins, outline and top supply layers
# stay as they were.
[frozen]
start = "$build/layout/trace_decoder.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
except = ["u_register_file.overflow*", "u_reconstruction.address_valid*", "u_reconstruction.timestamp_valid*",
          "u_field_decoder*.timestamp_present*", "u_field_decoder*.s3_over*"]
reason = "the registers that the ECOs add are new sinks on existing clock leaves, so the clock tree gains them and nothing else"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# outline fixed at RTL freeze: die 1463.04 x 1122.66 um, core 1442.88 x 1099.98 um
[[goal]]
figure = "die_width_um"
min = 1463.03
max = 1463.05

[[goal]]
figure = "die_height_um"
min = 1122.65
max = 1122.67

[[goal]]
figure = "core_width_um"
min = 1442.87
max = 1442.89

[[goal]]
figure = "core_height_um"
min = 1099.97
max = 1099.99
