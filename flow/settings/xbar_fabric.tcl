# Switch fabric settings

set fabric(design) xbar_fabric
set fabric(tile_master) xbar_tile

# floorplan
# The die follows from the tile's abstract: four tile rows with three
# channels and a margin above and below, and two columns beside the spine.
# The spine width is the least one, which the floorplan rounds up.
set fabric(channel) 12.0
set fabric(broadcast_margin) 24.0
set fabric(spine_width) 50.0
set fabric(egress_strip) 5.4
set fabric(tile_halo) 1.08
set fabric(core_margin) 1.08
set fabric(tile_top_layer) M6
set fabric(tile_pin_keepout) 0.2
set fabric(tap_distance) 25
set fabric(columns) {west east}
set fabric(rows) 4

# pins
set fabric(edge_pin_layer) M5
set fabric(edge_pin_pitch) 0.048
set fabric(side_pin_layer) M4
set fabric(pin_inset) 0.042

# power grid, fabric area
set fabric(rail_width) 0.018
set fabric(m5_width) 0.12
set fabric(m5_pitch) 5.4
set fabric(m6_width) 0.288
set fabric(m6_pitch) 2.7

# Rail vias up to this layer are left out of each corridor's mouth, this
# deep into the column and into the spine, in um
set fabric(mouth_via_top) M5
set fabric(mouth_via_column) 12.0
set fabric(mouth_via_spine) 2.0

# power grid, top layers
# M8 and M9 take the widest strap that needs no double cut, and the
# spacing that wide straps need, so close to 60% of each layer is supply.
set fabric(top_width) 1.6
set fabric(top_spacing) 1.0

# via cut pitches
# Both are wider than the defaults, because the default arrays break the
# kit's cut spacing between M6 and M7 and between M8 and M9.
set fabric(m6_m7_cut_pitch) 0.078
set fabric(m8_m9_cut_pitch) 0.114

# top-layer resistance
# The kit gives M8 and M9 none, so the drop analysis takes the extraction
# rules' values in the kit's units of kilohm per micron.
set fabric(m8_resistance) 8.4e-3
set fabric(m9_resistance) 8.9e-3

# bumps
# The package sets a 50 um pitch with VDD and VSS in a checkerboard. Each
# bump feeds the M9 straps of its net under its pad, at points 2 um apart.
set fabric(bump_pitch) 50.0
set fabric(bump_pad) 16.0
set fabric(bump_point_step) 2.0

# floorplan IR estimate
# Density of the spine's broadcast drivers at the workload, about 1.2
# W/mm2, taken for the tiles and for every row of the fabric alike.
set fabric(power_density) 1.2
set fabric(supply_volts) 0.7
set fabric(ir_share_pct) 2.0

# scan
set fabric(tile_scan_chains) 2
set fabric(lockup_latch) DLLx1_ASAP7_75t_L

# clock tree
# The trunk and H-tree cells are placed by the script, and the tree
# builder makes only what lies below the four taps.
set fabric(trunk_buffer) BUFx16f_ASAP7_75t_L
set fabric(tap_buffer) BUFx16f_ASAP7_75t_L
set fabric(trunk_inset) 3.0
set fabric(cts_buffers) {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set fabric(cts_cluster_size) 24
set fabric(cts_cluster_diameter) 20
set fabric(cts_max_skew) 20
set fabric(clock_slew_build) 60
set fabric(gate_root_buffer) BUFx12_ASAP7_75t_SL
set fabric(clock_offset_buffer) BUFx6f_ASAP7_75t_L
set fabric(clock_balance_window) 20
set fabric(clock_balance_rounds) 12
set fabric(balance_size_cells) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set fabric(tile_delay_cells) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set fabric(tile_clock_tolerance) 8
set fabric(tile_clock_stages_max) 6
# Sign-off's extraction read the routed fabric's hold slack at FF between
# 6.7 ps below and 6.9 ps above the router's, per endpoint, on 11,475
# endpoints under 60 ps (1% below -4.1 ps). The margin covers the worst.
set fabric(hold_margin) 7

# The kit's extraction rules give the fabric's M2 to M5 wires 4 to 14% more
# capacitance than sign-off's extraction, fitted over 41,458 nets of a
# routed fabric, so the router read hold up to 8.2 ps better than sign-off.
# The fabric's extraction scales each metal's capacitance by these factors.
# M7 stays above its fit (0.976), because sign-off lumps a long M7 wire's
# resistance and its far end arrives later than the router's estimate.
set fabric(extraction_scale) {M2 0.857 M3 0.933 M4 0.943 M5 0.960 M6 0.995 M7 1.08}
set fabric(port_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set fabric(port_delay_allowance) 10
set fabric(hold_buffer_percent) 60

# finishing
set fabric(filler_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routing
set fabric(signal_layers) M2-M7
set fabric(clock_layers) M4-M7
set fabric(layer_adjustment) 0.25

# Over the tiles M7 carries only straight broadcast runs between the
# straps, with no pins to reach, so the router can fill all of it.
set fabric(over_tile_layer) M7
set fabric(over_tile_adjustment) 0.0

# Detailed routing may start with this much global overflow. What is left
# lies in the gcells of the tiles' pin rows and at the corridor mouths,
# some 50 to 140 tracks of 7.5 million at 105 to 110%, where a gcell is
# mostly the tile's obstruction and the router reaches the pins from the
# corridor side. 120 tracks routed with no violation.
set fabric(route_overflow_allowance) 200

# A far net whose slew on the global routes passes this, in ps, is opened
# to repair. The tiles' input pins allow about 320 ps.
set fabric(far_slew_open) 320

# After detailed routing, a net with an input pin slower than this, in ps,
# is opened to repair once more. It lies below the tiles' 320 ps to leave
# room for the sign-off extraction.
set fabric(routed_slew_open) 300

# The repair of those nets keeps this share of the slew limit in hand, in
# percent. Repaired to the limit itself, it left six tile pins that the
# router read under 320 ps and sign-off's extraction at up to 326.6 ps.
set fabric(routed_slew_margin) 10

# Each pass after the first reroutes the nets that the last left open or
# shorted. Two left 26 of 254 on one layout.
set fabric(eco_route_passes) 4

# Routing the nets of a repair again took up to 2.5 ps of hold off nets
# beside them, so the delay cells after routing go on every net this much
# above the margin.
set fabric(eco_hold_allowance) 5

set fabric(eco_hold_cell) HB1xp67_ASAP7_75t_L
set fabric(eco_hold_rounds) 3

# The first route of the fabric gets as many passes. A small change in the
# clock tree stage once left 232 violations over a tile's edge.
set fabric(route_passes) 4
set fabric(route_first_iterations) 8

# Setup repair after the tree and on the global routes keeps this much in
# hand, in ps, and hold repair leaves it. Without it the skid counts' paths
# into the broadcast stamp, the fabric's longest, came out of routing at
# +56 to +136 ps (router, trial A2). With 50 they came at +138 to +186 ps,
# with 257 fewer cells and 180 fewer hold cells than with 100 (trials C4
# and C2).
set fabric(setup_margin) 50

# placement
set fabric(place_density) 0.55
set fabric(estimate_layer) M6
set fabric(max_wire_length) 400

# broadcast split
# A corridor takes at most this share of its horizontal tracks in nets,
# which leaves the router's own reduction and the credit nets room.
set fabric(broadcast_buffer) BUFx4_ASAP7_75t_L
set fabric(far_buffer) BUFx8_ASAP7_75t_L
set fabric(relay_steps) 2
set fabric(corridor_share) 0.45
set fabric(broadcast_density) 0.3
set fabric(mouth_offset) 1.5
