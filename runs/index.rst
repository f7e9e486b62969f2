Runs
====

Each row is one flow run at the slow corner (1.08 V, 125 C) with the func
constraints and scan flops in. Setup and hold are the worst slack in ns, TNS
is the total negative setup slack, and overflow is global placement's final
overflow for the placement runs and the global router's total overflow for
the others. Placement runs use ideal clocks, later runs the built tree with
parasitics estimated from placement. Area is the standard-cell area after
detailed placement.

.. table:: Flow runs

   ==========  =====  ========  ============  ======  ======  =====  ========  ========  =============
   Run         LANES  Commit    Stage         WNS     TNS     Hold   Overflow  DRC       Area (um2)
   ==========  =====  ========  ============  ======  ======  =====  ========  ========  =============
   place-1     8      9243491   placement     -0.09   -0.09   -0.75  0.0997    --        835,502
   place-1-l4  4      9243491   placement     0.00    0.00    -0.75  --        --        815,854
   place-2     8      see text  placement     -33.23  -65.73  -0.70  --        --        840,267
   place-3     8      a02b732   placement     +0.11   0.00    -0.70  0.0993    --        840,198
   cts-1       8      492bd03   clock tree    -2.07   --      --     --        --        --
   cts-4       8      b387658   clock tree    +0.08   0.00    +0.03  --        --        --
   grt-1       8      b387658   global route  --      --      --     23,780    --        --
   grt-2       8      f441293   global route  --      --      --     38,722    --        --
   grt-3       8      see text  global route  --      --      --     23,262    --        --
   grt-4       8      531ae62   global route  --      --      --     20,444    --        --
   route-1     8      3c0fc99   detailed      --      --      --     16,930    see text  --
   grt-5       8      see text  global route  --      --      --     4,148     --        --
   grt-6       8      see text  global route  --      --      --     2,966     --        --
   cts-5       8      9133453   clock tree    +0.05   0.00    +0.03  --        --        --
   grt-7       8      9133453   global route  --      --      --     0         --        --
   route-2     8      9133453   signoff-1     +0.30   0.00    -0.12  0         0         see text
   route-3     8      67c7330   signoff-2     -1.35   -17.58  -0.04  0         0         see text
   route-4     8      2b412df   signoff-3     +0.22   0.00    +0.04  0         0         994,576
   eco-1       8      7dcc4ec   signoff-4     +0.06   0.00    +0.04  0         0         see text
   eco-2       8      7ebc499   signoff-5     +0.06   0.00    +0.04  0         0         see text
   eco-3       8      0963208   signoff-6     +0.22   0.00    +0.04  0         0         1,001,598
   eco-4       8      70243aa   signoff-8     +0.22   0.00    +0.04  0         0         995,670
   base        8      2c17c84   signoff-9     +0.22   0.00    +0.04  0         0         995,670
   eco-120-1   8      c7fb8c4   signoff-10    +0.05   0.00    +0.04  0         0         995,690
   base-1.0    8      0db006b   signoff-12    +0.22   0.00    +0.04  0         0         995,670
   120-1.0     8      0db006b   signoff-12    +0.05   0.00    +0.04  0         0         995,690
   cts-p16     8      415b9bd   clock tree    +0.05   0.00    +0.12  --        --        --
   grt-p16     8      415b9bd   global route  +0.05   0.00    +0.06  0         --        --
   base-p16    8      6fad969   signoff-13    +0.25   0.00    +0.06  0         0         913,955
   120-p16     8      6fad969   signoff-13    +0.07   0.00    +0.06  0         0         913,968
   grt-p17     8      40f2ced   global route  +0.05   0.00    +0.05  0         --        --
   base-1.1    8      03f6ad2   signoff-14    +0.35   0.00    +0.05  0         0         914,490
   120-1.1     8      03f6ad2   signoff-14    +0.06   0.00    +0.05  0         0         914,496
   grt-r12     8      see text  global route  -0.17   -0.4    -0.02  0         --        --
   base-1.2    8      a91a090   signoff-15    +0.20   0.00    +0.04  0         0         921,797
   120-1.2     8      a91a090   signoff-15    +0.07   0.00    +0.04  0         0         921,802
   floor-5     8      f6c6483   signoff run   -0.19   -0.44   -0.08  --        0         921,802
   floor-6     8      44fef4d   signoff run   +0.07   0.00    +0.04  --        0         921,802
   base-s16    8      1b31a44   signoff-16    +0.15   0.00    +0.04  0         0         921,750
   floor-7     8      ba560f8   signoff run   +0.06   0.00    +0.04  --        0         921,762
   base-s17    8      56cb7dd   signoff-17    +0.16   0.00    +0.03  0         0         921,701
   120-s17     8      56cb7dd   signoff-17    +0.06   0.00    +0.03  0         0         921,710
   floor-s17   8      56cb7dd   signoff-17    +0.06   0.00    +0.03  --        0         921,710
   ==========  =====  ========  ============  ======  ======  =====  ========  ========  =============

