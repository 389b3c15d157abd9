#!/usr/bin/env python3
"""Estimate the throughput figure of the sustained workload from the model.

usage: python3 model/workload.py [--lanes L ...] [--gaps G ...] [--segments K]

The workload is a 16-step segment over the whole index space with evenly
spread keys.  At step 0 every lane's kept bank is three quarters full (192
pairs), and one in eight received indices equals a kept one at every step.
The kept side of later steps is whatever the model's merges leave.  Two
partners are estimated: a partner in step with the engine, which sends each
lane as many pairs as the lane keeps (its own merges shrink alike), and a
partner that sends 192 pairs into every lane's range at every step.

The step phase is estimated as the sum over steps of the slowest lane's merged
pairs (one pair a cycle) plus one step-to-step gap between steps.  The figures
are estimates from the model, not measurements.
"""

import argparse
import sys

from rse_model import PAIRS_PER_BEAT, Config, Engine, make_beat, pack_dma

STEPS = 16
SPAN = 32
FILL = 192
EQUAL_EVERY = 8


def spread(low, high, count):
    return [low + (2 * k + 1) * (high - low) // (2 * count) for k in range(count)]


def received_pairs(kept, low, high, count):
    kept_indices = [index for index, _ in kept]
    equal = min(count // EQUAL_EVERY, len(kept_indices))
    chosen = set(kept_indices[k * len(kept_indices) // equal] for k in range(equal))
    taken = set(kept_indices)
    for index in spread(low, high, count - len(chosen)):
        while index in taken or index in chosen:
            index += 1
        chosen.add(index)
    return [(index, 0x3F800000) for index in sorted(chosen)]


def run_segment(lanes, mirror=True):
    config = Config(0, STEPS, 0, SPAN, lanes)
    engine = Engine(config)

    dma = []
    for low, high in config.lane_bounds(0):
        dma += [(index, 0x3F800000) for index in spread(low, high, FILL)]
    far_low, far_high = config.kept_range(0)[1], 1 << SPAN
    dma += [(index, 0x3F800000) for index in spread(far_low, far_high, FILL * lanes)]
    dma_beats = pack_dma(sorted(dma), empty_last=False)
    engine.load(dma_beats)

    for step in range(STEPS):
        beats = []
        for lane, (low, high) in enumerate(engine.bounds[step]):
            kept = engine.kept[step][lane]
            pairs = received_pairs(kept, low, high, len(kept) if mirror else FILL)
            beats += [make_beat(pairs[i:i + PAIRS_PER_BEAT], False, step=step)
                      for i in range(0, len(pairs), PAIRS_PER_BEAT)]
        beats.append(make_beat([], True, step=step))
        engine.receive(step, beats)
        engine.merge(step)
    if engine.errors:
        raise AssertionError(f"workload raised {sorted(engine.errors)}")
    return engine, len(dma_beats)


def report(lanes, mirror, gaps, segments):
    engine, load_beats = run_segment(lanes, mirror)
    merged = engine.merged_count()
    slowest = [max(len(m) for m in engine.merged[s]) for s in range(STEPS)]
    kept = [sum(len(k) for k in engine.kept[s]) // lanes for s in range(STEPS)]
    received = [sum(len(r) for r in engine.received[s]) // lanes for s in range(STEPS)]
    words = max(max(w) for w in engine.kept_words + engine.received_words)
    result_beats = -(-len(engine.output()) // PAIRS_PER_BEAT)

    partner = "in step with the engine" if mirror else f"sending {FILL} pairs a lane every step"
    print(f"\nLANES = {lanes}, partner {partner}")
    print("kept pairs a lane by step:     " + " ".join(str(k) for k in kept))
    print("received pairs a lane by step: " + " ".join(str(r) for r in received))
    print("slowest lane's merged pairs:   " + " ".join(str(m) for m in slowest))
    print(f"fullest bank: {words} of 64 words")
    print(f"merged pairs per segment: {merged}")
    print(f"DMA input beats per segment: {load_beats}, result beats: {result_beats}")
    for gap in gaps:
        phase = sum(slowest) + (STEPS - 1) * gap
        overall = segments * (load_beats + phase) + result_beats
        print(f"gap {gap:2d} cycles: step phase {phase} cycles, "
              f"pairs_per_cycle {merged / phase:.3f}, "
              f"over {segments} segments with loads {segments * merged / overall:.3f}")


def main(argv=None):
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].split("usage: ")[1])
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5])
    parser.add_argument("--gaps", type=int, nargs="+", default=[26, 32])
    parser.add_argument("--segments", type=int, default=4)
    args = parser.parse_args(argv)

    print("Estimate from the reference model, not a measurement.")
    for mirror in (True, False):
        for lanes in args.lanes:
            report(lanes, mirror, args.gaps, args.segments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
