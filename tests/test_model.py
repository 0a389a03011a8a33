import filecmp
import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS = CASES / "model"
SCRATCH = ROOT / "build" / "model"

sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
import zte_model as zte

MODES = {"off": zte.MODE_OFF, "must": zte.MODE_MUST, "must not": zte.MODE_MUST_NOT}
EMPTY_INTERVAL = (0xFF, 0x00)


# case file reading

def number(value):
    return int(value, 0) if isinstance(value, str) else value


def settings_from(spec):
    modes = [zte.MODE_OFF] * zte.ZONES
    sources = [0] * zte.ZONES
    for zone in spec.get("zones", []):
        modes[zone["zone"]] = MODES[zone["mode"]]
        sources[zone["zone"]] = zone["source"]
    return zte.Settings(spec["column"], tuple(modes), tuple(sources), spec.get("enable", True))


def zone_word(interval_a, interval_b):
    lower_a, upper_a = interval_a
    lower_b, upper_b = interval_b
    return lower_a | upper_a << 8 | lower_b << 16 | upper_b << 24


def zones_from(spec):
    memories = zte.empty_zone_memories()
    for box in spec:
        first, last = (0, zte.COLUMNS - 1) if box["columns"] == "all" else box["columns"]
        word = zone_word(box.get("a", EMPTY_INTERVAL), box.get("b", EMPTY_INTERVAL))
        for column in range(first, last + 1):
            memories[box["zone"]][column] = word
    return memories


def samples_from(spec):
    if isinstance(spec, list):
        return tuple(spec)
    row = [spec["fill"]] * zte.SAMPLES
    for index, value in spec.get("set", {}).items():
        row[int(index)] = value
    return tuple(row)


def word_from(spec):
    row = samples_from(spec.get("samples", {"fill": 0}))
    channels = [row] * zte.CHANNELS
    for channel, channel_spec in spec.get("channels", {}).items():
        channels[int(channel)] = samples_from(channel_spec)
    return zte.Word(bool(spec.get("valid", 1)), bool(spec.get("start", 0)), spec.get("offset", 0), tuple(channels))


def run_engine(check):
    engine = zte.Engine(settings_from(check["settings"]), zones_from(check["zones"]))
    lines = []
    for spec in check["words"]:
        if "settings" in spec:
            lines.append(settings_from(spec["settings"]))
        elif "command" in spec:
            lines.append(spec["command"])
        elif "idle" in spec:
            lines.extend([zte.Word()] * spec["idle"])
        else:
            lines.append(word_from(spec))
    lines.extend([zte.Word()] * 16)

    events = []
    for line in lines:
        if isinstance(line, zte.Settings):
            engine.settings = line
        elif line == "abort":
            engine.abort()
        elif line == "reset":
            engine.reset()
        else:
            event = engine.step(line)
            if event is not None:
                events.append(event)
    return events


def channel_word(spec):
    lower = [zte.EMPTY_ZONE_WORD] * zte.ZONES
    upper = [zte.EMPTY_ZONE_WORD] * zte.ZONES
    for zone, interval in spec.get("lower", {}).items():
        lower[int(zone)] = zone_word(interval, EMPTY_INTERVAL)
    for zone, interval in spec.get("upper", {}).items():
        upper[int(zone)] = zone_word(interval, EMPTY_INTERVAL)
    return zte.ChannelWord(samples_from(spec["samples"]), bool(spec.get("start", 0)), spec.get("last", 0),
                           tuple(lower), tuple(upper))


def run_channel(check):
    channel = zte.Channel()
    outputs = []
    for spec in check["steps"] + [{"idle": 8}]:
        if "idle" in spec:
            outputs.extend(channel.step() for _ in range(spec["idle"]))
        elif "reset" in spec:
            channel.reset()
            outputs.extend(channel.step() for _ in range(spec["reset"]))
        else:
            outputs.append(channel.step(channel_word(spec)))
    return outputs


def expected_outputs(check, edges):
    changes = {spec["edge"]: (number(spec["res_hit"]), number(spec["res_first"])) for spec in check["outputs"]}
    outputs = []
    held = None
    for edge in range(1, edges + 1):
        held = changes.get(edge, held)
        outputs.append(held)
    return outputs


