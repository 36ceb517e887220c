import random

import pytest

import make_vectors
import ptc_model as ptc
from ptc_model import LinkState, PtcCore, HitLink, LinkSynchronizer


def strips(*numbers):
    return sum(1 << s for s in numbers)


def roads_with(settings):
    roads = [0] * ptc.BANK_ROADS
    for road, (offset, width) in settings.items():
        roads[road] = ptc.road_byte(offset, width)
    return roads


LIVE_FULL = LinkState(live=True, full=True, first=0, last=200)


# Classification

def test_worked_example():
    assert ptc.window_start(100) == 9
    byte = ptc.road_byte(1, 2)
    assert ptc.road_fields(byte) == (1, 2)
    front, back = strips(14), strips(13)
    assert ptc.candidate(front, back, 9, 5, byte) == (6, 1)
    assert ptc.candidate_direct(front, back, 9, 5, byte) == (6, 1)

    # back strip 14 sits on the prediction, strips 12 and 16 just outside the window
    assert ptc.candidate(front, strips(13, 14), 9, 5, byte) == (8, 2)
    assert ptc.candidate(front, strips(12, 16), 9, 5, byte) == (0, 0)

    trigger = ptc.classify(0x2A, 100, 0x5000, front, back, roads_with({3: (1, 2)}))
    assert (trigger.road, trigger.strip, trigger.closeness, trigger.count) == (3, 14, 6, 1)
    assert not trigger.ambiguous and not trigger.not_ready
    assert trigger.word == 0x2A339854


@pytest.mark.parametrize("position, s0", [
    (0, 0), (3, 0), (4, 0), (63, 0), (67, 0), (68, 1), (128, 16), (191, 31), (192, 32), (196, 32), (255, 32),
])
def test_window_start(position, s0):
    assert ptc.window_start(position) == s0


@pytest.mark.parametrize("position", [0, 3, 4, 67, 68, 128, 255])
def test_window_ends(position):
    s0 = ptc.window_start(position)
    roads = roads_with({0: (1, 0)})
    outside = [s for s in (s0 - 1, s0 + 32) if 0 <= s < ptc.STRIPS]

    # front strips just outside the window never score
    assert ptc.classify(0, position, 0, strips(*outside), strips(*outside), roads).key == 0

    low = ptc.classify(0, position, 0, strips(s0), strips(s0), roads)
    assert (low.strip, low.key) == (s0, 0x81)
    high = ptc.classify(0, position, 0, strips(s0 + 31), strips(s0 + 31), roads)
    assert (high.strip, high.key) == (s0 + 31, 0x81)


def test_road_byte_encoding():
    assert ptc.road_byte(-16, 0) == 0x80
    assert ptc.road_byte(15, 7) == 0x7F
    assert ptc.road_byte(-1, 3) == 0xFB
    assert [ptc.road_fields(b) for b in (0x80, 0x7F, 0xFB, 0x00)] == [(-16, 0), (15, 7), (-1, 3), (0, 0)]
    with pytest.raises(ValueError):
        ptc.road_byte(16, 0)


def test_offset_extremes():
    every = (1 << 64) - 1
    low = ptc.road_byte(-16, 7)
    high = ptc.road_byte(15, 7)

    # windows that leave the plane entirely
    assert ptc.candidate(every, every, 0, 0, low) == (0, 0)
    assert ptc.candidate(every, every, 32, 31, high) == (0, 0)

    # windows clipped by the plane ends: bin 8 reaches back strips 0..3, bin 24 reaches 60..63
    assert ptc.candidate(every, every, 0, 8, low) == (7, 4)
    assert ptc.candidate(every, every, 32, 24, high) == (8, 4)
    assert ptc.candidate(strips(56), strips(63), 32, 24, ptc.road_byte(15, 0)) == (8, 1)


def test_widths_zero_and_seven():
    every = (1 << 64) - 1
    assert ptc.candidate(every, every, 16, 10, ptc.road_byte(0, 0)) == (0, 0)
    assert ptc.candidate(every, every, 16, 10, ptc.road_byte(-16, 0)) == (0, 0)
    assert ptc.candidate(every, every, 16, 10, ptc.road_byte(1, 0)) == (8, 1)
    assert ptc.candidate(every, every, 16, 10, ptc.road_byte(0, 7)) == (7, 8)
    assert ptc.candidate(every, every, 16, 10, ptc.road_byte(1, 7)) == (8, 7)

    # hits at distance 7 and 6 only
    assert ptc.candidate(strips(20), strips(16, 23), 0, 20, ptc.road_byte(0, 7)) == (1, 2)
    assert ptc.candidate(strips(20), strips(23), 0, 20, ptc.road_byte(1, 7)) == (2, 1)


def test_tie_in_one_road():
    roads = roads_with({7: (1, 2)})
    trigger = ptc.classify(0, 112, 0, strips(15, 40), strips(15, 40), roads)
    assert (trigger.road, trigger.strip, trigger.key, trigger.ambiguous) == (7, 15, 0x81, True)


