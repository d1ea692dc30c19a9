# Fabric clock tree

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl
set out $::env(FABRIC_BUILD)

# design at the slow and fast corners
read_platform {ss ff}
read_lef $::env(TILE_LEF)
foreach corner {ss ff} {
  read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB_SS)]
}
read_db $out/2_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::scan_enable_free 1
read_sdc $::env(FABRIC_SDC)
source $flow_dir/common/rc.tcl
set_dont_use $dont_use_cells
set_wire_rc -signal -layer $fabric(estimate_layer)
set_routing_layers -signal $fabric(signal_layers) -clock $fabric(clock_layers)
source $flow_dir/fabric/reports.tcl
source $flow_dir/fabric/hold_classes.tcl

# tile rows and the spine's axis
set tile_master [$db findMaster $fabric(tile_master)]
set row_centres {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set box [$inst getBBox]
    lappend row_centres [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set row_centres [lsort -integer -decreasing -unique $row_centres]
set die [$block getDieArea]
set axis [[$block findBTerm clk] getBBox]
set axis_x [expr {([$axis xMin] + [$axis xMax]) / 2}]
set centre_y [expr {([lindex $row_centres 0] + [lindex $row_centres end]) / 2}]
puts "cts: H-tree on x [format %.3f [expr {double($axis_x) / $dbu}]] um, rows at [lmap y $row_centres {format %.3f [expr {double($y) / $dbu}]}] um"

# Create a clock buffer at a place, driven by the given net, and return its
# output net
proc clock_buffer {name master input_net x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Remove the buffers that a move of clock pins left without a load, from
# the given net up the tree, and stop at a net that still has loads or at a
# tap.
proc remove_unloaded_buffers {net} {
  global tap_nets
  while {$net ne "NULL" && [lsearch -exact $tap_nets $net] < 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {![$driver isOutputSignal] || $input eq "NULL"} {
      break
    }
    set input_net [$input getNet]
    puts "cts: removed [$buffer getName], which was left without a load"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Put a clock offset buffer in front of the given clock pins, at their
# centre
proc buffer_pins {load_pins name} {
  global dbu fabric
  set x 0.0
  set y 0.0
  foreach pin $load_pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  insert_buffer -buffer_cell $fabric(clock_offset_buffer) -load_pins $load_pins \
    -location [list [expr {$x / [llength $load_pins]}] [expr {$y / [llength $load_pins]}]] \
    -buffer_name $name -net_name ${name}_net
}

# clock sinks of the fabric
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}
puts "cts: [llength $sinks] pins on the clock net"

# trunk and H-tree
# The trunk runs from the pin on the north edge down the spine's axis to
# its centre. There the tree splits north and south, and each branch
# splits again at the middle of its two rows, so that every tap sees the
# same length of wire and the same cells.
set trunk_master [$db findMaster $fabric(trunk_buffer)]
set tap_master [$db findMaster $fabric(tap_buffer)]
set top_y [expr {[$die yMax] - round($fabric(trunk_inset) * $dbu)}]
set trunk_net [clock_buffer clock_trunk_top $trunk_master $clock_net $axis_x $top_y]
set trunk_net [clock_buffer clock_trunk_middle $trunk_master $trunk_net $axis_x [expr {($top_y + $centre_y) / 2}]]
set centre_net [clock_buffer clock_trunk_centre $trunk_master $trunk_net $axis_x $centre_y]
set tap_nets {}
set tap_rows {}
foreach {upper lower} $row_centres {
  set branch_y [expr {($upper + $lower) / 2}]
  set half [expr {$branch_y > $centre_y ? "north" : "south"}]
  set branch_net [clock_buffer clock_branch_$half $trunk_master $centre_net $axis_x $branch_y]
  foreach row_y [list $upper $lower] {
    set row [lsearch -exact $row_centres $row_y]
    lappend tap_nets [clock_buffer clock_tap_$row $tap_master $branch_net $axis_x $row_y]
    lappend tap_rows $row_y
  }
}

# move the sinks to the taps
# Each sink goes to the tap of the nearest row, the tiles of a row
# included, so each tap feeds one row's tiles and the spine's registers
# level with them.
array set tap_load {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    error "cts: clock sink [$inst getName] is not placed"
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 0
  for {set index 1} {$index < [llength $tap_rows]} {incr index} {
    if {abs([lindex $tap_rows $index] - $y) < abs([lindex $tap_rows $best] - $y)} {
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
  incr tap_load($best)
}
foreach index [lsort -integer [array names tap_load]] {
  puts "cts: [[lindex $tap_nets $index] getName] takes $tap_load($index) sinks"
}

# legalize the trunk and H-tree cells, then hold them
detailed_placement
foreach name [list clock_trunk_top clock_trunk_middle clock_trunk_centre clock_branch_north clock_branch_south \
    clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3] {
  [$block findInst $name] setPlacementStatus FIRM
}

# gated nets below the taps
# The tree builder makes a tree behind a clock gate only where its net is
# listed, so every gate's output net goes in with the taps.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "cts: building below [llength $tap_nets] taps and [llength $gated_nets] gated nets"

# build below the gates, then below the taps
# The gated nets get their trees first. The taps' trees then see the delay
# behind each gate as that pin's insertion delay and start the gate early
# by as much. The tile's clock pins carry the tile's own insertion delay in
# its timing view, and the tap trees balance the fabric's registers
# against it.
set_max_transition -clock_path $fabric(clock_slew_build) [all_clocks]
set cts_options [list \
  -buf_list $fabric(cts_buffers) \
  -sink_clustering_size $fabric(cts_cluster_size) \
  -sink_clustering_max_diameter $fabric(cts_cluster_diameter) \
  -max_skew $fabric(cts_max_skew)]
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_options
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] {*}$cts_options

# lighten the clock gates' loads
# The tree builder puts a wide buffer behind each clock gate, whose input
# pin is twice a plain BUFx12's. Behind the weakest gate that took the
# edge to 78.7 ps at SS on the routed fabric, over the 75 ps that the
# clock paths allow.
set gate_roots 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUFx(24|16f|12f)_} [[$load getMaster] getName]]} {
      replace_cell [get_cells [$load getName]] $fabric(gate_root_buffer)
      set_dont_touch [get_cells [$load getName]]
      incr gate_roots
    }
  }
}
puts "cts: $gate_roots buffers behind clock gates made $fabric(gate_root_buffer)"
detailed_placement

