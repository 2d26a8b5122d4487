#!/usr/bin/env python3
"""Enable duty of every register group in the workload run, and the groups worth a clock gate, as RST.

A group is the registers of one unit that share one clock and one load enable
(the select of the hold multiplexer from Q back to D, as the RTL front end
finds it). Registers that load every cycle form a group of their own with duty
1. The duty is the share of the run in which the enable is active, read from
the simulator's switching activity of the same netlist. A group's saving is
its flops' own clock power, taken from a sign-off power run by cell type,
times the share of cycles with the enable low. A gate costs the kit's clock
gate cell at the clock rate, one sink's share of the clock tree and one cell
of enable logic.
"""

import argparse
import csv
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import area_by_unit

GATE_CELL = "sg13g2_slgcp_1"
DEFAULT_FLOP = "sg13g2_sdfrbpq_1"
ENABLE_CELL = "sg13g2_and2_1"
SUFFIX = re.compile(r"\$_\w+_$")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$pos"}
FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def fail(message):
    sys.exit(f"enable_duty: {message}")


# design from the RTL front end

class Design:
    def __init__(self, path):
        try:
            module = json.loads(Path(path).read_text())["modules"]["pamlico_tx"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the design {path}: {error}")
        self.names = defaultdict(list)
        self.registers = {}
        self.rtl_names = {}
        self.wires = {}
        self.marked = set()
        for name, wire in module["netnames"].items():
            if "register" in wire["attributes"]:
                self.marked.add(name)
            offset = wire.get("offset", 0)
            upto = wire.get("upto", 0)
            width = len(wire["bits"])
            self.wires[name] = (wire["bits"], offset, upto)
            rtl = "hdlname" in wire["attributes"] or "$" not in name
            for position, bit in enumerate(wire["bits"]):
                if not isinstance(bit, int):
                    continue
                index = offset + (width - 1 - position if upto else position)
                full = name if width == 1 else f"{name}[{index}]"
                self.names[bit].append(full)
                if rtl and bit not in self.rtl_names:
                    self.rtl_names[bit] = (name, index if width > 1 else None)
                if "register" in wire["attributes"]:
                    self.registers.setdefault(bit, full)
        self.drivers = {}
        self.flops = []
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                output = directions.get(port) == "output" if directions else port in ("Y", "Q")
                if output:
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, port, position)
            if cell["type"] in FLOP_TYPES:
                self.flops.append((name, cell))
            elif "dlatch" in cell["type"] or cell["type"].startswith("$_"):
                fail(f"{name} is a {cell['type']}, which this script does not read")
        self.cells = module["cells"]
        self.functions = {}
        self.keys = {}
        if not self.flops:
            fail(f"no registers in {path}")

    def register_name(self, bit, known=()):
        """A register's own name: an alias that synthesis also uses, its marked variable, else the
        deepest plain alias (memory words)."""
        names = self.names.get(bit, [])
        for name in names:
            if base_name(name) in known:
                return name
        if bit in self.registers:
            return self.registers[bit]
        plain = [name for name in names if "$" not in name]
        if not plain:
            return None
        return max(plain, key=lambda name: (name.count("."), -len(name)))

    def constant_registers(self):
        """Registers that the front end found constant and removed, by base name."""
        return {base_name(name) for name, (bits, _, _) in self.wires.items()
                if all(isinstance(bit, str) for bit in bits) and name in self.marked}

    def signal(self, bits):
        """Readable text of a bus of bits: slices of RTL wires and constants, most significant first."""
        runs = []
        for bit in reversed(bits):
            if isinstance(bit, str):
                part = ("const", bit)
            elif bit in self.rtl_names:
                part = self.rtl_names[bit]
            else:
                return None
            last = runs[-1] if runs else None
            if last and last[0] == part[0] == "const":
                last[1].append(part[1])
            elif last and last[0] == part[0] and part[1] is not None and last[1][-1] == part[1] + 1:
                last[1].append(part[1])
            else:
                runs.append((part[0], [part[1]]))
        texts = []
        for name, indices in runs:
            if name == "const":
                texts.append(f"{len(indices)}'b{''.join(indices)}")
            elif indices == [None]:
                texts.append(name)
            elif len(indices) == len(self.wires[name][0]):
                texts.append(name)
            elif len(indices) == 1:
                texts.append(f"{name}[{indices[0]}]")
            else:
                texts.append(f"{name}[{indices[0]}:{indices[-1]}]")
        return texts[0] if len(texts) == 1 else "{" + ", ".join(texts) + "}"

    def expression(self, bit, depth=0):
        """A single bit as an expression of RTL signals, or None where it is too deep or too wide."""
        if isinstance(bit, str):
            return bit
        if bit in self.rtl_names:
            return self.signal([bit])
        if depth > 8 or bit not in self.drivers:
            return None
        name, _, position = self.drivers[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]

        def same_bit(port_name):
            bits = connections[port_name]
            return self.expression(bits[position] if len(bits) > 1 else bits[0], depth + 1)

        def whole(port_name):
            bits = connections[port_name]
            if len(bits) == 1:
                return self.expression(bits[0], depth + 1)
            return self.signal(bits)

        def terms(joiner):
            items = [self.expression(item, depth + 1) for item in connections["A"]]
            return None if None in items else f" {joiner} ".join(wrap(item) for item in items)

        bitwise = {"$and": "&", "$or": "|", "$xor": "^"}
        if kind == "$not":
            inner = same_bit("A")
            return None if inner is None else invert(inner)
        if kind in bitwise:
            left, right = same_bit("A"), same_bit("B")
            if left is None or right is None:
                return None
            return combine(left, bitwise[kind], right)
        if kind == "$mux":
            select, low, high = whole("S"), same_bit("A"), same_bit("B")
            if None in (select, low, high):
                return None
            return choose(select, low, high)
        if kind == "$logic_not":
            inner = whole("A") if len(connections["A"]) == 1 else terms("|")
            return None if inner is None else invert(inner)
        if kind in ("$reduce_or", "$reduce_bool"):
            return terms("|")
        if kind == "$reduce_and":
            return terms("&")
        if kind in ("$logic_and", "$logic_or"):
            left, right = whole("A"), whole("B")
            if left is None or right is None or len(connections["A"]) > 1 or len(connections["B"]) > 1:
                return None
            return combine(left, "&" if kind == "$logic_and" else "|", right)
        if kind in ("$eq", "$ne") and len(connections["A"]) > 1:
            flags = self.flags(connections["A"], connections["B"], kind == "$ne")
            if flags:
                return flags
        compares = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
        if kind in compares:
            left, right = whole("A"), whole("B")
            if left is None or right is None:
                return None
            return f"{wrap(left)} {compares[kind]} {wrap(right)}"
        return None

    def function_of(self, bit):
        """A number that two bits share when their logic cones are built alike from the same signals."""
        if isinstance(bit, str):
            return bit
        if bit in self.functions:
            return self.functions[bit]
        pending = [bit]
        while pending:
            current = pending[-1]
            if current in self.functions:
                pending.pop()
                continue
            driver = self.drivers.get(current)
            if current in self.rtl_names or driver is None or self.cells[driver[0]]["type"] in FLOP_TYPES:
                self.functions[current] = self.intern(("signal", tuple(self.names.get(current, [str(current)]))))
                pending.pop()
                continue
            cell = self.cells[driver[0]]
            position = driver[2]
            inputs = [(port, bits) for port, bits in sorted(cell["connections"].items())
                      if (cell.get("port_directions", {}).get(port) == "input"
                          if cell.get("port_directions") else port not in ("Y", "Q"))]
            if cell["type"] in BITWISE:
                inputs = [(port, bits if port == "S" or len(bits) == 1 else [bits[position]])
                          for port, bits in inputs]
                position = 0
            waiting = [item for _, bits in inputs for item in bits
                       if not isinstance(item, str) and item not in self.functions]
            if waiting:
                pending.extend(waiting)
                continue
            parameters = () if cell["type"] in BITWISE else tuple(sorted(cell["parameters"].items()))
            key = (cell["type"], parameters, driver[1], position,
                   tuple((port, tuple(self.functions.get(item, item) for item in bits)) for port, bits in inputs))
            self.functions[current] = self.intern(key)
            pending.pop()
        return self.functions[bit]

    def intern(self, key):
        return self.keys.setdefault(key, len(self.keys))

    def flags(self, bits, pattern, differ):
        """A compare of single-bit RTL signals with a constant, as a sum or product of them."""
        if not all(isinstance(level, str) for level in pattern) or len(pattern) != len(bits):
            return None
        terms = []
        for bit, level in zip(reversed(bits), reversed(pattern)):
            if isinstance(bit, str) or bit not in self.rtl_names:
                return None
            name = self.signal([bit])
            matches = name if level == "1" else f"!{name}"
            differs = f"!{name}" if level == "1" else name
            terms.append(differs if differ else matches)
        return (" | " if differ else " & ").join(terms)

    def enable_text(self, bit, polarity):
        text = self.expression(bit)
        if text is None or len(text) > 160:
            return None
        return text if polarity else f"!{wrap(text)}"


