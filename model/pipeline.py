"""Cycle model of one lane's run decoder, lookahead FIFO and expander."""

from collections import deque
from dataclasses import dataclass, field
from typing import List, Optional

from .cae_model import (CODE, END_OF_LINE, LANES, MARKER, MINIMUM_RUN, MISSED,
                        PIXELS_PER_BEAT, REPEAT, RUN, UNDERRUN, UNUSED, Run, swath_beats,
                        split_code)


@dataclass(frozen=True)
class Assumptions:
    """Pipeline details that the plan leaves to the RTL.

    speculative_reads: reads in flight when the decoder picks the next
        address from the code register (1: each jump costs one bubble).
    fifo_bypass: a run can go from the decoder straight into an empty
        window slot in the cycle after it is decoded.
    swap_read_delay: cycles from the swap reaching the decoder to the
        cycle in which address 0 is chosen.
    credit_counts_pops: a run that the window takes in a cycle frees its
        FIFO entry for the read chosen in the same cycle.
    """

    depth: int = 32
    speculative_reads: int = 1
    fifo_bypass: bool = False
    swap_read_delay: int = 0
    credit_counts_pops: bool = False


@dataclass
class BeatResult:
    mapped: bool
    regions: List[int]


class LanePipeline:
    """One lane, advanced one clock cycle at a time."""

    def __init__(self, assumptions):
        self.assumptions = assumptions
        self.cycle_number = 0
        self.codes = None
        self.active = False
        self.fifo = deque()
        self.pipe = deque()
        self.flags = 0
        self.in_swath = False
        self.expanding = False
        self.primed_map = False
        self.decoder_error = False
        self.fifo_low = None
        self._clear_decoder()
        self._clear_window()

    def _clear_decoder(self):
        self.next_address = 0
        self.start_cycle = 0
        self.held = None
        self.line_has_run = False
        self.die_has_line = False
        self.line_start = 0
        self.previous_line_start = None
        self.replays_left = 0
        self.repeat_address = None
        self.repeat_die_end = False
        self.decoder_error = False
        self.pipe.clear()
        self.fifo.clear()

    def _clear_window(self):
        self.remaining = 0
        self.current = None
        self.following = None

    # sequencer events

    def swap(self, codes):
        self.codes = codes
        self.active = True
        self._clear_decoder()
        self._clear_window()
        self.start_cycle = self.cycle_number + self.assumptions.swap_read_delay
        self.primed_map = True

    def start_swath(self):
        self.in_swath = True
        if self.primed_map:
            self.flags = CODE if self.decoder_error else 0
            self.expanding = True
        else:
            self.flags = MISSED
            self.expanding = False
            self.active = False
        self.primed_map = False
        self.fifo_low = None

    def end_swath(self):
        self.in_swath = False

    # one clock cycle

    def cycle(self, beat=None):
        """Advance one cycle. beat is None or the line-end marker of a valid beat."""
        cycle = self.cycle_number
        fifo_at_start = len(self.fifo)
        held_at_start = 1 if self.held is not None else 0
        pipe_at_start = len(self.pipe)

        result = None
        took = False
        if beat is not None:
            result, took = self._expand(beat)
        if self.expanding and beat is not None:
            level = fifo_at_start
            self.fifo_low = level if self.fifo_low is None else min(self.fifo_low, level)

        push, jump = None, None
        if self.active and self.pipe and self.pipe[0][0] == cycle:
            _, address = self.pipe.popleft()
            push, jump = self._decode(address)
            if jump is not None:
                self.pipe.clear()
                self.next_address = jump

        # next read
        if self.active and not self.decoder_error and cycle >= self.start_cycle:
            used = fifo_at_start + held_at_start + pipe_at_start
            if self.assumptions.credit_counts_pops and took:
                used -= 1
            if used < self.assumptions.depth:
                decode_cycle = cycle + 1 + self.assumptions.speculative_reads
                self.pipe.append((decode_cycle, self.next_address))
                self.next_address = (self.next_address + 1) % len(self.codes)

        # window slot and FIFO at the clock edge
        if self.following is None and self.fifo:
            self.following = self.fifo.popleft()
        if push is not None:
            if self.assumptions.fifo_bypass and self.following is None and not self.fifo:
                self.following = push
            else:
                self.fifo.append(push)
        if len(self.fifo) > self.assumptions.depth:
            raise AssertionError("lookahead FIFO overflow")

        self.cycle_number += 1
        return result

    def _expand(self, line_end):
        if not self.in_swath or not self.expanding:
            if not self.in_swath:
                self.flags |= MARKER
            return BeatResult(False, [0] * PIXELS_PER_BEAT), False

        remaining = self.remaining
        current = self.current
        current_line_end = current is not None and current.line_end
        underrun = remaining < PIXELS_PER_BEAT and self.following is None
        ends_here = current is not None and 0 < remaining <= PIXELS_PER_BEAT
        early_line_end = ends_here and current_line_end and not (remaining == PIXELS_PER_BEAT and line_end)
        missing_line_end = line_end and not (remaining == PIXELS_PER_BEAT and current_line_end)
        if underrun:
            self.flags |= UNDERRUN
        if early_line_end or missing_line_end:
            self.flags |= MARKER
        if underrun or early_line_end or missing_line_end:
            self.expanding = False
            return BeatResult(False, [0] * PIXELS_PER_BEAT), False

        took = False
        regions = []
        for pixel in range(PIXELS_PER_BEAT):
            if remaining == 0:
                current = self.following
                self.following = None
                took = True
                remaining = current.length
            regions.append(current.region)
            remaining -= 1
        self.remaining = remaining
        self.current = current
        return BeatResult(True, regions), took

    def _code_error(self):
        self.decoder_error = True
        self.pipe.clear()
        if not self.primed_map:
            self.flags |= CODE
        push = self.held
        self.held = None
        return push, None

    def _decode(self, address):
        opcode, die_end, region, count = split_code(self.codes[address])
        replaying = self.replays_left > 0

        if opcode == UNUSED:
            return self._code_error()
        if opcode == RUN:
            if count < MINIMUM_RUN:
                return self._code_error()
            push = self.held
            self.held = Run(region, count)
            self.line_has_run = True
            return push, None

        if opcode == END_OF_LINE:
            if not self.line_has_run:
                return self._code_error()
            push = Run(self.held.region, self.held.length, True)
            self.held = None
            self.line_has_run = False
            if replaying:
                self.replays_left -= 1
                if self.replays_left > 0:
                    return push, self.previous_line_start
                self.line_start = (self.repeat_address + 1) % len(self.codes)
                if self.repeat_die_end:
                    self._new_die()
                    return push, 0
                return push, self.line_start
            self.die_has_line = True
            self.previous_line_start = self.line_start
            self.line_start = (address + 1) % len(self.codes)
            if die_end:
                self._new_die()
                return push, 0
            return push, None

        # repeat, read only on its first pass
        if not self.die_has_line:
            return self._code_error()
        push = self.held
        self.held = None
        self.line_has_run = False
        self.line_start = (address + 1) % len(self.codes)
        if count == 0:
            if die_end:
                self._new_die()
                return push, 0
            return push, None
        self.replays_left = count
        self.repeat_address = address
        self.repeat_die_end = bool(die_end)
        return push, self.previous_line_start

    def _new_die(self):
        self.die_has_line = False
        self.line_start = 0
        self.previous_line_start = None
        self.line_has_run = False
        self.replays_left = 0


