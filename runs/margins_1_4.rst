Fabric timing margins for release 1.4
=====================================

Release 1.3 gave up three timing margins in the fabric (``release_1_3.rst``):
setup at SS fell from +104.4 to +66.4 ps, the broadcast offset at FF rose to
29.1 ps against 30, and flat hold at FF was +3.2 ps after 142 delay cells on
input-port paths. Release 1.4 works at their causes in the tree and route
stages, and at the reference that flat timing counts its port budgets from.
``rtl/``, ``tb/`` and the tile's layout stay release 1.3's, and no limit of
the specification changes.

Each change was tried on release 1.3's placement first. Trials A1 to C5
ran the tree stage and the route stage at 4 threads, most of them to GDS,
with the project's own clock offset and flat timing scripts on the routed
layout where the table gives them. Trials D1 to D5 ran at 2 threads, which
gave another placement, and D6 at 4. Figures marked "router" are the
router's own timing on the routed, extracted layout. Working run W6 then
took the flow at commit ``ad96c9e`` from the floorplan to GDS at 6 threads
and through sign-off. Trials T1 to T12 and G1 then worked on W6's north
margin overflow, the router's hold against sign-off's, the hold cells and
the grid, and working run W7 took the flow at ``6763477`` through ``make
THREADS=8 signoff`` from a clean clone.

Trials
------

=====  =====================================================================
trial  change, on release 1.3's flow unless a trial is named
=====  =====================================================================
A1     each skid's count and read-pointer registers on their broadcast
       gate's leaf, with a chain of their own from the balancing step, which
       takes up to 12 rounds
A2     A1, and the last balancing buffer of each group and the last buffer
       in front of each tile sized, the latter against both corners
C1     A2, setup repair after the tree and on the global routes with a
       margin of 100 ps, the delay cells after routing with 5 ps of allowance
       on every path, and the first route pass cut at 8 iterations
C2     C1 without the paths from ``scan_en`` in setup repair, the hold repair
       keeping the setup margin, and the delay cells after routing in front
       of the missing ends alone
C3     C2, with the router's setup repair changing only the failing paths'
       cells, and C3b also kept 15% of M7 free at global route
C4     C2 with a margin of 50 ps (the flow of W6)
C5     C2 with no margin after the tree and 50 ps on the global routes
D1     A2, with the VSS rail stacks of the middle M5 strap kept in each
       corridor mouth
D3     A2, with soft placement blockages over every mouth's via-free window,
       the broadcast plan placing none of its buffers there, and the
       corridor buffers' slots starting 2.5 um inside the spine
D4     D3 with the margins' mouths left open
D5     D4 with the slots at 1.5 um again
D6     D5 on the flow of W6
=====  =====================================================================

===============================  ========  ========  ========  ========  ========  ========  ========  ========
figure                           1.3       A2        C1        C2        C4 (W6)   C5        D6        C3
===============================  ========  ========  ========  ========  ========  ========  ========  ========
route stage's global route       3         19        9         11        20        10        40        10
  overflow (tracks)
first route pass (violations)    0         0         0         0         6         2         314       5,746
count to stamp, routed, router   +55 to    +56 to    n/a       +162 to   +138 to   +83 to    n/a       n/a
  (ps)                           +99       +136                +188      +186      +123
loop offset, SS and FF (ps)      25.3,     21.8,     20.7,     24.1,     23.8,     n/a       n/a       n/a
                                 17.1      13.7      13.0      13.1      13.4
broadcast offset, SS and FF      27.5,     21.7,     22.1,     23.3,     22.7,     n/a       n/a       n/a
  (ps)                           29.1      24.6      23.2      23.0      22.4
flat setup SS, hold FF (ps)      +55.7,    +60.1,    +105.1,   +162.8,   +139.4,   n/a       n/a       n/a
                                 +3.2      +7.0      +7.0      +7.0      +7.0
delay cells after routing        354       746       220       297       249       202       244       n/a
hold cells in all                2,960     n/a       3,351     3,191     3,011     3,202     n/a       n/a
fabric cells                     37,353    n/a       39,032    38,803    38,546    37,163    n/a       n/a
cell area (um2)                  5,765.4   n/a       5,886.6   5,909.8   5,892.9   5,722.1   n/a       n/a
===============================  ========  ========  ========  ========  ========  ========  ========  ========

Release 1.3's count-to-stamp range is the router's on its routed layout,
and the delay cells after routing are those of the stage after the route
stage's repairs. Flat timing in A2 and later counts its budgets from the fabric
level's reference pin (item c). D1 gave 44 tracks at its own placement,
D3 59, D4 109 and D5 33. C3 and C3b were stopped in their first route pass.
C4's column is W6's, whose layout equals C4's byte for byte.

Skid count launch clock (item a)
--------------------------------

Release 1.3's worst setup path at SS, +66.4 ps in sign-off, runs from
``g_ingress[2].u_ingress.u_skid.count[0]`` to ``broadcast_stamp[14]`` of the
same ingress. Sign-off's report gives its parts against release 1.2's
worst, +104.4 ps from ingress 5's ``count[1]`` to its ``broadcast_stamp[15]``:

==============================================  ==============  ==============
part of the path (ps)                           release 1.2     release 1.3
==============================================  ==============  ==============
launch clock, late                              443.4           476.8
capture clock, early, less the period           379.4           430.8
common-path credit                              34.6            20.8
launch less capture less credit                 29.4            25.2
data path                                       1,057.0         1,103.5
  of which two hold cells at the stamp's input  none            49.5
==============================================  ==============  ==============

