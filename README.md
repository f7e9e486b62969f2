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

The picture shows the final database of the energy floor revision of release
1.3 (run signoff-17): the 16 SRAMs (dark blue) in their 2 x 8 field, the
street logic (orange) in the 128 um streets between each facing pair, the
detector (purple) and report queue (grey) in the west strip, and the front
end in the south band (lanes green, DFT pink, energy red, window blue, code
store cyan). The 71 spare clusters are drawn magenta, the 61 spares that the
energy floor uses black, decap cells pale green and plain filler grey.
`runs/layout.png` shows the base of the same build. `scripts/layout_png.py`
draws both from the final databases, given the spare map for the first.

| Revision | Clock | Made by | Register 0x84 |
| --- | --- | --- | --- |
| base | 115.2 MHz | the flow, with the hold and pin ECO (release 1.2) | reserved: a write is ignored and does not restart |
| 120 MHz revision | 120 MHz | a timing ECO on the routed base (release 1.2) | reserved, as in the base |
| energy floor revision | 120 MHz | spare cells of the 120 MHz revision rewired in metal (release 1.3) | energy floor F: an unsaturated start time passes only if P(t) >= 16 F, and a write restarts the search |

## Status

Release 1.3 is commit 2e4e320, and it is the released block. Run signoff-17
is its release run: `make signoff-base-120` and then `make signoff-floor` on
one clean clone at commit 56cb7dd with an empty home folder, 210 and 71
minutes. It gave SIGNOFF PASS on `signoff/acq.toml`, `signoff/acq_eco.toml`
and `signoff/acq_floor.toml`, and all 44 own checks passed. The clone then
moved to 2e4e320, which adds only records and the rows that the run
wrote, and `signoff run --release` passed on all three configurations.
`make handoff RUN=signoff-17` packaged the three revisions, and their views
agree with the flat timing within 2 ps and with the sign-off's port slacks
within 0.0000 ns (record "Release 1.3,
the energy floor in metal", sections "The release run, signoff-17" and
"Release runs and hand-off").

The energy floor revision adds register 0x84 to the 120 MHz revision by
rewiring 61 spare cells in metal alone. No cell is added, resized or moved,
and the base layers, pins and outline equal the 120 MHz revision's. The
second table compares it with release 1.2's 120 MHz revision.

Signoff-17's base is a third layout of release 1.2's netlist. Up to release
1.3 the flow ran from the caller's folder and shell, and the clock tree
step's cell order followed the paths and variables that it saw, so each of
signoff-15, signoff-16 and signoff-17 made another layout, and the hold
repair and scan order followed. Release 1.3's three revisions therefore share
base layers with each other and not with release 1.2. Signoff-18, built from
fixed paths, repeated every recorded figure of signoff-17, but its databases
were not compared with signoff-17's, which are not kept. An energy floor for a chip that taped out release 1.2's base
layers must be made by the same stage on signoff-15's own database, as trial
floor-6 was, and the second table gives that trial's figures too. Release
1.2 (commit fe9b844, run signoff-15), 1.1 (commit 73ab348, run signoff-14),
1.0 (commit 0db006b) and 1.0.1 (commit 9cd23eb) can be rebuilt from their
commits in the same sense. The first table gives signoff-17's figures unless
a row names another run.

A clean `make signoff` at commit f8ecf52 on other machines made another
layout, which failed on one flop output at 318.6 fF of 300 fF and on two
record items. Every layout goal now runs from fixed paths in a clean
environment (`scripts/fixed_paths.sh`). The hold ECO now extracts its routed
layout in a second session and buffers any output still over 85% of its
capacitance limit. Run signoff-18 is `make signoff` with `RECORD=1` on a
clean clone at commit 07377e6 with an empty home folder, 220 minutes from
the hold ECO on. It gave SIGNOFF PASS on the three configurations with no
pin over its capacitance limit, and all 43 own checks passed. Every figure
that it wrote to `runs/signoff.csv` equals signoff-17's, 14,564 excepted
endpoints and a 120 MHz ECO share of 0.0091414% among them, so the file did
not change (record "Repeatable builds and loads after the ECO route").

