#!/usr/bin/env python3
"""Write the golden vectors of tests/cases/ from the reference model.

usage: python3 model/gen_cases.py [--out DIR] [--check] [--list] [CASE ...]

  --out DIR   write the cases under DIR (default: tests/cases of this checkout)
  --check     regenerate into a scratch folder and compare with DIR; exit 1 on
              any difference
  --list      print the case names and sizes, write nothing
  CASE        write only these cases (default: all)

Each case is a folder DIR/<case>/ with cfg.hex, dma_in.hex, rx.hex, tx.hex,
tx_steps.hex, out.hex, out_flags.hex and a README.rst.  Back-to-back segments
are written as one folder per segment, <case>_seg0, <case>_seg1 and so on,
each a complete case.  A testbench runs them in that order without a pause and
with a commit of the next folder's cfg.hex between segments.

Every case holds for LANES = 4 and LANES = 5: the generator runs the model at
both lane counts on the written beats and stops if any expected figure
differs.  Seeds are fixed, so the output is the same on every run.
"""

import argparse
import filecmp
import random
import sys
import tempfile
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from rse_model import (CANONICAL_NAN, Config, Group, make_beat, pack_dma, random_pairs,
                       random_value, reference_reduce, run_node)

REPOSITORY = Path(__file__).resolve().parents[1]
COMMAND = "python3 model/gen_cases.py"


@dataclass
class Segment:
    name: str
    config: Config
    dma: list
    rx: list
    summary: str
    errors: set = field(default_factory=set)


def f32(value):
    return int(np.float32(value).view(np.uint32))


def pooled_pairs(rng, pool, count):
    return [(index, random_value(rng)) for index in sorted(rng.sample(pool, min(count, len(pool))))]


def run_group(steps, base, span, dma_inputs, seed):
    return Group(steps, base, span, 4, random.Random(seed)).run(dma_inputs)


def check_reference(group, steps, base, span):
    inputs = {rank: [p for beat in beats for p in beat.pairs] for rank, beats in group.dma.items()}
    reference = reference_reduce(inputs, steps, base, span)
    for rank, engine in group.engines.items():
        if engine.output() != sorted(reference.get(rank, {}).items()):
            raise AssertionError(f"rank {rank}: group result differs from the plain sum")


def group_segment(name, steps, base, span, rank, inputs, seed, summary, rng=None, cfg_rank=None):
    rng = rng or random.Random(seed + 1)
    group = run_group(steps, base, span, {r: pack_dma(p, rng) for r, p in inputs.items()}, seed)
    check_reference(group, steps, base, span)
    config = Config(rank if cfg_rank is None else cfg_rank, steps, base, span)
    return Segment(name, config, group.dma[rank], group.rx[rank], summary)


# normal operation

def case_s2_basic():
    steps, base, span = 2, 0x12345400, 10
    rng = random.Random(201)
    pool = sorted(rng.sample(range(base, base + (1 << span)), 160))
    inputs = {rank: pooled_pairs(rng, pool, 48) for rank in range(4)}
    return [group_segment("s2_basic", steps, base, span, 2, inputs, 202,
                          "Two steps at rank 2 in a group of four nodes. Every node draws 48 "
                          "indices from a pool of 160, so many indices meet at both steps.")]


def case_s1():
    steps, base, span = 1, 0x0000FF00, 8
    rng = random.Random(101)
    pool = list(range(base, base + (1 << span)))
    inputs = {rank: pooled_pairs(rng, pool, 40) for rank in range(2)}
    return [group_segment("s1", steps, base, span, 1, inputs, 102,
                          "One step. RANK is 0xABCD, of which only bit 0 is used, so the node "
                          "keeps the upper half.", cfg_rank=0xABCD)]