The clock's share was about the same in both releases. The 38 ps came from
two hold cells (``hold13578``, ``hold13579``) that the route stage's hold
repair put on the stamp bit's input, which the short path from the other
count bit (``count[1]``, an AND2 and an AOI211) shares with the long one.
That short path needed hold because the derates weigh on the clock paths
that the two registers do not share: the count register ends eight levels
of tap 0's tree, with single-fanout buffers that the tree builder adds to
match the ungated leaves to the gated branches' insertion delay (a clock
gate and four levels behind it, 100 to 150 ps), and the stamp register sits
behind tap 1's broadcast gate, so the paths part at the north branch.

The changes:

* Each skid's count and read-pointer registers hang on their broadcast
  gate's own leaf, with a chain of their own (A1). Ingress 1's path into
  ``broadcast_stamp[15]`` was credited 28.9 ps of common path on release
  1.3's routed layout and 41.7 ps on A1's tree stage, and the worst hold at
  FF on the stamp inputs rose from 12.5 to 17.6 ps (router, routed, A2).
* Setup repair after the tree and on the global routes keeps 50 ps in hand,
  without the paths from ``scan_en``, which sign-off holds constant in both
  modes. With those paths in and a margin of 100 ps, the repair after the
  tree found 3,722 ends to work on (C1), and without them and at 50 ps, 3
  (W6).
  With the margin the router sizes every cell, and the
  count-to-stamp paths came out of routing at +138 to +186 ps (C4) against
  +56 to +136 ps without it (A2). Changing only the failing paths' cells
  (C3) left two ingresses under the margin after the tree, at +87.8 and
  +91.4 ps.
* The delay cells after routing go in front of the missing ends alone. In
  C1, a cell in front of every load of a read pointer's net put 95 ps on a
  stamp path and left the router's worst at +100.6 ps.

With ``scan_en`` out of setup repair its buffer tree is built for slew and
load alone, and the router's own timing, which leaves ``scan_en`` free,
reads setup on it down to -400 ps at SS. No mode of sign-off times it as
data, and the shift runs at 10 ns.

Broadcast offset at both corners (item b)
-----------------------------------------

On release 1.3's tree stage the broadcast registers came at 295.3 ps mean
at FF and the tiles' registers at 281.9 ps (pin 159.5 ps plus 122.4 ps of
the tile's own latency), 13.4 ps early, while at SS they sat 1.7 ps late.
The tile's latency grows by 1.79 times from FF to SS, the fabric's tree
beyond the tiles' pins by 1.60 times, since its wires scale little. One
delay in front of the tiles cannot centre both corners, and the best it
can do is split the difference.

* The last buffer in front of each tile is sized, among five sizes, for the
  least worse-corner distance from the boundary registers' middle. With
  both corners loaded a pin's arrival properties give the slow corner's
  alone (A2's first try read +1.9 ps at FF where a session at FF alone
  read +13.4 ps on release 1.3's tree stage), so each corner's arrival is
  the capture clock of its hold checks.
  W6's tree stage chose BUFx3 at -2.4 ps SS and +7.1 ps FF.
* The last balancing buffer of each group is sized toward the window's
  middle (80 of them in W6).

Offsets on the routed layouts are in the table and in Working run W6.

Flat hold at the input ports (item c)
-------------------------------------

The two timers' reports on the same endpoint (``in_data[1105]`` to
``g_ingress[6].u_ingress.u_skid.g_entry[0].stored[145]``, and ``hwrite`` to
``u_registers.hreadyout``) on release 1.3's layout differ only in the
reference of the input delay. Flat timing links the tile netlists into
every copy, so its mean clock arrival takes in 59,592 tile registers beside
the fabric's 6,046 (267.46 ps against 273.31 ps at FF). Its reference pin
became a tile register 5.56 ps earlier than the fabric level's, and every
input's hold read 5.56 ps less: in_data 3.17 against 8.73 ps, hwrite 3.95
against 9.52 ps, with the flow's parasitics in both. Against sign-off's own
extraction the rest is the extraction (7.46 and 7.79 ps in sign-off).

* Flat timing now takes the budget pin that the fabric's timing with the
  tile's views chose at the same corner, and fails if it finds none. On
  release 1.3's layout its hold at FF reads +7.0 ps, inside a tile, and its
  in_data and AHB paths equal the fabric level's.
* The 9 ps allowance on input-port paths after routing goes, since flat
  timing no longer reads them under sign-off.
* The hand-off constraints read the level's parasitics before the SDC. Read
  without them, the fabric's reference pin sat 7.3 ps after the mean at FF.
  They also drop the slow library's name from the driving cells, which
  stopped a session at FF from reading them. ``make handoff`` on W6 wrote
  both levels' files, and read at FF alone with the tile's views and the
  fabric's SPEF, W6's hand-off SDC gives in_data hold +8.13 ps and hwrite
  +13.20 ps against +8.14 and +13.21 ps with the project's SDC.

The budgets' reference itself does not change. The interface description
and the hand-off SDC count from the fabric's own registers, as sign-off does.

Fabric IR (item d)
------------------

``release_1_3.rst`` places the rise at the grid: both rails peak in the
corridor mouths, where the rails run 21.6 um between via stacks. Two
remedies were tried:

* D1 kept the VSS stacks of the middle strap in each window. Global route
  overflowed by 44 tracks, at those stacks' columns (x 191 and 110 um).
