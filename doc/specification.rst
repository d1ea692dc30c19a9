Octagon-XBAR specification
==========================

Octagon-XBAR is the switch fabric of an eight-port 100GbE switch. It is a
buffered crossbar in ASAP7, clocked at 800 MHz (1.25 ns). Cells of 160 bits
arrive on eight ingress ports, each addressed to one of eight outputs. The
fabric top, ``xbar_fabric``, stamps each cell with a 16-bit virtual finish
time and broadcasts it to eight copies of the output tile, ``xbar_tile``. Each
tile owns one output. It keeps a small crosspoint buffer for each input and
sends the waiting head cell with the earliest stamp, one cell per cycle, to
the egress reassembly block outside the fabric.

The tile is hardened once and placed eight times. Apart from the tile there
are no macros, and cell storage is built from flip-flops. The design has
about 16,000 synthesized cells in each tile and 15,000 of the fabric's own,
about 140,000 in all before scan, clock trees and repair. The requirements
estimated 28,000 for the tile and 240,000 in all; the section Vt mix and
size gives the correction.

One cell per output per cycle is 160 bits at 800 MHz, or 128 Gb/s per output
and 1.024 Tb/s for the fabric. Against the 100 Gb/s line rate this is a
speedup of 1.28, which covers cell headers and segmentation loss.

Names
-----

The sign-off limits, constraints and testbench use these names.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Levels (module and sign-off configuration)
     - ``xbar_tile``, ``xbar_fabric``
   * - Clock port
     - ``clk`` at both levels
   * - Functional mode
     - ``func``, clock ``clk``, 1.25 ns
   * - Shift mode
     - ``shift``, clock ``scan_clk`` on port ``clk``, 10 ns
   * - Reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - Scan
     - ``scan_en``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]``, with N = 2 in
       the tile and N = 16 in the fabric
   * - Tile interfaces
     - cell bus in ``cin_*``, credit interface ``crd_*``, cell bus out
       ``cout_*``
   * - Fabric interfaces
     - ingress ``in_*``, egress ``eg_*``, AHB-Lite ``h*``
   * - Size parameter
     - ``CROSSPOINT_DEPTH``, written D below, 4 as built, 2 to 4 allowed
   * - Throughput figure
     - ``min_output_gbps``

In the rules below, i is an input (ingress port), j an output (tile) and a
pair (i, j) is the traffic from input i to output j.

Fabric
------

Behind each ingress port the fabric has a two-entry skid buffer, a scheduler
and a stamp unit. The skid buffer takes the cell and its destination
(``in_dest``), and ``in_ready`` is a flop, so the port has no combinational
path from ``in_valid``. The flop's next state is gated by the port's enable
bit (see the section Ingress port enable).

The scheduler dispatches the head cell when the destination tile's credit
for this input is high. The credit arrives late in the cycle, so it drives
only two things: the eight ``crd_wr`` flops of the input, one for each tile,
and the skid buffer's pop. The ``crd_wr`` flops are ungated and load every
cycle with "dispatch and destination is j". Do not gate them, because a gated
flop keeps its last 1 when dispatches stop, and the tile would then write the
same cell every cycle until its crosspoint overflows.

The stamp unit computes the stamp of the head cell from flops, in parallel
with the credit. The broadcast register of the input loads the head cell and
its stamp whenever the skid buffer has a head, an early enable that does not
wait for the credit. A head that finds no credit is stamped again in the next
cycle. The broadcast register drives lane i of ``cin_data`` and
``cin_stamp`` of all eight tiles.

The fabric also holds the per-pair tables and the register port.

* ``F[i][j]``, 16 bits, the last finish time of each of the 64 pairs.
* ``W[i][j]``, 10 bits, the inverse weight of each pair, set over AHB-Lite.
* ``V[j]``, 16 bits, a copy of tile j's ``crd_vtime``, registered once.
* The AHB-Lite slave, on ``clk``, with ``INGRESS_ENABLE``, one enable bit
  for each ingress port.
* One reset register per tile, in the spine beside it.

The egress ports ``eg_*`` are the tiles' ``cout_*`` ports through port
buffers, with no register.

Tile
----

The tile has eight input registers, one per input. Input register i takes
lane i of ``cin_data`` and ``cin_stamp`` at the end of a cycle in which
``crd_wr[i]`` is high.

Behind each input register is a crosspoint buffer of D entries, each a
160-bit cell and its 16-bit stamp. The head entry keeps its cell and stamp in
registers of their own, loaded through the next-head mux, so that the
arbiter's compare and the read mux start at flops. The other entries are
plain flip-flops written from the input register through clock gates, with no
load mux. Storage has no reset.

When the buffer is empty after this cycle's pop (occupancy minus pop is zero)
and the input register holds a cell, that cell goes straight to the head,
stamp included. This is the steady state of a single flow at full rate. The
next-head mux must take the input register in that case and never an
unwritten entry, whose contents are random after reset.

The output arbiter picks one head per cycle, as the section Output arbiter
describes. The read mux is an AND-OR of each head with its grant. It is
reduced along the long axis of the tile toward the output edge, so that about
180 bits cross the middle of the tile instead of 1,408.

