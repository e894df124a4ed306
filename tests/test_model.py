# ---------------------------------------------------------------------------
# test_model.py  Checks of the reference model and its vectors
# ---------------------------------------------------------------------------

import random
import shutil
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

MODEL_DIR = Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL_DIR))

import gen_cases  # noqa: E402
from signal_source import quantize, site_signal  # noqa: E402
from sfn_model import (  # noqa: E402
    A_TAPS, ADDR_ID, ADDR_IRQ_ENABLE, ADDR_IRQ_PENDING, ADDR_IRQ_PERSIST, ADDR_LOOP_GAIN, ADDR_SITE_ACTIVE,
    ADDR_SITE_START, BASE_CFG_CODE, BASE_RESULT,
    B_TAPS, CODE_LENGTH, PHASE_HALF, PHASE_PERIOD, SITES, WRAP_STEP, DumpRecord, Pilchuck, Site, arrival_phase, centred_offset,
    cfg_code_word, cfg_offset_word, discriminator, divide_round_away, evaluate, farrow_terms, lfsr_step, loop_filter,
    m_sequence, power_input, round_away, state_at, weights,
)

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------


def circular_correlation(first, second):
    values_first = 1.0 - 2.0 * np.asarray(first, dtype=float)
    values_second = 1.0 - 2.0 * np.asarray(second, dtype=float)
    spectrum = np.fft.fft(values_first) * np.conj(np.fft.fft(values_second))
    return set(np.rint(np.fft.ifft(spectrum).real).astype(int).tolist())


def round_half_away(value):
    magnitude = (abs(value) + Fraction(1, 2)).__floor__()
    return magnitude if value >= 0 else -magnitude


def start_one_site(block, chip, fine, shift=1, number=0):
    a_chips = m_sequence(0x1FFF, A_TAPS)
    b_chips = m_sequence(0x1FFF, B_TAPS)
    b_chips = [b_chips[(n + shift) % CODE_LENGTH] for n in range(CODE_LENGTH)]
    word = cfg_code_word(state_at(a_chips, chip), state_at(b_chips, chip), chip, fine, True)
    block.write(BASE_CFG_CODE + 8 * number, word & 0xFFFFFFFF)
    block.write(BASE_CFG_CODE + 8 * number + 4, word >> 32)
    block.write(ADDR_SITE_START, 1 << number)
    return [a ^ b for a, b in zip(a_chips, b_chips)]


# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------


def test_default_size_is_four_lanes():
    assert SITES == 16
    assert Pilchuck().read(ADDR_ID) == 0x5346_0403


@pytest.mark.parametrize("lanes", [4, 5, 8])
def test_site_bits_follow_lanes(lanes):
    block = Pilchuck(lanes)
    assert block.read(ADDR_ID) == 0x5346_0003 | lanes << 8
    block.write(ADDR_IRQ_ENABLE, 0xFFFF_FFFF)
    assert block.read(ADDR_IRQ_ENABLE) == (1 << 4 * lanes) - 1

    start_one_site(block, 8190, 0, number=4 * lanes - 1)
    if lanes < 8:
        start_one_site(block, 8190, 0, number=4 * lanes)
    block.accept(0, 0, 0, 1)
    block.accept(0, 0, 1, 0)
    assert block.read(ADDR_SITE_ACTIVE) == 0
    block.accept(0, 0, 2, 0)
    assert len(block.dumps) == 1 and block.dumps[0].site == 4 * lanes - 1


def test_lanes_outside_range_are_refused():
    for lanes in (3, 9):
        with pytest.raises(ValueError):
            Pilchuck(lanes)


# ---------------------------------------------------------------------------
# Gold codes
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("taps", [A_TAPS, B_TAPS])
def test_m_sequence_has_full_period(taps):
    state = 0x1FFF
    seen = set()
    for _ in range(CODE_LENGTH):
        seen.add(state)
        state = lfsr_step(state, taps)
    assert state == 0x1FFF
    assert len(seen) == CODE_LENGTH


