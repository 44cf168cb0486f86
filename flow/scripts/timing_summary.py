"""Summary of the timing reports of every revision, against the sign-off's figures.

usage: timing_summary.py BUILD_DIR

Reads the reports of make timing-reports, eco-timing-reports and
LEVEL-timing-reports (BUILD_DIR/views/timing, BUILD_DIR/eco/views/timing and
BUILD_DIR/round/LEVEL/views/timing) and the sign-off report of each revision
(BUILD_DIR/signoff/NAME/report.json). Prints an RST table of worst setup
and hold slack per revision, mode and corner, and a line per figure that
differs from the sign-off's by more than 0.05 ps. Exits with 1 if a figure
differs, a report or figure is missing, or a line cannot be read.
"""

import json
import os
import re
import sys

CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift"]
REVISIONS = [("pnm", "views/timing", "signoff/pnm/report.json"),
             ("pnm_eco", "eco/views/timing", "signoff/pnm_eco/report.json"),
             ("pnm_round", "round/pnm_round/views/timing", "signoff/pnm_round/report.json"),
             ("pnm_eco_round", "round/pnm_eco_round/views/timing", "signoff/pnm_eco_round/report.json")]


def read_report(path):
    """Worst setup and hold slack (ps) and failing endpoint counts of one report."""
    with open(path) as report:
        text = report.read()
    figures = {}
    for key, pattern in [("setup", r"^worst slack max (-?[0-9.]+)$"),
                         ("hold", r"^worst slack min (-?[0-9.]+)$"),
                         ("setup_failing", r"^setup failing endpoints ([0-9]+)$"),
                         ("hold_failing", r"^hold failing endpoints ([0-9]+)$")]:
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise ValueError(f"{path}: {key} found {len(found)} times")
        figures[key] = float(found[0])
    if "as stated (case analysis held)" not in text:
        raise ValueError(f"{path}: the mode's case analysis is not stated as held")
    return figures


def main(build):
    failures = []
    rows = []
    for design, folder, signoff_path in REVISIONS:
        with open(os.path.join(build, signoff_path)) as handle:
            signoff = json.load(handle)["figures"]
        for mode in MODES:
            setups, holds, failing = [], [], 0
            for corner, name in CORNERS:
                report = read_report(os.path.join(build, folder, f"{design}_{mode}_{corner}.rpt"))
                failing += int(report["setup_failing"] + report["hold_failing"])
                for kind, values in (("setup", setups), ("hold", holds)):
                    key = f"{kind}_slack_{mode}_{name}_ns"
                    if key not in signoff:
                        raise ValueError(f"{signoff_path}: no figure {key}")
                    theirs = signoff[key] * 1000.0
                    ours = report[kind]
                    values.append(ours)
                    if abs(ours - theirs) > 0.05 + 1e-9:
                        failures.append(f"{design} {mode} {name} {kind}: report {ours:+.1f} ps, "
                                        f"sign-off {theirs:+.3f} ps")
            rows.append((design, mode, setups, holds, failing))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Revision, mode")
    print("     - Setup SS / TT / FF")
    print("     - Hold SS / TT / FF")
    print("     - Failing endpoints")
    for design, mode, setups, holds, failing in rows:
        print(f"   * - ``{design}``, {mode}")
        print("     - " + " / ".join(f"{value:+,.1f}" for value in setups))
        print("     - " + " / ".join(f"{value:+,.1f}" for value in holds))
        print(f"     - {failing}")
    print()
    if failures:
        for line in failures:
            print(f"differs: {line}")
        print(f"TIMING SUMMARY FAIL: {len(failures)} figures differ from the sign-off's")
        return 1
    print("TIMING SUMMARY PASS: all 24 figures equal the sign-off's within 0.05 ps")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: timing_summary.py BUILD_DIR")
        sys.exit(1)
    try:
        sys.exit(main(sys.argv[1]))
    except (OSError, ValueError, KeyError) as error:
        print(f"TIMING SUMMARY FAIL: {error}")
        sys.exit(1)
