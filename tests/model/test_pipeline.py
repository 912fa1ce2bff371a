import pytest

from model import depth
from model.cae_model import (CODE, UNDERRUN, end_of_line, pad_codes, repeat, run_code, run_swaths,
                             throughput_guaranteed, LaneMaps)
from model.pipeline import Assumptions, LanePipeline, SwathTiming, prime_cycles, run_lane

SHORT_LINE = [run_code(1, 16), run_code(2, 16), run_code(3, 16), run_code(4, 16)]


def read_cycles(words, cycles, assumptions=Assumptions(depth=48)):
    """Addresses decoded in each cycle after a swap, None for a bubble."""
    lane = LanePipeline(assumptions)
    lane.swap(pad_codes(words))
    seen = []
    for _ in range(cycles):
        decoded = lane.pipe[0][1] if lane.pipe and lane.pipe[0][0] == lane.cycle_number else None
        seen.append(decoded)
        lane.cycle()
    return seen


def test_prime_time():
    codes = pad_codes(SHORT_LINE + [end_of_line(True)])
    assert prime_cycles(codes, Assumptions()) == 5
    assert prime_cycles(codes, Assumptions(swap_read_delay=1)) == 6
    assert prime_cycles(codes, Assumptions(fifo_bypass=True)) == 4


def test_first_pass_takes_seven_code_cycles():
    words = SHORT_LINE + [end_of_line(), repeat(1), end_of_line(True)]
    seen = read_cycles(words, 20)
    # two cycles to the first code, then runs, end of line, repeat and the bubble
    assert seen[:16] == [None, None, 0, 1, 2, 3, 4, 5, None, 0, 1, 2, 3, 4, None, 6]


def test_die_end_costs_one_bubble():
    seen = read_cycles(SHORT_LINE + [end_of_line(True)], 14)
    assert seen[2:14] == [0, 1, 2, 3, 4, None, 0, 1, 2, 3, 4, None]


def test_repeat_of_repeat_reads_each_repeat_once():
    words = SHORT_LINE + [end_of_line(), repeat(1), repeat(1, True)]
    seen = read_cycles(words, 28)
    assert seen[2:] == [0, 1, 2, 3, 4, 5, None, 0, 1, 2, 3, 4, None, 6, None, 0, 1, 2, 3, 4, None,
                        0, 1, 2, 3, 4]


def test_reads_stop_when_the_fifo_is_full():
    lane = LanePipeline(Assumptions(depth=16))
    lane.swap(pad_codes(SHORT_LINE + [end_of_line(True)]))
    for _ in range(200):
        lane.cycle()
        assert len(lane.fifo) + (lane.held is not None) + len(lane.pipe) <= 16
    # with nothing taken, the FIFO ends full but for the held run
    assert (len(lane.fifo), lane.held is not None, len(lane.pipe)) == (15, True, 0)


@pytest.mark.parametrize("stream", [stream for stream in depth.streams() if stream.guaranteed],
                         ids=lambda stream: stream.name)
def test_cycle_model_decodes_as_the_reference_model(stream):
    codes = stream.codes
    maps = [LaneMaps(codes, [0] * 256)] * 4
    beats, results = run_swaths([(maps, 8, 3), (maps, 8, 60)])
    for size in (16, 48):
        lane = run_lane([(codes, 8, 3), (codes, 8, 60)], Assumptions(depth=size))
        assert lane.flags == [result.flags[0] for result in results]
        assert [(beat.mapped, beat.regions) for beat in lane.beats] == \
            [(beat.lanes[0].mapped, beat.lanes[0].regions) for beat in beats]


def test_repeat_zero_chain_starves_every_depth():
    stream = next(stream for stream in depth.streams() if stream.name == "repeat_chain_zero")
    assert not throughput_guaranteed(stream.words)
    for size in (16, 48):
        stalled, _ = depth.check_depth(stream, size, SwathTiming(), Assumptions())
        assert stalled


def test_depth_command_fails_on_a_stalling_assumption(capsys):
    # Three reads in flight make a first pass cost nine cycles against eight beats.
    assert depth.main(["--range", "16", "16", "--speculative-reads", "3"]) == 1
    assert "DEPTH CHECK FAIL" in capsys.readouterr().out


def test_depth_command_passes_at_16():
    assert depth.main(["--range", "16", "16"]) == 0


def test_code_error_stops_the_cycle_model():
    words = SHORT_LINE + [end_of_line(), run_code(5, 15)]
    lane = run_lane([(pad_codes(words), 8, 3)], Assumptions(depth=16))
    assert lane.flags == [UNDERRUN | CODE]
    assert [beat.mapped for beat in lane.beats] == [True] * 8 + [False] * 16


def test_code_error_read_in_the_prime_is_flagged_from_the_swath_start():
    codes = pad_codes([repeat(1)])
    lane = run_lane([(codes, 8, 1), (codes, 8, 1)], Assumptions(depth=16))
    assert lane.flags == [UNDERRUN | CODE, UNDERRUN | CODE]
