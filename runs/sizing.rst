Sizing at first synthesis
=========================

The design was synthesized and placed at full size with 8 and with 4 lanes,
from the RTL of commit 3206ac9 and the flow settings of commit 9243491
(runs place-1 and place-1-l4). The
counts below come from ``scripts/cell_count.py`` on the synthesis statistics
and from the flow's metrics after detailed placement, scan flops included.
Buffers and ties are the ones that ABC inserts. The flow removes them at the
floorplan and places its own.

.. table:: Cells at first synthesis, 8 lanes

   ================  ======  =====  =====  =======  ======
   Unit              Logic   Flops  Gates  Buffers  Total
   ================  ======  =====  =====  =======  ======
   acq_energy        11,236    434      0      786  12,456
   acq_lane (8)       5,344    160      0      144   5,648
   acq_street (4)     2,592  1,992      0      192   4,776
   acq_dft8           3,945    501      0      154   4,600
   acq_window         2,432  1,665      0      128   4,225
   acq_detect         3,409    504      0      301   4,214
   acq_code_store     2,509  1,090      0      259   3,858
   acq_report           932    526      0       87   1,545
   acq_sequencer        364    151      0       28     543
   acq_timebase         276     55      0        3     334
   acq_clock_gate         0      0    202        0     202
   other                202    151      0       80     433
   total             33,241  7,229    202    2,162  42,834
   ================  ======  =====  =====  =======  ======

The script counts each clock gate wrapper as its own unit. Other is the
input unit, the configuration registers, the reset and time base
synchronizers, and the top level's and the banks' buffers and ties. The 16 SRAM macros come on top.

.. table:: Totals for 8 and 4 lanes

   ======  =====================  ==================  ===================
   LANES   Synthesis (no ABC      Flops               Placed standard
           buffers or ties)                           cells
   ======  =====================  ==================  ===================
   8       40,672                 7,229               48,269
   4       38,898                 7,190               46,515
   ======  =====================  ==================  ===================

Decision
--------

Both counts lie far above the plan's 30,000 placed cells. The standard-cell
area, 0.70 mm2 at synthesis and 0.84 mm2 placed, matches the plan's 0.7 mm2
estimate. The count is higher because the kit's cells are small for their
function, so the plan's count estimate, not the logic, is off. The energy unit
alone is 12,500 cells, since it squares 16 values of 12 bits in every cycle.

The 4-lane build is nearer to 30,000, but only by 1,754 placed cells (3.6%). It
halves the throughput to 32 cycles a sample, which misses the
specification's sustained-throughput goal of 16 cycles and leaves the
canceller one replay instead of two. LANES is therefore kept at 8, and the
count stands at about 48,000 placed cells, 61% above the estimate. Nothing was
padded or removed to move the count. The 16-lane option (only if 8 lanes placed
below 24,000 cells) does not apply.

What was not checked
--------------------

The 4-lane build was placed with the flow settings of commit 9243491 but was
not run through the CI check or the early sign-off. It passes 9 of the 11
bench runs in an own build. The two others, ``workload`` and ``tag_change``,
are written for 8 lanes (16 cycles a sample and a watchdog sized for it).
