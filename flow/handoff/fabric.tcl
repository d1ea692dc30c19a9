# Fabric hand-off netlists and constraints

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/xbar_fabric.tcl

# read the finished design with the tile's views
read_platform {ss ff}
read_lef $::env(TILE_LEF)
foreach corner {ss ff} {
  read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB_SS)]
}
read_db $::env(FABRIC_BUILD)/5_finish.odb

# write the netlists and constraints
write_handoff $fabric(design) $fabric(filler_cells)
