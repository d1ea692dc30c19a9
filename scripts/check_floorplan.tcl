# Tile floorplan and scan targets

set settings_file $::env(TILE_SETTINGS)
set floorplan_def $::env(TILE_FLOORPLAN_DEF)
set placed_def $::env(TILE_PLACED_DEF)
set chains_file $::env(TILE_CHAINS)
set platform_dir $::env(PLATFORM_DIR)
source $settings_file

# targets
set target_utilization 52.0
set utilization_tolerance 1.0
set target_ratio 1.7
set ratio_tolerance 0.05
set top_layer M6
set supply_layer M6
set chain_count 2
set chain_share_tolerance 0.05

set misses 0

# Print one item and count a miss.
proc judge {name passed detail} {
  global misses
  if {$passed} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr misses
  }
}

# Cell area over core area of the loaded block, in percent
proc utilization {block} {
  set dbu [$block getDefUnits]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST BLOCK}} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# Layer number of a routing layer, M1 as 1
proc layer_level {name} {
  if {![regexp {^M(\d+)$} $name -> level]} {
    return 99
  }
  return $level
}

# Read a DEF into a database of its own and return its block.
proc load_def {def_file} {
  global platform_dir
  puts "check_floorplan: reading $def_file"
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
  odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set chip [odb::read_def [$db getTech] $def_file]
  if {$chip eq "NULL" || $chip eq ""} {
    error "check_floorplan: cannot read $def_file"
  }
  return [$chip getBlock]
}

# settings
judge settings_utilization [expr {abs($tile(utilization) * 100.0 - $target_utilization) < 0.01}] \
  "flow sets [expr {$tile(utilization) * 100.0}]%, target ${target_utilization}%"
judge settings_aspect [expr {abs($tile(aspect) - $target_ratio) < 0.01}] \
  "flow sets $tile(aspect), target $target_ratio"
set signal_top [lindex [split $tile(signal_layers) -] end]
set clock_top [lindex [split $tile(clock_layers) -] end]
judge settings_layers [expr {[layer_level $signal_top] <= [layer_level $top_layer] && [layer_level $clock_top] <= [layer_level $top_layer]}] \
  "signals $tile(signal_layers), clocks $tile(clock_layers), top allowed $top_layer"

# utilization at the floorplan
set block [load_def $floorplan_def]
set floorplan_utilization [utilization $block]
judge floorplan_utilization [expr {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance}] \
  "[format %.2f $floorplan_utilization]% of the core, target ${target_utilization}% within $utilization_tolerance"

# placed design
set block [load_def $placed_def]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
puts "check_floorplan: placed utilization [format %.2f [utilization $block]]%, for information"

# outline
set ratio [expr {$width / $height}]
judge outline [expr {$width > $height && abs($ratio - $target_ratio) <= $ratio_tolerance}] \
  "[format %.3f $width] x [format %.3f $height] um, ratio [format %.3f $ratio], long edges horizontal"

# every cell placed inside the core
set core [$block getCoreArea]
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
judge placement [expr {$unplaced == 0 && $outside == 0}] "[llength [$block getInsts]] cells, $unplaced unplaced, $outside outside the core"

# keep-outs and macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_orient 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    incr bad_orient
  }
}
judge macros [expr {$bad_orient == 0}] "[llength $macros] macros, $bad_orient turned by 90 degrees"
set keepouts 0
set stray_keepouts 0
foreach blockage [concat [$block getBlockages] [$block getObstructions]] {
  incr keepouts
  set box [$blockage getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr stray_keepouts
  }
}
judge keepouts [expr {$stray_keepouts == 0}] "$keepouts keep-outs, $stray_keepouts outside the die"

# pins: side and layer of each port
set pin_place [dict create]
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set pin_place $name [list supply $layer $x $y]
    continue
  }
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  dict set pin_place $name [list $side $layer $x $y]
}

# expected side of a port
proc expected_side {name cell_bits stamp_bits} {
  if {[regexp {^cin_data\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / $cell_bits < 4 ? "north" : "south"}]
  }
  if {[regexp {^cin_stamp\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit / $stamp_bits < 4 ? "north" : "south"}]
  }
  if {[regexp {^crd_(wr|credit)\[(\d+)\]$} $name -> kind input]} {
    return [expr {$input < 4 ? "north" : "south"}]
  }
  if {[string match cout_* $name]} {
    return east
  }
  return west
}

set cell_bits 160
set stamp_bits 16
set wrong_side 0
set wrong_layer 0
dict for {name place} $pin_place {
  lassign $place side layer x y
  if {$side eq "supply"} {
    continue
  }
  set want [expected_side $name $cell_bits $stamp_bits]
  if {$side ne $want} {
    incr wrong_side
    lappend pin_faults "$name on $side, wanted $want"
  }
  set want_layer [expr {$side in {north south} ? $tile(long_pin_layer) : $tile(short_pin_layer)}]
  if {$layer ne $want_layer} {
    incr wrong_layer
    lappend pin_faults "$name on $layer, wanted $want_layer"
  }
}
set signal_pins [expr {[dict size $pin_place] - [llength [dict keys $pin_place V*]]}]
judge pin_sides [expr {$wrong_side == 0 && [llength $pin_faults] == $wrong_layer}] \
  "$signal_pins signal pins, $wrong_side on a wrong side [lrange $pin_faults 0 4]"
