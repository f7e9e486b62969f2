Release 1.2
===========

Release 1.2 is a new implementation of release 1.1's frozen netlist that
readies the base layers for tapeout. It adds spare cell clusters for
metal-only changes, places decap cells by region before detailed routing,
and repairs hold at its causes instead of with a blanket margin. The RTL
(commit 3206ac9), constraints, modes, outline, pins, SRAM places and supply
grid are those of release 1.1, and so is the logic of the netlist. Only spare
cells, their tie cells, decap cells and hold or buffer cells differ.

Clean build and sign-off
------------------------

Run signoff-15 is ``make signoff`` with ``JOBS=6 NUM_CORES=8 RECORD=1`` on a
clean clone with an empty home folder. It took about 290 minutes, slowed for much
of that time by a working trial and a CI run beside it. The clone was at commit 880988c while
the flow ran to the routed base. Before the hold ECO began, the clone moved to
commit a91a090, which skips the spare cells' open outputs in two loops of the
hold ECO, where the working trial had stopped, and lists the spare clusters.
No file that the flow read before the ECO differs between the two commits.
Both sign-off runs passed::

   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, levels, faults, record

DRC on the main decks, LVS and the antenna check passed with the decap
cells in place, and so did the equivalence of the 120 MHz netlist with the
new frozen base and the ``[frozen]`` check.

The run was stopped in its last step, the clock reports, after 21 of its 25
own checks had passed. The four reports left, the base at the fast corner and
the 120 MHz revision at each corner, then ran on the same build with the
commands of ``scripts/signoff.sh`` and passed, so all 25 own checks passed::

   signoff: clock_base_fast exit 0
   signoff: clock_120_slow exit 0
   signoff: clock_120_typical exit 0
   signoff: clock_120_fast exit 0

The flow took longer than release 1.1's. Detailed routing took 81 minutes
against 35, and the hold ECO routed three times, once for its changes and
twice more for antenna diodes. The decap cells fill most of the free Metal1
between the cells, and the router's first pass ended with 26,052 violations
where release 1.1's ended with 13,037. Both reached zero.

Spare cells
-----------

``flow/spares.tcl`` places the clusters before detailed placement, over the
logic of each region. Their number follows from the rule that every logic
cell lies within 250 um of a cluster and that the clusters within 500 um of
it hold at least 8 flops and 30 gates. For each region the script takes the
coarsest grid of clusters whose tile corners lie within 230 um of a site,
and sizes each cluster by the fewest clusters within 480 um of any logic, both
20 um inside the rule. A street is 128 um high, so one row of clusters serves
it, and a logic cell at a street's end reaches only two.

.. table:: Spare clusters by region (signoff-15)

   ============  ========  =================  ===============================  =======  =====
   Region        Clusters  Fewest in reach    Each cluster                     Flops    Gates
   ============  ========  =================  ===============================  =======  =====
   each street   5         2                  4 flops, 15 gates, 6 tie cells   4        15
   west strip    21        4                  2 flops, 9 gates, 4 tie cells    2        9
   south band    30        3                  3 flops, 10 gates, 5 tie cells   3        10
   total         71                           1,001 spares and 354 tie cells   212      789
   ============  ========  =================  ===============================  =======  =====

The gates follow the netlist's own use of cells. Each cluster holds one of
each kind, and the rest are shared by use: NAND2 (9,711 uses), XOR and XNOR
(6,726), buffers (5,583), NOR2 (4,056), inverters (3,784), AND-OR (3,318),
OR-AND (2,173) and the 2-input multiplexer (65). Each cluster also holds one
``sg13g2_dlygate4sd3_1`` for hold. The spares are 2.0% of the logic cells,
or 2.7% with their tie cells, above the first estimate of 1 to 1.5%, since a
street needs fuller clusters than a square region and each tie cell serves
at most 8 inputs.

Every spare is named ``spare_*``. Its inputs are tied low through
``sg13g2_tielo`` cells and its outputs are open. The spare flops' clock and
reset pins are tied low too, so they hold a defined value and are no sinks
of the clock tree. The spare cells and tie cells carry ``dont_touch``.

``scripts/spare_cells.py`` measures the clusters on the final layout, and
``make signoff`` runs it on both revisions. On the final base every logic
cell lies within 230.3 um of a cluster, and the fewest spares within 500 um of
any logic cell are 8 flops, at the east end of street 0, and 30 gates, at the
south-east corner of the south band. Both sit exactly at the rule, so a change
that uses a spare there leaves the cells nearby short of it::

   spare_cells: south: 34339 cells, nearest cluster at most 230.3 um, at least 9 flops and 30 gates within 500 um
   spare_cells: street0: 2782 cells, nearest cluster at most 197.8 um, at least 8 flops and 30 gates within 500 um
   spare_cells: PASS 71 clusters, 1355 spare cells

