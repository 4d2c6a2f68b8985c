from collections import OrderedDict
from dataclasses import dataclass, field

W = 16
RECORD_LANES = 8
SLOTS = 1024
BUCKETS = 128
BUCKET_FULL = 15
LANDING_CACHE = 4
WEIGHT_MAX = (1 << 26) - 1
GAIN_MAX = (1 << 22) - 1
COMMUNITY_MAX = (1 << 22) - 1

IN_ORDER = 1
UNORDERED = 2

COUNTERS = (
    ("RECORDS", 0x020),
    ("RESULTS", 0x024),
    ("SPILLED", 0x028),
    ("OVERFLOWS", 0x02C),
    ("REC_DISCARDED", 0x030),
    ("DESC_DISCARDED", 0x034),
    ("STALL_CYCLES", 0x038),
    ("BATCHES", 0x03C),
    ("FREE_CHUNKS", 0x040),
    ("SPILL_CHUNKS", 0x044),
)
TIMING_COUNTERS = ("STALL_CYCLES", "FREE_CHUNKS", "SPILL_CHUNKS")
NOT_PREDICTED = 0xFFFFFFFF


def _check(name, value, bits):
    if not isinstance(value, int) or value < 0 or value >> bits:
        raise ValueError(f"{name} {value!r} does not fit {bits} bits")


# formats

@dataclass(frozen=True)
class Descriptor:
    community: int
    degree: int
    total: int
    share: int

    def __post_init__(self):
        _check("community", self.community, 22)
        _check("degree", self.degree, 26)
        _check("total", self.total, 16)
        _check("share", self.share, 16)

    @property
    def stay_total(self):
        return self.total - self.share if self.share <= self.total else 0

    def pack(self):
        return (self.community << 106) | (self.degree << 80) | (self.total << 64) | (self.share << 48)

    @classmethod
    def unpack(cls, word):
        return cls((word >> 106) & COMMUNITY_MAX, (word >> 80) & WEIGHT_MAX,
                   (word >> 64) & 0xFFFF, (word >> 48) & 0xFFFF)


@dataclass(frozen=True)
class Record:
    slot: int
    community: int
    weight: int
    total: int

    def __post_init__(self):
        _check("slot", self.slot, 10)
        _check("community", self.community, 22)
        _check("weight", self.weight, 16)
        _check("total", self.total, 16)

    def pack(self):
        return (self.slot << 54) | (self.community << 32) | (self.weight << 16) | self.total

    @classmethod
    def unpack(cls, word):
        return cls((word >> 54) & 0x3FF, (word >> 32) & COMMUNITY_MAX, (word >> 16) & 0xFFFF, word & 0xFFFF)


@dataclass(frozen=True)
class Result:
    batch: int
    slot: int
    moved: bool = False
    overflow: bool = False
    community: int = 0
    gain: int = 0

    def __post_init__(self):
        _check("batch", self.batch, 8)
        _check("slot", self.slot, 10)
        _check("community", self.community, 22)
        _check("gain", self.gain, 22)

    def pack(self):
        return ((self.batch << 56) | (self.slot << 46) | (int(self.moved) << 45) | (int(self.overflow) << 44)
                | (self.community << 22) | self.gain)

    @classmethod
    def unpack(cls, word):
        return cls((word >> 56) & 0xFF, (word >> 46) & 0x3FF, bool(word >> 45 & 1), bool(word >> 44 & 1),
                   (word >> 22) & COMMUNITY_MAX, word & GAIN_MAX)


# gain arithmetic

def penalty(degree, total):
    return degree * total >> 16


def add_weight(total, weight):
    return min(total + weight, WEIGHT_MAX)


def weight_sums(records):
    sums = {}
    for record in records:
        weight, total = sums.get(record.community, (0, record.total))
        if total != record.total:
            raise ValueError(f"community {record.community:#x} has totals {total:#x} and {record.total:#x}")
        sums[record.community] = (add_weight(weight, record.weight), total)
    return sums


def stay_term(descriptor, sums):
    own = sums.get(descriptor.community, (0, 0))[0]
    return own - penalty(descriptor.degree, descriptor.stay_total)


def best_candidate(descriptor, sums):
    best = None
    for community in sorted(sums):
        if community == descriptor.community:
            continue
        weight, total = sums[community]
        gain = weight - penalty(descriptor.degree, total)
        if best is None or gain > best[1]:
            best = (community, gain)
    return best


def decide(descriptor, sums):
    """Return (moved, community, gain field) for complete weight sums."""
    stay = stay_term(descriptor, sums)
    best = best_candidate(descriptor, sums)
    if best is None or best[1] <= stay:
        return False, 0, 0
    return True, best[0], min(best[1] - stay, GAIN_MAX)


# spill buffer

def bucket(community):
    return ((community & 0x7F) ^ (community >> 7 & 0x7F) ^ (community >> 14 & 0x7F) ^ (community >> 21 & 1))


def pieces(items):
    return [items[start:start + W] for start in range(0, len(items), W)]


def landed_pairs(communities):
    """Communities in landing order: pieces in stream order, each reduced to ascending communities."""
    for piece in pieces(communities):
        yield from sorted(set(piece))


def landing_writes(communities):
    """Communities written to the buckets, one pair a word, in write order."""
    cache = OrderedDict()
    for community in landed_pairs(communities):
        if community in cache:
            cache.move_to_end(community)
            continue
        if len(cache) == LANDING_CACHE:
            yield cache.popitem(last=False)[0]
        cache[community] = True

    # flush, least recently used first
    yield from cache