def test_tie_across_roads():
    roads = roads_with({2: (1, 0), 9: (-1, 0)})
    trigger = ptc.classify(0, 76, 0, strips(6, 23), strips(5, 23), roads)
    assert (trigger.road, trigger.strip, trigger.ambiguous) == (2, 23, True)

    same_bin = ptc.classify(0, 136, 0, strips(30), strips(29, 30), roads_with({3: (2, 3), 10: (-2, 3)}))
    assert (same_bin.road, same_bin.key, same_bin.ambiguous) == (3, 0x72, True)


def test_equal_closeness_count_decides():
    roads = roads_with({1: (1, 2), 7: (1, 6)})
    trigger = ptc.classify(0, 90, 0, strips(20), strips(17, 19, 23), roads)
    assert (trigger.road, trigger.closeness, trigger.count, trigger.ambiguous) == (7, 6, 3, False)


def test_closeness_outranks_count():
    roads = roads_with({3: (0, 7), 4: (1, 0)})
    trigger = ptc.classify(0, 56, 0, strips(10), sum(1 << s for s in range(6, 14)), roads)
    assert (trigger.road, trigger.key) == (4, 0x81)


@pytest.mark.parametrize("position", [0, 128, 255])
def test_all_zero_keys(position):
    roads = [random.Random(position).getrandbits(8) for _ in range(16)]
    trigger = ptc.classify(5, position, 0xA000, 0, (1 << 64) - 1, roads)
    assert (trigger.road, trigger.strip, trigger.key, trigger.ambiguous) == (0, ptc.window_start(position), 0, False)
    assert trigger.word == 0x05000000 | ptc.window_start(position) << 14 | 0xA << 2


def test_disabled_roads():
    roads = roads_with({1: (1, 0), 5: (1, 0)})
    front, back = strips(20), strips(20)
    assert ptc.classify(0, 104, 0, front, back, roads).road == 1
    alone = ptc.classify(0, 104, 0, front, back, roads, road_mask=0xFFFD)
    assert (alone.road, alone.ambiguous) == (5, False)
    assert ptc.classify(0, 104, 0, front, back, roads, road_mask=0).key == 0


def test_energy_threshold():
    roads = roads_with({0: (1, 0)})
    at = ptc.classify(0, 144, 0x1234, strips(33), strips(33), roads, energy_min=0x1234)
    below = ptc.classify(0, 144, 0x1233, strips(33), strips(33), roads, energy_min=0x1234)
    assert at.key == 0x81 and at.energy_high == 1
    assert below.key == 0 and below.energy_high == 1 and not below.not_ready
    assert ptc.classify(0, 144, 0x7FFF, strips(33), strips(33), roads, energy_min=0x8000).key == 0


def test_not_ready_scores_nothing():
    roads = roads_with({0: (1, 0)})
    trigger = ptc.classify(9, 144, 0x1000, strips(33), strips(33), roads, ready=False)
    assert trigger.key == 0 and trigger.not_ready
    assert trigger.word & 1 == 1


def test_trigger_packing():
    word = ptc.pack_trigger(0xA5, 0xC, 0x2B, 8, 7, 0x9, True, True)
    assert word == 0xA5CAE1E7
    assert ptc.unpack_trigger(word) == {
        "tag": 0xA5, "road": 0xC, "strip": 0x2B, "closeness": 8, "count": 7,
        "energy_high": 0x9, "ambiguous": True, "not_ready": True,
    }


def test_roads_parameter():
    roads = roads_with({13: (1, 0)})
    assert ptc.classify(0, 128, 0, strips(20), strips(20), roads, road_count=16).road == 13
    assert ptc.classify(0, 128, 0, strips(20), strips(20), roads, road_count=12).key == 0

    core = PtcCore(roads=12)
    assert core.read_register(ptc.ROAD_MASK, LinkState()) == 0x0FFF
    core.write_register(ptc.ROAD_MASK, 0xFFFF)
    assert core.road_mask == 0x0FFF
    with pytest.raises(ValueError):
        PtcCore(roads=11)
    with pytest.raises(ValueError):
        PtcCore(roads=17)


def test_brute_force_cross_check():
    rng = random.Random(3)
    planes = [((1 << 64) - 1, (1 << 64) - 1), (rng.getrandbits(64), rng.getrandbits(64) & rng.getrandbits(64))]
    for front, back in planes:
        for s0 in (0, 32):
            for bin_index in range(ptc.BINS):
                for byte in range(256):
                    assert ptc.candidate(front, back, s0, bin_index, byte) == \
                        ptc.candidate_direct(front, back, s0, bin_index, byte)

    for _ in range(5000):
        front, back = rng.getrandbits(64), rng.getrandbits(64) & rng.getrandbits(64)
        s0, bin_index, byte = rng.randint(0, 32), rng.randint(0, 31), rng.getrandbits(8)
        assert ptc.candidate(front, back, s0, bin_index, byte) == ptc.candidate_direct(front, back, s0, bin_index, byte)


