import random

import numpy as np
import pytest

from rse_model import (BANK_WORDS, CANONICAL_NAN, Config, ConfigError, Engine, Group, StreamError,
                       fadd, make_beat, pack_dma, random_pairs, run_node, split_steps)

SPECIAL_VALUES = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x00800000,
                  0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7FA00001,
                  0xFFC12345, 0x3F800000, 0xBF800000, 0x33800000, 0x34000000]


def any_value(rng):
    if rng.random() < 0.25:
        return rng.choice(SPECIAL_VALUES)
    return int(np.float32(rng.uniform(-4.0, 4.0)).view(np.uint32))


def dense_tree_sum(inputs, steps, base, span):
    nodes = 1 << steps
    values = np.zeros((nodes, 1 << span), dtype=np.uint32)
    present = np.zeros((nodes, 1 << span), dtype=bool)
    for rank, pairs in inputs.items():
        for index, value in pairs:
            values[rank, index - base] = value
            present[rank, index - base] = True

    for step in range(steps):
        partner = np.arange(nodes) ^ (1 << (steps - 1 - step))
        other_values = values[partner]
        other_present = present[partner]
        with np.errstate(over="ignore", invalid="ignore"):
            total = (values.view(np.float32) + other_values.view(np.float32)).view(np.uint32)
        total[np.isnan(total.view(np.float32))] = CANONICAL_NAN
        both = present & other_present
        values = np.where(both, total, np.where(present, values, other_values))
        present = present | other_present
    return values, present


def empty_rx(steps):
    return [make_beat([], True, step=s) for s in range(steps)]


# group against dense sum

@pytest.mark.parametrize("steps,span,lanes,density,seed", [
    (1, 4, 4, 0.9, 1), (1, 8, 5, 0.3, 2), (2, 6, 4, 0.5, 3), (2, 9, 5, 0.2, 4),
    (3, 6, 4, 1.0, 5), (3, 10, 4, 0.1, 6), (4, 7, 5, 0.6, 7), (4, 10, 4, 0.05, 8),
    (5, 9, 5, 0.3, 9), (6, 10, 4, 0.2, 10),
])
def test_group_equals_dense_sum(steps, span, lanes, density, seed):
    rng = random.Random(seed)
    base = rng.randrange(0, 1 << (32 - span)) << span
    count = int(density * (1 << span))
    inputs = {rank: random_pairs(rng, base, base + (1 << span), rng.randint(0, count), any_value)
              for rank in range(1 << steps)}
    group = Group(steps, base, span, lanes, rng).run(
        {rank: pack_dma(pairs, rng) for rank, pairs in inputs.items()})
    values, present = dense_tree_sum(inputs, steps, base, span)

    for rank in range(1 << steps):
        engine = group.engines[rank]
        assert not engine.errors
        low, high = engine.config.final_range()
        expected = [(low + i, int(values[rank, low - base + i]))
                    for i in range(high - low) if present[rank, low - base + i]]
        assert engine.output() == expected


def test_group_streams_replay_on_one_node():
    rng = random.Random(11)
    steps, base, span = 3, 0x8000, 12
    inputs = {rank: random_pairs(rng, base, base + (1 << span), 200) for rank in range(8)}
    group = Group(steps, base, span, 4, rng).run(
        {rank: pack_dma(pairs, rng) for rank, pairs in inputs.items()})
    for rank in (0, 5):
        for lanes in (4, 5):
            engine = run_node(group.config(rank, lanes), group.dma[rank], group.rx[rank])
            assert not engine.errors
            assert engine.output() == group.engines[rank].output()
            for step in range(steps):
                assert engine.tx_pairs(step) == group.engines[rank].tx_pairs(step)


# lane bounds

@pytest.mark.parametrize("lanes", [4, 5])
def test_lane_bounds_nest(lanes):
    rng = random.Random(lanes)
    checked = 0
    for span in range(4, 33):
        for steps in range(1, min(16, span - 3) + 1):
            for rank in (0, (1 << steps) - 1, rng.getrandbits(steps)):
                config = Config(rank, steps, 0, span, lanes)
                for step in range(steps):
                    bounds = config.lane_bounds(step)
                    low, high = config.kept_range(step)
                    assert bounds[0][0] == low and bounds[-1][1] == high
                    assert all(a[1] == b[0] for a, b in zip(bounds, bounds[1:]))
                    if step + 1 < steps:
                        for child_low, child_high in config.lane_bounds(step + 1):
                            assert any(parent_low <= child_low and child_high <= parent_high
                                       for parent_low, parent_high in bounds)
                            checked += 1
    assert checked > 10000


