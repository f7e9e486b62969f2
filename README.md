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

The picture shows the final database of run ECO-3 (commit 0963208): the 16
SRAMs (dark blue) in their 2 x 8 field, the street logic (orange) in the
128 um streets between each facing pair, the detector (purple) and report
queue (grey) in the west strip, and the front end in the south band (lanes
green, DFT pink, energy red, window blue, code store cyan). Fill cells are
drawn grey.

## Status

The design is routed to GDS, and a scripted ECO on the routed database closes
shift-mode hold at the scan inputs and the report outputs, the SRAM pin limits
and the port skew. It is **not signed off**: one output, `smp_ready`, misses
its shift-mode hold, and it stands in `signoff/pending`. The figures below
come from run ECO-3 and its sign-off run signoff-6 (commit 0963208), a full
`make signoff` with every check, unless a row names another run. In that run
the project's own checks all passed, and `make signoff` failed only because
the command's verdict was SIGNOFF OPEN rather than SIGNOFF PASS. The records
"First routed passes and sign-off" and "Hold and pin ECO on the routed
database" give the runs before it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | bench workload, signoff-6 |
| Setup, func | 8.6806 ns met at every corner | +0.221 ns at slow, +0.293 ns at the outputs, TNS 0 | signoff-6 |
| Hold, func | met at every corner | +0.108, +0.078, +0.039 ns at slow, typical, fast | signoff-6 |
| Setup, shift | 40 ns met | +1.224 ns at slow | signoff-6 |
| Hold, shift | met | registers +0.108 ns; output hold -0.965 ns at `smp_ready` alone (1 of 74 outputs) | signoff-6 |
| Port registers' clock, slow | by 1.9 ns | 1.30 ns at the latest | clock report, signoff-6 |
| Bank clock lead, slow | about 0.8 ns | 0.73, 0.74, 0.75, 0.72 ns by street | clock report, signoff-6 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | met; worst SRAM pin slew 0.498 ns of 0.595 ns, SRAM load 51.9 fF of 64 fF | signoff-6 |
| Starting utilization | 52% | 52.0% | place-3 |
| Outline | about 1.6:1, fixed at RTL freeze | 1954.07 x 3114.515 um (1.59:1, 6.09 mm2) | ECO-3 |
| Standard cells | about 30,000 placed (estimate) | 55,918 final, fill aside | ECO-3 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | signoff-6 routing |
| Global route overflow | none | 0 | route-4 |
| Router violations, antennas | none | 0, 0 | signoff-6 |
| LVS | clean | 10 of 10 items pass | signoff-6 |
| DRC (KLayout decks) | clean | no marker from 590 rules of the main decks | signoff-6 |
| Static IR drop, slow | 3% per rail, base 2.85% | VDD 1.32 mV (0.12%), VSS 0.72 mV (0.07%), at 54.8 mW | signoff-6 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-6 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | signoff-6 |
| Scan shift, four-state reset, floorplan, TopMetal2 | pass | pass on the final layout | signoff-6 |
| 120 MHz | by ECO | not started | |

DRC runs the kit's main decks (front end, back end, wells) without its extra
rules, which `[decks] extra_rules = false` in `signoff/acq.toml` leaves out,
as a release run of a block of this size does. Two tiles of the extra rules
ran for over 100 minutes without a result on route-3, and the density rules
are not run, since the block has no metal fill of its own.

## RTL freeze and outline

The RTL is frozen at commit 3206ac9, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.
The die outline is fixed at 1954.07 x 3114.515 um (1.59:1, 6.09 mm2), with a
core of 10.08, 11.34 to 1944.0, 3103.38 um, the outline that 52% starting
utilization gave. `flow/config.mk` sets it as `DIE_AREA` and `CORE_AREA`.

## Closed and open

Closed:

* Specification, interface specification, review table and integration notes
  (`doc/`).
* Bit-exact reference model and twelve generated cases (`model/`, `tests/cases/`).
* RTL of every unit at full size (`rtl/`), frozen, and the self-checking
  testbench (`tb/`) with eleven runs. CI runs the bench, coverage and mutants.
* Constraints for both modes, the floorplan with placement regions, power
  grid, scan replacement and stitching, and placement with two-corner repair.
* Global routing without overflow: 128 um streets, a buffer at each street's
  mouth and at the foot of the west strip on every net that would cross the
  banks, and one clock tap for each zone (record "Congestion at global route").
* The clock trees: a tap and a tree for each zone, the bank clock taps at the
  street mouths, and a tree of their own from the clock pin for the port
  registers and the report queue, listed under `[[timing.offset]]`.
* The shift-mode bound on `rst_n` and `tb_rst_n` (8 ns, set_max_delay): met,
  and the constrained check passes in both modes (signoff-6).
* Antenna repair, detailed routing with no violation, fill, GDS, and
  sign-off runs on three routes (record "First routed passes and sign-off").
* A scripted ECO on the routed database (`flow/eco_budget.tcl`,
  `flow/eco.tcl`), which `make layout` runs after the flow. It adds delay cells
  for shift-mode hold at the 8 scan inputs and 65 report outputs, buffers the
  SRAM pins and the flop outputs near their limits, clocks one early scan chain
  end later, and routes the touched nets again (record "Hold and pin ECO on
  the routed database").
* DRC with the kit's main decks, and LVS, on the ECO's GDS.
* The project's own checks: scan shift through all 8 chains and the
  four-state reset simulation on the final netlist, the floorplan and scan
  check on the final database, clock insertion and skew by group and corner,
  the TopMetal2 check, and the feed points. Each was seen to fail on a broken
  input.

Open (each with its figure in `signoff/pending`):

* In shift mode `smp_ready` misses output hold by 0.965 ns at the slow corner and 0.512 ns at the fast corner. Shift mode
  counts it from the mean clock arrival, since only the locked limits may set
  pin timing, while its func pin budget puts its register about 1.7 ns ahead
  of the mean. The delay that shift hold needs at the fast corner would take
  more than its func setup slack at the slow corner.

Also open:

* Two mutants survive: lost resets on `u_detect.threshold_valid` and
  `g_street[0].u_street.access_valid`. The clock runs during every legal
  reset and flushes both, and no legal port-level test exposes them.
* A saturated run at the seam between passes can be lost or reported off its
  middle (review finding F2).
* The final count is far above the 30,000 estimate. The 4-lane build is only
  3.6% smaller and misses the throughput goal, so 8 lanes are kept (record
  "Sizing at first synthesis").
* The report outputs' delay cells leave them 0.29 ns of func setup slack at
  the slow corner, which the 120 MHz budget cuts to about 0.1 ns.
* The 120 MHz ECO has not started.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with
NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench, coverage and mutants, flow through global placement with the floorplan check, early sign-off |
| `make signoff` | the full sign-off (`RECORD=1` renews `runs/signoff.csv`): the flow from a clean build to GDS, `signoff run signoff/acq.toml`, and the project's own checks (scan shift, four-state reset, floorplan and scan on the final database, clock insertion and skew at each corner, TopMetal2, feed points) |
| `make layout` | synthesis to GDS in `build/flow` (stages: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`), then the hold and pin ECO (`make eco`), whose result in the variant `base_eco` is the final layout |
| `make views` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make place-check` | the flow through global placement and the floorplan and scan check |
| `make scan-shift`, `make four-state` | the gate netlist checks on `NETLIST` (default: the final netlist) |
| `make picture`, `make picture-final` | the layout pictures in `runs/` of the placed and the final database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

The design is flat, so its timing is the sign-off's own flat timing, and no
script of the project's adds another.

`build/` holds every result and is not committed.
