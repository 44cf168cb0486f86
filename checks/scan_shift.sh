#!/usr/bin/env bash
# Scan shift simulation through every chain

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CHECK scan_shift FAIL: $*"
  exit 1
}

# Read the options
netlist=""
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) plusargs+=(+fault); shift ;;
    -*) fail "unknown option $1 (use [NETLIST] [--fault])" ;;
    *) netlist=$1; shift ;;
  esac
done

# Find the placed database that the flow writes
if [ -z "$netlist" ]; then
  [ -f flow/flow.mk ] || fail "flow/flow.mk is missing, so the default netlist is unknown"
  build_dir=$(sed -n 's/^FLOW_BUILD_DIR *?= *\$(CURDIR)\///p' flow/flow.mk)
  grep -q '^\$(FLOW_BUILD_DIR)/4_place.odb:' flow/flow.mk || fail "flow/flow.mk has no 4_place.odb target"
  [ -n "$build_dir" ] || fail "FLOW_BUILD_DIR cannot be read from flow/flow.mk"
  netlist=$build_dir/4_place.odb
fi
[ -f "$netlist" ] || fail "$netlist is missing"
echo "scan: netlist $netlist"

# Find the tools and models
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "the kit's cell models are missing ($kit)"
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -f tests/scan_shift_tb.sv ] || fail "tests/scan_shift_tb.sv is missing"
macros=$(ls tb/macros/*.v 2>/dev/null)
[ -n "$macros" ] || fail "no macro models in tb/macros"

# One folder for each netlist, so that checks of several layouts can run together
build=build/checks/scan_shift_$(echo "$netlist" | sed 's|^build/||; s|[/.]|_|g')
mkdir -p "$build"
rm -f "$build"/netlist.v "$build"/cells.v "$build"/chains.txt* "$build"/shift.vvp "$build"/*.log

# Write the database out as Verilog
case "$netlist" in
  *.odb)
    command -v openroad >/dev/null || fail "openroad is not on PATH"
    echo "scan: writing the database as Verilog"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$build/netlist.v" >"$build/write_verilog.tcl"
    timeout 600 openroad -exit -no_init -threads 1 "$build/write_verilog.tcl" >"$build/write_verilog.log" 2>&1
    [ -s "$build/netlist.v" ] || { tail -5 "$build/write_verilog.log"; fail "openroad wrote no netlist from $netlist"; }
    verilog=$build/netlist.v
    ;;
  *.v) verilog=$netlist ;;
  *) fail "$netlist is neither a .odb database nor a .v netlist" ;;
esac

# Trace the chains in the netlist
echo "scan: tracing the chains"
python3 checks/scan_chains.py "$verilog" --kit "$kit" --macros $macros \
  --models "$build/cells.v" --chains "$build/chains.txt" | tee "$build/trace.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
  reason=$(grep -m1 -E "problem:|error:" "$build/trace.log" | sed 's/^scan: //')
  count=$(grep -c "problem:" "$build/trace.log")
  [ -n "$reason" ] || reason="the tracer stopped with status $status"
  [ "$count" -gt 1 ] && reason="$reason, and $((count - 1)) more"
  fail "$reason"
fi

# Simulate the shift with the traced lengths and polarities
chain_args=$(awk '{printf "+length%d=%d +invert%d=%d ", $1, $2, $1, $3}' "$build/chains.txt")
used_macros=$(cat "$build/chains.txt.macros")
echo "scan: compiling the netlist with Icarus"
iverilog -g2012 -o "$build/shift.vvp" -s scan_shift_tb "$build/cells.v" $used_macros \
  "$verilog" tests/scan_shift_tb.sv >"$build/compile.log" 2>&1
status=$?
grep -v -E "UDP primitive already exists|sorry: ifnone" "$build/compile.log"
[ $status -eq 0 ] && [ -f "$build/shift.vvp" ] || fail "Icarus cannot compile the netlist ($(grep -m1 error "$build/compile.log"))"
echo "scan: simulating"
timeout 1800 vvp -n "$build/shift.vvp" $chain_args "${plusargs[@]}" >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"
[ $status -eq 124 ] && fail "the simulation ran past 30 minutes"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
if ! grep -q "^scan: PASS" "$build/run.log"; then
  reason=$(grep -m1 "^scan: FAIL" "$build/run.log" | sed 's/^scan: FAIL, //')
  fail "${reason:-the simulation gave no verdict}"
fi
echo "CHECK scan_shift PASS"
exit 0
