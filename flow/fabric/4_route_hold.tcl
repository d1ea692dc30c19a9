# Fabric hold cells after routing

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
set dbu [$block getDefUnits]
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

# mend the hold misses on the extracted wires
# The routed clock tree came up to 12 ps later at some entries than its
# global routes, and hold repair judges the nets that it leaves alone on
# estimates. The missing endpoints of each net, which routing again can
# take off the nets beside, share one delay cell, so that the entries of
# one bit stay together. The net's other loads stay in front of it: behind
# the read pointer's net, a cell in front of every load put 95 ps on the
# path into the broadcast stamp. A miss larger than one cell's delay gets
# another cell in the next round, on the wires extracted again. Paths from
# scan_en are left out: sign-off holds it constant in both modes, and one
# delay cell in front of a branch of its tree took 60 scan enables to
# 448 ps of slew against the 320 ps limit. An output port's cell is placed
# at its pin.
set_false_path -hold -from [get_ports scan_en]
for {set round 1} {$round <= $fabric(eco_hold_rounds)} {incr round} {
  set misses [find_timing_paths -path_delay min -corner ff \
    -slack_max [expr {$fabric(hold_margin) + $fabric(eco_hold_allowance)}] -group_path_count 100000 -endpoint_path_count 1]
  puts "route_hold: round $round, [llength $misses] endpoints under the hold margin and allowance on the extracted wires"
  if {![llength $misses]} {
    break
  }
  set miss_loads [dict create]
  foreach end $misses {
    set pin [$end pin]
    dict lappend miss_loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  edit_begin
  unset_dont_use $hold_cells
  dict for {name loads} $miss_loads {
    set x 0.0
    set y 0.0
    foreach pin $loads {
      if {[sta::Pin_is_top_level_port $pin]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
      } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
      }
      set x [expr {$x + [$box xMin] / double($dbu)}]
      set y [expr {$y + [$box yMin] / double($dbu)}]
    }
    insert_buffer -buffer_cell $fabric(eco_hold_cell) -load_pins $loads \
      -location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] \
      -buffer_name hold_eco -net_name hold_eco_net
  }
  puts "route_hold: round $round, [dict size $miss_loads] delay cells in front of those endpoints"
  set_dont_use $hold_cells
  edit_end

  # route the changed nets
  set violations [route_in_passes $block $out/reports/4_route_hold.drc.rpt route_hold $fabric(eco_route_passes)]
  if {$violations > 0} {
    error "route_hold: the delay cells of round $round did not route"
  }

  # parasitics and timing
  extract_parasitics -ext_model_file $::env(FABRIC_EXTRACTION_RULES)
  write_spef $out/4_route.spef
  read_spef $out/4_route.spef
  foreach corner {ss ff} {
    puts "route_hold: round $round, $corner setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, TNS [format %.1f [total_negative_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
  }
}
unset_path_exceptions -hold -from [get_ports scan_en]
if {![info exists violations]} {
  puts "route_hold: nothing to mend, $out/4_route.odb kept"
  exit
}
write_stage_reports $out/reports/4_route

# stop on a slew that the delay cells broke
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses > 0} {
  error "route_hold: $slew_misses pins over their slew limit after the delay cells"
}

# outputs
write_db $out/4_route.odb
write_def $out/4_route.def
puts "route_hold: wrote $out/4_route.odb"
