#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fdpch_model as fm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FAST_CASES_DIR = CASES_DIR.parent / "cases_fast"
ORIGIN = "// written by model/gen_cases.py, do not edit"
CHANNEL_FOLDERS = {3: ".", 4: "four_channels", 5: "five_channels"}
SETTLE_CYCLES = 10000
# clk_core period of each chip period, as the testbench runs it
CLOCK_PERIODS_PS = {30: 8680, 36: 7230}


@dataclass
class CellPlan:
    timing: int
    xstate: int
    codes: list
    delays: list
    gains: list
    bits: np.ndarray
    pilot: float = 1.0
    amplitude: float = 1.0
    exact: bool = False
    enables: list = None

    def path_words(self):
        words = []
        for p in range(fm.NUM_PATHS):
            enabled = p < len(self.delays) and (self.enables is None or self.enables[p])
            delay = self.delays[p] if p < len(self.delays) else 0
            words.append((1 << 31 if enabled else 0) | delay)
        return words

    def codes_word(self):
        return sum(code << (8 * n) for n, code in enumerate(self.codes))


class Case:
    def __init__(self, name, seed, chips):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.chips = chips
        self.strobes = np.zeros(chips, dtype=np.int64)
        self.controls = []
        self.signal = {}
        self.options = 0
        self.scale = 24.0
        self.noise = (4.0, 4.0)
        self.filter = 2 | 3 << 8 | 3 << 16
        self.targets = {}
        self.user_writes = []
        self.checks = []
        self.rounds = []

    # stimulus description

    def new_cell(self, timing, delays, profile=3.0, exact=False, gains=None, antennas=(1.0, 1.0)):
        taken = {code for plans in self.signal.values() for _, plan in plans for code in plan.codes}
        choices = [code for code in range(1, 256) if code not in taken]
        codes = [int(code) for code in self.rng.choice(choices, size=fm.NUM_CODES, replace=False)]
        xstate = int(self.rng.integers(1, 1 << 18))
        if gains is None:
            power = np.exp(-np.arange(len(delays)) / profile)
            power /= power.sum()
            gains = []
            for p in range(len(delays)):
                draw = self.rng.normal(size=(2, 2)) @ np.array([1.0, 1.0j]) * np.sqrt(power[p] / 2)
                gains.append(tuple(complex(draw[a]) * antennas[a] for a in range(2)))
        bits = self.rng.choice([-1, 1], size=(fm.NUM_CODES, fm.SYMBOLS_PER_FRAME))
        return CellPlan(timing, xstate, codes, list(delays), gains, bits, exact=exact)

    def add_cell(self, c, plan, from_beat=-1024):
        self.signal.setdefault(c, []).append((from_beat, plan))

    def plan(self, c, beat=None):
        plans = self.signal[c]
        if beat is None:
            return plans[-1][1]
        return [plan for start, plan in plans if start <= beat][-1]

    def add(self, entry):
        self.controls.append(entry)

    def write(self, chip, address, data):
        self.add(fm.write(chip, address, data))

    def read(self, chip, address, flags=0):
        entry = fm.read(chip, address)
        entry.flags = flags
        self.add(entry)

    def read_wait(self, chip, least=0, exact=False):
        entry = fm.read(chip, fm.REG_INPUT_WAIT)
        entry.data = least
        entry.flags = fm.FLAG_EXACT if exact else 0
        self.add(entry)

    def read_dropped(self, chip):
        self.read(chip, fm.REG_DROPPED, flags=fm.FLAG_OPEN)

    def cut_read(self, chip, address, offset_ps, core=False):
        self.add(fm.Control(chip, fm.KIND_CUT_READ, 0, address, offset_ps | (fm.CUT_CORE if core else 0)))

    def offer(self, chip, refusals=0):
        self.add(fm.Control(chip, fm.KIND_OFFER, 0, 0, refusals))

    def idle(self, chip, cycles):
        self.add(fm.Control(chip, fm.KIND_IDLE, 0, 0, cycles))

    def write_cell(self, chip, c, plan):
        self.write(chip, fm.cell_timing_address(c), plan.timing)
        self.write(chip, fm.cell_xstate_address(c), plan.xstate)
        self.write(chip, fm.cell_codes_address(c), plan.codes_word())

    def write_paths(self, chip, c, plan):
        for p, word in enumerate(plan.path_words()):
            self.write(chip, fm.path_address(c, p), word)

    def write_users(self, chip, users):
        for u in users:
            self.write(chip, fm.user_address(u), self.user_word(u))
            self.user_writes.append((self.controls[-1], u))

    def user_word(self, u):
        if u not in self.targets:
            return 0
        return 1 << 31 | self.targets[u]

    def enable_users(self, cells):
        for c in cells:
            for u in range(c * fm.NUM_CODES * 10, (c + 1) * fm.NUM_CODES * 10):
                self.targets[u] = 0

    def clear_chip(self, chip, cells=None):
        # move a configuration write away from the boundaries that the write queue could still hold back
        positions = self.frame_positions()
        cells = sorted(self.signal) if cells is None else cells
        # the first boundary after a core reset falls on the reset timing of 0
        while any((positions[j] - timing - 255) % fm.SYMBOL_CHIPS == 0
                  for c in cells for j in range(max(0, chip - fm.WRITE_QUEUE_BEATS), chip)
                  for timing in (0, self.plan(c, j).timing)):
            chip += 1
        return chip

    def standard_setup(self, enable_chip=256):
        enable_chip = self.clear_chip(enable_chip)
        self.write(0, fm.REG_FILTER, self.filter)
        for c in sorted(self.signal):
            self.write_cell(0, c, self.plan(c, 0))
        self.write_users(0, range(fm.NUM_USERS))
        for c in sorted(self.signal):
            self.write_paths(enable_chip, c, self.plan(c, enable_chip))

    def ready_beats(self):
        model = fm.Fdpch()
        model.run(np.zeros(self.chips, dtype=np.uint64), self.strobes, self.controls)
        # chips with cut passes count too, which keeps the chips and pauses of every case where they were
        return {entry[0] for entry in model.pass_log + model.cut_log}

    def quiet_chip(self, chip):
        # the pause before beat chip - 1 drains the pipeline, so that beat must start no pass itself
        ready = self.ready_beats()
        while chip - 1 in ready or self.clear_chip(chip) != chip:
            chip += 1
        return chip

    def final_reads(self, users=(), paths=(), passes=True, dropped=True, unstarted=()):
        ready = self.ready_beats()
        while self.chips - 1 in ready:
            self.chips += 1
            self.strobes = np.append(self.strobes, 0)
        chip = self.chips
        self.idle(chip - 1, SETTLE_CYCLES)
        if passes:
            self.read(chip, fm.REG_PASSES)
        if dropped:
            self.read(chip, fm.REG_DROPPED)
        for u in users:
            for offset in (0x0,) if u in unstarted else (0x0, 0x4, 0x8):
                self.read(chip, fm.user_address(u, offset))
        for q in paths:
            self.read(chip, fm.est_address(q))
            self.read(chip, fm.est_address(q, low=True))

    # frame positions as the block counts them

    def frame_positions(self):
        # a memory test restarts the frame count as a core reset does
        resets = {entry.chip for entry in self.controls if entry.kind in (fm.KIND_CORE_RESET, fm.KIND_MBIST_START)
                  or (entry.kind == fm.KIND_CUT_READ and entry.data & fm.CUT_CORE)}
        positions = np.zeros(self.chips, dtype=np.int64)
        f = 0
        for j in range(self.chips):
            if j in resets:
                f = 0
            if self.strobes[j]:
                f = 0
            positions[j] = f
            f = (f + 1) % fm.FRAME_CHIPS
        return positions

    # signal generator

    def transmitted(self, plan, positions, first, last):
        beats = np.arange(first, last)
        frame = np.where(beats >= 0, positions[np.clip(beats, 0, self.chips - 1)], beats % fm.FRAME_CHIPS)
        frame = np.where(beats >= self.chips, (positions[-1] + beats - self.chips + 1) % fm.FRAME_CHIPS, frame)
        g = (frame - plan.timing) % fm.FRAME_CHIPS
        k = g >> 8
        i = g & 255
        s_i, s_q = fm.frame_code(plan.xstate)
        level = np.full(len(beats), plan.pilot, dtype=float)
        # code 0 is the CPICH's, so a code field left at 0 carries no data
        for n, code in enumerate(plan.codes):
            if code:
                level += plan.amplitude * plan.bits[n][k] * fm.ovsf_row(code)[i]
        return level * ((s_i[g] - s_q[g]) + 1j * (s_i[g] + s_q[g]))

    def received(self, exact):
        positions = self.frame_positions()
        margin = 300
        first, last = -margin, self.chips + 2
        rx = np.zeros((2, 2, self.chips), dtype=complex)
        half = 2 * np.arange(self.chips)
        for c, plans in self.signal.items():
            for index, (start, plan) in enumerate(plans):
                if plan.exact != exact:
                    continue
                stop = plans[index + 1][0] if index + 1 < len(plans) else last
                tx = np.zeros(last - first, dtype=complex)
                lo, hi = max(start, first), min(stop, last)
                if lo < hi:
                    tx[lo - first:hi - first] = self.transmitted(plan, positions, lo, hi)
                for delay, gain in zip(plan.delays, plan.gains):
                    for phase in range(2):
                        h = half + phase - delay
                        wave = tx[(h >> 1) - first]
                        odd = (h & 1) == 1
                        wave = np.where(odd, (wave + tx[np.minimum((h >> 1) + 1 - first, last - first - 1)]) / 2,
                                        wave)
                        for antenna in range(2):
                            rx[antenna, phase] += gain[antenna] * wave
        return rx

    def beats(self):
        rx = self.received(exact=False)
        rms = np.sqrt(np.mean(rx.real ** 2 + rx.imag ** 2) / 2)
        if rms > 0:
            rx *= self.scale / rms
        for antenna in range(2):
            shape = rx[antenna].shape
            rx[antenna] += self.noise[antenna] * (self.rng.normal(size=shape) + 1j * self.rng.normal(size=shape))
        rx += self.received(exact=True)
        i = np.clip(np.round(rx.real), -128, 127).astype(np.int64)
        q = np.clip(np.round(rx.imag), -128, 127).astype(np.int64)
        self.clipped = float(np.mean((np.abs(rx.real) > 127.5) | (np.abs(rx.imag) > 127.5)))
        words = np.zeros(self.chips, dtype=np.uint64)
        for phase in range(2):
            for antenna in range(2):
                field16 = ((q[antenna, phase] & 0xFF) << 8) | (i[antenna, phase] & 0xFF)
                words |= field16.astype(np.uint64) << np.uint64(32 * phase + 16 * antenna)
        return words

    # model runs

    def simulate(self, beats, jump_clears=True):
        self.refresh_user_writes()
        model = fm.Fdpch(jump_clears)
        model.run(beats, self.strobes, self.controls)
        return model

    def refresh_user_writes(self):
        for entry, u in self.user_writes:
            entry.data = self.user_word(u)

    def calibrate_targets(self, model):
        # aim each target near the user's measured sir so that both commands occur
        latest = {}
        for record in model.records:
            latest[record.user] = fm.record_fields(record.word)
        for u in self.targets:
            fields = latest.get(u)
            if fields is None or fields["noise"] == 0:
                self.targets[u] = int(self.rng.integers(0, 4096))
                continue
            sir = fields["amp"] ** 2 / (256 * fields["noise"])
            self.targets[u] = int(np.clip(round(16 * sir * 2 ** self.rng.uniform(-1.2, 1.2)), 0, 4095))

    def build(self):
        beats = self.beats()
        # the targets are aimed on a run that keeps the sums across a jump, which leaves the USER_CTRL words of the
        # strobe cases as they were before the sums were cleared there
        if self.targets:
            self.calibrate_targets(self.simulate(beats, jump_clears=False))
        model = self.simulate(beats)
        if model.problems:
            raise RuntimeError(f"{self.name}: " + "; ".join(model.problems[:5]))
        for index, (data, error) in model.access_results.items():
            entry = self.controls[index]
            # a read that the model leaves open keeps the least value that the case needs
            if entry.kind == fm.KIND_READ and data is not None:
                entry.data = data
            entry.flags = (entry.flags & ~fm.FLAG_ERROR) | (fm.FLAG_ERROR if error else 0)
        self.built_beats = beats
        for check in self.checks:
            check(self, model)
        return beats, model

    def write_files(self, beats, model, root=CASES_DIR, origin=ORIGIN):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        order = sorted(range(len(self.controls)), key=lambda index: self.controls[index].chip)
        controls = [self.controls[index] for index in order]
        records = model.records

        def dump(name, lines):
            (folder / name).write_text("\n".join([origin] + lines) + "\n")

        dump("params.hex", [f"{value:08x}" for value in (self.chips, len(controls), len(records), self.options)])
        dump("chips.hex", [f"{int(self.strobes[j]) << 64 | int(beats[j]):017x}" for j in range(self.chips)])
        dump("control.hex", [f"{entry.word():024x}" for entry in controls])
        dump("expected.hex", [f"{record.word:016x}" for record in records])
        dump("expected_info.hex", [f"{record.end_beat << 32 | int(record.uncertain):016x}" for record in records])
        dump("passes.hex", [f"{high << 32 | low:016x}" for low, high in model.passes_bounds])
        uncertain = sum(record.uncertain for record in records)
        print(f"{self.name}: {self.chips} chips, {len(controls)} control entries, "
              f"{len(records)} records ({uncertain} uncertain), clipped {100 * self.clipped:.2f}%")

def symbols(count):
    return fm.SYMBOL_CHIPS * count


