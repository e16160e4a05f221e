#!/usr/bin/env python3
"""Variants of the restart case for the lockstep run, each written as FOLDER/NAME/tests/cases/restart.hex."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases as g  # noqa: E402
import plr_model as m  # noqa: E402

# Name, enabled channels, channels started at the end of epoch 1
VARIANTS = [
    ("alone", 0x0002, 0x0002),
    ("positions_1_2_3", 0x000E, 0x0002),
    ("positions_1_3", 0x000A, 0x0002),
    ("lane_0", 0x000F, 0x0002),
    ("three_lanes", 0x0F0E, 0x0E0E),
]


def variant(folder, enable, start):
    case = g.Case("restart", 71)
    case.setup(enable=enable, ungated=enable, loop_gain=g.TRACK_GAIN)
    seeds = g.distinct_seeds(case.rng, 2)
    txs = g.transmitters_for(case, 2, m.Transmitter.CONTINUOUS, 3, seeds)
    case.stream(noise_seed=0x7171, noise_bits=4, transmitters=txs)
    for c in range(16):
        if enable >> c & 1:
            tx = txs[0] if c == 1 else txs[1]
            case.channel(c, tx.carr_freq, g.CODE_FREQ, tx.code_seed, 0)
    case.event(300, m.CH_START, start)
    case.event(1 * 8 * 1024 + 300, m.PERF_SAMPLES, 0)
    case.params[0] = 2 * 8 * 1024 + 300
    case.run([2 * 8 * 1024 + 1024], latency=lambda c, e: 14 * (c + 1))
    g.CASES = os.path.join(folder, "tests", "cases")
    os.makedirs(g.CASES, exist_ok=True)
    case.write()


for name, enable, start in VARIANTS:
    variant(os.path.join(sys.argv[1], name), enable, start)
