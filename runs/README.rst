Runs
====

Each row is a run that decided something. Slacks are at SS (hold at FF
where the run timed it) in ps, with estimated wires up to global routing and
extracted parasitics after it. Overflow is in global-routing tracks, DRC is
the router's violation count, and area is the placed cell area. Each run
has its record beside this file.

=================  ======  =============  ==========  ========  =======  ========  =====  ===========  ========================
Run                Level   Stage reached  WNS (ps)    TNS (ps)  hold     overflow  DRC    area (um2)   Record
=================  ======  =============  ==========  ========  =======  ========  =====  ===========  ========================
trial, depth 2     tile    synthesis      0 (est.)    0         n/a      n/a       n/a    1,892        trial_synthesis.rst
trial, depth 3     tile    synthesis      +4 (est.)   0         n/a      n/a       n/a    2,381        trial_synthesis.rst
trial, depth 4     tile    synthesis      +3 (est.)   0         n/a      n/a       n/a    2,999        trial_synthesis.rst
1                  tile    place          +149.6      0         n/a      n/a       n/a    n/a          tile_layout.rst
2                  tile    place          +149.5      0         n/a      n/a       n/a    n/a          tile_layout.rst
3                  tile    cts            +135.3      0         -47.9    n/a       n/a    n/a          tile_layout.rst
4                  tile    cts            +134.3      0         +5.1     n/a       n/a    n/a          tile_layout.rst
5                  tile    GDS            +175.5      0         +6.3     0         0      3,940        tile_layout.rst
sign-off 1         tile    GDS            +204.6      0         +5.5     0         0      3,940        signoff_tile.rst
sign-off 2         tile    GDS            +200.6      0         +5.5     0         0      3,977        signoff_tile.rst
F1                 fabric  trial route    +184        0         +8.3     24,765    n/a    3,377        fabric_layout.rst
F6                 fabric  trial route    +137.5      0         +8.5     261       n/a    4,037        fabric_layout.rst
F7                 fabric  trial route    +71.0       0         +8.3     48        n/a    n/a          fabric_layout.rst
F10                fabric  trial route    n/a         n/a       n/a      6,274     n/a    n/a          fabric_layout.rst
F11                fabric  trial route    +122.9      0         +8.3     3,263     n/a    5,253        fabric_layout.rst
F14                fabric  trial route    n/a         n/a       n/a      290       n/a    n/a          fabric_route.rst
F18                fabric  trial route    n/a         n/a       n/a      52        n/a    n/a          fabric_route.rst
C1                 fabric  cts            -0.5        n/a       n/a      n/a       n/a    n/a          fabric_route.rst
C3                 fabric  cts            +97.9       0         +10.0    n/a       n/a    n/a          fabric_route.rst
R1                 fabric  GDS            +30.8       0         +8.8     120       0      n/a          fabric_route.rst
R4                 fabric  GDS            +14.6       0         +8.3     134       0      6,877        fabric_route.rst
R6                 fabric  GDS            +44.7       0         +8.7     116       0      6,837        fabric_route.rst
sign-off 1         fabric  GDS            +64.6       0         +9.6     116       0      6,837        signoff_fabric.rst
S1                 fabric  GDS            +90.6       0         +10.5    n/a       0      n/a          signoff_fabric.rst
E0                 fabric  GDS            +90.6       0         +10.5    n/a/138   0      6,778        fabric_closure.rst
E1                 fabric  GDS            +46.0       0         +7.1     106/139   0      n/a          fabric_closure.rst
E2                 fabric  GDS            +29.5       0         +10.4    406/195   0      n/a          fabric_closure.rst
E3                 fabric  GDS            +43.5       0         +8.7     71/96     0      n/a          fabric_closure.rst
E4                 fabric  GDS            +56.2       0         +8.6     106/140   0      6,270        fabric_closure.rst
E6                 fabric  route          n/a         n/a       n/a      42/45     307    n/a          fabric_closure.rst
E7                 fabric  route          n/a         n/a       n/a      34/48     315    n/a          fabric_closure.rst
closing 2          tile    GDS            +200.6      0         +5.5     0         0      3,977        signoff_fabric.rst
closing 2          fabric  GDS            +62.9       0         +10.4    106/140   0      6,270        signoff_fabric.rst
closing 3          tile    GDS            +200.6      0         +5.5     0         0      3,977        signoff_fabric.rst
closing 3          fabric  GDS            +62.9       0         +10.4    106/140   0      6,270        signoff_fabric.rst
E8                 fabric  GDS            +56.2       0         +8.6     106/140   0      6,270        fabric_cells.rst
E9                 fabric  route          n/a         n/a       n/a      106/168   344    n/a          fabric_cells.rst
E10                fabric  route          n/a         n/a       n/a      106/111   232    n/a          fabric_cells.rst
E11                fabric  route          n/a         n/a       n/a      106/177   n/a    n/a          fabric_cells.rst
E12                fabric  route          n/a         n/a       n/a      106/125   n/a    n/a          fabric_cells.rst
E13                fabric  GDS            +79.6       0         -5.7     106/111   0      n/a          fabric_cells.rst
E14                fabric  route          +79.6       0         +10.0    106/111   0      n/a          fabric_cells.rst
E15                fabric  GDS            +41.8       0         +11.2    106/131   0      5,882        fabric_cells.rst
closing 1.1        tile    GDS            +200.6      0         +5.5     0         0      3,977        release_1_1.rst
closing 1.1        fabric  GDS            +104.4      0         +8.5     106/131   0      5,882        release_1_1.rst
ECO V1             fabric  GDS            +86.4       0         +8.5     n/a       0      5,890        eco_ingress_enable.rst
study T0           fabric  global route   +29.7       0         +7.0     106/131   n/a    5,861        base_study.rst
study T1           fabric  global route   +69.5       0         +7.2     149/168   n/a    5,944        base_study.rst
study T2           fabric  global route   +24.3       0         +5.9     170/342   n/a    6,200        base_study.rst
study T2b          fabric  global route   +16.2       0         +7.0     424/232   n/a    6,244        base_study.rst
study T3           fabric  global route   +49.8       0         +6.5     106/173   n/a    5,814        base_study.rst
study T4           fabric  global route   +55.1       0         +7.0     149/126   n/a    5,825        base_study.rst
study route 1.1    fabric  route pass 1   n/a         n/a       n/a      106/131   241    n/a          base_study.rst
closing 1.2        tile    GDS            +200.6      0         +5.5     0         0      3,977        release_1_2.rst
closing 1.2        fabric  GDS            +104.4      0         +8.5     106/131   0      5,882        release_1_2.rst
closing 1.2 ECO    fabric  GDS            +86.4       0         +8.5     n/a       0      5,890        release_1_2.rst
respin N1          fabric  global route   +55.8       0         +7.3     79/122    225    5,806        base_respin.rst
respin N2          fabric  global route   +25.0       0         +6.5     79/196    n/a    5,790        base_respin.rst
respin N3          fabric  global route   +96.8       0         +7.0     79/99     n/a    5,774        base_respin.rst
respin N4a         fabric  global route   +54.7       0         +7.2     79/109    0      5,880        base_respin.rst
respin N4b         fabric  global route   +43.5       0         +7.3     11/3      0      5,744        base_respin.rst
respin N5          fabric  global route   +43.7       0         +7.0     11/12     n/a    5,813        base_respin.rst
respin N6          fabric  global route   +48.1       0         +7.3     11/5      n/a    5,775        base_respin.rst
respin N7          fabric  global route   +17.7       0         +7.0     2,928     n/a    6,210        base_respin.rst
respin copies      fabric  global route   +47.0       0         n/a      11,750    n/a    6,874        base_respin.rst
respin W1          fabric  GDS            +66.4       0         +3.1     n/a/3     0      5,757        base_respin.rst
respin W4          tile    GDS            +200.6      0         +5.5     0         0      3,977        base_respin.rst
respin W4          fabric  GDS            +66.4       0         +5.7     n/a/3     0      5,765        base_respin.rst
closing 1.3        tile    GDS            +200.6      0         +5.5     0         0      3,977        release_1_3.rst
closing 1.3        fabric  GDS            +66.4       0         +5.7     n/a/3     0      5,765        release_1_3.rst
margins A1         fabric  route pass 1   n/a         n/a       n/a      n/a/19    390    n/a          margins_1_4.rst
margins A2         fabric  GDS            +55.7 (r)   0         n/a      n/a/19    0      n/a          margins_1_4.rst
margins C1         fabric  GDS            +100.6 (r)  0         n/a      n/a/9     0      5,887        margins_1_4.rst
margins C2, W5     fabric  GDS            +161.8 (r)  0         n/a      n/a/11    0      5,910        margins_1_4.rst
margins C3         fabric  route pass 1   n/a         n/a       n/a      n/a/10    n/a    n/a          margins_1_4.rst
margins C4         fabric  GDS            +138.4 (r)  0         n/a      n/a/20    0      5,893        margins_1_4.rst
margins C5         fabric  GDS            +83.4 (r)   0         n/a      n/a/10    0      5,722        margins_1_4.rst
margins D1         fabric  global route   n/a         n/a       n/a      n/a/44    n/a    n/a          margins_1_4.rst
margins D3         fabric  global route   n/a         n/a       n/a      n/a/59    n/a    n/a          margins_1_4.rst
margins D4         fabric  global route   n/a         n/a       n/a      n/a/109   n/a    n/a          margins_1_4.rst
margins D5         fabric  global route   n/a         n/a       n/a      n/a/33    n/a    n/a          margins_1_4.rst
margins D6         fabric  GDS            n/a         n/a       n/a      n/a/40    0      n/a          margins_1_4.rst
margins W6         fabric  GDS            +149.2      0         +7.3     n/a/20    0      5,893        margins_1_4.rst
margins T1         fabric  global route   n/a         n/a       n/a      n/a/11    n/a    n/a          margins_1_4.rst
margins T2         fabric  global route   n/a         n/a       n/a      n/a/14    n/a    n/a          margins_1_4.rst
margins T3         fabric  global route   n/a         n/a       n/a      n/a/54    n/a    n/a          margins_1_4.rst
margins T4         fabric  global route   n/a         n/a       n/a      n/a/74    n/a    n/a          margins_1_4.rst
margins T5         fabric  global route   n/a         n/a       n/a      n/a/64    n/a    n/a          margins_1_4.rst
margins T6         fabric  global route   n/a         n/a       n/a      n/a/82    n/a    n/a          margins_1_4.rst
margins T7         fabric  global route   n/a         n/a       n/a      n/a/8     n/a    n/a          margins_1_4.rst
margins T8         fabric  GDS            n/a         n/a       n/a      n/a/2     0      n/a          margins_1_4.rst
margins T9         fabric  cts            n/a         n/a       n/a      n/a       n/a    n/a          margins_1_4.rst
margins T10        fabric  GDS            +91.4 (r)   0         +12.0    n/a/2     0      n/a          margins_1_4.rst
margins G1         fabric  GDS            +120.0 (r)  0         +10.5    n/a/6     276    5,707        margins_1_4.rst
margins T11        fabric  route pass 1   n/a         n/a       n/a      n/a/7     364    n/a          margins_1_4.rst
margins T12        fabric  route pass 1   n/a         n/a       n/a      n/a/5     n/a    n/a          margins_1_4.rst
margins W7 first   fabric  GDS            +92.6       0         +8.8     n/a/2     0      6,119        margins_1_4.rst
margins W7         tile    GDS            +200.6      0         +5.5     0         0      3,977        margins_1_4.rst
margins W7         fabric  GDS            +92.6       0         +8.8     n/a/2     0      6,119        margins_1_4.rst
margins S1         fabric  route pass 1   n/a         n/a       n/a      n/a/78    8,260  n/a          margins_1_4.rst
margins T12 fix    fabric  route          +126.3 (r)  n/a       +12.0    n/a/5     0      n/a          margins_1_4.rst
margins T11 fix    fabric  route          +91.3 (r)   n/a       +12.0    n/a/7     0      n/a          margins_1_4.rst
margins W7 fix     fabric  route          +111.5 (r)  n/a       +12.0    n/a/2     0      n/a          margins_1_4.rst
margins F1         fabric  GDS            n/a         n/a       +8.1     n/a/20    6      5,899        margins_1_4.rst
margins F2         fabric  route pass 1   n/a         n/a       n/a      n/a/16    7,762  n/a          margins_1_4.rst
margins F3         fabric  route          n/a         n/a       n/a      n/a/16    0      n/a          margins_1_4.rst
margins TA         fabric  route          n/a         n/a       n/a      n/a/18    0      n/a          margins_1_4.rst
margins TB         fabric  GDS            +149.5      0         +10.1    n/a/20    0      5,894        margins_1_4.rst
margins TC         fabric  route          n/a         n/a       n/a      n/a/16    0      n/a          margins_1_4.rst
margins TD         fabric  GDS            n/a         n/a       +10.9    n/a/3     0      5,978        margins_1_4.rst
margins G2         fabric  route          n/a         n/a       n/a      n/a/6     0      n/a          margins_1_4.rst
margins TE         fabric  GDS            +111.5      0         +6.5     n/a/6     0      5,898        margins_1_4.rst
closing 1.4 (W8)   tile    GDS            +200.6      0         +5.5     0         0      3,977        release_1_4.rst
closing 1.4 (W8)   fabric  GDS            +149.5      0         +10.1    n/a/20    0      5,894        release_1_4.rst
release 1.5 W9     fabric  GDS            +152.0      0         +8.8     n/a/31    0      5,784        release_1_5.rst
closing 1.5 W10    tile    GDS            +200.6      0         +5.5     0         0      3,977        release_1_5.rst
closing 1.5 W10    fabric  GDS            +152.0      0         +8.8     n/a/31    0      5,784        release_1_5.rst
=================  ======  =============  ==========  ========  =======  ========  =====  ===========  ========================

