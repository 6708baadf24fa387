diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -31,6 +31,8 @@
 
 CONTROL, STATUS, FRAME_SIZE, LEVELS, RATIO, ALIAS, ALIAS_THRESHOLD, KNEE, MOTION, INFO = (
     0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24)
+PHASE_LEVELS0, PHASE_LEVELS1 = 0x34, 0x38
+PHASE_EN = 1 << 31
 
 
 def fields(**changes):
@@ -62,6 +64,12 @@
     return words
 
 
+def phase_words(cfg):
+    levels = cfg["black_phase"]
+    return [(PHASE_LEVELS0, levels[0] | (levels[1] << 16) | (PHASE_EN if cfg["phase_en"] else 0)),
+            (PHASE_LEVELS1, levels[2] | (levels[3] << 16))]
+
+
 def op_length(op):
     if op.kind in ("pix_reset", "scan_reset", "both_reset", "cfg_reset"):
         return 2
@@ -593,11 +601,12 @@
     c.finish()
 
 
-def run_regmap(c):
+def run_black_phase(c):
     c.ready_random = False
-    mapped = [CONTROL, STATUS, FRAME_SIZE, LEVELS, RATIO, ALIAS, ALIAS_THRESHOLD, KNEE, MOTION, INFO]
+    mapped = [CONTROL, STATUS, FRAME_SIZE, LEVELS, RATIO, ALIAS, ALIAS_THRESHOLD, KNEE, MOTION, INFO,
+              PHASE_LEVELS0, PHASE_LEVELS1]
     coeff = [0x40 + 16 * k + 4 * m for k in range(4) for m in range(4)]
-    for addr in mapped + coeff + [0x28, 0x2C, 0x3C, 0x80, 0xFC]:
+    for addr in mapped + coeff + [0x28, 0x2C, 0x30, 0x3C, 0x80, 0xFC]:
         c.read(addr)
     for addr in mapped[2:] + [a for a in coeff if a % 16 != 12]:
         c.write(addr, 0xFFFFFFFF)
@@ -606,7 +615,7 @@
         c.read(addr)
         c.write(addr, 0x12345678, strobe=0xA)
         c.read(addr)
-    for addr in (0x28, 0x3C, 0x4C, 0x80, 0xC0, 0xFC):
+    for addr in (0x28, 0x30, 0x3C, 0x4C, 0x80, 0xC0, 0xFC):
         c.write(addr, 0xFFFFFFFF)
     c.write(INFO, 0)
     c.read(INFO)
@@ -627,6 +636,8 @@
     c.read(RATIO)
     c.op("write_read", addr=KNEE, data=0x00050123, delay=1)
     c.op("write_read", addr=0x30, data=1)
+    c.op("write_read", addr=PHASE_LEVELS1, data=0x01110222)
+    c.read(PHASE_LEVELS1)
 
     # UPDATE: set, refused writes, a frame loads and clears it
     cfg = fields(width=8, height=4)
@@ -636,9 +647,13 @@
     c.read(CONTROL)
     c.write(LEVELS, 0)
     c.write(0x48, 0, strobe=0x1)
+    c.write(PHASE_LEVELS0, PHASE_EN)
+    c.write(PHASE_LEVELS1, 0, strobe=0x4)
     c.write(STATUS, 0x7F)
     c.read(CONTROL)
     c.read(LEVELS)
+    c.read(PHASE_LEVELS0)
+    c.read(PHASE_LEVELS1)
     c.settle()
     small_frame(c, cfg, start=c.now + 20)
     c.settle()
@@ -650,9 +665,149 @@
     c.read(CONTROL)
     c.write(LEVELS, 0x01230045, strobe=0x3)
     c.read(LEVELS)
