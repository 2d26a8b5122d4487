#!/usr/bin/env python3
"""Describe the TAP, the memory test and the scan test of pamlico_tx, checked on the netlist."""

import argparse
import json
import math
import random
import re
import sys
import textwrap
from collections import Counter

import scan_chains
from scan_chains import ChainError, Library, Netlist, Tracer, family

TAP = "u_core.u_jtag_tap"
MBIST = "u_core.u_mbist"
CORE = "u_core"
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}
TAP_PINS = ("jtag_tck", "jtag_tms", "jtag_tdi", "jtag_trst_n", "jtag_tdo")

# Memory-test wait: the march plus this share, which covers the sequence's
# own cycles and the synchronizers on both sides
BIST_MARGIN = 0.05

# TCK cycles with TMS high that bring the controller to Test-Logic-Reset from any state
TMS_RESET_CYCLES = 5

# IEEE 1149.1 controller: the next state for TMS 0 and for TMS 1
CONTROLLER = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR"),
    "Select-DR": ("Capture-DR", "Select-IR"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR"),
    "Select-IR": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR"),
}

# TMS from Test-Logic-Reset through every state and back to Run-Test/Idle
STATE_WALK = [0, 1, 0, 0, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1, 1, 1, 1, 0]


class DocError(Exception):
    pass


# IDCODE and VERSION of the signed-off releases; a later release is read from
# its RTL and must differ from all of them
RELEASED_IDS = {"1.0": (0x15054001, 0x0001), "1.1": (0x15054001, 0x0001)}


def read_version_rtl(path):
    with open(path) as handle:
        text = handle.read()
    return verilog_number(need(r"ADDR_VERSION\s*:\s*read_data\s*=\s*([^;]+);", text, "VERSION").group(1))[0]


def release_rows(release, idcode, version):
    """Rows of IDCODE and VERSION for every release up to this one."""
    if release in RELEASED_IDS:
        if RELEASED_IDS[release] != (idcode, version):
            raise DocError(f"the RTL reads IDCODE {idcode:#010x} and VERSION {version:#06x}, "
                           f"not those of release {release}")
        names = sorted(name for name in RELEASED_IDS if float(name) <= float(release))
        ids = dict(RELEASED_IDS)
    else:
        for name, (old_idcode, old_version) in RELEASED_IDS.items():
            if old_idcode == idcode or old_version == version:
                raise DocError(f"release {release} reads the IDCODE or VERSION of release {name}")
        names = sorted(RELEASED_IDS) + [release]
        ids = dict(RELEASED_IDS, **{release: (idcode, version)})
    return [[name, f"0x{ids[name][0]:08X}", f"0x{ids[name][0] >> 28:X}", f"0x{ids[name][1]:04X}"]
            for name in names]


def need(pattern, text, what, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise DocError(f"no {what} in the RTL")
    return match


def verilog_number(text):
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text.strip())
    if not match:
        raise DocError(f"{text} is not a sized number")
    return int(match.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(2)]), int(match.group(1))


def declared_width(name, text):
    match = need(rf"logic\s+\[(\d+):(\d+)\]\s+{name}\s*;", text, f"declaration of {name}")
    return int(match.group(1)) - int(match.group(2)) + 1


# RTL

def read_tap_rtl(path):
    with open(path) as handle:
        text = handle.read()
    codes = {}
    for name, value in re.findall(r"localparam\s+logic\s+\[\d+:\d+\]\s+IR_(\w+)\s*=\s*([^;]+);", text):
        codes[name] = verilog_number(value)[0]
    if not codes:
        raise DocError("no instruction codes in the RTL")
    idcode, idcode_width = verilog_number(need(r"localparam\s+logic\s+\[\d+:\d+\]\s+IDCODE\s*=\s*([^;]+);",
                                               text, "IDCODE").group(1))
    ir_width = declared_width("ir_shift", text)
    dr_width = declared_width("dr_shift", text)
    status_width = declared_width("status_held", text)
    reset_instruction = need(r"TEST_LOGIC_RESET:\s*instruction\s*<=\s*IR_(\w+)", text, "reset instruction").group(1)
    capture_ir = verilog_number(need(r"CAPTURE_IR:\s*ir_shift\s*<=\s*([^;]+);", text, "Capture-IR value").group(1))[0]

    # the bit at which each instruction's register takes TDI gives its length
    entry = {}
    default_entry = None
    for bit, condition, when_true, when_false in re.findall(
            r"assign\s+dr_in_(\d+)\s*=\s*([^?;]+)\?\s*([^:;]+):\s*([^;]+);", text):
        named = re.findall(r"instruction\s*==\s*IR_(\w+)", condition)
        if when_true.strip() == "tdi":
            for name in named:
                entry[name] = int(bit)
        elif when_false.strip() == "tdi":
            default_entry = int(bit)
            others = set(named)
    if default_entry is None:
        raise DocError("no data register takes TDI for the other instructions")
    lengths = {}
    for name in codes:
        if name in entry:
            lengths[name] = entry[name] + 1
        elif name not in others:
            lengths[name] = default_entry + 1
        else:
            raise DocError(f"IR_{name} has no data register input")

    # capture values of each instruction's register
    case = need(r"case\s*\(instruction\)(.*?)endcase", text, "capture case", re.S).group(1)
    captures = {}
    for name, value in re.findall(r"IR_(\w+)\s*:\s*dr_capture\s*=\s*([^;]+);", case):
        value = value.strip()
        if value == "IDCODE":
            captures[name] = ("idcode", idcode)
        elif "status_held" in value:
            captures[name] = ("status", None)
        else:
            captures[name] = ("constant", verilog_number(value)[0])
    default_capture = verilog_number(need(r"default\s*:\s*dr_capture\s*=\s*([^;]+);", case,
                                          "default capture").group(1))[0]
    for name in codes:
        captures.setdefault(name, ("constant", default_capture))

    start = need(r"bist_start_toggle\s*<=\s*\w*state\s*==\s*UPDATE_DR\s*&&\s*instruction\s*==\s*IR_(\w+)\s*&&\s*"
                 r"dr_shift\[(\d+)\]", text, "start request")

    # an output that is high in Test-Logic-Reset, where the TAP has one
    reset_output = re.search(r"(\w+)\s*<=\s*state_next\s*==\s*TEST_LOGIC_RESET\s*;", text)
    if reset_output and not re.search(rf"output\s+logic\s+{reset_output.group(1)}\b", text):
        reset_output = None
    return {
        "codes": codes,
        "ir_width": ir_width,
        "dr_width": dr_width,
        "status_width": status_width,
        "idcode": idcode,
        "idcode_width": idcode_width,
        "reset_instruction": reset_instruction,
        "capture_ir": capture_ir,
        "lengths": lengths,
        "default_length": default_entry + 1,
        "captures": captures,
        "default_capture": default_capture,
        "start_instruction": start.group(1),
        "start_bit": int(start.group(2)),
        "reset_output": reset_output.group(1) if reset_output else None,
    }