def test_ranges_of_a_group_tile_the_range():
    steps, base, span = 4, 0x1000, 8
    finals = sorted(Config(rank, steps, base, span).final_range() for rank in range(16))
    assert finals[0][0] == base and finals[-1][1] == base + (1 << span)
    assert all(a[1] == b[0] for a, b in zip(finals, finals[1:]))
    assert Config(0xFFF6, 2, 0, 8).final_range() == Config(2, 2, 0, 8).final_range()


@pytest.mark.parametrize("config", [
    Config(0, 0, 0, 8), Config(0, 17, 0, 32), Config(0, 4, 0, 6), Config(0, 1, 0, 33),
    Config(0, 2, 0x100, 10),
])
def test_invalid_configuration(config):
    with pytest.raises(ConfigError):
        Engine(config)


# float adds

@pytest.mark.parametrize("a,b,total", [
    (0x3F800000, 0xBF800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x00000001, 0x00000001, 0x00000002),
    (0x007FFFFF, 0x00000001, 0x00800000),
    (0x00800000, 0x80000001, 0x007FFFFF),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73800000, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    (0x7F800000, 0xFF800000, CANONICAL_NAN),
    (0x7FA00001, 0x3F800000, CANONICAL_NAN),
    (0xFFC12345, 0x7F800000, CANONICAL_NAN),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
])
def test_fadd(a, b, total):
    assert fadd(a, b) == total
    assert fadd(b, a) == total


# DMA checks

def test_dma_checks_drop_whole_beats():
    config = Config(0, 1, 0x100, 8)
    beats = [
        make_beat([(0x101, 1), (0x102, 2)], False),
        make_beat([(0x103, 3), (0x104, 4)], False, keep=0b0101),
        make_beat([(0x105, 5), (0x200, 6)], False),
        make_beat([(0x102, 7)], False),
        make_beat([(0x107, 8), (0x106, 9)], False),
        make_beat([(0x108, 10), (0x1F0, 11)], False),
        make_beat([(0x109, 12)], True, keep=0b0010),
    ]
    engine = run_node(config, beats, empty_rx(1))
    assert engine.errors == {"dma"}
    assert engine.output() == [(0x101, 1), (0x102, 2), (0x108, 10)]
    assert engine.tx_pairs(0) == [(0x1F0, 11)]


def test_dma_input_ends_at_the_last_beat():
    config = Config(0, 1, 0, 8)
    with pytest.raises(StreamError):
        run_node(config, [make_beat([(1, 1)], False)], empty_rx(1))
    engine = run_node(config, [make_beat([], True)], empty_rx(1))
    assert engine.output() == [] and not engine.errors


# RX checks

def test_rx_step_error_keeps_the_last_flag():
    config = Config(1, 2, 0, 8)
    rx = [
        make_beat([(0x10, 1)], False, step=0),
        make_beat([(0x11, 2)], True, step=1),
        make_beat([(0x41, 3)], False, step=1),
        make_beat([(0x42, 4)], True, step=0),
    ]
    engine = run_node(config, [make_beat([], True)], rx)
    assert engine.errors == {"rx_step"}
    assert engine.output() == [(0x41, 3)]
    assert engine.tx_pairs(1) == [(0x10, 1)]
    assert engine.merged_count() == 2


def test_rx_data_checks():
    config = Config(0, 1, 0, 8, 4)
    rx = [
        make_beat([(0x01, 1), (0x02, 2)], False),
        make_beat([(0x03, 3)], False, keep=0b1000),
        make_beat([(0x04, 4), (0x80, 5)], False),
        make_beat([(0x02, 6)], False),
        make_beat([(0x06, 7), (0x05, 8)], False),
        make_beat([(0x07, 9), (0x21, 10)], True),
    ]
    engine = run_node(config, [make_beat([], True)], rx)
    assert engine.errors == {"rx_data"}
    assert engine.output() == [(0x01, 1), (0x02, 2), (0x07, 9), (0x21, 10)]


