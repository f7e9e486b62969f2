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
