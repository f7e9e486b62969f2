Release 1.3, the energy floor in metal
======================================

Release 1.3 adds one register, the energy floor at 0x84, to the 120 MHz
revision of release 1.2 by a change in metal alone on its spare cells. The
base layers count as taped out, so every cell keeps its master and its place,
and only the metal and via masks change. The base revision at 115.2 MHz and
the 120 MHz revision stay as released in 1.2. This record covers the work
up to the patched revision's sign-off on release 1.2's own build, and a first
clean build of all three revisions, run signoff-16, which showed that the
flow does not rebuild the base cell for cell. The release run of all three
revisions at one commit is still to come.

Noise reports without a floor
-----------------------------

``model/noise_reports.py`` runs the reference model over noise alone at the
reset rank 3 and scale 4.0 for 4,001 start times. The noise is Gaussian on I
and Q, rounded and clipped to the 4-bit range, drawn after a random code
from ``numpy.random.default_rng(seed)``::

   noise alone, 4001 start times, rank 3, scale 0x40, seed 1
     rms 0.5 shift 8: 153 reports, largest P 7
     rms 1.0 shift 8: 0 reports, largest P 32
     rms 0.3 shift 6: 175 reports, largest P 8
     rms 0.5 shift 6: 0 reports, largest P 43

.. table:: Reports over noise alone, floor 0 (seed 1, and seeds 1 to 8)

   ===============  =====  ==============  ======  ==========  ===============  =================
   Noise (LSB rms)  Shift  Plan's figures  Seed 1  Seeds 1-8   Per s, 1.8 Msps  Per s, 1.875 Msps
   ===============  =====  ==============  ======  ==========  ===============  =================
   0.5              8      182             153     142 to 190  68,833           71,701
   1.0              8      1               0       0 or 1      0                0
   0.3              6      171             175     151 to 177  78,730           82,011
   0.5 and more     6      0               0       0           0                0
   ===============  =====  ==============  ======  ==========  ===============  =================

The counts agree with the plan's to within its 20% for other seeds, but no
seed or draw order that was tried gives 182, 1, 171 and 0 together. Seeds 0
to 399 of this draw and five other draw orders were searched, and nothing was
tuned to force a match. At the live rate one start time arrives with each
sample, so 153 reports in 4,001 start times are about 69,000 reports a second.
F = 1 removes every report at 0.5 and 0.3 LSB. The rare report at 1.0 LSB and
shift 8 has an energy of 26 to 35 and goes at F = 4.

The patch and the bench
-----------------------

``eco/floor/floor.patch`` adds the register and its restart term to
``acq_config``, the pass condition to the threshold stage of ``acq_detect``,
and the wiring in ``acq``. ``make floor-rtl`` applies it to a copy of the
frozen RTL under ``build/floor/rtl``, and ``make floor-synth`` synthesizes
that copy in 62 s. Synthesis gives 42,912 cells against 42,850 for the
frozen RTL.

The new case ``floor`` has 13,600 samples and 31 reports. The bench run
``config_floor`` loads the cases config, shift_change and floor, and replaces
``+test=config`` in ``design_floor.json`` alone. On release 1.2's RTL it
fails, since the first pass's noise is reported without a floor::

   report 8 cycle 271363 stream 0 bin 5 energy 18 start 1687 stamp 22610 valid 1
   ERROR cycle 271363: report 500120697, expected 100030019 (entry 1)
   BENCH FAIL 10 errors, first: report 500120697, expected 100030019 (entry 1)

On the patched copy all twelve runs pass in 29 s (``signoff run
signoff/acq_floor.toml --only design,bench``).

Mapping onto the spares
-----------------------

The map ``eco/floor/spare_map.tsv`` was written by hand from the patched
logic, and ``eco/floor/rewires.tsv`` lists the ten pins of existing cells
that move. Each spare cluster holds one each of inv, nor2, a21oi, o21ai, mux2,
xor2, buf and delay cell, one or two nand2 and two or three flops, so the
functions are written in those kinds:

* The write strobe decodes 0x84 from four nets of the existing decode
  (``_034_``, ``_028_``, ``_071_`` and address bit 2) and the inverted first
  word flag, in the south band next to the configuration unit.
* The restart term ORs the strobe into ``restart_request`` through an
  inverter made of an a21oi and an o21ai used as a NAND.
* Each floor bit holds its value through a multiplexer, through a NOR and an
  a21oi with the byte's existing inverse, or through three NAND gates, by
  the kinds that its cluster has left.
* The comparator of P(t) bits 11 to 4 against F ripples from the lowest bit
  up, alternating multiplexer bits with four-gate bits of either polarity.
  Bits 15 to 12 of P(t) and the saturation flag join it in the last cluster.
  Its result feeds the threshold_pass register through a multiplexer that
  selects the saturation flag, so the old pass logic still drives its net.

A short script checked the map's logic against the register-transfer
function on 20,000 random vectors before each route, and the sign-off's
equivalence check proved it against the patched synthesis.

