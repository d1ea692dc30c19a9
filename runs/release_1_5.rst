Release 1.5, the register slave's reset response
=================================================

Release 1.5 changes the fabric's AHB-Lite register slave and lays the fabric
out again with release 1.4's flow. The tile is release 1.4's, byte for byte.

Cause and fix
-------------

The slave took an address phase at every edge with ``hsel``, ``htrans[1]``
and ``hready`` high, also at an edge that sampled ``rst_n`` low. The reset
at that edge cleared the write, read and access flags, so the transfer was
dropped. ``hreadyout`` was reset to 0, so its data phase ended OKAY only at
edge N + 2, a read returning 0, and a read in its wait state at edge 1 lost
the value it had sampled there. ``hresp`` was tied to 0. The bench had never
met this, because it derived ``hready`` from the fabric's own ``hreadyout``
and so never presented a transfer to the fabric in reset.

``hreadyout`` and ``hresp`` are now flops without a reset. An address phase
taken at an edge that samples ``rst_n`` low gets the two-cycle ERROR
response and writes nothing, ``hreadyout`` is high in reset unless the slave
answers a data phase of its own, and a read in its wait state at edge 1
ends OKAY at edge 2 with the value it sampled (commit ``91a6e7a``). The
documents followed in ``4f5d8ee``.

Tests
-----

The bench's bus now has a second slave that owns the data phase while the
fabric is in reset. The ``reset`` run adds 17 transfers across a reset at
N = 2 and at N = 5, and ``enable_reset`` adds the register's own cases at
N = 2 and 4. On the previous RTL, with the new bench, all twelve runs
failed in Verilator, for example::

   FAIL cycle 1: hreadyout 0 in reset with no data phase of the fabric's own
   FAIL cycle 1481: word write of WEIGHT[1][7] at the last reset edge: N = 2, ended OKAY at edge 4, expected ERROR at edge 4
   FAIL cycle 1597: read of WEIGHT[4][0] accepted at edge 0: N = 2, read returned 0, expected 246

(246 is 582 in hexadecimal.) On the new RTL, ``make sim`` (12 runs),
``make sim-poppy``, ``make sim-xcheck``, ``make sim-model`` and ``make
enable-mutants`` passed, and sign-off's design, bench, coverage (100% of
lines and branches) and mutants (30 of 30 and 20 of 20) passed. The hand
mutant ``no_register`` was rebased onto the new lines.

Three of the bench's new checks were also seen to fail once on a scratch
copy with a fault put in, in the four-state simulator. A slave whose ERROR
response kept ``hreadyout`` low for a third cycle failed the cycle-by-cycle
response check (``hreadyout 0 and hresp 1 in cycle 2 of its data phase``)
and the ending-edge check. A bench that idled one cycle too long before the
transfer failed the accept-edge check (``address phase accepted at edge 3,
expected 2``), and one that lost a transfer's tag failed ``the transfer did
not end``.

Trial W9 and closing run W10
----------------------------

Trial W9 laid out the fabric with the changed RTL, at 8 threads, on a tile
built anew from ``080ffdb`` on this machine, whose files came out byte for
byte as release 1.4's. Its checkout then moved to ``4f5d8ee``, whose bench
and documents change no stage's inputs, so no stage ran again. The tile's
sign-off passed there (28), ``signoff run --record`` on W9's fabric passed
29 checks and wrote the figures that ``e2bd541`` records, and every own
check and the hand-off passed on it.

The closing run, W10, is ``make THREADS=8 signoff`` from a new clone of
``e2bd541`` with an empty ``build/`` under the cache and the locked limits
beside the clone. It ran from 13:34 to 14:50 UTC (76 minutes), beside
W9's own checks until 13:57 and CI from 13:57 to 14:12. Every phase passed::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_fabric: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   signoff: every phase passed

``record`` passed 17 of 17 items against W9's figures, and W10's
synthesized netlists, DEF files, final netlists and SPEF are W9's byte for
byte. Every own check passed, with ``enable-gatesim`` (25 runs) on the new
bench, and ``make handoff`` wrote both deliveries. CI (``.ci/run`` with an
empty ``HOME``) passed 10 of 10 steps on a clean clone of ``e2bd541`` in
15 minutes.

Layouts against release 1.4
---------------------------

Release 1.4's build was rebuilt on this machine from a clean clone of
``0138c17`` (its fabric stages at 8 threads, on the tile built for W9).
Its fabric's synthesized netlist, route DEF, final DEF and final netlist
came out with the sums that ``release_1_4.rst`` gives for W8, so release
1.4 rebuilds byte for byte here. ``make release-compare`` of W10 against
that build::

   release-compare: xbar_tile/synth/netlist.v    7941df5e9f4bfaa8865548aff1222c10 7941df5e9f4bfaa8865548aff1222c10 SAME
   release-compare: xbar_tile/4_route.def        c2484f4b1dc5aabfa8d42abc9edae28c c2484f4b1dc5aabfa8d42abc9edae28c SAME
   release-compare: xbar_tile/5_finish.def       12919f6a9019d03ff01a61963f511c67 12919f6a9019d03ff01a61963f511c67 SAME
   release-compare: xbar_tile/5_finish.v         a25d8597bfbf933ceeb63dd7931a6728 a25d8597bfbf933ceeb63dd7931a6728 SAME
   release-compare: xbar_fabric/synth/netlist.v  0504260f4304e971c62eb6157c8adf76 709a31a112ae630132ac5194c025b762 DIFFERENT
   release-compare: xbar_fabric/4_route.def      58cf65976b199a702e720ab881eb0b40 1956cda0dfe2a11ccb2130fba2cba2ed DIFFERENT
   release-compare: xbar_fabric/5_finish.def     d270c2e57f1bf2999cff06f46bdc9fcb a9a04420a621680b98b4d8c37928503a DIFFERENT
   release-compare: xbar_fabric/5_finish.v       2aba37efcf9ec36ad8e4f8a3cfc57fcd ee4fdf5b000ee3c2d4d82dd7b6c98188 DIFFERENT
   release-compare: xbar_tile/xbar_tile.gds      740b174ff3b0bca314271a81638db37d gds_compare: SAME, 3726245 records equal, dates of 112 headers left out
   release-compare: xbar_fabric/xbar_fabric.gds  29aa539989612e57febaca81769f3a62 gds_compare: DIFFERENT at record 1490 (byte 17874 and 17874): type 0x06 against 0x06
   release-compare: FAIL, 5 files differ

