Release 1.4, closing run
========================

``make signoff`` ran at 8 threads from a new clone of commit ``0138c17``,
with ``build/`` an empty folder under the cache and a copy of the locked
limits beside the clone. It began at 00:09 UTC and ended at 02:31 UTC (141
minutes). CI, trial checks and, from 01:45, the record run below shared the
machine with it, which W7 (112 minutes) did not have. This run is working
run W8 of ``margins_1_4.rst``. Every phase passed::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_fabric: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   signoff: every phase passed

The fabric's ``record`` check compared this run with the figures that
``0138c17`` records, which a whole sign-off of trial TB's layout had
written. At 8 threads from an empty fabric build, ``759cf7e`` had rebuilt
that layout's synthesized netlist, DEF files, final netlist and SPEF byte
for byte, and this run rebuilt them again. After the run, every line of the
six fabric and six tile stage stamps that names a committed file was
checked against ``0138c17`` (``md5sum -c``), and all matched.

Every own check passed: the tile's floorplan check, the scan shift of both
levels, the four-state reset check, flat timing, both IR maps, the clock
offsets and H-tree taps, the clock-tree slew, the SLVT share, the cell
classes, the comparison of flat timing with the views, the router's hold
against sign-off's, ``enable-gatesim`` (25 runs) and ``scan_en`` against
the shift clock on both levels. ``make handoff`` wrote both levels'
deliveries and their manifest.

Layouts
-------

``make release-compare`` against release 1.3's closing build::

   release-compare: xbar_tile/synth/netlist.v    7941df5e9f4bfaa8865548aff1222c10 7941df5e9f4bfaa8865548aff1222c10 SAME
   release-compare: xbar_tile/4_route.def        c2484f4b1dc5aabfa8d42abc9edae28c c2484f4b1dc5aabfa8d42abc9edae28c SAME
   release-compare: xbar_tile/5_finish.def       12919f6a9019d03ff01a61963f511c67 12919f6a9019d03ff01a61963f511c67 SAME
   release-compare: xbar_tile/5_finish.v         a25d8597bfbf933ceeb63dd7931a6728 a25d8597bfbf933ceeb63dd7931a6728 SAME
   release-compare: xbar_fabric/synth/netlist.v  709a31a112ae630132ac5194c025b762 709a31a112ae630132ac5194c025b762 SAME
   release-compare: xbar_fabric/4_route.def      1956cda0dfe2a11ccb2130fba2cba2ed 209245f8ecb37ea552b522a0e4804c34 DIFFERENT
   release-compare: xbar_fabric/5_finish.def     a9a04420a621680b98b4d8c37928503a e038ada384f0be3d9eece6f7b47d9cb3 DIFFERENT
   release-compare: xbar_fabric/5_finish.v       ee4fdf5b000ee3c2d4d82dd7b6c98188 ab32f28d09c271c53e92a326fd806756 DIFFERENT
   release-compare: xbar_tile/xbar_tile.gds      00126c833c281aae2375217a87e35e13 gds_compare: SAME, 3726245 records equal, dates of 112 headers left out
   release-compare: xbar_fabric/xbar_fabric.gds  7d587484635d60868ef62e3420aef0b5 gds_compare: DIFFERENT at record 1490
   release-compare: FAIL, 4 files differ

The tile's four files and its GDS are release 1.3's. The fabric's
synthesized netlist is release 1.3's too, and so are its floorplan and
placement (``2_place.def``, not in the list above). Its route DEF, final
DEF, final netlist and GDS differ, as the changes of the tree and route
stages intend. The sums above are the ones to compare the next change of
the base with.

.. image:: xbar_fabric.png
   :width: 320

*Release 1.4's routed fabric, drawn by this run.*

.. image:: release_1_4/congestion.png
   :width: 320

*Congestion after the route stage's first global route, from this run.*

The route stage's first global route overflowed 20 tracks (M2 9, M4 9, M6
2). Of its 19 gcells over capacity, 18 lie in the north margin on the
columns where the corridor nets leave the spine (x 116 to 129 um and 164
to 173 um), as in W6, and one at a west corridor mouth. Its first detailed pass began
at 7,726 violations, took the 1,173 southward nets first and ended with
none, so no second pass ran.

Before and after
----------------

Release 1.3 from its closing run, W6 and W7 from ``margins_1_4.rst``, and
release 1.4 from this run: sign-off figures from its whole runs, the rest
from the own checks that followed them. Cells by class come from ``make
fabric-cell-classes``, and IR per instance from the hand-off map of ``make
ir-maps`` at 1.25 times the workload's power.

==========================================  ==============  ==============  ==============  ==============
figure                                      1.3             W6              W7              1.4
==========================================  ==============  ==============  ==============  ==============
fabric cells, without taps and fill         37,353          38,546          40,814          38,588
hold cells                                  2,960           3,011           6,099           3,106
repair buffers                              8,249           9,305           8,175           9,252
corridor, far and relay buffers             7,104           7,104           7,104           7,104
port buffers, inputs and outputs            2,713           2,718           2,717           2,718
clock buffers (tree, offset, H-tree)        1,062           1,143           1,456           1,143
broadcast registers                         1,408           1,408           1,408           1,408
cell area (um2)                             5,765.4         5,892.9         6,118.7         5,894.5
die area (um2)                              104,136.2       104,136.2       104,136.2       104,136.2
power at TT, workload (mW)                  61.45           61.84           63.35           61.62
  of which the clock network                4.96            5.09            5.92            5.08
