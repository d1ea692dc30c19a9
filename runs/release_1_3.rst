Release 1.3, closing run
========================

``make signoff`` ran at 8 threads from a new clone of commit ``27ae454``,
with ``build/`` an empty folder and a copy of the locked limits beside the
clone, as CI has them. It began at 11:15 and ended at 13:18 (123 minutes).
Every phase passed::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_fabric: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   signoff: every phase passed

Before it was started, every line of W4's seven stage stamps that names a
committed file was checked against ``27ae454`` (``md5sum -c``) and all
matched; the only change since ``533ffb0`` is a record in ``runs/``. A first
start at 11:13 was stopped after two minutes, in the tile's sign-off,
because the clone had no copy of the locked limits beside it and the lock
check read ``N/A``. The run above started again from a new clone and an
empty ``build/``.

Every own check passed: the tile's floorplan, scan and drop checks, the
scan shift of both levels, the four-state reset check, flat timing, both
IR maps, the clock offsets and H-tree taps, the clock-tree slew, the SLVT
share, the cell classes, the comparison of flat timing with the views and
of the router's hold with sign-off's, and ``enable-gatesim`` (25 runs).
``make handoff`` wrote both levels' deliveries and their manifest.

The tile's record check passed against release 1.1's figures, and the
fabric's against the figures that W4 had written. The fabric's figures were
then written again with ``--record`` by a whole sign-off of this run's
layout, in a folder of its own (Figures recorded, below).

Layouts
-------

``make release-compare`` against W4's build, whose sums
``base_respin.rst`` lists::

   xbar_tile/synth/netlist.v    7941df5e9f4bfaa8865548aff1222c10 7941df5e9f4bfaa8865548aff1222c10 SAME
   xbar_tile/4_route.def        c2484f4b1dc5aabfa8d42abc9edae28c c2484f4b1dc5aabfa8d42abc9edae28c SAME
   xbar_tile/5_finish.def       12919f6a9019d03ff01a61963f511c67 12919f6a9019d03ff01a61963f511c67 SAME
   xbar_tile/5_finish.v         a25d8597bfbf933ceeb63dd7931a6728 a25d8597bfbf933ceeb63dd7931a6728 SAME
   xbar_fabric/synth/netlist.v  709a31a112ae630132ac5194c025b762 709a31a112ae630132ac5194c025b762 SAME
   xbar_fabric/4_route.def      209245f8ecb37ea552b522a0e4804c34 209245f8ecb37ea552b522a0e4804c34 SAME
   xbar_fabric/5_finish.def     e038ada384f0be3d9eece6f7b47d9cb3 e038ada384f0be3d9eece6f7b47d9cb3 SAME
   xbar_fabric/5_finish.v       ab32f28d09c271c53e92a326fd806756 ab32f28d09c271c53e92a326fd806756 SAME
   xbar_tile/xbar_tile.gds      58644baebfdd1323adca94637fa0f1e9 gds_compare: SAME, 3726245 records equal, dates of 112 headers left out
   xbar_fabric/xbar_fabric.gds  0c3865edf078de796b75a104901f9fef gds_compare: SAME, 19519833 records equal, dates of 179 headers left out
   PASS, every file equals W4's build

Against release 1.2's closing build the tile's four files and its GDS are
the same, and the fabric's synthesized netlist, both DEF files, its final
netlist and its GDS differ, as the respin intends (the target fails with
``5 files differ``)::

   xbar_fabric/synth/netlist.v  709a31a112ae630132ac5194c025b762 d9f665430ae0c0c5ba26d35b65801d84 DIFFERENT
   xbar_fabric/4_route.def      209245f8ecb37ea552b522a0e4804c34 5ad9366c582fe7a302bd00d41671f27d DIFFERENT
   xbar_fabric/5_finish.def     e038ada384f0be3d9eece6f7b47d9cb3 678f2012d218a17dbfa63e4bf9e2e30b DIFFERENT
   xbar_fabric/5_finish.v       ab32f28d09c271c53e92a326fd806756 2e3c7fada85fa5956048bcc514ee39ee DIFFERENT
   xbar_fabric/xbar_fabric.gds  gds_compare: DIFFERENT at record 6

The synthesized netlist differs because ``INGRESS_ENABLE`` is now in the
RTL; the DEF files, netlist and GDS follow from it and from the flow
changes that ``base_respin.rst`` lists. The sums above are the ones to
compare the next change of the base with.

.. image:: xbar_fabric.png
   :width: 320

*Release 1.3's routed fabric, drawn by this run.*

.. image:: release_1_3/congestion.png
   :width: 320

*Congestion after the route stage's first global route, from this run.*

Before and after
----------------

Release 1.2's base and ECO layouts from that release's closing run, and
release 1.3 from this run: sign-off figures from its whole runs, the rest
from the own checks that followed them. Cells by class come from
``make fabric-cell-classes``, trunk buffers from a walk up each corridor
buffer's input through the repair buffers, and IR per instance from the
hand-off map of ``make ir-maps`` at 1.25 times the workload's power.

==========================================  ==============  ==============  ==============
figure                                      1.2 base        1.2 ECO         1.3
==========================================  ==============  ==============  ==============
fabric cells, without taps and fill         38,744          38,810          37,353
hold cells                                  3,316           3,322           2,960
repair buffers                              9,354           9,358           8,249
  of which on the broadcast trunks          5,769           n/a             5,624
