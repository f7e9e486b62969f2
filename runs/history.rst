Project history
===============

This record keeps the history of the closed items that the README lists in
one line each, and the full reasons for the items that stay open. The records
named in each section hold the runs and figures.

Releases
--------

.. table:: Releases

   =======  ========  ==========================  ================
   Release  Commit    Sign-off run                Record
   =======  ========  ==========================  ================
   1.0      0db006b   signoff-12                  "Release 1.0"
   1.0.1    9cd23eb   signoff-12, no new run      "Release 1.0.1"
   1.1      73ab348   signoff-14                  "Release 1.1"
   =======  ========  ==========================  ================

Release 1.0 was built and signed off by a clean ``make signoff`` of both
revisions (signoff-12), and ``signoff run --release`` passed on both
configurations. Its hand-off views
come from ``make views``. Each corner's Liberty was checked against the flat
timing, 48 of 48 figures within 2 ps on the release build, and the abstract
LEF carries each signal pin's antenna values.

Release 1.0.1 adds the hand-off package (``make handoff``). Each mode's SDC is
written at each corner from the final layout and sources nothing, and it is
timed again in plain ``sta`` against the sign-off's slack of every sample,
report and scan port. The netlist keeps its 245 antenna diodes, which the
SPEF names. Each revision's folder holds its database, DEF, sign-off report
and log, own checks, ECO count and a SHA-256 manifest. ``make readings``
gives the settling time of ``scan_en`` and ``test_mode``, the block's layer
density for the chip's fill and its decoupling figures, which the
integration notes quote.

Release 1.1 is a new implementation of release 1.0's frozen netlist with a
clock tree built for power, on the same outline, pins, SRAM places and supply
grid. The tree builder had put the kit's largest buffer everywhere. The zone
and gated trees now use small buffers, sized up by the registers below them
and stepped up where a register's clock pin is slow. The small clock gates
drive their registers through one buffer, and the banks hang on the trunk.
Power fell from 54.80 to 45.98 mW in the base and from 57.06 to 47.88 mW at
120 MHz, within the goals of 46.6 and 48.5 mW, which is 16% less in both
revisions (record "Clock tree for power").

Run signoff-14 is a full ``make signoff`` from a clean clone with an empty
home folder. It rebuilt both layouts and gave SIGNOFF PASS on
``signoff/acq.toml`` and ``signoff/acq_eco.toml``, and the project's own
checks passed on both layouts, 21 of 21. Among them is the comparison of the
base's outline, pins, SRAMs and grid with release 1.0's. The 120 MHz ECO
resized 2 cells. The release runs passed on both configurations, and
``make handoff`` ran on the same build (record "Release 1.1").

Freeze
------

The RTL is frozen at commit 3206ac9, the last commit that changed ``rtl/``.
The die outline is fixed at 1954.07 x 3114.515 um (1.59:1, 6.09 mm2), with a
core from 10.08, 11.34 to 1944.0, 3103.38 um, the outline that 52% starting
utilization gave. ``flow/config.mk`` sets it as ``DIE_AREA`` and
``CORE_AREA``.

The base revision of release 1.1 is frozen at commit 40f2ced, the last commit
that changed ``flow/``, and run signoff-14 signed it off. Its RTL,
constraints (``constraints/acq_func.sdc``, ``constraints/acq_shift.sdc``) and
flow scripts (``flow/``, apart from ``flow/eco_120.tcl``) build the base
database. Against release 1.0 it changes only the clock tree scripts
(``flow/cts_pre.tcl``, ``flow/cts_post.tcl``, ``flow/config.mk``) and the
guard of the hold and pin ECO (``flow/eco.tcl``).

``make layout`` rebuilds the base into the variant ``base_eco``, and the
120 MHz revision starts from its final netlist and database.

* ``build/flow/results/ihp-sg13g2/acq/base_eco/6_final.v``
* ``build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb``

The base of release 1.0 was frozen at commit 2c17c84 and is rebuilt from
commit 0db006b.

Base layout
-----------

