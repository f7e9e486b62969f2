Sikasso-ACQ design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Rows R1 to R9 are the faults found there.
Rows S1 to S3 come from a second review of the pass seam, saturated runs and
configuration changes. Rows P1 to P4 come from a reading of the plan for
release 1.2 (spare cells, decoupling and hold repair), and were fixed in the
plan before its implementation. Row N1 is the change of release 1.3, the energy
floor, and rows E1 to E4 come from a reading of the plan for that release,
which makes the change in metal alone on the 120 MHz revision. Rows E5 and E6
came from the first clean build of the three revisions. Each row names
the test or run that is planned to cover it. Results are recorded with the
runs, not here, except where a row says what a check was seen to do.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Label
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Shift 4, rank 3, scale 4.0, Doppler halfway between bins. At 4 times the burst energy the largest sum clips at 65,535 while the ranked bin reaches about 20,000, so the stronger burst fails the threshold. At t = 0 after a restart a tie goes to t = -1, which is never reported.
     - A saturated largest bin always passes. Start times before a restart count as zero. The specification gives a rule for the shift.
     - testbench runs saturate and edges
   * - R2
     - medium
     - A tag change right behind live sample 2,560 starts frame 0 back to back. The old frame's write-backs of start times 2,049 to 2,433 land on address 1 of groups 0 to 3 while the new frame reads start times -2,047 to -1,663 on the same banks and address.
     - The banks are addressed from a frame index that a restart never resets.
     - testbench runs tag_change, config and core_reset, with the same-address assertion on
   * - R3
     - medium
     - At the live rate, 64 cycles a sample, a gate that closes when the slots end holds the last segments for 48 cycles, so they meet the wrong read data. A gate on the read group blocks the write-data register, which serves the group read 4 cycles earlier.
     - Every enable comes from valid bits that travel with each segment. The write-data register opens for the group being written.
     - testbench run live_rate, in RTL and gate-level simulation
   * - R4
     - medium
     - B_DIN hold is 0.99 to 1.05 ns at the slow corner. With 5% OCV the 0.8 ns lead leaves 0.59 to 0.66 ns plus 0.345 ns clock to output against 1.10 ns, a slack of -0.04 to -0.16 ns on all 512 DIN pins.
     - One hold cell on each street-driven SRAM input, counted in the street area.
     - slow-corner hold report to B_DIN, A_ADDR and B_ADDR after clock tree synthesis, and the sign-off timing check
   * - R5
     - medium
     - With the SRAM clock branch at the root the farthest SRAM pin is 3.4 mm away, the registers see their clock at about 2.6 ns, and ``smp_ready`` arrives at 3.05 ns against 2.92 ns.
     - Each street taps its SRAM clock pins locally. The port registers see their clock by 1.9 ns, by the tree's mean or by an early tap with a written reason.
     - report to ``smp_ready`` at the slow corner after clock tree synthesis at 8.333 ns, and the sign-off port budgets
   * - R6
     - medium
     - At 16 lanes a cycle carries segments 15 and 14, so a street needs two read, add and write-back paths, and the slot-6 detection read meets an accumulation read.
     - The RTL supports 4 and 8 lanes. 16 lanes is added, with its own street paths, bus and detection slot, only if trial synthesis at 8 lanes gives fewer than 24,000 placed cells.
     - trial synthesis and placement at both ``LANES`` settings, recorded in the runs
   * - R7
     - medium
     - A live block of 32,768 samples with three replays. Each pass finishes only start times 0 to B - 2,048, so a burst at B - 1,000 is never searched, and an overlap leaves fewer than three full replays.
     - None in the engine. The specification states the coverage of a pass, the overlap and the replay count, two full replays at 32,768.
     - testbench run edges
   * - R8
     - low
     - The plan took 3% of 1.20 V (36 mV) instead of 32.4 mV at the slow corner. A base at 3% reads 3.13% once the 120 MHz revision raises the current by 4.2%.
     - The drop is checked at the slow corner against 32.4 mV, and the base is sized to 2.85%.
     - drop check at the slow corner on the base and on each ECO round
   * - R9
     - low
     - A scan port limit without modes puts 16 ns on ``scan_in`` in func at 8.681 ns, and scan flops check setup on their scan input, a slack of about -7.3 ns.
     - The scan budget binds only shift. The func SDC gives the scan ports 40% of the ``clk`` period.
     - func-mode timing check at the slow corner
   * - S1
     - high
     - With B = 10,000 the first pass finishes start times 0 to 7,952. The peak pick for 7,951 and 7,952 needs 7,953 and 7,954, which never finish. Zero neighbours report a burst twice, and discarding alone loses one.
     - Undecided start times are discarded at a restart. The canceller overlaps passes by 2,079 samples and accepts start times 16 and above from every later pass (row F2 gives the last change).
     - testbench run seam
   * - S2
     - medium
     - With shift 5 and amplitude 5 the sums at t - 1, t and t + 1 all saturate, and first-of-run reports t - 1, a bias that the canceller cannot correct.
     - A saturated run is reported at its middle, capped at 31 start times, and the lowest bin wins a tie.
     - testbench run saturate
   * - S3
     - medium
     - An energy shift change without a restart mixes weights 1 and 16 within the start times in flight and floods the canceller with false detections.
     - A write to the energy shift restarts the search.
     - testbench run config, case shift_change

   * - F1
     - low
     - The shift rule was said to leave a burst 6 dB above the expected level unclipped. At the rule's shift a centred burst of amplitude 1, 2 or 4 sums to exactly 32,768, so twice its energy already clips.
     - The specification states the real headroom, just under 3 dB.
     - model test of the shift rule
   * - F2
     - medium
     - A saturated run that touches the seam between passes is judged by neither pass in full. An isolated saturated start time at B - 2,049 is reported by both passes, and a run that ends exactly at B - 2,048 by neither.
     - None in the engine. The canceller overlaps passes by 2,079 samples, 31 more than before, and accepts start times 16 and above from every later pass and B - 2,064 and below from every pass that another follows. Every run of up to 31 start times then lies in the window of one pass that judges it in full, and is reported once at its middle. A longer run keeps at least one report at a seam, and the reports after the seam can lie up to 15 start times off those of one pass.
     - model test of every run length from 1 to 31, and 32, 40 and 62, at every offset across a seam; testbench runs seam and seam_runs
   * - F3
     - low
     - A register behind a stopped clock gate sees its asynchronous reset only on a falling reset edge in simulation. From a start of zeros the energy shift, rank and scale kept 0 instead of their reset values.
     - These three registers are ungated. The other gated registers reset to 0.
     - every testbench run starts from zeros, and min_resets from random values
   * - P1
     - medium
     - Spare scan flops with tied inputs are on no chain. The floorplan check then fails on scan enable pins that are not on ``scan_en`` and on flops that no chain holds, and the scan shift check on flops off every traced chain.
     - The spare flops' clock, data and scan pins are tied. Both checks name the ``spare_*`` flops with the reason and check that each one is tied, and still fail on a functional flop left off its chain.
     - floorplan and scan shift checks on both final layouts in ``make signoff``, each seen to fail on a functional flop cut out of its chain and on an untied spare
   * - P2
     - medium
     - About 1% of spare cells cannot put 8 flops and 30 gates within 250 um of every logic cell. A street is 128 um high, so only its own clusters reach it, and points 501 um apart along a street share no spare. 250 clocked spare flops would also take about 0.9 mW of clock power, above the 0.62 mW left under the power goal.
     - Every logic cell lies within 250 um of a cluster, and the clusters within 500 um of it hold 8 flops and 30 gates. The count is derived from that rule, and the spare flops' clocks are tied.
     - ``scripts/spare_cells.py`` on both final layouts in ``make signoff``, seen to fail with one cluster left out
   * - P3
     - medium
     - A smaller hold margin alone leaves about 1,300 delay cells, since most of them sit on scan links from early clock branches into gated ones. The delay cell count also stopped on a spare delay cell's open output.
     - The chains are ordered by clock branch after the tree. The margin is small everywhere but at the SRAM data inputs, and the hold ECO removes the delay cells that the extracted layout does not need. The count skips the spares.
     - delay cell count and hold at every corner and mode in the clean sign-off
   * - P4
     - medium
     - A droop estimate over the south band, the west strip and the streets alone leaves out the SRAMs, which draw 64.5 pC a cycle, 17.5% of the block's charge. Every region could read within budget while that charge has no decap against it.
     - Each SRAM's charge counts in the street that it faces.
     - ``scripts/droop_estimate.py`` table by region on both final layouts in ``make signoff``
   * - N1
     - medium
     - Shift 8, set for strong bursts, with the reset rank 3 and scale 4.0, over noise alone of 0.5 LSB rms. Most bin sums are 0, so R(t) is 0, any P(t) of 1 or more passes, and the peak pick reports 153 local peaks of energy below 16 in 4,001 start times, about 68,800 a second at 1.8 Msps. Each takes a report queue entry, which can hold back the sample stream, and a demodulation attempt in the canceller.
     - The energy floor revision adds register 0x84, the energy floor F, reset 0. An unsaturated start time passes only if P(t) >= 16 F as well. A write to 0x84 restarts the search, so the detector reads the register directly. In the base and the 120 MHz revision 0x84 stays reserved.
     - model tests of the floor and of the engine with the floor, ``model/noise_reports.py`` over noise alone, and the case floor in testbench run config_floor
   * - E1
     - medium
     - The bench allows twelve runs, and run config already loads two cases, config and shift_change. A run of its own for the floor case would be the thirteenth, and an extra bench counts neither at a release nor in gate simulation.
     - The bench file alone gains one run name, config_floor, which loads the cases config, shift_change and floor. It replaces ``+test=config`` in the energy floor revision's design file only.
     - testbench run config_floor, seen to fail on release 1.2's RTL with 10 errors, the first a noise report at energy 18 at start time 1,687, which the floor removes, and to pass on the patched RTL, with all twelve runs in 29 s
   * - E2
     - high
     - The floorplan, scan shift and spare checks require every spare flop's pins on tie cells and trace chains through functional flops only, so a used spare fails all three. Release 1.2 meets the spare reach rule with no slack, so the rule cannot stay met once spares are used.
     - A committed spare map, ``eco/floor/spare_map.tsv``, which all three checks read. Used spares are checked as functional cells and unused ones as tied. The reach left after the change is reported as its cost and not counted as met.
     - each of the three checks on the patched layout, each seen to fail once on a used spare left off its chain or with a pin still tied
   * - E3
     - medium
     - The floorplan check holds chains 0 to 6 within one flop of each other. Chains 0 to 5 held 1,022 flops each and chain 6 held 1,023, so eight new flops in one link break it.
     - The eight flops go on links of chains 0 to 5 near their clusters, two each on chains 1 and 2 and one each on chains 0, 3, 4 and 5. Chains 0 to 6 then hold 1,023 or 1,024 flops.
     - floorplan and scan shift checks on the patched layout
   * - E4
     - medium
     - Release 1.2's clean sign-off of two revisions took about 290 minutes. A third revision in series takes a clean sign-off to about 370 to 410 minutes, past the six hours that a release run is allowed.
     - A budget of stage times from the last clean run's logs. Each revision's sign-off starts as soon as its layout exists, and waste is cut. If that is not enough, the sign-off is split into two whole runs at one commit on one build.
     - the record of the release run, with its stage times
   * - E5
     - high
     - The spare map was written on one build's 120 MHz database and named five data nets behind hold delay cells, such as ``net9718``. The flow's clock tree step stored its cells in another order in each build, since the order followed the build's paths and environment, so the hold repair numbered its cells anew. On a clean rebuild three of the five nets do not exist and one is another hold net, on ``head_payload[2]``. A rebuilt base also has other base layers than the taped-out one.
     - The map takes those inputs from the register pins that they feed, written ``@cell/pin``, and the stage stops if a moved scan input's old net does not keep exactly one scan input. A change for silicon starts from the taped-out build's own database.
     - the energy floor stage on run signoff-16's rebuilt base, and the scan link check, seen to fail on a map with one link moved
   * - E6
     - high
     - On a rebuilt base the router hops over a blocked Metal4 track through Metal5 near the driver of a long floor net. The 570 um Metal4 run and its far gates then lack the driver's diffusion while Metal4 is made, and ``floor[0]``, ``floor[2]`` and ``floor[4]`` break the rule at ratios up to 586 against 200. No diode can be added, and jumpers on the global route did not reach the wires. The stage only printed the faults and wrote the GDS.
     - The stage routes such a net again on its guides widened by one gcell, copied to Metal2 and Metal3 and kept out of Metal5, then by two gcells, and stops on any fault left.
     - a repair round on signoff-16's patched database, and ``make signoff-floor`` on that build

The testbench runs stalls, tb_reset and min_resets cover the report queue, the
time base crossing and the reset lengths, which no finding touched. The first
review also worked through the slot order and addressing, the value ranges,
the record, the outline and macro field, the pin counts and the other port
budgets, and found them sound.
