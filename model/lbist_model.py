"""Reference model of lbist_ctrl, computed from a test description."""

import json
import math
import re
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

CHAINS = 1024
PRPG_WIDTH = 128
PRPG_TAPS = (1 << 29) | (1 << 27) | (1 << 2) | 1
PRPG_ONES = (1 << PRPG_WIDTH) - 1
MISR_WIDTH = 64
MISR_TAPS = 0x1B
MISR_ONES = (1 << MISR_WIDTH) - 1
MAX_INTERVALS = 64
MAX_SHIFT_CYCLES = 4096
MAX_PATTERNS = 65536
SCHEDULE_DEPTH = 256
MASK_DEPTH = 256
WINDOW_SPACING = 4
SEED_QUEUE_DEPTH = 2

REPOSITORY = Path(__file__).resolve().parent.parent
TAPS_FILE = REPOSITORY / "rtl" / "phase_shifter_taps.svh"


class ModelError(Exception):
    """A test description that no run of the block can follow."""


# PRPG and MISR steps

def prpg_step(state):
    feedback = PRPG_TAPS if state >> (PRPG_WIDTH - 1) else 0
    return ((state << 1) & PRPG_ONES) ^ feedback


def misr_step(misr, data):
    feedback = MISR_TAPS if misr >> (MISR_WIDTH - 1) else 0
    return ((misr << 1) & MISR_ONES) ^ feedback ^ data


def misr_run(misrs, inputs):
    """Step every MISR once for each row of inputs (cycle x MISR, uint64)."""
    one = np.uint64(1)
    top = np.uint64(MISR_WIDTH - 1)
    taps = np.uint64(MISR_TAPS)
    for row in inputs:
        misrs = (misrs << one) ^ ((misrs >> top) * taps) ^ row
    return misrs


def misr_inputs(masked, misr_count):
    """Pack masked returns (cycle x chain) into MISR input words (cycle x MISR)."""
    if misr_count == 8:
        masked = masked[:, 0::2] ^ masked[:, 1::2]
    packed = np.packbits(masked.astype(np.uint8), axis=1, bitorder="little")
    return np.ascontiguousarray(packed).view("<u8")


# Phase shifter and drive bits

def load_taps(path=None):
    """Read the phase shifter table as an array of 1,024 rows (A, B, C), in chain order."""
    path = Path(path or TAPS_FILE)
    if not path.exists():
        raise ModelError(f"phase shifter table {path} is missing")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = r"^\s*(\d+)\s*:\s*chain_taps\s*=\s*\{\s*7'd(\d+)\s*,\s*7'd(\d+)\s*,\s*7'd(\d+)\s*\}\s*;"
    entries = re.findall(pattern, text, flags=re.M)
    if not entries:
        raise ModelError(f"{path}: no chain_taps case items")
    chains = [int(entry[0]) for entry in entries]
    if sorted(chains) != list(range(CHAINS)):
        raise ModelError(f"{path}: expected {CHAINS} rows of three taps, found {len(set(chains))}")
    rows = [entry[1:] for entry in sorted(entries, key=lambda entry: int(entry[0]))]
    taps = np.array(rows, dtype=np.int64)
    if taps.max() >= PRPG_WIDTH:
        raise ModelError(f"{path}: a tap lies outside the PRPG")
    return taps


