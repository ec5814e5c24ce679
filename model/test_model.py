# =============================================================================
# test_model.py : self-checks of the reference model rules
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vfi_model as vfi
from vfi_model import PREV, NEXT, Slot, EMPTY_SLOT

# -----------------------------------------------------------------------------
# Slot and word builders
# -----------------------------------------------------------------------------

def prev_slot(vx, vy, err):
    return Slot(1, 0, vx, vy, err)


def next_slot(vx, vy, err):
    return Slot(0, 1, vx, vy, err)


def both_slot(vx, vy, err):
    return Slot(1, 1, vx, vy, err)


def field_words(count, phase, vx=0, vy=0, err=10, first_phase=None):
    words = [vfi.pack_stream_word(vx, vy, err, 0, 0) for _ in range(count)]
    words[0] = vfi.pack_stream_word(vx, vy, err, phase if first_phase is None else first_phase, 1)
    return words


SMALL = [vfi.SettingsEntry(0, 0, 8, 8, 16)]

# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

def test_stream_word_round_trip():
    for vx, vy in ((1023, 511), (-1024, -512), (-1, 0), (0, -1)):
        word = vfi.pack_stream_word(vx, vy, 200, 3, 1)
        assert vfi.unpack_stream_word(word) == (vx, vy, 200, 3, 1)


def test_pf_word_layout():
    slot0 = both_slot(-1024, 511, 7)
    slot1 = prev_slot(1023, -512, 255)
    word = vfi.pack_pf_word(slot0, slot1)
    assert word >> 62 == 0
    assert vfi.unpack_pf_word(word) == (slot0, slot1)
    assert vfi.pack_pf_word(EMPTY_SLOT, EMPTY_SLOT) == 0


def test_empty_winner_word():
    assert vfi.pack_output(vfi.EMPTY_WINNER, vfi.LABEL_NORMAL, 0) == 0x000007F8
    assert vfi.pack_winner(next_slot(-1, -1, 0)) == 0xFFFFF802

# -----------------------------------------------------------------------------
# Update rules
# -----------------------------------------------------------------------------

def test_step1_merges_into_slot0():
    slot0, slot1 = vfi.apply_update(prev_slot(5, 5, 10), prev_slot(9, 9, 30), next_slot(5, 5, 3))
    assert slot0 == both_slot(5, 5, 3)
    assert slot1 == prev_slot(9, 9, 30)


def test_step1_keeps_lower_err():
    slot0, _ = vfi.apply_update(prev_slot(5, 5, 10), EMPTY_SLOT, next_slot(5, 5, 40))
    assert slot0 == both_slot(5, 5, 10)


def test_step2_merges_into_slot1_and_swaps():
    slot0, slot1 = vfi.apply_update(prev_slot(1, 1, 10), prev_slot(2, 2, 30), next_slot(2, 2, 5))
    assert slot0 == both_slot(2, 2, 5)
    assert slot1 == prev_slot(1, 1, 10)


def test_step2_equal_err_does_not_swap():
    slot0, slot1 = vfi.apply_update(prev_slot(1, 1, 10), prev_slot(2, 2, 30), next_slot(2, 2, 10))
    assert slot0 == prev_slot(1, 1, 10)
    assert slot1 == both_slot(2, 2, 10)


def test_step3_fills_empty_word():
    slot0, slot1 = vfi.apply_update(EMPTY_SLOT, EMPTY_SLOT, next_slot(3, -3, 90))
    assert (slot0, slot1) == (next_slot(3, -3, 90), EMPTY_SLOT)


def test_step4_inserts_ahead_and_drops_slot1():
    slot0, slot1 = vfi.apply_update(prev_slot(1, 1, 10), prev_slot(2, 2, 30), next_slot(7, 7, 9))
    assert (slot0, slot1) == (next_slot(7, 7, 9), prev_slot(1, 1, 10))


def test_step5_fills_slot1_on_equal_err():
    slot0, slot1 = vfi.apply_update(prev_slot(1, 1, 10), EMPTY_SLOT, next_slot(7, 7, 10))
    assert (slot0, slot1) == (prev_slot(1, 1, 10), next_slot(7, 7, 10))


def test_step5_replaces_worse_slot1():
    slot0, slot1 = vfi.apply_update(prev_slot(1, 1, 10), prev_slot(2, 2, 30), next_slot(7, 7, 29))
    assert (slot0, slot1) == (prev_slot(1, 1, 10), next_slot(7, 7, 29))


def test_step6_drops_on_equal_err():
    slot0, slot1 = vfi.apply_update(prev_slot(1, 1, 10), prev_slot(2, 2, 30), next_slot(7, 7, 30))
    assert (slot0, slot1) == (prev_slot(1, 1, 10), prev_slot(2, 2, 30))