judge pin_layers [expr {$wrong_layer == 0 && $tile(long_pin_layer) in {M3 M5} && $tile(short_pin_layer) in {M4 M6}}] \
  "long edges on $tile(long_pin_layer), short edges on $tile(short_pin_layer), $wrong_layer pins on another layer"

# pins: order along the long edges
proc pin_x {pin_place name} {
  return [lindex [dict get $pin_place $name] 2]
}
set order_faults {}
foreach {side first} {north 0 south 4} {
  set credit_x {}
  for {set input $first} {$input < $first + 4} {incr input} {
    lappend credit_x [pin_x $pin_place "crd_wr\[$input\]"] [pin_x $pin_place "crd_credit\[$input\]"]
  }
  if {$credit_x ne [lsort -real $credit_x]} {
    lappend order_faults "$side credit pins out of input order"
  }
  set group_bounds {}
  for {set input $first} {$input < $first + 4} {incr input} {
    set xs {}
    for {set bit 0} {$bit < $cell_bits} {incr bit} {
      lappend xs [pin_x $pin_place "cin_data\[[expr {$input * $cell_bits + $bit}]\]"]
    }
    for {set bit 0} {$bit < $stamp_bits} {incr bit} {
      lappend xs [pin_x $pin_place "cin_stamp\[[expr {$input * $stamp_bits + $bit}]\]"]
    }
    if {$xs ne [lsort -real $xs]} {
      lappend order_faults "$side input $input bits out of order"
    }
    lappend group_bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  if {[tcl::mathfunc::max {*}$credit_x] >= [lindex $group_bounds 0 0]} {
    lappend order_faults "$side credit pins not west of the cell groups"
  }
  for {set index 1} {$index < 4} {incr index} {
    if {[lindex $group_bounds $index 0] <= [lindex $group_bounds [expr {$index - 1}] 1]} {
      lappend order_faults "$side input [expr {$first + $index}] not east of the one before"
    }
  }
}
judge pin_order [expr {[llength $order_faults] == 0}] "credit pins first at the west end, then inputs in order [join $order_faults {, }]"

# pins: north and south cell pins interleaved
set north_x {}
set south_x {}
dict for {name place} $pin_place {
  if {[string match cin_* $name]} {
    if {[lindex $place 0] eq "north"} {
      lappend north_x [format %.3f [lindex $place 2]]
    } elseif {[lindex $place 0] eq "south"} {
      lappend south_x [format %.3f [lindex $place 2]]
    }
  }
}
set shared 0
foreach x $south_x {
  if {$x in $north_x} {
    incr shared
  }
}
set offsets {}
for {set bit 0} {$bit < 4 * $cell_bits} {incr bit} {
  set offset [expr {[pin_x $pin_place "cin_data\[[expr {4 * $cell_bits + $bit}]\]"] - [pin_x $pin_place "cin_data\[$bit\]"]}]
  lappend offsets [format %.3f $offset]
}
set offsets [lsort -unique -real $offsets]
set half_pitch [expr {$tile(long_pin_pitch) / 2.0}]
judge pin_interleave [expr {$shared == 0 && [llength $offsets] == 1 && abs(abs([lindex $offsets 0]) - $half_pitch) < 0.001}] \
  "$shared north and south cell pins share an x, south offsets [lrange $offsets 0 3] um against half a pitch of $half_pitch um"

# pins: clock at the middle of the west edge
set clock_y [lindex [dict get $pin_place clk] 3]
judge clock_pin [expr {[lindex [dict get $pin_place clk] 0] eq "west" && abs($clock_y - $height / 2.0) <= 0.05}] \
  "clk at y [format %.3f $clock_y] um, middle [format %.3f [expr {$height / 2.0}]] um"

# pins: edge, order and layer as the pin order lists them
# An unreadable row fails the item rather than stopping the check, so that
# the other items still report.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/common/pin_order.tcl
if {[info exists ::env(TILE_PIN_ORDER)]} {
  set order_file $::env(TILE_PIN_ORDER)
} else {
  set order_file $project_dir/flow/tile/pin_order.txt
}
set pin_order [read_pin_order $order_file]
set listing_faults [dict get $pin_order faults]
set listed_edge [dict create]
set listed_layer [dict create]
foreach row [dict get $pin_order rows] {
  lassign $row edge order layer name
  dict set listed_edge $name $edge
  dict set listed_layer $name $layer
}
set listed_order [pin_order_edges [dict get $pin_order rows]]

# compare each listed pin with its placed one
dict for {name edge} $listed_edge {
  if {![dict exists $pin_place $name]} {
    lappend listing_faults "$name not in the DEF"
    continue
  }
  lassign [dict get $pin_place $name] side layer x y
  if {$side ne $edge} {
    lappend listing_faults "$name on $side, listed $edge"
  }
  if {$layer ne [dict get $listed_layer $name]} {
    lappend listing_faults "$name on $layer, listed [dict get $listed_layer $name]"
  }
}
dict for {name place} $pin_place {
  if {[lindex $place 0] ne "supply" && ![dict exists $listed_edge $name]} {
    lappend listing_faults "$name not listed"
  }
}

# compare the order along each edge
foreach edge {north south west east} {
  set listed_names [dict get $listed_order $edge names]
  lappend listing_faults {*}[dict get $listed_order $edge faults]
  set axis [expr {$edge in {north south} ? 2 : 3}]
  set placed {}
  dict for {name place} $pin_place {
    if {[lindex $place 0] eq $edge} {
      lappend placed [list [lindex $place $axis] $name]
    }
  }
  set placed [lsort -real -index 0 $placed]
  set placed_names [lmap item $placed {lindex $item 1}]
  set coordinates [lmap item $placed {format %.3f [lindex $item 0]}]
  if {[llength [lsort -unique $coordinates]] != [llength $coordinates]} {
    lappend listing_faults "$edge pins share a position"
  }
  if {$placed_names ne $listed_names} {
    for {set index 0} {$index < max([llength $placed_names], [llength $listed_names])} {incr index} {
      if {[lindex $placed_names $index] ne [lindex $listed_names $index]} {
        break
      }
    }
    lappend listing_faults "$edge order differs at position [expr {$index + 1}]: placed [lindex $placed_names $index], listed [lindex $listed_names $index]"
  }
}
judge pin_file [expr {[llength $listing_faults] == 0}] \
  "[dict size $listed_edge] pins listed in [file tail $order_file], [llength $listing_faults] differences [lrange $listing_faults 0 4]"

# routing and supply layers
set supply_faults 0
set supply_pins 0
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[layer_level [[$wire getTechLayer] getName]] > [layer_level $top_layer]} {
        incr high_wires
      }
    }
  }
}
dict for {name place} $pin_place {
  lassign $place side layer x y
  if {$side eq "supply"} {
    incr supply_pins
    if {$layer ne $supply_layer} {
      incr supply_faults
    }
  } elseif {[layer_level $layer] > [layer_level $top_layer]} {
    incr high_wires
  }
}
judge routing_layers [expr {$high_wires == 0}] "$high_wires shapes above $top_layer"
set supply_bterms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_bterms
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          incr supply_faults
        }
      }
    }
  }
}
judge supply_pins [expr {$supply_bterms == 2 && $supply_faults == 0}] "$supply_bterms supply ports, $supply_faults shapes off $supply_layer"

