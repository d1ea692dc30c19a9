# Fabric top sign-off configuration

include = ["signoff/xbar_fabric.limits.toml", "signoff/xbar_fabric.sources.toml"]
design = "design.json"

[files]
synth = "build/xbar_fabric/synth/netlist.v"
def = "build/xbar_fabric/5_finish.def"
gds = "build/xbar_fabric/xbar_fabric.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_fabric_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_fabric_shift.sdc"]

# hardened output tile, placed eight times
[[macro]]
name = "xbar_tile"
lef = "build/xbar_tile/views/xbar_tile.lef"
gds = "build/xbar_tile/views/xbar_tile.gds"
lib = { slow = "build/xbar_tile/views/xbar_tile_ss.lib", typical = "build/xbar_tile/views/xbar_tile_tt.lib", fast = "build/xbar_tile/views/xbar_tile_ff.lib" }

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the fabric's own scan segments and lockup latches are stitched in front of each tile chain after global placement"

# lockup latches where each chain passes from the fabric into a tile
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a DLLx1 lockup latch between each fabric scan segment and its tile chain holds the shifted bit over the clock skew between the levels"

# register port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register is wider than 16 bits, so the upper half of hrdata is tied low"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats every transfer alike whatever its burst, protection or NONSEQ/SEQ kind, and no register is wider than 10 bits"

# The register's own runs form a second bench, since the design's bench
# already holds the twelve runs that a bench may have.
[[extra_bench]]
top = "xbar_fabric_tb"
files = ["tb/xbar_model.sv", "tb/xbar_fabric_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=enable_register", "+test=enable_stop", "+test=enable_reset", "+test=enable_random +seed=1", "+test=enable_random +seed=2"]
