Integration notes
=================

Octagon-XBAR is delivered as the fabric top ``xbar_fabric``, a hardened block
of 301.32 um by 345.60 um that contains eight placed copies of the output
tile ``xbar_tile``. You integrate the fabric as one block, with one clock, one
synchronous reset and its supply bumps. It routes signals on M1 to M7 and
uses M8 and M9 for power only. The tile's own views are delivered as well, so
that you can time, check and debug each level on its own. The interface
description gives the ports and their protocols, and the specification gives
the design.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, and none of them is committed. The target empties the
folder first and writes ``MANIFEST`` last, so a folder without a manifest is
an unfinished hand-off. ``make signoff`` runs the same target.

==================================================  ======  ==========================================
File                                                Level   Contents
==================================================  ======  ==========================================
``xbar_tile.gds``                                   tile    Layout of the finished tile
``xbar_tile.lef``                                   tile    Abstract with the signal pins, the
                                                            obstructions and the M6 supply pins
``xbar_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``      tile    Timing model at SS (0.63 V, 100 C), TT
                                                            (0.70 V, 25 C) and FF (0.77 V, 0 C)
``xbar_tile.v``                                     tile    Netlist without fill and tap cells
``xbar_tile.physical.v``                            tile    Netlist with fill and tap cells and the
                                                            supply pins, for LVS
``xbar_tile_ss.spef``, ``_tt.spef``, ``_ff.spef``   tile    Parasitics of the routed tile
``xbar_tile_func.sdc``, ``xbar_tile_shift.sdc``     tile    Constraints of each mode as the tile was
                                                            signed off, without a driver on ``clk``
``xbar_fabric.gds``                                 fabric  Layout with the tile's GDS merged into
                                                            every instance
``xbar_fabric.v``, ``xbar_fabric.physical.v``       fabric  Netlists without and with fill and tap
                                                            cells, both instantiating ``xbar_tile``
``xbar_fabric_ss.spef``, ``xbar_fabric_ff.spef``    fabric  Parasitics of the fabric's own wiring
``xbar_fabric_func.sdc``, ``_shift.sdc``            fabric  Constraints of each mode as the fabric
                                                            was signed off
``MANIFEST``                                        both    MD5 sum of every file above
==================================================  ======  ==========================================

The fabric's views contain the register ``INGRESS_ENABLE`` with the rest of
the fabric's logic (see the section Ingress port enable).

Each level is extracted once, so the SPEF files of a level are copies of
one extraction, named for the corner. The tile's comes from the kit's single
set of RC rules as given. The fabric's comes from the same rules with each
metal's capacitance scaled by the fabric's layout settings (M2 0.857, M3
0.933, M4 0.943, M5 0.960, M6 0.995, M7 1.08): the unscaled rules gave the
fabric's M2 to M5 wires 4 to 14% more capacitance than sign-off's
extraction, fitted over 41,458 routed nets, and M7 is set above its fit of
0.976 because sign-off lumps a long M7 wire's resistance, so its far end
arrives later than the scaled rules tell.
The constraints are written from the finished layout with propagated clocks.
Each port budget is set against the clock pin of a register at its level's
mean arrival (``-reference_pin``), so the files fit only the delivered
netlists. The tile's SDCs have no driving cell on ``clk``, which the
timing model would count into every arc. The functional SDCs hold
``scan_en`` at 0 by case analysis and the shift SDCs hold it at 1, as
sign-off times the two modes. The layout flow leaves ``scan_en`` free, and
the tile's Liberty views are written that way, so that they keep the arcs of
the scan ports for shift mode.

The hand-off has no abstract or timing model of the fabric itself. Time the
fabric from its netlist and SPEF with the tile's Liberty, as sign-off does, or
flat with the tile's netlist and SPEF in each instance. ``make
fabric-timing-compare`` times it both ways at SS and FF and lists the
difference for each group of paths. Timed flat, the port budgets must still
count from the fabric level's reference pin, the ``-reference_pin`` of the
delivered SDC. A mean taken over both levels' registers takes in the
tiles' registers, which come about 6 ps earlier at FF, and moves every
budget with it. The project's flat timing takes the fabric level's pin.

