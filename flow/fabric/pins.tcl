# Fabric pin placement

# Bits of a bus in index order
proc bus_bits {block bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set name "$bus\[$bit\]"
    if {[$block findBTerm $name] eq "NULL"} {
      error "pins: no port $name"
    }
    lappend names $name
  }
  return $names
}

# Width of a bus, from the design's ports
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

# Ports of one ingress port
proc ingress_pins {block port} {
  set ports [bus_width $block in_valid]
  set cell_bits [expr {[bus_width $block in_data] / $ports}]
  set dest_bits [expr {[bus_width $block in_dest] / $ports}]
  return [concat \
    [bus_bits $block in_valid $port 1] \
    [bus_bits $block in_ready $port 1] \
    [bus_bits $block in_dest [expr {$port * $dest_bits}] $dest_bits] \
    [bus_bits $block in_data [expr {$port * $cell_bits}] $cell_bits]]
}

# First track of a grid and its pitch, in microns
proc track_grid {block layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDefUnits]
  set values [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set first [expr {double([lindex $values 0]) / $dbu}]
  set pitch [expr {double([lindex $values 1] - [lindex $values 0]) / $dbu}]
  return [list $first $pitch]
}

# Snap a value to the nearest track
proc snap_to_track {value first pitch} {
  return [expr {$first + round(($value - $first) / $pitch) * $pitch}]
}

set pin_log [open $out/reports/1_floorplan.pins.txt w]
set ports [bus_width $block in_valid]
set half [expr {$ports / 2}]

# north and south edges
# The clock sits on the spine's axis with the register port around it. The
# ingress ports of the edge flank them, two on each side, so that each
# port's pins stay together above the spine.
lassign [track_grid $block $fabric(edge_pin_layer) x] edge_first edge_track
set pitch [expr {round($fabric(edge_pin_pitch) / $edge_track) * $edge_track}]
set spine_axis [snap_to_track [expr {$die_width / 2.0}] $edge_first $edge_track]

set ahb_inputs [concat hsel \
  [bus_bits $block haddr 0 [bus_width $block haddr]] \
  [bus_bits $block htrans 0 [bus_width $block htrans]] \
  hwrite \
  [bus_bits $block hsize 0 [bus_width $block hsize]] \
  [bus_bits $block hburst 0 [bus_width $block hburst]] \
  [bus_bits $block hprot 0 [bus_width $block hprot]] \
  [bus_bits $block hwdata 0 [bus_width $block hwdata]] \
  hready]
set ahb_outputs [concat hreadyout hresp [bus_bits $block hrdata 0 [bus_width $block hrdata]]]
set scan_bits [bus_width $block scan_in]
set test_pins [concat rst_n scan_en \
  [bus_bits $block scan_in 0 $scan_bits] \
  [bus_bits $block scan_out 0 $scan_bits]]

set west_ports {}
set east_ports {}
for {set port 0} {$port < $half} {incr port} {
  if {$port < $half / 2} {
    lappend west_ports {*}[ingress_pins $block $port]
  } else {
    lappend east_ports {*}[ingress_pins $block $port]
  }
}
set north [concat $west_ports $ahb_inputs clk $ahb_outputs $east_ports]
set north_centre [lsearch -exact $north clk]

set west_ports {}
set east_ports {}
for {set port $half} {$port < $ports} {incr port} {
  if {$port < $half + $half / 2} {
    lappend west_ports {*}[ingress_pins $block $port]
  } else {
    lappend east_ports {*}[ingress_pins $block $port]
  }
}
set south [concat $west_ports $test_pins $east_ports]
set south_centre [expr {[llength $west_ports] + [llength $test_pins] / 2}]

# Pins stand inside the die by half their length, so that their shapes
# and the wires that reach them stay within the outline.
set inset $fabric(pin_inset)
foreach {edge names centre y} [list north $north $north_centre [expr {$die_height - $inset}] south $south $south_centre $inset] {
  set x [expr {$spine_axis - $centre * $pitch}]
  if {$x < 1.0 || $x + [llength $names] * $pitch > $die_width - 1.0} {
    error "pins: [llength $names] pins do not fit the $edge edge"
  }
  foreach name $names {
    place_pin -pin_name $name -layer $fabric(edge_pin_layer) -location [list $x $y]
    puts $pin_log "$edge $fabric(edge_pin_layer) [format %.3f $x] $name"
    set x [expr {$x + $pitch}]
  }
  puts "pins: [llength $names] pins on the $edge edge"
}

# west and east sides
# Each egress pin takes the y of the tile pin on its net, so that the port
# buffer at the tile's outer edge drives straight out.
lassign [track_grid $block $fabric(side_pin_layer) y] side_first side_track
set side_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match eg_* $name]} {
    continue
  }
  set tile_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq ""} {
    error "pins: $name reaches no tile"
  }
  set box [$tile_pin getBBox]
  set y [snap_to_track [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $side_first $side_track]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set x [expr {$centre_x < $die_width / 2.0 ? $inset : $die_width - $inset}]
  set side [expr {$x == $inset ? "west" : "east"}]
  place_pin -pin_name $name -layer $fabric(side_pin_layer) -location [list $x $y]
  puts $pin_log "$side $fabric(side_pin_layer) [format %.3f $y] $name"
  incr side_count
}
puts "pins: $side_count egress pins on the west and east sides"
close $pin_log

# every port placed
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