def state_bits(states):
    """Bits of PRPG states (list of ints) as an array (state x bit)."""
    raw = b"".join(state.to_bytes(PRPG_WIDTH // 8, "little") for state in states)
    array = np.frombuffer(raw, dtype=np.uint8).reshape(len(states), PRPG_WIDTH // 8)
    return np.unpackbits(array, axis=1, bitorder="little")


def drive_phase(state, cycles, taps):
    """Drive bits of one phase (cycle x chain) and the PRPG state after it."""
    states = []
    for _ in range(cycles):
        states.append(state)
        state = prpg_step(state)
    bits = state_bits(states)
    drive = bits[:, taps[:, 0]] ^ bits[:, taps[:, 1]] ^ bits[:, taps[:, 2]]
    return drive, state


# Tile

def capture_flips(cycles, pattern):
    position = np.arange(cycles)[:, None]
    chain = np.arange(CHAINS)[None, :]
    return ((chain + 3 * position + 5 * pattern) % 7 == 0).astype(np.uint8)


def tile_response(drive, pattern):
    """Unload bits (cycle x chain) of the response to a pattern driven as drive."""
    cycles = drive.shape[0]

    # Drive bit k ends the phase at position L-1-k, and unload bit k is position L-1-k.
    loaded = drive[::-1]
    captured = loaded ^ np.roll(loaded, -1, axis=0) ^ capture_flips(cycles, pattern)
    return captured[::-1]


# Test description

@dataclass(frozen=True)
class Entry:
    first: int
    last: int
    start: int
    end: int
    mask: int

    def word(self):
        return self.first | self.last << 16 | self.start << 32 | self.end << 44 | self.mask << 56


@dataclass
class Description:
    name: str
    misr_count: int
    shift_cycles: int
    patterns: int
    patterns_per_interval: int
    reseed: bool
    seeds: list
    schedule: list
    schedule_length: int
    masks: dict
    golden: list = None
    corrupt: list = field(default_factory=list)
    unknown: list = field(default_factory=list)
    source: str = ""

    @property
    def intervals(self):
        return math.ceil(self.patterns / self.patterns_per_interval)

    def interval_of(self, pattern):
        return pattern // self.patterns_per_interval

    def last_of_interval(self, interval):
        return min((interval + 1) * self.patterns_per_interval, self.patterns) - 1


def parse_number(value, what):
    if isinstance(value, bool):
        raise ModelError(f"{what}: expected a number")
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        try:
            return int(value.replace("_", ""), 0)
        except ValueError:
            pass
    raise ModelError(f"{what}: {value!r} is not a number")


def check_range(value, low, high, what):
    if not low <= value <= high:
        raise ModelError(f"{what}: {value} is outside {low} to {high}")
    return value


def parse_chains(items, what):
    """Chain list of numbers and [low, high] or [low, high, step] ranges."""
    mask = np.zeros(CHAINS, dtype=bool)
    for item in items:
        if isinstance(item, list):
            if len(item) not in (2, 3):
                raise ModelError(f"{what}: a range is [low, high] or [low, high, step]")
            low, high = (check_range(parse_number(v, what), 0, CHAINS - 1, what) for v in item[:2])
            step = parse_number(item[2], what) if len(item) == 3 else 1
            if high < low or step < 1:
                raise ModelError(f"{what}: empty range {item}")
            mask[low:high + 1:step] = True
        else:
            mask[check_range(parse_number(item, what), 0, CHAINS - 1, what)] = True
    return mask


def load_description(path):
    path = Path(path)
    try:
        data = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ModelError(f"{path}: {error}") from error
    return parse_description(data, path.stem, str(path))


def parse_description(data, name="case", source=""):
    try:
        return build_description(data, name, source)
    except (KeyError, TypeError, ValueError) as error:
        raise ModelError(f"{source or name}: malformed description ({error!r})") from error


def build_description(data, name, source):
    known = {"description", "misr_count", "shift_cycles", "patterns", "patterns_per_interval",
             "reseed", "seeds", "schedule", "schedule_length", "masks", "golden", "corrupt",
             "unknown"}
    unknown_keys = set(data) - known
    if unknown_keys:
        raise ModelError(f"unknown keys {sorted(unknown_keys)}")

    misr_count = parse_number(data.get("misr_count", 16), "misr_count")
    if misr_count not in (8, 16):
        raise ModelError(f"misr_count: {misr_count} is neither 8 nor 16")
    cycles = check_range(parse_number(data["shift_cycles"], "shift_cycles"), 1, MAX_SHIFT_CYCLES, "shift_cycles")
    patterns = check_range(parse_number(data["patterns"], "patterns"), 1, MAX_PATTERNS, "patterns")
    per_interval = check_range(parse_number(data["patterns_per_interval"], "patterns_per_interval"),
                               1, MAX_PATTERNS, "patterns_per_interval")
    reseed = data.get("reseed", False)
    if not isinstance(reseed, bool):
        raise ModelError("reseed: expected true or false")

    seeds = [check_range(parse_number(seed, "seeds"), 0, PRPG_ONES, "seeds") for seed in data["seeds"]]

    schedule = []
    for index, item in enumerate(data.get("schedule", [])):
        what = f"schedule entry {index}"
        first, last = (check_range(parse_number(v, what), 0, 0xFFFF, what) for v in item["patterns"])
        start, end = (check_range(parse_number(v, what), 0, 0xFFF, what) for v in item["cycles"])
        mask = check_range(parse_number(item["mask"], what), 0, MASK_DEPTH - 1, what)
        schedule.append(Entry(first, last, start, end, mask))
    if len(schedule) > SCHEDULE_DEPTH:
        raise ModelError(f"schedule: more than {SCHEDULE_DEPTH} entries")
    schedule_length = parse_number(data.get("schedule_length", len(schedule)), "schedule_length")
    check_range(schedule_length, 0, 0x1FF, "schedule_length")

    masks = {}
    for item in data.get("masks", []):
        pointer = check_range(parse_number(item["pointer"], "masks"), 0, MASK_DEPTH - 1, "masks")
        if pointer in masks:
            raise ModelError(f"mask word {pointer} is given twice")
        masks[pointer] = parse_chains(item["chains"], f"mask word {pointer}")

    golden = data.get("golden", "model")
    if golden == "model":
        golden = None
    else:
        golden = [[parse_number(word, "golden") & MISR_ONES for word in words] for words in golden]
        if any(len(words) != 16 for words in golden):
            raise ModelError("golden: every interval needs 16 words")

    corrupt = [tuple(parse_number(v, "corrupt") for v in item) for item in data.get("corrupt", [])]
    unknown = [tuple(parse_number(v, "unknown") for v in item) for item in data.get("unknown", [])]
    if any(len(item) != 2 for item in corrupt) or any(len(item) != 3 for item in unknown):
        raise ModelError("corrupt items are [interval, MISR] and unknown cells [pattern, chain, cycle]")

    description = Description(
        name=name,
        misr_count=misr_count,
        shift_cycles=cycles,
        patterns=patterns,
        patterns_per_interval=per_interval,
        reseed=reseed,
        seeds=seeds,
        schedule=schedule,
        schedule_length=schedule_length,
        masks=masks,
        golden=golden,
        corrupt=corrupt,
        unknown=unknown,
        source=source,
    )
    validate(description)
    return description


def validate(description):
    intervals = description.intervals
    if intervals > MAX_INTERVALS:
        raise ModelError(f"{intervals} intervals: the start packet is refused above {MAX_INTERVALS}")

    # Seed supply
    needed = intervals if description.reseed else 1
    if len(description.seeds) < needed:
        raise ModelError(f"the run takes {needed} seeds and only {len(description.seeds)} are given")
    if len(description.seeds) > needed + SEED_QUEUE_DEPTH:
        raise ModelError(f"{len(description.seeds)} seeds: the seed writes beyond {needed + SEED_QUEUE_DEPTH} "
                         "would find the queue full and be refused")

    # Schedule memory
    read = min(description.schedule_length, SCHEDULE_DEPTH)
    if read > len(description.schedule):
        raise ModelError(f"SCHEDULE_LENGTH {description.schedule_length} covers unwritten entries")
    for index, entry in enumerate(description.schedule[:read]):
        if entry.mask not in description.masks:
            raise ModelError(f"schedule entry {index} points to unwritten mask word {entry.mask}")

    # Golden words and their corruption
    if description.golden is not None and len(description.golden) != intervals:
        raise ModelError(f"golden: {len(description.golden)} intervals given for {intervals}")
    for interval, misr in description.corrupt:
        if description.golden is not None:
            raise ModelError("corrupt applies only to golden words made by the model")
        check_range(interval, 0, intervals - 1, "corrupt interval")
        check_range(misr, 0, description.misr_count - 1, "corrupt MISR")

    # Unknown cells
    for pattern, chain, cycle in description.unknown:
        check_range(pattern, 0, description.patterns - 1, "unknown pattern")
        check_range(chain, 0, CHAINS - 1, "unknown chain")
        check_range(cycle, 0, description.shift_cycles - 1, "unknown cycle")


# Mask schedule

@dataclass
class Group:
    first: int
    last: int
    entries: list


@dataclass(frozen=True)
class ScheduleError:
    entry: int
    rule: str
    pattern: int
    cycle: int
    until: int


def schedule_groups(entries):
    groups = []
    for index, entry in enumerate(entries):
        if groups and (groups[-1].first, groups[-1].last) == (entry.first, entry.last):
            groups[-1].entries.append((index, entry))
        else:
            groups.append(Group(entry.first, entry.last, [(index, entry)]))
    return groups


def window_fault(entry, previous, cycles):
    if entry.start > entry.end:
        return "start cycle after end cycle"
    if entry.end > cycles - 1:
        return "end cycle beyond L - 1"
    if previous is not None and entry.start <= previous.end:
        return "window starts before the previous one ends"
    if previous is not None and entry.start < previous.start + WINDOW_SPACING:
        return f"window starts less than {WINDOW_SPACING} cycles after the previous one"
    return None


def schedule_errors(groups, cycles, patterns):
    """Where each broken rule starts blocking every chain, and the pattern that ends it.

    A window that breaks a rule blocks from its start cycle in the unload of the
    group's first pattern. A group that breaks a pattern rule is found when the
    previous group is done, so it blocks from cycle 0 of the next unload.
    """
    errors = []
    for number, group in enumerate(groups):
        previous_last = groups[number - 1].last if number else None
        found = None
        if group.first > group.last:
            found = (group.entries[0][0], "first pattern after last pattern")
        elif previous_last is not None and group.first <= previous_last:
            found = (group.entries[0][0], "group does not follow the previous group")
        if found:
            pattern = 0 if previous_last is None else previous_last + 1
            cycle = 0
        else:
            previous = None
            for index, entry in group.entries:
                rule = window_fault(entry, previous, cycles)
                if rule:
                    found = (index, rule)
                    break
                previous = entry
            if found:
                pattern = group.first
                cycle = min(entry.start, cycles - 1)
        if not found or pattern >= patterns:
            continue
        next_first = groups[number + 1].first if number + 1 < len(groups) else patterns
        until = min(max(next_first, pattern + 1), patterns)
        errors.append(ScheduleError(found[0], found[1], pattern, cycle, until))
    return errors


class Schedule:
    def __init__(self, description):
        self.cycles = description.shift_cycles
        self.masks = description.masks
        entries = description.schedule[:min(description.schedule_length, SCHEDULE_DEPTH)]
        self.groups = schedule_groups(entries)
        self.errors = schedule_errors(self.groups, self.cycles, description.patterns)

    def group_of(self, pattern):
        for group in self.groups:
            if group.first <= pattern <= group.last:
                return group
        return None

    def windows(self, pattern):
        """Blocked chains (cycle x chain) from the windows alone."""
        blocked = np.zeros((self.cycles, CHAINS), dtype=bool)
        group = self.group_of(pattern)
        if group is None:
            return blocked
        for _, entry in group.entries:
            if entry.start <= entry.end and entry.start < self.cycles:
                blocked[entry.start:min(entry.end, self.cycles - 1) + 1] |= self.masks[entry.mask]
        return blocked

    def block(self, pattern, with_errors=True):
        blocked = self.windows(pattern)
        if with_errors:
            for error in self.errors:
                if error.pattern <= pattern < error.until:
                    blocked[error.cycle if pattern == error.pattern else 0:] = True
        return blocked


# Run

@dataclass
class Result:
    description: Description
    signatures: list
    misrs: list
    golden: list
    mismatch: list
    leaks: list
    schedule_errors: list
    drives: list = None
    unloads: list = None

    @property
    def fail_vector(self):
        vector = 0
        for word in self.mismatch:
            vector |= word
        return vector

    @property
    def first_fail(self):
        """FIRST_FAIL as read: interval in bits 5:0, valid in bit 8."""
        for interval, word in enumerate(self.mismatch):
            if word:
                return 0x100 | interval
        return 0

    @property
    def log_words(self):
        words = [0] * 16
        for interval, word in enumerate(self.mismatch):
            words[interval // 4] |= word << (16 * (interval % 4))
        return words


def unknown_cells(description):
    cells = defaultdict(list)
    for pattern, chain, cycle in description.unknown:
        cells[pattern].append((cycle, chain))
    return cells


def compact(misrs, unload, blocked, misr_count):
    masked = unload & ~blocked
    return misr_run(misrs, misr_inputs(masked, misr_count))


def run(description, taps, keep_phases=False):
    """Run the description through the block and the bench's tile rule."""
    cycles = description.shift_cycles
    patterns = description.patterns
    per_interval = description.patterns_per_interval
    schedule = Schedule(description)
    unknown = unknown_cells(description)

    seeds = iter(description.seeds)
    state = next(seeds)
    misrs = np.zeros(description.misr_count, dtype=np.uint64)
    clean = np.zeros(description.misr_count, dtype=np.uint64)
    signatures = []
    clean_signatures = []
    leaks = []
    drives = [] if keep_phases else None
    unloads = [] if keep_phases else None
    previous = None

    for phase in range(patterns + 1):
        if description.reseed and 0 < phase < patterns and phase % per_interval == 0:
            state = next(seeds)
        drive, state = drive_phase(state, cycles, taps)
        if keep_phases:
            drives.append(drive)

        if phase > 0:
            pattern = phase - 1
            unload = tile_response(previous, pattern)
            unknown_here = np.zeros((cycles, CHAINS), dtype=bool)
            for cycle, chain in unknown[pattern]:
                unknown_here[cycle, chain] = True
                unload[cycle, chain] = 0

            blocked = schedule.block(pattern)
            for cycle, chain in zip(*np.nonzero(unknown_here & ~blocked)):
                leaks.append((pattern, int(chain), int(cycle)))
            misrs = compact(misrs, unload, blocked, description.misr_count)

            # Golden words made by the model leave out the schedule error's blocking.
            if schedule.errors:
                clean = compact(clean, unload, schedule.block(pattern, with_errors=False), description.misr_count)
            else:
                clean = misrs
            if keep_phases:
                unloads.append(unload & ~blocked)

            if pattern == description.last_of_interval(description.interval_of(pattern)):
                signatures.append([int(value) for value in misrs])
                clean_signatures.append([int(value) for value in clean])

        previous = drive

    if description.golden is None:
        golden = [words + [0] * (16 - len(words)) for words in clean_signatures]
        for interval, misr in description.corrupt:
            golden[interval][misr] ^= 1
    else:
        golden = [list(words) for words in description.golden]

    mismatch = []
    for interval, words in enumerate(signatures):
        word = 0
        for misr, value in enumerate(words):
            if golden[interval][misr] != value:
                word |= 1 << misr
        mismatch.append(word)

    return Result(
        description=description,
        signatures=signatures,
        misrs=signatures[-1],
        golden=golden,
        mismatch=mismatch,
        leaks=leaks,
        schedule_errors=schedule.errors,
        drives=drives,
        unloads=unloads,
    )
