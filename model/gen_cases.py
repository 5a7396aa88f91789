#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from trieste_eq_model import (  # noqa: E402
    ARM, CMA_ALL, CMA_X, IDLE, MASK32, MMA, NOP, RELOAD, SEED_COMMAND, SET_COUNTER,
    SHADOW_WIDTHS, SNAPSHOT, START, STEP, STOP, Commit, TriesteModel, is_late, pack_samples,
    run_control, shadow_defaults,
)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# HOST OPERATION CODES
OP_END, OP_WRITE, OP_READ, OP_WAIT, OP_WRITE_ERROR, OP_READ_ERROR, OP_POLL = range(7)

# REGISTER MAP
ID, STATUS, COUNTER, EFFECTIVE = 0x00, 0x04, 0x08, 0x0C
APPLY, COMMAND, COUNTER_PRESET = 0x10, 0x14, 0x18
SHADOW_ADDRESSES = {
    "MU": 0x20, "HOLD": 0x24, "R_CMA": 0x28, "R_MMA0": 0x2C, "R_MMA1": 0x30, "R_MMA2": 0x34,
    "DUR_X": 0x38, "DUR_ALL": 0x3C,
}
SHADOW_NAMES = {address: name for name, address in SHADOW_ADDRESSES.items()}
IRQ_ENABLE, IRQ_STATUS = 0x40, 0x44
COEFFICIENT_BASE, CAPTURE_BASE = 0x2000, 0x4000

# Worst-case compute cycles per AHB transfer, including the crossing.
TRANSFER = 40
# Register reads must hold their value this many cycles either side of the transfer.
GUARD = 8
ERROR = "error"


def coefficient_address(word, high=False):
    return COEFFICIENT_BASE + 8 * word + (4 if high else 0)


def capture_address(memory, row, high=False):
    return CAPTURE_BASE + 0x800 * memory + 8 * row + (4 if high else 0)


# HOST PROGRAM

