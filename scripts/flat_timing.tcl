# Flat timing across the tile boundary

set timing_tag flat
source [file join [file dirname [info script]] timing_common.tcl]

# inputs
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir [file dirname $out]
timing_note "corner $corner, fabric $::env(FLAT_FABRIC_NETLIST), tile $::env(FLAT_TILE_NETLIST)"

# libraries and both netlists
# The tile has no abstract here, so each copy is linked from its netlist.
read_fabric $corner netlist $::env(FLAT_TILE_NETLIST) $::env(FLAT_FABRIC_NETLIST)
set tiles [tile_copies]

# parasitics
# The fabric's own nets come from its SPEF and each tile copy from the
# tile's SPEF, under that copy's instance path.
if {$::env(FLAT_FABRIC_SPEF) ne ""} {
  read_spef $::env(FLAT_FABRIC_SPEF)
}
if {$::env(FLAT_TILE_SPEF) ne ""} {
  read_tile_parasitics $tiles $::env(FLAT_TILE_SPEF)
} else {
  timing_note "no tile parasitics, so paths inside the tiles have no wire load"
}

# constraints
# Behind the clock tree the port budgets count from the pin that the fabric
# level chose at its own registers' mean arrival. The mean taken here would
# also hold the registers inside every tile copy, which come about 6 ps
# earlier at FF, and moved every budget with them.
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
set sdc $::env(FLAT_SDC)
if {$propagated} {
  set sdc [fabric_budget_sdc $sdc $::env(FLAT_BUDGET_SUMMARY) $out.budget.sdc]
}
read_constraints $sdc $propagated

# path groups at setup, and the egress also at hold
# The credit loop runs from the fabric's write request flops through crd_wr
# into each tile, out of crd_credit and back to the schedulers. The credit
# return starts at the tiles' own registers.
set groups [path_groups $tiles]
set group_lines {}
foreach {group side report key} {
  credit_loop setup credit_loop credit_loop_slack_ps
  credit_return setup credit_return credit_return_slack_ps
  broadcast setup broadcast broadcast_slack_ps
  egress setup egress egress_setup_slack_ps
  egress hold egress_hold egress_hold_slack_ps
} {
  set delay [dict get {setup max hold min} $side]
  set slack [path_report "$group $side" $out.$report.rpt -path_delay $delay {*}[dict get $groups $group]]
  lappend group_lines "$key [format %.1f $slack]"
}

# whole design
lassign [design_slacks $out] setup tns hold

# summary
set summary [open $out.txt w]
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f $setup]"
puts $summary "setup_tns_ps [format %.1f $tns]"
puts $summary "hold_wns_ps [format %.1f $hold]"
puts $summary [join $group_lines \n]
close $summary
timing_note "wrote $out.txt"
