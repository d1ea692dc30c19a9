Fabric base respin for release 1.3
==================================

Release 1.3 rebuilds the fabric's base layout from the RTL that now holds
``INGRESS_ENABLE``. The changes that the study for the next base layout
(``base_study.rst``) measured were tried here through placement, the tree
stage and the route stage's global route first, in trial builds N1 to N7,
and the ones kept went into the flow together. Working runs W1 to W4 then
took the flow to GDS and through sign-off. The tile's layout is release
1.1's, byte for byte, in every run.

The trials start from the new synthesized fabric (15,249 cells, the same
netlist as release 1.2's ECO reference) and the tile's views, at 4 to 8
threads. They use the study's measuring script and the route stage's global
route as a stage of its own (``base_respin/study.patch``, against commit
``c72b808``, which adds ``study/arrivals.tcl`` for the clock arrival of each
register class and ``study/4_drt1.tcl`` for one detailed route pass on the
route stage's global route). Each trial's change against the flow that
landed is a patch in ``base_respin/``. Figures are the stage reports' at SS
unless marked. Power is the router's ``report_power`` with its default
activity, for comparing trials only.

Trials
------

=====  ===================================================================
trial  change
=====  ===================================================================
N1     release 1.2's flow with the pins inside the die and the hold report
       mended (``r1_release_tree.patch`` undoes the tree changes)
N2     trees built to 60 ps, every clock gate and ungated leaf balanced to
       the latest, the tiles delayed to the fabric's mean
       (``r2_every_leaf.patch``)
N3     trees built to 60 ps, the loop and broadcast registers balanced toward
       their latest, the skid entries left where the tree put them, the
       tiles delayed to the middle (``r3_skid_left.patch``)
N4a    N3 with the skid entries balanced as groups of their own, a window
       of 20 ps, and the tiles delayed to within half a buffer of the
       middle (the flow's tree stage)
N4b    N4a with the rail vias left out of the corridor mouths (the flow)
N5     N4b with every other leaf balanced as well
       (``r5_other_leaves.patch``)
N6     N4b with the port budgets read again after balancing
       (``r6_budgets_after.patch``)
N7     N4b with far nets reaching one corridor and relays beyond
       (``r7_relay_one.patch``)
=====  ===================================================================

================================================  ======  ======  ======  ======  ======  ======  ======  ======
figure                                            N1      N2      N3      N4a     N4b     N5      N6      N7
================================================  ======  ======  ======  ======  ======  ======  ======  ======
trial global route overflow (tracks)              79      79      79      79      11      11      11      2,012
route stage's global route overflow (tracks)      122     196     99      109     3       12      5       2,928
clock buffers after the tree stage                846     1,289   879     1,078   1,062   1,212   1,062   1,077
clock power, tree stage (mW)                      3.57    4.75    3.80    3.93    3.95    4.27    3.95    3.87
clock-pin slew, tree stage (ps)                   69.1    57.6    57.6    57.6    60.2    60.2    60.2    57.2
clock-pin slew, global routes (ps)                101.2   72.2    74.9    74.6    67.0    70.1    67.0    69.0
groups delayed, buffers before each tile          49, 1   460, 3  50, 3   257, 2  201, 2  351, 2  201, 2  247, 2
boundary registers against the tiles' (ps)        -23.9   -12.4   -23.3   -2.6    -11.1   -11.1   -11.1   -6.0
                                                  +37.5   +5.0    +0.7    +17.6   +9.5    +9.5    +9.5    +15.4
hold cells, tree stage and global routes          2,690   2,716   3,369   2,542   2,606   3,063   2,768   4,309
in_data hold need at the tree stage (ns)          74.1    80.8    81.8    89.6    72.0    72.0    84.5    90.5
setup on the global routes (ps)                   +55.8   +25.0   +96.8   +54.7   +43.5   +43.7   +48.1   +17.7
trunk repair buffers                              5,700   5,614   5,620   5,693   5,624   5,624   5,612   5,625
tiles' input slew, global routes (ps)             471.2   428.7   411.6   397.1   364.3   362.8   361.0   319.4
cells, global routes                              37,870  37,091  37,297  37,933  36,991  37,708  37,200  40,166
cell area, global routes (um2)                    5,806   5,790   5,774   5,880   5,744   5,813   5,775   6,210
================================================  ======  ======  ======  ======  ======  ======  ======  ======

The boundary rows give the loop and broadcast registers' earliest and
latest arrival against the tiles' registers after the tree stage's
balancing, at SS on its estimates. N1 has one offset buffer in front of
each tile, as release 1.2.

Pins inside the die (item a)
----------------------------

Every port pin now stands half its length inside the die
(``fabric(pin_inset)`` 0.042 um), set by the floorplan's pin script. No
stage grows or moves the die (104,136.2 um2 as before). In every trial and
working run, no port pin shape lies outside the die (2,768 in release
1.2's base). Release 1.1's and 1.2's base route stage ran a second pass
that left 2,037 violations on 2,036 nets, the port nets whose wires reached
the pins outside the die (``eco_ingress_enable.rst``). W1 to W4 run no
second pass, since the first ends with none (item b), so there are no
second-pass opens to count.

Tile-edge violations (item b)
-----------------------------

One detailed route pass on the route stage's global route, after its
repairs (``study/4_drt1.tcl``), at 6 or 8 threads:

=========================================================  ==========
database                                                   violations
=========================================================  ==========
release 1.1's tree stage (the study's T0)                  340
T0, M7 kept 15% free at global route                       157
T0, M7 kept 30% free at global route                       209
N1 (pins inside, release 1.2's tree)                       225
N4a (the new tree)                                         0
N4b (the new tree and grid)                                0
=========================================================  ==========

In T0 and N1 the violations are those the study described: pairs of far
nets on neighbouring M7 tracks over a tile (``broadcast_992_down_far_net``
and ``broadcast_1000_far_net`` run in opposite directions over tiles 5 and
6 to pins 0.096 um apart), and the M6 jogs that the router then makes
inside the tile's edge, where its obstruction is. These are the far nets
that reach pins two corridors away and so cross a corridor in which other
far nets drop. Keeping part of M7 free at global route halved them but did
not clear them. Giving every such net a relay in the corridor it crosses
(N7) took 3,175 more cells and 2,928 tracks of overflow into the corridors,
and was dropped.

The new tree stage (N4a, N4b) removed them, but the route stage's own
incremental global route after its repairs brought them back in working run
W1: about 5,000 M7 shorts between far nets over the tiles, which the router
did not resolve in 16 minutes of its first pass, where N4b's pass on a
whole new global route of the same repaired netlist ended with none in two
minutes. The route stage now routes the repaired netlist globally anew
before detailed routing. In W1 to W4 its first pass ends with no violation,
and so do the single passes of the repair after routing and of the delay
cells after routing. No second pass runs. The cause in T0 and N1, the far
nets that cross a corridor, stays in the broadcast plan, and nothing shows
that a later tree or placement change keeps the first pass clean.

Clock trees with margin (item c)
--------------------------------

The fabric's trees are built to 60 ps (75 ps before). The balancing step
now starts from the latest of the loop, broadcast and skid-entry groups,
delays every group more than 20 ps earlier by one buffer a round, and then
puts buffers in front of each tile's clock pin until the tiles' registers,
at the pin's arrival plus the tile's own latency from its timing view
(218.5 ps at SS), reach the middle of the loop and broadcast registers. On
the new netlist, release 1.2's tree (N1) put the boundary registers up to
37.5 ps after the tiles' at the tree stage. N4b puts two buffers in front
of each tile and the boundary registers within -11.1 and +9.5 ps of them.

Delaying the skid entries with the broadcast registers matters: left where
the tree put them (N3), the skid-to-broadcast paths needed 17,523 ps of
hold delay in all against 9,290 in N1, and the in_data paths saved none.

On the finished layout of W1, whose tree stage equals W4's:

==========================================  ==================  ==================
figure                                      release 1.2 base    W1 (and W4)
==========================================  ==================  ==================
worst clock-pin slew at SS                  74.6 ps             59.1 ps
credit-loop offset, SS and FF               26.9, 17.8 ps       25.3, 17.1 ps
broadcast offset, SS and FF                 20.3, 24.6 ps       27.5, 29.1 ps
clock buffers (tree, offset, H-tree)        1,049               1,062
==========================================  ==================  ==================

The broadcast offset at FF is 0.9 ps under its 30 ps limit. The broadcast
registers spread over 21 ps at FF and 28 ps at SS on the routed layout,
against 20.6 ps on the tree stage's estimates, and at FF the tiles' own
latency is a smaller share of theirs (122.4 against 218.5 ps at SS), so one
delay in front of the tiles cannot centre them at both corners.

Hold cells (item d)
-------------------

The study measure of clock arrival by register class (``study/arrivals.tcl``,
late arrivals at FF) on N1:

===================================  ===========  =================
registers                            count        mean arrival (ps)
===================================  ===========  =================
skid entries                         2,688        280.5
broadcast registers                  1,408        285.8
stamp unit                           1,024        280.8
register slave                       678          274.0
credit loop                          96           282.4
other                                152          262.5
sign-off's mean (early and late)     6,046        262.4
===================================  ===========  =================

The skid entries of inputs 2 and 3 came at 265.6 and 267.7 ps, those of
inputs 4 to 7 at 283.3 to 290.7 ps, because each of the four taps' trees is
built on its own, and their clock gates lay 45 ps apart (175 to 221 ps).
The balancing step now takes each skid-entry leaf as a group, which closes
that spread to 18 ps (282.4 to 300.1 ps in N4b).

Where the in_data ports need their delay was then read from sign-off's own
hold report on W1. Its worst in_data path at FF launches at 260.3 ps from
the reference register that the port budgets count from, a skid entry on
the same leaf buffer as the capturing entry, which the timer sees at
297.5 ps late: the same clock path, 37 ps apart by the 5% early and late
derates alone, with no common path credited to a port's input delay. With
8 ps of uncertainty and the flop's 4 ps of hold time, the path needs about
50 ps less what the port buffer and its wire give. The tree's own share is
the skid entries' few ps past the mean. Balancing every other register
with them (N5) moved the mean 2.1 ps later, left the in_data need at
72.0 ns, and took 457 more hold cells and 150 more clock buffers. Reading
the port budgets again after balancing (N6) took 162 more. Neither was
kept. The port budgets stay as the interface states them.

On the finished layouts:

=============================  ==================  =====  =====
hold cells                     release 1.2 base    W1     W4
=============================  ==================  =====  =====
at the tree stage              2,821               2,207  2,207
after routing                  495                 611    753
in all                         3,316               2,818  2,960
=============================  ==================  =====  =====

W4 takes 142 more delay cells after routing than W1, on paths from the
input ports, so that flat timing keeps its hold (see the working runs).

Broadcast trunks, third attempt (item e)
----------------------------------------

A copy of each broadcast register for each half of the die, the north copy
driving tiles 0, 1, 4 and 5 and the south copy tiles 2, 3, 6 and 7, each
behind its own clock gate on the same enable, was built on N1's flow
(``broadcast_copies.patch``, with the broadcast plan's home corridor kept
beside the net's tiles and a placement band for each half's copies beside
the middle channel). The fabric's function checks passed (bench 15 of 15,
coverage 100%, 30 of 30 generated mutants caught), the equivalence of the
synthesized netlist with the RTL was proved, and all 7,438 fabric flops were
on the 16 chains (4,187 to 4,191 flops each). At the route stage's global
route, against N1:

=======================================  ========  ==========
figure                                   N1        copies
=======================================  ========  ==========
fabric flops                             6,030     7,438
trunk repair buffers                     5,700     4,721
corridor, far and relay buffers          7,104     9,508
tiles' input slew (ps)                   471.2     1,037.0
global route overflow (tracks)           122       11,750
setup (ps)                               +55.8     +47.0
cell area (um2)                          5,806     6,874
total power, default activity (mW)       41.7      48.7
=======================================  ========  ==========

The trunk buffers fell by 17% and everything else got worse. Each copy
needs its own entry into every corridor of its side, 2,816 net sides
against the 2,302 entries that the corridors already fill, and the middle
channel, the only one beside both halves' tiles, overflowed along its whole
length (9,144 tracks). The copies were not adopted. On W4 the worst slew at
the tiles' inputs is 306.9 ps at SS in sign-off against 320 ps (288 ps
wanted), with 5,624 trunk repair buffers by the study's measure on the
finished layout, and the pending row keeps those figures.

Global route overflow (item f)
------------------------------

Each M5 strap meets the rails at every row through a via stack down to M2,
whose pads take five to ten of a gcell column's horizontal tracks. The
floorplan now leaves those stacks and their M3 and M4 pads out of the
first 12 um of every corridor and 2 um of the spine beside it (6,096 vias
and pads), and the rails there are fed from the stacks on either side.
Release 1.1's try of the same (E6) met the M7 shorts of item b, which the
new tree and the whole global route after repair remove. The route stage's
global route overflow falls from 131 tracks (release 1.2's base) and 122
(N1) to 3 (N4b and W1 to W4): two gcells about 13 um inside the spine in
the north margin, under the next strap's stack, and one among the north
edge's pins. The whole global route after the repairs leaves 21. The
floorplan's drop estimate at the mouths rises from 2.97 to 4.78 mV on VDD,
under the worst of 6.59 mV elsewhere. IR per instance on W4 is in the
working runs.

Hold report's port ends (item g)
--------------------------------

``flow/fabric/hold_classes.tcl`` looks a class's worst end up as a port
when it is not a pin, as the study's patch did.

Working runs
------------

=====  =======================================================================
run    flow
=====  =======================================================================
W1     commit ``5390234`` with the route stage's whole global route after
       repair (``5f76ab9``), from the floorplan to GDS at 8 threads
W2     W1 with 9 ps of hold allowance on every path after routing and the
       slow far nets repaired with a margin (build given as an absolute
       path, which stopped the GDS merge, mended in ``a087756``)
W3     W1 with the margin and 9 ps on the in_data paths only
W4     W1 with the margin and 9 ps on every path from an input port
       (``8f765ba``)
=====  =======================================================================

W1's sign-off failed electrical (six tile pins at up to 326.6 ps against
319.8, which the router had read under the limit and so left), levels (no
tile run of its own in that build) and record (a new layout), and flat
timing read hold at FF at -1.1 ps on in_data entries, 4.2 ps under
sign-off's +3.1 ps, since flat timing's mean arrival takes in the tiles'
registers. W2's 893 delay cells broke the slew limit at scan inputs (381.5
ps) and were dropped. W3 passed electrical and slack; flat timing then
found the AHB input ``hwrite`` at +0.3 ps. W4 passes both, and flat timing
reads +3.2 ps.

W4's whole sign-off runs, one at a time at 8 and 4 threads in the same
build, give::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_fabric: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The fabric's run wrote its figures to ``signoff.csv`` with ``--record``;
the tile's record check passed against release 1.1's figures, since its
layout is the same. The own checks passed on W4: floorplan and scan checks
of the tile, scan shift simulation of both levels, the four-state reset
check, flat timing, both IR maps, the clock offsets and tap spread, the
clock-tree slew, the SLVT share, the cell classes and
``enable-gatesim`` (25 runs in 1,070 s), the comparison of flat timing
with the views (all figures within 0.05 ps) and of the router's hold with
sign-off's (sign-off less router from -6.0 to +6.7 ps per endpoint, under
the 7 ps margin). ``make handoff`` wrote the tile's and the fabric's
deliveries without an ECO fabric.

