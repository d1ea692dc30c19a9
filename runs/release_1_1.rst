Release 1.1, closing run
========================

``make signoff`` ran at 8 threads from a new clone of commit ``0703903``,
with ``build/`` an empty folder, as CI starts. It began at 16:09 and ended
at 18:20 (130 minutes). The tile's layout came out byte for byte release
1.0's, and the fabric's byte for byte run E15's (``fabric_cells.rst``)::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_fabric: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   signoff: every phase passed

Every own check passed, the new clock-tree slew check and the hold margin
against the extraction difference included, and ``make handoff`` wrote its
manifest.

The record check of the fabric compares with figures renewed from E15 by a
sign-off run of placement, slack, power and routing with ``--record``.
That run left the eight tiles out of the power, which a whole run counts
at the tile's own 3.179 mW each, so the recorded power was written as its
36.127 mW plus 25.431 mW. The whole run then read 61.56 mW.

Before and after
----------------

Release 1.0 is closing run 3 (``signoff_fabric.rst``), release 1.1 this
run. Sign-off figures are the whole runs', IR per instance is the hand-off
map of ``make ir-maps`` at 1.25 times the workload's power.

=======================================  ====================  ====================
figure                                   1.0                   1.1
=======================================  ====================  ====================
fabric cells, without taps and fill      44,485                38,744
hold cells, tree and route stages        3,411 and 5,822       2,821 and 495
repair buffers, place, tree, route       6,858, 2,099, 388     6,831, 2,020, 503
port buffers, of which on HB cells       2,707, 460            2,713, 788
clock offset and balance buffers         223                   385
fabric cell area                         6,270.5 um2           5,882.2 um2
fabric power at TT, workload             62.34 mW              61.56 mW
  of which the fabric's own cells        36.91 mW              36.13 mW
  leakage, clock network                 0.092, 4.66 mW        0.088, 4.90 mW
tile power at TT, workload               3.18 mW               3.18 mW
static IR, tile (sign-off)               0.127%                0.127%
static IR, fabric (sign-off)             0.795%                0.746%
IR per instance, worst, hand-off map     0.478% (tile 0, VSS)  0.459% (tile 0, VSS)
IR of the fabric's own cells, same map   1.173%                1.087%
IR per instance, sign-off sum            0.418%                0.417%
setup at SS, fabric (sign-off)           +62.9 ps              +104.4 ps
hold at FF, fabric (sign-off)            +10.4 ps              +8.5 ps
setup and hold, tile (sign-off)          +200.6, +5.5 ps       +200.6, +5.5 ps
flat timing, SS setup                    +61.3 ps              +94.3 ps
flat timing, FF hold                     +7.0 ps               +7.0 ps
credit loop, flat at SS                  +138.6 ps             +214.8 ps
clock offsets SS, loop and broadcast     26.5, 23.2 ps         26.9, 20.3 ps
clock offsets FF, loop and broadcast     16.5, 26.1 ps         17.8, 24.6 ps
H-tree taps, SS and FF                   1.6, 1.2 ps           3.1, 2.5 ps
clock-tree slew, fabric at SS            78.7 ps (4 over 75)   74.6 ps (0 over)
global-route overflow, trial and route   106 and 140           106 and 131
router DRC, kit DRC                      0, 0                  0, 0
=======================================  ====================  ====================

The fabric's own cells draw 0.78 mW less. The 5,917 fewer hold cells sat
on ``in_data`` and the skid entries, whose data toggles at the workload's
rate, while the 153 narrower buffers behind the clock gates and the 162
more balance buffers add 0.24 mW to the clock network. Setup at SS gained
41.5 ps: the balanced skid entries launch later into the broadcast
registers, and the delay that hold needs now sits at the ports, whose
500 ps budget leaves room. Hold at FF lost 1.9 ps and stays over the
margin that the extraction difference asks for (sign-off read 6.84 ps at most below the router on 11,623 endpoints
under 60 ps, against the 7 ps margin).

Every limit stays met. The tile is unchanged. Both columns of the hand-off map read
each tile's worst feed point, 1.0's from the same scripts run again on its
layout (``ir_map.rst``). Read at one terminal tied to every feed, as
released, 1.0 gave 0.460% (tile 4, VDD) and 1.167%.

What did not change
-------------------

* The broadcast trunk's 5,178 repair buffers at placement, which the
  Liberty slew limit needs (``fabric_cells.rst``).
* The overflow: the placement is 1.0's, so the trial route is too. The
  route stage's own global route reads 131 tracks, under the allowance of
  200 that stays.
* 2,821 hold cells at the tree stage, most in front of skid entries whose
  port needs more than the largest delay cell gives.

Worst paths
-----------

Each level's worst setup path at SS and worst hold path at FF in functional
mode, as this run's sign-off timing reports give them (``make worst-paths``,
which lists the shift mode's too). The tile's worst setup path starts at
``rst_n``. The fabric's worst hold path is a hop from a skid entry to its
broadcast register, one of the hold classes that ``fabric_cells.rst``
reports.

