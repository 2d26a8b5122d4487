#!/usr/bin/env python3
"""Holds a placed or final DEF of revision B and its settings to the floorplan and scan targets, with halos by side."""

import argparse
import json
import re
import subprocess
import sys

SETTINGS_DUMP = r"""
source [lindex $argv 0]
set names {core_utilization utilization_tolerance notch_width_share notch_height_share macro_halos
           signal_layers blocked_layers cell_lefs tech_lef scan_chains ring
           pads_south pads_north pads_east pads_west}
set out {}
foreach name $names {
  if {![info exists $name]} continue
  set value [string map [list "\n" " "] [set $name]]
  lappend out "\"$name\": \"[string map {\" \\\"} $value]\""
}
puts "{[join $out ,]}"
"""

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    text = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True,
                          text=True, check=True).stdout
    raw = json.loads(text)
    settings = {}
    for key, value in raw.items():
        settings[key] = value
    return settings


def tcl_list(text):
    return re.findall(r"\{[^}]*\}|\S+", text)


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_via_layers(paths):
    """The routing layers that each via of the technology LEF joins."""
    vias = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) > 1:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER" and words[1] in LAYER_ORDER:
                    vias[via].append(words[1])
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return vias


ROUTE_TOKEN = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                         r"|\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)"
                         r"|([A-Za-z_][\w\[\].]*)")
ROUTE_WORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL", "SHAPE"}


def read_routing(text, scale):
    """Wire segments, patches and vias of one net's routing, in um."""
    wires, patches, vias = [], [], []
    for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+", text)[1:]:
        layer, _, rest = statement.split("+", 1)[0].partition(" ")
        previous = None
        skip = False
        for match in ROUTE_TOKEN.finditer(rest):
            rect, point, word = match.group(1, 2, 3, 4), match.group(5, 6), match.group(7)
            if skip:
                skip = False
                continue
            if word in ROUTE_WORDS:
                # a taper rule and a shape type are followed by their name
                skip = word in ("TAPERRULE", "SHAPE")
                continue
            if previous is None and point[0] in (None, "*"):
                raise ValueError(f"routing on {layer} does not start at a point: {rest.strip()[:80]}")
            if rect[0] is not None:
                dx0, dy0, dx1, dy1 = (int(v) * scale for v in rect)
                patches.append((layer, previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
            elif point[0] is not None:
                x = previous[0] if point[0] == "*" else int(point[0]) * scale
                y = previous[1] if point[1] == "*" else int(point[1]) * scale
                wires.append((layer, *(previous or (x, y)), x, y))
                previous = (x, y)
            else:
                vias.append((word, *previous))
    return wires, patches, vias


def read_def(path, nets=True):
    design = {"components": {}, "rows": [], "pins": {}, "nets": {}, "special": [], "blockages": [], "soft_blockages": [],
              "obstructions": [], "vias": {}}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die = [int(v) * scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) * scale, int(y) * scale, int(count_x) * int(step_x) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x) * scale, int(y) * scale, orient)

    design["halos"] = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM|COVER).*?\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)",
                             section.group(1), re.M):
        design["halos"][unescape(match.group(1))] = tuple(int(v) * scale for v in match.groups()[1:])

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                design["pins"][unescape(match.group(1))] = (int(match.group(2)) * scale, int(match.group(3)) * scale)

    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                design["vias"][match.group(1)] = [layer for layer in re.findall(r"\b(\w+)\b", entry)
                                                  if layer in LAYER_ORDER]

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S) if nets else None
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, body = match.groups()
            head = body.split("+")[0]
            terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            wires, patches, vias = read_routing(body[len(head):], scale)
            layers = sorted({wire[0] for wire in wires} | {patch[0] for patch in patches})
            design["nets"][unescape(name)] = {"terms": terms, "layers": layers, "wires": wires, "patches": patches,
                                              "vias": vias}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)(\S+)?", section.group(1)):
            layer, width, points_text, via = match.groups()
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points_text)
            resolved = []
            for x, y in points:
                px = resolved[-1][0] if x == "*" else int(x) * scale
                py = resolved[-1][1] if y == "*" else int(y) * scale
                resolved.append((px, py))
            half = int(width) * scale / 2
            xs = [p[0] for p in resolved]
            ys = [p[1] for p in resolved]
            design["special"].append((layer, min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not box:
                continue
            rect = tuple(int(v) * scale for v in box.groups())
            layer = re.search(r"- LAYER (\S+)", entry)
            if layer:
                design["obstructions"].append((layer.group(1), rect))
            elif "PLACEMENT" in entry and "SOFT" in entry:
                design["soft_blockages"].append(rect)
            elif "PLACEMENT" in entry:
                design["blockages"].append(rect)
    return design


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def covers(outer, inner, slack=1e-3):
    return outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack


def port_of_pad(name):
    match = re.match(r"g_(\w+)\[(\d+)\]\.u_pad\.u_pad$", name)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    match = re.match(r"u_pad_(\w+)\.u_pad$", name)
    return match.group(1) if match else None


def read_halo_rules(settings):
    rules = {}
    for unit, sides in zip(*[iter(tcl_list(settings["macro_halos"]))] * 2):
        rules[unit] = [float(v) for v in sides.strip("{}").split()]
    return rules


def halo_sides(orient, rule):
    """Halo widths west, south, east and north of a macro; the pins face south in R0."""
    pin, back, west, east = rule
    return (west, back, east, pin) if orient == "FS" else (west, pin, east, back)


def core_box(design, sizes):
    """The core from the rows, and the row height."""
    row_boxes = [(x, y, x + width, y) for x, y, width in design["rows"]]
    row_height = min(sizes.get("sg13g2_inv_1", (0, 3.78))[1], 3.78)
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes), max(b[2] for b in row_boxes),
            max(b[3] for b in row_boxes) + row_height)
    return core, row_height