class Host:
    def __init__(self, geometry):
        self.geometry = geometry
        self.ops = []
        self.early = 0
        self.late = 0
        self.pending = shadow_defaults()
        self.plain = {APPLY: 0, COUNTER_PRESET: 0, IRQ_ENABLE: 0}
        self.commits = []
        self.counter_sets = []
        self.memory_writes = []
        self.clears = []
        self.staged = 0
        self.last_commit = -1
        self.shadow_dirty = False

    def _perform(self, until=None):
        start = self.late if until is None else max(self.late, until)
        interval = (self.early, start + TRANSFER)
        self.early += 1
        self.late = start + TRANSFER
        return interval

    def _op(self, code, address=0, data=0, mask=0, interval=None, **check):
        self.ops.append(dict(code=code, address=address, data=data, mask=mask, interval=interval, **check))

    def counter_at(self, cycle):
        value = cycle
        for commit_cycle, preset in self.counter_sets:
            if cycle > commit_cycle:
                value = (preset + cycle - commit_cycle - 1) & MASK32
        return value & MASK32

    def wait(self, cycle):
        if cycle <= self.early:
            return
        self._op(OP_WAIT, data=cycle)
        self.early = max(self.early, cycle)
        self.late = max(self.late, cycle)

    def write(self, address, value):
        interval = self._perform()
        self._op(OP_WRITE, address, value & MASK32, interval=interval)
        if address in SHADOW_NAMES:
            name = SHADOW_NAMES[address]
            self.pending[name] = value & ((1 << SHADOW_WIDTHS[name]) - 1)
            self.shadow_dirty = True
        elif address in self.plain:
            self.plain[address] = value & (0xF if address == IRQ_ENABLE else MASK32)
        elif address == IRQ_STATUS:
            self.clears.append((interval, value & 0xF))
        elif COEFFICIENT_BASE <= address < COEFFICIENT_BASE + 0x800:
            word = (address - COEFFICIENT_BASE) // 8
            if address & 4:
                self.memory_writes.append((interval, word, (value & MASK32) << 32 | self.staged))
            else:
                self.staged = value & MASK32
        return interval

    def write_memory(self, word, value):
        self.write(coefficient_address(word), value & MASK32)
        self.write(coefficient_address(word, True), value >> 32)

    def read(self, address, mask=MASK32, expect=None):
        interval = self._perform()
        self._op(OP_READ, address, mask=mask, interval=interval, expect=expect,
                 plain=dict(self.plain), pending=dict(self.pending), commits=len(self.commits),
                 clears=len(self.clears), memory_writes=len(self.memory_writes))

    def poll(self, address, value, mask, until):
        """Poll until the value settles, which it does by cycle until.

        The poll cannot end before until - 16; the check holds it to that.
        """
        earliest = self.early
        interval = self._perform(until)
        self.early = max(self.early, until - 16)
        self._op(OP_POLL, address, value, mask, interval=(until, interval[1]), earliest=(earliest, until - 16),
                 clears=len(self.clears), plain=dict(self.plain), commits=len(self.commits))

    def write_error(self, address, value=0, hsize=None):
        interval = self._perform()
        self._op(OP_WRITE_ERROR, address, value, self._hsize(hsize), interval=interval)

    def read_error(self, address, hsize=None):
        interval = self._perform()
        self._op(OP_READ_ERROR, address, 0, self._hsize(hsize), interval=interval)

    @staticmethod
    def _hsize(hsize):
        return 0 if hsize is None else 0x8000_0000 | hsize

    def commit(self, command, slot=0, at=None, slack=24, **shadows):
        """Schedule a commit at cycle at, or as early as the transfers allow."""
        self.wait(self.last_commit + 1)
        writes = len(shadows) + 2
        if at is None:
            at = self.late + TRANSFER * writes + slack
        for name, value in shadows.items():
            self.write(SHADOW_ADDRESSES[name], value)
        apply = self.counter_at(at)
        self.write(APPLY, apply)
        interval = self.write(COMMAND, (command & 0xF) | (slot << 4))
        for cycle in range(interval[0], interval[1] + 1):
            if is_late(self.counter_at(cycle), apply) or (self.counter_at(cycle) == apply and cycle != at):
                raise ValueError(f"commit at {at} is not on time (command write up to {interval[1]})")
        if interval[1] >= at:
            raise ValueError(f"commit at {at} is reached by the command write at {interval[1]}")
        self.commits.append(dict(apply=apply, command=command, slot=slot, registers=dict(self.pending),
                                 preset=self.plain[COUNTER_PRESET], interval=interval, cycle=at))
        if command == SET_COUNTER:
            self.counter_sets.append((at, self.plain[COUNTER_PRESET]))
        self.last_commit = at
        self.shadow_dirty = False
        return at

    def late_commit(self, lead=64):
        """A NOP whose APPLY is already past; it changes no active value."""
        if self.shadow_dirty:
            raise ValueError("a late commit must not carry shadow changes")
        self.wait(self.last_commit + 1)
        apply = self.counter_at(self.early - lead)
        self.write(APPLY, apply)
        interval = self.write(COMMAND, NOP)
        for cycle in range(interval[0], interval[1] + 1):
            if not is_late(self.counter_at(cycle), apply):
                raise ValueError("late commit is not late")
        self.commits.append(dict(apply=apply, command=NOP, slot=0, registers=dict(self.pending),
                                 preset=self.plain[COUNTER_PRESET], interval=interval, cycle=None))
        self.last_commit = interval[1]
        return interval

    def end(self):
        self._op(OP_END)
        return self.late


# CHECKS OF THE HOST PROGRAM AGAINST THE MODEL

