"""Cycle model of pennon_hdr: sensor port, frame state, registers, shadows and output beats."""

from dataclasses import dataclass, field

from pennon_arith import black_clip, black_level, output_row, pack_beat

WAIT, ROWS, REPLAY = "WAIT", "ROWS", "REPLAY"

ORDER, LENGTH, EXTRA, EARLY_SOF, REPLAY_SOF, REFUSED, NOCONFIG = range(7)
STATUS_NAMES = ["ORDER", "LENGTH", "EXTRA", "EARLY_SOF", "REPLAY_SOF", "REFUSED", "NOCONFIG"]
CONFIGURED_BIT = 8
FRAME_OPEN_BIT = 9
LOCK_BIT = 1

OKAY, SLVERR = 0, 2

REVISION = 2

# upper bound on the output latency L assumed when spacing status reads after refused beats
LATENCY_BOUND = 64
# pixel cycles after a refused beat's tick in which a status read or clear is not predicted
REFUSED_MARGIN = 16
# a frame abandoned by a short start of frame on edge A drains until edge A + ABANDON_DRAIN
ABANDON_DRAIN = 56

RESET_COEFF = [
    [32, 16, 0, 16, 8, 0, 0, 0, 0],
    [40, 16, -4, 20, 8, -2, 0, 0, 0],
    [40, 20, 0, 16, 8, 0, -4, -2, 0],
    [20, 12, 3, 12, 8, 2, 3, 2, 0],
]

REGISTER_BITS = {
    0x08: 0x07FF01FF,
    0x0C: 0x0FFF0FFF,
    0x10: 0x000007FF,
    0x14: 0x0000FFFF,
    0x18: 0x00007FFF,
    0x1C: 0x000F0FFF,
    0x20: 0x0001FFFF,
    0x34: 0x8FFF0FFF,
    0x38: 0x0FFF0FFF,
}


def update_clear_edge(load):
    """cfg_clk edge on which UPDATE clears after a shadow load on pix_clk edge load."""
    return load + 1 if load % 2 == 0 else load + 2


class Ambiguous(Exception):
    """The specification leaves the outcome of this stimulus open."""


def coeff_words(coeff):
    words = []
    for m in range(3):
        word = 0
        for b in range(4):
            j = 4 * m + b
            if j < 9:
                word |= (coeff[j] & 0xFF) << (8 * b)
        words.append(word)
    return words


def reset_registers(filters):
    regs = {
        0x08: 320 | (960 << 16),
        0x0C: 64 | (4095 << 16),
        0x10: 1024,
        0x14: 2 | (4 << 4) | (4 << 8) | (6 << 12),
        0x18: 256,
        0x1C: 3584 | (3 << 16),
        0x20: 512,
        0x34: 64 | (64 << 16),
        0x38: 64 | (64 << 16),
    }
    for k in range(filters):
        for m, word in enumerate(coeff_words(RESET_COEFF[k])):
            regs[0x40 + 16 * k + 4 * m] = word
    return regs


def register_bits(addr, filters):
    if addr in REGISTER_BITS:
        return REGISTER_BITS[addr]
    if 0x40 <= addr < 0x40 + 16 * filters:
        m = (addr - 0x40) % 16 // 4
        return {0: 0xFFFFFFFF, 1: 0xFFFFFFFF, 2: 0xFF}.get(m)
    return None


def signed8(x):
    return x - 256 if x & 0x80 else x


