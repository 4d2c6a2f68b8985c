import filecmp
import random
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import sra_model as sra
from sra_model import Descriptor, Record, Result, IN_ORDER, UNORDERED, W, WEIGHT_MAX, GAIN_MAX

UNIT = 256
BUCKET_ZERO = [129 * index for index in range(128)]
LOW = list(range(1, 128))
HIGH = [community for community in range(16384, 16512) if community != 16385]


def result(records, descriptor, slot=0):
    return sra.vertex_result(0, slot, descriptor, records)[0]


def towards(pairs, slot=0):
    return [Record(slot, community, weight, total) for community, weight, total in pairs]


# formats

def test_field_positions():
    assert Descriptor(1, 0, 0, 0).pack() == 1 << 106
    assert Descriptor(0, 1, 0, 0).pack() == 1 << 80
    assert Descriptor(0, 0, 1, 0).pack() == 1 << 64
    assert Descriptor(0, 0, 0, 1).pack() == 1 << 48
    assert Record(1, 0, 0, 0).pack() == 1 << 54
    assert Record(0, 1, 0, 0).pack() == 1 << 32
    assert Record(0, 0, 1, 0).pack() == 1 << 16
    assert Record(0, 0, 0, 1).pack() == 1
    assert Result(1, 0).pack() == 1 << 56
    assert Result(0, 1).pack() == 1 << 46
    assert Result(0, 0, moved=True).pack() == 1 << 45
    assert Result(0, 0, overflow=True).pack() == 1 << 44
    assert Result(0, 0, community=1).pack() == 1 << 22
    assert Result(0, 0, gain=1).pack() == 1
    full = Result(0xFF, 0x3FF, True, True, (1 << 22) - 1, GAIN_MAX)
    assert full.pack() == (1 << 64) - 1
    assert Result.unpack(full.pack()) == full
    assert Descriptor.unpack(Descriptor(0x3FFFFF, WEIGHT_MAX, 0xFFFF, 0xFFFF).pack() | 0xFFFF) == \
        Descriptor(0x3FFFFF, WEIGHT_MAX, 0xFFFF, 0xFFFF)
    with pytest.raises(ValueError):
        Record(1024, 0, 0, 0)


def test_record_beats():
    records = [Record(slot, 0x100 + slot, UNIT, 7) for slot in range(9)]
    beats = sra.record_beats(3, records)
    assert [(beat.user, beat.last, beat.keep) for beat in beats] == [(3, False, (1 << 64) - 1), (3, True, 0xFF)]
    assert beats[0].data & ((1 << 64) - 1) == records[0].pack()
    assert beats[0].data >> 448 == records[7].pack()
    assert beats[1].data == records[8].pack()
    assert sra.record_beats(4, []) == [sra.RecordBeat(4, True, 0, 0)]


# gain arithmetic

def test_stay_total():
    assert Descriptor(0, 0, 1000, 300).stay_total == 700
    assert Descriptor(0, 0, 300, 300).stay_total == 0
    assert Descriptor(0, 0, 300, 301).stay_total == 0


def test_penalty_truncates():
    assert sra.penalty(3 * UNIT, 0x8000) == 384
    assert sra.penalty(3, 0xFFFF) == 2
    assert sra.penalty(WEIGHT_MAX, 0xFFFF) == 67107839


def worked_example():
    # 2m = 1000, k = 10, T = 0.1, kn = k / 2m = 0.01, w(C) = 2, w(c) = 6 with tot(c) = 0.1
    degree = 10 * UNIT
    total = round(0.1 * 65536)
    share = round(10 / 1000 * 65536)
    assert (degree, total, share) == (2560, 6554, 655)
    return Descriptor(77, degree, total, share), (77, 2 * UNIT, total), (90, 6 * UNIT, total)


def test_worked_example():
    descriptor, home, candidate = worked_example()
    sums = sra.weight_sums(towards([home, candidate]))
    # gain 6 - 1 = 5 and stay 2 - 10 x 0.09 = 1.1, in UQ18.8
    assert sra.best_candidate(descriptor, sums) == (90, 1536 - 256)
    assert sra.stay_term(descriptor, sums) == 512 - 230
    assert result(towards([home, candidate]), descriptor) == Result(0, 0, True, False, 90, 998)
    assert abs(998 / UNIT - 3.9) < 0.01