The constraints of both modes, the floorplan with placement regions, the
power grid, scan replacement and stitching, placement with two-corner repair,
the clock trees with their zone taps, and global and detailed routing closed
without violation (records "Congestion at global route" and "First routed
passes and sign-off").

The hold and pin ECO runs on the routed database (``flow/eco_budget.tcl``,
``flow/eco.tcl``), and ``make layout`` runs it after the flow. It adds delay
cells for shift-mode hold at the 8 scan inputs, buffers the SRAM pins and the
flop outputs near their limits, and clocks one early scan chain end later
(record "Hold and pin ECO on the routed database").

The locked limits now time the sample and report ports at the clock pin in
shift mode too. That closed the last failure of the base without delay cells
(record "Pin timing of the functional ports in shift mode").

The base's sign-off gave SIGNOFF PASS in signoff-9 with ``signoff/pending``
empty, and the project's own checks passed on the final layout. Each own
check was seen to fail on a broken input.

120 MHz revision
----------------

Before the freeze, the base read at 120 MHz had 2 failing endpoints with 54
cells on their worst paths, so the base needed no change (record "The base
layout read at 120 MHz").

The timing ECO runs on the frozen base (``flow/eco_120.tcl``, variant
``base_120``). In release 1.0 one round of sizing resized 7 cells and moved 3
of them, 0.013% of the base's cells against the 4% allowed, and the command
proved the result equivalent to the frozen netlist. The command counted 339
nets as routed again in that round. They are 18 nets that the script
rerouted, 168 neighbours that the detailed router reshaped, and 153 clock
nets whose wires carry their rule on more segments. Only 22 of them changed
because of the round (record "Timing ECO at 120 MHz").

Review finding F2
-----------------

The canceller overlaps passes by 2,079 samples and accepts start times 16 and
above from every later pass and B - 2,064 and below from every pass that
another follows. Every saturated run of up to 31 start times is then
reported exactly once at its middle. The model tests place every run length
at every offset across a seam, and the bench run ``seam_runs`` runs eight of
those placements on the RTL (design review, row F2).

Open items
----------

None of these items is a requirement of the specification. They are known
limits of the verification, of the layout and of the estimate.

DRC in sign-off runs the kit's main decks (front end, back end, wells)
without its extra rules, which ``[decks] extra_rules = false`` in
``signoff/acq.common.toml`` leaves out, as a release run of a block of this
size does. Two tiles of the extra rules ran for over 100 minutes without a
result on route-3 (record "First routed passes and sign-off"). Since release
1.2, ``make drc-extra`` runs the command's DRC with them apart from sign-off,
and on both revisions of release 1.2 it found no marker (record "Release 1.2"). The density
rules are not run, since
the block has no metal fill of its own. The chip's fill covers the block and
meets them at chip level, and the integration notes, section "Fill and
density", give the block's own density on each layer.

Release 1.2 places decap cells by region before detailed routing, and the
hold ECO removes the surplus delay cells on the extracted base (record
"Release 1.2"). The four streets' first-order droop stays at 11.8% to 12.3%
of the supply against the budget of 10%, because each street's free rows
cannot hold the decap that its charge needs. No dynamic drop analysis with
the workload's activity and the chip's package has been run.

Release 1.2 also adds 71 spare clusters. The fewest spares within 500 um of
a logic cell meet the rule exactly, 8 flops at the east end of street 0 and
30 gates at the south band's south-east corner, so a change that uses a spare
there leaves the cells nearby short of the rule.

The energy floor revision of release 1.3 uses 61 spares in nine clusters of
the south band and the west strip (record "Release 1.3, the energy floor in
metal"). Every logic cell there still has a cluster with unused spares within
250 um, but 192 logic cells have fewer than 8 spare flops within 500 um and
473 fewer than 30 spare gates, so the reach rule is not met in those two
regions of that revision. The streets still meet it.

Release 1.3 is commit 2e4e320. The energy floor revision passed sign-off
in trial floor-6 on release 1.2's build and in the release run signoff-17.
Run signoff-16, a first clean build, showed that the flow's clock tree step
stores its cells in another order in each build, so a rebuild is another
layout with other base layers, and an energy floor for silicon with release
1.2's base layers must be made on signoff-15's database. On signoff-16's
base the energy floor's nets ``floor[0]``, ``floor[2]`` and ``floor[4]``
broke the Metal4 antenna rule after two rounds of jumpers. The stage now
routes such nets again on widened guides below Metal5, which cleared them in
trial floor-7 on that build. The release run, signoff-17, made ``make
signoff-base-120`` and then ``make signoff-floor`` on one clean clone at
commit 56cb7dd in 210 and 71 minutes, with SIGNOFF PASS on all three
configurations and all 44 own checks passed. At 2e4e320 on the same build,
``signoff run --release`` passed on the three configurations and ``make
handoff`` packaged the three revisions with its Liberty and SDC checks
passed. The repair round rests on the router finding room below Metal5, and
a build where it does not would stop the stage after two rounds.

A clean ``make signoff`` at commit f8ecf52 on two other machines failed on
one flop output over its capacitance limit in all three revisions and on two
record items, the excepted endpoints and the 120 MHz ECO's cell share. The
clock tree step's cell order was found to follow the paths and environment
of the run, not chance, so each build at another path made another layout,
and the excepted endpoints count the antenna diodes that routing puts on the
reset nets. Since commit fbb1289 every layout goal runs from fixed paths in a
clean environment, and two clones then gave the same clock tree database
and the same detailed routing log through the first route. The hold ECO now
extracts its routed layout in a second session and buffers any output still
over 85% of its limit. Run signoff-18, ``make signoff`` with ``RECORD=1`` on
a clean clone at commit 07377e6, gave SIGNOFF PASS on the three
configurations, passed its 43 own checks, and wrote figures equal to
signoff-17's in every row (record "Repeatable builds and loads after the ECO
route").

The reference model's noise reports agree with the plan's figures to within
20% on other seeds, but no seed reproduced them exactly.

Over seeds 1 to 2,000 the noise model gives reports at shift 6 that seeds 1
to 8 do not show. At 0.5 LSB rms they need F = 4, and at 0.8 LSB rms a seed
gives at most one, of energy up to 115, which passes F = 4. The floor advice
rests on the model's noise, not on a measured channel. The record "Release
1.3, the energy floor in metal" gives the run.

Two mutants survive, lost resets on ``u_detect.threshold_valid`` and
``g_street[0].u_street.access_valid``. No legal stimulus at the ports tells
them from the design. Each bit is loaded from a register that ``rst_n``
clears at the assertion (``product_valid`` and ``request_valid``), so it is 0
after the first ``clk`` edge within a reset. The interface specification
requires the clock to run during a reset, which lasts at least 4 ``clk``
cycles, and the reset synchronizer holds the internal reset for at least 5
edges (4 in test mode, where the reset comes straight from the pin). Every
register that the two bits feed has an asynchronous reset and is held in
reset over those edges. These are ``decision_valid``, ``decision_report``,
the history registers behind the gate that ``threshold_valid`` enables, and
``capture_valid``. After the shortest legal reset the mutant's state
therefore equals the design's. Only a reset with the clock stopped would tell
them apart, and the interface specification does not allow one.

The final count of standard cells is far above the 30,000 estimate. The
4-lane build is only 3.6% smaller and misses the throughput goal, so 8 lanes
are kept (record "Sizing at first synthesis").