def chain_inputs(rng, config, others=8):
    """Sparse inputs that give the chosen node pairs to send and receive at every step."""
    steps, rank = config.steps, config.rank
    inputs = {}
    own = []
    for step in range(steps):
        low, high = config.current_range(step)
        kept_low, kept_high = config.kept_range(step)
        far_low, far_high = (low, kept_low) if kept_low > low else (kept_high, high)
        own += random_pairs(rng, far_low, far_high, 2)
    final_low, final_high = config.final_range()
    own += random_pairs(rng, final_low, final_high, min(6, final_high - final_low - 1))
    own.sort()
    inputs[rank] = own

    for step in range(steps):
        partner = config.partner(step)
        kept_low, kept_high = config.kept_range(step)
        mine = [p for p in own if kept_low <= p[0] < kept_high]
        pairs = {p[0]: p[1] for p in random_pairs(rng, kept_low, kept_high, 3)}
        for index, _ in rng.sample(mine, min(2, len(mine))):
            pairs[index] = random_value(rng)
        inputs[partner] = sorted(pairs.items())

    low, high = config.range
    for _ in range(others):
        node = rng.getrandbits(steps)
        if node not in inputs:
            inputs[node] = random_pairs(rng, low, high, 3)
    return inputs


def case_s16_top():
    steps, base, span, rank = 16, 0, 32, 0xFFFF
    rng = random.Random(1601)
    inputs = chain_inputs(rng, Config(rank, steps, base, span))
    return [group_segment("s16_top", steps, base, span, rank, inputs, 1602,
                          "Sixteen steps over the whole index space (span 32) at rank 0xFFFF, "
                          "whose final range is the top 2^16 indices. Partners send a few "
                          "pairs at every step, some on indices that the node holds.", rng)]


def case_s16_span_min():
    steps, base, span, rank = 16, 0x7FF80000, 19, 0x5A3C
    rng = random.Random(1611)
    inputs = chain_inputs(rng, Config(rank, steps, base, span))
    return [group_segment("s16_span_min", steps, base, span, rank, inputs, 1612,
                          "Sixteen steps at the smallest span (span 19), so the final range "
                          "holds 8 indices and a lane covers 1 or 2 of them.", rng)]


def case_span_min():
    steps, base, span, rank = 4, 0x00ABCD80, 7, 9
    rng = random.Random(401)
    pool = list(range(base, base + (1 << span)))
    inputs = {r: [(i, random_value(rng)) for i in pool if rng.random() < 0.7]
              for r in range(1 << steps)}
    return [group_segment("span_min", steps, base, span, rank, inputs, 402,
                          "Four steps at the smallest span (span 7) in a group of 16 nodes "
                          "that each hold about 70% of all indices, so most pairs meet at "
                          "every step and the final lanes are 1 or 2 indices wide.", rng)]


def case_s3_random():
    steps, base, span, rank = 3, 0xCAFE0000, 16, 4
    rng = random.Random(301)
    pool = sorted(rng.sample(range(base, base + (1 << span)), 400))
    inputs = {r: pooled_pairs(rng, pool, 120) for r in range(8)}
    return [group_segment("s3_random", steps, base, span, rank, inputs, 302,
                          "Three steps at rank 4 with 120 pairs a node drawn from a pool of "
                          "400 indices over a 2^16 range.", rng)]


def case_lane_straddle():
    steps, base, span, rank = 3, 0x00600000, 10, 2
    rng = random.Random(501)
    edges = set()
    for node in range(1 << steps):
        for lanes in (4, 5):
            config = Config(node, steps, base, span, lanes)
            for step in range(steps):
                for low, _ in config.lane_bounds(step)[1:]:
                    edges.add(low)
    pool = sorted({e + d for e in edges for d in (-2, -1, 0, 1)})
    inputs = {r: [(i, random_value(rng)) for i in pool if rng.random() < 0.35]
              for r in range(1 << steps)}
    return [group_segment("lane_straddle", steps, base, span, rank, inputs, 502,
                          "Pairs sit on both sides of every lane boundary of every step for 4 "
                          "and 5 lanes, so most beats lie across a boundary.", rng)]


