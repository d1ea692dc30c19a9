# Tile static IR check

set drops_file $::env(IR_BUILD)/tile/drops.txt
set limits_file $::env(TILE_LIMITS)

proc fail {message} {
  puts "ir_estimate: FAIL $message"
  exit 1
}

# the tile's share, stated at the workload's power
set limit ""
set handle [open $limits_file r]
while {[gets $handle line] >= 0} {
  regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> limit
}
close $handle
if {$limit eq ""} {
  fail "$limits_file gives no ir_drop_pct"
}

# worst instance of each net
if {[catch {open $drops_file r} handle]} {
  fail "cannot open $drops_file"
}
gets $handle
array set worst {}
set seen {}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4 || ![string is double [lindex $line 3]]} {
    fail "cannot read '$line' in $drops_file"
  }
  lassign $line instance net millivolts percent
  lappend seen "$instance $net"
  puts "ir_estimate: $instance $net drop [format %.3f $millivolts] mV, [format %.3f $percent]%"
  if {![info exists worst($net)] || $percent > [lindex $worst($net) 2]} {
    set worst($net) [list $instance $millivolts $percent]
  }
}
close $handle
foreach instance $::env(IR_TILES) {
  foreach net {VDD VSS} {
    if {"$instance $net" ni $seen} {
      fail "$drops_file has no $net drop of $instance"
    }
  }
}

# verdict
# Each instance is fed at the fabric's crossings held at the nominal
# voltage and draws the power of its own activity in the workload, which is
# propagated from the registers.
set failed 0
foreach net {VDD VSS} {
  lassign $worst($net) instance millivolts percent
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "ir_estimate: $net worst drop [format %.2f $millivolts] mV, [format %.3f $percent]% at $instance with the\
    workload's activity, limit $limit%: $verdict"
}
exit $failed
