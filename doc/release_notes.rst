Release notes, Octagon-XBAR
===========================

Release 1.5
-----------

Release 1.5 changes how the fabric's AHB-Lite register slave meets the
fabric's reset. The fabric is laid out again from its floorplan with
release 1.4's flow, and the tile is release 1.4's, byte for byte. Its
layouts and figures are those of the closing ``make signoff`` at commit
``e2bd541``, run from a clean checkout (``runs/release_1_5.rst``).

What changed
~~~~~~~~~~~~

* An address phase that the slave takes at an edge that samples ``rst_n``
  low gets AHB-Lite's two-cycle ERROR response and has no effect, for
  reads and writes of every register and size. ``hresp`` is no longer tied
  to 0.
* ``hreadyout`` is high in reset unless the slave answers a data phase of
  its own, as AHB-Lite asks, so a bus whose data phase belongs to another
  slave no longer stalls on the fabric during its reset.
* A read in its wait state at the first reset edge ends OKAY at the next
  edge with the value that it sampled, where it used to end at edge N + 2
  with 0.
* The earliest write after reset is accepted at edge N + 1, one edge
  earlier than before.
* The testbench's bus has a second slave that owns the data phase while
  the fabric is in reset, and the ``reset`` and ``enable_reset`` runs take
  transfers across reset at two reset lengths.
* The documents state the share of a backlogged weight-0 pair, the stamp
  span that a user of the tile must keep, and the extraction rules behind
  each level's SPEF.

Verdicts
~~~~~~~~

``make signoff`` ran from a clean checkout of ``e2bd541`` with an empty
``build/``, started at 13:34 UTC and took 76 minutes at 8 threads.

============  =============================  ====================================
Level         Sign-off                       Main figures
============  =============================  ====================================
xbar_tile     SIGNOFF PASS, 28 checks        setup +200.6 ps, hold +5.5 ps, IR
                                             0.127%, 3.18 mW, 7,240.2 um2
xbar_fabric   SIGNOFF PASS, 30 checks        setup +152.0 ps, hold +8.8 ps, IR
                                             1.229%, 61.88 mW, 104,136.2 um2
============  =============================  ====================================

Every own check passed, and ``make handoff`` wrote its manifest. Against
release 1.4 the fabric gains 2.5 ps of setup at SS, loses 1.3 ps of hold
at FF, and has 110.1 um2 less cell area and 0.26 mW more power. Its new
placement carries 329 more hold cells (3,435) and overflows 31 tracks at
the route stage (20), and its broadcast offset at SS rose from 19.6 to
27.3 ps, within the specification's 30 ps.

Open items
~~~~~~~~~~

The three items of release 1.4 stay in ``signoff/pending`` with release
1.5's figures: 31 tracks of overflow against a target of 3, 3,435 hold
cells against 2,960, and IR of 1.229% in sign-off and 2.094% per instance
on the fabric's cells against 1.0% and 1.5%.

Release 1.4
-----------

Release 1.4 takes back the fabric's timing margins that release 1.3 gave
up. It keeps release 1.3's RTL, testbench, power grid and placement, and
the tile's layout byte for byte, and changes the fabric's tree and route
stages (``runs/margins_1_4.rst``). Its layouts and figures are those of the
closing ``make signoff`` at commit ``0138c17``, run from a clean checkout
(``runs/release_1_4.rst``).

What changed
~~~~~~~~~~~~

* Each skid's count and read-pointer registers hang on their broadcast
  gate's leaf, with a balancing chain of their own. The last balancing
  buffer of each group is sized, and the last buffer in front of each tile
  is sized against both corners.
* Setup repair after the tree and on the global routes keeps 50 ps in hand
  and leaves out the paths from ``scan_en``, which sign-off holds
  constant. The delay cells after routing go in front of the missing ends
  alone, in up to three rounds on the extracted wires, never on
  ``scan_en``'s paths, and in front of output ports too. The stage stops
  when any pin breaks its slew limit.
* The fabric's routing extraction scales the kit's capacitance per layer
  to sign-off's (``fabric(extraction_scale)``), so that the router's hold
  stays within its 7 ps margin of sign-off's.
* The route stage's detailed router takes the southward far nets first,
  which ends the M7 short storm that some trials met in the first pass.
  Each pass keeps its own violation report.
* The tree stage removes every clock buffer that a move of clock pins
  leaves without a load.
* Flat timing and the timing comparison count the port budgets from the
  fabric level's reference pin. The hand-off SDC reads the parasitics
  before the constraints and names its reference register.
