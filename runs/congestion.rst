Congestion at global route
==========================

The first global route after the clock tree (run grt-1, commit b387658) ended
with 23,780 overflows, almost all on the vertical layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          308676        105304           34.11%             1 /  3 / 6347
   Metal4          755266        150134           19.88%             2 /  7 / 16575
   Total          2732427        505876           18.51%            22 / 13 / 23780

Sorting the congestion report by place showed that nine tenths of the
overflow lay over the banks, in global-routing cells whose vertical capacity
is zero. The banks block Metal1 to Metal4 and the block's Metal5 runs
east-west, so no vertical wire can cross the field. The nets that tried came
from the placement: 650 of street 0's cells and 180 of street 1's sat in the
south band, below their own banks.

Placement regions now hold each street's cells in its street through global
placement, and the regions are released before legalization, since repair and
clock buffers join no region. Run grt-2 (commit f441293) put every street's
logic in its street, but its overflow rose to 38,722. The placer had moved the
detector and the sequencer under the field, so the detection read data and the
energy bus crossed the banks instead. A region for the west strip then put
the detector, sequencer and report queue beside the field, as the plan
intends, and run grt-3 came down to 23,262 overflows. This time the energy bus
dominated: the street regions had placed each street's energy register in the
middle of its street, and the bus ran to it straight over the banks.

A region of its own for each street's energy register made the global
placer diverge (GPL-0305), since it held only 33 cells. The register and its
gate are instead moved to the street's mouth before the placement repair, and
legalization spreads them there. The run then came to 20,444 overflows at two congestion iterations (grt-4, commit 531ae62). With the flow's thirty
iterations the overflow did not fall: the congestion reports read 18,061 after
5 iterations, 17,605 after 10 and 32,401 after 15.

In grt-4 the overflow has two causes that no placement region removes:

* Control nets from the sequencer reach all four streets, and the placement
  repair buffered them as one tree whose branches hop from street to street,
  straight across the banks.
* Along each street the capture data of the four banks run to one group
  multiplexer and adder, and the write data run back, about 350 wires across
  the middle of a street whose horizontal capacity is about 270 tracks. The
  overflow sits within 20 um of the street's edges.

The pass therefore goes on with the overflow allowed (``-allow_congestion``),
so that it reaches GDS and a full sign-off run. The overflow is an open item.
The fixes are a copy of each broadcast control at each street's mouth and a
shorter path from the banks to the adder, and both change the RTL or the
street's floorplan.

.. table:: Global route, 2 congestion iterations, by run

   ======  ====================================  ========  ========  ========
   Run     Placement                             Metal2    Metal4    Total
   ======  ====================================  ========  ========  ========
   grt-1   no regions                            6,347     16,575    23,780
   grt-2   street regions                        4,843     26,252    38,722
   grt-3   street and west strip regions         3,691     17,606    23,262
   grt-4   as grt-3, energy registers at mouths  2,996     10,597    20,444
   ======  ====================================  ========  ========  ========

Getting the pass through
------------------------

The routed pass (route-1) runs three congestion iterations and allows the
overflow, which ends at 16,930 (Metal4 9,264, Metal5 4,169, Metal2 2,549)::

   Metal2          308676        104092           33.72%             1 /  2 / 2549
   Metal4          755266        130790           17.32%             2 /  6 / 9264
   Total          2734168        497879           18.21%            20 / 11 / 16930

Three settings were needed to reach detailed routing, and each is an open
item of this pass:

* Each call of ``global_route`` resets the congestion settings, and the
  flow's incremental routes pass none, so they ran fifty iterations and then
  stopped on the overflow (GRT-0116). A hook now adds both settings to every
  incremental route.
* The repair after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``),
  since each of its incremental routes took over ten minutes.
* Antenna repair is skipped. Its first round found 205 violations and added
  255 diodes, and the incremental route that followed had not ended after
  twenty minutes.

Keeping the wires off the banks
-------------------------------

The route-1 database showed where the overflow came from. The streets were
66% full (57,614 um2 of cells in street 0's 87,300 um2), while the south band
was 30% full. In run grt-5 the streets were made 128 um wide instead of
67.5 um, which left the south band 39% full, and the nets that reach more than
one street got a buffer at each street's mouth. The overflow fell to 4,148,
and every remaining overflow lay over a bank::

   Metal2          309505        119801           38.71%             0 /  1 / 181
   Metal4          757608        143735           18.97%             0 /  2 / 3967
   Total          2724986        544903           20.00%             0 /  3 / 4148

Sorting the congestion report by net gave three causes, each a net that ran
north and south across the field:

* The energy bus to the far streets (2,323 overflows). The placement repair
  had buffered it along its Steiner tree, which ignores the banks, and the
  legalizer moved the buffers into the nearest street.
* The clock tree (about 940). The tree builder spreads one tree over the
  whole core, and branches such as ``clkbuf_5_20__f_clk_regs`` in street 1
  drove leaf buffers in street 3.
* Scan links and the detection read data between a street and the west strip
  (about 550).

Three changes followed. Every net that enters or leaves a street now passes a
buffer at the street's mouth, and every net between the south band and the
core above it a buffer at the foot of the west strip, so that the repair's
trees lie in one zone each. The clock pin drives one tap for each zone, and
each tap a tree of its own, with the bank clock taps at the mouths. Run grt-6
tried the clock taps alone and came to 2,966. Run grt-7 had all three and
routed without overflow. Its global route took 20 seconds, against 440 in
route-1::

   Metal2          309505        130475           42.16%             0 /  0 /  0
   Metal4          757608        130278           17.20%             0 /  0 /  0
   Total          2725494        542525           19.91%             0 /  0 /  0

.. table:: Global route, 3 congestion iterations, by run

   =======  ==========================================================  ========  ========  ========
   Run      Placement and tree                                          Metal2    Metal4    Total
   =======  ==========================================================  ========  ========  ========
   route-1  grt-4 floorplan                                             2,549     9,264     16,930
   grt-5    128 um streets, mouth buffers on nets to several streets    181       3,967     4,148
   grt-6    as grt-5, a clock tap for each zone                         211       2,755     2,966
   grt-7    mouth buffers on every street net, foot buffers, taps       0         0         0
   =======  ==========================================================  ========  ========  ========

The zone trees also shortened the clock. After the tree, the streets' mean
insertion is 2.5 to 2.8 ns at the slow corner, against 3.2 to 3.4 ns with
the single tree of grt-5, and setup and hold slack end at +0.05 and +0.03 ns with 1,476 hold
buffers. The gated branches under each tap are not balanced against each
other, which the repair after the tree absorbs.

With the overflow gone, the pass-1 settings are withdrawn. Global routing
refuses overflow again, the repair after global routing and antenna repair
run, and the detailed router has no cap on its passes.