def test_no_record_towards_home():
    descriptor, _, candidate = worked_example()
    sums = sra.weight_sums(towards([candidate]))
    assert sra.stay_term(descriptor, sums) == -230
    assert result(towards([candidate]), descriptor) == Result(0, 0, True, False, 90, 1280 + 230)

    # a candidate below -k T' stays put
    low = towards([(91, 0, 0xFFFF)])
    assert sra.best_candidate(descriptor, sra.weight_sums(low)) == (91, -2559)
    assert result(low, descriptor) == Result(0, 0)


def test_all_records_towards_home():
    descriptor, home, _ = worked_example()
    assert result(towards([home] * 5), descriptor) == Result(0, 0)
    # C is never a candidate, even where its record total would beat the stay term
    assert result(towards([(77, UNIT, 0)] * 5), descriptor) == Result(0, 0)


def test_share_above_total():
    descriptor = Descriptor(5, 4 * UNIT, 100, 900)
    records = towards([(5, UNIT, 100), (6, 2 * UNIT, 0)])
    assert sra.stay_term(descriptor, sra.weight_sums(records)) == UNIT
    assert result(records, descriptor) == Result(0, 0, True, False, 6, UNIT)


def test_equal_gains_go_to_smallest_community():
    descriptor = Descriptor(1, 10 * UNIT, 0, 0)
    same = towards([(9, 1536, 6554), (5, 1536, 6554)])
    assert result(same, descriptor).community == 5

    # equal gain from different totals: 1536 - 256 = 1791 - 511
    mixed = towards([(12, 1536, 6554), (3, 1791, 13107)])
    assert sra.penalty(10 * UNIT, 13107) == 511
    assert result(mixed, descriptor) == Result(0, 0, True, False, 3, 1280)

    # a larger gain still wins over a smaller community number
    assert result(mixed + towards([(20, 1537, 6554)]), descriptor).community == 20


def test_gain_equal_to_stay_does_not_move():
    descriptor, _, candidate = worked_example()
    for home_weight, expected in ((1280 + 230, Result(0, 0)), (1279 + 230, Result(0, 0, True, False, 90, 1))):
        records = towards([(77, home_weight, 6554), candidate])
        assert result(records, descriptor) == expected


def test_weight_sum_saturates():
    exact = [(40, 0xFFFF, 0xF800)] * 1024 + [(40, 1023, 0xF800)]
    over = [(50, 0xFFFF, 0xF800)] * 1025
    sums = sra.weight_sums(towards(exact + over))
    assert sums[40][0] == WEIGHT_MAX
    assert sums[50][0] == WEIGHT_MAX

    # T' = 0, so the gain field is w - p, below 2^22
    descriptor = Descriptor(7, WEIGHT_MAX, 0x100, 0x100)
    penalty = sra.penalty(WEIGHT_MAX, 0xF800)
    assert penalty == 65011711
    assert result(towards(over), descriptor) == Result(0, 0, True, False, 50, WEIGHT_MAX - penalty)
    assert result(towards(over + exact), descriptor).community == 40


def test_gain_saturates():
    descriptor = Descriptor(7, WEIGHT_MAX, 0xFFFF, 0)
    records = towards([(8, UNIT, 0)])
    assert result(records, descriptor) == Result(0, 0, True, False, 8, GAIN_MAX)
    descriptor = Descriptor(7, 4 * UNIT, 0, 0)
    records = towards([(8, 0xFFFF, 0)] * 65)
    assert result(records, descriptor) == Result(0, 0, True, False, 8, GAIN_MAX)
    assert result(records[:64], descriptor).gain == 64 * 0xFFFF


def test_two_totals_for_one_community_are_rejected():
    with pytest.raises(ValueError):
        sra.weight_sums(towards([(8, 1, 10), (8, 1, 11)]))


# spilled vertices

def test_bucket_hash():
    assert all(sra.bucket(community) == 0 for community in BUCKET_ZERO)
    assert sra.bucket(0x7F) == 0x7F
    assert sra.bucket(1 << 7) == 1
    assert sra.bucket(1 << 14) == 1
    assert sra.bucket(1 << 21) == 1
    assert sra.bucket((1 << 21) | 1) == 0
    assert sra.bucket(0x3FFFFF) == 0x7E
    assert all(sra.bucket(community) == community for community in LOW)
    assert len({sra.bucket(community) for community in HIGH}) == len(HIGH) and 0 not in map(sra.bucket, HIGH)