def test_winner_order_cross_check():
    rng = random.Random(5)
    for _ in range(40):
        position = rng.getrandbits(8)
        front, back = rng.getrandbits(64), rng.getrandbits(64) & rng.getrandbits(64)
        roads = [rng.choice((rng.getrandbits(8), ptc.road_byte(1, 0), ptc.road_byte(0, 7))) for _ in range(16)]
        road_mask = rng.getrandbits(16)
        scored = ptc.candidate_keys(front, back, position, roads, road_mask)
        ranked = sorted(scored, key=lambda c: (-(c[2] << 4 | c[3]), c[0], c[1]))
        road, bin_index, closeness, count = ranked[0]
        equal = [c for c in scored if c[2:] == (closeness, count)]

        trigger = ptc.classify(0, position, 0, front, back, roads, road_mask)
        assert (trigger.road, trigger.strip) == (road, ptc.window_start(position) + bin_index)
        assert (trigger.closeness, trigger.count) == (closeness, count)
        assert trigger.ambiguous == (closeness != 0 and len(equal) > 1)


# Registers and packets

def read(core, address, link=LinkState()):
    return core.read_register(address, link)


def test_register_reset_values():
    core = PtcCore()
    assert [read(core, a) for a in range(16)] == [0xFFFF, 0, 0, 0, 0, 0] + [0] * 10


def test_read_only_writes_ignored():
    core = PtcCore()
    core.cycle(ptc.pack_cluster(1, 0, 0), link=LIVE_FULL)
    for address in range(2, 16):
        core.write_register(address, 0xBEEF)
    assert read(core, ptc.CLUSTERS) == 1
    assert read(core, ptc.NOT_READY) == 0
    assert [read(core, a) for a in range(6, 16)] == [0] * 10


def test_link_registers():
    core = PtcCore()
    link = LinkState(live=True, full=True, first=0x12, last=0x9A, gaps=3)
    assert read(core, ptc.LINK_STATUS, link) == 0xC09A
    assert read(core, ptc.LINK_GAPS, link) == 0x1203
    assert read(core, ptc.LINK_STATUS, LinkState(last=0x05)) == 0x0005


def test_readback_word_format():
    core = PtcCore()
    core.cycle(ptc.pack_packet(ptc.ROAD_WRITE, 6, 0x91, 0xAB5C), config=True)
    core.cycle(ptc.pack_packet(ptc.REGISTER_WRITE, ptc.ENERGY_MIN, 0x33, 0x8421), config=True)

    road_read = ptc.pack_packet(ptc.ROAD_READ, 6, 0x91, 0x7777) | 0x3 << 28
    register_read = ptc.pack_packet(ptc.REGISTER_READ, ptc.ENERGY_MIN, 0x55, 0x1111)
    slots = core.run([(True, road_read), (True, register_read)])
    readbacks = [s for s in slots if s.readback]
    assert [s.data for s in readbacks] == [0x7691005C, 0xC1558421]
    assert not any(s.valid for s in slots)


def test_write_slot_stays_empty():
    core = PtcCore()
    slots = core.run([(False, ptc.pack_cluster(3, 0, 0)), (True, ptc.pack_packet(ptc.ROAD_WRITE, 0, 0, 0x09))],
                     link=LIVE_FULL)
    assert [(s.valid, s.readback) for s in slots[9:11]] == [(True, False), (False, False)]
    assert slots[10].data == slots[9].data


def test_latency_and_held_data():
    core = PtcCore()
    slots = core.run([(False, ptc.pack_cluster(0x44, 0, 0x3000))], link=LIVE_FULL)
    assert [s.valid for s in slots] == [False] * 9 + [True]
    assert all(s.data == 0 for s in slots[:9])
    assert slots[9].data >> 24 == 0x44
    idle = core.cycle()
    assert not idle.valid and idle.data == slots[9].data


def test_road_write_then_lookup():
    core = PtcCore()
    core.strip_buffer.write(1, strips(20), strips(20))
    core.strip_buffer.write(2, strips(20), strips(20))
    cluster = lambda tag: ptc.pack_cluster(tag, 104, 0)
    slots = core.run([
        (False, cluster(1)),
        (True, ptc.pack_packet(ptc.ROAD_WRITE, 5, 104, ptc.road_byte(1, 0))),
        (False, cluster(2)),
    ], link=LIVE_FULL)
    words = [ptc.unpack_trigger(s.data) for s in slots if s.valid]
    assert [(w["tag"], w["road"], w["closeness"]) for w in words] == [(1, 0, 0), (2, 5, 8)]


