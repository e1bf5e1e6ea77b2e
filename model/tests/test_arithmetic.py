"""Tables, normalizer and settings of the reference model."""

import os
import random

import numpy as np

import helpers  # noqa: F401
import ewa_model as em
import gen_tables

MODEL_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLES_PACKAGE = os.path.join(os.path.dirname(MODEL_DIR), "rtl", "ewa_tables_pkg.sv")
MAX_WEIGHT_SUM = 72 * 255


# Weight table

def test_gauss_values():
    # Typed in from round(255 * 2^(-(2i + 1) / 16)) by hand.
    # Seen to fail with GAUSS[16] given as 62.
    expected = {0: 244, 1: 224, 2: 205, 8: 122, 16: 61, 32: 15, 48: 4, 62: 1, 63: 1}
    for index, value in expected.items():
        assert em.GAUSS[index] == value, (index, em.GAUSS[index], value)
    assert len(em.GAUSS) == 64


def test_gauss_shape():
    # Seen to fail with GAUSS[20] set to 0.
    assert all(a >= b for a, b in zip(em.GAUSS, em.GAUSS[1:]))
    assert min(em.GAUSS) == 1
    assert em.gauss(-1) == 0 and em.gauss(64) == 0 and em.gauss(63) == 1


def test_reciprocal_tables():
    # Seen to fail with RECIP_VALUE built by truncation instead of rounding.
    assert len(em.RECIP_VALUE) == 65
    assert em.RECIP_VALUE[0] == 65536 and em.RECIP_VALUE[64] == 32768
    assert em.RECIP_VALUE[1] == 64528 and em.RECIP_VALUE[27] == 46091
    assert em.RECIP_VALUE[28] == 45590
    assert len(em.EXTENT_RECIP) == 64
    assert em.EXTENT_RECIP[0] == 512 and em.EXTENT_RECIP[63] == 259
    for mant, recip in zip(range(64, 128), em.EXTENT_RECIP):
        assert recip * mant >= 32768 > (recip - 1) * mant


def test_generated_package_is_current():
    # Seen to fail after one entry of the package was edited by hand.
    with open(TABLES_PACKAGE) as handle:
        assert handle.read() == gen_tables.render(), "run model/gen_tables.py"


# Normalizer

def plain_reciprocal(w_sum):
    """A 256-word reciprocal without slope, for the negative tests."""
    lz = 15 - w_sum.bit_length()
    wn = w_sum << lz
    index = (wn >> 6) & 255
    return lz, round(2 ** 30 / (16384 + 64 * index + 32))


def flat_field_failures(reciprocal):
    """Weight sums and values where a flat field does not come back exactly."""
    w_sums = np.arange(1, MAX_WEIGHT_SUM + 1, dtype=np.int64)
    pairs = [reciprocal(int(w)) for w in w_sums]
    lz = np.array([pair[0] for pair in pairs], dtype=np.int64)
    recip = np.array([pair[1] for pair in pairs], dtype=np.int64)
    rounding = np.left_shift(1, 29 - lz)
    shift = 30 - lz
    failures = []
    for value in range(1024):
        out = np.minimum(1023, (value * w_sums * recip + rounding) >> shift)
        wrong = np.nonzero(out != value)[0]
        if wrong.size:
            failures.append((value, int(w_sums[wrong[0]]), int(out[wrong[0]])))
    return failures


def test_flat_field_every_weight_sum():
    # Seen to fail with the slope term shifted by 9 instead of 8.
    failures = flat_field_failures(em.reciprocal)
    assert not failures, failures[:5]


def test_flat_field_catches_plain_table():
    # Seen to fail when given the model's own reciprocal.
    failures = flat_field_failures(plain_reciprocal)
    assert failures
    assert any(value == 940 for value, _, _ in failures)


def test_numpy_matches_normalize():
    # The exhaustive test repeats the final step in numpy, so compare it
    # with the model's own function on a sample. Seen to fail with the
    # rounding term left out of the model.
    generator = random.Random(7)
    for _ in range(20000):
        w_sum = generator.randint(1, MAX_WEIGHT_SUM)
        value = generator.randint(0, 1023)
        lz, recip = em.reciprocal(w_sum)
        expected = min(1023, (value * w_sum * recip + (1 << (29 - lz))) >> (30 - lz))
        assert em.normalize(value * w_sum, w_sum, "luma") == expected


def relative_error(reciprocal):
    worst = 0.0
    for wn in range(16384, 32768):
        _, recip = reciprocal(wn)
        worst = max(worst, abs(wn * recip / 2 ** 30 - 1))
    return worst


def test_reciprocal_relative_error():
    # Seen to fail with the slope term removed from the model.
    assert relative_error(em.reciprocal) < 1.2e-4
    assert relative_error(plain_reciprocal) > 1.2e-4


def test_quotient_error_bound():
    # Seen to fail with the rounding term 2^(29 - lz) left out.
    generator = random.Random(11)
    for _ in range(50000):
        w_sum = generator.randint(1, MAX_WEIGHT_SUM)
        p_sum = generator.randint(0, 1023 * w_sum)
        out = em.normalize(p_sum, w_sum, "chroma")
        assert abs(out - p_sum / w_sum) <= 0.5 + 0.13, (p_sum, w_sum, out)


def test_normalize_black():
    # Seen to fail with black luma given as 16.
    assert em.normalize(0, 0, "luma") == 64
    assert em.normalize(0, 0, "chroma") == 512


def test_normalize_hand_example():
    # W = 366: lz = 6, Wn = 23424, j = 27, f = 128,
    # R = 46091 - (501 * 128 >> 8) = 45841,
    # out = (134200 * 45841 + 2^23) >> 24 = 367 (exact quotient 366.67).
    # Seen to fail with the slope term removed from the model.
    assert em.reciprocal(366) == (6, 45841)
    assert em.normalize(134200, 366, "luma") == 367


# Settings

def test_settings_defaults():
    # Seen to fail with the COLUMNS default given as 0x00EE0000.
    assert em.Settings.from_registers({}) == em.Settings()


def test_settings_fields():
    # Seen to fail with BOX.WORDS 3 taken as 4 words.
    settings = em.Settings.from_registers({
        0x00: 0xFFFFFF80,
        0x04: 0x00200010,
        0x08: 0x07FF0005,
        0x0C: 0x00000300,
        0x10: 0,
    })
    assert settings == em.Settings(sharpness=128, col_first=16, col_last=32,
                                   line_first=5, line_last=2047, box_rows=1,
                                   box_words=3, line_words=256)
    assert em.Settings.from_registers({0x0C: 0x104}).box_words == 2
    assert em.Settings.from_registers({0x0C: 0x104}).box_rows == 5


def test_settings_clamps():
    # BOX.ROWS above ROWS acts as ROWS, and LINE_WORDS above 256 as 256.
    # Seen to fail with BOX.ROWS taken as written.
    assert em.Settings.from_registers({}).box_rows == em.ROWS
    assert em.Settings.from_registers({0x0C: 0x200 | (em.ROWS - 1)}).box_rows == em.ROWS
    for box in range(em.ROWS - 1, 8):
        assert em.Settings.from_registers({0x0C: 0x200 | box}).box_rows == em.ROWS, box
    assert em.Settings.from_registers({0x10: 0x1FF}).line_words == 256
    assert em.Settings.from_registers({0x10: 0x100}).line_words == 256
    assert em.Settings.from_registers({0x10: 0xFF}).line_words == 255
