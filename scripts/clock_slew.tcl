# Clock-tree slew on the finished layouts

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_tile.tcl
source $flow_dir/settings/xbar_fabric.tcl
set level $::env(SLEW_LEVEL)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set out $::env(SLEW_OUT)
puts "clock_slew: $level at $corner in $mode mode"

# check the corner and the level
if {$corner ni $corners} {
  error "clock_slew: corner $corner is not one of the platform's corners $corners"
}
if {$level ni {tile fabric}} {
  error "clock_slew: level $level is not tile or fabric"
}

# read the limits from the flow settings
set tile_limit $tile(clock_slew_build)
set fabric_limit $fabric(clock_slew_build)
puts "clock_slew: limits $tile_limit ps in the tile, $fabric_limit ps in the fabric"

# read libraries and netlists
set libraries [corner_liberty $corner]
if {![llength $libraries]} {
  error "clock_slew: no Liberty for corner $corner"
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $::env(SLEW_TILE_NETLIST)
if {$level eq "tile"} {
  link_design xbar_tile
} else {
  read_verilog $::env(SLEW_FABRIC_NETLIST)
  link_design xbar_fabric
}

# read parasitics
# In the flat fabric each tile copy takes the tile's SPEF under its own
# path. A clock net that enters a tile gets its wire from both files.
set tiles {}
if {$level eq "tile"} {
  read_spef $::env(SLEW_TILE_SPEF)
} else {
  read_spef $::env(SLEW_FABRIC_SPEF)
  set tiles [get_cells -filter "ref_name == xbar_tile" *]
  if {[llength $tiles] != 8} {
    error "clock_slew: [llength $tiles] tile copies in the fabric, not 8"
  }
  foreach copy $tiles {
    read_spef -path [get_full_name $copy] $::env(SLEW_TILE_SPEF)
  }
  puts "clock_slew: read the tile parasitics under [llength $tiles] copies"
}

# read the constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  error "clock_slew: $::env(SLEW_SDC) defines no clock"
}
puts "clock_slew: clocks [lmap clock [all_clocks] {get_name $clock}]"

# Sort a clock pin into the kind of cell it belongs to
proc pin_kind {pin cell} {
  if {$cell eq ""} {
    return port
  }
  if {[get_property $pin is_register_clock]} {
    return [expr {[string match {D[HL]L*} $cell] ? "latch" : "register"}]
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  if {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
    return buffer
  }
  return other
}

# Return the tile copy that holds a pin, or "" for the fabric's own pins
proc owning_tile {name} {
  foreach path $::tile_paths {
    if {[string first $path/ $name] == 0} {
      return $path
    }
  }
  return ""
}
set tile_paths [lmap copy $tiles {get_full_name $copy}]

# collect the clock network
# The clock ports come first, then every leaf pin that a clock reaches:
# tree buffers, clock gates, any other cell on the clock and the clock pins
# of registers and latches.
set network {}
foreach port [all_inputs] {
  if {[sta::is_clock [sta::get_port_pin $port]]} {
    lappend network [list $port [get_full_name $port] ""]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  lappend network [list $pin [get_full_name $pin] $cell]
}
if {![llength $network]} {
  error "clock_slew: no pin of the clock network found"
}

# require parasitics on every clock net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set word [lindex [string trim $line] 0]
  if {$word ne "" && ![string match Found* $line]} {
    dict set unannotated $word 1
  }
}
set bare {}
foreach entry $network {
  lassign $entry pin name cell
  if {[dict exists $unannotated $name] && [get_property $pin direction] ne "input"} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "clock_slew: [llength $bare] clock drivers without parasitics, first [lindex $bare 0]"
}

# find the worst slew at each pin
set results {}
set kinds [dict create]
set over 0
foreach entry $network {
  lassign $entry pin name cell
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise < 0 || $fall < 0} {
    error "clock_slew: no slew at $name"
  }
  set tile_path [owning_tile $name]
  set limit [expr {$tile_path eq "" && $level eq "fabric" ? $fabric_limit : $tile_limit}]
  set slew [expr {max($rise, $fall)}]
  set edge [expr {$rise >= $fall ? "rise" : "fall"}]
  if {$slew > $limit} {
    incr over
  }
  dict incr kinds [pin_kind $pin $cell]
  lappend results [list $slew $limit $edge $name [expr {$cell eq "" ? "port" : $cell}] $tile_path]
}
set results [lsort -real -decreasing -index 0 $results]
set counts [join [lmap kind {port buffer gate other register latch} {
  format "%s %d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
}] ", "]
puts "clock_slew: [llength $results] clock pins ($counts)"
if {![dict exists $kinds register]} {
  error "clock_slew: the clock reaches no register"
}