+    c.settle()
+
+    # four levels written, PHASE_EN clear
+    width, height, clip = 12, 5, 3500
+    base = fields(width=width, height=height, clip=clip, ratio=512, knee=0, knee_shift=6,
+                  motion_threshold=131071, black_phase=[60, 200, 1000, 3000], phase_en=0)
+    phased = dict(base, phase_en=1)
+    for addr, word in phase_words(base):
+        c.write(addr, word)
+    c.program(base)
+    c.frame(*phase_images(c.rng, base))
+
+    # PHASE_EN and UPDATE written during a frame
+    start = c.next_start()
+    c.op("write", at=start + 41, run=False, addr=PHASE_LEVELS0, data=phase_words(phased)[0][1])
+    c.op("read", at=start + 61, run=False, addr=PHASE_LEVELS0)
+    c.op("write", at=start + 81, run=False, addr=CONTROL, data=1)
+    c.frame(*phase_images(c.rng, base), start=start)
+    c.read(CONTROL)
+
+    # four levels, odd height, short and long rows
+    c.frame(*phase_images(c.rng, phased))
+    lengths = {(1, 0): 7, (2, 1): width + 6, (3, 0): 1, (4, 1): width + 1}
+    c.frame(*phase_images(c.rng, phased), lengths=lengths)
+    c.frame(*phase_images(c.rng, phased))
+    c.settle()
+    c.read(CONTROL)
+    c.check_status()
+
+    # A start of frame after three rows restarts the row count, and a row refused for its
+    # exposure does not advance it.
+    long_img, short_img = phase_images(c.rng, phased)
+    c.frame(long_img, short_img, rows=range(3))
+    c.row(long_img[0], 0, sof=True, start=c.now + 20)
+    c.row(short_img[0], 1)
+    c.row(short_img[1], 1)
+    for y in range(1, height):
+        c.row(long_img[y], 0)
+        c.row(short_img[y], 1)
+    c.settle()
+    c.check_status()
+
+    # levels 0 and 4095, refused level writes
+    extreme = dict(phased, clip=4095, black_phase=[0, 4095, 4095, 0])
+    c.write(LEVELS, extreme["black"] | (extreme["clip"] << 16))
+    for addr, word in phase_words(extreme):
+        c.write(addr, word)
+    c.write(CONTROL, 1)
+    c.write(PHASE_LEVELS0, 0x00400040)
+    c.write(PHASE_LEVELS1, 0x0FFF0FFF)
+    c.write(PHASE_LEVELS0, 0, strobe=0x8)
+    c.read(PHASE_LEVELS0)
+    c.read(PHASE_LEVELS1)
+    c.frame(*phase_images(c.rng, extreme))
+    c.read(CONTROL)
+
+    # PHASE_EN cleared without UPDATE
+    # Byte 3 also holds BLACK_P1 bits 11:8, so the write keeps them at 0xF.
+    c.write(PHASE_LEVELS0, 0x0F000000, strobe=0x8)
+    c.read(PHASE_LEVELS0)
+    c.frame(*phase_images(c.rng, extreme))
+    c.settle()
+
+    # cfg_rst_n with the phase shadows loaded
+    c.op("cfg_reset", length=4)
+    c.wait(40)
+    c.read(PHASE_LEVELS0)
+    c.read(PHASE_LEVELS1)
+    c.read(LEVELS)
+    c.frame(*phase_images(c.rng, extreme))
+    c.settle()
+
+    # PHASE_EN cleared by a shadow load
+    for addr, word in phase_words(base):
+        c.write(addr, word)
+    c.program(base)
+    c.read(PHASE_LEVELS0)
+    c.frame(*phase_images(c.rng, base))
+    c.settle()
+    c.check_status()
+
+    # A shadow load on edge n clears UPDATE on n + 1 for an even n and on n + 2 for an odd one.
+    # A phase word written on that edge is refused, and the same write on the next cfg_clk edge
+    # is taken, which the loads on odd edges then pick up.
+    upper = dict(base, phase_en=1, black_phase=[450, 90, 1000, 3000])
+    lower = dict(upper, black_phase=[450, 90, 2200, 700])
+    for parity, (addr, word), loaded in ((0, phase_words(upper)[0], base),
+                                         (1, phase_words(lower)[1], upper)):
+        for offset in (0, 2):
+            c.write(CONTROL, 1)
+            start = c.next_start(20)
+            start += (start + parity) % 2
+            c.op("write", at=update_clear_edge(start) + offset, run=False, addr=addr, data=word)
+            first = len(c.m.beats)
+            c.frame(*phase_images(c.rng, loaded), start=start)
+            assert c.m.beats[first].accepted == start
+            c.settle()
+            c.read(CONTROL)
+            c.read(PHASE_LEVELS0)
+            c.read(PHASE_LEVELS1)
+
+    # cfg_rst_n with a2 on the edge of a shadow load: the frame loads the whole set written
+    # before the reset, and both words read their reset values afterwards
+    final = dict(base, phase_en=1, black_phase=[150, 2600, 20, 800])
+    for addr, word in phase_words(final):
+        c.write(addr, word)
+    c.write(CONTROL, 1)
+    start = c.next_start(20)
+    start += (start + 1) % 2
+    c.op("cfg_reset", at=start - 4, run=False, length=4)
+    first = len(c.m.beats)
+    c.frame(*phase_images(c.rng, final), start=start)
+    assert c.m.beats[first].accepted == start == c.m.cfg_reset_a2
+    assert c.m.frame.cfg == decode({**reset_registers(c.filters), **dict(register_words(final)),
+                                    **dict(phase_words(final))}, c.filters)
+    c.settle()
+    c.read(CONTROL)
+    c.read(PHASE_LEVELS0)
+    c.read(PHASE_LEVELS1)
+    c.check_status()
     c.finish()
 
 
