Clock tree
==========

The first clock tree (run cts-1, commit 492bd03 with the tree builder's stock
settings, a buffer every 100 um and the banks on the register tree) clocked
the registers 3.8 ns after the clock pin at the slow corner. The path to
``smp_ready`` shows why::

   0.278  clk (in)
   0.528  wire7977/X (sg13g2_buf_16)
   0.695  delaybuf_169_clk/X (sg13g2_buf_16)
   ...
   1.935  clkbuf_regs_0_clk/X (sg13g2_buf_16)
   ...
   3.783  u_input/smp_ready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -2.070 slack (VIOLATED)

Each stage of the tree cost about 0.1 ns, almost all of it in the buffer,
because the buffers stood 100 um apart on a wire that costs little. The tree
builder then balanced the ungated registers against the 202 clock gates'
subtrees with 180 delay buffers, twelve of them in a row ahead of the
register tree. The sample and report registers, which pin timing requires to
see their clock by 1.9 ns, were clocked at up to 3.97 ns.

Three changes followed. The buffers stand 300 um apart, which took about
0.5 ns off every path. The banks' clock pins are taken off the tree before it
is built, and the post-tree hook taps each street's own branch for them. The
109 registers on the sample and report ports, and the report output gate
above 64 of them, hang on a small tree of their own from a buffer beside the
clock pin, and are listed under ``[[timing.offset]]`` in the sign-off
configuration.

.. table:: Clock arrival at the slow corner, ns (scripts/clock_report.tcl)

   ==========================  ================  ================
   Group                       cts-1             cts-4
   ==========================  ================  ================
   registers, mean             3.83              3.12
   port registers, latest      3.97              1.49
   bank clock pins, mean       3.22              2.19
   bank lead, streets 0 to 3   0.67 to 0.88 [1]  1.85, 0.85, 0.77, 0.75
   ``tb_clk`` registers, mean  1.66              1.12
   ==========================  ================  ================

[1] In cts-1 the taps were already local, but street 3's tap net lay 1 mm
away and gave no lead at all. The hook now takes the lowest branch that
leaves the lead, has room for one more load under the fanout limit of 8 and
lies within 700 um of the street's centre.

Run cts-4 is the tree of the routed run. Street 0's lead of 1.85 ns is more
than the plan's 0.8 ns, because no branch within 700 um of that street
arrives between 1.4 and 2.3 ns. The larger lead costs only the SRAM input
setup, which has over 5 ns to spare. At the fast corner the leads are 0.26
to 0.92 ns.

The mean insertion of 3.1 ns stays well above the plan's 2 ns. It costs
nothing at the ports, which have their own tree, but the paths between the
port registers and the rest now see up to 2.5 ns of skew. Timing repair
after the tree met setup with 0.05 ns to spare at estimated parasitics and
added about 1,060 hold buffers, most of them on the bank inputs (review
finding R4) and behind the early port registers.
