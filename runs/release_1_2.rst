Release 1.2, closing run
========================

``make signoff`` ran at 8 threads from a new clone of commit ``9ba403b``,
with ``build/`` an empty folder, as CI starts. It began at 01:41 and ended
at 05:16 (214 minutes). Every phase passed::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_fabric: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS xbar_fabric_eco: 31 passed; not applicable: antenna,
   rebuilt, faults
   signoff: every phase passed

Every own check passed on the base fabric (``own-checks``) and on the
ECO's layout (``own-checks-eco``), and ``make handoff`` wrote both fabric
deliveries. The record check of each configuration passed against
``signoff.csv``. Its figures were recorded by whole runs with ``--record`` on
layouts that this run rebuilt byte for byte (``release_1_1.rst`` and run V1
in ``eco_ingress_enable.rst``), and every one of the 46 figures that the file
holds for the three configurations equals this run's to the digits that it
keeps, so the file was not rewritten.

Base layouts
------------

Release 1.1's closing run (commit ``0703903``) left its build on this
machine, and no record held checksums of it. ``make release-compare`` with
that build as ``REFERENCE_BUILD`` compares the netlists and DEF files by
MD5 and the GDS files record by record, leaving out the dates that each
library and structure header carries::

   xbar_tile/synth/netlist.v    7941df5e9f4bfaa8865548aff1222c10 7941df5e9f4bfaa8865548aff1222c10 SAME
   xbar_tile/4_route.def        c2484f4b1dc5aabfa8d42abc9edae28c c2484f4b1dc5aabfa8d42abc9edae28c SAME
   xbar_tile/5_finish.def       12919f6a9019d03ff01a61963f511c67 12919f6a9019d03ff01a61963f511c67 SAME
   xbar_tile/5_finish.v         a25d8597bfbf933ceeb63dd7931a6728 a25d8597bfbf933ceeb63dd7931a6728 SAME
   xbar_fabric/synth/netlist.v  d9f665430ae0c0c5ba26d35b65801d84 d9f665430ae0c0c5ba26d35b65801d84 SAME
   xbar_fabric/4_route.def      5ad9366c582fe7a302bd00d41671f27d 5ad9366c582fe7a302bd00d41671f27d SAME
   xbar_fabric/5_finish.def     678f2012d218a17dbfa63e4bf9e2e30b 678f2012d218a17dbfa63e4bf9e2e30b SAME
   xbar_fabric/5_finish.v       2e3c7fada85fa5956048bcc514ee39ee 2e3c7fada85fa5956048bcc514ee39ee SAME
   xbar_tile/xbar_tile.gds      9f6aedab895910a988e20b60a0ed071f gds_compare: SAME, 3726245 records equal, dates of 112 headers left out
   xbar_fabric/xbar_fabric.gds  2e0722f7666c28081b3d8ca1ba62fc4b gds_compare: SAME, 19589719 records equal, dates of 179 headers left out
   PASS, every file equals release 1.1's build

The GDS files differ as files only in those dates. The ECO's layout is also
byte for byte run V1's (``5_finish.def`` ``4246a1c0c4f6d7466c6fe9fd3287b9cf``,
``4_route.def`` ``8684030c1c3bf5d3a6b8acef8ef7ba02``, netlist
``51d48e2291edbbfa4f76654944572b94``), and its GDS equals V1's without the
dates. The sums above are the ones to compare the next change of the base
with.

Before and after
----------------

Release 1.1's fabric and the ECO's layout, both from this run: sign-off
figures from the whole runs, the rest from the own checks that followed
them. IR per instance is the hand-off map of ``make ir-maps`` at 1.25 times
the workload's power.

======================================  ====================  ====================
figure                                  release 1.1 fabric    ECO
======================================  ====================  ====================
cells added: registers, logic           none                  9, 47
cells added: repair, hold               none                  4, 6
cells moved, removed                    none                  0, 0
fabric cells, without taps and fill     38,744                38,810
fabric cell area                        5,882.2 um2           5,890.1 um2
power at TT, workload                   61.56 mW              61.58 mW
  of which the clock network            4.90 mW               4.91 mW
static IR, fabric (sign-off)            0.746%                0.746%
IR per instance, worst, hand-off map    0.459% (tile 0, VSS)  0.459% (tile 0, VSS)
IR of the fabric's own cells, same map  1.087%                1.088%
setup at SS, fabric (sign-off)          +104.4 ps             +86.4 ps
hold at FF, fabric (sign-off)           +8.5 ps               +8.5 ps
flat timing, SS setup and FF hold       +94.3, +7.0 ps        +72.8, +7.0 ps
credit loop, flat at SS                 +214.8 ps             +187.0 ps
clock offsets at SS: loop, broadcast    26.9, 20.3 ps         26.9, 20.3 ps
clock offsets at FF: loop, broadcast    17.8, 24.6 ps         17.8, 24.6 ps
H-tree taps, SS and FF                  3.1, 2.5 ps           3.1, 2.5 ps
clock-tree slew, fabric at SS, TT, FF   74.6, 65.0, 64.1 ps   74.6, 65.0, 64.1 ps
sign-off minus router hold, worst       -6.84 ps              -6.36 ps
SLVT share, fabric                      1.91%                 1.91%
scan chain 10                           4,100                 4,109
nets rerouted                           none                  142
router and kit DRC                      0 and 0               0 and 0
======================================  ====================  ====================

