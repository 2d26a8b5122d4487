#!/usr/bin/env python3
"""Trace the scan chains of a pamlico_tx netlist and describe them."""

import argparse
import json
import os
import re
import sys
import textwrap
from collections import Counter

CHAINS = 8
TOLERANCE = 0.02
RESET_PIN = "rst_n"
TESTER_CLOCKS = ("clk_core", "clk_sample", "jtag_tck")
SCAN_IN = "mac_data"
SCAN_OUT = "dac_data"
SCAN_CONSTANTS = {"test_mode": 1, "scan_en": 1}
NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
]

# cell families of the kit that a scan path or a clock path may pass
FAMILIES = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "buffer"),
    (re.compile(r"sg13g2_inv_\w+"), "inverter"),
    (re.compile(r"sg13g2_mux2_\w+"), "mux"),
    (re.compile(r"sg13g2_s?lgcp_\w+"), "clock_gate"),
    (re.compile(r"sg13g2_sdf\w+"), "scan_flop"),
    (re.compile(r"sg13g2_df\w+"), "flop"),
    (re.compile(r"sg13g2_dl\w+q_\w+"), "latch"),
    (re.compile(r"sg13g2_IOPadIn"), "input_pad"),
    (re.compile(r"sg13g2_IOPadOut\w+"), "output_pad"),
    (re.compile(r"sg13g2_tie(hi|lo)"), "tie"),
]
RTL_EDGE = re.compile(r"\$_[A-Z]*(?:DFF|DLATCH)[A-Z]*_([PN])")


class ChainError(Exception):
    pass


def family(cell):
    for pattern, name in FAMILIES:
        if pattern.fullmatch(cell):
            return name
    return "other"


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.clocked_on = {}
        self.enable = {}
        cell = None
        pin = None
        for path in paths:
            with open(path) as handle:
                for line in handle:
                    match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                    if match:
                        if match.group(1) == "cell":
                            cell = match.group(2)
                            pin = None
                            self.directions[cell] = {}
                            self.functions[cell] = {}
                        else:
                            pin = match.group(2)
                        continue
                    match = re.match(r'\s*(direction|function|clocked_on|enable)\s*:\s*"?([^";]+)"?', line)
                    if not match or cell is None:
                        continue
                    key, value = match.group(1), match.group(2).strip()
                    if key == "direction" and pin is not None:
                        self.directions[cell][pin] = value
                    elif key == "function" and pin is not None:
                        self.functions[cell][pin] = value
                    elif key == "clocked_on":
                        self.clocked_on[cell] = value
                    elif key == "enable":
                        self.enable[cell] = value

    def clock_pin(self, cell):
        """Clock or enable pin of a flop or latch, and whether it acts when low."""
        group = self.clocked_on.get(cell) or self.enable.get(cell)
        if group is None:
            raise ChainError(f"{cell} has no clock in the Liberty files")
        return group.lstrip("!").strip(), group.startswith("!")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, library):
        directions = library.directions
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}

        statement = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)\s*(?:,|$)", re.S)
        for part in text.split(";"):
            part = part.strip()
            declaration = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", part)
            if declaration:
                name = net_name(declaration.group(4))
                if declaration.group(1):
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.inputs.add(f"{name}[{bit}]")
                else:
                    self.inputs.add(name)
                continue
            match = statement.match(part)
            if not match or match.group(1) in ("module", "wire", "assign"):
                continue
            cell = match.group(1)
            instance = net_name(match.group(2))
            pins = {}
            for pin, net in connection.findall(match.group(3)):
                if net and not net.startswith("{"):
                    pins[pin] = net_name(net)
            self.cells[instance] = cell
            self.pins[instance] = pins
            for pin, net in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def pin(self, instance, pin):
        try:
            return self.pins[instance][pin]
        except KeyError:
            raise ChainError(f"{instance} has no connection on {pin}") from None


