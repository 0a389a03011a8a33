import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import zte_model as zte

SEED = 5
COLUMN = 24
TARGET_LINES = 4000
# short records first, so that both ends and one-column records appear early
FIRST_OFFSETS = (511, 510, 509, 508)
OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "model"
MODE_NAMES = {zte.MODE_OFF: "off", zte.MODE_MUST: "must intersect", zte.MODE_MUST_NOT: "must not intersect"}


@dataclass
class Wave:
    baseline: int
    amplitude: int
    period: int
    phase: int
    noise: int
    glitches: dict = field(default_factory=dict)


@dataclass
class RecordSummary:
    start_line: int
    offset: int
    words: int
    end: str
    last_line: int
    outcome: str = "cut short"
    event: zte.Event = None


@dataclass
class Scenario:
    seed: int
    settings: zte.Settings
    memories: list
    words: list
    records: list
    events: list


# settings and zones

def choose_settings(rng, column):
    modes = [zte.MODE_MUST] * 3 + [zte.MODE_MUST_NOT] * 3 + [zte.MODE_OFF] * (zte.ZONES - 6)
    rng.shuffle(modes)
    sources = [rng.randrange(zte.CHANNELS) for _ in range(zte.ZONES)]
    return zte.Settings(column, tuple(modes), tuple(sources))


def empty_interval(rng):
    lower = rng.randint(1, 255)
    return lower, rng.randint(0, lower - 1)


def empty_zone_word(rng):
    lower_a, upper_a = empty_interval(rng)
    lower_b, upper_b = empty_interval(rng)
    return lower_a | upper_a << 8 | lower_b << 16 | upper_b << 24


def zone_boxes(rng, mode):
    if mode == zte.MODE_OFF:
        return [(300, 511, 0, 255)]

    boxes = []
    for _ in range(rng.randint(1, 2)):
        if mode == zte.MODE_MUST:
            first = rng.randint(400, 500)
            centre = rng.randint(100, 155)
            half_height = rng.randint(8, 30)
            boxes.append((first, min(511, first + rng.randint(4, 30)), centre - half_height, centre + half_height))
        else:
            first = rng.randint(330, 495)
            last = min(511, first + rng.randint(20, 120))
            if rng.random() < 0.5:
                boxes.append((first, last, rng.randint(225, 240), 255))
            else:
                boxes.append((first, last, 0, rng.randint(15, 30)))
    return boxes


def draw_zones(rng, settings):
    memories = [[empty_zone_word(rng) for _ in range(zte.COLUMNS)] for _ in range(zte.ZONES)]
    for zone in range(zte.ZONES):
        for interval, (first, last, lower, upper) in enumerate(zone_boxes(rng, settings.modes[zone])):
            shift = 16 * interval
            for column in range(first, last + 1):
                kept = memories[zone][column] & ~(0xFFFF << shift)
                memories[zone][column] = kept | (lower | upper << 8) << shift
    return memories


# waveforms

def choose_wave(rng, wild, samples):
    period = rng.randint(24, 600)
    wave = Wave(rng.randint(95, 160), rng.randint(10, 60), period, rng.randrange(period), rng.randint(0, 4))
    if wild:
        for _ in range(rng.randint(4, 24)):
            position = rng.randrange(samples)
            level = rng.randint(235, 255) if rng.random() < 0.5 else rng.randint(0, 12)
            for width in range(rng.randint(1, 2)):
                wave.glitches[position + width] = level
    return wave


def wave_sample(rng, wave, position):
    if position in wave.glitches:
        return wave.glitches[position]
    x = (position + wave.phase) % wave.period
    rise = min(x, wave.period - x)
    value = wave.baseline - wave.amplitude + 4 * wave.amplitude * rise // wave.period
    return min(max(value + rng.randint(-wave.noise, wave.noise), 0), 255)


def random_samples(rng):
    return tuple(tuple(rng.randrange(256) for _ in range(zte.SAMPLES)) for _ in range(zte.CHANNELS))


def idle_word(rng):
    return zte.Word(False, rng.random() < 0.2, rng.randrange(zte.COLUMNS), random_samples(rng))