* D3 to D6 kept the cells out of the windows instead: soft blockages over
  the corridor mouths, and the broadcast plan's buffers out of them. On the
  flow of W6 (D6) the corridor mouths held 128 cells against 375 in
  release 1.3, none of them broadcast or far buffers, and global route
  overflowed by 40 tracks against W6's 20, in the north margin beside the
  west spine edge. Sign-off's drop analysis alone (``signoff run --only ir``,
  which is no sign-off) read 6.81 mV, 0.973%, on D6 against 1.256% in
  release 1.3, with VSS now peaking 1.0 um beside the east mouth of tiles 4
  and 5 and VDD in the north margin of the spine (5.19 mV). The per-instance
  map was not made for D6.

Neither was adopted: D6 meets the IR target of 1.0% but not the overflow
target of 3 tracks, which W6 itself misses (20 tracks, in the north margin
of the spine, where W4 had 3). The grid stays release 1.3's.

First detailed route pass (item e)
----------------------------------

Every run reports its first pass, and the first pass now stops after 8 of
the router's iterations, after which the violating nets lose their wires
and are routed again.

* A1 ran its first pass uncut: about 390 shorts on M6 and M7 that did not
  fall between iterations 5 and 10. After 3 iterations they were 116 M6
  shorts, 56 M7 shorts and 33 V6 cut spacings, on 122 far nets (135
  ``broadcast_*_far_net`` and 121 ``broadcast_*_down_far_net`` entries) at
  the corridors' edges beside the tiles (y 100, 170, 240 and 20 um): far
  nets dropping from M7 through V6 to the M5 pins at a tile's edge, as in
  release 1.1. Cut at 8 iterations, the pass left 328 violations on 133
  nets, and the second pass ended with none.
* C4 and W6 left 6 violations on 12 nets, all M7 shorts that run the
  whole height of the tiles of the third row (y 101.4 to 167.0 um), at x
  45.6, 55.9 and 77.3 um over tile 2 and 192.5 and 195.5 um over tile 6, of
  which the router's log says that an obstruction takes the tracks: far
  nets on the M7 tracks that the grid's M7 straps over the tiles hold.
  C5 left 2 on 4 nets and D6 314 on 128. Each second pass ended with none.
  The route stage deletes each pass's report before the next, so the first
  pass's nets are named only where the router's log lists them.
* C3 left about 5,750 M7 shorts between far nets over the tiles' rows, the
  kind that release 1.3's W1 met with the route stage's incremental global
  route. Keeping 15% of M7 free (C3b) did not change them. Their cause in
  C3's netlist was not found, and C3's repair was not adopted.

Working run W6
--------------

W6 ran the flow of commit ``ad96c9e`` from the floorplan to GDS at 6
threads, on release 1.3's synthesized fabric and tile build. The next
commit, ``30a34cb``, gathers four copies of the buffer placement in the
tree stage into one procedure; the fabric rebuilt at ``30a34cb`` from W6's
placement has W6's tree-stage, route and finish DEF files and final netlist
byte for byte, and W6's stage stamps were replaced by that build's, which
match the newest commit's files.

The tree stage delayed 298 groups in 9 rounds, resized 80 last balancing
buffers and put two buffers in front of each tile, the last a BUFx3, with
the tiles -2.4 ps off the boundary registers' middle at SS and +7.1 ps at
FF on its estimates. The route stage's global route overflowed by 20
tracks (M2 9, M4 9, M6 2), in the north margin of the spine. Its first
detailed pass, cut at 8 iterations, left 6 violations on 12 nets, and the
second none. 249 delay cells went in front of missing ends after routing.

W6's first whole sign-off of the fabric failed ``levels``, because W6's
build held no run of the tile's own, and so left the tiles' power out of
its figures (36.41 mW), and ``record``. With release 1.3's tile run, whose
GDS is W6's tile GDS byte for byte, copied into the build, the second
whole run gave::

   SIGNOFF FAIL xbar_fabric (not signed off): 29 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, faults
   fail cell_area_um2: 5892.9, recorded as 5765.4 (within 115)
   fail setup_slack_ns: 0.14917, recorded as 0.066422 (within 0.025)

Every other check passed, ``levels`` included. The record check compares
with release 1.3's recorded figures, which a new layout must leave, and the
release run is to write the new ones with ``--record``. The tile's layout
is release 1.3's, whose closing run signed it off.

The own checks on W6: the tile's floorplan check, the scan shift of both
levels, the four-state reset check, flat timing, the clock offsets and
taps, the clock-tree slew, the SLVT share (fabric 2.94%), the cell
classes, both IR maps (hand-off map 1.990% on the fabric's cells, sign-off
map 0.418% at the worst tile), ``enable-gatesim`` (25 of 25 in 848 s) and
the timing comparison, after ``c3cf9bc``, passed. The comparison of the
router's hold with sign-off's failed::

   hold_extraction: sign-off minus router, ps  min -8.17, 1% -3.47, median -0.47, 99% 2.47, max 6.31
   hold_extraction: verdict FAIL: the margin does not cover the largest loss of 8.17 ps

The largest losses are on ``g_ingress[1]``'s skid entries for bit 161, a
bit of the decoded destination (router 36.9 ps, sign-off 28.7 ps), and on
its stamp bits (6.4 to 6.6 ps). All of them keep 28 ps of hold or more in
sign-off. The 7 ps hold margin came from release 1.1's largest loss, 6.84
ps. Whether the margin or the check's reach should change was not decided,
and the check stays failing.

Before and after, release 1.3's closing run against W6, rows as in
``release_1_3.rst``:

==========================================  ==============  ==============
figure                                      release 1.3     W6
==========================================  ==============  ==============
fabric cells, without taps and fill         37,353          38,546
hold cells                                  2,960           3,011
repair buffers                              8,249           9,305
  of which on the broadcast trunks          5,624           5,707
