# fec_slice_eco2 sign-off configuration
# ECO 2, the failed-frame flag, on the ECO 1 database
include = "signoff/fec_slice.limits.toml"
design = "design.json"
patience = 4

# routed database: eco after the revision's repair ECO, final before it
[vars]
database = "eco"

[files]
synth = "build/eco/fec_slice_eco2/synth.v"
odb = "build/fec_slice_eco2/$database.odb"
gds = "build/fec_slice_eco2/$database.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz on both clock ports
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads that the integration notes assume; clock ports first
[[timing.port]]
name = "dsp_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# scan ports: static in the functional mode, driven by the tester in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "dm_*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.423]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after global placement"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "ring_rst_n"]
reason = "each reset input enters a two-flop synchronizer of its own domain, whose output resets that domain synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.control_request", "u_ring_cdc.control_acknowledge", "u_ring_cdc.status_request", "u_ring_cdc.status_acknowledge", "u_ring_cdc.dsp_not_ready"]
reason = "request and acknowledge of the four-phase control and status transfers, and the decoder state, each on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.control_held", "u_ring_cdc.status_held", "u_ring_cdc.failed_held"]
reason = "held words and the failed-frame event beside the status word, loaded only while the handshake is idle and captured once the request has passed its synchronizer"

[power]
mode = "func"
workload = "test=workload"

# ports, pins, outline and clock tree of the start database, which ECO2_START in flow/revisions.mk names
[frozen]
start = "build/fec_slice_eco1/eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ring_node.failed_flag*", "u_ring_cdc.failed_pending*", "u_ring_cdc.failed_held*", "u_ring_cdc.failed_word*", "u_ring_cdc.status_captured*"]
reason = "the failed-frame event and flag add five flops: failed_pending and failed_held on dsp_clk, which join existing dsp_clk leaves and scan chains, and failed_word, status_captured and failed_flag on ring_clk, which join an existing ring_clk leaf and scan chain 15"

# ECO budget
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 500