The eight flops take a clock from leaf buffers of the main tree with room
under the fanout limit of 8, the core reset and ``scan_en`` from buffer nets
with room, and places on links of chains 0 to 5 within 30 to 400 um of their
clusters. Chains 1 and 2 take two flops each, so chains 0 to 6 hold 1,023 or
1,024 flops where they held 1,022 and 1,023.

The metal-only route
--------------------

``flow/eco_floor.tcl`` reads the 120 MHz revision's final database, connects
the spares, routes the touched nets again and writes the patched database.
Four trials on signoff-15's database shaped it.

* A first trial connected the spares before it started the incremental
  global route, so the router never saw the new connections, and with the
  plain filler in place its first pass ended with 4,578 violations.
* Starting the incremental route first made it worse, 11,449 violations that
  did not fall in three more passes. The cause was a call of
  ``repair_antennas -jumper_only`` on the global route before the detailed
  route, which took up every net's wires again.
* Without that call and with the plain filler taken out for the route, the
  first pass ended with 446 violations and the fifth with none. Two nets,
  ``floor[7]`` at 1 mm and ``saturated_n`` at about 0.5 mm, broke the
  Metal4 antenna rule (ratios 313 and 317 against 200), and a jumper pass
  after the detailed route changed nothing, since the router kept their wires.
* Trial floor-5 split ``floor[7]`` with a spare buffer, replaced the
  inverter and NAND of the saturation term by one multiplexer beside the
  threshold register, and took up the wires of any net that breaks the rule
  before the jumper pass. It routed with no violation and no antenna fault
  in 19 minutes, with no cell added, removed, moved or resized and the
  384,923 plain filler cells back in their sites.
* Trial floor-5 then missed timing in the sign-off run. Setup at the slow
  corner missed by 0.194 ns into the floor bits, since one o21ai drove the
  write strobe to eight loads over 680 um with a slew of 2.2 ns::

     8  148.0592    2.2097    1.7467    8.3502 ^ spare_south_20_o21ai_0/Y (sg13g2_o21ai_1)
                                        -0.1936   slack (VIOLATED)

  Hold at the fast corner missed by 0.083 ns and 0.012 ns on the scan links
  from two floor flops into the window's gated clocks. Trial floor-6 takes
  the first word flag ahead of its fanout buffer, lets each cluster invert
  the strobe for its own multiplexers, so that the strobe has six loads, and
  puts a spare delay cell on each of the two links. It routed with no
  violation and no antenna fault in 22 minutes.

.. table:: Spares used by kind and region (floor-6)

   ===========  =====  ===  ====  =====  =====  =====  ====  ====  ===  ==========  =====
   Region       flops  inv  nand  nor2   a21oi  o21ai  mux2  xor2  buf  delay cell  total
   ===========  =====  ===  ====  =====  =====  =====  ====  ====  ===  ==========  =====
   south band   4      2    4     2      2      2      2     0     0    1           19
   west strip   4      6    4     7      4      4      7     4     1    1           42
   ===========  =====  ===  ====  =====  =====  =====  ====  ====  ===  ==========  =====

The 61 spares lie in nine clusters, south_20 and south_21 beside the
configuration unit, west_00 and west_01 above them, and west_04, west_05,
west_08, west_09 and west_10 around the detector. Their 61 output nets are
8,878 um long in all. The longest are the floor bits to the comparator,
``floor[5]`` at 829 um and ``floor[2]`` at 811 um. ``runs/floor_spare_nets.tsv``,
written by ``scripts/spare_nets.py``, gives each function with its spare,
cluster, net and routed length.

Sign-off of the energy floor revision
-------------------------------------

``signoff/acq_floor.toml`` takes the patched synthesis for equivalence, the
120 MHz revision's final database as the start of ``[frozen]`` with
``base_layers``, ``pins``, ``pin_order`` and ``outline`` kept, the period of
8.3333 ns, the power goal of 48.5 mW and a goal of no cell added, resized or
moved. On signoff-15's build, floor-6 passed every check but ``record``,
whose row for the new configuration did not exist yet::

   PASS  equiv        6 of 6 items passed, 200 s
   PASS  slack        39 of 39 items passed, 174 s
   PASS  frozen       4 of 4 items passed, 415 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for acq_floor: run once with --record, and commit it
   SIGNOFF FAIL acq_floor (not signed off): 31 passed; failed: record; not applicable: levels, faults

A second run of the same build with ``--record`` wrote the configuration's
16 figures to ``runs/signoff.csv`` and passed::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_floor: 31 passed; not applicable: levels, faults, record

The command counts eight cells removed (``cells_removed``), the eight tie
cells whose nets the stage removed once all their loads had gone to the
floor. They stay in their places, so ``base_layers`` passes, and the goal
counts only added, resized and moved cells.

