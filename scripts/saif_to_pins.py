#!/usr/bin/env python3
"""Carry the net toggles of a SAIF file onto the cell pins of a flat netlist.

OpenSTA's read_saif annotates cell pins only, so every pin takes its net's
counts, and a pin tied to a constant takes that level.
"""

import argparse
import gzip
import re
import sys

ESCAPED = r"\\\S+\s"
PIN = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(((?:" + ESCAPED + r"|[^()\\])*)\)")
ELEMENT = re.compile(ESCAPED + r"(?:\s*\[\d+\])?|[^,\s{}]+")
CONSTANT = re.compile(r"(\d*)'([bhdo])([0-9a-fA-FxXzZ_]+)")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def open_text(path, mode="rt"):
    if path.endswith(".gz"):
        return gzip.open(path, mode)
    return open(path, mode[0])


def reference_name(text):
    """Plain name of a net reference such as '\\a.b[0] ' or 'n[3]'."""
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return text


def constant_bits(text):
    """Bits of a constant, most significant first, or None."""
    match = CONSTANT.fullmatch(text.strip())
    if not match:
        return None
    width, base, digits = match.groups()
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    else:
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        bits = format(value, "b")
    width = int(width) if width else len(bits)
    return bits.rjust(width, "0")[-width:]


def connection_bits(text):
    """Net names or constant levels of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        elements = ELEMENT.findall(text.strip("{} \n"))
    else:
        elements = [text]
    bits = []
    for element in elements:
        levels = constant_bits(element)
        if levels is not None:
            bits.extend(("const", level) for level in levels)
        else:
            bits.append(("net", reference_name(element)))
    return bits


def read_netlist(path, top):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        sys.exit(f"module {top} not found in {path}")

    ports = []
    instances = []
    body = match.group(1).partition(";")[2]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            msb, lsb, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if msb is None:
                    ports.append(name)
                else:
                    step = 1 if int(lsb) >= int(msb) else -1
                    ports.extend(f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            sys.exit(f"assign statements are not supported: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(" + ESCAPED + r"|[^\s(]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit(f"cannot read statement: {statement[:80]}")
        _, name, connections = instance.groups()
        pins = []
        for pin, expression in PIN.findall(connections):
            bits = connection_bits(expression)
            if len(bits) == 1 and not expression.strip().startswith("{"):
                pins.append((pin, bits[0]))
            else:
                for offset, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - offset}]", bit))
        instances.append((reference_name(name), pins))
    return ports, instances


def read_saif(path, scope):
    """Header lines, duration and the toggles of every net directly in scope."""
    header = []
    nets = {}
    duration = None
    path_names = []
    depth_of_scope = None
    in_net = False
    with open_text(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                path_names.append(line.split(None, 1)[1].replace("\\", ""))
                if "/".join(path_names) == scope:
                    depth_of_scope = len(path_names)
                continue
            if line == "(NET":
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif path_names:
                    path_names.pop()
                continue
            if in_net:
                if depth_of_scope is not None and len(path_names) == depth_of_scope:
                    match = SAIF_NET.match(line)
                    if not match:
                        sys.exit(f"cannot read SAIF line: {line[:80]}")
                    name = match.group(1).replace("\\", "")
                    nets[name] = tuple(int(value) for value in match.groups()[1:])
                continue
            if not path_names and line.startswith("(") and not line.startswith("(SAIFILE"):
                header.append(line)
                if line.startswith("(DURATION "):
                    duration = int(line.split()[1].rstrip(")"))
    if depth_of_scope is None:
        sys.exit(f"scope {scope} not found in {path}")
    if duration is None:
        sys.exit(f"no DURATION in {path}")
    return header, duration, nets


# OpenSTA takes instance names as written, without escapes, so a name must
# fit its SAIF identifier as it stands.
def saif_name(name):
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$\[\].]*", name):
        return None
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--saif", required=True, help="SAIF of the netlist's nets")
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the SAIF, with /")
    parser.add_argument("--out", required=True, help="SAIF of the cell pins (.gz to compress)")
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    header, duration, nets = read_saif(args.saif, args.scope)

    def levels(bit):
        kind, value = bit
        if kind == "const":
            if value == "1":
                return (0, duration, 0, 0)
            if value == "0":
                return (duration, 0, 0, 0)
            return None
        return nets.get(value)

    def entry(name, toggles):
        return f"({name} (T0 {toggles[0]}) (T1 {toggles[1]}) (TX {toggles[2]}) (TC {toggles[3]}))\n"

    written = 0
    missing = set()
    unnamed = 0
    with open_text(args.out, "wt") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        scope_names = args.scope.split("/")
        for name in scope_names:
            out.write(f"(INSTANCE {saif_name(name)}\n")
        out.write("(NET\n")
        for port in ports:
            if port not in nets:
                missing.add(port)
            elif saif_name(port) is None:
                unnamed += 1
            else:
                out.write(entry(port, nets[port]))
                written += 1
        out.write(")\n")
        for name, pins in instances:
            lines = []
            for pin, bit in pins:
                toggles = levels(bit)
                if toggles is None:
                    missing.add(bit[1])
                    continue
                lines.append(entry(pin, toggles))
            instance_name = saif_name(name)
            if not lines:
                continue
            if instance_name is None:
                unnamed += 1
                continue
            out.write(f"(INSTANCE {instance_name}\n(NET\n")
            out.writelines(lines)
            out.write(")\n)\n")
            written += len(lines)
        out.write(")\n" * len(scope_names))
        out.write(")\n")

    print(f"{written} pins of {len(instances)} instances from {len(nets)} nets, "
          f"{len(missing)} nets not in the SAIF, {unnamed} names SAIF cannot carry")
    if missing:
        print("not in the SAIF: " + " ".join(sorted(missing)[:10]))


if __name__ == "__main__":
    main()
