Study for the next fabric base layout
=====================================

The next release changes the fabric's base layout. This study ran trial
builds of the fabric through placement, the tree stage and the route stage's
global route, in folders of their own, to find the causes that such a change
has to deal with. Release 1.1's flow, settings and layouts are unchanged by
it. The trials start from release 1.1's synthesized fabric and the tile's
views, at 8 threads.

The trial changes are kept as patches in ``base_study/`` against commit
``ad1488c``. ``study.patch`` adds the measuring script (sourced at the end of
placement and of the tree stage, and after the route stage's global route,
in the stage's own session) and the route stage's global route as a stage
of its own (``fabric-groute-cts``, which stops before detailed routing).
``t1_pins.patch``, ``t3_clock_60.patch`` and ``route_pass1.patch`` go on top
of it,
``t2_trunk.patch`` and ``t4_pins_clock_60.patch`` on top of T1, and
``t2b_trunk_span.patch`` on top of T2. ``congestion_regions.py`` and
``drc_regions.py`` read the congestion report and the router's violation
report by place on the fabric. To repeat a trial, apply its patches to a
checkout of ``ad1488c``, put release 1.1's ``xbar_tile/`` and
``xbar_fabric/synth/`` into an empty ``build/``, and run ``make THREADS=8 -o
build/xbar_fabric/synth/netlist.v fabric-groute fabric-groute-cts``.

Trial T0 is the release flow with the measuring script. Its floorplan,
placement and tree-stage DEF files are byte for byte release 1.1's, and its
figures are the stage reports' (setup +74.7, +8.8 and +29.7 ps, overflow 106
and 131 tracks). Setup is at SS on the stage's own estimates. Power is the
router's ``report_power`` at SS with its default activity, so it compares
trials with each other and is no workload figure.

===========================================  ========  ========  ========  ========  ========  ========
figure                                       T0 (1.1)  T1        T2        T2b       T3        T4
===========================================  ========  ========  ========  ========  ========  ========
change                                       none      pins      trunk     trunk     tree 60   pins,
                                                       inside    by        every               tree 60
                                                                 entry     corridor
port pin shapes outside the die              2,768     0         0         0         2,768     0
placement: cells                             31,910    31,919    35,099    34,159    31,910    31,919
placement: trunk buffers, repair             5,687     5,688     3,369     3,009     5,687     5,688
placement: trunk buffers, planned            0         0         2,302     3,792     0         0
placement: setup (ps)                        +74.7     +78.3     +133.8    +68.3     +74.7     +78.3
trial global route: overflow (tracks)        106       149       170       424       106       149
tree: clock buffers                          1,049     1,093     1,237     1,108     810       825
tree: clock buffer area (um2)                212.9     220.4     259.4     221.5     174.6     184.1
tree: clock power, SS, default (mW)          4.34      4.44      5.18      4.39      3.89      4.05
tree: worst clock-pin slew, SS (ps)          75.4      79.3      81.1      90.8      54.4      70.4
tree: balance groups delayed                 281       279       277       359       19        0
tree: boundary registers against the         -21.5     -30.0     -27.0     -16.6     -11.7     +5.8
tile's, earliest and latest (ps)             +11.7     +10.8     +28.9     +10.7     +34.7     +44.0
tree: setup (ps)                             +8.8      +77.5     +71.4     +38.9     +57.1     +68.4
route global route: overflow (tracks)        131       168       342       232       173       126
route global route: tiles' input slew (ps)   465.2     342.5     432.1     343.3     399.2     353.8
route global route: tile inputs over 300 ps  95        90        110       85        99        96
route global route: setup (ps)               +29.7     +69.5     +24.3     +16.2     +49.8     +55.1
===========================================  ========  ========  ========  ========  ========  ========

The tiles' input slew on the global routes comes before the route stage's
later repairs. Release 1.1 read 316.8 ps at most on its routed layout.

Pins at the die edge
--------------------

