# Fabric power and drop with the tiles' own power

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl
source $flow_dir/settings/xbar_fabric.tcl
source $flow_dir/settings/xbar_tile.tcl
set fabric_build $::env(FABRIC_BUILD)
set out $::env(IR_BUILD)
file mkdir $out/fabric

# routed fabric at the typical corner
read_platform tt
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB_TT)
read_db $fabric_build/5_finish.odb
set ::clock_tree_built 1
read_sdc $::env(FABRIC_SDC)
set_propagated_clock [all_clocks]
read_spef $fabric_build/5_finish.spef

# layer resistance, as the fabric's own drop analysis takes it
source $flow_dir/common/rc.tcl
set_layer_rc -layer M8 -resistance $fabric(m8_resistance)
set_layer_rc -layer M9 -resistance $fabric(m9_resistance)
set_pdnsim_net_voltage -net VDD -voltage $fabric(supply_volts)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# fabric activity and power
source $out/activity/fabric/fabric.tcl
report_activity_annotation > $out/fabric/annotation.txt
report_power > $out/fabric/power.txt
report_power -format json -digits 4 > $out/fabric/power.json

# feed point cells
# The abstract ties every M6 strap of a net into one terminal, which would
# share the tile's current over all its crossings. Each crossing instead
# gets a stand-in cell, one M7 strap wide and one M6 strap high, on the M6
# landing of the fabric's via stack.
set width $tile(fabric_strap_width)
set height $tile(m6_width)
set lef [open $out/fabric/feed_points.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO ir_feed_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  puts $lef "        RECT 0 0 $width $height ;\n    END\n  END $net\nEND ir_feed_$net"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/fabric/feed_points.lef

# tile current at its feed points
# The tile's supply pins are taken off the nets, and each feed point draws
# the current that the tile's own analysis gave there with that instance's
# activity.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tile_master [[ord::get_db] findMaster $fabric(tile_master)]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^g_tile\\\[(\d+)\\\]\.} $name -> index]} {
    error "ir: cannot tell the output of tile instance $name"
  }
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MX MY R180}} {
    error "ir: $name is turned to $orientation"
  }
  set x0 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set y0 [expr {double([[$inst getBBox] yMin]) / $dbu}]

  # the tile's total power, for a check of the feed currents
  set report [open $out/tile/tile_$index.power.json]
  set text [read $report]
  close $report
  if {![regexp {"Total": \{[^\}]*"total": ([-+.0-9eE]+)} $text -> watts]} {
    error "ir: $out/tile/tile_$index.power.json gives no total power"
  }

  foreach net {VDD VSS} {
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ir: $name has no $net pin on a net"
    }
    $iterm disconnect
    set supply [$block findNet $net]
    set feed_master [[ord::get_db] findMaster ir_feed_$net]
    set feeds [open $out/tile/tile_$index.$net.feeds.csv]
    set count 0
    set amperes 0.0
    while {[gets $feeds line] >= 0} {
      lassign [split $line ,] x y current
      set x [expr {$orientation in {MY R180} ? $x0 + $tile_width - $x : $x0 + $x}]
      set y [expr {$orientation in {MX R180} ? $y0 + $tile_height - $y : $y0 + $y}]
      set feed [odb::dbInst_create $block $feed_master ir_feed_${index}_${net}_$count]
      $feed setLocation [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round(($y - $height / 2.0) * $dbu)}]
      $feed setPlacementStatus FIRM
      [$feed findITerm $net] connect $supply
      set_pdnsim_inst_power -inst [$feed getName] -power [expr {$current * $fabric(supply_volts)}]
      set amperes [expr {$amperes + $current}]
      incr count
    }
    close $feeds
    set share [expr {$amperes * $fabric(supply_volts) / $watts}]
    if {abs($share - 1.0) > 0.01} {
      error "ir: the $net feeds of $name draw [format %.1f [expr {100 * $share}]]% of its power"
    }
    puts "ir: $name draws [format %.3f [expr {$watts * 1e3}]] mW at $count $net feed points"
  }
  incr placed
}
if {$placed != 8} {
  error "ir: found $placed tile instances, not 8"
}

# drop, fed at the bumps
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $fabric_build/bumps_$net.csv -voltage_file $out/fabric/$net.csv
}
puts "ir: fabric analysed"