def test_preferred_pair_cross_correlation_is_three_valued():
    a_chips = m_sequence(0x1FFF, A_TAPS)
    b_chips = m_sequence(0x1FFF, B_TAPS)
    assert circular_correlation(a_chips, b_chips) == {-1, -129, 127}


def test_gold_codes_of_two_sites_are_three_valued():
    assert circular_correlation(gen_cases.gold_chips(3), gen_cases.gold_chips(14)) <= {-1, -129, 127}


def test_double_step_feedback():
    generator = random.Random(1)
    for _ in range(200):
        state = int(generator.random() * 8191) + 1
        once = lfsr_step(state, A_TAPS)
        feedback = ((state >> 1) ^ (state >> 2) ^ (state >> 4) ^ (state >> 5)) & 1
        assert lfsr_step(once, A_TAPS) == feedback << 12 | (once >> 1)
        once = lfsr_step(state, B_TAPS)
        feedback = ((state >> 1) ^ (state >> 5) ^ (state >> 6) ^ (state >> 8) ^ (state >> 10) ^ (state >> 11)) & 1
        assert lfsr_step(once, B_TAPS) == feedback << 12 | (once >> 1)


# ---------------------------------------------------------------------------
# Interpolator
# ---------------------------------------------------------------------------


def test_interpolator_exact_at_node():
    generator = random.Random(2)
    for _ in range(500):
        nodes = [int(generator.random() * 4096) - 2048 for _ in range(4)]
        assert evaluate(farrow_terms(*nodes), weights(0)) == 8 * nodes[1]


def test_interpolator_follows_cubic_inputs():
    generator = random.Random(3)
    for _ in range(100):
        coefficients = [int(generator.random() * 81) - 40 for _ in range(4)]

        def cubic(position):
            return 3 * sum(coefficient * position ** power for power, coefficient in enumerate(coefficients))

        nodes = [cubic(position) for position in (-1, 0, 1, 2)]
        if max(map(abs, nodes)) > 2047:
            continue
        terms = farrow_terms(*nodes)
        for fraction in range(1024):
            value = evaluate(terms, weights(fraction))
            truth = 8 * cubic(Fraction(fraction, 1024))
            if fraction % 64 == 0:
                assert value == round_half_away(truth)
            assert abs(value - truth) <= 1


def test_term_rounding_ties_away_from_zero():
    assert [divide_round_away(value, 6) for value in (3, -3, 9, -9, 15, -15)] == [1, -1, 2, -2, 3, -3]
    assert [divide_round_away(value, 6) for value in (2, -2, 4, -4)] == [0, 0, 1, -1]
    assert [round_away(value, 4) for value in (8, -8, 7, -7, 24, -24)] == [1, -1, 0, 0, 2, -2]


def test_weights_at_extremes():
    assert weights(0) == (0, 0, 0)
    assert weights(512) == (4096, 2048, 1024)
    assert all(weight < 8192 for weight in weights(1023))


# ---------------------------------------------------------------------------
# Delay-lock arithmetic
# ---------------------------------------------------------------------------


def tap(value):
    return value * 4096


def test_power_input_rounds_and_saturates():
    assert [power_input(value) for value in (2047, 2048, -2047, -2048)] == [0, 1, 0, -1]
    assert power_input((1 << 27) - 1) == 32767
    assert power_input(-(1 << 27)) == -32768


def test_divider_truncates_toward_zero():
    assert discriminator((tap(1), 0), (tap(1), tap(1)))[2] == -682
    assert discriminator((tap(1), tap(1)), (tap(1), 0))[2] == 682
    assert discriminator((tap(3), 0), (tap(2), 0))[2] == 787


def test_divider_saturates_on_one_zero_power():
    assert discriminator((tap(5), 0), (0, 0))[2] == 2047
    assert discriminator((0, 0), (0, tap(-5)))[2] == -2047