# scan chains, traced through the netlist
# From each scan_in the trace follows buffers and inverters, which repairs
# may have put on a link, to the next SI pin, until it meets scan_out.
proc next_links {net chain} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found port
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    set frontier $following
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set seen [dict create]
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  if {$port eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    lappend chain_lengths 0
    continue
  }
  set net [$port getNet]
  while {1} {
    set links [next_links $net $chain]
    if {$links eq "port"} {
      break
    }
    if {[llength $links] != 1} {
      lappend chain_faults "chain $chain branches or stops after $length flops"
      break
    }
    set inst [lindex $links 0]
    if {[dict exists $seen [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] again"
      break
    }
    dict set seen [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at an open QN"
      break
    }
  }
  lappend chain_lengths $length
}
set chained [dict size $seen]
set share_faults 0
foreach length $chain_lengths {
  if {abs($length - double($scan_flops) / $chain_count) > $chain_share_tolerance * $scan_flops / $chain_count} {
    incr share_faults
  }
}
judge scan_chains [expr {[llength $chain_faults] == 0 && $chained == $scan_flops && $scan_flops > 0 && $share_faults == 0}] \
  "$chain_count chains of [join $chain_lengths { and }] flops, $chained of $scan_flops scan flops chained [join $chain_faults {, }]"

# chain order file
set listed [dict create]
if {[file exists $chains_file]} {
  set handle [open $chains_file r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name] && ![regexp {^scan_(in|out)\[} $name]} {
      dict set listed $name $chain
    }
  }
  close $handle
}
set mismatched 0
dict for {name chain} $seen {
  if {![dict exists $listed $name] || [dict get $listed $name] != $chain} {
    incr mismatched
  }
}
judge chain_file [expr {[dict size $listed] == $chained && $mismatched == 0}] \
  "[dict size $listed] flops listed in [file tail $chains_file], $mismatched differ from the netlist"

# verdict
if {$misses} {
  puts "check_floorplan: $misses items missed"
  exit 1
}
puts "check_floorplan: all items met"
