# Tile power and drop per instance

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_tile.tcl
set tile_build $::env(TILE_BUILD)
set out $::env(IR_BUILD)
file mkdir $out/tile

# routed tile at the typical corner
read_platform tt
read_db $tile_build/5_finish.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $tile_build/5_finish.spef
array set nominal [list VDD $tile(supply_volts) VSS 0.0]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $nominal($net)
}

# feed points
# Each rail is fed only where the fabric's M7 straps cross the tile's M6
# straps, as in the tile's own sign-off run.
foreach net {VDD VSS} {
  set crossings [open $tile_build/1_floorplan.crossings.txt r]
  set sources [open $out/tile/sources_$net.csv w]
  set count 0
  while {[gets $crossings line] >= 0} {
    if {[lindex $line 0] eq $net} {
      puts $sources "[lindex $line 2],[lindex $line 3],$tile(m6_width),$nominal($net)"
      incr count
    }
  }
  close $crossings
  close $sources
  if {!$count} {
    error "ir: no crossing of $net in $tile_build/1_floorplan.crossings.txt"
  }
  puts "ir: tile $net fed at $count crossings"
}

# Worst drop of one analysis, in volts
proc worst_drop {voltage_file nominal} {
  set handle [open $voltage_file r]
  gets $handle
  set worst -1.0
  while {[gets $handle line] >= 0} {
    set drop [expr {abs($nominal - [lindex [split $line ,] end])}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $handle
  if {$worst < 0.0} {
    error "ir: $voltage_file holds no pin voltage"
  }
  return $worst
}

# Write the current that each feed point gave in one analysis.
# A feed point sits at the nominal voltage, the extreme of its net, so every
# wire piece that leaves its square carries current away from it. The sum
# over those pieces is the feed's current.
proc write_feed_currents {sources_file em_file feeds_file} {
  global tile
  set half [expr {$tile(m6_width) / 2.0}]
  set feeds {}
  set rows [dict create]
  set handle [open $sources_file r]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] x y
    dict lappend rows [format %.3f $y] [list [llength $feeds] $x]
    lappend feeds [list $x $y]
  }
  close $handle

  set currents [lrepeat [llength $feeds] 0.0]
  set handle [open $em_file r]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer_a x_a y_a layer_b x_b y_b current
    set ends {}
    foreach layer [list $layer_a $layer_b] x [list $x_a $x_b] y [list $y_a $y_b] {
      set inside -1
      set key [format %.3f $y]
      if {$layer eq "M6" && [dict exists $rows $key]} {
        foreach feed [dict get $rows $key] {
          if {abs($x - [lindex $feed 1]) <= $half + 1e-6} {
            set inside [lindex $feed 0]
          }
        }
      }
      lappend ends $inside
    }
    lassign $ends inside_a inside_b
    if {$inside_a >= 0 && $inside_b < 0} {
      lset currents $inside_a [expr {[lindex $currents $inside_a] + $current}]
    } elseif {$inside_b >= 0 && $inside_a < 0} {
      lset currents $inside_b [expr {[lindex $currents $inside_b] + $current}]
    }
  }
  close $handle

  set handle [open $feeds_file w]
  set total 0.0
  foreach feed $feeds current $currents {
    puts $handle "[lindex $feed 0],[lindex $feed 1],[format %.4e $current]"
    set total [expr {$total + $current}]
  }
  close $handle
  return $total
}

# each instance with its own activity
set drops [open $out/tile/drops.txt w]
puts $drops "instance net worst_mv worst_pct"
foreach instance $::env(IR_TILES) {
  source $out/activity/tile/$instance.tcl
  report_activity_annotation > $out/tile/$instance.annotation.txt
  report_power > $out/tile/$instance.power.txt
  report_power -format json -digits 4 > $out/tile/$instance.power.json
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/tile/sources_$net.csv -voltage_file $out/tile/$instance.$net.csv \
      -enable_em -em_outfile $out/tile/$instance.$net.em.csv
    set total [write_feed_currents $out/tile/sources_$net.csv $out/tile/$instance.$net.em.csv \
      $out/tile/$instance.$net.feeds.csv]
    set worst [expr {1e3 * [worst_drop $out/tile/$instance.$net.csv $nominal($net)]}]
    set percent [expr {$worst / 10.0 / $tile(supply_volts)}]
    puts $drops "$instance $net [format %.3f $worst] [format %.4f $percent]"
    puts "ir: $instance $net worst drop [format %.3f $worst] mV ([format %.3f $percent]%),\
      feeds give [format %.3f [expr {$total * 1e3}]] mA"
  }
}
close $drops