class Tracer:
    def __init__(self, netlist, library, constants=None):
        self.netlist = netlist
        self.library = library
        self.constants = SCAN_CONSTANTS if constants is None else constants
        self.clock_cache = {}

    def through_buffers(self, net):
        """Port behind a net through buffers, inverters and input pads, with the parity."""
        inverted = False
        for _ in range(1000):
            if net in self.netlist.inputs:
                return net, inverted
            if net not in self.netlist.driver:
                return None, inverted
            instance, _ = self.netlist.driver[net]
            kind = family(self.netlist.cells[instance])
            if kind == "buffer":
                net = self.netlist.pin(instance, "A")
            elif kind == "inverter":
                net = self.netlist.pin(instance, "A")
                inverted = not inverted
            elif kind == "input_pad":
                net = self.netlist.pin(instance, "pad")
            else:
                return None, inverted
        return None, inverted

    def mode_value(self, net):
        """Value that test_mode and scan_en give a net in the traced mode, or None."""
        port, inverted = self.through_buffers(net)
        if port not in self.constants:
            return None
        return self.constants[port] ^ int(inverted)

    def scan_source(self, net):
        """The scan element or port that drives a scan data net in shift."""
        inverted = False
        for _ in range(1000):
            if net in self.netlist.inputs:
                return "port", net, inverted
            if net not in self.netlist.driver:
                raise ChainError(f"net {net} has no driver")
            instance, _ = self.netlist.driver[net]
            kind = family(self.netlist.cells[instance])
            if kind == "buffer":
                net = self.netlist.pin(instance, "A")
            elif kind == "inverter":
                net = self.netlist.pin(instance, "A")
                inverted = not inverted
            elif kind == "input_pad":
                net = self.netlist.pin(instance, "pad")
            elif kind == "mux":
                select = self.mode_value(self.netlist.pin(instance, "S"))
                if select is None:
                    raise ChainError(f"mux {instance} on a scan path has no select from test_mode")
                net = self.netlist.pin(instance, "A1" if select else "A0")
            elif kind in ("scan_flop", "latch"):
                return kind, instance, inverted
            else:
                raise ChainError(f"scan path runs into {instance} ({self.netlist.cells[instance]})")
        raise ChainError(f"scan path through {net} does not end")

    def clock_roots(self, net, depth=0):
        """Clock pins of the die that reach a net in shift, each with the parity of its path."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        if depth > 200:
            raise ChainError(f"clock path through {net} does not end")
        if net in self.netlist.inputs:
            roots = frozenset([(net, False)])
        elif net not in self.netlist.driver:
            roots = frozenset()
        else:
            instance, _ = self.netlist.driver[net]
            kind = family(self.netlist.cells[instance])
            if kind == "buffer":
                roots = self.clock_roots(self.netlist.pin(instance, "A"), depth + 1)
            elif kind == "inverter":
                roots = frozenset((root, not inverted)
                                  for root, inverted in self.clock_roots(self.netlist.pin(instance, "A"), depth + 1))
            elif kind == "input_pad":
                roots = self.clock_roots(self.netlist.pin(instance, "pad"), depth + 1)
            elif kind == "clock_gate":
                if self.mode_value(self.netlist.pin(instance, "SCE")) != 1:
                    raise ChainError(f"clock gate {instance} is not held open by scan_en")
                roots = self.clock_roots(self.netlist.pin(instance, "CLK"), depth + 1)
            elif kind == "mux":
                select = self.mode_value(self.netlist.pin(instance, "S"))
                inputs = ["A0", "A1"] if select is None else ["A1" if select else "A0"]
                roots = frozenset()
                for pin in inputs:
                    roots |= self.clock_roots(self.netlist.pin(instance, pin), depth + 1)
            else:
                roots = frozenset([(f"{instance}/{self.netlist.cells[instance]}", False)])
        self.clock_cache[net] = roots
        return roots

    def clock(self, instance):
        """Clock of a flop or latch, and whether it acts on the low level or falling edge."""
        pin, active_low = self.library.clock_pin(self.netlist.cells[instance])
        roots = self.clock_roots(self.netlist.pin(instance, pin))
        if not roots:
            return "none", False
        parities = {inverted for _, inverted in roots}
        if len(parities) > 1:
            raise ChainError(f"{instance} sees its clock both straight and inverted")
        return "+".join(sorted(root for root, _ in roots)), active_low ^ parities.pop()

    def reset(self, instance):
        """What drives the asynchronous reset of a scan flop in shift: the reset pin or nothing."""
        if "RESET_B" not in self.netlist.pins[instance]:
            return "none"
        net = self.netlist.pin(instance, "RESET_B")
        inverted = False
        for _ in range(1000):
            if net in self.netlist.inputs:
                if net != RESET_PIN or inverted:
                    break
                return RESET_PIN
            if net not in self.netlist.driver:
                break
            driver, pin = self.netlist.driver[net]
            cell = self.netlist.cells[driver]
            kind = family(cell)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.netlist.pin(driver, "A")
            elif kind == "input_pad":
                net = self.netlist.pin(driver, "pad")
            elif kind == "mux":
                select = self.mode_value(self.netlist.pin(driver, "S"))
                if select is None:
                    break
                net = self.netlist.pin(driver, "A1" if select else "A0")
            elif kind == "tie":
                if (self.library.functions[cell].get(pin) == "1") != inverted:
                    return "none"
                break
            else:
                break
        raise ChainError(f"the reset of {instance} comes from logic, not from {RESET_PIN}, in scan")


def rtl_edge(name):
    """Clock edge that the flop's name keeps from synthesis, or None."""
    match = RTL_EDGE.search(name)
    if not match:
        return None
    return "falling" if match.group(1) == "N" else "rising"


