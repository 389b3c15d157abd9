#!/usr/bin/env python3
"""Print the model's step-by-step view of a stored case.

usage: python3 model/show_case.py CASE_FOLDER [--lanes L]

For every step it prints the kept range, and for every lane its bounds, the
words and pairs of its kept and received banks, and its merged pairs, then the
TX pairs of the step and, at the end, the errors and the result.
"""

import argparse
import sys
from pathlib import Path

from rse_model import Beat, Config, run_node


def read_words(path):
    words = [int(line, 16) for line in path.read_text().split()]
    return words[1:words[0] + 1]


def read_beats(path, with_step):
    beats = []
    for word in read_words(path):
        flags = (word >> 256) & 0xFF
        slots = tuple(((word >> (64 * p + 32)) & 0xFFFFFFFF, (word >> (64 * p)) & 0xFFFFFFFF)
                      for p in range(4))
        step = (word >> 264) & 0xF if with_step else 0
        beats.append(Beat(flags & 0xF, bool(flags & 0x10), slots, step, bool(flags & 0x20)))
    return beats


def read_case(folder, lanes):
    rank, steps, base, span, _ = read_words(folder / "cfg.hex")
    config = Config(rank, steps, base, span, lanes)
    return config, read_beats(folder / "dma_in.hex", False), read_beats(folder / "rx.hex", True)


def main(argv=None):
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].split("usage: ")[1])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args(argv)

    config, dma, rx = read_case(args.folder, args.lanes)
    engine = run_node(config, dma, rx)
    print(f"rank {config.rank:#06x}  steps {config.steps}  base {config.base:#010x}  "
          f"span {config.span}  lanes {config.lanes}  DMA beats {len(dma)}  RX beats {len(rx)}")
    for step in range(config.steps):
        low, high = config.kept_range(step)
        print(f"\nstep {step}: kept [{low:#010x}, {high:#010x})  TX pairs {len(engine.tx_pairs(step))}"
              f"  tx_error {int(engine.tx_error[step])}")
        print("  lane  bounds                     kept w/p   recv w/p   merged  equal")
        for lane, (lane_low, lane_high) in enumerate(engine.bounds[step]):
            print(f"  {lane:4d}  [{lane_low:#010x}, {lane_high:#010x})"
                  f"  {engine.kept_words[step][lane]:3d}/{len(engine.kept[step][lane]):3d}"
                  f"    {engine.received_words[step][lane]:3d}/{len(engine.received[step][lane]):3d}"
                  f"    {len(engine.merged[step][lane]):4d}  {engine.equal[step][lane]:5d}")
    print(f"\nerrors: {', '.join(sorted(engine.errors)) or 'none'}  "
          f"dma_out_error {int(engine.out_error)}  merged pairs {engine.merged_count()}  "
          f"result pairs {len(engine.output())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
