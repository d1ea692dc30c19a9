# Broadcast split

# Each broadcast net reaches every tile through the channels and margins
# beside its pins. A channel holds fewer tracks than the nets of its four
# inputs, and M7 over the tiles holds fewer than all of them, so the nets
# are divided. Each net side first enters the corridor of its pins with
# the most room left and reaches its other pins over the tiles on M7. Then,
# nearest to the spine first, it also enters each other corridor that still
# has room, through a buffer at that corridor's spine end which drives the
# pins there.

set buffer_master [$db findMaster $fabric(broadcast_buffer)]
foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width_dbu [$site getWidth]
set tile_master [$db findMaster $fabric(tile_master)]
set core [$block getCoreArea]

# tracks per micron on the horizontal signal layers
set tracks_per_um 0.0
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set level [$layer getRoutingLevel]
  lassign [split $fabric(signal_layers) -] low high
  if {$level < [[[$db getTech] findLayer $low] getRoutingLevel] || $level > [[[$db getTech] findLayer $high] getRoutingLevel]} {
    continue
  }
  set tracks [llength [[$block findTrackGrid $layer] getGridY]]
  set tracks_per_um [expr {$tracks_per_um + double($tracks) / ([[$block getDieArea] dy] / double($dbu))}]
}
puts "broadcast: [format %.1f $tracks_per_um] horizontal tracks per um on $fabric(signal_layers)"