def rst_table(header, lines, total_line, numeric):
    """A simple table with the numeric columns right-aligned."""
    widths = [max(len(header[column]), *(len(line[column]) for line in lines + [total_line]))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        return "  ".join(text.rjust(width) if column in numeric else text.ljust(width)
                         for column, (text, width) in enumerate(zip(line, widths))).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] +
                     [format_line(total_line), rule])


def invert(text):
    if text in ("0", "1"):
        return "1" if text == "0" else "0"
    return text[1:] if re.fullmatch(r"![\w.\[\]:']+", text) else f"!{wrap(text)}"


def combine(left, operator, right):
    """left & right, left | right or left ^ right, with constants folded."""
    constants = {"&": ("0", "1"), "|": ("1", "0")}
    if operator in constants:
        absorbing, neutral = constants[operator]
        if absorbing in (left, right):
            return absorbing
        if left == neutral:
            return right
        if right == neutral:
            return left
    return f"{wrap(left)} {operator} {wrap(right)}"


def choose(select, low, high):
    """select ? high : low, with constant arms folded."""
    if high == low:
        return high
    if (high, low) == ("1", "0"):
        return select
    if (high, low) == ("0", "1"):
        return invert(select)
    if low == "0":
        return combine(select, "&", high)
    if high == "1":
        return combine(select, "|", low)
    if high == "0":
        return combine(invert(select), "&", low)
    if low == "1":
        return combine(invert(select), "|", high)
    return f"{wrap(select)} ? {wrap(high)} : {wrap(low)}"


def wrap(text):
    return text if re.fullmatch(r"[\w.\[\]:']+", text) or text.startswith("!") else f"({text})"


def ranges(bits):
    """Register names with the span of their last index, such as data[31:0]."""
    spans = defaultdict(list)
    for bit in bits:
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if match:
            spans[match.group(1)].append(int(match.group(2)))
        else:
            spans[bit] = []
    names = []
    for name, indices in sorted(spans.items()):
        if not indices:
            names.append(name)
        elif len(indices) == 1:
            names.append(f"{name}[{indices[0]}]")
        else:
            names.append(f"{name}[{max(indices)}:{min(indices)}]")
    return names


def base_name(name):
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    path = name.split(".")
    if path[0] == "u_core" and len(path) > 2:
        return path[1]
    return path[0] if len(path) > 1 else "top"


# the RTL text, for the blocks and conditions of the groups to gate