.. table:: Energy floor revision against release 1.2's 120 MHz revision

   ==========================================  ==================  ==================
   Figure                                      120 MHz, 1.2        Energy floor, 1.3
   ==========================================  ==================  ==================
   Setup, func, slow / typical / fast (ns)     +0.071 / +1.797 /   +0.068 / +1.782 /
                                               +2.102              +2.093
   Hold, func, slow / typical / fast (ns)      +0.128 / +0.072 /   +0.128 / +0.072 /
                                               +0.044              +0.044
   Setup, shift, slow (ns)                     +1.690              +1.683
   Power, slow, workload (mW)                  47.67               47.72
   of it clock / sequential (mW)               8.25 / 17.47        8.27 / 17.50
   Static IR drop, VDD (mV)                    1.37                1.37
   Worst register clock slew, typical (ps)     140                 140
   Port skew (ns)                              0.421               0.421
   Wire length (um)                            3,875,173           3,890,378
   Standard cells, placed                      54,712              54,712
   ==========================================  ==================  ==================

The project's own checks passed on the patched layout with the spare map:
scan shift through every chain with the new flops on chains 0 to 5, the
four-state reset simulation, the floorplan check, the spare check, TopMetal2,
the feed points, the frame against release 1.0, the cell count against the
120 MHz revision (added 0, resized 0, moved 0, removed 0) and the three clock
reports. The droop table reads south 9.97%, west 9.89% and streets 11.76% to
12.25%, as in release 1.2::

   ok   8 chains from scan_in to scan_out, one clock each, lengths 1023 1024 1024 1023 1023 1023 1023 56
   ok   61 used spares, 8 flops on the chains with scan_en, clk and the core reset, and no input tied or open
   scan_shift: PASS 8 chains, 7219 flops, 2112 shift cycles
   spare_cells: PASS 71 clusters, 1355 spare cells, 61 used, reach rule not met

Gate simulation of the synthesized and the final patched netlists ran every
bench run, config_floor among them, from three random starts and from all
ones, and passed. Coverage stayed at 100% of lines (604) and branches (185).
The mutants caught 30 of 30 and 18 of 20 in control logic. One mutant fell on
the new pass condition, ``product_saturated`` inverted, and was caught, and
the two survivors are the lost resets of release 1.2.

``make drc-extra DRC_EXTRA_CONFIGURATIONS=acq_floor`` then ran the command's
DRC with the kit's extra rules on floor-6's GDS, at commit 68e14ab, and found
no marker in 172 minutes::

   PASS  drc          3 of 3 items passed, 10338 s

``make views``, limited to the energy floor revision, then wrote its
Liberty, netlist, SPEF, constraints and abstract from the same build in 14
minutes. All 24 Liberty figures lay within 2 ps of the flat timing, and the
six constraint files timed every port within 0.0000 ns of the sign-off's
slacks (187 or 188 port figures each). The rest of ``make handoff``, its
package and manifest, waits for the release run.

Nets and masks
--------------

``scripts/route_diff.py`` compares the patched database with the 120 MHz
revision's::

   connected       139    3709  pins changed in metal alone, no cell changed
   neighbour        72    1010  shapes moved by the router, pins unchanged
   wire rule         6       0  same shapes, wire rule written on other segments
   total           217    4719  signal nets whose wire or pins differ

The 139 connected nets are the 131 that the script routed again and the
eight tie nets left with no load, which it removed. The router reshaped 72
neighbours, 28 of them within 1 um of a new wire. The supply nets' 86,414
shapes are unchanged.

.. table:: Changed signal shapes by layer (floor-6)

   ==============  ======
   Layer           Shapes
   ==============  ======
   Metal1          17
   Via1            643
   Metal2          1,748
   Via2            1,004
   Metal3          847
   Via3            217
   Metal4          193
   Via4            32
   Metal5          18
   TopVia1 and up  0
   ==============  ======

So the masks of Metal1 to Metal5 and Via1 to Via4 change, and TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer stay as they are. The
sign-off's frozen check confirms the base layers, pins, pin order and
outline.

Spares left
-----------

.. table:: Spares left by region (floor-6)

   ===========  ========  ============  ============  ==========  ==========
   Region       Clusters  Flops before  Gates before  Flops left  Gates left
   ===========  ========  ============  ============  ==========  ==========
   south band   30        90            300           86          285
   west strip   21        42            189           38          151
   streets      20        80            300           80          300
   ===========  ========  ============  ============  ==========  ==========

Release 1.2 met the reach rule exactly, so using spares breaks it near
them. The spare script counts used spares out and reports what is left::

   spare_cells: south: 34358 cells, nearest cluster with unused spares at most 230.3 um, at least 5 flops and 18 gates within 500 um, not met, 0 cells beyond 250 um, 124 with fewer than 8 flops and 179 with fewer than 30 gates
   spare_cells: west: 7744 cells, nearest cluster with unused spares at most 207.1 um, at least 6 flops and 21 gates within 500 um, not met, 0 cells beyond 250 um, 68 with fewer than 8 flops and 294 with fewer than 30 gates

