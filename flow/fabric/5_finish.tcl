# Fabric finishing

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl
set out $::env(FABRIC_BUILD)

# routed design
read_platform {ss ff}
read_lef $::env(TILE_LEF)
foreach corner {ss ff} {
  read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB_SS)]
}
read_db $out/4_route.odb
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
source $flow_dir/fabric/reports.tcl

# fill
# Only plain fillers go in after routing. Decap cells carry M1 shapes that
# can break spacing to the routed wires.
filler_placement $fabric(filler_cells)
check_placement -verbose
global_connect

# parasitics and timing
extract_parasitics -ext_model_file $::env(FABRIC_EXTRACTION_RULES)
write_spef $out/5_finish.spef
read_spef $out/5_finish.spef
write_stage_reports $out/reports/5_finish
set summary [open $out/reports/5_finish.corners.txt w]
foreach corner {ss ff} {
  set line "$corner setup_wns_ps [format %.1f [worst_slack -corner $corner -max]] setup_tns_ps [format %.1f [total_negative_slack -corner $corner -max]] hold_wns_ps [format %.1f [worst_slack -corner $corner -min]] hold_tns_ps [format %.1f [total_negative_slack -corner $corner -min]]"
  puts $summary $line
  puts "finish: $line"
}
close $summary

# outputs
# The netlist leaves out cells without logic, so that it compares with the
# RTL and simulates as it stands.
write_db $out/5_finish.odb
write_def $out/5_finish.def
write_verilog -remove_cells [concat $fabric(filler_cells) $tap_cell] $out/5_finish.v
write_sdc $out/5_finish.sdc
puts "finish: wrote $out/5_finish.odb, .def, .v, .sdc and .spef"