* A new own check times ``scan_en`` at SS against the 10 ns shift clock on
  both levels (``make fabric-scan-enable-timing``, ``tile-`` likewise).

Verdicts
~~~~~~~~

``make signoff`` ran from a clean checkout of ``0138c17`` with an empty
``build/``, started at 00:09 UTC and took 141 minutes at 8 threads
(``runs/release_1_4.rst``).

============  =============================  ====================================
Level         Sign-off                       Main figures
============  =============================  ====================================
xbar_tile     SIGNOFF PASS, 28 checks        setup +200.6 ps, hold +5.5 ps, IR
                                             0.127%, 3.18 mW, 7,240.2 um2
xbar_fabric   SIGNOFF PASS, 30 checks        setup +149.5 ps, hold +10.1 ps, IR
                                             1.255%, 61.62 mW, 104,136.2 um2
============  =============================  ====================================

Every own check passed, and ``make handoff`` wrote its manifest. The tile's
layout and the fabric's synthesized netlist and placement are release
1.3's, byte for byte. Against release 1.3 the fabric gains 83.1 ps of setup
at SS and 4.4 ps of hold at FF, and its clock offsets fall to 22.3 and
19.6 ps at SS and 12.6 and 24.2 ps at FF, under the 25 ps aimed at. It
carries 146 more hold cells (3,106), 129.1 um2 more cell area and 0.17 mW
more power, within the bounds that a release may add (3,256 hold cells,
5,938 um2 and 62.06 mW).

Open items
~~~~~~~~~~

All three stand in ``signoff/pending``.

* The route stage's global route overflows 20 tracks against release
  1.4's target of 3 (3 in release 1.3). Soft blockages over the margins'
  corridor buffer blocks took it to 2, but on that placement the tree
  stage failed the clock offsets and the route stage took 6,099 hold cells,
  so they are not in this release.
* The fabric keeps 3,106 hold cells against the target of release 1.3's
  2,960, after three attempts.
* Release 1.4's IR target (1.0% in sign-off and 1.5% per instance on the
  fabric's cells) is missed with release 1.3's grid, at 1.255% and 2.055%.
  The best of three attempts, M3 feed straps across the corridor mouths,
  now routes clean but overflows 6 tracks, over the 3 allowed.

Release 1.3
-----------

Release 1.3 makes ``INGRESS_ENABLE`` base function of the fabric and
rebuilds the fabric's base layout from that RTL. The tile's layout stays
release 1.1's. Its layouts and figures are those of the closing ``make
signoff`` at commit ``27ae454``, run from a clean checkout: ``SIGNOFF PASS``
for ``xbar_tile`` (28 checks) and ``xbar_fabric`` (30), every own check
passed, and the layouts equal working run W4's byte for byte
(``runs/release_1_3.rst``).

What changed
~~~~~~~~~~~~

* ``rtl/`` and ``tb/`` carry ``INGRESS_ENABLE`` as release 1.2's ECO patches
  made it, unchanged. Its five runs are the fabric's extra sign-off bench,
  its hand-made mutants run against ``rtl/`` in CI (``make
  enable-mutants``), and its runs pass on the routed netlists from unknown
  flops, sign-off's three random starts and all ones (``make
  enable-gatesim``, 25 of 25).
* The fabric's port pins stand inside the die. The clock trees are built
  to 60 ps, and the tiles' clock pins are delayed to the fabric's boundary
  registers: the worst clock-pin slew at SS falls from 74.6 to 59.1 ps over
  both levels, with 1,062 clock buffers against 1,049 and 4.96 mW of clock
  power against 4.90 mW in release 1.2's base. The corridor mouths carry no
  rail via stacks, which takes the route stage's global route overflow from
  131 tracks to 3, and the route stage routes the repaired netlist globally
  anew, after which its first detailed pass ends with no violation.
* Release 1.2's ECO stage and its configuration ``xbar_fabric_eco`` leave
  ``make signoff`` and the hand-off. The ECO's scripts stay for the next
  metal-only change.

Figures against release 1.2's ECO layout: setup at SS +66.4 ps (+86.4),
hold at FF +5.7 ps (+8.5), flat timing SS +55.7 and FF hold +3.2 ps
(+72.8, +7.0), fabric cells 37,353 (38,810) of 5,765.4 um2 (5,890.1), hold
cells 2,960 (3,316), power at TT on the workload 61.45 mW (61.58), static
IR of the fabric 1.256% (0.746%), IR per instance at 1.25 times peak 1.971%
on the fabric's cells (1.088%), slew at the tiles' inputs 306.9 ps (316.8).

Open items
~~~~~~~~~~