def trace_chain(netlist, tracer, index):
    scan_in = f"{SCAN_IN}[{index}]"
    scan_out = f"{SCAN_OUT}[{index}]"
    pads = [instance for instance, _ in netlist.loads.get(scan_out, [])]
    if scan_out in netlist.driver:
        pads.append(netlist.driver[scan_out][0])
    pads = [instance for instance in pads if family(netlist.cells[instance]) == "output_pad"]
    if not pads:
        raise ChainError(f"no output pad on {scan_out}")
    pad_net = netlist.pin(pads[0], "c2p")

    # the mux that shares the pad with the DAC
    out_mux = None
    net = pad_net
    while net in netlist.driver and out_mux is None:
        driver = netlist.driver[net][0]
        kind = family(netlist.cells[driver])
        if kind == "mux":
            out_mux = driver
        elif kind == "buffer":
            net = netlist.pin(driver, "A")
        else:
            break

    # from the scan-out pad back to the scan-in pin
    hops = []
    seen = set()
    net = pad_net
    while True:
        kind, name, flip = tracer.scan_source(net)
        hops.append((kind, name, flip))
        if kind == "port":
            if name != scan_in:
                raise ChainError(f"starts at {name}, not {scan_in}")
            break
        if name in seen:
            raise ChainError(f"loops at {name}")
        seen.add(name)
        if kind == "scan_flop":
            if tracer.mode_value(netlist.pin(name, "SCE")) != 1:
                raise ChainError(f"{name} does not shift with scan_en")
            net = netlist.pin(name, "SCD")
        else:
            net = netlist.pin(name, "D")
    hops.reverse()

    # forward from the scan-in pin; a hop's parity lies between the element before it and its own
    elements = []
    inverted = False
    position = 0
    changes = []
    lockups = []
    pending_lockup = None
    last_flop = None
    for (_, _, flip), (kind, name, _) in zip(hops, hops[1:] + [("pad", None, False)]):
        inverted ^= flip
        if kind == "pad":
            break
        clock, active_low = tracer.clock(name)
        element = {"kind": "flop" if kind == "scan_flop" else "lockup", "name": name,
                   "cell": netlist.cells[name], "clock": clock}
        if kind == "latch":
            element["transparent"] = "low" if active_low else "high"
            element["inverted"] = inverted
            element["after"] = position
            elements.append(element)
            lockups.append({"name": name, "cell": element["cell"], "after": position, "clock": clock,
                            "transparent": element["transparent"]})
            pending_lockup = name
            continue
        position += 1
        edge = "falling" if active_low else "rising"
        if rtl_edge(name) not in (None, edge):
            raise ChainError(f"{name} takes the {edge} edge, but synthesis made it a {rtl_edge(name)}-edge flop")
        element.update({"position": position, "edge": edge, "inverted": inverted, "reset": tracer.reset(name)})
        if last_flop is not None and clock != last_flop["clock"]:
            changes.append({"position": position, "from": last_flop["clock"], "to": clock,
                            "lockup": pending_lockup})
        pending_lockup = None
        last_flop = element
        elements.append(element)

    in_pads = [instance for instance, _ in netlist.loads.get(scan_in, [])
               if family(netlist.cells[instance]) == "input_pad"]
    return {
        "index": index,
        "scan_in": scan_in,
        "scan_out": scan_out,
        "scan_in_pad": in_pads[0] if in_pads else None,
        "scan_out_pad": pads[0],
        "scan_out_mux": out_mux,
        "length": position,
        "inverted": inverted,
        "clock_changes": changes,
        "lockup_latches": lockups,
        "elements": elements,
    }