def passes_per_window(model, cells, first, last):
    counts = {}
    for beat, c, _, _, _ in model.pass_log:
        if c in cells and first <= beat < last:
            counts[beat // fm.SYMBOL_CHIPS] = counts.get(beat // fm.SYMBOL_CHIPS, 0) + 1
    return counts


def users(*places):
    # users by cell, code and offset, so that a case reads the same users at any channel count. code -1 is the
    # cell's last code
    return tuple(fm.user_number(c, n % fm.NUM_CODES, k) for c, n, k in places)


def require(condition, text):
    if not condition:
        raise RuntimeError(text)


def boundary_beats(case, timing, first=0):
    positions = case.frame_positions()
    return [j for j in range(first, case.chips) if (positions[j] - timing - 255) % fm.SYMBOL_CHIPS == 0]


def beat_cycles(case):
    # the model's own clock: one beat a chip period, the shortest APB access and the idle entries
    extra = np.zeros(case.chips, dtype=np.int64)
    for entry in case.controls:
        if entry.chip >= case.chips:
            continue
        if entry.kind in (fm.KIND_WRITE, fm.KIND_READ):
            extra[entry.chip] += fm.APB_CYCLES_MIN
        elif entry.kind == fm.KIND_IDLE:
            extra[entry.chip] += entry.data
    return np.cumsum(extra) + fm.BEAT_CYCLES_MIN * (np.arange(case.chips) + 1)


def passes_waiting(case, model, beat, pass_cycles=64):
    # passes ready before the beat and not yet started when it is written. the model has no cycle timing, so this
    # is an estimate
    times = beat_cycles(case)
    free = 0
    waiting = []
    for ready, c, p, k, _ in model.pass_log:
        begin = max(times[ready], free)
        free = begin + pass_cycles
        if ready < beat and begin > times[beat]:
            waiting.append((c, p, k))
    return waiting


# cycle figures that aim the sweeps of the own cases. the bus, write and pass figures were measured in the testbench,
# which hides a wait of up to two cycles less than a beat before a beat in that beat's slot. a cell write issued after
# a boundary beat waits for the walk of that chip and then takes HELD_WRITE_CYCLES more. the walk, scan and work
# figures are those of the chip walk over one cell a cycle and of the choice that scans one offer a cycle
OFFER_MARGIN_CYCLES = 2
BUS_ACCESS_CYCLES = 16
WRITE_DONE_CYCLES = 7
WALK_WRITE_CYCLES = 3
WALK_CYCLES = 14
SCAN_CYCLES = 14
PICK_CYCLES = WALK_CYCLES + SCAN_CYCLES + 2
PICK_AFTER_TAKE_CYCLES = 25
PASS_START_CYCLES = 8
PASS_RUN_CYCLES = 66
WORK_CELL_CYCLES = 29
HELD_WRITE_CYCLES = 12


def offer_cycles(case):
    # acceptance cycle of every beat, one beat a chip period unless its control entries take longer
    extra = np.zeros(case.chips, dtype=np.int64)
    for entry in case.controls:
        if entry.chip >= case.chips:
            continue
        if entry.kind in (fm.KIND_WRITE, fm.KIND_READ):
            extra[entry.chip] += BUS_ACCESS_CYCLES
        elif entry.kind == fm.KIND_IDLE:
            extra[entry.chip] += entry.data
    return np.cumsum(np.maximum(fm.BEAT_CYCLES_MIN, extra + OFFER_MARGIN_CYCLES))


def offer_slack():
    return fm.BEAT_CYCLES_MIN - OFFER_MARGIN_CYCLES


def slot_wait(wait):
    return offer_slack() + wait if wait > 0 else 0


def pass_takes(arrivals, model):
    # a pass is taken when its pick stands and the code generator's slot is free, which it is once the pass before
    # has started
    takes = {}
    last_take = start = end = -(1 << 40)
    for ready, c, p, _, _ in model.pass_log:
        pick = max(arrivals[ready] + PICK_CYCLES, last_take + PICK_AFTER_TAKE_CYCLES)
        last_take = max(pick, start + 1)
        start = max(last_take + PASS_START_CYCLES, end)
        end = start + PASS_RUN_CYCLES
        takes[ready, c, p] = (last_take, pick, end)
    return takes


# cases

def case_workload():
    case = Case("workload", 101, 256 + symbols(15))
    delays = [480, 484, 488, 492, 497, 502, 506, 511]
    # symbols 79 to 94 of the frame: stored symbol numbers use their upper bits, and a code state rebuilt
    # from symbol 0 would cost more jumps than a pass can hide
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(fm.FRAME_CHIPS - symbols(80) + 100, delays))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()
    case.final_reads(users=(0, fm.NUM_USERS // 2 - 1, fm.NUM_USERS - 1), paths=(0, 95))

    def check(case, model):
        counts = passes_per_window(model, range(fm.NUM_CELLS), 356 + symbols(1), 356 + symbols(13))
        require(set(counts.values()) == {96}, f"workload passes per symbol {counts}")
    case.checks.append(check)
    return case


def case_delays_wrap():
    case = Case("delays_wrap", 202, 2400 + symbols(9))
    timings = [300, 555, 810, 1200, 1700, 2100, 38300, 38350, 50, 10, 3000, 20000]
    special = [0, 1, 257, 510, 511]
    for c, timing in enumerate(timings):
        others = sorted(int(d) for d in case.rng.choice(np.arange(2, 510), size=8, replace=False))
        picks = [special[(c + n) % 5] for n in range(3)] + others[:5]
        if c in (2, 7):
            picks[:3] = [0, 510, 511]
        case.add_cell(c, case.new_cell(timing, sorted(picks), profile=6.0))
    case.enable_users(range(fm.NUM_CELLS))
    case.strobes[2400] = 1
    case.standard_setup()

    # cell 10 changes its code numbers while passes of its previous symbol are queued
    chip = case.clear_chip(1000, cells=[10])
    old = case.plan(10)
    positions = case.frame_positions()
    boundary = next(j for j in range(chip + fm.WRITE_QUEUE_BEATS + 1, case.chips)
                    if (positions[j] - old.timing - 255) % fm.SYMBOL_CHIPS == 0)
    recoded = CellPlan(old.timing, old.xstate, [old.codes[1], old.codes[0], 201, 202][:fm.NUM_CODES], old.delays,
                       old.gains, old.bits)
    case.write(chip, fm.cell_codes_address(10), recoded.codes_word())
    case.add_cell(10, recoded, from_beat=boundary - 255)
    case.final_reads(users=users((0, 0, 5), (7, 1, 0)), paths=(17, 60))

    def check(case, model):
        crossings = set()
        last_symbol = {}
        for _, c, p, k, _ in model.pass_log:
            if last_symbol.get(c) == 149 and k == 0:
                crossings.add(c)
            last_symbol[c] = k
        require(len(crossings) >= 4, f"delays_wrap crosses 149 to 0 in cells {sorted(crossings)}")
        delays = {d for c in range(fm.NUM_CELLS) for d in case.plan(c).delays}
        require(set(special) <= delays, "delays_wrap misses a special delay")
    case.checks.append(check)
    return case


def case_config_midrun():
    case = Case("config_midrun", 303, 512 + symbols(30))
    cells = range(6)
    for c in cells:
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 512), size=4, replace=False))
        case.add_cell(c, case.new_cell(400 + 37 * c, delays))
    cell_a = case.plan(0)
    cell_a.delays = [20, 150, 300, 420]
    swapping = case.new_cell(900, list(range(496, 510, 2)) + [511])
    case.add_cell(10, swapping)
    case.enable_users(list(cells) + [10])
    case.standard_setup()

    # path moved and path disabled between two passes of one symbol of cell 0
    symbol_start = 400 + symbols(3)
    chip = symbol_start + (150 >> 1) + 255 + 20
    moved = case.plan(0)
    moved_plan = CellPlan(moved.timing, moved.xstate, list(moved.codes), [20, 150, 360, 420],
                          list(moved.gains), moved.bits, enables=[1, 1, 1, 0])
    case.write(chip, fm.path_address(0, 2), 1 << 31 | 360)
    case.write(chip, fm.path_address(0, 3), 420)
    case.add_cell(0, moved_plan, from_beat=symbol_start + 256)

    # cell 1 moves its timing, cell 2 changes its scrambling code, cell 3 its code numbers
    chip = 437 + symbols(6) + 100
    old = case.plan(1)
    retimed = CellPlan(old.timing + 1000, old.xstate, old.codes, old.delays, old.gains, old.bits)
    case.write(chip, fm.cell_timing_address(1), retimed.timing)
    case.add_cell(1, retimed, from_beat=chip + 60)
    chip = 474 + symbols(8) + 40
    old = case.plan(2)
    rescrambled = CellPlan(old.timing, int(case.rng.integers(1, 1 << 18)), old.codes, old.delays, old.gains, old.bits)
    case.write(chip, fm.cell_xstate_address(2), rescrambled.xstate)
    case.add_cell(2, rescrambled, from_beat=474 + symbols(9))
    chip = 511 + symbols(9) + 70
    old = case.plan(3)
    recoded = CellPlan(old.timing, old.xstate, [old.codes[1], old.codes[0], 201, 202][:fm.NUM_CODES], old.delays, old.gains,
                       old.bits)
    case.write(chip, fm.cell_codes_address(3), recoded.codes_word())
    case.add_cell(3, recoded, from_beat=511 + symbols(10))

    # cell 4 silent on every path for 20 symbols
    chip = 548 + symbols(4) + 10
    for p in range(fm.NUM_PATHS):
        case.write(chip, fm.path_address(4, p), 0)
    chip += symbols(20)
    case.write_paths(chip, 4, case.plan(4))
    # users switched off and on again while their cells run
    chip = 400 + symbols(12) + 128
    for u in users((0, 0, 5), (0, 1, 4), (1, 0, 5)):
        case.write(chip, fm.user_address(u), 0)
    chip += symbols(12)
    for u in users((0, 0, 5), (0, 1, 4)):
        case.write(chip, fm.user_address(u), case.user_word(u))

    # cell 10 swaps two code sets at 24 boundaries in a row. its eight paths end the symbol, so passes of the
    # symbol before are still queued at each change
    taken = {code for plans in case.signal.values() for _, plan in plans for code in plan.codes}
    spare = [code for code in range(1, 256) if code not in taken][:fm.NUM_CODES]
    positions = case.frame_positions()
    boundaries = [j for j in range(case.chips) if (positions[j] - swapping.timing - 255) % fm.SYMBOL_CHIPS == 0]
    for n, boundary in enumerate(boundaries[3:27]):
        codes = spare if n % 2 == 0 else swapping.codes
        swapped = CellPlan(swapping.timing, swapping.xstate, codes, swapping.delays, swapping.gains, swapping.bits)
        case.write(case.clear_chip(boundary - 128), fm.cell_codes_address(10), swapped.codes_word())
        case.add_cell(10, swapped, from_beat=boundary - 255)

    # back-to-back accesses to estimate words of unused paths while cell 10's passes run
    for n, boundary in enumerate(boundaries[4:28:4]):
        chip = boundary - 2
        first, second, third = 48 + 6 * n, 49 + 6 * n, 88 + n
        words = [int(value) for value in case.rng.integers(0, 1 << 32, size=5)]
        case.write(chip, fm.est_address(first), words[0])
        case.write(chip, fm.est_address(first, low=True), words[1])
        case.write(chip, fm.est_address(second), words[2])
        case.read(chip, fm.est_address(first))
        case.read(chip, fm.est_address(first, low=True))
        case.write(chip, fm.est_address(second, low=True), words[3])
        case.read(chip, fm.est_address(second))
        case.write(chip, fm.est_address(third, low=True), words[4])
        case.read(chip, fm.est_address(second, low=True))
        case.write(chip, fm.est_address(first), words[4])
        case.read(chip, fm.est_address(first, low=True))
        case.read(chip, fm.est_address(first))
        case.read(chip, fm.est_address(third, low=True))
    case.final_reads(users=users((0, 0, 3), (1, 0, 1), (4, -1, 9), (10, 0, 5)), paths=(2, 3, 33, 87))

    def check(case, model):
        last_passes = [k for _, c, p, k, _ in model.pass_log if c == 10 and p == 7]
        require(len(last_passes) >= 26, f"config_midrun: cell 10 ran {len(last_passes)} symbols")
    case.checks.append(check)
    return case


def case_backpressure():
    # four codes a cell give twice the records a symbol, so five channels fill the queue in half the hold
    held = symbols(20 if fm.NUM_CHANNELS == 3 else 10)
    case = Case("backpressure", 404, 256 + symbols(7) + held)
    delays = [0, 40, 96, 150, 230, 310, 400, 505]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(180 + 20 * c, delays, profile=4.0))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()
    hold = 256 + symbols(4) + 10
    case.add(fm.Control(hold, fm.KIND_HOLD))
    case.add(fm.Control(hold + held, fm.KIND_RELEASE))
    case.final_reads(users=users((0, 0, 7), (10, 0, 0)), paths=(5,), dropped=False)

    def check(case, model):
        after = [r for r in model.records if r.ready_beat > hold + held + 64]
        require(len(after) > 50 and not any(r.uncertain for r in after), "backpressure: no certain tail")
    case.checks.append(check)
    return case


def case_sir():
    # five channels give twice the records a symbol, so fewer symbols are enough. there seed 505 gave the first
    # record of a clean user N = 1, from noise on antenna 1 through the unfiltered first estimate, so five channels
    # take a draw of their own
    if fm.NUM_CHANNELS == 3:
        case = Case("sir", 505, 256 + symbols(28))
    else:
        case = Case("sir", 5050, 256 + symbols(18))
    case.filter = 2 | 3 << 8 | 4 << 16
    clean = case.new_cell(700, [40], gains=[(1.0, 0.0)])
    clean.pilot, clean.amplitude, clean.exact = 4, 6, True
    case.add_cell(0, clean)
    for c in range(1, 4):
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 512), size=4, replace=False))
        noisy = case.new_cell(200 + 301 * c, delays, antennas=(0.0, 1.0))
        noisy.pilot, noisy.amplitude = 2.0, 0.7
        case.add_cell(c, noisy)
    case.scale = 8.0
    case.noise = (0.0, 5.0)
    case.enable_users(range(4))
    case.standard_setup()
    case.final_reads(users=users((0, 0, 0), (0, 1, 7), (0, -1, 9), (1, 0, 0), (3, 0, 0)), paths=(0, 8))

    def check(case, model):
        clean_records = [fm.record_fields(r.word) for r in model.records if r.user < fm.NUM_CODES * 10]
        noisy = [fm.record_fields(r.word) for r in model.records if r.user >= fm.NUM_CODES * 10]
        require(all(f["noise"] == 0 and f["up"] == 0 for f in clean_records), "sir: clean cell has noise")
        require(len(clean_records) >= 40, "sir: too few clean records")
        ups = sum(f["up"] for f in noisy if not f["start"])
        require(0.1 < ups / len(noisy) < 0.9, f"sir: {ups} up commands of {len(noisy)}")
        require(sum(f["noise"] > 0 for f in noisy) > 0.4 * len(noisy), "sir: noisy users without noise")
    case.checks.append(check)
    return case


def case_core_reset():
    reset_chip = 256 + symbols(9) + 60
    case = Case("core_reset", 606, reset_chip + symbols(10))
    cells = range(6)
    for c in cells:
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 512), size=4, replace=False))
        case.add_cell(c, case.new_cell(150 + 200 * c, delays))
    case.enable_users(cells)
    case.standard_setup()
    case.add(fm.Control(reset_chip, fm.KIND_CORE_RESET))
    case.read(reset_chip, fm.REG_ID)
    case.read(reset_chip, fm.REG_PASSES)
    case.write_users(reset_chip, sorted(case.targets))
    case.write(reset_chip, fm.REG_DROPPED, 0)
    case.final_reads(users=users((0, 0, 0), (2, 1, 0), (5, -1, 9)), paths=(0, 41))

    def check(case, model):
        after = [r for r in model.records if r.ready_beat >= reset_chip]
        before = [r for r in model.records if r.ready_beat < reset_chip]
        require(len(after) > 100 and not any(r.uncertain for r in after), "core_reset: post-reset records")
        require(any(r.uncertain for r in before), "core_reset: no record in flight at the reset")
    case.checks.append(check)
    return case


def case_apb_reset():
    case = Case("apb_reset", 707, 256 + symbols(16))
    cells = range(6)
    for c in cells:
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 300), size=4, replace=False))
        case.add_cell(c, case.new_cell(20 + 7 * c, delays))
    case.enable_users(cells)
    case.standard_setup()

    # a short pause drains the passes in flight, so that FILTER changes between two known passes
    reset_chip = case.quiet_chip(256 + symbols(5) + 90)
    case.idle(reset_chip - 1, 3000)
    case.add(fm.Control(reset_chip, fm.KIND_APB_RESET))
    case.read(reset_chip, fm.REG_ID)
    for address in (fm.REG_FILTER, fm.cell_timing_address(0), fm.cell_codes_address(5), fm.path_address(0, 0)):
        case.read(reset_chip, address)

    rewrite_chip = reset_chip + symbols(3) + 20
    case.write(rewrite_chip, fm.REG_FILTER, case.filter)
    for c in cells:
        case.write_cell(rewrite_chip, c, case.plan(c))
        case.write_paths(rewrite_chip, c, case.plan(c))
    case.write(rewrite_chip, fm.REG_DROPPED, 0)
    case.final_reads(users=users((0, 0, 1), (5, 0, 0)), paths=(3, 43))
    return case


def case_sir_cadence():
    case = Case("sir_cadence", 808, 256 + symbols(12))
    case.options = fm.OPTION_SLOW_SINK
    # a timing 118 symbols on from 64 puts the passes on frame symbols 32 to 43, where bit 5 of the symbol is set
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(64 + symbols(118), [60, 230], profile=1.0))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()
    case.final_reads(users=users((0, 1, 1), (11, -1, 1)), paths=(1, 89))
    return case


def case_registers():
    case = Case("registers", 909, 256 + symbols(7))
    for c in (3, 9):
        case.add_cell(c, case.new_cell(512 + c, [10, 77]))
    case.enable_users((3, 9))

    # reset values, constants and refused accesses before any configuration
    for address in (fm.REG_ID, 0x0003, fm.REG_PARAMS, fm.REG_FILTER, fm.REG_DROPPED, fm.REG_PASSES,
                    fm.cell_timing_address(11), fm.cell_xstate_address(0), fm.path_address(7, 7)):
        case.read(0, address)
    case.read(0, fm.REG_INPUT_WAIT, flags=fm.FLAG_EXACT)
    for address in (0x0018, 0x03FC, 0x040C, 0x041C, 0x0700, 0x1B00, 0x200C, 0x3E00, 0x3FFC):
        case.read(0, address)
    for address in (fm.REG_ID, fm.REG_PARAMS, fm.REG_PASSES, 0x0018, fm.user_address(3, 4), fm.user_address(3, 8)):
        case.write(0, address, 0x5A5A5A5A)
    case.write(0, fm.REG_INPUT_WAIT, 0x5A5A5A5A)
    case.read(0, fm.REG_INPUT_WAIT, flags=fm.FLAG_EXACT)
    case.write(0, fm.cell_timing_address(4), fm.FRAME_CHIPS)
    case.read(0, fm.cell_timing_address(4))
    case.write(0, fm.cell_timing_address(4), fm.FRAME_CHIPS - 1)
    case.read(0, fm.cell_timing_address(4))
    case.write(0, fm.cell_xstate_address(4), 0x3FFFF)
    case.read(0, fm.cell_xstate_address(4))
    case.write(0, fm.cell_codes_address(4), 0xFF01807F)
    case.read(0, fm.cell_codes_address(4))
    case.write(0, fm.path_address(4, 6), 1 << 31 | 511)
    case.read(0, fm.path_address(4, 6))
    case.write(0, fm.REG_FILTER, 0x000F0F0F)
    case.read(0, fm.REG_FILTER)
    case.write(0, fm.REG_DROPPED, 0x1234)
    case.read(0, fm.REG_DROPPED)
    case.write(0, fm.est_address(50), 0x8000_7FFF)
    case.write(0, fm.est_address(50, low=True), 0x1234_FEDC)
    case.read(0, fm.est_address(50))
    case.read(0, fm.est_address(50, low=True))
    case.write(0, fm.user_address(fm.NUM_USERS - 1), 1 << 31 | 0xFFF)
    case.read(0, fm.user_address(fm.NUM_USERS - 1))
    case.write(0, fm.user_address(fm.NUM_USERS - 1), 0x123)
    case.read(0, fm.user_address(fm.NUM_USERS - 1))

    # the first user above the last one is refused, and its write leaves the last user as it was
    case.write(0, fm.user_address(fm.NUM_USERS), 1 << 31 | 0xABC)
    for offset in (0x0, 0x4, 0x8):
        case.read(0, fm.user_address(fm.NUM_USERS, offset))
    case.read(0, fm.user_address(fm.NUM_USERS - 1))

    for c in range(fm.NUM_CELLS):
        case.write(0, fm.cell_timing_address(c), 0)
        case.write(0, fm.cell_xstate_address(c), 0)
        case.write(0, fm.cell_codes_address(c), 0)
        case.write_paths(0, c, CellPlan(0, 0, [0] * fm.NUM_CODES, [], [], None))

    case.standard_setup()
    case.read(256, fm.path_address(9, 1))
    case.final_reads(users=users((3, 0, 0), (3, 0, 1), (9, 0, 0), (9, -1, 1)), paths=(24, 25, 72, 73))
    case.read(case.chips, fm.user_address(fm.user_number(6, 1, 0)))
    case.read(case.chips, fm.REG_INPUT_WAIT, flags=fm.FLAG_EXACT)
    return case