def spilled(communities, degree=UNIT):
    records = towards([(community, degree, 100) for community in communities])
    descriptor = Descriptor(0x3FFFFF, 0, 0, 0)
    outcome, was_spilled = sra.vertex_result(0, 0, descriptor, records)
    assert was_spilled
    return outcome


def repeated(community, times=W):
    return [community] * times


def writes(communities):
    return list(sra.landing_writes(communities))


def test_degree_sixteen_is_not_spilled():
    sixteen = towards([(community, UNIT, 0) for community in BUCKET_ZERO[:16]])
    outcome, was_spilled = sra.vertex_result(0, 0, Descriptor(1, 0, 0, 0), sixteen)
    assert not was_spilled
    assert outcome == Result(0, 0, True, False, 0, UNIT)

    # the 17th record spills the vertex, and 16 communities of bucket 0 overflow it
    assert spilled(BUCKET_ZERO[:16] + [LOW[0]]) == Result(0, 0, overflow=True)
    assert spilled(BUCKET_ZERO[:15] + LOW[:2]) == Result(0, 0, True, False, 0, UNIT)


def test_fifteen_communities_fill_a_bucket():
    # one pair a word, so the 15th community lands in a bucket of 14 and the 16th in a full one
    assert not sra.spill_overflows(BUCKET_ZERO[:15] + LOW[:2])
    assert sra.spill_overflows(BUCKET_ZERO[:16] + LOW[:1])
    assert sra.spill_overflows(LOW[:2] + BUCKET_ZERO[:16])
    assert not sra.spill_overflows(LOW[:2] + BUCKET_ZERO[:15] + HIGH[:15])


def test_full_bucket_takes_no_word():
    first = BUCKET_ZERO[:15] + [LOW[4]]
    # the first piece evicts 12 pairs and leaves BUCKET_ZERO[11:15] in the cache
    assert writes(first) == BUCKET_ZERO[:1] + [LOW[4]] + BUCKET_ZERO[1:15]
    assert not sra.spill_overflows(first + [LOW[4]])
    assert spilled(first + [LOW[4]]).moved

    # a hit writes nothing, so bucket 0 ends at exactly 15
    assert not sra.spill_overflows(first + [BUCKET_ZERO[14]])
    assert spilled(first + [BUCKET_ZERO[14]]).moved

    # a new community, or a held one evicted earlier and written again
    for extra in (BUCKET_ZERO[0], BUCKET_ZERO[15]):
        assert sra.spill_overflows(first + [extra])
        assert spilled(first + [extra], degree=0xFFFF) == Result(0, 0, overflow=True)


def test_landing_order():
    # pieces in stream order, each reduced to ascending communities
    assert list(sra.landed_pairs([30, 10, 30, 20] * 4 + [5, 40, 5])) == [10, 20, 30, 5, 40]


def test_pieces_follow_stream_order():
    # BUCKET_ZERO[0] twice: once in one piece, or again after its eviction
    once = BUCKET_ZERO[:1] + BUCKET_ZERO[:15] + LOW[:1]
    twice = BUCKET_ZERO[:15] + LOW[:1] + BUCKET_ZERO[:1]
    assert sorted(once) == sorted(twice)
    assert not sra.spill_overflows(once)
    assert sra.spill_overflows(twice)


def test_cache_hits_write_nothing():
    # four communities write nothing before the flush, whatever the degree
    assert writes(LOW[:4] * 300) == LOW[:4]
    assert writes(repeated(LOW[5], 100)) == [LOW[5]]
    assert writes([community for community in LOW[:4] for _ in range(W)] * 5) == LOW[:4]

    # a fifth community in rotation misses every time
    assert writes([community for community in LOW[:5] for _ in range(W)] * 3) == LOW[:5] * 3

    # 200 more records towards a cached community of the crowded bucket
    crowded = BUCKET_ZERO[:15] + LOW[:1] + repeated(BUCKET_ZERO[14], 200)
    assert not sra.spill_overflows(crowded)
    assert spilled(crowded) == Result(0, 0, True, False, BUCKET_ZERO[14], 201 * UNIT)


