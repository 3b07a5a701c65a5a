# fec_slice sign-off configuration
include = "signoff/fec_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fec_slice/synth.v"
odb = "build/fec_slice/final.odb"
gds = "build/fec_slice/final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# scan shift at 100 MHz on both clock ports
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"