``scan_en`` is held constant in both modes and is timed as data in neither
of sign-off's modes. Its buffer tree is built for slew and load alone, so
change it at least one 10 ns shift cycle before the edge that is to see it.
``make tile-scan-enable-timing`` and ``make fabric-scan-enable-timing`` time
it at SS from the port, with the shift SDC's 4,000 ps input delay, to every
scan flop's and clock gate's SE pin and to each tile's ``scan_en``. In
release 1.5 it reaches the last pin 257 ps after the port in the tile and
654 ps in the fabric, and the worst slack against the 10 ns period is
+5,586 ps in the tile and +5,159 ps in the fabric.

Tile pins and abstract
----------------------

The tile's pins are placed from the committed pin order
``flow/tile/pin_order.txt``. Each row gives an edge, a position along it, a
layer and a port, and positions run west to east on the north and south edges
and south to north on the west and east edges. The tile's pin script places
the pins from this file, and ``make tile-check-floorplan`` compares every
placed pin with it by edge, order and layer. To move a pin, change the file
and rebuild the tile from its floorplan. The fabric reads the tile's
orientation from the abstract (the sides of ``cout_valid`` and
``crd_wr[0]``), so its tile placement needs no change for a new order.

==================  =====  ====  ==================================================
Edge                Layer  Pins  Order
==================  =====  ====  ==================================================
North, long         M5     712   ``crd_wr`` and ``crd_credit`` of inputs 0 to 3 in
                                 pairs, then for each input from 0 to 3 its 160
                                 ``cin_data`` and 16 ``cin_stamp`` bits, lowest
                                 bit first
South, long         M5     712   The same for inputs 4 to 7
West, inner short   M4     23    ``scan_out[1]``, ``scan_in[1]``, ``scan_out[0]``,
                                 ``scan_in[0]``, ``crd_vtime[7:0]``, ``clk``,
                                 ``crd_vtime[15:8]``, ``rst_n``, ``scan_en``
East, outer short   M4     165   ``cout_valid``, ``cout_ready``, ``cout_src[2:0]``,
                                 ``cout_data[159:0]``
==================  =====  ====  ==================================================

Long-edge pins stand 0.096 um apart, and the south edge is moved by 0.048 um,
so that north and south ``cin_*`` pins interleave and their drops from M7
take different tracks. Each input's group is centred in a quarter of the edge
beyond the credit pins. ``clk`` takes the M4 track nearest the middle of the
west edge, and the other west pins follow it at 0.48 um.

The abstract is 110.808 um by 65.340 um, of class ``BLOCK``. It obstructs M1
to M6 over the whole outline, so nothing may route through the tile below M7,
and the fabric crosses it on M7 only. ``VDD`` and ``VSS`` are pins on the
tile's horizontal M6 straps, 0.416 um wide and 2.16 um apart for each net,
which run across the whole tile. The tile takes its supply only where an M7
strap crosses them (see the section Power).

The fabric places the tiles in two columns of four, with the 68.904 um spine
between them and 12 um channels between the tiles of a column. Outputs 0 to
3 stand in the west column and outputs 4 to 7 in the east column, each from
north to south. Each tile's inner edge faces the spine, and its outer edge
faces the fabric's side, where that output's ``eg_*`` pins are.

=======================  ========================  ======================================
Position from the north  East column               West column
=======================  ========================  ======================================
1 and 3                  N                         FN (mirrored about the vertical axis)
2 and 4                  FS (mirrored about the    S (mirrored about both axes)
                         horizontal axis)
=======================  ========================  ======================================

