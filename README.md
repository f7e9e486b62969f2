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

Release 1.1 (commit 73ab348) is the signed-off release, and it replaces
release 1.0 with the same outline, pins, SRAM places and supply grid. It is a
new implementation of release 1.0's frozen netlist with a clock tree built
for power, which takes 16% less power in both revisions. Both revisions are
**signed off**, the base at 115.2 MHz and the timing ECO at 120 MHz. Run
signoff-14, a full `make signoff` from a clean clone with an empty home
folder, rebuilt both layouts and gave SIGNOFF PASS on `signoff/acq.toml` and
on `signoff/acq_eco.toml`, and the project's own checks passed on both
layouts (21 of 21), among them the comparison of the base's outline, pins,
SRAMs and grid with release 1.0's. The `signoff run --release` runs on that
build gave SIGNOFF PASS on both configurations, and `make handoff` ran on it
(record "Release 1.1"). The chip's floorplan and release 1.0's abstract stay
valid for placement and routing, since the outline and pins are the same and
release 1.0's blockages cover release 1.1's. The timing and power views
change, and so do the antenna values on the abstract's pins, which come from
the new layout. The table gives signoff-14's figures unless a row names
another run.

Release 1.0 (commit 0db006b, run signoff-12) and release 1.0.1 (commit
9cd23eb, its hand-off package) stay reproducible from their commits.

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

DRC runs the kit's main decks (front end, back end, wells) without its extra
rules, which `[decks] extra_rules = false` in `signoff/acq.common.toml` leaves
out, as a release run of a block of this size does. Two tiles of the extra
rules ran for over 100 minutes without a result on route-3, and the density
rules are not run, since the block has no metal fill of its own. The chip
fills the block's area, and the integration notes ("Fill and density") give
the block's own density on each layer.

## Freeze

The RTL is frozen at commit 3206ac9, the last commit that changed `rtl/`.
The die outline is fixed at 1954.07 x 3114.515 um (1.59:1, 6.09 mm2), with a
core of 10.08, 11.34 to 1944.0, 3103.38 um, the outline that 52% starting
utilization gave. `flow/config.mk` sets it as `DIE_AREA` and `CORE_AREA`.

The base revision of release 1.1 is frozen at commit 40f2ced, the last
commit that changed `flow/`, and run signoff-14 signed it off. Its RTL,
constraints (`constraints/acq_func.sdc`, `constraints/acq_shift.sdc`) and
flow scripts (`flow/`, apart from `flow/eco_120.tcl`) build the base
database. Against release 1.0 it changes only the clock tree scripts
(`flow/cts_pre.tcl`, `flow/cts_post.tcl`, `flow/config.mk`) and the guard of
the hold and pin ECO (`flow/eco.tcl`). `make layout` rebuilds the base into
the variant `base_eco`, and the 120 MHz revision starts from its final
netlist and database:

* `build/flow/results/ihp-sg13g2/acq/base_eco/6_final.v`
* `build/flow/results/ihp-sg13g2/acq/base_eco/6_final.odb`

The base of release 1.0 was frozen at commit 2c17c84 and is rebuilt from
commit 0db006b.

## Closed and open

Closed:

* Specification, interface specification, review table and integration notes
  (`doc/`).
* Bit-exact reference model and thirteen generated cases (`model/`,
  `tests/cases/`).
* RTL of every unit at full size (`rtl/`), frozen, and the self-checking
  testbench (`tb/`) with twelve runs. CI runs the bench, coverage and mutants,
  and the bench at the 120 MHz period.