The ECO costs 8.0 um2 of cells and 0.02 mW. Its new worst setup path at SS
runs from ``rst_n`` through the patch's inverter, OR4 and NAND2 and one of
the new delay cells into ``u_registers.ingress_enable[5]``, at +86.4 ps.
The credit loop loses 27.8 ps on the flat timing, because the enable bit's
AND sits in front of each ``in_ready`` flop. Hold, the clock network, the
offsets and the drop are unchanged.

Worst paths
-----------

Each configuration's worst setup path at SS and worst hold path at FF in
functional mode, as this run's sign-off timing reports give them (``make
worst-paths``, which also lists the shift mode's):

===============  =====  ======  =======================================================  ==============================================  =========
configuration    check  corner  startpoint                                               endpoint                                        slack
===============  =====  ======  =======================================================  ==============================================  =========
xbar_tile        setup  SS      ``rst_n``                                                ``u_virtual_time.vtime[6]``                     +200.6 ps
xbar_tile        hold   FF      ``cin_stamp[127]``                                       ``lane[7].u_input_stage.held_stamp[15]``        +5.5 ps
xbar_fabric      setup  SS      ``g_ingress[5].u_ingress.u_skid.count[1]``               ``g_ingress[5].u_ingress.broadcast_stamp[15]``  +104.4 ps
xbar_fabric      hold   FF      ``g_ingress[3].u_ingress.u_skid.g_entry[1].stored[54]``  ``g_ingress[3].u_ingress.broadcast_data[54]``   +8.5 ps
xbar_fabric_eco  setup  SS      ``rst_n``                                                ``u_registers.ingress_enable[5]``               +86.4 ps
xbar_fabric_eco  hold   FF      ``g_ingress[3].u_ingress.u_skid.g_entry[1].stored[54]``  ``g_ingress[3].u_ingress.broadcast_data[54]``   +8.5 ps
===============  =====  ======  =======================================================  ==============================================  =========

Register names are given without the synthesis suffix (such as
``$_DFF_P_``).

The end of the ECO's worst setup path, with times in ns::

   Fanout       Cap      Slew     Delay      Time   Description
        3   15.9756    0.1652    0.1141    1.1764 v ingress_enable_eco_cell040/Y (INVx1_ASAP7_75t_L)
        9    9.7002    0.1016    0.1287    1.3051 v ingress_enable_eco_cell042/Y (OR4x1_ASAP7_75t_L)
        8    8.0680    0.1231    0.0867    1.3918 ^ ingress_enable_eco_cell043/Y (NAND2x1_ASAP7_75t_L)
        1    1.4421    0.0214    0.0515    1.4433 ^ ingress_enable_eco_cell049/Y (OA22x2_ASAP7_75t_L)
        1    0.5617    0.0157    0.0253    1.4686 ^ ingress_enable_eco_hold16189/Y (HB1xp67_ASAP7_75t_L)
                       0.0157    0.0000    1.4687 ^ u_registers.ingress_enable[5]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)
                                           1.4687   data arrival time
                                           1.5551   data required time
                                           0.0864   slack (MET)

Tests beside the run
--------------------

These ran outside ``make signoff``, on this run's netlists or on the same RTL
and testbench:

* ``make eco-gatesim`` on this run's ECO netlist and tile netlist: the five
  ``INGRESS_ENABLE`` runs passed from unknown flops (2 to 4 s each) and from
  one random two-state start (78 to 120 s each), 10 of 10 in 564 s.
  ``make eco-gatesim-bad`` on this run's base fabric netlist: all five failed,
  as they must on a fabric without the register.
* ``make eco-mutants``: 13 mutants, 12 killed by ``+test=enable_register``,
  the listed survivor passing all 17 runs, in 23 s.
* ``make sim-model``: all twelve runs pass against the reference model
  built at the bench's depth.

Later commits
-------------

The commits after ``9ba403b`` change no input of a layout stage. A clone of
the newest commit was checked out over this run's clone, so that only the
changed files took new dates, and with the run's build in place:

::

   $ for stamp in build/xbar_tile/*.sum build/xbar_fabric/stamps/*.md5 \
       build/xbar_fabric_eco/stamps/*.md5; do md5sum -c --quiet $stamp; done
   $ make -n -o STAMP... tile-views fabric-finish fabric-eco-finish
   make: Nothing to be done for 'tile-views'.
   make: Nothing to be done for 'fabric-finish'.
   make: Nothing to be done for 'fabric-eco-finish'.

The sixteen stamps hold the MD5 sum of every input of each stage, and none
of them differs from the newer commit's files. The dry run, with the stamps
held as they are, then shows that no date-driven rule (synthesis, the GDS
merge, the pictures, the ECO's patch) would run. Both halves were seen to
fail once in that clone: a comment added to ``flow/fabric/5_finish.tcl``
made its stamp report ``FAILED``, and a new date on
``flow/fabric/merge_gds.py`` put both GDS merges into the dry run. The
checked commit was ``94dc064``. The commit of this record changes only
``runs/``.

Not checked
-----------

* The sign-off DRC ran on 217 of the fabric's 1,085 windows and 36 of the
  tile's 84, as on release 1.1.
* The record file was compared with this run's figures, not written by it.
* The ECO's five enable runs ran at gate level from one random start, not
  from sign-off's three and all ones.
