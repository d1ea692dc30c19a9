Per-instance IR map
===================

The map adds each tile instance's drop in the fabric grid to the tile's own
drop, both from the whole sign-off runs of the two levels (the tile's
passing run and the fabric's first run), and scales the sum to 1.25 times
the workload's power. The activity is the testbench's sustained workload
(``+test=workload``: rotating permutation at full rate, random payload,
every input writing and every output reading each cycle), which sign-off
simulated on each level's final netlist over 84 to 2,584 ns. The fabric
drew 62.4 mW (25.4 mW of it in the eight tiles) and each tile 3.18 mW at
TT. The fabric was fed only at its bumps and the tile only at the fabric's
M7 crossings of its M6 straps.

::

   make fabric-ir-map-signoff

======  =====  ==============  ==============  ==============  ==========
output  net    fabric (mV)     tile (mV)       total (mV)      of 0.7 V
======  =====  ==============  ==============  ==============  ==========
0       VDD    1.16            1.11            2.28            0.325%
7       VDD    1.51            1.11            2.62            0.375%
0       VSS    1.91            0.86            2.77            0.396%
6       VSS    2.06            0.86            2.92            0.417%
======  =====  ==============  ==============  ==============  ==========

The worst instance is output 6 on VSS at 0.417% against 3%; the table
``build/xbar_fabric/reports/ir_map_signoff.txt`` has all sixteen rows. At
the workload's power sign-off read 0.757% for the fabric (its worst point
lies in the spine, not at a tile) against 2.0% and 0.127% for the tile
against 0.4%.

The fabric's figure at a tile is the drop that the fabric's analysis gives
at that instance's supply pins, and the tile's own figure is its worst
point, wherever it lies, so the sum is an upper bound for each instance.
Each instance sees the bumps at its own offset, and the spread across the
eight (1.16 to 1.51 mV on VDD) shows it.

Maps with the workload's activity, closing layout
-------------------------------------------------

``make ir-maps`` (one of the own checks of ``make signoff``) repeats the map
on the closing layouts with activity of its own. The simulator dumps the
RTL over exactly the workload's measurement window, 84.375 to 2,584.375 ns
(2,000 cycles of 1.25 ns), and the dump is mapped by register name onto
each level's routed netlist. The router's power analysis at TT propagates
it to every other net. The run was made on the layout of the closing
``make signoff`` (the second run in ``signoff_fabric.rst``, commit
``f8d292d`` for the own checks).

=======  ==============  ===========  ==============  ==============
Level    Registers       Clock gates  Input bits      Tile outputs
=======  ==============  ===========  ==============  ==============
Fabric   6,021 of 6,021  153 of 153   1,397 of 1,398  1,520 of 1,520
Tile     7,449 of 7,449  42 of 42     1,421 of 1,422  none
=======  ==============  ===========  ==============  ==============

The one input without a dump is the clock, whose activity follows its
constraint.

=======================================  ======  =====
Mean transitions per cycle               Fabric  Tile
=======================================  ======  =====
Data inputs (``in_data``, ``cin_data``)  0.407   0.405
Payload registers (128 bits or wider)    0.265   0.029
Other registers                          0.027   0.014
Gated clocks                             0.377   0.143
Tile outputs seen by the fabric          0.360
=======================================  ======  =====

The clock gates are enabled in 18.8% of the cycles in the fabric and 7.1%
in the tile. The power at TT is 40.87 mW for the fabric's own cells and
3.381 to 3.394 mW for each tile, 67.96 mW in all. Sign-off, which simulates
each final netlist, read 62.34 mW for the fabric and 3.18 mW for a tile, so
the activity propagated from the registers is 6 to 9% high.

======  =====  ===========  =========  ==========  ========
Output  Net    Fabric (mV)  Tile (mV)  Total (mV)  of 0.7 V
======  =====  ===========  =========  ==========  ========
0       VDD    1.12         1.54       2.66        0.380%
0       VSS    2.10         1.09       3.20        0.456%
1       VDD    1.28         1.54       2.81        0.402%
1       VSS    1.11         1.09       2.21        0.315%
2       VDD    1.28         1.54       2.81        0.402%
2       VSS    1.28         1.09       2.37        0.339%
3       VDD    1.22         1.54       2.76        0.394%
3       VSS    1.09         1.09       2.18        0.312%
4       VDD    1.68         1.54       3.22        0.460%
4       VSS    1.07         1.09       2.16        0.309%
5       VDD    1.27         1.54       2.81        0.402%
5       VSS    1.28         1.09       2.38        0.339%
6       VDD    1.37         1.54       2.91        0.416%
6       VSS    1.27         1.09       2.37        0.338%
7       VDD    1.30         1.54       2.84        0.406%
7       VSS    1.34         1.09       2.44        0.348%
Fabric  VDD    7.22         none       7.22        1.031%
Fabric  VSS    8.17         none       8.17        1.167%
======  =====  ===========  =========  ==========  ========

The limit is 3% of 0.7 V at 1.25 times the power for an instance. The
pictures in ``ir/`` (``fabric.png`` and ``tile_0.png`` to ``tile_7.png``,
drawn by ``scripts/ir_maps.py`` through KLayout) show the drop over each
instance with the bump grid's offset from its corner, and ``ir/table.csv``
holds the table. Both are written by ``make ir-maps``.