+def phase_images(rng, cfg):
+    """Raw frames below CLIP, with samples at the phase levels and at CLIP in every phase."""
+    width, height, clip = cfg["width"], cfg["height"], cfg["clip"]
+    long_img = [[rng.randrange(clip) for _ in range(width)] for _ in range(height)]
+    short_img = [[rng.randrange(clip) for _ in range(width)] for _ in range(height)]
+    for p in range(4):
+        y, x = p // 2, p % 2
+        level = cfg["black_phase"][p]
+        for i, value in enumerate((level - 1, level, level + 1)):
+            if 0 <= value < clip:
+                long_img[2 + y][2 * i + x] = value
+        short_img[y][4 + x] = clip
+        short_img[2 + y][8 + x] = clip - 1
+        short_img[y][8 + x] = 4095
+    long_img[0][0] = clip
+    long_img[3][width - 1] = 4095
+    long_img[4][6] = clip - 1
+    return long_img, short_img
+
+
 def run_refused(c):
     c.ready_random = False
     cfg = fields(width=64, height=6, alias_threshold=50)
@@ -1073,7 +1228,7 @@
     "random_b": (run_random, 22, PIX_RESET_EDGES),
     "errors": (run_errors, 31, PIX_RESET_EDGES),
     "update": (run_update, 41, PIX_RESET_EDGES),
-    "regmap": (run_regmap, 51, PIX_RESET_EDGES),
+    "black_phase": (run_black_phase, 51, PIX_RESET_EDGES),
     "refused": (run_refused, 61, PIX_RESET_EDGES),
     "pix_reset": (run_pix_reset, 71, PIX_RESET_EDGES),
     "cfg_reset": (run_cfg_reset, 81, PIX_RESET_EDGES),
diff -ruN a/model/pennon_arith.py b/model/pennon_arith.py
--- a/model/pennon_arith.py
+++ b/model/pennon_arith.py
@@ -34,6 +34,13 @@
     return max(sample - black, 0)
 
 
