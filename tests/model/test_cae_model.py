import itertools

import pytest

from model.cae_model import (CODE, MARKER, MISSED, UNDERRUN, BeatIn, CodeError, EngineModel,
                             LaneMaps, Run, decode_runs, end_of_line, pad_codes, repeat,
                             run_code, run_swaths, split_code, swath_beats, threshold_record,
                             unused_code)

EXAMPLE = [0x00050010, 0x00070020, 0x00050010, 0x00090040, 0x40000000, 0xA00007CF]
TABLE = [threshold_record(region, 0xFFF - region, 0x5A) for region in range(256)]


def first_runs(words, count):
    return list(itertools.islice(decode_runs(pad_codes(words)), count))


def lane_regions(beats, lane=0):
    """Region of every pixel of a lane, with None for an unmapped beat."""
    return [tuple(beat.lanes[lane].regions) if beat.lanes[lane].mapped else None for beat in beats]


def same_maps(words, thresholds=TABLE):
    return [LaneMaps(pad_codes(words), thresholds)] * 4


def check_regions(words, beats_per_line, lines, expected):
    beats, _ = run_swaths([(same_maps(words), beats_per_line, lines)])
    got = lane_regions(beats)
    assert got == expected, "beat %d differs" % next(
        index for index, (a, b) in enumerate(zip(got, expected)) if a != b)


def beat_regions(*pairs):
    """Beats from (region, pixels) pairs, eight pixels a beat."""
    pixels = []
    for region, count in pairs:
        pixels += [region] * count
    return [tuple(pixels[start:start + 8]) for start in range(0, len(pixels), 8)]


# code format

def test_code_fields():
    assert split_code(0xA00007CF) == (2, 1, 0, 1999)
    assert run_code(5, 16) == 0x00050010
    assert end_of_line() == 0x40000000
    assert repeat(1999, True) == 0xA00007CF


def test_example_first_lines():
    runs = first_runs(EXAMPLE, 12)
    line = [Run(5, 16), Run(7, 32), Run(5, 16), Run(9, 64, True)]
    assert runs == line * 3


def test_example_die_of_2000_lines():
    runs = first_runs(EXAMPLE, 4 * 2000 + 4)
    assert runs[4 * 1999:4 * 2000] == [Run(5, 16), Run(7, 32), Run(5, 16), Run(9, 64, True)]
    # the next die starts again at address 0
    assert runs[4 * 2000] == Run(5, 16)


def test_example_beats_and_thresholds():
    beats, results = run_swaths([(same_maps(EXAMPLE), 16, 2)])
    line = beat_regions((5, 16), (7, 32), (5, 16), (9, 64))
    assert lane_regions(beats) == line * 2
    assert beats[0].lanes[0].thresholds == [threshold_record(5, 0xFFF - 5)] * 8
    assert beats[15].lanes[3].thresholds == [(0xFFF - 9) << 12 | 9] * 8
    assert results[0].flags == [0, 0, 0, 0]


# opcodes

def test_repeat_of_repeat_plays_the_same_line():
    line_a = [run_code(1, 16), run_code(2, 48)]
    line_b = [run_code(3, 64)]
    words = line_a + [end_of_line(), repeat(1), repeat(2)] + line_b + [end_of_line(True)]
    runs = first_runs(words, 10)
    a = [Run(1, 16), Run(2, 48, True)]
    assert runs == a * 4 + [Run(3, 64, True)] + [Run(1, 16)]


def test_repeat_zero_plays_no_more():
    words = [run_code(1, 64), end_of_line(), repeat(0), run_code(2, 64), end_of_line(True)]
    assert first_runs(words, 3) == [Run(1, 64, True), Run(2, 64, True), Run(1, 64, True)]


def test_die_end_on_repeat_returns_to_address_0():
    words = [run_code(1, 64), end_of_line(), repeat(2, True), run_code(9, 64), end_of_line()]
    assert first_runs(words, 4) == [Run(1, 64, True)] * 4