corridor, far and relay buffers             7,104           7,104
port buffers, inputs and outputs            2,713           2,718
clock buffers (tree, offset, H-tree)        1,062           1,143
broadcast registers                         1,408           1,408
cell area (um2)                             5,765.4         5,892.9
die area (um2)                              104,136.2       104,136.2
power at TT, workload (mW)                  61.45           61.84
  of which the clock network                4.96            5.09
setup at SS (ps)                            +66.4           +149.2
hold at FF (ps)                             +5.7            +7.3
flat timing, SS setup and FF hold (ps)      +55.7, +3.2     +139.4, +7.0
credit loop, flat at SS (ps)                +289.9          +310.3
clock offsets at SS: loop, broadcast (ps)   25.3, 27.5      23.8, 22.7
clock offsets at FF: loop, broadcast (ps)   17.1, 29.1      13.4, 22.4
H-tree taps, SS and FF (ps)                 5.2, 3.2        3.8, 2.2
worst clock-pin slew at SS (ps)             59.1            59.1
slew at the tiles' inputs (ps)              306.9           302.3
static IR, fabric (sign-off)                1.256%          1.260%
IR per instance, fabric cells, 1.25 x peak  1.971%          1.990%
IR per instance, tiles, 1.25 x peak         0.444%          0.443%
route stage's global route overflow         3               20
first detailed route pass (violations)      0               6 on 12 nets
second pass                                 none            none
router and kit DRC                          0 and 0         0 and 0
==========================================  ==============  ==============

The worst clock-pin slew is a tile's own leaf buffer in both, and the fabric's
own pins stay under their 60 ps in both. W6's worst setup path at SS runs
from ``g_ingress[5].u_ingress.u_skid.count[1]`` to that ingress's
``broadcast_stamp[15]``, and its worst hold path at FF from ``in_data[221]``
to ``g_ingress[1].u_ingress.u_skid.g_entry[1].stored[61]``. The 81 more
clock buffers are the occupancy registers' chains, and the 1,056 more
repair buffers and 51 more hold cells come with the setup repair's sizing.

North margin overflow
---------------------

W6's route stage's global route overflowed by 20 tracks, on 20 gcell edges
(M2 9, M4 9, M6 2), each one track over, all in the spine's north margin
(y 322 to 345 um). The same global route repeated on W6's tree-stage
database in a session of its own gave the same 20, and on release 1.3's
closing run the same 3. The edges lie on a few columns:

==============  ========================  ================================
x (um)          W6 edges                  release 1.3 edges
==============  ========================  ================================
116.3           M2 2, M4 2                none
127.1 to 128.8  M2 6, M4 3, M6 2          M4 1
163.6 to 164.2  M4 1                      M4 1
172.1           M2 1, M4 2                M4 1
==============  ========================  ================================

In each margin the 645 corridor nets of a side are buffered in a block at
the spine's edge (x 117 to 128 um on the west, 173 to 182 um on the east,
85 buffers a column at 30% density), and they leave the spine through that
block. Column 116.3 is the west spine edge, and columns 127 to 129 and
172 are the inner ends of the two blocks, where the nets turn from their
drivers in the spine to their buffers. Of the 275 nets on W6's overflowing
edges, 56 are corridor and far nets, 114 logic, 88 repair and 13 port nets.
The placement filled the rest of each block with logic up to the placement
density.

The demand did not grow there. Over the north margin of the spine (x 113 to
190 um, y above 318 um) the two runs use nearly the same tracks:

=================================  ================  ================
north margin of the spine          release 1.3       W6
=================================  ================  ================
M2 usage of capacity               82,637 / 96,390   82,649 / 96,390
M4 usage of capacity               67,401 / 77,490   67,420 / 77,490
M6 usage of capacity               51,667 / 58,050   51,820 / 58,050
gcells full on M2, M4, M6          1,185, 1,549,     1,356, 1,637,
                                   2,181             2,366
cells (hold, repair, balancing)    6,545 (1,134,     6,699 (1,235,
                                   774, 38)          818, 48)
=================================  ================  ================

With 86 to 89% of the horizontal tracks in use, a change of 2% in the
demand moves the edges that the router leaves one track over, and the
count is not monotonic in the demand. Removing the margin's 1,235 hold
cells from W6's database before the same global route, which lengthens
their nets, gave 41 tracks, and removing its 818 repair buffers 89. The
rise from 3 to 20 is of that kind. The cause is the logic among the
corridor buffers: it takes the tracks of the only columns through which
every corridor net must pass.

Trials from W6's flow at 3 threads, each taken to the route stage's global
route (overflow in tracks, all of the die):

=====  =================================================================  ========
trial  change                                                             overflow
=====  =================================================================  ========
T1     margins 1.08 um higher, their corridors' budgets held              11
T2     margins 2.16 um higher, budgets held                               14
T3     logic kept out of 3 um beyond each margin block's inner end        54
T4     as T3 with 5 um                                                    74
T5     placement density 0.45 in place of 0.55                            64
T6     placement density 0.40                                             82
T7     logic kept out of each margin block                                8
T8     logic kept out of each margin block and 3 um beyond it             2
=====  =================================================================  ========

The placement filled the added rows of T1 and T2 at the same density. In
T3 to T6 the logic moved into the blocks and the spine edge overflowed
(45 to 63 edges at x 116.3 um). Keeping the blocks themselves free of logic
(T7, T8) cleared both columns. T8 is adopted: soft placement blockages over
each margin's corridor buffer block and 3 um beyond its inner end
(``margin_junction_width``). T8's route stage reported::

   route: overflow by layer M2 0 M3 0 M4 1 M5 0 M6 1 M7 0
   route: pass 1, 0 routing violations on 0 nets