The output stage is a two-entry buffer that drives ``cout_valid``,
``cout_data`` and ``cout_src`` from flops. The arbiter grants only while the
stage is not full, and the not-full condition is itself a flop, so
``cout_ready`` has no path to the arbiter or the credits.

The virtual-time register and the credit logic complete the tile. Both are
described in their own sections.

Cycle plan
----------

A cell that meets no contention moves one stage per cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Unit
     - Action
   * - 0
     - Fabric ingress
     - ``in_valid`` and ``in_ready`` are high, and the cell enters the skid
       buffer at the end of the cycle.
   * - 1
     - Scheduler and stamp unit
     - The head cell is stamped and loaded into the broadcast register. With
       a credit from its destination it is dispatched, which sets the
       destination's ``crd_wr`` flop and pops the skid buffer.
   * - 2
     - Broadcast
     - The broadcast register drives ``cin_*`` to all tiles and ``crd_wr``
       to the destination. The pair's finish time takes the stamp. At the end
       of the cycle the destination's input register takes the cell.
   * - 3
     - Tile crosspoint
     - The input register writes the crosspoint buffer, or its head if the
       buffer is empty after this cycle's pop.
   * - 4
     - Tile arbiter
     - The arbiter picks the earliest head, pops it and loads the output
       stage. The next head is ready for cycle 5.
   * - 5
     - Tile output
     - ``cout_valid`` is high, and the fabric passes it to ``eg_valid``.

Credit rule
-----------

The credit for input i tells the fabric whether a cell dispatched in this
cycle will find room in crosspoint i when it arrives two cycles later.

::

   crd_credit[i] = (occupancy[i] + pending[i] + crd_wr[i] - pop[i]) < D

Here ``occupancy`` counts the entries of buffer i, head included,
``pending`` is the valid bit of input register i, ``crd_wr[i]`` is this
cycle's write request and ``pop[i]`` is this cycle's pop of buffer i. The
credit is combinational from ``crd_wr`` and from the arbiter's pop. The sum
counts all cells already committed to the buffer, so no crosspoint
ever holds more than D cells.

A single flow at full rate has, in each cycle, one cell on ``crd_wr``, one
in the input register and one at the head being popped. The sum is then
1 + 1 + 1 - 1 = 2, so the flow keeps its credit only if D is at least 3. At
D = 2 the loop settles into a three-cycle pattern with two dispatches.

.. list-table::
   :header-rows: 1

   * - Cycle
     - occupancy
     - pending
     - crd_wr
     - pop
     - Sum
     - Credit at D = 2
   * - t
     - 0
     - 1
     - 1
     - 0
     - 2
     - low
   * - t + 1
     - 1
     - 1
     - 0
     - 1
     - 1
     - high
   * - t + 2
     - 1
     - 0
     - 1
     - 1
     - 1
     - high

In general a cell takes one of the D places when it is dispatched and gives
it back at the earliest three cycles later, when its pop cancels it in the
sum, so one crosspoint carries at most D / 3 cells per cycle. A single flow
therefore runs at 2/3 of full rate at D = 2 and at full rate at D = 3 and 4.
Two or more flows into one output offer at least 2 x 2/3 cells per cycle,
more than the output can take, so the output sends one cell per cycle at any
depth from 2 to 4. Depth sets only whether a single flow keeps full rate
across the credit round trip.

The fabric sends a write request only in the cycle after a credit, so the
sum occupancy + pending + crd_wr never exceeds D. Each write request
therefore arrives while occupancy + pending is below D, and occupancy +
pending itself never exceeds D. The RTL simulations assert both at every
crosspoint of every tile.

The tile does not check write requests against its credits. It takes each
one into the input register and counts the cell in the next cycle. Only reset
drops a write request, because reset holds the valid bit of the input
register low. A write request that no credit allowed is stored like any
other while the buffer has room. If it meets a full buffer with no pop, the
cell overwrites the oldest entry behind the head, and the count passes D.

.. list-table::
   :header-rows: 1

   * - D
     - Count after the write
     - Result
   * - 2 or 4
     - D + 1
     - The overwritten cell is lost, and the new cell leaves twice, once in
       the lost cell's turn and once in its own.
   * - 3
     - 0
     - The buffer reads as empty and its cells are lost. Until the next
       reset, later cells can be replaced by stale entries.

Stamp rule
----------

When a cell of pair (i, j) is dispatched, the fabric stamps it and updates
the pair's finish time.

::

   stamp   = later(F[i][j], V[j]) + W[i][j]    (mod 2^16)
   F[i][j] = stamp

``later(a, b)`` is b when a is earlier than b, and a otherwise, with the
compare of the section Output arbiter. ``V[j]`` in a cycle is the value that
tile j's ``crd_vtime`` had in the cycle before. The finish-time update is
registered one cycle after the dispatch, and a bypass from the broadcast
register's stamp serves a second cell of the same pair in the next cycle, so
stamps come out exactly as the rule gives them.

Finish-time clamp
~~~~~~~~~~~~~~~~~

Every cycle, each ``F[i][j]`` that is earlier than ``V[j]`` is set to
``V[j]``. When a finish-time update of the same pair falls in that cycle, the
update wins.

The clamp is needed because stamps are 16 bits wide. A pair that stays idle
while ``V[j]`` advances by more than 2^15 (2,048 cycles of a single flow at
weight 16) would otherwise appear to lie in the future, and its next stamp
would be wrong.

