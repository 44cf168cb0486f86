#!/usr/bin/env bash
# Four-state reset check in Icarus

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CHECK xprop FAIL: $*"
  exit 1
}

# Read the options
rtl_dir=rtl
design=design.json
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --fault) plusargs+=(+fault); shift ;;
    *) fail "unknown option $1 (use --rtl DIR, --design FILE or --fault)" ;;
  esac
done

# Find the tools and sources
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
[ -f "$design" ] || fail "$design is missing"
sources=$(python3 -c "
import json
for name in json.load(open('$design'))['files']:
    print(name.replace('rtl/', '$rtl_dir/', 1) if name.startswith('rtl/') else name)
") || fail "$design cannot be read"
for file in $sources tests/xprop_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
models=$(ls tb/macros/*.v 2>/dev/null)
[ -n "$models" ] || fail "no macro models in tb/macros"

build=build/checks/xprop$([ "$design" = design.json ] || echo _$(basename "$design" .json))
mkdir -p "$build"
rm -f "$build/xprop.vvp" "$build/compile.log" "$build/run.log"

# Compile the RTL with the macro models
# Icarus reports a sensitivity note for every constant select in an
# always_comb, which is harmless, so those lines are counted and not shown.
echo "xprop: compiling $(echo "$sources" | wc -w) RTL files from $rtl_dir with Icarus"
iverilog -g2012 -gsupported-assertions -o "$build/xprop.vvp" -s xprop_tb \
  $sources $models tests/xprop_tb.sv >"$build/compile.log" 2>&1
status=$?
notes=$(grep -c "constant selects in always_\* processes" "$build/compile.log")
grep -v "constant selects in always_\* processes" "$build/compile.log"
echo "xprop: $notes sensitivity notes left out of the log above"
if [ $status -ne 0 ] || [ ! -f "$build/xprop.vvp" ]; then
  first=$(grep -v "constant selects" "$build/compile.log" | grep -m1 -E "error|sorry")
  fail "Icarus cannot compile the RTL ($first)"
fi

# Run the three resets
echo "xprop: simulating power-up, core reset alone and axi reset alone"
timeout 60 vvp -n "$build/xprop.vvp" "${plusargs[@]}" >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 124 ] && fail "the simulation ran past 60 seconds"
grep -q "^xprop: PASS" "$build/run.log" && ! grep -q "^xprop: FAIL" "$build/run.log"
passed=$?
if [ $status -ne 0 ]; then
  fail "the simulation stopped with status $status"
fi
if [ $passed -ne 0 ]; then
  summary=$(grep "unknown in" "$build/run.log" | sed 's/^xprop: //' | paste -sd, -)
  [ -n "$summary" ] || summary=$(grep -m1 -E "FAIL|no response" "$build/run.log" | sed 's/^xprop: //')
  [ -n "$summary" ] || summary="the simulation gave no verdict"
  fail "$summary"
fi
echo "CHECK xprop PASS"
exit 0
