#!/usr/bin/env bash
# The project's own checks of a revision's final layout
#
#   checks/final_checks.sh base        the base (build/flow)
#   checks/final_checks.sh eco         the ECO revision (build/eco)
#   checks/final_checks.sh round       rounded magnitude on the base (build/round/pnm_round)
#   checks/final_checks.sh eco_round   rounded magnitude on the ECO revision (build/round/pnm_eco_round)
#
# The checks read the built files named below and build nothing: a missing
# file fails them, and no stage is started. Every check runs before the
# verdict, so that all of them are seen.
#   base:      xprop and random starts (RTL), scan shift, SLVT share, clock tree at 3 corners x 2 modes
#   eco:       frozen places, SLVT share, scan shift, clock tree at 3 corners x 2 modes
#   round:     as base, on the patched copy, with frozen places and the ECO's exception list
#   eco_round: as eco, with the ECO's exception list

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "CHECK final_checks FAIL: $*"
  exit 1
}

revision=${1:-}
case "$revision" in
  base) dir=build/flow; sdc_dir=flow ;;
  eco) dir=build/eco; sdc_dir=build/eco ;;
  round) dir=build/round/pnm_round; sdc_dir=$dir; config=signoff/pnm_round.toml ;;
  eco_round) dir=build/round/pnm_eco_round; sdc_dir=$dir; config=signoff/pnm_eco_round.toml ;;
  *) fail "name the revision: base, eco, round or eco_round" ;;
esac

# The built files that the checks read
need=("$dir/8_final.odb" "$dir/8_final.spef" "$sdc_dir/pnm_func.sdc" "$sdc_dir/pnm_shift.sdc")
[ "$revision" = base ] || need+=("$dir/route/7_route.odb")
case "$revision" in
  round|eco_round) need+=("$dir/route/7_round_edits.txt" build/round/src/patched) ;;
esac
[ "$revision" = eco_round ] && need+=(build/flow/7_eco.odb)
missing=0
for file in "${need[@]}"; do
  if [ ! -f "$file" ]; then
    echo "final_checks: $file is missing"
    missing=1
  fi
done
[ $missing -eq 0 ] || fail "built files are missing; build the $revision revision first"

status=0
failed=()
check() {
  local name=$1; shift
  echo "=== final_checks $revision: $name"
  "$@"
  if [ $? -ne 0 ]; then
    status=1
    failed+=("$name")
  fi
}

case "$revision" in
  base)
    check xprop bash checks/xprop.sh
    check random_start bash checks/random_start.sh
    ;;
  round)
    check xprop bash checks/xprop.sh --design eco/round_design.json
    check random_start bash checks/random_start.sh --design eco/round_design.json
    ;;
esac
if [ "$revision" != base ]; then
  check frozen_places env FROZEN_PLACES_START=$dir/route/7_route.odb FROZEN_PLACES_FINAL=$dir/8_final.odb \
    openroad -exit -no_init checks/frozen_places.tcl
fi
case "$revision" in
  round|eco_round)
    check round_exceptions python3 eco/round_exceptions.py $config $dir/route/7_round_edits.txt
    check change_count env CHANGE_COUNT_START=$dir/route/7_route.odb CHANGE_COUNT_FINAL=$dir/8_final.odb \
      CHANGE_COUNT_MAX=1500 openroad -exit -no_init checks/change_count.tcl
    ;;
esac
if [ "$revision" = eco_round ]; then
  check "change_count against the base (reported)" env CHANGE_COUNT_START=build/flow/7_eco.odb \
    CHANGE_COUNT_FINAL=$dir/8_final.odb CHANGE_COUNT_MAX=none openroad -exit -no_init checks/change_count.tcl
fi
check vt_share openroad -exit -no_init -db $dir/8_final.odb checks/vt_share.tcl
check scan_shift bash checks/scan_shift.sh $dir/8_final.odb
for corner in slow typical fast; do
  for mode in func shift; do
    check "clock_tree $corner $mode" env CLOCK_TREE_DB=$dir/8_final.odb CLOCK_TREE_SPEF=$dir/8_final.spef \
      CLOCK_TREE_SDC=$sdc_dir/pnm_$mode.sdc CLOCK_TREE_CORNER=$corner \
      openroad -exit -no_init -threads 4 checks/clock_tree.tcl
  done
done

if [ $status -eq 0 ]; then
  echo "CHECK final_checks PASS: every check of the $revision revision passed"
else
  echo "CHECK final_checks FAIL: $revision revision: ${failed[*]}"
fi
exit $status
