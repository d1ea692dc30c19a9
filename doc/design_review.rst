Design review
=============

The design was checked before its RTL by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across the boundary
between the levels and across corners, the clock and power plans, and the
design's own hazards. Each row below is a fault that such a case showed, with
its fix and the test or run that covers it. The last three rows came from a
second pass over the specification. The bench runs are named as the testbench
names them.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With ``crd_wr`` held in a clock-gated broadcast register, input 3
       sends one cell to output 5 and goes idle. The request stays set,
       tile 5 writes the same cell every cycle and crosspoint 3 overflows.
     - High
     - The eight ``crd_wr`` flops of each input are ungated and load
       "dispatch and destination is j" every cycle.
     - ``isolated`` (each cell leaves exactly once after idle gaps),
       ``hotspot``, and the depth assertion in every run
   * - A single flow at full rate pops one entry while the input register
       holds the next cell. Written to the tail, the cell leaves the head to
       load an unwritten entry, random after reset, or leaves it empty and
       the rate falls to 3/4.
     - High
     - The head, stamp included, loads from the input register whenever
       occupancy minus pop is zero.
     - ``single_flow`` and ``workload`` with each stamp checked against the
       model, also on netlists from random start states
   * - The virtual time followed the last granted stamp and stepped back
       from 150 to 110. The clamp had raised finish times to 150, and later
       stamps came out 40 late, a third of all stamps in the peak workload
       with weights 10 and 50.
     - High
     - The virtual time takes the later of itself and the granted stamp, so
       it never steps back. A finish-time update wins over the clamp.
     - ``weights`` (each stamp and the egress order against the model),
       ``wrap``
   * - Three reset registers in series left ``in_ready`` high for a cycle
       and ``eg_valid`` for up to three after the logic behind them was in
       reset, and at release the fabric ran two cycles ahead of the tiles.
     - High
     - The fabric takes ``rst_n`` from the pin and each tile through one
       register. Each port is idle from its own logic's first reset edge, a
       tile in reset holds its credits low, and the minimum length of two
       cycles is derived.
     - ``reset`` (minimum length in mid-traffic and from a random start,
       and a cell offered in the first cycle after reset)
   * - An AHB write in the first cycle after reset was dropped by an
       address-phase register still in reset, yet answered OKAY.
     - High
     - The AHB-Lite slave takes ``rst_n`` from the pin with the rest of the
       fabric.
     - ``ahb``, ``reset`` (write and read in the first cycle after reset,
       read data checked)
   * - A clock limit for ``clk`` would also bind ``scan_clk``, which is
       created on the same port, and hold shift mode to 1.25 ns.
     - Medium
     - None needed. Every clock and port entry of the sign-off limits names
       its mode.
     - sign-off's sdc check in shift mode
   * - The fabric's half of the credit loop, about 280 um of wire from input
       3's credit pin to a scheduler, an 8:1 select, fan-out to about 150
       enables and the clock-gate setup, came to 470 to 545 ps against
       440 ps.
     - High
     - Credit pins sit at the inner end of each long edge and the schedulers
       at the spine's vertical centre. The credit drives only the ``crd_wr``
       flops and the skid pop, and the finish-time update is registered with
       a bypass.
     - flat timing of the credit loop after placement, again after routing
   * - A single clock trunk with a tap per tile row put the rows about 52 ps
       apart at SS (155 ps end to end), and gated branches under a scripted
       trunk were 84 ps out of balance.
     - High
     - An H-tree from the spine's centre with taps within 10 ps at SS and FF.
       The tree builder makes everything below the taps, and unbalanced
       gated leaf nets are evened with buffers.
     - the skew script, at the port registers of both levels and across the
       credit loop
   * - With alternating bumps each rail's bumps are 70.7 um apart, and the
       spine's broadcast drivers (about 1.2 W/mm2) gave an estimated 1.9 to
       4% in the fabric grid against a 1.6% share.
     - High (estimate)
     - The shares are 0.5% in the tile and 2.5% in the fabric at 1.25 times
       peak (0.4% and 2.0% at the workload's power), with M8 and M9 close to
       solid and each bump a source under its pad.
     - the fabric's floorplan IR run, sign-off's ir at both levels, the
       per-instance map
   * - Every broadcast net on M7 at its pin's x needs 1,408 M7 tracks over
       the middle tiles against 1,875 less power straps, and a channel has
       748 tracks, 561 after the router's reduction, for about 720 nets.
     - Medium
     - The split between channel and M7 is planned, and the north and south
       ``cin_*`` pins are interleaved in x.
     - the fabric's first global route, with the tile's abstract and no
       overflow
   * - ``cout_*`` at 560 ps and ``eg_*`` at 500 ps left 60 ps between the
       tile's edge and the fabric pin, less than the port buffer (about
       45 ps) plus wire and clock offset.
     - Medium
     - The tile's own ``cout_*`` budget is 620 ps both ways, the ``eg_*``
       buffers sit at the tiles' outer edges, and the tile's views are
       written without the clock port's driving cell.
     - flat timing after placement on the ``cout_*`` to ``eg_*`` paths, and
       sign-off timing of the fabric
   * - The tile's supply enters its M6 straps only at the fabric's M7
       crossings. With 20 mA per tile and M7 VDD straps 40 um apart, about
       3.1 mV (0.5%) drops at mid-span, which a tile run fed over the whole
       M6 pin and a fabric run ending at the pins both miss.
     - High
     - The fabric's M7 straps over each tile stand at fixed x positions,
       symmetric about the tile's centre, about 20 um apart per net, for
       about a quarter of the drop. The tile's IR run is fed only at those
       crossings, for the worst instance, and keeps its 0.4% limit.
     - sign-off's ir at both levels, the fabric's floorplan IR run, the
       per-instance map
   * - Nothing kept the AHB-Lite slave from accepting a transfer while in
       reset, and an address phase accepted at the first reset edge, or a
       write whose data phase was under way then, had no defined outcome.
     - Medium
     - ``hreadyout`` and ``hresp`` are flops without a reset, and
       ``hreadyout`` is high in reset unless the slave answers a data phase
       of its own. An address phase accepted at a reset edge has no effect
       and gets the two-cycle ERROR response. A read in its wait state at
       the first reset edge ends OKAY with the value sampled at that edge,
       and a transfer accepted after reset is performed.
     - ``reset`` (transfers taken at reset edges, at edge 0 and at edge
       N + 1, at N = 2 and 5, each read back), ``enable_reset``, ``ahb``
   * - Weight 0 was taken as strict precedence. With all other weights 16 and
       egress stalled after inputs 0 and 1 of seven tied cells, a weight-0
       cell from input 7 is stamped 16 and leaves after inputs 2 to 6.
     - Medium
     - None in the logic, which follows the stamp rule. The specification
       states that a weight-0 cell takes the output's current virtual time
       and waits behind earlier stamps and lower inputs with equal stamps.
     - ``weight_zero``