The clamp leaves the stamps as the rule gives it. A finish time is raised
only when it is earlier than ``V[j]``, and then ``later(F, V)`` is ``V[j]``
with or without the clamp. Because ``V[j]`` never steps back, it stays at or
above the raised value until the pair's next dispatch, and that cell is
stamped ``V[j] + W``, the value the rule gives with unbounded numbers. If
``V[j]`` could step back, a raised finish time would stand above it and the
pair's next stamp would come out late by the step.

Stamp window
~~~~~~~~~~~~

The wrap-safe compare is transitive only while all stamps that can meet lie
within 2^15 of each other. Each stamp held between the stamp unit and the
tile's output stage lies within (D + 6) x 1023 of ``V[j]`` in either
direction. At D = 4 that is 10 x 1023 = 10,230. The testbench asserts the
bound.

A new stamp is ahead of ``V[j]`` by its own weight plus one weight for each
earlier cell of the same pair whose stamp ``V[j]`` does not cover yet. Such a
cell can be in these places.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Place
     - Cells
   * - Broadcast register
     - 1
   * - ``crd_wr`` flop, input register and crosspoint buffer, together
       bounded by the credit
     - D
   * - Output stage
     - 2
   * - Granted in the last two cycles, not yet through ``crd_vtime`` and
       ``V[j]``
     - 2
   * - The new cell's own weight
     - 1
   * - Total
     - D + 6

The places overlap, so the count is conservative. A stamp can fall behind
``V[j]`` only if later stamps are granted while its crosspoint holds no head,
and those stamps obey the same bound, so a stamp never lies more than
(D + 6) x 1023 behind ``V[j]`` either. Two live stamps are therefore at most
20,460 apart at D = 4, less than 2^15 = 32,768.

Weights
~~~~~~~

The weight is an inverse weight. A backlogged pair of weight 1 or more
receives a share of its output in proportion to 1 / ``W[i][j]``. A weight of
0 gives no share (see the section Weight zero). The width of W follows from the
window.
Two live stamps can be up to 2 x (D + 6) x Wmax apart, which must stay below
2^15 at D = 4. With 10 bits (Wmax = 1023) the spread is 20,460. With 11 bits
(Wmax = 2047) it would be 40,940 and the compare would fail. All weights
reset to 16.

Weight zero
~~~~~~~~~~~

A weight of 0 is not strict precedence. A weight-0 cell is stamped
``later(F, V)``, which is at least the output's current virtual time. It
waits behind all heads with earlier stamps, and behind equal stamps from
lower-numbered inputs.

For example, set all weights to 16 except ``WEIGHT[7][0]``, which is 0, and
start from F = V = 0. Inputs 0 to 6 each send one cell to output 0 in the same
cycle, and each is stamped 16. Egress is stalled. The tile grants
inputs 0 and 1 into its two-entry output stage and stops, and its virtual
time becomes 16. Input 7 then sends a cell to output 0, which is stamped
later(0, 16) + 0 = 16. It ties with the heads of inputs 2 to 6, loses each tie
to the lower input number, and leaves after all five.

A backlogged pair of weight 0 starves its output's other pairs. Each of its
cells is stamped ``V[j]``, so ``V[j]`` stops advancing, and every other
pair's stamps, ``V[j]`` plus its weight, are never earlier. While such a pair
stays backlogged, the output's other pairs are served only in cycles in which
that pair has no head, so not at all while it sends at full rate. Their
ingress ports then stall behind heads bound for that output (interface
description, section Handshakes), and their cells to other outputs wait too.

Output arbiter
--------------

Stamp a is earlier than stamp b when bit 15 of a - b (mod 2^16) is set. The
arbiter compares all 28 pairs of head stamps in parallel. Input i wins when
its head is valid and, against every other valid head j, its stamp is
earlier, or equal with i < j. Equal stamps therefore go to the lower input.

Pick, pop and next-head update complete in one cycle, so one crosspoint can
send on consecutive cycles. The pop also drives the credits and must reach
``crd_credit`` by 772 ps after the clock (see the section Timing budgets).

Two stamps exactly 2^15 apart would each compare as earlier than the other.
The stamp window keeps live stamps far closer than that.

Virtual time
------------

The tile's virtual-time register resets to 0. On each grant it takes the
later of its own value and the granted stamp, so it never steps back.
``crd_vtime`` shows it from the cycle after the grant, and the fabric's copy
``V[j]`` follows one cycle later.

The register does not simply follow the last granted stamp. A cell stamped
against an older virtual time can be granted after a cell with a later stamp,
and a register that followed it would step back. For example, a virtual time
of 150 stepping back to 110 left pairs clamped at 150, and their next stamps
came out 40 late.

AHB-Lite slave
--------------

The slave runs on ``clk`` and takes its reset from the fabric's ``rst_n`` pin
with the rest of the fabric. Writes complete with no wait state. Reads insert
one wait state and drive a registered ``hrdata``. The registers are
``WEIGHT[i][j]``, ``VTIME[j]`` and ``INGRESS_ENABLE``, and their map and the
transfer rules are in the interface description, section Register map.