def case_interleave():
    steps, base, span, rank = 2, 0x00700000, 10, 1
    rng = random.Random(521)
    low, high = Config(rank, steps, base, span).kept_range(1)
    width = high - low
    band = range(low + 2 * width // 5, low + 3 * width // 5)
    pool = [i for i in range(base, base + (1 << span)) if i not in band]
    inputs = {r: pooled_pairs(rng, pool, 120) for r in range(4)}
    return [group_segment("interleave", steps, base, span, rank, inputs, 522,
                          "The partner's two source lanes of step 1 send about a dozen beats "
                          "each, interleaved at random. No pair lies in the middle fifth of "
                          "the kept range, so no lane of a 4- or 5-lane engine takes pairs "
                          "from both sources.", rng)]


def case_back_to_back():
    rng = random.Random(601)
    segments = []
    for position, (steps, base, span) in enumerate([(3, 0x00001000, 9), (3, 0x00000200, 9),
                                                     (2, 0xFFFFF000, 12)]):
        low, high = base, base + (1 << span)
        inputs = {r: random_pairs(rng, low, high, 30) for r in range(1 << steps)}
        segments.append(group_segment(
            f"b2b_seg{position}", steps, base, span, 5 & ((1 << steps) - 1), inputs,
            610 + position,
            f"Segment {position} of three run back to back with RANK 5 and a new range in "
            "each segment (the third also has fewer steps).", rng, cfg_rank=5))
    return segments


def case_empty():
    segments = []
    config = Config(5, 3, 0x00000700, 8)
    rx = [make_beat([], True, step=s) for s in range(3)]
    segments.append(Segment("empty_input", config, [make_beat([], True)], rx,
                            "No pair anywhere. Every stream is one empty last beat, and the "
                            "output is one empty last beat."))

    steps, base, span, rank = 2, 0x00000800, 8, 3
    rng = random.Random(701)
    final_low, final_high = Config(rank, steps, base, span).final_range()
    pool = [i for i in range(base, base + (1 << span)) if not final_low <= i < final_high]
    inputs = {r: pooled_pairs(rng, pool, 30) for r in range(4)}
    segments.append(group_segment("empty_result", steps, base, span, rank, inputs, 702,
                                  "Pairs pass through the node on TX, but none falls in its "
                                  "final range, so the output is one empty last beat.", rng))
    return segments


# float corner cases

def case_fp_special():
    steps, base, span, rank = 2, 0x40000000, 8, 0
    plus_inf, minus_inf = 0x7F800000, 0xFF800000
    one, half_ulp = f32(1.0), 0x33800000
    # values at nodes 0..3: node 0 meets node 2 at step 0 and node 1 at step 1
    table = [
        (one, None, f32(-1.0), None),
        (f32(1.5), f32(-1.5), None, None),
        (f32(2.0), f32(3.0), f32(-2.0), None),
        (0x80000000, None, 0x80000000, None),
        (0x80000000, 0x00000000, None, None),
        (0x80000000, None, None, None),
        (0x00000001, None, 0x00000003, None),
        (0x007FFFFF, 0x00000001, None, None),
        (0x00800000, None, 0x80000001, None),
        (0x00000005, 0x80000005, None, None),
        (0x7F7FFFFF, None, 0x7F7FFFFF, None),
        (0x7F7FFFFF, 0x73000000, None, None),
        (0x7F7FFFFF, None, 0x72800000, None),
        (0xFF7FFFFF, 0xFF7FFFFF, None, None),
        (plus_inf, None, one, None),
        (plus_inf, minus_inf, None, None),
        (plus_inf, None, plus_inf, None),
        (0x7FA00001, None, one, None),
        (0xFFC12345, None, 0x7F812345, None),
        (CANONICAL_NAN, None, None, None),
        (minus_inf, None, None, None),
        (plus_inf, one, minus_inf, None),
        (one, None, half_ulp, None),
        (0x3F800001, half_ulp, None, None),
        (one, 0x33800001, None, None),
        (one, half_ulp, half_ulp, half_ulp),
        (f32(3.0), f32(-1.0), 0x00000001, 0x80000001),
        (None, f32(7.0), None, 0x80000000),
        (None, None, 0x00000001, None),
    ]
    inputs = {r: [] for r in range(4)}
    for offset, values in enumerate(table):
        for node, value in enumerate(values):
            if value is not None:
                inputs[node].append((base + 2 * offset, value))

    # far pairs of node 0: raw on TX at step 0, and added before TX at step 1
    raw = [0x7FA00001, 0xFFC00000, 0x80000000, 0x00000007, minus_inf]
    for offset, value in enumerate(raw):
        inputs[0].append((base + 0xC0 + offset, value))
    step_one = [(one, f32(-1.0)), (plus_inf, minus_inf), (0x80000000, None), (0x00000003, 0x00000004),
                (0x7F7FFFFF, 0x7F7FFFFF)]
    for offset, (mine, theirs) in enumerate(step_one):
        inputs[0].append((base + 0x50 + offset, mine))
        if theirs is not None:
            inputs[2].append((base + 0x50 + offset, theirs))
    for node in inputs:
        inputs[node].sort()
    return [group_segment("fp_special", steps, base, span, rank, inputs, 802,
                          "Float corner cases on equal indices: exact cancellation to +0, "
                          "signed zeros, subnormal sums, overflow to infinity with round to "
                          "nearest even, infinities, NaN operands and invalid sums that give "
                          "0x7FC00000, and ties. Unmatched special values pass unchanged, and "
                          "some reach TX raw at step 0 and summed at step 1.",
                          random.Random(801))]


# errors

def case_overflow_dma():
    steps, base, span, rank = 2, 0x00100000, 12, 0
    rng = random.Random(901)
    dense = [(base + 5 * k, random_value(rng)) for k in range(70)]
    rest = random_pairs(rng, base + 1024, base + (1 << span), 40)
    dma = [make_beat([pair], False, rng) for pair in dense] + pack_dma(rest, rng)
    others = {r: pack_dma(random_pairs(rng, base, base + (1 << span), 30), rng) for r in (1, 2, 3)}
    group = run_group(steps, base, span, {rank: dma, **others}, 902)
    return [Segment("err_overflow_dma", Config(rank, steps, base, span), group.dma[rank],
                    group.rx[rank],
                    "Seventy one-pair DMA beats fall in lane 0, so its kept bank of step 0 "
                    "needs 70 words. Words 65 to 70 are dropped with their pairs, and the "
                    "segment ends with the overflow error.", {"overflow"})]


def case_overflow_rx():
    steps, base, span, rank = 1, 0x00200000, 12, 0
    rng = random.Random(1001)
    crowd = [(base + i, random_value(rng)) for i in range(400) if rng.random() < 0.72][:280]
    partner = sorted(crowd + random_pairs(rng, base + 2048, base + 4096, 12))
    own = random_pairs(rng, base, base + 4096, 40)
    group = run_group(steps, base, span, {0: pack_dma(own, rng), 1: pack_dma(partner, rng)}, 1002)
    return [Segment("err_overflow_rx", Config(rank, steps, base, span), group.dma[rank],
                    group.rx[rank],
                    "The partner sends 280 pairs in lane 0's range, 70 full RX beats. The "
                    "received bank keeps the first 64 words and drops the rest, with the "
                    "overflow error.", {"overflow"})]


def case_overflow_kept():
    steps, base, span, rank = 2, 0x00300000, 14, 0
    rng = random.Random(1101)
    own = [(base + 2 * k, random_value(rng)) for k in range(140)]
    own += random_pairs(rng, base + 0x2000, base + 0x4000, 10)
    partner = [(base + 2 * k + 1, random_value(rng)) for k in range(140)]
    partner += random_pairs(rng, base + 0x2000, base + 0x4000, 10)
    inputs = {0: own, 2: partner, 1: random_pairs(rng, base, base + 0x4000, 20)}
    group = run_group(steps, base, span, {r: pack_dma(sorted(p), rng) for r, p in inputs.items()},
                      1102)
    return [Segment("err_overflow_kept", Config(rank, steps, base, span), group.dma[rank],
                    group.rx[rank],
                    "Step 0 merges 140 kept and 140 received pairs of lane 0 into 280 pairs, "
                    "all kept for lane 0 of step 1. Its word packer needs 70 words, so the "
                    "last 24 pairs are dropped with the overflow error.", {"overflow"})]


def case_dma_errors():
    steps, base, span, rank = 2, 0x00400000, 10, 1
    rng = random.Random(1201)
    low, high = base, base + (1 << span)
    own = random_pairs(rng, low, high, 40)
    beats = pack_dma(own, rng, empty_last=False)
    beats[-1].last = False
    bad = [
        (2, make_beat([(own[8][0] + 0, 1), (own[8][0] + 1, 2)], False, rng, keep=0b0101)),
        (4, make_beat([(own[16][0], 3), (high, 4)], False, rng)),
        (6, make_beat([(own[2][0], 5)], False, rng)),
        (8, make_beat([(own[33][0] + 1, 6), (own[32][0] + 1, 7)], False, rng)),
    ]
    for position, beat in reversed(bad):
        beats.insert(position, beat)
    beats.append(make_beat([(high - 1, 8)], True, rng, keep=0b0010))
    inputs = {rank: beats}
    for node in (0, 2, 3):
        inputs[node] = pack_dma(random_pairs(rng, low, high, 30), rng)
    group = run_group(steps, base, span, inputs, 1202)
    return [Segment("err_dma", Config(rank, steps, base, span), group.dma[rank], group.rx[rank],
                    "Five DMA beats are dropped whole: a malformed keep, a pair above the "
                    "range, a beat below the last accepted index, pairs out of order within "
                    "a beat, and a last beat with a malformed keep, whose last flag still "
                    "ends the input.", {"dma"})]


def clean_rx(steps, base, span, rank, seed, count=40):
    rng = random.Random(seed)
    low, high = base, base + (1 << span)
    inputs = {r: pack_dma(random_pairs(rng, low, high, count), rng) for r in range(1 << steps)}
    group = run_group(steps, base, span, inputs, seed + 1)
    steps_of = []
    current = []
    for beat in group.rx[rank]:
        current.append(beat)
        if beat.last:
            steps_of.append(current)
            current = []
    return group, steps_of


def data_beat(beats, last=False):
    for beat in beats:
        if beat.keep and beat.last == last:
            return beat
    raise AssertionError("no beat with pairs")


def case_rx_step():
    steps, base, span, rank = 3, 0x00500000, 10, 6
    group, streams = clean_rx(steps, base, span, rank, 1301, 60)
    data_beat(streams[1]).step = 2
    streams[2][-1].step = 0
    rx = [beat for stream in streams for beat in stream]
    return [Segment("err_rx_step", Config(rank, steps, base, span), group.dma[rank], rx,
                    "Two RX beats carry the wrong step and are dropped whole: a data beat "
                    "of step 1 tagged 2, and the last beat of step 2 tagged 0, whose last "
                    "flag still ends step 2.", {"rx_step"})]


def case_rx_data():
    steps, base, span, rank = 3, 0x00500400, 10, 3
    group, streams = clean_rx(steps, base, span, rank, 1401, 60)
    config = Config(rank, steps, base, span)
    data_beat(streams[0]).keep = 0b1011
    beat = data_beat(streams[1])
    last_slot = len(beat.pairs) - 1
    slots = list(beat.slots)
    slots[last_slot] = (config.kept_range(1)[1], slots[last_slot][1])
    beat.slots = tuple(slots)
    first = data_beat(streams[2])
    repeat = make_beat(first.pairs, False, step=2)
    streams[2].insert(streams[2].index(first) + 1, repeat)
    rx = [beat for stream in streams for beat in stream]
    return [Segment("err_rx_data", Config(rank, steps, base, span), group.dma[rank], rx,
                    "Three RX beats are dropped whole: a malformed keep at step 0, a pair "
                    "outside the kept range at step 1, and a repeated beat at step 2 whose "
                    "pairs are not above those already stored.", {"rx_data"})]


def case_partner():
    steps, base, span, rank = 2, 0x00500800, 9, 0
    group, streams = clean_rx(steps, base, span, rank, 1501)
    streams[1][-1].error = True
    loud = Segment("err_partner", Config(rank, steps, base, span), group.dma[rank],
                   [b for s in streams for b in s],
                   "rx_error is 1 on the last RX beat of step 1, so the result is complete "
                   "and the output ends with dma_out_error.", {"partner"})

    group, streams = clean_rx(steps, base, span, rank, 1511)
    first = streams[0][0] if len(streams[0]) > 1 else None
    if first is None:
        raise AssertionError("step 0 needs two beats")
    first.error = True
    quiet = Segment("rx_error_not_last", Config(rank, steps, base, span), group.dma[rank],
                    [b for s in streams for b in s],
                    "rx_error is 1 only on a beat that is not a last beat, where it is "
                    "ignored, so dma_out_error stays 0.")
    return [loud, quiet]


CASES = [case_s2_basic, case_s1, case_s16_top, case_s16_span_min, case_span_min, case_s3_random,
         case_lane_straddle, case_interleave, case_back_to_back, case_empty, case_fp_special, case_overflow_dma,
         case_overflow_rx, case_overflow_kept, case_dma_errors, case_rx_step, case_rx_data,
         case_partner]


# checks and files

def expected(segment, lanes):
    config = Config(segment.config.rank, segment.config.steps, segment.config.base,
                    segment.config.span, lanes)
    engine = run_node(config, segment.dma, segment.rx)
    return engine, (engine.output(), engine.out_error, engine.merged_count(),
                    [engine.tx_pairs(s) for s in range(config.steps)])


def is_nan(value):
    return (value & 0x7F800000) == 0x7F800000 and value & 0x007FFFFF


def check_segment(segment):
    engine, figures = expected(segment, 4)
    _, other = expected(segment, 5)
    if figures != other:
        raise AssertionError(f"{segment.name}: results differ between 4 and 5 lanes")
    if engine.errors != segment.errors:
        raise AssertionError(f"{segment.name}: errors {sorted(engine.errors)}, "
                             f"expected {sorted(segment.errors)}")

    # every bank within its pairs over four plus one word, partial DMA beats aside
    if "overflow" not in engine.errors:
        for step in range(segment.config.steps):
            for lanes_engine in (engine, expected(segment, 5)[0]):
                for words, pairs in zip(lanes_engine.received_words[step] + lanes_engine.kept_words[step],
                                        lanes_engine.received[step] + lanes_engine.kept[step]):
                    if words > -(-len(pairs) // 4) + 1:
                        raise AssertionError(f"{segment.name}: {words} words for {len(pairs)} pairs")

    # keep the vectors clear of a non-canonical NaN passing a merge unmatched
    for step in range(segment.config.steps):
        for lane in range(segment.config.lanes):
            kept = {i for i, _ in engine.kept[step][lane]}
            received = {i for i, _ in engine.received[step][lane]}
            for index, value in engine.merged[step][lane]:
                if (index in kept) != (index in received) and is_nan(value) \
                        and value != CANONICAL_NAN:
                    raise AssertionError(f"{segment.name}: NaN {value:#x} passes a merge")
    return engine


def pair_word(pair):
    return (pair[0] << 32) | pair[1]


def beat_data(beat):
    return sum(pair_word(slot) << (64 * p) for p, slot in enumerate(beat.slots))


def hex_lines(width, entries):
    return "".join(f"{entry:0{width}x}\n" for entry in [len(entries)] + list(entries))


def segment_files(segment, engine):
    config = segment.config
    dma = [((int(b.last) << 4 | b.keep) << 256) | beat_data(b) for b in segment.dma]
    rx = [(b.step << 264) | ((int(b.error) << 5 | int(b.last) << 4 | b.keep) << 256) | beat_data(b)
          for b in segment.rx]
    tx = [(step << 64) | pair_word(pair) for step in range(config.steps)
          for pair in engine.tx_pairs(step)]
    return {
        "cfg.hex": hex_lines(8, [config.rank, config.steps, config.base, config.span, 1]),
        "dma_in.hex": hex_lines(68, dma),
        "rx.hex": hex_lines(68, rx),
        "tx.hex": hex_lines(18, tx),
        "tx_steps.hex": hex_lines(8, [len(engine.tx_pairs(s)) for s in range(config.steps)]),
        "out.hex": hex_lines(16, [pair_word(p) for p in engine.output()]),
        "out_flags.hex": hex_lines(8, [int(engine.out_error), engine.merged_count()]),
        "README.rst": readme(segment, engine),
    }


def readme(segment, engine):
    config = segment.config
    rows = [
        ("RANK", f"0x{config.rank:04X}"),
        ("STEPS", str(config.steps)),
        ("RANGE_BASE", f"0x{config.base:08X}"),
        ("RANGE_SPAN", str(config.span)),
        ("DMA input beats", str(len(segment.dma))),
        ("RX beats", str(len(segment.rx))),
        ("TX pairs by step", " ".join(str(len(engine.tx_pairs(s))) for s in range(config.steps))),
        ("Result pairs", str(len(engine.output()))),
        ("Merged pairs", str(engine.merged_count())),
        ("dma_out_error", str(int(engine.out_error))),
        ("Errors", ", ".join(sorted(engine.errors)) or "none"),
    ]
    width = max(len(name) for name, _ in rows)
    value_width = max(len(value) for _, value in rows)
    rule = f"{'=' * width}  {'=' * value_width}\n"
    table = rule + f"{'Figure':<{width}}  Value\n" + rule
    table += "".join(f"{name:<{width}}  {value}\n" for name, value in rows) + rule
    title = segment.name
    return (f"{title}\n{'=' * len(title)}\n\n{segment.summary}\n\n"
            f"The files in this folder are generated by ``{COMMAND}`` from the reference model "
            f"and must not be edited by hand. They hold for LANES = 4 and LANES = 5.\n\n"
            f"{table}")


def build(selected):
    segments = []
    for case in CASES:
        for segment in case():
            if not selected or segment.name in selected or \
                    segment.name.rsplit("_seg", 1)[0] in selected:
                segments.append((segment, check_segment(segment)))
    return segments


def write(segments, out):
    for segment, engine in segments:
        folder = out / segment.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in segment_files(segment, engine).items():
            (folder / name).write_text(text)


def compare(segments, out):
    differ = []
    with tempfile.TemporaryDirectory() as scratch:
        write(segments, Path(scratch))
        for segment, _ in segments:
            fresh = Path(scratch) / segment.name
            for path in sorted(fresh.iterdir()):
                stored = out / segment.name / path.name
                if not stored.exists() or not filecmp.cmp(path, stored, shallow=False):
                    differ.append(f"{segment.name}/{path.name}")
    return differ


def main(argv=None):
    paragraphs = __doc__.split("\n\n")
    parser = argparse.ArgumentParser(description=paragraphs[0],
                                     usage=paragraphs[1].split("usage: ")[1],
                                     epilog="\n\n".join(paragraphs[3:]),
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases", metavar="DIR",
                        help="write the cases under DIR (default: tests/cases of this checkout)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with DIR, exit 1 on "
                             "any difference")
    parser.add_argument("--list", action="store_true",
                        help="print the case names and sizes, write nothing")
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="write only these cases (default: all)")
    args = parser.parse_args(argv)

    segments = build(set(args.cases))
    if args.cases and not segments:
        parser.error(f"no case named {' '.join(args.cases)}")

    if args.list:
        for segment, engine in segments:
            print(f"{segment.name:20s} steps {segment.config.steps:2d}  dma {len(segment.dma):3d}  "
                  f"rx {len(segment.rx):3d}  tx {sum(len(engine.tx_pairs(s)) for s in range(segment.config.steps)):4d}  "
                  f"out {len(engine.output()):4d}  merged {engine.merged_count():5d}  "
                  f"error {int(engine.out_error)}")
        beats = sum(len(s.dma) + len(s.rx) for s, _ in segments)
        print(f"{len(segments)} segments, {beats} input beats")
        return 0

    if args.check:
        differ = compare(segments, args.out)
        for name in differ:
            print(f"differs: {name}")
        print(f"{len(segments)} segments checked, {len(differ)} files differ")
        return 1 if differ else 0

    write(segments, args.out)
    print(f"wrote {len(segments)} segments under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