def read_bist_rtl(mbist_path, core_path):
    with open(mbist_path) as handle:
        text = handle.read()
    with open(core_path) as handle:
        core = handle.read()

    # status bits, highest first
    fields = need(r"assign\s+bist_status\s*=\s*\{([^}]*)\};", text, "status concatenation").group(1)
    bits = []
    for field in reversed([field.strip() for field in fields.split(",")]):
        if re.fullmatch(r"\d+'[bdh][0-9a-fA-F_]+", field):
            value, width = verilog_number(field)
            bits += [("constant", value >> bit & 1) for bit in range(width)]
            continue
        match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", field)
        if not match:
            raise DocError(f"status field {field} is not a signal")
        name = match.group(1)
        if match.group(2) is None:
            low, high = 0, declared_width(name, text) - 1 if re.search(rf"logic\s+\[\d+:\d+\]\s+{name}\s*;", text) else 0
        else:
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
        bits += [("signal", f"{name}[{bit}]" if match.group(2) is not None or high > 0 else name)
                 for bit in range(low, high + 1)]

    # each collar's fail flag and memory enable
    fail_to_enable = {}
    for instance in re.finditer(r"mbist_collar\s+#\(.*?\)\s*(\w+)\s*\((.*?)\);", text, re.S):
        body = instance.group(2)
        fail = need(r"\.fail\s*\(\s*(\w+)\[(\w+)\]\s*\)", body, "collar fail connection")
        enable = need(r"\.a_enable\s*\(\s*(\w+)\[(\w+)\]\s*\)", body, "collar enable connection")
        if fail.group(2) != enable.group(2):
            raise DocError(f"collar {instance.group(1)} indexes its fail flag and enable differently")
        index = fail.group(2)
        if index.isdigit():
            values = [int(index)]
        else:
            loops = re.findall(rf"for\s*\(\s*genvar\s+{index}\s*=\s*(\d+)\s*;\s*{index}\s*<\s*(\d+)\s*;",
                               text[:instance.start()])
            if not loops:
                raise DocError(f"no loop over {index} around collar {instance.group(1)}")
            values = range(int(loops[-1][0]), int(loops[-1][1]))
        for value in values:
            fail_to_enable[f"{fail.group(1)}[{value}]"] = f"{enable.group(1)}[{value}]"

    # the macro wrapper that each enable reaches in the core
    enable_to_instance = {}
    for cell, instance, body in re.findall(r"(sram_\w+)\s+(\w+)\s*\((.*?)\);", core, re.S):
        for port, signal in re.findall(r"\.(bist_a_enable|bist_mem_enable)\s*\(\s*([\w\[\]]+)\s*\)", body):
            enable_to_instance[signal] = (instance, cell)

    status = []
    for bit, (kind, value) in enumerate(bits):
        if kind == "constant":
            status.append({"bit": bit, "field": "zero", "value": value})
        elif value in fail_to_enable:
            instance, wrapper = enable_to_instance.get(fail_to_enable[value], (None, None))
            if instance is None:
                raise DocError(f"{fail_to_enable[value]} reaches no memory in the core")
            status.append({"bit": bit, "field": "fail", "signal": value, "wrapper": instance, "wrapper_cell": wrapper})
        else:
            status.append({"bit": bit, "field": value})

    # march length: operations per address from the comment, addresses and ports from the counters
    march = need(r"March C-:\s*([^\n]+)", text, "March C- description").group(1)
    operations = sum(len(re.findall(r"\b[rw][01]\b", element)) for element in march.split(","))
    addresses = 2 ** declared_width("address", text) if re.search(r"logic\s+\[\d+:\d+\]\s+address\s*;", text) else None
    if not addresses or not operations:
        raise DocError("march length not found")
    ports = 2 if re.search(r"logic\s+port\s*;", text) else 1
    return {"status": status, "march": march.strip(), "operations": operations, "addresses": addresses,
            "ports": ports, "march_cycles": ports * addresses * operations}


def read_start_rule(tap, mbist_path, core_path):
    """Whether the memory test takes a start only after a TAP reset since rst_n."""
    if tap["reset_output"] is None:
        return None
    with open(mbist_path) as handle:
        text = handle.read()
    with open(core_path) as handle:
        core = handle.read()

    # the TAP's output to a port of the memory test
    net = need(rf"\.{tap['reset_output']}\s*\(\s*(\w+)\s*\)", core,
               f"connection of the TAP's {tap['reset_output']}").group(1)
    connections = need(r"\bmbist\s+\w+\s*\((.*?)\);", core, "memory test in the core", re.S).group(1)
    port = need(rf"\.(\w+)\s*\(\s*{net}\s*\)", connections, f"memory-test port on {net}").group(1)

    # its synchronizer, the flop that it sets and the start that the flop gates
    syncs = {}
    for instance, body in re.findall(r"sync_2ff\s+(\w+)\s*\((.*?)\);", text, re.S):
        source = re.search(r"\.d\s*\(\s*(\w+)\s*\)", body)
        output = re.search(r"\.q\s*\(\s*(\w+)\s*\)", body)
        if source and output:
            syncs[source.group(1)] = (instance, output.group(1))
    if port not in syncs:
        raise DocError(f"no synchronizer on the memory test's {port}")
    instance, synced = syncs[port]
    armed = need(rf"else\s+if\s*\(\s*{synced}\s*(?:&&\s*!\s*(\w+)\s*)?\)\s*begin\s*(\w+)\s*<=\s*1'b1",
                 text, f"flop set by {synced}")
    start = need(r"assign\s+start\s*=\s*([^;]+);", text, "start condition").group(1)
    if not re.search(rf"\b{armed.group(2)}\b", start):
        raise DocError(f"the start does not wait for {armed.group(2)}")
    request = syncs.get("start_toggle", (None, None))[1]
    return {"sync": instance, "pending": armed.group(1) is not None and armed.group(1) == request}