def scan_periods(clocks_path):
    """Period of each clock pin in scan, from the clock definitions."""
    with open(clocks_path) as handle:
        text = handle.read()
    variables = {name: float(value) for name, value in
                 re.findall(r"set\s+(\w+)\s+\[expr\s+\{\$scan_mode\s*\?\s*([\d.]+)\s*:\s*[\d.]+\s*\}\]", text)}
    periods = {}
    for period, waveform, port in re.findall(
            r"create_clock\s+-name\s+\w+\s+-period\s+(\S+)(\s+-waveform\s+\{[^}]*\})?\s+\[get_ports\s+(\w+)\]", text):
        if waveform:
            raise ChainError(f"{port} has a waveform of its own in {clocks_path}")
        periods[port] = variables[period[1:]] if period.startswith("$") else float(period)
    return periods


def tester_timing(clocks_path, ports_path, longest):
    """The tester cycle in shift and capture, and the length of the flush."""
    periods = scan_periods(clocks_path)
    missing = [clock for clock in TESTER_CLOCKS if clock not in periods]
    if missing:
        raise ChainError(f"{', '.join(missing)} not defined in {clocks_path}")
    if len({periods[clock] for clock in TESTER_CLOCKS}) != 1:
        raise ChainError(f"the scan clocks have different periods: {periods}")
    period = periods[TESTER_CLOCKS[0]]

    with open(ports_path) as handle:
        text = handle.read()
    delays = {}
    for kind, value in re.findall(r"set_(input|output)_delay\s+-clock\s+clk_core\s+-max\s+([\d.]+)", text):
        delays.setdefault(kind, float(value))
    if set(delays) != {"input", "output"}:
        raise ChainError(f"no maximum input and output delay on clk_core in {ports_path}")

    # Inputs change as late as the constraints allow, and outputs are strobed
    # a tenth of a period before the next rising edge.
    strobe = round(0.9 * period, 3)
    if strobe < period - delays["output"]:
        raise ChainError(f"strobe at {strobe} ns comes before the outputs are valid")
    alternating = longest + 8
    walk = longest + 2 * CHAINS + 8
    return {
        "clocks": list(TESTER_CLOCKS),
        "period_ns": period,
        "rise_ns": 0.0,
        "fall_ns": period / 2,
        "input_ns": delays["input"],
        "strobe_ns": strobe,
        "output_valid_ns": period - delays["output"],
        "shift_cycles": longest,
        "pattern_cycles": longest + 1,
        "flush": {"alternating": alternating, "walk": walk, "cycles": alternating + 2 * walk + longest},
    }


def unit_of(name):
    if name.startswith("spare_"):
        return "spare cells"
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def chain_flops(chain):
    return [element for element in chain["elements"] if element["kind"] == "flop"]


def clock_runs(flops):
    runs = []
    for flop in flops:
        if runs and runs[-1][0] == flop["clock"]:
            runs[-1][1] += 1
        else:
            runs.append([flop["clock"], 1])
    return runs


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule]