W4's layouts, for comparison with the release's closing run::

   xbar_fabric/synth/netlist.v  709a31a112ae630132ac5194c025b762
   xbar_fabric/4_route.def      209245f8ecb37ea552b522a0e4804c34
   xbar_fabric/5_finish.def     e038ada384f0be3d9eece6f7b47d9cb3
   xbar_fabric/5_finish.v       ab32f28d09c271c53e92a326fd806756
   xbar_tile/5_finish.def       12919f6a9019d03ff01a61963f511c67
   xbar_tile/5_finish.v         a25d8597bfbf933ceeb63dd7931a6728

The tile's sums are release 1.2's. W4's build was made by stages at
changing commits, each stage rerun from the floorplan when the settings
changed, and every stage stamp of it matches commit ``533ffb0``'s files. A
new clone of ``533ffb0``, with W4's tile build copied into an empty
``build/``, rebuilt the fabric from synthesis to GDS at 8 threads in 3
minutes 54 seconds, and its synthesized netlist, route and finish DEF files
and final netlist have the sums above; its GDS equals W4's record by record
without the header dates. Only the closing run from a clean checkout
stands for the release.

Release 1.3's closing run rebuilt W4's layout byte for byte
(``release_1_3.rst``), so W4's routed fabric is the picture
``xbar_fabric.png`` and its congestion map after the route stage's first
global route is ``release_1_3/congestion.png``, both drawn by that run.