class Evaluator:
    def __init__(self, model, host, result, valid, data, memory):
        self.host = host
        self.result = result
        self.data = data
        self.memory = memory
        geometry = model.geometry
        cycles = len(result.control.counter)
        self.controls = {}
        for scenario in (0, 1):
            commits = scenario_commits(host, scenario)
            self.controls[scenario] = run_control(geometry, valid, data, commits, cycles)
        main, other = self.controls[1], self.controls[0]
        for name in ("phase", "active", "busy", "counter"):
            if getattr(main, name) != getattr(other, name):
                raise ValueError(f"host timing changes the datapath control ({name})")
        if [b and (b.tiles, b.write, b.word) for b in main.bus] != [b and (b.tiles, b.write, b.word) for b in other.bus]:
            raise ValueError("host timing changes the coefficient bus")
        self.geometry = geometry

    def value(self, op, cycle, scenario):
        control = self.controls[scenario]
        address = op["address"]
        if address == ID:
            return self.geometry.id_value
        if address == STATUS:
            # Commands written before the read in program order are armed until they commit.
            fired = [c for c, *_ in control.commits[:op["commits"]]]
            armed = len(fired) < op["commits"] or (fired and fired[-1] >= cycle)
            return (control.phase[cycle] | control.busy[cycle] << 3 | armed << 4
                    | control.capture_busy[cycle] << 5 | control.capture_done[cycle] << 6)
        if address == COUNTER:
            return control.counter[cycle]
        if address == EFFECTIVE:
            return control.effective[cycle]
        if address in op["plain"]:
            return op["plain"][address]
        if address in SHADOW_NAMES:
            return op["pending"][SHADOW_NAMES[address]]
        if address == IRQ_STATUS:
            clears = [(min(interval[scenario], cycle - 1), bits)
                      for interval, bits in self.host.clears[:op["clears"]]]
            value = 0
            for bit in range(4):
                last_event = max((c for c, b in control.events if b == bit and c < cycle), default=None)
                last_clear = max((c for c, bits in clears if bits >> bit & 1 and c < cycle), default=-2)
                if last_event is not None and last_event >= last_clear:
                    value |= 1 << bit
            return value
        if COEFFICIENT_BASE <= address < COEFFICIENT_BASE + 0x800:
            word = (address - COEFFICIENT_BASE) // 8
            writes = [(c, a, v) for c, a, v in self.result.memory_writes]
            writes += [(min(interval[scenario], cycle - 1), a, v)
                       for interval, a, v in self.host.memory_writes[:op["memory_writes"]]]
            value = self.memory.get(word)
            for c, a, v in sorted(writes):
                if a == word and c < cycle:
                    value = v
            if value is None:
                raise ValueError(f"read of coefficient word {word} that was never written")
            return (value >> 32) if address & 4 else value & MASK32
        if CAPTURE_BASE <= address < CAPTURE_BASE + 0x1800:
            if control.capture_busy[cycle]:
                return ERROR
            offset = address - CAPTURE_BASE
            memory, row = offset // 0x800, (offset % 0x800) // 8
            written = [c for c, r in control.capture_writes if r == row and c < cycle]
            if not written:
                raise ValueError(f"read of capture row {row} that was never written")
            word = (self.data[written[-1]] >> (64 * memory)) & ((1 << 64) - 1)
            return (word >> 32) if address & 4 else word & MASK32
        raise ValueError(f"no model of register {address:#06x}")

    def values(self, op, low, high):
        seen = []
        for scenario in (0, 1):
            for cycle in range(max(low, 0), high + 1):
                seen.append(self.value(op, cycle, scenario))
        return seen

    def resolve(self):
        for op in self.host.ops:
            if op["code"] == OP_READ:
                low, high = op["interval"]
                seen = self.values(op, low - GUARD, high + GUARD)
                if ERROR in seen:
                    raise ValueError(f"read of {op['address']:#06x} may end with ERROR")
                mask = op["mask"]
                if mask == "auto":
                    mask = MASK32
                    while len({v & mask for v in seen}) > 1:
                        mask = (mask << 1) & MASK32
                if len({v & mask for v in seen}) != 1 or mask == 0:
                    raise ValueError(f"read of {op['address']:#06x} in {low}..{high} is not deterministic: "
                                     f"{sorted({v & mask for v in seen})}")
                op["mask"] = mask
                op["data"] = seen[0] & mask
                if op.get("expect") is not None and op["data"] != op["expect"] & mask:
                    raise ValueError(f"read of {op['address']:#06x} gives {op['data']:#x}, "
                                     f"planned {op['expect']:#x}")
            elif op["code"] == OP_POLL:
                low, high = op["interval"]
                probe = dict(op, pending={}, memory_writes=0)
                seen = self.values(probe, low, high + GUARD)
                if len({v & op["mask"] for v in seen} | {op["data"] & op["mask"]}) != 1:
                    raise ValueError(f"poll of {op['address']:#06x} is not settled by cycle {low}: "
                                     f"{sorted({v & op['mask'] for v in seen})}")
                early = self.values(probe, *op["earliest"])
                if any(v & op["mask"] == op["data"] & op["mask"] for v in early):
                    raise ValueError(f"poll of {op['address']:#06x} may end before cycle {op['earliest'][1]}")
            elif op["code"] == OP_READ_ERROR and CAPTURE_BASE <= op["address"] < CAPTURE_BASE + 0x1800 \
                    and op["address"] & 3 == 0 and op["mask"] == 0:
                low, high = op["interval"]
                seen = self.values(dict(op, plain={}), low - GUARD, high + GUARD)
                if any(v != ERROR for v in seen):
                    raise ValueError("capture read is not inside the capture")

        # host memory writes never meet an operation on the same word
        for interval, word, _ in self.host.memory_writes:
            for control in self.controls.values():
                for cycle, (address, _) in control.memory_read.items():
                    if address == word and interval[0] - 64 <= cycle <= interval[1] + 64:
                        raise ValueError(f"host write of word {word} meets a LOAD")


def scenario_commits(host, scenario):
    commits = []
    for entry in host.commits:
        commits.append(Commit(apply=entry["apply"], command=entry["command"], slot=entry["slot"],
                              registers=entry["registers"], preset=entry["preset"],
                              write_cycle=entry["interval"][scenario]))
    return commits


# SIGNALS

QPSK = np.array([1 + 1j, 1 - 1j, -1 + 1j, -1 - 1j])
QAM16 = np.array([complex(i, q) for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3)])