| Target | Specification | Base, 115.2 MHz | 120 MHz revision | Runs |
| --- | --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | 16 | bench workload |
| Setup, func | met at every corner | +0.161 ns at slow, TNS 0 | +0.058 ns at slow at 8.3333 ns, TNS 0 | signoff-17 |
| Hold, func | met at every corner | +0.111, +0.059, +0.034 ns at slow, typical, fast | +0.111, +0.059, +0.034 ns | signoff-17 |
| Setup, shift | 40 ns met | +1.597 ns at slow | +1.597 ns at slow | signoff-17 |
| Hold, shift | met | +0.111 ns at slow, +0.034 ns at fast | +0.111 ns at slow, +0.034 ns at fast | signoff-17 |
| Port registers' clock, slow | by 1.9 ns | 1.286 ns at the latest | 1.285 ns | clock reports, signoff-17 |
| Bank clock lead, slow | about 0.8 ns | 0.871, 0.986, 0.987, 0.893 ns by street, up to 0.14 ns more than release 1.1 | 0.871, 0.985, 0.987, 0.893 ns | clock reports, signoff-17 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst SRAM pin slew 0.420 ns of 0.595 ns, SRAM load 50.9 fF of 64 fF | met, the same worst pins | signoff-17 |
| Clock slew at the registers, typical | sign-off's 150 ps | 135 ps | 135 ps | signoff-17 |
| Port skew | 0.5 ns | 0.428 ns | 0.428 ns | signoff-17 |
| Starting utilization | 52% | 52.0% | frozen | place-3 |
| Outline | fixed at RTL freeze, at most 6,086,000 um2 | 1954.07 x 3114.515 um (6,085,980 um2), equal to release 1.0's with its pins, SRAMs and grid | the same, compared by `scripts/eco_count.py` | signoff-17 |
| Standard cells | about 30,000 placed (estimate) | 54,696 final, fill and decap aside, with 1,355 spare and tie cells | 54,696, 4 of them resized and 1 moved | signoff-17 |
| ECO share | at most 4% added, resized or moved | | 5 cells (0.01%) by `scripts/eco_count.py`, 0.009% by the command's formula | signoff-17 |
| Router violations, antennas | none | 0, 0 | 0, 0 | signoff-17 |
| LVS | clean | 10 of 10 items pass | 10 of 10 items pass | signoff-17 |
| DRC (KLayout decks) | clean | no marker from the main decks, decap cells in place | no marker from the main decks | signoff-17; the extra rules found none on signoff-15's build (`make drc-extra`) |
| Static IR drop, slow | 3% per rail, base 2.85% | VDD 1.23 mV (0.11%), VSS 0.59 mV (0.05%), at 45.8 mW | VDD 1.28 mV (0.12%), VSS 0.61 mV (0.06%), at 47.6 mW | signoff-17 |
| Power, slow corner, workload | release 1.1 goal: at most 46.6 mW and 48.5 mW, 15% below release 1.0 | 45.75 mW (clock 7.93, sequential 16.77, combinational 13.04, SRAMs 8.02); release 1.1 45.98 mW | 47.65 mW (clock 8.26, sequential 17.47, combinational 13.58, SRAMs 8.35); release 1.1 47.88 mW | signoff-17, signoff-14 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | signoff-17 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | signoff-17 |
| Scan shift, four-state reset, floorplan, TopMetal2, feed points, spare clusters, frame | pass | pass on the final layout | pass, with the ECO count and the frozen outline, pins, SRAMs and grid | signoff-17 |
| Spare cells | every logic cell within 250 um of a cluster, 8 flops and 30 gates within 500 um | 71 clusters, farthest cell 230.3 um, fewest 8 flops and 30 gates | the same | signoff-17 |
| Decoupling, first-order droop | 10% of the supply in every region | south band 9.95%, west strip 9.85%, streets 11.77% to 12.26% (missed, see Open) | south band 9.95%, west strip 9.84%, streets 11.76% to 12.26% | signoff-17 |
| Hold delay cells | at most 1,000 on the final base | 891 (release 1.1 1,873) | -- | signoff-17 |