def test_register_write_then_cluster():
    core = PtcCore()
    core.road_bank[104][0] = ptc.road_byte(1, 0)
    core.strip_buffer.write(1, strips(20), strips(20))
    slots = core.run([
        (False, ptc.pack_cluster(1, 104, 0x0100)),
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.ENERGY_MIN, 0, 0x0200)),
        (False, ptc.pack_cluster(1, 104, 0x0100)),
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.ENERGY_MIN, 0, 0x0300)),
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.ENERGY_MIN, 0, 0x0000)),
        (False, ptc.pack_cluster(1, 104, 0x0100)),
    ], link=LIVE_FULL)
    keys = [ptc.unpack_trigger(s.data)["closeness"] for s in slots if s.valid]
    assert keys == [8, 0, 8]


def test_counter_read_order():
    core = PtcCore()
    read_clusters = (True, ptc.pack_packet(ptc.REGISTER_READ, ptc.CLUSTERS))
    read_not_ready = (True, ptc.pack_packet(ptc.REGISTER_READ, ptc.NOT_READY))
    slots = core.run([
        read_clusters,
        (False, ptc.pack_cluster(0, 0, 0)),
        read_clusters,
        read_not_ready,
    ], link=LinkState())
    assert [s.data & 0xFFFF for s in slots if s.readback] == [0, 1, 1]


def test_core_reset():
    core = PtcCore()
    link = LIVE_FULL
    core.cycle(ptc.pack_packet(ptc.ROAD_WRITE, 2, 7, 0x5A), config=True, link=link)
    core.cycle(ptc.pack_packet(ptc.REGISTER_WRITE, ptc.ROAD_MASK, 0, 0x00F0), config=True, link=link)
    core.run([(False, ptc.pack_cluster(1, 7, 0))], link=link)
    core.cycle(ptc.pack_cluster(2, 7, 0), link=link)
    assert core.trg_data != 0

    core.reset()
    assert (core.trg_valid, core.trg_readback, core.trg_data) == (False, False, 0)
    assert [read(core, a) for a in range(4)] == [0xFFFF, 0, 0, 0]
    slots = core.run([(True, ptc.pack_packet(ptc.ROAD_READ, 2, 7))])
    assert [s.data for s in slots if s.readback] == [0x4207005A]
    assert not any(s.valid for s in slots)


# Readiness

def test_ready_ages():
    assert ptc.is_ready(tag=(10 - 250) % 256, live=True, full=True, first=0, last=10)
    assert not ptc.is_ready(tag=(10 - 251) % 256, live=True, full=True, first=0, last=10)
    assert not ptc.is_ready(tag=10, live=False, full=True, first=0, last=10)


def test_ready_at_first_tag():
    assert ptc.is_ready(tag=40, live=True, full=False, first=40, last=60)
    assert ptc.is_ready(tag=60, live=True, full=False, first=40, last=60)
    assert not ptc.is_ready(tag=39, live=True, full=False, first=40, last=60)
    assert not ptc.is_ready(tag=61, live=True, full=False, first=40, last=60)


def run_link(link, tags):
    return [link.step(tag) for tag in tags]


def test_link_start_timing():
    link = HitLink()
    states = run_link(link, [None, 30, 31, 32, None, None, None, None])
    assert [s.live for s in states] == [False] * 7 + [True]
    assert [s.first for s in states] == [0, 0, 0, 30, 30, 30, 30, 30]
    assert [s.last for s in states] == [0, 0, 0, 0, 0, 30, 31, 32]
    assert states[-1].gaps == 0


def test_second_start_delays_live():
    link = HitLink()
    states = run_link(link, [10, 11, 12, 50, 51, 52, 53, 54, 55, 56])
    assert [s.live for s in states] == [False] * 9 + [True]
    assert states[-1].gaps == 1
    assert states[-1].first == 50


def test_idle_is_not_a_gap():
    link = HitLink()
    run_link(link, [0, 1, 2, None, None, 3, 4, None, None, None, None])
    assert link.live and link.gaps == 0 and link.last == 4


def test_full_rises_after_span_250():
    link = HitLink()
    states = run_link(link, [t % 256 for t in range(260)] + [None] * 4)
    spans = [(s.last - s.first) % 256 for s in states]
    reach = spans.index(250)
    assert not states[reach].full
    assert states[reach + 1].full
    assert not any(s.full for s in states[:reach + 1])


def test_gray_steps_one_bit_while_live():
    link = HitLink()
    codes = []
    for tag in [t % 256 for t in range(120, 520)]:
        link.step(tag)
        if link.live:
            codes.append(link.last_gray)
    changes = [a ^ b for a, b in zip(codes, codes[1:]) if a != b]
    assert changes and all(c.bit_count() == 1 for c in changes)


def test_gap_drops_live_and_full():
    link = HitLink()
    run_link(link, [t % 256 for t in range(300)])
    assert link.live and link.full
    state = link.step(77)
    assert (state.live, state.full, state.gaps) == (False, False, 1)


