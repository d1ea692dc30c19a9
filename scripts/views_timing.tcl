# Fabric timing with the tile's views

set timing_tag views_timing
source [file join [file dirname [info script]] timing_common.tcl]

# inputs
set corner $::env(TIMING_CORNER)
set tiles_as $::env(TIMING_TILES)
set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
if {$tiles_as ni {views netlist}} {
  error "views_timing: TIMING_TILES is $tiles_as, not views or netlist"
}
timing_note "corner $corner, tiles as $tiles_as, fabric $::env(TIMING_FABRIC_NETLIST)"

# libraries and netlists
# With views each tile copy is a leaf cell of its Liberty model. With the
# netlist each copy is linked from the routed tile and gets its parasitics,
# as the flat timing does, so that both time the same groups alike.
if {$tiles_as eq "views"} {
  set tile_file $::env(TIMING_TILE_LIB)
} else {
  set tile_file $::env(TIMING_TILE_NETLIST)
}
read_fabric $corner $tiles_as $tile_file $::env(TIMING_FABRIC_NETLIST)
set tiles [tile_copies]

# parasitics
read_spef $::env(TIMING_FABRIC_SPEF)
if {$tiles_as eq "netlist"} {
  read_tile_parasitics $tiles $::env(TIMING_TILE_SPEF)
}

# constraints
set propagated [expr {[info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED)}]
set sdc $::env(TIMING_SDC)
if {$tiles_as eq "netlist" && $propagated} {
  set sdc [fabric_budget_sdc $sdc $::env(TIMING_BUDGET_SUMMARY) $out.budget.sdc]
}
read_constraints $sdc $propagated
set budget_pin none
if {[info exists ::fabric_budget_pin]} {
  set budget_pin $::fabric_budget_pin
} elseif {[array exists ::clock_arrival::chosen]} {
  set budget_pin [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]
}
set mean_arrival [mean_clock_arrival clk]
timing_note "port budgets count from $budget_pin, mean clock arrival [format %.1f $mean_arrival] ps"

# path groups at setup and hold
set lines [list "corner $corner" "tiles $tiles_as" \
  "clock mean_arrival [format %.1f $mean_arrival]" "clock budget_pin $budget_pin"]
foreach {group filter} [path_groups $tiles] {
  foreach {side delay} {setup max hold min} {
    set slack [path_report "$group $side" $out.${group}_$side.rpt -path_delay $delay {*}$filter]
    lappend lines "$group $side [format %.1f $slack]"
  }
}

# whole design
lassign [design_slacks $out] setup tns hold
lappend lines "design setup [format %.1f $setup]" "design hold [format %.1f $hold]" \
  "design setup_tns [format %.1f $tns]"

# summary
set summary [open $out.txt w]
puts $summary [join $lines \n]
close $summary
timing_note "wrote $out.txt"
