import filecmp
import os

import pytest

from model import cases
from model.cae_model import end_of_line, run_code, unused_code

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
COMMITTED = os.path.join(ROOT, "tests", "cases")


def test_committed_cases_are_current(tmp_path):
    cases.main(["--out", str(tmp_path)])
    made = sorted(name for name in os.listdir(tmp_path) if name.endswith(".hex"))
    kept = sorted(name for name in os.listdir(COMMITTED) if name.endswith(".hex"))
    assert made == kept
    for name in made:
        assert filecmp.cmp(os.path.join(tmp_path, name), os.path.join(COMMITTED, name), shallow=False), name


def test_every_file_names_its_generator():
    for name in os.listdir(COMMITTED):
        if name.endswith(".hex"):
            with open(os.path.join(COMMITTED, name)) as handle:
                assert handle.readline() == cases.HEADER


def test_case_sizes():
    total = 0
    for name in os.listdir(COMMITTED):
        total += os.path.getsize(os.path.join(COMMITTED, name))
    assert total < 2_000_000


def test_line_counts_match_the_format():
    for make in cases.ALL_CASES:
        case = make()
        with open(os.path.join(COMMITTED, case.name + ".maps.hex")) as handle:
            assert len(handle.readlines()) == 1 + 3072 * len(case.swaths)
        with open(os.path.join(COMMITTED, case.name + ".swaths.hex")) as handle:
            assert len(handle.readlines()) == 1 + 4 * len(case.swaths)
        beats = sum(beats_per_line * lines for _, beats_per_line, lines, _ in case.swaths)
        with open(os.path.join(COMMITTED, case.name + ".expect.hex")) as handle:
            lines = handle.readlines()
        assert len(lines) == 1 + 4 * beats
        assert all(len(line) == 19 for line in lines[1:])


def test_case_with_a_depth_dependent_flag_is_refused():
    # The code error lies a few runs past the swath's end, where a deep FIFO
    # may read it and a shallow one may not.
    case = cases.Case("open_flag", "", 1)
    words = [run_code(1, 64), end_of_line()] * 3 + [unused_code()]
    maps = [cases.lane(words, cases.table(1))] * 4
    case.add(maps, 8, 1)
    with pytest.raises(AssertionError, match="depends on the depth"):
        cases.expect(case)