The tile's files and GDS are release 1.4's. The fabric's synthesized
netlist has 15,245 cells (15,249), and every stage from it on differs, as a
new placement of the whole fabric does. The sums above are the ones to
compare the next change with.

.. image:: xbar_fabric.png
   :width: 320

*Release 1.5's routed fabric, drawn by W10.*

.. image:: release_1_5/congestion.png
   :width: 320

*Congestion after the route stage's first global route, from W10.*

The route stage's first global route overflowed 31 tracks (M2 5, M4 16,
M5 1, M6 9). Of its 26 gcells over capacity, 25 lie in the north margin on
the columns where the corridor nets leave the spine (x 116 to 129 um and
172 to 174 um), as in release 1.4, and one on the spine's west edge at
y 166 um. Its first detailed pass took the 1,189 southward nets first and
ended with no violation. The delay cells after routing took two rounds (513
and 48 cells).

Before and after
----------------

Release 1.4 from its closing run W8, release 1.5 from W10: sign-off figures
from the whole runs, the rest from the own checks that followed them.

==========================================  ==============  ==============
figure                                      1.4 (W8)        1.5 (W10)
==========================================  ==============  ==============
fabric cells, without taps and fill         38,588          37,582
hold cells                                  3,106           3,435
repair buffers                              9,252           8,098
corridor, far and relay buffers             7,104           7,104
port buffers, inputs and outputs            2,718           2,720
clock buffers (tree, offset, H-tree)        1,143           964
cell area (um2)                             5,894.5         5,784.4
power at TT, workload (mW)                  61.62           61.88
  of which the clock network                5.08            4.77
setup at SS (ps)                            +149.5          +152.0
hold at FF (ps)                             +10.1           +8.8
flat timing, SS setup and FF hold (ps)      +148.3, +7.0    +151.1, +7.0
credit loop, flat at SS (ps)                +334.6          +320.3
clock offsets at SS: loop, broadcast (ps)   22.3, 19.6      22.1, 27.3
clock offsets at FF: loop, broadcast (ps)   12.6, 24.2      13.1, 25.9
H-tree taps, SS and FF (ps)                 2.5, 1.4        1.7, 1.1
worst clock-pin slew at SS (ps)             59.4            59.1
slew at the tiles' inputs (ps)              298.3           288.9
SLVT share of the fabric's cells            2.94%           6.19%
static IR, fabric (sign-off)                1.255%          1.229%
IR per instance, fabric cells, 1.25 x peak  2.055%          2.094%
IR per instance, tiles, 1.25 x peak         0.441%          0.446%
router's hold against sign-off's, worst     4.33 ps         3.70 ps
  loss (own check)
``scan_en`` at SS against 10 ns, tile and   +5,586,         +5,586,
  fabric worst slack (ps)                   +4,864          +5,159
route stage's global route overflow         20              31
first detailed route pass (violations)      0               0
router and kit DRC                          0 and 0         0 and 0
==========================================  ==============  ==============

The worst clock-pin slew, 59.1 ps, is the tile's at SS. The worst slew at
the tiles' inputs is ``g_tile[7].u_tile/cin_data[1249]``, 288.9 ps against
319.9 ps. The fabric's worst setup path at SS runs from
``g_ingress[2].u_ingress.u_skid.count[0]`` to its ``broadcast_stamp[14]``
(+152.0 ps), and its worst hold path at FF from ``in_data[1184]`` into input
7's skid entry 0 (+8.8 ps). The tile's figures are release 1.4's (+200.6 ps
and +5.5 ps).

What got worse, and what was not run
------------------------------------

* The new placement costs 329 more hold cells and 11 more tracks of
  overflow than release 1.4, and the broadcast offset at SS rose from 19.6
  to 27.3 ps, within the specification's 30 ps. The SLVT share doubled,
  within 32%. No flow change was tried against these in this release. The
  hold cells and the overflow stay open in ``signoff/pending``, and so does
  the IR target.
* The sign-off DRC ran on 217 of the fabric's 1,085 windows and 36 of the
  tile's 84, as in earlier releases.
* The bench decides which cycles belong to a fabric data phase from its
  own tracking of the bus, which follows the fabric's ``hreadyout``. A
  faulty slave still fails the runs, but after the first fault some of the
  messages that follow can be knock-on effects of it.