def case_aligned_zero():
    case = Case("aligned_zero", 1010, 256 + symbols(12))
    timing = 700

    # every cell has a short first path, so passes of a new symbol are ready while the boundary work of 12 cells runs
    for c in range(fm.NUM_CELLS):
        first = 0 if c == 11 else 4 if c == 0 else int(case.rng.integers(0, 24))
        others = sorted(int(d) for d in case.rng.choice(np.arange(24, 460), size=7, replace=False))
        case.add_cell(c, case.new_cell(timing, [first] + others))

    # path 1 of cells 0 and 11 takes three delays in turn, so a slot never gets back the list that it held
    early = {0: [8, 13, 18], 11: [6, 9, 12]}
    for c, choices in early.items():
        case.plan(c).delays[1] = choices[0]
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # every cell swaps its code numbers at every second boundary
    taken = {code for plans in case.signal.values() for _, plan in plans for code in plan.codes}
    spare = iter(code for code in range(1, 256) if code not in taken)
    code_sets = {c: [case.plan(c).codes, [next(spare) for _ in range(fm.NUM_CODES)]] for c in range(fm.NUM_CELLS)}
    changes = boundary_beats(case, timing, first=512)[1:9:2]
    for n, boundary in enumerate(changes, start=1):
        chip = case.clear_chip(boundary - 128)
        for c in range(fm.NUM_CELLS):
            old = case.plan(c)
            delays = list(old.delays)
            if c in early:
                delays[1] = early[c][n % 3]
            plan = CellPlan(timing, old.xstate, code_sets[c][n % 2], delays, old.gains, old.bits)
            case.write(chip, fm.cell_codes_address(c), plan.codes_word())
            if c in early:
                case.write(chip, fm.path_address(c, 1), 1 << 31 | delays[1])
            case.add_cell(c, plan, from_beat=boundary - 255)
    case.final_reads(users=users((0, 0, 0), (5, -1, 9), (11, -1, 9)), paths=(0, 1, 88, 89))

    def check(case, model):
        ready = {(beat, c, p) for beat, c, p, _, _ in model.pass_log}
        for boundary in changes:
            require((boundary, 11, 0) in ready, f"aligned_zero: cell 11 path 0 not ready at boundary {boundary}")
            require((boundary + 2, 0, 0) in ready, f"aligned_zero: cell 0 path 0 not ready at {boundary + 2}")
            first_chips = sum(boundary <= beat < boundary + 10 for beat, _, _, _, _ in model.pass_log)
            require(first_chips >= 10, f"aligned_zero: {first_chips} passes in the 10 chips after {boundary}")
    case.checks.append(check)
    return case


def case_retime_load():
    case = Case("retime_load", 1111, 256 + symbols(13))
    timing = fm.FRAME_CHIPS - symbols(80) + 100
    delays = [480, 484, 488, 492, 497, 502, 506, 511]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # a 16-chip move readies the last 16 chips of the symbol again, and a 256-chip move gives the next window the
    # symbol number of the one that still waits
    boundaries = boundary_beats(case, timing, first=512)
    moves = [(11, boundaries[2], 16), (5, boundaries[7], 256)]
    for c, boundary, shift in moves:
        old = case.plan(c)
        moved = CellPlan(old.timing + shift, old.xstate, old.codes, old.delays, old.gains, old.bits)
        case.write(case.clear_chip(boundary - 128, cells=[c]), fm.cell_timing_address(c), moved.timing)
        case.add_cell(c, moved, from_beat=boundary - 255 + shift % fm.SYMBOL_CHIPS)
    case.final_reads(users=users((0, 0, 5), (5, 1, 5), (11, -1, 5)), paths=(40, 95))

    def check(case, model):
        for c, boundary, _ in moves:
            waiting = passes_waiting(case, model, boundary)
            require(len(waiting) >= 72, f"retime_load: {len(waiting)} passes wait at boundary {boundary}")
            symbols_after = [k for beat, cell, p, k, _ in model.pass_log
                             if cell == c and p == 0 and boundary - 256 <= beat < boundary + 256]
            require(len(symbols_after) == 2 and symbols_after[1] == symbols_after[0],
                    f"retime_load: cell {c} symbols {symbols_after} around boundary {boundary}")
    case.checks.append(check)
    return case


def case_paths_boundary():
    case = Case("paths_boundary", 1212, 256 + symbols(12))
    timing = fm.FRAME_CHIPS - symbols(80) + 100
    delays = [480, 484, 488, 492, 497, 502, 506, 511]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    watched = case.plan(11)
    watched.enables = [1] * 7 + [0]
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()
    boundaries = boundary_beats(case, timing, first=512)

    # the whole set of cell 11 in the last chip before its boundary, path 3 off and path 7 on
    before = boundaries[2]
    reordered = CellPlan(timing, watched.xstate, watched.codes, [511, 300, 496, 488, 481, 150, 503, 20],
                         watched.gains, watched.bits, enables=[1, 1, 1, 0, 1, 1, 1, 1])
    case.write_paths(before, 11, reordered)
    case.add_cell(11, reordered, from_beat=before - 255)

    # every cell moves at a later boundary, and cell 11's set is written again five chips after it, while the
    # boundary work of cell 11, the last of 12, can still be running. it belongs to the next boundary
    after = boundaries[6]
    chip = case.clear_chip(after - 128)
    for c in range(fm.NUM_CELLS):
        case.write(chip, fm.cell_codes_address(c), case.plan(c).codes_word())
    third = CellPlan(timing, watched.xstate, watched.codes, [470, 300, 490, 488, 481, 150, 508, 40],
                     watched.gains, watched.bits, enables=[0, 1, 1, 1, 1, 1, 1, 1])
    chip = after + fm.WRITE_QUEUE_BEATS + 1
    case.write_paths(chip, 11, third)
    case.read(chip, fm.path_address(11, 0))
    case.read(chip, fm.path_address(11, 7))
    case.add_cell(11, third, from_beat=after + 1)
    case.final_reads(users=users((11, 0, 0), (11, 1, 0), (11, -1, 9)), paths=(88, 91, 95))

    def check(case, model):
        waiting = [entry for entry in passes_waiting(case, model, before) if entry[0] == 11]
        require(len(waiting) == 7, f"paths_boundary: {len(waiting)} passes of cell 11 wait at {before}")
        for boundary, plan in ((before, reordered), (after, reordered), (after + 256, third)):
            want = sorted((boundary + (d >> 1), p) for p, d in enumerate(plan.delays) if plan.enables[p])
            got = sorted((beat, p) for beat, c, p, _, _ in model.pass_log
                         if c == 11 and boundary <= beat < boundary + 256)
            require(got == want, f"paths_boundary: cell 11 passes after {boundary} are {got}")
    case.checks.append(check)
    return case


def case_start_twice():
    case = Case("start_twice", 1313, 256 + symbols(10))
    timing = fm.FRAME_CHIPS - symbols(80) + 100
    delays = [480, 484, 488, 492, 497, 502, 506, 511]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    case.plan(10).enables = [1] * 7 + [0]
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # path 7 of cell 11 goes to 510 and back, and path 7 of cell 10 is switched on and then moved, at two
    # boundaries in a row. the pass of the first change still waits at the second, so both carry the start flag
    boundaries = boundary_beats(case, timing, first=512)
    first, second = boundaries[2], boundaries[3]
    for boundary, changes in ((first, {10: 511, 11: 510}), (second, {10: 510, 11: 511})):
        chip = case.clear_chip(boundary - 128)
        for c, delay in changes.items():
            old = case.plan(c)
            plan = CellPlan(timing, old.xstate, old.codes, delays[:7] + [delay], old.gains, old.bits)
            case.write(chip, fm.path_address(c, 7), 1 << 31 | delay)
            case.add_cell(c, plan, from_beat=boundary - 255)
    case.final_reads(users=users((10, 0, 8), (11, 0, 8), (11, -1, 8)), paths=(87, 95))

    def check(case, model):
        waiting = passes_waiting(case, model, second)
        for c in (10, 11):
            flags = [(beat, start) for beat, cell, p, _, start in model.pass_log
                     if cell == c and p == 7 and first <= beat < second + 256]
            require(flags == [(second - 1, True), (second + 255, True)],
                    f"start_twice: cell {c} path 7 passes {flags}")
            require(any(entry[:2] == (c, 7) for entry in waiting),
                    f"start_twice: cell {c} path 7 does not wait at boundary {second}")
    case.checks.append(check)
    return case


def case_strobe_hold():
    boundary = 1 + symbols(6)
    strobe = boundary + 1
    case = Case("strobe_hold", 1414, strobe + symbols(5))
    timing = symbols(70) + 2
    delays = [478, 482, 486, 490, 495, 500, 504, 509]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    case.enable_users(range(fm.NUM_CELLS))

    # the strobe puts every cell at position 255, so a boundary follows at once. the window before the strobe
    # still waits, and the two windows that the strobe cuts hold no pass
    case.strobes[strobe] = 1
    case.standard_setup()
    case.final_reads(users=users((0, 0, 0), (5, -1, 9), (11, -1, 9)), paths=(0, 95))

    def check(case, model):
        require(boundary_beats(case, timing, first=boundary)[:2] == [boundary, strobe + 1],
                "strobe_hold: boundaries around the strobe moved")
        waiting = passes_waiting(case, model, boundary)
        require(len(waiting) >= 72, f"strobe_hold: {len(waiting)} passes wait at boundary {boundary}")
        cut = [entry for entry in model.pass_log if boundary <= entry[0] < strobe + 1 + 239]
        require(not cut, f"strobe_hold: passes in the cut symbols {cut[:4]}")
    case.checks.append(check)
    return case


def case_retime_reload():
    case = Case("retime_reload", 1515, 256 + symbols(14))
    timing = fm.FRAME_CHIPS - symbols(80) + 100
    delays = [480, 484, 488, 492, 497, 502, 506, 511]

    # cell 0 runs three chips behind the others, so its first pass of a symbol waits behind their passes for the
    # despreader, and its slot's reload flag must survive the wait
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing + 3 * (c == 0), delays))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # a timing change alone rebuilds the same code state, so each cell also gets a new x state. the timing moves
    # by whole symbols to an equal or later symbol number, so that only the reload flag forces the rebuild.
    # cell 0 takes both at once, into slot 1, and cell 4 takes them at two boundaries
    changes = {0: [(4, -256, True)], 4: [(3, -512, False), (7, 0, True)]}
    moved = {}
    for c, steps in changes.items():
        for index, shift, rescramble in steps:
            old = case.plan(c)
            boundary = boundary_beats(case, old.timing, first=512)[index]
            chip = case.clear_chip(boundary - 100, cells=[c])
            timing = (old.timing + shift) % fm.FRAME_CHIPS
            xstate = int(case.rng.integers(1, 1 << 18)) if rescramble else old.xstate
            if shift:
                case.write(chip, fm.cell_timing_address(c), timing)
            if rescramble:
                case.write(chip, fm.cell_xstate_address(c), xstate)
            plan = CellPlan(timing, xstate, old.codes, old.delays, old.gains, old.bits)
            case.add_cell(c, plan, from_beat=boundary - 255)
            moved.setdefault(c, []).append(boundary)
    case.final_reads(users=users((0, 0, 0), (0, -1, 9), (4, 0, 0), (4, -1, 9)), paths=(0, 33))

    def check(case, model):
        for c, boundaries in moved.items():
            for boundary in boundaries:
                symbols_around = [k for beat, cell, _, k, _ in model.pass_log
                                  if cell == c and boundary - 256 <= beat < boundary + 256]
                before = [k for beat, cell, _, k, _ in model.pass_log if cell == c and beat < boundary]
                after = [k for beat, cell, _, k, _ in model.pass_log if cell == c and beat >= boundary]
                require(before and after and after[0] >= before[-1],
                        f"retime_reload: cell {c} symbols {symbols_around} around {boundary}")
    case.checks.append(check)
    return case


def case_hold_write():
    first = 1 + symbols(2)
    count = 4
    written = 5
    case = Case("hold_write", 1616, first + count * HOLD_ROUND_CHIPS + symbols(3))
    hold_cells(case)

    # ten cells move in rounds, and the backlog reaches the bound in the last round only, where the chip
    # BACKLOG_CHIPS after the round boundary waits. cell 11 stays out, which keeps that hold near 1,500 cycles.
    # cell 5 stays out too, with a boundary at the waiting chip, and its timing write five beats later belongs to
    # the boundary after it. a code change would serve as well, but the model flags a new code while passes of the
    # cell from two boundaries before still wait behind the backlog
    moving = [c for c in range(fm.NUM_CELLS) if c not in (written, 11)]
    held = first + (count - 1) * HOLD_ROUND_CHIPS + BACKLOG_CHIPS
    timing = case.plan(written).timing
    case.plan(written).timing = timing + (held - 255 - timing) % fm.SYMBOL_CHIPS
    hold_rounds(case, first, count, moving)
    case.standard_setup()
    old = case.plan(written)
    moved = CellPlan(old.timing + 1, old.xstate, old.codes, old.delays, old.gains, old.bits)
    case.write(held + 1 + fm.WRITE_QUEUE_BEATS, fm.cell_timing_address(written), moved.timing)
    case.add_cell(written, moved, from_beat=held + 2)
    hold_final_reads(case)
    case.idle(case.chips - 1, drain_cycles(case))

    def check(case, model):
        found = boundary_beats(case, old.timing, first=first)
        require(held in found and held + 256 in found, f"hold_write: cell {written} boundaries {found[:4]}")
        holds, slack, _, _ = walk_holds(case)
        require([hold.chip for hold in holds] == [held], f"hold_write: walk held at {[hold.chip for hold in holds]}")
        require_hold(case, holds[0], *WRITE_HOLD_CYCLES)
        require_quiet(case, slack)
    case.checks.append(check)
    return case


def case_walk_take():
    # the last beat falls between the passes of cell 0 and the late passes of cell 1, so it starts no pass
    case = Case("walk_take", 1717, symbols(14) + 14)
    stagger = 21

    # cells 21 chips apart, so every boundary opens a window in one cell only. two passes are ready two chips before
    # the boundary and the last one a chip before it, and the last is taken when the second starts, near the walk of
    # the boundary chip
    late = {}
    for c in range(fm.NUM_CELLS):
        paths = [int(p) for p in case.rng.permutation(7)]
        first, second = sorted(paths[4:6])
        late[c] = (first, second, paths[6])
        delays = [0] * 7
        early = sorted(int(d) for d in case.rng.choice(np.arange(0, 25), size=4, replace=False))
        for p, d in zip(paths[:4], early):
            delays[p] = d
        delays[first] = 508 + int(case.rng.integers(0, 2))
        delays[second] = 508 + int(case.rng.integers(0, 2))
        delays[paths[6]] = 510 + int(case.rng.integers(0, 2))
        case.add_cell(c, case.new_cell(stagger * c, delays))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # a wait before the boundary beat moves the take against the walk, and a wait before the x state write moves the
    # write against it. the x state is written unchanged, because a write this close to the boundary may be taken
    # there or at the next one
    samples = sorted((b, c) for c in range(fm.NUM_CELLS) for b in boundary_beats(case, stagger * c, first=700)
                     if b < case.chips - 300)
    reach = PICK_CYCLES + PASS_START_CYCLES + PASS_RUN_CYCLES + 1 - 2 * fm.BEAT_CYCLES_MIN - WALK_WRITE_CYCLES
    sweeps = []
    for n, (boundary, c) in enumerate(samples):
        take_offset = -14 + (11 * n) % 35
        write_offset = -6 + (4 * n) % 17
        case.idle(boundary, slot_wait(reach - c - take_offset))
        wait = max(0, write_offset + c + WALK_WRITE_CYCLES - WRITE_DONE_CYCLES)
        case.idle(boundary + 1, wait)
        case.write(boundary + 1, fm.cell_xstate_address(c), case.plan(c).xstate)
        sweeps.append((c, boundary, wait))
    case.final_reads(users=users((0, 0, 0), (5, -1, 9), (11, -1, 9)), paths=(0, 94))

    def check(case, model):
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        take_offsets = []
        write_offsets = []
        for c, boundary, wait in sweeps:
            first, second, last = late[c]
            keys = [(boundary - 2, c, first), (boundary - 2, c, second), (boundary - 1, c, last)]
            require(all(key in takes for key in keys), f"walk_take: cell {c} late passes missing before {boundary}")
            require(case.plan(c).delays[last] >> 1 == 255, f"walk_take: cell {c} path {last} is not its last")
            take, pick, _ = takes[keys[0]]
            require(take == pick, f"walk_take: despreader busy at cell {c} before {boundary}")
            walk = arrivals[boundary] + WALK_WRITE_CYCLES + c
            take_offsets.append(takes[keys[2]][0] - walk)
            write_offsets.append(arrivals[boundary] + wait + WRITE_DONE_CYCLES - walk)
        missing = set(range(-12, 13)) - set(take_offsets)
        require(not missing, f"walk_take: no take at walk offsets {sorted(missing)}")
        missing = set(range(-3, 7)) - set(write_offsets)
        require(not missing, f"walk_take: no write at walk offsets {sorted(missing)}")
        both = sum(abs(t) <= 2 and abs(w) <= 2 for t, w in zip(take_offsets, write_offsets))
        require(both >= 4, f"walk_take: take and write meet the walk together {both} times")
    case.checks.append(check)
    return case


