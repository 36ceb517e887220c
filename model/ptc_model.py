"""Reference model of the Kasese-PTC classifier at its ports."""

from collections import deque
from dataclasses import dataclass

LATENCY = 9
STRIPS = 64
BINS = 32
TAGS = 256
POSITIONS = 256
BANK_ROADS = 16
ROADS_MIN = 12
ROADS_MAX = 16
ROADS_DESIGN = 12

# Register map
ROAD_MASK = 0
ENERGY_MIN = 1
CLUSTERS = 2
NOT_READY = 3
LINK_STATUS = 4
LINK_GAPS = 5
KEY_MIN = 6          # revisions B and B1
STEPPING = 7         # revision B1 only, read-only

ROAD_MASK_RESET = 0xFFFF
ENERGY_MIN_RESET = 0x0000
KEY_MIN_RESET = 0x0000

# STEPPING on revision B1: base revision 0xB in bits 7:4, metal revision 1 in bits 3:0, 15:8 zero.
# Revisions A and B read 0 at address 7. No reset changes it, and writes are ignored.
STEPPING_B1 = 0x00B1

# The largest key {closeness, count} that a candidate can reach: closeness 8 needs an odd
# offset, which leaves at most seven back strips in the window, and count 8 needs an even one.
KEY_REACHABLE_MAX = 0x87

# Revisions: A has no KEY_MIN (address 6 reads 0 and ignores writes), B has it, and B1 is B with
# STEPPING at address 7.
REVISION_A = "A"
REVISION_B = "B"
REVISION_B1 = "B1"
REVISIONS = (REVISION_A, REVISION_B, REVISION_B1)
KEY_MIN_REVISIONS = (REVISION_B, REVISION_B1)


def stepping(revision):
    """What address 7 reads on a revision."""
    return STEPPING_B1 if revision == REVISION_B1 else 0

# Packet operations
ROAD_WRITE = 0
ROAD_READ = 1
REGISTER_WRITE = 2
REGISTER_READ = 3

# Readiness figures
AGE_LIMIT = 250
FULL_SPAN = 250
FIRST_DELAY = 2
LAST_DELAY = 4
LIVE_DELAY = 6


# Word formats

def pack_cluster(tag, position, energy):
    return (tag & 0xFF) << 24 | (position & 0xFF) << 16 | (energy & 0xFFFF)


def unpack_cluster(word):
    return word >> 24 & 0xFF, word >> 16 & 0xFF, word & 0xFFFF


def pack_packet(operation, index, position=0, data=0):
    return (operation & 0x3) << 30 | (index & 0xF) << 24 | (position & 0xFF) << 16 | (data & 0xFFFF)


def unpack_packet(word):
    return word >> 30 & 0x3, word >> 24 & 0xF, word >> 16 & 0xFF, word & 0xFFFF


def pack_trigger(tag, road, strip, closeness, count, energy_high, ambiguous, not_ready):
    return (
        (tag & 0xFF) << 24
        | (road & 0xF) << 20
        | (strip & 0x3F) << 14
        | (closeness & 0xF) << 10
        | (count & 0xF) << 6
        | (energy_high & 0xF) << 2
        | int(bool(ambiguous)) << 1
        | int(bool(not_ready))
    )


def unpack_trigger(word):
    return {
        "tag": word >> 24 & 0xFF,
        "road": word >> 20 & 0xF,
        "strip": word >> 14 & 0x3F,
        "closeness": word >> 10 & 0xF,
        "count": word >> 6 & 0xF,
        "energy_high": word >> 2 & 0xF,
        "ambiguous": bool(word >> 1 & 1),
        "not_ready": bool(word & 1),
    }


def road_fields(byte):
    offset = byte >> 3 & 0x1F
    if offset >= 16:
        offset -= 32
    return offset, byte & 0x7


def road_byte(offset, width):
    if not -16 <= offset <= 15 or not 0 <= width <= 7:
        raise ValueError(f"road out of range: offset {offset}, width {width}")
    return (offset & 0x1F) << 3 | width


def bank_words(roads):
    """Road bank words of macros 0 to 3 for 16 road bytes (road 4m+l in byte lane l of macro m)."""
    return [sum((roads[4 * m + lane] & 0xFF) << (8 * lane) for lane in range(4)) for m in range(4)]


def gray(value):
    return value ^ (value >> 1)