def loose_word(rng):
    return zte.Word(True, False, rng.randrange(zte.COLUMNS), random_samples(rng))


# scenario

def build_scenario(seed, column=COLUMN, target_lines=TARGET_LINES):
    rng = random.Random(seed)
    settings = choose_settings(rng, column)
    memories = draw_zones(rng, settings)
    half_words = settings.half_words
    words = [idle_word(rng) for _ in range(3)] + [loose_word(rng) for _ in range(2)]
    records = []
    forced = list(FIRST_OFFSETS)

    while len(words) < target_lines:
        offset = forced.pop(0) if forced else rng.randint(320, 511)
        full = zte.record_words(offset, half_words)
        cut = full > 3 and rng.random() < 0.25
        count = rng.randrange(1, full) if cut else full
        wild = rng.random() < 0.45
        waves = [choose_wave(rng, wild, 16 * count) for _ in range(zte.CHANNELS)]
        gap_rate = rng.choice([0.0, 0.05, 0.2])

        start_line = len(words)
        for w in range(count):
            if w and rng.random() < gap_rate:
                words.extend(idle_word(rng) for _ in range(rng.randint(1, 3)))
            samples = tuple(tuple(wave_sample(rng, wave, 16 * w + i) for i in range(zte.SAMPLES)) for wave in waves)
            words.append(zte.Word(True, w == 0, offset if w == 0 else rng.randrange(zte.COLUMNS), samples))
        last_line = len(words) - 1

        if cut:
            end = "cut"
        elif zte.rec_last(offset, half_words, full - 1) == zte.REC_LAST_S7:
            end = "s7"
        else:
            end = "s15"
        records.append(RecordSummary(start_line, offset, count, end, last_line))

        if not cut:
            words.extend(loose_word(rng) for _ in range(rng.choice([0, 0, 1, 2, 4])))
        words.extend(idle_word(rng) for _ in range(rng.choice([0, 0, 1, 3])))

        if len(words) >= target_lines and cut:
            records.pop()
            del words[start_line:]

    words.extend(idle_word(rng) for _ in range(4))
    events = zte.run(words, settings, memories)
    classify(records, events)
    return Scenario(seed, settings, memories, words, records, events)


def classify(records, events):
    for event in events:
        line = event.cycle - zte.LATENCY
        record = next(record for record in records if record.start_line <= line <= record.last_line)
        record.event = event
        if event.violation_mask:
            record.outcome = "violation"
        elif event.qualify:
            record.outcome = "qualified"
        else:
            record.outcome = "unqualified"


# vector files

def word_line(word):
    value = int(word.valid) << 527 | int(word.start) << 526 | word.offset << 517
    for channel, samples in enumerate(word.samples):
        for i, sample in enumerate(samples):
            value |= sample << 128 * channel + 8 * i
    return f"{value:0132x}"


def event_line(event):
    return f"{event.cycle << 48 | event.data:020x}"


def word_from_line(value):
    samples = tuple(tuple(value >> 128 * channel + 8 * i & 0xFF for i in range(zte.SAMPLES))
                    for channel in range(zte.CHANNELS))
    return zte.Word(bool(value >> 527 & 1), bool(value >> 526 & 1), value >> 517 & 0x1FF, samples)


def settings_from_config(config):
    modes = tuple(value & 3 for value in config[1:zte.ZONES + 1])
    sources = tuple(value >> 4 & 3 for value in config[1:zte.ZONES + 1])
    return zte.Settings(config[0], modes, sources)


def memories_from_zones(zones):
    return [zones[zte.COLUMNS * zone:zte.COLUMNS * (zone + 1)] for zone in range(zte.ZONES)]


