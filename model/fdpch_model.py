#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

NUM_CHANNELS = 3
REVISION = 1
NUM_CODES = NUM_CHANNELS - 1
NUM_CELLS = 12
NUM_PATHS = 8
NUM_USERS = NUM_CELLS * NUM_CODES * 10
CHANNEL_CHOICES = (3, 4, 5)
FRAME_CHIPS = 38400
SYMBOL_CHIPS = 256
SYMBOLS_PER_FRAME = FRAME_CHIPS // SYMBOL_CHIPS
BUFFER_CHIPS = 1024

MASK18 = (1 << 18) - 1
X_TAPS = (7, 0)
Y_TAPS = (10, 7, 5, 0)
X_Q_MASK = (1 << 4) | (1 << 6) | (1 << 15)
Y_Q_MASK = (1 << 5) | (1 << 6) | sum(1 << bit for bit in range(8, 16))
Y_START = MASK18


def set_channels(channels):
    # three channels in fdpch, five in fdpch480, four only for the cases of fdpch at four channels. the code and
    # user counts follow
    global NUM_CHANNELS, NUM_CODES, NUM_USERS
    if channels not in CHANNEL_CHOICES:
        raise ValueError(f"{channels} channels, not one of {CHANNEL_CHOICES}")
    NUM_CHANNELS = channels
    NUM_CODES = channels - 1
    NUM_USERS = NUM_CELLS * NUM_CODES * 10


def set_beat(cycles):
    # clk_core cycles a chip: 30 at 115.2 MHz, 36 at 138.24 MHz
    global BEAT_CYCLES_MIN
    if cycles not in BEAT_CHOICES:
        raise ValueError(f"{cycles} cycles a chip, not one of {BEAT_CHOICES}")
    BEAT_CYCLES_MIN = cycles


def parity(value):
    return bin(value).count("1") & 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev8(value):
    return int(f"{value & 0xFF:08b}"[::-1], 2)


# gold code

def gold_step(x, y):
    x_new = ((x >> 7) ^ x) & 1
    y_new = ((y >> 10) ^ (y >> 7) ^ (y >> 5) ^ y) & 1
    return (x >> 1) | (x_new << 17), (y >> 1) | (y_new << 17)


def gold_chip(x, y):
    return (x ^ y) & 1, parity(x & X_Q_MASK) ^ parity(y & Y_Q_MASK)


def gold_chips(x, y, n):
    chips = []
    for _ in range(n):
        chips.append(gold_chip(x, y))
        x, y = gold_step(x, y)
    return chips


def gold_advance(x, y, n):
    for _ in range(n):
        x, y = gold_step(x, y)
    return x, y


# jump matrices as row masks: bit r of the result is the parity of row[r] & state

def step_matrix(taps):
    rows = [1 << (r + 1) for r in range(17)]
    rows.append(sum(1 << tap for tap in taps))
    return rows


def matrix_apply(matrix, state):
    return sum(parity(row & state) << r for r, row in enumerate(matrix))


def matrix_multiply(a, b):
    rows = []
    for row in a:
        result = 0
        for j in range(18):
            if row >> j & 1:
                result ^= b[j]
        rows.append(result)
    return rows


def matrix_power(matrix, n):
    result = [1 << r for r in range(18)]
    base = matrix
    while n:
        if n & 1:
            result = matrix_multiply(base, result)
        base = matrix_multiply(base, base)
        n >>= 1
    return result


# the code generator's long jump, eight symbols a cycle
CODE_STRIDE_SYMBOLS = 8


def jump_matrices(steps=SYMBOL_CHIPS):
    return matrix_power(step_matrix(X_TAPS), steps), matrix_power(step_matrix(Y_TAPS), steps)


def gold_jump(x, y, matrices=None):
    mx, my = matrices or jump_matrices()
    return matrix_apply(mx, x), matrix_apply(my, y)


# code sequences over a whole frame

_y_sequence = None
_x_sequences = {}


def _register_sequence(start, taps, length):
    bits = [(start >> j) & 1 for j in range(18)]
    for n in range(length - 18):
        value = 0
        for tap in taps:
            value ^= bits[n + tap]
        bits.append(value)
    return np.array(bits, dtype=np.int8)


def frame_code(xstate):
    """sI and sQ (+1/-1) of every chip of the frame for an x start state"""
    global _y_sequence
    if xstate in _x_sequences:
        return _x_sequences[xstate]
    length = FRAME_CHIPS + 18
    if _y_sequence is None:
        _y_sequence = _register_sequence(Y_START, Y_TAPS, length)
    xs = _register_sequence(xstate & MASK18, X_TAPS, length)
    ys = _y_sequence
    n = FRAME_CHIPS
    ci = xs[:n] ^ ys[:n]
    cq = xs[4:n + 4] ^ xs[6:n + 6] ^ xs[15:n + 15]
    for j in (5, 6, 8, 9, 10, 11, 12, 13, 14, 15):
        cq = cq ^ ys[j:n + j]
    code = (1 - 2 * ci.astype(np.int64), 1 - 2 * cq.astype(np.int64))
    _x_sequences[xstate] = code
    return code


def symbol_code(xstate, k):
    s_i, s_q = frame_code(xstate)
    return s_i[256 * k:256 * k + 256], s_q[256 * k:256 * k + 256]


# ovsf

def ovsf_chip(n, i):
    return 1 - 2 * parity(bitrev8(n) & i)


_ovsf_rows = {}


def ovsf_row(n):
    if n not in _ovsf_rows:
        _ovsf_rows[n] = np.array([ovsf_chip(n, i) for i in range(SYMBOL_CHIPS)], dtype=np.int64)
    return _ovsf_rows[n]


# samples