# report each tile copy and the load behind its clk pin
set copy_lines {}
foreach path $tile_paths {
  set inside [lsearch -all -inline -exact -index 5 $results $path]
  if {![llength $inside]} {
    error "clock_slew: no clock pin inside $path"
  }
  set loads [get_pins -quiet -of_objects [get_nets $path/clk] -filter "direction == input"]
  if {![llength $loads]} {
    error "clock_slew: nothing behind the clk pin of $path"
  }
  set root [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
    list [get_property $load slew_max] [get_full_name $load]
  }]] 0]
  set worst [lindex $inside 0]
  lappend copy_lines [format "%-20s %6d %8.1f  %-44s %8.1f  %s" $path [llength $inside] \
    [lindex $root 0] [lindex $root 1] [lindex $worst 0] [lindex $worst 3]]
  puts "clock_slew: $path, clk pin load [format %.1f [lindex $root 0]] ps, [llength $inside] clock pins, worst [format %.1f [lindex $worst 0]] ps"
}

# print the worst pins
set shown [lrange $results 0 9]
puts "clock_slew: worst pins"
foreach result $shown {
  lassign $result slew limit edge name cell
  puts [format "clock_slew:   %6.1f ps  limit %3s  %-4s  %-24s %s" $slew $limit $edge $cell $name]
}

# write the summary
set verdict [expr {$over ? "FAIL" : "PASS"}]
lassign [lindex $results 0] worst_slew worst_limit worst_edge worst_name worst_cell
set handle [open $out.new w]
puts $handle "# Written by scripts/clock_slew.tcl: worst rise or fall slew at every clock pin, ps"
puts $handle "level $level"
puts $handle "corner $corner"
puts $handle "mode $mode"
puts $handle "clocks [lmap clock [all_clocks] {get_name $clock}]"
puts $handle "limit_tile_ps $tile_limit"
if {$level eq "fabric"} {
  puts $handle "limit_fabric_ps $fabric_limit"
}
puts $handle "clock_pins [llength $results]"
puts $handle "pin_kinds $counts"
puts $handle "over_limit $over"
puts $handle "worst_ps [format %.1f $worst_slew] $worst_cell $worst_name"
puts $handle ""
puts $handle [format "%6s %5s %-4s  %-24s %s" ps limit edge cell pin]
foreach result $shown {
  lassign $result slew limit edge name cell
  puts $handle [format "%6.1f %5s %-4s  %-24s %s" $slew $limit $edge $cell $name]
}
if {[llength $copy_lines]} {
  puts $handle ""
  puts $handle [format "%-20s %6s %8s  %-44s %8s  %s" copy pins clk_load "load pin" worst "worst pin"]
  foreach line $copy_lines {
    puts $handle $line
  }
}
puts $handle ""
puts $handle "verdict $verdict"
close $handle
file rename -force $out.new $out

set line "$level $corner $mode: [llength $results] clock pins, worst [format %.1f $worst_slew] ps $worst_edge at $worst_name ($worst_cell), limit $worst_limit ps, $over over"
if {$over} {
  puts "clock_slew: FAIL $line"
  exit 1
}
puts "clock_slew: PASS $line"