``hreadyout`` and ``hresp`` are flops without a reset, so the slave answers
the bus in reset as out of it. An address phase accepted at an edge that
samples ``rst_n`` low gets AHB-Lite's two-cycle ERROR response and has no
effect: ``hresp`` is high in the two cycles after that edge, ``hreadyout``
low in the first and high in the second. Every other transfer ends OKAY.
With no data phase of its own to answer, the slave drives ``hreadyout`` high
and ``hresp`` low, in reset too.

::

   next hreadyout = NOT (accept AND (NOT hwrite OR NOT rst_n))
   next hresp     = (accept AND NOT rst_n) OR (hresp AND NOT hreadyout)

Here ``accept`` is ``hsel`` AND ``htrans[1]`` AND ``hready``. After power-up
``hreadyout`` is defined from the first reset edge and ``hresp`` from the
second.

In the edge numbering of the section Reset, transfers that meet reset end as
follows, for reads and writes of every register and size.

* An address phase accepted at an edge e from 1 to N has no effect and ends
  with ERROR at edge e + 2.
* A read whose data phase is under way at edge 1 samples its register at
  edge 1, before the reset acts, and ends OKAY at edge 2 with that value.
* A write whose data phase ends at edge 1 ends OKAY, and the reset at that
  edge sets the register to its reset value, as it would after any earlier
  write.
* An address phase accepted at edge N + 1 or later is performed.

Ingress port enable
-------------------

``INGRESS_ENABLE`` lets software take one ingress port out of service, for
example while its segmenter is brought up, without the fabric's reset, which
stops all eight ports. The register was added in release 1.2 by a functional
ECO and is base function of the fabric from release 1.3. It needs no port at
either level, and the tile does not see it.

The eight enable bits sit in the AHB-Lite slave beside the weights. A ninth
register, the access flag, is loaded every cycle with "address phase
accepted and ``haddr[11:2]`` selects 0x120", so it is high in the data phase
of an access to the register. Two registers that the slave loads from the
accepted address phase qualify the access. The read-wait register is high
exactly in the first data-phase cycle of a read and so tells a read from a
write, and the lane-0 register holds whether the transfer includes byte
lane 0. The bits take ``hwdata[7:0]`` at the end of a write's data phase
with the access flag and lane 0 set. For a read, the access flag selects the
bits into bits 7:0 of the read data, after the weight and virtual-time
cases. ``hrdata`` takes the read data only in a read's first data-phase
cycle, so it stays 0 after a write.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Register
     - Flops
     - Reset
     - Load
   * - ``ingress_enable[7:0]``
     - 8
     - 1
     - ``hwdata[7:0]`` when the access flag and lane 0 are set and the
       read-wait register is not
   * - ``enable_access``
     - 1
     - 0
     - Every cycle, with the decode of the accepted address phase

Reset has priority over both loads. At every edge that samples ``rst_n``
low the bits go to 1 and the access flag to 0, so a write to the register
meets reset as any other write does (see the section AHB-Lite slave).

The bit of port i reaches its skid buffer through the ingress unit, where it
gates the next state of the ``in_ready`` flop.

::

   next in_ready[i] = INGRESS_ENABLE[i] AND (count[i] + push[i] - pop[i] < 2)

Here ``count[i]`` is the number of cells in skid buffer i, ``push[i]`` is
``in_valid[i]`` AND ``in_ready[i]``, and ``pop[i]`` is the scheduler's pop
of the buffer in this cycle.

The AND takes the register bit and not the write data, so the port sees a
change one edge after the register. The interface description, section
Handshakes, gives the exact edges. Each port has one ``in_ready`` flop. Its
only loads are the port, the push and the scan path, and no logic takes a
low ``in_ready`` to mean a full buffer, so a port disabled with zero or one
cells keeps its buffer in order. Nothing else reads the bit. Cells that the
port handed over are stamped, dispatched and delivered like any others, and
the weights, stamps, virtual times, credits and the other ports do not see
the bit. Every enabled port keeps handing over one cell per cycle when
offered.

The AND adds one gate to the ``in_ready`` path, which carries the tile's
late credit through the pop (see the section Timing budgets). The nine
registers are scan flops on the ungated clock. The enable bits hold their
value through an input mux, not a clock gate. The clock tree and the scan
chains take them with the rest of the fabric's flops (see the section Scan).

Reset
-----

``rst_n`` comes from the chip's reset controller, already synchronous to
``clk``, and ``clk`` must run while it is low. The design is one clock domain
with one reset pin. A reset of the fabric at its pin is therefore the only
reset, and it also resets the tiles one cycle later.

The fabric's own logic, the AHB-Lite slave included, takes ``rst_n`` from the
pin through a buffer tree with no register, which its 500 ps budget allows.
Each tile's ``rst_n`` comes from a register in the spine beside it, and the
tile uses its pin through its own buffer tree. Flip-flops with a reset
use it synchronously, because no ASAP7 scan flop has an asynchronous reset.
Cell storage has no reset.

Number the rising edges of ``clk`` so that edge 1 is the first at which the
fabric samples ``rst_n`` low, and call the cycle that begins at edge k cycle
k. With ``rst_n`` low for N cycles, the fabric is reset at edges 1 to N and
runs from edge N + 1. Each tile is reset at edges 2 to N + 1 and runs from
edge N + 2. A level is in reset from its first reset edge to its first edge
that samples ``rst_n`` high, so the fabric is in reset in cycles 1 to N and a
tile in cycles 2 to N + 1.

