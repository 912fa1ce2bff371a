"""Reference model of the care-area decoder and threshold-map expander."""

from dataclasses import dataclass, field
from typing import List, Optional

RUN = 0
END_OF_LINE = 1
REPEAT = 2
UNUSED = 3

CODE_WORDS = 512
THRESHOLD_WORDS = 256
MINIMUM_RUN = 16
PIXELS_PER_BEAT = 8
LANES = 4

# Run-code bank sizes: the block's, and the 1K derivative's. A map's bank size
# is the length of its code list, and its addresses wrap at that size.
CODE_WORDS_1K = 1024
BANK_SIZES = (CODE_WORDS, CODE_WORDS_1K)

# Largest accepted LOOKAHEAD_DEPTH. A code error this many runs (plus the
# window, the held run and the reads in flight) beyond the last run that a
# swath takes can still be read before the swath's flags are looked at.
LOOKAHEAD_DEPTH_MAX = 48
LOOKAHEAD_REACH = LOOKAHEAD_DEPTH_MAX + 4

UNDERRUN = 1 << 0
MARKER = 1 << 1
CODE = 1 << 2
MISSED = 1 << 3

FLAG_NAMES = ((UNDERRUN, "underrun"), (MARKER, "marker"), (CODE, "code"), (MISSED, "missed"))


def flag_text(flags):
    names = [name for bit, name in FLAG_NAMES if flags & bit]
    return "+".join(names) if names else "none"


# Code words

def run_code(region, length):
    return (RUN << 30) | ((region & 0xFF) << 16) | (length & 0xFFFF)


def end_of_line(die_end=False):
    return (END_OF_LINE << 30) | (int(die_end) << 29)


def repeat(count, die_end=False):
    return (REPEAT << 30) | (int(die_end) << 29) | (count & 0xFFFF)


def unused_code(word=0):
    return (UNUSED << 30) | (word & 0x3FFFFFFF)


def split_code(word):
    return (word >> 30) & 3, (word >> 29) & 1, (word >> 16) & 0xFF, word & 0xFFFF


def threshold_record(bright, dark, unused=0):
    return ((unused & 0xFF) << 24) | ((dark & 0xFFF) << 12) | (bright & 0xFFF)


def pad_codes(words, fill=None, size=CODE_WORDS):
    """Place words at address 0 and fill the rest of a bank of the given size."""
    if size not in BANK_SIZES:
        raise ValueError("no run-code bank of %d words" % size)
    if len(words) > size:
        raise ValueError("more than %d code words" % size)
    if fill is None:
        fill = unused_code()
    return list(words) + [fill] * (size - len(words))


@dataclass(frozen=True)
class Run:
    region: int
    length: int
    line_end: bool = False


@dataclass(frozen=True)
class CodeError:
    kind: str
    address: int


@dataclass
class LaneMaps:
    codes: List[int]
    thresholds: List[int]

    def __post_init__(self):
        if len(self.codes) not in BANK_SIZES or len(self.thresholds) != THRESHOLD_WORDS:
            raise ValueError("a lane map has 512 or 1,024 code words and 256 threshold words")


def throughput_guaranteed(words):
    """True when no repeat with N = 0 follows a repeat, as the throughput
    guarantee asks."""
    after_repeat = False
    for word in words:
        opcode, _, _, count = split_code(word)
        if opcode == REPEAT and after_repeat and count == 0:
            return False
        after_repeat = opcode == REPEAT
    return True


# Run decoder

