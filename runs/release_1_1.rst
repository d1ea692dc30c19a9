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
