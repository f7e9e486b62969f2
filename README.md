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

The picture shows the final database of run route-4 (commit 2b412df): the 16
SRAMs (dark blue) in their 2 x 8 field, the street logic (orange) in the
128 um streets between each facing pair, the detector (purple) and report
queue (grey) in the west strip, and the front end in the south band (lanes
green, DFT pink, energy red, window blue, code store cyan). Fill cells are
drawn grey.

## Status

The design is routed to GDS with no global-route overflow and no router
violation, and func mode meets setup and hold at every corner. It is **not
signed off**: shift-mode hold at the ports, some SRAM pin limits and one port
skew remain open in `signoff/pending`, and the DRC decks have no verdict. The
figures below come from run route-4 and its sign-off run signoff-3 (commit
2b412df), which ran every check but DRC, with extracted parasitics, unless a
row names another run. `make signoff` ran the whole sign-off on route-3
(signoff-2), whose DRC had not finished. The record "First routed passes and
sign-off" gives all three runs.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | bench workload, signoff-3 |
| Setup, func | 8.6806 ns met at every corner | +0.222 ns at slow, TNS 0 | signoff-3 |
| Hold, func | met at every corner | +0.107, +0.078, +0.039 ns at slow, typical, fast | signoff-3 |
| Setup, shift | 40 ns met | +1.270 ns at slow | signoff-3 |
| Hold, shift | met | -1.649 ns (7 scan inputs), output hold -0.966 ns (66 outputs) | signoff-3 |
| Port registers' clock, slow | by 1.9 ns | 1.30 ns at the latest | clock report, route-4 |
| Bank clock lead, slow | about 0.8 ns | 0.73, 0.74, 0.75, 0.72 ns by street | clock report, route-4 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 2 slew and 11 capacitance misses at SRAM pins, fanout met | signoff-3 |
| Starting utilization | 52% | 52.0% | place-3 |
| Outline | about 1.6:1, fixed at RTL freeze | 1954.07 x 3114.515 um (1.59:1, 6.09 mm2) | route-4 |
| Standard cells | about 30,000 placed (estimate) | 55,434 final, fill aside | route-4 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | signoff-3 routing |
| Global route overflow | none | 0 | route-4 |
| Router violations, antennas | none | 0, 0 | signoff-3 |
| LVS | clean | 10 of 10 items pass | signoff-3 |
| DRC (KLayout decks) | clean | no verdict; on route-3 the main decks and 4 of 6 extra-rule tiles wrote no marker, 2 tiles unfinished | signoff-2 |
| Static IR drop, slow | 3% per rail, base 2.85% | VDD 1.32 mV (0.12%), VSS 0.72 mV (0.07%), at 54.8 mW | signoff-3 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-3 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | signoff-3 |
| Scan shift, four-state reset, floorplan, TopMetal2 | pass | pass on the final layout | route-4 |
| 120 MHz | by ECO | not started | |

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
  and the constrained check passes in both modes (signoff-3).
* Antenna repair, detailed routing with no violation, fill, GDS, and
  sign-off runs on three routes (record "First routed passes and sign-off").
* The project's own checks: scan shift through all 8 chains and the
  four-state reset simulation on the final netlist, the floorplan and scan
  check on the final database, clock insertion and skew by group and corner,
  the TopMetal2 check, and the feed points. Each was seen to fail on a broken
  input.

Open (each with its figure in `signoff/pending`):

* In shift mode the scan inputs are timed against the clock pin and the chain
  heads are clocked about 2.3 ns later, so 7 chain heads miss hold by up to
  1.65 ns. The flow's own repair of this put 5 ns of delay cells on them in
  route-3 and broke their func setup, so the delay is left to a scripted ECO
  on the routed database, which has not been written.
* In shift mode the sample and report outputs are counted from the mean clock
  arrival, since only the locked limits may set pin timing, while pin timing
  in func mode puts their registers about 1 ns ahead of the mean. 66 outputs
  miss output hold by up to 0.97 ns there.
* Two SRAM control inputs of street 2 exceed the slew limit (0.771 ns against
  0.595 ns) and 11 SRAM data outputs the capacitance limit (76.7 fF against
  64 fF at worst).
* One scan chain end misses the port skew limit by 0.033 ns.
* DRC has no verdict. On route-3 the kit's main decks and four of the six
  extra-rule tiles wrote no marker, and two tiles ran for over 100 minutes
  without a result. Route-4's run left DRC out.
* Two mutants survive: lost resets on `u_detect.threshold_valid` and
  `g_street[0].u_street.access_valid`. The clock runs during every legal
  reset and flushes both, and no legal port-level test exposes them.
* A saturated run at the seam between passes can be lost or reported off its
  middle (review finding F2).
* The final count, 55,434 cells, is far above the 30,000 estimate. The 4-lane
  build is only 3.6% smaller and misses the throughput goal, so 8 lanes are
  kept (record "Sizing at first synthesis").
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
| `make layout` | synthesis to GDS in `build/flow` (stages: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) |
| `make views` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make place-check` | the flow through global placement and the floorplan and scan check |
| `make scan-shift`, `make four-state` | the gate netlist checks on `NETLIST` (default: the final netlist) |
| `make picture`, `make picture-final` | the layout pictures in `runs/` of the placed and the final database |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

The design is flat, so its timing is the sign-off's own flat timing, and no
script of the project's adds another.

`build/` holds every result and is not committed.
