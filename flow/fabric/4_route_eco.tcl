# Fabric routing repair

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl
set out $::env(FABRIC_BUILD)

# routed design at the slow and fast corners
read_platform {ss ff}
read_lef $::env(TILE_LEF)
foreach corner {ss ff} {
  read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB_SS)]
}
read_db $out/4_route.odb
fabric_router_setup
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_dont_use $dont_use_cells
set_max_transition -clock_path $fabric(clock_slew_build) [all_clocks]
set_routing_layers -signal $fabric(signal_layers) -clock $fabric(clock_layers)
read_spef $out/4_route.spef
source $flow_dir/fabric/reports.tcl
source $flow_dir/fabric/route_passes.tcl

# find the slow nets
# A few far nets that passed on the global routes are routed round a tile
# and reach up to 426 ps at the tiles' 320 ps pins. Only those nets are
# opened to repair here, and the new buffers are routed incrementally.
set slow_nets {}
foreach net [get_nets *] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > $fabric(routed_slew_open)} {
      lappend slow_nets $net
      break
    }
  }
}
puts "route_eco: [llength $slow_nets] nets over $fabric(routed_slew_open) ps after routing: [lmap net $slow_nets {get_full_name $net}]"

if {![llength $slow_nets]} {
  puts "route_eco: nothing to repair, $out/4_route.odb kept"
  exit
}

# repair the slow nets
# Only the slow nets are open to repair, only new and resized cells may
# move, and every net whose pins changed or moved loses its wires, so that
# the router takes it up again. Left open, the port nets took buffers too,
# and the router could not close them again among the ingress pins.
set cells_before [llength [$block getInsts]]
edit_begin
set_dont_touch [get_nets *]
unset_dont_touch $slow_nets
repair_design -slew_margin $fabric(routed_slew_margin)
unset_dont_touch [get_nets *]
set rewired [edit_end]
puts "route_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added on the slow nets, $rewired nets to route again"

# route the changed nets
# A new cell can stand under wires of nets that the repair never touched.
# Those nets show up as opens or shorts after the first pass; they lose
# their wires too and the router takes them up in another pass.
set violations [route_in_passes $block $out/reports/4_route_eco.drc.rpt route_eco $fabric(eco_route_passes)]

# Take the repair back if the route does not close, and keep the first
# route's layout and parasitics.
if {$violations > 0} {
  puts "route_eco: repair dropped, $out/4_route.odb kept as the first route left it"
  exit
}
set antennas [check_antennas -report_file $out/reports/4_route_eco.antenna.txt]
puts "route_eco: $antennas antenna violations"

# parasitics and timing
extract_parasitics -ext_model_file $::env(FABRIC_EXTRACTION_RULES)
write_spef $out/4_route.spef
read_spef $out/4_route.spef
write_stage_reports $out/reports/4_route
foreach corner {ss ff} {
  puts "route_eco: $corner setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, TNS [format %.1f [total_negative_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}

# outputs
write_db $out/4_route.odb
write_def $out/4_route.def
puts "route_eco: wrote $out/4_route.odb"