def case_aligned_scan():
    case = Case("aligned_scan", 1818, 256 + symbols(12))
    timing = 100

    # short lists on one timing, every cell with a path at d = 0 or 1, so passes are ready at the boundary chip and
    # the records of a chip come out by cell. all passes end long before the next boundary
    choices = [0, 1, 2, 3, 5, 8, 12, 17, 24, 33]
    for c in range(fm.NUM_CELLS):
        count = int(case.rng.integers(2, 5))
        delays = [int(c % 2)] + [int(d) for d in case.rng.choice(choices, size=count - 1)]
        paths = sorted(int(p) for p in case.rng.choice(fm.NUM_PATHS, size=count, replace=False))
        plan = case.new_cell(timing, [0] * fm.NUM_PATHS)
        plan.enables = [0] * fm.NUM_PATHS
        for p, d in zip(case.rng.permutation(paths), delays):
            plan.delays[int(p)] = d
            plan.enables[int(p)] = 1
        plan.gains = [gain if enabled else (0j, 0j) for gain, enabled in zip(plan.gains, plan.enables)]
        case.add_cell(c, plan)
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()
    boundaries = boundary_beats(case, timing, first=512)

    # unchanged code numbers move the listed cells, so the boundary work holds the passes of the boundary chip. a
    # wait before the next beat puts the end of the work at a new phase of the chip period each time, a sixth of the
    # period apart, against the scans that start at each chip
    moves = {2: range(12), 3: range(12), 5: (0, 2, 4, 6, 7, 8, 10), 6: range(1, 12), 7: range(12), 9: range(4, 12)}
    for step, (index, cells) in enumerate(moves.items()):
        boundary = boundaries[index]
        chip = case.clear_chip(boundary - 128)
        for c in cells:
            case.write(chip, fm.cell_codes_address(c), case.plan(c).codes_word())
        work = WALK_WRITE_CYCLES + WORK_CELL_CYCLES * len(cells) - 1 - WALK_CYCLES
        case.idle(boundary + 1, slot_wait((work - fm.BEAT_CYCLES_MIN // len(moves) * step) % fm.BEAT_CYCLES_MIN))

    # cell 7 takes an empty list at boundary 3 and its own list again at boundary 5
    empty = 7
    listed = case.plan(empty)
    for index, enables in ((3, [0] * fm.NUM_PATHS), (5, listed.enables)):
        boundary = boundaries[index]
        plan = CellPlan(timing, listed.xstate, listed.codes, listed.delays, listed.gains, listed.bits,
                        enables=list(enables))
        case.write_paths(case.clear_chip(boundary - 128), empty, plan)
        case.add_cell(empty, plan, from_beat=boundary - 255)
    # the draw of paths follows the channel count, so only listed paths are read
    listed_paths = [q for q in (0, 95) if case.plan(q // fm.NUM_PATHS).enables[q % fm.NUM_PATHS]]
    case.final_reads(users=users((0, 0, 0), (3, 1, 0), (3, -1, 9), (11, -1, 9)), paths=listed_paths)

    def check(case, model):
        require(all(plan.timing == timing for plans in case.signal.values() for _, plan in plans),
                "aligned_scan: cells on more than one timing")
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        for boundary in boundaries[1:11]:
            ends = [takes[key][2] for key in takes if key[0] < boundary]
            require(max(ends) < arrivals[boundary], f"aligned_scan: a pass still runs at boundary {boundary}")
            first = [(c, p) for beat, c, p, _, _ in model.pass_log if beat == boundary]
            delays = {case.plan(c, boundary).delays[p] for c, p in first}
            require(len({c for c, _ in first}) >= 10 and {0, 1} <= delays,
                    f"aligned_scan: passes at boundary {boundary} are {first}")
        counts = [sum(c == empty and boundaries[index] <= beat < boundaries[index + 1]
                      for beat, c, _, _, _ in model.pass_log) for index in range(2, 6)]
        require(counts[0] > 0 and counts[1:3] == [0, 0] and counts[3] > 0,
                f"aligned_scan: cell {empty} passes per symbol {counts}")

        # the gate opens when the work of the last moving cell ends, and a scan starts at each chip's N_done
        phases = []
        for index, cells in moves.items():
            boundary = boundaries[index]
            release = arrivals[boundary] + WALK_WRITE_CYCLES + WORK_CELL_CYCLES * len(cells)
            scans = [arrivals[j] + 1 + WALK_CYCLES for j in range(boundary, boundary + 20)]
            phases.append(int(release - max(start for start in scans if start <= release)))
        spread = sorted(phase % fm.BEAT_CYCLES_MIN for phase in phases)
        gaps = [b - a for a, b in zip(spread, spread[1:])] + [spread[0] + fm.BEAT_CYCLES_MIN - spread[-1]]
        require(max(gaps) <= SCAN_CYCLES - 4, f"aligned_scan: gate releases at scan phases {phases}")
    case.checks.append(check)
    return case


def case_reenable_path():
    case = Case("reenable_path", 1818, 256 + symbols(10))
    timing = fm.FRAME_CHIPS - symbols(80) + 100
    delays = [480, 484, 488, 492, 497, 502, 506, 511]
    changed = 3
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # path 0 of one cell is switched off at one boundary and on again with its old delay at the next, while no
    # other cell moves. only the enable tells the boundary work that the path changed
    boundaries = boundary_beats(case, timing, first=512)
    first, second = boundaries[2], boundaries[3]
    for boundary, enable in ((first, 0), (second, 1)):
        chip = case.clear_chip(boundary - 128)
        old = case.plan(changed)
        plan = CellPlan(timing, old.xstate, old.codes, delays, old.gains, old.bits)
        plan.enables = [enable] + [1] * 7
        case.write(chip, fm.path_address(changed, 0), enable << 31 | delays[0])
        case.add_cell(changed, plan, from_beat=boundary - 255)
    case.final_reads(users=users((6, 0, 0), (6, 0, 8), (11, -1, 8)), paths=(24, 95))

    def check(case, model):
        flags = [(beat, start) for beat, cell, p, _, start in model.pass_log
                 if cell == changed and p == 0 and first - 256 <= beat < second + 256]
        require([start for _, start in flags] == [False, True],
                f"reenable_path: cell {changed} path 0 passes {flags}")
    case.checks.append(check)
    return case


def case_timing_held():
    case = Case("timing_held", 2121, 256 + symbols(5))
    cell = 10
    for c in range(cell):
        case.add_cell(c, case.new_cell(100, []))
    case.add_cell(cell, case.new_cell(100, [40, 200]))
    case.enable_users([cell])
    case.standard_setup()

    # cell 10 moves one chip later at a boundary, so its next boundary is the chip after it, while its boundary
    # work waits behind that of cells 0 to 9, whose codes are written again. the timing write stays the last
    # access of the bus, and a burst of beats fills the write queue around both boundaries. only the write may
    # give the cell a new slot, at the first of them
    boundary = boundary_beats(case, 100, first=700)[0]
    chip = case.clear_chip(boundary - 128)
    for c in range(cell):
        case.write(chip, fm.cell_codes_address(c), case.plan(c).codes_word())
    old = case.plan(cell)
    moved = CellPlan(old.timing + 1, old.xstate, old.codes, old.delays, old.gains, old.bits)
    case.write(chip, fm.cell_timing_address(cell), moved.timing)
    case.add_cell(cell, moved, from_beat=boundary - 254)
    for beat in range(boundary - 4, boundary + 8):
        case.offer(beat)
    case.read(boundary + 40, fm.cell_timing_address(cell))
    case.final_reads(paths=(8 * cell,))

    def check(case, model):
        found = boundary_beats(case, moved.timing, first=boundary - 1)[:1]
        require(found == [boundary + 1], f"timing_held: boundaries {found} after {boundary}")
    case.checks.append(check)
    return case


def case_scan_tie():
    case = Case("scan_tie", 1919, 256 + symbols(9))
    timing = 100

    # cells 1 to 11 have one path at e = 1, so all their passes are ready one chip after the boundary and tie. cell 0
    # has no paths and its boundary falls on that chip, so its window opening starts a scan in the middle of the walk,
    # and N_done moves while that scan runs
    case.add_cell(0, case.new_cell(timing + 1, []))
    for c in range(1, fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, [2 + c % 2]))
    case.enable_users(range(1, fm.NUM_CELLS))
    case.standard_setup()

    # a wait before the tied chip lets the loader load all 11 offers and end its scans first
    boundaries = boundary_beats(case, timing, first=768)[:6]
    for boundary in boundaries:
        case.idle(boundary + 1, 200)
    case.final_reads(paths=(8, 88))

    def check(case, model):
        for boundary in boundaries:
            tied = sorted(c for beat, c, _, _, _ in model.pass_log if beat == boundary + 1)
            require(tied == list(range(1, fm.NUM_CELLS)), f"scan_tie: passes at {boundary + 1} of cells {tied}")
            near = [entry for entry in model.pass_log if boundary - 128 <= entry[0] <= boundary]
            require(not near, f"scan_tie: passes ready before the tie at {boundary + 1}: {near[:4]}")
            require(boundary + 1 in boundary_beats(case, timing + 1, first=boundary),
                    f"scan_tie: cell 0 has no boundary at {boundary + 1}")
    case.checks.append(check)
    return case


def case_hold_wake():
    case = Case("hold_wake", 2020, 256 + symbols(18))
    timing = 100
    first, held = 5, 11

    # cells 5 and 11 share a timing and the other cells run half a symbol away, so the path table is quiet at the
    # boundaries of cells 5 and 11. cell 5 has no paths, so its offers never keep the loader busy
    for c in range(fm.NUM_CELLS):
        delays = sorted(int(d) for d in case.rng.choice(np.arange(40, 200), size=3, replace=False))
        case.add_cell(c, case.new_cell(timing + 128 * (c not in (first, held)), [] if c == first else delays))
    case.enable_users(c for c in range(fm.NUM_CELLS) if c != first)
    case.standard_setup()

    # both cells move one chip later at a boundary, so their next boundary is the chip after it, and cell 11 is
    # written again before that chip. its boundary work, queued behind that of cell 5, can still be pending when the
    # walk reaches cell 11 there, and a wait before the chip moves that walk against the end of the work. cell 5 ends
    # its old window a few cycles before, so only the end of the work can wake the walk
    steps = []
    boundary = boundary_beats(case, timing, first=700)[0]
    for step in range(14):
        chip = case.clear_chip(boundary - 128, cells=[first, held])
        for c in (first, held):
            old = case.plan(c)
            moved = CellPlan(old.timing + 1, old.xstate, old.codes, old.delays, old.gains, old.bits)
            case.write(chip, fm.cell_timing_address(c), moved.timing)
            case.add_cell(c, moved, from_beat=boundary - 254)
        wait = 8 + 2 * (WORK_CELL_CYCLES - 21) + step % 7 - 1
        case.write(boundary + 1, fm.cell_codes_address(held), case.plan(held).codes_word())
        case.idle(boundary + 1, wait)
        steps.append((boundary, wait))
        boundary = boundary_beats(case, case.plan(held).timing, first=boundary + 2)[0]
    case.chips = boundary + 64
    case.strobes = case.strobes[:case.chips]
    case.final_reads(paths=(8 * held,))

    def check(case, model):
        for boundary, _ in steps:
            for c in (first, held):
                found = boundary_beats(case, case.plan(c, boundary + 1).timing, first=boundary - 1)[:1]
                require(found == [boundary + 1], f"hold_wake: cell {c} boundaries {found} after {boundary}")
            near = [entry for entry in model.pass_log if boundary - 8 <= entry[0] <= boundary + 8]
            require(not near, f"hold_wake: passes ready near {boundary}: {near[:4]}")

        # the write after the boundary waits for the walk of the boundary chip, and the work of cell 11 follows that
        # of cell 5
        arrivals = offer_cycles(case)
        offsets = set()
        for boundary, wait in steps:
            walk = arrivals[boundary] + WALK_CYCLES + HELD_WRITE_CYCLES + wait + WALK_WRITE_CYCLES + held
            work = arrivals[boundary] + WALK_WRITE_CYCLES + first + 2 * WORK_CELL_CYCLES
            offsets.add(int(walk - work))
        missing = set(range(-2, 3)) - offsets
        require(not missing, f"hold_wake: the walk of cell {held} never meets the work at offsets {sorted(missing)}")
    case.checks.append(check)
    return case

def case_walk_pop():
    period = 131
    steps = 24
    case = Case("walk_pop", 2121, 1024 + period * steps + 64)

    # a strobe every 131 chips. it cuts the window of cell 2 at e_max = 127 and opens one at x = 253, so the window
    # before the strobe ends by a read above e_max and the cell's next boundary is three chips after the strobe.
    # cells 0 and 1 open their windows at x = 250 with 13 entries to skip between them, which keeps the loader away
    # from cell 2 for about 100 cycles. the path at e = 255 gives cell 2 an entry in every window that opens at the
    # strobe, whose pass two chips later is cut and not run, and cells 3 to 11 have no paths
    target = 2
    timings = {0: 7, 1: 7, target: 4}
    lists = {0: [10, 60, 120, 180, 270, 330, 390, 460], 1: [10, 60, 120, 270, 330],
             target: [20, 80, 140, 200, 290, 350, 410, 510]}
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timings.get(c, 128 + 10 * c), lists.get(c, [])))
    case.enable_users(timings)
    case.standard_setup()

    # a wait before the boundary chip of cell 2 moves its walk against the loader's end of the old window
    strobes = []
    for step in range(steps):
        strobe = 1024 + period * step
        case.strobes[strobe] = 1
        wait = offer_slack() + step
        case.idle(strobe + 3, wait)
        strobes.append((strobe, wait))
    case.final_reads(paths=[8 * c + p for c in timings for p in range(3)])

    def check(case, model):
        for strobe, _ in strobes:
            for c, timing in timings.items():
                found = boundary_beats(case, timing, first=strobe)[:1]
                require(found == [strobe + timing - 1], f"walk_pop: cell {c} boundary {found} after strobe {strobe}")
            ready = sorted((beat - strobe, c, p) for beat, c, p, _, _ in model.pass_log
                           if strobe - 12 <= beat < strobe + 6)
            cut = sorted((beat - strobe, c, p) for beat, c, p, _ in model.cut_log if strobe - 12 <= beat < strobe + 6)
            require(not ready and cut == [(2, target, 7)],
                    f"walk_pop: passes around strobe {strobe}: {ready} run, {cut} cut")
    case.checks.append(check)
    return case

# holds of the chip walk. the input wait cases need a beat refused 600 cycles and then at least 1,000 more after a
# clear. a case that writes a cell register during a hold keeps it under 3,500 cycles, so that the held write ends
# well within the testbench's limit of 2,000 pclk cycles an access. the backlog bound clears about 160 cycles
# after the last take of a despreader that runs dry, as measured on the 245-chip bound of release 1.11
BACKLOG_CHIPS = 480
HOLD_ROUND_CHIPS = 2 * fm.SYMBOL_CHIPS + 1
ROUND_WRITE_CHIPS = 8
LONG_HOLD_CYCLES = 2000
WRITE_HOLD_CYCLES = (1000, 3500)
IDLE_SCAN_CYCLES = 160
WINDOW_END_CYCLES = 10
HOLD_MARGIN_CYCLES = 300
PASS_READ_CYCLES = 64


@dataclass
class Hold:
    chip: int
    cycles: int
    margin: int
    walked: bool

    # a chip held at the backlog bound waits in the event register and the next four in the write queue, so the
    # fifth beat after it is refused through the hold. a chip held at a cell is in the walk, which moves that beat
    # on by one. an offer entry on another beat fails there
    @property
    def beat(self):
        return self.chip + 1 + fm.WRITE_QUEUE_BEATS + int(self.walked)


class WindowModel(fm.Fdpch):
    # the model with the chip of every boundary, each of which opens a window of its cell
    def __init__(self):
        super().__init__()
        self.boundary_log = []

    def boundary(self, c):
        self.boundary_log.append((self.beat_index, c))
        super().boundary(c)


def hold_cells(case):
    # every path at e = 255, so the 96 passes of a symbol are ready at its last chip
    timing = fm.FRAME_CHIPS - symbols(3) + 2
    delays = [510, 511] * (fm.NUM_PATHS // 2)
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    case.enable_users(range(fm.NUM_CELLS))


def hold_rounds(case, first, count, cells=range(fm.NUM_CELLS), spacing=2):
    # the cells take a timing one chip later before each round boundary, which moves them to their other slot and
    # opens a window at x = 255 that repeats all eight paths, so up to 192 passes are ready within two chips.
    # rounds two symbols apart are longer than the bound, so no move meets a slot still in use. rounds a symbol
    # apart open two windows a symbol, so a cell needs a fifth window once its passes wait more than a symbol, and
    # each move waits for its slot meanwhile. the timing is written late, after that wait has ended
    for n in range(count):
        boundary = first + n * (symbols(spacing) + 1)
        for c in cells:
            old = case.plan(c)
            moved = CellPlan((old.timing + 1) % fm.FRAME_CHIPS, old.xstate, old.codes, old.delays, old.gains,
                             old.bits)
            case.write(boundary - ROUND_WRITE_CHIPS, fm.cell_timing_address(c), moved.timing)
            case.add_cell(c, moved, from_beat=boundary - 254)
        case.rounds.append(boundary)


def pass_times(arrivals, model):
    # take of every pass in the order of the pass log. the descriptor is free once the code generator's slot has
    # loaded the pass before, and the slot once the pass before that has started. the slot jumps the code state
    # from symbol 0 before the pass starts, eight symbols a cycle and then one. a pass reads 64 cycles and each
    # chip written meanwhile adds one, so passes run faster while the input is held
    takes = np.zeros(len(model.pass_log), dtype=np.int64)
    take = load = start = end = -(1 << 40)
    for n, (ready, _, _, k, _) in enumerate(model.pass_log):
        jumps = k // 8 + k % 8
        take = max(arrivals[ready] + PICK_CYCLES, take + PICK_AFTER_TAKE_CYCLES, load + 1)
        load = max(take + 1, start + 1)
        start = max(load + PASS_START_CYCLES - 1 + jumps, end)
        writes = np.searchsorted(arrivals, start + PASS_READ_CYCLES) - np.searchsorted(arrivals, start)
        end = start + PASS_READ_CYCLES + writes
        takes[n] = take
    return takes


def window_ends(model, opened, takes):
    # a window ends once its last pass has been taken, and only the oldest window of a cell can end
    last = {c: np.full(len(chips), -(1 << 40), dtype=np.int64) for c, chips in opened.items()}
    for (ready, c, _, _, _), take in zip(model.pass_log, takes):
        index = int(np.searchsorted(opened[c], ready, side="right")) - 1
        last[c][index] = max(last[c][index], take)
    return {c: np.maximum.accumulate(times) + WINDOW_END_CYCLES for c, times in last.items()}


def walk_holds(case, pauses=()):
    # a chip waits from its arrival while the last pass taken became ready BACKLOG_CHIPS or more chips before it,
    # until a pass of a later chip is taken or a scan finds no ready pass, and such a scan clears the bound until
    # the next take. the walk then waits at a cell that needs a new window while four are live, until the oldest
    # has ended. each hold delays every later chip by its length, as does each pause of the input, a bus access
    # that waits before the beat of its chip. slack is the time by which a chip escaped a hold, and the margin of a
    # hold the least slack of the three chips before it
    model = WindowModel()
    model.run(np.zeros(case.chips, dtype=np.uint64), case.strobes, case.controls)
    opened = {}
    for chip, c in model.boundary_log:
        opened.setdefault(c, []).append(chip)
    fifth = {}
    for c, chips in opened.items():
        for index in range(4, len(chips)):
            fifth.setdefault(chips[index], []).append((c, index - 4))
    arrivals = offer_cycles(case).astype(np.int64)
    for chip, cycles in pauses:
        arrivals[chip:] += cycles
    readies = np.array([entry[0] for entry in model.pass_log], dtype=np.int64)
    slack = np.full(case.chips, 1 << 40, dtype=np.int64)
    holds = []
    released = -1
    chip = 0
    while chip < case.chips:
        takes = pass_times(arrivals, model)
        ends = window_ends(model, opened, takes)
        found = None
        for chip in range(chip, case.chips):
            begin = arrivals[chip]
            taken = int(np.searchsorted(takes, arrivals[chip], side="left"))
            later = int(np.searchsorted(readies, chip - BACKLOG_CHIPS, side="right"))
            if taken > 0 and readies[taken - 1] <= chip - BACKLOG_CHIPS:
                dry = takes[taken - 1] + IDLE_SCAN_CYCLES
                if taken == len(readies) or readies[taken] >= chip or arrivals[readies[taken]] >= dry:
                    begin, ending = max(begin, dry), -1
                elif later < len(readies) and readies[later] < chip:
                    begin, ending = max(begin, takes[later]), later
                else:
                    last = takes[int(np.searchsorted(readies, chip, side="left")) - 1]
                    begin, ending = max(begin, last + IDLE_SCAN_CYCLES), -1
            elif (taken > 0 and later != released and 0 < later < len(readies) and readies[later] < chip
                  and arrivals[readies[later]] < takes[later - 1] + IDLE_SCAN_CYCLES):
                slack[chip] = arrivals[chip] - takes[later]
            walk = begin + WALK_WRITE_CYCLES
            escaped = [walk + c - ends[c][oldest] for c, oldest in fifth.get(chip, ())]
            for c, oldest in fifth.get(chip, ()):
                walk = max(walk, ends[c][oldest] - c)
            finish = max(begin, walk - WALK_WRITE_CYCLES)
            if finish == arrivals[chip] and escaped:
                slack[chip] = min(slack[chip], min(escaped))
            if finish > arrivals[chip]:
                found = (int(finish - arrivals[chip]), finish > begin)
                released = ending if begin > arrivals[chip] else -1
                break
        if found is None:
            break
        margin = int(slack[max(0, chip - 3):chip].min(initial=1 << 40))
        holds.append(Hold(chip, found[0], margin, found[1]))
        arrivals[chip:] += found[0]
        chip += 1
    return holds, slack, model, arrivals


def require_quiet(case, slack):
    # a chip that only just escapes a hold could be held in the block
    close = [chip for chip in range(case.chips) if slack[chip] < HOLD_MARGIN_CYCLES]
    require(not close, f"{case.name}: chips {close[:4]} escape a hold by less than {HOLD_MARGIN_CYCLES} cycles")


def require_hold(case, hold, least, most=None):
    require(hold.cycles >= least and (most is None or hold.cycles <= most),
            f"{case.name}: walk held about {hold.cycles} cycles at chip {hold.chip}")
    require(hold.margin >= HOLD_MARGIN_CYCLES,
            f"{case.name}: the chips before the hold at {hold.chip} escape one by {hold.margin} cycles only")


def chosen_holds(case, count, least, most=None, pauses=()):
    # held beats of the first holds of the stimulus so far that lie within the bounds
    found = [hold.beat for hold in walk_holds(case, pauses)[0]
             if hold.cycles >= least and (most is None or hold.cycles <= most)][:count]
    require(len(found) == count, f"{case.name}: {len(found)} holds of {least} cycles or more, not {count}")
    return found


def require_holds(case, beats, least, most=None, pauses=()):
    holds, slack, _, _ = walk_holds(case, pauses)
    found = {hold.beat: hold for hold in holds}
    for beat in beats:
        require(beat in found, f"{case.name}: no hold at beat {beat}, held at {sorted(found)}")
        require_hold(case, found[beat], least, most)
    require_quiet(case, slack)


def move_waits(case, cells, pauses=()):
    # a move into a slot still in use waits until the windows of that slot from before the move before it have
    # ended, and writes of the cell's registers wait meanwhile. the last take of those windows at each round, and
    # the chip arrivals under the holds
    _, _, model, arrivals = walk_holds(case, pauses)
    takes = pass_times(arrivals, model)
    spacing = case.rounds[1] - case.rounds[0]
    waits = []
    for boundary in case.rounds:
        old = [take for (ready, c, _, _, _), take in zip(model.pass_log, takes)
               if c in cells and boundary - 2 * spacing <= ready < boundary - spacing]
        waits.append(max(old, default=-(1 << 40)))
    return waits, arrivals


def require_round_writes(case, cells, pauses=()):
    # the write for each round must come after the move of the round before has its slot, or the testbench stops
    # the input while the write waits
    waits, arrivals = move_waits(case, cells, pauses)
    for n in range(len(case.rounds) - 1):
        write = arrivals[case.rounds[n + 1] - ROUND_WRITE_CHIPS - 1]
        require(write - waits[n] >= HOLD_MARGIN_CYCLES,
                f"{case.name}: the timing write before {case.rounds[n + 1]} meets the move at {case.rounds[n]} "
                f"still waiting for its slot")


def drain_cycles(case):
    # the model's passes take their longest time and never hold the input, so its backlog at the end of an
    # overloaded case is far longer than the block's. the final reads wait until the model has run it off
    model = fm.Fdpch()
    model.run(np.zeros(case.chips, dtype=np.uint64), case.strobes, case.controls)
    return max(0, max(model.pass_done, default=0) + 2 * fm.RECORD_TAIL_CYCLES - model.now)


def hold_final_reads(case, dropped=True):
    case.final_reads(users=users((5, 0, 0), (5, -1, 9), (11, -1, 9)), paths=(40, 95), dropped=dropped)


def case_input_wait_hold():
    first = 1 + symbols(2)
    count = 5
    case = Case("input_wait_hold", 2323, first + count * HOLD_ROUND_CHIPS + symbols(3))
    case.options = fm.OPTION_LONG_WAITS
    hold_cells(case)
    hold_rounds(case, first, count)
    case.standard_setup()
    held = chosen_holds(case, 2, LONG_HOLD_CYCLES)

    # the first hold is read twice while the beat waits. every read clears, so the second read and the one after
    # the hold count the wait from the answer of the read before
    case.read_wait(held[0] - 100, exact=True)
    case.offer(held[0], 300)
    case.read_wait(held[0], least=300)
    case.read_wait(held[0], least=1)
    case.read_wait(held[0] + 40, least=300)
    case.read_wait(held[0] + 40, exact=True)
    case.write(held[0] + 200, fm.REG_INPUT_WAIT, 0)
    case.read_wait(held[0] + 200, exact=True)

    # the second hold is read only after it, whole, and then as 0
    case.read_wait(held[1] + 40, least=1000, exact=True)
    case.read_wait(held[1] + 40, exact=True)
    hold_final_reads(case)
    case.read_wait(case.chips, exact=True)
    case.idle(case.chips - 1, drain_cycles(case))
    case.checks.append(lambda case, model: require_holds(case, held, LONG_HOLD_CYCLES))
    return case


def case_input_wait_clear():
    first = 1 + symbols(2)
    count = 13
    holds = 10
    case = Case("input_wait_clear", 2222, first + count * HOLD_ROUND_CHIPS + symbols(3))
    # a write takes longer than any wait at a full write queue, so only a held walk gives a wait that surely runs
    # through it
    case.options = fm.OPTION_LONG_WAITS
    hold_cells(case)
    hold_rounds(case, first, count)
    case.standard_setup()
    held = chosen_holds(case, holds, LONG_HOLD_CYCLES)

    # a write while the held beat waits, first right after a clear, so the wait is the longest in every cycle, then
    # with the longer wait of the hold before still in the register
    case.write(held[0] - 200, fm.REG_INPUT_WAIT, 0)
    case.read_wait(held[0] - 200, exact=True)
    for beat, refusals in ((held[0], 400), (held[1], 600)):
        case.offer(beat, refusals)
        case.write(beat, fm.REG_INPUT_WAIT, 0)
        case.read_wait(beat)
        case.read_wait(beat + 1, least=1000)

    # a burst after a clear leaves a short longest wait, and the write during the next hold is swept over the
    # cycles in which the held wait overtakes it
    for n in range(2, holds):
        after = held[n - 1] + 1
        case.write(after, fm.REG_INPUT_WAIT, 0)
        for beat in range(after, after + 6):
            case.offer(beat)
        case.read_wait(after + 40, least=1, exact=True)
        case.offer(held[n], n + 3)
        case.write(held[n], fm.REG_INPUT_WAIT, 0)
        case.read_wait(held[n] + 1, least=1000)
    hold_final_reads(case)
    case.idle(case.chips - 1, drain_cycles(case))
    case.checks.append(lambda case, model: require_holds(case, held, LONG_HOLD_CYCLES))
    return case


def case_input_wait_resets():
    case = Case("input_wait_resets", 2424, 1400)
    case.write(0, fm.REG_FILTER, case.filter)

    # every step starts with a burst that fills the write queue, so the last beat of the burst waits when the
    # reset comes. the access after the release starts in the first pclk cycle after it
    steps = [(fm.KIND_CORE_RESET, 5, True), (fm.KIND_APB_RESET, 3, True), (fm.KIND_BOTH_RESETS, 5, True),
             (fm.KIND_APB_RESET, 3, False), (fm.KIND_CORE_RESET, 8, False), (fm.KIND_BOTH_RESETS, 8, False)]
    for n, (kind, refusals, read) in enumerate(steps):
        first = 100 + 200 * n
        for beat in range(first, first + 6):
            case.offer(beat)
        case.offer(first + 6, refusals)
        flags = 0 if kind == fm.KIND_APB_RESET else fm.FLAG_AT_RELEASE
        case.add(fm.Control(first + 6, kind, flags))
        if read:
            case.read(first + 6, fm.REG_INPUT_WAIT, flags=fm.FLAG_EITHER)
        else:
            case.write(first + 6, fm.REG_INPUT_WAIT, 0)
            case.controls[-1].flags = fm.FLAG_EITHER
        # the beat that waited through a core reset is refused once more at the third edge after the release, and
        # an access at the release, which clears on a read too, may meet that edge
        case.read_wait(first + 100, exact=kind == fm.KIND_APB_RESET)
    case.final_reads(dropped=False)
    case.write(case.chips, fm.REG_INPUT_WAIT, 0)
    case.read_wait(case.chips, exact=True)
    return case


def case_input_wait_burst():
    case = Case("input_wait_burst", 2525, 256 + symbols(8))
    for c in range(4):
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 512), size=4, replace=False))
        case.add_cell(c, case.new_cell(300 + 500 * c, delays))
    case.enable_users(range(4))
    case.standard_setup()

    # with input bursts the longest wait changes from one read to the next, so each read is followed by a clear.
    # every fourth step also offers six beats at once and reads while the last one waits
    for n, chip in enumerate(range(400, case.chips - 64, 11)):
        if n % 4 == 3:
            for beat in range(chip - 7, chip - 1):
                case.offer(beat)
            case.offer(chip - 1, 4)
            case.read_wait(chip - 1, least=4)
        case.read_wait(chip, exact=n % 4 != 3)
        case.write(chip, fm.REG_INPUT_WAIT, 0)
    case.final_reads(users=users((0, 0, 0), (1, -1, 9), (3, 1, 0)), paths=(0, 9))
    case.read_wait(case.chips, exact=True)
    return case