The minimum reset length is two cycles (N = 2).

One cycle is not enough. The fabric's first edge out of reset, edge N + 1,
samples the tiles' ``crd_credit`` and ``crd_vtime`` as they were in cycle N.
With N = 1 that is cycle 1, in which the tiles have not been reset yet and
still show their old state. The old credits do no harm, because the skid
buffers are empty. The copy ``V[j]`` however takes the old virtual time at
edge 2, and in cycle 2 the clamp raises the finish times to it. At edge 3
``V[j]`` steps back to the tile's reset value of 0, and the first stamps after
reset come out late by the old virtual time.

Two cycles are enough for every flop, pipeline stage and handshake. Each
flop clears at its level's first reset edge, because a synchronous reset
depends on nothing else. What remains is what each level samples from the
other at its first edge out of reset.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - Unit
     - Reset edges
     - State after reset
     - First edge out of reset samples
   * - Skid buffers, ``in_ready``
     - 1 to N
     - Empty, ``in_ready`` low
     - ``in_valid``, ignored because ``in_ready`` was low
   * - Schedulers, ``crd_wr`` flops
     - 1 to N
     - No dispatch, ``crd_wr`` low
     - ``crd_credit`` of cycle N, low because the tile is in reset, and no
       head to dispatch
   * - ``F``, ``W``, ``V``
     - 1 to N
     - F = 0, W = 16, V = 0
     - ``crd_vtime`` of cycle N, the tile's reset value 0 when N is at
       least 2
   * - AHB-Lite slave
     - 1 to N
     - Write and read state cleared, ``INGRESS_ENABLE`` 0xFF; ``hreadyout``
       and ``hresp`` not reset
     - The bus in cycle N. An address phase accepted at edge N + 1 is
       performed.
   * - Tile input registers
     - 2 to N + 1
     - Empty
     - ``crd_wr`` of cycle N + 1, low because the fabric left reset with
       empty skid buffers
   * - Crosspoints and heads
     - 2 to N + 1
     - Empty, storage not reset
     - Nothing from the fabric but the input registers
   * - Arbiter, output stage
     - 2 to N + 1
     - Empty, ``cout_valid`` low
     - ``cout_ready``, ignored with the stage empty
   * - Virtual-time register
     - 2 to N + 1
     - 0
     - Nothing from the fabric

A cell that the tile took into an input register at edge 1 is cleared at
edge 2, so no cell dispatched before reset survives it. The first cell
accepted after reset enters a skid buffer at edge N + 2, is dispatched in
cycle N + 2 at the earliest and reaches a tile that has been out of reset
since edge N + 2. The spine's reset registers have no reset of their own.

Reset acts through each flop's data input, so it has no effect while
``scan_en`` is high. The interface description, section Reset, lists what
each port does in reset, in mid-transfer and in the first cycle after.

Timing budgets
--------------

Port budgets are measured from the mean clock arrival at the registers.
Uncertainty is 38 ps for setup and 8 ps for hold in both modes, and derates
are 5% early and late. Setup is timed at SS (0.63 V, 100 C) and hold at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - Tile
     - ``cin_*``, ``rst_n``
     - 625 ps
     -
   * - Tile
     - ``crd_wr``, ``crd_credit``, ``crd_vtime``
     - 375 ps
     - 440 ps
   * - Tile
     - ``cout_*``, with ``cout_ready`` in
     - 620 ps
     - 620 ps
   * - Tile, functional mode
     - ``scan_*``
     - 625 ps
     - 625 ps
   * - Fabric
     - ``in_*``, ``eg_*``, ``rst_n``
     - 500 ps
     - 500 ps
   * - Fabric
     - ``h*``
     - 625 ps
     - 625 ps
   * - Both, shift mode
     - every port
     - 4 ns (40% of 10 ns)
     - 4 ns (40% of 10 ns)

The credit loop closes in one cycle across both levels. The fabric's
``crd_wr`` flop reaches the tile pin in 375 ps. The tile passes the request
to ``crd_credit`` in the remaining 1250 - 375 - 440 = 435 ps, less 38 ps of
uncertainty, which leaves 397 ps inside the tile. The fabric then has 440 ps
from the tile pin to the scheduler's enables. The arbiter's pop starts at a
flop and must reach ``crd_credit`` by 1250 - 440 - 38 = 772 ps. The two
outer budgets together are 815 ps, 65% of the period.

The tile's ``cout_*`` budget is 620 ps, which leaves the tile less time than
the required 560 ps would. The fabric must put a buffer at each ``eg_*`` port
(about 45 ps at SS) and has to meet its own 500 ps at the pin. With 560 ps at
the tile the fabric would have (1250 - 500) - (1250 - 560) = 60 ps from the
tile's edge to its pin for the buffer, the wire and the clock offset between
the levels, which is not enough. With 620 ps it has 120 ps, in both
directions. The ``eg_*`` port buffers sit at each tile's outer edge.

The tile's port budgets are its own configuration. Its timing views are
written from an SDC without the clock port's driving cell, and the fabric's
flat timing checks that the two levels add up.

Floorplan
---------