* The route stage's global route still leaves 3 tracks of overflow, and
  the fabric keeps 2,960 hold cells and 8,249 repair buffers
  (``signoff/pending``). A copy of each broadcast register for each half of
  the die, tried as the third trunk plan, was not adopted.
* The broadcast offset at FF is 29.1 ps against its 30 ps limit, and flat
  hold at FF is +3.2 ps.
* Clearing the corridor mouths of rail vias raised the fabric's sign-off IR
  from 0.746% to 1.256% (limit 2.0%). Both rails now peak in an east
  corridor mouth, where the rails run 21.6 um between via stacks.
* The first detailed route pass is clean on this layout, but the far nets
  that cross a corridor on M7 broke it on release 1.1's tree.

Release 1.2
-----------

Release 1.2 adds one register to the fabric top, ``INGRESS_ENABLE`` at
offset 0x120, with one enable bit for each ingress port. Software can take a
single port out of service with it, without the fabric's reset, which stops
all eight ports. The change came in as a functional ECO on the routed fabric
of release 1.1. The fabric's base layout is release 1.1's, byte for byte,
and the new cells are added to it. The tile is untouched.

Release 1.2's layouts and figures are those of the closing ``make signoff``
at commit ``9ba403b``, run from a clean checkout. It gives ``SIGNOFF PASS``
for ``xbar_tile`` (28 checks passed), ``xbar_fabric`` (30) and
``xbar_fabric_eco`` (31), and every own check passes on the base fabric and
on the ECO's layout (``runs/release_1_2.rst``). The commits after
``9ba403b`` add tests and records and change no input of a layout stage.

What changed
~~~~~~~~~~~~

* ``INGRESS_ENABLE`` holds bits 7:0, bit i for ingress port i, read and
  written by byte. It resets to 0xFF, so every port is enabled after the
  fabric's reset. Offsets 0x124 to 0xFFF stay unmapped.
* The next state of each port's ``in_ready`` flop is ANDed with the port's
  bit. When a write clears the bit, the port takes no cell from the second
  edge after the end of the write's data phase, and the cells that it
  handed over are delivered. The interface description, section
  Handshakes, gives the exact edges.
* With every bit at 1 the fabric is identical to release 1.1 on every port,
  cycle for cycle, while no transfer addresses 0x120 to 0x123. A read there
  returns 0xFF where release 1.1 returned 0, and a write takes effect.
* Nine registers are added, the eight enable bits and an access flag in the
  AHB-Lite slave. They are scan flops on the ungated clock, and they make
  one fabric scan chain nine flops longer, which reverses its inversion.
* No port changes at either level. The tile's layout, abstract, views and
  pin order are those of release 1.1.
* The RTL and testbench of release 1.1 stay in place, and the change is
  applied to a copy of them for the ECO's synthesis and simulation.

ECO layout
~~~~~~~~~~

The ECO starts from the routed fabric of release 1.1 before fill. The patch
logic is synthesized on its own over signals that the layout already
carries, and its cells go into free sites near their logic with every
existing cell locked. Only the nets whose pins changed are routed again,
and the release's finishing step then repeats fill, extraction and the GDS
merge. No placement, clock tree or routing of the whole fabric runs again.

The patch adds 47 cells and 9 registers. Repair on the new nets adds 4 buffers and the hold step 6 delay
cells, 66 cells in all against a bound of 112, twice the 56 cells by which
the patched RTL's synthesis grows. No cell is moved or removed, and 142 nets
are routed again. Setup at SS drops from +104.4 to +86.4 ps, on a new
worst path from ``rst_n`` into the register, and hold at FF stays at
+8.5 ps. The fabric draws 61.58 mW at TT on the workload, 0.02 mW more.
``runs/eco_ingress_enable.rst`` gives the cause of the port wires that the
router dropped in incremental passes, and ``runs/release_1_2.rst`` the
figures against release 1.1.

Tests
~~~~~

* The five runs of ``INGRESS_ENABLE`` pass on the RTL in both simulators
  and, at gate level, on the ECO's routed netlist from unknown flops and
  from a random start (``make eco-gatesim``). On release 1.1's netlist all
  five fail (``make eco-gatesim-bad``).
* Thirteen hand-made mutants of the register's logic run in CI
  (``make eco-mutants``). Twelve are killed by ``+test=enable_register``. The
  survivor gives a write priority over reset, which no port can see,
  because the specification's minimum reset of two cycles sets the bits
  again at the second reset edge (``eco/ingress_enable/mutants/``).