def prime_cycles(codes, assumptions):
    """Cycles from the swap reaching the decoder to the first cycle in which
    the expander can take a beat, with its first run in the window."""
    lane = LanePipeline(assumptions)
    lane.swap(codes)
    for cycle in range(1000):
        if lane.following is not None:
            return cycle
        lane.cycle()
    raise AssertionError("the first run never reached the window")


@dataclass
class SwathTiming:
    """Timeline on the expander's own cycles.

    swap_after_end: cycles from the previous swath's last beat to the swap
        reaching the decoder.
    gap: cycles from the previous swath's last beat to the next first beat.
    first_window: cycles from the first swap after reset to the first beat.
    """

    swap_after_end: int = 33
    gap: int = 65
    first_window: int = 32


@dataclass
class LaneRun:
    beats: List[BeatResult] = field(default_factory=list)
    flags: List[int] = field(default_factory=list)
    fifo_low: List[Optional[int]] = field(default_factory=list)


def run_lane(swaths, assumptions, timing=None):
    """Run one lane through whole swaths.

    swaths: list of (codes or None for a missed swath, beats_per_line, lines).
    """
    timing = timing or SwathTiming()
    lane = LanePipeline(assumptions)
    result = LaneRun()

    def idle(cycles):
        for _ in range(cycles):
            lane.cycle()

    for index, (codes, beats_per_line, lines) in enumerate(swaths):
        if index == 0:
            if codes is not None:
                lane.swap(codes)
            idle(timing.first_window)
        else:
            if codes is not None:
                idle(timing.swap_after_end - 1)
                lane.swap(codes)
                idle(timing.gap - timing.swap_after_end)
            else:
                idle(timing.gap - 1)
            result.flags.append(lane.flags)
            result.fifo_low.append(lane.fifo_low)

        for beat in swath_beats(beats_per_line, lines):
            if beat.swath_start:
                lane.start_swath()
            result.beats.append(lane.cycle(beat.line_end))
            if beat.swath_end:
                lane.end_swath()

    idle(timing.gap - 1)
    result.flags.append(lane.flags)
    result.fifo_low.append(lane.fifo_low)
    return result


def run_engine(swaths, assumptions, timing=None):
    """Four lanes. swaths: list of (maps or None, beats_per_line, lines)."""
    runs = []
    for lane in range(LANES):
        lane_swaths = [(None if maps is None else maps[lane].codes, beats_per_line, lines)
                       for maps, beats_per_line, lines in swaths]
        runs.append(run_lane(lane_swaths, assumptions, timing))
    return runs
