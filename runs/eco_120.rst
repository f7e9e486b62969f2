Timing ECO at 120 MHz
=====================

The 120 MHz revision is a script on the frozen base database,
``flow/eco_120.tcl``, which ``make eco-120`` runs into the variant
``base_120``. It reads the base's final database, the parasitics that
``scripts/extract.tcl`` wrote from it in a session of its own, and the func
constraints at 8.3333 ns (``constraints/acq_func_120.sdc``). The extraction
follows sign-off's: the kit's resistances on the cut layers and the nominal
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. The
ECO's first reading then matched the sign-off's within 2 ps::

   eco_120: before, slow corner, setup -0.128 ns, hold 0.108 ns, clk period 8.3333 ns
   eco_120: before, fast corner, setup 2.093 ns, hold 0.039 ns, clk period 8.3333 ns

Two earlier tries of the script were stopped. The first read the flow's
nominal extraction and saw +0.295 ns at the slow corner, so it changed
nothing. The second extracted in the ECO's own session, after which the
detailed router stopped on wires it could not read back::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1115.94) end=(0.96, 1115.52), layer Metal3 on net rpt_data[5]

The extraction has had a session of its own since then.

Round 1
-------

The record "The base layout read at 120 MHz" gives the two failing paths, one
in the energy unit and one in the lanes, with weak cells driving long wires.
The round sizes cells on the failing paths with ``repair_timing -setup
-sequence sizeup`` and a margin of 0.05 ns. Sizing keeps every net and pin, so
the extracted wires stay valid while the repair judges its moves. Pin swaps
and cloned gates are not allowed, because they would move loads between nets
whose wires the script keeps, and buffering would only follow if sizing left
a failure. The resized cells are legalized with every other cell locked, and
the nets on them are routed again incrementally::

   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   eco_120: after sizing, slow corner, setup 0.051 ns, hold 0.108 ns, clk period 8.3333 ns
   eco_120: 7 cells added or resized
   eco_120: 18 nets to route again

.. table:: Cells touched in round 1, counted by ``scripts/eco_count.py``

   ==================================  ===============  ===============  ===============
   Cell                                Base             Round 1          Change
   ==================================  ===============  ===============  ===============
   ``g_lane[5].u_lane/fanout7195``     ``buf_1``        ``buf_2``        resized
   ``g_lane[3].u_lane/fanout7222``     ``buf_1``        ``buf_2``        resized, moved
   ``fanout7190``                      ``buf_1``        ``buf_2``        resized, moved
   ``fanout7192``                      ``buf_1``        ``buf_2``        resized
   ``u_energy/_14654_``                ``a21oi_1``      ``a21oi_2``      resized
   ``u_energy/_17995_``                ``nor2_1``       ``nor2_2``       resized
   ``u_energy/_21426_``                ``nand2_1``      ``nand2_2``      resized, moved
   ==================================  ===============  ===============  ===============

Seven distinct cells of 55,509 were touched, 0.013% against the 4% that the
specification allows, and no cell was added or removed.
``scripts/eco_count.py`` also found the outline, the 102 pins, the 16 SRAM
places and the 86,414 shapes of the power grid equal to the base's. It was
seen to fail on a copy of the database with one SRAM moved by 0.48 um::

   eco_count: FAIL macro g_street\[0\].u_street/g_bank\[0\].u_bank/u_sram differs

.. table:: Worst setup slack by group at 8.3333 ns, slow corner, func mode (ns)

   ================  ======  ========
   Group             Base    Round 1
   ================  ======  ========
   energy unit       -0.128  +0.050
   lanes             -0.053  +0.062
   input unit        +0.157  +0.157
   sequencer         +0.187  +0.187
   ``smp_ready``     +1.225  +1.225
   ``rpt_data``      +2.040  +2.040
   ================  ======  ========

Round 1's column was read with ``scripts/timing_120.tcl`` on the routed
round with its own extraction. Shift mode has no endpoint within 0.3 ns in
either.

Sign-off
--------

``signoff/acq_eco.toml`` includes the locked limits unchanged and the
settings that both revisions share (``signoff/acq.common.toml``). It names
its own ``clk`` entry of 8.3333 ns with the locked uncertainty, the design
description ``design_120.json``, whose clock runs the bench at 8.3333 ns, the
frozen base netlist as the synthesized one, and a ``[frozen]`` table on the
base database that keeps logic, pins and outline. Its goals hold the period
to 8.3333 ns and the share of added, resized and moved cells to 4%.

