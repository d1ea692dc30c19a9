Mutants of the ingress enable ECO
=================================

The files in this folder are small hand-made faults in the logic of
``INGRESS_ENABLE``. Each one is a unified diff against the patched sources
(the release 1.1 RTL and bench with the ECO's RTL and bench patches
applied), and ``list.txt`` names the bench run that must fail on it. They
show that the register's own runs catch the faults that a change of this
kind is likely to contain.

Running the mutants
-------------------

::

   make eco-mutants

The target writes the patched sources as ``make eco-sources`` does, then
runs the unchanged patched design on every run that the list names, as a
control. Each mutant then gets its own copy of the patched sources under
``build/eco/mutants/NAME/``, its patch is applied with ``patch -p1``, and the
named run is simulated on it. The simulator, its options and its verdict are
those of the project's RTL runs, described in ``tools/``.

Every mutant ends with one line, either ``eco-mutants: NAME killed by RUN``
or ``eco-mutants: NAME SURVIVED RUN``, and the last line gives the counts and
the total time. The target fails when any of the following happens:

* the patched design fails a run that the list names,
* a patch does not apply exactly (no fuzz),
* the simulator stops, or runs longer than ``ECO_MUTANTS_TIMEOUT`` seconds
  (300 by default),
* a mutant passes the run that should kill it,
* a mutant listed as a survivor fails any run,
* a line of the list cannot be read, or a patch has no line.

The whole target takes about 25 s at four threads. To try another list, you
can pass it as ``ECO_MUTANTS_LIST=FILE``.

The list
--------

Each line of ``list.txt`` has three columns separated by blanks: the mutant's
name, the run that must kill it, and a short description. A run is written as
its plusargs joined by commas (``+test=enable_random,+seed=1``). It must be
one of the 17 runs of the ECO's sign-off configuration, which are the
design's 12 and the register's 5. The patch of mutant NAME is ``NAME.patch``.
The mutant ``unpatched`` has no patch file. It is release 1.1's RTL, made by
taking the ECO's RTL patch back, with the patched bench.

Every mutant but one fails ``+test=enable_register``, which is also among
the shortest runs of the bench (about 0.2 s), so the list names it
throughout.

The survivor
------------

``write_in_reset`` gives a write to ``INGRESS_ENABLE`` priority over reset.
Its run column says ``survives``. The target runs it on all 17 runs and fails
if any of them kills it. No run can, because the change is not visible at the
fabric's ports. The line numbers below are those of the patched sources.

The two designs differ only at an edge that samples ``rst_n`` low while
``enable_access`` is set and ``read_pending`` is clear
(``rtl/fabric/xbar_registers.sv``, lines 153 to 159). Both flags are cleared
at every edge that samples ``rst_n`` low (lines 85 to 87 and 97 to 98), so
this can only be the first reset edge (edge 1 in the numbering of the
specification, section Reset), and only when a write's data phase ends
there. In the cycle after that edge the mutant's ``INGRESS_ENABLE`` holds
the write data where the design holds 0xFF, and nothing reads it:

* Each skid buffer loads ``in_ready`` with 0 at edge 2, because ``rst_n`` is
  still low (``rtl/fabric/xbar_skid_buffer.sv``, lines 56 to 61).
* The read path selects the bits only while ``enable_access`` is set
  (``xbar_registers.sv``, lines 172 to 173), and ``hrdata`` takes the read
  data only while ``read_pending`` is set (lines 178 to 184). Both are clear
  in that cycle.

The specification's minimum reset length is two cycles, so edge 2 also
samples ``rst_n`` low. With ``enable_access`` now clear, the mutant takes its
reset branch, and from edge 2 on both designs hold 0xFF. The bench meets
this case in ``+test=enable_reset``, whose write of 0xF7 ends at the first
reset edge. The mutant's register holds 0xF7 for that one cycle, and the run
passes.

No legal sequence at the ports can tell the two apart. With a one-cycle
reset, which is below the minimum, the mutant keeps the write data after
reset and holds ``in_ready`` low on each port whose bit was written 0, where
the interface description (section Reset) requires it high in cycle N + 1.
A scan unload that raises ``scan_en`` right after edge 1 would also shift the
difference out, because reset has no effect in shift mode. That too cuts the
functional reset to one edge, and the chains exist only in the layout's
netlist, not in the RTL that the bench runs.