The two remaining edges lie at x 134.5 um (M6, north margin) and outside
the margin. ``congestion_w6.png`` in ``margins_1_4/`` is W6's map and
``release_1_3/congestion.png`` release 1.3's; W7's is beside W6's.

Router hold against sign-off's
------------------------------

Both timers' hold at FF on W6 was compared endpoint by endpoint in OpenSTA
with the router's SPEF and with sign-off's FF SPEF, and the two paths of
each of the ten largest losses were split into launch clock, data and
capture clock (ps; a negative part is a loss in sign-off):

=====================================================  ======  ========  =====  ======  =====  =======
endpoint                                               router  sign-off  loss   launch  data   capture
=====================================================  ======  ========  =====  ======  =====  =======
``g_ingress[1]`` skid entry 1, ``stored[161]``         36.91   28.74     -8.17  +4.33   -6.47  -6.03
``g_ingress[1]`` skid entry 0, ``stored[161]``         36.31   28.20     -8.12  +4.33   -6.47  -5.98
``g_ingress[1]`` ``broadcast_stamp[13]``               48.03   41.40     -6.63  +3.12   -1.27  -8.91
``g_ingress[1]`` ``broadcast_stamp[15]``               50.97   44.55     -6.41  +3.05   -0.99  -8.91
``g_ingress[1]`` ``broadcast_stamp[12]``               40.28   33.89     -6.39  +3.12   -1.04  -8.91
``g_ingress[3]`` ``broadcast_stamp[14]``               54.69   48.54     -6.15  +3.37   -2.01  -7.93
``g_ingress[3]`` skid entry 1, ``stored[164]``         42.01   36.09     -5.92  +4.33   -3.66  -6.58
``g_ingress[3]`` skid entry 1, ``stored[166]``         41.92   36.08     -5.85  +4.33   -3.60  -6.58
``g_ingress[3]`` skid entry 0, ``stored[164]``         41.79   36.31     -5.48  +4.33   -3.66  -6.19
``g_ingress[3]`` skid entry 0, ``stored[166]``         41.67   36.26     -5.41  +4.33   -3.60  -6.19
=====================================================  ======  ========  =====  ======  =====  =======

Two kinds of net carry the loss:

* Data on M2 to M5. The worst path's long wire (``net1335``, 75.5 um of
  M3) has 9.11 fF in the router and 7.83 fF in sign-off, with the same
  resistance (2,695 against 2,707 ohm), and its stage is 4.4 ps faster in
  sign-off.
* Clock on long M7 wires. The trunks (``clock_trunk_middle_net``, 84 um of
  M7) have equal capacitance within 2% and resistance within 1%, but
  sign-off writes a long straight wire as one resistor with most of its
  capacitance at the far end, and the router as a chain of short pieces.
  From the two SPEFs the trunk's Elmore delay is 13.3 ps in sign-off and
  11.0 ps in the router, so capture clocks that climb the trunks arrive up
  to 4 ps later a wire in sign-off.

A least-squares fit of each net's capacitance and resistance on its routed
length per layer, over 41,458 nets, gives sign-off's values over the
router's as:

==============  =====  =====  =====  =====  =====  =====
ratio           M2     M3     M4     M5     M6     M7
==============  =====  =====  =====  =====  =====  =====
resistance      1.000  1.000  1.001  1.000  1.001  1.001
capacitance     0.857  0.933  0.943  0.960  0.995  0.976
==============  =====  =====  =====  =====  =====  =====

Via resistance agrees (17.16, 11.7 and 8.1 ohm a cut in the router, 17.2,
11.8 and 8.2 in sign-off). Sign-off's SS, TT and FF SPEF files are the same
file, and the router writes one SPEF for both corners. ``set_layer_rc``
changes the router's estimates but not its extraction, which follows the
rules file alone.

The fabric's extraction now reads a copy of the kit's rules that the build
writes with each metal's capacitance scaled by the fitted ratio
(``extraction_scale``), and M7 at 1.08 in place of its fit of 0.976, to
stand in for the trunks' lumped resistance. The factor for M7 was chosen on
W6's own comparison: 0.976 left a worst loss of 6.19 ps, 1.05 4.57 ps, 1.08
3.96 ps and 1.12 4.98 ps. W6 re-extracted with the adopted rules gives::

   sign-off minus router, ps  min -3.96, 1% -2.11, median -0.17, 99% 3.34, max 6.91

Among W6's endpoints with less than 10, 15 and 20 ps of router slack, the
largest loss was 2.09, 4.31 and 4.69 ps with the kit's rules, so the losses
of over 7 ps sat at 36 ps of slack, on paths whose long M3 wire also gives
them that slack. Hold repair puts exactly such buffers in front of long
wires, so the check keeps its reach over every endpoint under 60 ps.

Raising the hold margin to 9 ps instead would have covered W6's loss, at an
estimated 5 more cells on W6 (five input-port endpoints between 7 and 9 ps
after routing). It was not adopted, because it leaves the router's
capacitance as it is.

The lower capacitance made the routed hold misses larger than one delay
cell (down to -10.5 ps at FF in trial T10), so the delay cells after
routing now go in up to three rounds, each on the wires extracted again.
T10 (T8 with the scaled rules, at 4 threads) took 342, 24 and 5 cells in
its three rounds and ended at +10.8 ps of router hold at FF.

Scan enable against the shift clock
-----------------------------------