| Figure, energy floor revision | Target | Release 1.2, 120 MHz (signoff-15) | Energy floor on release 1.2's build (floor-6) | Energy floor revision, release 1.3 (signoff-17) |
| --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS with the locked limits | SIGNOFF PASS `acq_eco` | SIGNOFF PASS `acq_floor`, 31 passed | SIGNOFF PASS `acq_floor`, 30 passed with `RECORD=1` and 31 with `--release`; the lock check, not applicable in the clone, passed alone |
| Setup, func, slow / typical / fast | met at 8.3333 ns | +0.071 / +1.797 / +2.102 ns | +0.068 / +1.782 / +2.093 ns | +0.058 / +1.779 / +2.084 ns |
| Hold, func, slow / typical / fast | met | +0.128 / +0.072 / +0.044 ns | +0.128 / +0.072 / +0.044 ns | +0.110 / +0.059 / +0.034 ns |
| Setup and hold, shift | met at 40 ns | +1.690 ns, +0.044 ns at fast | +1.683 ns, +0.044 ns at fast | +1.565 ns, +0.034 ns at fast |
| Power, slow, workload | at most 48.5 mW | 47.67 mW | 47.72 mW | 47.70 mW |
| Cells added, resized, moved | none | -- | none | none (`eco_count` against the 120 MHz revision, and the goal `eco_cells` 0); the 8 tie cells left with no load stay in place |
| Base layers, pins, pin order, outline | equal to the 120 MHz revision's | -- | equal (`[frozen]` check) | equal (`[frozen]` check) |
| Masks changed | metal and via only | -- | Metal1 to Metal5 and Via1 to Via4 | Metal1 to Metal5 and Via1 to Via4; none above Metal5, supply nets unchanged |
| Nets routed again | -- | -- | 131 by the stage, 72 neighbours reshaped | 131 by the stage, 8 tie nets removed, 60 neighbours reshaped |
| Spares used | from the spare clusters | -- | 61 (8 flops, 53 gates) in 9 clusters | 61 (8 flops, 53 gates) in 9 clusters: south band 4 flops and 15 gates, west strip 4 flops and 38 gates |
| Equivalence | with the patched RTL's synthesis | with the frozen base | pass, functional mode with scan held off | pass, functional mode with scan held off |
| Clock slew at the registers, typical; port skew | 150 ps; 0.5 ns | 140 ps; 0.421 ns | 140 ps; 0.421 ns | 136 ps; 0.428 ns |
| Port registers' clock, slow; bank lead | by 1.9 ns; about 0.8 ns | 1.30 ns; 0.870 to 1.016 ns | 1.30 ns; 0.870 to 1.016 ns | 1.303 ns; 0.871 to 0.987 ns |
| Static IR drop, VDD, slow | 3% | 1.37 mV | 1.37 mV | 1.28 mV |
| DRC, LVS, antennas, router | clean | clean | clean; no marker from the extra rules either (`make drc-extra`) | clean; one antenna fault of the first route cleared by one repair round; extra rules not run |
| Scan chains 0 to 6 | within one flop | 1,022 to 1,023 flops | 1,023 to 1,024 flops | 1,023 to 1,024 flops; scan shift (7,219 flops in 2,112 cycles), four-state, floorplan and frame checks pass |
| First-order droop | 10% in every region | south 9.96%, west 9.83%, streets 11.76% to 12.25% | south 9.97%, west 9.89%, streets 11.76% to 12.25% | south 9.96%, west 9.91%, streets 11.76% to 12.26% (streets missed) |
| Spare reach rule | 250 um, 8 flops and 30 gates within 500 um | met exactly | not met in the south band and west strip: 192 cells short of 8 flops (fewest 5), 473 short of 30 gates (fewest 18) | not met, the same: 192 cells short of 8 flops (fewest 5), 473 short of 30 gates (fewest 18); the streets still meet it |
| Spares left | -- | 1,001 spares | south 86 flops and 285 gates, west 38 and 151, streets 80 and 300 | the same |

## Freeze