With these orientations the two tiles that face a channel carry the same four
inputs on that edge, at the same x, so one broadcast net serves both. At the
fabric's boundary the north edge carries the ingress pins of ports 0 to 3 on
either side of the AHB-Lite pins and ``clk``, which are at the spine. The
south edge carries ports 4 to 7 on either side of ``rst_n``, ``scan_en``,
``scan_in`` and ``scan_out``, all on M5. Each ``eg_*`` pin is on M4 on the
west or east side, at the height of the tile pin that it serves.

Clock
-----

The chip's tree ends at the fabric's ``clk`` pin on the north edge, on the
spine's axis. Drive it at 800 MHz in functional mode, and keep it running
while ``rst_n`` is low. The fabric is timed with a ``BUFx4_ASAP7_75t_L``
driving the pin.

A trunk of three ``BUFx16f_ASAP7_75t_L`` runs down the spine's axis from the
pin to the centre of the spine. There an H-tree splits north and south, and
each branch splits again between its two tile rows, so that the four taps,
one for each row on the spine's axis, see the same wire and the same cells.
Only the trunk and the H-tree are placed by script. The tree builder makes
everything below the taps, the gated branches first, to a clock slew of
60 ps. Each tile's ``clk`` pin has a ``BUFx6f_ASAP7_75t_L`` hung directly on
its row's tap and more in series behind it, and each of the fabric's
registers on the credit loop has its own buffer, except each skid's count
and read pointer, which share a chain from their broadcast gate's leaf.

The fabric's registers on the credit loop, its broadcast registers and the
skid entries that feed them are balanced against the latest of them: a loop
register, or a leaf net of broadcast registers or of skid entries, that
arrives more than 20 ps earlier gets one more buffer, round by round, and
the last buffer of each group is then sized toward the middle of that
window. The buffers in front of each tile's ``clk`` pin then put the tiles'
registers, at the pin plus the tile's own insertion delay, in the middle of
the loop and broadcast registers, and the last of them is sized for the
smaller error at the worse of SS and FF. The tile's insertion delay is 218.5 ps at SS in its
current layout, as the tile's clock report
``build/xbar_tile/views/xbar_tile.clocks.txt`` gives it, and the tile's
Liberty views carry it in their arcs from ``clk``.

=======================================================  =====  =========
Quantity                                                 Limit  Corners
=======================================================  =====  =========
Offset from a fabric to a tile register, credit loop     30 ps  SS and FF
Offset from a fabric to a tile register, broadcast       30 ps  SS and FF
Spread of the four H-tree taps                           10 ps  SS and FF
Clock slew at a register's clock pin                     60 ps  TT
=======================================================  =====  =========

``make fabric-clock-skew`` measures the offsets and the tap spread on the
finished layouts and writes
``build/xbar_fabric/reports/clock_skew_LEVEL_CORNER.txt``, and sign-off
checks the slew. The report's row ``port_registers_from_mean`` gives the
spread of the fabric's port registers about their mean arrival. The port
budgets count from that mean, which lies about 458 ps after the ``clk`` pin
at SS and 286 ps at FF in release 1.5 (453 and 282 ps in release 1.4), so
your tree must clock the neighbouring registers at that arrival.

Reset
-----

Drive ``rst_n`` from the chip's reset controller, synchronous to ``clk`` and
low for at least two cycles. The fabric's own logic, the AHB-Lite slave
included, takes ``rst_n`` from the pin through a buffer tree with no
register. Each tile takes it one cycle later from a register in the spine
beside it, so with ``rst_n`` low for N cycles the fabric is in reset in
cycles 1 to N and the tiles in cycles 2 to N + 1. Flops with a reset use it
synchronously, and cell storage has no reset. The interface description,
section Reset, gives what each port does in reset and in the first cycle
after it. Reset sets every bit of ``INGRESS_ENABLE``, so every ingress port
is in service after it (see the section Ingress port enable).

The AHB-Lite slave drives ``hreadyout`` high and ``hresp`` low in reset, as
the protocol asks, unless it answers a data phase of its own. A master whose
reset ends before the fabric's may start a transfer then: an address phase
accepted while the fabric is in reset gets the two-cycle ERROR response and
has no effect, so repeat it after reset. A read in its wait state at the
first reset edge ends OKAY with the value it sampled at that edge.

