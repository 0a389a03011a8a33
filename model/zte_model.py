from dataclasses import dataclass

ZONES = 7
ZONE_SLOTS = 8
CHANNELS = 4
SAMPLES = 16
COLUMNS = 512
LATENCY = 8
SLOTS = range(-1, 16)

MODE_OFF = 0
MODE_MUST = 1
MODE_MUST_NOT = 2

REC_LAST_S7 = 1
REC_LAST_S15 = 2

EMPTY_ZONE_WORD = 0x00FF00FF


@dataclass(frozen=True)
class Settings:
    column: int = 8
    modes: tuple = (MODE_OFF,) * ZONES
    sources: tuple = (0,) * ZONES
    enable: bool = True

    def __post_init__(self):
        if self.column % 8 or not 8 <= self.column <= 4096:
            raise ValueError(f"samples per column {self.column} is not a multiple of 8 from 8 to 4096")
        if len(self.modes) != ZONES or len(self.sources) != ZONES:
            raise ValueError("settings need a mode and a source for every zone")
        if any(mode not in (MODE_OFF, MODE_MUST, MODE_MUST_NOT) for mode in self.modes):
            raise ValueError(f"illegal zone mode in {self.modes}")
        if any(not 0 <= source < CHANNELS for source in self.sources):
            raise ValueError(f"illegal source channel in {self.sources}")

    @property
    def half_words(self):
        return self.column // 8

    def zone_cfg(self, zone):
        return self.modes[zone] | self.sources[zone] << 4


@dataclass(frozen=True)
class Word:
    valid: bool = False
    start: bool = False
    offset: int = 0
    samples: tuple = ((0,) * SAMPLES,) * CHANNELS


@dataclass(frozen=True)
class Event:
    cycle: int
    qualify: int
    hit_mask: int
    violation_mask: int
    position: int

    @property
    def data(self):
        return (self.qualify << 47
                | self.hit_mask << 39
                | self.violation_mask << 31
                | self.position & 0x7FFFFFFF)


@dataclass
class Record:
    ident: int
    offset: int
    settings: Settings
    words: int = 0
    hit_mask: int = 0
    decided: bool = False
    previous_upper: int = 0


# midpoint and extent

def midpoint(a, b, c, d):
    total = -a + 9 * b + 9 * c - d
    return min(max((total + 8) >> 4, 0), 255)


def extent(a, b, c, d):
    middle = midpoint(a, b, c, d)
    return min(b, c, middle), max(b, c, middle)


# zone words and hits

def zone_intervals(zone_word):
    return ((zone_word & 0xFF, zone_word >> 8 & 0xFF),
            (zone_word >> 16 & 0xFF, zone_word >> 24 & 0xFF))


def overlaps(low, high, lower, upper):
    return lower <= upper and lower <= high and low <= upper


def zone_hit(low, high, zone_word):
    return any(overlaps(low, high, lower, upper) for lower, upper in zone_intervals(zone_word))


def empty_zone_memories(zone_count=ZONES):
    return [[EMPTY_ZONE_WORD] * COLUMNS for _ in range(zone_count)]


# column addressing

def last_half_word(offset, half_words):
    return (COLUMNS - offset) * half_words - 1


def record_words(offset, half_words):
    return last_half_word(offset, half_words) // 2 + 1


def half_word_column(offset, half_words, half_word):
    return offset + half_word // half_words


def word_columns(offset, half_words, w):
    return (half_word_column(offset, half_words, 2 * w),
            half_word_column(offset, half_words, 2 * w + 1))


def rec_last(offset, half_words, w):
    last = last_half_word(offset, half_words)
    if last == 2 * w:
        return REC_LAST_S7
    if last == 2 * w + 1:
        return REC_LAST_S15
    return 0


def port_reads(last):
    # the upper column of a word that ends at s7 lies past column 511, so port 0 stays deselected
    return True, last != REC_LAST_S7


# slots

def slot_enabled(slot, start, last):
    if start and slot < 1:
        return False
    if last == REC_LAST_S7:
        return slot < 8
    if slot == 15:
        return last == REC_LAST_S15
    return True