No mode of sign-off times ``scan_en`` as data, since both hold it by case
analysis. ``make tile-scan-enable-timing`` and ``make
fabric-scan-enable-timing`` read each level's finished netlist and the
router's SPEF at SS with the shift SDC, take the case analysis off
``scan_en``, and time setup from the port, with the shift SDC's input delay
of 4,000 ps, to the SE pin of every scan flop and clock gate and, in the
fabric, to each tile's ``scan_en`` pin through the tile's SS view. A check
fails on a late pin, on a pin that no path reaches, and on a report that it
cannot read back.

Taking the case analysis out of sign-off's own shift mode was weighed and
not done. It would also time the functional data through every scan mux at
the shift SDC's zero minimum input delays, which moves the shift mode's hold
onto the functional paths' thin FF margins, and the fabric's shift budgets
count from a reference pin that moves by 15 ps at FF with the case analysis
taken off. An own check with its own reason stays apart from sign-off's
modes.

On W6 at a 10 ns period:

======  =====================================  ===========  ===================
level   enable pins (flops, gates, tiles)      worst slack  latest arrival
======  =====================================  ===========  ===================
tile    7,491 (7,449, 42, 0), all reached      +5,586 ps    4,483 ps, 257 ps
                                                            from the port
fabric  6,191 (6,030, 153, 8), all reached     +4,871 ps    5,251 ps, 795 ps
                                                            from the port
======  =====================================  ===========  ===================

The fabric's worst slack is a tile pin, whose view asks 160 ps of setup. With
``SCAN_ENABLE_PERIOD_PS=300`` both fail::

   scan_enable: worst slack -4113.7 ps at lane[4].u_crosspoint.tail[0].u_entry_gate.u_icg/SE
   scan_enable: FAIL, 7491 late and 0 not reached of 7491 pins
   scan_enable: worst slack -4829.0 ps at g_tile[5].u_tile/scan_en
   scan_enable: FAIL, 6191 late and 0 not reached of 6191 pins

Hold cells
----------

The attempt at the setup repair's sizing (T9) gave the sizing back before
hold repair: power recovery with the 50 ps setup margin, and without ``scan_en``'s
paths, on T8's tree stage. The router took the whole recovery back
("it saved no area, or it cost slack") and the tree stage's hold cells
stayed at 2,439. It was not adopted. The hold-cell count also moves by
about 200 between trials that differ only in placement (2,237 in T7 and
2,440 in T8 at the tree stage, against W6's 2,430), which is as large as the
target's gap.


Fabric IR, third attempt
------------------------

Routed in W6, each corridor mouth carries 420 to 460 nets across it
horizontally (110 to 150 on M2, 165 to 205 on M4, 115 to 125 on M6), while
from the tile edge to about 8 um into the column the vertical layers are
almost unused (0 to 5 um of M3 and 5 to 15 um of M5 a 0.57 um bin). A full
rail stack's M4 pad takes a track that the corridor needs. The third attempt
(G1) therefore feeds the rails from below M4. In each of the six corridor
mouths, and for each net, the M5 strap nearest the middle of the mouth's
via-free window gets a 0.09 um M3 strap across the corridor, an M2 to M3
via on every rail of the net there, and the rest of the stack up to M5 on
every second rail. The longest rail run without a feed falls from 21.6 to
10.8 um. The margins' windows keep release 1.3's grid.

On W6's tree-stage database, one global route each:

===================================================  ========
grid                                                 overflow
===================================================  ========
release 1.3's                                        13
G1, stacks on every second rail                      17
G1 with stacks on every fourth rail                  17
G1 with the strap at 0.162 um, M3's next width       110
G1 with two straps a net in each mouth               47
===================================================  ========

The global route's count varied by about 10 tracks with the thread count,
so these compare within one run only. G1 was then built from W6's
synthesis through the whole fabric flow at 4 threads, and only its drop was
analysed by sign-off (``signoff run --only ir``, no sign-off):

===========================================  ===============  ==============
figure                                       release 1.3      G1
===========================================  ===============  ==============
sign-off drop, VSS                           8.795 mV,        5.685 mV,
                                             1.256%           0.812%
sign-off drop, VDD                           5.349 mV,        4.560 mV,
                                             0.764%           0.651%
per instance, fabric cells, 1.25 x peak      1.971%           1.372%
route stage's global route overflow          3 (W6: 20)       6
first detailed pass                          0 (W6: 6)        about 8,100
                                                              M7 shorts,
                                                              276 after 8
                                                              iterations
===========================================  ===============  ==============

VSS now peaks at (103.8, 245.7) um beside the west mouth of tiles 0 and 1,
4.2 um from the nearest stack, and VDD at (202.3, 100.2) um beside the east
mouth of tiles 6 and 7. One of G1's 6 tracks lies in a feed column (x 191.0,
y 250.8 um) and five in the spine's north margin, where the margin trials
above place W6's 20. G1's first pass met M7 shorts between far nets over
the tiles' rows, the kind that C3 met, on a placement that differs from
W6's. The second pass ended with none.

G1 meets the IR targets in that trial but missed the overflow target of
3 tracks, and its DRC and LVS were not run, so W7 keeps release 1.3's grid.

Setup at SS on the register port
--------------------------------

W7's first run, and W7, read setup at SS in sign-off at +92.6 ps, under
the +100 ps of item a, on one path: ``haddr[7]`` to
``u_registers.read_vtime``. The next worst is a broadcast stamp at
+121.8 ps. The router read the same path at +130.7 ps on the same layout.
The difference is the port budgets' reference. The constraints count each
input's delay from the register at the mean clock arrival, chosen when they
are read, and every stage of the flow reads them before any parasitics:

==========================================  ==========================  ==================
session on W7's layout                      reference register          clock at SS
==========================================  ==========================  ==================
router, constraints before parasitics       ``g_ingress[4]`` stamp      457.0 ps
                                            ``finish[0]``