def raised_cosine(rolloff=0.25, span=8):
    t = np.arange(-2 * span, 2 * span + 1) / 2.0
    pulse = np.sinc(t)
    denominator = 1 - (2 * rolloff * t) ** 2
    shaped = np.where(np.abs(denominator) < 1e-9, np.pi / 4 * np.sinc(1 / (2 * rolloff)),
                      np.cos(np.pi * rolloff * t) / np.where(np.abs(denominator) < 1e-9, 1, denominator))
    return pulse * shaped


def dual_polarization(rng, samples, constellation, amplitude, angle, phase=0.4, cfo=0.0, noise=0.6):
    """Two polarizations at two samples per symbol, quantized to 6 bits.

    angle is the polarization rotation in radians at the first sample and its
    change over 1000 cycles. cfo is the carrier offset in turns per sample.
    """
    symbols = samples // 2 + 32
    streams = []
    for _ in range(2):
        upsampled = np.zeros(2 * symbols, dtype=complex)
        upsampled[0::2] = rng.choice(constellation, symbols)
        shaped = np.convolve(upsampled, raised_cosine(), mode="same")
        shaped = np.convolve(shaped, [0.05 - 0.04j, 1.0, 0.06 + 0.05j], mode="same")
        streams.append(shaped[32:32 + samples])
    x, y = streams
    theta = angle[0] + angle[1] * np.arange(samples) / 8000
    rotated_x = np.cos(theta) * x - np.sin(theta) * np.exp(-1j * phase) * y
    rotated_y = np.sin(theta) * np.exp(1j * phase) * x + np.cos(theta) * y
    carrier = np.exp(2j * np.pi * cfo * np.arange(samples))
    result = []
    for stream in (rotated_x, rotated_y):
        stream = amplitude * stream * carrier
        stream = stream + noise * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
        i = np.clip(np.round(stream.real), -32, 31).astype(int)
        q = np.clip(np.round(stream.imag), -32, 31).astype(int)
        result.append(list(zip(i.tolist(), q.tolist())))
    return result


def valid_pattern(rng, capacity, cycles, gap_rate=0.0, bursts=0):
    valid = [1] * capacity
    if gap_rate:
        for c in range(capacity):
            if rng.random() < gap_rate:
                valid[c] = 0
    for _ in range(bursts):
        start = int(rng.integers(20, cycles - 40))
        for c in range(start, start + int(rng.integers(4, 24))):
            valid[c] = 0
    return valid


def stimulus(rng, valid, streams):
    """Input words, eight samples a valid cycle; idle cycles carry noise."""
    x_stream, y_stream = streams
    data = []
    position = 0
    for flag in valid:
        if flag:
            data.append(pack_samples(x_stream[position:position + 8], y_stream[position:position + 8]))
            position += 8
        else:
            data.append(int.from_bytes(rng.bytes(24), "little"))
    return data


# CASE BUILDER