def decode_runs(codes):
    """Yield the runs of a run-code bank in expansion order.

    The generator runs for ever on a good map, since every die ends by a
    rewind or by the address wrap. On a code error it yields the run that
    was held for its line-end bit, then a CodeError, and stops.
    """
    size = len(codes)
    address = 0
    held = None
    line_runs = []
    last_line = None

    def error(kind):
        return CodeError(kind, address)

    while True:
        opcode, die_end, region, count = split_code(codes[address])

        # code errors
        kind = None
        if opcode == UNUSED:
            kind = "opcode 3"
        elif opcode == RUN and count < MINIMUM_RUN:
            kind = "short run"
        elif opcode == END_OF_LINE and not line_runs:
            kind = "end of line without run"
        elif opcode == REPEAT and last_line is None:
            kind = "repeat without line"
        if kind is not None:
            if held is not None:
                yield held
            yield error(kind)
            return

        if opcode == RUN:
            if held is not None:
                yield held
            held = Run(region, count)
            line_runs.append(held)
            address = (address + 1) % size
            continue

        if opcode == END_OF_LINE:
            closing = Run(held.region, held.length, True)
            line_runs[-1] = closing
            held = None
            yield closing
            last_line = line_runs
            line_runs = []
            if die_end:
                address = 0
                last_line = None
            else:
                address = (address + 1) % size
            continue

        # Runs still open before a repeat go out without a line end, and
        # the repeat then plays the last closed line of the die.
        if held is not None:
            yield held
            held = None
        line_runs = []
        for _ in range(count):
            yield from last_line
        if die_end:
            address = 0
            last_line = None
        else:
            address = (address + 1) % size


class RunSource:
    """Pulls runs from the decoder and counts them for the code-error reach."""

    def __init__(self, codes):
        self.decoder = decode_runs(codes)
        self.taken = 0
        self.error = None
        self.runs_before_error = None
        self.buffer = []

    def _fill(self, count):
        while len(self.buffer) < count and self.error is None:
            item = next(self.decoder)
            if isinstance(item, CodeError):
                self.error = item
                self.runs_before_error = self.taken + len(self.buffer)
            else:
                self.buffer.append(item)

    def next_run(self):
        self._fill(1)
        if not self.buffer:
            return None
        self.taken += 1
        return self.buffer.pop(0)

    def code_flag(self):
        """Code flag after the swath: 'set', 'clear' or 'either'."""
        self._fill(LOOKAHEAD_REACH + 1)
        if self.error is None:
            return "clear"
        ahead = self.runs_before_error - self.taken
        if ahead == 0:
            return "set"
        if ahead > LOOKAHEAD_REACH:
            return "clear"
        return "either"


# Lane

@dataclass
class BeatIn:
    line_end: bool = False
    swath_start: bool = False
    swath_end: bool = False
    line_start: bool = False
    pixels: Optional[List[List[int]]] = None


@dataclass
class LaneBeat:
    mapped: bool
    regions: List[int]
    thresholds: List[int]


@dataclass
class SwathFlags:
    flags: int = 0
    either: int = 0


class LaneModel:
    """One lane's expander, flags and banks, beat by beat."""

    def __init__(self):
        self.in_swath = False
        self.flags = 0
        self.either = 0
        self.source = None
        self.thresholds = None
        self.stopped = True
        self.remaining = 0
        self.current = None

    def start_swath(self, maps):
        self.flags = 0
        self.either = 0
        self.remaining = 0
        self.current = None
        if maps is None:
            self.flags |= MISSED
            self.source = None
            self.thresholds = None
            self.stopped = True
        else:
            self.source = RunSource(maps.codes)
            self.thresholds = maps.thresholds
            self.stopped = False
        self.in_swath = True

    def end_swath(self):
        self.in_swath = False

    def settle(self):
        """Flags in the gap after a swath, once the lookahead has run."""
        if self.source is not None:
            verdict = self.source.code_flag()
            if verdict == "set":
                self.flags |= CODE
            elif verdict == "either" and not self.flags & CODE:
                self.either |= CODE
        return SwathFlags(self.flags, self.either)

    def unmapped(self):
        return LaneBeat(False, [0] * PIXELS_PER_BEAT, [0] * PIXELS_PER_BEAT)

    def beat(self, line_end):
        if self.stopped:
            return self.unmapped()

        remaining = self.remaining
        current = self.current
        current_line_end = current is not None and current.line_end
        following = None
        if remaining < PIXELS_PER_BEAT:
            following = self.source.next_run()

        underrun = remaining < PIXELS_PER_BEAT and following is None
        ends_here = current is not None and 0 < remaining <= PIXELS_PER_BEAT
        early_line_end = ends_here and current_line_end and not (remaining == PIXELS_PER_BEAT and line_end)
        missing_line_end = line_end and not (remaining == PIXELS_PER_BEAT and current_line_end)
        marker = early_line_end or missing_line_end

        if underrun:
            self.flags |= UNDERRUN
        if marker:
            self.flags |= MARKER
        if underrun or marker:
            self.stopped = True
            return self.unmapped()

        regions = []
        for pixel in range(PIXELS_PER_BEAT):
            if remaining == 0:
                current = following
                remaining = current.length
            regions.append(current.region)
            remaining -= 1
        self.remaining = remaining
        self.current = current
        thresholds = [self.thresholds[region] & 0xFFFFFF for region in regions]
        return LaneBeat(True, regions, thresholds)


