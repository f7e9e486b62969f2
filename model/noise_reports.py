# Sikasso-ACQ reports over noise

import argparse

import numpy as np

import acq_model as model

START_TIMES = 4001
LENGTH = START_TIMES + model.SPAN - 1
ROWS = [(0.5, 8), (1.0, 8), (0.3, 6), (0.5, 6), (0.8, 6), (1.0, 6)]
FLOORS = [0, 1, 2, 4]

# Live start times per second, one per sample
RATES = [("base", 1.8e6), ("120 MHz", 1.875e6)]


def noise_sums(seed, rms, shift):
    """Return the finished sums of one pass of noise alone under a random code."""

    generator = np.random.default_rng(seed)
    chips = generator.integers(0, 2, model.CHIPS)
    in_phase = np.clip(np.round(generator.normal(0.0, rms, LENGTH)), -8, 7).astype(np.int64)
    quadrature = np.clip(np.round(generator.normal(0.0, rms, LENGTH)), -8, 7).astype(np.int64)
    return model.start_time_sums(in_phase, quadrature, chips, shift)


def reported_energies(sums, floor):
    detector = model.Detector()
    energies = []
    for row in sums.tolist():
        decided = detector.finish(row, model.RESET_RANK, model.RESET_SCALE, floor)
        if decided is not None:
            energies.append(decided[1])
    return energies


def reports(sums, floor):
    return len(reported_energies(sums, floor))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spread-seeds", type=int, default=8)
    arguments = parser.parse_args()

    # Count reports of each row at each floor
    print(f"noise alone, {START_TIMES} start times, rank {model.RESET_RANK}, scale 0x{model.RESET_SCALE:02X},"
          f" seed {arguments.seed}")
    table = []
    for rms, shift in ROWS:
        sums = noise_sums(arguments.seed, rms, shift)
        counts = [reports(sums, floor) for floor in FLOORS]
        table.append((rms, shift, int(sums.max()), counts))
        print(f"  rms {rms} shift {shift}: {counts[0]} reports, largest P {int(sums.max())}", flush=True)

    # Rate at the live sample rate
    print()
    header = "".join(f"  {f'per s {name}':>15s}" for name, _ in RATES)
    print(f"{'rms':>4s} {'shift':>5s} {'reports':>8s}{header}")
    for rms, shift, _, counts in table:
        rates = "".join(f"  {counts[0] * rate / START_TIMES:15,.0f}" for _, rate in RATES)
        print(f"{rms:4.1f} {shift:5d} {counts[0]:8d}{rates}")

    # Reports left by each floor
    print()
    floors = "".join(f" {f'F={floor}':>6s}" for floor in FLOORS)
    print(f"{'rms':>4s} {'shift':>5s} {'largest P':>10s}{floors}")
    for rms, shift, largest, counts in table:
        print(f"{rms:4.1f} {shift:5d} {largest:10d}" + "".join(f" {count:6d}" for count in counts))

    # Spread over other seeds
    spread = range(1, arguments.spread_seeds + 1)
    print()
    print(f"reports over seeds {spread.start} to {spread.stop - 1}, fewest and most at floor 0,"
          f" most at each floor, largest reported P at floor 0")
    print(f"{'rms':>4s} {'shift':>5s} {'fewest':>7s}{floors} {'largest P':>10s}")
    for rms, shift in ROWS:
        counts = []
        largest = 0
        for seed in spread:
            sums = noise_sums(seed, rms, shift)
            energies = reported_energies(sums, 0)
            largest = max([largest] + energies)
            counts.append([len(energies)] + [reports(sums, floor) for floor in FLOORS[1:]])
        fewest = min(row[0] for row in counts)
        most = "".join(f" {max(row[index] for row in counts):6d}" for index in range(len(FLOORS)))
        print(f"{rms:4.1f} {shift:5d} {fewest:7d}{most} {largest:10d}", flush=True)


if __name__ == "__main__":
    main()