def check(design, settings, sizes, classes, vias=None, final=False):
    faults = []
    report = {}
    halo_rules = read_halo_rules(settings)

    # core from the rows, notch from the placement blockage
    core, row_height = core_box(design, sizes)
    if len(design["blockages"]) != 1:
        faults.append(f"expected one placement blockage over the notch, found {len(design['blockages'])}")
        return faults, report
    notch = design["blockages"][0]
    width = core[2] - core[0]
    height = core[3] - core[1]
    want_notch = (core[2] - float(settings["notch_width_share"]) * width, core[3] - float(settings["notch_height_share"]) * height)
    if abs(notch[0] - want_notch[0]) > 1.0 or abs(notch[1] - want_notch[1]) > 4.0 or notch[2] < core[2] - 1e-3 or notch[3] < core[3] - 1e-3:
        faults.append(f"notch {notch} is not the northeast {settings['notch_width_share']} x {settings['notch_height_share']} of core {core}")
    report["core_um"] = [round(v, 2) for v in core]
    report["notch_um"] = [round(v, 2) for v in notch]
    report["die_um"] = [round(v, 2) for v in design["die"]]

    # rows
    for x, y, length in design["rows"]:
        if overlap((x, y, x + length, y + row_height), notch) > 0:
            faults.append(f"row at ({x:.2f}, {y:.2f}) reaches into the notch")

    # cells and macros
    cell_area = 0.0
    keep_out = 0.0
    macros = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            faults.append(f"{name}: master {master} is in no LEF")
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            unit = re.match(r"u_core\.(\w+)\.u_macro$", name)
            if not unit or unit.group(1) not in halo_rules:
                faults.append(f"macro {name} has no halos in the settings")
                continue
            want = halo_sides(orient, halo_rules[unit.group(1)])
            have = design["halos"].get(name)
            if have is None or any(abs(a - b) > 1e-3 for a, b in zip(want, have)):
                faults.append(f"macro {name} has halos {have}, not {want} (west, south, east, north)")
            halo_box = (box[0] - want[0], box[1] - want[1], box[2] + want[2], box[3] + want[3])
            macros.append((name, halo_box, orient))
            keep_out += overlap(halo_box, core)
            if overlap(halo_box, notch) > 0:
                faults.append(f"macro {name} or its halo reaches into the notch")
            if not covers(core, halo_box):
                faults.append(f"macro {name} and its halo are not inside the core")
            if orient not in ("N", "FS"):
                faults.append(f"macro {name} is in orientation {orient}, not R0 or MX")
        elif kind.startswith("CORE"):
            if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += w * h
            if overlap(box, notch) > 0:
                faults.append(f"cell {name} ({master}) lies in the notch")
    for index, (name, box, _) in enumerate(macros):
        for other, other_box, _ in macros[index + 1:]:
            if overlap(box, other_box) > 1e-6:
                faults.append(f"the halos of macros {name} and {other} overlap")
    free = width * height - overlap(notch, core) - keep_out
    utilization = cell_area / free
    target = float(settings["core_utilization"])
    tolerance = float(settings.get("utilization_tolerance", 0.03))
    report["cell_area_um2"] = round(cell_area)
    report["free_area_um2"] = round(free)
    report["utilization"] = round(utilization, 4)
    # The final database adds clock, hold and repair buffers, antenna cells,
    # ties and spares, so its utilization is reported by class, not held.
    if not final and abs(utilization - target) > tolerance:
        faults.append(f"utilization {utilization:.3f} of the free area is off the target {target} +- {tolerance}")

    # signal wires, routing blockages and grid in the notch
    allowed = settings["signal_layers"].split("-")
    if LAYER_ORDER.index(allowed[-1]) > LAYER_ORDER.index("Metal5"):
        faults.append(f"signal layers {settings['signal_layers']} reach above Metal5")
    vias = dict(vias or {}, **design["vias"])
    wired_nets = 0
    for name, net in design["nets"].items():
        wired_nets += bool(net["wires"])
        for layer in net["layers"]:
            if layer not in LAYER_ORDER[:5]:
                faults.append(f"net {name} is routed on {layer}")
                break
        for via, x, y in net["vias"]:
            if via not in vias:
                faults.append(f"net {name} has via {via}, whose layers are in no LEF or VIAS section")
                break
            above = [layer for layer in vias[via] if layer not in LAYER_ORDER[:5]]
            if above:
                faults.append(f"net {name} has via {via} at ({x:.2f}, {y:.2f}) up to {above[0]}")
                break
        for layer, x0, y0, x1, y1 in net["wires"] + net["patches"]:
            if min(x0, x1) < notch[2] and max(x0, x1) > notch[0] and min(y0, y1) < notch[3] and max(y0, y1) > notch[1]:
                faults.append(f"net {name} is routed in the notch on {layer} from ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
                break
    report["routed_nets"] = wired_nets
    if final and not wired_nets:
        faults.append("no net is routed, which a final database must be")
    for layer in tcl_list(settings["blocked_layers"]):
        if not any(obstruction_layer == layer and covers(rect, notch) for obstruction_layer, rect in design["obstructions"]):
            faults.append(f"no routing blockage on {layer} covers the notch")
    ring = dict(zip(*[iter(tcl_list(settings["ring"]))] * 2))
    ring_zone = float(ring["offset"]) + 2 * float(ring["width"]) + float(ring["spacing"])
    # DEF extends each supply path by half its width, hence the small margin.
    inner = (notch[0] + ring_zone + 1.5, notch[1] + ring_zone + 1.5, notch[2], notch[3])
    for layer, *box in design["special"]:
        if overlap(tuple(box), inner) > 1e-6:
            faults.append(f"supply shape on {layer} at {[round(v, 2) for v in box]} lies in the notch")
            break

    # pad sides
    die = design["die"]
    sides = {"south": "pads_south", "north": "pads_north", "east": "pads_east", "west": "pads_west"}
    for side, key in sides.items():
        for pad in tcl_list(settings[key]):
            pad = unescape(pad.strip("{}"))
            if pad not in design["components"]:
                faults.append(f"pad {pad} is not placed")
                continue
            master, _, x, y, _ = design["components"][pad]
            w, h = sizes[master]
            centre = (x + min(w, h) / 2, y + min(w, h) / 2)
            distances = {"west": centre[0] - die[0], "east": die[2] - centre[0], "south": centre[1] - die[1], "north": die[3] - centre[1]}
            found = min(distances, key=distances.get)
            if found != side:
                faults.append(f"pad {pad} is on the {found} side, not the {side}")
            if side == "north" and x + w > notch[0] + 1e-3:
                faults.append(f"pad {pad} lies east of the notch's west edge")
            if side == "east" and y + w > notch[1] + 1e-3:
                faults.append(f"pad {pad} lies north of the notch's south edge")
            port = port_of_pad(pad)
            if port and port in design["pins"]:
                px, py = design["pins"][port]
                distances = {"west": px - die[0], "east": die[2] - px, "south": py - die[1], "north": die[3] - py}
                if min(distances, key=distances.get) != side:
                    faults.append(f"port {port} is not on the {side} side")

    # scan chains, followed from the scan-in pads through SCD pins
    loads = {}
    for name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            loads.setdefault(name, []).append((inst, pin))
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["terms"]:
            net_of[(inst, pin)] = name
    masters = {name: entry[0] for name, entry in design["components"].items()}

    def next_net(net):
        """The net after the scan cell that this net feeds, through buffers, delay cells and inverters."""
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                master = masters.get(inst, "")
                if pin == "SCD":
                    return net_of.get((inst, "Q")), 1
                if pin == "D" and inst.startswith("scan_lockup"):
                    pending.append(net_of.get((inst, "Q")))
                elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    pending.append(net_of.get((inst, "X")))
                elif pin == "A" and master.startswith("sg13g2_inv"):
                    pending.append(net_of.get((inst, "Y")))
        return None, 0

    chains = []
    for bit in range(int(settings["scan_chains"])):
        net = net_of.get((f"g_mac_data[{bit}].u_pad.u_pad", "p2c"))
        length = 0
        seen = set()
        while net and net not in seen:
            seen.add(net)
            net, step = next_net(net)
            length += step
        chains.append(length)
    report["scan_chains"] = chains
    if final and not all(chains):
        faults.append(f"scan chains of {chains} flops traced from the scan-in pads, not {settings['scan_chains']} chains")
    elif any(chains):
        if len([c for c in chains if c]) != int(settings["scan_chains"]):
            faults.append(f"{len([c for c in chains if c])} scan chains, not {settings['scan_chains']}")
        if (max(chains) - min(chains)) > 0.02 * max(chains):
            faults.append(f"scan chain lengths {chains} differ by more than 2%")
    return faults, report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/b/settings.tcl")
    parser.add_argument("--final", action="store_true",
                        help="a routed final database: utilization reported, not held, and every chain traced")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes([settings["tech_lef"]] + tcl_list(settings["cell_lefs"]))
    try:
        design = read_def(args.def_file)
    except (ValueError, AttributeError) as error:
        print(f"FAIL {args.def_file} cannot be read: {error}")
        print("FLOORPLAN CHECK FAIL")
        return 1
    faults, report = check(design, settings, sizes, classes, read_via_layers([settings["tech_lef"]]), args.final)
    print(json.dumps(report, indent=1))
    for fault in faults:
        print(f"FAIL {fault}")
    print("FLOORPLAN CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