# Whole engine

@dataclass
class BeatOut:
    line_start: bool
    line_end: bool
    swath_start: bool
    swath_end: bool
    pixels: Optional[List[List[int]]]
    lanes: List[LaneBeat]


@dataclass
class SwathResult:
    number: int
    first_beat: int
    beats: int = 0
    flags: List[int] = field(default_factory=lambda: [0] * LANES)
    either: List[int] = field(default_factory=lambda: [0] * LANES)


class EngineModel:
    """Four lanes fed in step, with one schedule of maps for each swath start.

    Each entry of the schedule is a list of four LaneMaps, or None for a
    swath that starts without its swap (missed).
    """

    def __init__(self, schedule):
        self.schedule = list(schedule)
        self.lanes = [LaneModel() for _ in range(LANES)]
        self.in_swath = False
        self.swaths = []
        self.beats = []
        self.gap_flags = [0] * LANES

    def _close(self):
        if not self.swaths:
            return
        swath = self.swaths[-1]
        for index, lane in enumerate(self.lanes):
            settled = lane.settle()
            swath.flags[index] = settled.flags
            swath.either[index] = settled.either

    def beat(self, beat):
        if beat.swath_start:
            inside = self.in_swath
            if self.swaths:
                self._close()
            if len(self.swaths) >= len(self.schedule):
                raise ValueError("more swath starts than schedule entries")
            maps = self.schedule[len(self.swaths)]
            if inside:
                maps = None
            self.swaths.append(SwathResult(len(self.swaths), len(self.beats)))
            for index, lane in enumerate(self.lanes):
                lane.start_swath(None if maps is None else maps[index])
                if inside:
                    lane.flags |= MARKER
            self.in_swath = True

        if not self.in_swath:
            for lane in self.lanes:
                lane.flags |= MARKER
            outputs = [lane.unmapped() for lane in self.lanes]
        else:
            outputs = [lane.beat(beat.line_end) for lane in self.lanes]
            self.swaths[-1].beats += 1

        self.beats.append(BeatOut(beat.line_start, beat.line_end, beat.swath_start,
                                  beat.swath_end, beat.pixels, outputs))

        if beat.swath_end and self.in_swath:
            self.in_swath = False
            for lane in self.lanes:
                lane.end_swath()

    def finish(self):
        self._close()
        return self.swaths


def swath_beats(beats_per_line, lines):
    """The valid beats of one swath, as the front end marks them."""
    if beats_per_line < 8 or lines < 1:
        raise ValueError("a line is at least 8 beats and a swath at least one line")
    beats = []
    for line in range(lines):
        for position in range(beats_per_line):
            beats.append(BeatIn(
                line_start=position == 0,
                line_end=position == beats_per_line - 1,
                swath_start=line == 0 and position == 0,
                swath_end=line == lines - 1 and position == beats_per_line - 1))
    return beats


def run_swaths(swaths):
    """Run whole swaths. Each swath is (maps or None, beats_per_line, lines)."""
    engine = EngineModel([maps for maps, _, _ in swaths])
    for _, beats_per_line, lines in swaths:
        for beat in swath_beats(beats_per_line, lines):
            engine.beat(beat)
    results = engine.finish()
    return engine.beats, results


# Commit, fill and swap

SWATH_NUMBER_MASK = 0xFFFF
SWAP_SURE_CYCLES = 8
SWAP_NEVER_CYCLES = 40
READY_CYCLES = 40
IDLE_CYCLES = 64


@dataclass
class Fill:
    tag: int
    complete: Optional[int] = None
    swapped: bool = False
    passed: bool = False