# columns and corridors
# A corridor is the free band above or below a tile row, in one column.
set columns [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  dict lappend columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach side [dict keys $columns] {
  set boxes [lsort -integer -index 1 [dict get $columns $side]]
  set edges [list [$core yMin]]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  lappend edges [$core yMax]
  set corridor_list {}
  foreach {bottom top} $edges {
    lappend corridor_list [list $bottom $top]
  }
  set spine_edge($side) [expr {$side eq "west" ? [lindex [lsort -integer -index 2 $boxes] end 2] : [lindex [lsort -integer -index 0 $boxes] 0 0]}]
  set corridors($side) $corridor_list
  set index 0
  foreach corridor $corridor_list {
    lassign $corridor bottom top
    set height [expr {double($top - $bottom) / $dbu}]
    set budget($side,$index) [expr {int($height * $tracks_per_um * $fabric(corridor_share))}]
    set load($side,$index) 0
    incr index
  }
}

# Corridor that a tile pin faces: the nearest, since the pin lies just
# inside its tile's edge
proc pin_corridor {corridor_list y} {
  set best ""
  set index 0
  foreach corridor $corridor_list {
    lassign $corridor bottom top
    set distance [expr {$y < $bottom ? $bottom - $y : ($y > $top ? $y - $top : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# broadcast nets and their pins by side and corridor
set plans {}
foreach net [$block getNets] {
  set tile_pins {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $tile_master} {
      if {[string match cin_* [[$iterm getMTerm] getName]]} {
        lappend tile_pins $iterm
      }
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {![llength $tile_pins] || $driver eq ""} {
    continue
  }
  foreach side [dict keys $columns] {
    set groups [dict create]
    set reach 0
    foreach iterm $tile_pins {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin_side [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
      if {$pin_side ne $side} {
        continue
      }
      dict lappend groups [pin_corridor $corridors($side) $y] $iterm
      set reach [expr {max($reach, abs($x - $spine_edge($side)))}]
    }
    if {[dict size $groups]} {
      lappend plans [list $reach $side $net $groups]
    }
  }
}
puts "broadcast: [llength $plans] net sides to split"

# home entries
# Every entry, the home one too, gets its buffer at its corridor's mouth.
# Left on the driver's net, the home pins could as well be reached through
# another corridor, since the driver stands anywhere in the spine.
set entries {}
# A net whose own corridors are all full takes its home in the corridor
# with the most room and reaches every pin over the tiles. Inputs 4 to 7
# have pins in two channels only, so their 704 nets of a side would else
# put 352 into each against a budget of 336.
set plans [lsort -integer -index 0 $plans]
set home_list {}
set foreign_count 0
foreach plan $plans {
  lassign $plan reach side net groups
  set home ""
  dict for {index pins} $groups {
    if {$home eq "" || $budget($side,$index) - $load($side,$index) > $budget($side,$home) - $load($side,$home)} {
      set home $index
    }
  }
  if {$load($side,$home) >= $budget($side,$home)} {
    for {set index 0} {$index < [llength $corridors($side)]} {incr index} {
      if {$budget($side,$index) - $load($side,$index) > $budget($side,$home) - $load($side,$home)} {
        set home $index
      }
    }
    incr foreign_count
  }
  incr load($side,$home)
  lappend home_list $home
}
puts "broadcast: $foreign_count net sides take their home in a corridor without their pins"
set home_count [llength $home_list]

# added entries, nearest to the spine first
set single_count 0
foreach plan $plans home $home_list {
  lassign $plan reach side net groups
  set entered 0
  set far_groups {}
  dict for {index pins} $groups {
    if {$index != $home && $load($side,$index) < $budget($side,$index)} {
      lappend entries [list $side $index $net $pins {}]
      incr load($side,$index)
      incr entered
    } elseif {$index != $home} {
      lappend far_groups $index $pins
    }
  }
  set home_pins {}
  if {[dict exists $groups $home]} {
    set home_pins [dict get $groups $home]
  }
  lappend entries [list $side $home $net $home_pins $far_groups]
  if {$entered < [dict size $groups] - 1} {
    incr single_count
  }
}
puts "broadcast: [expr {[llength $entries] - $home_count}] added entries, $single_count net sides reach some pins over the tiles"
foreach side [dict keys $columns] {
  set index 0
  foreach corridor $corridors($side) {
    puts "broadcast: $side corridor $index carries $load($side,$index) nets of a budget of $budget($side,$index)"
    incr index
  }
}

# buffer slots
# Each corridor's buffers stand in the spine beside its mouth, in the rows
# level with the corridor, filled outward from the column edge at the given
# density around the taps. They are held there, so that placement moves
# neither them nor the way their nets enter the corridor.
set buffer_width [$buffer_master getWidth]

# Start the slots a little inside the spine. Buffers at the column edge put
# their input pins in the last gcell of the corridor, where every corridor
# net already passes.
set mouth_offset [expr {round($fabric(mouth_offset) * $dbu)}]
set step [expr {int(ceil($buffer_width / $fabric(broadcast_density) / $site_width_dbu)) * $site_width_dbu}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED COVER}} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc slot_free {occupied y x0 x1} {
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}
foreach side [dict keys $columns] {
  set index 0
  foreach corridor $corridors($side) {
    lassign $corridor bottom top
    set band {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $bottom || [$box yMax] > $top} {
        continue
      }
      if {$side eq "west"} {
        set reaches [expr {[$box xMin] <= $spine_edge($side) + 3 * $step && [$box xMax] > $spine_edge($side)}]
      } else {
        set reaches [expr {[$box xMax] >= $spine_edge($side) - 3 * $step && [$box xMin] < $spine_edge($side)}]
      }
      if {$reaches} {
        lappend band $row
      }
    }
    set slots {}
    for {set column 0} {[llength $slots] < $load($side,$index) && $column < 1000} {incr column} {
      foreach row $band {
        set box [$row getBBox]
        if {$side eq "west"} {
          set start [expr {max([$box xMin], $spine_edge($side) + $mouth_offset)}]
          set x [expr {$start + $column * $step}]
        } else {
          set start [expr {min([$box xMax], $spine_edge($side) - $mouth_offset)}]
          set x [expr {$start - ($column + 1) * $step}]
        }
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width_dbu) * $site_width_dbu}]
        if {$x < [$box xMin] || $x + $buffer_width > [$box xMax]} {
          continue
        }
        if {[slot_free $occupied [$box yMin] $x [expr {$x + $buffer_width}]]} {
          lappend slots [list $x [$box yMin] [$row getOrient]]
        }
      }
    }
    if {[llength $slots] < $load($side,$index)} {
      error "broadcast: $side corridor $index has room for [llength $slots] of $load($side,$index) buffers"
    }
    set free_slots($side,$index) $slots
    incr index
  }
}

# Nearest free slot for a cell of the given width in the rows of a band,
# rows nearest the given y first, within a window around x
proc nearest_slot {rows x y width site_width occupied_name} {
  upvar $occupied_name occupied
  set rows [lsort -integer -index 1 [lmap row $rows {list $row [expr {abs([[$row getBBox] yMin] - $y)}]}]]
  for {set reach 0} {$reach < 200} {incr reach} {
    foreach entry $rows {
      set box [[lindex $entry 0] getBBox]
      foreach sign {1 -1} {
        set slot_x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width + $sign * $reach) * $site_width}]
        if {$slot_x < [$box xMin] || $slot_x + $width > [$box xMax]} {
          continue
        }
        if {[slot_free $occupied [$box yMin] $slot_x [expr {$slot_x + $width}]]} {
          dict lappend occupied [$box yMin] [list $slot_x [expr {$slot_x + $width}]]
          return [list $slot_x [$box yMin] [[lindex $entry 0] getOrient]]
        }
      }
    }
  }
  return {}
}