def test_rx_error_counts_only_on_a_last_beat():
    config = Config(0, 2, 0, 8)
    dma = [make_beat([(0x10, 1)], True)]
    quiet = [make_beat([], False, step=0, error=True), make_beat([], True, step=0),
             make_beat([], True, step=1)]
    assert not run_node(config, dma, quiet).errors
    loud = [make_beat([], True, step=0), make_beat([], True, step=1, error=True)]
    engine = run_node(config, dma, loud)
    assert engine.errors == {"partner"}
    assert engine.output() == [(0x10, 1)]


def test_split_steps_needs_every_step():
    with pytest.raises(StreamError):
        split_steps([make_beat([], True, step=0)], 2)


# storage limit

def single_pair_beats(indices, last=True):
    beats = [make_beat([(index, 0x3F800000)], False) for index in indices]
    beats[-1].last = last
    return beats


def test_dma_overflow_drops_beats_past_the_bank():
    config = Config(0, 1, 0, 12, 4)
    engine = run_node(config, single_pair_beats(range(BANK_WORDS)), empty_rx(1))
    assert not engine.errors and engine.kept_words[0][0] == BANK_WORDS

    engine = run_node(config, single_pair_beats(range(BANK_WORDS + 3)), empty_rx(1))
    assert engine.errors == {"overflow"}
    assert engine.output() == [(i, 0x3F800000) for i in range(BANK_WORDS)]


def test_straddling_beat_counts_in_both_lanes():
    config = Config(0, 1, 0, 12, 4)
    boundary = config.lane_bounds(0)[1][0]
    dma = single_pair_beats(range(boundary - BANK_WORDS, boundary - 1), last=False)
    dma.append(make_beat([(boundary - 1, 5), (boundary, 6)], True))
    engine = run_node(config, dma, empty_rx(1))
    assert not engine.errors and engine.kept_words[0][:2] == [BANK_WORDS, 1]

    dma = single_pair_beats(range(boundary - BANK_WORDS - 1, boundary - 1), last=False)
    dma.append(make_beat([(boundary - 1, 5), (boundary, 6)], False))
    dma.append(make_beat([(boundary + 1, 7), (boundary + 2, 8)], True))
    engine = run_node(config, dma, empty_rx(1))
    assert engine.kept_words[0][:2] == [BANK_WORDS + 1, 2]
    assert engine.errors == {"overflow"}
    output = dict(engine.output())
    assert boundary - 1 not in output and output[boundary] == 6 and len(output) == BANK_WORDS + 3


def test_rx_overflow():
    config = Config(0, 1, 0, 12, 4)
    pairs = [(i, 0x40000000) for i in range(4 * BANK_WORDS + 8)]
    rx = [make_beat(pairs[i:i + 4], False) for i in range(0, len(pairs), 4)]
    rx[-1].last = True
    engine = run_node(config, [make_beat([], True)], rx)
    assert engine.errors == {"overflow"} and engine.received_words[0][0] == BANK_WORDS + 2
    assert engine.output() == pairs[:4 * BANK_WORDS]


def test_kept_overflow_through_the_word_packer():
    config = Config(0, 2, 0, 14, 4)
    kept = [(2 * i, 0x3F800000) for i in range(140)]
    received = [(2 * i + 1, 0x3F800000) for i in range(140)]
    dma = pack_dma(kept, empty_last=False)
    rx = pack_dma(received, empty_last=False) + [make_beat([], True, step=1)]
    engine = run_node(config, dma, rx)
    assert engine.kept_words[1][0] == 70
    assert engine.errors == {"overflow"}
    assert engine.output() == sorted(kept + received)[:4 * BANK_WORDS]
    assert engine.merged_count() == 280 + 256


# workload estimate

@pytest.mark.parametrize("mirror", [True, False])
def test_workload_keeps_its_shape(mirror):
    import workload
    engine, load_beats = workload.run_segment(4, mirror)
    assert not engine.errors and load_beats == 384
    assert [len(k) for k in engine.kept[0]] == [workload.FILL] * 4
    for step in range(workload.STEPS):
        for lane in range(4):
            kept = len(engine.kept[step][lane])
            received = len(engine.received[step][lane])
            assert received == (kept if mirror else workload.FILL)
            assert engine.equal[step][lane] == received // workload.EQUAL_EVERY