Every logic cell still has a cluster with unused spares within 250 um, and
the streets meet the whole rule. In the south band and the west strip, 192
logic cells have fewer than 8 spare flops within 500 um (5 at the fewest)
and 473 fewer than 30 spare gates (18 at the fewest). That shortfall is the
cost of the change, and the rule is not met there.

Time budget of a clean sign-off
-------------------------------

Signoff-15 took about 288 minutes for two revisions. Its logs give these
stage times, with a working trial routing beside the flow for part of it.

.. table:: Stage times of signoff-15

   ============================================  =======  =====================================
   Stage                                         Minutes  Note
   ============================================  =======  =====================================
   synthesis to detailed placement               11       
   clock tree and global route                   11       
   detailed route, three calls                   81       two more calls for 54 antenna diodes
   final report of the base                      9        8 of it the flow's own drop analysis
   hold ECO                                      71       three routes of 24, 21 and 18 minutes
   final report of the hold ECO                  13       12 of it the flow's own drop analysis
   120 MHz ECO                                   20       one route of 18 minutes
   final report of the 120 MHz ECO               12       10 of it the flow's own drop analysis
   both sign-off runs, side by side              52       own checks beside them
   droop and clock reports, one after another    7
   ============================================  =======  =====================================

The base's sign-off run could have started 32 minutes earlier, when its GDS
existed, and the 120 MHz ECO waited 13 minutes for that GDS, mostly for the
flow's drop analysis, which the sign-off repeats and no script reads. A third
revision in series adds the patched synthesis (1 minute), the metal-only
route (19 to 22 minutes in the trials), its report and GDS (2 minutes with
the drop analysis left out) and a third sign-off run of about 45 minutes.

``scripts/signoff.sh`` now checks each revision in a lane of its own as soon
as its GDS exists, and two slots keep the flow and one sign-off run, or two
sign-off runs, on the 15 cores at a time. A dry run with stub commands in
place of the tools recorded all 43 of its checks and took the slots in order.
Every final report now leaves out the flow's own drop analysis, which runs
after the database, netlist and parasitics are written, so the layouts are
the same as before. With those, a clean run of three revisions is estimated
at 280 to 295 minutes, about the time that signoff-15 took for two. The hold
ECO's two antenna routes are left as they are, since they belong to the
frozen flow of release 1.2. That run must start with nothing heavy beside it. If it leaves too little time to
record it, it is split into ``make signoff`` of the two release 1.2
revisions and a target of its own for the energy floor revision, on the same
build at the same commit.

Signoff-16 then gave the times of a full run under load: 159 minutes to the
base's layout, 77 for the hold ECO, 31 for the 120 MHz ECO, 1 for the
patched synthesis and 77 for the energy floor stage with its two extra
routes, and each sign-off command took about 55 minutes. A full run of the
three revisions, started first in a session, would thus end at 330 to 390
minutes, and a session must land within 360 with the record written. The
release therefore runs in the two calls that ``make signoff-base-120`` and
``make signoff-floor`` make, each in a session of its own, on one clone at
one commit. The second call first asks make whether anything in the 120 MHz
revision is left to redo, and records the check as ``flow_120_current``, so
it cannot build the floor on another base. A dry run of
``scripts/signoff.sh`` with stub commands in place of the tools recorded 27
checks for the first call, 17 for the second and 43 for all three, and the
second call stopped at once with ``flow_120_current`` failed when the stub of
make reported work left.

A clean build of the three revisions
------------------------------------

Run signoff-16 is ``make signoff`` with ``JOBS=6 NUM_CORES=8 RECORD=1`` on a
clean clone with an empty home folder. It started at commit 1b31a44. For its
first 35 minutes a CI run shared the machine, and for its first three hours
``make drc-extra`` on floor-6 did, so its stage times run long.

The base does not rebuild cell for cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signoff-16's base equals signoff-15's up to detailed placement, where the
flow's step table gives the same database checksum at every step. The clock
tree step then differs::

   signoff-15   4_1_cts   137 s   6816e5b7c75713384d09
   signoff-16   4_1_cts   177 s   045216014b249c2cebf2

The step was run once more by hand from signoff-16's own placed database,
with the same settings and 8 threads, and gave a third checksum,
``adbcd0b649fca4558b1d``. Its log equals signoff-16's line for line apart from
run times, and its cells, places and connections are the same, but the cells
are stored in another order. Later steps follow that order. The scan chains
are ordered by clock leaf with a stable sort, so ties fall differently, and
the hold repair inside the step picks other cells. Against signoff-15, the
base after the tree step has 409 cells with other names, 140 cells moved or
resized and 565 nets with other pins, and the scan wire after reordering is
349,298 um against 349,406 um.

So a clean rebuild at release 1.2's commit makes another layout of the same
netlist, with other base layers. It signs off like the first, but its masks
are not release 1.2's. A metal-only change for silicon whose base layers are
release 1.2's must start from signoff-15's own database, as trial floor-6
did, and a clean rebuild is a trial of the flow, not of those masks.

The spare map by pin
~~~~~~~~~~~~~~~~~~~~

