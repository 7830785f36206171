"""Reference model tests"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
import lsp_model as model  # noqa: E402


# Normalization

def test_low_signal_at_limit():
    assert model.normalize(60, 40, 100) == (0, True, False)
    assert model.normalize(-5000, 2000, 0) == (0, True, False)


def test_low_limit_is_unsigned():
    assert model.normalize(-(1 << 31), -(1 << 31), 0xFFFFFFFF) == (0, True, False)
    assert model.normalize(1 << 31, 1 << 31, 0xFFFFFFFF)[1] is False


def test_quotient_just_above_limit():
    # S = 101, k = 31, Q = floor(21 * 2^18 / 101) = 54505
    assert model.normalize(61, 40, 100) == (54505, False, False)
    assert model.normalize(40, 61, 100) == (-54505, False, False)


def test_half_ratio():
    assert model.normalize(3, 1, 0) == (131072, False, False)


def test_difference_at_twice_the_sum():
    assert model.normalize(3000, -1000, 0) == (524287, False, True)
    assert model.normalize(-1000, 3000, 0) == (-524287, False, True)


def test_difference_just_below_twice_the_sum():
    # S = 2001, D = 4001, Q = floor(4001 * 2^18 / 2001) = 524156
    assert model.normalize(3001, -1000, 0) == (524156, False, False)


def test_quotient_clip():
    # S = 2^30 + 1, D = 2^31 + 1, k = 7: Sn = 2^23, Mn = 2^24, Q = 2^19
    t = 1 << 29
    assert model.normalize(3 * t + 1, -t, 0) == (524287, False, True)
    assert model.normalize(-t, 3 * t + 1, 0) == (-524287, False, True)


def test_negative_difference_of_one():
    # S = 200001, k = 20: Sn = 12800064, Mn = 64, Q = 1
    assert model.normalize(100000, 100001, 0) == (-1, False, False)


def test_segments():
    assert model.segment(0) == 0
    assert model.segment(65535) == 0
    assert model.segment(65536) == 1
    assert model.segment(524287) == 7
    assert model.segment(-1) == 15
    assert model.segment(-262144) == 12
    assert model.segment(-524287) == 8


# Calibration

def test_horner_floors_toward_minus_infinity():
    # q = 0.5: h = -3, -2, -1, -1, then -1 + 10
    assert model.horner(131072, (10, 0, 0, 0, -3)) == (9, False)


def test_horner_step_saturates():
    assert model.horner(262144, (0, 0, 0, 1 << 22, 1 << 22)) == ((1 << 23) - 1, True)
    assert model.horner(-262144, (-(1 << 23), 0, 0, 0, -1)) == (-(1 << 23), True)


def test_horner_saturation_in_a_middle_step_is_flagged():
    # h = 2^23 - 1 clips at k = 3, then 0, 5 and 12
    assert model.horner(262144, (7, 5, -(1 << 23) + 1, 1, (1 << 23) - 1)) == (12, True)


def test_height_saturates():
    assert model.final_height(8388000, 1000, 0) == (8388607, True)
    assert model.final_height(-100, -50, 25) == (-175, False)


# Position

HISTORY = [(1000, -7, 5), (1160, 313, -11), (1320, 633, -27)]


def position(first, last, offset=0, run=3, newest=100, history=HISTORY):
    return model.interpolate(history, run, newest, first, last, offset)


def test_interpolation_at_newest_sample():
    # d = 200 - 50 - 150 = 0
    result = position(50, 150)
    assert (result.x, result.y, result.z, result.valid) == (1320, 633, -27, True)


def test_interpolation_with_f_zero():
    # d = 32: m = 1, f = 0, P1 = P0
    result = position(50, 118)
    assert (result.m, result.f) == (1, 0)
    assert (result.x, result.y, result.z, result.valid) == (1160, 313, -11, True)


def test_interpolation_with_f_above_zero():
    # d = 33: m = 2, f = 31, z = 5 + floor(-16 * 31 / 32) = -11
    result = position(50, 117)
    assert (result.m, result.f) == (2, 31)
    assert (result.x, result.y, result.z, result.valid) == (1155, 303, -11, True)


def test_offset_moves_the_centroid():
    # d = 31 + 2: m = 2, f = 31
    result = position(50, 119, offset=1)
    assert (result.d, result.m, result.f) == (33, 2, 31)


def test_interpolation_across_the_full_range():
    history = [(-(1 << 31), (1 << 31) - 1, 0), ((1 << 31) - 1, -(1 << 31), 0)]
    result = position(50, 134, run=2, history=history)
    assert (result.d, result.m, result.f) == (16, 1, 16)
    assert (result.x, result.y) == (-1, -1)


def test_stamp_differences_are_whole():
    # 2^16 + 86 cycles in the window: d = 2 * 50 + 65622, far beyond the run, where 16 bits would read 86
    result = position(50 - 65622, 50, history=HISTORY * 3, run=9)
    assert (result.d, result.valid) == (2 * 50 + 65622, False)


def test_window_long_after_the_encoder_stopped():
    # the newest sample 65,036 cycles before the last: d < 0, where 16 bits would read 500 cycles after it
    result = position(65036 - 95, 65036, newest=0, history=HISTORY * 3, run=9)
    assert (result.d, result.valid) == (-2 * 65036 + 95, False)


def test_window_span_stops_at_the_count_limit():
    # the newest sample half a window back: d = 0 however long the window, and valid below the limit
    short = position(0, model.COUNT_FULL - 1, newest=(model.COUNT_FULL - 1) // 2, run=3)
    assert (short.d, short.valid) == (0, True)
    full = position(0, model.COUNT_FULL + 1, newest=(model.COUNT_FULL + 1) // 2, run=3)
    assert (full.d, full.valid) == (0, False)


def test_invalid_for_negative_d():
    result = position(50, 151)
    assert result.d == -1
    assert (result.x, result.y, result.z, result.valid) == (0, 0, 0, False)


def test_invalid_when_m_reaches_run():
    assert position(50, 86).valid
    result = position(50, 85)
    assert (result.d, result.m, result.valid) == (65, 3, False)


def test_invalid_without_encoder_sample():
    assert not position(50, 150, run=0, history=[]).valid


# Registers

def registers_with_tables(spots=16, value=1):
    registers = model.Registers(spots)
    for entry in range(256):
        assert registers.write(0x1000 + 4 * entry, value)
    for entry in range(256):
        for k in range(5):
            assert registers.write(0x2000 + 32 * entry + 4 * k, entry if k == 0 else 0)
    return registers


def test_coefficient_staging():
    registers = model.Registers()
    assert not registers.write(0x2000 + 4 * 4, 5)
    assert registers.coef[0] is None

    for k in range(4):
        assert registers.write(0x2020 + 4 * k, k + 1)
    assert not registers.write(0x2000 + 4 * 4, 5)
    assert registers.write(0x2020 + 4 * 4, 0xFFFFFF)
    assert registers.coef[1] == (1, 2, 3, 4, -1)

    assert not registers.write(0x2020 + 4 * 4, 7)
    assert registers.coef[1] == (1, 2, 3, 4, -1)


def test_staging_cleared_by_another_entry():
    registers = model.Registers()
    for k in range(4):
        registers.write(0x2040 + 4 * k, 9)
    registers.write(0x2060, 8)
    assert not registers.write(0x2040 + 16, 9)
    assert registers.coef[2] is None


def test_refused_register_writes():
    registers = model.Registers(12)
    assert not registers.write(0x0004, 7)
    assert not registers.write(0x0004, 65)
    assert registers.window == 8
    assert registers.write(0x0004, 64)
    assert not registers.write(0x001C, 0)
    assert not registers.write(0x0040 + 4 * 12, 1)
    assert registers.write(0x0040 + 4 * 11 + 3, 0x1FF)
    assert registers.phase[11] == 0xFF
    assert registers.write(0x0000, 1)
    assert not registers.write(0x1000, 5)
    assert not registers.write(0x2000 + 20, 5)


# Intake and windows

def drive(core, samples, encoder=()):
    """Drive (spot, a, b) tuples, None for an idle cycle, with encoder samples at the given cycles."""
    results = []
    for cycle, sample in enumerate(samples):
        enc = (1, 1000 + cycle, 2000, 10 * cycle) if cycle in encoder else (0, 0, 0, 0)
        if sample is None:
            results += core.cycle(0, 0, 0, 0, *enc)
        else:
            results += core.cycle(1, *sample, *enc)
    return results


def window(spots=16, rounds=8, a=3, b=1):
    return [(spot, a, b) for _ in range(rounds) for spot in range(spots)]


def test_clean_window_gives_one_result_per_spot():
    registers = registers_with_tables()
    registers.write(0x0000, 1)
    results = drive(model.Core(registers), window())

    # q = 2^17 selects segment 2, and c0 of entry 16 * spot + 2 is the entry number
    assert [result.spot for result in results] == list(range(16))
    assert [result.height for result in results] == [16 * spot + 2 for spot in range(16)]
    assert all(result.position_invalid for result in results)


def test_order_break_drops_window_and_sample():
    registers = registers_with_tables()
    registers.write(0x0000, 1)
    core = model.Core(registers)

    # Tag 0 arrives where spot 6 is expected, is dropped, and the intake waits for the next tag 0
    samples = window(rounds=1)[:6] + [(0, 30000, 30000)] + window(rounds=1)[1:] + window(a=5, b=-1)
    results = drive(core, samples)
    assert core.windows_abandoned == 1
    assert registers.status & model.SEQ_ERR
    assert len(results) == 16
    assert core.windows_closed[0].first_cycle == 22

    # q = (6 / 4) * 2^18 selects segment 6
    assert results[3].q == 393216
    assert results[3].height == 16 * 3 + 6


def test_abandoned_window_leaves_no_result():
    registers = registers_with_tables()
    registers.write(0x0000, 1)
    core = model.Core(registers)
    samples = window(rounds=3, a=-30000, b=20000) + [(7, 0, 0)] + window()
    results = drive(core, samples)
    assert len(results) == 16
    assert results[0].q == 131072


def test_open_window_at_the_end_gives_nothing():
    registers = registers_with_tables()
    registers.write(0x0000, 1)
    assert drive(model.Core(registers), window(rounds=7)) == []


def test_disabled_intake_ignores_samples():
    registers = registers_with_tables()
    assert drive(model.Core(registers), window()) == []


def test_disable_abandons_window():
    registers = registers_with_tables()
    registers.write(0x0000, 1)
    core = model.Core(registers)
    drive(core, window(rounds=4))
    registers.write(0x0000, 0)
    core.cycle(0, 0, 0, 0, 0, 0, 0, 0)
    registers.write(0x0000, 1)
    assert drive(core, window(rounds=4)) == []
    assert core.windows_abandoned == 1
    assert not registers.status & model.SEQ_ERR


def test_twelve_spots():
    registers = registers_with_tables(12)
    registers.write(0x0000, 1)
    core = model.Core(registers)
    samples = [(12, 1, 1)] + window(spots=12) + [(0, 1, 1), (12, 1, 1)]
    results = drive(core, samples)
    assert len(results) == 12
    assert core.windows_abandoned == 1


def test_encoder_sample_at_the_last_edge_counts():
    registers = registers_with_tables()
    registers.write(0x0000, 1)
    core = model.Core(registers)

    # The window spans cycles 0 to 127, and the encoder sample at 127 is the newest
    encoder = range(15, 200, 16)
    results = drive(core, window() + [None] * 20, encoder)
    position = core.windows_closed[0].position
    assert (position.run, position.d) == (8, 127)
    assert position.m == 4 and position.f == 1
    assert (results[0].x, position.z) == (1063, 635)
    assert results[0].height == 2 + 635


def test_run_saturates_and_restarts():
    core = model.Core(model.Registers())
    for cycle in range(16 * 300):
        core.cycle(0, 0, 0, 0, cycle % 16 == 0, cycle, 0, 0)
    assert core.run == 255
    for _ in range(17):
        core.cycle(0, 0, 0, 0, 0, 0, 0, 0)
    core.cycle(0, 0, 0, 0, 1, 0, 0, 0)
    assert core.run == 1
    assert core.registers.status & model.ENC_GAP


def test_encoder_gap_of_two_to_the_16_plus_16_starts_a_run():
    core = model.Core(model.Registers())
    for cycle in range(16 * 40):
        core.cycle(0, 0, 0, 0, cycle % 16 == 0, cycle, 0, 0)
    assert core.run == 40 and not core.registers.status & model.ENC_GAP
    for _ in range(65552 - 1):
        core.cycle(0, 0, 0, 0, 0, 0, 0, 0)
    core.cycle(0, 0, 0, 0, 1, 0, 0, 0)
    assert core.run == 1
    assert core.registers.status & model.ENC_GAP


def test_unwritten_table_entry_is_an_error():
    registers = model.Registers()
    registers.write(0x0000, 1)
    with pytest.raises(model.ModelError):
        drive(model.Core(registers), window())


def test_result_packing():
    result = model.Result(spot=5, x=-1, y=2, height=-2, low=True, saturated=False, position_invalid=True)
    assert model.format_result(result) == "55fffffe00000002ffffffff"


# Vector files

VECTOR_SETS = sorted(path.stem for path in CASES.glob("*.stim")
                     if path.stem.startswith(("model_", "workload")))


def test_vector_sets_present():
    assert "workload" in VECTOR_SETS
    assert any(name.startswith("model_windows") for name in VECTOR_SETS)


@pytest.mark.parametrize("name", VECTOR_SETS)
def test_vector_set_matches_model(name):
    command = [sys.executable, str(ROOT / "model" / "lsp_model.py"), str(CASES / f"{name}.stim"),
               "--compare", str(CASES / f"{name}.exp")]
    completed = subprocess.run(command, capture_output=True, text=True)
    print(completed.stdout)
    assert completed.returncode == 0


def test_compare_rejects_wrong_result():
    command = [sys.executable, str(ROOT / "model" / "lsp_model.py"), str(CASES / "model_config.stim"),
               "--compare", str(CASES / "model_config_wrong.txt")]
    completed = subprocess.run(command, capture_output=True, text=True)
    print(completed.stdout)
    assert completed.returncode == 1
    assert "result 20" in completed.stdout