class Source:
    def __init__(self, files):
        self.lines = {}
        for path in files:
            try:
                self.lines[path] = Path(path).read_text().splitlines()
            except OSError as error:
                fail(f"cannot read {path}: {error}")

    def blocks_assigning(self, name):
        """file:line of every always_ff block that assigns the register (memory words have no source)."""
        pattern = re.compile(r"\b" + re.escape(name) + r"\s*(\[[^\]]*\]\s*)*<=")
        found = []
        for path, lines in self.lines.items():
            block = None
            for number, line in enumerate(lines, 1):
                if re.match(r"\s*always_ff\b", line):
                    block = number
                elif block and pattern.search(line) and f"{path}:{block}" not in found:
                    found.append(f"{path}:{block}")
        return found

    def condition(self, location, name):
        """The load condition of a register as written: the if conditions over each of its assignments."""
        path, _, start = location.rpartition(":")
        lines = self.lines.get(path)
        if lines is None:
            return None
        start = int(start)
        indent = len(lines[start - 1]) - len(lines[start - 1].lstrip())
        pattern = re.compile(r"\b" + re.escape(name) + r"\s*(\[[^\]]*\]\s*)*<=")
        terms = []
        for number in range(start, len(lines)):
            line = lines[number]
            if line.strip() and len(line) - len(line.lstrip()) <= indent and not line.lstrip().startswith("end"):
                break
            if not pattern.search(line):
                continue
            path_terms = []
            level = len(line) - len(line.lstrip())
            own = re.match(r"\s*(?:end\s+)?(?:else\s+)?if\s*\((.*)\)\s*[\w\[]", line)
            if own and "<=" in line.split(")")[-1] + line:
                path_terms.append(balanced(own.group(1)))
            for above in range(number - 1, start - 1, -1):
                text = lines[above]
                depth = len(text) - len(text.lstrip())
                if not text.strip() or depth >= level:
                    continue
                level = depth
                match = re.match(r"\s*(?:end\s+)?(?:else\s+)?if\s*\((.*)\)", text)
                if match:
                    condition = balanced(match.group(1))
                    if not re.fullmatch(r"!\s*\w*rst\w*", condition):
                        path_terms.append(condition)
            if path_terms:
                terms.append(" && ".join(f"({term})" if len(path_terms) > 1 else term
                                         for term in reversed(path_terms)))
        unique = list(dict.fromkeys(terms))
        if not unique:
            return None
        return " || ".join(f"({term})" if len(unique) > 1 and " " in term else term for term in unique)


def balanced(text):
    """The text up to the parenthesis that closes the one before it."""
    depth = 0
    for position, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            if depth == 0:
                return text[:position].strip()
            depth -= 1
    return text.strip()


# switching activity from the simulator

def read_saif(path, scope):
    nets = {}
    duration = None
    stack = []
    in_net = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the activity {path}: {error}")
    with handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net and "/".join(stack) == scope:
                match = SAIF_NET.match(line)
                if not match:
                    fail(f"cannot read the activity line: {line[:80]}")
                nets[match.group(1).replace("\\", "")] = tuple(int(value) for value in match.groups()[1:])
    if not duration:
        fail(f"no DURATION in {path}")
    if not nets:
        fail(f"no nets of scope {scope} in {path}")
    return duration, nets


# clock power from a sign-off power run

def read_activity(path):
    pins = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the power run's activity {path}: {error}")
    for line in lines:
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"cannot read the power run's activity line: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        pins[name] = (float(match.group(2)), float(match.group(3)))
    if not pins:
        fail(f"no pins in {path}")
    return pins