Tile outline and pins
~~~~~~~~~~~~~~~~~~~~~

The tile is 110.808 um by 65.340 um (1.696:1) with its long edges horizontal,
at 52% utilization, because the crossbar is bound by wiring and not by cells.
The floorplan stage derives the outline from the netlist. At D = 4 the tile
synthesizes to 2,999 um2, which becomes 3,542 um2 once the scan flops are
swapped in and 3,569 um2 with the well taps. That is 52% of a core of
108.648 um by 63.180 um, and a margin of 1.08 um on each side gives the
outline.

Inputs 0 to 3 have their pins on the north edge and inputs 4 to 7 on the south
edge, in input order. Each input has 178 pins on its edge (``cin_data``,
``cin_stamp``, ``crd_wr`` and ``crd_credit``), so each long edge carries 712
pins on M5, two tracks (0.096 um) apart. The ``crd_wr`` and ``crd_credit``
pins of the four inputs come first, at the inner end of the edge next to the
spine, to keep the credit loop's wires short, and the ``cin_*`` groups follow
outward, 9.7 um apart. The south edge is shifted by one M5 track, so that the
north and south ``cin_*`` pins are interleaved in x and their drops from M7
use different tracks.

The inner short edge carries ``clk`` at its middle, ``rst_n``, the scan pins
and ``crd_vtime``. The ``cout_*`` pins are on the outer short edge, which
faces egress. Input registers sit under their pins, each crosspoint buffer
beneath its input's pins, the arbiter in the middle and the output stage at
the outer edge. The tile routes on M1 to M6.

Fabric outline and pins
~~~~~~~~~~~~~~~~~~~~~~~

The fabric is 301.32 um by 345.60 um. The tiles stand in two columns of four
with a vertical spine between them. A column is four tiles and three 12 um
channels high, with 24 um of margin above and below for broadcast wiring, so
the die is 4 x 65.34 + 3 x 12 + 2 x 24 = 345.36 um high, which the row height
of 0.27 um rounds up to 345.60 um. The rounding widens each margin to
24.12 um. The tile pitch in a column is 65.34 + 12 = 77.34 um. Each tile is
then snapped to the 0.012 um track grid so that no channel exceeds 12 um.
The channels come out at 11.976, 12.000 and 11.976 um, and the tile rows
start at y = 24.204, 101.520, 178.860 and 256.176 um.

The spine's width is derived from two conditions. It must carry the nets
from the broadcast drivers to the corridor buffers at every channel's mouth
vertically. A 40.6 um spine overflowed on the vertical layers in the trial
layouts and 60.5 um did not, so at least 50 um is taken. The fabric's M7
straps over every tile must also follow one pattern, so the two columns
stand a whole number of strap pitches (19.968 um) apart. The column step is
therefore 9 x 19.968 = 179.712 um, the least multiple above 110.808 + 50, and
the spine is 179.712 - 110.808 = 68.904 um wide. With a 5.4 um egress strip
at each side, the die is 2 x 5.4 + 110.808 + 179.712 = 301.32 um wide. The
next step of the strap pitch would add 19.968 um to the width, about 6,900
um2, which the die-area goal of 106,000 um2 does not allow.

The spine holds the skid buffers, schedulers, stamp units, the F, W and V
tables and the broadcast registers. The schedulers sit at the vertical centre
of the spine, nearest to all eight tiles' credit pins. The fabric's own
logic synthesizes to about 2,800 um2, a small part of the spine's
23,800 um2, because the spine is sized by the broadcast wiring.

Each tile's inner short edge faces the spine and its outer short edge faces
the fabric's west or east side, where its ``eg_*`` pins are. The west column
is mirrored about the vertical axis. Within a column every second tile is
mirrored about the horizontal axis, so that the two tiles facing a channel
carry the same four inputs on that edge and the pins of one net line up in x
on both sides. From the north, a column is unmirrored, mirrored, unmirrored,
mirrored. The margins and the middle channel then carry inputs 0 to 3, and
the other two channels carry inputs 4 to 7.

Ingress pins of ports 0 to 3 are on the north edge and those of ports 4 to 7
on the south edge. The AHB-Lite pins and ``clk`` are on the north edge at the
spine. Every pin stands inside the die, with one end of its shape on the die
edge. The fabric routes signals on M1 to M7, and M8 and M9 carry power only.

Broadcast routing
~~~~~~~~~~~~~~~~~

Each channel needs about 720 nets, 4 x 176 = 704 broadcast nets and 16
credit nets. A 12 um channel has 748 horizontal tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in 12 um
   * - M2
     - 7 tracks per 0.27 um row
     - 311
   * - M4
     - 0.048 um
     - 250
   * - M6
     - 0.064 um
     - 187
   * - Total
     -
     - 748

After the global router's reduction of about a quarter, about 561 tracks
remain, so the channels alone cannot carry the broadcast. The broadcast
therefore also runs on M7, which crosses the tiles at right angles to the
channels and drops into each channel at the pin's x position. A tile is
110.808 um wide, which gives 1,731 M7 tracks at 0.064 um. Putting all
8 x 176 = 1,408 broadcast nets on M7 over the middle tiles would take most of
them before any power strap.