def decode(regs, filters):
    coeff = []
    for k in range(filters):
        values = []
        for j in range(9):
            word = regs[0x40 + 16 * k + 4 * (j // 4)]
            values.append(signed8((word >> (8 * (j % 4))) & 0xFF))
        coeff.append(values)
    return {
        "width": 4 * (regs[0x08] & 0x1FF),
        "height": (regs[0x08] >> 16) & 0x7FF,
        "black": regs[0x0C] & 0xFFF,
        "clip": (regs[0x0C] >> 16) & 0xFFF,
        "ratio": regs[0x10] & 0x7FF,
        "shift_a": regs[0x14] & 0xF,
        "shift_b": (regs[0x14] >> 4) & 0xF,
        "gain_shift": (regs[0x14] >> 8) & 0xF,
        "dir_shift": (regs[0x14] >> 12) & 0xF,
        "alias_threshold": regs[0x18] & 0x7FFF,
        "knee": regs[0x1C] & 0xFFF,
        "knee_shift": (regs[0x1C] >> 16) & 0xF,
        "motion_threshold": regs[0x20] & 0x1FFFF,
        "black_phase": [regs[0x34] & 0xFFF, (regs[0x34] >> 16) & 0xFFF,
                        regs[0x38] & 0xFFF, (regs[0x38] >> 16) & 0xFFF],
        "phase_en": (regs[0x34] >> 31) & 1,
        "coeff": coeff,
    }


@dataclass
class Beat:
    data: int
    sof: int = 0
    short: int = 0
    last: int = 0
    wait: int = 0
    absolute: bool = False
    accepted: int = None


@dataclass
class Op:
    kind: str              # write, read, write_read, pix_reset, scan_reset, cfg_reset, both_reset, end
    cycle: int
    addr: int = 0
    data: int = 0
    strobe: int = 0xF
    length: int = 4
    skew: int = 0          # cfg cycles by which W follows AW (negative: AW follows W)
    delay: int = 0         # cfg cycles before bready or rready
    relative: bool = False  # cycle counts from the output latency L
    loose: bool = False    # expectation given by the scenario, not checked for races
    bresp: int = 0
    rresp: int = 0
    rdata: int = 0
    rmask: int = 0xFFFFFFFF
    expect: int = None     # scenario override of the read value
    effect: int = None
    abandoned: bool = False  # cut off by cfg_rst_n before its last handshake


@dataclass
class OutBeat:
    tick: int
    base: int
    data: int
    user: int
    last: int
    refuse: bool = False
    frame: int = 0


@dataclass
class Frame:
    number: int
    cfg: dict
    start: int
    long_rows: dict = field(default_factory=dict)
    short_rows: dict = field(default_factory=dict)
    row: int = 0


class Block:
    """Edge-by-edge model; edge n is the pix_clk rising edge counted from 1.

    cfg_clk rises on odd edges. A beat accepted at edge n, or any tick at edge n,
    is said to happen in cycle n.
    """

    def __init__(self, filters, first_edge):
        self.filters = filters
        self.cycle = first_edge - 1
        self.regs = reset_registers(filters)
        self.update = 0
        self.update_clear = None
        self.update_cleared = None
        self.lock = 0
        self.beats = []
        self.next_beat = 0
        self.last_accept = 0
        self.ops = []
        self.outputs = []
        self.ready_trace = []
        self.events = []
        self.frames = 0
        self.refuse_beats = set()
        self.pix_reset_a1 = None
        self.pix_reset_e2 = None
        self.cfg_reset_a2 = None
        self.cfg_idle = None
        self.pending_set = {}
        self.status_due = {}
        self.status_reset = None
        self.log = []
        self.reset_pix()

    # pix domain reset state
    def reset_pix(self):
        self.mode = WAIT
        self.drop = False
        self.configured = False
        self.shadow = decode(reset_registers(4), self.filters)
        self.status = 0
        self.frame = None
        self.row = None
        self.tail = False
        self.ready_low_until = 0
        self.pad = None
        self.replay_end = None
        self.expect_short = False
        self.drain_until = None

    # stimulus
    def add_beat(self, beat):
        self.beats.append(beat)

    def add_op(self, op):
        if op.kind in ("write", "read", "write_read") and op.cycle % 2 == 0 and not op.relative:
            raise ValueError(f"cfg op at even cycle {op.cycle}")
        if op.cycle <= self.cycle:
            raise ValueError(f"op at {op.cycle} is in the past ({self.cycle})")
        if op.skew and not (op.kind == "write" or (op.kind == "write_read" and op.loose and op.skew > 0)):
            raise ValueError("only a plain write may skew its channels")
        op.effect = op.cycle + (2 * abs(op.skew) if op.kind == "write" else 0)
        for other in list(self.ops):
            if self.abandons(op, other):
                other.abandoned = True
                self.ops.remove(other)
            if self.abandons(other, op):
                op.abandoned = True
        if op.abandoned:
            return op
        self.ops.append(op)
        self.ops.sort(key=lambda o: o.effect)
        return op

    def pending_beats(self):
        return self.next_beat < len(self.beats)

    def offer_cycle(self):
        beat = self.beats[self.next_beat]
        if beat.absolute:
            return max(self.last_accept + 1, beat.wait)
        return self.last_accept + beat.wait + 1

    # state queries
    def tready(self, n):
        if self.pix_reset_a1 is not None and self.pix_reset_a1 < n <= self.pix_reset_e2:
            return 0
        return 0 if n <= self.ready_low_until else 1

    def status_word(self):
        word = self.status
        if self.configured:
            word |= 1 << CONFIGURED_BIT
        if self.mode != WAIT:
            word |= 1 << FRAME_OPEN_BIT
        return word

    def set_status(self, n, bit):
        # the sticky bit is set on the edge after the event
        if n + 1 <= self.cycle:
            self.status |= 1 << bit
        else:
            self.status_due.setdefault(n + 1, set()).add(bit)
        self.events.append((n, bit))

    @staticmethod
    def abandons(reset, op):
        # the master drops its valids at cfg_rst_n, so a handshake still to come never happens
        return (reset.kind in ("cfg_reset", "both_reset") and op.kind in ("write", "read", "write_read")
                and op.cycle < reset.cycle <= op.effect)

    # simulation
    def run_until(self, cycle):
        while self.cycle < cycle:
            self.step()

    def run_until_accepted(self, extra=0):
        while self.pending_beats():
            self.step()
        self.run_until(self.cycle + extra)
        return self.cycle

    def step(self):
        n = self.cycle + 1
        self.cycle = n

        # the replay state ends on edge replay_end, so a read on the next edge sees WAIT
        if self.mode == REPLAY and n > self.replay_end:
            self.mode = WAIT

        word_before = self.status_word()
        update_before = self.update
        lock_before = self.lock
        regs_before = dict(self.regs)

        # UPDATE clears on the first cfg_clk edge after a shadow load
        if self.update_clear == n:
            self.update = 0
            self.update_clear = None
            self.update_cleared = n

        # ready trace
        ready = self.tready(n)
        if not self.ready_trace or self.ready_trace[-1][1] != ready:
            self.ready_trace.append((n, ready))

        # A STATUS clear written on this edge removes what the register held before it, and a
        # bit that the hardware sets on this edge (an event on the last one) survives.
        for op in self.ops:
            if op.effect == n and op.kind in ("write", "write_read") and op.addr & 0xFC == 0x04 and op.strobe & 1:
                self.status &= ~(op.data & 0x7F)
        in_reset = self.pix_reset_a1 is not None and self.pix_reset_a1 < n <= self.pix_reset_e2 - 1
        due = self.status_due.pop(n, set())
        if not in_reset:
            for bit in due:
                self.status |= 1 << bit
            for bit in self.pending_set.pop(n, []):
                self.set_status(n, bit)
            if self.pad is not None and self.pad["next"] == n:
                self.pad_tick(n)

        beat = None
        if self.pending_beats() and n >= self.offer_cycle() and ready:
            beat = self.beats[self.next_beat]
            beat.accepted = n
            self.next_beat += 1
            self.last_accept = n
            self.accept(n, beat, update_before, regs_before)

        # configuration ops sample the state from before this edge
        while self.ops and self.ops[0].effect <= n:
            op = self.ops.pop(0)
            self.run_op(n, op, word_before, update_before, lock_before)

        if self.pix_reset_a1 == n:
            self.pix_reset_edge(n)
        if self.status_reset == n:
            self.status = 0
            self.status_reset = None
        if self.cfg_reset_a2 == n:
            self.cfg_reset_edge(n)

    # sensor beats
    def accept(self, n, beat, update_before, regs_before):
        if self.tail:
            if beat.last:
                self.tail = False
                self.ready_low_until = n + 8
            return
        if self.row is None:
            self.first_beat(n, beat, update_before, regs_before)
        row = self.row
        if row["discard"]:
            if beat.last:
                self.ready_low_until = n + 8
                self.row = None
            return
        cfg = self.frame.cfg
        width = cfg["width"]
        column = len(row["values"])
        black = black_level(cfg, self.frame.row, column)
        row["values"].append(black_clip(beat.data, black, cfg["clip"]))
        row["ticks"].append(n)
        if beat.last and column < width - 1:
            self.set_status(n, LENGTH)
            self.pad = {"next": n + 1}
            self.ready_low_until = n + (width - 1 - column) + 8
        elif beat.last:
            self.ready_low_until = n + 8
            self.row_end(n)
        elif column == width - 1:
            self.set_status(n, LENGTH)
            self.ready_low_until = n + 8
            self.tail = True
            self.row_end(n)

    def pad_tick(self, n):
        row = self.row
        row["values"].append(0)
        row["ticks"].append(n)
        if len(row["values"]) == self.frame.cfg["width"]:
            self.pad = None
            self.row_end(n)
        else:
            self.pad["next"] = n + 1

    def first_beat(self, n, beat, update_before, regs_before):
        discard = {"discard": True}
        if self.mode == WAIT:
            if beat.sof:
                # Beats of an abandoned frame still leave on its shadows, so a load waits for
                # the drain and UPDATE stays set.
                draining = self.drain_until is not None and n <= self.drain_until
                if update_before and not draining:
                    self.load_shadows(n, regs_before)
                    self.start_frame(n, beat)
                elif self.configured:
                    if update_before:
                        self.log.append((n, "shadow load held until the drain ends"))
                    self.start_frame(n, beat)
                else:
                    self.set_status(n, NOCONFIG)
                    self.drop = True
                    self.row = discard
            else:
                if not self.drop:
                    self.set_status(n, EXTRA)
                self.row = discard
        elif self.mode == ROWS:
            if beat.sof:
                self.set_status(n, EARLY_SOF)
                self.log.append((n, "early start of frame"))
                if beat.short:
                    self.drain_until = n + ABANDON_DRAIN
                self.start_frame(n, beat)
            elif bool(beat.short) == self.expect_short:
                self.row = self.new_row(beat)
            else:
                self.set_status(n, ORDER)
                self.row = discard
        else:
            if beat.sof:
                self.set_status(n, REPLAY_SOF)
                self.drop = True
            elif not self.drop:
                self.set_status(n, EXTRA)
            self.row = discard

    def load_shadows(self, n, regs_before):
        self.shadow = decode(regs_before, self.filters)
        self.configured = True
        self.update_clear = update_clear_edge(n)
        self.log.append((n, "shadow load"))

    def start_frame(self, n, beat):
        if beat.short:
            self.set_status(n, ORDER)
            self.drop = True
            self.mode = WAIT
            self.frame = None
            self.row = {"discard": True}
            return
        self.mode = ROWS
        self.drop = False
        self.frames += 1
        self.frame = Frame(self.frames, dict(self.shadow), n)
        self.expect_short = False
        self.row = self.new_row(beat)
        self.log.append((n, f"frame {self.frames} starts, {self.shadow['width']}x{self.shadow['height']}"))

    def new_row(self, beat):
        return {"discard": False, "short": bool(beat.short), "values": [], "ticks": []}

    def row_end(self, n):
        row = self.row
        frame = self.frame
        self.row = None
        row["ticks"] += [n + 1, n + 2]
        y = frame.row
        if not row["short"]:
            frame.long_rows[y] = row["values"]
            self.expect_short = True
            return
        frame.short_rows[y] = row["values"]
        self.expect_short = False
        frame.row += 1
        height = frame.cfg["height"]
        if y >= 2:
            self.emit_row(frame, y - 2, row["ticks"])
        if frame.row == height:
            self.mode = REPLAY
            self.replay_end = n + 4 * frame.cfg["width"] + 88
            width = frame.cfg["width"]
            for number, out_y in ((1, height - 2), (3, height - 1)):
                start = n + 9 + number * (width + 8)
                self.emit_row(frame, out_y, [start + j for j in range(width + 2)])
            self.log.append((n, f"frame {frame.number} replay until {self.replay_end}"))

    def emit_row(self, frame, y, ticks):
        width = frame.cfg["width"]
        luma, c1, c2 = output_row(frame.long_rows, frame.short_rows, y, frame.cfg["height"],
                                  frame.cfg, self.filters)
        for x in range(width):
            pair = x // 2
            tick = ticks[2 * pair + 3]
            refuse = (frame.number, y, x) in self.refuse_beats
            self.outputs.append(OutBeat(tick, tick + (x & 1), pack_beat(luma[x], c1[x], c2[x]),
                                        int(y == 0 and x == 0), int(x == width - 1),
                                        refuse=refuse, frame=frame.number))
            if refuse:
                if tick <= self.cycle:
                    self.set_status(tick, REFUSED)
                else:
                    self.pending_set.setdefault(tick, []).append(REFUSED)

    # resets
    def pix_reset_edge(self, n):
        """Edge a1: frame state and CONFIGURED read as reset from a2, the sticky bits from a2 + 1."""
        lost = [b for b in self.outputs if b.tick > n]
        self.outputs = [b for b in self.outputs if b.tick <= n]
        if lost:
            self.log.append((n, f"pix reset drops {len(lost)} scheduled beats"))
        # the acknowledge clears on a2, so UPDATE only clears if cfg_clk has an edge by then
        if self.update_clear is not None and self.update_clear > n + 1:
            self.update_clear = None
        if any(cycle > n for cycle in self.pending_set) or any(b.refuse for b in lost):
            raise Ambiguous(f"pix reset at {n} cuts off a refused beat")
        if any(b.refuse for b in self.outputs if b.tick > n - LATENCY_BOUND):
            raise Ambiguous(f"pix reset at {n} may cut off a refused beat")
        status = self.status
        self.reset_pix()
        self.status = status
        self.status_due = {}
        self.status_reset = n + 1
        self.log.append((n, "pix reset"))

    def cfg_reset_edge(self, n):
        # LOCK clears after a1 in the design, one edge before the registers, but the slave takes
        # no transfer until e3, so clearing it here on a2 looks the same from the ports.
        self.regs = reset_registers(self.filters)
        self.update = 0
        self.update_clear = None
        self.lock = 0
        self.log.append((n, "cfg reset"))

    # configuration ops
    def run_op(self, n, op, word_before, update_before, lock_before):
        if op.kind in ("pix_reset", "scan_reset", "both_reset"):
            self.pix_reset_a1 = n + 1
            self.pix_reset_e2 = n + op.length + 2
        if op.kind == "cfg_reset" or op.kind == "both_reset":
            a0 = n if n % 2 == 1 else n + 1
            self.cfg_reset_a2 = a0 + 4
            self.cfg_idle = (n, a0 + 2 * op.length + 6)
        if op.kind in ("pix_reset", "scan_reset", "cfg_reset", "both_reset", "end"):
            return
        if self.cfg_idle and self.cfg_idle[0] <= op.cycle < self.cfg_idle[1]:
            raise Ambiguous(f"transfer at {op.cycle} while cfg_rst_n holds the master")
        if op.kind in ("read", "write_read"):
            op.rdata, op.rresp, mask = self.read(n, op.addr, word_before, update_before, lock_before)
            if op.expect is not None:
                op.rdata = op.expect
            elif not op.loose:
                op.rmask &= mask
        if op.kind in ("write", "write_read"):
            op.bresp = self.write(n, op.addr, op.data, op.strobe, op.loose, update_before, lock_before)

    def uncertain_bits(self, n):
        # REFUSED follows the output latency L, which the vectors do not assume
        mask = 0
        for cycle, bit in self.events:
            if bit == REFUSED and n - LATENCY_BOUND - REFUSED_MARGIN <= cycle <= n + 2:
                mask |= 1 << bit
        return mask

    def read(self, n, addr, word_before, update_before, lock_before=0):
        addr &= 0xFC
        if addr == 0x00:
            return update_before | (lock_before << LOCK_BIT), OKAY, 0xFFFFFFFF
        if addr == 0x04:
            return word_before, OKAY, 0xFFFFFFFF & ~self.uncertain_bits(n)
        if addr == 0x24:
            return self.filters | (REVISION << 8), OKAY, 0xFFFFFFFF
        if register_bits(addr, self.filters) is not None:
            return self.regs[addr], OKAY, 0xFFFFFFFF
        return 0, SLVERR, 0xFFFFFFFF

    def write(self, n, addr, data, strobe, loose, update_before, lock_before=0):
        addr &= 0xFC
        lanes = 0
        for b in range(4):
            if strobe >> b & 1:
                lanes |= 0xFF << (8 * b)
        if addr == 0x00:
            # the clear of a shadow load wins over a write on its own edge
            if strobe & 1 and data & 1 and self.update_cleared != n:
                self.update = 1
            if strobe & 1 and data >> LOCK_BIT & 1:
                self.lock = 1
            return OKAY
        if addr == 0x04:
            # the clear itself is applied at the start of the edge, in step()
            if strobe & 1 and not loose and self.uncertain_bits(n) & data:
                raise Ambiguous(f"STATUS clear at {n} races a refused beat")
            return OKAY
        bits = register_bits(addr, self.filters)
        if bits is None:
            return SLVERR
        # LOCK guards the same registers as UPDATE, until cfg_rst_n
        if update_before or lock_before:
            return SLVERR
        value = ((self.regs[addr] & ~lanes) | (data & lanes)) & bits
        if addr == 0x08:
            width4 = value & 0x1FF
            height = (value >> 16) & 0x7FF
            if not (2 <= width4 <= 320 and 4 <= height <= 2047):
                return SLVERR
        self.regs[addr] = value
        return OKAY