class Case:
    def __init__(self, name, seed, cycles, valid_args=None):
        self.name = name
        self.model = TriesteModel()
        self.geometry = self.model.geometry
        self.rng = np.random.default_rng(seed)
        self.cycles = cycles
        self.capacity = 3 * cycles + 8000
        self.host = Host(self.geometry)
        self.valid = valid_pattern(self.rng, self.capacity, cycles, **(valid_args or {}))
        self.data = None

    def signal(self, constellation, amplitude, angle, **options):
        streams = dual_polarization(self.rng, 8 * sum(self.valid), constellation, amplitude, angle, **options)
        self.data = stimulus(self.rng, self.valid, streams)

    def spike_set(self, value):
        taps = [0] * (2 * self.geometry.ntap)
        taps[2 * (self.geometry.centre // 2)] = value
        return taps

    def load_startup(self, x_taps, y_taps):
        for base, taps in ((self.geometry.startup_x, x_taps), (self.geometry.startup_y, y_taps)):
            for w, word in enumerate(self.geometry.words(taps)):
                self.host.write_memory(base + w, word)

    def read_snapshot(self, slot, tiles=range(8)):
        for tile in tiles:
            for w in range(self.geometry.wpt):
                word = self.geometry.snapshot_address(slot, tile, w)
                self.host.read(coefficient_address(word))
                self.host.read(coefficient_address(word, True))

    def build(self, directory):
        end = self.host.end()
        cycles = max(self.cycles, end + 64)
        if cycles > self.capacity:
            raise ValueError(f"{self.name} needs {cycles} cycles")
        self.cycles = cycles
        host_writes = [(interval[1], word, value) for interval, word, value in self.host.memory_writes]
        commits = scenario_commits(self.host, 1)
        result = self.model.run(self.valid[:cycles], self.data[:cycles], commits, {}, cycles,
                                host_writes=host_writes)
        evaluator = Evaluator(self.model, self.host, result, self.valid[:cycles], self.data[:cycles], {})
        evaluator.resolve()
        for entry in self.host.commits:
            if entry["cycle"] is not None and not any(c == entry["cycle"] for c, *_ in result.control.commits):
                raise ValueError(f"commit planned at {entry['cycle']} did not happen")
        self.result = result
        self.write(directory)
        return result

    def write(self, directory):
        folder = pathlib.Path(directory) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        cycles = self.cycles
        (folder / "length.hex").write_text(f"{cycles:08x}\n")
        with open(folder / "stim.hex", "w") as stim:
            for c in range(cycles):
                stim.write(f"{(self.valid[c] << 192) | self.data[c]:049x}\n")
        with open(folder / "expect.hex", "w") as expect:
            for c in range(cycles):
                expect.write(f"{self.result.expect_word(c):033x}\n")
        with open(folder / "host.hex", "w") as host:
            for op in self.host.ops:
                host.write(f"{op['code']:04x}{op['address']:04x}{op['data'] & MASK32:08x}"
                           f"{op['mask'] & MASK32:08x}\n")

    # adaptation figures

    def quality(self, first_cycle, last_cycle, rings):
        """Ring dispersion of |y|^2 for X and Y over the first and last 500 symbols."""
        symbols = self.result.symbols
        cycles = [c for c in sorted(symbols) if first_cycle <= c <= last_cycle]
        rings = np.array(rings, dtype=float)
        figures = []
        for p in (0, 1):
            power = np.array([[symbols[c][2 * k + p][0] ** 2 + symbols[c][2 * k + p][1] ** 2
                               for k in range(4)] for c in cycles], dtype=float).ravel()
            distance = np.min(np.abs(power[:, None] - rings[None, :]), axis=1) / rings.max()
            figures.append((np.sqrt(np.mean(distance[:500] ** 2)), np.sqrt(np.mean(distance[-500:] ** 2))))
        return figures

    def errors(self, first_cycle, last_cycle):
        errors = self.result.errors
        cycles = [c for c in sorted(errors) if first_cycle <= c <= last_cycle]
        figures = []
        for p in (0, 1):
            magnitude = np.array([[abs(errors[c][2 * k + p][0]) + abs(errors[c][2 * k + p][1])
                                   for k in range(4)] for c in cycles], dtype=float).ravel()
            figures.append((magnitude[:500].mean(), magnitude[-500:].mean()))
        return figures

    def report(self, first_cycle, last_cycle, rings):
        dispersion = self.quality(first_cycle, last_cycle, rings)
        errors = self.errors(first_cycle, last_cycle)
        print(f"{self.name}: {self.cycles} cycles, {len(self.host.ops)} host ops")
        for p, label in enumerate("XY"):
            print(f"  {label}: ring dispersion {dispersion[p][0]:.4f} -> {dispersion[p][1]:.4f}, "
                  f"mean |e| {errors[p][0]:.2f} -> {errors[p][1]:.2f} (first -> last 500 symbols)")
        self.report_ring_edges()

    def ring_edges(self):
        """Count the MMA errors whose 2P lies one or two below a ring decision sum.

        Returns a counter keyed by (sum, sum - 2P) and whether the rings differ at all.
        """
        control = self.result.control
        counts = collections.Counter()
        distinct = False
        for c, outputs in self.result.symbols.items():
            u = c + 6
            if control.phase[u] != MMA:
                continue
            registers = control.active[u]
            radii = [registers[name] for name in ("R_MMA0", "R_MMA1", "R_MMA2")]
            distinct |= radii[0] != radii[2]
            for total in (radii[0] + radii[1], radii[1] + radii[2]):
                counts[(total, 0)] += 0
                for y_i, y_q in outputs:
                    below = total - 2 * (y_i * y_i + y_q * y_q)
                    if below in (1, 2):
                        counts[(total, below)] += 1
        return counts, distinct

    def report_ring_edges(self):
        counts, distinct = self.ring_edges()
        for total in sorted({total for total, _ in counts}):
            print(f"  ring decision sum {total}: {counts[(total, 1)]} MMA errors at 2P = sum - 1, "
                  f"{counts[(total, 2)]} at sum - 2")

        # A compare that is off by one or two in 2P shows only in outputs right below a sum.
        if distinct and not any(counts.values()):
            raise ValueError(f"{self.name}: no MMA output lies one or two below a ring decision sum")


# CASES

QPSK_AMPLITUDE = 16
QPSK_SPIKE = 80 * 1024                           # y = 2.5 x
QPSK_RADIUS = 2 * 40 * 40
QAM_AMPLITUDE = 6
QAM_SPIKE = 96 * 1024                            # y = 3 x
# The 16QAM rings are 648, 3240 and 5832. The middle and outer radii are moved so that both decision sums
# are odd and lie one above twice a power that the outputs often take (1885 and 4505, each a sum of two
# squares in 32 ways), which puts MMA errors right at the edge of the ring decision.
QAM_RINGS = (648, 3123, 5888)
QAM_CMA_RADIUS = 4277


def qpsk_startup(directory):
    case = Case("qpsk_startup", 101, 4000)
    case.signal(QPSK, QPSK_AMPLITUDE, (0.55, 0.04))
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(QPSK_SPIKE), case.spike_set(QPSK_SPIKE))
    start = host.commit(START, MU=1, R_CMA=QPSK_RADIUS, R_MMA0=QPSK_RADIUS, R_MMA1=QPSK_RADIUS,
                        R_MMA2=QPSK_RADIUS, DUR_X=600, DUR_ALL=500)
    mma = start + case.geometry.load_length + 600 + case.geometry.seed_length + 500 + 1
    host.wait(mma + 16)
    host.read(STATUS, expect=MMA)
    snapshot = host.commit(SNAPSHOT, slot=0, at=mma + 300)
    host.wait(snapshot + case.geometry.snapshot_length + 16)
    host.read(STATUS, expect=MMA)
    case.read_snapshot(0)
    case.build(directory)
    case.report(start + case.geometry.load_length, snapshot, (QPSK_RADIUS,))


def qam16_mma(directory):
    case = Case("qam16_mma", 202, 4000)
    case.signal(QAM16, QAM_AMPLITUDE, (0.35, 0.05), cfo=2e-4)
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(QAM_SPIKE), case.spike_set(QAM_SPIKE))
    start = host.commit(START, MU=1, R_CMA=QAM_CMA_RADIUS, R_MMA0=QAM_RINGS[0], R_MMA1=QAM_RINGS[1],
                        R_MMA2=QAM_RINGS[2], DUR_X=600, DUR_ALL=400)
    mma = start + case.geometry.load_length + 600 + case.geometry.seed_length + 400 + 1
    host.wait(mma + 16)
    host.read(STATUS, expect=MMA)
    snapshot = host.commit(SNAPSHOT, slot=1, at=mma + 600)
    host.wait(snapshot + case.geometry.snapshot_length + 16)
    case.read_snapshot(1)
    case.build(directory)
    case.report(start + case.geometry.load_length, snapshot, QAM_RINGS)