def expected_event(spec):
    return zte.Event(spec["cycle"], spec["qualify"], number(spec["hit_mask"]),
                     number(spec["violation_mask"]), spec["position"])


# hand-worked cases

class HandCases(unittest.TestCase):
    def check_midpoint(self, check):
        self.assertEqual(zte.midpoint(*check["taps"]), check["midpoint"])
        self.assertEqual(zte.extent(*check["taps"]), tuple(check["extent"]))

    def check_overlap(self, check):
        self.assertEqual(zte.overlaps(*check["extent"], *check["interval"]), check["hit"])

    def check_zone_hit(self, check):
        self.assertEqual(zte.zone_hit(*check["extent"], number(check["zone_word"])), check["hit"])

    def check_columns(self, check):
        half_words = check["column"] // 8
        offset = check["offset"]
        self.assertEqual(zte.record_words(offset, half_words), check["record_words"])
        for word in check["words"]:
            w = word["w"]
            self.assertEqual(zte.word_columns(offset, half_words, w), (word["lower"], word["upper"]), f"word {w}")
            self.assertEqual(zte.rec_last(offset, half_words, w), word["rec_last"], f"word {w}")
            last = zte.rec_last(offset, half_words, w)
            self.assertEqual(zte.port_reads(last), tuple(word["port_reads"]), f"word {w}")

    def check_engine(self, check):
        expected = [expected_event(spec) for spec in check["events"]]
        self.assertEqual(run_engine(check), expected)

    def check_channel(self, check):
        outputs = run_channel(check)
        self.assertEqual(outputs, expected_outputs(check, len(outputs)))

    def run_case(self, path):
        case = json.loads(path.read_text())
        self.assertTrue(case["working"], f"{path.name} has no working")
        for index, check in enumerate(case["checks"]):
            with self.subTest(case=path.name, check=index, name=check.get("name", check["check"])):
                getattr(self, "check_" + check["check"])(check)


def add_case(path):
    setattr(HandCases, "test_" + path.stem, lambda self: self.run_case(path))


for case_path in sorted(CASES.glob("*.json")):
    add_case(case_path)


# stream reference

def stream_records(words, settings):
    records = []
    record = None
    for line, word in enumerate(words):
        if not word.valid:
            continue
        if word.start:
            record = {"offset": word.offset, "lines": [], "samples": [[] for _ in range(zte.CHANNELS)]}
            records.append(record)
        if record is None or 16 * len(record["lines"]) >= (zte.COLUMNS - record["offset"]) * settings.column:
            continue
        record["lines"].append(line)
        for channel in range(zte.CHANNELS):
            record["samples"][channel].extend(word.samples[channel])
    return records


def stream_event(record, settings, memories):
    length = (zte.COLUMNS - record["offset"]) * settings.column
    complete = 16 * len(record["lines"]) >= length
    last_segment = length - 1 if complete else 16 * len(record["lines"]) - 2
    modes = settings.modes
    hits = 0

    def clamped(channel, index):
        return record["samples"][channel][min(max(index, 0), length - 1)]

    def deciding_line(position):
        w = (position + 1) // 16 if position % 16 == 15 and position != length - 1 else position // 16
        return record["lines"][w]

    # segment k joins samples k - 1 and k, and lies in the column of sample k
    for k in range(1, last_segment + 1):
        column = record["offset"] + k // 8 // settings.half_words
        violations = 0
        for zone in range(zte.ZONES):
            channel = settings.sources[zone]
            taps = [clamped(channel, index) for index in range(k - 2, k + 2)]
            if modes[zone] != zte.MODE_OFF and zte.zone_hit(*zte.extent(*taps), memories[zone][column]):
                hits |= 1 << zone
                if modes[zone] == zte.MODE_MUST_NOT:
                    violations |= 1 << zone
        if violations:
            return zte.Event(deciding_line(k) + zte.LATENCY, 0, hits, violations, k)

    if not complete:
        return None
    required = zte.required_mask(modes)
    qualify = int(hits & required == required)
    return zte.Event(deciding_line(length - 1) + zte.LATENCY, qualify, hits, 0, length - 1)