Scan
----

All flip-flops of both levels are scan flops. The tile has two chains, and
the fabric has 16 chains of about 4,100 flops each. Fabric chain k = 2j + c
enters at ``scan_in[k]``, runs through chain c of tile j from the tile's
``scan_in[c]`` to its ``scan_out[c]``, and passes a lockup latch
(``scan_lockup_k``, a ``DLLx1_ASAP7_75t_L`` transparent while ``clk`` is low)
in the spine beside the tile. It then runs through a segment of the fabric's
own flops near tile j, whose last flop drives ``scan_out[k]``.

==================  ============================================  =====================
Port                Shift mode                                    Functional mode
==================  ============================================  =====================
``scan_en``         1 for the whole shift                         0
``clk``             Tester clock, 100 MHz (``scan_clk``, 10 ns)   800 MHz
``scan_in[15:0]``   Input of chain k                              Ignored
``scan_out[15:0]``  Output of chain k                             Last flop of chain k
``rst_n``           No effect                                     Reset
==================  ============================================  =====================

To shift, hold ``scan_en`` high and clock at 100 MHz. The clock gates take
``scan_en`` as their test enable, so all flops are clocked, and reset acts
through each flop's data input, so it has no effect during the shift. ASAP7's
scan flop has only an inverted output and the latch does not invert, so a bit
leaves its chain inverted when it has passed an odd number of inversions.

``make scan-sim-fabric`` traces the chains through the newest fabric and tile
netlists in ``build/``, writes each chain's length and inversions to
``build/scan/xbar_fabric/chains.txt``, and shifts a 512-bit pattern through
all 16 chains at 10 ns in simulation. It passes only when each bit comes out
as that table predicts, and ``make scan-sim-tile`` does the same for the
tile. Take the chain lengths for your patterns from the table. Release 1.3
is a new layout of the fabric, and its chains can differ from those of
earlier releases in length and inversion, so patterns written for an
earlier release may not fit them.

Power
-----

The fabric's supply enters only at its C4 bumps on M9, and the layout has no
other supply pins. The bumps stand on a 50 um pitch in both directions,
centred on the die, with VDD and VSS alternating in a checkerboard. That is
6 columns by 7 rows, 21 bumps of each net, with the first at (25.66, 22.80)
um. Each bump is a pin on the M9 straps of its net under its 16 um pad.

======  ================================================  ====================
Layer   Straps                                            Where
======  ================================================  ====================
M1, M2  Rails along the cell rows, 0.018 um wide          Fabric rows
M5      0.12 um wide, every 5.4 um                        Outside the tiles
M6      0.288 um wide, every 2.7 um                       Outside the tiles
M7      0.544 um wide, 19.968 um apart for each net,      Whole die, at fixed
        VSS half a pitch from VDD                         x over the tiles
M8, M9  1.6 um wide at 1.0 um spacing, close to 60% of    Whole die
        each layer
======  ================================================  ====================

Inside the tile, M1 and M2 rails and M3 to M6 straps carry the supply down
from its M6 pins. Over each tile the fabric's M7 straps stand at fixed x
relative to the tile's outline, VDD on the tile's centre line and every
19.968 um from it, and VSS half a pitch off, so that mirrored copies see the
same pattern. With 2 um kept clear at each end a tile sees 5 VDD and 6 VSS
straps, which cross its M6 pins at 145 VDD and 180 VSS points, listed in
``build/xbar_tile/1_floorplan.crossings.txt``. The tile's own IR analysis
feeds its grid only there. The spine's width keeps the two columns a whole
number of strap pitches apart, so one pattern serves all tiles, and the
fabric's grid script stops when a tile's straps stand more than 0.05 um off.
If you rebuild the fabric's grid, keep the pattern, or the tile's IR figure
no longer holds.