setup at SS (ps)                            +66.4           +149.2          +92.6           +149.5
hold at FF (ps)                             +5.7            +7.3            +8.8            +10.1
flat timing, SS setup and FF hold (ps)      +55.7, +3.2     +139.4, +7.0    +91.5, +7.0     +148.3, +7.0
credit loop, flat at SS (ps)                +289.9          +310.3          +288.4          +334.6
clock offsets at SS: loop, broadcast (ps)   25.3, 27.5      23.8, 22.7      23.6, 25.1      22.3, 19.6
clock offsets at FF: loop, broadcast (ps)   17.1, 29.1      13.4, 22.4      15.2, 31.8      12.6, 24.2
H-tree taps, SS and FF (ps)                 5.2, 3.2        3.8, 2.2        4.9, 3.8        2.5, 1.4
worst clock-pin slew at SS (ps)             59.1            59.1            not measured    59.4
slew at the tiles' inputs (ps)              306.9           302.3           309.0           298.3
static IR, fabric (sign-off)                1.256%          1.260%          1.190%          1.255%
IR per instance, fabric cells, 1.25 x peak  1.971%          1.990%          2.070%          2.055%
IR per instance, tiles, 1.25 x peak         0.444%          0.443%          0.449%          0.441%
router's hold against sign-off's, worst     6.02 ps         8.17 ps         5.18 ps         4.33 ps
  loss (own check)
``scan_en`` at SS against 10 ns, tile and   not measured    +5,586,         +5,586,         +5,586,
  fabric worst slack (ps)                                   +4,871          +5,081          +4,864
route stage's global route overflow         3               20              2               20
first detailed route pass (violations)      0               6 on 12 nets    0               0
second pass                                 none            none            not needed      none
router and kit DRC                          0 and 0         0 and 0         0 and 0         0 and 0
==========================================  ==============  ==============  ==============  ==============

The clock-pin slew is the worst over the tiles' and the fabric's pins at
SS: 59.4 ps at ``clkbuf_leaf_0__06302_/A`` in the fabric, against the
trees' 60 ps, and 59.1 ps in the tile. The worst slew at the tiles' inputs
is ``g_tile[2].u_tile/cin_data[945]``, 298.3 ps against 319.8 ps, in
sign-off's own report. The worst per-instance drop on the fabric's cells,
2.055% on VSS, is under the map's 3% but over release 1.4's 1.5%.

Worst paths
-----------

Each level's worst functional setup path at SS and hold path at FF, as this
run's sign-off reports give them:

===========  =====  ======  ==========================================  =======================================================  =========
level        check  corner  startpoint                                  endpoint                                                 slack
===========  =====  ======  ==========================================  =======================================================  =========
xbar_tile    setup  SS      ``rst_n``                                   ``u_virtual_time.vtime[6]``                              +200.6 ps
xbar_tile    hold   FF      ``cin_stamp[127]``                          ``lane[7].u_input_stage.held_stamp[15]``                 +5.5 ps
xbar_fabric  setup  SS      ``g_ingress[5].u_ingress.u_skid.count[1]``  ``g_ingress[5].u_ingress.broadcast_stamp[15]``           +149.5 ps
xbar_fabric  hold   FF      ``g_ingress[1].u_ingress.u_skid``           ``g_ingress[1].u_ingress.broadcast_data[58]``            +10.1 ps
                            ``.g_entry[1].stored[58]``
===========  =====  ======  ==========================================  =======================================================  =========

Register names are given without the synthesis suffix. The fabric's worst
setup path is the skid count's path into the broadcast stamp, which
release 1.3 had at +66.4 ps behind two hold cells on the stamp bit's input.
The register port's ``haddr[7]`` to ``u_registers.read_vtime``, W7's worst
at +92.6 ps, reads +260.9 ps on this layout in the router with the
parasitics read first.

Figures recorded
----------------

``signoff run --record`` on this run's layout, with its own output folder,
ran from 01:45 to 02:41 UTC in the same clone, beside the run's own checks
(no other sign-off run was under way)::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_fabric: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The file it wrote has the same MD5 sum as the one in ``0138c17``
(``ae2f99cac4a64161340e311b719b7ec4``), so ``signoff.csv`` in the
repository is unchanged by it. The IR maps in ``runs/ir`` are this run's.

What stays open
---------------

* The route stage's global route overflows 20 tracks against release 1.4's
  target of 3 (``signoff/pending``, ``fabric-trial-overflow``).
* The fabric carries 3,106 hold cells against the target of release 1.3's
  2,960 (``fabric-hold-cells``). Trial TE, with the margins' blocks and the
  tree builder kept off BUFx4f, reached 2,918 with 6 tracks of overflow,
  but missed the 25 ps offsets and has had no whole sign-off.
* Release 1.4's IR target is missed with release 1.3's grid: 1.255% in
  sign-off and 2.055% per instance on the fabric's cells, against 1.0% and
  1.5% (``fabric-ir-target``).
* The constraints are read before the parasitics in the flow, so its port
  budgets count from a register 39 ps early at SS on W7's layout. Read
  after them, the flow met the hold-cell bound only on a tree that fails
  the offsets.
* The sign-off DRC ran on 217 of the fabric's 1,085 windows and 36 of the
  tile's 84, as in earlier releases.