def from_gray(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


# Candidates

def window_start(position):
    return min(max((position >> 2) - 16, 0), 32)


def strip_hit(plane, strip):
    return 0 <= strip < STRIPS and (plane >> strip) & 1 == 1


def candidate_direct(front, back, s0, bin_index, byte):
    """Closeness and count of one candidate, straight from the definition over every back strip."""
    offset, width = road_fields(byte)
    p = 2 * (s0 + bin_index) + offset
    distances = [abs(2 * j + 1 - p) for j in range(STRIPS) if abs(2 * j + 1 - p) <= width and strip_hit(back, j)]
    if not strip_hit(front, s0 + bin_index) or not distances:
        return 0, 0
    return 8 - min(distances), len(distances)


def candidate(front, back, s0, bin_index, byte):
    """Same result as candidate_direct, from the range of back strips that the window covers."""
    if not strip_hit(front, s0 + bin_index):
        return 0, 0
    offset, width = road_fields(byte)
    p = 2 * (s0 + bin_index) + offset

    # |2j + 1 - p| <= width gives ceil((p - width - 1) / 2) <= j <= floor((p + width - 1) / 2)
    low = max(-((width + 1 - p) // 2), 0)
    high = min((p + width - 1) // 2, STRIPS - 1)
    if low > high:
        return 0, 0
    window = back >> low & ((1 << (high - low + 1)) - 1)
    if window == 0:
        return 0, 0

    nearest = min(abs(2 * j + 1 - p) for j in range(low, high + 1) if back >> j & 1)
    return 8 - nearest, window.bit_count()


# Classification

@dataclass(frozen=True)
class Trigger:
    tag: int
    road: int
    strip: int
    closeness: int
    count: int
    energy_high: int
    ambiguous: bool
    not_ready: bool

    @property
    def key(self):
        return self.closeness << 4 | self.count

    @property
    def word(self):
        return pack_trigger(self.tag, self.road, self.strip, self.closeness, self.count,
                            self.energy_high, self.ambiguous, self.not_ready)


def key_of(closeness, count):
    return closeness << 4 | count


def candidate_keys(front, back, position, roads, road_mask=ROAD_MASK_RESET, energy=0,
                   energy_min=ENERGY_MIN_RESET, ready=True, road_count=ROADS_MAX,
                   key_min=KEY_MIN_RESET):
    """Scored candidates as (road, bin, closeness, count), road by road and bin by bin.

    key_min is KEY_MIN (revision B): every candidate whose key is below its bits 7:0 scores 0,
    like a candidate of a masked road. 0, the reset value, changes nothing.
    """
    s0 = window_start(position)
    scoring = ready and energy >= energy_min
    threshold = key_min & 0xFF
    scored = []
    for road in range(road_count):
        enabled = scoring and (road_mask >> road) & 1 == 1
        for bin_index in range(BINS):
            closeness, count = candidate(front, back, s0, bin_index, roads[road]) if enabled else (0, 0)
            if key_of(closeness, count) < threshold:
                closeness, count = 0, 0
            scored.append((road, bin_index, closeness, count))
    return scored


def classify(tag, position, energy, front, back, roads, road_mask=ROAD_MASK_RESET,
             energy_min=ENERGY_MIN_RESET, ready=True, road_count=ROADS_MAX, key_min=KEY_MIN_RESET):
    """Trigger word of one cluster. roads holds the 16 road bytes at the cluster's position.
    key_min is applied to every candidate before the winner and ambiguity are chosen."""
    scored = candidate_keys(front, back, position, roads, road_mask, energy, energy_min, ready, road_count,
                            key_min)
    keys = [closeness << 4 | count for _, _, closeness, count in scored]

    # The list runs road by road and bin by bin, so the first best key is the winner.
    best = max(keys)
    winner = keys.index(best)
    road, bin_index, closeness, count = scored[winner]
    ambiguous = best != 0 and keys.count(best) > 1

    return Trigger(
        tag=tag & 0xFF,
        road=road,
        strip=window_start(position) + bin_index,
        closeness=closeness,
        count=count,
        energy_high=energy >> 12 & 0xF,
        ambiguous=ambiguous,
        not_ready=not ready,
    )


def no_match(trigger, position):
    """The no-match word of a cluster: road 0, bin 0 (intercept s0), closeness 0, count 0, not
    ambiguous; tag, energy and the not-ready flag as they are."""
    return Trigger(tag=trigger.tag, road=0, strip=window_start(position), closeness=0, count=0,
                   energy_high=trigger.energy_high, ambiguous=False, not_ready=trigger.not_ready)


def winner_test(trigger, position, key_min):
    """KEY_MIN applied to revision A's word only: the word stays when its key W is at least
    KEY_MIN[7:0] and becomes the no-match word when W is below it. The specification states that
    this equals the per-candidate rule of classify; the tests check it."""
    return trigger if trigger.key >= (key_min & 0xFF) else no_match(trigger, position)


# Readiness

@dataclass(frozen=True)
class LinkState:
    live: bool = False
    full: bool = False
    first: int = 0
    last: int = 0
    gaps: int = 0

    @property
    def status_word(self):
        return int(self.live) << 15 | int(self.full) << 14 | self.last

    @property
    def gaps_word(self):
        return self.first << 8 | self.gaps


def age_and_span(tag, first, last):
    return (last - tag) % TAGS, (last - first) % TAGS


def is_ready(tag, live, full, first, last):
    age, span = age_and_span(tag, first, last)
    return live and age <= AGE_LIMIT and (full or age <= span)


def link_ready(tag, link):
    return is_ready(tag, link.live, link.full, link.first, link.last)


class StripBuffer:
    def __init__(self):
        self.entries = [(0, 0)] * TAGS

    def write(self, tag, front, back):
        self.entries[tag & 0xFF] = (front, back)

    def read(self, tag):
        return self.entries[tag & 0xFF]


class HitLink:
    """Link side of the strip buffer, stepped once per clk_link edge."""

    def __init__(self, strip_buffer=None):
        self.strip_buffer = strip_buffer
        self.edge = -1
        self.restart()

    def restart(self):
        self.live = False
        self.full = False
        self.first = 0
        self.last = 0
        self.gaps = 0
        self.previous_tag = None
        self.live_edge = None
        self.first_updates = {}
        self.last_updates = {}

    @property
    def last_gray(self):
        return gray(self.last)

    @property
    def state(self):
        return LinkState(self.live, self.full, self.first, self.last, self.gaps)

    def step(self, tag=None, front=0, back=0, reset=False):
        """Advance one link edge, with the crossing accepted on it (if any), and return the state after it."""
        self.edge += 1
        n = self.edge

        # Link reset
        if reset:
            if tag is not None:
                raise ValueError("no crossing is accepted while the link is in reset")
            # Writes still in flight are dropped. Any of them may land on hardware, but the
            # sequence restarts and no cluster is ready for a tag that the new sequence has not rewritten.
            self.restart()
            return self.state

        previous_live = self.live
        previous_span = (self.last - self.first) % TAGS

        # Updates scheduled by earlier crossings
        if n in self.first_updates:
            self.first = self.first_updates.pop(n)
        if n in self.last_updates:
            written_tag, written_front, written_back = self.last_updates.pop(n)
            if self.strip_buffer is not None:
                self.strip_buffer.write(written_tag, written_front, written_back)
            self.last = written_tag
        if self.live_edge == n:
            self.live = True
            self.live_edge = None
        if previous_live and previous_span >= FULL_SPAN:
            self.full = True

        # Crossing accepted on this edge
        if tag is not None:
            tag &= 0xFF
            start = self.previous_tag is None or tag != (self.previous_tag + 1) % TAGS
            if start:
                if self.previous_tag is not None:
                    self.gaps = (self.gaps + 1) % TAGS
                self.live = False
                self.live_edge = n + LIVE_DELAY
                self.first_updates[n + FIRST_DELAY] = tag
            self.last_updates[n + LAST_DELAY] = (tag, front, back)
            self.previous_tag = tag

        self.full = self.full and self.live
        return self.state


class LinkSynchronizer:
    """Core view of the link: live, full, last and gaps through two flops, first held while live is high."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.stages = [LinkState(), LinkState()]
        self.first = 0

    def step(self, link):
        if not self.stages[1].live:
            self.first = link.first
        self.stages = [link, self.stages[0]]
        synced = self.stages[1]
        return LinkState(synced.live, synced.full, self.first, synced.last, synced.gaps)


# Port-level transactions

@dataclass(frozen=True)
class Slot:
    valid: bool
    readback: bool
    data: int


class PtcCore:
    """Core side at the ports: one accepted word per core cycle in, the output slot L cycles later out."""

    def __init__(self, roads=ROADS_MAX, strip_buffer=None, revision=REVISION_A):
        if not ROADS_MIN <= roads <= ROADS_MAX:
            raise ValueError(f"ROADS must lie in {ROADS_MIN} to {ROADS_MAX}, not {roads}")
        if revision not in REVISIONS:
            raise ValueError(f"revision must be one of {', '.join(REVISIONS)}, not {revision}")
        self.revision = revision
        self.roads = roads
        self.mask_bits = (1 << roads) - 1
        self.strip_buffer = strip_buffer if strip_buffer is not None else StripBuffer()

        # The macros keep their contents through a core reset and power up unknown. We start at 0.
        self.road_bank = [[0] * BANK_ROADS for _ in range(POSITIONS)]
        self.reset()

    def reset(self):
        """Core reset: words in flight are dropped, registers and outputs cleared, road bank kept."""
        self.road_mask = ROAD_MASK_RESET & self.mask_bits
        self.energy_min = ENERGY_MIN_RESET
        self.key_min = KEY_MIN_RESET
        self.clusters = 0
        self.not_ready = 0
        self.in_flight = deque([None] * LATENCY)
        self.trg_valid = False
        self.trg_readback = False
        self.trg_data = 0

    def read_register(self, address, link):
        values = {
            ROAD_MASK: self.road_mask,
            ENERGY_MIN: self.energy_min,
            CLUSTERS: self.clusters,
            NOT_READY: self.not_ready,
            LINK_STATUS: link.status_word,
            LINK_GAPS: link.gaps_word,
        }
        if self.revision in KEY_MIN_REVISIONS:
            values[KEY_MIN] = self.key_min
        values[STEPPING] = stepping(self.revision)
        return values.get(address, 0)

    def write_register(self, address, data):
        if address == ROAD_MASK:
            self.road_mask = data & self.mask_bits
        elif address == ENERGY_MIN:
            self.energy_min = data & 0xFFFF
        elif address == KEY_MIN and self.revision in KEY_MIN_REVISIONS:
            self.key_min = data & 0xFF
        # STEPPING and the other read-only addresses ignore writes

    def cluster(self, word, link):
        tag, position, energy = unpack_cluster(word)
        ready = link_ready(tag, link)
        front, back = self.strip_buffer.read(tag)
        trigger = classify(tag, position, energy, front, back, self.road_bank[position],
                           self.road_mask, self.energy_min, ready, self.roads, self.key_min)
        self.clusters = (self.clusters + 1) % 0x10000
        if not ready:
            self.not_ready = (self.not_ready + 1) % 0x10000
        return Slot(True, False, trigger.word)

    def packet(self, word, link):
        operation, index, position, data = unpack_packet(word)
        echo = word & 0xFFFF0000
        if operation == ROAD_WRITE:
            self.road_bank[position][index] = data & 0xFF
            return Slot(False, False, None)
        if operation == ROAD_READ:
            return Slot(False, True, echo | self.road_bank[position][index])
        if operation == REGISTER_WRITE:
            self.write_register(index, data)
            return Slot(False, False, None)
        return Slot(False, True, echo | self.read_register(index, link))

    def cycle(self, word=None, config=False, link=LinkState()):
        """One core edge. word is the accepted clu_data (None when nothing is accepted), and link is
        the core's view of the link when that word is judged. Returns trg_* after the edge."""
        entering = None
        if word is not None:
            entering = self.packet(word, link) if config else self.cluster(word, link)
        self.in_flight.append(entering)
        leaving = self.in_flight.popleft()

        self.trg_valid = leaving is not None and leaving.valid
        self.trg_readback = leaving is not None and leaving.readback
        if self.trg_valid or self.trg_readback:
            self.trg_data = leaving.data
        return Slot(self.trg_valid, self.trg_readback, self.trg_data)

    def run(self, words, link=LinkState()):
        """Feed (config, word) pairs or None one per cycle, then drain. Returns every slot in order."""
        slots = []
        for item in words:
            if item is None:
                slots.append(self.cycle(link=link))
            else:
                config, word = item
                slots.append(self.cycle(word, config, link))
        for _ in range(LATENCY):
            slots.append(self.cycle(link=link))
        return slots
