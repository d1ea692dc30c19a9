Fabric cells, runs E8 to E15
============================

Release 1.0 placed 44,485 cells of the fabric's own against 15,193
synthesized. Of these, 9,233 were hold cells and 9,345 repair buffers (run
E4, cells by class in ``fabric_closure.rst``). These runs find what each
group answers to and take out what no limit needs. The RTL and the tile are
those of release 1.0. Each run went from the floorplan to the stage named
at 8 threads in a build folder of its own, E8 with release 1.0's flow.

Hold paths by class
-------------------

``flow/fabric/hold_classes.tcl`` now writes the hold paths under the margin
at FF, a line each and a summary by class, ahead of each hold repair
(``reports/3_cts.hold_before.txt`` and ``reports/4_route.hold_before.txt``)
and after the tree stage's. Launch is the startpoint's arrival, which for a
port is the reference register's early clock arrival plus the input delay
of 0. Capture is the capture clock's late arrival. Common is the latency
that launch and capture share, from the credit for common path pessimism
over the 10% between the derates. The table is release 1.0's flow (E8) at
its 10 ps margin, after the tree, on placement estimates.

=====================  =====  ======  =====  ======  ======  =======  ======  ========
class                  paths  starts  worst  mean    launch  capture  common  need
=====================  =====  ======  =====  ======  ======  =======  ======  ========
``in_data`` to skid    1,746  929     -32.9  -18.6   241.6   263.6    0       49,974
skid to broadcast      1,227  1,227   -17.9  -5.5    256.7   274.2    169     19,075
scan links             304    304     -26.6  -1.2    256.3   265.1    191     3,396
other                  18     16      -15.1  -1.5    244.8   263.5    52      207
=====================  =====  ======  =====  ======  ======  =======  ======  ========

Times in ps, need is the sum over the class of the margin less the slack.
The three classes differ in cause:

* ``in_data`` into the skid entries. The port's budget counts from the
  register nearest the mean arrival (a broadcast register of input 7 on
  tap 2), and the timer gives an input delay no common path with the
  capture clock. The whole latency of some 265 ps pays the derates (26 ps),
  the 8 ps uncertainty and the flop's 5 ps hold time, against 11 ps of
  port buffer and wire. The entries' gated trees add up to 30 ps over the
  reference (worst path: reference 238.6 ps, entry 270.3 ps). Each bit
  drives the two entries of its skid buffer, so two endpoints share one
  driver (929 ports for 1,746 paths).
* Skid entries into ``broadcast_data``. Both hang on the same tap, and share
  169 ps of latency, but the broadcast registers had been delayed to the
  tiles' latency and the entries had not: capture came 17.5 ps after
  launch on average.
* Scan links. The chains are stitched along the leaf nets since run C3
  (``fabric_route.rst``), and what is left comes where a segment passes from
  one leaf to the next: 304 links, 3.4 ns in all.

