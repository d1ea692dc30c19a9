# Tile pin placement

# Width of one bus, from the design's ports
proc bus_width {block bus} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $bus} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  if {$width == 0} {
    error "pins: no bus $bus"
  }
  return $width
}

# Snap a position up to the track grid, on even or odd tracks
proc snap_track {value offset pitch parity} {
  set index [expr {int(ceil(($value - $offset) / $pitch))}]
  if {($index % 2) != $parity} {
    incr index
  }
  return [expr {$offset + $index * $pitch}]
}

# Offset and pitch in um of a layer's tracks across an edge
proc edge_tracks {db block edge layer_name} {
  set layer [[$db getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: no layer $layer_name for the $edge edge"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pins: no tracks on $layer_name for the $edge edge"
  }
  set tracks [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set dbu [$block getDefUnits]
  return [list [expr {double([lindex $tracks 0]) / $dbu}] \
    [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]]
}

# read the pin order
source $flow_dir/common/pin_order.tcl
set order_file $flow_dir/tile/pin_order.txt
set pin_order [read_pin_order $order_file]
set faults [dict get $pin_order faults]
foreach row [dict get $pin_order rows] {
  if {[$block findBTerm [lindex $row 3]] eq "NULL"} {
    lappend faults "[lindex $row 3] is no port of the design"
  }
}

# sort each edge and take its layer
dict for {edge listing} [pin_order_edges [dict get $pin_order rows]] {
  set layers [lsort -unique [dict get $listing layers]]
  lappend faults {*}[dict get $listing faults]
  if {![llength $layers]} {
    lappend faults "no pins on the $edge edge"
  } elseif {[llength $layers] != 1} {
    lappend faults "$edge edge mixes layers $layers"
  }
  set edge_names($edge) [dict get $listing names]
  set edge_layer($edge) [lindex $layers 0]
}
if {[llength $faults]} {
  error "pins: $order_file: [join $faults {; }]"
}
puts "pins: [llength [dict get $pin_order rows]] pins in order from $order_file"

# find the port widths
set ports [bus_width $block crd_wr]
set cell_bits [expr {[bus_width $block cin_data] / $ports}]
set stamp_bits [expr {[bus_width $block cin_stamp] / $ports}]
set half [expr {$ports / 2}]
puts "pins: $ports inputs of $cell_bits data and $stamp_bits stamp bits"

# long edges
# The edge's first pins, two per input, are the credit pins at the west end
# beside the spine. The rest form one group per input, each centred in a
# quarter of the remaining edge. The south edge takes the north positions
# moved by half a pin pitch.
set pitch $tile(long_pin_pitch)
set credit_count [expr {2 * $half}]
set group_size [expr {$cell_bits + $stamp_bits}]
set pin_log [open $out/reports/1_floorplan.pins.txt w]
foreach edge {north south} {
  set names $edge_names($edge)
  set layer $edge_layer($edge)
  if {[llength $names] != $credit_count + $half * $group_size} {
    error "pins: $edge edge lists [llength $names] pins, the layout takes $credit_count credit pins and $half groups of $group_size"
  }
  lassign [edge_tracks $db $block $edge $layer] offset track
  set shift_tracks [expr {int(round($tile(south_pin_shift) / $track))}]
  set shift [expr {$edge eq "north" ? 0.0 : $shift_tracks * $track}]
  set y [expr {$edge eq "north" ? $die_height : 0.0}]

  set credit_x [snap_track $tile(corner_keepout) $offset $track 0]
  set start [expr {$credit_x + $credit_count * $pitch + $tile(credit_pin_gap)}]
  set end [expr {$die_width - $tile(corner_keepout) - $tile(south_pin_shift)}]
  set slot [expr {($end - $start) / $half}]
  set group_span [expr {($group_size - 1) * $pitch}]
  if {$group_span > $slot} {
    error "pins: a group of [format %.1f $group_span] um does not fit a slot of [format %.1f $slot] um"
  }

  set places {}
  set x [expr {$credit_x + $shift}]
  for {set index 0} {$index < $credit_count} {incr index} {
    lappend places $x
    set x [expr {$x + $pitch}]
  }
  for {set group 0} {$group < $half} {incr group} {
    set x [expr {[snap_track [expr {$start + $group * $slot + ($slot - $group_span) / 2.0}] $offset $track 0] + $shift}]
    for {set index 0} {$index < $group_size} {incr index} {
      lappend places $x
      set x [expr {$x + $pitch}]
    }
  }

  foreach name $names x $places {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    puts $pin_log "$edge $layer [format %.3f $x] $name"
  }
}

# west edge
# The clock takes the track nearest the middle, and the listed pins below
# and above it follow at the west pin pitch.
set names $edge_names(west)
set layer $edge_layer(west)
set clock_index [lsearch -exact $names clk]
if {$clock_index < 0} {
  error "pins: the west edge of $order_file lacks clk"
}
lassign [edge_tracks $db $block west $layer] offset track
set middle_index [expr {int(round(($die_height / 2.0 - $offset) / $track))}]
set middle [expr {$offset + $middle_index * $track}]
set step [expr {round($tile(west_pin_pitch) / $track) * $track}]
set places [dict create clk $middle]
set y $middle
foreach name [lrange $names [expr {$clock_index + 1}] end] {
  set y [expr {$y + $step}]
  dict set places $name $y
}
set y $middle
foreach name [lreverse [lrange $names 0 [expr {$clock_index - 1}]]] {
  set y [expr {$y - $step}]
  dict set places $name $y
}
foreach name $names {
  set y [dict get $places $name]
  place_pin -pin_name $name -layer $layer -location [list 0.0 $y] -force_to_die_boundary
  puts $pin_log "west $layer [format %.3f $y] $name"
}

# east edge
# The listed pins are spread evenly from the south over most of the edge.
set names $edge_names(east)
set layer $edge_layer(east)
lassign [edge_tracks $db $block east $layer] offset track
set count [llength $names]
set step [expr {floor($tile(east_pin_share) * $die_height / $count / $track) * $track}]
set y_first [expr {($die_height - ($count - 1) * $step) / 2.0}]
set y [expr {$offset + round(($y_first - $offset) / $track) * $track}]
foreach name $names {
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  puts $pin_log "east $layer [format %.3f $y] $name"
  set y [expr {$y + $step}]
}
close $pin_log

# check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
