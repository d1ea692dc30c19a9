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

# find the hold misses
# The routed clock tree can come a few ps later at some entries than its
# global routes gave, so the data nets along the paths under the margin at
# FF are opened too, up to the port, where a delay serves every entry.
set hold_nets {}
foreach end [find_timing_paths -path_delay min -corner ff -slack_max $fabric(hold_margin) \
    -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ![sta::is_clock $pin]} {
      lappend hold_nets $net
    }
  }
}
set hold_nets [lsort -unique $hold_nets]
puts "route_eco: [llength $hold_nets] data nets of endpoints under the hold margin after routing"
if {![llength $slow_nets] && ![llength $hold_nets]} {
  puts "route_eco: nothing to repair, $out/4_route.odb kept"
  exit
}

# repair the slow nets
# Only the slow nets are open to repair, only new and resized cells may
# move, and every net whose pins changed or moved loses its wires, so that
# the router takes it up again. Left open, the port nets took buffers too,
# and the router could not close them again among the ingress pins.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin]]
  }
  return [lsort $pins]
}

# Note every net's pins and lock the placed cells ahead of an edit
proc edit_begin {} {
  global block before locked
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
}

# Place the new cells, free the others, and take the wires off every net
# whose pins changed or moved. Returns the count of those nets.
proc edit_end {} {
  global block before locked
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set rewired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
  global_route -end_incremental
  return $rewired
}

set cells_before [llength [$block getInsts]]
edit_begin
set_dont_touch [get_nets *]
if {[llength $slow_nets]} {
  unset_dont_touch $slow_nets
  repair_design
}
if {[llength $hold_nets]} {
  unset_dont_touch $hold_nets
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [expr {$fabric(hold_margin) + $fabric(eco_hold_allowance)}] \
    -max_buffer_percent $fabric(hold_buffer_percent) {*}[extra_options fabric_hold_repair]
  set_dont_use $hold_cells
}
unset_dont_touch [get_nets *]
set rewired [edit_end]
puts "route_eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added on the slow and hold nets, $rewired nets to route again"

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
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/4_route.spef
read_spef $out/4_route.spef

# mend the last hold misses at their pins
# The repair judges the nets that it leaves alone on estimates, which read
# a few ps better than the routed wires at some entries, and routing again
# can take a few ps off the nets beside. The net of each endpoint still
# under the margin and its allowance on the extracted wires gets a delay cell
# in front of all its loads, so that the entries of one bit stay together,
# and the changed nets are routed again.
set misses [find_timing_paths -path_delay min -corner ff \
  -slack_max [expr {$fabric(hold_margin) + $fabric(eco_hold_allowance)}] -group_path_count 100000 -endpoint_path_count 1]
puts "route_eco: [llength $misses] endpoints under the hold margin and allowance on the extracted wires"
if {[llength $misses]} {
  set miss_pins [lmap end $misses {$end pin}]
  edit_begin
  unset_dont_use $hold_cells
  set miss_nets [lsort -unique [lmap pin $miss_pins {get_full_name [get_nets -of_objects $pin]}]]
  foreach name $miss_nets {
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set x 0.0
    set y 0.0
    foreach pin $loads {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + [$box xMin] / double($dbu)}]
      set y [expr {$y + [$box yMin] / double($dbu)}]
    }
    insert_buffer -buffer_cell $fabric(eco_hold_cell) -load_pins $loads \
      -location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] \
      -buffer_name hold_eco -net_name hold_eco_net
  }
  puts "route_eco: [llength $miss_nets] delay cells on the nets of those endpoints"
  set_dont_use $hold_cells
  edit_end
  set violations [route_in_passes $block $out/reports/4_route_eco.drc.rpt route_eco $fabric(eco_route_passes)]
  if {$violations > 0} {
    puts "route_eco: the hold cells at the pins did not route, $out/4_route.odb kept as the first route left it"
    exit
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/4_route.spef
  read_spef $out/4_route.spef
}
write_stage_reports $out/reports/4_route
foreach corner {ss ff} {
  puts "route_eco: $corner setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, TNS [format %.1f [total_negative_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}

# outputs
write_db $out/4_route.odb
write_def $out/4_route.def
puts "route_eco: wrote $out/4_route.odb"
