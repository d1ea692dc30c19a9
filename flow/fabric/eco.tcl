# Fabric functional ECO on the routed layout

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl
set base $::env(ECO_BASE)
set out $::env(FABRIC_BUILD)
file mkdir $out/reports

# routed release layout before fill, at the slow and fast corners
read_platform {ss ff}
read_lef $::env(TILE_LEF)
foreach corner {ss ff} {
  read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(TILE_LIB_SS)]
}
read_db $base/4_route.odb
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
read_spef $base/4_route.spef
source $flow_dir/fabric/reports.tcl
source $flow_dir/fabric/route_passes.tcl
source $::env(ECO_PATCH)

# note every cell's place, to show that none moves
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set cells_before [llength [$block getInsts]]

# The layout keeps the netlist's escaped names, brackets written \[ and \].
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no cell $name in the layout"
}

proc pin_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Copies of a net through buffers and delay cells, which carry its value
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend copies [$output getNet]
          }
        }
      }
    }
  }
  return $copies
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# tie the patch to the layout
# Each port signal is taken behind its port buffer, from the copy in its
# buffer tree that is nearest the register slave, where the patch is
# placed.
set anchor [find_inst $eco(scan_before)]
set anchor_point [inst_point $anchor]
set nets [dict create]
set new_nets {}
set rewired_pins {}
foreach tie $eco(ties) {
  lassign $tie key kind name pin
  switch $kind {
    port {
      set port_net [$block findNet $name]
      if {$port_net eq "NULL"} {
        error "eco: no net on port $name"
      }
      set best {}
      set best_distance inf
      foreach copy [lrange [buffered_copies $port_net] 1 end] {
        set point [net_point $copy]
        if {$point ne {} && [distance $point $anchor_point] < $best_distance} {
          set best $copy
          set best_distance [distance $point $anchor_point]
        }
      }
      if {$best eq {}} {
        error "eco: port $name has no buffer to take its signal from"
      }
      dict set nets $key $best
    }
    register_output - old_input {
      dict set nets $key [pin_net $name $pin]
    }
    new_input - new_register_input - new_register_output {
      set net_name $eco(prefix)_[string map {[ _ ] {}} $key]
      set net [odb::dbNet_create $block $net_name]
      dict set nets $key $net
      lappend new_nets $net
    }
  }
}
puts "eco: [dict size $nets] patch ports tied to the layout"

edit_begin

# add the registers
# Each new register is a scan flop like the fabric's own, holding its
# value on D and giving it inverted on QN.
set db [ord::get_db]
set register_master [$anchor getMaster]
set new_insts {}
foreach register $eco(registers) {
  lassign $register name d_key qn_key
  set inst [odb::dbInst_create $block $register_master [layout_name $name]]
  [$inst findITerm D] connect [dict get $nets $d_key]
  [$inst findITerm QN] connect [dict get $nets $qn_key]
  lappend new_insts $inst
}

# add the patch cells
foreach cell $eco(cells) {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pair $pins {
    lassign $pair pin key
    if {![dict exists $nets $key]} {
      set net [odb::dbNet_create $block $key]
      dict set nets $key $net
      lappend new_nets $net
    }
    [$inst findITerm $pin] connect [dict get $nets $key]
  }
  lappend new_insts $inst
}

# move the changed register inputs to the patch
foreach tie $eco(ties) {
  lassign $tie key kind name pin
  if {$kind eq "new_input"} {
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $nets $key]
    lappend rewired_pins "$name/$pin"
  }
}
puts "eco: [llength $new_insts] cells added, [llength $new_nets] nets added, [llength $rewired_pins] register inputs moved to the patch"

# place the new cells
# Each new cell starts at the mean of the pins that it connects to, the
# other new cells following as they move, and the legalizer then takes it
# to the nearest free site. Every other cell is locked.
set fixed [dict create]
set links [dict create]
foreach inst $new_insts {
  set points {}
  set partners {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[lsearch -exact $new_insts $other_inst] >= 0} {
        lappend partners $other_inst
      } else {
        lappend points [inst_point $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  dict set fixed $inst $points
  dict set links $inst $partners
}
set where [dict create]
foreach inst $new_insts {
  dict set where $inst $anchor_point
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    set points [dict get $fixed $inst]
    foreach partner [dict get $links $inst] {
      lappend points [dict get $where $partner]
    }
    if {![llength $points]} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set where $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}
foreach inst $new_insts {
  $inst setLocation {*}[dict get $where $inst]
  $inst setPlacementStatus PLACED
}
detailed_placement

# stitch the new registers into the scan chain
# They go in front of the anchor register, in order of their places, so
# that only the anchor's scan input moves.
set scan_enable [[$anchor findITerm SE] getNet]
set anchor_in [$anchor findITerm SI]
set chain_net [$anchor_in getNet]
set registers [lmap register $eco(registers) {find_inst [lindex $register 0]}]
set ordered {}
set point [net_point $chain_net]
while {[llength $registers]} {
  set best_index 0
  set best_distance inf
  for {set index 0} {$index < [llength $registers]} {incr index} {
    set candidate [inst_point [lindex $registers $index]]
    if {[distance $candidate $point] < $best_distance} {
      set best_index $index
      set best_distance [distance $candidate $point]
    }
  }
  set next [lindex $registers $best_index]
  lappend ordered $next
  set registers [lreplace $registers $best_index $best_index]
  set point [inst_point $next]
}
$anchor_in disconnect
foreach register $ordered {
  [$register findITerm SI] connect $chain_net
  [$register findITerm SE] connect $scan_enable
  set chain_net [[$register findITerm QN] getNet]
}
$anchor_in connect $chain_net
lappend rewired_pins "[$anchor getName]/SI"
puts "eco: scan chain through [join [lmap register $ordered {$register getName}] {, }] into [$anchor getName]"

# clock the new registers from the nearest leaf
# The leaf is the clock net of the register nearest the new ones that a
# buffer of the tree drives, not a clock gate. All nine share it, so that
# their scan links see no skew.
set x 0
set y 0
foreach register $ordered {
  lassign [inst_point $register] register_x register_y
  incr x $register_x
  incr y $register_y
}
set centre [list [expr {$x / [llength $ordered]}] [expr {$y / [llength $ordered]}]]
set best {}
set best_distance inf
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {![string match SDFH* [[$inst getMaster] getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [distance [inst_point $inst] $centre] < $best_distance} {
    set best [$clock_pin getNet]
    set best_distance [distance [inst_point $inst] $centre]
  }
}
foreach register $ordered {
  [$register findITerm CLK] connect $best
}
puts "eco: the new registers clocked from [$best getName], whose nearest register is [format %.1f [expr {$best_distance / double($dbu)}]] um from their centre"

set rewired [edit_end]
puts "eco: $rewired nets to route after the change"

# list the nets that lost their wires
set listing [open $out/reports/eco.rewired.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    puts $listing "$name [$net getSigType] [llength [$net getITerms]] pins"
  }
}
close $listing

# repair the new nets
# Only the nets that the change made are open to repair, so that every
# other net keeps its cells.
set open_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend open_nets [$net getName]
    }
  }
}
set open_nets [lsort -unique $open_nets]
edit_begin
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $open_nets]
repair_design
unset_dont_touch [get_nets *]
set repaired [edit_end]
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added in all after repair, $repaired nets to route again"