def slot_taps(slot, samples, tail, start, last):
    # index k + 3 of the row holds s_k, from s-3 (previous word's s13) to s16, which repeats s15
    row = list(tail) + list(samples) + [samples[15]]
    a, b, c, d = row[slot + 1:slot + 5]
    if start and slot == 1:
        a = samples[0]
    if last == REC_LAST_S7 and slot == 7:
        d = samples[7]
    return a, b, c, d


def slot_column(slot, lower, upper, previous_upper):
    if slot < 0:
        return previous_upper
    if slot < 8:
        return lower
    return upper


# partition results

def channel_firsts(samples, tail, start, last, columns, zone_memories, zone_count=ZONES):
    lower, upper, previous_upper = columns
    firsts = [None] * zone_count
    for slot in SLOTS:
        if not slot_enabled(slot, start, last):
            continue
        low, high = extent(*slot_taps(slot, samples, tail, start, last))
        column = slot_column(slot, lower, upper, previous_upper)
        for zone in range(zone_count):
            if firsts[zone] is None and zone_hit(low, high, zone_memories[zone][column]):
                firsts[zone] = slot
    return firsts


def result_ports(firsts):
    res_hit = 0
    res_first = 0
    for zone, first in enumerate(firsts):
        if first is not None:
            res_hit |= 1 << zone
            res_first |= (first + 1) << 5 * zone
    return res_hit, res_first


# partition at its ports

RESULT_EDGE = 6
TAIL_EDGE = 2
ZONE_EDGE = 4


@dataclass(frozen=True)
class ChannelWord:
    samples: tuple = (0,) * SAMPLES
    start: bool = False
    last: int = 0
    lower_words: tuple = (EMPTY_ZONE_WORD,) * ZONES
    upper_words: tuple = (EMPTY_ZONE_WORD,) * ZONES


@dataclass
class Flight:
    word: ChannelWord
    stage: int = 1
    tail: tuple = None
    previous_upper: tuple = None
    results: tuple = None


class Channel:
    # None stands for a value that the ports do not define: the outputs before the first results after
    # power-up, and the kept items before any word has passed E2 or E4
    def __init__(self, zone_count=ZONES):
        self.zone_count = zone_count
        self.flights = []
        self.tail = None
        self.previous_upper = None
        self.outputs = None

    def reset(self):
        # every valid flag clears as rst_n falls, while the kept items and the outputs stay
        self.flights = []

    def step(self, word=None):
        for flight in self.flights:
            flight.stage += 1
            if flight.stage == TAIL_EDGE:
                flight.tail = self.tail
                self.tail = tuple(flight.word.samples[13:16])
            elif flight.stage == ZONE_EDGE:
                flight.previous_upper = self.previous_upper
                self.previous_upper = flight.word.upper_words
                flight.results = self.results(flight)
            elif flight.stage == RESULT_EDGE:
                self.outputs = flight.results
        self.flights = [flight for flight in self.flights if flight.stage < RESULT_EDGE]
        if word is not None:
            self.flights.append(Flight(word))
        return self.outputs

    def results(self, flight):
        word = flight.word
        if not word.start and (flight.tail is None or flight.previous_upper is None):
            return None
        tail = flight.tail if not word.start else (0, 0, 0)
        previous_upper = flight.previous_upper if not word.start else (EMPTY_ZONE_WORD,) * self.zone_count
        memories = [[previous_upper[zone], word.lower_words[zone], word.upper_words[zone]]
                    for zone in range(self.zone_count)]
        firsts = channel_firsts(word.samples, tail, word.start, word.last, (1, 2, 0), memories, self.zone_count)
        return result_ports(firsts)


# zone combine

def zone_firsts(firsts_by_channel, settings, zone_count=ZONES):
    firsts = []
    for zone in range(zone_count):
        if settings.modes[zone] == MODE_OFF:
            firsts.append(None)
        else:
            firsts.append(firsts_by_channel[settings.sources[zone]][zone])
    return firsts