These cases were worked through and held without change:

* the credit rule never overfills a crosspoint at depths 2 to 4,
* a single flow runs at full rate at depth 3 or 4 and at two cycles in three
  at depth 2, and several flows fill an output at any depth,
* the stamp spread stayed under about 7,200 against the bound of about
  10,000 at depth 4,
* the wrap-safe compare and its tie rule,
* three cycles from tile input to tile output,
* the two-entry skid buffer and output stage, and the register map,
* the tile's area, pin counts and chain lengths,
* the arbiter's pop at about 560 ps against 772 ps.

Ingress port enable, release 1.2
--------------------------------

The plan of the ingress port enable register was read once, before its RTL
and testbench changes were written, by a reader who had no part in it and
was given only the specification, the interface description and the plan.
Each row below is a finding of that reading, with its resolution and the test
or run that covers it. From release 1.3 the register is base function of the
fabric, and the last column names the tests that cover it there. The
``enable_*`` runs are the testbench's own and form the extra bench of the
fabric's sign-off, on RTL and netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Finding
     - Severity
     - Resolution
     - Covered by
   * - "Exactly as release 1.1" is false: a read of 0x120 now returns 0xFF,
       a write there now takes effect, and one scan chain is longer.
     - High
     - The claim was restated for release 1.2 as identical on every port,
       cycle for cycle, while no transfer addresses 0x120 to 0x123. From
       release 1.3 the documents describe the register as part of the
       fabric, and the scan trace gives every chain's length and inversion.
     - The design bench's runs, ``workload`` included, in the fabric's
       sign-off; ``ahb`` and ``random`` with the register in the map; the
       scan shift simulation of the fabric
   * - Byte lanes and read or write must come from the address phase, not
       the bus in the data phase.
     - High
     - The register uses the slave's ``lane0`` register, loaded
       with the accepted address phase, and ``read_pending``, high exactly
       in a read's first data-phase cycle.
     - ``enable_register`` (sizes, lanes, back-to-back transfers, other
       slave's wait states), ``enable_random``, and the lane and read
       mutants of ``make enable-mutants``
   * - Other readers or copies of the ``in_ready`` register could take low
       for full.
     - High
     - The release 1.1 layout has one ``in_ready`` register per port. At
       each of the eight, its output drives only the port, two or three
       gates of the push term and the next scan input.
     - The occupancy and delivery checks of ``enable_stop`` and
       ``enable_random`` in the fabric's sign-off and in ``make
       enable-gatesim`` on the routed fabric
   * - The AND sits on the late credit path to ``in_ready``.
     - High
     - The AND follows the skid buffer's next-state logic. In release 1.2,
       at SS with sign-off's parasitics, the eight ``in_ready`` inputs kept
       139 to 226 ps of setup slack (195 to 303 ps in release 1.1), and the
       worst setup path was a new one, ``rst_n`` into an enable bit, at
       +86.4 ps (+104.4 ps in release 1.1).
     - Sign-off timing of the fabric, flat timing with the tiles
   * - The documents of release 1.2 are not listed.
     - High
     - The specification, the interface description, the integration notes
       and the release notes describe the register.
     - This document set
   * - Read data must be qualified by a read, or ``hrdata`` shows 0xFF after
       a write.
     - Medium
     - ``hrdata`` loads read data only when ``read_pending`` is high.
     - ``enable_register`` (read after write, write after read)
   * - A halfword at 0x121 and transfers above a word are not settled.
     - Medium
     - The interface's lane rule applies: any transfer with byte lane 0
       writes bits 7:0.
     - ``enable_register`` (byte lanes and sizes)
   * - What a disabled port's source may do is not stated.
     - Medium
     - Its inputs are ignored while ``in_ready`` is low because of the bit,
       and the hold rule applies again once it is high.
     - ``enable_stop`` (a cell offered from E + 1, taken after re-enable),
       ``enable_random``
   * - The scan chain, splice point and parity are not named.
     - Medium
     - In release 1.2 the nine registers went in front of the register
       slave's ``read_pending`` register, so that chain grew by nine and its
       output inversion flipped. From release 1.3 the scan stitching takes
       them with the fabric's other flops, and the scan trace names every
       chain's length and inversion.
     - Scan shift simulation of the fabric
   * - The clocking of the new registers is not settled.
     - Medium
     - No clock gate. The enable register holds its value through its own
       input mux, and the tree builder clocks all nine with the fabric's
       other ungated flops.
     - Clock-tree slew and clock offsets on the fabric's layout
   * - A difference found on random values is not a proof.
     - Medium
     - It is a screen that names the registers to change. Sign-off's
       equivalence of the fabric's layout with its synthesized netlist and
       with the RTL is the proof.
     - Sign-off ``equiv`` and ``rtl`` of the fabric
   * - The verification list misses bus and ingress corner cases.
     - Medium
     - IDLE and BUSY, other slaves' wait states, sizes and offsets, writes
       around reset, a full skid buffer and a per-cycle ``in_ready``
       assertion were added.
     - ``enable_register``, ``enable_stop``, ``enable_reset``,
       ``enable_random``, and the decode mutants of ``make enable-mutants``
   * - "The other ports keep one cell per output per cycle" is impossible
       under rotating traffic with a port disabled.
     - Medium
     - Restated: every enabled port keeps handing over one cell per cycle,
       and the throughput figure applies to the workload with every port
       enabled.
     - ``enable_stop`` (the other inputs never stall)
   * - Reset wording and priority over the load are not stated.
     - Medium
     - Reset has priority at every edge that samples it low.
     - ``enable_reset``
   * - A reset enables every port again.
     - Note
     - Stated in the integration notes with the window before software can
       clear a bit again.
     - ``enable_reset``
   * - No drain or status indication.
     - Note
     - Not added in release 1.2. The integration notes bound what is still
       delivered after a bit is cleared.
     - None
   * - Port hold, long nets and power are risks of the register.
     - Note
     - The fabric's flow repairs hold and long nets on the register's paths
       with the rest of the fabric, and power and drop are checked on the
       whole layout.
     - Sign-off of the fabric (timing and ir), the per-instance IR map
