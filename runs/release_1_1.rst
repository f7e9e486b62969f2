Release 1.1
===========

Release 1.1 is a new implementation of the frozen netlist of release 1.0,
with the clock tree built for power (record "Clock tree for power"). The
RTL, constraints, modes, outline, pins, SRAM places and supply grid are
those of release 1.0. Release 1.1 is commit 73ab348.

Clean build and sign-off
------------------------

Run signoff-14 is ``make signoff`` with ``JOBS=6 NUM_CORES=8 RECORD=1`` on a
clean clone with an empty home folder. It took 140 minutes. The flow to the
base's GDS took 60 minutes, the hold and pin ECO 24 and the 120 MHz ECO 14.
The two sign-off runs then ran side by side with the project's own checks
for the last 42 minutes::

   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, levels, faults, record
   signoff: 21 passed, 0 failed

The clone was at commit be2bfef while the flow ran. Before the command ran,
it was moved to commit 03f6ad2, which only empties ``signoff/pending`` of the
two clock slew rows of signoff-13. A row under which nothing fails makes the
command fail, and no file that the flow reads differs between the two
commits. Commit 73ab348 adds the figures that the run wrote to
``runs/signoff.csv``. The flow scripts are those of commit 40f2ced.

The failed item of signoff-13, the clock slew at the registers' clock pins
at the typical corner, now passes with 13 ps to spare, as the routed trial
p17 had read::

   pass slew/func/typ_1p20V_25C: 137.31 ps (at most 150), u_code_store/g_byte[37].chips[6]$_DFF_PN0_/CLK; 0 of 7211 pins over

The own checks passed on both layouts: the flow, the feed points, scan shift
through the 8 chains, four-state reset, floorplan and scan, TopMetal2, the
frame against release 1.0, the ECO count and the clock reports at three
corners::

   frame: PASS, the outline, pins, SRAMs and grid equal runs/frame-1.0.json

Freeze and the 120 MHz ECO
--------------------------

The base of release 1.1 is frozen at commit 40f2ced, the last commit that
changed ``flow/``, and its database is
``build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb`` of signoff-14.
The 120 MHz ECO ran on that database. Read at 8.3333 ns before the round, the
new base had +0.007 ns of setup at the slow corner, where release 1.0's base
had -0.128 ns (record "The base layout read at 120 MHz"). One round of sizing
resized 2 cells::

   eco_120: before, slow corner, setup 0.007 ns, hold 0.155 ns, clk period 8.3333 ns
   eco_120: after sizing, slow corner, setup 0.063 ns, hold 0.155 ns, clk period 8.3333 ns
   eco_count: added 0, resized 2, moved 0, removed 0
   eco_count: 2 distinct cells touched, 0.00% of the base (limit 4.0%)

That is 2 of 54,332 cells (0.004%) against the 4% allowed. The command proved
the result equivalent to the frozen netlist, and its frozen check found no
change of logic, pins or outline. It counts 158 nets as routed again, against
the 5 that the script rerouted, for the reasons given in the record "Timing
ECO at 120 MHz".

Figures
-------

.. table:: Sign-off figures of release 1.0 (signoff-12) and release 1.1 (signoff-14)

   =======================================  ============  ============  ============  ============
   Figure                                   Base, 1.0     Base, 1.1     120 MHz, 1.0  120 MHz, 1.1
   =======================================  ============  ============  ============  ============
   Power, slow, workload (mW)               54.80         45.98         57.06         47.88
   of it clock                              16.36         7.82          17.04         8.14
   of it sequential                         16.81         16.71         17.51         17.40
   of it combinational                      13.60         13.44         14.17         13.99
   of it SRAM macros                        8.02          8.02          8.35          8.35
   Power goal (mW)                          --            at most 46.6  --            at most 48.5
   Setup, func, slow (ns)                   +0.219        +0.355        +0.050        +0.059
   Setup, func, typical (ns)                +1.899        +1.917        +1.778        +1.796
   Setup, func, fast (ns)                   +2.214        +2.224        +2.093        +2.102
   Hold, func, slow (ns)                    +0.108        +0.155        +0.107        +0.155
   Hold, func, typical (ns)                 +0.078        +0.113        +0.078        +0.112
   Hold, func, fast (ns)                    +0.039        +0.046        +0.039        +0.046
   Setup, shift, slow (ns)                  +1.269        +1.628        +1.269        +1.628
   Hold, shift, slow (ns)                   +0.108        +0.155        +0.108        +0.155
   Hold, shift, fast (ns)                   +0.039        +0.046        +0.039        +0.046
   Port skew (ns)                           0.430         0.426         0.429         0.427
   Worst register clock slew, typical (ps)  82            137           82            137
   Static IR drop, VDD (mV)                 1.32          1.42          1.38          1.47
   Standard cells, fill aside               55,509        54,332        55,509        54,332
   Cell area (um2)                          995,670       914,490       995,690       914,496
   Wire length (um)                         3,907,170     3,863,412     3,907,110     3,863,358
   ECO cells resized, moved                 --            --            7, 3          2, 0
   =======================================  ============  ============  ============  ============

The base's power is 16.1% below release 1.0 and the 120 MHz revision's 16.1%
below, so both meet their goals of 15% below. The clock group fell by 52%.
The other groups barely moved, because the logic, the workload and the SRAMs
are the same. The smaller leaf buffers raised the
worst clock slew at a register from 82 ps to 137 ps, against sign-off's limit
of 150 ps at the typical corner.