The map was written on signoff-15's 120 MHz database, and five of its data
connections named nets behind hold delay cells, such as ``net9718``, the
configuration write data bit 1 behind ``hold9727``. On signoff-16's base,
three of those five nets do not exist, and ``net9768`` is another hold net,
on ``head_payload[2]``. The stage would have stopped on three undriven nets,
or loaded floor bit 2 from the report queue.

The map now writes those five inputs as ``@u_config/code_byte[1]$_DFF_PN0_/D``
and so on, the net on the pin of the register that the write data bit feeds,
taken before any change. The stage also checks each moved scan input: the
net that fed it before must keep exactly one scan input, so a new flop that
would branch a chain in another chain order stops the stage. That check was
seen to fail on a map with floor[0]'s scan input moved to another link::

   eco_floor: the scan link into u_code_store/g_byte\[120\].chips\[5\]$_DFF_PN0_ on u_code_store/g_byte\[120\].chips\[4\] has 0 scan inputs after the change

On signoff-15's database the five references give the same nets as before,
the stage's connections are the same 131 nets, and ``scripts/spare_nets.py``
writes the same table for floor-6. On signoff-16's hold-repaired base they
give ``net9720``, ``net9769``, ``net10480``, ``net9785`` and ``net9752``, and
all eight scan links and four clock leaves hold.

The clone moved to commit 4a50987, which carries this change and the extra
DRC target, during the hold ECO, so the run is not one run at one commit.

Sign-off runs of signoff-16
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/signoff.sh`` at 1b31a44 passed ``--record`` and ``--release`` to the
command in one run, so that a release would need no second run. The command
refuses that::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Each lane's sign-off therefore stopped at once, and its droop table and
clock reports, which read the command's results, failed after it. The
script passes ``--record`` alone again from commit 50a754b. The commands
were started by hand on the clone, each with ``--record``, ``-j 6`` and the
lane's output folder, and the droop table and clock reports after them with
the lane's own commands. The other own checks ran in the lanes as written.

The base passed::

   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record

Its figures differ from signoff-15's as a second layout's would. Setup at
the slow corner is +0.152 ns (+0.202 in signoff-15), hold +0.113, +0.061 and
+0.036 ns at the slow, typical and fast corners (+0.128, +0.072, +0.044),
shift setup +1.624 ns, power 45.77 mW, static drop 1.23 mV, clock slew at
the registers 135 ps, port skew 0.425 ns and 54,699 cells. Its port
registers are clocked by 1.281 ns at the slow corner and the bank leads are
0.870 to 0.987 ns. Scan shift (7,211 flops in 2,110 cycles), the four-state
reset, the floorplan, the spares, TopMetal2, the feed points and the frame
against release 1.0 passed, and the droop table reads south 9.95%, west
9.84% and streets 11.76% to 12.26%.

The 120 MHz ECO on this base resized six cells and moved one, where
signoff-15's resized two and moved one, 0.01% of the base against the 4%
allowed, and the frame, pins, SRAMs and grid stayed equal. Its sign-off
command had passed 28 checks, with none failed, when this record was
written, and its verdict, droop table and clock reports are not recorded.

The energy floor stage connected the same 61 spares and 131 nets as in
floor-6, and routed them without a router violation, but three long floor
nets broke the Metal4 antenna rule, and two rounds of jumpers with those
nets routed again did not clear them::

   eco_floor: antenna violations on floor[2], floor[4], floor[0]
   eco_floor: antenna violations on floor[2], floor[4], floor[0]

The worst pins are ``spare_west_04_inv_0/A`` on ``floor[2]`` at a cumulative
Metal4 ratio of 586 and ``spare_west_05_inv_0/A`` on ``floor[0]`` at 429,
against 200. These nets run from the floor flops in the south band to the
comparator in the west strip, and ``floor[2]`` was 811 um long in floor-6. On signoff-15's base the
router laid them out within the rule.

Antenna repair on the rebuilt base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the three nets runs about 570 um north on Metal4, and each has one
or two short hops through Metal5 within 90 um of its driver, where the
router met a blocked Metal4 track in the south band::

   floor[0]   Metal2 13 um   Metal3 101 um   Metal4 572 um   Metal5 2 um   Via4 4
   floor[2]   Metal2 1 um    Metal3 241 um   Metal4 570 um   Metal5 1 um   Via4 2
   floor[4]   Metal2 13 um   Metal3 31 um    Metal4 570 um   Metal5 1 um   Via4 2

While Metal4 is made, the long run and the far gates are therefore cut off
from the driver's diffusion, and the far gates carry the whole run. In
floor-6 the same nets had no Metal5 at all and met the rule. The two rounds
of ``repair_antennas -jumper_only`` left the nets in violation. Its jumpers
go on the global route, and nothing in those rounds carried them into the
detailed router's guides. A trial that narrowed the global route of the three
nets to Metal2 to Metal4 gave the same ratios to the hundredth, since the
incremental global router kept their old routes, and the detailed router
refuses such a range while other nets' guides use Metal5::

   [ERROR DRT-0155] Guide in net bin_im\[15\] uses layer Metal5 (10) that is outside the allowed routing range [Metal2 (4), Metal4 (8)] with via access on [Metal1 (2)].

