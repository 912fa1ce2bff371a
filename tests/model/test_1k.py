import filecmp
import itertools
import os

import pytest

from model import cases
from model.cae_model import (CODE_WORDS, CODE_WORDS_1K, LaneMaps, Run, decode_runs, end_of_line,
                             pad_codes, repeat, run_code, run_swaths, swath_beats, unused_code)
from model.pipeline import Assumptions, LanePipeline

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMMITTED_1K = os.path.join(ROOT, "tests", "cases", "1k")


def first_runs_1k(words, count):
    return list(itertools.islice(decode_runs(pad_codes(words, size=CODE_WORDS_1K)), count))


def lines_of(count, first_region):
    words = []
    for line in range(count):
        words += [run_code((first_region + line) % 256, 64), end_of_line()]
    return words


# bank sizes

def test_block_bank_is_still_512_words():
    assert len(pad_codes([run_code(1, 64), end_of_line(True)])) == CODE_WORDS
    assert len(pad_codes([run_code(1, 64), end_of_line(True)], size=CODE_WORDS_1K)) == 1024
    with pytest.raises(ValueError):
        pad_codes([], size=768)
    with pytest.raises(ValueError):
        pad_codes([end_of_line()] * 513)
    with pytest.raises(ValueError):
        LaneMaps([unused_code()] * 700, [0] * 256)


# decoding at 1,024 words

def test_1k_address_wraps_at_1023():
    words = lines_of(511, 0) + [run_code(200, 32), run_code(201, 32)]
    assert len(words) == 1024
    runs = first_runs_1k(words, 515)
    # the open line of 1,022 and 1,023 goes on at address 0
    assert runs[510:515] == [Run(254, 64, True), Run(200, 32), Run(201, 32), Run(0, 64, True),
                             Run(1, 64, True)]


def test_1k_reads_past_511():
    # a 512-word bank wraps to address 0 here; the 1K bank goes on to 512
    words = lines_of(256, 0) + [run_code(77, 64), end_of_line(True)]
    assert first_runs_1k(words, 258)[256:] == [Run(77, 64, True), Run(0, 64, True)]
    assert list(itertools.islice(decode_runs(pad_codes(words[:512])), 257))[256] == Run(0, 64, True)


def test_1k_die_ends_at_1023():
    words = lines_of(511, 3) + [run_code(9, 64), end_of_line(True)]
    runs = first_runs_1k(words, 514)
    assert runs[511:514] == [Run(9, 64, True), Run(3, 64, True), Run(4, 64, True)]
    words = lines_of(511, 3) + [run_code(9, 64), repeat(1, True)]
    runs = first_runs_1k(words, 513)
    assert runs[510:513] == [Run(1, 64, True), Run(9, 64), Run(1, 64, True)]


def test_1k_line_across_the_wrap_and_its_repeat():
    # the line that starts at 1,021 ends at address 1, and the repeat at 2 plays it through the wrap
    words = [run_code(1, 16), end_of_line(), repeat(1)] + lines_of(509, 10)
    words += [run_code(2, 16), run_code(3, 16), run_code(4, 16)]
    assert len(words) == 1024
    runs = first_runs_1k(words, 520)
    assert runs[:2] == [Run(1, 16, True)] * 2
    crossing = [Run(2, 16), Run(3, 16), Run(4, 16), Run(1, 16, True)]
    assert runs[511:515] == crossing
    assert runs[515:519] == crossing
    assert runs[519] == Run(10, 64, True)


# cycle model at 1,024 words

def read_addresses(codes, cycles, depth=48):
    lane = LanePipeline(Assumptions(depth=depth))
    lane.swap(codes)
    seen = []
    for _ in range(cycles):
        if lane.pipe and lane.pipe[0][0] == lane.cycle_number:
            seen.append(lane.pipe[0][1])
        lane.cycle()
    return seen


def test_cycle_model_wraps_at_1023():
    words = lines_of(512, 0)
    seen = read_addresses(pad_codes(words, size=CODE_WORDS_1K), 1100, depth=2000)
    assert seen[1022:1027] == [1022, 1023, 0, 1, 2]


