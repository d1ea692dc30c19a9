# Fabric routing

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl
set out $::env(FABRIC_BUILD)

# design behind the tree at the slow and fast corners
read_platform {ss ff}
read_lef $::env(TILE_LEF)
foreach corner {ss ff} {
  read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB_SS)]
}
read_db $out/3_cts.odb
fabric_router_setup
set block [ord::get_db_block]
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/rc.tcl
set_dont_use $dont_use_cells
set_max_transition -clock_path $fabric(clock_slew_build) [all_clocks]
source $flow_dir/fabric/reports.tcl
source $flow_dir/fabric/hold_classes.tcl
source $flow_dir/fabric/route_passes.tcl

# global route
# Route without timing, as the trial route does, so that both find the
# same room.
source $flow_dir/fabric/groute_layers.tcl
global_route \
  -congestion_report_file $out/reports/4_route.congestion.rpt \
  -critical_nets_percentage 0 \
  -allow_congestion \
  -verbose

# congestion map of the first global route
source $flow_dir/fabric/congestion_map.tcl
set db [ord::get_db]
set tile_master [$db findMaster $fabric(tile_master)]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles $inst
  }
}
set overflow [write_congestion_map $block {M2 M3 M4 M5 M6 M7} $tiles $out/reports/4_route.congestion.png]
set total_overflow [tcl::mathop::+ {*}[dict values $overflow]]
puts "route: overflow by layer $overflow, map $out/reports/4_route.congestion.png"

# Stop on overflow beyond the allowance rather than route a congested
# placement in detail.
if {$total_overflow > $fabric(route_overflow_allowance)} {
  error "route: global route left $total_overflow tracks of overflow, more than $fabric(route_overflow_allowance)"
}

# repair on the global routes
# Open to repair only the far nets whose slew breaks the tiles' limit.
# Routed, some of them run round a tile through the spine, and reached
# 610 ps. Opened all at once, they took 23,000 repeaters and 66 ps of
# setup slack.
estimate_parasitics -global_routing
set opened 0
foreach net [get_nets *_far_net] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > $fabric(far_slew_open)} {
      unset_dont_touch $net
      incr opened
      break
    }
  }
}
puts "route: $opened far nets opened to repair"
repair_design
# Setup is repaired without the paths from scan_en, as after the tree.
set_false_path -from [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $fabric(setup_margin)
unset_path_exceptions -from [get_ports scan_en]
write_hold_classes $out/reports/4_route.hold_before.txt ff $fabric(hold_margin)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fabric(hold_margin) -setup_margin $fabric(setup_margin) \
  -max_buffer_percent $fabric(hold_buffer_percent) \
  {*}[extra_options fabric_hold_repair]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# global route again after the repairs
# Routed incrementally, the repaired nets left the detailed router some
# 5,000 shorts between far nets on M7 over the tiles, which it did not
# resolve. A whole new global route of the repaired netlist let it end
# its first pass with none.
global_route \
  -congestion_report_file $out/reports/4_route.congestion_repair.rpt \
  -critical_nets_percentage 0 \
  -allow_congestion \
  -verbose

# timing before detailed routing
estimate_parasitics -global_routing
write_stage_reports $out/reports/4_route_global
foreach corner {ss ff} {
  puts "route: global routes at $corner, setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}

# antennas on the global routes
set antennas [check_antennas -report_file $out/reports/4_route.antenna_global.txt]
if {$antennas > 0} {
  repair_antennas
}

# detailed route
# Nets left with a violation lose their wires and are routed again, with
# the others in place. Far nets that drop from M7 beside a tile's edge can
# leave the first pass some 400 shorts on M6 and M7 that its later
# iterations never clear, so the first pass stops after a few iterations
# and the next passes route those nets anew.
# Over a tile M7 is the only layer and cannot jog, so two far nets that the
# router puts on one M7 track there stay shorted over the tile's whole
# height, which its iterations do not mend. Each such pair (54 on trial
# T12) joined a net running north and one running south. The southward
# nets are therefore routed first, so that the northward ones find their
# tracks taken.
set first_nets [southward_nets $block]
puts "route: [llength $first_nets] southward nets routed first"
set violations [route_in_passes $block $out/reports/4_route.drc.rpt route $fabric(route_passes) $fabric(route_first_iterations) $first_nets]
puts "route: $violations routing violations"

# antennas after routing
set antennas [check_antennas -report_file $out/reports/4_route.antenna.txt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas
  detailed_route \
    -bottom_routing_layer [lindex [split $fabric(signal_layers) -] 0] \
    -top_routing_layer [lindex [split $fabric(signal_layers) -] end] \
    -output_drc $out/reports/4_route.drc.rpt \
    -verbose 1
  set antennas [check_antennas -report_file $out/reports/4_route.antenna.txt]
  puts "route: $antennas antenna violations after repair"
}

# parasitics and timing
extract_parasitics -ext_model_file $::env(FABRIC_EXTRACTION_RULES)
write_spef $out/4_route.spef
read_spef $out/4_route.spef
write_stage_reports $out/reports/4_route
foreach corner {ss ff} {
  puts "route: $corner setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, TNS [format %.1f [total_negative_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}

# outputs
write_db $out/4_route.odb
write_def $out/4_route.def
puts "route: wrote $out/4_route.odb"