def unpack_beat(tdata):
    """samples[phase][antenna] = (I, Q)"""
    samples = []
    for phase in range(2):
        pair = []
        for antenna in range(2):
            word = tdata >> (32 * phase + 16 * antenna)
            pair.append((wrap(word & 0xFF, 8), wrap((word >> 8) & 0xFF, 8)))
        samples.append(pair)
    return samples


def pack_beat(samples):
    tdata = 0
    for phase in range(2):
        for antenna in range(2):
            i, q = samples[phase][antenna]
            tdata |= ((q & 0xFF) << 8 | (i & 0xFF)) << (32 * phase + 16 * antenna)
    return tdata


def beat_components(beats, phase):
    """I and Q arrays [antenna][chip] of one phase"""
    words = np.asarray(beats, dtype=np.uint64) >> np.uint64(32 * phase)
    parts = []
    for antenna in range(2):
        field16 = (words >> np.uint64(16 * antenna)) & np.uint64(0xFFFF)
        i = (field16 & np.uint64(0xFF)).astype(np.int64)
        q = (field16 >> np.uint64(8)).astype(np.int64)
        parts.append((np.where(i > 127, i - 256, i), np.where(q > 127, q - 256, q)))
    return parts


# despreading

def despread_symbol(beats, phase, s_i, s_q, codes):
    """correlator results [channel][antenna] = (I, Q), channel 0 the CPICH"""
    s_i = np.asarray(s_i, dtype=np.int64)
    s_q = np.asarray(s_q, dtype=np.int64)
    results = []
    parts = beat_components(beats, phase)
    channel_codes = [None] + list(codes)
    for code in channel_codes:
        row = ovsf_row(0 if code is None else code)
        per_antenna = []
        for i, q in parts:
            re = int(np.sum(row * (i * s_i + q * s_q)))
            im = int(np.sum(row * (q * s_i - i * s_q)))
            per_antenna.append((wrap(re, 17), wrap(im, 17)))
        results.append(per_antenna)
    return results


def despread_symbol_gold(beats, phase, x, y, codes):
    chips = gold_chips(x, y, SYMBOL_CHIPS)
    s_i = [1 - 2 * c[0] for c in chips]
    s_q = [1 - 2 * c[1] for c in chips]
    return despread_symbol(beats, phase, s_i, s_q, codes)


# channel estimate

def cpich_turn(p):
    p_i, p_q = p
    return (p_i + p_q) >> 2, (p_q - p_i) >> 2


def channel_filter(p, h, est_shift, start):
    x = cpich_turn(p)
    if start:
        return x
    return tuple(hc + ((xc - hc) >> est_shift) for xc, hc in zip(x, h))


# combining

def combine(h, d):
    """sum over both antennas of conj(h) d >>> 8, before the 32-bit partial sum"""
    re_total = 0
    im_total = 0
    for (h_i, h_q), (d_i, d_q) in zip(h, d):
        re_total += (h_i * d_i + h_q * d_q) >> 8
        im_total += (h_i * d_q - h_q * d_i) >> 8
    return re_total, im_total


def psum_add(psum, term):
    return wrap(psum[0] + term[0], 32), wrap(psum[1] + term[1], 32)


# sir and tpc

@dataclass
class SirResult:
    tpc: int
    up: int
    amp: int
    noise: int


def sir_update(re, im, amp, noise, start, target, amp_shift, noise_shift):
    u = re + im
    v = re - im
    tpc = 1 if u < 0 else 0
    ma = min(abs(u) >> 6, 65535)
    mn = min(abs(v) >> 6, 65535)
    pn = (mn * mn) >> 8
    if start:
        amp, noise = ma, pn
    else:
        amp = amp + ((ma - amp) >> amp_shift)
        noise = noise + ((pn - noise) >> noise_shift)
    up = 1 if amp * amp < (target * noise) << 4 else 0
    return SirResult(tpc, up, amp, noise)


# record

def user_number(cell, code, k):
    return (cell * NUM_CODES + code) * 10 + k % 10


def record_word(user, k, tpc, up, start, amp, noise):
    return (user << 55 | k << 47 | tpc << 46 | up << 45 | (1 if start else 0) << 44
            | (amp & 0xFFFF) << 28 | (noise & 0xFFFFFF) << 4)


def record_fields(word):
    return {
        "user": word >> 55 & 0x1FF,
        "symbol": word >> 47 & 0xFF,
        "tpc": word >> 46 & 1,
        "up": word >> 45 & 1,
        "start": word >> 44 & 1,
        "amp": word >> 28 & 0xFFFF,
        "noise": word >> 4 & 0xFFFFFF,
    }


# control entries and registers

KIND_WRITE = 0x01
KIND_READ = 0x02
KIND_CORE_RESET = 0x03
KIND_APB_RESET = 0x04
KIND_HOLD = 0x05
KIND_RELEASE = 0x06
KIND_IDLE = 0x07
KIND_OFFER = 0x08
KIND_BOTH_RESETS = 0x09
KIND_CUT_READ = 0x0A
KIND_MBIST_START = 0x0B
KIND_MBIST_WAIT = 0x0C

FLAG_ERROR = 0x01
FLAG_EITHER = 0x02
FLAG_EXACT = 0x04
FLAG_AT_RELEASE = 0x08
FLAG_OPEN = 0x10

CUT_CORE = 1 << 31

OPTION_SLOW_SINK = 0x01
OPTION_LONG_WAITS = 0x02

ID_VALUE = 0x46445043
REG_ID = 0x0000
REG_PARAMS = 0x0004
REG_FILTER = 0x0008
REG_DROPPED = 0x000C
REG_PASSES = 0x0010
REG_INPUT_WAIT = 0x0014
REG_MBIST_CTRL = 0x0020
REG_MBIST_STATUS = 0x0024
REG_MBIST_FAIL = 0x0028
CELL_BASE = 0x0400
CELL_STRIDE = 0x40
EST_BASE = 0x1800
USER_BASE = 0x2000