def read_power(path):
    power = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["total_w"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power table {path}: {error}")
    if not power:
        fail(f"no instances in {path}")
    return power


class ClockPower:
    """Clock energy of an idle flop by cell type, and the clock tree's power per sink by clock rate."""

    def __init__(self, run, cells, full_rate=False):
        run = Path(run)
        power = read_power(run / "power" / "instances.tsv")
        pins = read_activity(run / "activity" / "activity.tcl")
        clocks_log = run / "power" / "clocks.log"
        try:
            log_lines = clocks_log.read_text().splitlines()
        except OSError as error:
            fail(f"cannot read {clocks_log}: {error}")
        clock_cells = {line.split()[2] for line in log_lines if line.startswith("GROUP clock ")}
        if not clock_cells:
            fail(f"no clock cells in {clocks_log}")

        # Behind a gate, a flop's internal power also holds its data pin's energy, which
        # becomes large per clock edge where the gate passes few edges. A gated design
        # therefore takes the idle flops' energy from flops on clocks at their full rate.
        full_rates = []
        if full_rate:
            for line in log_lines:
                if line.startswith("CLOCK "):
                    try:
                        full_rates.append(2 / float(line.split()[2]))
                    except (IndexError, ValueError):
                        fail(f"cannot read the clock line of {clocks_log}: {line[:80]}")
            if not full_rates:
                fail(f"no clock periods in {clocks_log}")

        energies = defaultdict(list)
        self.cell_of = {}
        for instance, (cell, internal, _) in power.items():
            if cell not in cells or not cells[cell].flop:
                continue
            self.cell_of[SUFFIX.sub("", instance)] = cell
            clock = pins.get(f"{instance}.CLK")
            output = pins.get(f"{instance}.Q")
            if clock is None or output is None:
                continue
            if full_rates and not any(abs(clock[0] - rate) < 0.01 * rate for rate in full_rates):
                continue
            if clock[0] > 0 and output[0] == 0:
                energies[cell].append(internal / (clock[0] / 2))
        if not energies:
            fail(f"no idle flops with a running clock{' at its full rate' if full_rate else ''} in {run}")
        self.energy = {cell: statistics.median(values) for cell, values in energies.items()}
        self.output_rate = {SUFFIX.sub("", instance): pins.get(f"{instance}.Q", (None,))[0]
                            for instance in power}
        self.idle_counts = {cell: len(values) for cell, values in energies.items()}

        # clock network power and clock sinks by toggle rate
        rates = defaultdict(float)
        for pin, (rate, _) in pins.items():
            instance = pin.rpartition(".")[0]
            if instance in clock_cells:
                rates[instance] = max(rates[instance], rate)
        self.tree = defaultdict(float)
        self.gate_tree = defaultdict(float)
        self.gate_sinks = Counter()
        for instance in clock_cells:
            cell = power.get(instance, (None,))[0]
            if cell in cells and not cells[cell].flop and rates[instance] > 0:
                self.tree[round(rates[instance], -4)] += power[instance][2]
                if cell == GATE_CELL:
                    self.gate_tree[round(rates[instance], -4)] += power[instance][2]
                    self.gate_sinks[round(rates[instance], -4)] += 1
        self.sinks = Counter()
        for pin, (rate, _) in pins.items():
            instance, _, name = pin.rpartition(".")
            if instance in power and instance not in clock_cells and "CLK" in name and rate > 0:
                self.sinks[round(rate, -4)] += 1

    def flop_energy(self, cell):
        if cell not in self.energy:
            fail(f"the power run has no idle {cell} flop to take its clock power from")
        return self.energy[cell]

    def tree_share(self, frequency, gates_as_sinks=False):
        """Clock tree power per sink at the rate nearest this clock's, in W. With gates_as_sinks,
        the clock gates at that rate count as the tree's sinks and their own power is left out."""
        rate = 2 * frequency
        near = [key for key in self.tree if abs(key - rate) < 0.01 * rate]
        if not near:
            return None
        key = near[0]
        if gates_as_sinks:
            sinks = self.sinks[key] + self.gate_sinks[key]
            return (self.tree[key] - self.gate_tree[key]) / sinks if sinks and self.tree[key] > self.gate_tree[key] else None
        return self.tree[key] / self.sinks[key] if self.sinks[key] else None


# the gate's own cost from the typical Liberty

def liberty_cell(path, name):
    text = Path(path).read_text(errors="replace")
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not start:
        fail(f"no cell {name} in {path}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():position]
    fail(f"cell {name} is not closed in {path}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table_at(block, kind, slew, load):
    """Energy of a rise_power or fall_power table at the slew and load, interpolated."""
    match = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", block, re.S)
    if not match:
        return None
    body = match.group(1).replace("\\\n", " ")
    first = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    second_match = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    if not second_match:
        return interpolate(first, values, slew)
    second = numbers(second_match.group(1))
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    column = [interpolate(second, row, load) for row in rows]
    return interpolate(first, column, slew)


def interpolate(axis, values, point):
    point = min(max(point, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if axis[index] <= point <= axis[index + 1]:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[-1]


def pin_block(cell_text, pin):
    match = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{", cell_text)
    if not match:
        fail(f"no pin {pin} in the Liberty cell")
    depth = 0
    for position in range(match.end() - 1, len(cell_text)):
        if cell_text[position] == "{":
            depth += 1
        elif cell_text[position] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[match.end():position]
    fail(f"pin {pin} is not closed")


def internal_energy(block, slew, load):
    """Rise plus fall energy of every internal_power group of a pin block, in pJ."""
    total = 0.0
    groups = re.split(r"internal_power\s*\(\s*\)\s*\{", block)[1:]
    if not groups:
        fail("a pin without internal power")
    for group in groups:
        energies = [table_at(group, kind, slew, load) for kind in ("rise_power", "fall_power")]
        if None in energies:
            fail("an internal power group without rise and fall tables")
        total += sum(energies)
    return total / len(groups)


class GateCost:
    def __init__(self, liberty, slew):
        text = Path(liberty).read_text(errors="replace")
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not voltage or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
            fail(f"{liberty} does not give nom_voltage and capacitance in pF")
        self.voltage = float(voltage.group(1))
        self.slew = slew
        gate = liberty_cell(liberty, GATE_CELL)
        self.clock_energy = internal_energy(pin_block(gate, "CLK"), slew, 0) * 1e-12
        self.output_block = pin_block(gate, "GCLK")
        self.enable_pin = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_block(gate, "GATE")).group(1))
        logic = liberty_cell(liberty, ENABLE_CELL)
        self.logic_energy = internal_energy(pin_block(logic, "X"), slew, self.enable_pin) * 1e-12

    def output_energy(self, load):
        return internal_energy(self.output_block, self.slew, load) * 1e-12

    def cost(self, frequency, duty, load, enable_toggles, tree_share):
        """The gate's internal power, its share of the tree and its enable logic, in W."""
        internal = frequency * (self.clock_energy + duty * self.output_energy(load))
        enable = enable_toggles / 2 * (self.logic_energy + self.enable_pin * 1e-12 * self.voltage ** 2)
        return internal + tree_share + enable


# synthesized netlist

def synthesized_flops(path, cells):
    try:
        instances, _ = area_by_unit.read_netlist(path)
    except (OSError, SystemExit) as error:
        fail(f"cannot read the synthesized netlist {path}: {error}")
    flops = {SUFFIX.sub("", instance.name): instance.kind for instance in instances
             if instance.kind in cells and cells[instance.kind].flop}
    if not flops:
        fail(f"no flops in the synthesized netlist {path}")
    return flops


# the gated design: one row for each clock gate

def gated_report(args, design, groups, unused, rate, activity, clock_root, duration, clock_power, gate, flop_pin,
                 synth_flops, widths):
    """Tables of a design with its clock gates in place, as RST text."""
    gates = {name: cell for name, cell in design.cells.items() if cell["type"] == GATE_CELL}
    if not gates:
        fail(f"no {GATE_CELL} in {args.design}")
    gate_of = {cell["connections"]["GCLK"][0]: name for name, cell in gates.items()}

    # Each gate passes a share of its root clock's cycles, read from the toggles of its output.
    # A gate behind another one saves only the cycles that its parent passes and it stops.
    seconds = duration * 1e-12
    info = {}
    for name, cell in gates.items():
        connections = cell["connections"]
        parent = gate_of.get(connections["CLK"][0])
        clock_name, _, root_bit = clock_root(connections["GCLK"][0])
        root_rate = rate(root_bit)
        _, one, unknown, changes = activity(connections["GATE"][0])
        _, test_one, test_unknown, _ = activity(connections["SCE"][0])
        if test_one + test_unknown > 0:
            fail(f"the test enable of {name} is active for {(test_one + test_unknown) / 1000:,.0f} ns of the workload")
        info[name] = {"parent": parent, "clock": clock_name, "root_rate": root_rate,
                      "share": rate(connections["GCLK"][0]) / root_rate if root_rate > 0 else 0.0,
                      "enable_duty": (one + unknown) / duration, "enable_rate": changes / seconds,
                      "unit": unit_of(name.rsplit(".", 2)[0] + ".cell"), "bits": []}
    for name, entry in info.items():
        parent_share = info[entry["parent"]]["share"] if entry["parent"] else 1.0
        entry["parent_share"] = parent_share
        # A latch-based gate passes a cycle exactly when its enable is high at the clock's fall.
        if entry["root_rate"] > 0 and entry["share"] > min(entry["enable_duty"], parent_share) + 0.01:
            fail(f"{name} passes {entry['share']:.3f} of its clock's cycles, more than its enable's duty "
                 f"{entry['enable_duty']:.3f} or its parent's share {parent_share:.3f} allows")
        if not entry["parent"] and entry["root_rate"] > 0 and abs(entry["share"] - entry["enable_duty"]) > 0.01:
            fail(f"{name} passes {entry['share']:.3f} of its clock's cycles against its enable's duty "
                 f"{entry['enable_duty']:.3f}")

    ungated = []
    for (unit, clock_bit, _, polarity), group in groups.items():
        bits = [bit for bit in group["bits"] if base_name(bit) not in unused]
        if not bits:
            continue
        if clock_bit in gate_of:
            info[gate_of[clock_bit]]["bits"].extend(bits)
        else:
            ungated.append((unit, clock_bit, polarity, group, bits))

    def energy(bits):
        return sum(clock_power.flop_energy(clock_power.cell_of.get(bit, DEFAULT_FLOP)) for bit in bits)

    def tree_share(frequency):
        share = clock_power.tree_share(frequency, gates_as_sinks=True)
        if share is None:
            fail(f"the power run has no clock tree at {frequency / 1e6:.1f} MHz")
        return share

    # A flop changes at most once in a cycle that its gate passes, so the power run's own
    # toggles of the same flops bound each share from below.
    busier = []
    compared = 0

    def check_rates(bits, frequency, duty, label):
        nonlocal compared
        rates = [clock_power.output_rate.get(bit) for bit in bits]
        rates = [value for value in rates if value is not None]
        if rates and max(rates) / frequency > duty + 0.01:
            busier.append((max(rates) / frequency, duty, label))
        compared += len(rates)

    # A clock at rate zero in the workload saves and costs nothing, and needs no tree.
    gate_rows = []
    for name, entry in info.items():
        bits = entry["bits"]
        frequency = entry["root_rate"]
        saving = cost = 0.0
        if frequency > 0:
            passed = entry["share"] / entry["parent_share"] if entry["parent_share"] > 0 else 0.0
            saving = energy(bits) * frequency * (entry["parent_share"] - entry["share"])
            cost = gate.cost(frequency * entry["parent_share"], passed, len(bits) * flop_pin, entry["enable_rate"],
                             tree_share(frequency) * entry["parent_share"])
            check_rates(bits, frequency, entry["share"], f"{bits[0] if bits else name} behind {name}")
        gate_rows.append({"name": name, "unit": entry["unit"], "registers": ranges(bits), "clock": entry["clock"],
                          "parent": entry["parent"], "flops": len(bits), "duty": entry["enable_duty"],
                          "share": entry["share"], "saving": saving, "cost": cost})

    group_rows = []
    for unit, clock_bit, polarity, group, bits in ungated:
        clock_name, _, _ = clock_root(clock_bit)
        frequency = rate(clock_bit)
        enable_bit = group["enable"]
        if enable_bit is None:
            duty, enable_rate = 1.0, 0.0
        else:
            zero, one, unknown, changes = activity(enable_bit)
            duty = ((one if polarity else zero) + unknown) / duration
            enable_rate = changes / seconds
        saving = cost = 0.0
        if frequency > 0:
            saving = energy(bits) * frequency * (1 - duty)
            cost = gate.cost(frequency, duty, len(bits) * flop_pin, enable_rate, tree_share(frequency))
            check_rates(bits, frequency, duty, bits[0])
        group_rows.append({"unit": unit, "registers": ranges(bits), "clock": clock_name, "flops": len(bits),
                           "duty": duty if enable_bit is not None else None, "net": saving - cost,
                           "worth": enable_bit is not None and saving > cost})

    if compared < synth_flops / 2:
        fail(f"only {compared:,} flops of the gates and groups have output toggles in {args.power_run}")
    if busier:
        busier.sort(reverse=True)
        share, duty, label = busier[0]
        fail(f"{len(busier)} gates or groups hold a flop that changes more often than its clock or enable allows, "
             f"such as {label} ({share:.3f} changes per cycle against {duty:.3f})")

    gate_rows.sort(key=lambda row: -(row["saving"] - row["cost"]))
    group_rows.sort(key=lambda row: -row["net"])
    gated_flops = sum(row["flops"] for row in gate_rows)
    total_flops = gated_flops + sum(row["flops"] for row in group_rows)
    saving = sum(row["saving"] for row in gate_rows)
    cost = sum(row["cost"] for row in gate_rows)
    worth = [row for row in group_rows if row["worth"]]

    def local(text, unit):
        return re.sub(r"^(u_core\.)?" + re.escape(unit) + r"\.", "", text)

    def short(names, unit, limit=3):
        texts = [local(name, unit) for name in names]
        return ", ".join(texts[:limit]) + (f" and {len(texts) - limit} more" if len(texts) > limit else "")

    def microwatts(value):
        return f"{value * 1e6:.1f}"

    lines = []
    for row in gate_rows:
        clock = row["clock"] + (f" ({local(row['parent'], row['unit']).removesuffix('.u_cell')})" if row["parent"] else "")
        lines.append((f"``{row['unit']}``", local(row["name"], row["unit"]).removesuffix(".u_cell"),
                      short(row["registers"], row["unit"]), clock, f"{row['flops']:,}", f"{row['duty']:.3f}",
                      f"{row['share']:.3f}", microwatts(row["saving"]), microwatts(row["cost"]),
                      microwatts(row["saving"] - row["cost"])))
    gate_table = rst_table(("Unit", "Gate", "Registers", "Clock", "Flops", "Enable duty", "Cycles passed",
                            "Saving (uW)", "Cost (uW)", "Net (uW)"), lines,
                           ("Total", f"{len(gate_rows)}", "", "", f"{gated_flops:,}", "", "", microwatts(saving),
                            microwatts(cost), microwatts(saving - cost)), {4, 5, 6, 7, 8, 9})

    lines = [(f"``{row['unit']}``", short(row["registers"], row["unit"]), row["clock"], f"{row['flops']:,}",
              "every cycle" if row["duty"] is None else f"{row['duty']:.3f}", microwatts(row["net"]),
              "yes" if row["worth"] else "") for row in group_rows]
    group_table = rst_table(("Unit", "Registers", "Clock", "Flops", "Duty", "Net if gated (uW)", "Worth a gate"),
                            lines, ("Total", "", "", f"{total_flops - gated_flops:,}", "",
                                    microwatts(sum(row["net"] for row in worth)), f"{len(worth)}"), {3, 4, 5})

    units = defaultdict(lambda: [0, 0, 0, 0.0, 0])
    for row in gate_rows:
        entry = units[row["unit"]]
        entry[0] += row["flops"]
        entry[1] += 1
        entry[2] += row["flops"]
        entry[3] += row["saving"] - row["cost"]
    for row in group_rows:
        units[row["unit"]][0] += row["flops"]
        units[row["unit"]][4] += 1 if row["worth"] else 0
    lines = [(f"``{unit}``", f"{flops:,}", f"{count:,}", f"{behind:,}", f"{net * 1e3:.3f}", f"{left:,}")
             for unit, (flops, count, behind, net, left) in sorted(units.items(), key=lambda item: -item[1][3])]
    by_unit = rst_table(("Unit", "Flops", "Gates", "Flops gated", "Net saving (mW)", "Groups worth a gate"), lines,
                        ("Total", f"{total_flops:,}", f"{len(gate_rows):,}", f"{gated_flops:,}",
                         f"{(saving - cost) * 1e3:.3f}", f"{len(worth)}"), {1, 2, 3, 4, 5})

    count, trimmed, design_counts = widths
    nested = sum(1 for row in gate_rows if row["parent"])
    energies = ", ".join(f"{cell} {value * 1e15:.1f} fJ ({clock_power.idle_counts[cell]:,} idle flops)"
                         for cell, value in sorted(clock_power.energy.items()))
    notes = [f"{len(gate_rows)} clock gates hold {gated_flops:,} of {total_flops:,} flops "
             f"({100 * gated_flops / total_flops:.1f}%), and save an estimated {(saving - cost) * 1e3:.3f} mW in "
             f"the workload, {saving * 1e3:.3f} mW of the flops' clock power less {cost * 1e3:.3f} mW that the "
             f"gates cost. {synth_flops:,} flops in {args.synth}, every register of which is in a row.",
             f"{len(group_rows)} groups without a gate hold {total_flops - gated_flops:,} flops; {len(worth)} of them "
             f"would save more than a gate costs, {sum(row['net'] for row in worth) * 1e3:.3f} mW in all.",
             f"Clock energy of an idle flop, per cycle, from the flops on clocks at their full rate in "
             f"{args.power_run}: {energies}.",
             "The enable duty is the share of the run in which the gate's enable is high. Cycles passed is the "
             "share of its root clock's cycles in which the gate's output runs, from the toggles of that output; "
             "the saving and the cost take this share.",
             f"A gate behind another one ({nested} here, named by the parent in the clock column) saves the cycles "
             f"that its parent passes and it stops, and costs its parent's share of one sink of the tree.",
             f"A gate costs its clock pin's energy in every cycle of its parent clock ({gate.clock_energy * 1e15:.1f} "
             f"fJ) and its output's in passed cycles, from the typical Liberty at {args.clock_slew} ns slew and the "
             f"flops' clock pins as load, one sink's share of its root clock's tree in the power run "
             f"({clock_power.tree_share(115e6, gates_as_sinks=True) * 1e6:.2f} uW at 115 MHz, the gates counted "
             f"as sinks and their own power left out), and a {ENABLE_CELL} with the gate's enable pin at the "
             f"enable's toggle rate. The saving leaves out the tree below each gate, as the plan's table did.",
             f"No flop changes more often than its gate or group allows, by the output toggles of {compared:,} "
             f"flops of the same names in the power run."]
    if unused:
        notes.append(f"Left out as removed by synthesis: {', '.join(sorted(unused))} "
                     f"({sum(design_counts[name] for name in unused)} flops).")
    if count:
        notes.append(f"{count} registers are {trimmed} bits wider in the front end than in synthesis, which "
                     f"trimmed constant bits; the rows count the front end's bits.")
    comment = f".. made by scripts/enable_duty.py{' (' + args.command + ')' if args.command else ''}"
    return (f"{comment}\n\nBy unit\n\n{by_unit}\n\nClock gates\n\n{gate_table}\n\nGroups without a gate\n\n"
            f"{group_table}\n\n" + "\n".join(notes) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="the front end's netlist with registers and enables (JSON)")
    parser.add_argument("--saif", required=True, help="the simulator's workload activity of that netlist")
    parser.add_argument("--scope", default="pamlico_tb/dut", help="instance path of the netlist in the SAIF")
    parser.add_argument("--synth", required=True, help="the synthesized netlist, whose flops must all be found")
    parser.add_argument("--power-run", required=True, help="a sign-off run with power/ and activity/")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, the typical corner's first")
    parser.add_argument("--rtl", nargs="+", required=True, help="the RTL files, for the blocks' text")
    parser.add_argument("--removed", nargs="*", default=[], help="registers that synthesis removes or merges")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock slew at the gate, ns")
    parser.add_argument("--command", default="", help="the command to name in the table's comment line")
    parser.add_argument("--output", help="write the tables here as well")
    parser.add_argument("--gated", action="store_true",
                        help="a design with its clock gates in place: one row for each gate and each ungated group")
    args = parser.parse_args()

    cells = {}
    for library in args.liberty:
        area_by_unit.read_liberty(library, cells)
    design = Design(args.design)
    duration, nets = read_saif(args.saif, args.scope)
    synth = synthesized_flops(args.synth, cells)
    clock_power = ClockPower(args.power_run, cells, full_rate=args.gated)
    gate = GateCost(args.liberty[0], args.clock_slew)
    rtl_text = Source(args.rtl)
    flop_pin = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)",
                               pin_block(liberty_cell(args.liberty[0], DEFAULT_FLOP), "CLK")).group(1))

    def activity(bit):
        names = design.names.get(bit, [])
        for name in names:
            if name in nets:
                return nets[name]
        fail(f"no activity for net {names[0] if names else bit} in {args.saif}")

    def clock_root(bit):
        """The clock net at the root (a pad, a divider register), whether a gate lies between, and
        the clock net ahead of the gates."""
        gated = False
        for _ in range(8):
            driver = design.drivers.get(bit)
            if driver is None:
                break
            cell = design.cells[driver[0]]
            if cell["type"] == GATE_CELL:
                gated = True
                bit = cell["connections"]["CLK"][0]
                continue
            break
        parent = bit
        driver = design.drivers.get(bit)
        if driver is not None and design.cells[driver[0]]["type"].startswith("sg13g2_IOPad"):
            bit = design.cells[driver[0]]["connections"]["pad"][0]
        names = [name for name in design.names.get(bit, []) if "$" not in name]
        return (min(names, key=len) if names else f"net {bit}"), gated, parent

    # registers by group
    known = {base_name(name) for name in synth}
    unused = set(args.removed)
    groups = {}
    missing = []
    for name, cell in design.flops:
        connections = cell["connections"]
        parameters = cell["parameters"]
        clock_bit = connections["CLK"][0]
        enable_bit = connections["EN"][0] if "EN" in connections else None
        polarity = int(parameters.get("EN_POLARITY", "1"), 2) == 1 if enable_bit is not None else True
        if isinstance(enable_bit, str):
            fail(f"{name} has a constant enable")
        source = cell["attributes"].get("src", "?").split("|")[0]
        for bit in connections["Q"]:
            register = design.register_name(bit, known)
            if register is None:
                missing.append(f"{name} bit {bit}")
                continue
            function = None if enable_bit is None else design.function_of(enable_bit)
            key = (unit_of(register), clock_bit, function, polarity)
            group = groups.setdefault(key, {"bits": [], "sources": set(), "enable": enable_bit})
            group["bits"].append(register)
            group["sources"].add(re.sub(r"\.\d+$", "", source))
    if missing:
        fail(f"{len(missing)} register bits without a name, such as {missing[0]}")

    # Synthesis must hold every register of the front end under the same name, and the front
    # end every flop of synthesis, but for registers that one of them removed as constant or
    # unused. Widths may differ where synthesis trimmed constant bits.
    design_counts = Counter(base_name(bit) for group in groups.values() for bit in group["bits"])
    synth_counts = Counter(base_name(name) for name in synth)
    lost = sorted(set(synth_counts) - set(design_counts) - design.constant_registers())
    if lost:
        fail(f"{len(lost)} registers of the synthesized netlist are in no group, such as {lost[0]}")
    absent = sorted(set(design_counts) - set(synth_counts) - unused)
    if absent:
        fail(f"{len(absent)} registers are not in the synthesized netlist {args.synth}, such as {absent[0]}")
    stale = sorted(unused & set(synth_counts))
    if stale:
        fail(f"{stale[0]} is listed as removed but the synthesized netlist holds it")
    widths = [name for name in design_counts if name in synth_counts and design_counts[name] != synth_counts[name]]
    trimmed = sum(design_counts[name] - synth_counts[name] for name in widths)

    def rate(bit):
        return activity(bit)[3] / 2 / (duration * 1e-12)

    if args.gated:
        text = gated_report(args, design, groups, unused, rate, activity, clock_root, duration, clock_power, gate,
                            flop_pin, len(synth), (len(widths), trimmed, design_counts))
        print(text, end="")
        if args.output:
            Path(args.output).write_text(text)
        return

    rows = []
    busier = []
    compared = 0
    for (unit, clock_bit, _, polarity), group in groups.items():
        enable_bit = group["enable"]
        clock_name, gated, parent_bit = clock_root(clock_bit)
        zero, one, unknown, toggles = activity(clock_bit)
        frequency = toggles / 2 / (duration * 1e-12)
        if enable_bit is None:
            duty, enable_rate, enable = 1.0, 0.0, "every cycle"
        else:
            zero, one, unknown, changes = activity(enable_bit)
            active = one if polarity else zero
            duty = (active + unknown) / duration
            enable_rate = changes / (duration * 1e-12)
            enable = design.enable_text(enable_bit, polarity)
        bits = [bit for bit in group["bits"] if base_name(bit) not in unused]
        flops = len(bits)
        if flops == 0:
            continue
        if frequency > 0:
            energy = sum(clock_power.flop_energy(clock_power.cell_of.get(bit, DEFAULT_FLOP)) for bit in bits)
        else:
            energy = 0.0
        saving = energy * frequency * (1 - duty)
        # A gated clock has no tree of its own at its workload rate: the gate is a sink of its
        # parent clock's tree.
        tree_rate = rate(parent_bit) if gated and frequency > 0 else frequency
        share = clock_power.tree_share(tree_rate) if frequency > 0 else 0.0
        if share is None:
            fail(f"the power run has no clock tree at {tree_rate / 1e6:.1f} MHz")
        cost = gate.cost(frequency, duty, flops * flop_pin, enable_rate, share) if frequency > 0 else 0.0
        choose = enable_bit is not None and not gated and saving > cost
        if frequency > 0:
            rates = [clock_power.output_rate.get(bit) for bit in bits]
            rates = [rate for rate in rates if rate is not None]
            if rates and max(rates) / frequency > duty + 0.01:
                busier.append((max(rates) / frequency, duty, unit, bits[0]))
            compared += len(rates)
        registers = ranges(bits)
        local = base_name(bits[0]).rpartition(".")[2]
        sources = sorted(group["sources"] - {"?"}) or rtl_text.blocks_assigning(local)
        if enable_bit is not None and enable is None:
            written = [rtl_text.condition(location, local) for location in sources]
            written = [text for text in written if text]
            enable = f"{' || '.join(written)} (as written)" if written else None
        rows.append({"unit": unit, "registers": registers, "clock": clock_name, "gated": gated,
                     "flops": flops, "duty": duty, "saving": saving, "cost": cost, "gate": choose,
                     "enable": enable, "sources": sources})

    # A flop changes at most once in a cycle with its enable high, so the power run's own toggles
    # of the same flops bound each duty from below.
    if compared < len(synth) / 2:
        fail(f"only {compared:,} flops of the groups have output toggles in {args.power_run}")
    if busier:
        busier.sort(reverse=True)
        rate, duty, unit, bit = busier[0]
        fail(f"{len(busier)} groups hold a flop that changes more often than its enable allows, "
             f"such as {bit} ({rate:.3f} changes per cycle against a duty of {duty:.3f})")

    rows.sort(key=lambda row: -(row["saving"] - row["cost"]))
    total_flops = sum(row["flops"] for row in rows)
    chosen = [row for row in rows if row["gate"]]
    chosen_flops = sum(row["flops"] for row in chosen)
    chosen_net = sum(row["saving"] - row["cost"] for row in chosen)

    def short(names, unit, limit=3):
        local = [re.sub(r"^(u_core\.)?" + re.escape(unit) + r"\.", "", name) for name in names]
        text = ", ".join(local[:limit])
        return text + (f" and {len(local) - limit} more" if len(local) > limit else "")

    def microwatts(value):
        return f"{value * 1e6:.1f}"

    lines = []
    for row in rows:
        clock = row["clock"] + (" (gated)" if row["gated"] else "")
        lines.append((f"``{row['unit']}``", short(row["registers"], row["unit"]), clock, f"{row['flops']:,}",
                      f"{row['duty']:.3f}", microwatts(row["saving"]), microwatts(row["cost"]),
                      "yes" if row["gate"] else ""))
    every = rst_table(("Unit", "Registers", "Clock", "Flops", "Duty", "Saving (uW)", "Cost (uW)", "Gate"), lines,
                      ("Total", "", "", f"{total_flops:,}", "", microwatts(sum(row["saving"] for row in rows)),
                       "", f"{len(chosen)}"), {3, 4, 5, 6})

    places = []
    for row in chosen:
        enable = re.sub(r"\bu_core\." + re.escape(row["unit"]) + r"\.", "", row["enable"] or "")
        places.append((f"``{row['unit']}``", short(row["registers"], row["unit"], 4), ", ".join(row["sources"]),
                       f"``{enable}``" if enable else "see the block", f"{row['flops']:,}",
                       f"{row['duty']:.3f}", microwatts(row["saving"] - row["cost"])))
    to_gate = rst_table(("Unit", "Registers", "Block (file:line)", "Enable", "Flops", "Duty", "Net (uW)"), places,
                        ("Total", "", "", "", f"{chosen_flops:,}", "", microwatts(chosen_net)), {4, 5, 6})

    units = defaultdict(lambda: [0, 0, 0, 0, 0.0])
    for row in rows:
        entry = units[row["unit"]]
        entry[0] += row["flops"]
        entry[1] += 1
        if row["gate"]:
            entry[2] += 1
            entry[3] += row["flops"]
            entry[4] += row["saving"] - row["cost"]
    lines = [(f"``{unit}``", f"{flops:,}", f"{count:,}", f"{gates:,}", f"{gated:,}", f"{net * 1e3:.3f}")
             for unit, (flops, count, gates, gated, net) in sorted(units.items(), key=lambda item: -item[1][4])]
    by_unit = rst_table(("Unit", "Flops", "Groups", "Gates", "Flops gated", "Net saving (mW)"), lines,
                        ("Total", f"{total_flops:,}", f"{len(rows):,}", f"{len(chosen):,}", f"{chosen_flops:,}",
                         f"{chosen_net * 1e3:.3f}"), {1, 2, 3, 4, 5})

    energies = ", ".join(f"{cell} {energy * 1e15:.1f} fJ ({clock_power.idle_counts[cell]:,} idle flops)"
                         for cell, energy in sorted(clock_power.energy.items()))
    notes = [f"{len(rows)} groups and {total_flops:,} flops; {len(synth):,} flops in {args.synth}, every "
             f"register of which is in a group.",
             f"{len(chosen)} groups to gate hold {chosen_flops:,} flops ({100 * chosen_flops / total_flops:.1f}% "
             f"of all), and save an estimated {chosen_net * 1e3:.3f} mW net of the gates' cost.",
             f"Clock energy of an idle flop, per cycle, from {args.power_run}: {energies}."]
    notes.append("The duty is the share of the run in which the enable net is active. In the zero-delay "
                 "simulation an enable changes only just after its clock's edge, so this is the share of cycles.")
    notes.append("An enable marked (as written) is the union of the if conditions over the register's assignments "
                 "in its block, read from the RTL text. It leaves out the exclusion of an earlier branch and keeps "
                 "loop indices as written, so it is wider than the true load condition. The duty always comes from "
                 "the netlist's enable.")
    notes.append(f"A gate costs its clock pin's energy every cycle ({gate.clock_energy * 1e15:.1f} fJ) and its "
                 f"output's in enabled cycles, from the typical Liberty at {args.clock_slew} ns slew and the flops' "
                 f"clock pins as load, one sink's share of its clock's tree in the power run "
                 f"({clock_power.tree_share(115e6) * 1e6:.2f} uW at 115 MHz), and a {ENABLE_CELL} with the gate's "
                 f"enable pin at the enable's toggle rate.")
    notes.append(f"No flop changes more often than its group's duty allows, by the output toggles of "
                 f"{compared:,} flops of the same names in the power run.")
    if unused:
        notes.append(f"Left out as removed by synthesis: {', '.join(sorted(unused))} "
                     f"({sum(design_counts[name] for name in unused)} flops).")
    if widths:
        notes.append(f"{len(widths)} registers are {trimmed} bits wider in the front end than in synthesis, "
                     f"which trimmed constant bits; the groups count the front end's bits.")
    comment = f".. made by scripts/enable_duty.py{' (' + args.command + ')' if args.command else ''}"
    text = (f"{comment}\n\nBy unit\n\n{by_unit}\n\nGroups to gate\n\n{to_gate}\n\nEvery group\n\n{every}\n\n" + "\n".join(notes) + "\n")
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