def write_doc(path, command, netlist_path, chains, off_chain):
    lengths = [chain["length"] for chain in chains]
    flops = [flop for chain in chains for flop in chain_flops(chain)]
    edges = Counter(flop["edge"] for flop in flops)
    resets = Counter(flop["reset"] for flop in flops)
    if set(edges) == {"rising"}:
        edge_text = "Every flop on the chains takes the rising edge of its clock"
    else:
        edge_text = (f"{edges['rising']:,} flops on the chains take the rising edge of their clock "
                     f"and {edges['falling']:,} the falling edge")
    inverting = [chain["index"] for chain in chains if chain["inverted"]]
    if inverting:
        edge_text += f", and chains {', '.join(map(str, inverting))} invert"
    else:
        edge_text += ", and no chain inverts"
    intro = [
        f"The die has {NUMBERS.get(len(chains), len(chains))} scan chains of {min(lengths)} to {max(lengths)} flops,",
        f"{sum(lengths):,} flops in all. Chain n shifts in on ``{SCAN_IN}[n]`` and out on",
        f"``{SCAN_OUT}[n]`` while test_mode and scan_en are high. The chains are stitched by",
        "placement, so each one crosses several units. This page is traced from the",
        f"netlist ``{netlist_path}``.",
    ]
    order = [
        "Position 1 is the flop next to the scan-in pin. A value reaches the scan-out",
        "pin after as many rising clock edges as its chain has flops, because lockup",
        f"latches add no shift cycle. {edge_text}. In scan the MAC clock divider is",
        "bypassed and the MAC-side flops run on clk_core. test_mode hands",
        f"{RESET_PIN} straight to the flops, and {resets[RESET_PIN]:,} of the chain flops take it as their",
        f"asynchronous reset (the other {resets['none']:,} have none), so {RESET_PIN} must stay high",
        "while the chains shift and capture. The tester's waveforms and times are in",
        "the Pamlico-TX test description.",
    ]
    lines = [f".. Generated by {command}; do not edit.", "", "Scan chains", "===========", ""]
    lines += textwrap.wrap(" ".join(intro), 78, break_on_hyphens=False) + [""]
    lines += textwrap.wrap(" ".join(order), 78, break_on_hyphens=False) + [""]
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Scan in",
        "     - Scan out",
        "     - Flops",
        "     - Clocks from scan in (flops)",
        "     - Lockup latch",
        f"     - Reset by {RESET_PIN}",
    ]
    for chain in chains:
        runs = ", ".join(f"{clock} ({count})" for clock, count in clock_runs(chain_flops(chain)))
        latches = ", ".join(latch["name"] for latch in chain["lockup_latches"]) or "none"
        lines += [
            f"   * - {chain['index']}",
            f"     - {chain['scan_in']}",
            f"     - {chain['scan_out']}",
            f"     - {chain['length']}",
            f"     - {runs}",
            f"     - {latches}",
            f"     - {sum(flop['reset'] == RESET_PIN for flop in chain_flops(chain))}",
        ]

    changes = [(chain["index"], change) for chain in chains for change in chain["clock_changes"]]
    lines += ["", "Clock changes", "-------------", ""]
    if changes:
        lines += [
            "A chain changes clock only where the table below shows. The lockup",
            "latch is transparent while the clock of the flop before it is low. It",
            "holds that flop's old value for half a period after the rising edge, so",
            "the next flop may see the edge that much later.",
            "",
        ]
        rows = [(index, f"{change['position'] - 1} to {change['position']}", change["from"],
                 change["to"], change["lockup"] or "none") for index, change in changes]
        lines += simple_table(("Chain", "Positions", "From", "To", "Lockup latch"), rows)
    else:
        lines += ["No chain changes clock."]

    units = Counter()
    for chain in chains:
        for flop in chain_flops(chain):
            units[(unit_of(flop["name"]), chain["index"])] += 1
    lines += [
        "",
        "Units on the chains",
        "-------------------",
        "",
        "The table counts the flops of each unit on each chain. The shift order of",
        "every flop, with its clock, edge and reset, and the place of each lockup",
        "latch are in the JSON file that the same command writes (scan_chains.json",
        "in the hand-off).",
        "",
    ]
    rows = []
    for unit in sorted({unit for unit, _ in units}):
        rows.append([unit] + [units[(unit, chain["index"])] or "" for chain in chains])
    lines += simple_table(["Unit"] + [str(chain["index"]) for chain in chains], rows)

    lines += ["", "Flops off the chains", "--------------------", ""]
    if off_chain:
        lines += [
            "These flops have no scan input and keep their function in scan mode.",
            "",
        ]
        if any(unit_of(name) == "spare cells" for name in off_chain):
            lines[-1:-1] = ["Spare flops have their inputs tied and stay in reset."]
        rows = sorted(Counter(unit_of(name) for name in off_chain).items())
        lines += simple_table(("Unit", "Flops"), rows)
    else:
        lines += ["Every flop of the die is on a chain."]

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist with stitched chains")
    parser.add_argument("--json", required=True, help="machine-readable description")
    parser.add_argument("--doc", help="chain description in reStructuredText")
    parser.add_argument("--clocks", default="constraints/clocks.tcl", help="clock definitions of every mode")
    parser.add_argument("--ports", default="constraints/ports_scan.sdc", help="pin delays in scan")
    parser.add_argument("--lib", action="append", help="Liberty files for pin directions and clocks")
    parser.add_argument("--command", help="command named on the first line of the document")
    args = parser.parse_args()

    library = Library(args.lib or LIBERTY)
    netlist = Netlist(args.netlist, library)
    tracer = Tracer(netlist, library)
    chains = []
    for index in range(CHAINS):
        try:
            chains.append(trace_chain(netlist, tracer, index))
        except ChainError as error:
            sys.exit(f"scan chain {index}: {error}")

    on_chain = {flop["name"] for chain in chains for flop in chain_flops(chain)}
    scan_flops = {name for name, cell in netlist.cells.items() if family(cell) == "scan_flop"}
    off_chain = sorted(name for name, cell in netlist.cells.items()
                       if family(cell) in ("flop", "scan_flop") and name not in on_chain)
    stray = sorted(scan_flops - on_chain)

    lengths = [chain["length"] for chain in chains]
    spread = max(lengths) / min(lengths) - 1 if min(lengths) else float("inf")
    try:
        tester = tester_timing(args.clocks, args.ports, max(lengths))
    except (ChainError, OSError, KeyError) as error:
        sys.exit(f"tester timing: {error}")
    for chain in chains:
        changes = ", ".join(f"{change['from']} to {change['to']} at {change['position']}"
                            + ("" if change["lockup"] else " without a lockup latch")
                            for change in chain["clock_changes"]) or "no clock change"
        edges = Counter(flop["edge"] for flop in chain_flops(chain))
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}, "
              f"{chain['length']} flops ({', '.join(f'{count} {edge}' for edge, count in sorted(edges.items()))}), "
              f"{changes}")
    print(f"{sum(lengths)} flops on {CHAINS} chains, lengths {min(lengths)} to {max(lengths)} "
          f"({spread:.2%} apart), {len(off_chain)} flops off the chains")

    description = {
        "netlist": args.netlist,
        "tolerance": TOLERANCE,
        "scan_enable": "scan_en",
        "test_mode": "test_mode",
        "reset": RESET_PIN,
        "tester": tester,
        "chains": chains,
        "off_chain": off_chain,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(description, handle, indent=1)
    if args.doc:
        command = args.command or "python3 scripts/scan_chains.py " + " ".join(sys.argv[1:])
        write_doc(args.doc, command, args.netlist, chains, off_chain)

    failures = []
    if spread > TOLERANCE:
        failures.append(f"chain lengths are {spread:.2%} apart, more than {TOLERANCE:.0%}")
    if stray:
        failures.append(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")
    for chain in chains:
        for change in chain["clock_changes"]:
            if change["lockup"] is None:
                failures.append(f"chain {chain['index']} changes clock at {change['position']} "
                                "without a lockup latch")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("scan chains PASS")


if __name__ == "__main__":
    main()