With the cluster at the east end of street 0 left out, the script fails::

   spare_cells: FAIL 244 logic cells farther than 250 um from a cluster
   spare_cells: FAIL 219 logic cells with fewer than 8 spare flops within 500 um
   spare_cells: FAIL 219 logic cells with fewer than 30 spare gates within 500 um

The floorplan check and the scan shift check name the 212 spare flops, check
that their data, scan, clock and reset pins sit on tie cells, and keep them
out of the chain checks. Each still fails on a functional flop cut out of its
chain, and on a spare flop whose clock is on ``clk``. The delay cell count
leaves the 71 spare delay cells out.

Decoupling
----------

``flow/decap.tcl`` places ``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells on
the free sites of each region before detailed routing, up to the capacitance
that holds the region's first-order droop to 10% of 1.08 V. The targets come
from ``flow/region_charge.tsv``, which ``scripts/region_charge.py`` generates
from release 1.1's per-instance power of the workload (signoff-14). Each SRAM
counts in the street that it faces, 16.0 pC a cycle for each street. The
hook keeps 2 sites at each end of every gap and 10% of each region's free
sites as plain filler for later ECOs.

.. table:: Decap by region at placement, signoff-15

   ============  =========  =========  =========  =======  =======  ========  =========
   Region        Charge     Target     Placed     decap_8  decap_4  Droop     Free sites
                 (pC)       (pF)       (pF)                                   left
   ============  =========  =========  =========  =======  =======  ========  =========
   south band    203.21     1,881.5    1,881.6    55,064   1,292    10.00%    27.3%
   west strip    30.33      280.9      280.9      8,311    12       10.00%    90.6%
   street 0      34.11      315.8      257.6      7,512    227      12.26%    14.4%
   street 1      33.66      311.7      262.1      7,654    214      11.89%    13.5%
   street 2      33.74      312.4      263.3      7,696    199      11.87%    13.6%
   street 3      33.84      313.3      257.8      7,527    212      12.15%    13.7%
   total         368.89     3,415.7    3,203.2    93,764   2,156    10.66%    52.8%
   ============  =========  =========  =========  =======  =======  ========  =========

The 95,920 decap cells hold 3.2 nF. They take 1.23 mm2 of the 2.57 mm2 that
release 1.1 filled with plain filler, and add about 19 uW of leakage at the
slow corner. The hold ECO needed at most 264 sites in the south band and 74
in a street in release 1.1, against at least 8,500 sites of plain filler
left in each street here.

The south band and the west strip meet the budget. The streets cannot: each
holds about 63,000 free sites, and even with every one of them a decap cell a
street would reach only about 306 pF against its target of 312 to 316 pF,
10.3% of the supply. With the ends and the reserve kept free the streets
read 11.9% to 12.3%. The estimate counts the switched charge of the logic and
the SRAMs and the decap cells' capacitance. It leaves out the grid's
resistance, the package and the intrinsic capacitance of the cells that do
not switch, which all lower the real droop.

The hold ECO and the 120 MHz ECO now remove only the plain filler, keep every
decap cell in place, and fill again with plain filler.

.. table:: Decap cells through the ECOs, signoff-15

   ==========================================  ==========
   Layout                                      Decap cells
   ==========================================  ==========
   routed base, before the hold ECO            95,920
   after the hold ECO, final base              95,920
   after the 120 MHz ECO                       95,920
   ==========================================  ==========

Both ECOs removed only the plain filler (384,792 cells in the hold ECO) and
placed their new cells on the freed sites beside the decap cells.

Hold repair
-----------

Release 1.1's final base held 1,873 delay cells, of which 1,294 were surplus
at zero margin by ``scripts/delay_cells.tcl``. Two causes added them. The
scan chains were ordered by position alone, so a link often ran from an early
clock branch into a gated one up to 1.5 ns later. And the repair gave every
endpoint 0.12 ns of margin, which only the 41 SRAM data inputs had needed.
Release 1.2 fixes each cause where it arises.

* ``flow/scan_order.tcl`` orders each chain again once the tree is built.
  It groups each chain's flops by their leaf buffer and runs a serpentine of
  120 um strips over the groups. The chains keep their members, heads and
  ends. On release 1.1's clock tree this halved the links that rise by more
  than 0.1 ns at the fast corner, from 334 to 176, and shortened the scan
  wire by 8%. In signoff-15 it took the scan wire from 382,227 um to
  349,406 um.
* The repair margin is 0.04 ns everywhere, and the SRAM clock pins get
  0.08 ns more hold uncertainty in the flow alone, so the SRAM data inputs
  keep the 0.12 ns that release 1.1 gave them.