def read_periods(clocks_path):
    """Functional period of each clock pin."""
    with open(clocks_path) as handle:
        text = handle.read()
    variables = {name: float(value) for name, value in
                 re.findall(r"set\s+(\w+)\s+\[expr\s+\{\$scan_mode\s*\?\s*[\d.]+\s*:\s*([\d.]+)\s*\}\]", text)}
    periods = {}
    for period, port in re.findall(r"create_clock\s+-name\s+\w+\s+-period\s+(\S+)\s+\[get_ports\s+(\w+)\]", text):
        periods[port] = variables[period[1:]] if period.startswith("$") else float(period)
    return periods


# netlist

class Evaluator:
    """Two-state model of the TAP's flops, stepped edge by edge."""

    def __init__(self, netlist, library, prefix):
        self.netlist = netlist
        self.library = library
        tracer = Tracer(netlist, library, FUNCTIONAL)
        self.flops = sorted(name for name, cell in netlist.cells.items()
                            if name.startswith(prefix + ".") and cell in library.clocked_on)
        if not self.flops:
            raise DocError(f"no flops under {prefix} in the netlist")
        self.falling = {}
        for flop in self.flops:
            clock, active_low = tracer.clock(flop)
            if clock != "jtag_tck":
                raise DocError(f"{flop} runs on {clock}, not on jtag_tck")
            self.falling[flop] = active_low
        self.state = {flop: 0 for flop in self.flops}
        self.external = {}
        self.inputs = {pin: 0 for pin in TAP_PINS if pin != "jtag_tdo"}
        self.inputs.update(FUNCTIONAL)
        self.cache = {}
        self.functions = {}

    def compile(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.library.functions.get(cell, {}).get(pin)
            if text is None:
                raise DocError(f"{cell} has no function on {pin}")
            expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", text)
            expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
            self.functions[key] = eval(f"lambda v: int(bool({expression}))")
        return self.functions[key]

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            result = int(constant.group(1))
        elif net in self.netlist.inputs:
            if net not in self.inputs:
                raise DocError(f"the TAP depends on the pin {net}")
            result = self.inputs[net]
        elif net not in self.netlist.driver:
            raise DocError(f"net {net} in the TAP has no driver")
        else:
            instance, pin = self.netlist.driver[net]
            cell = self.netlist.cells[instance]
            if cell in self.library.clocked_on:
                result = self.state[instance] if instance in self.state else self.external.get(instance, 0)
                if pin != "Q":
                    result ^= 1
            else:
                function = self.compile(cell, pin)
                names = re.findall(r"[A-Za-z_]\w*", self.library.functions[cell][pin])
                result = function({name: self.value(self.netlist.pin(instance, name)) for name in names})
        self.cache[net] = result
        return result

    def settle(self):
        self.cache = {}
        for flop in self.flops:
            reset = self.netlist.pins[flop].get("RESET_B")
            if reset is not None and not self.value(reset):
                self.state[flop] = 0
                self.cache = {}

    def edge(self, falling):
        self.cache = {}
        updates = {flop: self.value(self.netlist.pin(flop, "D")) for flop in self.flops
                   if self.falling[flop] == falling}
        self.state.update(updates)
        self.settle()

    def pin(self, name):
        self.cache = {}
        return self.value(name)

    def reset(self):
        self.inputs["jtag_trst_n"] = 0
        self.settle()
        self.inputs["jtag_trst_n"] = 1
        self.settle()

    def run(self, steps):
        """Apply tester rows: TMS and TDI, the falling edge, the TDO strobe, the rising edge."""
        out = []
        for step in steps:
            self.inputs["jtag_tms"] = step["tms"]
            self.inputs["jtag_tdi"] = step["tdi"]
            self.edge(True)
            out.append(self.pin("jtag_tdo"))
            self.edge(False)
        return out


def registers(flops, prefix):
    counts = Counter()
    for flop in flops:
        name = flop[len(prefix) + 1:]
        counts[re.split(r"[\[$]", name)[0]] += 1
    return counts


def source_flop(netlist, net):
    """The flop or constant behind a net through buffers and pairs of inverters."""
    inverted = 0
    for _ in range(1000):
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return f"constant {int(constant.group(1)) ^ inverted}"
        if net not in netlist.driver:
            return None
        instance, _ = netlist.driver[net]
        cell = netlist.cells[instance]
        kind = family(cell)
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = netlist.pin(instance, "A")
        elif kind == "tie":
            return f"constant {int(cell.endswith('hi')) ^ inverted}"
        elif kind in ("flop", "scan_flop") and not inverted:
            return instance
        else:
            return None
    return None


def cone_flops(netlist, net, depth=12):
    """Flops within a few cells in front of a net."""
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for item in frontier:
            if item not in netlist.driver:
                continue
            instance, _ = netlist.driver[item]
            kind = family(netlist.cells[instance])
            if kind in ("flop", "scan_flop"):
                found.add(instance)
                continue
            following += [driven for pin, driven in netlist.pins[instance].items()
                          if (instance, pin) in netlist.loads.get(driven, [])]
        frontier = following
    return found


def collar_of(name):
    return name.rsplit(".", 1)[0].replace(".g_port_b", "")


def macro_collars(netlist):
    """Each macro with the collar whose access flop drives its BIST enable."""
    macros = {}
    for instance, cell in netlist.cells.items():
        if not cell.startswith("RM_IHPSG13_"):
            continue
        collars = set()
        for pin in ("A_BIST_MEN", "B_BIST_MEN"):
            if pin in netlist.pins[instance]:
                collars |= {collar_of(flop) for flop in cone_flops(netlist, netlist.pin(instance, pin))
                            if re.search(r"\.[ab]_access\b", flop)}
        if len(collars) != 1:
            raise DocError(f"macro {instance} has {len(collars)} collars driving its BIST enables")
        macros[collars.pop()] = (instance, cell)
    return macros


# tester rows

def row(tms, tdi=0, expect=None, part="move"):
    return {"tms": tms, "tdi": tdi, "expect": expect, "part": part}


def ir_scan(code, width, capture):
    steps = [row(1), row(1), row(0), row(0)]
    for bit in range(width):
        steps.append(row(int(bit == width - 1), code >> bit & 1, capture >> bit & 1, "shift"))
    return steps + [row(1, part="leave"), row(0, part="leave")]


def dr_scan(data, width, expect=None):
    steps = [row(1), row(0), row(0)]
    for bit in range(width):
        steps.append(row(int(bit == width - 1), data >> bit & 1, None if expect is None else expect >> bit & 1,
                         "shift"))
    return steps + [row(1, part="leave"), row(0, part="leave")]


def scan_length(model, steps_before, width_guess, shift_ir):
    """Register length, measured by shifting a random stream through it."""
    stream = [random.getrandbits(1) for _ in range(width_guess + 24)]
    steps = [row(1), row(1), row(0), row(0)] if shift_ir else [row(1), row(0), row(0)]
    model.run(steps_before + steps)
    out = model.run([row(0, bit) for bit in stream[:-1]] + [row(1, stream[-1])])
    model.run([row(1), row(0)])
    for length in range(1, width_guess + 16):
        if out[length:] == stream[:len(stream) - length]:
            capture = sum(bit << index for index, bit in enumerate(out[:length]))
            return length, capture
    raise DocError("no register length fits the bits shifted out")


def check_netlist(netlist, library, tap, bist):
    """Measure the TAP of the netlist and compare it with the RTL."""
    faults = []
    model = Evaluator(netlist, library, TAP)
    counts = registers(model.flops, TAP)
    for name, width in (("ir_shift", tap["ir_width"]), ("instruction", tap["ir_width"]),
                        ("dr_shift", tap["dr_width"]), ("status_held", tap["status_width"])):
        if counts[name] != width:
            faults.append(f"{name} has {counts[name]} flops in the netlist, {width} in the RTL")

    # status bits: the flop in front of each synchronizer
    status_sources = {}
    for bit in range(tap["status_width"]):
        stage = [flop for flop in model.flops if flop.startswith(f"{TAP}.g_status_sync[{bit}].u_sync.stage1")]
        if len(stage) != 1:
            raise DocError(f"status bit {bit} has no synchronizer in the netlist")
        status_sources[bit] = source_flop(netlist, netlist.pin(stage[0], "D"))
    macros = macro_collars(netlist)
    status = []
    for entry in bist["status"]:
        source = status_sources.get(entry["bit"])
        found = dict(entry)
        if entry["field"] == "zero":
            if source != f"constant {entry['value']}":
                faults.append(f"status bit {entry['bit']} comes from {source}, not constant {entry['value']}")
        elif entry["field"] == "fail":
            collar = collar_of(source) if source else None
            macro, cell = macros.get(collar, (None, None))
            if macro is None or not macro.startswith(f"{CORE}.{entry['wrapper']}."):
                faults.append(f"status bit {entry['bit']} is the fail flag of {entry['wrapper']} in the RTL, "
                              f"but comes from {source} ({macro}) in the netlist")
            found.update({"macro": macro, "cell": cell, "collar": collar, "flop": source})
        elif source is None or not source.startswith(f"{MBIST}.{entry['field']}$"):
            faults.append(f"status bit {entry['bit']} is {entry['field']} in the RTL but comes from {source}")
        status.append(found)
    if len(status) != tap["status_width"]:
        faults.append(f"{len(status)} status bits in the memory test, {tap['status_width']} in the TAP")

    # reset instruction and IDCODE
    model.reset()
    model.run([row(0)])
    width = tap["idcode_width"]
    length, capture = scan_length(model, [], width, shift_ir=False)
    if (length, capture) != (tap["lengths"][tap["reset_instruction"]], tap["idcode"]):
        faults.append(f"after reset the data register has {length} bits and captures {capture:#x}, "
                      f"the RTL has IR_{tap['reset_instruction']} with {tap['idcode']:#x}")

    # instruction register
    length, capture = scan_length(model, [], tap["ir_width"], shift_ir=True)
    if (length, capture & (1 << tap["ir_width"]) - 1) != (tap["ir_width"], tap["capture_ir"]):
        faults.append(f"the instruction register has {length} bits and captures {capture:#x}, "
                      f"the RTL {tap['ir_width']} and {tap['capture_ir']:#x}")

    # every code
    names = {code: name for name, code in tap["codes"].items()}
    for code in range(1 << tap["ir_width"]):
        name = names.get(code)
        expected_length = tap["lengths"][name] if name else tap["default_length"]
        kind, value = tap["captures"][name] if name else ("constant", tap["default_capture"])
        expected_capture = 0 if kind == "status" else value
        load = ir_scan(code, tap["ir_width"], tap["capture_ir"])
        length, capture = scan_length(model, load, tap["dr_width"], shift_ir=False)
        if (length, capture) != (expected_length, expected_capture):
            faults.append(f"code {code:0{tap['ir_width']}b}: {length} bits capturing {capture:#x} in the netlist, "
                          f"{expected_length} bits capturing {expected_capture:#x} in the RTL")

    # status bits through the synchronizers into the status register
    status_code = tap["codes"]["BIST_STATUS"]
    for bit in range(tap["status_width"]):
        source = status_sources[bit]
        model.external = {flop: 0 for flop in status_sources.values() if flop and not flop.startswith("constant")}
        if source and not source.startswith("constant"):
            model.external[source] = 1
        expected = 1 << bit if source and not source.startswith("constant") else 0
        model.run([row(0)] * 4)
        load = ir_scan(status_code, tap["ir_width"], tap["capture_ir"])
        length, capture = scan_length(model, load, tap["dr_width"], shift_ir=False)
        if capture != expected:
            faults.append(f"status bit {bit} set in the memory test reads {capture:#06x} through the TAP")
    model.external = {}
    model.run([row(0)] * 4)

    # start request: one TCK pulse after Update-DR, only for a 1 in the start bit
    starts = [flop for flop in model.flops if flop.startswith(f"{TAP}.bist_start_toggle")]
    if len(starts) != 1:
        raise DocError("no start flop in the TAP")
    start_loads = {instance for instance, _ in netlist.loads.get(netlist.pin(starts[0], "Q"), [])}
    start_sync = [flop for flop in netlist.cells if flop.startswith(f"{MBIST}.u_sync_start.stage1")]
    if not start_sync or source_flop(netlist, netlist.pin(start_sync[0], "D")) != starts[0]:
        faults.append(f"the start flop does not reach the memory test's synchronizer ({sorted(start_loads)[:3]})")
    ctrl = tap["codes"][tap["start_instruction"]]
    for data in (1 << tap["start_bit"], 0):
        model.run(ir_scan(ctrl, tap["ir_width"], tap["capture_ir"]) + dr_scan(data, tap["lengths"][tap["start_instruction"]]))
        pulse = model.state[starts[0]]
        model.run([row(0)])
        after = model.state[starts[0]]
        if (pulse, after) != (int(bool(data)), 0):
            faults.append(f"a start request of {data} gives {pulse} then {after} on the start flop")

    # the TAP reset as the memory test's synchronizer receives it, in every state
    if tap["rule"]:
        stage = [flop for flop in netlist.cells if flop.startswith(f"{MBIST}.{tap['rule']['sync']}.stage1")]
        if len(stage) != 1:
            raise DocError(f"no synchronizer {tap['rule']['sync']} in the netlist")
        net = netlist.pin(stage[0], "D")
        model.reset()
        state = "Test-Logic-Reset"
        seen = [(state, model.pin(net))]
        for tms in STATE_WALK:
            model.run([row(tms)])
            state = CONTROLLER[state][tms]
            seen.append((state, model.pin(net)))
        wrong = sorted({state for state, value in seen if value != (state == "Test-Logic-Reset")})
        if wrong or len({state for state, _ in seen}) != len(CONTROLLER):
            faults.append(f"the TAP reset reaches the memory test wrongly in {', '.join(wrong) or 'no state'}, "
                          f"over {len({state for state, _ in seen})} states")

    return faults, status, model, counts


def bist_sequence(tap, wait):
    idcode = tap["codes"]["IDCODE"]
    ctrl = tap["codes"][tap["start_instruction"]]
    status = tap["codes"]["BIST_STATUS"]
    width = tap["ir_width"]
    phases = [
        ("Reset to Run-Test/Idle", [row(1)] * TMS_RESET_CYCLES + [row(0)]),
        ("Read IDCODE", dr_scan(0, tap["lengths"]["IDCODE"], tap["idcode"])),
        ("Load BIST_CTRL", ir_scan(ctrl, width, tap["capture_ir"])),
        ("Start the memory test", dr_scan(1 << tap["start_bit"], tap["lengths"][tap["start_instruction"]], 0)),
        ("Wait in Run-Test/Idle", [row(0)] * wait),
        ("Load BIST_STATUS", ir_scan(status, width, tap["capture_ir"])),
        ("Read the status", None),
    ]
    if idcode != tap["codes"][tap["reset_instruction"]]:
        raise DocError("the sequence reads IDCODE straight after reset, which needs IDCODE as reset instruction")
    return phases


def bit_string(steps, key):
    """Bits of one step in time order: the moves, then the shift by bytes, then the moves out."""
    symbols = ["x" if step[key] is None else str(step[key]) for step in steps]
    if len(symbols) > 12 and len(set(symbols)) == 1:
        return f"{symbols[0]} in all {len(symbols):,} cycles"
    groups = []
    for index, step in enumerate(steps):
        if index == 0 or step["part"] != steps[index - 1]["part"] or (step["part"] == "shift" and len(groups[-1]) == 8):
            groups.append("")
        groups[-1] += symbols[index]
    return " ".join(groups)


def paragraph(*sentences):
    return textwrap.wrap(" ".join(sentences), 78, break_on_hyphens=False) + [""]


def write_vectors(path, steps, timing, periods, source):
    lines = [
        f"// Generated by scripts/test_doc.py from {source}; do not edit.",
        "",
        f"localparam int STEPS = {len(steps)};",
        f"localparam real TCK_PERIOD = {timing['period_ns']};",
        f"localparam real INPUT_TIME = {timing['input_ns']};",
        f"localparam real FALL_TIME = {timing['fall_ns']};",
        f"localparam real STROBE_TIME = {timing['strobe_ns']};",
        f"localparam real CORE_PERIOD = {periods['clk_core']};",
        f"localparam real SAMPLE_PERIOD = {periods['clk_sample']};",
        "",
        "// TMS, TDI, whether TDO is strobed, expected TDO",
        "localparam logic [3:0] STEP [STEPS] = '{",
    ]
    codes = []
    for step in steps:
        strobe = step["expect"] is not None
        codes.append(f"4'b{step['tms']}{step['tdi']}{int(strobe)}{step['expect'] if strobe else 0}")
    for index in range(0, len(codes), 8):
        lines.append("  " + ", ".join(codes[index:index + 8]) + ("," if index + 8 < len(codes) else ""))
    lines.append("};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, cells in enumerate([header] + rows):
        for position, cell in enumerate(cells):
            lines.append(f"   {'* -' if position == 0 else '  -'} {cell}")
    return lines + [""]


def microseconds(cycles, period):
    return f"{cycles * period / 1000:,.2f} us"


def write_doc(path, command, netlist_path, tap, bist, status, counts, chains, phases, periods,
              release_table):
    tester = chains["tester"]
    tck = periods["jtag_tck"]
    width = tap["ir_width"]
    names = {code: name for name, code in tap["codes"].items()}
    unnamed = [code for code in range(1 << width) if code not in names]
    bypass = max(unnamed)
    idcode = tap["idcode"]
    start_name = tap["start_instruction"]
    fail_bits = [entry for entry in status if entry["field"] == "fail"]
    done_bit = next(entry["bit"] for entry in status if entry["field"] == "done")
    running_bit = next(entry["bit"] for entry in status if entry["field"] == "bist_active")
    zero_bits = [entry["bit"] for entry in status if entry["field"] == "zero"]
    expected_status = 1 << done_bit
    total = sum(len(steps) for _, steps in phases)
    wait = len(phases[4][1])
    shift = tester["shift_cycles"]
    flush = tester["flush"]["cycles"]
    chain_list = chains["chains"]
    lockups = [latch for chain in chain_list for latch in chain["lockup_latches"]]
    flops = [element for chain in chain_list for element in chain["elements"] if element["kind"] == "flop"]
    resets = Counter(flop["reset"] for flop in flops)

    lines = [
        f".. Generated by {command}; do not edit.",
        "",
        "Pamlico-TX test",
        "===============",
        "",
    ]
    lines += paragraph(
        f"The die is tested in two ways. The {len(fail_bits)} SRAM macros are tested at speed by the",
        "memory BIST, which is started and read through the IEEE 1149.1 test access",
        f"port (TAP), and the logic is tested by full scan through "
        f"{scan_chains.NUMBERS.get(len(chain_list), len(chain_list))} chains on the",
        "MAC and DAC pads. This page gives what a tester needs for both. It is read",
        "from the RTL of the TAP and the memory test and from the traced scan chains,",
        f"and checked against the netlist ``{netlist_path}``, whose TAP was stepped",
        "through every instruction code and status bit by the script that writes",
        "this page.",
    )

    # TAP
    lines += ["Test access port", "----------------", ""]
    lines += paragraph(
        f"The instruction register has {width} bits. It captures 0b{tap['capture_ir']:0{width}b} in",
        f"Capture-IR, and Test-Logic-Reset loads IR_{tap['reset_instruction']}, so the identification code",
        "can be read straight after a reset. Every scan is shifted LSB first. TMS and",
        "TDI are sampled on the rising edge of jtag_tck, and jtag_tdo changes on the",
        "falling edge and is low outside Shift-IR and Shift-DR. jtag_trst_n resets",
        "the TAP at once. The TAP's own",
        f"{sum(counts.values())} flops are off the scan chains, so it works in scan mode too.",
    )
    rows = []
    for code in sorted(names):
        name = names[code]
        note = " (after reset)" if name == tap["reset_instruction"] else ""
        rows.append([name, f"0b{code:0{width}b}{note}", f"{tap['lengths'][name]}"])
    rows.append(["BYPASS", f"0b{bypass:0{width}b} and the {len(unnamed) - 1} other codes", str(tap["default_length"])])
    lines += rst_table(["Instruction", "Code", "Data register bits"], rows)

    lines += ["Data registers", "~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"All data registers are parts of one {tap['dr_width']}-bit shift register, which a TAP",
        "reset clears. A register shorter than that takes TDI at its own top bit.",
        "The capture value is loaded in Capture-DR.",
    )
    rows = []
    for code in sorted(names):
        name = names[code]
        kind, value = tap["captures"][name]
        if kind == "idcode":
            capture = f"0x{value:0{tap['idcode_width'] // 4}X}"
        elif kind == "status":
            capture = "the BIST status, below"
        else:
            capture = f"{value}"
        if name == start_name:
            update = f"a 1 in bit {tap['start_bit']} starts the memory test"
        else:
            update = "none"
        rows.append([name, str(tap["lengths"][name]), capture, "0", update])
    rows.append(["BYPASS", str(tap["default_length"]), str(tap["default_capture"]), "0", "none"])
    lines += rst_table(["Register", "Bits", "Capture value", "Reset value", "Update-DR"], rows)

    version = idcode >> 28
    part = idcode >> 12 & 0xFFFF
    maker = idcode >> 1 & 0x7FF
    if idcode & 1 != 1:
        raise DocError("IDCODE bit 0 is not 1")
    lines += paragraph(f"IDCODE reads 0x{idcode:08X}, with these fields:")
    lines += rst_table(["Bits", "Field", "Value"], [
        ["31:28", "version", f"0x{version:X}"],
        ["27:12", "part number", f"0x{part:04X}"],
        ["11:1", "manufacturer", f"0x{maker:03X}"],
        ["0", "fixed", "1"],
    ])
    if maker == 0:
        lines += paragraph("The manufacturer field 0x000 is not a JEDEC code, so a tester should",
                           "identify the die by its part number and version.")
    if release_table:
        lines += paragraph("Each release reads its own IDCODE and SPI register VERSION (address",
                           "0x0001), except releases 1.0 and 1.1, which read the same values. A die",
                           "that reads version field 0x1 may be either, so the tester follows the",
                           "release 1.1 start rule for the memory test on it.")
        lines += rst_table(["Release", "IDCODE", "Version field", "VERSION"], release_table)

    lines += ["BIST status", "~~~~~~~~~~~", ""]
    lines += paragraph(
        f"BIST_STATUS captures the {tap['status_width']}-bit status of the memory test, which the SPI",
        "register BIST_STATUS also shows. The status crosses into the TCK domain through",
        "two-flop synchronizers and is taken only while its done and running bits",
        "are steady, so jtag_tck must run for at least four cycles after the test",
        "ends before the status is captured.",
        f"A macro passes when bit {done_bit} (done) is set and its fail bit is clear. A",
        "start clears every fail bit.",
    )
    fail_range = f"{max(entry['bit'] for entry in fail_bits)}:{min(entry['bit'] for entry in fail_bits)}"
    rows = [[str(done_bit), "done", "1 once the test has ended, until the next start"],
            [str(running_bit), "running", "1 while the test runs"]]
    if zero_bits:
        rows.append([f"{max(zero_bits)}:{min(zero_bits)}", "", "0"])
    rows.append([fail_range, "fail", "1 for each macro that failed, in the order below"])
    lines += rst_table(["Bits", "Field", "Value"], rows)
    rows = [[str(entry["bit"]), entry["wrapper"], entry["macro"], entry["cell"]]
            for entry in sorted(fail_bits, key=lambda entry: entry["bit"])]
    lines += rst_table(["Fail bit", "Memory", "Macro instance", "Macro"], rows)

    # memory test
    lines += ["Memory test through the TAP", "---------------------------", ""]
    core = periods["clk_core"]
    lines += paragraph(
        f"The test runs March C- ({bist['march']}) on all {len(fail_bits)} macros at once,",
        f"through port A and then port B of the two-port macros: {bist['march_cycles']:,} core cycles",
        f"for {scan_chains.NUMBERS.get(bist['ports'], bist['ports'])} passes of {bist['addresses']} addresses "
        f"and {bist['operations']} operations.",
        "It needs test_mode and scan_en low, clk_core at its functional period",
        f"({core} ns), clk_sample running ({periods['clk_sample']} ns), and rst_n",
        "pulsed low for at least 120 ns beforehand. clk_core needs no phase relation",
        "to jtag_tck, since the start and the status cross through synchronizers.",
        f"The tester waits in Run-Test/Idle for the march plus {BIST_MARGIN:.0%}, which covers the",
        "sequence's own few cycles and the synchronizers.",
    )
    rule = tap["rule"]
    if rule:
        pending = ", with no start request pending" if rule["pending"] else ""
        lines += paragraph(
            "The TAP keeps its state through rst_n, and its flops power up at random, so",
            "the memory test takes a start only after the TAP has been in Test-Logic-Reset",
            f"since rst_n was released{pending}. A request made before that is",
            "ignored. After rst_n the TAP must therefore be reset before the BIST_CTRL",
            "update, by jtag_trst_n or by",
            f"{scan_chains.NUMBERS.get(TMS_RESET_CYCLES, TMS_RESET_CYCLES)} TCK cycles with TMS high,",
            "as the first step below does. The memory test sees Test-Logic-Reset through a",
            "two-flop synchronizer on clk_core, so the TAP must stay in it for at least",
            "four core cycles, the time that the start proof allows it. The first step",
            "keeps it there for at least one TCK cycle",
            f"({tck} ns, or {tck / core:.1f} core cycles).",
        )
    lines += paragraph(
        "The rows below are in time order. TMS and TDI are sampled on the rising edge",
        "at the end of each TCK cycle, and TDO is strobed before that edge (x: not",
        "strobed). The same rows, from the same run of the script, drive the",
        "memory-test simulation on the netlist.",
    )
    rows = []
    for name, steps in phases:
        rows.append([name, f"{len(steps):,}", bit_string(steps, "tms"), bit_string(steps, "tdi"),
                     bit_string(steps, "expect")])
    lines += rst_table(["Step", "TCK cycles", "TMS", "TDI", "TDO expected"], rows)
    lines += paragraph(
        f"The sequence takes {total:,} TCK cycles, {microseconds(total, tck)} at {tck} ns. A passing die",
        f"shifts out 0x{expected_status:04X} in the last step (done set, no fail bit); a failing",
        "macro sets its bit as listed above. The wait is",
        f"{wait:,} cycles of {tck} ns against {bist['march_cycles']:,} core cycles of {core} ns.",
    )

    # scan
    lines += ["Scan test", "---------", ""]
    lines += paragraph(
        "The scan test needs test_mode high throughout. scan_en high shifts the",
        "chains, and scan_en low for one cycle captures the functional",
        "data. test_mode bypasses the MAC clock divider (mac_clk then forwards",
        "clk_core) and the reset synchronizers, holds every memory disabled, and",
        "turns the low DAC pins into scan outputs. The chains' order and lengths",
        "are in the scan chain description.",
    )
    rows = [
        ["test_mode", "high", "static low"],
        ["scan_en", "high to shift, low for the capture cycle", "static low"],
        [f"mac_data[{len(chain_list) - 1}:0]", f"scan in of chains {len(chain_list) - 1} to 0",
         "MAC frame word; the pads also feed the MAC port"],
        [f"dac_data[{len(chain_list) - 1}:0]", f"scan out of chains {len(chain_list) - 1} to 0, through a mux "
         f"under test_mode in front of each pad ({chain_list[0]['scan_out_mux'].rstrip('0')}n)", "DAC sample"],
        ["clk_core, clk_sample", "shift and capture clocks, waveform below", "115 and 75 MHz clocks"],
        ["jtag_tck", "same waveform, or stopped; the chains do not use it", "TAP clock"],
        ["jtag_trst_n, jtag_tms", "jtag_trst_n pulsed low, then TMS high, so the TAP rests in "
         "Test-Logic-Reset", "TAP"],
        ["rst_n", f"high; low clears the {resets['rst_n']:,} chain flops that have a reset", "reset"],
    ]
    lines += rst_table(["Pin", "In scan", "In use"], rows)

    lines += paragraph(
        f"All three clocks take the same tester cycle of {tester['period_ns']} ns, the period of the",
        "scan constraints. Inputs change as late as the constraints' input delay",
        "allows, and outputs are strobed a tenth of a period before the next rising",
        "edge.",
    )
    lines += rst_table(["Event", "Time in the cycle"], [
        ["clk_core, clk_sample and jtag_tck rise", f"{tester['rise_ns']} ns"],
        ["scan inputs, scan_en, TMS and TDI change", f"{tester['input_ns']} ns"],
        ["clocks fall", f"{tester['fall_ns']} ns"],
        ["scan outputs and TDO strobed", f"{tester['strobe_ns']} ns"],
        ["next rising edge", f"{tester['period_ns']} ns"],
    ])
    if lockups:
        latch_names = ", ".join(latch["name"] for latch in lockups)
        lines += paragraph(
            f"{len(lockups)} chains change from clk_core to clk_sample partway. A lockup latch",
            f"({latch_names}) sits at each change, transparent while clk_core is low, so the",
            "first clk_sample flop still takes the old value if its clock rises a little",
            "after clk_core's. The latches add no shift cycle.",
        )
    lines += paragraph(
        f"A pattern takes {shift} shift cycles, the longest chain, and one capture cycle.",
        "The unload of a pattern overlaps the load of the next, so N patterns take",
        f"(N + 1) x {shift} + N cycles.",
    )

    # times
    lines += ["Tester time", "-----------", ""]
    lines += rst_table(["Test", "Cycles", "Period", "Time"], [
        ["one scan pattern (shift and capture)", f"{tester['pattern_cycles']:,}", f"{tester['period_ns']} ns",
         microseconds(tester["pattern_cycles"], tester["period_ns"])],
        ["flush (alternating bits, a walking one and a walking zero)", f"{flush:,}",
         f"{tester['period_ns']} ns", microseconds(flush, tester["period_ns"])],
        ["memory test through the TAP, from reset to status", f"{total:,}", f"{tck} ns",
         microseconds(total, tck)],
    ])

    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--chains", required=True, help="chains.json from scripts/scan_chains.py")
    parser.add_argument("--doc", help="test description to write")
    parser.add_argument("--vectors", help="memory-test rows for the testbench")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--clocks", default="constraints/clocks.tcl")
    parser.add_argument("--lib", action="append", help="Liberty files of the cells and pads")
    parser.add_argument("--command", help="command named on the first line of the document")
    parser.add_argument("--seed", type=int, default=1, help="seed of the streams shifted through the TAP")
    parser.add_argument("--release", help="release of the RTL, for the table of IDCODE and VERSION")
    args = parser.parse_args()
    random.seed(args.seed)
    sys.setrecursionlimit(20000)

    try:
        tap = read_tap_rtl(f"{args.rtl}/jtag_tap.sv")
        bist = read_bist_rtl(f"{args.rtl}/mbist.sv", f"{args.rtl}/pamlico_core.sv")
        tap["rule"] = read_start_rule(tap, f"{args.rtl}/mbist.sv", f"{args.rtl}/pamlico_core.sv")
        periods = read_periods(args.clocks)
        release_table = []
        if args.release:
            release_table = release_rows(args.release, tap["idcode"], read_version_rtl(f"{args.rtl}/reg_file.sv"))
        missing = [clock for clock in ("clk_core", "clk_sample", "jtag_tck") if clock not in periods]
        if missing:
            raise DocError(f"no functional period for {', '.join(missing)}")
        if tap["rule"] and periods["jtag_tck"] < 4 * periods["clk_core"]:
            raise DocError("one TCK cycle in Test-Logic-Reset is shorter than the four core cycles "
                           "that the memory test's synchronizer is given")
        for name in ("IDCODE", "BIST_STATUS", tap["start_instruction"]):
            if name not in tap["codes"]:
                raise DocError(f"no IR_{name} in the RTL")
        with open(args.chains) as handle:
            chains = json.load(handle)

        library = Library(args.lib or scan_chains.LIBERTY)
        netlist = Netlist(args.netlist, library)
        faults, status, model, counts = check_netlist(netlist, library, tap, bist)
    except (DocError, ChainError, OSError, KeyError) as error:
        sys.exit(f"test description: {error}")

    # memory test rows, then the same rows on the netlist's TAP with a finished, passing test
    wait = math.ceil((1 + BIST_MARGIN) * bist["march_cycles"] * periods["clk_core"] / periods["jtag_tck"])
    phases = bist_sequence(tap, wait)
    done_bit = next(entry["bit"] for entry in status if entry["field"] == "done")
    phases[-1] = (phases[-1][0], dr_scan(0, tap["lengths"]["BIST_STATUS"], 1 << done_bit))
    steps = [step for _, steps in phases for step in steps]
    done_flop = next((entry for entry in status if entry["field"] == "done"), None)
    model.reset()
    model.external = {}
    out = model.run(steps[:-len(phases[-1][1]) - len(phases[-2][1])])
    done_source = source_flop(netlist, netlist.pin(
        next(flop for flop in model.flops if flop.startswith(f"{TAP}.g_status_sync[{done_bit}].u_sync.stage1")), "D"))
    model.external = {done_source: 1}
    out += model.run(steps[len(out):])
    wrong = [index for index, (step, value) in enumerate(zip(steps, out))
             if step["expect"] is not None and step["expect"] != value]
    if wrong:
        faults.append(f"the memory-test rows differ from the netlist's TDO at {len(wrong)} rows, first {wrong[0]}")
    if done_flop is None:
        faults.append("no done bit in the status")

    fail_macros = [entry for entry in status if entry["field"] == "fail"]
    print(f"TAP: {tap['ir_width']}-bit IR capturing {tap['capture_ir']:#x}, IDCODE {tap['idcode']:#010x}, "
          f"{len(model.flops)} flops; " + ", ".join(f"{name} {code:0{tap['ir_width']}b} ({tap['lengths'][name]}-bit DR)"
                                                   for name, code in sorted(tap["codes"].items(), key=lambda x: x[1])))
    for entry in fail_macros:
        print(f"status bit {entry['bit']}: fail of {entry['macro']}")
    print(f"memory test through the TAP: {len(steps)} TCK cycles ({wait} waiting), "
          f"{len(steps) * periods['jtag_tck'] / 1000:.2f} us, status {1 << done_bit:#06x} when it passes")

    if args.vectors:
        write_vectors(args.vectors, steps, chains["tester"], periods, args.netlist)
    if args.doc and not faults:
        command = args.command or "python3 scripts/test_doc.py " + " ".join(sys.argv[1:])
        try:
            write_doc(args.doc, command, args.netlist, tap, bist, status, counts, chains, phases, periods,
                      release_table)
        except (DocError, KeyError, StopIteration) as error:
            faults.append(f"document: {error}")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("test description PASS")


if __name__ == "__main__":
    main()
