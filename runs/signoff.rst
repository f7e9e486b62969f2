First routed passes and sign-off
================================

Route-2 (commit 9133453) was the first database to route. Global routing
ended without overflow, and the detailed router went from 20,524 violations
after its first pass to none after its eighth. Antenna repair then took three
rounds of 84, 10 and 1 diodes, each followed by another detailed route. The
stage took 50 minutes at 12 threads, and the finishing stages another 8
minutes. ``make signoff`` then ran the whole sign-off on it (signoff-1). Each
check below is the command's own line.

::

   FAIL  electrical   7 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 44 pins over; worst g_street[0].u_street/sum_word[23]$_DFF_PN0_/Q 348.4 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 15 pins over; worst clkbuf_0_u_detect/history_clk/X 32 (at most 8)
   FAIL  slack        30 of 39 items passed
         fail hold/func/slow_1p08V_125C: -0.11548 ns (at least 0), g_street[1].u_street/g_bank[2].port_b_data[14]$_DFF_PN0_/Q to g_street[1].u_street/g_bank[2].u_bank/u_sram/B_DIN[14]; 41 of 15456 endpoints miss
         fail hold/shift/slow_1p08V_125C: -1.6705 ns (at least 0), scan_in[5] to u_detect/threshold_saturated$_DFF_PN0_/SCD; 48 of 15456 endpoints miss
         fail output_hold/shift/slow_1p08V_125C: -0.9979 ns (at least 0), u_input/smp_ready$_DFF_PN0_/Q to smp_ready; 66 of 74 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 1.0457 ns (at most 0.5), u_report/g_entry[2].entry_data[7]$_DFF_PN0_/CLK at 1.254, mean 2.299

Every other check that had finished passed, among them routing, antenna,
grid, IR drop (VDD 1.27 mV, 0.12%, VSS 0.75 mV, 0.07%), LVS, the bench on
the final netlist (gatesim), equivalence and crossings. Setup was met in
both modes at every corner, with +0.30 ns at the slow corner in func mode.

Causes
------

* The fanout misses are the roots of the small trees under the zone taps and
  clock gates. The tree builder puts no buffer on a branch shorter than the
  buffer distance of 300 um, so each root drove all 16 or 32 of its branch
  buffers.
* The capacitance misses are long nets that the repair judged on estimated
  wires. Their extracted loads came out up to 17% higher.
* The SRAM data input hold misses lie in street 1, where 0.03 ns of flow
  margin left nothing once the layout was extracted.
* In shift mode the scan inputs are timed against the clock pin, while the
  flow had timed them from the mean arrival, so it added no delay ahead of the
  chain heads, which are clocked about 2.3 ns after the pin.
* In shift mode the sample and report outputs are counted from the mean
  arrival, since the limits give these ports pin timing in func mode only and
  only the locked file may ask for it. Their registers hang on the early port
  tap, about 1 ns ahead of the mean, so their output hold fails.
* The port skew misses are scan chain ends on report queue entries, which hang
  on the port tap behind clock gates that ``rpt_ready`` enables, and were not
  listed under ``[[timing.offset]]``.

Route-3 (commit 67c7330)
------------------------

The next pass split every clock buffer with more than 8 loads after the tree,
repaired capacitance to 80% of each limit, raised the hold margin to 0.12 ns,
listed the report entries under ``[[timing.offset]]``, and gave the flow the
shift mode's hold on the scan inputs and the report outputs. Its sign-off
(signoff-2) fixed the fanout, most of the capacitance and hold misses and the
report outputs' shift hold, but the flow's hold repair overshot on the ports.
It put eight delay cells (5.1 ns) ahead of a chain head where about 2.4 ns were
needed, and six (4.2 ns) behind each report output register, which broke the
func budgets::

   fail setup/func/slow_1p08V_125C: -0.97453 ns (at least 0), scan_in[1] to u_code_store/g_byte[15].chips[4]$_DFF_PN0_/SCD; 6 of 15486 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -1.3547 ns (at least 0), u_report/rpt_data[52]$_DFF_PN0_/Q to rpt_data[52]; 58 of 74 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst g_street[1].u_street/g_bank[1].u_bank/u_sram/A_CLK 0.6184 ns (at most 0.5952)

