import dataclasses
import pathlib
import re

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "eq_pkg.sv"

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
TILES = 8
LANES = 4
CAPTURE_ROWS = 256


def package_taps(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no TAPS parameter in {path}")
    return int(match.group(1))


# ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient(tap):
    return saturate(round_shift(tap, 10), 8)


def filter_output(accumulator):
    return saturate(round_shift(accumulator, 5), 8)


def ring_radius(power, mma, r_cma, r_mma0, r_mma1, r_mma2):
    if not mma:
        return r_cma
    if 2 * power < r_mma0 + r_mma1:
        return r_mma0
    if 2 * power < r_mma1 + r_mma2:
        return r_mma1
    return r_mma2


def tap_error(y_i, y_q, radius):
    distance = radius - (y_i * y_i + y_q * y_q)
    return (saturate(round_shift(y_i * distance, 13), 4),
            saturate(round_shift(y_q * distance, 13), 4))


def gradient(e_i, e_q, s_i, s_q):
    return e_i * s_i + e_q * s_q, e_q * s_i - e_i * s_q


def update_tap(tap, grad, mu):
    return saturate(tap + (grad << mu), 18)


def is_late(counter, apply):
    return 1 <= ((counter - apply) & MASK32) <= (1 << 31) - 1


# GEOMETRY AND TAP PACKING

class Geometry:
    def __init__(self, taps):
        self.taps = taps
        self.ntap = 2 * taps
        self.tap_bits = 72 * taps
        self.wpt = (self.tap_bits + 63) // 64
        self.centre = 2 * ((taps - 1) // 2)
        self.startup_x = 32 * self.wpt
        self.startup_y = 33 * self.wpt
        self.load_length = 2 * self.wpt + 4
        self.snapshot_length = 8 * self.wpt + 4
        self.seed_length = 8 * self.wpt + 18
        self.lane_period = 2 * self.wpt + 4
        self.id_value = 0x5445_0000 + taps * 256 + self.wpt

    def snapshot_address(self, slot, tile, word):
        return 8 * self.wpt * slot + self.wpt * tile + word

    def pack(self, taps):
        vector = 0
        for index in range(self.ntap):
            vector |= (taps[2 * index] & 0x3FFFF) << (36 * index)
            vector |= (taps[2 * index + 1] & 0x3FFFF) << (36 * index + 18)
        return vector

    def unpack(self, vector):
        taps = []
        for index in range(self.ntap):
            taps.append(to_signed(vector >> (36 * index), 18))
            taps.append(to_signed(vector >> (36 * index + 18), 18))
        return taps

    def words(self, taps):
        vector = self.pack(taps)
        return [(vector >> (64 * w)) & MASK64 for w in range(self.wpt)]

    def from_words(self, words):
        vector = 0
        for w, value in enumerate(words):
            vector |= (value & MASK64) << (64 * w)
        return self.unpack(vector & ((1 << self.tap_bits) - 1))

    def write_word(self, taps, word, data):
        vector = self.pack(taps)
        vector &= ~(MASK64 << (64 * word))
        vector |= (data & MASK64) << (64 * word)
        return self.unpack(vector & ((1 << self.tap_bits) - 1))

    def seed(self, taps_x):
        """Y taps from the X taps of the same lane (flat I, Q list)."""
        taps_y = [0] * (2 * self.ntap)
        for n in range(self.taps):
            source = self.centre - n
            if not 0 <= source < self.taps:
                continue
            own_i, own_q = taps_x[2 * source], taps_x[2 * source + 1]
            cross_i = taps_x[2 * (self.taps + source)]
            cross_q = taps_x[2 * (self.taps + source) + 1]
            taps_y[2 * n] = own_i
            taps_y[2 * n + 1] = saturate(-own_q, 18)
            # The cross Q part is negated twice, so it passes unchanged.
            taps_y[2 * (self.taps + n)] = saturate(-cross_i, 18)
            taps_y[2 * (self.taps + n) + 1] = cross_q
        return taps_y


# SAMPLE AND SYMBOL FORMATS

def unpack_samples(data):
    """in_data to two lists (X, Y) of eight (I, Q) samples."""
    polarizations = []
    for p in range(2):
        samples = []
        for n in range(8):
            base = 96 * p + 12 * n
            samples.append((to_signed(data >> base, 6), to_signed(data >> (base + 6), 6)))
        polarizations.append(samples)
    return polarizations


def pack_samples(x_samples, y_samples):
    data = 0
    for p, samples in enumerate((x_samples, y_samples)):
        for n, (s_i, s_q) in enumerate(samples):
            base = 96 * p + 12 * n
            data |= (s_i & 0x3F) << base
            data |= (s_q & 0x3F) << (base + 6)
    return data


def pack_symbols(symbols):
    """Eight (I, Q) tile outputs, tile j = 2k + p, to out_data."""
    data = 0
    for j, (y_i, y_q) in enumerate(symbols):
        lane, polarization = j // 2, j % 2
        base = 64 * polarization + 16 * lane
        data |= (y_i & 0xFF) << base
        data |= (y_q & 0xFF) << (base + 8)
    return data


# CONTROL

IDLE, LOAD, CMA_X, SEED, CMA_ALL, MMA = range(6)
PHASE_NAMES = ("IDLE", "LOAD", "CMA_X", "SEED", "CMA_ALL", "MMA")
ADAPT_MASK = {IDLE: 0x00, LOAD: 0x00, CMA_X: 0x55, SEED: 0x00, CMA_ALL: 0xFF, MMA: 0xFF}

NOP, START, STEP, STOP, SNAPSHOT, RELOAD, SEED_COMMAND, ARM, SET_COUNTER = range(9)
DROPPABLE = {START, STEP, STOP, SNAPSHOT, RELOAD, SEED_COMMAND}

SHADOW_WIDTHS = {
    "MU": 3, "HOLD": 8, "R_CMA": 16, "R_MMA0": 16, "R_MMA1": 16, "R_MMA2": 16,
    "DUR_X": 32, "DUR_ALL": 32,
}

EVENT_OPERATION, EVENT_LATE, EVENT_DROPPED, EVENT_CAPTURE = 0, 1, 2, 3


def shadow_defaults():
    return {name: 0 for name in SHADOW_WIDTHS}


@dataclasses.dataclass
class Commit:
    apply: int                  # counter value
    command: int = NOP
    slot: int = 0
    registers: dict = dataclasses.field(default_factory=shadow_defaults)
    preset: int = 0             # COUNTER_PRESET at the commit
    write_cycle: int = None     # cycle of the COMMAND write, None for right after the previous commit


@dataclasses.dataclass
class Operation:
    kind: str                   # load, snapshot, seed
    start: int
    length: int
    slot: int = 0

    @property
    def end(self):
        return self.start + self.length - 1


@dataclasses.dataclass
class BusAccess:
    tiles: int                  # tile mask
    write: bool
    word: int
    source: tuple               # (load, n), (snapshot, address), (seed read, lane, w), (seed write, lane, w)


class ControlTrace:
    def __init__(self, cycles):
        self.cycles = cycles
        self.counter = [0] * cycles
        self.phase = [IDLE] * cycles
        self.active = [None] * cycles
        self.effective = [0] * cycles
        self.busy = [False] * cycles
        self.armed = [False] * cycles
        self.capture_busy = [False] * cycles
        self.capture_done = [False] * cycles
        self.bus = [None] * cycles
        self.memory_read = {}            # cycle -> (address, issue cycle) of a LOAD read
        self.events = []                 # (cycle, bit), visible from cycle + 1
        self.commits = []                # (cycle, Commit, late, dropped)
        self.operations = []
        self.capture_rows = {}           # row -> (cycle, in_data)
        self.capture_writes = []         # (cycle, row)
        self.pending_commit = None


def run_control(geometry, valid, data, commits, cycles):
    trace = ControlTrace(cycles)
    counter = 0
    phase = IDLE
    active = shadow_defaults()
    effective = 0
    entry = 0
    duration = 0
    operation = None
    capture_row = None
    capture_done = False
    armed = None
    next_commit = 0

    for c in range(cycles):
        trace.counter[c] = counter
        trace.phase[c] = phase
        trace.active[c] = active
        trace.effective[c] = effective
        busy = operation is not None and operation.start <= c <= operation.end
        trace.busy[c] = busy
        trace.capture_busy[c] = capture_row is not None
        trace.capture_done[c] = capture_done
        if busy:
            trace.bus[c] = bus_access(geometry, operation, c, trace)

        # command write reaches the compute domain
        late = False
        while next_commit < len(commits):
            candidate = commits[next_commit]
            if candidate.write_cycle is None:
                if armed is not None:
                    break
            elif candidate.write_cycle > c:
                break
            armed = candidate
            next_commit += 1
            late = is_late(counter, armed.apply)
        trace.armed[c] = armed is not None

        # capture of this cycle's input
        if capture_row is not None and c < len(valid) and valid[c]:
            trace.capture_rows[capture_row] = (c, data[c])
            trace.capture_writes.append((c, capture_row))
            capture_row += 1
            if capture_row == CAPTURE_ROWS:
                capture_row = None
                capture_done = True
                trace.events.append((c, EVENT_CAPTURE))

        commit = None
        if armed is not None and (late or counter == armed.apply):
            commit = armed
            armed = None

        next_counter = (counter + 1) & MASK32
        next_phase = phase
        phase_forced = False
        new_operation = None
        if commit is not None:
            if late:
                trace.events.append((c, EVENT_LATE))
            command = commit.command
            dropped = command in DROPPABLE and busy
            trace.commits.append((c, commit, late, dropped))
            if dropped:
                trace.events.append((c, EVENT_DROPPED))
                command = NOP
            active = {name: commit.registers.get(name, 0) & ((1 << width) - 1)
                      for name, width in SHADOW_WIDTHS.items()}
            effective = counter
            if command == START:
                next_phase = LOAD
                phase_forced = True
                new_operation = Operation("load", c + 1, geometry.load_length)
            elif command == STEP:
                if phase == CMA_X:
                    next_phase = SEED
                    phase_forced = True
                    new_operation = Operation("seed", c + 1, geometry.seed_length)
                elif phase == CMA_ALL:
                    next_phase = MMA
                    phase_forced = True
            elif command == STOP:
                next_phase = IDLE
                phase_forced = True
            elif command == SNAPSHOT:
                new_operation = Operation("snapshot", c + 1, geometry.snapshot_length, commit.slot)
            elif command == RELOAD:
                new_operation = Operation("load", c + 1, geometry.load_length)
            elif command == SEED_COMMAND:
                new_operation = Operation("seed", c + 1, geometry.seed_length)
            elif command == ARM:
                capture_row = 0
                capture_done = False
            elif command == SET_COUNTER:
                next_counter = commit.preset & MASK32

        # operation bookkeeping
        if operation is not None and c == operation.end:
            trace.events.append((c, EVENT_OPERATION))
            operation = None
        if new_operation is not None:
            operation = new_operation
            trace.operations.append(operation)
        busy_next = operation is not None and operation.start <= c + 1 <= operation.end

        # phase sequence
        if not phase_forced:
            if phase == LOAD and not busy_next:
                next_phase = CMA_X
            elif phase == SEED and not busy_next:
                next_phase = CMA_ALL
            elif phase in (CMA_X, CMA_ALL) and duration > 0 and c + 1 >= entry + duration and not busy_next:
                next_phase = SEED if phase == CMA_X else MMA
                if next_phase == SEED:
                    operation = Operation("seed", c + 1, geometry.seed_length)
                    trace.operations.append(operation)
        if phase_forced or next_phase != phase:
            entry = c + 1
            duration = active["DUR_X"] if next_phase == CMA_X else active["DUR_ALL"] if next_phase == CMA_ALL else 0

        phase = next_phase
        counter = next_counter

    trace.pending_commit = armed
    return trace


def bus_access(geometry, operation, cycle, trace):
    offset = cycle - operation.start
    wpt = geometry.wpt
    if operation.kind == "load":
        if offset < 2 * wpt:
            trace.memory_read[cycle] = (geometry.startup_x + offset, cycle + 2)
        n = offset - 2
        if 0 <= n < 2 * wpt:
            tiles = 0x55 if n < wpt else 0xAA
            return BusAccess(tiles, True, n % wpt, ("load", cycle))
        return None
    if operation.kind == "snapshot":
        if offset < 8 * wpt:
            tile, word = divmod(offset, wpt)
            address = geometry.snapshot_address(operation.slot, tile, word)
            return BusAccess(1 << tile, False, word, ("snapshot", address))
        return None
    lane, position = divmod(offset, geometry.lane_period)
    if lane >= LANES:
        return None
    if position < wpt:
        return BusAccess(1 << (2 * lane), False, position, ("seed read", lane, position))
    if wpt + 4 <= position < 2 * wpt + 4:
        word = position - wpt - 4
        return BusAccess(1 << (2 * lane + 1), True, word, ("seed write", lane, word))
    return None


# DATAPATH

class Result:
    def __init__(self, geometry, control, cycles):
        self.geometry = geometry
        self.control = control
        self.cycles = cycles
        self.out_valid = [0] * cycles
        self.out_data = [0] * cycles
        self.symbols = {}                # input cycle -> eight (I, Q)
        self.errors = {}                 # input cycle -> eight (I, Q)
        self.tap_history = None
        self.final_taps = None
        self.memory = {}
        self.initial_memory = {}
        self.host_writes = []
        self.memory_writes = []          # SNAPSHOT (cycle, address, value), visible from cycle + 1

    def expect_word(self, cycle):
        return (self.out_valid[cycle] << 128) | self.out_data[cycle]

    def taps(self, cycle):
        return self.tap_history[cycle]

    def memory_at(self, cycle, address):
        value = self.initial_memory.get(address)
        for write_cycle, write_address, data in sorted(self.host_writes + self.memory_writes):
            if write_address == address and write_cycle < cycle:
                value = data
        return value

    def capture_row(self, row):
        entry = self.control.capture_rows.get(row)
        return None if entry is None else entry[1]

    def status(self, cycle):
        control = self.control
        return (control.phase[cycle]
                | control.busy[cycle] << 3
                | control.armed[cycle] << 4
                | control.capture_busy[cycle] << 5
                | control.capture_done[cycle] << 6)

    def register(self, name, cycle, clears=()):
        """Value the host reads in cycle; shadow names give the active copy."""
        control = self.control
        if name == "ID":
            return self.geometry.id_value
        if name == "STATUS":
            return self.status(cycle)
        if name == "COUNTER":
            return control.counter[cycle]
        if name == "EFFECTIVE":
            return control.effective[cycle]
        if name == "IRQ_STATUS":
            return self.irq_status(cycle, clears)
        if name == "PHASE":
            return PHASE_NAMES[control.phase[cycle]]
        return control.active[cycle][name]

    def irq_status(self, cycle, clears=()):
        """IRQ_STATUS read in cycle; clears are (cycle, bits) of W1C writes."""
        value = 0
        for bit in range(4):
            last_event = max((c for c, b in self.control.events if b == bit and c < cycle), default=None)
            last_clear = max((c for c, bits in clears if bits >> bit & 1 and c < cycle), default=-2)
            if last_event is not None and last_event >= last_clear:
                value |= 1 << bit
        return value


class TriesteModel:
    def __init__(self, taps=None):
        self.geometry = Geometry(package_taps() if taps is None else taps)

    def run(self, valid, data, commits, memory, cycles=None, host_writes=(), record_taps=False):
        """Simulate cycles 0 to cycles-1.

        valid, data: input of every cycle. commits: list of Commit. memory:
        coefficient memory words present before cycle 0. host_writes: extra
        (cycle, address, value) memory writes by the host.
        """
        geometry = self.geometry
        cycles = len(valid) if cycles is None else cycles
        margin = 16
        total = cycles + margin
        control = run_control(geometry, valid, data, commits, total)
        result = Result(geometry, control, cycles)
        result.initial_memory = dict(memory)
        result.host_writes = list(host_writes)
        taps_count = geometry.taps
        ntap = geometry.ntap

        # windows of the valid input cycles
        windows = {}
        history = [[(0, 0)] * 8, [(0, 0)] * 8]
        for c in range(min(cycles, len(valid))):
            if not valid[c]:
                continue
            current = unpack_samples(data[c])
            lanes = []
            for lane in range(LANES):
                pair = []
                for p in range(2):
                    window = []
                    for i in range(taps_count):
                        index = 2 * lane - i
                        window.append(current[p][index] if index >= 0 else history[p][8 + index])
                    pair.append(window)
                lanes.append(pair)
            windows[c] = lanes
            history = current

        taps = [[0] * (2 * ntap) for _ in range(TILES)]
        memory_now = dict(memory)
        pending_memory = {}
        for cycle, address, value in host_writes:
            pending_memory.setdefault(cycle, []).append((address, value, False))
        load_data = {}
        seed_reads = [[0] * geometry.wpt for _ in range(LANES)]
        seed_words = [None] * LANES
        symbols = {}
        errors = {}
        history_taps = [] if record_taps else None
        last_out = 0

        for u in range(total):
            if record_taps:
                history_taps.append(tuple(tuple(t) for t in taps))

            # memory writes and LOAD reads of this cycle
            if u in control.memory_read:
                address, issue = control.memory_read[u]
                load_data[issue] = memory_now.get(address, 0)
            for address, value, from_snapshot in pending_memory.pop(u, ()):
                memory_now[address] = value
                if from_snapshot:
                    result.memory_writes.append((u, address, value))

            # filter, window held in W in cycle u + 1
            c = u - 2
            if c in windows:
                lanes = windows[c]
                outputs = []
                for j in range(TILES):
                    lane, p = j // 2, j % 2
                    own, cross = lanes[lane][p], lanes[lane][1 - p]
                    tile = taps[j]
                    acc_i = acc_q = 0
                    for i in range(taps_count):
                        c_i = coefficient(tile[2 * i])
                        c_q = coefficient(tile[2 * i + 1])
                        s_i, s_q = own[i]
                        acc_i += c_i * s_i - c_q * s_q
                        acc_q += c_i * s_q + c_q * s_i
                        c_i = coefficient(tile[2 * (taps_count + i)])
                        c_q = coefficient(tile[2 * (taps_count + i) + 1])
                        s_i, s_q = cross[i]
                        acc_i += c_i * s_i - c_q * s_q
                        acc_q += c_i * s_q + c_q * s_i
                    outputs.append((filter_output(acc_i), filter_output(acc_q)))
                symbols[c] = outputs
                if c + 8 < cycles:
                    last_out = pack_symbols(outputs)
            if 0 <= c and c + 8 < cycles:
                result.out_valid[c + 8] = 1 if c in windows else 0
                result.out_data[c + 8] = last_out

            # error, mode and radii of cfg(t+5)
            c = u - 6
            if c in symbols:
                registers = control.active[u]
                mma = control.phase[u] == MMA
                tile_errors = []
                for y_i, y_q in symbols[c]:
                    radius = ring_radius(y_i * y_i + y_q * y_q, mma, registers["R_CMA"],
                                         registers["R_MMA0"], registers["R_MMA1"], registers["R_MMA2"])
                    tile_errors.append(tap_error(y_i, y_q, radius))
                errors[c] = tile_errors

            # bus access held in the tile input register
            access = control.bus[u - 2] if u >= 2 else None
            accessed = access.tiles if access is not None else 0
            if access is not None:
                if access.write:
                    kind = access.source[0]
                    if kind == "load":
                        word_data = load_data.pop(u - 2)
                    else:
                        lane = access.source[1]
                        if access.word == 0 or seed_words[lane] is None:
                            taps_x = geometry.from_words(seed_reads[lane])
                            seed_words[lane] = geometry.words(geometry.seed(taps_x))
                        word_data = seed_words[lane][access.word]
                    for j in range(TILES):
                        if accessed >> j & 1:
                            taps[j] = geometry.write_word(taps[j], access.word, word_data)
                else:
                    j = accessed.bit_length() - 1
                    word_data = geometry.words(taps[j])[access.word]
                    if access.source[0] == "snapshot":
                        pending_memory.setdefault(u + 2, []).append((access.source[1], word_data, True))
                    else:
                        lane, word = access.source[1], access.source[2]
                        seed_reads[lane][word] = word_data
                        seed_words[lane] = None

            # tap update at edge(t+9)
            c = u - 12
            if c in errors:
                registers = control.active[u - 2]
                adapt = ADAPT_MASK[control.phase[u - 2]] & ~registers["HOLD"] & ~accessed
                mu = registers["MU"]
                lanes = windows[c]
                for j in range(TILES):
                    if not adapt >> j & 1:
                        continue
                    lane, p = j // 2, j % 2
                    samples = lanes[lane][p] + lanes[lane][1 - p]
                    e_i, e_q = errors[c][j]
                    tile = taps[j]
                    for index in range(ntap):
                        s_i, s_q = samples[index]
                        g_i, g_q = gradient(e_i, e_q, s_i, s_q)
                        tile[2 * index] = update_tap(tile[2 * index], g_i, mu)
                        tile[2 * index + 1] = update_tap(tile[2 * index + 1], g_q, mu)

        result.symbols = symbols
        result.errors = errors
        result.final_taps = [list(t) for t in taps]
        result.tap_history = history_taps
        result.memory = memory_now
        return result