Setup, func mode, SS, xbar_tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ========================================
Level       xbar_tile
Mode        func
Corner      SS
Check       setup
Startpoint  ``rst_n``
Endpoint    ``u_virtual_time.vtime[6]$_SDFFE_PP0P_``
Path group  clk
Slack       200.6 ps
Report      ``xbar_tile/timing/func/SS/setup.rpt``
==========  ========================================

The end of the path, with times in ns::

   Fanout       Cap      Slew     Delay      Time   Description
       17   15.0113    0.0517    0.0456    0.9858 v rebuffer1/Y (BUFx3_ASAP7_75t_L)
        2    1.7668    0.0286    0.0672    1.0530 v _16479_/Y (AO332x1_ASAP7_75t_L)
       17   13.3647    0.0861    0.0457    1.0986 ^ _16480_/Y (INVx2_ASAP7_75t_L)
       15   14.8658    0.0778    0.0500    1.1486 v _16889_/Y (NAND2x2_ASAP7_75t_L)
        1    0.9061    0.0450    0.0248    1.1734 ^ _16921_/Y (OAI21x1_ASAP7_75t_L)
                       0.0450    0.0001    1.1735 ^ u_virtual_time.vtime[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1735   data arrival time
                                           1.3741   data required time
                                           0.2006   slack (MET)

Hold, func mode, FF, xbar_tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ================================================
Level       xbar_tile
Mode        func
Corner      FF
Check       hold
Startpoint  ``cin_stamp[127]``
Endpoint    ``lane[7].u_input_stage.held_stamp[15]$_DFF_P_``
Path group  clk
Slack       5.5 ps
Report      ``xbar_tile/timing/func/FF/hold.rpt``
==========  ================================================

The end of the path, with times in ns::

   Fanout       Cap      Slew     Delay      Time   Description
        1    0.5292    0.0062    0.0004    0.1140 v cin_stamp[127] (in)
        1    0.5342    0.0065    0.0106    0.1246 v hold4185/Y (HB1xp67_ASAP7_75t_L)
        1   11.0727    0.0313    0.0179    0.1425 v input2150/Y (BUFx2_ASAP7_75t_L)
                       0.0383    0.0074    0.1499 v lane[7].u_input_stage.held_stamp[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.1499   data arrival time
                                           0.1443   data required time
                                           0.0055   slack (MET)

Setup, func mode, SS, xbar_fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =========================================================
Level       xbar_fabric
Mode        func
Corner      SS
Check       setup
Startpoint  ``g_ingress[5].u_ingress.u_skid.count[1]$_SDFF_PP0_``
Endpoint    ``g_ingress[5].u_ingress.broadcast_stamp[15]$_SDFF_PP0_``
Path group  clk
Slack       104.4 ps
Report      ``xbar_fabric/timing/func/SS/setup.rpt``
==========  =========================================================

The end of the path, with times in ns::

   Fanout       Cap      Slew     Delay      Time   Description
        4    2.4573    0.0252    0.0160    1.4119 ^ _22982_/Y (NAND2x2_ASAP7_75t_SL)
        4    2.8102    0.0192    0.0223    1.4342 ^ _22989_/Y (OR3x2_ASAP7_75t_SL)
        2    1.1859    0.0168    0.0181    1.4523 ^ _22997_/Y (OR3x1_ASAP7_75t_SL)
        2    1.4757    0.0156    0.0112    1.4635 v _22998_/Y (INVx1_ASAP7_75t_SL)
        1    0.6007    0.0191    0.0368    1.5003 v _23003_/Y (AO33x2_ASAP7_75t_SL)
                       0.0191    0.0000    1.5003 v g_ingress[5].u_ingress.broadcast_stamp[15]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5003   data arrival time
                                           1.6048   data required time
                                           0.1044   slack (MET)

Hold, func mode, FF, xbar_fabric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===============================================================
Level       xbar_fabric
Mode        func
Corner      FF
Check       hold
Startpoint  ``g_ingress[3].u_ingress.u_skid.g_entry[1].stored[54]$_DFF_P_``
Endpoint    ``g_ingress[3].u_ingress.broadcast_data[54]$_DFF_P_``
Path group  clk
Slack       8.5 ps
Report      ``xbar_fabric/timing/func/FF/hold.rpt``
==========  ===============================================================

The end of the path, with times in ns::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0138    0.0005    0.2445 ^ g_ingress[3].u_ingress.u_skid.g_entry[1].stored[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.4720    0.0210    0.0346    0.2791 ^ g_ingress[3].u_ingress.u_skid.g_entry[1].stored[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.5052    0.0112    0.0076    0.2867 v _20314_/Y (OAI22x1_ASAP7_75t_L)
                       0.0112    0.0003    0.2869 v g_ingress[3].u_ingress.broadcast_data[54]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.2869   data arrival time
                                           0.2785   data required time
                                           0.0085   slack (MET)