def test_zero_power_gives_no_update():
    assert discriminator((2047, -2047), (0, 100)) == (0, 0, None)


def test_loop_filter_carry_and_saturation():
    assert loop_filter(1020 << 14, 0, -2047, 0x0000_8000) == ((1020 << 14) + 4192256 - (1 << 24), 0, 1)
    assert loop_filter(3 << 14, 0, 2047, 0x0000_8000)[2] == -1
    assert loop_filter(500 << 14, 0, 1, 0x0000_0001) == ((500 << 14), 0, 0)
    assert loop_filter(500 << 14, (1 << 23) - 100, 2047, 0xFFFF_0000)[1] == (1 << 23) - 1


def test_carry_changes_the_code_period():
    site = Site(0, chip=8190, pending_carry=1)
    assert not site.step() and site.chip == 8190
    assert site.step() and site.chip == 0
    site = Site(0, chip=8189, pending_carry=-1)
    assert site.step() and site.chip == 0
    site = Site(0, chip=8190, pending_carry=-1)
    assert site.step() and site.chip == 1


def test_loop_converges_to_known_delay():
    true_fine = 512.4
    block = Pilchuck()
    block.write(ADDR_LOOP_GAIN, 0x1000_8000)
    chips = start_one_site(block, 8190, 452)
    length = 2 + 6 * CODE_LENGTH + 2
    delay = (-8190 + true_fine / 1024) % CODE_LENGTH
    sample_i, sample_q = quantize(site_signal(chips, delay, length, 500.0, 0.9))
    for index in range(length):
        block.accept(sample_i[index], sample_q[index], index, index == 0)
    block.finish()

    assert block.read(ADDR_SITE_ACTIVE) == 1
    assert abs(block.locks[-1].fine - true_fine) <= 3
    assert all(lock.carry == 0 for lock in block.locks)


# ---------------------------------------------------------------------------
# Offset
# ---------------------------------------------------------------------------


def test_arrival_phase_is_modulo_the_code_period():
    assert arrival_phase(5, 0, 8190, 7) == 6 * 1024 + 7
    assert arrival_phase(8191 * 1000 + 8190, 0, 8190, 1023) == 1023
    assert arrival_phase(0, 8190, 0, 0) == 8190 * 1024


def test_offset_is_centred():
    assert centred_offset(PHASE_HALF, 0) == -PHASE_HALF
    assert centred_offset(PHASE_HALF - 1, 0) == PHASE_HALF - 1
    assert centred_offset(0, PHASE_HALF) == -PHASE_HALF
    assert centred_offset(0, PHASE_HALF + 1) == PHASE_HALF - 1
    assert centred_offset(10, PHASE_PERIOD - 5) == 15


def test_wrap_correction_follows_the_timestamp():
    assert WRAP_STEP == 512
    block = Pilchuck()
    times = [(1 << 48) - 2, (1 << 48) - 1, 0, 1]
    for frame, time in enumerate(times):
        block.retire(DumpRecord(frame, 0, 0, [[0, 0]] * 5, time, 8190, 0))
    assert block.wrap_correction == WRAP_STEP
    assert [record.offset for record in block.results][2:] == [
        centred_offset(arrival_phase(time + (1 << 48), 0, 8190, 0), 0) for time in times[2:]]


# ---------------------------------------------------------------------------
# Alarm persistence
# ---------------------------------------------------------------------------


def persist_record(block, number, out_of_tolerance):
    """Retire one record of a site, 8/1024 sample off, with a tolerance of 0 or 16."""
    time = 100 + len(block.results)
    arrival = arrival_phase(time, block.wrap_correction, 8190, 0)
    block.cfg_offset[number] = cfg_offset_word((arrival - 8) % PHASE_PERIOD, 0 if out_of_tolerance else 16)
    block.retire(DumpRecord(len(block.results), number, 0, [[0, 0]] * 5, time, 8190, 0))
    return block.read(ADDR_IRQ_PENDING) >> number & 1


