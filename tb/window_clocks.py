import re
import sys

TILES = 8
STAGES = 9  # window register and its eight delay stages


def fail(text):
    sys.stderr.write(f"window_clocks: {text}\n")
    sys.exit(1)


# NETLIST PARSING

class Bits:
    def __init__(self, bits, above=frozenset()):
        self.bits = bits  # dependency set of each bit, LSB first
        self.above = above  # dependencies of the bits above the list

    def bit(self, index):
        return self.bits[index] if index < len(self.bits) else self.above

    def every(self):
        return frozenset().union(self.above, *self.bits)


TOKEN = re.compile(r"\s*(\d+'s?[hbdo][0-9a-fA-FxzXZ_]+|\d+|\$signed|\$unsigned|[A-Za-z_][A-Za-z0-9_$]*|"
                   r"<<<|>>>|<<|>>|===|!==|==|!=|<=|>=|&&|\|\||~\^|\^~|\+:|-:|[-+*/%&|^~!<>?:,{}()\[\]])")

BINARY = [["?"], ["||"], ["&&"], ["|"], ["^", "~^", "^~"], ["&"], ["==", "!=", "===", "!=="],
          ["<", "<=", ">", ">="], ["<<", ">>", "<<<", ">>>"], ["+", "-"], ["*", "/", "%"]]
BITWISE = {"|", "^", "~^", "^~", "&"}


class Expression:
    def __init__(self, text, widths):
        self.tokens = TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"cannot read expression {text!r}")
        self.position = 0
        self.widths = widths

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, found {token!r} in {' '.join(self.tokens)}")
        self.position += 1
        return token

    def parse(self):
        value = self.binary(0)
        if self.peek() is not None:
            fail(f"trailing {self.peek()!r} in {' '.join(self.tokens)}")
        return value

    def binary(self, level):
        if level == len(BINARY):
            return self.unary()
        if BINARY[level] == ["?"]:
            select = self.binary(level + 1)
            if self.peek() != "?":
                return select
            self.take()
            high = self.binary(0)
            self.take(":")
            low = self.binary(0)
            every = select.every()
            width = max(len(high.bits), len(low.bits))
            return Bits([every | high.bit(i) | low.bit(i) for i in range(width)], every | high.above | low.above)
        left = self.binary(level + 1)
        while self.peek() in BINARY[level]:
            operator = self.take()
            right = self.binary(level + 1)
            if operator in BITWISE:
                width = max(len(left.bits), len(right.bits))
                left = Bits([left.bit(i) | right.bit(i) for i in range(width)], left.above | right.above)
            elif operator in ("||", "&&", "==", "!=", "===", "!==", "<", "<=", ">", ">="):
                left = Bits([left.every() | right.every()])
            else:
                every = left.every() | right.every()
                left = Bits([every] * max(len(left.bits), len(right.bits)), every)
        return left

    def unary(self):
        token = self.peek()
        if token == "~":
            self.take()
            return self.unary()
        if token in ("!", "&", "|", "^", "~&", "~|"):
            self.take()
            return Bits([self.unary().every()])
        if token == "-":
            self.take()
            operand = self.unary()
            every = operand.every()
            return Bits([every] * len(operand.bits), every)
        return self.primary()

    def primary(self):
        token = self.take()
        if token in ("$signed", "$unsigned"):
            self.take("(")
            value = self.binary(0)
            self.take(")")
            if token == "$signed" and value.bits:
                return Bits(value.bits, value.above | value.bits[-1])
            return value
        if token == "(":
            value = self.binary(0)
            self.take(")")
            return value
        if token == "{":
            parts = [self.binary(0)]
            while self.peek() == ",":
                self.take()
                parts.append(self.binary(0))
            self.take("}")
            bits = []
            for part in reversed(parts):
                bits.extend(part.bits)
            return Bits(bits)
        if "'" in token:
            return Bits([frozenset()] * int(token.split("'")[0]))
        if token.isdigit():
            return Bits([frozenset()] * 32)
        if token not in self.widths:
            fail(f"undeclared name {token}")
        bits = [frozenset([(token, i)]) for i in range(self.widths[token])]
        if self.peek() != "[":
            return Bits(bits)
        self.take("[")
        if self.peek().isdigit():
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            return Bits(bits[low:high + 1])

        # A variable part-select reads any bit of the vector.
        index = self.binary(0)
        self.take("+:")
        width = int(self.take())
        self.take("]")
        every = frozenset().union(index.every(), *bits)
        return Bits([every] * width)