.. table:: Clock figures of the project's clock reports, slow corner, both revisions alike

   ===================================  ===================  ===================
   Figure                               Release 1.0          Release 1.1
   ===================================  ===================  ===================
   port registers clocked by            1.30 ns              1.27 ns
   bank clock lead, streets 0 to 3      0.73, 0.74, 0.75,    0.85, 0.84, 0.85,
                                        0.72 ns              0.84 ns
   ``clk`` registers, mean              2.40 ns              2.50 ns
   SRAM clock pins                      1.28 to 1.58 ns      1.23 to 1.59 ns
   ``tb_clk`` registers                 0.58 to 0.61 ns      0.71 to 0.74 ns
   ===================================  ===================  ===================

Release runs
------------

Runs release-1.1-base and release-1.1-120 are ``signoff run --release`` on
``signoff/acq.toml`` and ``signoff/acq_eco.toml``, side by side on the
signoff-14 build at commit 73ab348 with 6 jobs each. They took 34 and 37
minutes::

   SIGNOFF PASS acq: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS acq_eco: 31 passed; not applicable: lock, levels, faults

Each compared its figures with the rows of ``runs/signoff.csv`` that
signoff-14 wrote (17 and 18 items) and passed. The goals passed, 3 of 3 for
the base and 5 of 5 for the ECO, power included. ``signoff/pending`` is empty.

Hand-off and readings
---------------------

``make handoff RUN=signoff-14`` ran on the same build in 21 minutes, beside
the release runs. The Liberty views matched the flat timing, 48 of 48
figures within 2 ps, and each hand-off SDC gave every sample, report and scan
port's worst slack as the sign-off did, 12 of 12 checks with no difference
above 0.0001 ns::

   check_sdc: 186 port figures within 0.02 ns of sign-off, slow corner, largest difference 0.0000 ns at scan_out[1] max
   handoff_manifest: 33 files in build/handoff/base_eco/MANIFEST.tsv, commit 73ab348 (clean), run signoff-14

The hand-off netlist carries 203 antenna diodes, against 245 in release 1.0.
The abstract LEF equals release 1.0's apart from two things. Its blockages
end at x = 1944.0 um, where release 1.0's reached 1944.145 um, so the old
ones cover the new. Of its 379 antenna values, 179 wire areas differ with the
new routing, and so do the gate and diffusion areas of ``tb_clk``, whose
first tree buffer is now a ``sg13g2_buf_4`` (gate area 0.31 um2 against
1.45 um2).
The chip's floorplan and release 1.0's abstract therefore stay valid for
placement and routing, since the outline and pins are the same. The timing
and power views change, and so do the antenna values on the abstract's pins.

``make readings`` then took 15 minutes. The integration notes now give its
figures for release 1.1.

.. table:: Readings of the base revision, release 1.0 (signoff-12) and release 1.1 (signoff-14)

   ===============================================  ==============  ==============
   Figure                                           Release 1.0     Release 1.1
   ===============================================  ==============  ==============
   ``scan_en`` settle before an edge, slow (ns)     5.71            5.77
   ``scan_en`` hold after an edge, slow (ns)        0.77            0.86
   ``test_mode`` settle before an edge, slow (ns)   6.14            5.80
   switched capacitance per cycle (pF)              407             342
   filler area (mm2)                                2.48            2.57
   Metal1 density, whole die                        26.6%           26.2%
   nets the 120 MHz round routed again, command     339             158
   of them rerouted by the script                   18              5
   ===============================================  ==============  ==============

The new tree clocks the scan flop that binds ``scan_en``'s hold later than
release 1.0's tree did, so the integration notes now ask the tester to hold
the test controls 0.9 ns after an edge, where release 1.0 needed 0.8 ns.
The 158 nets that the command counts in the 120 MHz round are the 5 that the script
rerouted, 88 neighbours that the detailed router reshaped and 65 nets whose
wires carry their rule on other segments. 6 more differ only in via rules.

The tree before and after
-------------------------

``scripts/clock_census.tcl`` read both final bases at the slow corner with the
sign-off's parasitics and the workload's activity. Its clock group equals the
sign-off's figure in both releases.

.. table:: Clock tree of the final base, release 1.0 (signoff-12) and release 1.1 (signoff-14)

   ===================================  ==============  ==============
   Figure                               Release 1.0     Release 1.1
   ===================================  ==============  ==============
   ``sg13g2_buf_16``                    2,113           50
   ``sg13g2_buf_8``                     --              109
   ``sg13g2_buf_4``                     --              1,183
   ``sg13g2_buf_2``                     2               516
   balancing loads                      558             0
   clock gates (``sg13g2_slgcp_1``)     202             202
   ``clk`` insertion, mean (ns)         2.40            2.49
   ``clk`` insertion, latest (ns)       3.03            3.19
   worst slew on the tree (ns)          0.39            0.41
   clock group, census (mW)             16.36           7.82
   total, census (mW)                   54.48           45.67
   ===================================  ==============  ==============

The census's total reads 0.3 mW below the sign-off's in both releases
(54.48 against 54.80 mW, and 45.67 against 45.98 mW). Only the clock group
was compared group by group.

Open
----

The kit's extra DRC rules and its density rules were not run, as in release
1.0. The block has no decoupling cells and no dynamic drop analysis. On the
final base ``scripts/delay_cells.tcl`` finds 1,873 delay cells for hold in
1,549 chains, of which the slack at both corners and in both modes would
spare 1,294 (69%), against 1,383 of 2,205 in release 1.0. No ECO removes
them.