At the route stage (E8, global routes, after the tree stage's repair) the
entries' capture clock read 13 ps later than on the placement estimates,
and 1,451 endpoints missed again, 1,246 of them ``in_data``. Hold repair
then inserted 4,011 cells for a need of 10.7 ns, and the setup repair
before it 1,811 more: the router's hold repair pads endpoints that already
meet the margin, unless told to keep nothing in hand.

Changes, and what each removed
-------------------------------

Each row adds one change to the one above. Cells are the hold cells that
the tree and route stages inserted.

====  ===========================================================  ===========  ===========  =====
run   change                                                       tree stage   route stage  total
====  ===========================================================  ===========  ===========  =====
E8    release 1.0's flow                                           3,411        5,822        9,233
E12   margin 7 ps, no padding beyond the margin                    3,196        2,895        6,091
E11   delay cells in place of the ``in_data`` port buffers         2,448        1,428        3,876
E10   skid entries balanced with the broadcast registers           2,299        988          3,287
E15   BUFx12 behind the clock gates, route in passes, hold stage   2,821        495          3,316
====  ===========================================================  ===========  ===========  =====

* Hold margin. Sign-off's extraction read the routed fabric's hold slack at
  FF between 6.7 ps below and 6.9 ps above the router's, on the 11,475
  endpoints under 60 ps (1% below -4.1 ps, median -0.4 ps; closing run 3's
  layout). ``make fabric-hold-extraction`` measures it on each release
  layout and fails when the margin does not cover the largest loss. It
  failed, as it should, at a margin of 5 ps. The margin was set to 7 ps.
* The router's hold repair keeps nothing in hand beyond the margin
  (``tools/pnr_hooks.tcl``).
* Shared delay. Before the tree stage's hold repair, each ``in_data`` and
  ``in_dest`` port's first buffer becomes the smallest of HB1 to HB4 that
  brings its loads to the margin plus 10 ps, the estimated move of the
  entries' clock at the route stage. This puts one delay ahead of the two
  entries of each bit, 1,264 of 1,304 bits in E10, where hold repair had
  put a chain in front of each entry. No cell is added.
* Skid balance. The skid entries' leaf nets join the groups that the
  balancing step delays towards the tiles' latency, 257 groups in place of
  119. The skid-to-broadcast need fell from 19,075 ps to 5,407 ps. The
  ``in_data`` need rose by as much as the entries moved, and is met at the
  shared port delay.

E15's narrower buffers behind the clock gates moved the mean arrival that
the ports count from 19 ps earlier at FF (launch 223.3 ps), and the
``in_data`` need rose to 113 ns over 2,585 paths, up to 75 ps at one path.
The port's delay cell tops out at HB4, about 50 ps at FF, so hold repair
still put cells in front of the entries of the ports that need more. A
second delay cell in series at the port was not tried.

Scan links were left as stitched: their 2,260 ps of need at the tree stage
is 3% of the whole, and the segment order by leaf stays as it was.

The route
---------

Every run that changed the tree stage failed detailed routing. E9 (E10
without the padding option) and E10 ended with 344 and 232 violations, all
at the top and bottom edges of tiles: V6 cut spacing and M6 and M7 shorts
where far nets drop from M7 over a tile into the channel. E11 and E12
stalled at 7,000 to 8,500 violations and were stopped. E8, with the same
placement, routed clean. The router's own count stalled near 6,800 for
five iterations in each failing run, and its note named the wires over
``g_tile[6]``. The route stage now takes the wires off the nets of
each violation and routes them again, with the rest in place, up to four
passes (``flow/fabric/route_passes.tcl``). E13 closed in three passes (232
violations on 120 nets, then 1,900 opens on the ripped nets, then none).

Rerouting moved clock arrivals at some entries, and E13's routed fabric
read -5.7 ps of hold at FF on the router's extraction. Opening the data
nets of those paths to hold repair after routing gave +4.6 ps at best,
since the repair judges the nets that it leaves alone on estimates (E14).
A stage of its own after the repair of slow nets
(``flow/fabric/4_route_hold.tcl``) now puts an HB1 ahead of all loads of
each net whose endpoint lies under the margin plus 5 ps on the extracted
wires, and routes the changed nets in passes. On E15 the repair after
routing, with slow and hold nets open together, stalled at 10 violations
and was dropped. With the slow nets alone it routed in two passes, and the
hold stage then put 356 cells on 357 endpoints, routed in one pass, and
left +11.2 ps at FF. The cells are blunt, single HB1 delays.

Repair buffers at placement and at the tree stage
-------------------------------------------------

Placement's ``repair_design`` (400 um ``max_wire_length``, the Liberty slew
and capacitance limits) found 1,323 slew, 648 capacitance and 1,854 wire
length violations and inserted 6,878 buffers in 1,891 nets (E8). Traced
back through the repair buffers to the first cell of the net:

==========================================================  ========  ============
net                                                         buffers   limit
==========================================================  ========  ============
broadcast register's inverter to the corridor buffers       5,178     slew, load
broadcast stamp register's inverter to its loads            511       slew, load
port ``in_data`` to its port buffer                         279       wire length
``scan_en``                                                 172       slew, load
tile copies of ``vtime``, credit write requests             270       slew, load
other                                                       468
==========================================================  ========  ============

Three quarters lie on the broadcast trunk, the net from each broadcast
register's inverter (the scan flop has only QN) down the spine to the
corridor buffers of its channel mouths, some 250 um of wire with six
loads. The broadcast plan places the corridor buffers and leaves that trunk
to repair. These buffers answer to the Liberty slew limit and are needed.
Moving them into the plan, one trunk buffer for each pair of mouths, was
not done in this release: the fabric's setup margin at SS (+29.7 ps on
E15's global routes) leaves little room to change the trunk's delay.

The tree stage's 2,099 buffers are 1,721 ``rebuffer`` cells of setup repair
behind the new clock tree and 378 wire-length buffers. They answer to setup
at SS and to the wire length rule and stay.

Clock-tree slew
---------------

``scripts/clock_slew.tcl`` reads the slew at every clock-tree pin of each
level's final layout, at SS, TT and FF in both modes, against the 75 ps to
which the flows build the trees. On release 1.0 the fabric failed at SS with
78.7 ps at the input of the BUFx24 behind the clock gate of input 5's first
skid entry, four pins over. The tree builder puts a wide buffer behind each
clock gate, whose input pin (2.35 fF) is twice a BUFx12's. The tree stage
now makes those 153 buffers BUFx12 (``fabric(gate_root_buffer)``). On E15
the fabric's worst pin was 74.6 ps at SS, a BUFx12f input on a leaf,
0.4 ps under the limit, and 65.0 and 64.1 ps at TT and FF. The tile passed
at 59.1 ps. Both modes read the same, since ``scan_en`` does not reach the
clock tree. The check failed, as it should, on a tile SPEF whose clock nets
had twice their capacitance (92.4 ps, 84 pins over).

Not done
--------

* The broadcast trunk's 5,178 repair buffers stay (above).
* No common leaves were made for the skid entries and the broadcast
  registers of one input: the balancing step delays them as groups.
* The route passes and the hold cells at pins answer to a router that does
  not always close, not to its cause at the tiles' edges.