Before and after, release 1.2's base and ECO layouts from that release's
closing run and W4 from its whole runs:

==========================================  ==============  ==============  ==============
figure                                      1.2 base        1.2 ECO         1.3 W4
==========================================  ==============  ==============  ==============
fabric cells, without taps and fill         38,744          38,810          37,353
cell area (um2)                             5,882.2         5,890.1         5,765.4
hold cells                                  3,316           3,322           2,960
repair buffers                              9,354           9,358           8,249
clock buffers (tree, offset, H-tree)        1,049           1,049           1,062
power at TT, workload (mW)                  61.56           61.58           61.45
  of which the clock network                4.90            4.91            4.96
setup at SS (ps)                            +104.4          +86.4           +66.4
hold at FF (ps)                             +8.5            +8.5            +5.7
flat timing, SS setup and FF hold (ps)      +94.3, +7.0     +72.8, +7.0     +55.7, +3.2
credit loop, flat at SS (ps)                +214.8          +187.0          +289.9
clock offsets at SS: loop, broadcast (ps)   26.9, 20.3      26.9, 20.3      25.3, 27.5
clock offsets at FF: loop, broadcast (ps)   17.8, 24.6      17.8, 24.6      17.1, 29.1
H-tree taps, SS and FF (ps)                 3.1, 2.5        3.1, 2.5        5.2, 3.2
worst clock-pin slew at SS (ps)             74.6            74.6            59.1
slew at the tiles' inputs (ps)              316.8           316.8           306.9
static IR, fabric (sign-off)                0.746%          0.746%          1.256%
IR per instance, fabric cells, 1.25 x peak  1.087%          1.088%          1.971%
IR per instance, tiles, 1.25 x peak         0.459%          0.459%          0.444%
route stage's global route overflow         131             n/a             3
first detailed route pass                   241             n/a             0
second pass                                 2,037 on 2,036  n/a             none
router and kit DRC                          0 and 0         0 and 0         0 and 0
==========================================  ==============  ==============  ==============

W4's setup at SS is 38 ps under release 1.2's base on the same kind of
path as there, from a skid buffer's count to its broadcast stamp register.
The count register now hangs at the end of eight levels of tap 0's tree,
which the tree builder made to meet 60 ps, and its clock comes 46 ps after
the broadcast register's. The other rows trade as the items above describe.