* ``make sim-model``, the bench against the reference model, had failed
  ten of its twelve runs since the bench was first committed, because the
  model's wrapper builds the model at crosspoint depth 3 against the
  bench's 4. No check ran it. The make rule now builds a copy of the wrapper
  at the bench's depth, all twelve runs pass, and CI runs it.

Open items
~~~~~~~~~~

* The open items of release 1.1 stand, because the base layout is
  unchanged.
* The fabric's clock trees are built to the same 75 ps that the clock-tree
  slew check holds them to, and they read 74.6 ps at SS. The base layout is
  frozen for this ECO. A trial built to 60 ps saved 239 clock buffers and a
  tenth of the clock power but put the boundary registers up to 44 ps late
  of the tiles', over the 30 ps allowed, so it needs the tiles' clock pins
  delayed as well (``runs/base_study.rst``).
* The fabric's port pins straddle the die edge. The ECO grows the die by
  0.1 um while it routes, so that the router keeps the wires that reach
  them. Pins placed half their length inside the die are the fix for the
  next base layout (``runs/base_study.rst``).
* ``INGRESS_ENABLE`` has no status bit that shows when a disabled port has
  drained, so software waits for the port's cells at egress.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's gate simulation runs the design bench's twelve runs only. The
  five enable runs ran at gate level in the project's own target, from one
  random start and from unknown flops, not from sign-off's three random
  starts and all ones.
* The mutant list names one run for each mutant. The other enable runs
  killed most of them in a manual run, but the target does not check it.
* The sign-off DRC reads 217 of the fabric's 1,085 windows, as on release
  1.1.

Release 1.1
-----------

Release 1.1 is commit ``0703903``. The RTL, the testbench and the tile's
layout are those of release 1.0. The fabric's layout carries 38,744 cells
of its own in place of 44,485, with 3,316 hold cells in place of 9,233,
and a new own check reads the clock tree's slew on both levels' final
layouts. Release 1.0 stays buildable: check out ``f8d292d`` and run ``make
signoff``.

What changed
~~~~~~~~~~~~

* The fabric's hold margin is 7 ps, from the measured difference between
  the router's and sign-off's extraction (``make fabric-hold-extraction``).
* Each ``in_data`` and ``in_dest`` port's first buffer becomes a delay cell
  that serves both skid entries of its bit, and the skid entries are
  balanced with the broadcast registers that they feed.
* The router's hold repair keeps nothing in hand beyond the margin.
* The fabric's first detailed route routes its violating nets again in
  passes, and a stage after the repair of slow nets puts a delay cell ahead
  of each net whose endpoint lies under the margin on the extracted wires.
* The buffers behind the fabric's clock gates are BUFx12, which keeps the
  clock tree's slew under 75 ps at SS.
* Own checks: the clock-tree slew at every corner and mode on both levels,
  and the hold margin against the extraction difference.
* The tile's IR check reads each instance's drop at the workload's
  activity, and the per-instance maps read the fabric's drop at each
  tile's worst feed point.
* The hand-off's functional SDCs hold ``scan_en`` low as signed off.
* The tile's functional scan budget is the specification's 625 ps in its
  sign-off configuration too.
* Repeated code in the timing, hand-off, IR and pin order scripts is
  written once.

Verdicts
~~~~~~~~

``make signoff`` ran from a clean checkout of ``0703903`` with an empty
``build/``, started at 16:09 and took 130 minutes at 8 threads (``runs/release_1_1.rst``).

============  =============================  ====================================
Level         Sign-off                       Main figures
============  =============================  ====================================
xbar_tile     SIGNOFF PASS, 28 checks        setup +200.6 ps, hold +5.5 ps, IR
                                             0.127%, 3.18 mW, 7,240.2 um2
xbar_fabric   SIGNOFF PASS, 30 checks        setup +104.4 ps, hold +8.5 ps, IR
                                             0.746%, 61.6 mW, 104,136.2 um2
============  =============================  ====================================

Every own check passed, the clock-tree slew check (worst 74.6 ps at SS
against 75 ps) and the hold margin check (sign-off at most 6.84 ps below
the router, margin 7 ps) included, and ``make handoff`` wrote its
manifest. The tile's layout is release 1.0's, byte for byte.

Open items
~~~~~~~~~~

Both stand in ``signoff/pending``.

* The fabric's global route leaves 106 tracks of overflow at the trial
  route and 131 at the route stage, under the allowance of 200 tracks.
  Whenever the clock tree stage changes, the first detailed route now ends
  with violations at the tiles' top and bottom edges, where far nets drop
  from M7 into the channels, and closes only when the violating nets are
  routed again in passes. The cause at those edges is not found.