# delay the tiles and the credit registers
# The gated branches, the broadcast registers among them, come out some
# 20 ps later than the rest, and the tiles' registers sit with the early
# ones. A strong buffer in front of each tile's clock pin and of each of the
# fabric's registers on the credit loop moves both to the middle of the
# spread. A weak one slowed the edge into the tile, whose own insertion
# delay grows with it, and moved the tiles by 42 ps at SS in place of 12.
# One buffer a register, and not one a leaf net, keeps the loop's
# registers within a few ps of each other whatever their leaf's load.
set loop_pins [concat [get_fanin -to [get_pins g_tile*/crd_wr*] -startpoints_only -flat] \
  [get_fanout -from [get_pins g_tile*/crd_credit*] -endpoints_only -flat]]
set credit_clocks [dict create]
foreach pin $loop_pins {
  set cell [$pin instance]
  if {$cell eq "NULL" || ![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[string match */CLK [get_full_name $cell_pin]]} {
      dict set credit_clocks [get_full_name $cell_pin] $cell_pin
    }
  }
}
dict for {name pin} $credit_clocks {
  buffer_pins [list $pin] clock_offset
}

# Hang each tile's buffer on its row's tap. The tree builder put a leaf
# buffer in front of some tiles and not others, which made the tiles of
# one row 25 ps late at SS. The leaf buffers left without a load go.
set offset_master [$db findMaster $fabric(clock_offset_buffer)]
set tile_index 0
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles $inst
  }
}
foreach inst $tiles {
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 0
  for {set index 1} {$index < [llength $tap_rows]} {incr index} {
    if {abs([lindex $tap_rows $index] - $y) < abs([lindex $tap_rows $best] - $y)} {
      set best $index
    }
  }
  set leaf_net [$iterm getNet]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set step [expr {$x < [$die xCenter] ? $dbu : -$dbu}]
  $iterm disconnect
  set tile_net [clock_buffer clock_offset_tile_$tile_index $offset_master [lindex $tap_nets $best] [expr {$x + $step}] $y]
  $iterm connect $tile_net
  incr tile_index
  remove_unloaded_buffers $leaf_net
}
puts "cts: delayed [dict size $credit_clocks] credit-loop registers and $tile_index tiles' clock pins"
detailed_placement