The static drops of the two levels add. The limit of 3% per rail at 1.25
times peak power is split into 0.5% inside the tile and 2.5% in the fabric's
grid. Sign-off measures static drop at the workload's power, which is peak
power, so the limits it applies are 1.25 times smaller. Percentages are of
0.7 V.

===========================  ===========  ===============  ================
Level                        1.25 x peak  At the workload  Fed at
===========================  ===========  ===============  ================
Tile                         0.5%         0.4%             The M7 crossings
Fabric grid                  2.5%         2.0%             The bumps
Each tile instance, summed   3%                            Both
===========================  ===========  ===============  ================

``make fabric-ir-map-signoff`` adds each instance's drop in the fabric's grid
to the tile's own worst drop, both from the sign-off runs, scales the sum to
1.25 times and writes ``build/xbar_fabric/reports/ir_map_signoff.txt``. The
50 um bump pitch does not divide the 77.34 um tile pitch, so each instance
sees the bumps at its own offset and has its own rows in the map. ``make
ir-maps`` gives the sums from each instance's own activity in the workload
run, with a picture of each instance. Its fabric figure for an instance is
the drop at the worst of the tile's strap crossings, each drawing the
current that the tile's own analysis gives it, and its tile figure is the
tile's worst cell with its crossings held at the nominal voltage. The sum of
the two bounds every cell of the instance. This is the map that the hand-off
delivers and the one whose figures the README gives.

Port budgets
------------

Budgets are measured from the mean clock arrival at the level's registers.
Setup is timed at SS with 38 ps of uncertainty, and hold at SS and FF with
8 ps. Derates are 5% early and late. The ports of both levels are timed with
a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load, and all minimum delays are 0.

================  ==============================================  ===========  ============
Level             Ports                                           Input delay  Output delay
================  ==============================================  ===========  ============
Fabric            ``in_*``, ``eg_*``, ``rst_n``, ``scan_*``       500 ps       500 ps
Fabric            ``h*``                                          625 ps       625 ps
Tile              ``cin_*``, ``rst_n``, ``scan_*``                625 ps       625 ps
Tile              ``crd_wr``, ``crd_credit``, ``crd_vtime``       375 ps       440 ps
Tile              ``cout_*``, with ``cout_ready`` in              620 ps       620 ps
Both, shift mode  Every port                                      4 ns         4 ns
================  ==============================================  ===========  ============

An input budget is the time after the mean clock arrival by which the
neighbour's data reaches the pin. An output budget is the time that the
neighbour needs from the pin to its capturing register, set-up included. At
the fabric your logic therefore has 500 ps (625 ps on the AHB-Lite port)
to reach each input pin, and 500 ps (625 ps) from each output pin. Because
the minimum delays are 0, your data must not change before the fabric's mean
clock arrival, and your registers must not be clocked earlier than it.
``in_ready`` is a flop. ``eg_*`` come straight from the tiles' output-stage
flops through port buffers at the tiles' outer edges, and ``eg_ready`` goes
straight to the tile's ``cout_ready``, with no register in the fabric.

The tile's port budgets are held in the tile's own sign-off configuration,
``signoff/xbar_tile.toml``, and its SDC repeats them. They assume the fabric
as the tile's only neighbour. ``cin_*`` and ``rst_n`` come from the fabric's
broadcast and reset registers. ``crd_wr`` comes from the fabric's ungated
flop, and the fabric needs 440 ps after ``crd_credit`` to reach its
scheduler, which leaves the tile 397 ps from ``crd_wr`` to ``crd_credit``
after uncertainty. ``crd_credit`` is combinational from ``crd_wr``, so any
other user of the tile must register it before it drives ``crd_wr`` again.
The ``cout_*`` budget of 620 ps leaves the fabric 120 ps from the tile's edge
to its own ``eg_*`` pin for the port buffer, the wire and the clock offset
between the levels. ``make fabric-flat-timing-final`` times both levels flat
and checks that the budgets add up.

Ingress port enable
-------------------