* Constraints for both modes, the floorplan with placement regions, power
  grid, scan replacement and stitching, placement with two-corner repair, the
  clock trees with their zone taps, global and detailed routing without
  violation (records "Congestion at global route" and "First routed passes
  and sign-off").
* The hold and pin ECO on the routed database (`flow/eco_budget.tcl`,
  `flow/eco.tcl`), which `make layout` runs after the flow. It adds delay cells
  for shift-mode hold at the 8 scan inputs, buffers the SRAM pins and the flop
  outputs near their limits, and clocks one early scan chain end later
  (record "Hold and pin ECO on the routed database").
* Shift-mode timing of the sample and report ports at the clock pin, as the
  locked limits now set it, which closed the last failure of the base without
  delay cells (record "Pin timing of the functional ports in shift mode").
* The base's sign-off: SIGNOFF PASS in signoff-9, with `signoff/pending` empty,
  and the project's own checks on the final layout. Each own check was seen to
  fail on a broken input.
* The reading of the base at 120 MHz before the freeze: 2 failing endpoints
  with 54 cells on their worst paths, so no change to the base was needed
  (record "The base layout read at 120 MHz").
* Review finding F2. The canceller overlaps passes by 2,079 samples and
  accepts start times 16 and above from every later pass and B - 2,064 and
  below from every pass that another follows. Every saturated run of up to 31
  start times is then reported exactly once at its middle. The model tests
  place every run length at every offset across a seam, and the bench run
  `seam_runs` runs eight of those placements on the RTL.
* The 120 MHz timing ECO on the frozen base (`flow/eco_120.tcl`, variant
  `base_120`). One round of sizing resized 7 cells and moved 3 of them, which
  is 0.013% of the base's cells against the 4% allowed, and the command proved
  the result equivalent to the frozen netlist (record "Timing ECO at 120 MHz").
* The hand-off views of both revisions (`make views`), each corner's Liberty
  checked against the flat timing, 48 of 48 figures within 2 ps on the release
  build, and the abstract LEF with each signal pin's antenna values.
* Release 1.0 at commit 0db006b: a clean `make signoff` of both revisions
  (signoff-12) and `signoff run --release` on both configurations (record
  "Release 1.0").
* Release 1.0.1, the hand-off package (`make handoff`, record "Release
  1.0.1"). Each mode's SDC is written at each corner from the final layout
  and sources nothing, and is timed again in plain `sta` against the
  sign-off's slack of every sample, report and scan port. The netlist keeps its
  245 antenna diodes, which the SPEF names. Each revision's folder holds its
  database, DEF, sign-off report and log, own checks, ECO count and a SHA-256
  manifest.
* The 339 nets that the command counts as routed again in the 120 MHz round:
  18 rerouted by the script, 168 neighbours reshaped by the detailed router,
  153 clock nets whose wires carry their rule on more segments (record "Timing
  ECO at 120 MHz"). Only 22 of them changed because of the round.
* The settling time of `scan_en` and `test_mode` (6.2 ns before a clock edge,
  0.9 ns after in release 1.1, 0.8 ns in release 1.0), the block's layer
  density for the chip's fill, and its decoupling figures, in
  `doc/integration.rst` (`make readings`).
* Release 1.1, the clock tree for power (records "Clock tree for power" and
  "Release 1.1"). The tree builder had put the kit's largest buffer
  everywhere. The zone and gated trees now use small buffers, sized up by the
  registers below them and stepped up where a register's clock pin is slow,
  the small clock gates drive their registers through one buffer, and the
  banks hang on the trunk. Power fell from 54.80 to 45.98 mW in the base and
  from 57.06 to 47.88 mW at 120 MHz, within the goals of 46.6 and 48.5 mW.
  Signoff-14 signed off both revisions, the 120 MHz ECO resized 2 cells, and
  the release runs and `make handoff` ran on that build.

Open:

* Nothing that the specification asks for. The items below are known
  limits of the verification and of the estimate.
* DRC has not run the kit's extra rules, as the note under the results table
  explains. The density rules are met at chip level, where the chip's fill
  covers the block.
* Two mutants survive, lost resets on `u_detect.threshold_valid` and
  `g_street[0].u_street.access_valid`. No legal stimulus at the ports tells
  them from the design. Each bit is loaded from a register that `rst_n` clears
  at the assertion (`product_valid` and `request_valid`), so it is 0 after the
  first `clk` edge within a reset. The interface specification requires the
  clock to run during a reset, which lasts at least 4 `clk` cycles, and the
  reset synchronizer holds the internal reset for at least 5 edges (4 in test
  mode, where the reset comes straight from the pin). Every register that the
  two bits feed (`decision_valid`, `decision_report`, the history registers
  behind the gate that `threshold_valid` enables, and `capture_valid`) has an
  asynchronous reset and is held in reset over those edges. After the
  shortest legal reset the mutant's state therefore equals the design's. Only
  a reset with the clock stopped would tell them apart, and the interface
  specification does not allow one.
* The block has no decoupling cells, and no dynamic drop analysis has been
  run. Its free rows hold plain filler, which the flow places after detailed
  routing, where the kit's decap cells are not clean, and no run or document
  gives another reason. The block switches about 342 pF a cycle at the slow
  corner, and its 2.57 mm2 of filler could hold 6.6 nF of the kit's decap
  cells (integration notes, "Decoupling"). It would need decap cells placed
  before detailed routing and a dynamic drop analysis with the workload's
  activity and the chip's package.
* Between 63% and 72% of the hold delay cells are margin: on the final base
  the slack would spare 1,383 of 2,205 cells in release 1.0 and 1,294 of
  1,873 in release 1.1 (`scripts/delay_cells.tcl`), about 0.3 mW. No ECO
  removes them.
* The final count is far above the 30,000 estimate. The 4-lane build is only
  3.6% smaller and misses the throughput goal, so 8 lanes are kept (record
  "Sizing at first synthesis").

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with
NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench, coverage and mutants, the bench at 8.3333 ns, flow through global placement with the floorplan check, early sign-off |
| `make signoff` | the full sign-off of both revisions (`RECORD=1` renews `runs/signoff.csv`): the flow from a clean build to GDS with both ECOs, `signoff run` on `signoff/acq.toml` and `signoff/acq_eco.toml`, and the project's own checks on both layouts (scan shift, four-state reset, floorplan and scan, clock insertion and skew at each corner, TopMetal2, feed points), the base's outline, pins, SRAMs and grid against release 1.0's (`scripts/frame.py`, `runs/frame-1.0.json`) and the ECO's cell count (`scripts/eco_count.py`) |
| `make layout` | synthesis to GDS in `build/flow` (stages: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`), then the hold and pin ECO (`make eco`) into the variant `base_eco`, the base's final layout, and the 120 MHz timing ECO (`make eco-120`) into `base_120` |
| `make views` | the hand-off views of both revisions in `build/handoff/base_eco` and `build/handoff/base_120`: GDS, abstract LEF with antenna values on each signal pin (`scripts/lef_antenna.py`), Liberty at each corner (each written in a session of its own and checked against the flat timing by `scripts/check_views.tcl`), the netlist with its antenna diodes, SPEF at each corner, and each mode's self-contained SDC at each corner, checked port by port against the sign-off's slacks (`scripts/check_sdc.tcl`); it needs the results of `make signoff` |
| `make handoff RUN=NAME` | the views, and beside them each revision's database and DEF, the sign-off report and the end of its log, the own checks' logs, the ECO count and a SHA-256 manifest naming the commit and the run |
| `make readings` | the figures for the integration notes: test control settling, layer density, decoupling, and the nets routed again by the 120 MHz round |
| `make place-check` | the flow through global placement and the floorplan and scan check |
| `make scan-shift`, `make four-state` | the gate netlist checks on `NETLIST` (default: the final netlist) |
| `make picture`, `make picture-final` | the layout pictures in `runs/` of the placed and the final database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

The design is flat, so its timing is the sign-off's own flat timing, and no
script of the project's adds another.

`build/` holds every result and is not committed.