def commands(directory):
    case = Case("commands", 303, 5000, dict(gap_rate=0.08, bursts=6))
    case.signal(QPSK, QPSK_AMPLITUDE, (0.5, 0.05))
    geometry = case.geometry
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(QPSK_SPIKE), case.spike_set(QPSK_SPIKE))
    host.write(IRQ_ENABLE, 0x7)
    host.read(IRQ_ENABLE, expect=0x7)

    # start, CMA_X without end
    start = host.commit(START, MU=2, R_CMA=QPSK_RADIUS, R_MMA0=QPSK_RADIUS, R_MMA1=QPSK_RADIUS,
                        R_MMA2=QPSK_RADIUS, DUR_X=0, DUR_ALL=0)
    host.wait(start + geometry.load_length + 16)
    host.poll(IRQ_STATUS, 0x1, 0x7, start + geometry.load_length + 16)
    host.read(STATUS, expect=CMA_X)
    host.write(IRQ_STATUS, 0x1)
    host.read(IRQ_STATUS, expect=0)

    # STEP into SEED, then CMA_ALL without end
    step = host.commit(STEP, at=start + 400)
    host.wait(step + geometry.seed_length + 16)
    host.read(STATUS, expect=CMA_ALL)
    host.write(IRQ_STATUS, 0x1)

    # step size and hold changes
    mu = host.commit(NOP, at=step + 400, MU=1)
    hold = host.commit(NOP, at=mu + 300, HOLD=0x0C)
    host.read(SHADOW_ADDRESSES["HOLD"], expect=0x0C)

    # SEED as a command, phase unchanged
    seed = host.commit(SEED_COMMAND, at=hold + 300)
    host.wait(seed + geometry.seed_length + 16)
    host.read(STATUS, expect=CMA_ALL)

    # RELOAD, phase unchanged
    reload = host.commit(RELOAD, at=seed + 300, HOLD=0, MU=2)
    host.wait(reload + geometry.load_length + 16)
    host.read(IRQ_STATUS, expect=0x1)
    host.write(IRQ_STATUS, 0x7)

    # second START with timed phases; STOP dropped in its SEED operation
    restart = host.commit(START, at=reload + 300, DUR_X=300, DUR_ALL=500)
    seed_phase = restart + geometry.load_length + 1 + 300
    dropped = host.commit(STOP, at=seed_phase + 30, MU=1)
    host.wait(seed_phase + geometry.seed_length + 16)
    host.read(STATUS, expect=CMA_ALL)
    host.poll(IRQ_STATUS, 0x5, 0x7, seed_phase + geometry.seed_length + 16)
    host.read(SHADOW_ADDRESSES["MU"], expect=1)
    host.write(IRQ_STATUS, 0x5)

    # STEP ends CMA_ALL
    step_all = host.commit(STEP, at=dropped + 300)
    host.wait(step_all + 16)
    host.read(STATUS, expect=MMA)

    # late NOP
    host.wait(step_all + 200)
    late = host.late_commit()
    host.wait(late[1] + 16)
    host.poll(IRQ_STATUS, 0x2, 0x7, late[1] + 16)
    host.read(EFFECTIVE, mask="auto")
    host.read(STATUS, expect=MMA)
    host.write(IRQ_STATUS, 0x2)
    host.read(IRQ_STATUS, expect=0)
    host.read(APPLY)

    # STOP freezes the taps
    stop = host.commit(STOP)
    host.wait(stop + 16)
    host.read(STATUS, expect=IDLE)
    host.read(EFFECTIVE, expect=host.counter_at(stop))
    case.build(directory)
    case.report(start + geometry.load_length, stop, (QPSK_RADIUS,))
    for c, commit, late_flag, dropped_flag in case.result.control.commits:
        flags = " LATE" * late_flag + " DROPPED" * dropped_flag
        print(f"  commit in cycle {c}: command {commit.command}{flags}")