def stream_events(words, settings, memories):
    events = [stream_event(record, settings, memories) for record in stream_records(words, settings)]
    return [event for event in events if event is not None]


class StreamReference(unittest.TestCase):
    def compare(self, scenario):
        expected = stream_events(scenario.words, scenario.settings, scenario.memories)
        self.assertEqual(scenario.events, expected)

    def test_committed_scenario(self):
        self.compare(gen_vectors.build_scenario(gen_vectors.SEED))

    def test_other_columns(self):
        for seed, column in ((11, 8), (12, 16), (13, 24), (14, 40)):
            with self.subTest(seed=seed, column=column):
                self.compare(gen_vectors.build_scenario(seed, column, 1500))


# generated vectors

class Vectors(unittest.TestCase):
    def generate(self, folder):
        command = [sys.executable, str(ROOT / "model" / "gen_vectors.py"),
                   "--seed", str(gen_vectors.SEED), "--out", str(folder)]
        subprocess.run(command, check=True, capture_output=True, text=True)

    def assert_same_files(self, left, right):
        names = sorted(path.name for path in left.iterdir())
        self.assertEqual(names, sorted(path.name for path in right.iterdir()))
        match, mismatch, errors = filecmp.cmpfiles(left, right, names, shallow=False)
        self.assertEqual((mismatch, errors), ([], []))

    def test_reproducible(self):
        SCRATCH.mkdir(parents=True, exist_ok=True)
        with tempfile.TemporaryDirectory(dir=SCRATCH) as scratch:
            first = Path(scratch) / "first"
            second = Path(scratch) / "second"
            self.generate(first)
            self.generate(second)
            self.assert_same_files(first, second)
            self.assert_same_files(first, VECTORS)

    def test_files_replay(self):
        vectors = gen_vectors.read_vectors(VECTORS)
        counts = vectors["counts"]
        self.assertEqual(len(vectors["words"]), counts[0])
        self.assertEqual(len(vectors["events"]), counts[1])
        self.assertEqual(len(vectors["config"]), 9)
        self.assertEqual(len(vectors["zones"]), 4096)

        settings = gen_vectors.settings_from_config(vectors["config"])
        memories = gen_vectors.memories_from_zones(vectors["zones"])
        words = [gen_vectors.word_from_line(line) for line in vectors["words"]]
        events = zte.run(words, settings, memories)
        self.assertEqual([(event.cycle, event.data) for event in events], vectors["events"])
        self.assertTrue(all(cycle <= counts[0] + 16 for cycle, data in vectors["events"]))

    def test_scenario_coverage(self):
        scenario = gen_vectors.build_scenario(gen_vectors.SEED)
        lines = len(scenario.words)
        self.assertTrue(3000 <= lines <= 6000, f"{lines} word lines")

        kinds = [record.outcome for record in scenario.records]
        for kind in ("qualified", "unqualified", "violation", "cut short"):
            self.assertGreaterEqual(kinds.count(kind), 2, kind)
        ends = [record.end for record in scenario.records]
        for end in ("s7", "s15", "cut"):
            self.assertGreaterEqual(ends.count(end), 2, end)

        words = scenario.words
        self.assertTrue(any(not word.valid for word in words))
        self.assertTrue(any(word.start and not word.valid for word in words))

        records = scenario.records
        back_to_back = [after for before, after in zip(records, records[1:])
                        if before.end != "cut" and after.start_line == before.last_line + 1]
        self.assertGreaterEqual(len(back_to_back), 2)
        self.assertTrue(any(not word.valid for record in records
                            for word in words[record.start_line:record.last_line]))


if __name__ == "__main__":
    unittest.main()


class Package(unittest.TestCase):
    def test_zones_match_rtl(self):
        text = (ROOT / "rtl" / "zte_pkg.sv").read_text()
        found = [line.split("=")[1].strip(" ;") for line in text.splitlines() if "int ZONES =" in line]
        self.assertEqual(found, [str(zte.ZONES)])
