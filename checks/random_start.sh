#!/usr/bin/env bash
# RTL runs of the bench from random starts, with the assertions on
#
# The bench is built with Verilator as for the sign-off's bench, with the
# macro models of tb/macros. Every run of design.json's bench list is made
# from three random starts (+verilator+rand+reset+2, seeds 1 to 3) and from
# all ones (+verilator+rand+reset+1). Each must end with BENCH PASS and no
# failed assertion. The bench switches the assertions on when it first
# releases the core reset, once every unit has been reset.
#
# --fault builds a copy of the RTL in which the histogram writes a counted
# sample back one cycle early (s3_valid loaded from s1_valid), runs the
# histogram test once from a zero start, and passes only if the histogram's
# write-back assertion fires. It shows that the assertions still judge once
# the bench has switched them on.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CHECK random_start FAIL: $*"
  exit 1
}

fault=0
design=design.json
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1; shift ;;
    --design) design=$2; shift 2 ;;
    *) fail "unknown option $1 (use --fault or --design FILE)" ;;
  esac
done

command -v verilator >/dev/null || fail "verilator is not on PATH"
[ -f "$design" ] || fail "$design is missing"
models=$(ls tb/macros/*.v 2>/dev/null)
[ -n "$models" ] || fail "no macro models in tb/macros"

build=$root/build/checks/random_start$([ $fault = 1 ] && echo _fault)$([ "$design" = design.json ] || echo _$(basename "$design" .json))
rm -rf "$build"
mkdir -p "$build"

# The RTL, or a copy with the planted fault
rtl_source=$(python3 -c "import json, os; print(os.path.dirname(json.load(open('$design'))['files'][-1]))") \
  || fail "$design cannot be read"
rtl_dir=$rtl_source
if [ $fault = 1 ]; then
  rtl_dir=$build/rtl
  cp -r "$rtl_source" "$rtl_dir"
  grep -q '      s3_valid <= s2_valid;' "$rtl_dir/pnm_hist.sv" || fail "the fault's line is not in pnm_hist.sv"
  sed -i 's/      s3_valid <= s2_valid;/      s3_valid <= s1_valid;/' "$rtl_dir/pnm_hist.sv"
fi

# Sources and runs from design.json
eval "$(python3 - "$rtl_source" "$rtl_dir" "$design" <<'EOF'
import json, shlex, sys
source, target = sys.argv[1] + "/", sys.argv[2] + "/"
d = json.load(open(sys.argv[3]))
rtl = [target + f[len(source):] if f.startswith(source) else f for f in d["files"]]
print("sources=" + shlex.quote(" ".join(rtl)))
print("benchfiles=" + shlex.quote(" ".join(d["bench"]["files"])))
print("top=" + shlex.quote(d["bench"]["top"]))
print("runs=(" + " ".join(shlex.quote(p) for p in d["bench"]["plusargs"]) + ")")
print("period=" + str(d["clocks"][0]["period_ns"]))
EOF
)" || fail "$design cannot be read"
[ ${#runs[@]} -gt 0 ] || fail "$design lists no bench runs"

echo "random_start: building the bench ($(echo $sources | wc -w) RTL files from $rtl_dir)"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$build/obj" --prefix Vbench --top-module "$top" -o bench \
  --x-initial unique --x-assign unique -j 4 -I"$(dirname "${benchfiles%% *}")" -I"$rtl_dir" -I. \
  $models $sources $benchfiles > "$build/build.log" 2>&1 || fail "the bench does not build (see $build/build.log)"
[ -x "$build/obj/bench" ] || fail "no bench binary in $build/obj"

# One run: its verdict from its last line and its failed assertions
run() {
  local log=$1; shift
  timeout 300 "$build/obj/bench" "$@" > "$log" 2>&1
  local status=$?
  local last
  # The bench's last word; Verilator's own report follows it
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if grep -q 'Assertion failed' "$log"; then
    echo "assertion $(grep -m1 'Assertion failed' "$log")"
  elif [ $status -ne 0 ]; then
    echo "exit $status"
  elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "no BENCH PASS"
  else
    echo "pass"
  fi
}

if [ $fault = 1 ]; then
  verdict=$(run "$build/hist.log" +verilator+seed+1 +test=hist +period_ns=$period)
  echo "random_start: planted fault, test=hist from a zero start: $verdict"
  case "$verdict" in
    "assertion "*pnm_hist.sv*) echo "CHECK random_start PASS: the histogram's write-back assertion fired on the planted fault" ;;
    *) fail "the histogram's write-back assertion did not fire on the planted fault ($verdict)" ;;
  esac
  exit 0
fi

failed=0
count=0
for plusargs in "${runs[@]}"; do
  for start in "2 1" "2 2" "2 3" "1 1"; do
    set -- $start
    name=$(echo "$plusargs" | sed 's/ +cases=[^ ]*//' | tr -d '+' | tr ' =/' '_-_')_rand$1_seed$2
    verdict=$(run "$build/$name.log" +verilator+rand+reset+$1 +verilator+seed+$2 $plusargs +period_ns=$period)
    count=$((count + 1))
    echo "random_start: $plusargs, +verilator+rand+reset+$1 seed $2: $verdict"
    [ "$verdict" = pass ] || failed=$((failed + 1))
  done
done
[ $failed -eq 0 ] || fail "$failed of $count runs failed"
echo "CHECK random_start PASS: $count runs from random starts and all ones"
