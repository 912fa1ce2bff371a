import pytest

from model.cae_model import Sequencer


def started(sequencer, tag, fill_cycle=100, start_cycle=200):
    """Commit, fill and start the first swath after a reset."""
    assert sequencer.commit(tag) == "taken"
    sequencer.fill_complete(fill_cycle)
    assert sequencer.ready
    return sequencer.swath_start(start_cycle)


def test_first_commit_sets_the_swath_number():
    sequencer = Sequencer()
    start = started(sequencer, 0x1234)
    assert (start.number, start.maps, start.missed, start.decided) == (0x1234, 0x1234, False, True)
    assert sequencer.next_number == 0x1235
    assert not sequencer.ready
    assert sequencer.swath_count == 1


def test_swath_numbers_wrap():
    sequencer = Sequencer()
    started(sequencer, 0xFFFF)
    assert sequencer.commit(0x0000) == "taken"
    sequencer.fill_complete(300)
    sequencer.swath_end(1000)
    start = sequencer.swath_start(1100)
    assert (start.number, start.maps, start.missed) == (0x0000, 0x0000, False)


def test_commit_waits_for_free_shadow_and_a_third_overruns():
    sequencer = Sequencer()
    assert sequencer.commit(1) == "taken"
    assert sequencer.commit(2) == "pending"
    assert sequencer.commit_pending
    assert sequencer.commit(3) == "overrun"
    assert sequencer.overrun
    sequencer.fill_complete(100)
    # the swap frees the shadow banks, so the pending commit is taken
    assert not sequencer.commit_pending
    assert sequencer.fill_busy
    assert sequencer.swath_start(200).maps == 1
    sequencer.fill_complete(300)
    sequencer.swath_end(1000)
    assert sequencer.swath_start(1100).maps == 2


def test_fill_complete_within_8_cycles_of_the_end_is_swapped():
    sequencer = Sequencer()
    started(sequencer, 10)
    assert sequencer.commit(11) == "taken"
    sequencer.swath_end(1000)
    sequencer.fill_complete(1008)
    start = sequencer.swath_start(1065)
    assert (start.maps, start.missed, start.decided) == (11, False, True)


def test_fill_complete_40_cycles_after_the_end_is_passed():
    sequencer = Sequencer()
    started(sequencer, 10)
    assert sequencer.commit(11) == "taken"
    assert sequencer.commit(12) == "pending"
    sequencer.swath_end(1000)
    sequencer.fill_complete(1040)
    start = sequencer.swath_start(1065)
    assert (start.number, start.maps, start.missed) == (11, None, True)
    # the passed fill has drained, so the pending commit starts a fill
    assert not sequencer.commit_pending
    sequencer.fill_complete(2000)
    sequencer.swath_end(3000)
    start = sequencer.swath_start(3065)
    assert (start.number, start.maps, start.missed) == (12, 12, False)


def test_passed_fill_still_running_frees_the_shadow_when_it_drains():
    sequencer = Sequencer()
    started(sequencer, 10)
    assert sequencer.commit(11) == "taken"
    sequencer.swath_end(1000)
    assert sequencer.swath_start(1065).missed
    assert sequencer.commit(12) == "pending"
    sequencer.fill_complete(1500)
    assert not sequencer.commit_pending


def test_fill_between_8_and_40_cycles_is_undecided():
    sequencer = Sequencer()
    started(sequencer, 10)
    sequencer.commit(11)
    sequencer.swath_end(1000)
    sequencer.fill_complete(1020)
    start = sequencer.swath_start(1065)
    assert not start.decided
    assert start.maps == 11

    sequencer = Sequencer(undecided_policy="no swap")
    started(sequencer, 10)
    sequencer.commit(11)
    sequencer.swath_end(1000)
    sequencer.fill_complete(1020)
    assert sequencer.swath_start(1065).missed


def test_fill_with_a_later_tag_waits_for_its_swath():
    sequencer = Sequencer()
    started(sequencer, 10)
    assert sequencer.commit(12) == "taken"
    sequencer.fill_complete(300)
    sequencer.swath_end(1000)
    start = sequencer.swath_start(1100)
    assert (start.number, start.missed) == (11, True)
    sequencer.swath_end(2000)
    start = sequencer.swath_start(2100)
    assert (start.number, start.maps, start.missed) == (12, 12, False)


def test_first_swath_before_ready_is_missed():
    sequencer = Sequencer()
    assert sequencer.commit(5) == "taken"
    start = sequencer.swath_start(50)
    assert (start.number, start.missed) == (5, True)


def test_first_swath_soon_after_the_fill_is_undecided():
    sequencer = Sequencer()
    assert sequencer.commit(5) == "taken"
    sequencer.fill_complete(100)
    assert not sequencer.swath_start(120).decided


def test_front_end_gap_is_checked():
    sequencer = Sequencer()
    started(sequencer, 1)
    sequencer.swath_end(1000)
    with pytest.raises(ValueError):
        sequencer.swath_start(1064)


def test_core_reset_keeps_a_pending_commit_and_takes_it_after():
    sequencer = Sequencer()
    started(sequencer, 1)
    sequencer.commit(2)
    sequencer.commit(3)
    assert sequencer.commit_pending
    sequencer.core_reset()
    assert sequencer.core_reset_flag
    # the pending commit is taken after the reset and sets the swath number
    assert not sequencer.commit_pending
    assert sequencer.next_number == 3
    assert sequencer.swath_count == 0
    sequencer.fill_complete(100)
    assert sequencer.swath_start(200).maps == 3


def test_ring_reset_withdraws_a_pending_commit():
    sequencer = Sequencer()
    sequencer.commit(1)
    sequencer.commit(2)
    sequencer.ring_reset()
    assert not sequencer.commit_pending
    sequencer.fill_complete(100)
    sequencer.swath_start(200)
    sequencer.swath_end(1000)
    assert sequencer.swath_start(1100).missed


def test_commit_of_a_tag_that_has_gone_by_is_passed():
    sequencer = Sequencer()
    started(sequencer, 10)
    assert sequencer.commit(9) == "taken"
    assert sequencer.commit(11) == "pending"
    assert sequencer.fill_busy
    # the passed fill still runs to its end, then frees the shadow banks
    sequencer.fill_complete(300)
    assert not sequencer.commit_pending
    sequencer.fill_complete(400)
    sequencer.swath_end(1000)
    start = sequencer.swath_start(1100)
    assert (start.number, start.maps, start.missed) == (11, 11, False)


@pytest.mark.parametrize("next_tag, tag, passed", [
    (0x0001, 0xFFFF, True),
    (0xFFFF, 0x0001, False),
    (0x0010, 0x800F, False),
    (0x0010, 0x8010, True),
])
def test_serial_order_of_tags(next_tag, tag, passed):
    sequencer = Sequencer()
    started(sequencer, (next_tag - 1) & 0xFFFF)
    assert sequencer.next_number == next_tag
    sequencer.commit(tag)
    assert sequencer.shadow.passed is passed