def test_link_reset():
    link = HitLink()
    run_link(link, [t % 256 for t in range(20)] + [60] + [None] * 8)
    assert link.live and link.gaps == 1
    state = link.step(reset=True)
    assert state == LinkState()
    with pytest.raises(ValueError):
        link.step(5, reset=True)

    # the first crossing after a reset is a start, not a gap
    states = run_link(link, [111, 112, None, None, None, None, None])
    assert states[-1] == LinkState(live=True, full=False, first=111, last=112, gaps=0)
    assert not ptc.link_ready(105, states[-1])
    assert ptc.link_ready(111, states[-1]) and ptc.link_ready(112, states[-1])


def test_last_wraps_past_first():
    link = HitLink()
    run_link(link, [(200 + t) % 256 for t in range(300)] + [None] * 4)
    state = link.state
    last = (200 + 299) % 256
    assert state.live and state.full
    assert state.last == last and state.first == 200
    assert (state.last - state.first) % 256 < 50
    assert ptc.link_ready((last - 11) % 256, state)
    assert ptc.link_ready((last - 250) % 256, state)
    assert not ptc.link_ready((last - 251) % 256, state)


def test_strip_buffer_write_timing():
    buffer = ptc.StripBuffer()
    link = HitLink(buffer)
    link.step(9, front=0xF0, back=0x0F)
    for _ in range(3):
        link.step()
        assert buffer.read(9) == (0, 0)
    link.step()
    assert buffer.read(9) == (0xF0, 0x0F) and link.last == 9


def test_synchronizer():
    sync = LinkSynchronizer()
    views = [sync.step(state) for state in (
        LinkState(live=False, first=30, last=0),
        LinkState(live=True, first=30, last=32),
        LinkState(live=True, first=30, last=33),
        LinkState(live=True, first=99, last=34),
    )]
    assert [v.live for v in views] == [False, False, True, True]
    assert [v.last for v in views] == [0, 0, 32, 33]

    # first is held once the synchronized live bit is high
    assert [v.first for v in views] == [30, 30, 30, 30]


def test_link_to_core():
    buffer = ptc.StripBuffer()
    link = HitLink(buffer)
    core = PtcCore(strip_buffer=buffer)
    core.road_bank[104][5] = ptc.road_byte(1, 0)

    for tag in range(40):
        link.step(tag, front=strips(20), back=strips(20))
    for _ in range(4):
        link.step()
    slots = core.run([(False, ptc.pack_cluster(tag, 104, 0)) for tag in (0, 39, 40, 200)], link=link.state)
    words = [ptc.unpack_trigger(s.data) for s in slots if s.valid]
    assert [(w["road"], w["closeness"], w["not_ready"]) for w in words] == \
        [(5, 8, False), (5, 8, False), (0, 0, True), (0, 0, True)]
    assert core.clusters == 4 and core.not_ready == 2


# Vectors

