#!/usr/bin/env bash
# Bad inputs of the derivative's floorplan, spare and derate checks: each
# check must pass its item on the placed layout and fail it on the case.
# Run from the repository root after the variant l128 is placed.
set -u
cd "$(dirname "$0")/../../.."

results=${1:-build/flow/results/asap7/rcb/l128}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cases=$results/l128_cases
config=flow/config_l128.mk

rm -rf "$cases"
python3 tests/cases/l128/make_cases.py "$results/3_place.def" constraints/rcb_l128_func.sdc "$cases" || exit 1

floorplan_check() {
  FLOORPLAN_DEF=$results/2_floorplan.def PLACED_DEF=$1 CONFIG=$config OUTLINE=flow/outline_l128.mk \
    PLATFORM_DIR=$platform openroad -exit -no_init scripts/check_floorplan.tcl
}
spare_check() {
  python3 scripts/check_spares.py --def "$1" --lef-dir "$platform/lef" --config $config --stage placed --design rcb_l128
}
derate_check() {
  PLATFORM_DIR=$platform NETLIST=$results/3_place.v RCB_TOP=rcb_l128 REGISTER_FILES=12 SDC_FILES=$1 \
    openroad -exit -no_init scripts/check_derates.tcl
}

status=0
for entry in upper_file_moved:floorplan_check:def too_few_clusters:spare_check:def \
             spare_on_pin_edge:spare_check:def derate_file_left_out:derate_check:sdc; do
  IFS=: read -r name check kind <<< "$entry"
  item=$(cat "$cases/$name.expected")
  good=$results/3_place.def
  [ "$kind" = sdc ] && good=constraints/rcb_l128_func.sdc
  $check "$good" > "$cases/$name.good.log" 2>&1
  $check "$cases/$name.$kind" > "$cases/$name.log" 2>&1
  failed=$?
  if ! grep -qF "PASS  $item " "$cases/$name.good.log"; then
    echo "FAIL  $name: the good input does not pass $item"
    status=1
  elif [ $failed -eq 0 ]; then
    echo "FAIL  $name was accepted"
    status=1
  elif grep -qF "FAIL  $item " "$cases/$name.log"; then
    echo "PASS  $name rejected: $(grep -m1 -F "FAIL  $item " "$cases/$name.log")"
  else
    echo "FAIL  $name was rejected elsewhere: $(grep -m1 '^FAIL' "$cases/$name.log")"
    status=1
  fi
done
exit $status
