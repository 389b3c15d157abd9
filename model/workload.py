#!/usr/bin/env python3
"""Estimate the throughput figure of the sustained workload from the model.

usage: python3 model/workload.py [--lanes L ...] [--gaps G ...] [--segments K]

The workload is a 16-step segment over the whole index space with evenly
spread keys.  At step 0 every lane's kept bank is three quarters full (192
pairs).  At every step the partner sends 192 pairs into every lane's range,
one in eight of them on an index that the lane keeps.  The kept side of later
steps is whatever the model's merges leave, so fill-in and halving both show.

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


def received_pairs(kept, low, high):
    kept_indices = [index for index, _ in kept]
    equal = FILL // EQUAL_EVERY
    chosen = set(kept_indices[k * len(kept_indices) // equal] for k in range(equal)) \
        if len(kept_indices) >= equal else set(kept_indices)
    taken = set(kept_indices)
    for index in spread(low, high, FILL - len(chosen)):
        while index in taken or index in chosen:
            index += 1
        chosen.add(index)
    return [(index, 0x3F800000) for index in sorted(chosen)]


def run_segment(lanes):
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
            pairs = received_pairs(engine.kept[step][lane], low, high)
            beats += [make_beat(pairs[i:i + PAIRS_PER_BEAT], False, step=step)
                      for i in range(0, len(pairs), PAIRS_PER_BEAT)]
        beats.append(make_beat([], True, step=step))
        engine.receive(step, beats)
        engine.merge(step)
    if engine.errors:
        raise AssertionError(f"workload raised {sorted(engine.errors)}")
    return engine, len(dma_beats)


def main(argv=None):
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].split("usage: ")[1])
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5])
    parser.add_argument("--gaps", type=int, nargs="+", default=[26, 32])
    parser.add_argument("--segments", type=int, default=4)
    args = parser.parse_args(argv)

    print("Estimate from the reference model, not a measurement.")
    for lanes in args.lanes:
        engine, load_beats = run_segment(lanes)
        merged = engine.merged_count()
        slowest = [max(len(m) for m in engine.merged[s]) for s in range(STEPS)]
        kept = [sum(len(k) for k in engine.kept[s]) // lanes for s in range(STEPS)]
        words = max(max(w) for w in engine.kept_words + engine.received_words)
        result_beats = -(-len(engine.output()) // PAIRS_PER_BEAT)

        print(f"\nLANES = {lanes}, 16 steps, span 32, {FILL} kept and {FILL} received pairs "
              f"a lane at step 0, 1 in {EQUAL_EVERY} received indices equal to a kept one")
        print("kept pairs a lane by step:  " + " ".join(str(k) for k in kept))
        print("slowest lane's merged pairs: " + " ".join(str(m) for m in slowest))
        print(f"fullest bank: {words} of 64 words")
        print(f"merged pairs per segment: {merged}")
        print(f"DMA input beats per segment: {load_beats}, result beats: {result_beats}")
        for gap in args.gaps:
            phase = sum(slowest) + (STEPS - 1) * gap
            overall = args.segments * (load_beats + phase) + result_beats
            print(f"gap {gap:2d} cycles: step phase {phase} cycles, "
                  f"pairs_per_cycle {merged / phase:.3f}, "
                  f"over {args.segments} segments with loads {args.segments * merged / overall:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
