# Output tile sign-off configuration

include = ["signoff/xbar_tile.limits.toml", "signoff/xbar_tile.sources.toml"]
design = "designs/xbar_tile.json"

[files]
synth = "build/xbar_tile/synth/netlist.v"
def = "build/xbar_tile/5_finish.def"
gds = "build/xbar_tile/xbar_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_tile_shift.sdc"]

# cell bus in and reset, from the fabric's broadcast and reset registers
[[timing.port]]
name = ["cin_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.625]

# credit loop, 65% of the period between the two levels
[[timing.port]]
name = ["crd_wr"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["crd_credit", "crd_vtime"]
modes = ["func"]
output_ns = [0.0, 0.44]

# cell bus out, tighter than the specification's 560 ps to leave room for the fabric's egress buffers
[[timing.port]]
name = ["cout_*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# scan ports in functional mode, held by scan_en
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# every port against the tester in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# the fabric's drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
