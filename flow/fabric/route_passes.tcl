# Detailed routing in passes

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
# anew moved its registers' arrival by up to 12 ps. Returns the violations
# left.
proc route_in_passes {block report label passes} {
  global fabric
  for {set pass 1} {$pass <= $passes} {incr pass} {
    file delete $report
    detailed_route \
      -bottom_routing_layer [lindex [split $fabric(signal_layers) -] 0] \
      -top_routing_layer [lindex [split $fabric(signal_layers) -] end] \
      -output_drc $report \
      -verbose 1
    if {![file exists $report]} {
      set handle [open $report w]
      close $handle
    }
    lassign [route_violations $report] violations violating_nets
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
