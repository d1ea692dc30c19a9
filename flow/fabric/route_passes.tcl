# Detailed routing in passes, and edits of a routed layout

# Count the violations of a router report and name their nets
proc route_violations {report} {
  set count 0
  set nets {}
  if {![file exists $report]} {
    error "route: no violation report $report"
  }
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    } elseif {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $handle
  return [list $count [lsort -unique $nets]]
}

# Route in detail, then take the wires off the nets of each violation and
# route those again, up to the given number of passes. Clock nets keep
# their wires, which the router mends in place, since a clock net routed
# anew moved its registers' arrival by up to 12 ps. The first pass can be
# cut short after a number of the router's iterations. Nets in the given
# list are routed ahead of the others in every pass. Each pass keeps its
# own violation report beside the others, and the last is copied to the
# given report. Returns the violations left.
proc route_in_passes {block report label passes {first_iterations 0} {first_nets {}}} {
  global fabric
  file delete {*}[glob -nocomplain [file rootname $report].pass*[file extension $report]]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set pass_report [file rootname $report].pass$pass[file extension $report]
    file delete $pass_report
    set limit {}
    if {$pass == 1 && $first_iterations > 0} {
      set limit [list -droute_end_iter $first_iterations]
    }
    detailed_route \
      -bottom_routing_layer [lindex [split $fabric(signal_layers) -] 0] \
      -top_routing_layer [lindex [split $fabric(signal_layers) -] end] \
      -output_drc $pass_report \
      -verbose 1 {*}$limit {*}[route_first_options $first_nets]
    if {![file exists $pass_report]} {
      set handle [open $pass_report w]
      close $handle
    }
    file copy -force $pass_report $report
    lassign [route_violations $pass_report] violations violating_nets
    puts "$label: pass $pass, $violations routing violations on [llength $violating_nets] nets"
    if {$violations == 0 || $pass == $passes} {
      break
    }
    global_route -start_incremental
    foreach name $violating_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  return $violations
}

# Nets that run southwards over a column of tiles
# Their driver stands over a tile column and their sinks all lie a tile's
# height or more below it.
proc southward_nets {block} {
  global fabric
  set master [[ord::get_db] findMaster $fabric(tile_master)]
  set height [$master getHeight]
  set columns {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set highest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach column $columns {
          if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
            set driver $y
          }
        }
      } elseif {$highest eq "" || $y > $highest} {
        set highest $y
      }
    }
    if {$driver ne "" && $highest ne "" && $driver - $highest >= $height} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The router's own way to route some nets first, where it has one
if {[info commands route_first_options] eq ""} {
  proc route_first_options {nets} {
    return {}
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin]]
  }
  return [lsort $pins]
}

# Note every net's pins and lock the placed cells ahead of an edit
proc edit_begin {} {
  global block before locked
  set before [dict create]
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
}

# Place the new cells, free the others, and take the wires off every net
# whose pins changed or moved. Returns the count of those nets.
proc edit_end {} {
  global block before locked
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set rewired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
  global_route -end_incremental
  return $rewired
}
