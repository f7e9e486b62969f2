# Sikasso-ACQ

Sikasso-ACQ is the burst acquisition engine of the gateway receiver die, a
flat block (`acq`) in IHP SG13G2. It takes channelized samples on a 10-bit
valid/ready stream, correlates the first 1,024 chips of the beacon code at
every half-chip start time in eight lanes, forms eight Doppler bins with an
8-point DFT, sums their energies noncoherently in 16 two-port 512 x 32 SRAMs,
and sends one time-stamped 64-bit report for each detected burst to the
cancellation engine. The base revision is built for 115.2 MHz, and a later
timing ECO takes it to 120 MHz. The energy floor revision adds one register
to the 120 MHz revision in metal alone, on its spare cells.

![Layout: SRAM field with four streets in the north-east, logic in the west strip and south band, used spares in black](runs/layout_floor.png)

The picture shows the final database of the energy floor revision (trial
floor-6 on the build of run signoff-15): the 16 SRAMs (dark blue) in their
2 x 8 field, the street logic (orange) in the 128 um streets between each
facing pair, the detector (purple) and report queue (grey) in the west strip,
and the front end in the south band (lanes green, DFT pink, energy red,
window blue, code store cyan). The 71 spare clusters are drawn magenta, the
61 spares that the energy floor uses black, decap cells pale green and plain
filler grey. `runs/layout.png` shows release 1.2's base.

| Revision | Clock | Made by | Register 0x84 |
| --- | --- | --- | --- |
| base | 115.2 MHz | the flow, with the hold and pin ECO (release 1.2) | reserved: a write is ignored and does not restart |
| 120 MHz revision | 120 MHz | a timing ECO on the routed base (release 1.2) | reserved, as in the base |
| energy floor revision | 120 MHz | spare cells of the 120 MHz revision rewired in metal (release 1.3) | energy floor F: an unsaturated start time passes only if P(t) >= 16 F, and a write restarts the search |

## Status

Release 1.2 is commit fe9b844, and it is the released block. Run
signoff-15, a full `make signoff` from a clean clone with an empty home
folder, rebuilt both revisions with 71 spare clusters, decap cells placed by
region before detailed routing and hold repaired at its cause, and gave
SIGNOFF PASS on `signoff/acq.toml` and `signoff/acq_eco.toml`. On that build
`signoff run --release` passed on both at fe9b844, and `make handoff` passed
its Liberty and SDC checks (record "Release 1.2"). The final base holds 892
hold delay cells against 1,873 in release 1.1. The flow ran at commit
880988c and the ECOs at a91a090, the new freeze. Release 1.1 (commit
73ab348, run signoff-14), 1.0 (commit 0db006b) and 1.0.1 (commit 9cd23eb)
can be rebuilt from their commits. A rebuild is another layout of the same
netlist, not the same cells and wires, since the flow's clock tree step
stores its cells in a different order on each run. The table gives
signoff-15's figures unless a row names another run.

Release 1.3, the energy floor revision, is in progress. Its patch, model,
case, spare map and metal-only layout stage are committed. Trial floor-6 ran
`make eco-floor`'s stage at commit 44fef4d on signoff-15's 120 MHz database,
and `signoff run signoff/acq_floor.toml --record` on that build gave
SIGNOFF PASS (record "Release 1.3, the energy floor in metal"). Its
hand-off views, written by `make views` on that build, agree with the flat
timing within 2 ps and with the sign-off's port slacks, and the kit's extra DRC
rules found no marker in it (`make drc-extra`).

Run signoff-16, the first clean `make signoff` of all three revisions, showed
that the flow does not rebuild the base cell for cell: its clock tree step
stores the cells in another order on each run, and the hold repair and scan
order follow. The energy floor map named five nets of signoff-15's build, so
it now takes them by pin, and the stage checks each scan link (commit
4a50987, to which the run moved during its hold ECO). On that rebuilt base
the base revision passed sign-off, and the energy floor stage routed clean
but left three floor nets over the Metal4 antenna rule. The stage now routes
such nets again on widened guides below Metal5 and stops on any fault left
(commit ba560f8). Trial floor-7 ran `make signoff-floor` at ba560f8 on
signoff-16's build: one repair round cleared the three nets, all 16 own checks
passed, and the sign-off command passed 30 checks and failed only the
comparison with the record, which holds floor-6's figures from another
base (setup +0.059 ns, hold +0.035 ns at fast, 47.71 mW, no cell changed).
On signoff-15's database the
stage at ba560f8 writes floor-6's database bit for bit, since the first
route meets the rule there.

