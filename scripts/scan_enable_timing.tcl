# Scan enable setup against the shift clock

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/common/platform.tcl
set level $::env(SCAN_ENABLE_LEVEL)
set out $::env(SCAN_ENABLE_OUT)
set base [file rootname $out]
set corner ss
file mkdir [file dirname $out]
file delete -force $out
puts "scan_enable: $level at $corner, netlist $::env(SCAN_ENABLE_NETLIST)"

# check the level
if {$level ni {tile fabric}} {
  error "scan_enable: level $level is not tile or fabric"
}

# read libraries and the netlist
# The fabric sees each tile through its timing view, as sign-off does, so the
# view's setup arc on scan_en stands for the tile's own tree.
set libraries [corner_liberty $corner]
if {![llength $libraries]} {
  error "scan_enable: no Liberty for corner $corner"
}
foreach lib $libraries {
  read_liberty $lib
}
if {$level eq "fabric"} {
  read_liberty $::env(SCAN_ENABLE_TILE_LIB)
}
read_verilog $::env(SCAN_ENABLE_NETLIST)
link_design xbar_$level

# read parasitics
read_spef $::env(SCAN_ENABLE_SPEF)
puts "scan_enable: parasitics $::env(SCAN_ENABLE_SPEF)"

# set the shift period
# A period given from outside goes into a copy of the constraints, so that
# every budget that names the clock still refers to it.
set sdc $::env(SCAN_ENABLE_SDC)
set period_override ""
if {[info exists ::env(SCAN_ENABLE_PERIOD_PS)]} {
  set period_override [string trim $::env(SCAN_ENABLE_PERIOD_PS)]
}
if {$period_override ne ""} {
  if {![string is double -strict $period_override] || $period_override <= 0} {
    error "scan_enable: SCAN_ENABLE_PERIOD_PS $period_override is not a period in ps"
  }
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set count [regsub -all -- {(create_clock\s[^\n]*-period\s+)[0-9.]+} $text "\\1$period_override" text]
  if {$count != 1} {
    error "scan_enable: $sdc has $count clock periods, not 1"
  }
  set sdc $base.sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
  puts "scan_enable: shift period overridden to $period_override ps in $sdc"
}

# read the shift constraints behind the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} {
  error "scan_enable: $sdc defines [llength [all_clocks]] clocks, not the shift clock alone"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
puts "scan_enable: clock [get_name $clock], period [format %.1f $period] ps"

# free scan_en
# The shift constraints hold scan_en at 1, so no path starts from it until
# the case analysis is taken off.
set port [get_ports scan_en]
if {![llength $port]} {
  error "scan_enable: xbar_$level has no scan_en port"
}
unset_case_analysis $port

# collect the scan enable pins
array set pin_count {flop 0 gate 0 tile 0}
set enable_pins {}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match SDFH* $ref]} {
    set kind flop
    set name SE
  } elseif {[string match ICG* $ref]} {
    set kind gate
    set name SE
  } elseif {$level eq "fabric" && $ref eq "xbar_tile"} {
    set kind tile
    set name scan_en
  } else {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "name == $name"]
  if {![llength $pin]} {
    error "scan_enable: [get_full_name $cell] ($ref) has no pin $name"
  }
  lappend enable_pins $pin
  incr pin_count($kind)
}
set total [llength $enable_pins]
puts "scan_enable: $total enable pins ($pin_count(flop) scan flops, $pin_count(gate) clock gates, $pin_count(tile) tiles)"
if {!$total} {
  error "scan_enable: no scan enable pin in xbar_$level"
}
if {$level eq "fabric" && $pin_count(tile) != 8} {
  error "scan_enable: $pin_count(tile) tile copies, not 8"
}

# time every pin from the port
set ends [find_timing_paths -from $port -to $enable_pins -path_delay max \
  -group_path_count [expr {2 * $total}] -endpoint_path_count 1]
set worst_slack ""
set latest ""
foreach end $ends {
  set name [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set start [expr {[[[$end path] start_path] arrival] * 1e12}]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [expr {$arrival - $start}] $name]
  }
  if {$worst_slack eq "" || $slack < [lindex $worst_slack 0]} {
    set worst_slack [list $slack $name]
  }
  if {![info exists reached($name)] || $slack < $reached($name)} {
    set reached($name) $slack
  }
}
set late 0
foreach name [array names reached] {
  if {$reached($name) < 0} {
    incr late
  }
}

# list the pins that no path reaches
set unreached {}
foreach pin $enable_pins {
  set name [get_full_name $pin]
  if {![info exists reached($name)]} {
    lappend unreached $name
  }
}
set handle [open $base.unreached.txt w]
foreach name $unreached {
  puts $handle $name
}
close $handle
puts "scan_enable: [array size reached] of $total pins reached, [llength $unreached] not reached"
if {![array size reached]} {
  error "scan_enable: no timed path from scan_en to a scan enable pin"
}

# write the worst paths and read the worst slack back
report_checks -from $port -to $enable_pins -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $base.paths.rpt
set handle [open $base.paths.rpt]
set text [read $handle]
close $handle
set reported {}
foreach {line value} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
  lappend reported $value
}
if {![llength $reported]} {
  error "scan_enable: no slack in $base.paths.rpt"
}
set reported [tcl::mathfunc::min {*}$reported]
if {abs($reported - [lindex $worst_slack 0]) > 0.1} {
  error "scan_enable: $base.paths.rpt gives $reported ps, the paths [format %.1f [lindex $worst_slack 0]] ps"
}
lassign $worst_slack slack slack_pin
lassign $latest arrival from_port arrival_pin
puts "scan_enable: worst slack [format %.1f $slack] ps at $slack_pin"
puts "scan_enable: latest arrival [format %.1f $arrival] ps at $arrival_pin, [format %.1f $from_port] ps from the port"

# write the summary
set verdict PASS
if {$late || [llength $unreached]} {
  set verdict FAIL
}
set handle [open $out w]
puts $handle "level $level"
puts $handle "corner $corner"
puts $handle "clock [get_name $clock]"
puts $handle "period_ps [format %.1f $period]"
puts $handle "period_overridden [expr {$period_override ne "" ? "yes" : "no"}]"
puts $handle "enable_pins $total"
puts $handle "scan_flop_pins $pin_count(flop)"
puts $handle "clock_gate_pins $pin_count(gate)"
puts $handle "tile_pins $pin_count(tile)"
puts $handle "reached [array size reached]"
puts $handle "not_reached [llength $unreached]"
puts $handle "late $late"
puts $handle "worst_slack_ps [format %.1f $slack] $slack_pin"
puts $handle "worst_arrival_ps [format %.1f $arrival] $arrival_pin"
puts $handle "port_to_pin_ps [format %.1f $from_port]"
puts $handle "verdict $verdict"
close $handle
puts "scan_enable: $verdict, $late late and [llength $unreached] not reached of $total pins, $out"
if {$verdict ne "PASS"} {
  exit 1
}
