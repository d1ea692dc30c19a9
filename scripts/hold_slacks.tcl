# Hold slack of every endpoint near the margin

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/platform.tcl
set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)
puts "hold_slacks: $corner, parasitics $::env(HOLD_SPEF)"

# fabric with the tile's view of the corner
foreach lib [corner_liberty $corner] {
  read_liberty $lib
}
read_liberty $::env(HOLD_TILE_LIB)
read_verilog $::env(HOLD_NETLIST)
link_design xbar_fabric
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
set ::scan_enable_free 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# endpoints under the limit, worst path each
set ends [find_timing_paths -path_delay min -slack_max $::env(HOLD_LIMIT_PS) \
  -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $ends]} {
  error "hold_slacks: no hold path under $::env(HOLD_LIMIT_PS) ps"
}
set handle [open $out w]
foreach end $ends {
  puts $handle [format "%s %.2f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
close $handle
puts "hold_slacks: [llength $ends] endpoints under $::env(HOLD_LIMIT_PS) ps, $out"
