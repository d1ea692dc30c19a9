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
and through sign-off.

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

Targets
-------

======================================================  ==================  =========
target                                                  W6                  met
======================================================  ==================  =========
a. setup at SS in sign-off at least +100 ps             +149.2 ps           yes
a. flat setup at least +90 ps                           +139.4 ps           yes
a. worst clock-pin slew at SS at most 65 ps             59.1 ps             yes
b. loop and broadcast offsets at most 25 ps, SS and FF  23.8, 22.7; 13.4,   yes
                                                        22.4 ps
b. H-tree taps within 10 ps                             3.8, 2.2 ps         yes
c. flat hold at FF at least +5 ps                       +7.0 ps             yes
c. no more hold cells than release 1.3's 2,960          3,011               no
d. sign-off IR at most 1.0%, per instance at most       1.260%, 1.990%;     no
   1.5%, with overflow at most 3 tracks                 20 tracks
e. first-pass violations reported, each with its cause  every run above     yes
======================================================  ==================  =========

Misses and weaknesses
---------------------

* Hold cells: 3,011 against 2,960. The 9 ps allowance on input-port paths
  is gone and the cells after routing fell from 354 to 249, but the setup
  repair's sizing left 223 more at the tree stage. A margin of 100 ps gave
  3,191 (C2), and no margin after the tree with 50 ps on the global routes
  3,202 with the stamp paths down to +83 ps (C5).
* The route stage's global route overflow rose from 3 to 20 tracks, in the
  north margin of the spine, where the ingress ports enter. Its cause was
  not traced, and detailed routing cleared it.
* Fabric IR is unchanged from release 1.3. Keeping the cells out of the
  corridor mouths met the IR target in D6 (0.973% in sign-off's drop
  analysis alone) but overflowed 40 tracks; keeping the middle strap's VSS
  stacks overflowed 44. A third attempt is still to make.
* C3's first route pass met about 5,750 M7 shorts over the tiles that the
  15% of M7 kept free did not remove. The cause was not found, and nothing
  shows that the flow of W6 cannot meet them on another placement.
* ``scan_en``'s tree is no longer repaired for setup. No mode times it as
  data, and the integration notes ask for a shift cycle before a capture
  edge; no test covers that timing.
* W6 ran at 6 threads; the release run will run at 8. C4 at 4 threads and
  W6 at 6 have the same finish DEF byte for byte, as have C2 and working
  run W5 (the flow of C2 at ``1bc6cb7``, stopped 15 minutes into its
  sign-off when C4 showed what the smaller margin gave), but no run of this
  flow at 8 threads was made.
* W6's own check of the router's hold against sign-off's fails: a loss of
  8.17 ps against the 7 ps margin, on endpoints with 28 ps of hold or more.
* W6's whole sign-off passes every check but ``record``, which must fail on
  a new layout until the release run records it. Its first run also failed
  ``levels``, because the tile's run was not in its build.