# hang each skid's occupancy registers on its broadcast gate's leaf
# The count and read pointer launch the stamp arithmetic into the broadcast
# registers. On leaves of their own, the two clock paths could part at the
# H-tree's branch, and the 5% derates on the separate tree cost those paths
# setup and hold alike, which took two hold cells into one stamp bit's
# input. Fed from the broadcast gate's own leaf, they share the tree down
# to it, and the balancing step below builds the rest of their delay as a
# chain of their own.
set occupancy [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  if {[regexp {^(.*)\.u_skid\.(count\[[0-9]+\]|read_pointer)\$} [get_full_name $cell] -> ingress]} {
    dict lappend occupancy $ingress $cell
  }
}
set skid_loop_clocks [dict create]
foreach gate [get_cells *.u_broadcast_gate.u_icg] {
  set ingress [string range [get_full_name $gate] 0 [string first .u_broadcast_gate [get_full_name $gate]]-1]
  set leaf_net [[sta::sta_to_db_pin [get_pins -of_objects $gate -filter "name == CLK"]] getNet]
  set clock_pins {}
  foreach cell [dict get $occupancy $ingress] {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set iterm [sta::sta_to_db_pin $clock_pin]
    set offset_net [$iterm getNet]
    $iterm disconnect
    remove_unloaded_buffers $offset_net
    $iterm connect $leaf_net
    dict unset credit_clocks [get_full_name $clock_pin]
    lappend clock_pins $clock_pin
  }
  if {![llength $clock_pins]} {
    error "cts: no occupancy registers found in $ingress"
  }
  buffer_pins $clock_pins clock_skid_loop
  dict set skid_loop_clocks $ingress $clock_pins
}
puts "cts: [dict size $skid_loop_clocks] skids' occupancy registers hung on their broadcast gate's leaf"
detailed_placement

# Stitch the chains again along the leaf nets of the tree. Stitched by
# place alone, some 2,500 links needed hold cells at the fast corner.
set chain_file $out/3_cts.chains.txt
set scan_grouping clock
source $flow_dir/fabric/scan_stitch.tcl
detailed_placement

# Read the constraints again behind the tree, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $fabric(clock_slew_build) [all_clocks]
estimate_parasitics -placement