def case_input_wait_read():
    case = Case("input_wait_read", 2626, 2200)
    case.write(0, fm.REG_FILTER, case.filter)

    # a burst fills the write queue and its last beat waits about 13 cycles. read after the burst, the register
    # gives that wait exactly and then 0
    chip = 100
    for _ in range(4):
        for beat in range(chip, chip + 7):
            case.offer(beat)
        case.read_wait(chip + 30, least=10, exact=True)
        case.read_wait(chip + 30, exact=True)
        chip += 60

    # the read starts after 1 to 12 refusals of the last beat, so the end of its wait falls in each cycle of the
    # read. the read and the one chained to it share the wait, and a third read after the queue has drained
    # sees none of it again
    for repeat in range(2):
        for refusals in range(1, 13):
            for beat in range(chip, chip + 6):
                case.offer(beat)
            case.offer(chip + 6, refusals)
            case.read_wait(chip + 6)
            case.read_wait(chip + 6)
            case.read_wait(chip + 30)
            case.read_wait(chip + 30, exact=True)
            chip += 60 + repeat
    require(chip < case.chips, f"input_wait_read: {chip} chips needed")
    case.final_reads(dropped=False)
    case.read_wait(case.chips, exact=True)
    return case


def case_dropped_read():
    # five channels drop twice the records a symbol, so their hold is about half as long
    held = symbols(15 if fm.NUM_CHANNELS == 3 else 8)
    case = Case("dropped_read", 2727, 256 + symbols(5) + held)
    delays = [0, 40, 96, 150, 230, 310, 400, 505]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(180 + 20 * c, delays, profile=4.0))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # the queue fills about three symbols into the hold. from then on records are dropped in bursts while reads
    # of DROPPED follow each other back to back, so that drops fall in every cycle of a read
    hold = 256 + symbols(2) + 10
    release = hold + held
    case.read(hold - 1, fm.REG_DROPPED)
    case.add(fm.Control(hold, fm.KIND_HOLD))
    # a pause of 0 to 22 cycles before each chip's reads moves them against the pass that drops the records
    for chip in range(hold, release + 40):
        if chip >= hold + symbols(2):
            case.idle(chip, chip * 7 % 23)
        for _ in range(3 if chip >= hold + symbols(2) else 1):
            case.read_dropped(chip)
    case.add(fm.Control(release, fm.KIND_RELEASE))
    case.final_reads(users=users((0, 0, 7), (10, 0, 0)), paths=(5,), dropped=False)

    def check(case, model):
        dropped = [r for r in model.records if hold <= r.ready_beat < release]
        require(len(dropped) > 300, f"dropped_read: {len(dropped)} records in the hold")
    case.checks.append(check)
    return case


