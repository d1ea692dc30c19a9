Ingress port enable: plan of the change
=======================================

This is the plan of a functional change to the fabric top, made in release
1.2 as an ECO on the routed layout of release 1.1. The specification and the
interface description of release 1.1 are the base; terms below are theirs.

Purpose
-------

A system must be able to take one ingress port out of service, for example
while its segmenter is brought up or after it misbehaves, without the
fabric's reset, which stops all eight ports.

Register
--------

``INGRESS_ENABLE`` at offset 0x120 of the register window.

* Bits 7:0, bit i for ingress port i. Read and write, by byte: a transfer
  whose byte lanes include lane 0 (a byte at 0x120, a halfword at 0x120, or
  a word) writes bits 7:0 from ``hwdata[7:0]``. A byte or halfword write
  that leaves lane 0 out (0x121, 0x122, 0x123) changes nothing.
* Reset value 0xFF: every port is enabled after the fabric's reset.
* Bits 31:8 read 0. Offsets 0x124 to 0xFFF read 0 and ignore writes, as
  0x120 to 0xFFF did in release 1.1. Every transfer is answered OKAY.
* A read has the one wait state of every read and returns the value that
  the register holds in the read's first data-phase cycle, as weights do.

Effect on the ingress port
--------------------------

``in_ready[i]`` is a register in the skid buffer of input i. Its next value
becomes ``INGRESS_ENABLE[i] AND`` the next value of release 1.1. The
register bit is used as it stands, not the write data, so the port sees the
change one cycle after the register:

* Let edge E be the clock edge that ends the data phase of a write that
  clears bit i (``hreadyout`` high, ``rst_n`` high). The bit is 0 from edge
  E. ``in_ready[i]`` is low from edge E + 1 on. A handshake
  (``in_valid[i]`` and ``in_ready[i]`` high) sampled at edge E or at edge
  E + 1 still hands a cell over; none is sampled from edge E + 2 on while
  the bit stays 0.
* A write that sets bit i again at edge E lets ``in_ready[i]`` rise at edge
  E + 1, if the skid buffer has room then, as in release 1.1.
* Nothing else reads the bit. A cell that port i handed over before is
  stamped, dispatched and delivered as before. Weights, stamps, virtual
  times, credits and the other seven ports are unaffected. With every bit
  high the fabric behaves exactly as release 1.1, cycle for cycle.

Requests that meet
------------------

* A write that clears bit i, whose data phase ends at the edge E at which
  port i hands over a cell: the cell is taken, because the handshake is
  sampled with ``in_ready[i]`` as it was before E. A second cell may be
  handed over at E + 1 (see above). Both are delivered.
* A write whose data phase would end at an edge at which ``rst_n`` is
  sampled low: the write is abandoned, as every write is, and the register
  takes its reset value 0xFF. A write accepted in the address phase while
  ``rst_n`` is low is abandoned too.
* The fabric's reset while a bit is low: the bit returns to 1 at the first
  edge that samples ``rst_n`` low. ``in_ready`` of every port is low in
  reset and rises after it as in release 1.1.
* A read of 0x120 directly after a write of it returns the written value; a
  write directly after a read leaves the read's value the old one.

Logic
-----

In the register slave, beside the weights:

* ``enable_access``: a register, reset to 0, loaded each cycle with
  "transfer accepted and ``haddr[11:2]`` is 0x120 >> 2". It marks the data
  phase of an access to ``INGRESS_ENABLE``. In that phase the read's wait
  state (``read_pending``) tells a read from a write.
* ``ingress_enable[7:0]``: eight registers, set to 1 in reset, loaded with
  ``hwdata[7:0]`` when ``enable_access``, not ``read_pending``, and lane 0.
* Read data: after the weight and virtual-time cases, ``enable_access``
  selects ``ingress_enable`` into bits 7:0 of the registered read data.

In each skid buffer, an AND of the enable bit in front of the ``in_ready``
register. Nine registers and about forty gates in all. No new port at either
level; the tile, its abstract, views and pin order do not change.

The ECO on the layout
---------------------

* Start: the routed fabric database of release 1.1 before fill
  (``4_route.odb``, which ``make`` rebuilds byte for byte). Before fill the
  free sites near the register slave and the skid buffers are open, and the
  release's own finishing step then repeats fill, extraction and the GDS
  merge unchanged.
* Reference: the patched RTL synthesized by the project's synthesis script.
  The difference is found by comparing the release netlist and the
  reference register by register, on random values of their shared inputs:
  the registers that are new and the register inputs whose function
  changed. The change must name exactly these.
* Cells: the logic in front of those register inputs is written as a small
  patch module over signals that the layout already carries (input ports,
  register outputs, the old next-state nets), synthesized alone, and its
  cells are added to the database. The nine new registers are scan flops,
  clocked from the nearest leaf of the fabric's tree, and are stitched into
  the fabric chain that runs through the register slave; that chain grows
  by nine.
* Placement: the new cells go into free sites near their logic, with every
  existing cell locked. No existing cell moves; none is removed.
* Routing: the nets whose pins changed are routed, the rest keep their
  wires; then the finishing step. No placement, clock tree or routing of the
  whole fabric runs again.
* Sign-off: equivalence with the synthesized patched RTL, and the layout
  against the patched RTL; the frozen items (ports, pins, pin order,
  outline, placement) against the start; cells added at most twice the
  synthesized difference; every own check of the fabric on the ECO's layout.

Risks
-----

* The ``in_ready`` next-state path carries the tile's late credit through
  the pop; the AND adds one gate to it.
* The enable bits sit by the register slave, up to about 190 um from the
  skid buffers of inputs 4 to 7, so those nets may need a buffer.
* New hold paths: the register bits to ``in_ready`` and to the read data.

Verification
------------

The patched testbench checks: reset value and readback of every bit, and
byte lanes; a port disabled in mid-traffic with its ``in_valid`` held high
(no handshake from the stated edge, the other ports keep one cell per output
per cycle, its accepted cells all delivered in order); re-enable; a write in
the first cycle after reset; the write that meets a handshake; the fabric's
reset in mid-traffic with a bit low; and the sustained workload with every
bit high, whose throughput and activity stay those of release 1.1. Mutants of
the new logic are killed or listed with the reason that no test sees them.