The global route overflows of grt-1 to grt-4 are after two congestion
iterations, those of route-1 and grt-5 to grt-7 after three. grt-5 and grt-6
were trial states between two commits, and the record "Congestion at global
route" gives their settings. In route-1 the detailed router's violation
count fell from 63,643 after its first pass to 15,474 after its eighth, and
the log then shows a further phase at 29,044. The run had not written its
routed database when it was stopped, so it has no timing, DRC or LVS figures.
The route-2 and route-3 rows give the sign-off's own figures at the slow
corner in func mode, with extracted parasitics, and the router's violation
count, and hold is the worst of func mode's three corners. Route-2 has
54,747 cells, route-3 56,154, route-4 55,434 and eco-3 55,918, fill and
macros aside.
``signoff run --record`` wrote the figures of signoff-3 to signoff.csv in this
folder, against which later runs are compared.
The record "First routed passes and sign-off" gives both sign-off runs. The
ECO runs start from route-4's routed database, keep its global routes and
route only the nets that they touch, and their sign-off runs include DRC with
the kit's main decks. Their hold column is func mode's, and the record "Hold
and pin ECO on the routed database" gives shift mode.
cts-1 is the first tree before the port tap, timed on the path to
``smp_ready`` alone.

Eco-4 is the hold and pin ECO without the report outputs' delay cells, on
route-4's database. Its first sign-off run, signoff-7, failed only on the
pending row that no longer matched a failure and on the record of ECO-3's
hold figure, and signoff-8 recorded its figures with SIGNOFF PASS. The base
row is the full ``make signoff`` from a clean clone, which rebuilt route-4
exactly and gave eco-4 again. Eco-120-1 is the first round of the 120 MHz
timing ECO on that base, and its row gives the func figures at 8.3333 ns.
The rows base-1.0 and 120-1.0 are the two revisions of release 1.0, built
and signed off together by one ``make signoff`` from a clean clone. They
equal the base and eco-120-1 rows cell for cell.

The rows cts-p16 to 120-p16 are the clock tree built for power. Cts-p16 and
grt-p16 ran on release 1.0's placed database, and base-p16 and 120-p16 are
one ``make signoff`` from a clean clone, which failed only on the clock slew
at the registers (record "Clock tree for power").
Grt-p17 is the tree with the slow leaves stepped up, on the same placed
database. The rows base-1.1 and 120-1.1 are the two revisions of release 1.1,
built and signed off together by one ``make signoff`` from a clean clone,
whose flow ran at be2bfef with the same flow scripts (record "Release 1.1").
Grt-r12 is a working trial of release 1.2's flow at global route, with the
spare clusters, the chains ordered by clock branch and the smaller hold
margin, before those scripts were committed. Its hold column is the repair's
last figure against its 0.04 ns margin, with one endpoint left. The rows
base-1.2 and 120-1.2 are the two revisions of release 1.2, built and signed
off together by one ``make signoff`` from a clean clone, whose release runs
passed at fe9b844 (record "Release 1.2"). The rows floor-5 and floor-6 are trials of
the energy floor revision's metal-only change on signoff-15's 120 MHz
database, each checked by ``signoff run signoff/acq_floor.toml`` on that
build. Floor-5 missed setup and hold on the floor's own paths, and floor-6
met them (record "Release 1.3, the energy floor in metal"). Their cell area
is that of the 120 MHz revision, since no cell changed. Base-s16 is the base
of signoff-16, the first clean ``make signoff`` of the three revisions, which
started at 1b31a44 and moved to 4a50987 during its hold ECO. It is another
layout of the same netlist as base-1.2, since the flow's clock tree step
does not repeat cell for cell, and its sign-off ran by hand (record "Release
1.3, the energy floor in metal", section "A clean build of the three
revisions"). Floor-7 is ``make signoff-floor`` on signoff-16's build, with the
antenna repair round; its sign-off failed only the comparison with floor-6's
record. The rows ending in s17 are the three revisions of signoff-17, the
release run of release 1.3 made as ``make signoff-base-120`` and then ``make
signoff-floor`` on one clean clone at commit 56cb7dd, with SIGNOFF PASS on
all three, whose release runs passed at 2e4e320 (record "Release 1.3, the
energy floor in metal", sections "The release run, signoff-17" and "Release
runs and hand-off").

The records below explain the runs that decided something.

.. toctree::

   sizing
   placement
   clock_tree
   congestion
   signoff
   eco
   shift_ports
   reading_120
   eco_120
   release
   release_1_0_1
   clock_power
   release_1_1
   release_1_2
   release_1_3
   repeatable_build
   history
