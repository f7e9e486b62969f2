The base layout read at 120 MHz
===============================

Before the base was frozen, its routed database was read at the 120 MHz
period, to see whether the 4% that the timing ECO may touch would serve, or
whether the RTL or the floorplan had to change first. A count of more than
about half of the budget (1,100 instances on failing paths) would have called
for a change in the base.

``scripts/timing_120.tcl`` reads the final database with the slow corner's
Liberty and the sign-off run's slow parasitics, one mode a session. It reads
the func constraints with a period of 8.3333 ns, which keeps the setup
uncertainty of 0.2604 ns and the port shares of 65%, 45% and 40% at the pin,
and it reads the shift constraints unchanged, since shift mode runs at 40 ns
in both revisions. It counts the failing endpoints, the standard cells on
their worst paths, and the endpoints within 0.3 ns of failing, by group.

Reading
-------

The reading was made on ECO-4 with signoff-7's parasitics, and again on the
signed-off base of run signoff-8, which has the same database::

   mode func, slow corner, clk period 8.3333 ns
   worst setup slack -0.128 ns, total negative slack -0.181 ns
   failing endpoints 2, endpoints below +0.3 ns 45
   instances on their worst paths 54 of 55509 standard cells (0.10%)

.. table:: Worst setup slack by group at 8.3333 ns, slow corner, func mode

   ====================  =======  =============  ==========  ====================================
   Group                 Failing  Within 0.3 ns  Worst (ns)  Worst endpoint
   ====================  =======  =============  ==========  ====================================
   energy unit           1        24             -0.128      ``g_bin[0].product_mixed[12]``
   lanes                 1        10             -0.053      ``g_lane[5]`` ``partial_q[7]``
   input unit            0        8              +0.157      ``entry_head[4]``
   sequencer             0        2              +0.187      ``frame_pending[3]``
   code store            0        1              +0.293      ``g_byte[51].chips[4]`` scan input
   ``smp_ready``         0        0              +1.225
   ``rpt_data``          0        0              +2.040
   ``rpt_valid``         0        0              +2.763
   ====================  =======  =============  ==========  ====================================

Shift mode has no endpoint within 0.3 ns. Hold does not depend on the period,
so the base's hold figures stand for the 120 MHz revision too.

The two failing paths are long arithmetic chains with weak cells at their
ends. The energy path runs from the DFT's ``bin_im[8]`` through 25 cells of
the squarer, and its last cell, an ``a21oi_1``, drives 57 fF with a slew of
0.755 ns. The lane path runs from the code store's ``lane_chips[40]`` through
a ``buf_1`` with a fanout of 8 and two ``xor2_1`` cells at 0.885 and
0.644 ns of slew. Both call for sizing on the path, not for a change of
architecture. The street adder's group select, which had +0.11 ns at
placement at 115.2 MHz, is not among the endpoints within 0.3 ns.

Decision
--------

The count is 54 instances, 0.10% of the standard cells and about 2% of the
ECO's budget of 2,220, so the RTL and the floorplan stay as they are and the
base was frozen. The report outputs, which kept 0.29 ns of func setup slack
at 115.2 MHz with ECO-3's delay cells, keep 2.04 ns at 120 MHz without them
(record "Pin timing of the functional ports in shift mode").

What was not read: the typical and fast corners at 8.3333 ns, whose setup
slack at 115.2 MHz is above 1.8 ns.