# tap spread before repair, at the corner of the latest arrival
set arrivals {}
foreach name {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3} {
  lappend arrivals [get_property [get_pins $name/Y] arrival_max]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts "cts: taps at [lmap a $arrivals {format %.1f $a}] ps, spread [format %.1f $spread] ps"

# tile registers' arrival
# The tiles' registers sit at their clock pin's arrival plus the tile's own
# latency from its timing view.
set handle [open $::env(TILE_CLOCKS) r]
set tile_latency ""
set tile_latency_ff ""
while {[gets $handle line] >= 0} {
  regexp {at ss, latency ([0-9.]+) ps mean} $line -> tile_latency
  regexp {at ff, latency ([0-9.]+) ps mean} $line -> tile_latency_ff
}
close $handle
if {$tile_latency eq "" || $tile_latency_ff eq ""} {
  error "cts: no latency at ss or ff in $::env(TILE_CLOCKS)"
}

proc tile_target {} {
  global tile_latency
  set arrivals [lmap pin [get_pins g_tile*/clk] {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $tile_latency}]
}

# Latest clock arrival at one corner of each register's clock pin, in ps,
# from the capture clock of its hold check. With both corners loaded, a
# pin's arrival properties give the slow corner's alone.
proc corner_arrivals {corner clock_pins} {
  set data_pins {}
  foreach pin $clock_pins {
    lappend data_pins [get_pins -of_objects [$pin instance] -filter "name == D"]
  }
  set arrivals [dict create]
  foreach end [find_timing_paths -corner $corner -path_delay min -to $data_pins -group_path_count 1000000 -endpoint_path_count 1] {
    dict set arrivals [get_full_name [[$end pin] instance]] [expr {[$end target_clk_delay] * 1e12}]
  }
  return $arrivals
}
proc tile_registers_at {corner} {
  global tile_latency tile_latency_ff
  set ends [find_timing_paths -corner $corner -path_delay min -to [get_pins g_tile*/cin_*] -group_path_count 1000000 -endpoint_path_count 1]
  set sum 0.0
  foreach end $ends {
    set sum [expr {$sum + [$end target_clk_delay] * 1e12}]
  }
  return [expr {$sum / [llength $ends] + ($corner eq "ss" ? $tile_latency : $tile_latency_ff)}]
}

# registers at the tile boundary
set broadcast_clocks [dict create]
foreach pin [get_fanin -to [get_pins g_tile*/cin_*] -startpoints_only -flat] {
  set cell [$pin instance]
  if {$cell eq "NULL" || ![string match SDFH* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  dict set broadcast_clocks [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] $clock_pin
}
proc group_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc boundary_groups {} {
  global credit_clocks broadcast_clocks skid_loop_clocks
  set groups {}
  dict for {name pin} $credit_clocks {
    lappend groups [list $pin]
  }
  dict for {ingress pins} $skid_loop_clocks {
    lappend groups $pins
  }
  dict for {net members} $broadcast_clocks {
    lappend groups [dict values $members]
  }
  return $groups
}
proc boundary_range {} {
  set arrivals [lmap group [boundary_groups] {group_arrival $group}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Worse of the two corners' distances from the middle of the boundary
# registers to the tiles' registers
proc tile_centring {} {
  set worst 0.0
  set errors {}
  set groups [boundary_groups]
  foreach corner {ss ff} {
    set arrivals [corner_arrivals $corner [concat {*}$groups]]
    set means {}
    foreach group $groups {
      set sum 0.0
      foreach pin $group {
        set sum [expr {$sum + [dict get $arrivals [get_full_name [$pin instance]]]}]
      }
      lappend means [expr {$sum / [llength $group]}]
    }
    set middle [expr {([tcl::mathfunc::min {*}$means] + [tcl::mathfunc::max {*}$means]) / 2.0}]
    set error [expr {$middle - [tile_registers_at $corner]}]
    lappend errors [format %.1f $error]
    set worst [expr {max($worst, abs($error))}]
  }
  return [list $worst $errors]
}

# balance the boundary registers
# The credit loop and the broadcast allow 30 ps between a fabric register
# and a tile's. Each loop register, and each leaf net's broadcast
# registers, that comes more than fabric(clock_balance_window) before the
# latest of them gets one more buffer in front of its clock pins, round by
# round. The skid entries feed the broadcast registers through a mux
# alone, so each leaf net of them is a group too. Left where the tree put
# them, they needed twice the hold delay in front of the broadcast
# registers and saved none behind the in_data ports, because the mean
# arrival that those ports count from moves with the entries.
set skid_clocks [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
  if {[string match *u_skid.g_entry* [get_full_name $cell]]} {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict set skid_clocks [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] $clock_pin
  }
}
proc clock_groups {} {
  global credit_clocks broadcast_clocks skid_clocks skid_loop_clocks
  set groups {}
  dict for {name pin} $credit_clocks {
    lappend groups [list $pin]
  }
  dict for {ingress pins} $skid_loop_clocks {
    lappend groups $pins
  }
  foreach leaves [list $broadcast_clocks $skid_clocks] {
    dict for {net members} $leaves {
      lappend groups [dict values $members]
    }
  }
  return $groups
}
proc balance_arrivals {} {
  set arrivals {}
  foreach group [clock_groups] {
    lappend arrivals [list [group_arrival $group] $group]
  }
  return [lsort -real -index 0 $arrivals]
}
set arrivals [balance_arrivals]
set balance_target [lindex $arrivals end 0]
set balanced 0
for {set round 1} {$round <= $fabric(clock_balance_rounds)} {incr round} {
  set delayed 0
  foreach entry $arrivals {
    lassign $entry arrival load_pins
    if {$arrival >= $balance_target - $fabric(clock_balance_window)} {
      break
    }
    buffer_pins $load_pins clock_balance
    incr delayed
  }
  if {!$delayed} {
    break
  }
  incr balanced $delayed
  detailed_placement
  estimate_parasitics -placement
  set arrivals [balance_arrivals]
  puts "cts: round $round delayed $delayed groups, groups now [format %.1f [lindex $arrivals 0 0]] to [format %.1f [lindex $arrivals end 0]] ps"
}

# size each group's last balancing buffer
# A buffer a round moves a group by some 17 ps at SS, so the groups end
# spread over the window. The last buffer in front of each group takes the
# size that brings the group nearest the window's middle.
set balance_middle [expr {$balance_target - $fabric(clock_balance_window) / 2.0}]
set resized 0
foreach group [clock_groups] {
  set driver [[[sta::sta_to_db_pin [lindex $group 0]] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_balance* [[$driver getInst] getName]]} {
    continue
  }
  set buffer [get_cells [[$driver getInst] getName]]
  set best_master [get_property $buffer ref_name]
  set best_distance [expr {abs([group_arrival $group] - $balance_middle)}]
  set first_master $best_master
  foreach master $fabric(balance_size_cells) {
    replace_cell $buffer $master
    set distance [expr {abs([group_arrival $group] - $balance_middle)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best_master $master
    }
  }
  replace_cell $buffer $best_master
  if {$best_master ne $first_master} {
    incr resized
  }
}
detailed_placement
estimate_parasitics -placement
set arrivals [balance_arrivals]
puts "cts: $resized last balancing buffers resized, groups now [format %.1f [lindex $arrivals 0 0]] to [format %.1f [lindex $arrivals end 0]] ps"

# delay the tiles to the boundary registers
# Each tile's clock pin gets one more buffer in front of it each round,
# until the tiles' registers reach the middle of the boundary registers.
lassign [boundary_range] early late
set tile_stages 0
while {[tile_target] < ($early + $late) / 2.0 - $fabric(tile_clock_tolerance) && $tile_stages < $fabric(tile_clock_stages_max)} {
  foreach pin [get_pins g_tile*/clk] {
    buffer_pins [list $pin] clock_tile_delay
  }
  incr tile_stages
  detailed_placement
  estimate_parasitics -placement
  lassign [boundary_range] early late
}

# size the last delay in front of the tiles for both corners
# The tiles' own latency grows more from FF to SS (122.4 to 218.5 ps) than
# the fabric's tree beyond their clock pins, whose wires scale little, so
# a delay that centres the tiles at SS left them 13 ps early at FF. The
# last buffer in front of each tile takes the size that centres them best
# at both corners, read from each corner's hold checks.
set last_buffers {}
foreach pin [get_pins g_tile*/clk] {
  lappend last_buffers [[[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] getName]
}
lassign [tile_centring] best_worst best_errors
set best_choice "as built"
set last_master [get_property [get_cells [lindex $last_buffers 0]] ref_name]
foreach master $fabric(tile_delay_cells) {
  foreach name $last_buffers {
    replace_cell [get_cells $name] $master
  }
  estimate_parasitics -placement
  lassign [tile_centring] worst errors
  puts "cts: last tile buffer $master, tiles off the boundary middle by $errors ps at ss and ff"
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_errors $errors
    set best_choice $master
  }
}
set chosen [expr {$best_choice eq "as built" ? $last_master : $best_choice}]
foreach name $last_buffers {
  replace_cell [get_cells $name] $chosen
}
detailed_placement
estimate_parasitics -placement
puts "cts: last buffer in front of each tile made $chosen, tiles off the boundary middle by [lindex [tile_centring] 1] ps at ss and ff"

lassign [boundary_range] early late
puts "cts: $balanced groups delayed, $tile_stages buffers in front of each tile, tile registers at [format %.1f [tile_target]] ps, boundary registers [format %.1f $early] to [format %.1f $late] ps after balancing"

# repair setup, then hold with a margin at the fast corner
repair_design
# Setup is repaired without the paths from scan_en. Sign-off holds it by
# case analysis in both modes, so no path starts there. Left in, they took
# the repair's margin on the nets to every scan flop and tile.
set_false_path -from [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $fabric(setup_margin)
unset_path_exceptions -from [get_ports scan_en]
write_hold_classes $out/reports/3_cts.hold_before.txt ff $fabric(hold_margin)

# delay the ingress data at the port buffers
# Each in_data and in_dest bit feeds both entries of its skid buffer, whose
# clock comes after the mean arrival that the port's budget counts from, and
# the derates leave no common path with it. A delay cell in place of the port
# buffer serves every entry of the bit, where hold repair puts one in front
# of each entry. The need is taken with the allowance that the global routes
# have been seen to add to the entries' clock.
set port_delays 0
foreach port [get_ports {in_data* in_dest*}] {
  set buffer_pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $buffer_pin] != 1} {
    continue
  }
  set buffer [get_cells -of_objects $buffer_pin]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  foreach master $fabric(port_delay_cells) {
    if {[get_property $output slack_min] >= $fabric(hold_margin) + $fabric(port_delay_allowance)} {
      break
    }
    replace_cell $buffer $master
  }
  if {![string match BUF* [get_property $buffer ref_name]]} {
    incr port_delays
  }
}
puts "cts: $port_delays ingress port buffers made delay cells"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fabric(hold_margin) -setup_margin $fabric(setup_margin) \
  -max_buffer_percent $fabric(hold_buffer_percent) \
  {*}[extra_options fabric_hold_repair]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
write_stage_reports $out/reports/3_cts
foreach corner {ss ff} {
  puts "cts: $corner setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}
write_hold_classes $out/reports/3_cts.hold_after.txt ff $fabric(hold_margin)
report_clock_skew -digits 1 > $out/reports/3_cts.skew.txt
report_clock_latency -digits 1 > $out/reports/3_cts.latency.txt
report_cts -out_file $out/reports/3_cts.tree.txt

# outputs
write_db $out/3_cts.odb
write_def $out/3_cts.def
write_verilog $out/3_cts.v
puts "cts: wrote $out/3_cts.odb, .def and .v"
