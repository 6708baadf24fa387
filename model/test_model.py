"""Hand-computed checks of the reference model and of the generated cases."""

import filecmp
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from pennon_arith import (  # noqa: E402
    blend_weights, exposure_row, merge, mirror, output_row, pack_beat, rnd, smooth, black_clip, black_level,
)
from pennon_model import ABANDON_DRAIN, Block, OKAY, SLVERR, decode, reset_registers  # noqa: E402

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


def test_phase_levels():
    cfg = decode(reset_registers(2), 2)
    cfg.update(black=64, black_phase=[60, 200, 1000, 3000])
    assert [black_level(cfg, y, x) for y in (0, 1) for x in (0, 1)] == [64] * 4
    cfg["phase_en"] = 1
    assert [black_level(cfg, y, x) for y in (4, 7) for x in (10, 3)] == [60, 200, 1000, 3000]
    assert black_clip(2999, black_level(cfg, 1, 1), 4095) == 0
    assert black_clip(3500, black_level(cfg, 1, 1), 3500) == 4095
    assert black_clip(3499, black_level(cfg, 0, 0), 3500) == 3439


def test_phase_registers():
    block = Block(3, 3)
    assert block.read(11, 0x24, 0, 0)[:2] == (0x203, OKAY)
    assert block.read(11, 0x34, 0, 0)[:2] == (0x00400040, OKAY)
    assert block.read(11, 0x38, 0, 0)[:2] == (0x00400040, OKAY)
    assert block.write(11, 0x34, 0xFFFFFFFF, 0xF, False, 0) == OKAY
    assert block.write(11, 0x38, 0xFFFFFFFF, 0xF, False, 0) == OKAY
    assert block.regs[0x34] == 0x8FFF0FFF and block.regs[0x38] == 0x0FFF0FFF
    assert block.write(11, 0x34, 0, 0x8, False, 0) == OKAY
    assert block.regs[0x34] == 0x00FF0FFF

    # refused while UPDATE is set
    assert block.write(11, 0x34, 0, 0xF, False, 1) == SLVERR
    assert block.write(11, 0x38, 0, 0xF, False, 1) == SLVERR
    assert block.regs[0x34] == 0x00FF0FFF and block.regs[0x38] == 0x0FFF0FFF

    block.cfg_reset_edge(11)
    assert block.regs[0x34] == 0x00400040 and block.regs[0x38] == 0x00400040
    assert block.write(11, 0x24, 0, 0xF, False, 0) == SLVERR


def test_lock():
    block = Block(2, 3)
    words = dict(reset_registers(2))
    configuration = sorted(words)
    assert len(configuration) == 15

    # a write with strobe bit 0 clear does not set LOCK
    assert block.write(11, 0x00, 0xFFFFFFFF, 0xE, False, 0) == OKAY
    assert block.lock == 0 and block.update == 0
    assert block.write(11, 0x10, 99, 0xF, False, 0, block.lock) == OKAY
    words[0x10] = 99

    # LOCK and UPDATE set by one write, CONTROL reads both
    assert block.write(11, 0x00, 3, 0x1, False, 0) == OKAY
    assert block.lock == 1 and block.update == 1
    assert block.read(13, 0x00, 0, 1, 1)[:2] == (3, OKAY)
    assert block.read(13, 0x00, 0, 0, 1)[:2] == (2, OKAY)

    # every configuration word refused, CONTROL and STATUS taken, writes of 0 keep LOCK
    for addr in configuration:
        assert block.write(13, addr, 0, 0xF, False, 0, 1) == SLVERR
    assert block.regs == words
    assert block.write(13, 0x04, 0x7F, 0xF, False, 0, 1) == OKAY
    for strobe in (0xF, 0xE):
        assert block.write(13, 0x00, 0, strobe, False, 0, 1) == OKAY
        assert block.lock == 1

    # pix_rst_n keeps LOCK, cfg_rst_n clears it with the registers
    block.reset_pix()
    assert block.lock == 1
    block.cfg_reset_edge(15)
    assert block.lock == 0 and block.regs == reset_registers(2)
    assert block.write(17, 0x10, 99, 0xF, False, 0, block.lock) == OKAY


def test_phase_in_frame():
    width, height = 8, 5
    cfg = gen_cases.fields(width=width, height=height, black=64, clip=3000,
                           black_phase=[60, 200, 1000, 3000], phase_en=1)
    case = gen_cases.Case("phase", 2, 1)
    for addr, word in gen_cases.phase_words(cfg):
        case.write(addr, word)
    case.program(cfg)
    raw = [[100 * y + 500 * (x % 2) + 2000 * (y % 2) for x in range(width)] for y in range(height)]
    raw[2][3] = 3000
    case.frame(raw, raw, lengths={(1, 0): 3, (3, 1): width + 4})
    frame = case.m.frame
    levels = cfg["black_phase"]
    for y in range(height):
        for short, rows in ((0, frame.long_rows), (1, frame.short_rows)):
            for x in range(width):
                if (y, short) == (1, 0) and x >= 3:
                    expected = 0
                elif raw[y][x] >= 3000:
                    expected = 4095
                else:
                    expected = max(raw[y][x] - levels[2 * (y % 2) + x % 2], 0)
                assert rows[y][x] == expected, (y, short, x)


