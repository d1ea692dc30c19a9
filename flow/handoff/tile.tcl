# Tile hand-off netlists and constraints

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/xbar_tile.tcl

# read the finished design at SS
# One corner only, as in each session that wrote the views. A session with
# several corners takes another reference register for the port budgets and
# names the SS library in every driving cell.
read_platform ss
read_db $::env(TILE_BUILD)/5_finish.odb

# write without the clock port's driving cell, as the views were written
set ::timing_views 1
write_handoff $tile(design) $tile(filler_cells)