def test_die_end_on_end_of_line_returns_to_address_0():
    words = [run_code(1, 32), run_code(2, 32), end_of_line(True), run_code(9, 64), end_of_line()]
    assert first_runs(words, 4) == [Run(1, 32), Run(2, 32, True), Run(1, 32), Run(2, 32, True)]


def test_address_wraps_without_die_end():
    words = []
    for line in range(253):
        words += [run_code(line, 64), end_of_line()]
    words += [run_code(200, 32), run_code(201, 32), end_of_line()]
    words += [run_code(202, 64), end_of_line(), repeat(1)]
    assert len(words) == 512
    runs = first_runs(words, 259)
    assert runs[253:259] == [Run(200, 32), Run(201, 32, True), Run(202, 64, True),
                             Run(202, 64, True), Run(0, 64, True), Run(1, 64, True)]


def test_ignored_fields():
    reserved = 0x1F << 24
    words = [run_code(7, 64) | reserved, end_of_line() | 0x00FFFFFF | reserved,
             repeat(1, True) | 0x00AB0000 | reserved]
    assert first_runs(words, 3) == [Run(7, 64, True)] * 3


# code errors

@pytest.mark.parametrize("words, kind, address, runs", [
    ([run_code(1, 64), end_of_line(), unused_code(5)], "opcode 3", 2, [Run(1, 64, True)]),
    ([run_code(1, 64), end_of_line(), run_code(2, 15)], "short run", 2, [Run(1, 64, True)]),
    ([run_code(1, 64), end_of_line(), end_of_line()], "end of line without run", 2, [Run(1, 64, True)]),
    ([run_code(1, 64), end_of_line(), repeat(1), end_of_line()], "end of line without run", 3,
     [Run(1, 64, True)] * 2),
    ([repeat(1)], "repeat without line", 0, []),
    ([run_code(1, 32), run_code(2, 32), repeat(1)], "repeat without line", 2, [Run(1, 32), Run(2, 32)]),
    ([run_code(1, 64), end_of_line(True), repeat(1)], None, None, None),
])
def test_code_errors(words, kind, address, runs):
    items = list(itertools.islice(decode_runs(pad_codes(words)), 10))
    errors = [item for item in items if isinstance(item, CodeError)]
    if kind is None:
        assert errors == []
        return
    assert errors == [CodeError(kind, address)]
    assert items[:-1] == runs


def test_code_error_after_a_run_drops_its_line_end():
    beats, results = run_swaths([(same_maps([run_code(1, 32), run_code(2, 32), unused_code()]), 8, 2)])
    assert results[0].flags == [MARKER | CODE] * 4
    assert lane_regions(beats)[:7] == beat_regions((1, 32), (2, 24))
    assert lane_regions(beats)[7:] == [None] * 9


def test_code_error_gives_underrun_and_unmapped_rest():
    words = [run_code(1, 64), end_of_line(), run_code(2, 16), unused_code()]
    beats, results = run_swaths([(same_maps(words), 8, 3)])
    assert results[0].flags == [UNDERRUN | CODE] * 4
    assert lane_regions(beats) == beat_regions((1, 64), (2, 16)) + [None] * 14


def test_code_error_beyond_the_lookahead_is_not_flagged():
    words = []
    for line in range(60):
        words += [run_code(line, 64), end_of_line()]
    words += [unused_code()]
    _, results = run_swaths([(same_maps(words), 8, 2)])
    assert results[0].flags == [0] * 4
    assert results[0].either == [0] * 4


def test_code_error_within_the_lookahead_is_left_open():
    words = [run_code(1, 64), end_of_line(), run_code(2, 64), end_of_line(), unused_code()]
    _, results = run_swaths([(same_maps(words), 8, 1)])
    assert results[0].flags == [0] * 4
    assert results[0].either == [CODE] * 4


# markers and swaths