The split is planned instead. Each net runs horizontally in the channel or
margin nearest the spine that reaches its pins, and only the excess goes on
M7. A channel is about 720 - 561 = 160 nets short. Inputs 4 to 7 use two
channels (about 320 nets on M7) and inputs 0 to 3 use one channel and the
wider margins (about 160 nets on M7), some 400 to 480 M7 tracks over a tile
in all. This is the fabric's main routing risk, and it is judged at the
fabric's first global route with the tile's abstract.

Power grid and IR drop
----------------------

The tile's grid uses M1 and M2 rails and M3 to M6 straps, with its VDD and
VSS pins on the M6 straps. The fabric carries C4 bumps with 16 um pads on a
50 um pitch, alternating VDD and VSS in both directions, on M9, with M8
below. M8 and M9 are close to solid.
M7 straps reach the tiles' M6 pins and the fabric's own M5 and M6 grid, and
are kept sparse over the tiles to leave M7 tracks for the broadcast. The M5
straps meet the rails through via stacks everywhere but in the corridors'
mouths, the first 12 um of each corridor and 2 um of the spine beside it,
where every corridor net passes. The rails there are fed from the stacks on
either side.

Drop shares
~~~~~~~~~~~

The required limit is 3% per rail at 1.25 times peak power, and the drops of
the two levels add. It is divided as 0.5% inside the tile and 2.5% in the
fabric grid above it. The fabric takes the larger share because each rail's
bumps are 50 x 1.414 = 70.7 um apart on the diagonal and the spine's
broadcast drivers concentrate current there, while a tile's own grid drops
little below its M6 pins. Static drop scales with current, and sign-off
measures it at the workload's power, which is peak power. The sign-off limits
are therefore 0.5 / 1.25 = 0.4% for the tile and 2.5 / 1.25 = 2.0% for the
fabric.

The fabric's sign-off run feeds each net at its bumps, at points 2 um apart on
the two or three M9 straps under each pad, 472 points for each net. An IR run
at the fabric's floorplan checks the share before placement. A script of the
project's own adds each instance's fabric-level drop to the tile's own drop
and writes the map for each instance at 1.25 times peak, with the activity of
the workload run.

Bump offsets
~~~~~~~~~~~~

The bump array is centred on the die. It has 6 columns and 7 rows, 21 bumps of
each net, and its first bump is at x = 25.66 um and y = 22.8 um. The 50 um
bump pitch does not divide the tile pitch of 77.34 um, so each tile row sees
the bumps at its own offset. Each tile has exactly one bump row and two bump
columns over it, and so one VDD and one VSS bump.

.. list-table::
   :header-rows: 1

   * - Tile row from the north
     - Outputs
     - Lower edge
     - Bump row over the tile
     - Above the lower edge
     - Above the tile's own south edge
   * - 0
     - 0 and 4
     - 256.176 um
     - 272.8 um
     - 16.6 um
     - 16.6 um
   * - 1
     - 1 and 5
     - 178.860 um
     - 222.8 um
     - 43.9 um
     - 21.4 um
   * - 2
     - 2 and 6
     - 101.520 um
     - 122.8 um
     - 21.3 um
     - 21.3 um
   * - 3
     - 3 and 7
     - 24.204 um
     - 72.8 um
     - 48.6 um
     - 16.7 um

The array and the tile columns are both centred on the die, and rows 1 and 3
are mirrored about the horizontal axis, so rows 0 and 3 see the same pattern
in their own coordinates, and so do rows 1 and 2. The next bump row lies 1.3
to 1.4 um beyond the north edge of a tile in row 0 or 3, and 5.9 to 6.1 um
beyond that of a tile in row 1 or 2, on the die's centre line. In x the bump
columns lie 20.2 um and 70.2 um from each tile's outer short edge (20.3 um and
70.3 um in the east column). No point of a tile is more than 25 um in y from a
bump row. The grid must hold its margin for the worst instance.

M6 straps between M7 crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's supply enters its M6 straps only where the fabric's M7 straps
cross them, and then flows sideways along M6. A tile IR run fed over the
whole M6 pin misses this drop, and so does a fabric run that ends at the
pins. For example, a tile drawing 20 mA under M7 VDD straps 40 um apart drops
about 3.1 mV at mid-span, 0.44% of the 0.7 V supply that the drop limits
refer to, which alone is more than the tile's 0.4% limit.

The fabric's M7 straps over each tile therefore stand at fixed x positions
relative to the tile's outline, symmetric about its centre, so that mirrored
instances see the same pattern. The pitch is 19.968 um (312 M7 tracks) per
net, with a VDD strap on the tile's centre line and the VSS straps half a
pitch off. The 110.808 um tile thus sees 5 VDD straps, at x = 15.468 to
95.340 um, and 6 VSS straps, at x = 5.484 to 105.324 um. They cross the tile's
29 VDD and 30 VSS M6 straps at 145 and 180 points. The mid-span drop goes with
the square of the spacing, so at half the spacing of the example it falls to
about a quarter, about 0.8 mV. The last 14.4 um of each VDD M6 strap beyond
the outer M7 straps is fed from one side only and drops like a 29 um span,
about 1.6 mV or 0.23%. The tile's own IR run feeds its grid only at these M6
to M7 crossings, for the worst of the eight instances, and keeps its 0.4%
limit.