def test_eviction_takes_least_recently_used():
    # the hit on 10 renews it, so 50 evicts 20
    assert writes([10, 20, 30, 40] * 4 + repeated(10) + repeated(50)) == [20, 30, 40, 10, 50]
    assert writes([10, 20, 30, 40] * 4 + repeated(50)) == [10, 20, 30, 40, 50]

    # bucket 0 holds 11 after the first piece, and BUCKET_ZERO[11:15] are cached
    first = BUCKET_ZERO[:15] + LOW[:1] + repeated(BUCKET_ZERO[11]) + repeated(LOW[1])
    assert writes(first)[:13] == BUCKET_ZERO[:1] + LOW[:1] + BUCKET_ZERO[1:11] + BUCKET_ZERO[12:13]

    # the renewed BUCKET_ZERO[11] is still cached, the evicted BUCKET_ZERO[12] is written twice
    assert not sra.spill_overflows(first + repeated(BUCKET_ZERO[11]))
    assert sra.spill_overflows(first + repeated(BUCKET_ZERO[12]))


def test_flush_oldest_first():
    assert writes([10, 20, 30, 40] * 4 + repeated(20)) == [10, 30, 40, 20]
    assert writes([40, 30, 20, 10] * 4) == [10, 20, 30, 40]

    # bucket 0 holds BUCKET_ZERO[:14] at the flush, which writes the new BUCKET_ZERO[14] and then BUCKET_ZERO[0] again
    held = BUCKET_ZERO[:14] + LOW[:2] + LOW[2:6] * 4 + repeated(BUCKET_ZERO[14]) + repeated(BUCKET_ZERO[0])
    assert writes(held)[-4:] == LOW[4:6] + [BUCKET_ZERO[14], BUCKET_ZERO[0]]
    assert sra.spill_overflows(held)

    # after a hit on BUCKET_ZERO[14] it is flushed last, and bucket 0 ends at 15
    renewed = held + repeated(BUCKET_ZERO[14])
    assert writes(renewed)[-4:] == LOW[4:6] + [BUCKET_ZERO[0], BUCKET_ZERO[14]]
    assert not sra.spill_overflows(renewed)


def test_capacity_of_consecutive_communities():
    # 15 aligned blocks of 128 put exactly 15 communities in every bucket
    assert not sra.spill_overflows(list(range(15 * 128)))
    assert sra.spill_overflows(list(range(15 * 128 + 1)))


def test_each_community_once_overflows_at_sixteen_in_a_bucket():
    rng = random.Random(5)
    outcomes = set()
    for _ in range(40):
        communities = rng.sample(range(sra.COMMUNITY_MAX + 1), rng.randint(900, 1300))
        crowded = max(Counter(map(sra.bucket, communities)).values()) >= 16
        assert sra.spill_overflows(communities) == crowded
        outcomes.add(crowded)
    assert outcomes == {False, True}


def test_bucket_filled_by_every_rank():
    for rank in range(15):
        communities = gen_cases.crowded_fill(BUCKET_ZERO, rank, HIGH[:2], HIGH[2:4])
        filled = [community for community in writes(communities) if sra.bucket(community) == 0]
        assert sorted(filled[:14]) == BUCKET_ZERO[:rank] + BUCKET_ZERO[rank + 1:15]
        assert filled[14:16] == [BUCKET_ZERO[rank], BUCKET_ZERO[15]]
        assert sra.spill_overflows(communities)
        moved = [HIGH[5] if community == BUCKET_ZERO[15] else community for community in communities]
        assert not sra.spill_overflows(moved)


# generated vertices

def generated(build, *args, seed=1):
    case = gen_cases.Case("check", seed, "")
    batch = case.batch(1)
    build(case, batch, 0, *args)
    return batch.descriptors[0], batch.records()


def test_heavy_vertex_sums_hold_bit_21():
    descriptor, records = generated(gen_cases.heavy_vertex, 2, 4)
    sums = sra.weight_sums(records)
    assert len(sums) == 12 and {sra.bucket(community) for community in sums} == {2}
    assert all(1 << 21 <= weight < 1 << 22 for weight, _ in sums.values())
    best = sorted(sums)[4]
    assert sra.decide(descriptor, sums)[:2] == (True, best)

    # the best less 2^21 is no longer the best
    sums[best] = (sums[best][0] - (1 << 21), sums[best][1])
    assert sra.decide(descriptor, sums)[1] != best


def test_near_vertex_best_split_moves_the_result():
    for seed in range(40):
        descriptor, records = generated(gen_cases.near_vertex, seed=seed)
        assert len(records) <= W
        assert len({record.community >> 12 for record in records}) == 1
        sums = sra.weight_sums(records)
        moved, best, _ = sra.decide(descriptor, sums)
        assert moved
        smallest = min(record.weight for record in records if record.community == best)
        assert all(sums[best][0] - smallest < weight < sums[best][0] for community, (weight, _) in sums.items()
                   if community != best)