def case_event_resets():
    case = Case("event_resets", 2828, 512 + symbols(42))
    cells = range(4)
    for c in cells:
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 300), size=4, replace=False))
        case.add_cell(c, case.new_cell(20 + 7 * c, delays))
    case.enable_users(cells)
    # FILTER at 0, so that an APB reset during passes leaves the filters as they are
    case.filter = 0
    case.standard_setup()
    case.add(fm.Control(300, fm.KIND_HOLD))

    # each step is one symbol apart. a burst makes a beat wait, DROPPED has counted records since the step before,
    # and a read of one of the two registers is cut by a reset that starts 0 to 15 clk_core cycles into the
    # transfer. the burst ends 20 chips before, because beats still in the write queue at a core reset are lost.
    # after an APB reset the configuration is written again, and both registers are read
    period_ps = CLOCK_PERIODS_PS[fm.BEAT_CYCLES_MIN]
    steps = [(fm.REG_DROPPED, False, k) for k in range(0, 16)] + [(fm.REG_INPUT_WAIT, False, k) for k in range(0, 16)]
    steps += [(address, True, k) for address in (fm.REG_DROPPED, fm.REG_INPUT_WAIT) for k in (2, 6, 10)]
    base = 512 + symbols(2)
    for n, (address, core, k) in enumerate(steps):
        # an APB reset clears the staged words of every cell, so no boundary may lie just before it
        chip = base + n * (symbols(1) + 3)
        positions = case.frame_positions()
        timings = {0} | {case.plan(c).timing for c in cells}
        while any((positions[j] - timing - 255) % fm.SYMBOL_CHIPS == 0
                  for timing in timings for j in range(chip - 1 - fm.WRITE_QUEUE_BEATS - 1, chip)):
            chip += 1
        for beat in range(chip - 27, chip - 20):
            case.offer(beat)
        case.cut_read(chip - 1, address, k * period_ps + 5 * (n % 7) * 100, core=core)
        if not core:
            rewrite = case.clear_chip(chip + 2)
            case.write(rewrite, fm.REG_FILTER, case.filter)
            for c in cells:
                case.write_cell(rewrite, c, case.plan(c))
                case.write_paths(rewrite, c, case.plan(c))
        case.read_dropped(chip + 40)
        case.read_wait(chip + 40)
    require(base + len(steps) * (symbols(1) + 3) + 64 < case.chips, "event_resets: too few chips")
    case.add(fm.Control(case.chips - 200, fm.KIND_RELEASE))
    case.final_reads(users=users((0, 0, 1), (3, 1, 0)), paths=(3, 25), dropped=False)
    case.read_dropped(case.chips)
    return case


def case_event_held():
    first = 1 + symbols(2)

    # cells 2 to 11 move, which keeps each hold under 3,500 cycles. the despreader keeps pace with rounds two
    # symbols apart at 36 cycles a chip, so there the rounds come every symbol, and the walk holds where a cell
    # needs a fifth window
    moving = range(2, fm.NUM_CELLS)
    count, spacing = (5, 2) if fm.BEAT_CYCLES_MIN == 30 else (7, 1)
    case = Case("event_held", 2929, first + count * (symbols(spacing) + 1) + symbols(3))
    case.options = fm.OPTION_LONG_WAITS
    hold_cells(case)
    hold_rounds(case, first, count, moving, spacing)
    case.standard_setup()
    case.add(fm.Control(first - symbols(1), fm.KIND_HOLD))

    # a read of a path word of cell 11 one chip after the first three round boundaries waits while the boundary
    # work takes the path words of every cell that moves there, cell 11 last, and the next beat waits with it.
    # these moves find their slots free, so the work starts at the boundary
    pauses = [(boundary + 1, len(moving) * WORK_CELL_CYCLES) for boundary in case.rounds[:3]]
    for boundary in case.rounds[:3]:
        chip = boundary + 1
        case.read_dropped(chip)
        case.read_wait(chip)
        case.read(chip, fm.path_address(11, 0))
        case.read_dropped(chip)
        case.read_wait(chip)

    # while a chip waits, a write of a cell register waits in the register block until every chip taken before it
    # has been walked. reads of both registers are chained before and after it, with records dropped and a beat
    # waiting
    held = chosen_holds(case, 2, *WRITE_HOLD_CYCLES, pauses=pauses)
    codes = case.plan(5).codes_word()
    for beat in held:
        case.offer(beat, 200)
        case.read_dropped(beat)
        case.read_wait(beat, least=200)
        case.write(beat, fm.cell_codes_address(5), codes)
        case.read_dropped(beat)
        case.read_wait(beat, least=1)
        case.read_wait(beat + 40)
    case.add(fm.Control(case.chips - symbols(1), fm.KIND_RELEASE))
    hold_final_reads(case, dropped=False)
    case.idle(case.chips - 1, drain_cycles(case))

    def check(case, model):
        require_holds(case, held, *WRITE_HOLD_CYCLES, pauses=pauses)
        waits, arrivals = move_waits(case, [11], pauses)
        for boundary, wait in list(zip(case.rounds, waits))[:3]:
            require(arrivals[boundary] - wait >= HOLD_MARGIN_CYCLES,
                    f"event_held: the move of cell 11 at {boundary} waits for its slot")
        require_round_writes(case, moving, pauses)
    case.checks.append(check)
    return case


def case_rescramble():
    case = Case("rescramble", 3232, 256 + symbols(11))
    timing = fm.FRAME_CHIPS - symbols(80) + 100
    delays = [480, 484, 488, 492, 497, 502, 506, 511]
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, delays))
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # under the workload's load every cell takes a new x state at two boundaries, three cells at a boundary, so a
    # change goes to each slot of every cell and only that slot's reload flag makes its first pass rebuild the code.
    # twelve cells at once would overflow the ready queue with rebuilds
    changes = []
    for n, boundary in enumerate(boundary_beats(case, timing, first=512)[1:9]):
        chip = case.clear_chip(boundary - 128)
        for c in range(3 * n % fm.NUM_CELLS, 3 * n % fm.NUM_CELLS + 3):
            old = case.plan(c)
            plan = CellPlan(timing, int(case.rng.integers(1, 1 << 18)), old.codes, old.delays, old.gains, old.bits)
            case.write(chip, fm.cell_xstate_address(c), plan.xstate)
            case.add_cell(c, plan, from_beat=boundary - 255)
            changes.append((c, boundary))
    case.final_reads(users=users((0, 0, 0), (11, -1, 9)), paths=(0, 95))

    def check(case, model):
        for c in range(fm.NUM_CELLS):
            require(sum(cell == c for cell, _ in changes) == 2, f"rescramble: cell {c} changes {changes}")
        for c, boundary in changes:
            after = [k for beat, cell, _, k, _ in model.pass_log if cell == c and boundary <= beat < boundary + 256]
            require(len(after) == fm.NUM_PATHS, f"rescramble: cell {c} passes {after} after boundary {boundary}")
    case.checks.append(check)
    return case


def case_mbist_traffic():
    queued_chip = 256 + symbols(3)
    abort_chip = queued_chip + symbols(7)
    case = Case("mbist_traffic", 1818, abort_chip + symbols(2))
    cells = range(3)
    for c in cells:
        delays = sorted(int(d) for d in case.rng.choice(np.arange(0, 400), size=3, replace=False))
        case.add_cell(c, case.new_cell(90 + 310 * c, delays))
    case.enable_users(cells)
    case.standard_setup()

    # records of the last symbols wait in the queue under a held sink when the test starts, and the test waits for
    # the queue to drain after the sink resumes
    hold_chip = queued_chip - symbols(2)
    case.add(fm.Control(hold_chip, fm.KIND_HOLD, fm.FLAG_EXACT))
    case.idle(queued_chip, 3000)
    case.add(fm.Control(queued_chip, fm.KIND_MBIST_START))
    case.idle(queued_chip, 1500)
    case.read(queued_chip, fm.REG_MBIST_STATUS)
    case.read(queued_chip, fm.REG_MBIST_CTRL)
    case.read(queued_chip, fm.path_address(0, 0))
    case.add(fm.Control(queued_chip, fm.KIND_RELEASE))
    case.add(fm.Control(queued_chip, fm.KIND_MBIST_WAIT))
    for address in (fm.REG_MBIST_STATUS, fm.REG_MBIST_FAIL, fm.REG_MBIST_CTRL, fm.REG_PASSES,
                    fm.path_address(1, 0), fm.cell_timing_address(1)):
        case.read(queued_chip, address)

    # the test leaves the path flops clear and the user words undefined, so both are written again
    for c in cells:
        case.write_paths(queued_chip, c, case.plan(c))
    case.write_users(queued_chip, sorted(case.targets))

    # a test started in mid-traffic and ended by a core reset. no path is written after it
    case.add(fm.Control(abort_chip, fm.KIND_MBIST_START))
    case.idle(abort_chip, 4000)
    case.add(fm.Control(abort_chip, fm.KIND_CORE_RESET))
    for address in (fm.REG_MBIST_STATUS, fm.REG_MBIST_CTRL, fm.REG_MBIST_FAIL, fm.REG_PASSES):
        case.read(abort_chip, address)
    case.final_reads(dropped=False)
    for c in cells:
        for p in range(fm.NUM_PATHS):
            case.read(case.chips, fm.path_address(c, p))

    def check(case, model):
        before = [r for r in model.records if r.ready_beat < hold_chip]
        held = [r for r in model.records if hold_chip <= r.ready_beat < queued_chip]
        after = [r for r in model.records if queued_chip <= r.ready_beat < abort_chip]
        require(len(held) >= 6 and not any(r.uncertain for r in before + held), "mbist_traffic: queued records")
        require(len(after) > 30 and not any(r.uncertain for r in after[:-12]), "mbist_traffic: records after the test")
        require(not any(r.ready_beat >= abort_chip for r in model.records), "mbist_traffic: record after the abort")
        require(not any(entry[0] >= abort_chip for entry in model.pass_log), "mbist_traffic: pass after the abort")
    case.checks.append(check)
    return case


