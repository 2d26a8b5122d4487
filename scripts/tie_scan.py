#!/usr/bin/env python3
"""Write the netlist without scan: every scan data and scan enable pin of a netlist tied low, as in functional mode."""

import argparse
import json
import os
import re
import sys

from scan_chains import LIBERTY, ChainError, Library, Netlist, Tracer, net_name

SCAN_SIGNALS = ("test_scan_in", "test_scan_enable")
LOW = "1'b0"


class TieError(Exception):
    pass


def scan_pins(paths):
    """Pins of each cell that only scan uses: the scan inputs and enables of its
    test_cell, and a clock gate's test pin."""
    pins = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise TieError(f"cannot read Liberty {path}: {error.strerror}")
        cell = pin = None
        depth = 0
        opened = {}
        with handle:
            for line in handle:
                text = line.strip()
                group = re.match(r'(cell|test_cell|pin)\s*\(\s*"?([^")\s]*)"?\s*\)\s*\{', text)
                if group:
                    opened[group.group(1)] = depth
                    if group.group(1) == "cell":
                        cell = group.group(2)
                    elif group.group(1) == "pin":
                        pin = group.group(2)
                attribute = re.match(r'(signal_type|clock_gate_test_pin)\s*:\s*"?(\w+)"?', text)
                if attribute and cell and pin:
                    key, value = attribute.groups()
                    if key == "signal_type" and "test_cell" in opened and value in SCAN_SIGNALS:
                        pins.setdefault(cell, {})[pin] = value
                    elif key == "clock_gate_test_pin" and value == "true":
                        pins.setdefault(cell, {})[pin] = "clock_gate_test"
                depth += line.count("{") - line.count("}")
                for kind, level in list(opened.items()):
                    if depth <= level:
                        del opened[kind]
                        if kind == "cell":
                            cell = None
                        elif kind == "pin":
                            pin = None
    if not pins:
        raise TieError("the Liberty files name no scan pin")
    return pins


def statements(text):
    """Spans of the netlist's statements, split at semicolons outside escaped names."""
    start = 0
    for match in re.finditer(r"\\\S*|;", text):
        if match.group() == ";":
            yield start, match.end()
            start = match.end()
    yield start, len(text)


def tie(text, pins):
    """The netlist with every scan pin tied low, the instances tied by cell, and
    the nets that each enable pin had."""
    instance = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    parts = []
    tied = {}
    enables = []
    for start, end in statements(text):
        part = text[start:end]
        match = instance.match(part)
        if match and match.group(1) in pins:
            cell, name = match.group(1), match.group(2).lstrip("\\")
            for pin in sorted(pins[cell]):
                connection = re.compile(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s\\][^()]*?)\s*(\))" % pin)
                nets = [found.group(2) for found in connection.finditer(part)]
                if len(nets) != 1:
                    raise TieError(f"{name} ({cell}) has {len(nets)} connections on {pin}")
                if pins[cell][pin] != "test_scan_in":
                    enables.append((name, pin, net_name(nets[0])))
                part = connection.sub(lambda found: found.group(1) + LOW + found.group(3), part)
            tied.setdefault(cell, []).append(name)
        parts.append(part)
    if not tied:
        raise TieError("the netlist has no cell with scan pins")
    return "".join(parts), tied, enables


def check_enables(path, paths, enables):
    """Each enable pin follows scan_en through buffers and inverters, so that
    tying it low is what scan_en low gives."""
    library = Library(paths)
    tracer = Tracer(Netlist(path, library), library, constants={"scan_en": 0})
    for name, pin, net in enables:
        value = tracer.mode_value(net)
        if value != 0:
            reached = "scan_en inverted" if value == 1 else "not scan_en"
            raise TieError(f"{name}/{pin} is on net {net}, which is {reached} through buffers and inverters")


def check_chains(path, tied, pins):
    """Every flop of the traced chains is tied, and no scan flop is tied that the chains leave out."""
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        raise TieError(f"cannot read the chains of {path}: {error}")
    on_chain = {element["name"] for chain in chains for element in chain["elements"] if element["kind"] == "flop"}
    flops = {name for cell, names in tied.items() if "test_scan_in" in pins[cell].values() for name in names}
    if not on_chain:
        raise TieError(f"{path} holds no flop")
    untied = sorted(on_chain - flops)
    if untied:
        raise TieError(f"{len(untied)} flops on the chains were not tied, first {untied[0]}")
    extra = sorted(flops - on_chain)
    if extra:
        raise TieError(f"{len(extra)} scan flops are on no chain, first {extra[0]}")
    return len(on_chain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the final netlist with its chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json traced from the same netlist")
    parser.add_argument("--lib", action="append", help="Liberty files of the cells and pads")
    args = parser.parse_args()

    try:
        pins = scan_pins(args.lib or LIBERTY)
        try:
            with open(args.netlist) as handle:
                text = handle.read()
        except OSError as error:
            raise TieError(f"cannot read {args.netlist}: {error.strerror}")
        result, tied, enables = tie(text, pins)
        chained = check_chains(args.chains, tied, pins)
        check_enables(args.netlist, args.lib or LIBERTY, enables)
    except (TieError, ChainError) as error:
        print(f"tie scan FAIL: {error}")
        return 1

    header = (f"// {os.path.basename(args.netlist)} with every scan data and scan enable pin tied low, "
              f"written by scripts/tie_scan.py\n")
    with open(args.out, "w") as handle:
        handle.write(header + result)
    for cell in sorted(tied):
        print(f"{cell}: {len(tied[cell])} instances, {' and '.join(sorted(pins[cell]))} tied low")
    gates = sum(len(names) for cell, names in tied.items() if "clock_gate_test" in pins[cell].values())
    print(f"tie scan PASS: {chained} flops of the chains and {gates} clock gates tied, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