The floorplan places every port pin with its centre on the die edge, so half
of each shape lies outside the outline. The pins are 0.084 um long, on M5
along the north and south edges and on M4 along the west and east sides, and
all 2,768 shapes reach 0.042 um past the die. The router's access point of
every pin lies exactly on the edge (2,768 of 8,210 points; ``pin_access``
on T0's global route), and the routed wires end beyond it. On release 1.1's
route, ``in_data[5]`` runs on M5 to y = 345.630 um against a die edge at
345.600, and ``eg_data[3]`` starts on M4 at x = -0.030 um. The router's
incremental passes drop such wires and cannot reach the pins again
(``eco_ingress_enable.rst``).

.. image:: base_study/pins_1_1_north.png

*Release 1.1's routed layout at the north edge, x 132.25 to 132.85 um: the
M5 pins and their wires cross the die edge (the thin grey line).*

Placing each pin half its length inside the die (T1, a setting
``fabric(pin_inset)`` of 0.042 um used by the pin script) puts every shape
within the outline, with one edge on it. Every access point then lies
inside, 0.012 um at the least (16,574 points, none on the edge). That is
all that the pins need. T1 changes no logic; its other differences (setup
+77.5 ps after the tree against +8.8, 168 tracks of overflow against 131)
are the placement's response to a small change, and show the spread that
any change of the base brings with it.

.. image:: base_study/pins_inset_north.png

*T1 at the same place: the pins end on the die edge from inside.*

Violations at the tiles' edges
------------------------------

Release 1.1's first detailed route pass ended with 241 violations on 116
nets, and passes that routed those nets again closed them. The route stage
keeps only the last pass's report, so the first pass was run again on T0's
global route (``route_pass1.patch``). It repeats release 1.1's count, and
its report reads:

====================================  =====  ===================================
violation                             count  where
====================================  =====  ===================================
M6 short                              94     66 at a tile's top or bottom edge,
                                             28 over a tile
M7 short                              52     over a tile, its whole height
V6 cut spacing                        51     35 at a tile's edge, 14 over a
                                             tile, 2 in the channels
open wire ends (DeadEnd), M2 to M7    32     at or beside a tile's edge, one
                                             in the spine
other spacing and area                12     spine and tile edges
====================================  =====  ===================================

228 of the 241 are on far nets of the broadcast (``*_far_net``,
``*_relay_far_net``), which leave the far buffer in a corridor, run on M7
over the tiles and come down to the tiles' input pins at the top and bottom
edges. The tile blocks M1 to M6 over its whole outline, and its pins on M5
lie within 0.084 um inside its edge, so every far net has to leave M7 in
the strip of channel beside the pin row. Examples:

* ``broadcast_4423_far_net`` comes down from M7 to an M6 stub at
  x 16.117 to 16.235 um, y 102.528 to 102.560 um, 1.0 um inside the bottom
  edge of ``g_tile[2]`` (101.520 um). The stub shorts with the tile's M6
  obstruction, and at the tile's top edge the same net shorts with its VSS
  rail on M6 (y 165.888 um, edge at 166.860 um). Its V6 cuts there break
  the cut spacing.
* ``broadcast_4497_far_net`` and ``broadcast_4505_down_far_net`` share an M7
  track at x 14.272 um over the whole height of ``g_tile[3]`` (y 24.053 to
  89.707 um), a short of 65 um.
* ``broadcast_576_down_far_net`` leaves open wire ends on M4 to M7 at
  x 199.6 to 199.9 um, y 177.8 to 178.7 um, just below ``g_tile[5]``.

.. image:: base_study/tile_edge_pass1.png

*The first pass at the bottom edge of ``g_tile[2]``, x 15.4 to 17.0 um, y 101.2
to 103.0 um: M7 over the tile, and ``broadcast_4423_far_net``'s M6 stub with
its vias inside the tile's outline.*

These violations do not share the cause of the port pins. They lie at the
tiles' edges inside the die, where the tile's M6 obstruction reaches its
edge and the far nets of a stretch all drop through the same narrow strip.
The global route lets M7 over the tiles be filled (an adjustment of 0 on
that layer) and sees neither the strip nor the cut spacing of the drops.
Any change of the tree stage moves the far buffers' and far nets' wires a
little, which is why these violations came and went with it. Release 1.1's
second pass, by contrast, left 2,037 violations on 2,036 nets, which were
the port nets whose wires reached the pins outside the die
(``eco_ingress_enable.rst``), and that one does share the pins' cause. Ways
to ease the drops, such as an M6-free strip inside the tile's top and
bottom edges in its abstract or a smaller share of M7 over the tiles at
global route, need a detailed route to judge, and none was tried here.

Broadcast trunk buffers
-----------------------

Each broadcast net runs from its register's inverter in the spine to the
corridor buffers at the mouths of up to five corridors on each side, some
660 um of wire. The placement stage's ``repair_design`` puts 5,687 buffers on
these trunks (about four for each of the 1,408 nets, up to eight in series),
traced from every corridor buffer back to the register.

Two plans were built in the placement stage, after the corridor buffers. T2
puts one BUFx4 in the middle of the spine at each corridor that the net
enters, driving that corridor's buffers on both sides, chained from the
middle entry outward (2,302 buffers). Links between entered corridors can
span several corridors, and repair still added 3,369 buffers: 2,594 of them
on trunk-to-trunk links and 1,217 on the legs to the mouths. T2b adds a
buffer in every corridor of the span and uses BUFx8 (3,792 planned), so that
no link is longer than one corridor pitch of about 80 um. Repair still added
3,009, 2,461 of them on those links.

Neither plan pays. Both carry more trunk cells than repair alone (5,671 and
6,801 against 5,687), more overflow (342 and 232 tracks at the route stage's
global route against 131, most in the spine where the trunk buffers stand)
and less setup margin at the global route (+24.3 and +16.2 ps). About four
buffers a net is what the trunk's wire needs under the Liberty slew limit.
Fewer would need shorter trunks, such as a copy of each broadcast register
for each half of the die, which changes synthesis and was not tried.

Clock trees built to 60 ps
--------------------------

The fabric's trees are built to 75 ps, the bar that the clock-tree slew
check holds them to, and release 1.1 read 74.6 ps at SS. T3 builds them to
60 ps on release 1.1's placement. After the tree stage it has 239 fewer clock
buffers (810 against 1,049) and 38 um2 less of them, and the clock network
draws 0.45 mW less at SS with the default activity (3.89 against 4.34 mW,
10%). The worst clock-pin slew is 54.4 ps at the tree stage and 69.0 ps on
the global routes (75.4 and 92.3 ps in T0). Setup is +57.1 ps after the tree
and +49.8 ps on the global routes.

The buffers saved are balance buffers: the tree builder's own cells are 23
more, and the balancing step delays 19 groups against 281. The tighter tree
brings the fabric's boundary registers later than the tiles' registers, by
up to 34.7 ps in T3 and 44.0 ps in T4, against the 30 ps that the credit
loop and the broadcast allow, and the balancing step only delays early
registers. A 60 ps tree therefore needs the tiles' clock pins delayed by as
much more, which this study did not build.

Overflow after the changes
--------------------------

T4 takes the two changes that the study keeps, pins inside the die and
trees built to 60 ps. Its route stage's global route overflows by 126
tracks (131 in release 1.1). Every track of it lies within 15 um of a spine
edge, at the corridor mouths, as in release 1.1:

==================================  ==========  ==========
place of the overflow (tracks)      T0 (1.1)    T4
==================================  ==========  ==========
corridor mouths, column side        87          96
corridor mouths, spine side         44          29
tiles' pin rows                     0           1
total                               131         126
==================================  ==========  ==========

.. image:: base_study/congestion_t4.png

*T4's congestion map after the route stage's global route.*

Found on the way
----------------

* The flow's hold report (``flow/fabric/hold_classes.tcl``) stops when the
  worst hold end of a class is an output port, since it looks the end up as
  a pin (T2: ``hreadyout``). Release 1.1 never met it. The trial patches
  mend it, and any change of the base needs the mend.

Changes for the next base layout
--------------------------------

Each change below was measured on the trials above. None is in the
release's flow.

===========================================  ==============================================
change                                       measured gain, and what it still needs
===========================================  ==============================================
Pins half their length inside the die        port pin shapes outside the die 2,768 to 0,
(``fabric(pin_inset)`` 0.042 um)             access points on the edge 2,768 to 0 (T1).
                                             Removes the cause of the route stage's
                                             second-pass opens and the ECO's 0.1 um die
                                             growth; the opens themselves need a detailed
                                             route to count.
Clock trees built to 60 ps                   239 fewer clock buffers, 0.45 mW (10%) less
                                             clock power at SS, clock-pin slew 54.4 ps
                                             after the tree (T3), 15 ps of room under the
                                             75 ps check. Needs the tiles' clock pins
                                             delayed so that the boundary registers come
                                             within 30 ps of the tiles' (34.7 ps late in
                                             T3, 44.0 ps in T4).
The hold report's port ends                  ``hold_classes.tcl`` no longer stops when a
                                             class's worst end is a port (T2).
===========================================  ==============================================

Left out, with the reason:

* A trunk buffering plan in the placement stage, in either form tried:
  more trunk cells, more overflow and less setup margin than repair's own
  buffers (T2, T2b).
* Any remedy for the tiles' edge violations: the cause is known, but its
  gain can only be read from a detailed route.

T4, which takes the first two changes, leaves 126 tracks of overflow at
the route stage's global route, all at the corridor mouths, against 131 in
release 1.1. Setup on its global routes is +55.1 ps against +29.7 ps. The
differences in setup and overflow between trials are of the size that the
neutral pin change alone brought (T1), so they are not claimed as gains.