def decode(words):
    front = words[0] | words[1] << 32
    back = words[2] | words[3] << 32
    roads = [words[4 + road // 4] >> (8 * (road % 4)) & 0xFF for road in range(16)]
    tag, position, energy = ptc.unpack_cluster(words[8])
    return tag, position, energy, front, back, roads, words[9] & 0xFFFF, words[9] >> 16


def vector_file_words():
    lines = make_vectors.OUTPUT.read_text().splitlines()
    return lines, [int(line, 16) for line in lines if not line.startswith("//")]


def test_vector_file_is_current():
    lines, _ = vector_file_words()
    assert lines == make_vectors.vector_lines()
    assert lines[1].startswith("// Generated by model/make_vectors.py")


def test_vector_layout():
    _, words = vector_file_words()
    assert len(words) == 64 * 16
    positions = set()
    for index in range(64):
        vector = words[16 * index:16 * index + 16]
        tag, position, energy, front, back, roads, road_mask, energy_min = decode(vector)
        assert tag == index
        assert vector[11:] == [0] * 5
        assert vector[10] & 1 == 0
        trigger = ptc.classify(tag, position, energy, front, back, roads, road_mask, energy_min,
                               road_count=ptc.ROADS_DESIGN)
        assert trigger.word == vector[10]
        positions.add(position)
    assert len(positions) == 64
    assert {0, 3, 4, 67, 68, 128, 255} <= positions


def test_vectors_for_twelve_roads():
    lines = make_vectors.vector_lines(12)
    words = [int(line, 16) for line in lines if not line.startswith("//")]
    for index in range(64):
        vector = words[16 * index:16 * index + 16]
        assert ptc.unpack_trigger(vector[10])["road"] < 12


# Revision B: KEY_MIN

def random_case(rng):
    """A cluster with random strips, roads and registers, biased so that keys are spread out."""
    position = rng.getrandbits(8)
    front = rng.choice((rng.getrandbits(64), rng.getrandbits(64) & rng.getrandbits(64), (1 << 64) - 1))
    back = rng.choice((rng.getrandbits(64), rng.getrandbits(64) & rng.getrandbits(64),
                       rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64),
                       strips(*(rng.randrange(64) for _ in range(rng.randint(1, 4))))))
    roads = [rng.choice((rng.getrandbits(8), ptc.road_byte(1, 7), ptc.road_byte(0, 7), ptc.road_byte(1, 0)))
             for _ in range(16)]
    return {
        "tag": rng.getrandbits(8), "position": position, "energy": rng.getrandbits(16),
        "front": front, "back": back, "roads": roads,
        "road_mask": rng.choice((0xFFFF, rng.getrandbits(16), 1 << rng.randrange(16))),
        "energy_min": rng.choice((0, 0, rng.getrandbits(16))),
        "ready": rng.random() < 0.9,
        "road_count": rng.choice((12, 16)),
    }


def key_min_choices(rng, key):
    return sorted({0, 1, max(key - 1, 0), key, min(key + 1, 0xFF), rng.getrandbits(8),
                   ptc.KEY_REACHABLE_MAX, ptc.KEY_REACHABLE_MAX + 1, 0xFF})


def test_key_min_register_constants():
    assert ptc.KEY_MIN == 6 and ptc.KEY_MIN_RESET == 0 and ptc.KEY_REACHABLE_MAX == 0x87


def test_key_min_zero_changes_nothing():
    rng = random.Random(61)
    for _ in range(300):
        case = random_case(rng)
        assert ptc.classify(**case, key_min=0) == ptc.classify(**case)
        keyword = {k: case[k] for k in ("road_mask", "energy", "energy_min", "ready", "road_count")}
        args = (case["front"], case["back"], case["position"], case["roads"])
        assert ptc.candidate_keys(*args, **keyword, key_min=0) == ptc.candidate_keys(*args, **keyword)


def test_key_min_per_candidate_equals_winner_test():
    rng = random.Random(67)
    passed = cut = ambiguous_kept = 0
    for _ in range(600):
        case = random_case(rng)
        plain = ptc.classify(**case)
        for key_min in key_min_choices(rng, plain.key):
            got = ptc.classify(**case, key_min=key_min)
            assert got == ptc.winner_test(plain, case["position"], key_min)
            if plain.key >= key_min:
                assert got == plain
                passed += 1
                ambiguous_kept += got.ambiguous
            else:
                cut += 1
                assert (got.road, got.strip, got.closeness, got.count, got.ambiguous) == \
                    (0, ptc.window_start(case["position"]), 0, 0, False)
                assert (got.tag, got.energy_high, got.not_ready) == (plain.tag, plain.energy_high, plain.not_ready)
    # the cases reach both outcomes, and ties that survive the threshold
    assert passed > 500 and cut > 500 and ambiguous_kept > 50


def test_key_min_scores_each_candidate():
    rng = random.Random(71)
    for _ in range(100):
        case = random_case(rng)
        key_min = rng.getrandbits(8)
        keyword = {k: case[k] for k in ("road_mask", "energy", "energy_min", "ready", "road_count")}
        args = (case["front"], case["back"], case["position"], case["roads"])
        plain = ptc.candidate_keys(*args, **keyword)
        zeroed = ptc.candidate_keys(*args, **keyword, key_min=key_min)
        for (road, bin_index, closeness, count), after in zip(plain, zeroed):
            key = closeness << 4 | count
            assert after == ((road, bin_index, closeness, count) if key >= key_min else (road, bin_index, 0, 0))


def test_key_min_threshold_worked_example():
    # the worked example has key 61h
    roads = roads_with({3: (1, 2)})
    front, back = strips(14), strips(13)
    plain = ptc.classify(0x2A, 100, 0x5000, front, back, roads)
    assert plain.key == 0x61
    assert ptc.classify(0x2A, 100, 0x5000, front, back, roads, key_min=0x61) == plain
    cut = ptc.classify(0x2A, 100, 0x5000, front, back, roads, key_min=0x62)
    assert cut.word == 0x2A000000 | 9 << 14 | 0x5 << 2
    # bits above 7:0 are not part of KEY_MIN
    assert ptc.classify(0x2A, 100, 0x5000, front, back, roads, key_min=0x100) == plain


def test_key_min_ties_at_threshold():
    roads = roads_with({7: (1, 2)})
    tie = ptc.classify(0, 112, 0, strips(15, 40), strips(15, 40), roads)
    assert (tie.key, tie.ambiguous) == (0x81, True)
    assert ptc.classify(0, 112, 0, strips(15, 40), strips(15, 40), roads, key_min=0x81) == tie
    cut = ptc.classify(0, 112, 0, strips(15, 40), strips(15, 40), roads, key_min=0x82)
    assert (cut.road, cut.strip, cut.key, cut.ambiguous) == (0, 12, 0, False)

    # a tie below the winner never makes the word ambiguous, whatever KEY_MIN cuts
    roads = roads_with({1: (1, 2), 7: (1, 6)})
    for key_min in (0, 0x61, 0x63, 0x64):
        word = ptc.classify(0, 90, 0, strips(20), strips(17, 19, 23), roads, key_min=key_min)
        assert (word.road, word.key, word.ambiguous) == ((7, 0x63, False) if key_min <= 0x63 else (0, 0, False))


def test_largest_reachable_key():
    every = (1 << 64) - 1
    # An all-hit back plane gives every candidate its largest closeness and count at once, so
    # the largest key over every road byte and bin with all strips hit is the largest of all.
    best = 0
    for s0 in (0, 16, 32):
        for bin_index in range(ptc.BINS):
            for byte in range(256):
                closeness, count = ptc.candidate(every, every, s0, bin_index, byte)
                best = max(best, closeness << 4 | count)
    assert best == ptc.KEY_REACHABLE_MAX
    roads = roads_with({0: (1, 7)})
    word = ptc.classify(1, 128, 0x3000, strips(30), every, roads)
    assert word.key == 0x87
    assert ptc.classify(1, 128, 0x3000, strips(30), every, roads, key_min=0x87) == word
    assert ptc.classify(1, 128, 0x3000, strips(30), every, roads, key_min=0x88).key == 0

    rng = random.Random(73)
    for _ in range(200):
        case = random_case(rng)
        plain = ptc.classify(**case)
        assert plain.key <= ptc.KEY_REACHABLE_MAX
        for key_min in (0x88, rng.randint(0x88, 0xFF)):
            assert ptc.classify(**case, key_min=key_min) == ptc.no_match(plain, case["position"])


def test_key_min_not_ready_and_masked():
    roads = roads_with({0: (1, 0)})
    trigger = ptc.classify(9, 144, 0x1000, strips(33), strips(33), roads, ready=False, key_min=0xFF)
    assert trigger == ptc.classify(9, 144, 0x1000, strips(33), strips(33), roads, ready=False)
    assert trigger.not_ready and trigger.word == 0x09000000 | 20 << 14 | 1 << 2 | 1
    # a masked road's higher key does not count against KEY_MIN
    roads = roads_with({0: (1, 0), 1: (1, 7)})
    word = ptc.classify(0, 144, 0, strips(33), strips(30, 33), roads, road_mask=0xFFFD, key_min=0x81)
    assert (word.road, word.key) == (0, 0x81)
    assert ptc.classify(0, 144, 0, strips(33), strips(30, 33), roads, road_mask=0xFFFD, key_min=0x82).key == 0


def test_key_min_register_revision_b():
    link = LIVE_FULL
    core = PtcCore(revision=ptc.REVISION_B)
    assert read(core, ptc.KEY_MIN) == 0
    core.write_register(ptc.KEY_MIN, 0xA5C3)
    assert read(core, ptc.KEY_MIN) == 0x00C3
    core.write_register(ptc.KEY_MIN, 0xFF00)
    assert read(core, ptc.KEY_MIN) == 0
    core.write_register(ptc.KEY_MIN, 0x0077)
    core.reset()
    assert read(core, ptc.KEY_MIN) == 0

    # revision A reads 0 and ignores the write
    old = PtcCore()
    old.write_register(ptc.KEY_MIN, 0x0077)
    assert read(old, ptc.KEY_MIN) == 0 and old.key_min == 0
    with pytest.raises(ValueError):
        PtcCore(revision="C")

    # other read-only addresses stay 0 on revision B
    for address in range(7, 16):
        core.write_register(address, 0xBEEF)
    assert [read(core, a, link) for a in range(6, 16)] == [0] * 10


def test_key_min_order():
    core = PtcCore(revision=ptc.REVISION_B)
    core.road_bank[104][0] = ptc.road_byte(1, 0)
    core.strip_buffer.write(1, strips(20), strips(20))
    cluster = (False, ptc.pack_cluster(1, 104, 0x0100))
    slots = core.run([
        cluster,
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.KEY_MIN, 0, 0x0082)),
        cluster,
        (True, ptc.pack_packet(ptc.REGISTER_READ, ptc.KEY_MIN)),
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.KEY_MIN, 0, 0x0081)),
        cluster,
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.KEY_MIN, 0, 0x0188)),
        (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.KEY_MIN, 0, 0xFF00)),
        cluster,
    ], link=LIVE_FULL)
    keys = [ptc.unpack_trigger(s.data)["closeness"] << 4 | ptc.unpack_trigger(s.data)["count"]
            for s in slots if s.valid]
    assert keys == [0x81, 0, 0x81, 0x81]
    assert [s.data & 0xFFFF for s in slots if s.readback] == [0x0082]

    # revision A runs the same words as if KEY_MIN were 0
    old = PtcCore()
    old.road_bank[104][0] = ptc.road_byte(1, 0)
    old.strip_buffer.write(1, strips(20), strips(20))
    old_slots = old.run([cluster, (True, ptc.pack_packet(ptc.REGISTER_WRITE, ptc.KEY_MIN, 0, 0x0082)), cluster],
                        link=LIVE_FULL)
    old_words = [ptc.unpack_trigger(s.data) for s in old_slots if s.valid]
    assert [(w["closeness"], w["count"]) for w in old_words] == [(8, 1)] * 2


