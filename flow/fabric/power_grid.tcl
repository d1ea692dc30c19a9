# Fabric power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 strap pattern
# The tile's M7 straps stand at fixed x from its centre, VDD on the centre
# line and VSS half a pitch off, so mirrored copies see the same pattern. One
# pattern over the whole die serves every tile, because the spine width
# keeps both columns a whole number of pitches apart.
set strap_pitch $tile(fabric_strap_pitch)
set strap_width $tile(fabric_strap_width)
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set west_centre [expr {$west_x + $tile_width / 2.0 - $core_left}]
set vdd_first [expr {$west_centre - floor($west_centre / $strap_pitch) * $strap_pitch}]
set vss_first [expr {$vdd_first + $strap_pitch / 2.0}]
if {$vss_first >= $strap_pitch} {
  set vss_first [expr {$vss_first - $strap_pitch}]
}
# The offset names the first strap's centre line, counted from the core.
if {$vdd_first <= $vss_first} {
  set m7_first POWER
  set m7_offset $vdd_first
} else {
  set m7_first GROUND
  set m7_offset $vss_first
}
if {$m7_offset < $strap_width} {
  set m7_offset [expr {$m7_offset + $strap_pitch / 2.0}]
  set m7_first [expr {$m7_first eq "POWER" ? "GROUND" : "POWER"}]
}
puts "power_grid: M7 straps every [format %.3f [expr {$strap_pitch / 2.0}]] um from [format %.3f $m7_offset] um, first $m7_first"

# fabric grid
define_pdn_grid -name fabric -voltage_domains CORE
add_pdn_stripe -grid fabric -layer M1 -width $fabric(rail_width) -followpins
add_pdn_stripe -grid fabric -layer M2 -width $fabric(rail_width) -followpins
add_pdn_stripe -grid fabric -layer M5 -width $fabric(m5_width) -pitch $fabric(m5_pitch) -offset [expr {$fabric(m5_pitch) / 4}]
add_pdn_stripe -grid fabric -layer M6 -width $fabric(m6_width) -pitch $fabric(m6_pitch) -offset [expr {$fabric(m6_pitch) / 4}]
add_pdn_stripe -grid fabric -layer M7 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $m7_offset -starts_with $m7_first
add_pdn_stripe -grid fabric -layer M8 -width $fabric(top_width) -spacing $fabric(top_spacing) \
  -pitch [expr {2 * ($fabric(top_width) + $fabric(top_spacing))}] -offset [expr {$fabric(top_spacing) / 2.0}]
add_pdn_stripe -grid fabric -layer M9 -width $fabric(top_width) -spacing $fabric(top_spacing) \
  -pitch [expr {2 * ($fabric(top_width) + $fabric(top_spacing))}] -offset [expr {$fabric(top_spacing) / 2.0}]

# vias
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch $fabric(m6_m7_cut_pitch)
add_pdn_connect -grid fabric -layers {M7 M8}
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch $fabric(m8_m9_cut_pitch)

# tile connections
# The fabric's M7 straps cross the tile's M6 supply pins.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $fabric(tile_master) \
  -halo [lrepeat 4 $fabric(tile_halo)]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $fabric(m6_m7_cut_pitch)

# Build without edge pins, because the bumps are the only supply terminals.
pdngen -dont_add_pins

# clear the corridor mouths of rail vias
# Each M5 strap meets the rails at every row through a stack of vias down
# to M2, which takes five to ten of the 26 horizontal tracks of its gcell
# column. At the corridors' mouths, where every corridor net passes, those
# columns overflowed. The stacks there go, and the rails in the window are
# fed through the stacks on either side of it.
set mouth_windows {}
set column_edges [dict create]
foreach entry $tiles {
  set box [[lindex $entry 1] getBBox]
  set side [expr {[$box xMin] / $dbu < $die_width / 2.0 ? "west" : "east"}]
  dict lappend column_edges $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set column_depth [expr {round($fabric(mouth_via_column) * $dbu)}]
set spine_depth [expr {round($fabric(mouth_via_spine) * $dbu)}]
dict for {side boxes} $column_edges {
  set boxes [lsort -integer -index 1 $boxes]
  if {$side eq "west"} {
    set edge [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set x0 [expr {$edge - $column_depth}]
    set x1 [expr {$edge + $spine_depth}]
  } else {
    set edge [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x0 [expr {$edge - $spine_depth}]
    set x1 [expr {$edge + $column_depth}]
  }
  set bottom [$core yMin]
  foreach box $boxes {
    lappend mouth_windows [list $x0 $bottom $x1 [lindex $box 1]]
    set bottom [lindex $box 3]
  }
  lappend mouth_windows [list $x0 $bottom $x1 [$core yMax]]
}
set top_level [[[$db getTech] findLayer $fabric(mouth_via_top)] getRoutingLevel]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] < 2 || [[$via getTopLayer] getRoutingLevel] > $top_level} {
          continue
        }
      } else {
        # the stacks' pads between M2 and the strap
        set level [[$wire getTechLayer] getRoutingLevel]
        if {$level <= 2 || $level >= $top_level} {
          continue
        }
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      foreach window $mouth_windows {
        lassign $window x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $wire
          incr removed
          break
        }
      }
    }
  }
}
puts "power_grid: removed $removed rail vias and pads from [llength $mouth_windows] corridor mouths"

# check the straps over each tile
# Every tile must see its M7 straps where the tile's own drop analysis
# feeds it. The columns come from the tile flow's crossings where it has
# written them, else from the same settings. Snapping may shift a tile by a
# few nanometres.
set tolerance 0.05
set low $tile(fabric_strap_margin)
set high [expr {$tile_width - $tile(fabric_strap_margin)}]
set crossings_file ""
if {[info exists ::env(TILE_CROSSINGS)] && [file exists $::env(TILE_CROSSINGS)]} {
  set crossings_file $::env(TILE_CROSSINGS)
}
foreach net {VDD VSS} {
  set expected($net) {}
  if {$crossings_file ne ""} {
    set source [open $crossings_file]
    while {[gets $source line] >= 0} {
      if {[lindex $line 0] eq $net} {
        lappend expected($net) [lindex $line 2]
      }
    }
    close $source
    set expected($net) [lsort -real -unique $expected($net)]
  } else {
    set centre [expr {$tile_width / 2.0}]
    set start [expr {$net eq "VDD" ? $centre : $centre + $strap_pitch / 2.0}]
    for {set x [expr {$start - ceil(($start - $low) / $strap_pitch) * $strap_pitch}]} {$x <= $high} {set x [expr {$x + $strap_pitch}]} {
      if {$x >= $low} {
        lappend expected($net) $x
      }
    }
  }
}
puts "power_grid: tile columns from [expr {$crossings_file ne "" ? $crossings_file : "the tile settings"}]"
set worst_shift 0.0
foreach entry $tiles {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach net {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        set local [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu - $left}]
        if {$mirrored} {
          set local [expr {$tile_width - $local}]
        }
        if {$local >= $low && $local <= $high} {
          lappend found $local
        }
      }
    }
    set found [lsort -real $found]
    if {[llength $found] != [llength $expected($net)]} {
      error "power_grid: [$inst getName] has [llength $found] $net straps over it, the tile expects [llength $expected($net)]"
    }
    foreach x $expected($net) y $found {
      set worst_shift [expr {max($worst_shift, abs($x - $y))}]
    }
  }
}
puts "power_grid: every tile sees its M7 straps within [format %.3f $worst_shift] um of the tile's columns"
if {$worst_shift > $tolerance} {
  error "power_grid: M7 straps stand [format %.3f $worst_shift] um off the tile's columns"
}
