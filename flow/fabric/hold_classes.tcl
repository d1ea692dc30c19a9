# Hold paths by class

# Class of a hold path from its startpoint and endpoint pin names
proc hold_class {start end} {
  if {[string match */SI $end]} {
    return scan_link
  }
  if {[string match *u_skid.g_entry* $end]} {
    if {[regexp {^(in_data|in_dest)} $start]} {
      return in_data_to_skid
    }
    return other_to_skid
  }
  if {[string match *broadcast_data* $end]} {
    if {[string match *u_skid.g_entry* $start]} {
      return skid_to_broadcast
    }
    return other_to_broadcast
  }
  if {[string match g_tile*/* $end]} {
    return into_tile
  }
  return other
}

# Write the hold paths under the margin at one corner, a line each, and a
# summary by class. Times are in ps. The common latency is the credit for
# common path pessimism over the sum of the early and late derates.
proc write_hold_classes {file corner margin {derate_sum 0.10}} {
  set ends [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set handle [open $file.paths w]
  puts $handle "# class startpoint endpoint slack launch_arrival capture_clock crpr data_arrival"
  array set count {}
  array set sum {}
  array set starts {}
  foreach end $ends {
    set start_pin [[$end path] start_path]
    set start [get_full_name [$start_pin pin]]
    set pin [get_full_name [$end pin]]
    set class [hold_class $start $pin]
    set slack [expr {[$end slack] * 1e12}]
    set launch [expr {[$start_pin arrival] * 1e12}]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set crpr [expr {abs([$end crpr]) * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    puts $handle [format "%s %s %s %.1f %.1f %.1f %.1f %.1f" $class $start $pin $slack $launch $capture $crpr $arrival]
    incr count($class)
    foreach {key value} [list slack $slack launch $launch capture $capture crpr $crpr need [expr {$margin - $slack}]] {
      if {![info exists sum($class,$key)]} {
        set sum($class,$key) 0.0
      }
      set sum($class,$key) [expr {$sum($class,$key) + $value}]
    }
    if {![info exists sum($class,worst)] || $slack < $sum($class,worst)} {
      set sum($class,worst) $slack
    }
    set starts($class,$start) 1
    if {![info exists worst_end($class)]} {
      set worst_end($class) $end
    }
  }
  close $handle

  # the worst path of each class in full
  sta::redirect_file_begin $file.worst
  foreach class [lsort [array names worst_end]] {
    puts "class $class"
    set name [get_full_name [$worst_end($class) pin]]
    set to [get_pins -quiet $name]
    if {$to eq ""} {
      set to [get_ports $name]
    }
    report_checks -path_delay min -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1 -to $to
  }
  sta::redirect_file_end

  set handle [open $file w]
  puts $handle "# Hold paths under a margin of $margin ps at $corner, by class (means in ps)"
  puts $handle [format "%-20s %6s %7s %7s %7s %7s %7s %7s %8s %9s" class paths starts worst slack launch capture crpr common need_sum]
  foreach class [lsort [array names count]] {
    set paths $count($class)
    set distinct [llength [array names starts $class,*]]
    set mean_crpr [expr {$sum($class,crpr) / $paths}]
    puts $handle [format "%-20s %6d %7d %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %9.0f" $class $paths $distinct \
      $sum($class,worst) [expr {$sum($class,slack) / $paths}] [expr {$sum($class,launch) / $paths}] \
      [expr {$sum($class,capture) / $paths}] $mean_crpr [expr {$mean_crpr / $derate_sum}] $sum($class,need)]
  }
  puts $handle ""
  puts $handle "launch: the startpoint's arrival (a port's includes its input delay); capture: the capture clock's delay"
  puts $handle "starts: distinct startpoints of the class's paths; common: latency shared by launch and capture"
  puts $handle "need_sum: the delay that the class's paths need in all, to reach the margin"
  close $handle
  puts "hold_classes: [llength $ends] hold paths under $margin ps at $corner, $file"
}