The stage now routes a net that breaks the rule again on its own guides,
widened by one gcell (7.2 um), copied to Metal2 and Metal3, and with its
Metal5 guides moved to Metal3 and Metal4, so that the router can go round
the blocked track below Metal5. A second round widens them by two gcells,
and a fault left after it stops the stage. Before, the stage only printed
the faults and went on to write the GDS, as it did in signoff-16. A trial of
that round on signoff-16's patched database, with 7 threads, took 24
minutes, ended with no router violation, and cleared all three nets::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The stop was seen on floor-7's patched database with three antenna diodes of
the base cut off their nets and the rounds set to none
(``ANTENNA_ROUNDS=0``), which ran the stage's own section of
``flow/eco_floor.tcl``. Two of the three nets then broke the rule::

   eco_floor: antenna violations remain after 0 rounds on g_street\[0\].u_street/g_bank\[0\].port_b_data\[0\], eco_load_1_net10806

.. table:: Wires of the three nets before and after the repair round

   =========  ===============================  ===============================
   Net        signoff-16's stage               after the repair round
   =========  ===============================  ===============================
   floor[0]   Metal4 572 um, Metal5 2 um       Metal2 466 um, Metal4 111 um
   floor[2]   Metal4 570 um, Metal5 1 um       Metal3 239 um, Metal4 544 um
   floor[4]   Metal4 570 um, Metal5 1 um       Metal2 456 um, Metal4 129 um
   =========  ===============================  ===============================

Trial floor-7 ran ``make signoff-floor`` at commit ba560f8 on signoff-16's
clone, with ``JOBS=6 NUM_CORES=8``, an empty home folder and a CI run beside
it for its first 30 minutes. Its first route gave the same three faults,
and one repair round cleared them in 21 minutes, with 18 router violations
cleared in two passes::

   eco_floor: antenna violations on floor[2], floor[4], floor[0], routed again on guides widened by 1 gcells
   eco_floor: no antenna violation after 1 repair rounds
   eco_floor: no cell added, removed, moved or resized

The stage took 53 minutes and the call 112. All 16 own checks passed:
the current 120 MHz revision, the two flow stages, the feed points, scan
shift (7,219 flops in 2,112 cycles), the four-state reset, the floorplan,
the spares (61 used, reach rule not met as on floor-6), TopMetal2, the frame,
the ECO count (0 cells added, resized, moved or removed against signoff-16's
120 MHz revision), the spare net lengths, the droop table and the three
clock reports. The sign-off command passed 30 checks and failed one::

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 14580, recorded as 14582 (within 0.02)
   SIGNOFF FAIL acq_floor (not signed off): 30 passed; failed: record; not applicable: lock, levels, faults

The run had no ``--record``, so the command compared its figures with
floor-6's rows in ``runs/signoff.csv``, which come from another base, and
signoff-16's layout has two fewer excepted endpoints. The
record stays floor-6's, since a release on a new build writes its own with
``RECORD=1`` first. Floor-7 is therefore a trial of the stage and the second
call on a rebuilt base, not a sign-off.

``make handoff RUN=floor-7`` with the energy floor revision alone then
packaged it from the same clone at commit 82dfe92 in 16 minutes, and the
manifest says that the clone's record file held uncommitted rows of
signoff-16. Its views
matched the flat timing at all three corners, the written constraints gave
the sign-off's port figures within 0.02 ns in all six mode and corner pairs,
the spare list marked the 61 used spares by cluster, and the manifest named
38 files. That package is a rehearsal of the release's hand-off, not a
release.

.. table:: Energy floor revision on two builds

   ==============================  ========================  ========================
   Figure                          floor-6, signoff-15       floor-7, signoff-16
   ==============================  ========================  ========================
   Setup, func, slow               +0.068 ns                 +0.059 ns
   Hold, slow, typical, fast       +0.128, +0.072, +0.044    +0.112, +0.060, +0.035
   Setup, shift, slow              +1.683 ns                 +1.593 ns
   Power, slow, workload           47.72 mW                  47.71 mW
   Static drop, VDD                1.37 mV                   1.28 mV
   Cells changed                   0                         0
   Antenna faults in the stage     0 after the route         3, then 0 after a round
   Router violations               0                         0
   Port registers, slow            1.30 ns                   1.286 ns
   Bank lead, slow                 0.870 to 1.016 ns         0.870 to 0.987 ns
   Droop, south and west           9.97% and 9.89%           9.96% and 9.90%
   ==============================  ========================  ========================