def read_vectors(folder):
    def values(name):
        return [int(line, 16) for line in (folder / name).read_text().split()]

    events = [(value >> 48, value & (1 << 48) - 1) for value in values("events.mem")]
    return {"counts": values("count.mem"), "config": values("config.mem"), "zones": values("zones.mem"),
            "words": values("words.mem"), "events": events}


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_vectors(scenario, folder):
    folder.mkdir(parents=True, exist_ok=True)
    settings = scenario.settings
    unused = zte.ZONE_SLOTS - zte.ZONES
    config = [settings.column] + [settings.zone_cfg(zone) for zone in range(zte.ZONES)] + [0] * unused
    zones = [word for memory in scenario.memories for word in memory] + [0] * (zte.COLUMNS * unused)

    write_lines(folder / "count.mem", [f"{len(scenario.words):08x}", f"{len(scenario.events):08x}"])
    write_lines(folder / "config.mem", [f"{value:08x}" for value in config])
    write_lines(folder / "zones.mem", [f"{word:08x}" for word in zones])
    write_lines(folder / "words.mem", [word_line(word) for word in scenario.words])
    write_lines(folder / "events.mem", [event_line(event) for event in scenario.events])
    (folder / "README.rst").write_text(readme(scenario))


# generated note

def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join(lines + [rule]) + "\n"


def readme(scenario):
    settings = scenario.settings
    records = scenario.records
    outcomes = [record.outcome for record in records]
    ends = [record.end for record in records]
    back_to_back = sum(1 for before, after in zip(records, records[1:])
                       if before.end != "cut" and after.start_line == before.last_line + 1)

    files = [("file", "lines", "each line")]
    files.append(("count.mem", 2, "number of word lines, then number of events"))
    files.append(("config.mem", 9, "COLUMN, then ZONE_CFG of zones 0 to 7"))
    files.append(("zones.mem", 4096, "zone memory word, line 512z + c for zone z and column c"))
    files.append(("words.mem", len(scenario.words), "smp_valid, smp_start, smp_offset, four zero bits, smp_data"))
    files.append(("events.mem", len(scenario.events), "cycle at which evt_valid is sampled high, then evt_data"))

    zones = [("zone", "mode", "source")]
    zones += [(zone, MODE_NAMES[settings.modes[zone]], settings.sources[zone]) for zone in range(zte.ZONES)]

    rows = [("record", "start line", "offset", "words", "end", "outcome", "position", "event cycle")]
    for index, record in enumerate(records):
        event = record.event
        rows.append((index, record.start_line, record.offset, record.words, record.end, record.outcome,
                     event.position if event else "", event.cycle if event else ""))

    return f"""Model vectors
=============

These files are generated by ``model/gen_vectors.py`` from the reference model ``model/zte_model.py``.
Do not edit them by hand. They are written from the project root with::

    python3 model/gen_vectors.py --seed {scenario.seed}

The same seed gives the same files, and ``tests/test_model.py`` checks that the committed files match.

Files
-----

Every file holds one hexadecimal value per line for ``$readmemh``.
Word line i is sampled at clock edge i, and an event is due at its deciding word's line plus 8.

{table(files)}
Scenario
--------

The settings are loaded once before the first word line.
COLUMN is {settings.column}, so a column holds {settings.half_words} half-words.
A record then ends at s7 when 512 minus its offset is odd and at s15 when it is even.
Undrawn zone columns hold random empty intervals (lower bound above the upper bound).

{table(zones)}
There are {len(scenario.words)} word lines and {len(records)} records.
{ends.count("s7")} records end at s7, {ends.count("s15")} end at s15 and {ends.count("cut")} are cut short by the next start word.
{len(scenario.events)} events are expected: {outcomes.count("qualified")} qualified, {outcomes.count("unqualified")} unqualified and {outcomes.count("violation")} decided by a violation.
{outcomes.count("cut short")} records are cut short while undecided and send no event.
{back_to_back} records start on the line after the previous record's last word.
Idle lines carry random data and sometimes the start flag, and valid words outside a record carry random data.

{table(rows)}"""


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the model vector files")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=Path, default=OUTPUT)
    args = parser.parse_args(argv)

    scenario = build_scenario(args.seed)
    write_vectors(scenario, args.out)
    outcomes = [record.outcome for record in scenario.records]
    print(f"{len(scenario.words)} word lines, {len(scenario.records)} records, {len(scenario.events)} events "
          f"({outcomes.count('qualified')} qualified, {outcomes.count('unqualified')} unqualified, "
          f"{outcomes.count('violation')} violation, {outcomes.count('cut short')} cut short) in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
