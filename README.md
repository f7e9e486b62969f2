# Sikasso-ACQ

Sikasso-ACQ is the burst acquisition engine of the gateway receiver die, a
flat block (`acq`) in IHP SG13G2. It takes channelized samples on a 10-bit
valid/ready stream, correlates the first 1,024 chips of the beacon code at
every half-chip start time in eight lanes, forms eight Doppler bins with an
8-point DFT, sums their energies noncoherently in 16 two-port 512 x 32 SRAMs,
and sends one time-stamped 64-bit report for each detected burst to the
cancellation engine. The base revision is built for 115.2 MHz, and a later
timing ECO takes it to 120 MHz.

![Placed design: SRAM field with four streets in the north-east, logic in the west strip and south band](runs/placed.png)

The picture shows run place-3 after detailed placement: the 16 SRAMs (dark
blue) in their 2 x 8 field, the street logic (orange) between each facing
pair, and the front end in the south band (lanes green, DFT pink, energy red,
window blue, code store cyan).

## Status

The figures below come from commit a02b732.

The RTL, the testbench, the reference model and the flow through placement
are in place at full size. The design has not been through clock tree
synthesis, routing or a full sign-off run, so it is **not signed off**.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | at most 16 cycles a sample | 16 | bench workload, a02b732 |
| Clock at placement, slow corner | within 5% of 8.6806 ns (WNS no worse than -0.43 ns) | +0.11 ns, TNS 0.00 ns | place-3, a02b732 |
| Starting utilization | 52% | 52.0% | place-3, a02b732 |
| Outline | about 1.6:1 | 1954.07 x 3114.515 um (1.59:1), to be fixed at RTL freeze | place-3, a02b732 |
| Standard cells | about 30,000 placed (estimate) | 40,672 at synthesis, 48,617 placed | place-3, a02b732 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5 in the flow settings | place-3, a02b732 |
| Mutants | 26 of 30 and 14 of 20 caught | both bars passed, 2 survivors | signoff mutants, a02b732 |
| Hold, SRAM inputs | 0 ns | -0.70 ns before the hold cells | place-3, a02b732 |
| Routing, DRC, LVS, IR drop, 120 MHz | see the specification | not run yet | |

## Closed and open

Closed:

* Specification, interface specification and review table (`doc/`).
* Bit-exact reference model and twelve generated cases (`model/`, `tests/cases/`).
* RTL of every unit at full size (`rtl/`), and the self-checking testbench
  (`tb/`) with eleven runs, which passes `signoff run --only lock,design,bench,mutants`.
* Constraints for both modes, the floorplan, power grid, scan replacement and
  stitching, and placement with two-corner repair (`constraints/`, `flow/`).
* Sizing at 8 and 4 lanes, recorded in `runs/`.
* `signoff run --early` on the placed database gives SIGNOFF PARTIAL with
  lock, exceptions, constrained and sdc passing.

Open:

* Clock trees with the local SRAM taps, hold cells on the street-driven SRAM
  inputs, routing, GDS and a full sign-off run in both modes.
* `rst_n` through the test-mode bypass misses its 8.0 ns bound in shift mode by
  about 0.35 ns at placement, since the flow repairs only the func constraints.
* Two mutants survive: a lost reset on `u_detect.threshold_valid` and on
  `g_street[0].u_street.access_valid`. Both are pipeline valid bits that the
  minimum-length reset flushes with the clock running, and no port-level test
  has been found that tells them apart.
* A saturated run at the seam between passes can be lost or reported off its
  middle (review finding F2).
* Coverage, gate-level simulation, the scan shift simulation and the four-state
  reset simulation have not been run.
* The placed count, 48,617 cells, is 61% above the 30,000 estimate. The 4-lane
  build is only 3.6% smaller and misses the throughput goal, so 8 lanes are
  kept (see the sizing record in `runs/`).

## Using the repository

You need the installed `signoff` command (the project's sign-off), Verilator 5,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, the
IHP SG13G2 kit in `$PDK_ROOT`, and Python 3 with NumPy.

| Command | What it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run`): model tests, case regeneration, bench and mutants, flow through placement with the floorplan check, early sign-off |
| `make place` | synthesis, floorplan and placement in `build/flow` (`LANES=4` builds the 4-lane variant) |
| `make place-check` | the flow through global placement and the floorplan and scan check |
| `make picture` | the layout picture in `runs/` |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and is not committed.