The routed lengths of the 61 spares' output nets came within 12 um of
floor-6's, the most on ``floor[2]``, 808.0 um against 819.3 um, and 8,828 um
in all against 8,878 um. On signoff-15's own database the stage at
ba560f8 ran no repair round and wrote floor-6's database bit for bit (the
same MD5 sum, ``6abaffbf26c8b5191b0c...``, and the same DEF), so the
detailed route repeats on the same input with the same 8 threads, and
floor-6 stands as the stage now makes it.

The release run, signoff-17
---------------------------

Run signoff-17 is the release run of the three revisions, made as the two
calls on one clean clone at commit 56cb7dd with ``JOBS=6 NUM_CORES=8
RECORD=1`` and an empty home folder. It started first in the session with
nothing beside it. The clone's only change during the run is the figures
that ``RECORD=1`` writes to ``runs/signoff.csv``.

The first call
~~~~~~~~~~~~~~

``make signoff-base-120`` took 210 minutes, against the 260 to 300 minutes
estimated from signoff-15's stage times::

   signoff: flow base done at 94 min
   signoff: flow base_eco done at 149 min
   signoff: flow 120 done at 169 min
   signoff: signoff run signoff/acq.toml ends at 187 min
   signoff: signoff run signoff/acq_eco.toml ends at 209 min
   signoff: all done at 210 min

.. table:: Stage times of signoff-17's first call

   ============================================  =======  =====================================
   Stage                                         Minutes  Note
   ============================================  =======  =====================================
   synthesis to detailed placement               12
   clock tree and global route                   10
   detailed route, three calls                   72       18 diodes from global route
   final report of the base                      1        the flow's own drop analysis left out
   hold ECO                                      54       with its timing budget step
   final report of the hold ECO                  1
   120 MHz ECO                                   19
   final report of the 120 MHz ECO               1
   base sign-off run and its checks              39       beside the 120 MHz ECO
   120 MHz sign-off run and its checks           41
   ============================================  =======  =====================================

The base is a third layout of the same netlist. Floorplan, global and
detailed placement give the same database checksums as signoff-15 and
signoff-16, and the clock tree step gives ``adbcd0b649fca4558b1d``, the
checksum of the step run again by hand from signoff-16's placement, against
``6816e5b7...`` in signoff-15 and ``04521601...`` in signoff-16. Its
masks are therefore neither release 1.2's nor signoff-16's, and the energy
floor revision of this build is made on this build's own 120 MHz database.

Both sign-off commands passed::

   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, levels, faults, record

``record`` is not applicable because the run wrote its figures, 15 for the
base and 16 for the 120 MHz revision. All 27 own checks of the call passed:
the three flow stages, and for each revision the feed points, scan shift
(7,211 flops in 2,110 cycles), the four-state reset, the floorplan, the
spares (71 clusters, 1,355 cells, the reach rule met exactly as in release
1.2), TopMetal2, the sign-off verdict, the droop table and the three clock
reports, with the frame against release 1.0 on the base and the ECO count on
the 120 MHz revision. The 120 MHz ECO resized four cells and moved one,
0.01% of the base by ``scripts/eco_count.py`` and 0.009% by the command,
against 4%.

.. table:: Release 1.2 revisions, signoff-15 and signoff-17

   ==============================  ======================  ======================  ======================  ======================
   Figure                          base, signoff-15        base, signoff-17        120 MHz, signoff-15     120 MHz, signoff-17
   ==============================  ======================  ======================  ======================  ======================
   Setup, func, slow               +0.202 ns               +0.161 ns               +0.071 ns               +0.058 ns
   Hold, slow, typical, fast       +0.128, +0.072, +0.044  +0.111, +0.059, +0.034  +0.128, +0.072, +0.044  +0.111, +0.059, +0.034
   Setup, shift, slow              +1.690 ns               +1.597 ns               +1.690 ns               +1.597 ns
   Power, slow, workload           45.78 mW                45.75 mW                47.67 mW                47.65 mW
   Static drop, VDD                1.31 mV                 1.23 mV                 1.37 mV                 1.28 mV
   Clock slew, typical             140 ps                  135 ps                  140 ps                  135 ps
   Port skew                       0.421 ns                0.428 ns                0.421 ns                0.428 ns
   Port registers, slow            1.30 ns                 1.286 ns                1.30 ns                 1.285 ns
   Bank lead, slow                 0.871 to 1.016 ns       0.871 to 0.987 ns       0.870 to 1.015 ns       0.871 to 0.987 ns
   Droop, south and west           9.96%, 9.83%            9.95%, 9.85%            --                      9.95%, 9.84%
   Droop, streets                  11.76% to 12.26%        11.77% to 12.26%        --                      11.76% to 12.26%
   Cells changed by the ECO        --                      --                      2 resized               4 resized, 1 moved
   ==============================  ======================  ======================  ======================  ======================

The second call
~~~~~~~~~~~~~~~

``make signoff-floor`` ran on the same clone at the same commit as soon as
the first call had ended, 221 minutes into the session, again with nothing
beside it. It took 71 minutes. Make found nothing left to redo in the 120
MHz revision::

   signoff: PASS flow_120_current
   signoff: the 120 MHz revision of this build is current: 0a6d8efadd687f0ea612