Run signoff-17 is the release run of release 1.3: `make signoff-base-120`
and then `make signoff-floor` on one clean clone at commit 56cb7dd with an
empty home folder, 210 and 71 minutes. It gave SIGNOFF PASS on
`signoff/acq.toml` (29 passed), `signoff/acq_eco.toml` (30 passed) and
`signoff/acq_floor.toml` (30 passed), and all 44 own checks passed. Its
energy floor revision has setup +0.058 ns at the slow corner, hold +0.034 ns
at fast, 47.70 mW and no cell added, resized or moved, on a base that is a
third layout of the same netlist (record "Release 1.3, the energy floor in
metal", section "The release run, signoff-17"). The release runs of the
command and the hand-off package on that build have not run, so release 1.2
stays the released block. The second table compares the energy floor revision with release
1.2's 120 MHz revision.

| Target | Specification | Base, 115.2 MHz | 120 MHz revision | Runs |
| --- | --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | 16 | bench workload |
| Setup, func | met at every corner | +0.202 ns at slow, TNS 0 | +0.071 ns at slow at 8.3333 ns, TNS 0 | signoff-15 |
| Hold, func | met at every corner | +0.128, +0.072, +0.044 ns at slow, typical, fast | +0.128, +0.072, +0.044 ns | signoff-15 |
| Setup, shift | 40 ns met | +1.690 ns at slow | +1.690 ns at slow | signoff-15 |
| Hold, shift | met | +0.128 ns at slow, +0.044 ns at fast | +0.128 ns at slow, +0.044 ns at fast | signoff-15 |
| Port registers' clock, slow | by 1.9 ns | 1.30 ns at the latest | 1.30 ns | clock reports, signoff-15 |
| Bank clock lead, slow | about 0.8 ns | 0.871, 1.007, 1.016, 0.897 ns by street, up to 0.17 ns more than release 1.1 | 0.870, 1.006, 1.015, 0.896 ns | clock reports, signoff-15 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst SRAM pin slew 0.424 ns of 0.595 ns, SRAM load 53.5 fF of 64 fF | met, the same worst pins | signoff-15 |
| Clock slew at the registers, typical | sign-off's 150 ps | 140 ps | 140 ps | signoff-15 |
| Port skew | 0.5 ns | 0.421 ns | 0.421 ns | signoff-15 |
| Starting utilization | 52% | 52.0% | frozen | place-3 |
| Outline | fixed at RTL freeze, at most 6,086,000 um2 | 1954.07 x 3114.515 um (6,085,980 um2), equal to release 1.0's with its pins, SRAMs and grid | the same, compared by `scripts/eco_count.py` | signoff-15 |
| Standard cells | about 30,000 placed (estimate) | 54,712 final, fill and decap aside, with 1,355 spare and tie cells | 54,712, 2 of them resized | signoff-15 |
| ECO share | at most 4% added, resized or moved | | 2 cells (0.004%) by `scripts/eco_count.py`, 0.005% by the command's formula | signoff-15 |
| Router violations, antennas | none | 0, 0 | 0, 0 | signoff-15 |
| LVS | clean | 10 of 10 items pass | 10 of 10 items pass | signoff-15 |
| DRC (KLayout decks) | clean | no marker from the main decks, decap cells in place; none from the extra rules either | no marker from the main decks or the extra rules | signoff-15, `make drc-extra` on its build |
| Static IR drop, slow | 3% per rail, base 2.85% | VDD 1.31 mV (0.12%), VSS 0.59 mV (0.05%), at 45.8 mW | VDD 1.37 mV (0.13%), VSS 0.61 mV (0.06%), at 47.7 mW | signoff-15 |
| Power, slow corner, workload | release 1.1 goal: at most 46.6 mW and 48.5 mW, 15% below release 1.0 | 45.78 mW (clock 7.92, sequential 16.78, combinational 13.06, SRAMs 8.02); release 1.1 45.98 mW | 47.67 mW (clock 8.25, sequential 17.47, combinational 13.60, SRAMs 8.35); release 1.1 47.88 mW | signoff-15, signoff-14 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | signoff-15 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | signoff-15 |
| Scan shift, four-state reset, floorplan, TopMetal2, feed points, spare clusters, frame | pass | pass on the final layout | pass, with the ECO count and the frozen outline, pins, SRAMs and grid | signoff-15 |
| Spare cells | every logic cell within 250 um of a cluster, 8 flops and 30 gates within 500 um | 71 clusters, farthest cell 230.3 um, fewest 8 flops and 30 gates | the same | signoff-15 |
| Decoupling, first-order droop | 10% of the supply in every region | south band 9.96%, west strip 9.83%, streets 11.76% to 12.26% (missed, see Open) | -- | signoff-15 |
| Hold delay cells | at most 1,000 on the final base | 892 (release 1.1 1,873) | -- | signoff-15 |

| Figure, energy floor revision | Target | Release 1.2, 120 MHz (signoff-15) | Energy floor revision (floor-6) |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the locked limits | SIGNOFF PASS `acq_eco` | SIGNOFF PASS `acq_floor`, 31 passed (signoff-17: 30 passed, lock not applicable, whose rows `runs/signoff.csv` now holds) |
| Setup, func, slow / typical / fast | met at 8.3333 ns | +0.071 / +1.797 / +2.102 ns | +0.068 / +1.782 / +2.093 ns |
| Hold, func, slow / typical / fast | met | +0.128 / +0.072 / +0.044 ns | +0.128 / +0.072 / +0.044 ns |
| Setup and hold, shift | met at 40 ns | +1.690 ns, +0.044 ns at fast | +1.683 ns, +0.044 ns at fast |
| Power, slow, workload | at most 48.5 mW | 47.67 mW | 47.72 mW |
| Cells added, resized, moved | none | -- | none (`eco_count` against the 120 MHz revision, and the goal `eco_cells` 0) |
| Base layers, pins, pin order, outline | equal to the 120 MHz revision's | -- | equal (`[frozen]` check) |
| Masks changed | metal and via only | -- | Metal1 to Metal5 and Via1 to Via4; none above Metal5 |
| Nets routed again | -- | -- | 131 by the stage, 72 neighbours reshaped by the router |
| Spares used | from the spare clusters | -- | 61 (8 flops, 53 gates) in 9 clusters of the south band and west strip |
| Equivalence | with the patched RTL's synthesis | with the frozen base | pass, functional mode with scan held off |
| Clock slew at the registers, typical; port skew | 150 ps; 0.5 ns | 140 ps; 0.421 ns | 140 ps; 0.421 ns |
| Port registers' clock, slow; bank lead | by 1.9 ns; about 0.8 ns | 1.30 ns; 0.870 to 1.016 ns | 1.30 ns; 0.870 to 1.016 ns |
| Static IR drop, VDD, slow | 3% | 1.37 mV | 1.37 mV |
| DRC, LVS, antennas, router | clean | clean | clean; no marker from the extra rules either (`make drc-extra` on floor-6) |
| Scan chains 0 to 6 | within one flop | 1,022 to 1,023 flops | 1,023 to 1,024 flops; scan shift, four-state, floorplan and frame checks pass |
| First-order droop | 10% in every region | south 9.96%, west 9.83%, streets 11.76% to 12.25% | south 9.97%, west 9.89%, streets 11.76% to 12.25% (streets missed) |
| Spare reach rule | 250 um, 8 flops and 30 gates within 500 um | met exactly | not met in the south band and west strip: 192 cells short of 8 flops (fewest 5), 473 short of 30 gates (fewest 18); the streets still meet it |

## Freeze

The RTL is frozen at commit 3206ac9, and the outline at 1954.07 x 3114.515 um.
The base revision of release 1.2 is frozen at commit a91a090, the last commit
that changed a script in `flow/` that the base reads, and the 120 MHz revision
starts from the final netlist and database of its variant `base_eco`. The
energy floor revision's stage, `flow/eco_floor.tcl`, and its patch and spare
map in `eco/floor/` came later and touch neither. The RTL in `rtl/` stays
frozen, and the energy floor revision reads a patched copy of it. The bases of release 1.1 and 1.0 were
frozen at commits 40f2ced and 2c17c84. The record "Project history", section
"Freeze", gives the core, the files and the paths.

## Closed and open

Closed:

* Specification, interface, design review and integration notes (`doc/`).
* Reference model with thirteen generated cases, frozen RTL and the self-checking testbench with twelve runs (specification, "Verification").
* Floorplan, placement, clock trees and routing without violation (records "Congestion at global route" and "First routed passes and sign-off").
* Hold and pin ECO on the routed database (record of that title).
* Pin timing of the functional ports in shift mode (record of that title).
* The base's sign-off from a clean clone, signoff-9 (record "Project history").
* The base read at 120 MHz before the freeze (record "The base layout read at 120 MHz").
* Review finding F2 at the seam between passes (design review, row F2).
* The 120 MHz timing ECO and the nets it routed again (record "Timing ECO at 120 MHz").
* Release 1.0 and its hand-off views (record "Release 1.0").
* Release 1.0.1, the hand-off package and readings (record "Release 1.0.1").
* Release 1.1, the clock tree for power (records "Clock tree for power" and "Release 1.1").
* Release 1.2: spare clusters, decap by region, hold repair at its cause, release runs and hand-off package (record "Release 1.2").
* Release 1.3's release run, signoff-17, with SIGNOFF PASS on the three configurations and all own checks passed (record "Release 1.3, the energy floor in metal", section "The release run, signoff-17").
* Release 1.3 so far: the energy floor as a patch with its model, case and bench run, the spare map and the checks that read it, the metal-only layout stage, the energy floor revision's sign-off on signoff-15's build, and the antenna repair of the floor's long nets on a rebuilt base (record "Release 1.3, the energy floor in metal", and design review row E6).

Open, with the reasons in full in the record "Project history", section "Open items":

* The kit's density rules are not run, since the block has no fill of its own and the chip fills it. The extra DRC rules run apart from sign-off (`make drc-extra`), since they take about two hours a revision.
* The streets' first-order droop is 11.8% to 12.3% of the supply against the 10% budget, since their free rows cannot hold enough decap. No dynamic drop analysis has run.
* Release 1.3's release runs (`signoff run --release` on the three configurations) and the hand-off with the energy floor revision, on signoff-17's build. Its sign-off runs did not compare the locked limits, since the clone's folder has none beside it, and the lock check passed when run alone.
* The flow does not rebuild a layout cell for cell, so a clean run's base layers are not release 1.2's. An energy floor for a chip that taped out release 1.2 must be made on signoff-15's own database, as trial floor-6 was.
* The spare clusters meet the reach rule exactly at the ends of the streets and at the south band's corners. In the energy floor revision, which uses 61 spares, the rule is not met in the south band and the west strip.
* The reference model's noise reports match the plan's figures only to within 20%, on no one seed exactly.
* 584 of the 892 hold delay cells could still go at zero margin, most of them on the chains into the SRAM data inputs, which the hold ECO keeps.
* Two mutants survive, lost resets that no legal stimulus at the ports can expose.
* 54,712 cells against the 30,000 estimate, since the 4-lane build is only 3.6% smaller and misses the throughput goal.

## Build and test

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with
NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench, coverage and mutants, the bench at 8.3333 ns, flow through global placement with the floorplan check, early sign-off |
| `make signoff` | the full sign-off of the three revisions from a clean build to GDS with every ECO, `signoff run` on `signoff/acq.toml`, `signoff/acq_eco.toml` and `signoff/acq_floor.toml`, each started as soon as its layout exists, and the project's own checks on every layout (`RECORD=1` renews `runs/signoff.csv`) |
| `make signoff-base-120`, then `make signoff-floor` | the same run in two calls on one build: the base and the 120 MHz revision first, then the energy floor revision, which checks first that make has nothing left to redo in the 120 MHz revision |
| `make layout` | synthesis to GDS in `build/flow`, then the hold and pin ECO into the variant `base_eco` and the 120 MHz timing ECO into `base_120` |
| `make floor-rtl`, `make floor-synth` | the energy floor patch applied to a copy of the RTL in `build/floor/rtl`, and its synthesis, which `signoff/acq_floor.toml` takes for equivalence |
| `make eco-floor` | the energy floor in metal on the 120 MHz revision's final database, into the variant `base_floor` |
| `make views` | the hand-off views of the three revisions, checked against the flat timing and the sign-off's port slacks; it needs the results of `make signoff` |
| `make handoff RUN=NAME` | the views, each revision's database, DEF, sign-off report, own checks and ECO count, and a SHA-256 manifest naming the commit and the run |
| `make drc-extra` | the command's DRC alone with the kit's extra rules on the final layouts (`DRC_EXTRA_CONFIGURATIONS` picks the configurations), about two hours a revision |
| `make readings` | the figures for the integration notes: test control settling, layer density, decoupling, and the nets routed again by the 120 MHz round and by the energy floor |

The design is flat, so its timing is the sign-off's own flat timing, and no
script of the project's adds another. `build/` holds every result and is not
committed.
