Clock tree for power
====================

Release 1.0 spent 16.4 mW of its 54.8 mW in the clock tree. The tree builder
had been given no buffer list, and it then takes the kit's largest buffer for
every buffer it places. The release 1.0 tree held 2,113 ``sg13g2_buf_16``
below 202 clock gates, up to 14 levels deep, to clock 7,243 sinks, and another
558 ``sg13g2_buf_16`` and ``sg13g2_buf_8`` that only balanced loads. A
``sg13g2_buf_16`` has 15.9 fF of input capacitance and drives 4.8 pF, while a
leaf of 8 registers presents about 22 fF of clock pins and a few tens of fF of
wire. The 128 clock gates of the code store, each with 8 registers, each had
a tree of three buffers.

Method
------

``scripts/clock_census.tcl`` reads a database at one corner, walks the tree
from ``clk`` and ``tb_clk``, and counts the buffers by level and size. It gives
the insertion delay and spread at the sinks and the worst slew on the tree.
With the sign-off's activity file of the workload it annotates every pin that
the file names, lets the timer carry the activity through the cells that it
does not name, such as a new tree's buffers, and reports the power by group.
On release 1.0's final database with the sign-off's parasitics it gives
54.48 mW in all and 16.36 mW in the clock group, against the sign-off's
54.80 mW and 16.36 mW. On the same release's tree before routing, with wires
estimated from placement, it gives 54.34 mW and 16.24 mW. The estimates below
are made that way on each run's tree before routing, with the activity of
the release 1.0 workload (run signoff-12).

Runs
----

Each run is the clock tree step of the flow on release 1.0's placed database,
with its own variant. The delay cells are the ``sg13g2_dlygate4sd3_1`` that the
timing repair after the tree placed for hold at a margin of 0.12 ns, counted
in the database.

.. table:: Clock tree runs, slow corner, wires estimated from placement

   ====  ===================================================  =========  ======  =============  =====  ==========  =====
   Run   Tree                                                 Tree       Delay   Insertion      Worst  Power,      Clock
                                                              cells      cells   mean, max      slew   total       (mW)
                                                                                 (ns)           (ns)   (mW)
   ====  ===================================================  =========  ======  =============  =====  ==========  =====
   1.0   buf_16 everywhere, balancing loads                   2,113      1,837   2.91, 3.80     0.78   54.34       16.24
   p1    branches buf_8, leaves buf_4, small gates direct     1,729      1,840   3.18, 4.32     1.03   47.83       9.83
   p2    branches buf_8, leaves buf_4, small gates one leaf   1,857      2,044   3.67, 4.95     1.20   47.26       9.19
   p3    branches buf_4, leaves buf_2                         1,857      2,793   4.06, 5.56     1.21   45.45       7.31
   p4    branches buf_16, leaves buf_4                        1,857      fails   3.66, 4.91     1.20   50.59       12.44
   p7    branches buf_8, leaves buf_2                         1,857      2,131   3.77, 5.06     1.20   47.06       8.98
   p9    p3 with the trunk sized to buf_16                    1,857      2,751   3.57, 5.02     0.97   45.51       7.36
   p12   p9 with each street's banks on its zone net          1,857      3,144   3.56, 5.02     0.89   45.58       7.37
   p14   p12 sized by the registers below, 64 and 512         1,857      2,906   3.03, 4.08     0.89   45.78       7.72
   p15   p12 sized by the registers below, 32 and 512         1,857      2,991   2.98, 4.09     0.89   46.17       8.07
   p16   p14 with each street's banks on the trunk            1,857      1,648   3.01, 4.10     0.78   45.52       7.69
   ====  ===================================================  =========  ======  =============  =====  ==========  =====

Tree cells count buffers and inverters, not the 202 clock gates, and the
1.0 row leaves out its 558 balancing loads. The tree builder takes the root
size for every branch buffer, so its ``-tree_buf`` option changed nothing, and
``-balance_levels`` is obsolete in this OpenROAD. It placed 1,681 buffers in
every run whatever the sizes. In p4 and in a run with buf_16 branches and
buf_2 leaves the repair stopped with 0.74 and 0.79 ns of hold left
(RSZ-0064), on scan paths from the port registers' early tree into the late
gated branches of the detector.