def capture(directory):
    case = Case("capture", 404, 3000, dict(gap_rate=0.2, bursts=4))
    case.data = [int.from_bytes(case.rng.bytes(24), "little") for _ in range(case.capacity)]
    host = case.host
    geometry = case.geometry
    host.wait(16)
    host.write(IRQ_ENABLE, 0x8)
    arm = host.commit(ARM)
    host.wait(arm + 10)
    host.read_error(capture_address(0, 0))
    host.read(STATUS, expect=0x20)

    # ARM again restarts at row 0
    rearm = host.commit(ARM, at=arm + 200)
    host.wait(rearm + 10)
    host.read_error(capture_address(2, 17, True))
    done = [c for c, b in run_control(geometry, case.valid, case.data,
                                      scenario_commits(host, 1), case.capacity).events if b == 3][0]
    host.poll(IRQ_STATUS, 0x8, 0xF, done + 16)
    host.wait(done + 32)
    host.read(STATUS, expect=0x40)
    host.write(IRQ_STATUS, 0x8)
    host.read(IRQ_STATUS, expect=0)

    # rows of all three memories
    rows = [0, 255]
    for memory in range(3):
        for row in rows:
            host.read(capture_address(memory, row))
            host.read(capture_address(memory, row, True))
    for _ in range(32):
        memory, row, high = int(case.rng.integers(3)), int(case.rng.integers(1, 255)), bool(case.rng.integers(2))
        host.read(capture_address(memory, row, high))

    # error responses
    host.read_error(0x0006)
    host.write_error(SHADOW_ADDRESSES["MU"] + 2, 7)
    host.read_error(0x001C)
    host.write_error(0x0048, 1)
    host.read_error(0x2800)
    host.read_error(0x5800)
    host.write_error(0x8000, 1)
    host.write_error(capture_address(1, 3), 0x12345678)
    host.read(capture_address(1, 3))
    host.write(ID, 0)
    host.write(STATUS, 0x7F)
    host.read(ID, expect=geometry.id_value)
    host.read(STATUS, expect=0x40)
    host.read(SHADOW_ADDRESSES["MU"], expect=0)

    # coefficient memory round trip and unused bits
    host.write_memory(250, 0x0123_4567_89AB_CDEF)
    host.write_memory(255, 0xFEDC_BA98_7654_3210)
    host.read(coefficient_address(250))
    host.read(coefficient_address(250, True))
    host.read(coefficient_address(255, True))
    host.read(coefficient_address(255))
    host.write(SHADOW_ADDRESSES["MU"], 0xFFFF_FFFF)
    host.read(SHADOW_ADDRESSES["MU"], expect=7)
    host.write(SHADOW_ADDRESSES["HOLD"], 0xFFFF_FF5A)
    host.read(SHADOW_ADDRESSES["HOLD"], expect=0x5A)
    host.write(COUNTER_PRESET, 0xCAFE_F00D)
    host.read(COUNTER_PRESET, expect=0xCAFE_F00D)

    # transfer sizes other than a word; hsize is carried in the mask field
    host.read_error(ID, hsize=0)
    host.write_error(SHADOW_ADDRESSES["R_CMA"], 0x1234, hsize=1)
    host.read_error(ID, hsize=3)
    host.read(SHADOW_ADDRESSES["R_CMA"], expect=0)
    case.build(directory)
    print(f"capture: {case.cycles} cycles, {len(host.ops)} host ops, no adaptation, capture done in cycle {done}")


