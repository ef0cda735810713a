#!/usr/bin/env python3
"""Acquisition of the reference model over many draws of data and noise.

Runs the sequence of the specification (section Acquisition) and the reference model's own
acquisition run on channel.transmit for every seed in a range, and prints a table of seeds that miss
the acquisition criteria and a count per constellation and DD step.
"""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import channel  # noqa: E402
from dseq_model import CM, DD, Channel, Config  # noqa: E402

ERROR_POWER_LIMIT = {0: 6400, 1: 1600}
MEASURED_SYMBOLS = 500
DELAY = 3

# symbols in CM and in DD mode
LENGTHS = {0: (1000, 1500), 1: (2000, 2000)}

# DD step after the switch: the sequence sets the mode bit alone and keeps mu_ff 6, the model's own
# acquisition run writes mu_ff 7 with it
DD_MU_FF = {"sequence": 6, "model": 7}


def schedule(qam, variant):
    cm_symbols, dd_symbols = LENGTHS[qam]
    return [
        (cm_symbols, Config(mode=CM, qam=qam, mu_ff=6, mu_fb=7, kp=3, ki=12)),
        (dd_symbols, Config(mode=DD, qam=qam, mu_ff=DD_MU_FF[variant], mu_fb=7, kp=3, ki=12)),
    ]


def run(job):
    qam, variant, seed = job
    steps = schedule(qam, variant)
    count = sum(length for length, _ in steps)
    words, symbols = channel.transmit(count, qam, seed)
    state = Channel()
    decisions = []
    power = []
    for length, cfg in steps:
        for _ in range(length):
            decisions.append(state.symbol(words[len(decisions)], cfg)[2])
            u = state.state()["last"]["u"]
            power.append(u[0] ** 2 + u[1] ** 2)

    start = count - MEASURED_SYMBOLS
    error_power = sum(power[start:]) / MEASURED_SYMBOLS
    errors = min(
        sum(
            1 for n in range(start, count)
            if decisions[n] != channel.decision_byte(channel.rotate(symbols[n - DELAY], turns), qam)
        )
        for turns in range(4)
    )
    acquired = error_power < ERROR_POWER_LIMIT[qam] and errors == 0
    return qam, variant, seed, error_power, errors, acquired


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=1300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    jobs = [
        (qam, variant, seed)
        for qam in (0, 1)
        for variant in DD_MU_FF
        for seed in range(args.first, args.last + 1)
    ]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run, jobs, chunksize=8)

    print(f"seeds {args.first} to {args.last} of channel.transmit")
    print()
    print("qam   DD step             seed   mean abs(u)^2   decision errors")
    for qam, variant, seed, error_power, errors, acquired in results:
        if not acquired:
            name = f"{variant} (mu_ff {DD_MU_FF[variant]})"
            print(f"{(64, 256)[qam]:<5} {name:<19} {seed:>4}   {error_power:>13.0f}   {errors:>15}")
    print()
    print("qam   DD step             acquired   missed   worst mean abs(u)^2 of the acquired")
    for qam in (0, 1):
        for variant in DD_MU_FF:
            rows = [row for row in results if row[0] == qam and row[1] == variant]
            acquired = [row for row in rows if row[5]]
            worst = max((row[3] for row in acquired), default=float("nan"))
            name = f"{variant} (mu_ff {DD_MU_FF[variant]})"
            print(f"{(64, 256)[qam]:<5} {name:<19} {len(acquired):>8}   {len(rows) - len(acquired):>6}   {worst:>.0f}")


if __name__ == "__main__":
    main()