def test_phase_en_clear_is_release_1_0():
    cfg = decode(reset_registers(2), 2)
    cfg.update(black=123, black_phase=[0, 4095, 17, 900], phase_en=0)
    for sample in (0, 122, 123, 124, 2999, 4095):
        for y in (0, 1):
            for x in (0, 1):
                assert black_clip(sample, black_level(cfg, y, x), 3000) == black_clip(sample, 123, 3000)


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


def test_blend_weights_round():
    # SH = 3119 and SV = 856 at pixel 2 of output row 0, in both exposures
    width, height = 16, 6
    cfg = gen_cases.fields(width=width, height=height, shift_a=1, shift_b=2, gain_shift=0, dir_shift=0,
                           alias_threshold=200)
    raw = [[1200 + 37 * x + 23 * y + 11 * ((x * x + y) % 5) for x in range(width)] for y in range(height)]
    assert raw[0][:4] == [1200, 1248, 1318, 1355]
    rows = {}
    for offset in (0, 900):
        stored = {y: [black_clip(sample - offset, cfg["black"], cfg["clip"]) for sample in raw[y]]
                  for y in range(height)}
        rows[offset] = stored

        def w(dy, dx, x):
            return stored[mirror(dy, height)][mirror(x + dx, width)]

        energy_h = [abs(w(0, -1, x) - w(0, 1, x)) + abs(2 * w(0, 0, x) - w(0, -2, x) - w(0, 2, x))
                    for x in range(width)]
        energy_v = [abs(w(-1, 0, x) - w(1, 0, x)) + abs(2 * w(0, 0, x) - w(-2, 0, x) - w(2, 0, x))
                    for x in range(width)]
        smooth_h = smooth(energy_h, 1, 2)
        smooth_v = smooth(energy_v, 1, 2)
        assert (smooth_h[2], smooth_v[2]) == (3119, 856)
        sh, sv, w_dir, weights = blend_weights(smooth_h, smooth_v, cfg, 2)
        assert (sh[2], sv[2], w_dir[2], weights[0][2]) == (195, 54, 49, 15)

    # truncated to sh 194 and sv 53, w_dir would be 47 and the beat 9944, -1 and 2
    luma, c1, c2 = output_row(rows[0], rows[900], 0, height, cfg, 2)
    assert (luma[2], c1[2], c2[2]) == (9952, -1, 1)
    assert pack_beat(luma[2], c1[2], c2[2]) == (9952 << 28) | (0x3FFF << 14) | 1

    # the bounds: 0 and 2**18 - 1, which rounds to 16384
    assert list(blend_weights([0, 7, 8, (1 << 18) - 1], [0] * 4, cfg, 2)[0]) == [0, 0, 1, 16384]


def test_abandoned_frame_drains():
    for filters in (2, 4):
        c = gen_cases.Case("drain", filters, 1)
        gen_cases.abandon_drain(c)
        frames = {}
        for beat in c.m.outputs:
            frames.setdefault(beat.frame, []).append(beat)

        # frame 2 is abandoned after output row 0, whose beats leave on the old set
        abandoned = frames[2]
        assert len(abandoned) == 16 and len(frames[1]) == len(frames[3]) == 96 and len(frames[4]) == 32
        assert abandoned[11].data == pack_beat(21888, 25, -25)
        abandon = [beat.accepted for beat in c.m.beats if beat.sof and beat.short]
        restart = [beat.accepted for beat in c.m.beats if beat.sof and beat.accepted > abandon[0]]
        end = abandon[0] - 9
        assert len(abandon) == 1 and restart[0] == end + 18 and restart[0] + ABANDON_DRAIN < restart[1]
        assert abandoned[-1].base == end + 3

        # merged on the new set, pixel 11 would read 39776 with chroma 100 and -100
        new = gen_cases.fields(width=16, height=6, knee=0, motion_threshold=131071, ratio=256)
        long_rows, short_rows = [{y: [black_clip(sample, 64, 4095) for sample in row]
                                  for y, row in enumerate(gen_cases.ramp_image(16, 3, offset))}
                                 for offset in (1500, 7)]
        luma, c1, c2 = output_row(long_rows, short_rows, 0, 6, new, filters)
        assert (luma[11], c1[11], c2[11]) == (39776, 100, -100)

        # CONTROL reads UPDATE set after frame 3, which ran on the old set, and clear after frame 4
        control = [op.rdata for op in c.ops if op.kind == "read" and op.addr == gen_cases.CONTROL]
        assert control[-2:] == [1, 0]


def test_drain_ends_on_edge_56():
    for delay, loaded in ((ABANDON_DRAIN, False), (ABANDON_DRAIN + 1, True)):
        old = gen_cases.fields(width=8, height=4)
        new = dict(old, ratio=256, width=12)
        c = gen_cases.Case("drain", 2, 1)
        c.program(old)
        image = gen_cases.ramp_image(8, 4, 300)
        c.frame(image, image, rows=range(1))
        c.program(new)
        c.row(image[0], 1, sof=True, start=c.now + 20, length=1)
        c.m.run_until_accepted()
        abandon = c.m.beats[-1].accepted
        c.row(image[0], 0, sof=True, start=abandon + delay)
        c.m.run_until_accepted()
        assert c.m.beats[-1].accepted == abandon + delay + 7
        assert c.m.frame.cfg["width"] == (12 if loaded else 8)
        assert c.m.update == int(not loaded)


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
