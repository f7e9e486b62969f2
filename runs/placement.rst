First placement
===============

Three runs took the full 8-lane design from synthesis through detailed
placement on the planned floorplan. All three use a die of 1954.07 x
3114.515 um, which ORFS derives from 52% starting utilization (macros
included) and an aspect ratio of 1.6. The 16 banks sit in the north-east
field from (568.59, 1050.84) to (1943.57, 3100.13), with streets of 67.5 um
between the facing pairs. Timing is at the slow corner with the func
constraints, scan flops in, ideal clocks and placement parasitics.

place-1
-------

The first run (commit 9243491) replaced every flop with a scan flop but left
the chains unstitched. It met the 5% bound with a worst setup slack of
-0.09 ns on the street's group multiplexer and saturating adder::

   g_street[1].u_street/capture_group[1]  ->  g_street[1].u_street/sum_word[28]
   -0.09   slack (VIOLATED)

The select register drives the 32-bit 4:1 multiplexer through three
``buf_1`` stages (1.7 ns) before the adder starts. The 14,422 scan data and
enable pins floated, so OpenSTA counted them as unconstrained endpoints.

place-2
-------

The second run (the tree of commit a02b732 with the earlier crossing bound)
stitched the chains after the first global placement, and its
worst setup slack fell to -33.23 ns on ``scan_out[7]``::

   u_timebase/count[23] (tb_clk)  ->  scan_out[7]
   8.00   max_delay
   -40.00 output external delay
   -33.23 slack (VIOLATED)

The func constraints bounded the time base crossing with ``-to`` the
synchronizer registers. The flow writes its own copy of the constraints after
synthesis, and reading that copy back matched no register, because the
bracketed names (``stage[0]``) read as patterns. The bound then covered every
path from ``tb_clk``, the last stage of chain 7 included. The fix names the
crossing clock to clock (``-from tb_clk -to clk``), which ends only on the
synchronizers' first stages.

place-3
-------

With that fix (commit a02b732) the func mode has no setup violation and no
unconstrained endpoint in either mode.

.. table:: Before and after, slow corner, func mode

   =========================  ========  ========  ========
   Figure                     place-1   place-2   place-3
   =========================  ========  ========  ========
   Worst setup slack (ns)     -0.09     -33.23    +0.11
   Total negative slack (ns)  -0.09     -65.73    0.00
   Worst hold slack (ns)      -0.75     -0.70     -0.70
   Unconstrained endpoints    14,422    --        0
   Global place overflow      0.0997    --        0.0993
   Placed standard cells      48,269    48,618    48,617
   Standard-cell area (um2)   835,502   840,267   840,198
   =========================  ========  ========  ========

The worst setup paths of place-3 are the street adder (+0.11 ns), the energy
unit's squares (+0.15 ns) and the sequencer's frame counter (+0.17 ns). The
worst hold path, -0.70 ns, runs from a street's write-data register into an
SRAM's ``B_DIN``, against the macro's 0.94 ns hold time. The hold cells and the
early SRAM clock taps that close it come with the clock tree.

The placed count includes 4,108 tie cells, one for each SRAM pin that is tied
off (the flow's tie repair gives every load its own cell).

What failed or went unchecked
-----------------------------

In shift mode ``rst_n`` reaches about 7,000 reset pins through the test-mode
bypass in 7.85 ns against a bound of 7.67 ns after uncertainty, a slack of
-0.18 ns (TNS -1.47 ns). The flow repairs only the func constraints. Clock
trees, routing and the full sign-off were not run. The scan order is fixed
after the first global placement, so the final chains are longer than they
need be (mean link 39.5 um). No chain was flushed in simulation.