The stage took the five write data inputs by pin as ``net9720``,
``net9769``, ``net10480``, ``net9785`` and ``net9752``, the same nets as on
signoff-16's base, and connected the same 61 spares and 131 nets. Its first
route left one net over the Metal4 antenna rule, and one repair round
cleared it::

   eco_floor: antenna violations on floor[2], routed again on guides widened by 1 gcells
   eco_floor: no antenna violation after 1 repair rounds
   eco_floor: no cell added, removed, moved or resized

The stage took 30 minutes, its report and GDS 2 and the sign-off command
37. All 17 own checks passed: the current 120 MHz revision, the patched
synthesis, the stage, the feed points, scan shift (7,219 flops in 2,112
cycles), the four-state reset, the floorplan, the spares, TopMetal2, the
frame against release 1.0, the ECO count (0 cells added, resized, moved or
removed against this build's 120 MHz revision), the spare net lengths, the
sign-off verdict, the droop table and the three clock reports. The command
passed::

   SIGNOFF PASS acq_floor: 30 passed; not applicable: lock, levels, faults, record

In all three runs ``lock`` is not applicable because the clone's folder has
no copy of the locked limits beside it to compare, as in the release runs
of releases 1.1 and 1.2. ``signoff run --only lock`` on each configuration
in the project's working checkout, whose ``signoff/`` folder equals the
clone's, passed 3, 2 and 2 items.

.. table:: Energy floor revision, floor-6 and signoff-17

   ==============================  ========================  ========================
   Figure                          floor-6, signoff-15       signoff-17
   ==============================  ========================  ========================
   Setup, func, slow               +0.068 ns                 +0.058 ns
   Hold, slow, typical, fast       +0.128, +0.072, +0.044    +0.110, +0.059, +0.034
   Setup, shift, slow              +1.683 ns                 +1.565 ns
   Power, slow, workload           47.72 mW                  47.70 mW
   Static drop, VDD                1.37 mV                   1.28 mV
   Clock slew, typical             140 ps                    136 ps
   Port skew                       0.421 ns                  0.428 ns
   Cells changed                   0                         0
   Antenna faults in the stage     0 after the route         1, then 0 after a round
   Router violations               0                         0
   Port registers, slow            1.30 ns                   1.303 ns
   Bank lead, slow                 0.870 to 1.016 ns         0.871 to 0.987 ns
   Droop, south and west           9.97% and 9.89%           9.96% and 9.91%
   Droop, streets                  11.76% to 12.25%          11.76% to 12.26%
   ==============================  ========================  ========================

The spare reach after the change is as on floor-6. In the south band 124
logic cells have fewer than 8 spare flops within 500 um and 179 fewer than
30 spare gates, and in the west strip 68 and 294, so 192 and 473 in all,
with the fewest at 5 flops and 18 gates. Every logic cell still has a
cluster with unused spares within 250 um, and the streets still meet the
rule.

The two calls gave SIGNOFF PASS on all three configurations and passed all
44 own checks in 281 minutes of run time. The figures went to
``runs/signoff.csv`` with ``RECORD=1``. The release runs of the command and
the hand-off package of this build come next.

What failed or went unchecked
-----------------------------

* ``signoff run --release`` on the three configurations and ``make
  handoff`` with the energy floor revision have not run on signoff-17's
  build, so release 1.3 is not yet released.
* Signoff-17's three sign-off runs did not compare the locked limits, since
  the clone's folder has none beside it. The lock check ran alone instead.
* Signoff-16 is not a release run. It moved from commit 1b31a44 to 4a50987
  during its hold ECO, its sign-off commands and the droop and clock reports
  after them ran by hand, and a CI run and ``make drc-extra`` shared the
  machine with its first hours.
* A rebuild does not repeat the base cell for cell, so release 1.2 cannot be
  rebuilt to the same masks from its commit, and release 1.3's masks fit
  only the base layers of the build that they were made on.
* On signoff-16's base the energy floor's first route breaks the Metal4
  antenna rule on three nets. The repair round clears them there, but it
  rests on the router finding room below Metal5, and a build where it does
  not would stop the stage after two rounds.
* Floor-7's sign-off failed its comparison with the record, which holds
  floor-6's figures, and the 120 MHz revision of signoff-16 has no recorded
  verdict, so of signoff-16's build only the base is signed off.
* Floor-6's stage ran with ``make eco-floor``'s settings but was started by
  hand with the scratch folders of the trials, and its final report and GDS
  likewise.
* The reach rule is not met in the south band and the west strip after the
  change, as above.
* The noise counts of the plan were not reproduced exactly.
* The checks were seen to fail on a used spare flop left off its chain and
  on a used gate with an input still tied, on test layouts made from the
  120 MHz revision for the purpose. Each passes on the patched layout and on
  both release 1.2 layouts with no map.
* The streets' droop stays over 10%, as in release 1.2, and no dynamic drop
  analysis has run.