# route the changed nets
# The fabric's pins straddle the die edge, and the first route reached
# each one just outside the outline. An incremental route drops such
# wires and then cannot reach the pins again, so the die is grown by
# 0.1 um while the router runs and set back afterwards.
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [expr {[$die xMin] - 100}] [expr {[$die yMin] - 100}] [expr {[$die xMax] + 100}] [expr {[$die yMax] + 100}]
$block setDieArea $grown
set violations [route_in_passes $block $out/reports/eco.drc.rpt eco $fabric(eco_route_passes)]
$block setDieArea $die
if {$violations > 0} {
  error "eco: $violations routing violations left after $fabric(eco_route_passes) passes"
}
# mend hold at the changed registers
# Paths from the register port into the new registers are as short as the
# other register-slave inputs, which the tree stage gave delay cells. Each
# changed register input under the margin and its allowance at either
# corner gets a delay cell in front of it, as the hold stage after routing
# does.
extract_parasitics -ext_model_file $::env(FABRIC_EXTRACTION_RULES)
write_spef $out/4_route.spef
read_spef $out/4_route.spef
set endpoints {}
foreach register $eco(registers) {
  lappend endpoints [get_pins -of_objects [get_cells [lindex $register 0]] -filter "name == D"]
  lappend endpoints [get_pins -of_objects [get_cells [lindex $register 0]] -filter "name == SI"]
}
lappend endpoints [get_pins -of_objects [get_cells $eco(scan_before)] -filter "name == SI"]
foreach tie $eco(ties) {
  lassign $tie key kind name pin
  if {$kind eq "new_input"} {
    lappend endpoints [get_pins -of_objects [get_cells $name] -filter "name == $pin"]
  }
}
set misses {}
foreach corner {ss ff} {
  foreach path [find_timing_paths -path_delay min -corner $corner -to $endpoints \
    -slack_max [expr {$fabric(hold_margin) + $fabric(eco_hold_allowance)}] -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path pin]]
  }
}
set misses [lsort -unique $misses]
puts "eco: [llength $misses] changed register inputs under the hold margin and allowance: $misses"
if {[llength $misses]} {
  edit_begin
  unset_dont_use $hold_cells
  foreach name $misses {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $fabric(eco_hold_cell) -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name ingress_enable_eco_hold -net_name ingress_enable_eco_hold_net
  }
  set_dont_use $hold_cells
  edit_end
  $block setDieArea $grown
  set violations [route_in_passes $block $out/reports/eco.drc.rpt eco $fabric(eco_route_passes)]
  $block setDieArea $die
  if {$violations > 0} {
    error "eco: $violations routing violations left after the delay cells"
  }
}

set antennas [check_antennas -report_file $out/reports/eco.antenna.txt]
puts "eco: $antennas antenna violations"

# show that no cell moved
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    if {[dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      incr moved
      puts "eco: moved [$inst getName]"
    }
    dict unset places $name
  }
}
set removed [dict size $places]
puts "eco: $moved cells moved, $removed removed"

# parasitics and timing
extract_parasitics -ext_model_file $::env(FABRIC_EXTRACTION_RULES)
write_spef $out/4_route.spef
read_spef $out/4_route.spef
write_stage_reports $out/reports/4_route
foreach corner {ss ff} {
  puts "eco: $corner setup WNS [format %.1f [worst_slack -corner $corner -max]] ps, TNS [format %.1f [total_negative_slack -corner $corner -max]] ps, hold WNS [format %.1f [worst_slack -corner $corner -min]] ps"
}
report_checks -path_delay max -corner ss -through [get_nets $open_nets] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/eco.setup.txt
report_checks -path_delay min -corner ff -through [get_nets $open_nets] -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/eco.hold.txt

# outputs
write_db $out/4_route.odb
write_def $out/4_route.def
set summary [open $out/reports/eco.txt w]
puts $summary "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
puts $summary "cells_moved $moved"
puts $summary "cells_removed $removed"
puts $summary "register_inputs_moved [llength $rewired_pins]"
close $summary
puts "eco: wrote $out/4_route.odb"
