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

The picture shows the clock-tree database of run route-1 (commit 3c0fc99):
the 16 SRAMs (dark blue) in their 2 x 8 field, the street logic (orange)
between each facing pair, the detector (purple) and report queue (grey) in
the west strip, and the front end in the south band (lanes green, DFT pink,
energy red, window blue, code store cyan).

## Status

The figures below come from commit 3c0fc99 (runs cts-4 and route-1) unless a row names another.

The design has been through clock tree synthesis and global routing, and
detailed routing has run, but it has no routed database, GDS or full sign-off
run yet, so it is **not signed off**. Global routing ends with 16,930
overflows over the bank field (see `runs/congestion.rst`).

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | bench workload, 3c0fc99 |
| Clock after the tree, slow corner | 8.6806 ns met | +0.08 ns WNS, TNS 0.00 ns, hold +0.03 ns (estimated parasitics, flow margins 0.05 and 0.03 ns) | cts-4 |
| Port registers' clock, slow corner | by 1.9 ns | 1.49 ns at the latest, on their own tree | cts-4 |
| Bank clock lead, slow corner | about 0.8 ns | 1.85, 0.85, 0.77, 0.75 ns by street | cts-4 |
| Starting utilization | 52% | 52.0% | place-3, a02b732 |
| Outline | about 1.6:1, fixed at RTL freeze | 1954.07 x 3114.515 um (1.59:1), fixed | 3c0fc99 |
| Standard cells | about 30,000 placed (estimate) | 40,672 at synthesis, 48,617 placed | place-3, a02b732 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 | place check, 3c0fc99 |
| Global route overflow | none | 16,930 | route-1 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, 3c0fc99 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | signoff mutants, 3c0fc99 |
| Crossings | every crossing listed | 5 of 5 items pass | signoff crossings on cts-4's database |
| Routing, DRC, LVS, IR drop, 120 MHz | see the specification | not run yet | |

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
  testbench (`tb/`) with eleven runs, which passes `signoff run --only
  lock,design,bench,coverage,mutants`. CI runs coverage.
* Constraints for both modes, the floorplan with placement regions, power
  grid, scan replacement and stitching, and placement with two-corner repair.
* The clock tree: the register tree, a local tap of each street's branch for
  its banks, and a tree of its own from the clock pin for the 109 port
  registers, listed under `[[timing.offset]]` (`runs/clock_tree.rst`).
* The crossings listed in the sign-off configuration.
* The project's own checks: scan shift through all 8 chains and the
  four-state reset simulation (both pass on the clock-tree netlist and fail on
  a broken copy), the floorplan and scan check, clock insertion and skew by
  group and corner, the TopMetal2 check (fails on a GDS with a TopMetal2
  shape), and `make signoff` that runs them with the full sign-off.

Open:

* Global routing ends with 16,930 overflows, most of them over the banks. The
  causes are sequencer controls buffered as one tree across all four streets
  and about 350 wires across the middle of each street (`runs/congestion.rst`).
  Both fixes change the RTL or the street floorplan.
* This pass skips antenna repair and the repair after global routing, and
  caps detailed routing at eight passes. Detailed routing had not written its
  database when the run was stopped, so there is no routed database, GDS,
  full sign-off run, DRC, LVS or IR-drop figure yet, and `signoff/pending`
  has no rows from a full run.
* The shift-mode `rst_n` bound: the flow now leaves `test_mode` free, so that
  it repairs the reset bypass, but this has not been timed since.
* Two mutants survive: lost resets on `u_detect.threshold_valid` and
  `g_street[0].u_street.access_valid`. The clock runs during every legal
  reset and flushes both, and no legal port-level test exposes them.
* A saturated run at the seam between passes can be lost or reported off its
  middle (review finding F2).
* Street 0's bank clock lead is 1.85 ns against the planned 0.8 ns.
* The placed count, 48,617 cells, is 61% above the 30,000 estimate. The 4-lane
  build is only 3.6% smaller and misses the throughput goal, so 8 lanes are
  kept (`runs/sizing.rst`).
* The 120 MHz ECO has not started.

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with
NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench, coverage and mutants, flow through global placement with the floorplan check, early sign-off |
| `make signoff` | the full sign-off: the flow from a clean build to GDS, `signoff run signoff/acq.toml`, and the project's own checks (scan shift, four-state reset, floorplan and scan on the final database, clock insertion and skew at each corner, TopMetal2, feed points) |
| `make layout` | synthesis to GDS in `build/flow` (stages: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish`) |
| `make views` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make place-check` | the flow through global placement and the floorplan and scan check |
| `make scan-shift`, `make four-state` | the gate netlist checks on `NETLIST` (default: the final netlist) |
| `make picture` | the layout picture in `runs/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

The design is flat, so its timing is the sign-off's own flat timing, and no
script of the project's adds another.

`build/` holds every result and is not committed.