def spill_overflows(communities):
    """Overflow outcome of a spilled vertex from its community numbers in stream order."""
    held = [set() for _ in range(BUCKETS)]
    for community in landing_writes(communities):
        stored = held[bucket(community)]
        if len(stored) >= BUCKET_FULL:
            return True
        stored.add(community)
    return False


# vertices and batches

def vertex_result(batch, slot, descriptor, records):
    """Return (result, spilled) for one vertex and its records in stream order."""
    spilled = len(records) > W
    if spilled and spill_overflows([record.community for record in records]):
        return Result(batch, slot, overflow=True), True
    # saturating sums of non-negative weights do not depend on the grouping into pieces, cache and buckets
    sums = weight_sums(records)
    moved, community, gain = decide(descriptor, sums)
    return Result(batch, slot, moved, False, community, gain), spilled


@dataclass
class BatchOutcome:
    number: int
    results: list = field(default_factory=list)
    records: int = 0
    spilled: int = 0
    overflows: int = 0


def batch_results(number, descriptors, records):
    """Results of one batch in slot order, each as (flags, Result)."""
    count = len(descriptors)
    if not 1 <= count <= SLOTS:
        raise ValueError(f"batch {number} has {count} vertices")
    by_slot = [[] for _ in range(count)]
    previous = 0
    for record in records:
        if record.slot >= count:
            raise ValueError(f"batch {number}: record for slot {record.slot} of {count}")
        if record.slot < previous:
            raise ValueError(f"batch {number}: slot {record.slot} after slot {previous}")
        previous = record.slot
        by_slot[record.slot].append(record)
    outcome = BatchOutcome(number, records=len(records))
    for slot, descriptor in enumerate(descriptors):
        result, spilled = vertex_result(number, slot, descriptor, by_slot[slot])
        outcome.spilled += spilled
        outcome.overflows += result.overflow
        outcome.results.append((UNORDERED if spilled else IN_ORDER, result))
    return outcome


# streams

@dataclass(frozen=True)
class DescriptorBeat:
    user: int
    last: bool
    data: int


@dataclass(frozen=True)
class RecordBeat:
    user: int
    last: bool
    keep: int
    data: int


LANE_KEEP = 0xFF


def descriptor_beats(number, descriptors):
    return [DescriptorBeat(number, slot == len(descriptors) - 1, descriptor.pack())
            for slot, descriptor in enumerate(descriptors)]


def record_beats(number, records):
    if not records:
        return [RecordBeat(number, True, 0, 0)]
    beats = []
    for start in range(0, len(records), RECORD_LANES):
        group = records[start:start + RECORD_LANES]
        keep = data = 0
        for lane, record in enumerate(group):
            keep |= LANE_KEEP << (8 * lane)
            data |= record.pack() << (64 * lane)
        beats.append(RecordBeat(number, start + RECORD_LANES >= len(records), keep, data))
    return beats


def beat_records(beat, final):
    lanes = []
    for lane in range(RECORD_LANES):
        keep = beat.keep >> (8 * lane) & LANE_KEEP
        if keep not in (0, LANE_KEEP):
            raise ValueError(f"record beat with partial keep {beat.keep:#x}")
        lanes.append(keep == LANE_KEEP)
    present = sum(lanes)
    if lanes != [True] * present + [False] * (RECORD_LANES - present):
        raise ValueError(f"record beat with gaps in keep {beat.keep:#x}")
    if present < RECORD_LANES and not final:
        raise ValueError("record beat not full before the end of its batch")
    return [Record.unpack(beat.data >> (64 * lane)) for lane in range(present)]


def split_batches(beats, restart):
    """Follow one stream's expected batch number; return (batches, discarded beats)."""
    expected = restart
    batches = []
    current = []
    discarded = 0
    for beat in beats:
        if beat.user != expected:
            discarded += 1
            continue
        current.append(beat)
        if beat.last:
            batches.append((expected, current))
            current = []
            expected = (expected + 1) & 0xFF
    if current:
        raise ValueError(f"stream ends inside batch {expected}")
    return batches, discarded


@dataclass
class Outcome:
    batches: list
    counters: dict

    def expected(self):
        return [entry for batch in self.batches for entry in batch.results]


def run(desc_stream, rec_stream, restart=0):
    """Model the block from a core reset (expected numbers = restart) to the end of both streams."""
    desc_batches, desc_discarded = split_batches(desc_stream, restart)
    rec_batches, rec_discarded = split_batches(rec_stream, restart)
    if len(desc_batches) != len(rec_batches):
        raise ValueError(f"{len(desc_batches)} descriptor batches against {len(rec_batches)} record batches")
    batches = []
    for (number, desc_group), (_, rec_group) in zip(desc_batches, rec_batches):
        descriptors = [Descriptor.unpack(beat.data) for beat in desc_group]
        records = []
        for index, beat in enumerate(rec_group):
            final = index == len(rec_group) - 1
            lanes = beat_records(beat, final)
            if not lanes and not (final and len(rec_group) == 1):
                raise ValueError(f"batch {number}: empty record beat in a batch with records")
            records.extend(lanes)
        batches.append(batch_results(number, descriptors, records))
    counters = {
        "RECORDS": sum(batch.records for batch in batches),
        "RESULTS": sum(len(batch.results) for batch in batches),
        "SPILLED": sum(batch.spilled for batch in batches),
        "OVERFLOWS": sum(batch.overflows for batch in batches),
        "REC_DISCARDED": rec_discarded,
        "DESC_DISCARDED": desc_discarded,
        "BATCHES": len(batches),
    }
    for name in TIMING_COUNTERS:
        counters[name] = NOT_PREDICTED
    counters = {name: counters[name] & 0xFFFFFFFF for name, _ in COUNTERS}
    return Outcome(batches, counters)