* The hold ECO counts the surplus of each chain on the extracted base with
  ``scripts/delay_cells.tcl`` at both corners and in both modes, keeping
  0.04 ns, and removes it from the end of each straight chain. It times the
  loads again after each removal and puts the cell back if they fall short,
  since two chains can lie in series on one path. Chains into the SRAMs keep
  their cells. It then repairs what hold the extracted wires still miss.

.. table:: Hold delay cells, release 1.1 (signoff-14) and release 1.2 (signoff-15)

   ==================================================  ============  ============
   Figure                                              Release 1.1   Release 1.2
   ==================================================  ============  ============
   repair margin, registers and SRAM data inputs (ns)  0.12, 0.12    0.04, 0.12
   delay cells on the routed base, before the ECO      1,834         965
   of them on scan links                               856           169
   of them on data paths                               977           796
   removed by the hold ECO as surplus                  --            118
   put back after timing again                         --            1
   added at the scan inputs                            39            40
   added by the ECO's hold repair                      --            5
   delay cells on the final base                       1,873         892
   ==================================================  ============  ============

The counts before the ECO are those of ``scripts/delay_cells.tcl`` on the
routed base with the ECO's own extraction, at the fast corner in func mode.
The final counts are every ``sg13g2_dlygate*`` cell of the final base outside
the spare clusters. The final base holds 892 delay cells for hold, under the
1,000 allowed. The chain order took the scan links from 856 cells to 169,
and the margin and the ECO's removal the rest. Most of the 796 on data paths
feed the SRAM data inputs, one or more for each of the 512 inputs that the
streets drive, and those keep their cells. 554 of the 789 chains were kept
whole, since they run into an SRAM or branch.

::

   eco: removed 118 surplus delay cells from 789 chains, 1 put back, 554 branched or bank chains kept
   eco: hold repair added 5 cells

Everything release 1.1 met
--------------------------

.. table:: Sign-off figures of release 1.1 (signoff-14) and release 1.2 (signoff-15)

   =========================================  ============  ============  ============  ============
   Figure                                     Base, 1.1     Base, 1.2     120 MHz, 1.1  120 MHz, 1.2
   =========================================  ============  ============  ============  ============
   Power, slow, workload (mW)                 45.98         45.78         47.88         47.67
   of it clock                                7.82          7.92          8.14          8.25
   of it sequential                           16.71         16.78         17.40         17.47
   of it combinational                        13.44         13.06         13.99         13.60
   of it SRAM macros                          8.02          8.02          8.35          8.35
   Setup, func, slow (ns)                     +0.355        +0.202        +0.059        +0.071
   Setup, func, typical (ns)                  +1.917        +1.919        +1.796        +1.797
   Setup, func, fast (ns)                     +2.224        +2.223        +2.102        +2.102
   Hold, func, slow (ns)                      +0.155        +0.128        +0.155        +0.128
   Hold, func, typical (ns)                   +0.113        +0.072        +0.112        +0.072
   Hold, func, fast (ns)                      +0.046        +0.044        +0.046        +0.044
   Setup, shift, slow (ns)                    +1.628        +1.690        +1.628        +1.690
   Hold, shift, slow (ns)                     +0.155        +0.128        +0.155        +0.128
   Hold, shift, fast (ns)                     +0.046        +0.044        +0.046        +0.044
   Port skew (ns)                             0.426         0.421         0.427         0.421
   Worst register clock slew, typical (ps)    137           140           137           140
   Static IR drop, VDD (mV)                   1.42          1.31          1.47          1.37
   Standard cells, placed                     54,332        54,712        54,332        54,712
   Cell area (um2)                            914,490       921,797       914,496       921,802
   =========================================  ============  ============  ============  ============

Both power goals hold, 45.78 mW against 46.6 mW and 47.67 mW against
48.5 mW. The combinational group fell by 0.38 mW with the 981 fewer delay
cells, and the clock group rose by 0.10 mW. Setup at the slow corner fell
from +0.355 ns to +0.202 ns in the base and rose to +0.071 ns at 120 MHz.
Hold is met at every corner in both modes, the worst +0.044 ns at the fast
corner on an SRAM data input as in release 1.1. The worst register clock
slew is 140 ps against 150 ps, the port skew 0.421 ns against 0.5 ns, and
the static drop 1.31 mV. The electrical check passed with the same margins,
the worst SRAM input slew 0.424 ns of 0.595 ns and the worst SRAM load
53.5 fF of 64 fF. The standard cells rose by 380 to 54,712, with 1,355
spare and tie cells and 46 more antenna diodes, and 981 fewer delay cells.

Freeze and the 120 MHz ECO
--------------------------