The worst slew of p3 was 1.21 ns at the input of a street's zone tap, at the
end of the trunk, where the tree's buf_4 drove up to 2 mm of wire. Sizing the
6 trunk buffers to buf_16 after the tree is built (p9) cut it to 0.97 ns, and
0.89 ns in p12, at the cost of 0.06 mW. With release 1.0's rule, the bank tap
of street 2 moved up to the trunk and gave that street a lead of 1.41 ns, and
the others 0.65 to 0.68 ns, because the small zone trees are slower than the
old ones. In p12 each street's banks hang on the street's own zone net at
its mouth, which gives leads of 0.68, 0.66, 0.63 and 0.67 ns at this stage.

Insertion delay and the scan inputs
-----------------------------------

The first ``make signoff`` of the p12 tree, from a clean clone of a2fe9cc,
routed the base without violation and then stopped in the hold and pin ECO::

   eco: scan_in[6] hold slack 0.182 ns after 4 delay cells
   eco: scan_in[5] hold slack 0.184 ns after 6 delay cells
   Error: eco.tcl, 119 eco: scan_in[4] keeps 0.312 ns of func setup slack at the slow corner

In shift mode a scan input is held only until the clock edge at the pin, so
the delay cells ahead of a chain head must cover the head's clock insertion.
In func mode the same input keeps 40% of the period from the registers' mean
clock arrival. After the delay cells the func slack is therefore the period's
remaining 60%, less setup, hold and the mean arrival, whatever the head's own
insertion. The small buffers had raised the mean from 2.91 to 3.56 ns, and the
ECO's guard of 0.5 ns, which keeps room for the 120 MHz revision, tripped.

The tree builder gives every branch buffer the root size. After the tree is
built, ``flow/cts_post.tcl`` now sizes each buffer by the registers below it:
512 or more get ``sg13g2_buf_16`` and 64 or more ``sg13g2_buf_8``. In p14 that
resized 97 of 1,681 buffers, which took the mean to 3.03 ns and the latest to
4.08 ns for 0.2 mW more. A threshold of 32 (p15) resized 217 and gained only
0.05 ns more for 0.4 mW. The faster zone trees cut the bank lead to 0.39 to
0.45 ns, so each street's banks now hang on the trunk net beside the street's
zone tap (p16), which gives 0.81 to 1.00 ns at this stage. With the tree's
arrivals closer, the repair after the tree placed 1,648 delay cells for hold,
fewer than release 1.0's 1,837.

The ECO's guard on the scan inputs' func slack is now 0.3 ns. The 120 MHz
revision takes 0.21 ns of it, because the scan inputs keep 40% of the shorter
period.

Choice
------

Release 1.1 builds the tree of p16:

* the trunk from the clock pin to the six zone taps, the taps themselves, the
  bank taps and the port registers' tree stay ``sg13g2_buf_16``;
* each zone tree and each gated tree of more than 8 registers is built with
  ``sg13g2_buf_4`` branches and ``sg13g2_buf_2`` leaves, without balancing
  loads, and each buffer with 64 or more registers below it is then sized to
  ``sg13g2_buf_8``, or ``sg13g2_buf_16`` with 512 or more;
* each clock gate with 8 registers or fewer drives them through one
  ``sg13g2_buf_2`` among them, since the gate alone gave a slew of 1.03 ns;
* each street's banks hang on the trunk net beside the street's zone tap.

The estimate of p16 is 45.52 mW, 16% below release 1.0's tree by the same
method, with the clock group at 7.69 mW. Global routing of p16 had no
overflow (19.6% of the resources used, 4,914,172 um of wire), and setup and
hold after its repair were +0.052 and +0.056 ns.

Hold
----

The delay cells for hold followed the spread of the arrivals. The small
trees of p3 to p12 spread them more and needed up to 3,144 cells. Of p12's
cells' loads, 885 were scan inputs of flops and 193 data inputs, and 1,090
cells drove another delay cell, on scan paths from early branches into gated
branches up to 1.5 ns later. Sizing the upper levels (p16) brought the count
to 1,648. The tree builder still does not balance one gated tree against
another.