def case_cell4_change():
    case = Case("cell4_change", 3636, 256 + symbols(12))
    cell = 4
    timing = 300
    delays = [30, 90, 200, 350]
    case.add_cell(cell, case.new_cell(timing, delays))
    case.enable_users([cell])
    case.standard_setup()
    boundaries = boundary_beats(case, timing, first=512)

    # new code numbers with one path moved and one switched off, then three symbols on a new x state alone. the
    # code state continues from the symbol before, so only the restart flag of the x state write rebuilds it
    recode, rescramble = boundaries[1], boundaries[4]
    old = case.plan(cell)
    codes = [int(code) for code in case.rng.choice([code for code in range(1, 256) if code not in old.codes],
                                                   size=fm.NUM_CODES, replace=False)]
    recoded = CellPlan(timing, old.xstate, codes, [30, 120, 200, 350], list(old.gains), old.bits,
                       enables=[1, 1, 1, 0])
    chip = case.clear_chip(recode - 128)
    case.write(chip, fm.cell_codes_address(cell), recoded.codes_word())
    case.write_paths(chip, cell, recoded)
    case.add_cell(cell, recoded, from_beat=recode - 255)

    rescrambled = CellPlan(timing, int(case.rng.integers(1, 1 << 18)), codes, recoded.delays, recoded.gains,
                           recoded.bits, enables=recoded.enables)
    chip = case.clear_chip(rescramble - 128)
    case.write(chip, fm.cell_xstate_address(cell), rescrambled.xstate)
    case.add_cell(cell, rescrambled, from_beat=rescramble - 255)

    # cell 7 joins at the boundary at chip 2347 with eight paths at d = 510 and 511, so its window opened at chip
    # 2603 readies eight passes at chip 2858. ten chips more at chip 2859 (x = 246) and new code numbers written
    # five chips later move it back at chip 2869 into the slot of that window, whose last passes have not started,
    # so the move waits for its slot: those passes keep their codes and the window of chip 2869 takes the new ones
    mover = 7
    joined, held, retimed = boundaries[7], boundaries[8], boundaries[9]
    plan = case.new_cell(timing, [510, 511] * 4)
    case.add_cell(mover, plan, from_beat=joined - 255)
    case.enable_users([mover])
    chip = case.clear_chip(joined - 128)
    case.write_cell(chip, mover, plan)
    case.write_paths(chip, mover, plan)
    case.write_users(chip, range(mover * fm.NUM_CODES * 10, (mover + 1) * fm.NUM_CODES * 10))
    moved = CellPlan(timing + 10, plan.xstate, plan.codes, plan.delays, plan.gains, plan.bits)
    case.write(case.clear_chip(retimed - 128), fm.cell_timing_address(mover), moved.timing)
    case.add_cell(mover, moved, from_beat=retimed - 255 + 10)
    used = {code for plans in case.signal.values() for _, plan in plans for code in plan.codes}
    fresh = [code for code in range(1, 256) if code not in used][:fm.NUM_CODES]
    recoded_back = CellPlan(moved.timing, moved.xstate, fresh, moved.delays, moved.gains, moved.bits)
    case.write(retimed + 5, fm.cell_codes_address(mover), recoded_back.codes_word())
    case.add_cell(mover, recoded_back, from_beat=retimed + 10)
    case.final_reads(users=users((cell, 0, 0), (cell, -1, 9)), paths=(8 * cell + 1, 8 * cell + 3))

    def check(case, model):
        for first, last, paths in ((recode, rescramble, {0, 1, 2}), (rescramble, case.chips, {0, 1, 2})):
            taken = {p for beat, c, p, _, _ in model.pass_log if c == cell and first <= beat < last}
            require(taken == paths, f"cell4_change: cell {cell} paths {sorted(taken)} from beat {first}")
            records = [r for r in model.records if first <= r.ready_beat < last and r.user // (fm.NUM_CODES * 10) == cell]
            require(len(records) >= 6 and not any(r.uncertain for r in records),
                    f"cell4_change: {len(records)} records from beat {first}")

        positions = case.frame_positions()
        require((positions[retimed] - moved.timing - 255) % fm.SYMBOL_CHIPS == 246
                and boundary_beats(case, moved.timing, first=retimed + 1)[0] == retimed + 10,
                "cell4_change: boundaries of the move back")
        slots = SlotModel()
        slots.run(case.built_beats, case.strobes, case.controls)
        windows = {beat: (slot, moved) for beat, c, slot, moved in slots.windows if c == mover}
        require(windows[retimed][1] and windows[retimed + 10] == (windows[held][0], True)
                and not windows[held][1], f"cell4_change: cell {mover} windows {windows}")

        # some passes of the window opened at chip 2603 start after the move back
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        last = max(takes[held + 255, mover, p][0] for p in range(fm.NUM_PATHS))
        margin = (last - arrivals[retimed + 10]) / fm.BEAT_CYCLES_MIN
        require(margin >= 3, f"cell4_change: last pass of chip {held + 255} taken {margin:.1f} chips after the move")
        records = [r for r in model.records if r.ready_beat in (held + 255, retimed + 10 + 255)]
        require(len(records) == 2 * fm.NUM_CODES and not any(r.uncertain for r in model.records),
                f"cell4_change: {len(records)} records of cell {mover}'s windows around the move back")
    case.checks.append(check)
    return case


def case_strobe_sums():
    case = Case("strobe_sums", 3737, 256 + symbols(8))
    cell = 0
    timing = 17
    plan = case.new_cell(timing, [20, 400])
    plan.codes = [1, 2] + [0] * (fm.NUM_CODES - 2)
    case.add_cell(cell, plan)
    case.filter = 0
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # both paths are switched off between the passes of a symbol, and a strobe then moves the cell past both, so
    # the window loses its last entry after path 0 has run. the boundary 16 chips later takes the empty list, and
    # the paths come back at a boundary whose symbol lies wholly after the strobe
    cut = boundary_beats(case, timing, first=700)[0]
    case.write(cut + 40, fm.path_address(cell, 0), 20)
    case.write(cut + 40, fm.path_address(cell, 1), 400)
    strobe = cut + 128
    case.strobes[strobe] = 1
    chip = case.clear_chip(strobe + 400)
    case.write(chip, fm.path_address(cell, 0), 1 << 31 | 20)
    case.write(chip, fm.path_address(cell, 1), 1 << 31 | 400)
    returned = boundary_beats(case, timing, first=chip + 1)[0]
    case.final_reads(users=users((cell, 0, 1), (cell, -1, 1)), paths=(0, 1))

    def check(case, model):
        passes = [(beat, p) for beat, c, p, _, _ in model.pass_log if c == cell and cut <= beat < returned + 256]
        require(passes == [(cut + 10, 0), (returned + 10, 0), (returned + 200, 1)],
                f"strobe_sums: passes {passes} from the cut boundary {cut}")
        require(returned + 10 - 255 >= strobe, f"strobe_sums: symbol at {returned} reads chips before the strobe")
        first = [r for r in model.records if r.ready_beat == returned + 200]
        require(len(first) == fm.NUM_CODES and not any(r.uncertain for r in first),
                f"strobe_sums: records after boundary {returned}")

        # the sums left by the cut window must change the record, or the case cannot see them
        kept = fm.Fdpch(jump_clears=False)
        kept.run(case.built_beats, case.strobes, case.controls)
        words = {r.word for r in kept.records if r.ready_beat == returned + 200}
        require(words.isdisjoint(r.word for r in first), "strobe_sums: the kept sums give the same records")
    case.checks.append(check)
    return case


def storm_case(name, seed, count, late_cell=False):
    first = 838
    case = Case(name, seed, first + 60 * (count - 1) + symbols(7))
    timing = 207
    storm = range(fm.NUM_CELLS - 1 if late_cell else fm.NUM_CELLS)
    for c in storm:
        case.add_cell(c, case.new_cell(timing, [200] * fm.NUM_PATHS))
    if late_cell:
        case.add_cell(fm.NUM_CELLS - 1, case.new_cell(7, [500]))
    case.filter = 1
    case.options = fm.OPTION_LONG_WAITS
    case.enable_users(range(fm.NUM_CELLS))

    # 96 passes are ready at x = 100 of every window. each strobe comes at x = 110 or 120 and moves every cell to
    # x = 50, so each opens a window whose 96 passes are ready 50 chips later. those passes read chips from before
    # the strobe, so they are cut, and the strobes leave no backlog of passes
    strobes = [first + 60 * n for n in range(count)]
    for strobe in strobes:
        case.strobes[strobe] = 1
    case.standard_setup()

    # the final reads follow a long pause, after every pass has finished
    case.final_reads(users=users((0, 0, 0), (11, -1, 9)), paths=(0, 88 if late_cell else 95))
    case.idle(case.chips - 1, 20000)

    def check(case, model):
        require(case.frame_positions()[first - 1] % fm.SYMBOL_CHIPS == 69, f"{name}: first strobe off position 70")
        ready = {}
        for beat, c, _, _, _ in model.pass_log:
            if c in storm:
                ready[beat] = ready.get(beat, 0) + 1
        cut = {}
        for beat, c, _, _ in model.cut_log:
            if c in storm:
                cut[beat] = cut.get(beat, 0) + 1
        window = len(storm) * fm.NUM_PATHS
        require(ready.get(first - 20) == window, f"{name}: {ready.get(first - 20)} passes run at {first - 20}")
        for beat in [strobe + 50 for strobe in strobes]:
            require(cut.get(beat) == window and beat not in ready,
                    f"{name}: {cut.get(beat)} passes cut and {ready.get(beat)} run at {beat}")
        run = [entry for entry in model.pass_log if strobes[0] <= entry[0] < strobes[-1] + 255]
        require(all(entry[1] not in storm for entry in run), f"{name}: passes run during the storm {run[:4]}")
        require(not any(r.uncertain for r in model.records), f"{name}: uncertain records")
        require(not any(strobes[0] <= r.ready_beat < strobes[-1] + 255 and r.user // (10 * fm.NUM_CODES) in storm
                        for r in model.records), f"{name}: records of cut symbols")
        after = [r for r in model.records if r.ready_beat - 255 >= strobes[-1]]
        require(len(after) >= 5 * fm.NUM_USERS // 10, f"{name}: {len(after)} records after the last strobe")
    case.checks.append(check)
    return case


def case_strobe_storm():
    return storm_case("strobe_storm", 3838, 4)


def case_strobe_storm3():
    return storm_case("strobe_storm3", 3939, 3)


def case_storm_latency():
    case = storm_case("storm_latency", 4141, 4, late_cell=True)
    late = fm.NUM_CELLS - 1
    last_strobe = 838 + 60 * 3

    # each strobe puts cell 11 at x = 250, where its one path is ready and cut, and its boundary comes 6 chips
    # later. the pass of the window after the last strobe is ready 256 chips after that strobe, so it reads no chip
    # from before it, and its records are exact and must leave within the latency target counted in time
    def check(case, model):
        require(boundary_beats(case, 7, first=last_strobe)[0] == last_strobe + 6,
                f"storm_latency: cell {late} boundary after the last strobe")
        ready = last_strobe + 6 + 250
        passes = [(beat, k) for beat, c, _, k, _ in model.pass_log if c == late and beat >= last_strobe]
        require(passes and passes[0][0] == ready and ready - last_strobe >= fm.SYMBOL_CHIPS - 1,
                f"storm_latency: cell {late} passes {passes[:2]} after the last strobe")
        cut = [beat for beat, c, _, _ in model.cut_log if c == late]
        require(cut == list(np.flatnonzero(case.strobes)), f"storm_latency: cell {late} passes cut at {cut}")
        symbol = passes[0][1]
        first = [r for r in model.records if r.ready_beat == ready]
        require(len(first) == fm.NUM_CODES
                and all(r.user // (10 * fm.NUM_CODES) == late and r.symbol == symbol and not r.uncertain
                        and r.end_beat == last_strobe + 6 for r in first),
                f"storm_latency: records of cell {late} symbol {symbol}")
    case.checks.append(check)
    return case


def case_start_skip():
    case = Case("start_skip", 4040, 256 + symbols(5))
    cell = 0
    plan = case.new_cell(200, [40, 460])
    case.add_cell(cell, plan)
    case.enable_users([cell])

    # the estimate word of path 0 is written before the core reset, so a pass of path 0 without its start flag
    # filters a known value
    case.write(0, fm.REG_FILTER, case.filter)
    case.write_cell(0, cell, plan)
    case.write_users(0, range(fm.NUM_USERS))
    case.write_paths(0, cell, plan)
    case.write(0, fm.est_address(0), 0x7F007F00)
    case.write(0, fm.est_address(0, low=True), 0x80FF80FF)
    case.add(fm.Control(0, fm.KIND_CORE_RESET))
    case.write(0, fm.REG_DROPPED, 0)

    # the first two boundaries open their windows past path 0, each in another slot, and the third moves the cell
    # back to the slot of the first. path 0 runs first after that, with the flag of the core reset
    case.write(case.clear_chip(380), fm.cell_timing_address(cell), 300)
    moved = CellPlan(300, plan.xstate, plan.codes, plan.delays, plan.gains, plan.bits)
    case.add_cell(cell, moved, from_beat=300)
    case.write(case.clear_chip(500), fm.cell_xstate_address(cell), plan.xstate)
    case.final_reads(users=users((cell, 0, 0), (cell, -1, 0)), paths=(0, 1))

    def check(case, model):
        # the first boundary after the core reset falls on the reset timing of 0
        found = [boundary_beats(case, timing, first)[0] for timing, first in ((0, 0), (200, 256), (300, 456))]
        require(found == [255, 455, 555], f"start_skip: boundaries {found}")
        flags = [(beat, start) for beat, c, p, _, start in model.pass_log if c == cell and p == 0]
        require(flags[0] == (575, True), f"start_skip: path 0 passes {flags[:2]}")
        first = [r for r in model.records if r.user == fm.user_number(cell, 0, 0) and r.symbol == 0]
        require(first and not first[0].uncertain, "start_skip: no certain record of user 0 symbol 0")
    case.checks.append(check)
    return case


class LateFlagModel(fm.Fdpch):
    # the model with one path's start flag held back from a chosen pass to the path's next one
    def __init__(self, key):
        super().__init__()
        self.key = key

    def run_pass(self, c, p, k, w):
        q = fm.NUM_PATHS * c + p
        if (self.beat_index, c, p) != self.key:
            return super().run_pass(c, p, k, w)
        start = self.path_start[q]
        self.path_start[q] = False
        super().run_pass(c, p, k, w)
        self.path_start[q] = start


def case_start_kept():
    case = Case("start_kept", 4242, 256 + symbols(7))
    cell = fm.NUM_CELLS - 1
    timing = 17
    for c in range(cell):
        case.add_cell(c, case.new_cell(timing, [412, 413] * 4))
    plan = case.new_cell(timing, [200] * fm.NUM_PATHS)
    plan.enables = [1] * 7 + [0]
    case.add_cell(cell, plan)
    case.filter = 2
    case.enable_users(range(fm.NUM_CELLS))

    # the estimate word of path 7 is written before traffic, so a pass of path 7 without its start flag filters a
    # known value
    q = fm.NUM_PATHS * cell + 7
    case.write(0, fm.est_address(q), 0x7F007F00)
    case.write(0, fm.est_address(q, low=True), 0x80FF80FF)
    case.standard_setup()

    # path 7 is enabled for the boundary B1 at chip 1040, which moves the cell to its other slot and sets the flag
    # there. the new timing puts B1 at x = 150, past every path, so no pass takes the flag. unchanged x states move
    # the cell back at B2, where path 7's pass of the new window waits behind the 88 passes of cells 0 to 10 ready at
    # the same chip, and into the flagged slot again at B3 before that pass is taken
    first = boundary_beats(case, timing, first=956)[0]
    moved = CellPlan(123, plan.xstate, plan.codes, plan.delays, plan.gains, plan.bits)
    case.write(first - 200, fm.path_address(cell, 7), 1 << 31 | 200)
    case.write(first - 200, fm.cell_timing_address(cell), moved.timing)
    case.write(first + 20, fm.cell_xstate_address(cell), plan.xstate)
    case.write(first + 140, fm.cell_xstate_address(cell), plan.xstate)
    second, third = boundary_beats(case, moved.timing, first=first + 1)[:2]
    case.add_cell(cell, moved, from_beat=second - 255)
    case.final_reads(users=users((cell, 0, 3), (cell, -1, 3), (cell, 0, 4), (cell, -1, 4)), paths=(q,))

    def check(case, model):
        require((second, third) == (first + 106, first + 362),
                f"start_kept: boundaries {second} and {third} after {first}")
        skipped = [entry for entry in model.pass_log if entry[1] == cell and first <= entry[0] < second]
        require(not skipped, f"start_kept: passes of cell {cell} in the window of B1 {skipped[:4]}")
        flags = [(beat, start) for beat, c, p, _, start in model.pass_log
                 if c == cell and p == 7 and first <= beat < third + 256]
        require(flags == [(second + 100, True), (third + 100, False)], f"start_kept: path 7 passes {flags}")
        ready = [entry for entry in model.pass_log if entry[0] == second + 100]
        require(len(ready) == fm.NUM_CELLS * fm.NUM_PATHS and ready[-1][1:3] == (cell, 7),
                f"start_kept: {len(ready)} passes ready with path 7's at {second + 100}")

        # B3 is walked well before path 7's pass of B2 is taken
        arrivals = offer_cycles(case)
        take = pass_takes(arrivals, model)[second + 100, cell, 7][0]
        margin = (take - arrivals[third]) / fm.BEAT_CYCLES_MIN
        require(margin >= 10, f"start_kept: path 7 taken {margin:.0f} chips after B3")

        # the records of B2's symbol and after are certain, and a flag that goes to B3's pass instead changes them
        late = LateFlagModel((second + 100, cell, 7))
        late.run(case.built_beats, case.strobes, case.controls)
        records = [r for r in model.records if r.user // (10 * fm.NUM_CODES) == cell and r.ready_beat > second]
        other = {(r.user, r.symbol): r.word for r in late.records}
        require(records and not any(r.uncertain for r in records), f"start_kept: records of cell {cell}")
        changed = [r for r in records if other.get((r.user, r.symbol)) != r.word]
        require(len(changed) >= 2 * fm.NUM_CODES, f"start_kept: a late flag changes {len(changed)} records")
    case.checks.append(check)
    return case


class SlotModel(fm.Fdpch):
    # the model with each cell's generation slot, which a boundary changes after a write of the cell's registers
    def __init__(self):
        self.windows = []
        super().__init__()

    def reset_core(self):
        super().reset_core()
        self.written = [True] * fm.NUM_CELLS
        self.slot = [0] * fm.NUM_CELLS

    def apb_write(self, address, data):
        error = super().apb_write(address, data)
        register = fm.decode_address(address)
        if not error and register and register[0] in ("timing", "xstate", "codes", "path"):
            self.written[register[1]] = True
        return error

    def boundary(self, c):
        moved = self.written[c]
        if moved:
            self.slot[c] ^= 1
            self.written[c] = False
        self.windows.append((self.beat_index, c, self.slot[c], moved))
        super().boundary(c)


def ready_counts(model, beat):
    counts = {}
    for ready, c, _, _, _ in model.pass_log:
        if ready == beat:
            counts[c] = counts.get(c, 0) + 1
    return counts


def case_retime_return():
    case = Case("retime_return", 4343, 256 + symbols(6))
    early, late = range(10), fm.NUM_CELLS - 1
    timings = {c: 6037 for c in early}
    timings[10] = 3277
    timings[late] = 6866
    for c, timing in timings.items():
        case.add_cell(c, case.new_cell(timing, [500, 501] * 4 if c == late else [510, 511] * 4))
    case.options = fm.OPTION_LONG_WAITS
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # cells 0 to 9 take 56 chips more at chip 916 and open their windows at x = 200, which readies the last 56 chips
    # of the symbol again at chip 971, together with cells 10 and 11. cell 11 moves to its other slot at chip 977
    # at x = 250, and the unchanged x state moves it back at chip 983 into the slot of its window opened at chip
    # 721, whose passes wait behind the 88 others of chip 971
    retimed = {c: 6093 for c in early}
    retimed[late] = 26328
    taken = {c: 916 for c in early}
    taken[late] = 977
    for c, timing in retimed.items():
        old = case.plan(c)
        plan = CellPlan(timing, old.xstate, old.codes, old.delays, old.gains, old.bits)
        case.write(766, fm.cell_timing_address(c), timing)
        case.add_cell(c, plan, from_beat=taken[c] - 255 + (timing - old.timing) % fm.SYMBOL_CHIPS)
    case.write(978, fm.cell_xstate_address(late), case.plan(late).xstate)
    case.final_reads(users=users((0, 0, 0), (10, -1, 9), (late, 0, 0), (late, -1, 9)), paths=(0, 80, 88, 95))

    # the repeated passes keep the despreader behind to the end, so the final reads wait longer
    case.idle(case.chips - 1, 10000)

    def check(case, model):
        positions = case.frame_positions()

        def position(chip, timing):
            return (positions[chip] - timing - 255) % fm.SYMBOL_CHIPS

        require(916 in boundary_beats(case, 6037) and position(916, 6093) == 200,
                "retime_return: cells 0 to 9 do not open their window at x = 200 at chip 916")
        require({721, 977} <= set(boundary_beats(case, 6866)) and position(977, 26328) == 250
                and boundary_beats(case, 26328, first=978)[0] == 983, f"retime_return: cell {late} boundaries")
        require(ready_counts(model, 915) == {c: fm.NUM_PATHS for c in early},
                f"retime_return: passes at chip 915 {ready_counts(model, 915)}")
        require(ready_counts(model, 971) == {c: fm.NUM_PATHS for c in timings},
                f"retime_return: passes at chip 971 {ready_counts(model, 971)}")

        slots = SlotModel()
        slots.run(case.built_beats, case.strobes, case.controls)
        windows = {beat: (slot, moved) for beat, c, slot, moved in slots.windows if c == late}
        require(windows[977][1] and windows[983] == (windows[721][0], True) and windows[977][0] != windows[721][0],
                f"retime_return: cell {late} windows {windows}")

        # the passes of the window opened at chip 721 are taken well after chip 983
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        first = min(takes[971, late, p][0] for p in range(fm.NUM_PATHS))
        margin = (first - arrivals[983]) / fm.BEAT_CYCLES_MIN
        require(margin >= 100, f"retime_return: cell {late} passes of chip 971 taken {margin:.0f} chips after 983")
        records = [r for r in model.records if r.end_beat in (972, 983)]
        require(len(records) == fm.NUM_CELLS * fm.NUM_CODES and not any(r.uncertain for r in model.records),
                f"retime_return: {len(records)} records of the symbols after chip 983")
    case.checks.append(check)
    return case


def case_retime_recode():
    case = Case("retime_recode", 4545, 256 + symbols(6))
    early, late = range(10), fm.NUM_CELLS - 1
    timings = {c: 6037 for c in early}
    timings[10] = 3277
    timings[late] = 6866
    for c, timing in timings.items():
        case.add_cell(c, case.new_cell(timing, [500, 501] * 4 if c == late else [510, 511] * 4))
    case.options = fm.OPTION_LONG_WAITS
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # as retime_return, but cell 11 takes x = 236 at chip 977, so its next boundary is 20 chips on, and new code
    # numbers written between the two move it back at chip 997 into the slot of its window opened at chip 721, whose
    # passes still wait. those passes must keep the codes of their own window, and the window opened at chip 997
    # takes the new ones
    retimed = {c: 6093 for c in early}
    retimed[late] = 26342
    taken = {c: 916 for c in early}
    taken[late] = 977
    for c, timing in retimed.items():
        old = case.plan(c)
        plan = CellPlan(timing, old.xstate, old.codes, old.delays, old.gains, old.bits)
        case.write(766, fm.cell_timing_address(c), timing)
        case.add_cell(c, plan, from_beat=taken[c] - 255 + (timing - old.timing) % fm.SYMBOL_CHIPS)
    old = case.plan(late)
    used = {code for plans in case.signal.values() for _, plan in plans for code in plan.codes}
    spare = [code for code in range(1, 256) if code not in used][:fm.NUM_CODES]
    recoded = CellPlan(old.timing, old.xstate, spare, old.delays, old.gains, old.bits)
    case.write(986, fm.cell_codes_address(late), recoded.codes_word())
    case.add_cell(late, recoded, from_beat=997 - 255 + 250)
    case.final_reads(users=users((0, 0, 0), (10, -1, 9), (late, 0, 0), (late, -1, 9)), paths=(0, 80, 88, 95))
    case.idle(case.chips - 1, 10000)

    def check(case, model):
        positions = case.frame_positions()

        def position(chip, timing):
            return (positions[chip] - timing - 255) % fm.SYMBOL_CHIPS

        require(916 in boundary_beats(case, 6037) and position(916, 6093) == 200,
                "retime_recode: cells 0 to 9 do not open their window at x = 200 at chip 916")
        require({721, 977} <= set(boundary_beats(case, 6866)) and position(977, 26342) == 236
                and boundary_beats(case, 26342, first=978)[0] == 997, f"retime_recode: cell {late} boundaries")
        require(ready_counts(model, 971) == {c: fm.NUM_PATHS for c in timings},
                f"retime_recode: passes at chip 971 {ready_counts(model, 971)}")

        slots = SlotModel()
        slots.run(case.built_beats, case.strobes, case.controls)
        windows = {beat: (slot, moved) for beat, c, slot, moved in slots.windows if c == late}
        require(windows[977][1] and windows[997] == (windows[721][0], True) and windows[977][0] != windows[721][0],
                f"retime_recode: cell {late} windows {windows}")

        # the passes of the window opened at chip 721 are taken well after chip 997, when its slot holds new codes
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        first = min(takes[971, late, p][0] for p in range(fm.NUM_PATHS))
        margin = (first - arrivals[997]) / fm.BEAT_CYCLES_MIN
        require(margin >= 100, f"retime_recode: cell {late} passes of chip 971 taken {margin:.0f} chips after 997")
        require(not any(r.uncertain for r in model.records), "retime_recode: uncertain records")
    case.checks.append(check)
    return case


def case_retime_repeat():
    case = Case("retime_repeat", 4444, 256 + symbols(5))
    timing = 5548
    boundary = 683
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(timing, [510, 511] * 4))
    case.options = fm.OPTION_LONG_WAITS
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # every cell takes 56 chips more at the boundary and opens its window at x = 200, so 96 passes are ready 55
    # chips after the 96 of the symbol before
    chip = case.clear_chip(boundary - 128)
    for c in range(fm.NUM_CELLS):
        old = case.plan(c)
        plan = CellPlan(timing + 56, old.xstate, old.codes, old.delays, old.gains, old.bits)
        case.write(chip, fm.cell_timing_address(c), plan.timing)
        case.add_cell(c, plan, from_beat=boundary - 255 + 56)
    case.final_reads(users=users((0, 0, 0), (5, -1, 9), (11, -1, 9)), paths=(0, 95))
    case.idle(case.chips - 1, 10000)

    def check(case, model):
        positions = case.frame_positions()
        x = (positions[boundary] - timing - 56 - 255) % fm.SYMBOL_CHIPS
        require(boundary in boundary_beats(case, timing) and x == 200,
                f"retime_repeat: window at x = {x} at chip {boundary}")
        every = {c: fm.NUM_PATHS for c in range(fm.NUM_CELLS)}
        for beat in (boundary - 1, boundary + 55):
            require(ready_counts(model, beat) == every,
                    f"retime_repeat: passes at chip {beat} {ready_counts(model, beat)}")
        require(not any(r.uncertain for r in model.records), "retime_repeat: uncertain records")
    case.checks.append(check)
    return case



def wait_gate_case(name, seed, movers):
    case = Case(name, seed, 256 + symbols(6))
    moving = 6
    for c in range(fm.NUM_CELLS):
        case.add_cell(c, case.new_cell(178, [510, 511] * 4))
    case.options = fm.OPTION_LONG_WAITS
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # every cell opens its windows at chips 433, 689 and 945. cell 6 takes one chip more at chip 689 (x = 255), so
    # its next window opens at chip 690 and its passes are ready at chip 945, behind the 88 of chip 944. the movers
    # take one chip more again: those other than cell 6 at chip 945 (x = 254), each a move, which sets the pass
    # gate at chip 945, and cell 6 at chip 946 (x = 255), a move back into the slot whose windows have ended. an
    # unchanged code word written between cell 6's two boundaries moves it again at chip 947, into the slot of its
    # window opened at chip 690, whose passes have not started, so the move waits for its slot under the gate
    case.write(659, fm.cell_timing_address(moving), 179)
    old = case.plan(moving)
    case.add_cell(moving, CellPlan(179, old.xstate, old.codes, old.delays, old.gains, old.bits), from_beat=689 - 255 + 1)
    for c in movers:
        old = case.plan(c)
        case.write(905, fm.cell_timing_address(c), 180)
        taken = 946 if c == moving else 945
        case.add_cell(c, CellPlan(180, old.xstate, old.codes, old.delays, old.gains, old.bits),
                      from_beat=taken - 255 + (180 - old.timing))
    case.write(947, fm.cell_codes_address(moving), case.plan(moving).codes_word())
    case.final_reads(users=users((0, 0, 4), (moving, 0, 3), (moving, -1, 4), (11, -1, 4)), paths=(0, 48, 55, 95))
    case.idle(case.chips - 1, 10000)

    def check(case, model):
        positions = case.frame_positions()

        def position(chip, timing):
            return (positions[chip] - timing - 255) % fm.SYMBOL_CHIPS

        require({433, 689, 945} <= set(boundary_beats(case, 178)) and position(689, 179) == 255
                and position(945, 180) == 254 and 946 in boundary_beats(case, 179) and position(946, 180) == 255
                and boundary_beats(case, 180, first=946)[0] == 947, "wait_gate: boundaries")
        require(ready_counts(model, 944) == {c: fm.NUM_PATHS for c in range(fm.NUM_CELLS) if c != moving}
                and ready_counts(model, 945) == {moving: fm.NUM_PATHS},
                f"wait_gate: passes at chips 944 and 945 {ready_counts(model, 944)} {ready_counts(model, 945)}")

        slots = SlotModel()
        slots.run(case.built_beats, case.strobes, case.controls)
        windows = {beat: (slot, moved) for beat, c, slot, moved in slots.windows if c == moving}
        require(windows[689][1] and windows[690] == (windows[689][0], False) and windows[946][1]
                and windows[946][0] != windows[690][0] and windows[947] == (windows[690][0], True),
                f"wait_gate: cell {moving} windows {windows}")
        others = {c: moved for beat, c, slot, moved in slots.windows if c != moving and beat == 945}
        require(others == {c: c in movers for c in range(fm.NUM_CELLS) if c != moving}, "wait_gate: moves at chip 945")

        # the passes of the window opened at chip 690 are taken well after chip 947
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        first = min(takes[945, moving, p][0] for p in range(fm.NUM_PATHS))
        margin = (first - arrivals[947]) / fm.BEAT_CYCLES_MIN
        require(margin >= 100, f"wait_gate: cell {moving} passes of chip 945 taken {margin:.0f} chips after 947")
        require(not any(r.uncertain for r in model.records), "wait_gate: uncertain records")
    case.checks.append(check)
    return case


def case_wait_gate():
    return wait_gate_case("wait_gate", 4646, range(fm.NUM_CELLS))


def case_wait_gate_few():
    # cells 7 to 11 set the gate at chip 945, so the symbol is repeated at six cells and not at all 12. the boundary
    # work takes the lowest cell first, so cell 6's work of chip 946 goes ahead of theirs, and some of it still waits
    # when cell 6 moves at chip 947
    return wait_gate_case("wait_gate_few", 4848, range(6, fm.NUM_CELLS))


def case_wait_reset():
    case = Case("wait_reset", 4747, 256 + symbols(6))
    early, late = range(10), fm.NUM_CELLS - 1
    timings = {c: 229 for c in early}
    timings[10] = 74
    timings[late] = 79
    delays = {c: [200, 201] * 4 for c in early}
    delays[10] = [510, 511] * 4
    delays[late] = [500, 501] * 4
    for c, timing in timings.items():
        case.add_cell(c, case.new_cell(timing, delays[c]))
    case.options = fm.OPTION_LONG_WAITS
    # the APB reset clears FILTER, so the case runs at 0 throughout
    case.filter = 0
    case.enable_users(range(fm.NUM_CELLS))
    case.standard_setup()

    # all 96 passes are ready together at chips 72 mod 256, those of cell 11 last. cell 11 takes six chips more at
    # chip 1102 (x = 250), a move, and an unchanged x state written after it moves it back at chip 1108 into the slot
    # of its window opened at chip 846, whose passes, ready at chip 1096, wait behind the 88 others. an APB reset
    # in that wait, six chips after the move, and every register that it clears written again with the same values,
    # must leave the window opened at chip 1108 with the words that it took, while cell 11's words read 0. the user
    # words are memory, which the reset leaves
    case.write(866, fm.cell_timing_address(late), 85)
    old = case.plan(late)
    case.add_cell(late, CellPlan(85, old.xstate, old.codes, old.delays, old.gains, old.bits),
                  from_beat=1102 - 255 + 6)
    case.write(1103, fm.cell_xstate_address(late), case.plan(late).xstate)
    reset_chip = 1114
    case.add(fm.Control(reset_chip, fm.KIND_APB_RESET))
    case.read(reset_chip, fm.cell_xstate_address(late))
    case.read(reset_chip, fm.cell_codes_address(late))
    case.write(reset_chip, fm.REG_FILTER, case.filter)
    for c in early:
        case.write_cell(reset_chip, c, case.plan(c, reset_chip))
        case.write_paths(reset_chip, c, case.plan(c, reset_chip))
    case.write_cell(reset_chip, 10, case.plan(10, reset_chip))
    case.write_paths(reset_chip, 10, case.plan(10, reset_chip))

    # cell 11's writes would wait for the copy longer than a bus access may take, so they follow it
    rewrite_chip = 1330
    case.write_cell(rewrite_chip, late, case.plan(late, rewrite_chip))
    case.write_paths(rewrite_chip, late, case.plan(late, rewrite_chip))
    # DROPPED is not known after an APB reset
    case.final_reads(users=users((0, 0, 4), (10, -1, 4), (late, 0, 3), (late, -1, 4)), paths=(0, 80, 88, 95),
                     dropped=False)
    case.idle(case.chips - 1, 10000)

    def check(case, model):
        positions = case.frame_positions()

        def position(chip, timing):
            return (positions[chip] - timing - 255) % fm.SYMBOL_CHIPS

        require({846, 1102} <= set(boundary_beats(case, 79)) and position(1102, 85) == 250
                and boundary_beats(case, 85, first=1103)[0] == 1108 and position(1108, 85) == 0,
                f"wait_reset: cell {late} boundaries")
        require(ready_counts(model, 1096) == {c: fm.NUM_PATHS for c in timings},
                f"wait_reset: passes at chip 1096 {ready_counts(model, 1096)}")

        slots = SlotModel()
        slots.run(case.built_beats, case.strobes, case.controls)
        windows = {beat: (slot, moved) for beat, c, slot, moved in slots.windows if c == late}
        require(windows[1102][1] and windows[1108] == (windows[846][0], True) and windows[1102][0] != windows[846][0],
                f"wait_reset: cell {late} windows {windows}")

        # the passes of the window opened at chip 846 are taken well after the reset, which comes before the beat of
        # its chip with the writes after it
        arrivals = offer_cycles(case)
        takes = pass_takes(arrivals, model)
        first = min(takes[1096, late, p][0] for p in range(fm.NUM_PATHS))
        margin = (first - arrivals[reset_chip - 1]) / fm.BEAT_CYCLES_MIN
        require(margin >= 100, f"wait_reset: cell {late} passes of chip 1096 taken {margin:.0f} chips after the reset")
        last = max(takes[1096, late, p][0] for p in range(fm.NUM_PATHS))
        margin = (arrivals[rewrite_chip - 1] - last) / fm.BEAT_CYCLES_MIN
        require(margin >= 10, f"wait_reset: cell {late} rewritten {margin:.0f} chips after its last pass of chip 1096")
        opened = [r for r in model.records if r.ready_beat == 1358 and r.user // (fm.NUM_CODES * 10) == late]
        require(len(opened) == fm.NUM_CODES and not any(r.uncertain for r in model.records),
                f"wait_reset: {len(opened)} records of cell {late}'s window opened at chip 1108")
    case.checks.append(check)
    return case

CASES = [case_workload, case_delays_wrap, case_config_midrun, case_backpressure, case_sir,
         case_core_reset, case_apb_reset, case_sir_cadence, case_registers, case_aligned_zero, case_retime_load,
         case_paths_boundary, case_start_twice, case_strobe_hold, case_retime_reload, case_hold_write,
         case_walk_take, case_aligned_scan, case_reenable_path, case_timing_held, case_scan_tie, case_hold_wake,
         case_walk_pop, case_input_wait_hold, case_input_wait_clear, case_input_wait_resets,
         case_input_wait_burst, case_input_wait_read, case_dropped_read, case_event_resets, case_event_held,
         case_rescramble, case_mbist_traffic, case_cell4_change, case_strobe_sums, case_strobe_storm,
         case_strobe_storm3, case_start_skip, case_storm_latency, case_start_kept,
         case_retime_return, case_retime_repeat, case_retime_recode, case_wait_gate, case_wait_gate_few, case_wait_reset]


# fdpch480 runs the cases whose stimulus or results follow the channel count, the resets, the read clears and the
# reload of every slot. the other cases of the scheduler do not depend on it and run on fdpch alone
FIVE_CHANNEL_CASES = ["workload", "delays_wrap", "config_midrun", "backpressure", "sir", "core_reset", "apb_reset",
                      "sir_cadence", "registers", "input_wait_resets", "input_wait_read", "dropped_read",
                      "event_resets", "event_held", "rescramble", "mbist_traffic", "timing_held", "strobe_sums",
                      "strobe_storm", "strobe_storm3", "start_skip", "storm_latency", "start_kept",
                      "retime_return", "retime_repeat", "retime_recode", "wait_gate", "wait_gate_few", "wait_reset"]

# fdpch480 at 36 cycles a chip runs the cases whose races and sweeps are timed against the chip period: waits and
# writes aimed at the walk, the scans and the boundary work, passes still queued at a boundary, and resets at each
# cycle of a transfer. hold_write is left out, because its write lands well inside a hold of over 1,000 cycles, and
# its rounds reach the backlog bound only at 30 cycles a chip
FAST_CASES = ["workload", "delays_wrap", "config_midrun", "aligned_zero", "aligned_scan", "paths_boundary",
              "start_twice", "strobe_hold", "retime_load", "retime_reload", "rescramble", "reenable_path",
              "walk_take", "walk_pop", "hold_wake", "scan_tie", "timing_held", "event_resets", "event_held",
              "strobe_sums", "start_skip", "start_kept"]

# fdpch at four channels runs the mended moves that wait for their slot, with the workload for the user count. no
# product has four channels, so the main testbench refuses them and a bench of their own runs these cases
FOUR_CHANNEL_CASES = ["workload", "wait_gate", "wait_gate_few", "wait_reset"]
CHANNEL_CASES = {4: FOUR_CHANNEL_CASES, 5: FIVE_CHANNEL_CASES}


def main():
    parser = argparse.ArgumentParser(description="write the fdpch test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--channels", type=int, choices=fm.CHANNEL_CHOICES, default=fm.NUM_CHANNELS,
                        help="correlator channels per pass: 3 (fdpch) writes tests/cases, 5 (fdpch480) "
                             "tests/cases/five_channels and 4 tests/cases/four_channels")
    parser.add_argument("--beat-cycles", type=int, choices=fm.BEAT_CHOICES, default=fm.BEAT_CYCLES_MIN,
                        help="clk_core cycles a chip: 36 (fdpch480 at 138.24 MHz) writes tests/cases_fast")
    parser.add_argument("--out", type=Path, help="folder to write the cases in, instead of the default")
    args = parser.parse_args()
    fm.set_channels(args.channels)
    fm.set_beat(args.beat_cycles)
    options = "" if args.channels == 3 else f" --channels {args.channels}"
    if args.beat_cycles == 30:
        root = CASES_DIR / CHANNEL_FOLDERS[args.channels]
        chosen = args.names or CHANNEL_CASES.get(args.channels)
    else:
        # the faster grade is fdpch480's alone
        if args.channels != 5:
            parser.error("--beat-cycles 36 is for five channels only")
        root = FAST_CASES_DIR
        chosen = args.names or FAST_CASES
        options += f" --beat-cycles {args.beat_cycles}"
    origin = ORIGIN.replace(".py", ".py" + options)
    root = args.out or root
    # a case is built only where it is written, since the held walks are planned for their own grades
    for make in CASES:
        if chosen and make.__name__[len("case_"):] not in chosen:
            continue
        case = make()
        beats, model = case.build()
        case.write_files(beats, model, root, origin)
    return 0


if __name__ == "__main__":
    sys.exit(main())
