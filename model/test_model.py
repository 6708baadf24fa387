"""Hand-computed checks of the reference model and of the generated cases."""

import filecmp
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from pennon_arith import exposure_row, merge, rnd, black_clip  # noqa: E402
from pennon_model import decode, reset_registers  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def test_rnd_rounds_half_up():
    assert [rnd(x, 1) for x in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert [rnd(x, 2) for x in (-7, -6, -5, -2, 2, 6)] == [-2, -1, -1, 0, 1, 2]
    assert rnd(-9, 0) == -9


def test_black_and_clip():
    assert black_clip(64, 64, 4095) == 0
    assert black_clip(10, 64, 4095) == 0
    assert black_clip(0xF000 | 1064, 64, 4095) == 1000
    assert black_clip(3000, 64, 3000) == 4095


def test_flat_red_patch():
    # R = 1000, G = B = 0 after black level, reset coefficients and thresholds
    width, height = 16, 6
    rows = {y: [1000 if x % 2 == 0 and y % 2 == 0 else 0 for x in range(width)] for y in range(height)}
    for filters in (2, 3, 4):
        cfg = decode(reset_registers(filters), filters)
        for y in range(height):
            luma, c1, c2, clip = exposure_row(rows, y, height, cfg, filters)
            assert list(luma) == [250] * width
            assert list(c1) == [250] * width
            assert list(c2) == [250] * width
            assert not clip.any()


def test_red_patch_residuals():
    width, height = 8, 4
    rows = {y: [1000 if x % 2 == 0 and y % 2 == 0 else 0 for x in range(width)] for y in range(height)}
    cfg = decode(reset_registers(3), 3)
    even = np.array(rows[2]) - exposure_row(rows, 2, height, cfg, 3)[0]
    odd = np.array(rows[1]) - exposure_row(rows, 1, height, cfg, 3)[0]
    assert list(even[:2]) == [750, -250]
    assert list(odd[:2]) == [-250, -250]


def test_saturating_merge():
    cfg = decode(reset_registers(3), 3)
    cfg["ratio"] = 2047
    long = (np.array([4095, 100]), np.array([4095, -4095]), np.array([-4095, 0]), np.array([True, False]))
    short = (np.array([4095, 0]), np.array([4095, -4095]), np.array([-4095, 0]), np.array([False, False]))
    luma, c1, c2 = merge(long, short, cfg)
    # clipped long: short only, 4095 * 2047 / 8 = 1047808.1
    assert luma[0] == 1047808
    assert c1[0] == 8191 and c2[0] == -8192
    # below the knee the long exposure is taken alone: 100 * 8
    assert luma[1] == 800 and c1[1] == rnd(64 * -4095 * 64, 15)


def test_cases_up_to_date(tmp_path):
    gen_cases.generate(str(tmp_path))
    committed = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(tmp_path)):
        fresh = os.path.join(tmp_path, name)
        if os.path.isdir(fresh):
            files = sorted(os.listdir(fresh))
            assert files == sorted(os.listdir(os.path.join(committed, name))), name
            match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(committed, name), files, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)