The RTL is frozen at commit 3206ac9, and the outline at 1954.07 x 3114.515 um.
The base revision of release 1.2 is frozen at commit a91a090, the last commit
that changed a script in `flow/` that the base reads, and the 120 MHz revision
starts from the final netlist and database of its variant `base_eco`. The
energy floor revision's stage, `flow/eco_floor.tcl`, and its patch and spare
map in `eco/floor/` came later and touch neither. The RTL in `rtl/` stays
frozen, and the energy floor revision reads a patched copy of it. Release
1.3 builds its base from the same frozen files, so its base and 120 MHz
revision have release 1.2's function on a new layout. The bases of release
1.1 and 1.0 were frozen at commits 40f2ced and 2c17c84. The record "Project history", section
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
* Release 1.3, the energy floor in metal on the 120 MHz revision's spare cells: the patch with its model, case and bench run, the spare map and the checks that read it, the metal-only layout stage with its antenna repair, the release run signoff-17 with SIGNOFF PASS on the three configurations and 44 own checks passed, the release runs and the hand-off package of the three revisions (record "Release 1.3, the energy floor in metal", and design review rows N1 and E1 to E6).
* The energy floor patch applied without fuzz and the bench on the patched RTL in CI on every landing (record "Release 1.3, the energy floor in metal", section "The patch and the bench").
* Layout builds from fixed paths, the hold ECO's load check on its routed wires, and run signoff-18 with SIGNOFF PASS on the three configurations and figures equal to the record (record "Repeatable builds and loads after the ECO route").

Open, with the reasons in full in the record "Project history", section "Open items":

* The kit's density rules are not run, since the block has no fill of its own and the chip fills it. The extra DRC rules run apart from sign-off (`make drc-extra`), since they take about two hours a revision. They found no marker on release 1.2's build and on floor-6, and have not run on release 1.3's build.
* The streets' first-order droop is 11.8% to 12.3% of the supply against the 10% budget, since their free rows cannot hold enough decap. No dynamic drop analysis has run.
* Release 1.3's sign-off and release runs did not compare the locked limits, since the clone's folder has none beside it. The lock check passed when run alone in the working checkout.
* The final databases of two clones built from fixed paths have not been compared, so the flow is shown to repeat through global routing and in signoff-18's recorded figures, not cell for cell to the end. `signoff run --release` and `make handoff` have not run on signoff-18's build. The hold ECO's second round has buffered, routed and stopped with its error only on a probe that lowered its limit to 80%.
* Builds up to release 1.3 cannot be repeated cell for cell, so a clean run's base layers are not release 1.2's or 1.3's. An energy floor for a chip that taped out release 1.2 must be made on signoff-15's own database, as trial floor-6 was.
* The energy floor revision, which uses 61 spares, does not meet the spare reach rule in the south band and the west strip: 192 logic cells have fewer than 8 spare flops within 500 um (fewest 5) and 473 fewer than 30 spare gates (fewest 18). This is the cost of the change and is not counted as met. In the base and the 120 MHz revision the rule is met exactly at the ends of the streets and at the south band's corners.
* The energy floor's antenna repair relies on the router finding room below Metal5 for the long floor nets. On a build where it does not, the stage stops after two rounds.
* The reference model's noise reports match the plan's figures only to within 20%, on no one seed exactly.
* F = 4 does not remove every report over noise alone in the reference model. Over seeds 1 to 2,000 at 0.8 LSB rms and shift 6, a seed gives at most one report, of energy up to 115, which passes F = 4. The floor advice rests on the model's noise, not on a measured channel. The integration notes, section Energy floor, give the tables.
* In release 1.2, 584 of the 892 hold delay cells could still go at zero margin, most of them on the chains into the SRAM data inputs, which the hold ECO keeps. Release 1.3's base holds 891, and how many of them could go has not been measured.
* Two mutants survive, lost resets that no legal stimulus at the ports can expose.
* 54,696 cells against the 30,000 estimate, since the 4-lane build is only 3.6% smaller and misses the throughput goal.

## Build and test

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3 with
NumPy, and `unshare` from util-linux. The layout goals (`make synth` to
`make finish`, `place-check`, `layout`, `eco`, `eco-120`, `floor-synth` and
`eco-floor`) run through `scripts/fixed_paths.sh`, which mounts the checkout
at `/tmp/sikasso-acq/source` and the build folder at `/tmp/sikasso-acq/build`
in a private mount namespace. It needs root or user namespaces. It passes
on `LANES` and `NUM_CORES` from the make command line and drops every other
variable of the caller, since the environment changes the layout.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench, coverage and mutants, the bench at 8.3333 ns, the energy floor patch applied without fuzz and the bench on the patched RTL, flow through global placement with the floorplan check, early sign-off |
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