# -----------------------------------------------------------------------------
# Projection
# -----------------------------------------------------------------------------

def test_vertical_clamp():
    assert vfi.landing_point(PREV, 0, 0, 0, 145, 3) == (0, 432)
    assert vfi.landing_point(PREV, 0, 0, 0, 144, 3) == (0, 432)
    assert vfi.landing_point(NEXT, 0, 5, 0, -512, 1) == (0, 640 + 432)
    assert vfi.landing_point(NEXT, 0, 5, 0, 511, 2) == (0, 640 - 288)


def test_clamp_keeps_received_vy_in_slot():
    field = vfi.Field(1, vfi.FieldSettings(8, 8, 16), 0, 0)
    word = vfi.unpack_stream_word(vfi.pack_stream_word(0, 511, 3, 1, 1))
    field.updates.append((PREV, 9, word))
    grid = vfi.project_field(field)
    assert grid[2][1][0] == prev_slot(0, 511, 3)


def test_footprint_alignment():
    assert vfi.footprint(PREV, 2, 2, 0, 0, 1, 8, 8) == [(2, 2)]
    assert vfi.footprint(PREV, 2, 2, 1, 0, 1, 8, 8) == [(2, 2), (3, 2)]
    assert vfi.footprint(NEXT, 2, 2, 1, 1, 1, 8, 8) == [(1, 1), (2, 1), (1, 2), (2, 2)]


def test_footprint_masked_to_field():
    assert vfi.footprint(PREV, 7, 7, 1, 1, 1, 8, 8) == [(7, 7)]
    assert vfi.footprint(NEXT, 0, 0, 1, 1, 1, 8, 8) == [(0, 0)]
    assert vfi.footprint(PREV, 0, 0, 1023, 0, 3, 8, 8) == []

# -----------------------------------------------------------------------------
# Voting
# -----------------------------------------------------------------------------

def test_score():
    voter_list = [prev_slot(0, 0, 0), next_slot(3, 0, 56)]
    assert vfi.score(prev_slot(1, 1, 0), voter_list, 16) == 256 * 14 + 200 * 13


def test_tie_goes_to_lower_err():
    candidate_list = [prev_slot(0, 0, 20), next_slot(0, 0, 10)] + [None] * 8
    winner, index = vfi.pick_winner(candidate_list, [both_slot(0, 0, 0)], 16)
    assert (winner, index) == (next_slot(0, 0, 10), 1)


def test_tie_goes_to_lower_index():
    candidate_list = [prev_slot(0, 0, 10), next_slot(0, 0, 10)] + [None] * 8
    winner, index = vfi.pick_winner(candidate_list, [both_slot(0, 0, 0)], 16)
    assert (winner, index) == (prev_slot(0, 0, 10), 0)


def test_zero_threshold_ties_every_candidate():
    candidate_list = [prev_slot(0, 0, 9), EMPTY_SLOT, None, next_slot(40, 0, 9)] + [None] * 6
    winner, index = vfi.pick_winner(candidate_list, [both_slot(0, 0, 0)], 0)
    assert index == 0


def test_no_valid_candidate_gives_empty_winner():
    winner, index = vfi.pick_winner([EMPTY_SLOT, EMPTY_SLOT] + [None] * 8, [], 16)
    assert winner == vfi.EMPTY_WINNER and index is None


def test_neighbour_outside_field_is_absent():
    grid = [[(prev_slot(0, 0, 1), EMPTY_SLOT)] * 8 for _ in range(8)]
    previous = vfi.pass_zero(grid)
    candidate_list = vfi.candidates(grid, previous, 0, 0)
    assert candidate_list[2:6] == [None, None, None, None]
    assert len(vfi.voters(previous, 0, 0)) == 4

# -----------------------------------------------------------------------------
# Labels
# -----------------------------------------------------------------------------

def test_label_both_sources_is_normal():
    assert vfi.label_of(both_slot(0, 0, 5), [], 16) == vfi.LABEL_NORMAL


def test_label_other_source_within_threshold():
    winner = prev_slot(0, 0, 5)
    assert vfi.label_of(winner, [winner, next_slot(10, 5, 9)], 16) == vfi.LABEL_NORMAL
    assert vfi.label_of(winner, [winner, next_slot(10, 6, 9)], 16) == vfi.LABEL_COVERED


def test_label_uncovered():
    winner = next_slot(0, 0, 5)
    assert vfi.label_of(winner, [winner, prev_slot(99, 0, 0), None], 16) == vfi.LABEL_UNCOVERED


