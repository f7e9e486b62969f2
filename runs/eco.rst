Hold and pin ECO on the routed database
=======================================

Route-4 (commit 2b412df) met func setup and hold at every corner, and its
sign-off run signoff-3 left five kinds of failure::

   fail hold/shift/slow_1p08V_125C: -1.6491 ns (at least 0), scan_in[5] to u_detect/threshold_saturated$_DFF_PN0_/SCD; 7 of 15456 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.96554 ns (at least 0), u_input/smp_ready$_DFF_PN0_/Q to smp_ready; 66 of 74 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_street[2].u_street/g_bank[1].u_bank/u_sram/A_REN 0.7712 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst g_street[1].u_street/g_bank[1].u_bank/u_sram/A_DOUT[4] 76.73 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk: 0.53266 ns (at most 0.5), u_sequencer/window_sample[5]$_DFFE_PN0P_/CLK at 1.755, mean 2.288

Each of them needs a few cells in known places, and the flow's own repair had
already shown in route-3 that it overshoots on the ports. They are fixed by a
script on route-4's routed database instead, which ``make layout`` runs after
the flow's last stage into the variant ``base_eco``.

The ECO
-------

``flow/eco_budget.tcl`` extracts the routed wires with the flow's rules and
writes the func setup slack of every port at both corners. ``flow/eco.tcl``
then reads the shift constraints and makes these edits:

* Delay cells ahead of each chain head, large ones first and small ones for
  the last 0.3 ns, until shift hold at the scan input has 0.15 ns at both
  corners. The script stops if a scan input would keep less than 0.5 ns of its
  func setup slack.
* Delay cells ahead of the output buffer of each sample and report output,
  until shift hold there has 0.15 ns, as long as its func setup slack keeps
  0.2 ns. The first output's cells tell what one cell gives and takes.
* A buffer beside every SRAM output pin that carries over 48 fF, and a buffer
  beside the driver of every SRAM input whose slew is over 0.45 ns, three
  quarters of the kit's limits.
* Clock buffers ahead of a scan chain's first or last register where it is
  clocked more than 0.4 ns ahead of the mean.
* A buffer beside every other cell output that carries more than 85% of its
  Liberty limit.

The new cells are legalized with every other cell locked, the wires of each
touched net are removed, and global and detailed routing run incrementally,
followed by antenna repair and fill. The flow's final report and GDS stage
then run on the result.

ECO-1 and ECO-2
---------------

ECO-1 (commit 7dcc4ec) added 462 cells and routed 560 nets again. Its
sign-off run signoff-4 passed DRC (the kit's main decks, without the extra
rules), LVS, clocks and every hold check but one output::

   fail output_hold/shift/slow_1p08V_125C: -0.96521 ns (at least 0), u_input/smp_ready$_DFF_PN0_/Q to smp_ready; 1 of 74 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_energy/g_bin[1].level[0]$_DFF_PN0_/Q 302.6 fF (at most 300)

The capacitance miss was one of route-4's 11, whose pending row named only
the SRAM pins. Func setup at the slow corner fell from +0.222 to +0.056 ns, on
``scan_in[3]``, whose five large delay cells overshot its hold target by
0.19 ns and took the rest of its func margin.

ECO-2 (commit 7ebc499) filled the last part of each scan input's delay with
small cells, checked the func setup slack left, and ran ``repair_design`` to
85% of each limit on the extracted wires. The repair reported 14 fanout and
15 capacitance misses against those margins and inserted 24 buffers. The
fanout repairs were more than sign-off asked for, and the repair judged its
new nets without wires. One of its buffers then carried 389 fF once routed,
and func setup stayed at +0.060 ns, now on a path from ``u_config`` into the
energy unit::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout12401/X 389.2 fF (at most 300)

ECO-3 replaces ``repair_design`` with the last edit of the list above, which
buffers only the outputs that the extraction shows to be heavy.

ECO-3
-----

ECO-3 (commit 0963208) added 481 cells and routed 584 nets again. The router
ended its ninth pass with no violation, and no antenna repair was needed. Its
sign-off run signoff-6 is a full ``make signoff``::

   OPEN  slack        36 of 39 items passed
         fail output_hold/shift/slow_1p08V_125C: -0.96525 ns (at least 0), u_input/smp_ready$_DFF_PN0_/Q to smp_ready; 1 of 74 endpoints miss
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN acq (not signed off): 29 passed; open: slack

Every check but that one passes, and the project's own checks pass on the
final layout. The five buffered flop outputs in the energy unit were at 255 to
271 fF of their 300 fF. In the ECO's own timing their buffers made their
paths 0.03 to 0.08 ns faster, since each one drives the long wire in place of
the flop. Func setup is back at +0.221 ns, on a path from the DFT into the
energy unit like route-4's worst.

.. table:: Figures by run, slow corner unless named (ns, or a count)

   =========================  ========  ========  ========  ========
   Figure                     route-4   ECO-1     ECO-2     ECO-3
   =========================  ========  ========  ========  ========
   func setup                 +0.222    +0.056    +0.060    +0.221
   func output setup          +1.348    +0.307    +0.325    +0.293
   func hold, fast            +0.039    +0.039    +0.039    +0.039
   shift hold                 -1.649    +0.108    +0.107    +0.108
   shift output hold          -0.966    -0.965    -0.965    -0.965
   shift output hold misses   66        1         1         1
   capacitance misses         11        1         1         0
   slew misses                2         0         0         0
   port skew                  0.533     0.430     0.430     0.430
   DRC markers                0         0         0         0
   cells, fill aside          55,434    55,898    55,955    55,918
   =========================  ========  ========  ========  ========

Route-4's DRC figure comes from a separate run of the drc check alone, which
took 38 minutes.

What is left
------------

``smp_ready`` keeps its shift-mode output hold miss. Its register hangs on
the port registers' tree, about 1.7 ns ahead of the mean clock arrival at the
slow corner, so that its func pin budget holds. Shift mode counts the same
output from the mean arrival. Each delay cell gives 0.075 ns of hold at the
fast corner and takes 0.218 ns of func setup at the slow corner, so the ten
cells that hold needs would take 2.2 ns of its 1.4 ns of func setup slack.
By this count both checks can be met together only with a clock tree whose
mean insertion delay is well below today's 2.3 ns. The limits then gave these
ports pin timing in shift mode too, which closed the miss without delay cells
(record "Pin timing of the functional ports in shift mode").

The report outputs' delay cells take their func setup slack at the slow
corner down to about 0.3 ns. The 120 MHz ECO shortens their budget by about
0.19 ns, which leaves them about 0.1 ns.

DRC ran without the kit's extra rules, as a release run of a block of this
size does. On route-3 two tiles of those rules ran over 100 minutes without a
result. Density was not checked, since the block has no metal fill of its own.
