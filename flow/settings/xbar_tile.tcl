# Output tile settings

set tile(design) xbar_tile

# floorplan
set tile(utilization) 0.52
set tile(aspect) 1.7
set tile(core_margin_x) 1.08
set tile(core_margin_y) 1.08
set tile(tap_distance) 25

# pins on the long edges
# North and south pins sit two M5 tracks apart, and the south edge is moved by
# one track, so that the two edges interleave at half the pin pitch.
set tile(long_pin_layer) M5
set tile(long_pin_pitch) 0.096
set tile(south_pin_shift) 0.048
set tile(corner_keepout) 1.5
set tile(credit_pin_gap) 1.0

# pins on the short edges
set tile(short_pin_layer) M4
set tile(west_pin_pitch) 0.48
set tile(east_pin_share) 0.85

# power grid
# The rail vias under M3 straps leave no room for a scan flop over them,
# because its SE and SI pins lie on M2. The M3 straps therefore stand 2.7 um
# apart, one net after the other. The via stacks below M6 set most of the
# drop, so M3 to M5 are wide enough for 4 to 12 cuts at each crossing.
set tile(rail_width) 0.018
set tile(m3_width) 0.162
set tile(m3_pitch) 5.4
set tile(m4_width) 0.216
set tile(m4_pitch) 2.7
set tile(m5_width) 0.216
set tile(m5_pitch) 5.4
set tile(m6_width) 0.416
set tile(m6_pitch) 2.16
set tile(supply_volts) 0.7

# fabric M7 straps over the tile
# The pitch is 312 M7 tracks, and VSS lies half a pitch from VDD, so both
# nets stay symmetric about the tile's centre when the fabric mirrors it.
set tile(fabric_strap_pitch) 19.968
set tile(fabric_strap_width) 0.544
set tile(fabric_strap_margin) 2.0

# routing
set tile(signal_layers) M2-M6
set tile(clock_layers) M4-M6
set tile(layer_adjustment) 0.25
set tile(route_setup_floor) -20
set tile(route_hold_floor) -5

# placement
set tile(place_density) 0.62
set tile(scan_chains) 2
set tile(scan_column_width) 2.0
set tile(scan_group_column) 10.0

# clock tree
# The clock-pin slew limit is 60 ps at TT. The tree is built to 75 ps at SS,
# which came to about 40 ps at TT.
set tile(cts_buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tile(cts_root_buffer) BUFx12_ASAP7_75t_L
set tile(cts_cluster_size) 24
set tile(cts_cluster_diameter) 20
set tile(clock_slew_build) 75
set tile(clock_slew_limit) 60
set tile(port_skew_limit) 30
set tile(hold_margin) 5
set tile(hold_buffer_percent) 60
set tile(setup_margin) 0

# finishing
set tile(filler_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set tile(picture_width) 1600
