# Hand-off netlists and constraints of one level

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common/platform.tcl

# Write one mode's constraints, and the netlists once with the functional
# mode. Call it with the finished design read.
proc write_handoff {design filler_cells} {
  global tap_cell
  set out $::env(HANDOFF_OUT)
  set mode $::env(HANDOFF_MODE)

  # read the mode's constraints as sign-off reads them
  # scan_enable_free stays unset, so that the functional mode holds scan_en
  # at 0 by case analysis. The layout flow left it free.
  # The level's parasitics are read first, so that the port budgets count
  # from the register at the mean arrival on the extracted wires. Without
  # them the fabric's reference came 7 ps after the mean at FF.
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set sdc $out/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc

  # drop the library from the driving cells
  # write_sdc names the slow corner's library, which a session at another
  # corner does not have.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set lines {}
  foreach line [split $text \n] {
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line {} line
    }
    lappend lines $line
  }
  set handle [open $sdc w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts "handoff: wrote $sdc"

  # check the case analysis on scan_en
  set scan_value [dict get {func 0 shift 1} $mode]
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set wanted "set_case_analysis $scan_value \[get_ports {scan_en}\]"
  if {[lsearch -exact [split $text \n] $wanted] < 0} {
    error "handoff: $sdc does not hold scan_en at $scan_value"
  }
  puts "handoff: $sdc holds scan_en at $scan_value"

  # write the netlists once
  # The physical netlist keeps fill and tap cells, which connect to nothing
  # but the supplies, so it also carries the supply pins.
  if {$mode eq "func"} {
    write_verilog -remove_cells [concat $filler_cells $tap_cell] $out/$design.v
    write_verilog -include_pwr_gnd $out/$design.physical.v
    puts "handoff: wrote $out/$design.v and $design.physical.v"
  }
}