corridor, far and relay buffers             7,104           7,104           7,104
port buffers, inputs and outputs            2,713           2,713           2,713
clock buffers (tree, offset, H-tree)        1,049           1,049           1,062
broadcast registers                         1,408           1,408           1,408
cell area (um2)                             5,882.2         5,890.1         5,765.4
die area (um2)                              104,136.2       104,136.2       104,136.2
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
first detailed route pass (violations)      241             n/a             0
second pass                                 2,037 on 2,036  n/a             none
router and kit DRC                          0 and 0         0 and 0         0 and 0
==========================================  ==============  ==============  ==============

Release 1.2's trunk count comes from the same walk on that release's
closing build; its other columns are that release's record. The clock-pin
slew is the worst over the tiles' and the fabric's pins at SS; the
fabric's own pins stay under 60 ps. The worst slew at the tiles' inputs is
``g_tile[3].u_tile/cin_data[1069]``, 306.9 ps against 319.8 ps, in sign-off's
own report.

Worst paths
-----------

Each level's worst functional setup path at SS and hold path at FF, as this
run's sign-off reports give them (``make worst-paths``):

===========  =====  ======  ==========================================  =======================================================  =========
level        check  corner  startpoint                                  endpoint                                                 slack
===========  =====  ======  ==========================================  =======================================================  =========
xbar_tile    setup  SS      ``rst_n``                                   ``u_virtual_time.vtime[6]``                              +200.6 ps
xbar_tile    hold   FF      ``cin_stamp[127]``                          ``lane[7].u_input_stage.held_stamp[15]``                 +5.5 ps
xbar_fabric  setup  SS      ``g_ingress[2].u_ingress.u_skid.count[0]``  ``g_ingress[2].u_ingress.broadcast_stamp[14]``           +66.4 ps
xbar_fabric  hold   FF      ``in_data[577]``                            ``g_ingress[3].u_ingress.u_skid.g_entry[0].stored[97]``  +5.7 ps
===========  =====  ======  ==========================================  =======================================================  =========

Register names are given without the synthesis suffix. The fabric's
setup path ends in two hold cells (``hold13578``, ``hold13579``, 49.5 ps at
SS) that the route stage's hold repair put on the stamp bit's input, which
the short path from the other count bit shares. The count register hangs
at the end of eight levels of tap 0's tree and the stamp register behind
tap 1's broadcast gate, so the two clock paths part at the north branch
and the timer credits 20.8 ps of common path.

Where the fabric's drop peaks
-----------------------------

``make ir-hotspots`` reads sign-off's own drop analysis of this run and
labels its worst points by the floorplan's regions::

   VDD: worst 5.349 mV, 0.764% of 0.7 V at (194.022, 99.630) um, M1 pin of broadcast_40_far_buffer
   VDD:   region mouth region, corridor east g_tile[7].u_tile/g_tile[6].u_tile
   VDD:   nearest rail via stack 5.36 um, along its rail 16.24 um left and 5.36 um right
   VSS: worst 8.795 mV, 1.256% of 0.7 V at (196.992, 245.700) um, M1 pin of broadcast_288_down_far_buffer
   VSS:   region mouth region, corridor east g_tile[5].u_tile/g_tile[4].u_tile
   VSS:   nearest rail via stack 5.20 um, along its rail 16.40 um left and 5.20 um right

Both rails peak in an east corridor mouth, in the window where the
floorplan leaves out the rail via stacks, 8.9 and 11.9 um into the column,
and the next four VSS hotspots (8.26, 7.49, 7.38 and 6.15 mV) are in or
beside mouths too. In release 1.2 the worst points were elsewhere: VDD at
4.87 mV in the east corridor of tiles 6 and 7 away from any mouth, VSS at
5.22 mV in the spine's top margin.

.. image:: release_1_3/ir_drop.png
   :width: 480

*Sign-off's static drop of each rail in this run, worst pin per 1 um bin.*

.. image:: release_1_3/ir_rise.png
   :width: 480

*Rise of the drop from release 1.2's closing run to this run, worst pin per
5 um bin; the magenta boxes are the mouths' via-free windows.*

The rise is the grid's, not new current. Without the stacks of the three
M5 straps in each window, every rail there is fed only from the stacks on
either side, 21.6 um apart. On the worst VSS rail the drop climbs from
3.0 mV at the spine-side stack (x 180.6 um) to 8.8 mV beside the column-side
stack at x 202.2 um, which itself sits at 5.1 mV and now carries 92 uA
against 62 uA in release 1.2. The current drawn within 5 um of the worst
point is about the same, 163 uA in this run against 156 uA in release 1.2,
and the
bump feed points are the same. All ten 5 um bins with the largest rise,
on both rails, lie in the windows; VSS rose by up to 5.9 mV there and by at
most 1.4 mV anywhere else (``scripts/ir_compare.py``). The mouths of the
corridors that lie 10 to 25 um from a bump row rose most (4.5 to 5.9 mV on
VSS); those under a bump row rose by 1.9 mV at most.

The floorplan's own estimate had put the mouths at 4.78 mV, under the
worst elsewhere. Why it missed them was not checked; its script draws each
row's current at the taps and end caps, and none of those lies where the
mouths' far buffers stand.

Figures recorded
----------------

``signoff run --record`` on this run's layout, with its own output folder,
ran from 13:22 to 14:09 in the same clone, after the closing run had ended::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_fabric: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The file it wrote has the same MD5 sum as the one that W4's whole run had
written (``23cf89cb22bbec1ff0b328e4154c1483``), so ``signoff.csv`` in the
repository is unchanged by it.

Not checked
-----------

* The sign-off DRC ran on 217 of the fabric's 1,085 windows and 36 of the
  tile's 84, as in earlier releases.
* The closing run's tile figures were not recorded again; its layout is
  release 1.1's byte for byte, and its record check passed.
* The floorplan estimate's miss at the mouths is not explained by a check.
