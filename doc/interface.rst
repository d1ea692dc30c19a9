Octagon-XBAR interface
======================

The fabric ``xbar_fabric`` has four interfaces: eight ingress ports that take
160-bit cells, eight egress ports that deliver them, an AHB-Lite register port
and the scan ports. The tile ``xbar_tile`` has a broadcast cell bus in, a
credit interface back to the fabric and one cell bus out. Everything is
synchronous to ``clk``, and transfers happen at rising edges.

A wide port carries one lane per port number. Lane k of a bus of width w per
lane is bits w x k + w - 1 down to w x k, so the cell of ingress port 3 is
``in_data[639:480]`` and the stamp of input 2 is ``cin_stamp[47:32]``.

Edges and cycles are numbered as in the specification, section Reset. Edge 1
is the first edge at which the fabric samples ``rst_n`` low, cycle k begins at
edge k, and ``rst_n`` is low for N cycles, at least two.

Fabric ports
------------

Budgets are for functional mode. In shift mode all ports of both levels have
4 ns (40% of 10 ns) in and out. Each fabric port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load in both modes.

.. list-table::
   :header-rows: 1
   :widths: 15 6 8 6 33 18 14

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
     - Reset or idle
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - Fabric clock at 800 MHz. In shift mode the tester's 100 MHz clock
       (``scan_clk``).
     - Runs during reset
     - 1.25 ns, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - clk
     - Synchronous reset, active low
     - Low for at least two cycles
     - 500 ps in
   * - ``scan_en``
     - in
     - 1
     - clk
     - Shift enable
     - 0 in functional mode
     - Held by case analysis
   * - ``scan_in[15:0]``
     - in
     - 16
     - clk
     - Input of scan chain k
     - Ignored in functional mode
     - 500 ps in
   * - ``scan_out[15:0]``
     - out
     - 16
     - clk
     - Output of scan chain k
     - Not reset
     - 500 ps out
   * - ``in_valid[7:0]``
     - in
     - 8
     - clk
     - Port k offers a cell
     - Ignored in reset
     - 500 ps in
   * - ``in_ready[7:0]``
     - out
     - 8
     - clk
     - Port k is enabled and skid buffer k holds fewer than two cells (a
       flop)
     - Low in cycles 1 to N
     - 500 ps out
   * - ``in_data[1279:0]``
     - in
     - 8 x 160
     - clk
     - Cell of port k
     -
     - 500 ps in
   * - ``in_dest[23:0]``
     - in
     - 8 x 3
     - clk
     - Output port of the cell on port k
     -
     - 500 ps in
   * - ``eg_valid[7:0]``
     - out
     - 8
     - clk
     - Output j has a cell, tile j's ``cout_valid``
     - Low in cycles 2 to N + 1
     - 500 ps out
   * - ``eg_ready[7:0]``
     - in
     - 8
     - clk
     - Egress takes the cell of output j
     - Ignored in reset
     - 500 ps in
   * - ``eg_data[1279:0]``
     - out
     - 8 x 160
     - clk
     - Cell of output j
     - Undefined while ``eg_valid`` is low
     - 500 ps out
   * - ``eg_src[23:0]``
     - out
     - 8 x 3
     - clk
     - Ingress port the cell came from
     - Undefined while ``eg_valid`` is low
     - 500 ps out
   * - ``hsel``
     - in
     - 1
     - clk
     - Selects the register window
     -
     - 625 ps in
   * - ``haddr[11:0]``
     - in
     - 12
     - clk
     - Byte address in the 4 KB window
     -
     - 625 ps in
   * - ``htrans[1:0]``
     - in
     - 2
     - clk
     - NONSEQ and SEQ start a transfer, IDLE and BUSY do not
     - IDLE
     - 625 ps in
   * - ``hwrite``
     - in
     - 1
     - clk
     - Write when high
     -
     - 625 ps in
   * - ``hsize[2:0]``
     - in
     - 3
     - clk
     - Byte (0), halfword (1) or word (2)
     -
     - 625 ps in
   * - ``hburst[2:0]``
     - in
     - 3
     - clk
     - Ignored
     -
     - 625 ps in
   * - ``hprot[3:0]``
     - in
     - 4
     - clk
     - Ignored
     -
     - 625 ps in
   * - ``hwdata[31:0]``
     - in
     - 32
     - clk
     - Write data, in the data phase
     -
     - 625 ps in
   * - ``hready``
     - in
     - 1
     - clk
     - Bus ready. An address phase is accepted only when it is high.
     -
     - 625 ps in
   * - ``hreadyout``
     - out
     - 1
     - clk
     - Slave ready (a flop), low in the first data-phase cycle of a read
       and of an ERROR response
     - High, unless answering a data phase of its own
     - 625 ps out
   * - ``hresp``
     - out
     - 1
     - clk
     - Response (a flop): ERROR (1) for an address phase accepted in
       reset, else OKAY (0)
     - 0, unless answering a transfer accepted in reset
     - 625 ps out
   * - ``hrdata[31:0]``
     - out
     - 32
     - clk
     - Read data (a register), valid in the last data-phase cycle of a read
       and 0 in every other cycle
     - 0 from cycle 2
     - 625 ps out

