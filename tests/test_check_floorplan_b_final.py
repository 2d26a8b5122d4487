#!/usr/bin/env python3
"""The final-database mode of revision B's floorplan check passes a DEF and fails copies with a planted fault."""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
CHECK = ROOT / "scripts/check_floorplan_b.py"

import check_floorplan_b  # noqa: E402


class Layout:
    def __init__(self, text):
        self.text = text
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        self.notch = [int(v) for v in box.groups()]
        self.notch_middle = ((self.notch[0] + self.notch[2]) // 2, (self.notch[1] + self.notch[3]) // 2)

    def add_component(self, line):
        return self.text.replace("END COMPONENTS", f"    {line}\nEND COMPONENTS", 1)

    def move_cell(self, x, y):
        pattern = re.compile(r"^(\s*- _\d+_ sg13g2_\w+ .*?\+ PLACED \( )(-?\d+) (-?\d+)", re.M)
        match = pattern.search(self.text)
        return self.text[:match.start()] + f"{match.group(1)}{x} {y}" + self.text[match.end():]

    def add_routing(self, routing):
        """The text with routing added to the first net that has terms."""
        start = self.text.index("\nNETS ")
        match = re.compile(r"^\s*- \S+ \(.*?;$", re.M | re.S).search(self.text, start)
        entry = match.group(0)
        keyword = "NEW" if "ROUTED" in entry else "+ ROUTED"
        return self.text[:match.end() - 1] + f"\n      {keyword} {routing} ;" + self.text[match.end():]

    def cut_scan_input(self, bit):
        term = rf"( g_mac_data\[{bit}\].u_pad.u_pad p2c )"
        assert term in self.text, term
        return self.text.replace(term, "", 1)

    def add_delay_cell(self, bit):
        """A delay cell between a scan-in pad and the load of its net, as a hold repair puts there."""
        term = rf"( g_mac_data\[{bit}\].u_pad.u_pad p2c )"
        text = self.text.replace(term, "( hold_test X )", 1)
        layout = Layout(text)
        middle = (self.notch[0] // 2, self.notch[1] // 2)
        text = layout.add_component(f"- hold_test sg13g2_dlygate4sd3_1 + PLACED ( {middle[0]} {middle[1]} ) N ;")
        return text.replace("END NETS", f"    - hold_test_in {term} ( hold_test A ) + USE SIGNAL ;\nEND NETS", 1)


def run(text, settings):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "case.def"
        path.write_text(text)
        result = subprocess.run([sys.executable, str(CHECK), "--final", "--settings", settings, str(path)],
                                capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def main():
    def_path, settings = sys.argv[1], sys.argv[2]
    layout = Layout(pathlib.Path(def_path).read_text())
    west = layout.notch[0] - 10 * layout.units
    east = layout.notch[2] + 10 * layout.units
    inside = layout.notch_middle
    outside = (layout.notch[0] // 2, layout.notch[1] // 2)

    # A placed layout takes one wire outside the notch, since the final mode
    # refuses a layout with no routing at all.
    unrouted = {}
    if not re.search(r"^\s*\+ ROUTED ", layout.text[layout.text.index("\nNETS "):], re.M):
        unrouted = {"the layout without routing": (layout.text, 1, "no net is routed")}
        layout = Layout(layout.add_routing(f"Metal2 ( {outside[0]} {outside[1]} ) ( * {outside[1] + 5000} )"))
    tech_lef = check_floorplan_b.read_settings(str(ROOT / settings))["tech_lef"]
    top_via = next(name for name, layers in check_floorplan_b.read_via_layers([tech_lef]).items()
                   if "TopMetal1" in layers)

    # (text, exit, a line the output must hold)
    cases = {
        "the layout as it is": (layout.text, 0, "FLOORPLAN CHECK PASS"),
        "a delay cell after a scan-in pad": (layout.add_delay_cell(2), 0, "FLOORPLAN CHECK PASS"),
        "a logic cell in the notch": (layout.move_cell(*inside), 1, "lies in the notch"),
        "a filler in the notch": (layout.add_component(
            f"- filler_test sg13g2_fill_1 + PLACED ( {inside[0]} {inside[1]} ) N ;"), 1,
            "filler_test (sg13g2_fill_1) lies in the notch"),
        "Metal3 across the notch, no point inside": (layout.add_routing(
            f"Metal3 ( {west} {inside[1]} ) ( {east} * )"), 1, "is routed in the notch on Metal3"),
        "a TopMetal1 wire": (layout.add_routing(
            f"TopMetal1 ( {outside[0]} {outside[1]} ) ( {outside[0] + 5000} * )"), 1, "is routed on TopMetal1"),
        "a via up to TopMetal1": (layout.add_routing(
            f"Metal5 ( {outside[0]} {outside[1]} ) {top_via}"), 1, "up to TopMetal1"),
        "a via of no known layers": (layout.add_routing(
            f"Metal2 ( {outside[0]} {outside[1]} ) Via9_test"), 1, "in no LEF or VIAS section"),
        "chain 3 cut at its scan-in pad": (layout.cut_scan_input(3), 1, "not 8 chains"),
        **unrouted,
    }
    failures = 0
    for name, (text, expected, line) in cases.items():
        code, output = run(text, settings)
        if code == expected and line in output:
            found = next((row for row in output.splitlines() if line in row), line)
            print(f"ok   {name}: exit {code} ({found.strip()})")
        else:
            faults = "\n".join(row for row in output.splitlines() if row.startswith("FAIL"))
            print(f"FAIL {name}: exit {code}, expected {expected} with '{line}'\n{faults}")
            failures += 1
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
