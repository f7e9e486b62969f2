# Sikasso-ACQ

Sikasso-ACQ is the burst acquisition engine of the gateway receiver die, a
flat block (`acq`) in IHP SG13G2. It takes channelized samples on a 10-bit
valid/ready stream, correlates the first 1,024 chips of the beacon code at
every half-chip start time in eight lanes, forms eight Doppler bins with an
8-point DFT, sums their energies noncoherently in 16 two-port 512 x 32 SRAMs,
and sends one time-stamped 64-bit report for each detected burst to the
cancellation engine. The base revision is built for 115.2 MHz, and a later
timing ECO takes it to 120 MHz.

![Layout: SRAM field with four streets in the north-east, logic in the west strip and south band](runs/layout.png)

The picture shows the final database of the base revision of release 1.1
(run signoff-14): the 16 SRAMs (dark blue) in their 2 x 8 field, the street
logic (orange) in the 128 um streets between each facing pair, the detector
(purple) and report queue (grey) in the west strip, and the front end in the
south band (lanes green, DFT pink, energy red, window blue, code store cyan).
Fill cells are drawn grey.

## Status

Release 1.1 (commit 73ab348, run signoff-14) is the signed-off release, and
both revisions are **signed off**, the base at 115.2 MHz and the timing ECO
at 120 MHz. Release 1.2 is in progress. It adds spare cells and decoupling
and repairs hold at its cause, on the same frozen RTL and outline. Release
1.0 (commit 0db006b, run signoff-12) and release 1.0.1 (commit 9cd23eb) stay
reproducible from their commits. The table gives signoff-14's figures unless
a row names another run.

| Target | Specification | Base, 115.2 MHz | 120 MHz revision | Runs |
| --- | --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | 16 | bench workload |
| Setup, func | met at every corner | +0.355 ns at slow, TNS 0 | +0.059 ns at slow at 8.3333 ns, TNS 0 | signoff-14 |
| Hold, func | met at every corner | +0.155, +0.113, +0.046 ns at slow, typical, fast | +0.155, +0.112, +0.046 ns | signoff-14 |
| Setup, shift | 40 ns met | +1.628 ns at slow | +1.628 ns at slow | signoff-14 |
| Hold, shift | met | +0.155 ns at slow, +0.046 ns at fast | +0.155 ns at slow, +0.046 ns at fast | signoff-14 |
| Port registers' clock, slow | by 1.9 ns | 1.27 ns at the latest | 1.27 ns at the latest | clock reports, signoff-14 |
| Bank clock lead, slow | about 0.8 ns | 0.85, 0.84, 0.85, 0.84 ns by street | 0.85, 0.84, 0.85, 0.84 ns | clock reports, signoff-14 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst SRAM pin slew 0.484 ns of 0.595 ns, SRAM load 53.1 fF of 64 fF | met, the same worst pins | signoff-14 |
| Clock slew at the registers, typical | sign-off's 150 ps | 137 ps | 137 ps | signoff-14 |
| Port skew | 0.5 ns | 0.426 ns | 0.427 ns | signoff-14 |
| Starting utilization | 52% | 52.0% | frozen | place-3 |
| Outline | fixed at RTL freeze, at most 6,086,000 um2 | 1954.07 x 3114.515 um (6,085,980 um2), equal to release 1.0's with its pins, SRAMs and grid | the same, compared by `scripts/eco_count.py` | signoff-14 |
| Standard cells | about 30,000 placed (estimate) | 54,332 final, fill aside | 54,332, 2 of them resized | signoff-14 |
| ECO share | at most 4% added, resized or moved | | 2 cells (0.004%) by `scripts/eco_count.py` and by the command's formula | signoff-14 |
| Router violations, antennas | none | 0, 0 | 0, 0 | signoff-14 |
| LVS | clean | 10 of 10 items pass | 10 of 10 items pass | signoff-14 |
| DRC (KLayout decks) | clean | no marker from the main decks | no marker | signoff-14 |
| Static IR drop, slow | 3% per rail, base 2.85% | VDD 1.42 mV (0.13%), VSS 0.66 mV (0.06%), at 46.0 mW | VDD 1.47 mV (0.14%), VSS 0.69 mV (0.06%), at 47.9 mW | signoff-14 |
| Power, slow corner, workload | release 1.1 goal: at most 46.6 mW and 48.5 mW, 15% below release 1.0 | 45.98 mW (clock 7.82, sequential 16.71, combinational 13.44, SRAMs 8.02); release 1.0 54.80 mW | 47.88 mW (clock 8.14, sequential 17.40, combinational 13.99, SRAMs 8.35); release 1.0 57.06 mW | signoff-14, signoff-12 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | signoff-14 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | 30 of 30 and 18 of 20 | signoff-14 |
| Scan shift, four-state reset, floorplan, TopMetal2, feed points, clock reports, frame | pass | pass on the final layout | pass, with the ECO count and the frozen outline, pins, SRAMs and grid | signoff-14 |

## Freeze

The RTL is frozen at commit 3206ac9, and the outline at 1954.07 x 3114.515 um.
The base revision of release 1.1 is frozen at commit 40f2ced, and the 120 MHz
revision starts from the final netlist and database of its variant
`base_eco`. The base of release 1.0 was frozen at commit 2c17c84. The record
"Project history", section "Freeze", gives the core, the files and the paths.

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

Open, with the reasons in full in the record "Project history", section "Open items":

* The kit's extra DRC rules and density rules are not run, since two tiles of the extra rules ran over 100 minutes without a result and the chip fills the block.
* No decoupling cells and no dynamic drop analysis. The flow fills after detailed routing, where the kit's decap cells are not clean, and no step places them earlier.
* The hold repair runs at the clock tree on estimated wires with a blanket margin of 0.12 ns, so 1,294 of the 1,873 delay cells are spare, about 0.3 mW.
* No spare cells, so a late logic fix cannot be made in metal alone.
* Two mutants survive, lost resets that no legal stimulus at the ports can expose.
* 54,332 cells against the 30,000 estimate, since the 4-lane build is only 3.6% smaller and misses the throughput goal.

## Build and test

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with
NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench, coverage and mutants, the bench at 8.3333 ns, flow through global placement with the floorplan check, early sign-off |
| `make signoff` | the full sign-off of both revisions from a clean build to GDS with both ECOs, `signoff run` on `signoff/acq.toml` and `signoff/acq_eco.toml`, and the project's own checks on both layouts (`RECORD=1` renews `runs/signoff.csv`) |
| `make layout` | synthesis to GDS in `build/flow`, then the hold and pin ECO into the variant `base_eco` and the 120 MHz timing ECO into `base_120` |
| `make views` | the hand-off views of both revisions, checked against the flat timing and the sign-off's port slacks; it needs the results of `make signoff` |
| `make handoff RUN=NAME` | the views, each revision's database, DEF, sign-off report, own checks and ECO count, and a SHA-256 manifest naming the commit and the run |
| `make readings` | the figures for the integration notes: test control settling, layer density, decoupling, and the nets routed again by the 120 MHz round |

The design is flat, so its timing is the sign-off's own flat timing, and no
script of the project's adds another. `build/` holds every result and is not
committed.