``scripts/delay_cells.tcl`` reads how many of these cells hold really needs
on the final base. It follows each chain of delay cells to the pins that it
feeds and takes the hold slack there with the sign-off's parasitics. At each
corner and in each mode it counts the cells that the slack would spare, and a
chain can lose only as many as its tightest session allows.

.. table:: Delay cells on the final base, slow and fast corners, func and shift modes

   =============================  ===========  ===========  ===========
   Figure                         Release 1.0  signoff-13   Release 1.1
   =============================  ===========  ===========  ===========
   delay cells                    2,205        1,862        1,873
   chains                         1,737        1,540        1,549
   cells that hold could spare    1,383        1,340        1,294
   =============================  ===========  ===========  ===========

Between 63% and 72% of the cells are therefore margin. The repair places them at the
tree with wires estimated from placement and a margin of 0.12 ns, which an
earlier run needed at the SRAM data inputs, and each cell adds 0.26 ns at the
fast corner, so a chain overshoots by up to a cell. Together the spare cells
draw about 0.3 mW. Removing them would be an ECO on the routed base, which
this release does not do.

First sign-off of the new tree
------------------------------

Run signoff-13 is ``make signoff`` with ``JOBS=6 NUM_CORES=8 RECORD=1`` on a
clean clone of 6fad969 with an empty home folder, the tree of p16. It took
150 minutes. Both revisions passed every check of the command but one::

   SIGNOFF FAIL acq (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, levels, faults, record
   SIGNOFF FAIL acq_eco (not signed off): 29 passed; failed: clocks; not applicable: lock, levels, faults, record
   fail slew/func/typ_1p20V_25C: 313.46 ps (at most 150), u_code_store/g_byte[27].chips[0]$_DFF_PN0_/CLK; 316 of 7211 pins over

The goals passed on both, power included. The project's own checks passed,
19 of 19 beside the two runs of the command: the flow, the feed points, scan
shift, four-state reset, floorplan, TopMetal2, the frame against release 1.0,
the ECO count and the clock reports at three corners::

   frame: PASS, the outline, pins, SRAMs and grid equal runs/frame-1.0.json

.. table:: Sign-off figures of release 1.0 (signoff-12) and of the new tree (signoff-13)

   ===================================  ==============  ==============  ==============  ==============
   Figure                               Base, 1.0       Base, new tree  120 MHz, 1.0    120 MHz, new
   ===================================  ==============  ==============  ==============  ==============
   Power, slow, workload (mW)           54.80           45.97           57.06           47.87
   of it clock                          16.36           7.79            17.04           8.12
   of it sequential                     16.81           16.73           17.51           17.42
   of it combinational                  13.60           13.43           14.17           13.99
   of it SRAM macros                    8.02            8.02            8.35            8.35
   Setup, func, slow (ns)               +0.219          +0.253          +0.050          +0.069
   Hold, func, fast (ns)                +0.039          +0.061          +0.039          +0.061
   Setup, shift, slow (ns)              +1.269          +1.497          +1.269          +1.497
   Port skew (ns)                       0.430           0.417           0.429           0.417
   Mean clock arrival, slow (ns)        2.29            2.39            2.29            2.39
   Static IR drop, VDD (mV)             1.32            1.48            1.38            1.55
   Standard cells, fill aside           55,509          54,333          55,509          54,333
   Cell area (um2)                      995,670         913,955         995,690         913,968
   ECO cells resized, moved             --              --              7, 3            4, 1
   ===================================  ==============  ==============  ==============  ==============

The power goals of 46.6 and 48.5 mW are met, 16.1% and 16.1% below release
1.0. The project's clock report on the new base gives the port registers
their clock by 1.28 ns and the banks a lead of 0.85 to 0.86 ns by street.

The failed item is the clock slew at the registers' clock pins at the
typical corner, which sign-off holds to 150 ps. The block's constraints set
no ``set_max_transition -clock_path``, so this limit of the sign-off command
is the only clock slew limit besides Liberty's. 311 of the 316 pins over it
are code store registers, behind the one ``sg13g2_buf_2`` that drives the 8
registers of each small clock gate. The other 5, up to 168 ps, are registers
of the time base synchronizer, the DFT, a lane and the energy unit. The slow
corner reads 1.6 times the typical slew on these pins. The census above gave
only the worst slew anywhere on the tree, which lay on the trunk, and did not
hold the registers' pins to the typical limit, so the limit went unseen
before the run.

``flow/cts_post.tcl`` now steps up the buffer that drives any register clock
pin slower than 0.2 ns at the slow corner, with wires estimated from
placement, from ``sg13g2_buf_2`` to ``sg13g2_buf_4`` and on, up to three
times. At the clock tree (p17) it made 76 steps, and
``scripts/clock_census.tcl`` then finds no register clock pin over 150 ps at
the typical corner (the worst reads 143 ps), against 376 for p16 by the same
estimate, which read more than sign-off's 316. Only the 32 SRAM clock pins, which sign-off does
not hold to that limit and which release 1.0 drove the same way, read up to
297 ps. The estimate of p17 is 45.55 mW, against 45.52 mW for p16. Global routing
of p17 had no overflow (4,912,524 um of wire), and setup and hold after its
repair were +0.050 and +0.054 ns. Its detailed routing ended with no
violation and no antenna. Extracted by ``scripts/extract.tcl`` and read at the
typical corner, the routed p17 has no register clock pin over 150 ps, with
the worst at 137 ps, and only 2 SRAM clock pins over it. The margin is thin,
13 ps.

.. table:: The p17 tree at the clock tree step, wires estimated from placement

   ========================================  ============  ============  ============
   Figure                                    Slow          Typical       Fast
   ========================================  ============  ============  ============
   ``clk`` insertion, min / mean / max (ns)  0.59 / 3.01   0.39 / 2.16   0.28 / 1.66
                                             / 3.96        / 2.87        / 2.24
   ``tb_clk`` insertion, min / max (ns)      0.73 / 0.84   0.50 / 0.57   0.35 / 0.41
   worst slew on the tree (ns)               0.78          0.75          0.73
   worst register clock pin slew (ns)        0.32          0.30          0.29
   pins over 150 ps                          710           16            16
   ========================================  ============  ============  ============

The worst slew on the tree lies at the input of street 1's zone tap, at the
end of the trunk's longest wire, and changes little with the corner because
the wire dominates it. The worst register clock pin at every corner is an SRAM
clock pin, and the 16 pins over 150 ps at the typical corner are all SRAM
clock pins. The census does not list the pins over 150 ps at the fast corner. The ``clk`` minimum is the port registers' short tree.

Sign-off of the sharpened tree
------------------------------

Run signoff-14, a clean ``make signoff`` with the tree of p17, passed on both
configurations (record "Release 1.1"). Its global route equalled p17's guide
for guide, and the clock slew at the registers read as the routed trial had::

   pass slew/func/typ_1p20V_25C: 137.31 ps (at most 150), u_code_store/g_byte[37].chips[6]$_DFF_PN0_/CLK; 0 of 7211 pins over

.. table:: The new tree from its first sign-off (signoff-13) to the release (signoff-14), base revision

   ===================================  ==============  ==============
   Figure                               signoff-13      signoff-14
   ===================================  ==============  ==============
   register clock pins over 150 ps,     316             0
   typical
   worst register clock pin slew,       313             137
   typical (ps)
   power, slow, workload (mW)           45.97           45.98
   of it clock (mW)                     7.79            7.82
   setup, func, slow (ns)               +0.253          +0.355
   hold, func, fast (ns)                +0.061          +0.046
   port skew (ns)                       0.417           0.426
   standard cells, fill aside           54,333          54,332
   ===================================  ==============  ==============

The 76 stepped-up buffers cost 0.03 mW at the clock group. The placed
database ahead of the tree is the same file in release 1.0, signoff-13 and
signoff-14, so the other figures moved only with the repair and routing
after the tree.