+def black_level(cfg, row, column):
+    """Black level of the sample at frame row and column."""
+    if cfg["phase_en"]:
+        return cfg["black_phase"][2 * (row % 2) + column % 2]
+    return cfg["black"]
+
+
 def exposure_row(rows, y, height, cfg, filters):
     """Luma, pair chroma and clip flags of output row y for one exposure.
 
diff -ruN a/model/pennon_model.py b/model/pennon_model.py
--- a/model/pennon_model.py
+++ b/model/pennon_model.py
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass, field
 
-from pennon_arith import black_clip, output_row, pack_beat
+from pennon_arith import black_clip, black_level, output_row, pack_beat
 
 WAIT, ROWS, REPLAY = "WAIT", "ROWS", "REPLAY"
 
@@ -13,6 +13,8 @@
 
 OKAY, SLVERR = 0, 2
 
+REVISION = 1
+
 # upper bound on the output latency L assumed when spacing status reads after refused beats
 LATENCY_BOUND = 64
 # pixel cycles after a refused beat's tick in which a status read or clear is not predicted
@@ -33,6 +35,8 @@
     0x18: 0x00007FFF,
     0x1C: 0x000F0FFF,
     0x20: 0x0001FFFF,
+    0x34: 0x8FFF0FFF,
+    0x38: 0x0FFF0FFF,
 }
 
 
@@ -66,6 +70,8 @@
         0x18: 256,
         0x1C: 3584 | (3 << 16),
         0x20: 512,
+        0x34: 64 | (64 << 16),
+        0x38: 64 | (64 << 16),
     }
     for k in range(filters):
         for m, word in enumerate(coeff_words(RESET_COEFF[k])):
@@ -108,6 +114,9 @@
         "knee": regs[0x1C] & 0xFFF,
         "knee_shift": (regs[0x1C] >> 16) & 0xF,
         "motion_threshold": regs[0x20] & 0x1FFFF,
+        "black_phase": [regs[0x34] & 0xFFF, (regs[0x34] >> 16) & 0xFFF,
+                        regs[0x38] & 0xFFF, (regs[0x38] >> 16) & 0xFFF],
+        "phase_en": (regs[0x34] >> 31) & 1,
         "coeff": coeff,
     }
 
@@ -362,7 +371,8 @@
         cfg = self.frame.cfg
         width = cfg["width"]
         column = len(row["values"])
-        row["values"].append(black_clip(beat.data, cfg["black"], cfg["clip"]))
+        black = black_level(cfg, self.frame.row, column)
+        row["values"].append(black_clip(beat.data, black, cfg["clip"]))
         row["ticks"].append(n)
         if beat.last and column < width - 1:
             self.set_status(n, LENGTH)
@@ -553,7 +563,7 @@
         if addr == 0x04:
             return word_before, OKAY, 0xFFFFFFFF & ~self.uncertain_bits(n)
         if addr == 0x24:
-            return self.filters, OKAY, 0xFFFFFFFF
+            return self.filters | (REVISION << 8), OKAY, 0xFFFFFFFF
         if register_bits(addr, self.filters) is not None:
             return self.regs[addr], OKAY, 0xFFFFFFFF
         return 0, SLVERR, 0xFFFFFFFF
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -9,8 +9,8 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import gen_cases  # noqa: E402
-from pennon_arith import exposure_row, merge, rnd, black_clip  # noqa: E402
-from pennon_model import decode, reset_registers  # noqa: E402
+from pennon_arith import exposure_row, merge, rnd, black_clip, black_level  # noqa: E402
+from pennon_model import Block, OKAY, SLVERR, decode, reset_registers  # noqa: E402
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
 
@@ -28,6 +28,72 @@
     assert black_clip(3000, 64, 3000) == 4095
 
 
+def test_phase_levels():
+    cfg = decode(reset_registers(2), 2)
+    cfg.update(black=64, black_phase=[60, 200, 1000, 3000])
+    assert [black_level(cfg, y, x) for y in (0, 1) for x in (0, 1)] == [64] * 4
+    cfg["phase_en"] = 1
+    assert [black_level(cfg, y, x) for y in (4, 7) for x in (10, 3)] == [60, 200, 1000, 3000]
+    assert black_clip(2999, black_level(cfg, 1, 1), 4095) == 0
+    assert black_clip(3500, black_level(cfg, 1, 1), 3500) == 4095
+    assert black_clip(3499, black_level(cfg, 0, 0), 3500) == 3439
+
+
+def test_phase_registers():
+    block = Block(3, 3)
+    assert block.read(11, 0x24, 0, 0)[:2] == (0x103, OKAY)
+    assert block.read(11, 0x34, 0, 0)[:2] == (0x00400040, OKAY)
+    assert block.read(11, 0x38, 0, 0)[:2] == (0x00400040, OKAY)
+    assert block.write(11, 0x34, 0xFFFFFFFF, 0xF, False, 0) == OKAY
+    assert block.write(11, 0x38, 0xFFFFFFFF, 0xF, False, 0) == OKAY
+    assert block.regs[0x34] == 0x8FFF0FFF and block.regs[0x38] == 0x0FFF0FFF
+    assert block.write(11, 0x34, 0, 0x8, False, 0) == OKAY
+    assert block.regs[0x34] == 0x00FF0FFF
+
+    # refused while UPDATE is set
+    assert block.write(11, 0x34, 0, 0xF, False, 1) == SLVERR
+    assert block.write(11, 0x38, 0, 0xF, False, 1) == SLVERR
+    assert block.regs[0x34] == 0x00FF0FFF and block.regs[0x38] == 0x0FFF0FFF
+
+    block.cfg_reset_edge(11)
+    assert block.regs[0x34] == 0x00400040 and block.regs[0x38] == 0x00400040
+    assert block.write(11, 0x24, 0, 0xF, False, 0) == SLVERR
+
+
+def test_phase_in_frame():
+    width, height = 8, 5
+    cfg = gen_cases.fields(width=width, height=height, black=64, clip=3000,
+                           black_phase=[60, 200, 1000, 3000], phase_en=1)
+    case = gen_cases.Case("phase", 2, 1)
+    for addr, word in gen_cases.phase_words(cfg):
+        case.write(addr, word)
+    case.program(cfg)
+    raw = [[100 * y + 500 * (x % 2) + 2000 * (y % 2) for x in range(width)] for y in range(height)]
+    raw[2][3] = 3000
+    case.frame(raw, raw, lengths={(1, 0): 3, (3, 1): width + 4})
+    frame = case.m.frame
+    levels = cfg["black_phase"]
+    for y in range(height):
+        for short, rows in ((0, frame.long_rows), (1, frame.short_rows)):
+            for x in range(width):
+                if (y, short) == (1, 0) and x >= 3:
+                    expected = 0
+                elif raw[y][x] >= 3000:
+                    expected = 4095
+                else:
+                    expected = max(raw[y][x] - levels[2 * (y % 2) + x % 2], 0)
+                assert rows[y][x] == expected, (y, short, x)
+
+
+def test_phase_en_clear_is_release_1_0():
+    cfg = decode(reset_registers(2), 2)
+    cfg.update(black=123, black_phase=[0, 4095, 17, 900], phase_en=0)
+    for sample in (0, 122, 123, 124, 2999, 4095):
+        for y in (0, 1):
+            for x in (0, 1):
+                assert black_clip(sample, black_level(cfg, y, x), 3000) == black_clip(sample, 123, 3000)
+
+
 def test_flat_red_patch():
     # R = 1000, G = B = 0 after black level, reset coefficients and thresholds
     width, height = 16, 6
