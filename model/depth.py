"""Lookahead depth check: worst legal code streams against every FIFO depth.

Run as python3 -m model.depth [--range 16 48]. The exit status is 1 when a
depth in the range lets the expander underrun on a stream that the
throughput guarantee covers. Streams outside it (a repeat 0 that follows a
repeat) are run and printed apart.
"""

import argparse
import random
import sys
from dataclasses import dataclass
from typing import List

from .cae_model import (CODE_WORDS, UNDERRUN, end_of_line, pad_codes, repeat, run_code,
                        throughput_guaranteed)
from .pipeline import Assumptions, SwathTiming, prime_cycles, run_lane

LINE_BEATS = 8


@dataclass
class Stream:
    name: str
    words: List[int]
    lines: int
    text: str
    guaranteed: bool = True

    @property
    def codes(self):
        return pad_codes(self.words)


def short_line(region=1):
    return [run_code(region + index, 16) for index in range(4)]


def streams(seed=1):
    found = []

    def add(name, words, lines, text, guaranteed=True):
        if len(words) > CODE_WORDS:
            raise ValueError(name)
        if guaranteed != throughput_guaranteed(words):
            raise ValueError("%s: guarantee marked wrongly" % name)
        found.append(Stream(name, words, lines, text, guaranteed))

    words = []
    for line in range(102):
        words += short_line(line) + [end_of_line(line == 101)]
    add("short_lines", words, 204, "102 distinct 64-pixel lines of four 16-pixel runs, die end on the last")

    words = []
    for group in range(73):
        words += short_line(group) + [end_of_line(), repeat(1, group == 72)]
    add("first_pass", words, 292, "73 first passes of run x4, end of line, repeat 1")

    add("die_end_eol", short_line() + [end_of_line(True)], 200,
        "one-line dies, rewound by end of line")
    add("die_end_repeat", short_line() + [end_of_line(), repeat(1, True)], 200,
        "two-line dies, rewound by a repeat 1")
    add("die_end_repeat_zero", short_line() + [end_of_line(), repeat(0, True)], 200,
        "one-line dies, rewound by a repeat 0")
    add("repeat_of_repeat_die_end", short_line() + [end_of_line(), repeat(1), repeat(1, True)], 200,
        "three-line dies, a repeat 1 of a repeat 1 with die end")
    add("zero_then_repeat", short_line() + [end_of_line(), repeat(0), repeat(1, True)], 200,
        "repeat 0, then a repeat 1 with die end")
    add("replay_long", short_line() + [end_of_line(), repeat(0xFFFF, True)], 300,
        "one line replayed 65,535 times")
    add("doc_example", [0x00050010, 0x00070020, 0x00050010, 0x00090040, 0x40000000, 0xA00007CF], 150,
        "the six-word example, 128-pixel lines")
    add("repeat_chain", short_line() + [end_of_line()] + [repeat(1)] * 506 + [repeat(1, True)], 1016,
        "one line, then 507 repeats 1 in a row")

    words = []
    for line in range(101):
        words += short_line(line) + [end_of_line()]
    words += [run_code(7, 32), run_code(8, 32), end_of_line()]
    words += [run_code(9, 16), run_code(10, 16), run_code(11, 32), end_of_line()]
    add("wrap", words, 220, "103 lines filling all 512 words, no die end, address wrap")

    generator = random.Random(seed)
    for index in range(6):
        add("random_%d" % index, random_stream(generator), 600,
            "random 64-pixel lines with repeats, seed %d" % seed)

    add("repeat_chain_zero", short_line() + [end_of_line()] + [repeat(0)] * 506 + [repeat(0, True)], 40,
        "one line, then 507 repeats 0 in a row", guaranteed=False)
    return found


def random_stream(generator):
    """Short lines and repeats, with a repeat 0 only right after an end of line."""
    words = []
    while True:
        runs = generator.choice([4, 4, 4, 3, 2])
        lengths = {4: [16] * 4, 3: [16, 16, 32], 2: [32, 32]}[runs]
        line = [run_code(generator.randrange(256), length) for length in lengths] + [end_of_line()]
        repeats = []
        for position in range(generator.choice([0, 0, 1, 1, 2, 3])):
            low = 0 if position == 0 else 1
            repeats.append(repeat(generator.randint(low, 3)))
        if len(words) + len(line) + len(repeats) + 1 > CODE_WORDS:
            break
        words += line + repeats
    words.append(repeat(1, True))
    return words


def check_depth(stream, depth, timing, assumptions):
    settings = Assumptions(depth=depth, speculative_reads=assumptions.speculative_reads,
                           fifo_bypass=assumptions.fifo_bypass,
                           swap_read_delay=assumptions.swap_read_delay,
                           credit_counts_pops=assumptions.credit_counts_pops)
    codes = stream.codes
    lane = run_lane([(codes, LINE_BEATS, 2), (codes, LINE_BEATS, stream.lines)], settings, timing)
    stalled = any(flags & UNDERRUN for flags in lane.flags)
    return stalled, lane.fifo_low[-1]