# corridor rows for the far buffers
foreach side [dict keys $columns] {
  set index 0
  foreach corridor $corridors($side) {
    lassign $corridor bottom top
    set corridor_rows($side,$index) {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        lappend corridor_rows($side,$index) $row
      }
    }
    incr index
  }
}

# Place a buffer of the given master at the nearest free slot of a
# corridor, near x, and move the given pins from its input net to its own
proc corridor_buffer {name master input_net pins side index x y} {
  global block corridors corridor_rows occupied site_width_dbu dbu
  set slot [nearest_slot $corridor_rows($side,$index) $x $y [$master getWidth] $site_width_dbu occupied]
  if {![llength $slot]} {
    error "broadcast: no slot for $name in $side corridor $index near x [expr {$x / $dbu}]"
  }
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output_net
  }
  lassign $slot slot_x slot_y orient
  $inst setOrient $orient
  $inst setLocation $slot_x $slot_y
  $inst setPlacementStatus FIRM
  return $output_net
}

# Mean x or y of a list of pins
proc pins_mean {pins axis} {
  set sum 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr sum [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# buffers
# The pins that a home entry reaches over the tiles hang on a far buffer in
# the home corridor under their x, in the row nearest to them, where the
# net turns onto M7. Left on the mouth buffer's net, these pins got
# repeaters from repair in the spine beside the mouths, since the columns
# are closed to placement, and two wires of one net then ran side by side
# through a corridor. A buffer at the far end as well doubled the cells in
# the corridors of inputs 4 to 7.
set far_master [$db findMaster $fabric(far_buffer)]
set counter 0
set far_count 0
set relay_count 0
set broadcast_buffers {}
set corridor_nets {}
foreach entry $entries {
  lassign $entry side index net pins far_groups
  set name "broadcast_[incr counter]"
  set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set new_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $new_net
  }
  set free_slots($side,$index) [lassign $free_slots($side,$index) slot]
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend broadcast_buffers ${name}_buffer
  lappend corridor_nets ${name}_net

  # far buffers at the turn onto M7
  # Pins above and below the home corridor get a far buffer each, on the
  # corridor's edge that faces them, so that neither wire carries the
  # other's load. Pins more than fabric(relay_steps) corridors away hang on
  # a relay in the last corridor within that reach, because a single run
  # over three tile rows left the tiles' inputs slower than their limit.
  if {![llength $far_groups]} {
    continue
  }
  lassign [lindex $corridors($side) $index] bottom top
  foreach direction {up down} {
    set near_pins {}
    set relay_pins {}
    foreach {far_index far_group} $far_groups {
      set steps [expr {$far_index - $index}]
      if {($direction eq "up") != ($steps > 0)} {
        continue
      }
      if {abs($steps) > $fabric(relay_steps)} {
        lappend relay_pins {*}$far_group
      } else {
        lappend near_pins {*}$far_group
      }
    }
    if {![llength $near_pins] && ![llength $relay_pins]} {
      continue
    }
    set far_name [expr {$direction eq "up" ? "${name}_far" : "${name}_down_far"}]
    set far_y [expr {$direction eq "up" ? $top : $bottom}]
    set far_x [pins_mean [concat $near_pins $relay_pins] x]
    set far_net [corridor_buffer $far_name $far_master $new_net $near_pins $side $index $far_x $far_y]
    lappend broadcast_buffers ${far_name}_buffer
    lappend corridor_nets [$far_net getName]
    incr far_count
    if {[llength $relay_pins]} {
      set relay_index [expr {$direction eq "up" ? $index + $fabric(relay_steps) : $index - $fabric(relay_steps)}]
      lassign [lindex $corridors($side) $relay_index] relay_bottom relay_top
      set relay_y [expr {$direction eq "up" ? $relay_top : $relay_bottom}]
      set relay_name "${name}_relay_far"
      if {$direction eq "down"} {
        set relay_name "${name}_down_relay_far"
      }
      set relay_net [corridor_buffer $relay_name $far_master $far_net $relay_pins $side $relay_index \
        [pins_mean $relay_pins x] $relay_y]
      lappend broadcast_buffers ${relay_name}_buffer
      lappend corridor_nets [$relay_net getName]
      incr relay_count
    }
  }
}
global_connect

# Keep the buffers through placement and repair, which would take them out
# again as needless for timing, and keep their nets as they are, so that
# repair adds no second wire beside one through a corridor.
set_dont_touch [get_cells $broadcast_buffers]
set_dont_touch [get_nets $corridor_nets]
puts "broadcast: inserted $counter corridor buffers, $far_count far buffers and $relay_count relays, [llength $broadcast_buffers] in all"