def pending_and_clear(block, number, out_of_tolerance):
    pending = persist_record(block, number, out_of_tolerance)
    block.write(ADDR_IRQ_PENDING, 0xFFFF_FFFF)
    return pending


@pytest.mark.parametrize("persist", [0, 1, 2, 3])
def test_pending_waits_for_persist_records(persist):
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, persist)
    assert block.read(ADDR_IRQ_PERSIST) == persist
    assert [pending_and_clear(block, 6, True) for _ in range(6)] == [int(index >= persist) for index in range(6)]
    assert all(record.out_of_tolerance for record in block.results)


def test_persist_field_is_two_bits():
    block = Pilchuck()
    assert block.read(ADDR_IRQ_PERSIST) == 0
    block.write(ADDR_IRQ_PERSIST, 0x7FFF_FFFE)
    assert block.read(ADDR_IRQ_PERSIST) == 2


def test_sites_keep_their_own_counts():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 1)
    assert persist_record(block, 3, True) == 0
    assert persist_record(block, 5, True) == 0
    assert persist_record(block, 3, False) == 0
    assert persist_record(block, 5, True) == 1
    assert persist_record(block, 3, True) == 0
    assert persist_record(block, 3, True) == 1
    assert block.read(ADDR_IRQ_PENDING) == 1 << 3 | 1 << 5


def test_record_within_tolerance_clears_the_count():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 2)
    assert [pending_and_clear(block, 0, out) for out in (True, True, False, True, True, True)] == [0, 0, 0, 0, 0, 1]
    assert [record.out_of_tolerance for record in block.results] == [True, True, False, True, True, True]


def test_start_clears_the_count_of_its_site():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 1)
    assert persist_record(block, 9, True) == 0
    assert persist_record(block, 10, True) == 0
    block.write(ADDR_SITE_START, 1 << 9)
    assert persist_record(block, 9, True) == 0
    assert persist_record(block, 10, True) == 1
    assert persist_record(block, 9, True) == 1


def test_count_saturates_and_survives_a_persist_write():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 3)
    assert [pending_and_clear(block, 15, True) for _ in range(5)] == [0, 0, 0, 1, 1]
    block.write(ADDR_IRQ_PERSIST, 2)
    assert pending_and_clear(block, 15, True) == 1
    block.write(ADDR_IRQ_PERSIST, 3)
    assert pending_and_clear(block, 15, True) == 1
    assert pending_and_clear(block, 15, False) == 0
    block.write(ADDR_IRQ_PERSIST, 1)
    assert [pending_and_clear(block, 15, True) for _ in range(2)] == [0, 1]


def test_pending_clear_keeps_the_count():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 1)
    assert persist_record(block, 4, True) == 0
    block.write(ADDR_IRQ_PENDING, 1 << 4)
    block.write(ADDR_IRQ_ENABLE, 1 << 4)
    assert persist_record(block, 4, True) == 1


def test_core_reset_clears_counts_and_persist():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 2)
    assert [persist_record(block, 7, True) for _ in range(2)] == [0, 0]
    kept = block.read(BASE_RESULT + 8 * 7 * 8)
    block.core_reset()
    assert block.read(ADDR_IRQ_PERSIST) == 0
    assert block.read(ADDR_IRQ_PENDING) == 0
    assert block.read(BASE_RESULT + 8 * 7 * 8) == kept
    block.write(ADDR_IRQ_PERSIST, 2)
    assert [pending_and_clear(block, 7, True) for _ in range(3)] == [0, 0, 1]
    block.core_reset()
    assert pending_and_clear(block, 7, True) == 1


# ---------------------------------------------------------------------------
# Interrupt test
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("data, stored", [(0x8000_0000, 0x8000_0000), (0xFFFF_FFFF, 0x8000_0003),
                                          (0x8000_0002, 0x8000_0002), (0x7FFF_FFFD, 0x0000_0001)])
