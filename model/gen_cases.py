#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import sra_model as sra
from sra_model import Descriptor, Record, W, WEIGHT_MAX, COMMUNITY_MAX

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FORMAT_VERSION = 1
UNIT = 256
TWO_M = 1000 * UNIT


# batch building

class Batch:
    def __init__(self, case, number, size):
        self.case = case
        self.number = number
        self.descriptors = [None] * size
        self.neighbours = [[] for _ in range(size)]

    def __len__(self):
        return len(self.descriptors)

    def set(self, slot, descriptor, neighbours):
        self.descriptors[slot] = descriptor
        self.neighbours[slot] = list(neighbours)

    def records(self):
        return [Record(slot, community, weight, self.case.total(community))
                for slot, group in enumerate(self.neighbours) for community, weight in group]


class Case:
    def __init__(self, name, seed, note):
        self.name = name
        self.note = note
        self.rng = random.Random(seed)
        self.totals = {}
        self.batches = []
        self.pool = sorted(self.rng.sample(range(COMMUNITY_MAX + 1), 400))
        self.desc_stray = []
        self.rec_stray = []

    def total(self, community):
        if community not in self.totals:
            self.totals[community] = self.rng.randint(300, 20000)
        return self.totals[community]

    def fix_total(self, community, value):
        if self.totals.setdefault(community, value) != value:
            raise ValueError(f"{self.name}: community {community:#x} already has a total")

    def fresh_community(self):
        while True:
            community = self.rng.randint(0, COMMUNITY_MAX)
            if community not in self.totals:
                return community

    def adopt(self, other):
        # batches built from their own seed follow on, so that what came before is drawn as it was
        for batch in other.batches:
            batch.number = (self.batches[-1].number + 1) & 0xFF
            self.batches.append(batch)

    def batch(self, size, number=None):
        if number is None:
            number = (self.batches[-1].number + 1) & 0xFF if self.batches else 0
        batch = Batch(self, number, size)
        self.batches.append(batch)
        return batch

    # plain graph-like vertices

    def descriptor(self, community, neighbours, extra=None):
        rng = self.rng
        degree = sum(weight for _, weight in neighbours) + (rng.randint(0, 2 * UNIT) if extra is None else extra)
        degree = min(degree, WEIGHT_MAX)
        share = min((degree << 16) // TWO_M, 0xFFFF)
        total = max(self.total(community), share)
        return Descriptor(community, degree, total, share)

    def weight(self):
        return self.rng.choice((UNIT, UNIT, self.rng.randint(UNIT // 4, 4 * UNIT)))

    def vertex(self, batch, slot, degree, spread=None):
        rng = self.rng
        pool = self.pool
        if degree == 0:
            batch.set(slot, self.descriptor(rng.choice(pool), [], rng.randint(0, 8 * UNIT)), [])
            return
        spread = spread or rng.randint(1, min(degree, 6))
        local = rng.sample(pool, spread)
        neighbours = [(rng.choice(local), self.weight()) for _ in range(degree)]
        home = rng.choice(local) if rng.random() < 0.7 else rng.choice(pool)
        batch.set(slot, self.descriptor(home, neighbours), neighbours)

    def listed_vertex(self, batch, slot, communities, shuffle=True):
        communities = list(communities)
        if shuffle:
            self.rng.shuffle(communities)
        neighbours = [(community, self.weight()) for community in communities]
        batch.set(slot, self.descriptor(self.rng.choice(communities), neighbours), neighbours)

    # full-range vertices

    def wild_vertex(self, batch, slot, degree):
        rng = self.rng
        communities = [self.wild_community() for _ in range(rng.randint(1, max(1, min(degree, 8))))]
        neighbours = [(rng.choice(communities), self.wild_value(16)) for _ in range(degree)]
        home = rng.choice(communities) if degree and rng.random() < 0.5 else self.wild_community()
        batch.set(slot, Descriptor(home, self.wild_value(26), self.wild_value(16), self.wild_value(16)), neighbours)

    def wild_community(self):
        community = self.rng.choice((0, COMMUNITY_MAX, self.rng.randint(0, COMMUNITY_MAX),
                                     self.rng.randint(0, COMMUNITY_MAX), self.rng.choice(self.pool)))
        if community not in self.totals:
            self.totals[community] = self.wild_value(16)
        return community

    def wild_value(self, bits):
        top = (1 << bits) - 1
        pick = self.rng.random()
        if pick < 0.05:
            return 0
        if pick < 0.1:
            return top
        if pick < 0.4:
            return self.rng.randint(0, top >> self.rng.randint(1, bits - 1))
        return self.rng.randint(0, top)

    # streams

    def streams(self):
        desc = []
        rec = []
        for batch in self.batches:
            desc += sra.descriptor_beats(batch.number, batch.descriptors)
            rec += sra.record_beats(batch.number, batch.records())
        for position, beat in sorted(self.desc_stray, key=lambda item: item[0], reverse=True):
            desc.insert(position, beat)
        for position, beat in sorted(self.rec_stray, key=lambda item: item[0], reverse=True):
            rec.insert(position, beat)
        return desc, rec


def normal_degree(rng):
    return 1 + sum(rng.random() < 7 / 15 for _ in range(15))


# cases

def case_workload():
    case = Case("workload", 11, "line-rate mixture with 2% spilled vertices of one or two communities, descriptors sent ahead")
    rng = case.rng
    for _ in range(4):
        batch = case.batch(1024)
        last_spill = -64
        for slot in range(1024):
            # spilled vertices at least 48 slots apart, so that each drain ends before the next one starts
            if slot - last_spill >= 48 and rng.random() < 0.04:
                case.vertex(batch, slot, rng.randint(48, 256), spread=rng.randint(1, 2))
                last_spill = slot
            else:
                case.vertex(batch, slot, normal_degree(rng))
    return case


def case_peak():
    case = Case("peak", 21, "line rate, degrees 8 and 9 in turn, in slots 0 and 700 of each batch a spilled vertex "
                "of degree 128 over eight communities in each of twelve buckets")
    for _ in range(3):
        batch = case.batch(1024)
        for slot in range(1024):
            if slot % 700 == 0:
                crowded_vertex(case, batch, slot, 12, 8, 128)
            else:
                case.vertex(batch, slot, 9 - slot % 2)
    return case


def crowded_vertex(case, batch, slot, buckets, per_bucket, degree):
    # below 2^14, community x + 128 y falls in bucket x xor y
    rng = case.rng
    communities = []
    for number in rng.sample(range(128), buckets):
        communities += [(number ^ y) + 128 * y for y in rng.sample(range(1, 128), per_bucket)]
    neighbours = [(rng.choice(communities), case.weight()) for _ in range(degree)]
    batch.set(slot, case.descriptor(rng.choice(communities), neighbours), neighbours)


def case_throughput():
    case = Case("throughput", 12, "degrees 1 to 15 without spilled vertices")
    rng = case.rng
    for _ in range(4):
        batch = case.batch(1024)
        for slot in range(1024):
            case.vertex(batch, slot, rng.randint(1, 15))
    return case


def case_line(name, seed, vertices, batches, degrees):
    # every record names a community of its own, so the gain lanes get eight candidates a cycle
    case = Case(name, seed, f"{batches} batches of {vertices} vertices of degrees {' and '.join(map(str, degrees))} "
                "in turn, every record towards a community of its own")
    for _ in range(batches):
        batch = case.batch(vertices)
        for slot in range(vertices):
            neighbours = [(case.fresh_community(), case.weight()) for _ in range(degrees[slot % len(degrees)])]
            for community, _ in neighbours:
                case.total(community)
            batch.set(slot, case.descriptor(case.fresh_community(), neighbours), neighbours)
    return case


def case_line_mixed(name, seed, batches, smallest, largest):
    # every record names a community of its own and the degrees vary: slot 2i draws d from 1 to 15
    # and slot 2i + 1 takes 16 - d, so that every stretch of a batch averages eight records a vertex
    case = Case(name, seed, f"{batches} batches of {smallest} to {largest} vertices, degrees 1 to 15 in pairs "
                "that sum to 16, every record towards a community of its own")
    rng = case.rng
    for _ in range(batches):
        vertices = rng.randint(smallest, largest)
        degrees = []
        for _ in range(vertices // 2):
            degree = rng.randint(1, 15)
            degrees += [degree, 16 - degree]
        if vertices % 2:
            degrees.append(rng.randint(1, 15))
            while sum(degrees) < 8 * vertices:
                slot = rng.randrange(vertices)
                if degrees[slot] < 15:
                    degrees[slot] += 1
        batch = case.batch(vertices)
        for slot, degree in enumerate(degrees):
            neighbours = [(case.fresh_community(), case.weight()) for _ in range(degree)]
            for community, _ in neighbours:
                case.total(community)
            batch.set(slot, case.descriptor(case.fresh_community(), neighbours), neighbours)
    return case


def case_bank_stall():
    # in each batch only the slots of one table bank have records, eight each, so every group of the
    # gain stage reads that bank, and each vertex is one record beat. The last vertex with records is
    # the batch's last slot but one, whose descriptor is written just before the batch's last.
    case = Case("bank_stall", 17, "16 batches of 250 to 257 vertices, records only in the slots of one table "
                "bank a batch, eight a vertex, each towards a community of its own, the last of them in the "
                "batch's last slot but one")
    rng = case.rng
    for _ in range(16):
        bank = rng.randrange(8)
        size = 250 + bank
        batch = case.batch(size)
        for slot in range(size):
            neighbours = [(case.fresh_community(), case.weight()) for _ in range(8 if slot % 8 == bank else 0)]
            for community, _ in neighbours:
                case.total(community)
            batch.set(slot, case.descriptor(case.fresh_community(), neighbours), neighbours)
    return case


def fill(case, batch, skip=(), empty=0.1, spill=0.0, top=16):
    rng = case.rng
    for slot in range(len(batch)):
        if slot in skip:
            continue
        if rng.random() < empty:
            case.vertex(batch, slot, 0)
        elif rng.random() < spill:
            case.vertex(batch, slot, rng.randint(W + 1, 3 * W))
        else:
            case.vertex(batch, slot, rng.randint(1, top))


def case_spill_few():
    case = Case("spill_few", 13, "spilled vertices of few communities, 64 distinct, back-to-back spilled vertices, "
                "full-weight sums of 2^21 or more in one bucket")
    rng = case.rng
    first = case.batch(200)
    case.vertex(first, 5, 600, spread=3)
    case.listed_vertex(first, 50, rng.sample(case.pool, 64))
    case.vertex(first, 120, 20, spread=2)
    case.vertex(first, 121, 90, spread=5)
    case.vertex(first, 199, 600, spread=3)
    fill(case, first, skip={5, 50, 120, 121, 199})
    second = case.batch(100)
    case.vertex(second, 0, 77, spread=4)
    case.listed_vertex(second, 1, sorted(rng.sample(case.pool, 64)), shuffle=False)
    case.vertex(second, 2, 600, spread=3)
    case.vertex(second, 3, 17, spread=1)
    crowded = [129 * k for k in range(14)]
    case.listed_vertex(second, 4, [crowded[index % 14] for index in range(64)])
    fill(case, second, skip={0, 1, 2, 3, 4})
    more = Case(case.name, 113, "")
    third = more.batch(40)
    heavy = {3: (1, 3), 12: (2, 4), 21: (3, 5), 30: (4, 6)}
    for slot, (bucket_number, best) in heavy.items():
        heavy_vertex(more, third, slot, bucket_number, best)
    fill(more, third, skip=set(heavy))
    case.adopt(more)
    return case


def heavy_vertex(case, batch, slot, bucket_number, best):
    # twelve communities of one bucket, each summing to between 2^21 and 2^22 at full weight
    rng = case.rng
    crowd = [(bucket_number << 14) + 129 * k for k in range(12)]
    for community in crowd:
        case.fix_total(community, 64)
    counts = [rng.randint(36, 58) for _ in crowd]
    counts[best] = 62
    home = crowd[(best + 6) % len(crowd)]
    neighbours = [(community, 0xFFFF) for community, count in zip(crowd, counts) for _ in range(count)]
    rng.shuffle(neighbours)
    degree = min(sum(weight for _, weight in neighbours), WEIGHT_MAX)
    batch.set(slot, Descriptor(home, degree, 80, 16), neighbours)


def case_spill_capacity():
    case = Case("spill_capacity", 14, "spilled vertices of 600 to 2,100 distinct communities, bucket-occupancy and "
                "landing-cache boundaries, a bucket filled by a community of every rank, and overflowing vertices "
                "whose pieces each write one pair")
    rng = case.rng
    batch = case.batch(64)
    hubs = {}
    for slot, count in ((3, 600), (17, 1000), (30, 1900), (44, 2100)):
        base = rng.randint(0, COMMUNITY_MAX + 1 - count)
        hubs[slot] = range(base, base + count)
    hubs[57] = rng.sample(range(COMMUNITY_MAX + 1), 1000)
    for slot, communities in hubs.items():
        case.listed_vertex(batch, slot, communities, shuffle=False)
    fill(case, batch, skip=set(hubs))

    # bucket-occupancy and landing-cache boundaries, records in the listed stream order
    same = [129 * index for index in range(128)]
    low = list(range(1, 128))
    aligned = 1 << 21

    def piece(community):
        return [community] * W

    cached = same[:15] + low[:1] + piece(same[11]) + piece(low[1])
    flushed = same[:14] + low[:2] + low[2:6] * 4 + piece(same[14]) + piece(same[0])
    edges = [
        same[:16],
        same[:15] + low[:2],
        same[:16] + low[:1],
        same[:15] + low[4:5] + same[14:15],
        same[:15] + low[4:5] + same[:1],
        same[:15] + low[4:5] + same[15:16],
        same[:1] + same[:15] + low[:1],
        same[:15] + low[:1] + [same[14]] * 200,
        [community for community in low[:5] for _ in range(W)] * 3,
        cached + piece(same[11]),
        cached + piece(same[12]),
        flushed,
        flushed + piece(same[14]),
        list(range(aligned, aligned + 15 * 128)),
        list(range(aligned, aligned + 15 * 128 + 1)),
    ]
    batch = case.batch(64)
    slots = range(1, 64, 4)
    for slot, communities in zip(slots, edges):
        case.listed_vertex(batch, slot, communities, shuffle=False)
    fill(case, batch, skip=set(slots[:len(edges)]))

    # the community that fills a bucket to 15 at every rank among them, a 16th then overflows
    more = Case(case.name, 114, "")
    batch = more.batch(64)
    slots = range(2, 62, 4)
    others = [community for community in range(2048, 4096) if sra.bucket(community) != 0]
    for rank, slot in enumerate(slots):
        filler = others[4 * rank: 4 * rank + 4]
        more.listed_vertex(batch, slot, crowded_fill(same, rank, filler[:2], filler[2:]), shuffle=False)
    wide = 3 << 20
    wide_vertex(more, batch, 63, range(wide, wide + 15 * 128))
    fill(more, batch, skip=set(slots) | {63})
    case.adopt(more)

    # one landing write a piece, for the bench's count of compaction passes; the cache keeps
    # fresh[rank] and gives up its oldest other entry at each piece, and the last piece writes
    # fresh[rank] and then the entry that came in the piece before, which overflows bucket 0
    def one_write_pieces(fresh, rank):
        kept = fresh[rank]
        cache = fresh[:4]
        order = [community for community in cache for _ in range(4)]
        later = iter(fresh[4:])
        for _ in range(14):
            victim = next(community for community in cache if community != kept)
            hits = [community for community in cache if community != victim]
            cache = hits + [next(later)]
            order += [community for community in hits for _ in range(5)] + cache[-1:]
        hits = [community for community in cache if community not in (kept, cache[-1])]
        return order + [community for community in hits for _ in range(7)] + [next(later), next(later)]

    apart = Case(case.name, 115, "")
    batch = apart.batch(16)
    for rank in range(14):
        apart.listed_vertex(batch, rank, one_write_pieces(same[1:21], rank), shuffle=False)
    for slot in (14, 15):
        apart.vertex(batch, slot, 0)
    case.adopt(apart)
    return case


def crowded_fill(same, rank, kept, fresh):
    # same[rank] is written to a bucket that holds the other 14 of same[:15], then same[15] overflows it
    held = same[:rank] + same[rank + 1:15]
    hits = [same[rank], same[15]] + kept
    return (held + held[:2] + [community for community in hits for _ in range(4)] * 5
            + [community for community in fresh for _ in range(8)])


def wide_vertex(case, batch, slot, communities):
    # fifteen communities a bucket and two weights with disjoint bits, so that a pair merged with another stands out
    rng = case.rng
    communities = list(communities)
    weights = {community: rng.choice((0x0F00, 0x3000)) for community in communities}
    weights[rng.choice(communities)] = 0x3E00
    for community in communities:
        case.fix_total(community, 0)
    neighbours = [(community, weights[community]) for community in communities]
    degree = sum(weights.values())
    batch.set(slot, Descriptor(case.fresh_community(), degree, 0, 0), neighbours)


def stay_vertices(case, batch):
    rng = case.rng
    home, other, third = rng.sample(case.pool, 3)
    near = case.total(other)
    slots = iter(range(32))

    def put(descriptor, neighbours):
        batch.set(next(slots), descriptor, neighbours)

    # worked example: 2m = 1000, k = 10, T = 0.1, kn = 0.01, w(C) = 2, w(c) = 6 with tot(c) = 0.1
    example = case.fresh_community()
    case.fix_total(example, 6554)
    own = case.fresh_community()
    case.fix_total(own, 6554)
    put(Descriptor(own, 10 * UNIT, 6554, 655), [(own, 2 * UNIT), (example, 6 * UNIT)])

    # neighbours in C, staying wins
    put(Descriptor(home, 4 * UNIT, 3000, 40), [(home, 3 * UNIT), (other, UNIT // 2), (other, UNIT // 4)])
    # no neighbour in C: stay term is -k T' alone
    put(Descriptor(home, 6 * UNIT, 20000, 100), [(other, 10), (third, 5)])
    # every record towards C
    put(Descriptor(home, 5 * UNIT, 8000, 300), [(home, UNIT)] * 5)
    # k T' large, gain saturates
    put(Descriptor(home, WEIGHT_MAX, 0xFFFF, 0), [(other, UNIT)])
    # k T' large, candidate penalty larger still
    heavy = case.fresh_community()
    case.fix_total(heavy, 0xFFFF)
    put(Descriptor(home, WEIGHT_MAX, 0xF000, 0), [(heavy, 0xFFFF)] * 3)
    # kn above T
    put(Descriptor(home, 3 * UNIT, 100, 900), [(home, UNIT), (other, 2 * UNIT)])
    # best gain equal to the stay term, then one above it
    degree = 7 * UNIT
    gain = 2 * UNIT - sra.penalty(degree, near)
    for step in (0, 1):
        stay_penalty = sra.penalty(degree, 5000 - 50)
        put(Descriptor(home, degree, 5000, 50), [(other, 2 * UNIT), (home, gain - step + stay_penalty)])
    # no neighbour in C and a candidate exactly at -k T'
    level = case.fresh_community()
    case.fix_total(level, 8192)
    put(Descriptor(home, 8 * UNIT, 8192, 0), [(level, 0)])
    for _ in range(4):
        case.vertex(batch, next(slots), rng.randint(1, 12))


def case_parity_stay():
    case = Case("parity_stay", 15, "slot 1020 spilled across the batch boundary, stay-term vertices")
    rng = case.rng
    shared = rng.choice(case.pool)
    others = [c for c in case.pool if c != shared]
    for pair in range(2):
        early = case.batch(1024)
        late = case.batch(1024)
        for batch in (early, late):
            for slot in range(1024):
                case.vertex(batch, slot, 0)
        stay_vertices(case, early)
        for slot in range(40, 1020, 7):
            case.vertex(early, slot, rng.randint(1, 16))
        hub = [shared] + rng.sample(others, 3)
        neighbours = [(rng.choice(hub), case.weight()) for _ in range(40 if pair == 0 else 100)]
        early.set(1020, case.descriptor(rng.choice(hub[1:]), neighbours), neighbours)
        if pair == 0:
            neighbours = [(shared, case.weight()) for _ in range(5)]
        else:
            neighbours = [(rng.choice((shared, hub[1])), case.weight()) for _ in range(33)]
        late.set(1020, case.descriptor(hub[2], neighbours), neighbours)
        for slot in range(1021, 1024):
            case.vertex(late, slot, rng.randint(1, 10))
    return case


def case_spill_distinct():
    case = Case("spill_distinct", 16, "spilled vertices of 200 to 500 distinct communities")
    rng = case.rng
    for _ in range(2):
        batch = case.batch(256)
        hubs = set(rng.sample(range(256), 6))
        for slot in hubs:
            case.listed_vertex(batch, slot, rng.sample(range(COMMUNITY_MAX + 1), rng.randint(200, 500)))
        fill(case, batch, skip=hubs)
    return case


def case_drain_stop():
    case = Case("drain_stop", 17, "two small batches ending on a spilled vertex")
    rng = case.rng
    for _ in range(2):
        batch = case.batch(64)
        case.vertex(batch, 63, rng.randint(80, 120), spread=8)
        case.vertex(batch, 20, 40, spread=3)
        fill(case, batch, skip={20, 63})
    return case


def case_reset_core():
    case = Case("reset_core", 18, "batches 0, 1, 9, 10 around a core reset in batch 1 with RESTART_BATCH 9")
    for number in (0, 1, 9, 10):
        batch = case.batch(128, number)
        case.vertex(batch, 64, 50, spread=5)
        fill(case, batch, skip={64}, empty=0.15, spill=0.05)
    return case


def case_reset_csr():
    case = Case("reset_csr", 19, "two batches streaming through a register reset")
    for _ in range(2):
        fill(case, case.batch(256), spill=0.02)
    return case


def case_csr_bist():
    case = Case("csr_bist", 20, "one batch for register and memory BIST checks")
    fill(case, case.batch(32), spill=0.05)
    return case


def case_bist_ahead():
    # descriptors two batches ahead when a memory BIST request comes: batch 2 of one vertex lets the
    # descriptor input reach batch 3 while the records are early in batch 0. Batches 10 and 11 are
    # sent after the run from RESTART_BATCH 10; the run that restarts at 3 sends batch 3 again.
    case = Case("bist_ahead", 21, "batches 0, 1, 2, 3 of 163, 71, 1 and 24 vertices of degree 8, then 10 "
                "and 11, for memory BIST requests with the descriptors two batches ahead")
    for number, size in ((0, 163), (1, 71), (2, 1), (3, 24), (10, 40), (11, 33)):
        batch = case.batch(size, number)
        for slot in range(size):
            case.vertex(batch, slot, 8)
    return case


def case_bist_between():
    # batch 0 whole, then the descriptors of batches 1 to 3 ahead of any record of batch 1
    case = Case("bist_between", 22, "batches 0 to 3 of 20 to 80, 2 to 80, 2 to 80 and 20 to 80 vertices of "
                "degrees 1 to 16, then 10 and 11, for memory BIST requests between record batches")
    rng = case.rng
    for number, smallest in ((0, 20), (1, 2), (2, 2), (3, 20), (10, 20), (11, 20)):
        size = rng.randint(smallest, 80)
        batch = case.batch(size, number)
        for slot in range(size):
            case.vertex(batch, slot, rng.randint(1, 16))
    return case


def tie_vertices(case, batch, slots):
    rng = case.rng
    for slot in slots:
        low, high = sorted(case.fresh_community() for _ in range(2))
        home = case.fresh_community()
        degree = rng.randint(0, 64 * UNIT)
        total = rng.randint(0, 0xFFFF)
        weight = rng.randint(0x4000, 0xBFFF)
        if rng.random() < 0.5:
            # same sum and total
            other, match = total, weight
        else:
            # same gain from different totals
            other = rng.randint(0, 0xFFFF)
            match = weight - sra.penalty(degree, total) + sra.penalty(degree, other)
        case.fix_total(low, total)
        case.fix_total(high, other)
        neighbours = [(low, weight), (high, match)]
        rng.shuffle(neighbours)
        batch.set(slot, Descriptor(home, degree, rng.randint(0, 0xFFFF), rng.randint(0, 0xFFFF)), neighbours)


def random_batch(case, batch, records=True):
    rng = case.rng
    for slot in range(len(batch)):
        pick = rng.random()
        if not records or pick < 0.2:
            degree = 0
        elif pick < 0.95:
            degree = rng.randint(1, W)
        else:
            degree = rng.randint(W + 1, 40)
        if rng.random() < 0.4:
            case.wild_vertex(batch, slot, degree)
        else:
            case.vertex(batch, slot, degree)
    if records and len(batch) > 8:
        tie_vertices(case, batch, rng.sample(range(len(batch)), min(6, len(batch) // 8)))


def near_vertex(case, batch, slot):
    # communities one low bit apart in one 4,096 window; the best sums several records, and each rival
    # beats any part of that sum, so a best split in two moves the result
    rng = case.rng
    while True:
        best = rng.randint(0, COMMUNITY_MAX)
        bits = rng.sample(range(12), rng.randint(2, 4))
        communities = [best] + [best ^ (1 << bit) for bit in bits]
        if not any(community in case.totals for community in communities):
            break
    total = rng.randint(0, 0x4000)
    for community in communities:
        case.fix_total(community, total)
    step = rng.randint(0x0C00, 0x1800)
    count = rng.randint(3, 5)
    best_sum = step * count
    neighbours = [(best, step)] * count
    for rival in communities[1:]:
        left = rng.randint(best_sum - step + 1, best_sum - 1)
        for parts in range(rng.randint(1, 3), 0, -1):
            part = left if parts == 1 else rng.randint(1, left - parts + 1)
            neighbours.append((rival, part))
            left -= part
    rng.shuffle(neighbours)
    share = rng.randint(0, 0xFFFF - total)
    degree = sum(weight for _, weight in neighbours) + rng.randint(0, 4 * UNIT)
    batch.set(slot, Descriptor(case.fresh_community(), degree, total + share, share), neighbours)


def case_random(name, seed, home_saturates, strays):
    case = Case(name, seed, "random mixture over the full field ranges, then communities one low bit apart")
    rng = case.rng
    sizes = [rng.randint(2, 400) for _ in range(4)] + [1, rng.randint(20, 80)]
    rng.shuffle(sizes)
    empty_batch = sizes.index(max(size for size in sizes if size < 100))
    for index, size in enumerate(sizes):
        batch = case.batch(size)
        random_batch(case, batch, records=index != empty_batch)
        if size == 1:
            case.vertex(batch, 0, rng.randint(1, 40))
    # weight sums that saturate, chosen so that the result shows it
    batch = case.batch(48)
    random_batch(case, batch)
    target = case.fresh_community()
    rival = case.fresh_community()
    if home_saturates:
        case.fix_total(target, rng.randint(0, 0xFFFF))
        case.fix_total(rival, 0)
        neighbours = [(target, 0xFFFF)] * 1100 + [(rival, 0xFFFF)] * 1024
        rng.shuffle(neighbours)
        descriptor = Descriptor(target, 1 << 16, 0x0600, 0x0100)
    else:
        case.fix_total(target, 0xF800)
        neighbours = [(target, 0xFFFF)] * 1030 + [(rival, 0xFFFF) for _ in range(5)]
        share = rng.randint(0, 0xFFFF)
        descriptor = Descriptor(case.fresh_community(), WEIGHT_MAX, share, share)
    batch.set(20, descriptor, neighbours)
    if strays:
        desc, rec = case.streams()
        for _ in range(strays):
            position = rng.randint(0, len(desc))
            wrong = rng.randint(0x80, 0xFF)
            case.desc_stray.append((position, sra.DescriptorBeat(wrong, rng.random() < 0.3,
                                                                  rng.getrandbits(80) << 48)))
            position = rng.randint(0, len(rec))
            wrong = rng.randint(0x80, 0xFF)
            case.rec_stray.append((position, sra.RecordBeat(wrong, rng.random() < 0.3, (1 << 64) - 1,
                                                           rng.getrandbits(512))))

    # near keys, drawn apart from the rest
    more = Case(name, seed + 1000, "")
    batch = more.batch(96)
    for slot in range(96):
        if slot % 4 == 3:
            more.vertex(batch, slot, more.rng.randint(0, 6))
        else:
            near_vertex(more, batch, slot)
    case.adopt(more)
    return case


CASE_BUILDERS = {
    "workload": case_workload,
    "throughput": case_throughput,
    "line_64": lambda: case_line("line_64", 14, 64, 24, (9, 8)),
    "line_1024": lambda: case_line("line_1024", 15, 1024, 4, (8,)),
    "line_mixed": lambda: case_line_mixed("line_mixed", 16, 24, 64, 263),
    "bank_stall": case_bank_stall,
    "peak": case_peak,
    "spill_few": case_spill_few,
    "spill_capacity": case_spill_capacity,
    "parity_stay": case_parity_stay,
    "spill_distinct": case_spill_distinct,
    "drain_stop": case_drain_stop,
    "reset_core": case_reset_core,
    "reset_csr": case_reset_csr,
    "csr_bist": case_csr_bist,
    "bist_ahead": case_bist_ahead,
    "bist_between": case_bist_between,
    "random_1": lambda: case_random("random_1", 101, False, 0),
    "random_2": lambda: case_random("random_2", 202, True, 3),
}


# expected values

BATCHES_DROPPED = ("bist_ahead", "bist_between")

def expect_case(case):
    desc, rec = case.streams()
    if case.name in BATCHES_DROPPED:
        # the runs decide which batches a memory BIST run drops, so every batch is listed and the
        # counters are left to the bench's own counts
        expected = []
        for batch in case.batches:
            expected += sra.batch_results(batch.number, batch.descriptors, batch.records()).results
        counters = {name: sra.NOT_PREDICTED for name, _ in sra.COUNTERS}
        return desc, rec, expected, counters
    if case.name != "reset_core":
        outcome = sra.run(desc, rec)
        return desc, rec, outcome.expected(), outcome.counters
    # every batch is listed, the counters only see what follows the reset
    expected = []
    for batch in case.batches:
        expected += sra.batch_results(batch.number, batch.descriptors, batch.records()).results
    after = [batch for batch in case.batches if batch.number >= 9]
    after_desc = [beat for batch in after for beat in sra.descriptor_beats(batch.number, batch.descriptors)]
    after_rec = [beat for batch in after for beat in sra.record_beats(batch.number, batch.records())]
    counters = sra.run(after_desc, after_rec, restart=9).counters
    counters["REC_DISCARDED"] = counters["DESC_DISCARDED"] = sra.NOT_PREDICTED
    return desc, rec, expected, counters


# files

def format_desc(beat):
    return f"{beat.user:02x}{int(beat.last):x}{beat.data:032x}"


def format_rec(beat):
    return f"{beat.user:02x}{int(beat.last):x}{beat.keep:016x}{beat.data:0128x}"


def format_expect(flags, result):
    return f"{flags:x}{result.pack():016x}"


def write_case(case, folder):
    desc, rec, expected, counters = expect_case(case)
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "meta.hex": [f"{value:08x}" for value in (len(desc), len(rec), len(expected), len(case.batches),
                                                   FORMAT_VERSION)],
        "desc.hex": [format_desc(beat) for beat in desc],
        "rec.hex": [format_rec(beat) for beat in rec],
        "expect.hex": [format_expect(flags, result) for flags, result in expected],
        "counters.hex": [f"{counters[name]:08x}" for name, _ in sra.COUNTERS],
        "meta.txt": [f"Generated by python3 model/gen_cases.py {case.name} (fixed seed); {case.note}."],
    }
    for name, lines in files.items():
        (folder / name).write_text("".join(line + "\n" for line in lines))
    return expected, counters


def read_lines(path, digits):
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if len(line) != digits or any(char not in "0123456789abcdef" for char in line):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits")
    return [int(line, 16) for line in lines]


def read_case(folder):
    """Parse a case folder back into beats, expected entries and counters."""
    meta = read_lines(folder / "meta.hex", 8)
    desc = [sra.DescriptorBeat(value >> 132, bool(value >> 128 & 0xF), value & ((1 << 128) - 1))
            for value in read_lines(folder / "desc.hex", 35)]
    rec = [sra.RecordBeat(value >> 580, bool(value >> 576 & 0xF), value >> 512 & ((1 << 64) - 1),
                          value & ((1 << 512) - 1))
           for value in read_lines(folder / "rec.hex", 147)]
    expected = [(value >> 64, sra.Result.unpack(value & ((1 << 64) - 1)))
                for value in read_lines(folder / "expect.hex", 17)]
    counters = dict(zip((name for name, _ in sra.COUNTERS), read_lines(folder / "counters.hex", 8)))
    if len(meta) != 5 or meta[4] != FORMAT_VERSION or meta[:3] != [len(desc), len(rec), len(expected)]:
        raise ValueError(f"{folder}: meta.hex does not match the files")
    if len(counters) != len(sra.COUNTERS):
        raise ValueError(f"{folder}: counters.hex has {len(counters)} lines")
    return meta, desc, rec, expected, counters


# capacity

def overflow_share(count, draws, consecutive, seed=1, shuffle=False):
    rng = random.Random(seed)
    flagged = 0
    for _ in range(draws):
        if consecutive:
            base = rng.randint(0, COMMUNITY_MAX + 1 - count)
            communities = list(range(base, base + count))
            if shuffle:
                rng.shuffle(communities)
        else:
            communities = rng.sample(range(COMMUNITY_MAX + 1), count)
        flagged += sra.spill_overflows(communities)
    return flagged / draws


def capacity_table(draws=1000, counts=(600, 1000, 1900, 2100)):
    lines = [f"overflowed spilled vertices, {draws} draws each",
             f"{'distinct':>9}  {'consecutive':>12}  {'shuffled':>9}  {'random':>7}"]
    for count in counts:
        shares = (overflow_share(count, draws, True), overflow_share(count, draws, True, shuffle=True),
                  overflow_share(count, draws, False))
        lines.append(f"{count:>9,}  {shares[0]:>11.1%}  {shares[1]:>9.1%}  {shares[2]:>7.1%}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench's case folders.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--capacity", action="store_true", help="print the spill capacity table")
    parser.add_argument("--draws", type=int, default=1000)
    args = parser.parse_args(argv)
    if args.capacity:
        print(capacity_table(args.draws))
        return 0
    unknown = [name for name in args.cases if name not in CASE_BUILDERS]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")
    for name in args.cases or CASE_BUILDERS:
        expected, counters = write_case(CASE_BUILDERS[name](), args.out / name)
        if counters["RECORDS"] == sra.NOT_PREDICTED:
            print(f"{name}: {len(expected)} results listed, counters left to the bench")
            continue
        print(f"{name}: {len(expected)} results, {counters['RECORDS']} records, "
              f"{counters['SPILLED']} spilled, {counters['OVERFLOWS']} overflowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