def wrap(directory):
    case = Case("wrap", 505, 2000)
    case.signal(QPSK, QPSK_AMPLITUDE, (0.4, 0.05))
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(QPSK_SPIKE), case.spike_set(QPSK_SPIKE))
    host.write(COUNTER_PRESET, 0xFFFF_FF00)
    preset = host.commit(SET_COUNTER, MU=2, R_CMA=QPSK_RADIUS, DUR_X=0)
    host.wait(preset + 16)
    host.read(EFFECTIVE, expect=preset)
    host.read(COUNTER, mask="auto")
    start = host.commit(START, at=preset + 1 + 0x200)
    if host.counter_at(start) != 0x100:
        raise ValueError("wrap START is not at counter 0x100")
    host.wait(start + 40)
    host.read(EFFECTIVE, expect=0x100)
    host.read(STATUS, expect=CMA_X)
    host.read(COUNTER, mask="auto")
    case.build(directory)
    case.report(start + case.geometry.load_length, case.cycles - 9, (QPSK_RADIUS,))


def neg32(directory):
    case = Case("neg32", 606, 2000)
    choices = [(-32, -32), (0, -32), (-32, 0), (12, -32), (-32, 9), (7, 5), (-5, 11), (-32, -7)]
    streams = []
    for _ in range(2):
        picks = case.rng.integers(len(choices), size=8 * case.capacity)
        streams.append([choices[i] for i in picks])
    case.data = stimulus(case.rng, case.valid, streams)
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(32 * 1024), case.spike_set(32 * 1024))
    start = host.commit(START, MU=0, R_CMA=1000, DUR_X=60, DUR_ALL=0)
    snapshot = host.commit(SNAPSHOT, slot=2, at=start + case.geometry.load_length + 60
                           + case.geometry.seed_length + 80)
    host.wait(snapshot + case.geometry.snapshot_length + 16)
    host.read(STATUS, expect=CMA_ALL)
    case.read_snapshot(2, tiles=(0, 1))
    case.build(directory)
    case.report(start + case.geometry.load_length, snapshot, (1000,))
    geometry = case.geometry
    words = [case.result.memory[geometry.snapshot_address(2, 0, w)] for w in range(geometry.wpt)]
    print(f"  tile 0 taps in slot 2: {geometry.from_words(words)}")


def workload(directory):
    case = Case("workload", 707, 4000)
    case.signal(QAM16, QAM_AMPLITUDE, (0.3, 0.1), cfo=3e-4)
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(QAM_SPIKE), case.spike_set(QAM_SPIKE))
    start = host.commit(START, MU=1, R_CMA=QAM_CMA_RADIUS, R_MMA0=QAM_RINGS[0], R_MMA1=QAM_RINGS[1],
                        R_MMA2=QAM_RINGS[2], DUR_X=400, DUR_ALL=300)
    mma = start + case.geometry.load_length + 400 + case.geometry.seed_length + 300 + 1
    host.wait(mma + 16)
    host.read(STATUS, expect=MMA)
    case.build(directory)
    case.report(start + case.geometry.load_length, case.cycles - 9, QAM_RINGS)


def short_start(directory):
    case = Case("short_start", 808, 1500)
    case.signal(QPSK, QPSK_AMPLITUDE, (0.5, 0.05))
    host = case.host
    host.wait(16)
    case.load_startup(case.spike_set(QPSK_SPIKE), case.spike_set(QPSK_SPIKE))
    start = host.commit(START, MU=2, R_CMA=QPSK_RADIUS, DUR_X=100, DUR_ALL=0)
    host.wait(start + case.geometry.load_length + 16)
    host.read(STATUS, expect=CMA_X)
    case.build(directory)
    case.report(start + case.geometry.load_length, case.cycles - 9, (QPSK_RADIUS,))
    print(f"  START in cycle {start}")


CASES = {
    "qpsk_startup": qpsk_startup,
    "qam16_mma": qam16_mma,
    "commands": commands,
    "capture": capture,
    "wrap": wrap,
    "neg32": neg32,
    "workload": workload,
    "short_start": short_start,
}


def main():
    parser = argparse.ArgumentParser(description="Write the Trieste-EQ test cases.")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        CASES[name](arguments.out)


if __name__ == "__main__":
    main()