# Revision B1: STEPPING

def test_stepping_constants():
    assert ptc.STEPPING == 7 and ptc.STEPPING_B1 == 0x00B1
    assert ptc.STEPPING_B1 >> 4 & 0xF == 0xB and ptc.STEPPING_B1 & 0xF == 1 and ptc.STEPPING_B1 >> 8 == 0
    assert [ptc.stepping(r) for r in (ptc.REVISION_A, ptc.REVISION_B, ptc.REVISION_B1)] == [0, 0, 0x00B1]


def test_register_reset_values_per_revision():
    assert [read(PtcCore(revision=ptc.REVISION_A), a) for a in range(16)] == [0xFFFF] + [0] * 15
    assert [read(PtcCore(revision=ptc.REVISION_B), a) for a in range(16)] == [0xFFFF] + [0] * 15
    assert [read(PtcCore(revision=ptc.REVISION_B1), a) for a in range(16)] == [0xFFFF] + [0] * 6 + [0x00B1] + [0] * 8


@pytest.mark.parametrize("revision", [ptc.REVISION_A, ptc.REVISION_B, ptc.REVISION_B1])
def test_stepping_write_ignored(revision):
    core = PtcCore(revision=revision)
    core.write_register(ptc.ROAD_MASK, 0x0F0F)
    core.write_register(ptc.ENERGY_MIN, 0x1234)
    core.write_register(ptc.KEY_MIN, 0x0042)
    before = [read(core, a, LIVE_FULL) for a in range(16)]
    for data in (0x0000, 0xFFFF, 0xBEEF, 0x00B0, 0x0001):
        core.write_register(ptc.STEPPING, data)
        assert [read(core, a, LIVE_FULL) for a in range(16)] == before
    assert read(core, ptc.STEPPING) == ptc.stepping(revision)
    assert (core.road_mask, core.energy_min) == (0x0F0F & core.mask_bits, 0x1234)
    assert core.key_min == (0x42 if revision != ptc.REVISION_A else 0)