def test_map_line_longer_than_stream_line():
    beats, results = run_swaths([(same_maps([run_code(3, 128), end_of_line(True)]), 8, 2)])
    assert results[0].flags == [MARKER] * 4
    assert lane_regions(beats) == [(3,) * 8] * 7 + [None] * 9


def test_map_line_shorter_than_stream_line():
    beats, results = run_swaths([(same_maps([run_code(3, 64), end_of_line(True)]), 9, 1)])
    assert results[0].flags == [MARKER] * 4
    assert lane_regions(beats) == [(3,) * 8] * 7 + [None] * 2


def test_line_end_run_ending_inside_a_beat():
    words = [run_code(3, 16), run_code(4, 16), run_code(5, 36), end_of_line(True)]
    beats, results = run_swaths([(same_maps(words), 9, 1)])
    assert results[0].flags == [MARKER] * 4
    assert lane_regions(beats)[8] is None


def test_missed_swath_is_unmapped_and_flags_missed_only():
    maps = same_maps([run_code(1, 64), end_of_line(True)])
    beats, results = run_swaths([(maps, 8, 1), (None, 8, 2), (maps, 8, 1)])
    assert [result.flags for result in results] == [[0] * 4, [MISSED] * 4, [0] * 4]
    assert lane_regions(beats)[8:24] == [None] * 16
    assert all(beat.lanes[2].thresholds == [0] * 8 for beat in beats[8:24])
    assert lane_regions(beats)[24:] == [(1,) * 8] * 8


def test_beat_between_swaths_is_unmapped_and_sets_marker():
    maps = same_maps([run_code(1, 64), end_of_line(True)])
    engine = EngineModel([maps, maps])
    for beat in swath_beats(8, 1):
        engine.beat(beat)
    engine.beat(BeatIn())
    assert engine.beats[-1].lanes[0].mapped is False
    for beat in swath_beats(8, 1):
        engine.beat(beat)
    results = engine.finish()
    assert results[0].flags == [MARKER] * 4
    assert results[1].flags == [0] * 4


def test_swath_start_inside_a_swath_starts_a_missed_swath():
    maps = same_maps([run_code(1, 64), end_of_line(True)])
    engine = EngineModel([maps, maps])
    beats = swath_beats(8, 2)
    for beat in beats[:5]:
        engine.beat(beat)
    for beat in swath_beats(8, 1):
        engine.beat(beat)
    results = engine.finish()
    assert results[0].flags == [0] * 4
    assert results[1].flags == [MARKER | MISSED] * 4
    assert all(not beat.lanes[1].mapped for beat in engine.beats[5:])


def test_regions_0_and_255_and_full_thresholds():
    table = [threshold_record(0xFFF, 0xFFF, 0xFF)] * 256
    beats, _ = run_swaths([(same_maps([run_code(0, 32), run_code(255, 32), end_of_line(True)], table), 8, 1)])
    assert beats[0].lanes[0].regions == [0] * 8
    assert beats[0].lanes[0].mapped
    assert beats[7].lanes[1].regions == [255] * 8
    assert beats[7].lanes[1].thresholds == [0xFFFFFF] * 8


def test_long_runs():
    words = [run_code(1, 0xFFFF), run_code(2, 17), end_of_line(True)]
    beats, results = run_swaths([(same_maps(words), 8194, 1)])
    assert results[0].flags == [0] * 4
    assert beats[8190].lanes[0].regions == [1] * 8
    assert beats[8191].lanes[0].regions == [1] * 7 + [2]
    assert beats[8193].lanes[0].regions == [2] * 8


# the model against a wrong expectation

def test_wrong_expectation_is_caught():
    wrong = beat_regions((5, 16), (7, 32), (5, 16), (9, 64))
    wrong[3] = (7,) * 7 + (5,)
    with pytest.raises(AssertionError, match="beat 3 differs"):
        check_regions(EXAMPLE, 16, 1, wrong)
    check_regions(EXAMPLE, 16, 1, beat_regions((5, 16), (7, 32), (5, 16), (9, 64)))