Tile ports
----------

The tile's budgets are its own configuration. In functional mode its scan
ports take the 625 ps budget of ``cin_*`` in both directions only to stay
timed, because the chains carry no functional data while ``scan_en`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 6 8 6 33 18 14

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
     - Reset or idle
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - Clock from the fabric's tree, at the middle of the inner short edge
     - Runs during reset
     - 1.25 ns, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - clk
     - Reset from the fabric's spine register, one cycle behind the fabric's
       pin
     - Low in cycles 1 to N
     - 625 ps in
   * - ``scan_en``
     - in
     - 1
     - clk
     - Shift enable
     - 0 in functional mode
     - Held by case analysis
   * - ``scan_in[1:0]``
     - in
     - 2
     - clk
     - Input of tile chain c, from the fabric's port ``scan_in[2j + c]``
     - Ignored in functional mode
     - 625 ps in
   * - ``scan_out[1:0]``
     - out
     - 2
     - clk
     - Output of tile chain c, to the fabric's lockup latch
     - Not reset
     - 625 ps out
   * - ``cin_data[1279:0]``
     - in
     - 8 x 160
     - clk
     - Cell of input i from the fabric's broadcast register
     - Taken only with ``crd_wr[i]``
     - 625 ps in
   * - ``cin_stamp[127:0]``
     - in
     - 8 x 16
     - clk
     - Stamp of that cell. All stamps held in the tile and ``crd_vtime``
       must lie within a span of less than 2^15, or the wrap-safe compare
       is not transitive and the output can grant nothing. The fabric keeps
       them within (D + 6) x 1023 of ``V[j]`` (specification, section Stamp
       window).
     - Taken only with ``crd_wr[i]``
     - 625 ps in
   * - ``crd_wr[7:0]``
     - in
     - 8
     - clk
     - Write lane i into crosspoint i
     - Ignored in reset
     - 375 ps in
   * - ``crd_credit[7:0]``
     - out
     - 8
     - clk
     - Crosspoint i can take a cell dispatched in this cycle
       (combinational)
     - Low in cycles 2 to N + 1
     - 440 ps out
   * - ``crd_vtime[15:0]``
     - out
     - 16
     - clk
     - The tile's virtual time (a register)
     - 0 from cycle 2
     - 440 ps out
   * - ``cout_valid``
     - out
     - 1
     - clk
     - The output stage has a cell (a flop)
     - Low in cycles 2 to N + 1
     - 620 ps out
   * - ``cout_ready``
     - in
     - 1
     - clk
     - Egress takes the cell
     - Ignored in reset
     - 620 ps in
   * - ``cout_data[159:0]``
     - out
     - 160
     - clk
     - Cell
     - Undefined while ``cout_valid`` is low
     - 620 ps out
   * - ``cout_src[2:0]``
     - out
     - 3
     - clk
     - Input i of the cell
     - Undefined while ``cout_valid`` is low
     - 620 ps out

Handshakes
----------

Ingress and egress
~~~~~~~~~~~~~~~~~~

A cell moves at the rising edge that ends a cycle in which valid and ready are
both high. The source raises valid with the cell and, at ingress, its
destination, and holds them unchanged until that edge. It may raise valid
whether or not ready is high.

``in_ready[k]`` is a flop. Outside reset it is high in a cycle exactly when
bit k of ``INGRESS_ENABLE`` held 1 in the cycle before and skid buffer k
holds fewer than two cells at the start of that cycle. It never depends on
``in_valid`` in the same cycle. A port at full rate keeps ``in_ready`` high,
with one cell in and one out per cycle. A port whose head cell waits for a
full crosspoint stalls, even when the cells behind it go to other outputs,
and its ``in_ready`` falls once its skid buffer holds two cells.

Ingress port enable
~~~~~~~~~~~~~~~~~~~

A write to ``INGRESS_ENABLE`` takes a port out of service or brings it back.
Call E the edge that ends the write's data phase. The bits take their new
values at edge E, and ``in_ready`` follows one edge later, because its flop
samples the register bit and not the write data.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Write
     - ``in_ready[i]``
     - Handshakes of port i
   * - Clears bit i
     - Falls at edge E + 1, and is low from cycle E + 1 on while the bit
       stays 0
     - A handshake sampled at edge E or E + 1 still hands a cell over. None
       is sampled from edge E + 2 on while the bit stays 0.
   * - Sets bit i
     - Rises at edge E + 1, and is high in cycle E + 1, if skid buffer i
       holds fewer than two cells then
     - The first can be sampled at edge E + 2.

While ``in_ready[i]`` is low because bit i is 0, the fabric ignores
``in_valid[i]`` and port i's lanes of ``in_data`` and ``in_dest``, and they
may change freely. The hold rule above applies again from the first cycle in
which ``in_ready[i]`` is high, so a cell that the source still offers then is
taken. Cells that port i handed over are stamped, dispatched and delivered
like any others. Nothing else reads the bit, so weights, stamps, virtual times,
credits and the other ports are unaffected, and every enabled port keeps
handing over one cell per cycle when offered.

``eg_valid``, ``eg_data`` and ``eg_src`` come straight from tile j's
output-stage flops through port buffers, and ``eg_ready`` goes straight to
tile j's ``cout_ready``. The fabric adds no register and no logic. Once
``eg_valid[j]`` is high it stays high, with its cell unchanged, until the cell
is taken.

Cells of one pair leave in the order in which they entered. Cells of
different inputs at one output leave in stamp order, with the rules of the
specification, sections Stamp rule and Output arbiter.

Credit interface
~~~~~~~~~~~~~~~~

The fabric sets ``crd_wr[i]`` of tile j in cycle t + 1 only when a cell of
input i to output j was dispatched in cycle t, and it dispatches only when
that tile's ``crd_credit[i]`` is high in cycle t. The tile takes lane i of
``cin_data`` and ``cin_stamp`` into input register i at the end of a cycle in
which ``crd_wr[i]`` is high, and ignores the lane otherwise.

``crd_credit`` follows the credit rule of the specification, section Credit
rule. It is combinational from ``crd_wr`` and from the arbiter's pop in the
same cycle, so a user of the tile must not feed it back to ``crd_wr`` without
a register. ``crd_vtime`` is a register. It changes only in the cycle after a
grant and never steps back.

AHB-Lite
~~~~~~~~

An address phase is accepted at the rising edge that ends a cycle in which
``hsel``, ``hready`` and ``htrans[1]`` are high, and its data phase follows.

A write has no wait state. ``hreadyout`` stays high, and the register takes
``hwdata`` at the edge that ends the data phase. Byte b of the word is
``hwdata[8b+7:8b]``. A byte transfer writes byte ``haddr[1:0]``, a halfword
writes the two bytes that ``haddr[1]`` selects, and a word writes all four.

A read has one wait state. In the first data-phase cycle ``hreadyout`` is low,
and at the end of that cycle ``hrdata`` is loaded with the register's value in
that cycle. In the second cycle ``hreadyout`` is high and ``hrdata`` is valid.

An address phase accepted while the fabric is in reset gets AHB-Lite's
two-cycle ERROR response and has no effect: ``hresp`` is high in both cycles
and ``hreadyout`` low in the first. Every other transfer ends OKAY, writes to
``VTIME`` and to unmapped addresses included. ``hburst`` and ``hprot`` are
ignored, and each beat of a burst is handled as a single transfer. A transfer
wider than the bus (``hsize`` above 2) is treated as a word.

Register map
------------

The window is 4 KB. Unused bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 14 12

   * - Offset
     - Register
     - Bits
     - Access
     - Reset
   * - 0x000 + 4 x (8i + j)
     - ``WEIGHT[i][j]``
     - 9:0, inverse weight of input i to output j
     - Read and write, by byte
     - 16
   * - 0x100 + 4 x j
     - ``VTIME[j]``
     - 15:0, the fabric's copy ``V[j]`` of output j's virtual time
     - Read only
     - 0
   * - 0x120
     - ``INGRESS_ENABLE``
     - 7:0, bit i enables ingress port i
     - Read and write, by byte
     - 0xFF
   * - 0x124 to 0xFFF
     - None
     - Read as 0
     - Writes ignored
     -

For example, ``WEIGHT[7][0]`` is at 0x0E0, ``WEIGHT[7][7]`` at 0x0FC and
``VTIME[7]`` at 0x11C. Bits 9:8 of a weight are in byte 1, so a byte write to
0x0E1 sets bits 9:8 of ``WEIGHT[7][0]`` from ``hwdata[9:8]``. Writes to
``VTIME`` and to unmapped addresses are ignored and, out of reset, answered
OKAY.

A write changes ``INGRESS_ENABLE`` when it includes byte lane 0, which is a
byte at 0x120, a halfword at 0x120 or 0x121, or a word or wider transfer at
any of 0x120 to 0x123. The bits then take ``hwdata[7:0]``. Byte writes to
0x121 to 0x123 and halfword writes to 0x122 and 0x123 change nothing, and
bits 31:8 read 0.

``INGRESS_ENABLE`` was added in release 1.2 by a functional ECO and is base
function of the fabric from release 1.3. Note that software which clears or
sweeps the window with writes reaches it and turns ingress ports off.

Requests that meet
------------------

These are the cases in which two requests meet on one address or resource,
with the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - An AHB write to ``WEIGHT[i][j]`` and a dispatch of pair (i, j)
     - The write takes effect at the edge that ends its data phase. A cell
       stamped in the next cycle or later uses the new weight. A cell
       stamped in the data-phase cycle or earlier uses the old one.
   * - A read directly after a write to the same address
     - The read returns the written value, because it samples the register
       in its first data-phase cycle, after the write's edge.
   * - A write directly after a read of the same address
     - The read returns the old value, because its sample is taken before
       the write's data phase.
   * - A read of ``VTIME[j]`` while output j is sending
     - The read returns ``V[j]`` as it was in the read's first data-phase
       cycle. ``V[j]`` trails the granted stamp by two cycles.
   * - A finish-time update and the clamp of the same ``F[i][j]`` in one
       cycle
     - The update wins.
   * - Two cells of one pair dispatched in consecutive cycles
     - The second is stamped from the first one's stamp through the bypass,
       exactly as if the finish time had been written at once.
   * - Several inputs dispatching to one output in one cycle
     - Each cell goes to its own crosspoint, so nothing collides. Each is
       stamped from its own ``F[i][j]`` and the same ``V[j]``.
   * - A pop and a write of one crosspoint in one cycle
     - Both happen. If occupancy minus pop is zero, the input register's
       cell and stamp load the head directly and the cell can be granted in
       the next cycle. Otherwise the cell is written behind the others, and
       the order of the buffer is kept.
   * - A full crosspoint
     - Its credit is low and the fabric dispatches nothing to it. A write to
       a full crosspoint cannot happen, and the testbench asserts that no
       crosspoint holds more than D cells. A tile whose user ignores the
       credit has no defined behaviour.
   * - Several heads with equal stamps
     - The lowest-numbered input is granted first. Arrival order does not
       matter.
   * - A grant and an egress transfer in one cycle
     - Both happen, and the output stage keeps its count.
   * - A push and a pop of one skid buffer in one cycle
     - Both happen, and ``in_ready`` stays high while the port's
       ``INGRESS_ENABLE`` bit is 1.
   * - An AHB transfer accepted during reset
     - It ends with ERROR and is not performed (see the section Reset).
   * - A write that clears bit i of ``INGRESS_ENABLE``, whose data phase
       ends at the edge E at which port i hands over a cell
     - The cell is taken, because the handshake is sampled with
       ``in_ready[i]`` as it was before E. Another cell can be taken at
       edge E + 1. Both are delivered.
   * - A write to ``INGRESS_ENABLE`` whose data phase ends at an edge
       that samples ``rst_n`` low
     - Reset has priority. The write ends OKAY and the register takes
       0xFF at that edge, as with every register. An address phase
       accepted at an edge from 1 to N ends with ERROR and writes
       nothing.
   * - The fabric's reset while a bit of ``INGRESS_ENABLE`` is 0
     - The bit returns to 1 at edge 1. ``in_ready`` is low on every port in
       cycles 1 to N and high in cycle N + 1, so the port is in service
       again after reset.
   * - A read of 0x120 directly after a write of it
     - The read returns the written value in bits 7:0 and 0 in bits 31:8.
       A write leaves ``hrdata`` at 0. A write directly after a read leaves
       the read's value the old one.
   * - ``in_valid[i]``, ``in_data`` and ``in_dest`` of a port whose
       ``INGRESS_ENABLE`` bit is 0
     - Ignored while ``in_ready[i]`` is low, whatever they do. No cell is
       taken.

Egress backpressure
-------------------

The output stage holds two cells. The arbiter grants only in a cycle whose
not-full flag is high, and the flag is a flop that is loaded with "the stage
will hold fewer than two cells". When ``eg_ready`` falls with one cell in the
stage, at most one more cell enters and the grants stop. After a cell leaves
at the end of cycle t, the arbiter can grant again in cycle t + 1, so a full
stage recovers without a lost cycle.

While the output is stalled its crosspoints fill and their credits fall. The
fabric then stops dispatching to that output, and each ingress port whose head
cell goes there stalls. Other outputs keep running, except for cells queued
behind such a head.

Reset
-----

The fabric is in reset in cycles 1 to N and the tiles in cycles 2 to N + 1.
Cells inside the fabric and the tiles are lost, and no port takes a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 26 32 28

   * - Interface
     - In reset
     - Transfer under way
     - First cycle after reset
   * - Ingress
     - ``in_ready`` low in cycles 1 to N.
     - A cell taken at edge 1 (``in_valid`` and ``in_ready`` high in cycle
       0) is lost.
     - ``in_ready`` is high in cycle N + 1 on every port, because reset
       sets every ``INGRESS_ENABLE`` bit. A cell offered then is taken at
       edge N + 2 and delivered.
   * - Egress and tile cell bus out
     - ``eg_valid`` and ``cout_valid`` low in cycles 2 to N + 1. In cycle 1
       the tile is not yet in reset, and a cell taken at edge 2 is
       delivered.
     - Cells still in the output stage at edge 2 are lost.
     - ``eg_valid`` stays low until the first cell accepted after reset
       arrives, in cycle N + 6 at the earliest.
   * - Credit interface and tile cell bus in
     - ``crd_credit`` low and ``crd_vtime`` 0 in cycles 2 to N + 1, which
       covers the fabric's first cycle after reset. ``crd_wr`` low from
       cycle 1.
     - A write request of cycle 0 is taken into the input register at edge
       1 and cleared at edge 2.
     - ``crd_credit`` follows the credit rule from cycle N + 2, with all
       credits high. The first ``crd_wr`` comes in cycle N + 3 at the
       earliest.
   * - AHB-Lite
     - ``hreadyout`` high and ``hresp`` low in cycles 1 to N, unless the
       fabric answers a data phase of its own. ``hrdata`` is 0 from cycle 2
       and ``INGRESS_ENABLE`` 0xFF from cycle 1. An address phase accepted
       at an edge e from 1 to N has no effect and ends with ERROR at edge
       e + 2.
     - A read in its wait state at edge 1 samples its register then, before
       the reset acts, and ends OKAY at edge 2 with that value. A write
       whose data phase ends at edge 1 ends OKAY, and the reset at that
       edge sets the register to its reset value.
     - A transfer accepted at edge N + 1 or later is performed. All
       weights read 16, all ``VTIME`` registers 0 and ``INGRESS_ENABLE``
       0xFF.

Scan ports and shift mode
-------------------------

In shift mode ``scan_en`` is high for the whole shift and ``clk`` carries the
tester's 100 MHz clock. The clock gates take their test enable from
``scan_en``, so all flops are clocked. Reset has no effect while ``scan_en``
is high.

Fabric chain k = 2j + c starts at the port ``scan_in[k]``, which drives
``scan_in[c]`` of tile j through buffers only. It runs through tile chain c to
the tile's ``scan_out[c]``, then through the lockup latch ``scan_lockup_k`` (a
DLLx1) and a segment of the fabric's own flops near the tile, and ends at
``scan_out[k]``. Each of the 16 tile chains thus begins exactly one fabric
chain. The latch is transparent while the clock is low, so the fabric's first
flop takes the tile's last bit at the next rising edge. Each scan flop passes
its bit on inverted, and the latch does not invert, so a bit comes out
inverted when the number of flops it passed is odd. The chain lengths follow
from the netlist, and the specification, section Scan, estimates them. The
scan trace of the delivered layout gives each chain's length and inversion
(see the integration notes, section Scan).

In functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and
``scan_out`` shows the last flop of each chain.