@dataclass
class SwathStart:
    number: Optional[int]
    maps: Optional[int]
    missed: bool
    decided: bool


class Sequencer:
    """Commit, fill and swap rules at transaction level.

    Cycles are core cycles on the west pins. Where the specification leaves
    the outcome free, the result is marked undecided and the swap is taken
    as the policy says.
    """

    def __init__(self, undecided_policy="swap"):
        self.undecided_policy = undecided_policy
        self.pending = None
        self.overrun = False
        self.core_reset_flag = False
        self.core_reset()
        self.core_reset_flag = False

    # resets

    def core_reset(self):
        self.next_number = None
        self.swath_count = 0
        self.running = False
        self.started = False
        self.last_end = None
        self.shadow = None
        self.active = None
        self.swapped_since_end = False
        self.swap_decided = True
        self.swap_cycle = None
        self.ready = False
        self.core_reset_flag = True
        self._take_pending()

    def ring_reset(self):
        self.pending = None
        self.overrun = False
        self.core_reset_flag = True

    # ring side

    def commit(self, tag):
        if self.pending is not None:
            self.overrun = True
            return "overrun"
        self.pending = tag & SWATH_NUMBER_MASK
        return "taken" if self._take_pending() else "pending"

    @property
    def commit_pending(self):
        return self.pending is not None

    @property
    def fill_busy(self):
        return self.shadow is not None and self.shadow.complete is None

    def _shadow_free(self):
        if self.shadow is None:
            return True
        return self.shadow.passed and self.shadow.complete is not None

    def _gone_by(self, tag):
        """The tag comes before the next swath number in 16-bit serial order."""
        if self.next_number is None:
            return False
        return (tag - self.next_number) & SWATH_NUMBER_MASK >= 0x8000

    def _take_pending(self):
        if self.pending is None or not self._shadow_free():
            return False
        tag = self.pending
        self.pending = None
        if self.next_number is None:
            self.next_number = tag
        self.shadow = Fill(tag, passed=self._gone_by(tag))
        return True

    # core side

    def fill_complete(self, cycle):
        """The fetch port takes the last response beat of the fill."""
        if self.shadow is None or self.shadow.complete is not None:
            raise ValueError("no fill in progress")
        self.shadow.complete = cycle
        if self.shadow.passed:
            self.shadow = None
            self._take_pending()
            return
        self._try_swap(cycle)

    def _try_swap(self, cycle):
        fill = self.shadow
        if fill is None or fill.complete is None or fill.passed:
            return
        if fill.tag != self.next_number or self.running:
            return
        decided = True
        if self.started:
            late = max(fill.complete, self.last_end) - self.last_end
            if late >= SWAP_NEVER_CYCLES:
                return
            if late > SWAP_SURE_CYCLES:
                decided = False
                if self.undecided_policy != "swap":
                    return
        fill.swapped = True
        self.swap_cycle = max(cycle, fill.complete)
        self.active = fill
        self.shadow = None
        self.swapped_since_end = True
        self.swap_decided = decided
        self.ready = True
        self._take_pending()

    def swath_end(self, cycle):
        self.running = False
        self.last_end = cycle
        self._try_swap(cycle)

    def swath_start(self, cycle):
        if self.started and self.last_end is not None and cycle - self.last_end <= IDLE_CYCLES:
            raise ValueError("the front end leaves at least 64 idle cycles between swaths")
        number = self.next_number
        swapped = self.swapped_since_end
        decided = self.swap_decided
        maps = self.active.tag if swapped else None

        # The first swath after a reset waits for READY, which follows the
        # last response beat within 40 cycles; earlier starts may miss.
        if not self.started and swapped and cycle - self.swap_cycle < READY_CYCLES:
            decided = False

        self.swath_count += 1
        self.started = True
        self.running = True
        self.ready = False
        self.swapped_since_end = False
        self.swap_decided = True

        if number is not None:
            self.next_number = (number + 1) & SWATH_NUMBER_MASK
            if self.shadow is not None and not self.shadow.passed and self._gone_by(self.shadow.tag):
                self.shadow.passed = True
                if self.shadow.complete is not None:
                    self.shadow = None
                    self._take_pending()
        return SwathStart(number, maps, not swapped, decided)