@pytest.mark.parametrize("lane", range(4))
def test_die_boundary_at_1023_with_the_lookahead_full_at_depth_48(lane):
    # Every lane of the upper_words case reads its die end at 1,023 while the FIFO, the held run
    # and the reads in flight hold 47 or 48 runs, and still maps every beat.
    case = cases.case_upper_words()
    maps, beats_per_line, lines, _ = case.swaths[0]
    pipeline = LanePipeline(Assumptions(depth=48))
    pipeline.swap(maps[lane].codes)
    for _ in range(32):
        pipeline.cycle()
    pipeline.start_swath()
    used_at_die_end = []
    mapped = 0
    for beat in swath_beats(beats_per_line, lines):
        if pipeline.pipe and pipeline.pipe[0] == (pipeline.cycle_number, 1023):
            used_at_die_end.append(len(pipeline.fifo) + (pipeline.held is not None) + len(pipeline.pipe))
        mapped += pipeline.cycle(beat.line_end).mapped
    assert used_at_die_end and min(used_at_die_end) >= 47
    assert mapped == beats_per_line * lines
    assert pipeline.flags == 0


# cases

def test_committed_1k_cases_are_current(tmp_path):
    cases.main(["--words", "1024", "--out", str(tmp_path)])
    made = sorted(name for name in os.listdir(tmp_path) if name.endswith(".hex"))
    kept = sorted(name for name in os.listdir(COMMITTED_1K) if name.endswith(".hex"))
    assert made == kept
    for name in made:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(COMMITTED_1K, name), shallow=False), name
        with open(os.path.join(COMMITTED_1K, name)) as handle:
            assert handle.readline() == cases.HEADER_1K


def test_1k_case_line_counts():
    for make in cases.ALL_CASES_1K:
        case = make()
        with open(os.path.join(COMMITTED_1K, case.name + ".maps.hex")) as handle:
            assert len(handle.readlines()) == 1 + 5120 * len(case.swaths)


def test_1k_cases_use_the_upper_words():
    for make in cases.ALL_CASES_1K:
        case = make()
        for maps, _, _, _ in case.swaths:
            for lane_maps in maps:
                assert all(word >> 30 != 3 for word in lane_maps.codes[512:]), case.name


@pytest.mark.parametrize("make", [make for make in cases.ALL_CASES if make is not cases.case_wrap],
                         ids=lambda make: make.__name__)
def test_block_cases_hold_in_a_1k_bank(make):
    # The testbench replays these cases on the 1K derivative with words 512 to 1,023 of every
    # run-code bank at 0xC0000000 (opcode 3). They expect the same beats and flags there, since
    # their maps end every die, or stop at a code error, before address 511. The wrap case
    # differs, because its maps wrap from 511 to 0.
    case = make()
    swaths = []
    swaths_1k = []
    for maps, beats_per_line, lines, missed in case.swaths:
        maps_1k = [LaneMaps(lane_maps.codes + [unused_code()] * 512, lane_maps.thresholds) for lane_maps in maps]
        swaths.append((None if missed else maps, beats_per_line, lines))
        swaths_1k.append((None if missed else maps_1k, beats_per_line, lines))
    beats, results = run_swaths(swaths)
    beats_1k, results_1k = run_swaths(swaths_1k)
    assert [[(lane.mapped, lane.regions) for lane in beat.lanes] for beat in beats] == \
        [[(lane.mapped, lane.regions) for lane in beat.lanes] for beat in beats_1k]
    assert [result.flags for result in results] == [result.flags for result in results_1k]


def test_wrap_case_differs_in_a_1k_bank():
    case = cases.case_wrap()
    maps, beats_per_line, lines, _ = case.swaths[0]
    maps_1k = [LaneMaps(lane_maps.codes + [unused_code()] * 512, lane_maps.thresholds) for lane_maps in maps]
    _, results = run_swaths([(maps_1k, beats_per_line, lines)])
    assert results[0].flags != [0, 0, 0, 0]