def longest_zero_chain(depth, timing, assumptions):
    """Longest single chain of repeat 0 codes that this depth takes.

    The chain follows the 40th of 60 short lines in one die, so the FIFO is
    as full as the stream lets it get before the chain starts.
    """
    def chain_stream(chain):
        words = []
        for line in range(60):
            words += short_line(line) + [end_of_line(line == 59)]
            if line == 39:
                words += [repeat(0)] * chain
        return Stream("chain", words, 60, "")

    best = 0
    for chain in range(1, CODE_WORDS - 300):
        stalled, _ = check_depth(chain_stream(chain), depth, timing, assumptions)
        if stalled:
            return best
        best = chain
    return best


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.depth")
    parser.add_argument("--range", nargs=2, type=int, default=[16, 48], metavar=("LOW", "HIGH"))
    parser.add_argument("--speculative-reads", type=int, default=1)
    parser.add_argument("--fifo-bypass", action="store_true")
    parser.add_argument("--swap-read-delay", type=int, default=0)
    parser.add_argument("--credit-counts-pops", action="store_true")
    parser.add_argument("--swap-after-end", type=int, default=33)
    parser.add_argument("--gap", type=int, default=65)
    parser.add_argument("--leave-out", action="append", default=[], metavar="STREAM",
                        help="leave a stream out; it is listed as left out")
    parser.add_argument("--chains", action="store_true",
                        help="also find the longest single chain of repeat 0 codes that each depth takes")
    options = parser.parse_args(argv)

    assumptions = Assumptions(speculative_reads=options.speculative_reads,
                              fifo_bypass=options.fifo_bypass,
                              swap_read_delay=options.swap_read_delay,
                              credit_counts_pops=options.credit_counts_pops)
    low, high = options.range
    all_streams = streams()
    names = {stream.name for stream in all_streams}
    for name in options.leave_out:
        if name not in names:
            parser.error("no stream named %s" % name)
    chosen = [stream for stream in all_streams if stream.name not in options.leave_out]

    prime = prime_cycles(chosen[0].codes, assumptions)
    late = SwathTiming(options.swap_after_end, options.gap, options.gap - options.swap_after_end)
    tight = SwathTiming(options.gap - prime, options.gap, prime)

    print("assumptions: %d speculative read(s) in flight, fifo bypass %s, swap read delay %d, "
          "pops free credit in their cycle %s"
          % (assumptions.speculative_reads, "on" if assumptions.fifo_bypass else "off",
             assumptions.swap_read_delay, "yes" if assumptions.credit_counts_pops else "no"))
    print("prime: first beat can be taken %d cycles after the swap reaches the decoder" % prime)
    print("swath start: swap %d cycles after the last beat, next beat %d cycles after it "
          "(%d cycles to prime), and again with only the prime time" % (
              options.swap_after_end, options.gap, late.first_window))
    for stream in all_streams:
        state = "left out" if stream.name in options.leave_out else "%d lines" % stream.lines
        print("stream %-26s %s (%s)" % (stream.name, stream.text, state))
    print()
    def sweep(streams_to_run):
        rows = []
        for depth in range(low, high + 1):
            stalls = []
            lowest = None
            for stream in streams_to_run:
                stalled, fill = check_depth(stream, depth, late, assumptions)
                stalled_tight, _ = check_depth(stream, depth, tight, assumptions)
                if stalled or stalled_tight:
                    stalls.append(stream.name)
                elif fill is not None:
                    lowest = fill if lowest is None else min(lowest, fill)
            rows.append((depth, stalls, lowest))
            print("%5d  %-6s  %16s  %s" % (depth, "STALL" if stalls else "ok",
                                           "-" if lowest is None else lowest,
                                           " ".join(stalls) if stalls else "-"))
        return rows

    print("depth  result  lowest_fifo_fill  stalling_streams")
    rows = sweep([stream for stream in chosen if stream.guaranteed])
    failed = any(stalls for _, stalls, _ in rows)

    outside = [stream for stream in chosen if not stream.guaranteed]
    if outside:
        print()
        print("outside the throughput guarantee (not part of the result):")
        print("depth  result  lowest_fifo_fill  stalling_streams")
        sweep(outside)

    if options.chains:
        print()
        print("depth  longest_repeat0_chain")
        for depth in range(low, high + 1):
            print("%5d  %d" % (depth, longest_zero_chain(depth, late, assumptions)))

    print()
    print("DEPTH CHECK %s for %d to %d" % ("FAIL" if failed else "PASS", low, high))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