``INGRESS_ENABLE`` at offset 0x120 of the register window holds one enable
bit for each ingress port, and takes a single port out of service without
the fabric's reset. The interface description, section Register map, gives
its byte lanes, and section Handshakes the exact edges. Every bit is 1 after
reset. A write sets all eight bits from ``hwdata[7:0]``, so read the
register, change the bit and write the value back. If more than one agent
drives the register, serialize their updates.

To take port i out of service, clear bit i. Call E the edge that ends the
write's data phase. The port can still hand over a cell at edge E and at
edge E + 1, and none after that while the bit stays 0. The cells that the
port has handed over are stamped, dispatched and delivered to their outputs
as the credits allow. After edge E + 1 at most two of them are still in the
port's skid buffer. The register has no status bit that tells when the port
has drained. Wait for those cells at egress, or allow a fixed time with
egress running, before you treat the port as empty. A cell whose output is
stalled stays in the skid buffer until that output runs again.

While the port is out of service, the fabric ignores its ``in_valid``,
``in_data`` and ``in_dest``, so the port's source may drop or change them
freely, for example while it is reset or brought up. Disabling a port does
not affect the weights, the stamps or the other seven ports, and every
enabled port keeps handing over one cell per cycle when offered.

To bring the port back, set bit i. ``in_ready[i]`` rises at edge E + 1 if
the skid buffer holds fewer than two cells, and the first cell can be taken
at edge E + 2. The hold rule of the handshake applies again from then, and a
cell that the source still offers is taken. Before you set the bit, make
sure the source either holds ``in_valid`` low or offers a good cell with its
destination.

The fabric's reset sets every bit again, so a port that software took out of
service comes back with the rest. To keep it out, clear its bit again after
reset. The earliest write that takes effect is accepted at edge N + 1 and
ends its data phase at edge N + 2, so the port can hand over cells at edges
N + 2 and N + 3. A write accepted during reset ends with ERROR and writes
nothing. Hold the port's source quiet across reset if it must not send in
that window.

Software written for release 1.1 found nothing at 0x120. From release 1.2 a
write there takes effect, so check that no routine clears or sweeps the
window above the ``VTIME`` registers.

Known limitations
-----------------

The README gives the sign-off status of both levels from the release's
closing ``make signoff``, and ``signoff/pending`` lists each target that is
not met yet.

* Detailed routing of the fabric starts with global-route overflow, which the
  route stage allows up to 200 tracks. Release 1.3 leaves 3
  tracks at the route stage's global route, in the spine near the north
  margin, and 21 after its repairs, and its first detailed route pass ends
  with no violation. Its far nets that cross a corridor on M7 still broke
  that first pass on release 1.1's tree (``runs/base_respin.rst``).
* The router's buffering of nets over hardened blocks against crosstalk is
  turned off at the fabric's route stage, because it added buffers that no
  limit asks for. No crosstalk analysis is among the project's sign-off
  checks, so run your own on the M7 wiring over the tiles if you need one.
* Flat timing across both levels, and the clock offset check, run in
  OpenSTA. The router stopped on ``read_spef -path`` for tile instances
  named like ``g_tile[0].u_tile``, so expect the same if your timer reads the
  tile's SPEF for each instance by path.
* The hand-off has no view of the fabric of its own, and each SPEF is one
  extraction for all corners (see the section Views).
* The tile's own hold slack at FF is thin (+5.5 ps in its sign-off run). The
  fabric's flat timing checks it again with the neighbouring wiring.
* The tile is verified only inside the fabric, which sends a write request
  only after a credit, so one tile mutant in the credit logic survives as
  unreachable under that protocol (the Specification, section Credit rule).
  If you use the tile with other logic, keep to the credit rule, which the
  testbench asserts at every crosspoint.
* The fabric carries 3,435 hold cells in release 1.5, set
  chiefly by the derates on its clock latency, which ``signoff/pending``
  lists.
* ``INGRESS_ENABLE`` has no status bit, so software cannot see when a
  disabled port has drained (see the section Ingress port enable).