def test_label_empty_winner_is_normal():
    assert vfi.label_of(vfi.EMPTY_WINNER, [None] * 10, 16) == vfi.LABEL_NORMAL

# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def test_good_field():
    fields, counters = vfi.split_fields(field_words(64, 2), field_words(64, 2), SMALL)
    assert len(fields) == 1 and fields[0].complete and not fields[0].ended_early
    assert [update[:2] for update in fields[0].updates[:4]] == [(PREV, 0), (NEXT, 0), (PREV, 1), (NEXT, 1)]
    assert counters.registers() == (0, 0, 0, 0)


def test_realignment_keeps_stream_ahead():
    prev_words = field_words(64, 1, vx=4) + field_words(64, 2, vx=8)
    next_words = field_words(64, 2, vx=8)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert len(fields) == 1
    assert (fields[0].phase, fields[0].prev_first, fields[0].next_first) == (2, 64, 0)
    assert counters.phase_errors == 1


def test_realignment_wraps_from_three_to_one():
    prev_words = field_words(64, 1)
    next_words = field_words(64, 3) + field_words(64, 1)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert (fields[0].prev_first, fields[0].next_first) == (0, 64)
    assert counters.phase_errors == 1


def test_phase_zero_is_flag_error():
    prev_words = field_words(64, 1, first_phase=0) + field_words(64, 2)
    next_words = field_words(64, 2)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert (fields[0].prev_first, fields[0].next_first) == (64, 0)
    assert (counters.flag_errors, counters.phase_errors) == (1, 0)


def test_short_field_keeps_first_word():
    prev_words = field_words(20, 1) + field_words(64, 2)
    next_words = field_words(64, 1) + field_words(64, 2)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert len(fields) == 2 and fields[0].ended_early
    assert len(fields[0].updates) == 40
    assert (fields[1].prev_first, fields[1].next_first) == (20, 64)
    assert counters.count_errors == 1


def test_long_field_counts_each_run():
    prev_words = field_words(64, 1) + field_words(3, 0)[1:] + field_words(64, 2)
    next_words = field_words(64, 1) + field_words(5, 0)[1:] + field_words(64, 2)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert len(fields) == 2
    assert counters.count_errors == 2


def test_words_before_first_field_drop_silently():
    prev_words = field_words(9, 0)[1:] + field_words(64, 3)
    next_words = field_words(64, 3)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert fields[0].prev_first == 8
    assert counters.registers() == (0, 0, 0, 0)


def test_error_counts_saturate():
    flags = [vfi.pack_stream_word(0, 0, 10, 0, 1)] * 300
    phases = [vfi.pack_stream_word(0, 0, 10, 1, 1)] * 256
    prev_words = flags + phases + field_words(64, 2)
    next_words = field_words(64, 2)
    fields, counters = vfi.split_fields(prev_words, next_words, SMALL)
    assert len(fields) == 1 and fields[0].complete
    assert (counters.phase_errors, counters.flag_errors) == (256, 300)
    assert counters.registers() == (0, 255, 255, 0)


def test_register_limits():
    counters = vfi.Counters()
    counters.count_errors = 254
    counters.phase_errors = 255
    counters.flag_errors = 1000
    counters.fields_sent = (1 << 16) + 3
    assert counters.registers() == (254, 255, 255, 3)


def test_ended_field_is_sent_whole():
    result = vfi.run_segment(field_words(20, 1) + field_words(1, 2), field_words(64, 1), SMALL)
    assert len(result.words) == 64
    assert result.words[0] & 1 and not any(word & 1 for word in result.words[1:])

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

def test_settings_clamped():
    assert vfi.clamp_settings(4, 200, 70) == (8, 135, 6)
    assert vfi.clamp_settings(241, 7, 63) == (240, 8, 63)


def test_settings_apply_from_next_field_start():
    schedule = [vfi.SettingsEntry(0, 0, 8, 8, 16), vfi.SettingsEntry(64, 64, 8, 8, 5)]
    fields, _ = vfi.split_fields(field_words(64, 1) + field_words(64, 2),
                                 field_words(64, 1) + field_words(64, 2), schedule)
    assert [field.settings.threshold for field in fields] == [16, 5]


def test_reset_settings_without_entry():
    assert vfi.settings_for_field([], 0, 0) == (240, 135, 16)


if __name__ == "__main__":
    names = sorted(name for name in globals() if name.startswith("test_"))
    failed = 0
    for name in names:
        try:
            globals()[name]()
        except AssertionError:
            failed += 1
            print("FAILED " + name)
    print("%d passed, %d failed" % (len(names) - failed, failed))
    sys.exit(1 if failed else 0)