def cell_timing_address(c):
    return CELL_BASE + CELL_STRIDE * c


def cell_xstate_address(c):
    return CELL_BASE + CELL_STRIDE * c + 0x4


def cell_codes_address(c):
    return CELL_BASE + CELL_STRIDE * c + 0x8


def path_address(c, p):
    return CELL_BASE + CELL_STRIDE * c + 0x20 + 4 * p


def est_address(q, low=False):
    return EST_BASE + 8 * q + (4 if low else 0)


def user_address(u, offset=0):
    return USER_BASE + 16 * u + offset


def decode_address(address):
    address &= 0x3FFC
    fixed = {REG_ID: ("id",), REG_PARAMS: ("params",), REG_FILTER: ("filter",),
             REG_DROPPED: ("dropped",), REG_PASSES: ("passes",), REG_INPUT_WAIT: ("input_wait",),
             REG_MBIST_CTRL: ("mbist_ctrl",), REG_MBIST_STATUS: ("mbist_status",), REG_MBIST_FAIL: ("mbist_fail",)}
    if address in fixed:
        return fixed[address]
    if CELL_BASE <= address < CELL_BASE + CELL_STRIDE * NUM_CELLS:
        c, offset = divmod(address - CELL_BASE, CELL_STRIDE)
        if offset == 0x0:
            return ("timing", c)
        if offset == 0x4:
            return ("xstate", c)
        if offset == 0x8:
            return ("codes", c)
        if offset >= 0x20:
            return ("path", c, (offset - 0x20) // 4)
        return None
    if EST_BASE <= address < EST_BASE + 8 * NUM_CELLS * NUM_PATHS:
        q, offset = divmod(address - EST_BASE, 8)
        return ("est", q, offset // 4)
    if USER_BASE <= address < USER_BASE + 16 * NUM_USERS:
        u, offset = divmod(address - USER_BASE, 16)
        names = {0x0: "user_ctrl", 0x4: "user_amp", 0x8: "user_noise"}
        return (names[offset], u) if offset in names else None
    return None


@dataclass
class Control:
    chip: int
    kind: int
    flags: int = 0
    address: int = 0
    data: int = 0

    def word(self):
        return (self.chip << 64 | self.kind << 56 | self.flags << 48
                | (self.address & 0xFFFF) << 32 | (self.data & 0xFFFFFFFF))


def write(chip, address, data):
    return Control(chip, KIND_WRITE, 0, address, data)


def read(chip, address):
    return Control(chip, KIND_READ, 0, address, 0)


@dataclass
class Record:
    user: int
    symbol: int
    word: int
    end_beat: int
    ready_beat: int
    done_time: int
    uncertain: bool = False
    tainted: bool = False


@dataclass
class CellConfig:
    timing: int = 0
    xstate: int = 0
    codes: list = field(default_factory=lambda: [0] * NUM_CODES)
    enable: list = field(default_factory=lambda: [0] * NUM_PATHS)
    delay: list = field(default_factory=lambda: [0] * NUM_PATHS)

    def copy(self):
        return CellConfig(self.timing, self.xstate, list(self.codes), list(self.enable), list(self.delay))

    def last_path(self):
        best = None
        for p in range(NUM_PATHS):
            if self.enable[p] and (best is None or self.delay[p] >> 1 >= self.delay[best] >> 1):
                best = p
        return best


# cycle bounds used only to decide which records and reads are certain
BEAT_CYCLES_MIN = 30
BEAT_CHOICES = (30, 36)
SCAN_CYCLES = 26
PASS_CYCLES_MAX = 72
BURST_SLACK_CYCLES = 450
RECORD_TAIL_CYCLES = 400 + BURST_SLACK_CYCLES
PASS_TAIL_CYCLES = 100 + BURST_SLACK_CYCLES
APB_CYCLES_MIN = 10
RESET_CYCLES_MIN = 23
RELEASE_MARGIN_BEATS = 16
WRITE_QUEUE_BEATS = 4
QUEUE_RECORDS = 64
NUM_MACROS = 7

# memory self-test: March C- on two backgrounds (10 operations a word each) and the mask element (4), over the
# 512 words of the deepest macro
MBIST_OPERATIONS = 512 * (10 * 2 + 4)
MBIST_MASK_ELEMENT = 12


class Fdpch:
    def __init__(self, jump_clears=True):
        self.jump_clears = jump_clears
        self.problems = []
        self.records = []
        self.access_results = {}
        self.passes_bounds = []
        self.pass_log = []
        self.cut_log = []
        self.now = 0
        self.holding = None
        self.holding_whole = False
        self.hold_windows = []
        self.beat_index = 0
        self.idle_pending = 0
        self.clear_registers()

        # memories come up undefined
        self.buffer = np.zeros(BUFFER_CHIPS, dtype=np.uint64)
        self.buffer_bad = np.ones(BUFFER_CHIPS, dtype=bool)
        self.est = [((0, 0), (0, 0)) for _ in range(NUM_CELLS * NUM_PATHS)]
        self.est_bad = [[True, True] for _ in range(NUM_CELLS * NUM_PATHS)]
        self.path_busy_until = [0] * (NUM_CELLS * NUM_PATHS)
        self.user_known = [False] * NUM_USERS
        self.user_enable = [0] * NUM_USERS
        self.user_start = [0] * NUM_USERS
        self.user_target = [0] * NUM_USERS
        self.user_amp = [0] * NUM_USERS
        self.user_noise = [0] * NUM_USERS
        self.user_bad = [True] * NUM_USERS
        self.user_busy_until = [0] * NUM_USERS
        self.reset_core()
        self.dropped_known = True
        self.clear_mbist()

    def problem(self, text):
        self.problems.append(f"beat {self.beat_index}: {text}")

    # registers

    def clear_registers(self):
        self.est_shift = 0
        self.amp_shift = 0
        self.noise_shift = 0
        self.staged = [CellConfig() for _ in range(NUM_CELLS)]

    def reset_core(self):
        self.frame_next = 0
        self.write_pos = 0
        self.active = [CellConfig() for _ in range(NUM_CELLS)]
        self.last_path = [None] * NUM_CELLS
        self.path_start = [True] * (NUM_CELLS * NUM_PATHS)
        self.reload = [True] * NUM_CELLS
        self.code_symbol = [None] * NUM_CELLS
        self.last_boundary = [None] * NUM_CELLS
        self.clear_psums()
        self.last_jump = None
        self.pass_free = self.now
        self.pass_done = []
        self.pass_done_count = 0
        self.dropped = 0
        self.dropped_known = False

    def clear_psums(self):
        self.psum = [(0, 0)] * (NUM_CELLS * NUM_CODES)
        self.psum_bad = [False] * (NUM_CELLS * NUM_CODES)
        self.psum_cut = [False] * (NUM_CELLS * NUM_CODES)

    def clear_mbist(self):
        self.mbist_busy = False
        self.mbist_done = False
        self.mbist_invert = 0
        self.mbist_failed = 0
        self.mbist_capture = 0
        self.mbist_running = 0

    def in_flight(self):
        return bool(self.pass_done) and self.pass_done[-1] + RECORD_TAIL_CYCLES > self.now

    def guard_config_write(self, c, changed=True):
        # a write of the staged value gives the same set at either boundary, so it may come at any beat
        if not changed:
            return
        last = self.last_boundary[c]
        if last is not None and self.beat_index - last <= WRITE_QUEUE_BEATS:
            self.problem(f"cell {c} configuration written within {WRITE_QUEUE_BEATS} beats of its boundary")

    def apb_write(self, address, data):
        reg = decode_address(address)
        if reg is None or reg[0] in ("id", "params", "passes", "user_amp", "user_noise", "mbist_status",
                                     "mbist_fail"):
            return True
        name = reg[0]
        if self.mbist_busy and name in ("path", "est", "user_ctrl"):
            return True
        if name == "mbist_ctrl":
            if data & 1 and not self.mbist_busy:
                self.problem("memory test started by a plain write, which the testbench does not follow")
            if not self.mbist_busy:
                self.mbist_invert = data >> 8 & 0x7F
            return False
        if name == "input_wait":
            return False
        if name == "filter":
            shifts = (data & 0xF, data >> 8 & 0xF, data >> 16 & 0xF)
            if shifts != (self.est_shift, self.amp_shift, self.noise_shift) and self.in_flight():
                self.problem("FILTER changed while passes are in flight")
            self.est_shift, self.amp_shift, self.noise_shift = shifts
        elif name == "dropped":
            self.clear_dropped()
        elif name == "timing":
            if data & 0xFFFF >= FRAME_CHIPS:
                return True
            self.guard_config_write(reg[1], data & 0xFFFF != self.staged[reg[1]].timing)
            self.staged[reg[1]].timing = data & 0xFFFF
        elif name == "xstate":
            self.guard_config_write(reg[1], data & MASK18 != self.staged[reg[1]].xstate)
            self.staged[reg[1]].xstate = data & MASK18
        elif name == "codes":
            codes = [data >> (8 * n) & 0xFF for n in range(NUM_CODES)]
            self.guard_config_write(reg[1], codes != self.staged[reg[1]].codes)
            self.staged[reg[1]].codes = codes
        elif name == "path":
            c, p = reg[1], reg[2]
            changed = (data >> 31 & 1, data & 0x1FF) != (self.staged[c].enable[p], self.staged[c].delay[p])
            self.guard_config_write(c, changed)
            self.staged[c].enable[p] = data >> 31 & 1
            self.staged[c].delay[p] = data & 0x1FF
        elif name == "est":
            q, low = reg[1], reg[2]
            if self.path_busy_until[q] > self.now:
                self.problem(f"EST of path {q} written while its pass is in flight")
            pair = list(self.est[q])
            pair[low] = (wrap(data >> 16, 16), wrap(data, 16))
            self.est[q] = tuple(pair)
            self.est_bad[q][low] = False
        elif name == "user_ctrl":
            u = reg[1]
            if self.user_busy_until[u] > self.now:
                self.problem(f"USER_CTRL of user {u} written while its update is in flight")
            self.user_known[u] = True
            self.user_enable[u] = data >> 31 & 1
            self.user_start[u] = data >> 31 & 1
            self.user_target[u] = data & 0xFFF
        return False

    def clear_dropped(self):
        self.dropped = 0
        self.dropped_known = self.holding is None and not self.in_flight() and all(
            self.beat_index >= release + RELEASE_MARGIN_BEATS for _, release, _ in self.hold_windows)

    def apb_read(self, address, open_value=False):
        reg = decode_address(address)
        if reg is None:
            return 0, True
        name = reg[0]
        # the input wait depends on cycle timing, so the testbench checks it against its own monitor
        if name == "input_wait":
            return None, False
        if name == "mbist_ctrl":
            return self.mbist_invert << 8 | int(self.mbist_busy), False
        if name == "mbist_status":
            if self.mbist_busy and self.mbist_running:
                self.problem("MBIST_STATUS read while the fail flags may change")
            return int(self.mbist_busy) | int(self.mbist_done) << 1 | self.mbist_failed << 2, False
        if name == "mbist_fail":
            return self.mbist_capture, False
        if self.mbist_busy and name in ("path", "est", "user_ctrl", "user_amp", "user_noise"):
            return 0, True
        if name == "id":
            return ID_VALUE, False
        if name == "params":
            return REVISION << 4 | NUM_CHANNELS, False
        if name == "filter":
            return self.est_shift | self.amp_shift << 8 | self.noise_shift << 16, False
        # a read clears DROPPED. an open read leaves its value to the testbench, which adds up every read
        if name == "dropped":
            value = self.dropped if self.dropped_known else None
            if value is None and not open_value:
                self.problem("DROPPED read while its value is not known")
            self.clear_dropped()
            return value, False
        if name == "passes":
            low, high = self.passes_range()
            if low != high:
                self.problem(f"PASSES read while between {low} and {high}")
            return high & 0xFFFFFFFF, False
        if name in ("timing", "xstate", "codes", "path"):
            config = self.staged[reg[1]]
            if name == "timing":
                return config.timing, False
            if name == "xstate":
                return config.xstate, False
            if name == "codes":
                return sum(code << (8 * n) for n, code in enumerate(config.codes)), False
            p = reg[2]
            return config.enable[p] << 31 | config.delay[p], False
        if name == "est":
            q, low = reg[1], reg[2]
            if self.est_bad[q][low] or self.path_busy_until[q] > self.now:
                self.problem(f"EST of path {q} read while undefined or in flight")
            h_i, h_q = self.est[q][low]
            return (h_i & 0xFFFF) << 16 | (h_q & 0xFFFF), False
        u = reg[1]
        if self.user_busy_until[u] > self.now:
            self.problem(f"user {u} read while its update is in flight")
        if name == "user_ctrl":
            if not self.user_known[u]:
                self.problem(f"USER_CTRL of user {u} read while undefined")
            return self.user_enable[u] << 31 | self.user_start[u] << 30 | self.user_target[u], False
        if self.user_bad[u]:
            self.problem(f"filter state of user {u} read while undefined")
        if name == "user_amp":
            return self.user_amp[u], False
        return self.user_noise[u], False

    def passes_range(self):
        while (self.pass_done_count < len(self.pass_done)
               and self.pass_done[self.pass_done_count] + PASS_TAIL_CYCLES <= self.now):
            self.pass_done_count += 1
        return self.pass_done_count, len(self.pass_done)

    # control entries

    def control(self, index, entry):
        kind = entry.kind
        if kind == KIND_WRITE:
            self.now += APB_CYCLES_MIN
            error = self.apb_write(entry.address, entry.data)
            self.access_results[index] = (entry.data, error)
        elif kind == KIND_READ:
            self.now += APB_CYCLES_MIN
            self.access_results[index] = self.apb_read(entry.address, bool(entry.flags & FLAG_OPEN))
        elif kind == KIND_CUT_READ:
            # the outcome of a read cut short by a reset is left to the testbench
            if decode_address(entry.address)[0] not in ("dropped", "input_wait"):
                self.problem(f"read cut by a reset on {entry.address:#06x}, which the testbench cannot judge")
            if entry.data & CUT_CORE:
                self.core_reset()
            else:
                self.now += RESET_CYCLES_MIN
                self.apb_reset()
        elif kind == KIND_CORE_RESET:
            self.core_reset()
        elif kind == KIND_APB_RESET:
            self.now += RESET_CYCLES_MIN
            self.apb_reset()
        elif kind == KIND_BOTH_RESETS:
            self.apb_reset()
            self.core_reset()
        elif kind == KIND_MBIST_START:
            # the idle time before the start lets the work in flight finish
            self.now += self.idle_pending + APB_CYCLES_MIN
            self.idle_pending = 0
            self.mbist_start(entry.data & 0x7F)
        elif kind == KIND_MBIST_WAIT:
            self.now += self.idle_pending
            self.idle_pending = 0
            self.mbist_wait()
        elif kind == KIND_OFFER:
            pass
        elif kind == KIND_HOLD:
            if self.holding is None:
                self.holding = self.now
                self.holding_whole = bool(entry.flags & FLAG_EXACT)
        elif kind == KIND_RELEASE:
            if self.holding is not None:
                self.hold_windows.append((self.holding, self.beat_index, self.holding_whole))
                self.holding = None
        elif kind == KIND_IDLE:
            self.idle_pending += entry.data
        else:
            self.problem(f"unknown control kind {kind:#x}")

    def apb_reset(self):
        for c in range(NUM_CELLS):
            self.guard_config_write(c)
        if (self.est_shift, self.amp_shift, self.noise_shift) != (0, 0, 0) and self.in_flight():
            self.problem("APB reset clears FILTER while passes are in flight")
        self.clear_registers()
        self.dropped_known = False

    def core_reset(self):
        # work in flight is lost or half done, so its records and user updates are uncertain
        for record in self.records:
            if record.done_time > self.now:
                record.uncertain = True
        for u in range(NUM_USERS):
            if self.user_busy_until[u] > self.now:
                self.user_bad[u] = True
                self.user_busy_until[u] = self.now
        for q in range(NUM_CELLS * NUM_PATHS):
            if self.path_busy_until[q] > self.now:
                self.est_bad[q] = [True, True]
                self.path_busy_until[q] = self.now

        # the last beats may still sit in the write queue and never reach the buffer
        for back in range(1, WRITE_QUEUE_BEATS + 1):
            self.buffer_bad[(self.write_pos - back) % BUFFER_CHIPS] = True

        self.now += RESET_CYCLES_MIN
        self.reset_core()
        self.clear_mbist()

    # memory self-test

    def lose_work_in_flight(self):
        for record in self.records:
            if record.done_time > self.now:
                record.uncertain = True
        for u in range(NUM_USERS):
            if self.user_busy_until[u] > self.now:
                self.user_bad[u] = True
                self.user_busy_until[u] = self.now
        for q in range(NUM_CELLS * NUM_PATHS):
            if self.path_busy_until[q] > self.now:
                self.est_bad[q] = [True, True]
                self.path_busy_until[q] = self.now

    def mbist_start(self, invert):
        # the units ahead of the record queue are held as in a core reset, and the queue keeps its records. the
        # counters run on, and passes in flight never finish, so PASSES is not known until a core reset
        if self.mbist_busy:
            return
        self.lose_work_in_flight()
        passes = (self.pass_done, self.pass_done_count)
        dropped = (self.dropped, self.dropped_known)
        self.reset_core()
        self.pass_done, self.pass_done_count = passes
        self.dropped, self.dropped_known = dropped
        if any(done > self.now for done in self.pass_done):
            self.pass_done = [done for done in self.pass_done if done <= self.now]
            self.pass_done.append(1 << 62)

        # the valid flops clear at the start, and the test leaves every memory word undefined
        for config in self.staged:
            config.enable = [0] * NUM_PATHS
            config.delay = [0] * NUM_PATHS
        self.buffer_bad[:] = True
        self.est_bad = [[True, True] for _ in range(NUM_CELLS * NUM_PATHS)]
        self.user_known = [False] * NUM_USERS
        self.user_bad = [True] * NUM_USERS

        self.mbist_busy = True
        self.mbist_running = invert
        self.mbist_done = False
        self.mbist_failed = 0
        self.mbist_capture = 0

    def mbist_wait(self):
        if not self.mbist_busy:
            self.problem("wait for a memory test that does not run")
            return
        self.now += MBIST_OPERATIONS + RESET_CYCLES_MIN
        invert = self.mbist_running
        self.mbist_busy = False
        self.mbist_done = True
        self.mbist_failed = invert
        if invert:
            macro = (invert & -invert).bit_length() - 1
            self.mbist_capture = 1 << 31 | macro << 16 | 1 << 12
        self.mbist_running = 0

    # input beats

    def beat(self, tdata, strobe):
        self.now += BEAT_CYCLES_MIN + self.idle_pending
        self.idle_pending = 0
        f = 0 if strobe else self.frame_next

        # a jump opens a new window in every cell, and the first pass of a window starts from zero sums. the first
        # chip after a core reset cannot jump, since the count restarts at 0 there
        if f != self.frame_next and self.jump_clears:
            self.last_jump = self.beat_index
            self.clear_psums()
        self.frame_next = (f + 1) % FRAME_CHIPS
        w = self.write_pos
        self.buffer[w] = tdata
        self.buffer_bad[w] = False
        self.scan(f, w)
        self.write_pos = (w + 1) % BUFFER_CHIPS

    def scan(self, f, w):
        for c in range(NUM_CELLS):
            if (f - self.active[c].timing - 255) % SYMBOL_CHIPS == 0:
                self.boundary(c)
            config = self.active[c]
            for p in range(NUM_PATHS):
                if not config.enable[p]:
                    continue
                lag = (f - config.timing - ((config.delay[p] >> 1) + 255)) % FRAME_CHIPS
                if lag % SYMBOL_CHIPS == 0:
                    self.run_pass(c, p, lag >> 8, w)

    def boundary(self, c):
        old = self.active[c]
        new = self.staged[c].copy()
        for p in range(NUM_PATHS):
            if new.enable[p] and (not old.enable[p] or old.delay[p] != new.delay[p]):
                self.path_start[NUM_PATHS * c + p] = True
        if new.timing != old.timing or new.xstate != old.xstate:
            self.reload[c] = True
        self.active[c] = new
        self.last_path[c] = new.last_path()
        self.last_boundary[c] = self.beat_index

        # a symbol whose last path was cut gave no record, so its cut marks end here
        for n in range(NUM_CODES):
            self.psum_cut[NUM_CODES * c + n] = False

    # one pass: despread, estimate, combine and, after the last path, the sir unit

    def run_pass(self, c, p, k, w):
        # a pass that reads chips on both sides of a jump is cut and not run. it only marks the cell's sums, so
        # that a record of its symbol from the passes that did run is uncertain
        if self.last_jump is not None and self.beat_index - self.last_jump < SYMBOL_CHIPS - 1:
            for n in range(NUM_CODES):
                self.psum_cut[NUM_CODES * c + n] = True
            self.cut_log.append((self.beat_index, c, p, k))
            return

        config = self.active[c]
        q = NUM_PATHS * c + p
        delay = config.delay[p]
        start = self.path_start[q]
        self.path_start[q] = False

        reload = self.reload[c]
        self.reload[c] = False
        previous = self.code_symbol[c]
        jumps = k if reload or previous is None or k < previous else k - previous
        self.code_symbol[c] = k
        begin = max(self.now + SCAN_CYCLES, self.pass_free)
        done = begin + PASS_CYCLES_MAX + max(0, jumps - 1)
        self.pass_free = done
        self.pass_done.append(done)
        self.path_busy_until[q] = done + RECORD_TAIL_CYCLES
        self.pass_log.append((self.beat_index, c, p, k, start))

        positions = (np.arange(SYMBOL_CHIPS) + w - 255) % BUFFER_CHIPS
        samples_bad = bool(self.buffer_bad[positions].any())

        s_i, s_q = symbol_code(config.xstate, k)
        results = despread_symbol(self.buffer[positions], delay & 1, s_i, s_q, config.codes)

        keep_old = not start and self.est_shift > 0
        h = tuple(channel_filter(results[0][a], self.est[q][a], self.est_shift, start) for a in range(2))
        self.est[q] = h
        for a in range(2):
            self.est_bad[q][a] = samples_bad or (keep_old and self.est_bad[q][a])
        h_bad = any(self.est_bad[q])

        for n in range(NUM_CODES):
            slot = NUM_CODES * c + n
            term = combine(h, [results[n + 1][a] for a in range(2)])
            self.psum[slot] = psum_add(self.psum[slot], term)
            self.psum_bad[slot] = self.psum_bad[slot] or samples_bad or h_bad

        if p == self.last_path[c]:
            for n in range(NUM_CODES):
                slot = NUM_CODES * c + n
                re, im = self.psum[slot]
                bad = self.psum_bad[slot]
                cut_sum = self.psum_cut[slot]
                self.psum[slot] = (0, 0)
                self.psum_bad[slot] = False
                self.psum_cut[slot] = False
                self.sir(user_number(c, n, k), k, re, im, bad, self.beat_index - (delay >> 1), done, cut_sum)

    def sir(self, u, k, re, im, bad, end_beat, done, cut):
        if not self.user_known[u]:
            self.problem(f"user {u} measured before its USER_CTRL was written")
            return
        if not self.user_enable[u]:
            return
        start = self.user_start[u]
        result = sir_update(re, im, self.user_amp[u], self.user_noise[u], start,
                            self.user_target[u], self.amp_shift, self.noise_shift)
        keep_old = not start and (self.amp_shift > 0 or self.noise_shift > 0)
        self.user_bad[u] = bad or (keep_old and self.user_bad[u])
        self.user_start[u] = 0
        self.user_amp[u] = result.amp
        self.user_noise[u] = result.noise
        self.user_busy_until[u] = done + RECORD_TAIL_CYCLES
        word = record_word(u, k, result.tpc, result.up, start, result.amp, result.noise)
        self.records.append(Record(u, k, word, max(0, end_beat), self.beat_index,
                                   done + RECORD_TAIL_CYCLES, uncertain=cut, tainted=self.user_bad[u]))

    # whole case

    def run(self, beats, strobes, controls):
        order = sorted(range(len(controls)), key=lambda i: controls[i].chip)
        position = 0
        for j in range(len(beats) + 1):
            self.beat_index = j
            self.passes_bounds.append(self.passes_range())
            while position < len(order) and controls[order[position]].chip <= j:
                index = order[position]
                self.control(index, controls[index])
                position += 1
            if j < len(beats):
                self.beat(int(beats[j]), bool(strobes[j]))

        if self.holding is not None:
            self.hold_windows.append((self.holding, len(beats) + RELEASE_MARGIN_BEATS, self.holding_whole))
        for hold_time, release_beat, whole in self.hold_windows:
            held = [record for record in self.records
                    if record.done_time > hold_time and record.ready_beat < release_beat + RELEASE_MARGIN_BEATS]
            # a hold that the queue takes whole loses no record
            if whole and len(held) > QUEUE_RECORDS:
                self.problems.append(f"{len(held)} records in a hold that the queue must take whole")
            if whole:
                continue
            for record in held:
                record.uncertain = True
        for record in self.records:
            if record.tainted:
                self.problems.append(f"record of user {record.user} symbol {record.symbol} "
                                     f"depends on undefined state")
        return self.records


# self-check

def noise_free_beats(xstate, timing, codes, bits, count, pilot=4, amplitude=6):
    s_i, s_q = frame_code(xstate)
    beats = []
    for f in range(count):
        g = (f - timing) % FRAME_CHIPS
        k, i = divmod(g, SYMBOL_CHIPS)
        level = pilot + sum(amplitude * bits[n][k] * ovsf_chip(code, i) for n, code in enumerate(codes))
        sample = (level * int(s_i[g] - s_q[g]), level * int(s_i[g] + s_q[g]))
        beats.append(pack_beat([[sample, sample], [sample, sample]]))
    return beats


def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, want {want}")

    # gold code from the spec's bit definitions
    check("first chips", gold_chips(1, Y_START, 2), [(0, 0), (1, 0)])
    check("one step", gold_step(1, Y_START), (0x20000, 0x1FFFF))
    matrices = jump_matrices()
    rng = np.random.default_rng(1)
    for _ in range(4):
        x, y = (int(v) for v in rng.integers(1, 1 << 18, size=2))
        check("256-chip jump", gold_jump(x, y, matrices), gold_advance(x, y, SYMBOL_CHIPS))
    s_i, s_q = frame_code(0x155)
    chips = gold_chips(0x155, Y_START, 600)
    check("frame code", [(int(a), int(b)) for a, b in zip(s_i[:600], s_q[:600])],
          [(1 - 2 * a, 1 - 2 * b) for a, b in chips])

    x, y = 0x2A5, Y_START
    for _ in range(37):
        x, y = gold_jump(x, y, matrices)
    s_i, s_q = symbol_code(0x2A5, 37)
    check("symbol 37 code", [(int(a), int(b)) for a, b in zip(s_i, s_q)],
          [(1 - 2 * a, 1 - 2 * b) for a, b in gold_chips(x, y, SYMBOL_CHIPS)])

    # ovsf
    check("ovsf 1", (ovsf_chip(1, 127), ovsf_chip(1, 128)), (1, -1))
    check("ovsf 128", (ovsf_chip(128, 0), ovsf_chip(128, 1)), (1, -1))
    check("ovsf 0", {ovsf_chip(0, i) for i in range(256)}, {1})

    # despreading and its 17-bit wrap
    ones = [1] * SYMBOL_CHIPS
    beats = [pack_beat([[(1, 0), (0, 0)], [(0, 0), (0, 0)]])] * SYMBOL_CHIPS
    check("despread", despread_symbol(beats, 0, ones, ones, [0, 0, 0, 0])[0][0], (256, -256))
    beats = [pack_beat([[(-128, -128), (0, 0)], [(0, 0), (0, 0)]])] * SYMBOL_CHIPS
    minus = [-1] * SYMBOL_CHIPS
    check("despread wrap", despread_symbol(beats, 0, minus, minus, [0, 0, 0, 0])[0][0], (-65536, 0))
    check("despread no wrap", despread_symbol(beats, 0, ones, ones, [0, 0, 0, 0])[0][0], (-65536, 0))
    beats = [pack_beat([[(0, 0), (0, 0)], [(3, -2), (0, 0)]])] * SYMBOL_CHIPS
    check("despread phase", despread_symbol(beats, 1, ones, minus, [0, 0, 0, 0])[0][0], (1280, 256))

    beats = [int(v) for v in rng.integers(0, 1 << 63, size=SYMBOL_CHIPS)]
    chips = gold_chips(x, y, SYMBOL_CHIPS)
    codes = [3, 77, 128, 250]
    want = []
    for code in [0] + codes:
        per_antenna = []
        for antenna in range(2):
            re = im = 0
            for i, (beat, (c_i, c_q)) in enumerate(zip(beats, chips)):
                sample_i, sample_q = unpack_beat(beat)[1][antenna]
                o = ovsf_chip(code, i)
                if c_i == c_q:
                    sign = 1 - 2 * c_i
                    re += o * sign * (sample_i + sample_q)
                    im -= o * sign * (sample_i - sample_q)
                else:
                    sign = 1 - 2 * c_i
                    re += o * sign * (sample_i - sample_q)
                    im += o * sign * (sample_i + sample_q)
            per_antenna.append((wrap(re, 17), wrap(im, 17)))
        want.append(per_antenna)
    check("despread against chip loop", despread_symbol_gold(beats, 1, x, y, codes), want)

    # channel estimate
    check("cpich turn", cpich_turn((100, 60)), (40, -10))
    check("filter start", channel_filter((100, 60), (7, 7), 3, True), (40, -10))
    check("filter", channel_filter((100, 60), (0, 0), 1, False), (20, -5))
    check("filter floor", channel_filter((0, -28), (0, 0), 1, False), (-4, -4))

    # combining
    check("combine", combine([(4, 0), (0, 0)], [(256, 512), (0, 0)]), (4, 8))
    check("combine floor", combine([(1, 0), (0, 1)], [(-1, 0), (0, -1)]), (-2, 0))
    check("psum wrap", psum_add(((1 << 31) - 1, 0), (1, -1)), (-(1 << 31), -1))

    # sir and command
    result = sir_update(6400, 6400, 0, 0, True, 4095, 3, 3)
    check("sir noise free", (result.tpc, result.up, result.amp, result.noise), (0, 0, 200, 0))
    result = sir_update(-6400, 0, 0, 0, True, 16, 3, 3)
    check("sir down", (result.tpc, result.up, result.amp, result.noise), (1, 0, 100, 39))
    result = sir_update(-6400, 0, 0, 0, True, 17, 3, 3)
    check("sir up", result.up, 1)
    result = sir_update(-6400, 0, 200, 7, False, 17, 2, 1)
    check("sir filter", (result.amp, result.noise), (175, 23))
    word = record_word(479, 149, 1, 0, 1, 0xFFFF, 0xABCDEF)
    check("record", record_fields(word),
          {"user": 479, "symbol": 149, "tpc": 1, "up": 0, "start": 1, "amp": 0xFFFF, "noise": 0xABCDEF})

    # noise-free single path: N stays 0 and every command is down
    codes = [1, 17, 100, 255][:NUM_CODES]
    bits = rng.choice([-1, 1], size=(NUM_CODES, SYMBOLS_PER_FRAME)).tolist()
    beats = noise_free_beats(0x2A5, 0, codes, bits, 256 * 24)
    controls = [write(0, REG_FILTER, 2 | 3 << 8 | 4 << 16), write(0, cell_xstate_address(0), 0x2A5),
                write(0, cell_codes_address(0), sum(code << (8 * n) for n, code in enumerate(codes)))]
    controls += [write(0, user_address(u), (1 << 31 | 200) if u < 40 else 0) for u in range(NUM_USERS)]
    controls.append(write(260, path_address(0, 0), 1 << 31))
    model = Fdpch()
    records = model.run(beats, [0] * len(beats), controls)
    check("noise-free problems", model.problems, [])
    check("noise-free record count", len(records), NUM_CODES * 23)
    for record in records:
        fields = record_fields(record.word)
        n = record.user // 10 % NUM_CODES
        check("noise-free N", fields["noise"], 0)
        check("noise-free command", fields["up"], 0)
        check("noise-free tpc", fields["tpc"], 1 if bits[n][record.symbol] < 0 else 0)

    for line in failures:
        print("FAIL", line)
    print(f"selftest: {0 if failures else 1} passed, {1 if failures else 0} failed")
    return not failures


def print_jump_matrices():
    for symbols in (1, CODE_STRIDE_SYMBOLS):
        mx, my = jump_matrices(SYMBOL_CHIPS * symbols)
        for name, matrix in (("x", mx), ("y", my)):
            for r, row in enumerate(matrix):
                print(f"{name}{SYMBOL_CHIPS * symbols}[{r:2d}] = 18'h{row:05x}")


def main():
    parser = argparse.ArgumentParser(description="fdpch reference model")
    parser.add_argument("--channels", type=int, choices=CHANNEL_CHOICES, default=NUM_CHANNELS,
                        help="correlator channels per pass (3 for fdpch, 5 for fdpch480, 4 for fdpch at four channels)")
    parser.add_argument("--selftest", action="store_true", help="check hand-worked values")
    parser.add_argument("--jump-matrices", action="store_true",
                        help="print the 256-chip jump of x and y, one row mask per result bit")
    args = parser.parse_args()
    set_channels(args.channels)
    if args.jump_matrices:
        print_jump_matrices()
    if args.selftest:
        return 0 if selftest() else 1
    if not args.jump_matrices:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