router, parasitics before constraints       ``g_ingress[6]`` skid       496.3 ps
                                            ``stored[0]``
sign-off                                    ``g_ingress[3]`` skid       498.3 ps
                                            ``stored[16]``
==========================================  ==========================  ==================

Read after the parasitics, the router gives the path +91.4 ps, as sign-off
does. Every input's budget in the flow therefore sits 39 ps early at SS,
which hides that much setup and shows as much hold to repair. This path
carries four cells from the tree stage's hold repair (``hold13806``, an
HB2xp67, and ``hold17414`` to ``hold17416``, three BUFx4, 111.9 ps at SS)
and keeps +35 ps of hold at FF in the router.

Trial T12 read the constraints again on the finished tree and its
estimated wires before the tree stage's repairs, after the first estimate
on the global routes, and after the parasitics in the later stages. Its
tree stage put in 2,367 hold cells against 2,440, but its route stage's
global route overflowed by 5 tracks (at x 134.5 um in the north margin,
x 185.8 um beside the middle channel and x 193.2 um in an east mouth), and
its first detailed pass met about 7,000 M7 shorts, the kind that C3 met.
It was stopped in that pass and not adopted.

Working run W7
--------------

W7 is ``make THREADS=8 signoff`` from a new clone, with the locked limits
beside it and an empty build folder, as the release will run it. Its first
run, at ``c08c4e3`` (17:55 to 19:21 UTC through the fabric's sign-off),
failed the fabric's ``electrical`` check::

   fail slew/func/SS: 60 pins over; worst g_ingress[5].u_ingress.broadcast_data[101]$_DFF_P_/SE 0.4476 ns (at most 0.32)

The delay cells after routing, now in rounds, had put an HB1xp67 in front
of whole branches of ``scan_en``'s tree, whose hold the router times from
the port at 0 ps; one of them drove 21 scan enables. Commit ``6763477``
leaves ``scan_en``'s paths out of that search and stops the stage when any
pin breaks its slew limit (60 on the first run's database). That run was
stopped in its own checks.

W7 then ran at ``6763477`` from 19:00 UTC:

* ``SIGNOFF PASS xbar_tile``: 28 passed. The tile's layout is release 1.3's
  byte for byte (finish DEF and netlist).
* ``SIGNOFF FAIL xbar_fabric (not signed off): 29 passed; failed: record``,
  against release 1.3's recorded figures::

     fail cell_area_um2: 6118.7, recorded as 5765.4 (within 115)
     fail power_mw: 63.354, recorded as 61.449 (within 1.23)
     fail setup_slack_ns: 0.092609, recorded as 0.066422 (within 0.025)

* Own checks passed: the tile's floorplan check, the four-state reset
  check, the scan shift of both levels, the hold extraction
  check (worst loss 5.18 ps against 7 ps), flat timing, the timing
  comparison, the cell classes, both IR maps, the SLVT share (5.40%),
  ``enable-gatesim`` and the scan enable timing of both levels.
* Two own checks failed. ``fabric-clock-skew``: the broadcast offset at FF
  is 31.8 ps against its limit of 30 (fabric broadcast registers 306.8 to
  330.0 ps, a tile's 298.2 to 305.5 ps). The broadcast registers spread
  over 23.2 ps at FF and 30.3 ps at SS, against 11.2 and 19.0 ps in W6,
  where the tree stage's estimate had put them within 22.2 ps at SS. ``clock-slew-final`` could not
  run: a leaf buffer of tap 0's tree (``clkbuf_leaf_14_clock_tap_0_net``)
  drives nothing, so its net has no parasitics, and the check stops on it.
  The tree stage leaves that buffer behind when it moves a skid's occupancy
  registers to their broadcast gate's leaf: it removes the register's old
  driver only when that is an offset buffer, and here a leaf of the tree
  served those registers alone.

W7 therefore does not pass every own check, and its figures were not
written with ``--record``. ``runs/signoff.csv`` keeps release 1.3's.

The margins' buffer blocks changed more than the route. Trial T8, W6's flow
with them alone, already gave what W7 shows at the tree stage and after
it: 546 balancing groups delayed against 298, three buffers in front of
each tile against two, the tiles' registers at 496.9 ps against 479.5 ps
at SS, and a route stage whose repair on the global routes met the skid
entries' ``in_data`` paths at -34.6 ps of hold at FF and put in 1,397 and
then 1,545 hold cells. These were not traced further in this run.

Before and after, rows as in ``release_1_3.rst``:

==========================================  ==============  ==============  ==============
figure                                      release 1.3     W6              W7
==========================================  ==============  ==============  ==============
fabric cells, without taps and fill         37,353          38,546          40,814
hold cells                                  2,960           3,011           6,099
repair buffers                              8,249           9,305           8,175
corridor, far and relay buffers             7,104           7,104           7,104
port buffers, inputs and outputs            2,713           2,718           2,717
clock buffers (tree, offset, H-tree)        1,062           1,143           1,456
broadcast registers                         1,408           1,408           1,408
cell area (um2)                             5,765.4         5,892.9         6,118.7
die area (um2)                              104,136.2       104,136.2       104,136.2
power at TT, workload (mW)                  61.45           61.84           63.35
  of which the clock network                4.96            5.09            5.92
setup at SS (ps)                            +66.4           +149.2          +92.6
hold at FF (ps)                             +5.7            +7.3            +8.8
flat timing, SS setup and FF hold (ps)      +55.7, +3.2     +139.4, +7.0    +91.5, +7.0
credit loop, flat at SS (ps)                +289.9          +310.3          +288.4
clock offsets at SS: loop, broadcast (ps)   25.3, 27.5      23.8, 22.7      23.6, 25.1
clock offsets at FF: loop, broadcast (ps)   17.1, 29.1      13.4, 22.4      15.2, 31.8
H-tree taps, SS and FF (ps)                 5.2, 3.2        3.8, 2.2        4.9, 3.8
worst clock-pin slew at SS (ps)             59.1            59.1            not measured
slew at the tiles' inputs (ps)              306.9           302.3           309.0
static IR, fabric (sign-off)                1.256%          1.260%          1.190%
IR per instance, fabric cells, 1.25 x peak  1.971%          1.990%          2.070%
IR per instance, tiles, 1.25 x peak         0.444%          0.443%          0.449%
router's hold against sign-off's, worst     6.02 ps         8.17 ps         5.18 ps
  loss (own check)
``scan_en`` at SS against 10 ns, tile and   not measured    +5,586,         +5,586,
  fabric worst slack (ps)                                   +4,871          +5,081
route stage's global route overflow         3               20              2
first detailed route pass (violations)      0               6 on 12 nets    0
second pass                                 none            none            not needed
router and kit DRC                          0 and 0         0 and 0         0 and 0
==========================================  ==============  ==============  ==============

W7's two overflow edges lie at (139.7, 170.4) um, in the spine at the
middle channel, and at (134.5, 335.7) um in the north margin, each one
track over (``congestion_w7.png``, and ``xbar_fabric_w7.png`` for the
layout). W7's worst setup path at SS
is ``haddr[7]`` to ``u_registers.read_vtime`` (section above) and its
worst hold path at FF runs from ``g_ingress[6]``'s skid entry
``stored[22]`` to its ``broadcast_data[22]``. The first
pass of W7 met no violation, so no cause is named for it.

Targets
-------

======================================================  ==================  ==================  =========
target                                                  W6                  W7                  met in W7
======================================================  ==================  ==================  =========
a. setup at SS in sign-off at least +100 ps             +149.2 ps           +92.6 ps            no
a. flat setup at least +90 ps                           +139.4 ps           +91.5 ps            yes
a. worst clock-pin slew at SS at most 65 ps             59.1 ps             not measured        no
b. loop and broadcast offsets at most 25 ps, SS and FF  23.8, 22.7; 13.4,   23.6, 25.1; 15.2,   no
                                                        22.4 ps             31.8 ps
b. H-tree taps within 10 ps                             3.8, 2.2 ps         4.9, 3.8 ps         yes
c. flat hold at FF at least +5 ps                       +7.0 ps             +7.0 ps             yes
c. no more hold cells than release 1.3's 2,960          3,011               6,099               no
d. sign-off IR at most 1.0%, per instance at most       1.260%, 1.990%;     1.190%, 2.070%;     no
   1.5%, with overflow at most 3 tracks                 20 tracks           2 tracks
e. first-pass violations reported, each with its cause  every run above     every run above     yes
route stage's global route overflow at most 3 tracks    20                  2                   yes
router's hold within the hold margin of sign-off's      8.17 ps loss        5.18 ps loss        yes
``scan_en`` timed against the shift clock, both levels  not timed           +5,586, +5,081 ps   yes
======================================================  ==================  ==================  =========

Misses and weaknesses
---------------------

* W7 fails two own checks: the broadcast offset at FF (31.8 ps against 30)
  and the clock-tree slew check, which stops on a leaf buffer that drives
  nothing. Both come from the tree stage on the placement with the margins'
  buffer blocks kept free. The unloaded leaf has a named cause (section
  Working run W7); the offset's was not traced.
* Setup at SS in sign-off is +92.6 ps against the +100 ps of item a, on
  one register-port path. The cause is named (the flow reads the port
  budgets' reference before any parasitics, 39 ps early at SS), and the
  trial of its fix (T12) overflowed 5 tracks and met an M7 short storm in
  its first pass, so it was not adopted.
* W7 has 6,099 hold cells, twice W6's, and 226 um2 more cell area and
  1.5 mW more power. The route stage's repair on the global routes met the
  skid entries' ``in_data`` paths at -34.6 ps of hold at FF, on a tree that
  delays 546 balancing groups and puts three buffers in front of each tile.
  T8 showed this before W7 did, but T8 was judged on overflow and its first
  pass alone.
* Release 1.4's hold-cell target is missed. The attempt at the setup
  repair's sizing (T9) was taken back by the router.
* The IR target is missed with release 1.3's grid. The best of the three
  attempts is G1 (0.812% in sign-off's drop analysis alone, 1.372% per
  instance on the fabric's cells), which overflowed 6 tracks on W6's flow
  and 7 with the margins' blocks (T11), met 7,976 violations at the start
  of its first pass and 364 after it, and had no DRC or LVS run.
* The extraction's M7 factor (1.08) was chosen on W6's own comparison of
  the router's hold with sign-off's; W7 is the first layout where it was
  not chosen, with a worst loss of 5.18 ps.
* The first detailed pass met an M7 short storm in C3, G1, T11 and T12,
  between far nets over the tiles' rows; its cause was not found.
* No run of ``signoff run --record`` was made for W7, since W7 does not
  pass every own check.
* In a scratch OpenSTA session on W6 with the router's parasitics, the
  committed shift SDC read the fabric's hold at FF at -2.0 ps on two
  endpoints, where sign-off's own run read +7.3 ps. The cause was not
  found.
* W7 ran at 8 threads. Its finish DEF equals that of trial T10 after the
  same fix, built at 4 threads to the tree stage and 6 after it, and its
  tree stage equals T8's, built at 3, byte for byte.
