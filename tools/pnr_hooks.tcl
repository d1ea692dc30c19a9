# Router hooks

# Bound the skew that laypnr's tree builder may spend on timing, so that the
# registers on port paths stay well within 30 ps of the mean arrival.
set ::extra_options(clock_tree_synthesis) {-max_skew 20}

# laypnr's repair also buffers nets over hardened blocks against crosstalk,
# which no limit of the project asks for. At the fabric's route stage that
# took some 10,500 buffers in nets that met every slew and load limit, so
# the fabric's route stage turns it off. Off from placement on, it also
# spread the clock tree's leaves over 90 ps. The setting is kept in the
# database.
proc fabric_router_setup {} {
  set_signoff_parts -noise_cures 0
}

# laypnr's hold repair also pads ends that already meet the margin. On the
# fabric's global routes that took 4,710 hold cells for 478 ends that
# needed 1.6 ns in all, so the fabric's hold repair keeps nothing in hand
# beyond the margin.
set ::extra_options(fabric_hold_repair) {-hold_missed_only}

# laypnr routes the given nets ahead of the others, and they give way last
proc route_first_options {nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  return [list -first_nets $nets]
}
