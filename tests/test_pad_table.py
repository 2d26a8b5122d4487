#!/usr/bin/env python3
"""The pad table passes a ring laid out from the floorplan's lists and refuses one with a pad removed or two swapped."""

import csv
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/pad_table.py"
SETTINGS = ROOT / "flow/settings.tcl"
sys.path.insert(0, str(ROOT / "scripts"))
import pad_table  # noqa: E402

DIE = (2990400, 2668680)
RING_START = 320000
PAD = (80000, 180000)
BOND = 70000
OUTPUTS = {"mac_clk", "mac_ready", "dac_clk", "dac_txen", "spi_miso", "spi_irq", "jtag_tdo"}
SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss", "IOVDD": "sg13g2_IOPadIOVdd",
                "IOVSS": "sg13g2_IOPadIOVss"}

LEF = """VERSION 5.8 ;
MACRO bondpad_70x70
  CLASS COVER ;
  SIZE 70.0 BY 70.0 ;
END bondpad_70x70
""" + "".join(f"""MACRO {cell}
  CLASS PAD {kind} ;
  SIZE 80.000 BY 180.000 ;
END {cell}
""" for cell, kind in [("sg13g2_IOPadIn", "INPUT"), ("sg13g2_IOPadOut16mA", "OUTPUT"), ("sg13g2_IOPadVdd", "POWER"),
                       ("sg13g2_IOPadVss", "POWER"), ("sg13g2_IOPadIOVdd", "POWER"), ("sg13g2_IOPadIOVss", "POWER")])


def port_of(instance):
    for supply in ("iovdd", "iovss", "vdd", "vss"):
        if instance.endswith(f".u_{supply}"):
            return supply.upper(), True
    if instance.startswith("g_"):
        bus, rest = instance[2:].split("[", 1)
        return f"{bus}[{rest.split(']')[0]}]", False
    return instance[len("u_pad_"):].split(".")[0], False


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_def(path, sides):
    """A die with only its pad ring, laid out as the floorplan lays it."""
    width, height = DIE
    components = []
    signal_pins = []
    supply_ports = {net: [] for net in SUPPLY_CELLS}
    nets = []
    supply_nets = {net: [] for net in SUPPLY_CELLS}
    spans = {"south": width, "north": width, "east": height, "west": height}
    for side, names in sides.items():
        pitch = (spans[side] - 2 * RING_START) // len(names)
        for index, instance in enumerate(names):
            along = RING_START + index * pitch + pitch // 2 - PAD[0] // 2
            if side == "south":
                pad, bond, orient = (along, 140000), (along + 5000, 70000), "N"
            elif side == "north":
                pad, bond, orient = (along, height - 320000), (along + 5000, height - 140000), "FS"
            elif side == "east":
                pad, bond, orient = (width - 320000, along), (width - 140000, along + 5000), "W"
            else:
                pad, bond, orient = (140000, along), (70000, along + 5000), "FW"
            port, supply = port_of(instance)
            cell = SUPPLY_CELLS[port] if supply else ("sg13g2_IOPadOut16mA" if port.split("[")[0] in OUTPUTS
                                                       or port.startswith("dac_data") else "sg13g2_IOPadIn")
            components.append(f"    - {escape(instance)} {cell} + FIXED ( {pad[0]} {pad[1]} ) {orient} ;")
            components.append(f"    - IO_BOND_{escape(instance)} bondpad_70x70 + FIXED ( {bond[0]} {bond[1]} ) {orient} ;")
            centre = (bond[0] + BOND // 2, bond[1] + BOND // 2)
            terminal = f"+ PORT + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( {centre[0]} {centre[1]} ) N"
            if supply:
                supply_ports[port].append(terminal)
                supply_nets[port].append(f"( IO_BOND_{escape(instance)} pad )")
            else:
                direction = "OUTPUT" if cell == "sg13g2_IOPadOut16mA" else "INPUT"
                signal_pins.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL {terminal} ;")
                nets.append(f"    - {port} ( PIN {port} ) ( {escape(instance)} pad ) ( IO_BOND_{escape(instance)} pad ) "
                            "+ USE SIGNAL ;")
    pins = [f"    - {net} + NET {net} + SPECIAL + DIRECTION INPUT + USE {'GROUND' if net.endswith('SS') else 'POWER'} "
            f"{' '.join(ports)} ;" for net, ports in supply_ports.items() if ports] + signal_pins
    special = [f"    - {net} ( PIN {net} ) ( * {net.lower()} ) {' '.join(terms)} "
               f"+ USE {'GROUND' if net.endswith('SS') else 'POWER'} ;" for net, terms in supply_nets.items() if terms]
    text = [
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN pamlico_tx ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN",
    ]
    path.write_text("\n".join(text) + "\n")


def write_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pamlico_tx")
    ring = layout.create_cell("sealring")
    die = db.Box(0, 0, *DIE)
    ring.shapes(layout.layer(39, 4)).insert(die)
    for layer, start in (((39, 0), 32200), ((9, 0), 25000)):
        outer = db.Region(die.enlarged(-start, -start))
        inner = db.Region(die.enlarged(-start - 4200, -start - 4200))
        ring.shapes(layout.layer(*layer)).insert(outer - inner)
    top.insert(db.CellInstArray(ring.cell_index(), db.Trans()))
    layout.write(str(path))


def run(folder, sides):
    def_path = folder / "case.def"
    csv_path = folder / "pads.csv"
    csv_path.unlink(missing_ok=True)
    write_def(def_path, sides)
    result = subprocess.run([sys.executable, str(SCRIPT), str(def_path), "--gds", str(folder / "case.gds"),
                             "--settings", str(SETTINGS), "--lef", str(folder / "pads.lef"), "--csv", str(csv_path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, csv_path


def main():
    expected, _, _ = pad_table.read_settings(str(SETTINGS))
    total = sum(len(names) for names in expected.values())

    removed = {side: list(names) for side, names in expected.items()}
    gone = removed["south"].pop(removed["south"].index("u_pad_rst_n.u_pad"))
    swapped = {side: list(names) for side, names in expected.items()}
    first = swapped["north"].index("u_pad_mac_ready.u_pad")
    swapped["north"][first], swapped["north"][first + 1] = swapped["north"][first + 1], swapped["north"][first]

    cases = [
        ("pad removed", removed, f"pad {gone} (south side) is missing"),
        ("two pads swapped", swapped, "north side out of order"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        (folder / "pads.lef").write_text(LEF)
        write_gds(folder / "case.gds")

        code, output, csv_path = run(folder, expected)
        rows = list(csv.DictReader(csv_path.open())) if csv_path.exists() else []
        if code == 0 and len(rows) == total:
            print(f"ok   the ring of the floorplan's lists passes with {len(rows)} pads")
        else:
            print(f"FAIL the ring of the floorplan's lists: exit {code}, {len(rows)} rows\n{output}")
            failures += 1

        for label, sides, message in cases:
            code, output, _ = run(folder, sides)
            if code == 1 and message in output and "PAD TABLE FAIL" in output:
                print(f"ok   {label}: refused ({message})")
            else:
                print(f"FAIL {label}: exit {code}, expected '{message}'\n{output}")
                failures += 1

    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