The slew miss is street 1's bank clock net, one wire along the whole street,
which collected 32 antenna diodes in this run.

.. table:: Worst slack by mode and corner, ns (TNS in parentheses)

   ======  =========  ===============  ===============  ===============  ===============
   Mode    Corner     signoff-1 setup  signoff-1 hold   signoff-2 setup  signoff-2 hold
   ======  =========  ===============  ===============  ===============  ===============
   func    slow       +0.298 (0)       -0.115 (-2.40)   -1.355 (-17.58)  -0.026 (-0.03)
   func    typical    +1.917 (0)       -0.026 (-0.11)   +0.855 (0)       -0.037 (-0.04)
   func    fast       +2.227 (0)       -0.007 (-0.01)   +2.079 (0)       -0.038 (-0.04)
   shift   slow       +0.932 (0)       -1.671 (-41.64)  +1.157 (0)       -0.982 (-1.01)
   shift   typical    +3.838 (0)       -1.096 (-29.58)  +3.970 (0)       -0.693 (-0.73)
   shift   fast       +5.510 (0)       -0.777 (-23.77)  +5.571 (0)       -0.520 (-0.56)
   ======  =========  ===============  ===============  ===============  ===============

Hold here includes output hold.

Route-4 (commit 2b412df)
------------------------

Route-4 drops the flow's shift-mode port hold again and gives each street's
east bank column its own clock buffer, and keeps the other fixes of route-3.
Its sign-off (signoff-3) ran every check but DRC. Func mode now meets setup
and hold at every corner. What fails is shift-mode hold at the ports, a slew
and some capacitance limits at SRAM pins, and one scan chain end's port
skew::

   fail hold/shift/slow_1p08V_125C: -1.6491 ns (at least 0), scan_in[5] to u_detect/threshold_saturated$_DFF_PN0_/SCD; 7 of 15456 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.96554 ns (at least 0), u_input/smp_ready$_DFF_PN0_/Q to smp_ready; 66 of 74 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_street[2].u_street/g_bank[1].u_bank/u_sram/A_REN 0.7712 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst g_street[1].u_street/g_bank[1].u_bank/u_sram/A_DOUT[4] 76.73 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk: 0.53266 ns (at most 0.5), u_sequencer/window_sample[5]$_DFFE_PN0P_/CLK at 1.755, mean 2.288

.. table:: Worst slack of route-4 by mode and corner, ns (TNS in parentheses)

   ======  =========  ============  ===============
   Mode    Corner     Setup         Hold
   ======  =========  ============  ===============
   func    slow       +0.222 (0)    +0.107 (0)
   func    typical    +1.900 (0)    +0.078 (0)
   func    fast       +2.215 (0)    +0.039 (0)
   shift   slow       +1.270 (0)    -1.649 (-37.93)
   shift   typical    +4.036 (0)    -1.099 (-28.13)
   shift   fast       +5.610 (0)    -0.826 (-22.64)
   ======  =========  ============  ===============

The clock report on route-4's extracted layout gives the SRAM clock pins a
lead of 0.72 to 0.75 ns over their street's registers at the slow corner, and
the port registers their clock by 1.30 ns.

The scan inputs' shift-mode hold needs a delay that lies in a window of about
2.4 to 4.7 ns at the slow corner, which the flow's repair did not keep to in
route-3, so it is left to a scripted ECO on the routed database. The ports'
shift-mode output hold cannot be met together with their func budgets while
shift mode counts them from the mean arrival.

Not checked: the KLayout DRC decks on route-4, which its run left out to
stay inside the session. On route-3 (signoff-2) the kit's main decks for the
front end, the back end and the wells wrote no marker, nor did four of the six
tiles of the extra rules; the other two tiles had run for over 100 minutes
without a result when this record was written, so the check has no verdict. The routing check, which runs the router's own rule checker on every
wire, passed on all three routes. The record "Hold and pin ECO on the routed
database" gives the DRC runs that followed, without the extra rules.