def test_wide_vertex_fills_every_bucket_to_fifteen():
    descriptor, records = generated(gen_cases.wide_vertex, range(3 << 20, (3 << 20) + 15 * 128))
    assert set(Counter(sra.bucket(record.community) for record in records).values()) == {15}
    assert not sra.spill_overflows([record.community for record in records])
    best = [record.community for record in records if record.weight == 0x3E00]
    assert len(best) == 1 and 0x0F00 | 0x3000 > 0x3E00
    assert sra.decide(descriptor, sra.weight_sums(records)) == (True, best[0], 0x3E00)


# batches and streams

def stream_batch(number, descriptors, records):
    return sra.descriptor_beats(number, descriptors), sra.record_beats(number, records)


def two_batches(first, second):
    descriptor, home, candidate = worked_example()
    desc_a, rec_a = stream_batch(first, [descriptor, descriptor, descriptor],
                                 towards([home, candidate], slot=1) + towards([candidate] * 20, slot=2))
    desc_b, rec_b = stream_batch(second, [descriptor], [])
    return desc_a, rec_a, desc_b, rec_b


def test_record_less_vertices_and_flags():
    desc_a, rec_a, desc_b, rec_b = two_batches(0, 1)
    outcome = sra.run(desc_a + desc_b, rec_a + rec_b)
    assert outcome.expected() == [
        (IN_ORDER, Result(0, 0)),
        (IN_ORDER, Result(0, 1, True, False, 90, 998)),
        (UNORDERED, Result(0, 2, True, False, 90, 20 * 1536 - 256 + 230)),
        (IN_ORDER, Result(1, 0)),
    ]
    assert outcome.counters["RECORDS"] == 22
    assert outcome.counters["RESULTS"] == 4
    assert outcome.counters["SPILLED"] == 1
    assert outcome.counters["BATCHES"] == 2
    assert all(outcome.counters[name] == sra.NOT_PREDICTED for name in sra.TIMING_COUNTERS)


def test_discards_are_counted_per_beat():
    desc_a, rec_a, desc_b, rec_b = two_batches(0, 1)
    full = (1 << 64) - 1
    desc = ([sra.DescriptorBeat(5, False, 0)] + desc_a + [sra.DescriptorBeat(0, True, 0)] + desc_b
            + [sra.DescriptorBeat(0x30, True, 0)])
    rec = (rec_a[:1] + [sra.RecordBeat(1, True, full, 0), sra.RecordBeat(0x81, False, full, 0)] + rec_a[1:]
           + [sra.RecordBeat(0, True, full, 0)] + rec_b)
    outcome = sra.run(desc, rec)
    assert outcome.counters["DESC_DISCARDED"] == 3
    assert outcome.counters["REC_DISCARDED"] == 3
    assert outcome.counters["RECORDS"] == 22
    assert outcome.counters["BATCHES"] == 2
    assert outcome.expected() == sra.run(desc_a + desc_b, rec_a + rec_b).expected()


def test_restart_batch():
    desc_a, rec_a, desc_b, rec_b = two_batches(9, 10)
    # the rest of an interrupted batch 1 is discarded until batch 9 arrives
    desc_old, rec_old = stream_batch(1, [Descriptor(0, 0, 0, 0)] * 12, towards([(4, 1, 1)] * 30, slot=11))
    outcome = sra.run(desc_old[5:] + desc_a + desc_b, rec_old[1:] + rec_a + rec_b, restart=9)
    assert outcome.counters["DESC_DISCARDED"] == 7
    assert outcome.counters["REC_DISCARDED"] == 3
    assert [batch.number for batch in outcome.batches] == [9, 10]
    assert outcome.expected()[1] == (IN_ORDER, Result(9, 1, True, False, 90, 998))
    ignored = sra.run(desc_a + desc_b, rec_a + rec_b)
    assert ignored.counters["BATCHES"] == 0
    assert ignored.counters["DESC_DISCARDED"] == len(desc_a + desc_b)


def test_batch_number_wraps():
    desc_a, rec_a, desc_b, rec_b = two_batches(255, 0)
    outcome = sra.run(desc_a + desc_b, rec_a + rec_b, restart=255)
    assert [batch.number for batch in outcome.batches] == [255, 0]


