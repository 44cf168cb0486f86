"""Stage times and machine memory of one make run, from its logs.

usage: run_stages.py BUILD_DIR RUN_LOG MEMORY_LOG

BUILD_DIR is the run's build folder. RUN_LOG is the run's output with each
line prefixed by its UTC time (HH:MM:SS), and with a first line
'start YYYY-MM-DDTHH:MM:SSZ ...'. MEMORY_LOG holds one sample a line,
'YYYY-MM-DDTHH:MM:SSZ used_kb=N load=X', of the machine's used memory
(MemTotal less MemAvailable).

A flow stage ends when its last log is written (the log's time); it starts
where the stage before it ended. The sign-offs and the project's checks are
timed by their lines in RUN_LOG. Each stage's peak is the largest sample
taken while it ran, so it counts whatever else ran on the machine then.
Prints an RST table; exits with 1 if a stage's logs or lines are missing.
"""

import datetime as dt
import glob
import os
import re
import sys

UTC = dt.timezone.utc


def flow_stages(build):
    base = os.path.join(build, "flow/orfs/logs/asap7/pnm/base")
    eco = os.path.join(build, "eco/orfs/logs/asap7/pnm/base")
    eco_route = os.path.join(build, "eco/route/orfs/logs/asap7/pnm/base")
    stages = [
        ("pnm", "synthesis", base, ["1_1_*.log", "1_2_*.log", "1_synth.log"]),
        ("pnm", "scan flops and floorplan", base, ["2_*.log"]),
        ("pnm", "power grid", base, ["3_pdn.log"]),
        ("pnm", "global placement", base, ["4_1_place.log"]),
        ("pnm", "repair and detailed placement", base, ["4_2_repair.log"]),
        ("pnm", "clock tree", base, ["5_1_cts.log"]),
        ("pnm", "repair after the tree", base, ["5_2_cts_repair.log"]),
        ("pnm", "global route", base, ["6_groute.log"]),
        ("pnm", "detailed route", base, ["7_route.log"]),
        ("pnm", "routed ECO", base, ["7_eco_*.log"]),
        ("pnm", "fill and GDS", base, ["8_final.log", "6_1_merge.log"]),
        ("pnm", "views", base, ["9_views_*.log"]),
        ("pnm_eco", "extraction, edits and repair", eco_route, ["7_eco_extract.log", "7_eco_repair.log"]),
    ]
    sessions = sorted(glob.glob(os.path.join(eco_route, "7_eco_route_*.log")), key=os.path.getmtime)
    for path in sessions:
        name = os.path.basename(path)[:-4].replace("7_eco_", "").replace("_", " session ")
        stages.append(("pnm_eco", name, eco_route, [os.path.basename(path)]))
    stages += [
        ("pnm_eco", "fill and GDS", eco, ["8_final.log", "6_1_merge.log"]),
        ("pnm_eco", "views", eco, ["9_views_*.log"]),
        ("pnm", "timing reports", base, ["10_timing_*.log"]),
        ("pnm_eco", "timing reports", eco, ["10_timing_*.log"]),
    ]
    result = []
    for design, name, folder, patterns in stages:
        paths = [path for pattern in patterns for path in glob.glob(os.path.join(folder, pattern))]
        if not paths:
            raise ValueError(f"no log of {design} {name} in {folder}")
        end = max(dt.datetime.fromtimestamp(os.path.getmtime(path), UTC) for path in paths)
        result.append((design, name, end))
    return result


def run_windows(run_log):
    with open(run_log) as handle:
        lines = handle.read().splitlines()
    first = re.match(r"start (\S+)Z", lines[0]) if lines else None
    if not first:
        raise ValueError(f"{run_log}: no start line")
    start = dt.datetime.fromisoformat(first.group(1)).replace(tzinfo=UTC)
    day = start.date()

    def when(line):
        stamp = dt.datetime.combine(day, dt.time.fromisoformat(line[:8]), UTC)
        while stamp < start:
            stamp += dt.timedelta(days=1)
        return stamp

    def find(pattern, after=None):
        for line in lines[1:]:
            if re.match(r"\d\d:\d\d:\d\d ", line) and re.search(pattern, line[9:]):
                stamp = when(line)
                if after is None or stamp >= after:
                    return stamp
        raise ValueError(f"{run_log}: no line matches {pattern!r}")

    windows = []
    for design, revision in (("pnm", "base"), ("pnm_eco", "eco")):
        begin = find(rf"^signoff \S+: {design} \(")
        judged = find(rf"^SIGNOFF \w+ {design}[ :]", begin)
        checked = find(rf"^CHECK final_checks \w+.* {revision} revision", judged)
        windows.append((design, "sign-off (signoff run)", begin, judged))
        windows.append((design, "project's checks", judged, checked))
    return start, windows


def read_memory(memory_log):
    samples = []
    with open(memory_log) as handle:
        for line in handle:
            match = re.match(r"(\S+)Z used_kb=(\d+)", line)
            if not match:
                raise ValueError(f"{memory_log}: cannot read {line.strip()!r}")
            stamp = dt.datetime.fromisoformat(match.group(1)).replace(tzinfo=UTC)
            samples.append((stamp, int(match.group(2))))
    if not samples:
        raise ValueError(f"{memory_log}: no sample")
    return samples


def main(build, run_log, memory_log):
    start, windows = run_windows(run_log)
    samples = read_memory(memory_log)
    rows = []
    previous = start
    for design, name, end in flow_stages(build):
        rows.append((design, name, previous, end))
        previous = end
    rows += windows
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Revision")
    print("     - Stage")
    print("     - Ends (UTC)")
    print("     - Minutes")
    print("     - Peak used memory (GB)")
    for design, name, begin, end in rows:
        inside = [used for stamp, used in samples if begin <= stamp <= end + dt.timedelta(seconds=30)]
        peak = f"{max(inside) / 1048576:.1f}" if inside else "no sample"
        minutes = (end - begin).total_seconds() / 60.0
        print(f"   * - ``{design}``")
        print(f"     - {name}")
        print(f"     - {end:%H:%M:%S}")
        print(f"     - {minutes:.1f}")
        print(f"     - {peak}")
    print()
    overall = max(used for _, used in samples) / 1048576
    print(f"Machine peak over the run: {overall:.1f} GB")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: run_stages.py BUILD_DIR RUN_LOG MEMORY_LOG")
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"run_stages: {error}")
        sys.exit(1)
