# Fabric timing with linked tile copies

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/platform.tcl

# Print one progress line under the calling script's tag
proc timing_note {text} {
  puts "$::timing_tag: $text"
}

# Read one corner's cells, the tile as a Liberty view or a netlist, and the
# fabric, then link the fabric. A timer with a layout database wants the
# cells' LEFs and a hierarchical link, and a plain timer needs neither.
proc read_fabric {corner tiles_as tile_file fabric_netlist} {
  global tech_lef cell_lefs
  set with_database [expr {[info commands read_lef] ne ""}]
  if {$with_database} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
  }
  foreach lib [corner_liberty $corner] {
    read_liberty $lib
  }
  if {$tiles_as eq "views"} {
    read_liberty $tile_file
  } else {
    read_verilog $tile_file
  }
  read_verilog $fabric_netlist
  if {$with_database} {
    link_design -hier xbar_fabric
  } else {
    link_design xbar_fabric
  }
}

# Write a copy of the constraints whose port budgets count from the budget
# pin that the fabric's timing with the tile's views chose, as its summary
# gives it, and return the copy's path. Linked as netlists, the tiles'
# registers would enter the mean arrival and move every budget.
proc fabric_budget_sdc {sdc summary out} {
  set budget_pin ""
  set handle [open $summary]
  foreach line [split [read $handle] \n] {
    regexp {^clock budget_pin (\S+)$} $line -> budget_pin
  }
  close $handle
  if {$budget_pin eq "" || $budget_pin eq "none"} {
    error "$::timing_tag: no budget pin in $summary"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set fixed [string map [list {[at_mean_arrival clk]} "\[list -clock clk -reference_pin \[get_pins {$budget_pin}\]\]"] $text]
  if {$fixed eq $text} {
    error "$::timing_tag: $sdc does not call at_mean_arrival clk"
  }
  set handle [open $out w]
  puts -nonewline $handle $fixed
  close $handle
  timing_note "port budgets count from the fabric level's pin $budget_pin"
  set ::fabric_budget_pin $budget_pin
  return $out
}

# Return the eight tile copies
proc tile_copies {} {
  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "xbar_tile"} {
      lappend tiles $cell
    }
  }
  timing_note "[llength $tiles] tile copies"
  if {[llength $tiles] != 8} {
    error "$::timing_tag: [llength $tiles] tile copies, not 8"
  }
  return $tiles
}

# Read the tile's parasitics under every copy's instance path
proc read_tile_parasitics {tiles spef} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $spef
  }
  timing_note "read the tile parasitics under every copy"
}

# Read one mode's constraints
# Behind the clock tree the port budgets count from the mean clock arrival,
# which the constraints find only when told that the tree is built.
proc read_constraints {sdc propagated} {
  set ::clock_tree_built $propagated
  read_sdc $sdc
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

# Return the pins of every tile copy whose port name matches the pattern
proc tile_pins {tiles pattern} {
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      if {[string match $pattern [lindex [split [get_full_name $pin] /] end]]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "$::timing_tag: no tile pin matches $pattern"
  }
  return $pins
}

# Return each path group across the tile boundary with its path filter
proc path_groups {tiles} {
  set write_pins [tile_pins $tiles crd_wr*]
  set credit_pins [tile_pins $tiles crd_credit*]
  timing_note "[llength $write_pins] crd_wr and [llength $credit_pins] crd_credit tile pins"
  return [list \
    credit_loop [list -through $write_pins -through $credit_pins] \
    credit_return [list -through $credit_pins] \
    broadcast [list -through [tile_pins $tiles cin_*]] \
    egress [list -to [get_ports {eg_valid* eg_data* eg_src*}]]]
}

# Write one report and return the worst slack of its paths in ps, read from
# the report itself
proc path_report {title file args} {
  report_checks {*}$args -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> worst]} {
    error "$::timing_tag: no $title path in $file"
  }
  timing_note "$title worst slack [format %.1f $worst] ps"
  return $worst
}

# Write the worst endpoints of the whole design and return its setup WNS,
# setup TNS and hold WNS in ps
proc design_slacks {out} {
  report_checks -path_delay max -group_path_count 10 -format end > $out.setup_ends.rpt
  report_checks -path_delay min -group_path_count 10 -format end > $out.hold_ends.rpt
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  timing_note "setup WNS [format %.1f $setup] ps, TNS [format %.1f $tns] ps, hold WNS [format %.1f $hold] ps"
  return [list $setup $tns $hold]
}
