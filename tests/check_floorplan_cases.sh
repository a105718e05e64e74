#!/bin/sh
# The floorplan check passes on the placed database and on it with a spare group added, and fails on
# every case in tests/cases/floorplan/.
# Usage: tests/check_floorplan_cases.sh [placed.odb]
set -u
placed=${1:-build/ordos_dpr/3_place.odb}
out=build/tests/check_floorplan
mkdir -p "$out"
openroad="openroad -no_init -no_splash -exit -threads ${THREADS:-8}"
status=0

if ! CHECK_DB=$placed $openroad flow/scripts/check_floorplan.tcl > "$out/placed.log" 2>&1; then
  echo "FAIL the placed database fails the check ($out/placed.log)"
  status=1
fi

if ! CASE_DB=$placed CASE_OUT=$out/spare_group.odb $openroad tests/cases/spares/one_group.tcl \
    > "$out/spare_group.edit.log" 2>&1; then
  echo "FAIL spare_group: the group could not be added ($out/spare_group.edit.log)"
  status=1
elif ! CHECK_DB=$out/spare_group.odb $openroad flow/scripts/check_floorplan.tcl > "$out/spare_group.log" 2>&1; then
  echo "FAIL spare_group: the check fails with a spare group added ($out/spare_group.log)"
  status=1
else
  echo "ok   spare_group: $(grep -m1 "^Spare cells" "$out/spare_group.log")"
fi

for case in tests/cases/floorplan/*.tcl; do
  name=$(basename "$case" .tcl)
  expected=$(sed -n 's/^# expect: //p' "$case")
  if ! CASE_DB=$placed CASE_OUT=$out/$name.odb $openroad "$case" > "$out/$name.edit.log" 2>&1; then
    echo "FAIL $name: the case could not be applied ($out/$name.edit.log)"
    status=1
    continue
  fi
  if CHECK_DB=$out/$name.odb $openroad flow/scripts/check_floorplan.tcl > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    status=1
  elif ! grep "^FAIL " "$out/$name.log" | grep -qF "$expected"; then
    echo "FAIL $name: the check failed without '$expected' ($out/$name.log)"
    status=1
  else
    echo "ok   $name: $(grep "^FAIL " "$out/$name.log" | grep -m1 -F "$expected")"
  fi
done
exit $status
