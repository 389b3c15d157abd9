import bisect
import random
from dataclasses import dataclass, field

import numpy as np

PAIRS_PER_BEAT = 4
BANK_WORDS = 64
RESULT_WORDS = 128
CANONICAL_NAN = 0x7FC00000
KEEP_COUNT = {0b0000: 0, 0b0001: 1, 0b0011: 2, 0b0111: 3, 0b1111: 4}
ERROR_NAMES = ("overflow", "dma", "rx_step", "rx_data", "partner")


class ConfigError(ValueError):
    pass


class StreamError(ValueError):
    pass


@dataclass(frozen=True)
class Config:
    rank: int
    steps: int
    base: int
    span: int
    lanes: int = 4

    def validate(self):
        if not 1 <= self.steps <= 16:
            raise ConfigError(f"steps {self.steps} outside 1 to 16")
        if self.span > 32 or self.span - self.steps < 3:
            raise ConfigError(f"span {self.span} with {self.steps} steps")
        if self.base % (1 << self.span) or not 0 <= self.base < 1 << 32:
            raise ConfigError(f"base {self.base:#x} not aligned to 2^{self.span}")
        if self.lanes < 1:
            raise ConfigError(f"lanes {self.lanes}")

    @property
    def range(self):
        return self.base, self.base + (1 << self.span)

    def rank_bit(self, step):
        return (self.rank >> (self.steps - 1 - step)) & 1

    def partner(self, step):
        return self.rank ^ (1 << (self.steps - 1 - step))

    def current_range(self, step):
        low, width = self.base, 1 << self.span
        for earlier in range(step):
            width >>= 1
            if self.rank_bit(earlier):
                low += width
        return low, low + width

    def kept_range(self, step):
        low, high = self.current_range(step)
        middle = (low + high) // 2
        return (middle, high) if self.rank_bit(step) else (low, middle)

    def final_range(self):
        return self.kept_range(self.steps - 1)

    def lane_bounds(self, step):
        low, high = self.kept_range(step)
        width = high - low
        return [(low + j * width // self.lanes, low + (j + 1) * width // self.lanes)
                for j in range(self.lanes)]


@dataclass
class Beat:
    keep: int
    last: bool
    slots: tuple
    step: int = 0
    error: bool = False

    @property
    def malformed(self):
        return self.keep not in KEEP_COUNT

    @property
    def pairs(self):
        return list(self.slots[:KEEP_COUNT.get(self.keep, 0)])


def keep_mask(count):
    return (1 << count) - 1


def junk_slot(rng):
    if rng is None:
        return (0, 0)
    return (rng.getrandbits(32), rng.getrandbits(32))


def make_beat(pairs, last, rng=None, step=0, error=False, keep=None):
    slots = list(pairs) + [junk_slot(rng) for _ in range(PAIRS_PER_BEAT - len(pairs))]
    if keep is None:
        keep = keep_mask(len(pairs))
    return Beat(keep, last, tuple(slots), step, error)


def bits_to_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def fadd(a, b):
    operands = np.array([a, b], dtype=np.uint32).view(np.float32)
    with np.errstate(over="ignore", invalid="ignore"):
        total = operands[0] + operands[1]
    if np.isnan(total):
        return CANONICAL_NAN
    return int(total.view(np.uint32))


def merge_pairs(kept, received):
    merged = []
    equal = 0
    i = j = 0
    while i < len(kept) and j < len(received):
        if kept[i][0] < received[j][0]:
            merged.append(kept[i])
            i += 1
        elif kept[i][0] > received[j][0]:
            merged.append(received[j])
            j += 1
        else:
            merged.append((kept[i][0], fadd(kept[i][1], received[j][1])))
            equal += 1
            i += 1
            j += 1
    merged.extend(kept[i:])
    merged.extend(received[j:])
    return merged, equal


def strictly_increasing(pairs):
    return all(a[0] < b[0] for a, b in zip(pairs, pairs[1:]))


class Engine:
    def __init__(self, config):
        config.validate()
        self.config = config
        steps, lanes = config.steps, config.lanes
        self.bounds = [config.lane_bounds(s) for s in range(steps)]
        self.lane_starts = [[low for low, _ in b] for b in self.bounds]
        self.errors = set()
        self.kept = [[[] for _ in range(lanes)] for _ in range(steps)]
        self.kept_words = [[0] * lanes for _ in range(steps)]
        self.received = [[[] for _ in range(lanes)] for _ in range(steps)]
        self.received_words = [[0] * lanes for _ in range(steps)]
        self.last_received = [[None] * lanes for _ in range(steps)]
        self.merged = [[[] for _ in range(lanes)] for _ in range(steps)]
        self.equal = [[0] * lanes for _ in range(steps)]
        self.tx = [[] for _ in range(steps)]
        self.tx_error = [False] * steps
        self.result = [[] for _ in range(lanes)]
        self.result_words = [0] * lanes
        self.loaded = False
        self.next_step = 0

    def lane_of(self, step, index):
        return bisect.bisect_right(self.lane_starts[step], index) - 1

    def in_kept(self, step, index):
        low, high = self.config.kept_range(step)
        return low <= index < high

    # one word per beat in every lane the beat overlaps
    def _write_beat(self, store, words, step, pairs, track=None):
        by_lane = {}
        for pair in pairs:
            by_lane.setdefault(self.lane_of(step, pair[0]), []).append(pair)
        for lane, lane_pairs in sorted(by_lane.items()):
            words[step][lane] += 1
            if words[step][lane] > BANK_WORDS:
                self.errors.add("overflow")
                continue
            store[step][lane].extend(lane_pairs)
            if track is not None:
                track[step][lane] = lane_pairs[-1][0]

    def load(self, beats):
        if self.loaded:
            raise StreamError("segment already loaded")
        check_last(beats, "DMA input")
        low, high = self.config.range
        last_index = None
        far = []
        for beat in beats:
            pairs = beat.pairs
            accepted = (not beat.malformed
                        and all(low <= index < high for index, _ in pairs)
                        and strictly_increasing(pairs)
                        and (not pairs or last_index is None or pairs[0][0] > last_index))
            if not accepted:
                self.errors.add("dma")
                continue
            if pairs:
                last_index = pairs[-1][0]
            far.extend(p for p in pairs if not self.in_kept(0, p[0]))
            kept = [p for p in pairs if self.in_kept(0, p[0])]
            self._write_beat(self.kept, self.kept_words, 0, kept)
        if far:
            self.tx[0].append(("dma", far))
        self.tx_error[0] = bool(self.errors)
        self.loaded = True

    def receive(self, step, beats):
        if step != self.next_step or not self.loaded:
            raise StreamError(f"step {step} received out of turn")
        check_last(beats, f"RX step {step}")
        for beat in beats:
            if beat.step != step:
                self.errors.add("rx_step")
            else:
                pairs = beat.pairs
                lanes = [self.lane_of(step, p[0]) for p in pairs]
                accepted = (not beat.malformed
                            and all(self.in_kept(step, p[0]) for p in pairs)
                            and strictly_increasing(pairs)
                            and all(self.last_received[step][lane] is None
                                    or p[0] > self.last_received[step][lane]
                                    for p, lane in zip(pairs, lanes)))
                if accepted:
                    self._write_beat(self.received, self.received_words, step, pairs,
                                     self.last_received)
                else:
                    self.errors.add("rx_data")
            if beat.last and beat.error:
                self.errors.add("partner")

    def merge(self, step):
        if step != self.next_step:
            raise StreamError(f"step {step} merged out of turn")
        config = self.config
        for lane in range(config.lanes):
            self.merged[step][lane], self.equal[step][lane] = merge_pairs(
                self.kept[step][lane], self.received[step][lane])

        if step < config.steps - 1:
            self._pack_next(step)
            self.tx_error[step + 1] = bool(self.errors)
        else:
            self._pack_result()
        self.next_step += 1

    # kept pairs pass one word packer per source lane, and a packed word is
    # written to every child lane that it overlaps
    def _pack_next(self, step):
        child_step = step + 1
        for lane in range(self.config.lanes):
            merged = self.merged[step][lane]
            far = [p for p in merged if not self.in_kept(child_step, p[0])]
            kept = [p for p in merged if self.in_kept(child_step, p[0])]
            if far:
                self.tx[child_step].append((lane, far))
            seen = set()
            for position, pair in enumerate(kept):
                child = self.lane_of(child_step, pair[0])
                word = position // PAIRS_PER_BEAT
                if (child, word) not in seen:
                    seen.add((child, word))
                    self.kept_words[child_step][child] += 1
                if self.kept_words[child_step][child] > BANK_WORDS:
                    self.errors.add("overflow")
                    continue
                self.kept[child_step][child].append(pair)

    def _pack_result(self):
        last = self.config.steps - 1
        for lane in range(self.config.lanes):
            merged = self.merged[last][lane]
            self.result_words[lane] = -(-len(merged) // PAIRS_PER_BEAT)
            if self.result_words[lane] > RESULT_WORDS:
                self.errors.add("overflow")
            self.result[lane] = merged[:RESULT_WORDS * PAIRS_PER_BEAT]

    @property
    def done(self):
        return self.next_step == self.config.steps

    def output(self):
        return [pair for lane in self.result for pair in lane]

    @property
    def out_error(self):
        return bool(self.errors)

    def merged_count(self, step=None):
        steps = range(self.config.steps) if step is None else [step]
        return sum(len(self.merged[s][lane]) for s in steps for lane in range(self.config.lanes))

    def tx_pairs(self, step):
        return sorted(p for _, pairs in self.tx[step] for p in pairs)


def check_last(beats, what):
    if not beats or not beats[-1].last or any(b.last for b in beats[:-1]):
        raise StreamError(f"{what} must end with exactly one last beat")


def split_steps(beats, steps):
    groups = []
    current = []
    for position, beat in enumerate(beats):
        current.append(beat)
        if beat.last:
            groups.append(current)
            current = []
            if len(groups) == steps:
                return groups, beats[position + 1:]
    raise StreamError(f"RX stream holds {len(groups)} of {steps} steps")


def run_node(config, dma_beats, rx_beats):
    engine = Engine(config)
    engine.load(dma_beats)
    groups, rest = split_steps(rx_beats, config.steps)
    for step, group in enumerate(groups):
        engine.receive(step, group)
        engine.merge(step)
    if rest:
        raise StreamError(f"{len(rest)} RX beats after the last step")
    return engine


def pack_dma(pairs, rng=None, empty_last=None):
    beats = []
    for start in range(0, len(pairs), PAIRS_PER_BEAT):
        beats.append(make_beat(pairs[start:start + PAIRS_PER_BEAT], False, rng))
    if empty_last is None:
        empty_last = rng is not None and rng.random() < 0.3
    if beats and not empty_last:
        beats[-1].last = True
    else:
        beats.append(make_beat([], True, rng))
    return beats


def _conflict_groups(sources, receiver_bounds):
    parent = list(range(len(sources)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for bounds in receiver_bounds:
        starts = [low for low, _ in bounds]
        owner = {}
        for position, (_, pairs) in enumerate(sources):
            for index, _ in pairs:
                lane = bisect.bisect_right(starts, index) - 1
                if lane in owner:
                    parent[find(position)] = find(owner[lane])
                else:
                    owner[lane] = position
    groups = {}
    for position in range(len(sources)):
        groups.setdefault(find(position), []).append(position)
    return [sorted(members) for members in groups.values()]


def pack_stream(sources, step, rng=None, error=False, receiver_bounds=(), empty_last=None):
    """Pack the TX pairs of one step into beats of one source each.

    Sources interleave at random.  Sources whose pairs share a receiver lane
    under any of receiver_bounds are packed together, densely and in index
    order, so the stream is accepted whatever the receiver's lane count and no
    receiver bank needs more than one word beyond its pairs divided by four.
    """
    chains = []
    for members in _conflict_groups(sources, receiver_bounds):
        pairs = [pair for position in members for pair in sources[position][1]]
        chains.append([make_beat(pairs[start:start + PAIRS_PER_BEAT], False, rng, step)
                       for start in range(0, len(pairs), PAIRS_PER_BEAT)])
    chains.sort(key=lambda chain: chain[0].slots[0][0])

    beats = []
    if rng is None:
        for chain in chains:
            beats.extend(chain)
    else:
        heads = [0] * len(chains)
        live = [c for c in range(len(chains)) if chains[c]]
        while live:
            chosen = rng.choice(live)
            beats.append(chains[chosen][heads[chosen]])
            heads[chosen] += 1
            if heads[chosen] == len(chains[chosen]):
                live.remove(chosen)

    if empty_last is None:
        empty_last = rng is not None and rng.random() < 0.3
    if beats and not empty_last:
        beats[-1].last = True
    else:
        beats.append(make_beat([], True, rng, step))
    beats[-1].error = error
    return beats


class Group:
    """Lockstep reduce-scatter over 2^steps nodes.

    Nodes are created on first use, so a 16-step group with sparse inputs only
    builds the nodes that hold or receive pairs.  A node created at step s has
    had nothing to send or receive before, which keeps its history exact.
    """

    def __init__(self, steps, base, span, lanes=4, rng=None, check_lanes=(4, 5)):
        self.steps, self.base, self.span, self.lanes = steps, base, span, lanes
        self.rng = rng
        self.check_lanes = check_lanes
        self.engines = {}
        self.dma = {}
        self.rx = {}

    def config(self, rank, lanes=None):
        return Config(rank, self.steps, self.base, self.span, lanes or self.lanes)

    def _create(self, rank, step, dma_beats=None):
        engine = Engine(self.config(rank))
        if dma_beats is None:
            dma_beats = [make_beat([], True, self.rng)]
        engine.load(dma_beats)
        self.dma[rank] = dma_beats
        self.rx[rank] = []
        for earlier in range(step):
            beats = [make_beat([], True, self.rng, earlier)]
            self.rx[rank].extend(beats)
            engine.receive(earlier, beats)
            engine.merge(earlier)
        self.engines[rank] = engine
        return engine

    def run(self, dma_inputs):
        for rank in sorted(dma_inputs):
            self._create(rank, 0, dma_inputs[rank])

        for step in range(self.steps):
            bit = 1 << (self.steps - 1 - step)
            for rank in sorted(self.engines):
                if self.engines[rank].tx[step] and rank ^ bit not in self.engines:
                    self._create(rank ^ bit, step)

            streams = {}
            for rank in sorted(self.engines):
                partner = self.engines.get(rank ^ bit)
                sources = partner.tx[step] if partner else []
                error = partner.tx_error[step] if partner else False
                receiver_bounds = [self.config(rank, lanes).lane_bounds(step)
                                   for lanes in self.check_lanes]
                streams[rank] = pack_stream(sources, step, self.rng, error, receiver_bounds)

            for rank in sorted(self.engines):
                self.rx[rank].extend(streams[rank])
                self.engines[rank].receive(step, streams[rank])
                self.engines[rank].merge(step)
        return self


def accepted_pairs(engine_or_beats):
    return [p for b in engine_or_beats for p in b.pairs]


def reference_reduce(inputs, steps, base, span):
    """Plain recursive halving without lanes or banks: rank -> {index: value}."""
    state = {rank: dict(pairs) for rank, pairs in inputs.items() if pairs}
    for step in range(steps):
        bit = 1 << (steps - 1 - step)
        following = {}
        for rank in sorted(set(state) | {r ^ bit for r in state}):
            low, high = Config(rank, steps, base, span).kept_range(step)
            mine = state.get(rank, {})
            theirs = state.get(rank ^ bit, {})
            combined = {}
            for index in sorted(set(mine) | set(theirs)):
                if not low <= index < high:
                    continue
                if index in mine and index in theirs:
                    combined[index] = fadd(mine[index], theirs[index])
                else:
                    combined[index] = mine.get(index, theirs.get(index))
            if combined:
                following[rank] = combined
        state = following
    return state


def random_value(rng):
    return int(np.float32(rng.gauss(0.0, 100.0)).view(np.uint32))


def random_pairs(rng, low, high, count, value=random_value):
    count = min(count, high - low)
    indices = sorted(rng.sample(range(low, high), count)) if high - low < 1 << 20 else \
        sorted(_sample_wide(rng, low, high, count))
    return [(index, value(rng)) for index in indices]


def _sample_wide(rng, low, high, count):
    chosen = set()
    while len(chosen) < count:
        chosen.add(rng.randrange(low, high))
    return chosen


def new_rng(seed):
    return random.Random(seed)