Area is the cell area without the tiles for the fabric. WNS marked (est.)
is synthesis's own estimate. Overflow is the trial global route's up to F18
and the route stage's own global route after it, and both, trial/route,
from E0 on. E8 to E15 keep E4's placement, so their trial route is E4's.
E11 and E12 were stopped in detailed routing. The per-instance IR map
has its own record, ``ir_map.rst``. The study trials stop after the
route stage's global route, whose slack and hold they give, and the study's
route row is release 1.1's first detailed route pass run again. The respin
trials N1 to N7 stop there too; their DRC column is one detailed route
pass on that global route where it was run, and N7's and the copies'
overflow is the route stage's alone (2,012 and 13,271 at the trial route). The margins trials' WNS marked (r) is the router's worst
count-to-stamp path on the routed layout, since its own worst paths start
at ``scan_en``, which no sign-off mode times; A1's and C3's DRC column is
their first pass when it was stopped, C3's at about 5,750. Trials T1 to
T7 stop after the route stage's global route. T10's and G1's WNS (r) is
the router's worst with ``scan_en`` held at 0, T10's read with the
parasitics before the constraints, as sign-off reads them. The DRC column
of G1 and T11 is their first pass after 8 iterations, and T12 was stopped
in its first pass with about 7,000 violations. S1 and F2 were stopped in
their first pass with the counts given, and F3, TA and TC stopped in the
delay-cell rounds after routing. The route-stage reruns of T12, T11 and W7
at 8 threads give the router's worst without ``scan_en`` and its hold at
FF. TB's row is its whole sign-off, TE's its sign-off slack check alone,
and F1's and TD's hold is the router's.
