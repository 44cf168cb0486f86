"""Clock offset window of each revision from its timing reports.

usage: clock_window.py DESIGN=FOLDER [DESIGN=FOLDER ...]

Reads the crossing slacks of DESIGN_func_{slow,typical,fast}.rpt in FOLDER
(written by timing_report.tcl) and prints, for each
corner, the worst setup and hold slack in each direction and the offset
that clk_axi may have against clk_core at the pins. A later clk_axi takes
slack from the hold of clk_core to clk_axi paths and from the setup of
clk_axi to clk_core paths, and an earlier one from the other two. Exits
with 1 if a report or a crossing line is missing or a line cannot be read.
"""

import os
import re
import sys

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
DIRECTIONS = [("clk_core", "clk_axi"), ("clk_axi", "clk_core")]
LINE = re.compile(r"^crossing (clk_core|clk_axi) to (clk_core|clk_axi) (setup|hold) (\S+)$", re.M)


def read_crossings(path):
    with open(path) as report:
        text = report.read()
    if "Clock crossings (ps)" not in text:
        raise ValueError(f"{path}: no clock crossing section")
    figures = {}
    for launch, capture, kind, value in LINE.findall(text):
        key = (launch, capture, kind)
        if key in figures:
            raise ValueError(f"{path}: {key} given twice")
        figures[key] = float(value)
    for launch, capture in DIRECTIONS:
        for kind in ("setup", "hold"):
            if (launch, capture, kind) not in figures:
                raise ValueError(f"{path}: no {kind} slack from {launch} to {capture}")
    return figures


def main(arguments):
    print(".. list-table::")
    print("   :header-rows: 1")
    print("")
    for heading in ("Revision", "Corner", "Setup, core to AXI", "Hold, core to AXI",
                    "Setup, AXI to core", "Hold, AXI to core", "clk_axi later by at most",
                    "clk_axi earlier by at most"):
        marker = "*" if heading == "Revision" else " "
        print(f"   {marker} - {heading}")
    windows = {}
    for argument in arguments:
        design, _, folder = argument.partition("=")
        if not folder:
            raise ValueError(f"{argument}: not DESIGN=FOLDER")
        for corner, name in CORNERS:
            path = os.path.join(folder, f"{design}_func_{corner}.rpt")
            figures = read_crossings(path)
            later = min(figures[("clk_core", "clk_axi", "hold")], figures[("clk_axi", "clk_core", "setup")])
            earlier = min(figures[("clk_axi", "clk_core", "hold")], figures[("clk_core", "clk_axi", "setup")])
            print(f"   * - ``{design}``")
            print(f"     - {name}")
            for launch, capture in DIRECTIONS:
                for kind in ("setup", "hold"):
                    print(f"     - {figures[(launch, capture, kind)]:.1f} ps")
            print(f"     - {later:.1f} ps")
            print(f"     - {earlier:.1f} ps")
            old = windows.get(design, (later, earlier))
            windows[design] = (min(old[0], later), min(old[1], earlier))
    print("")
    for design, (later, earlier) in windows.items():
        print(f"{design}: clk_axi may arrive at most {later:.1f} ps later and {earlier:.1f} ps earlier than clk_core")
        if later < 0 or earlier < 0:
            print(f"{design}: the crossings fail with the pins aligned")
            return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"clock_window.py: {error}")
        sys.exit(1)