def zone_mask(zones):
    mask = 0
    for zone in zones:
        mask |= 1 << zone
    return mask


def violation_slot(firsts, modes):
    slots = [first for zone, first in enumerate(firsts) if first is not None and modes[zone] == MODE_MUST_NOT]
    return min(slots, default=None)


def required_mask(modes, zone_count=ZONES):
    return zone_mask(zone for zone in range(zone_count) if modes[zone] == MODE_MUST)


def decide_word(earlier_hits, firsts, modes, w, last):
    violation = violation_slot(firsts, modes)
    if violation is not None:
        hits = zone_mask(zone for zone, first in enumerate(firsts) if first is not None and first <= violation)
        violations = zone_mask(zone for zone, first in enumerate(firsts)
                               if first == violation and modes[zone] == MODE_MUST_NOT)
        return 0, earlier_hits | hits, violations, SAMPLES * w + violation

    if not last:
        return None

    hits = earlier_hits | zone_mask(zone for zone, first in enumerate(firsts) if first is not None)
    required = required_mask(modes, len(firsts))
    qualify = int(hits & required == required)
    final_sample = 7 if last == REC_LAST_S7 else 15
    return qualify, hits, 0, SAMPLES * w + final_sample


# engine at the ports

class Engine:
    def __init__(self, settings, zone_memories, zone_count=ZONES):
        self.settings = settings
        self.zone_memories = zone_memories
        self.zone_count = zone_count
        self.cycle = 0
        self.record = None
        self.records_opened = 0
        self.tails = [(0, 0, 0)] * CHANNELS
        self.pending = {}

    def step(self, word):
        if word.valid:
            self.accept(word)
        event = self.pending.pop(self.cycle, None)
        self.cycle += 1
        return event[1] if event else None

    def accept(self, word):
        if word.start:
            self.record = None
            if self.settings.enable:
                self.open(word.offset)
        if self.record is not None:
            self.evaluate(word)
        self.tails = [tuple(channel[13:16]) for channel in word.samples]

    def open(self, offset):
        if not 0 <= offset < COLUMNS:
            raise ValueError(f"record offset {offset} is not a screen column")
        self.record = Record(self.records_opened, offset, self.settings)
        self.records_opened += 1

    def evaluate(self, word):
        record = self.record
        half_words = record.settings.half_words
        w = record.words
        start = w == 0
        last = rec_last(record.offset, half_words, w)
        lower, upper = word_columns(record.offset, half_words, w)

        if not record.decided:
            columns = (lower, upper, record.previous_upper)
            firsts_by_channel = [channel_firsts(word.samples[channel], self.tails[channel], start, last, columns,
                                                self.zone_memories, self.zone_count)
                                 for channel in range(CHANNELS)]
            firsts = zone_firsts(firsts_by_channel, record.settings, self.zone_count)
            decision = decide_word(record.hit_mask, firsts, record.settings.modes[:self.zone_count], w, last)
            record.hit_mask |= zone_mask(zone for zone, first in enumerate(firsts) if first is not None)
            if decision is not None:
                self.schedule(record, Event(self.cycle + LATENCY, *decision))
                record.decided = True

        record.previous_upper = upper
        record.words += 1
        if last:
            self.record = None

    def schedule(self, record, event):
        if event.cycle in self.pending:
            raise AssertionError(f"two events fall due at cycle {event.cycle}")
        self.pending[event.cycle] = (record.ident, event)

    def abort(self):
        # a word of the aborted record that is still in the pipeline gives no event
        if self.record is not None:
            ident = self.record.ident
            self.pending = {cycle: entry for cycle, entry in self.pending.items() if entry[0] != ident}
        self.record = None

    def reset(self):
        self.record = None
        self.pending = {}
        self.tails = [(0, 0, 0)] * CHANNELS


def run(words, settings, zone_memories, zone_count=ZONES, drain=16):
    engine = Engine(settings, zone_memories, zone_count)
    events = []
    for word in list(words) + [Word()] * drain:
        event = engine.step(word)
        if event is not None:
            events.append(event)
    return events