def read_netlist(path):
    text = open(path).read()
    start = text.find("module trieste_eq(")
    if start < 0:
        fail(f"no module trieste_eq in {path}")
    text = text[start:text.find("\nendmodule", start)]

    widths = {}
    for match in re.finditer(r"^\s*(?:input|output|wire|reg)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)",
                             text, re.M):
        if match.group(2) not in (None, "0"):
            fail(f"{match.group(3)} does not start at bit 0")
        widths[match.group(3)] = int(match.group(1)) + 1 if match.group(1) else 1

    drivers = {}  # (name, bit) -> (statement, bit of its expression)
    statements = []

    def add(kind, target, expression, clock=None):
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?", target.strip())
        if not match:
            fail(f"cannot read target {target!r}")
        name = match.group(1)
        low = int(match.group(3) or match.group(2) or 0)
        high = int(match.group(2)) if match.group(2) else widths[name] - 1
        statement = {"kind": kind, "name": name, "low": low, "high": high, "text": expression, "clock": clock}
        statements.append(statement)
        for bit in range(low, high + 1):
            drivers[(name, bit)] = (statement, bit - low)

    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?);\s*$", text, re.M):
        add("assign", match.group(1), match.group(2))
    for match in re.finditer(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*=\s*(.+?);\s*$", text, re.M):
        add("assign", match.group(1), match.group(2))
    for match in re.finditer(r"always @\(posedge (\S+)\)\s*\n\s*(.+?)\s*<=\s*(.+?);", text):
        add("flop", match.group(2), match.group(3), match.group(1))
    for match in re.finditer(r"always @\*\s*\n\s*if \(!(\S+)\)\s*(.+?)\s*=\s*(.+?);", text):
        add("latch", match.group(2), match.group(3), match.group(1))
    return widths, drivers, statements


# CONE TRACING

class Netlist:
    def __init__(self, path):
        self.widths, self.drivers, self.statements = read_netlist(path)
        self.values = {}

    def value(self, statement):
        key = id(statement)
        if key not in self.values:
            self.values[key] = Expression(statement["text"], self.widths).parse()
        return self.values[key]

    def kind(self, name):
        driver = self.drivers.get((name, 0))
        return driver[0]["kind"] if driver else "port"

    def inputs(self, name, bit):
        statement, offset = self.drivers[(name, bit)]
        return self.value(statement).bit(offset)

    # register and port bits that reach a bit through logic alone
    def cone(self, name, bit):
        found = set()
        seen = set()
        pending = list(self.inputs(name, bit))
        while pending:
            node = pending.pop()
            if node in seen:
                continue
            seen.add(node)
            driver = self.drivers.get(node)
            if driver is None or driver[0]["kind"] != "assign":
                found.add(node)
            else:
                pending.extend(self.value(driver[0]).bit(driver[1]))
        return found


# WINDOW REGISTERS

def window_registers(netlist):
    flops = {}
    for statement in netlist.statements:
        if statement["kind"] == "flop" and statement["low"] == 0 \
                and statement["high"] == netlist.widths[statement["name"]] - 1:
            flops[statement["name"]] = statement

    # Each stage of a tap's delay line copies the 12-bit register before it, bit for bit. The copy may pass
    # through mutant selection logic, so it is found from the cone of every bit.
    following = {}
    for name, statement in flops.items():
        if netlist.widths[name] != 12 or statement["clock"] == "clk":
            continue
        sources = set()
        for bit in range(12):
            registers = {node for node in netlist.cone(name, bit) if netlist.kind(node[0]) != "port"}
            sources |= {source for source, index in registers if index == bit}
            if len(registers) != 1:
                sources.add(None)
        if len(sources) != 1:
            continue
        source = sources.pop()
        if source in flops and netlist.widths[source] == 12:
            if source in following:
                fail(f"{source} feeds two delay stages")
            following[source] = name
    copies = set(following.values())
    heads = []
    for name in sorted(following):
        if name in copies:
            continue
        length = 1
        stage = name
        while stage in following:
            stage = following[stage]
            length += 1
        if length != STAGES:
            fail(f"delay line from {name} has {length} registers, {STAGES} expected")
        heads.append(name)
    if not heads or len(heads) % TILES:
        fail(f"{len(heads)} window registers found")
    return flops, heads


def multiplier_inputs(netlist):
    inputs = []
    for statement in netlist.statements:
        if statement["kind"] == "assign" and " * " in statement["text"]:
            inputs.append({name for name, _ in netlist.cone(statement["name"], statement["low"])})
    return inputs


def tap_of(netlist, flops, products, window, taps):
    # The register's products are formed with the tap's coefficients, which round its accumulators. Bit 0
    # of an accumulator takes bus write data bit (36*tap) % 64 for I and (36*tap + 18) % 64 for Q.
    word_bits = {}
    for tap in range(taps):
        word_bits[(36 * tap) % 64] = tap
        word_bits[(36 * tap + 18) % 64] = tap
    coefficients = set()
    for names in products:
        if window in names:
            coefficients |= {name for name in names if name in flops and netlist.widths[name] == 8}
    if len(coefficients) != 2:
        fail(f"window register {window} multiplies {len(coefficients)} coefficient registers, 2 expected")

    found = set()
    words = set()
    for coefficient in coefficients:
        accumulators = {name for name, _ in netlist.cone(coefficient, 0) if netlist.widths.get(name) == 18
                        and name in flops}
        if len(accumulators) != 1:
            fail(f"coefficient register {coefficient} rounds {len(accumulators)} accumulators, 1 expected")
        accumulator = accumulators.pop()
        sources = {(name, bit) for name, bit in netlist.cone(accumulator, 0)
                   if netlist.widths.get(name) == 64 and name in flops}
        if len(sources) != 1:
            fail(f"accumulator {accumulator} takes {len(sources)} bits of bus write data, 1 expected")
        word, bit = sources.pop()
        if bit not in word_bits:
            fail(f"accumulator {accumulator} takes bus write data bit {bit}")
        found.add(word_bits[bit])
        words.add(word)
    if len(found) != 1 or len(words) != 1:
        fail(f"window register {window} belongs to taps {sorted(found)}")
    return found.pop(), words.pop()


def tile_of(netlist, flops, word):
    # The tile's bus register is clocked through a gate that its own bit of the tile select opens.
    clock = flops[word]["clock"]
    latches = {(name, bit) for name, bit in netlist.cone(clock, 0) if netlist.kind(name) == "latch"}
    if len(latches) != 1:
        fail(f"bus register {word} is clocked through {len(latches)} latches, 1 expected")
    latch = latches.pop()
    selects = {(name, bit) for name, bit in netlist.cone(*latch)
               if netlist.kind(name) == "flop" and netlist.widths[name] == TILES}
    if len(selects) != 1:
        fail(f"bus clock gate of {word} is opened by {len(selects)} tile select bits, 1 expected")
    return selects.pop()[1]


def main():
    if len(sys.argv) != 2:
        fail("usage: window_clocks.py NETLIST")
    netlist = Netlist(sys.argv[1])
    flops, heads = window_registers(netlist)
    taps = len(heads) // TILES
    products = multiplier_inputs(netlist)

    labels = {}
    for window in heads:
        clock = flops[window]["clock"]
        driver = netlist.drivers.get((clock, 0))
        if driver is None or driver[0]["kind"] != "assign" or "clk" not in driver[0]["text"].split():
            fail(f"window register {window} is not clocked by a gate on clk")
        tap, word = tap_of(netlist, flops, products, window, taps)
        tile = tile_of(netlist, flops, word)
        if (tile, tap) in labels:
            fail(f"tile {tile} tap {tap} found twice")
        labels[(tile, tap)] = clock

    print("module netlist_window_clocks;")
    for (tile, tap), clock in sorted(labels.items()):
        print(f"  window_clock_probe #(.TILE({tile}), .TAP({tap})) u_tile{tile}_tap{tap} "
              f"(.gated_clk(trieste_eq_tb.dut.{clock}));")
    print("endmodule")
    print()
    print("bind trieste_eq_tb netlist_window_clocks u_netlist_window_clocks ();")


main()