def test_persist_write_loads_p_and_t_together(data, stored):
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, data)
    assert block.read(ADDR_IRQ_PERSIST) == stored
    assert (block.irq_test, block.irq_persist) == (stored >> 31, stored & 3)


def test_test_bit_raises_the_interrupt_alone():
    block = Pilchuck()
    assert block.irq_offset == 0
    block.write(ADDR_IRQ_PERSIST, 0x8000_0000)
    assert block.irq_offset == 1
    assert (block.read(ADDR_IRQ_PENDING), block.read(ADDR_IRQ_ENABLE)) == (0, 0)
    block.write(ADDR_IRQ_ENABLE, 0xFFFF_FFFF)
    assert block.irq_offset == 1
    block.write(ADDR_IRQ_PERSIST, 0)
    assert block.irq_offset == 0


def test_enabled_pending_bit_holds_the_interrupt_without_t():
    block = Pilchuck()
    block.write(ADDR_IRQ_ENABLE, 1 << 2)
    assert persist_record(block, 2, True) == 1
    block.write(ADDR_IRQ_PERSIST, 0x8000_0000)
    assert block.irq_offset == 1
    block.write(ADDR_IRQ_PERSIST, 0)
    assert block.irq_offset == 1
    block.write(ADDR_IRQ_PENDING, 1 << 2)
    assert block.irq_offset == 0


def test_test_bit_changes_no_record_count_or_pending_bit():
    records = ((11, True), (11, True), (4, True), (11, False), (4, True), (11, True), (11, True))
    plain, tested = Pilchuck(), Pilchuck()
    sequences = []
    for block, test in ((plain, 0), (tested, 1)):
        block.write(ADDR_IRQ_PERSIST, test << 31 | 1)
        block.write(ADDR_IRQ_ENABLE, 1 << 11)
        sequences.append([pending_and_clear(block, number, out) for number, out in records])
        assert block.irq_offset == test
    assert sequences == [[0, 1, 0, 0, 1, 0, 1]] * 2
    assert tested.persist_count == plain.persist_count
    assert tested.results == plain.results
    assert tested.result == plain.result
    assert persist_record(tested, 4, True) == persist_record(plain, 4, True) == 1
    assert (tested.irq_offset, plain.irq_offset) == (1, 0)


def test_core_reset_clears_the_test_bit():
    block = Pilchuck()
    block.write(ADDR_IRQ_PERSIST, 0x8000_0003)
    block.core_reset()
    assert block.read(ADDR_IRQ_PERSIST) == 0
    assert block.irq_offset == 0


# ---------------------------------------------------------------------------
# Vectors
# ---------------------------------------------------------------------------


def test_readme_gives_the_id_of_the_vectors():
    words = set()
    for expect in sorted(gen_cases.CASES_DIR.glob("*/expect.hex")):
        words |= {line[4:] for line in expect.read_text().split() if line[:4] == f"{ADDR_ID:04X}"}
    assert words == {f"{Pilchuck().read(ADDR_ID):08X}"}
    assert f"expects 0x{words.pop()}." in (gen_cases.CASES_DIR / "README.rst").read_text()


def test_committed_cases_match_the_generator(tmp_path):
    gen_cases.generate(list(gen_cases.CASES), tmp_path)
    assert gen_cases.compare(tmp_path, gen_cases.CASES_DIR) == []


def test_comparison_finds_a_changed_file(tmp_path):
    fresh = tmp_path / "fresh"
    gen_cases.generate(["irq"], fresh)
    committed = tmp_path / "committed"
    shutil.copytree(fresh, committed)
    expect = committed / "irq" / "expect.hex"
    expect.write_text(expect.read_text().replace("000C", "000D", 1))
    assert gen_cases.compare(fresh, committed) == [f"differs {expect}"]