Each level is analysed at its own power and scaled by 1.25, since the grid
is linear. The tile's figure is its worst cell with its crossings held at
the nominal supply. In this run the fabric's figure was the voltage at the
tile's one supply terminal, which the fabric's analysis ties to every M6
strap of the abstract and at which it takes the tile's whole current. It
is no drop at any crossing, so the sum bounded nothing. The next section
replaces it. Glitch power, dynamic drop and electromigration are not
checked.

Worst feed point under each instance
------------------------------------

The fabric's analysis now feeds each tile where the fabric feeds it in the
layout, at the 145 VDD and 180 VSS crossings of its M7 straps with the
tile's M6 straps. The tile's own analysis writes the current that each
crossing supplies, summed over the wire pieces that leave the crossing's
square. The fabric's analysis takes the tile's supply pins off the nets
and places a stand-in cell on the M6 landing of the fabric's via stack at
each crossing, which draws that current. The run stops when the currents
of an instance differ from its power by more than 1%, when a stand-in cell
does not reach the grid, or when the map finds a tile terminal or a
missing crossing in the fabric's voltage file.

A cell's drop is its drop with the crossings held at nominal plus a
weighted mean of the crossing drops, with weights that add up to one. The
worst crossing plus the tile's worst cell therefore bounds every cell of
the instance, for the crossing drops that the fabric's analysis gives.
Those drops rest on the currents of the tile's own analysis. The tile's
straps, which would carry some current from a poorly fed crossing to a
better fed one, are left out of the fabric's network. ``ir_maps.py`` prints
this meaning with the table and writes it into ``report.txt``.

The run used the same layouts and workload dump as the section above,
``make ir-maps`` took 76 s, and the tile's part 23 s. Figures are at 1.25
times the workload's power, and the tile's own drop is 1.54 mV on VDD and
1.09 mV on VSS for every instance.

======  =====  =============  =============  ===========  ======  ======
Output  Net    Terminal (mV)  Worst feed     Mean feed    Total   Total
                              (mV)           (mV)         before  after
======  =====  =============  =============  ===========  ======  ======
0       VDD    1.12           1.05           0.75         0.380%  0.370%
0       VSS    2.10           2.25           0.91         0.456%  0.478%
1       VDD    1.28           1.26           0.86         0.402%  0.400%
1       VSS    1.11           1.18           0.83         0.315%  0.324%
2       VDD    1.28           1.25           0.86         0.402%  0.398%
2       VSS    1.28           1.37           0.85         0.339%  0.351%
3       VDD    1.22           1.17           0.75         0.394%  0.387%
3       VSS    1.09           1.12           0.77         0.312%  0.316%
4       VDD    1.68           1.70           0.96         0.460%  0.463%
4       VSS    1.07           1.13           0.80         0.309%  0.318%
5       VDD    1.27           1.23           0.88         0.402%  0.395%
5       VSS    1.28           1.35           0.84         0.339%  0.349%
6       VDD    1.37           1.32           0.89         0.416%  0.409%
6       VSS    1.27           1.34           0.87         0.338%  0.348%
7       VDD    1.30           1.28           0.87         0.406%  0.403%
7       VSS    1.34           1.44           0.79         0.348%  0.362%
Fabric  VDD    7.22           7.25                        1.031%  1.035%
Fabric  VSS    8.17           8.21                        1.167%  1.173%
======  =====  =============  =============  ===========  ======  ======

The terminal was not near the mean of the crossings. It lay within 7% of
the worst one, above it on VDD at seven instances and below it on VSS at
all eight. The worst instance is now output 0 on VSS at 0.478% against 3%.
The fabric's own cells rose by up to 0.5% because the tiles' current enters
the grid at the crossings.

Tile check in the flow
----------------------

The tile's finish stage used to print a drop at an input activity of 0.5,
which no workload gives, next to the tile's share and without a verdict
(0.417% on VDD against 0.4%). It now reads the analysis above, with each
instance's own activity from the workload's dump, and the stage fails when
an instance exceeds the tile's ``ir_drop_pct`` in its sign-off limits. The
dump comes from an RTL simulation and needs no fabric layout.

::

   ir_estimate: VDD worst drop 1.23 mV, 0.176% at tile_0 with the workload's activity, limit 0.4%: PASS
   ir_estimate: VSS worst drop 0.88 mV, 0.125% at tile_1 with the workload's activity, limit 0.4%: PASS

Sign-off read 0.89 mV (0.127%) on VDD and 0.68 mV on VSS for the same
layout at 3.18 mW, where this analysis draws 3.38 mW. Sign-off takes each
cell's power from simulating the routed netlist, and the gap in the worst
drop, 38% on VDD, is larger than the 6% in power. It was not traced.

Release 1.3's working run
-------------------------

``make ir-maps`` on working run W4 of release 1.3 rewrote ``ir/``. The
tiles read up to 0.444% (tile 4, VDD) and the fabric's own cells 1.180% on
VDD and 1.971% on VSS, against 3%. The fabric's cells read 1.087% in
release 1.2. The rise follows the rail vias that W4 leaves out of the
corridor mouths, where the rails are fed from the stacks on either side
(``base_respin.rst``, item f).