* The fabric keeps 3,316 hold cells and 9,354 repair buffers. 5,178 of the
  repair buffers lie on the broadcast trunks, which the Liberty slew limit
  needs and the broadcast plan leaves to repair. Most hold cells stand in
  front of skid entries whose port needs more delay than the largest delay
  cell at the port gives.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* What release 1.0 lists below, unchanged.
* A second delay cell in series at the ports, and common clock leaves for
  the skid entries and broadcast registers of one input.
* The fabric's clock-tree slew is 74.6 ps at SS against 75 ps, at a leaf
  buffer's input: little margin.

Release 1.0
-----------

Release 1.0 is commit ``f8d292d``. It delivers the buffered-crossbar
fabric of the eight-port switch as RTL, constraints and a layout flow that
rebuilds both levels from an empty ``build/`` with one command, ``make
signoff``. That command signs off the output tile and the fabric top, runs
the project's own checks and writes the views that an integrator needs
with ``make handoff``. The commits after it add these notes and the records
of its run, and change no file that the build reads.

What is delivered
~~~~~~~~~~~~~~~~~

==============================  ================================================
Item                            Where
==============================  ================================================
RTL of both levels              ``rtl/``, frozen at commit ``6d1e2e2``
Reference model and testbench   ``tb/``, 12 runs, with the crosspoint assertions
Scan shift testbench            ``tests/scan/``
Constraints                     ``constraints/``, one SDC per level and mode
Layout flow and settings        ``flow/``, synthesis to GDS for both levels
Sign-off configurations         ``signoff/``, with the locked limits
Views for integration           ``make handoff``, into ``build/handoff/``
Specification and interface     the Specification and the Interface description
Integration notes               the Integration notes
Run records                     ``runs/``, with ``runs/signoff.csv``
==============================  ================================================

The views are the tile's GDS, LEF abstract and Liberty at SS, TT and FF,
the netlists of both levels with and without fill and tap cells, the SPEF
of each extraction corner, the SDC of each mode as the views were timed,
and the fabric's GDS with the tiles merged. None of them is committed.

Verdicts
~~~~~~~~

The closing ``make signoff`` ran from a clean checkout, in phases, and
took about 95 minutes at 8 threads. The tile's phases ran at commit
``14890d9``, and the checkout was moved to ``f8d292d`` while the fabric's
flow ran, before its sign-off phase. The commits between the two change documents, records,
``signoff/pending`` and the make rule of the fabric's bump feed points,
which only the own checks use. The layout of both levels came out byte for
byte the same as in the run before it (``runs/signoff_fabric.rst``,
section Closing runs).

============  =============================  ====================================
Level         Sign-off                       Main figures
============  =============================  ====================================
xbar_tile     SIGNOFF PASS, 28 checks        setup +200.6 ps, hold +5.5 ps, IR
                                             0.127%, 3.18 mW, 7,240.2 um2
xbar_fabric   SIGNOFF PASS, 30 checks        setup +62.9 ps, hold +10.4 ps, IR
                                             0.795%, 62.3 mW, 104,136.2 um2
============  =============================  ====================================

Every own check passed: the tile's floorplan check, the scan shift
simulation of all 2 and 16 chains, the four-state reset run, flat timing
at SS and FF, the clock offset script, the SLVT share, the per-instance IR
maps, the fabric's cells by class and the timing with the tile's views
against flat timing.

Open items
~~~~~~~~~~

Both stand in ``signoff/pending``.

* The fabric's global route leaves 106 tracks of overflow at the trial
  route and 140 at the route stage, which detailed routing starts under an
  allowance of 200 tracks and ends with no violation. Most of it lies in
  gcell columns that hold an M5 strap's via stack at the corridor mouths.
  Leaving those stacks out took the overflow to 42 tracks, but the
  detailed route then failed on M7.
* The fabric carries 9,233 hold cells and 9,345 repair buffers among its
  44,485 placed cells. The hold cells sit on ``in_data`` into the skid
  buffers, the skid buffers into ``broadcast_data`` and the scan links,
  where the derates on the clock's latency set the capture edge 38 to
  44 ps after the launch.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* Glitch power, dynamic drop and electromigration.
* A Liberty view or abstract of the whole fabric. The fabric is delivered
  as its GDS, netlists, SPEF and SDC.
* The tile on its own. Its testbench is the fabric's, and one of its
  mutants survives, which the credit protocol makes unreachable (the
  Specification, section Credit rule).
* The router's crosstalk buffering, which no limit asks for, is off at the
  fabric's route stage (``tools/README.rst``).
* Flat timing runs in OpenSTA, since the router stopped on the tiles'
  parasitics under their instance names.
