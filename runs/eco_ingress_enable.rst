Ingress port enable, ECO on the routed fabric
=============================================

The change adds ``INGRESS_ENABLE`` to the fabric top as an ECO on release
1.1's routed fabric, ``build/xbar_fabric/4_route.odb`` as ``make`` rebuilds
it. That is the database before fill: fill takes the free sites that the
new cells need, and the release's own finishing step then fills, extracts
and merges the GDS again unchanged. ``make fabric-eco`` runs the stage
(``flow/fabric/eco.tcl``) and the finishing step into
``build/xbar_fabric_eco/``.

Every figure below comes from the working build, whose base layouts are
those of release 1.1's closing run. The ECO stage ran from commit
``1d59189``, and one whole sign-off run of ``signoff/xbar_fabric_eco.toml``
followed on that layout (run V1, 44 minutes, recorded with ``--record``)::

   SIGNOFF PASS xbar_fabric_eco: 30 passed; not applicable: antenna,
   rebuilt, faults, record
   figures: cells_added=66 cells_removed=0 cells_resized=0 cells_moved=0
   nets_rerouted=142

``make own-checks-eco`` then passed every own check on the ECO's layout.
The layout picture of run V1 is ``runs/xbar_fabric_eco.png``. The ECO
stage, run again at 8 threads into a new folder from the same base, gave
byte-identical DEF files and netlist before and after fill.
Release 1.2's run from a clean checkout has not been made yet.

The difference and the patch
----------------------------

The patched RTL, synthesized by the release's own script, is the reference.
Synthesis restructured it widely, so a structural match of the two netlists
left 4,781 gates unmatched, even with buffers and drive strengths set aside. The difference is therefore taken by function:
both netlists get the same 16,384 random values on their ports and register
outputs, and every register input is compared::

   netlist_diff: 9 new registers, 0 removed, 16 register pins changed,
   0 outputs changed; cells 15201 -> 15257, +56

The difference counts every instance of the two netlists, the eight tiles
included. Without the tiles they hold 15,193 and 15,249 standard cells, the
counts that sign-off gives as ``synth_cells``.
The 16 inputs are the eight ``in_ready`` registers' and ``hrdata[7:0]``'s.
The logic in front of them is a patch module over signals the layout
already carries (``eco/ingress_enable/patch.sv``), synthesized alone into
47 cells. The patch script fails unless the patch changes exactly the
registers that the difference names (``make eco-patch-bad`` shows it
failing). The random values are a screen; sign-off's ``equiv`` and ``rtl``
prove the layout equal to the reference and to the patched RTL.

Port wires dropped by the router
--------------------------------

The first ECO route left 698 violations after its first pass, 648 of them
opens on M1 at the pins of ``in_data`` and ``scan_out`` port nets that the
ECO never touched. Their wires were gone: the fabric's pins straddle the die
edge, the first route reached each one about 30 nm outside the outline, and
the router's incremental passes drop such wires and then cannot reach the
pins again. The second pass routed all 698 nets anew, and the router's hold
at FF fell from +11.2 to +0.6 ps. The ECO now grows the die by
0.1 um while the router runs and sets it back after; the first pass then
ends with no violation. The same drop explains release 1.1's first detailed
route, whose second pass listed 2,031 opens on M1 and whose third pass
routed every port net again. The violations at the tiles' top and bottom
edges that release 1.1 met after tree changes (V6 cut spacing, M6 and M7
shorts) did not appear in this route, so their cause is still open.

Hold, clocks and names
----------------------

* The nine registers first took two leaves of the tree, and a scan link
  between them held by 0.7 ps at FF. They now share the leaf nearest their
  centre, ``clknet_leaf_18_clock_tap_1_net``.
* Register-port paths into the enable bits missed the hold margin, as the
  slave's other inputs did before the tree stage gave them delay cells. Six
  inputs under the margin and its allowance got an HB1 each.
* Sign-off's extraction could not match the new registers while their names
  had bare brackets (19 nets without parasitics). They now carry the
  escaped brackets of the release's names.
* ``hwdata[6]`` was first taken from its port net, ahead of the port buffer,
  which the electrical check failed. Every port signal is now taken behind
  its buffer.

Before and after
----------------

Release 1.1 is its closing run (``release_1_1.rst``), the ECO run V1 and the
own checks on its layout. IR per instance is the hand-off map of ``make
ir-maps`` at 1.25 times the workload's power.

=======================================  ====================  ====================
figure                                   1.1                   ECO, run V1
=======================================  ====================  ====================
cells added: registers, logic            none                  9, 47
cells added: repair, hold                none                  4, 6
cells moved, removed                     none                  0, 0
fabric cells, without taps and fill      38,744                38,810
fabric cell area                         5,882.2 um2           5,890.2 um2
power at TT, workload                    61.56 mW              61.58 mW
  of which the fabric's own cells        36.13 mW              36.15 mW
static IR, fabric (sign-off)             0.746%                0.746%
IR per instance, worst, hand-off map     0.459% (tile 0, VSS)  0.459% (tile 0, VSS)
IR of the fabric's own cells, same map   1.087%                1.088%
setup at SS, fabric (sign-off)           +104.4 ps             +86.4 ps
hold at FF, fabric (sign-off)            +8.5 ps               +8.5 ps
setup at SS of the eight in_ready        +195.1 to +302.5 ps   +138.9 to +226.0 ps
flat timing, SS setup and FF hold        +94.3, +7.0 ps        +72.8, +7.0 ps
credit loop, flat at SS                  +214.8 ps             +187.0 ps
clock offsets at SS: loop, broadcast     26.9, 20.3 ps         26.9, 20.3 ps
clock offsets at FF: loop, broadcast     17.8, 24.6 ps         17.8, 24.6 ps
clock-tree slew, fabric at SS            74.6 ps               74.6 ps
SLVT share, fabric                       1.91%                 1.91%
longest scan chain                       4,103                 4,109 (chain 10)
nets rerouted                            none                  142
router and kit DRC                       0 and 0               0 and 0
=======================================  ====================  ====================

The new worst setup path at SS runs from ``rst_n`` through the patch's
inverter, OR4 and NAND2 into ``u_registers.ingress_enable[5]``, whose D has
one of the new delay cells. The ``in_ready`` figures come from a timing run
of each layout with its sign-off parasitics and the tile's SS view.

Not checked
-----------

* The new logic's own mutants: signoff draws its mutants over the whole
  design, and a run of thirteen hand-made mutants of the new logic outside
  the project (in the testbench's working folder) killed twelve. The survivor,
  a write that wins over reset, is unobservable at the ports, because the
  next reset edge sets the bits again and reset lasts two cycles at least.
* Gate-level simulation of the five enable runs: sign-off's ``gatesim`` ran
  the design bench's twelve runs on the ECO's netlists, not the second
  bench.

Both items became project targets after this run. ``make eco-mutants``
applies the thirteen mutants to the patched sources and fails unless each
but the listed survivor is killed, and ``make eco-gatesim`` runs the five
enable runs on the ECO's routed netlist (``release_1_2.rst``).
* The sign-off DRC ran on 217 of the die's 1,085 windows, as on release 1.1.