def test_stepping_through_packets():
    # a write to 7 leaves an empty slot, and the read after it gives 0x00B1 in its readback word
    core = PtcCore(revision=ptc.REVISION_B1)
    write = ptc.pack_packet(ptc.REGISTER_WRITE, ptc.STEPPING, 0x5A, 0x1234) | 0x3 << 28
    read_packet = ptc.pack_packet(ptc.REGISTER_READ, ptc.STEPPING, 0x66, 0x7777)
    slots = core.run([(True, write), (True, read_packet), (True, ptc.pack_packet(ptc.REGISTER_READ, 8))])
    assert [(s.valid, s.readback) for s in slots[9:12]] == [(False, False), (False, True), (False, True)]
    assert slots[10].data == 0xC76600B1
    assert slots[11].data & 0xFFFF == 0

    # revisions A and B read 0 after the same write
    for revision in (ptc.REVISION_A, ptc.REVISION_B):
        old = PtcCore(revision=revision)
        old_slots = old.run([(True, write), (True, read_packet)])
        assert [s.data for s in old_slots if s.readback] == [0xC7660000]


def test_stepping_survives_resets():
    core = PtcCore(revision=ptc.REVISION_B1)
    link = HitLink()
    sync = LinkSynchronizer()
    for tag in range(20):
        link.step(tag)
    core.write_register(ptc.KEY_MIN, 0x0077)

    # core reset alone
    core.reset()
    assert read(core, ptc.STEPPING) == 0x00B1 and read(core, ptc.KEY_MIN) == 0

    # link reset alone: the core's registers stay
    core.write_register(ptc.KEY_MIN, 0x0055)
    state = link.step(reset=True)
    sync.reset()
    assert read(core, ptc.STEPPING, sync.step(state)) == 0x00B1 and read(core, ptc.KEY_MIN) == 0x55

    # both at once, then a read in the first cycle after
    core.reset()
    state = link.step(reset=True)
    slots = core.run([(True, ptc.pack_packet(ptc.REGISTER_READ, ptc.STEPPING))], link=sync.step(state))
    assert [s.data & 0xFFFF for s in slots if s.readback] == [0x00B1]


def test_stepping_in_traffic():
    # reads of 7 among clusters and writes to every address always give 0x00B1
    rng = random.Random(71)
    core = PtcCore(revision=ptc.REVISION_B1)
    words = []
    for _ in range(200):
        pick = rng.randrange(4)
        if pick == 0:
            words.append((False, ptc.pack_cluster(rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(16))))
        elif pick == 1:
            words.append((True, ptc.pack_packet(ptc.REGISTER_WRITE, rng.randrange(16), 0, rng.getrandbits(16))))
        else:
            words.append((True, ptc.pack_packet(ptc.REGISTER_READ, ptc.STEPPING)))
    slots = core.run(words, link=LIVE_FULL)
    readbacks = [s.data & 0xFFFF for s in slots if s.readback]
    assert readbacks and all(value == 0x00B1 for value in readbacks)
    assert [read(core, a) for a in range(8, 16)] == [0] * 8