def test_malformed_streams_are_rejected():
    desc_a, rec_a, desc_b, rec_b = two_batches(0, 1)
    with pytest.raises(ValueError):
        sra.run(desc_a + desc_b[:0], rec_a + rec_b)
    short = sra.RecordBeat(0, False, 0xFF, rec_a[0].data)
    with pytest.raises(ValueError):
        sra.run(desc_a, [short] + rec_a[1:])
    gap = sra.RecordBeat(0, True, 0xFF00, rec_a[-1].data)
    with pytest.raises(ValueError):
        sra.run(desc_a, rec_a[:-1] + [gap])
    late = towards([(1, 1, 1)], slot=3)
    with pytest.raises(ValueError):
        sra.run(desc_a, sra.record_beats(0, late))


# committed cases

def test_cases_match_their_generator(tmp_path):
    committed = gen_cases.CASES
    gen_cases.main(["--out", str(tmp_path)])
    for name in gen_cases.CASE_BUILDERS:
        fresh = tmp_path / name
        names = sorted(path.name for path in fresh.iterdir())
        assert sorted(path.name for path in (committed / name).iterdir()) == names, name
        match, mismatch, errors = filecmp.cmpfiles(committed / name, fresh, names, shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)
    assert sorted(path.name for path in committed.iterdir()) == sorted(gen_cases.CASE_BUILDERS)


def test_case_files_decode_to_the_model():
    for name in gen_cases.CASE_BUILDERS:
        meta, desc, rec, expected, counters = gen_cases.read_case(gen_cases.CASES / name)
        if name == "reset_core":
            assert meta[3] == 4
            after = [beat for beat in desc if beat.user >= 9], [beat for beat in rec if beat.user >= 9]
            outcome = sra.run(*after, restart=9)
            assert outcome.expected() == [entry for entry in expected if entry[1].batch >= 9]
            assert counters["REC_DISCARDED"] == counters["DESC_DISCARDED"] == sra.NOT_PREDICTED
            predicted = {key: value for key, value in outcome.counters.items() if "DISCARDED" not in key}
            assert predicted == {key: counters[key] for key in predicted}
            continue
        if name in gen_cases.BATCHES_DROPPED:
            case = gen_cases.CASE_BUILDERS[name]()
            listed = []
            for batch in case.batches:
                listed += sra.batch_results(batch.number, batch.descriptors, batch.records()).results
            assert meta[3] == len(case.batches) and expected == listed, name
            assert set(counters.values()) == {sra.NOT_PREDICTED}, name
            continue
        outcome = sra.run(desc, rec)
        assert meta[3] == len(outcome.batches), name
        assert outcome.expected() == expected, name
        assert outcome.counters == counters, name


def test_peak_case_from_the_model():
    case = gen_cases.CASE_BUILDERS["peak"]()
    desc, rec, expected, counters = gen_cases.expect_case(case)
    assert (desc, rec) == case.streams()
    outcome = sra.run(desc, rec)
    assert expected == outcome.expected() and counters == outcome.counters
    assert counters["SPILLED"] == 6 and counters["OVERFLOWS"] == 0

    # slots 0 and 700 spilled over eight communities in each of twelve buckets, the rest of degree
    # 8 and 9 in turn, so that no two fresh vertices share a chunk
    for batch in case.batches:
        degrees = Counter(record.slot for record in batch.records())
        for slot in range(len(batch)):
            if slot % 700 == 0:
                communities = {community for community, _ in batch.neighbours[slot]}
                buckets = Counter(sra.bucket(community) for community in communities)
                assert degrees[slot] == 128 and len(buckets) == 12 and max(buckets.values()) <= 8
            else:
                assert degrees[slot] == 9 - slot % 2

    committed = gen_cases.read_case(gen_cases.CASES / "peak")
    assert committed[1:] == (desc, rec, expected, counters)


def test_case_reader_rejects_bad_lines(tmp_path):
    folder = tmp_path / "bad"
    gen_cases.main(["--out", str(tmp_path), "csr_bist"])
    (tmp_path / "csr_bist").rename(folder)
    lines = (folder / "rec.hex").read_text().splitlines()
    (folder / "rec.hex").write_text("\n".join(lines[:-1] + [lines[-1][:-1]]) + "\n")
    with pytest.raises(ValueError):
        gen_cases.read_case(folder)