The base of release 1.2 is frozen at commit a91a090, the last commit that
changed ``flow/``, and its database is
``build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb`` of signoff-15.
The 120 MHz ECO ran on that database. Read at 8.3333 ns before the round,
the new base had -0.146 ns of setup at the slow corner, where release 1.1's
had +0.007 ns. One round of sizing met it::

   eco_120: before, slow corner, setup -0.146 ns, hold 0.128 ns, clk period 8.3333 ns
   eco_120: before: 95920 decap cells
   eco_120: removed 384924 filler cells, kept 95920 decap cells
   eco_120: after sizing, slow corner, setup 0.069 ns, hold 0.128 ns, clk period 8.3333 ns
   eco_120: 2 cells added or resized

::

   eco_count: base 54712 standard cells, fill and taps aside
   eco_count: added 0, resized 2, moved 1, removed 0
   eco_count: 2 distinct cells touched, 0.00% of the base (limit 4.0%)

That is 2 of 54,712 cells (0.004%) against the 4% allowed, and the frame of
both layouts, their outline, 102 pins, 16 SRAMs and 86,414 grid shapes,
equals release 1.0's.
The command proved the 120 MHz netlist equivalent to the frozen base, and
its frozen check found no change of logic, pins or outline.

Release runs and hand-off
-------------------------

The clone then moved to commit fe9b844, which adds only records, documents
and the hand-off's spare list to the Makefile's ``handoff`` target, and ran
``signoff run --release`` on both configurations on the signoff-15 build,
side by side with ``-j 6`` each and an empty home folder::

   SIGNOFF PASS acq: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS acq_eco: 31 passed; not applicable: lock, levels, faults

The base run took 47 minutes, with the record 17 of 17 and the goals 3 of 3.
The 120 MHz run took 43 minutes, with the record 18 of 18 and the goals 5 of
5. Beside them, ``make handoff RUN=signoff-15`` took 22 minutes. The Liberty
views of both revisions matched the flat timing in 48 of 48 figures within
2 ps, and ``scripts/check_sdc.tcl`` matched the sign-off's port slacks in 12
of 12 checks with no difference above 0.0001 ns. Each revision's package
holds 38 files, the spare list among them, and its manifest names commit
fe9b844 and run signoff-15. ``make readings`` took 16 minutes. Its figures
are in the integration notes: the test controls need at most 5.98 ns before a
clock edge and 0.77 ns after it, within the 6.2 ns and 0.9 ns that the notes
give the tester since release 1.1, and the decap cells raised the block's own
Activ density from 31.3% to 35.4% and Metal1 from 26.2% to 32.7%.

Release 1.2 is commit fe9b844.

DRC with the kit's extra rules
------------------------------

The sign-off configurations leave out the kit's extra DRC rules, as a
release run of a block over 10,000 cells does, and on route-3 two of their
tiles had run over 100 minutes without a result. On the signoff-15 build the
command's DRC ran once more with ``extra_rules = true`` in a copy of the
common configuration, which ``make drc-extra`` now writes and runs. On the
final base it took 109 minutes with ``-j 8``, most of it in the two decks
that ran longest, the extra front-end rules (88 minutes) and the latch-up
rules LU.c and LU.c1 (101 minutes), each on one thread. No deck found a
marker::

   PASS  drc          3 of 3 items passed, 6521 s
   Number of DRC errors for maximum rule set: 0

The same run on the 120 MHz revision took 86 minutes and found no marker
either::

   PASS  drc          3 of 3 items passed, 5157 s

What failed or went unchecked
-----------------------------

* The four streets' droop estimate on the final layout is 11.8% to 12.3% of
  the supply against the budget of 10%. Their free rows cannot hold the decap
  that their charge needs, 306 pF at most against 312 to 316 pF, so no
  placement of explicit decap meets the budget there. No dynamic drop
  analysis has run.
* In the west strip the hook spreads the region's decap over the long empty
  rows above the logic, so much of it lies away from the detector that draws
  the charge. The region's estimate counts it all the same.
* The region charge table comes from release 1.1's power. Regenerating it
  from signoff-15 (``make region-charge RUN=signoff-15``) would change the
  flow's input and the layout, so it was left for the next implementation.
* By ``scripts/delay_cells.tcl`` on the final base with the sign-off's
  parasitics, 584 of the 892 delay cells could still go at zero margin in
  every corner and mode. Most of them sit on the chains into the SRAM data
  inputs, which the ECO keeps on purpose, since those inputs read up to
  0.07 ns less hold slack at sign-off than on the ECO's own extraction.
* The spares are 2.0% of the logic cells, 2.7% with their tie cells, above
  the first estimate of 1 to 1.5%, and they meet the reach rule with no
  slack at the street ends and at the south band's south-east corner.
* Detailed routing with the decap cells took 81 minutes against 35, and the
  hold ECO about 70 minutes against 24, while a working trial ran beside
  them for part of the time.
* The kit's density rules were not run, as in release 1.1, since the block
  has no fill of its own and the chip fills it.
* The last four clock reports of signoff-15 ran after the run had been
  stopped, on the same build and with the same commands, not inside it.