Run signoff-10 passed every check but the record, which had no row for this
configuration yet. Run signoff-11 wrote that row with SIGNOFF PASS::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        39 of 39 items passed
   goals period_ns 8.3333 (at most 8.3333)
   goals eco_cells_pct 0.018015 (at most 4)

.. table:: Sign-off figures of the two revisions (ns unless named)

   ===================================  ==========  ============
   Figure                               signoff-9   signoff-10
   ===================================  ==========  ============
   period                               8.6806      8.3333
   func setup, slow                     +0.219      +0.050
   func setup, typical                  +1.899      +1.778
   func setup, fast                     +2.214      +2.093
   func hold, fast                      +0.039      +0.039
   shift setup, slow                    +1.269      +1.269
   shift hold, fast                     +0.039      +0.039
   port skew                            0.430       0.429
   IR drop VDD, slow (mV)               1.32        1.38
   power (mW)                           54.8        57.1
   cells added, resized, moved          --          0, 7, 3
   nets routed again                    --          339
   ===================================  ==========  ============

The command counts 339 nets as routed again, against the 18 whose wires the
script removed. The section below explains the difference. The
project's own checks passed on the round's layout: scan shift through all 8 chains, the four-state reset
simulation, the floorplan and scan check, the TopMetal2 check, the feed
points, and the clock reports at three corners.

On the same build, ``signoff run --release`` passed on both configurations
(runs release-base and release-120, SIGNOFF PASS). Signoff-10 and
signoff-11 ran on the working build, whose base database equals the one that
signoff-9 rebuilt from a clean clone. The record "Release 1.0" gives the
clean ``make signoff`` of both revisions (signoff-12), which built this round
again cell for cell, and the ``--release`` runs on that build.

Nets routed again
-----------------

``scripts/route_diff.py`` reads both final databases of release 1.0 (run
signoff-12) and compares every net's decoded wire shapes and vias, and every
instance's cell, place and orientation. The two databases differ in 347
signal nets and in no supply shape. The ECO resized 7 cells and moved 3 of
them, added and removed nothing, and took out and placed again the fill,
which ended 4 cells shorter (693,344 against 693,348)::

   rerouted         18  wires destroyed and routed again, on a resized or added cell
   neighbour       168  shapes moved by the router, pins unchanged
   wire rule       153  same shapes, wire rule written on other segments
   via rule          8  same shapes, wire rule written on other via paths
   total           347  signal nets whose wire or pins differ

.. table:: Nets that differ between the base and the 120 MHz round

   ==========  ====  ==============  =========================  =====================
   Kind        Nets  Shapes changed  Also in a no-change round  In the command's 339
   ==========  ====  ==============  =========================  =====================
   rerouted    18    567             --                         yes
   neighbour   168   2,357           164                        yes
   wire rule   153   0               153                        yes
   via rule    8     0               8                          no
   ==========  ====  ==============  =========================  =====================

The command compares the DEF of each database as a set of shapes for each net
and layer. A wire's shape there carries its non-default rule and a via's does
not, so it counts the 153 clock nets whose wires now carry their rule on more
segments, and not the 8 whose vias do. That gives 339 = 18 + 168 + 153.

The neighbours lie mostly far from the change. One is within 10 um of a
touched cell, 3 lie 10 to 50 um away, 29 lie 50 to 200 um away and 135 lie
further. To find their cause, the script's routing steps were run on the
base with no cell changed. The detailed router works over the whole die and
found 435 violations in the unchanged routing of the base in its first pass
(the round's own log shows 468). It repaired them by moving 165 nets and
writing the rule on the same 161 clock nets. 164 of the 165 are among the
round's neighbours, and 160 of them ended with exactly the round's shapes.

Only 22 changes were therefore needed by the round: the 18 nets of the
resized cells and 4 neighbours within 15 um of a rerouted wire. The other 317
come from routing the base again, and none was needed for timing. They were
left as they are, because the 120 MHz revision is signed off with them and
this release does not change its layout. A next round would first run its
routing steps on the base with no change and count its own nets against that
result. It would also find why the detailed router reads the clean base as
435 violations, so that a round leaves the untouched nets alone, because
this OpenROAD's detailed router cannot be limited to a list of nets.
``scripts/route_diff.py`` was seen to fail on a copy of the round with one
SRAM moved by 0.48 um and one gate removed (5 differences it cannot classify).