Clocks
------

The fabric's clock enters at the north edge on the spine axis and runs to
the centre of the spine. There an H-tree splits it with equal lengths to the
four tile rows and to the spine's own register groups. A single trunk with a
tap for each row would put the rows about 52 ps apart at SS. The taps are
within 10 ps of each other at SS and FF.

Only the trunk and the H-tree are placed by script. The tree builder makes
everything below the taps, gated branches included, to a clock slew of
60 ps, which leaves room under the 75 ps that the clock paths allow. The
fabric's registers on the credit loop, its broadcast registers and the skid
entries that feed them are then balanced against the latest of them with
buffers. Each skid's count and read-pointer registers, which launch the
stamp arithmetic into the broadcast registers, take their clock from their
broadcast gate's own leaf, so that those paths share the tree down to it.
Each tile's ``clk`` pin is at the middle of its inner short edge, and
buffers in front of it delay the tile until its registers, at the pin's
arrival plus the tile's own insertion delay, lie in the middle of the
fabric's boundary registers. The tile's insertion delay grows more from FF
to SS than the fabric's tree does, so the last of those buffers is sized
for the smaller error at the worse of the two corners. The registers at
both ends of the credit loop and of the broadcast are so within 30 ps of
each other.

Clock gates are ASAP7 ICG cells behind the project's wrapper, with their test
enable on ``scan_en``.

Scan
----

Every flip-flop is a scan flop. The tile has two chains of about half its
flops each. At D = 4 the tile holds 7,449 flops: 5,632 in the
crosspoints (8 x 4 x 176), 1,416 in the input registers, 326 in the output
stage and the rest in control, so a tile chain is about 3,700 flops long.

The fabric has 16 chains. Chain k = 2j + c enters at ``scan_in[k]``, runs
through chain c of tile j, passes a lockup latch (DLLx1, open while the clock
is low) and then a segment of the fabric's own flops near tile j, and leaves
at ``scan_out[k]``. The tile's ``scan_in`` is thus driven by the port, as in
the RTL, and the latch feeds only a scan flop's SI, which functional mode
does not see, so the equivalence checks compare the tiles' inputs unchanged.
The fabric has 6,030 flops of its own, chiefly the skid buffers, broadcast
registers and F and W tables, about 376 a segment, so a fabric chain is
about 4,100 flops long. The count includes the nine registers of the
ingress port enable. Each segment takes an equal share of the flops on its
tile's side of the die, and the scan trace of the layout gives every chain's
length and inversion.

ASAP7's scan flop has only an inverted output, so each flop passes its bit
on inverted. A chain of an odd number of flops returns the pattern inverted,
and the shift simulation allows for it. ``scan_en`` gets a buffer tree.

In shift mode the tester drives a 100 MHz clock on the same ``clk`` pin. The
shift-mode SDC creates ``scan_clk`` on port ``clk``, and each mode holds
``scan_en`` by case analysis, 0 in ``func`` and 1 in ``shift``.

Vt mix and size
---------------

Synthesis maps to LVT and uses SLVT only where timing needs it, at most 32% of
each level's cells, for the package's thermal budget. A script of the
project's own counts the share. LVT is unrestricted.

The requirements estimated 28,000 cells for the tile and 16,000 for the
fabric's own logic. The crosspoint depth is the main size parameter. Trial
synthesis of the tile at depths 2, 3 and 4 gave 11,116, 12,725 and 15,757
cells (the run record Trial synthesis of the tile). Depths 3 and 4 keep a
single flow at full rate, and 4 is nearest the estimate, so D = 4. The tile
is still far from 28,000 cells, so its planned size is corrected here to
about 16,000 synthesized cells, and no logic is added to reach a size. The
fabric's own logic synthesizes to about 15,000 cells, close to its estimate.
Scan flops, clock trees and repair buffers add to both in the layout.

Latency
-------

A cell presented on ``cin_*`` with ``crd_wr`` in cycle 2 appears on
``cout_*`` in cycle 5, three cycles from tile input to tile output against the
limit of six. From the ingress handshake in cycle 0 to ``eg_valid`` in cycle 5
is five cycles.

Verification rules
------------------

The self-checking testbench at the fabric serves both levels and checks
these rules in each run.

* Every cell leaves exactly once, at its own output, in the order of the
  reference model, and each stamp equals the model's.
* No crosspoint holds more than D cells.
* Each stamp lies within (D + 6) x 1023 of ``V[j]``.
* No port hands over a transfer while the logic behind it is in reset.
* No ``in_ready[i]`` is high in a cycle that follows a cycle in which bit i
  of ``INGRESS_ENABLE`` was 0.

Two short simulations of the project's own complete the checks. One shifts a
pattern through every scan chain and allows for the inversion. The other is a
four-state simulation in which no control output may be unknown after reset.

The sustained run of rotating-permutation traffic at full rate with random
payload gives the activity for power and prints
``FIGURE min_output_gbps N``. N is the integer part of the slowest output's
delivered bits per nanosecond (cells x 160 over the window's cycles x 1.25 ns),
over a window of at least 1,000 cycles after the pipeline has filled. One
cell per output per cycle prints 128, and sign-off requires at least 128 at
both levels. The figure applies to this run, with every ingress port
enabled.
