"""Stage times and machine memory of one make run, from its logs.

usage: run_stages.py BUILD_DIR RUN_LOG MEMORY_LOG

BUILD_DIR is the run's build folder. RUN_LOG is the run's output, with a
line 'start YYYY-MM-DDTHH:MM:SSZ ...' before it and 'end YYYY-MM-DDTHH:MM:SSZ
...' after it. MEMORY_LOG holds one sample a line,
'YYYY-MM-DDTHH:MM:SSZ used_kb=N load=X', of the machine's used memory
(MemTotal less MemAvailable).

A flow stage ends when its last log is written (the log's time); it starts
where the stage before it ended. The sign-offs are timed by their folders'
marker and report, the project's checks by what lies between. Each stage's peak is the largest sample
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


def run_windows(build, run_log):
    """Start and end of the run, and the windows of the sign-offs and checks.

    The run's output passes through pipes that buffer it, so its lines'
    times are not used. A sign-off starts when its folder's marker
    (.signoff) is written and ends with its report.json; the checks of a
    revision run from the end of its sign-off to the start of the next one,
    or to the end of the run.
    """
    with open(run_log) as handle:
        text = handle.read()
    first = re.search(r"^start (\S+)Z", text, re.M)
    last = re.search(r"^end (\S+)Z", text, re.M)
    if not first or not last:
        raise ValueError(f"{run_log}: no start or end line")
    start = dt.datetime.fromisoformat(first.group(1)).replace(tzinfo=UTC)
    finish = dt.datetime.fromisoformat(last.group(1)).replace(tzinfo=UTC)

    def mtime(*parts):
        path = os.path.join(build, *parts)
        if not os.path.exists(path):
            raise ValueError(f"{path} is missing")
        return dt.datetime.fromtimestamp(os.path.getmtime(path), UTC)

    base_begin, base_end = mtime("signoff/pnm/.signoff"), mtime("signoff/pnm/report.json")
    eco_begin, eco_end = mtime("signoff/pnm_eco/.signoff"), mtime("signoff/pnm_eco/report.json")
    windows = [
        ("pnm", "sign-off (signoff run --release)", base_begin, base_end),
        ("pnm", "project's checks", base_end, eco_begin),
        ("pnm_eco", "sign-off (signoff run --release)", eco_begin, eco_end),
        ("pnm_eco", "project's checks", eco_end, finish),
    ]
    return start, finish, windows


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
    start, finish, windows = run_windows(build, run_log)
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
    hours, rest = divmod(int((finish - start).total_seconds()), 3600)
    print(f"Whole run: {start:%H:%M:%S} to {finish:%H:%M:%S} UTC, {hours} h {rest // 60} min; "
          f"machine peak {overall:.1f} GB")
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
