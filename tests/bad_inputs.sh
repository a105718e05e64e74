#!/bin/sh
# Bad inputs for the project's own scripts, each of which must fail
set -u
cd "$(dirname "$0")/.."

build=build/ordos_dpr
work=$build/tests
cases=tests/cases
# The flow's shared settings read the build folder, kit and thread count from the environment.
openroad="env BUILD=$build FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=${THREADS:-4} openroad -no_init -no_splash -exit -threads ${THREADS:-4}"
mkdir -p "$work"
passed=0
failed=0

# expect_failure NAME TEXT COMMAND...: the command must exit non-zero and print TEXT
expect_failure() {
  name=$1
  text=$2
  shift 2
  log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed, see $log"
    failed=$((failed + 1))
  elif grep -q -- "$text" "$log"; then
    echo "ok   $name: $(grep -m 1 -- "$text" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the check failed without '$text', see $log"
    failed=$((failed + 1))
  fi
}

# latest PATTERN...: the newest stage database whose name matches, final.odb first
latest() {
  if [ -f $build/final.odb ]; then
    echo $build/final.odb
    return
  fi
  for pattern in "$@"; do
    ls $build/$pattern 2> /dev/null
  done | sort -V | tail -n 1
}

# derive NAME SCRIPT SOURCE: a changed copy of SOURCE written by SCRIPT
derive() {
  if [ -z "$3" ]; then
    echo "FAIL $1: no database to start from"
    failed=$((failed + 1))
    return 1
  fi
  if ! SOURCE_DATABASE=$3 TARGET_DATABASE=$work/$1.odb $openroad "$2" > "$work/$1.derive.log" 2>&1; then
    echo "FAIL $1: $2 did not run, see $work/$1.derive.log"
    failed=$((failed + 1))
    return 1
  fi
}

# Groups named on the command line run, else the first three. The idle power and scan shift groups
# simulate a changed copy of the flow's database, which takes several minutes each.
groups=${*:-slvt_share idle_power scan_shift}

for group in $groups; do
  case $group in
    slvt_share)
      expect_failure slvt_share_high "slvt_share FAIL: 75.00%" \
        env DESIGN_FILE=$cases/slvt_share_high/ordos_dpr.v $openroad scripts/slvt_share.tcl
      expect_failure slvt_share_missing "slvt_share FAIL: .* does not exist" \
        env DESIGN_FILE=$work/missing.odb $openroad scripts/slvt_share.tcl
      ;;
    idle_power)
      expect_failure idle_power_missing "idle_power FAIL: no placed or routed database" \
        env DESIGN_FILE=$work/missing.odb $openroad scripts/idle_power.tcl
      if derive idle_power_free_running $cases/idle_power_free_running/add_registers.tcl \
          "$(latest '[3-9]_*.odb')"; then
        expect_failure idle_power_free_running "idle_power FAIL: idle power is" \
          env DESIGN_FILE=$work/idle_power_free_running.odb WORK_DIR=$work/idle_power_free_running \
          $openroad scripts/idle_power.tcl
      fi
      ;;
    scan_shift)
      expect_failure scan_shift_missing_report "SCAN SHIFT FAIL: no scan chain report" \
        env SCAN_REPORT=$work/missing.rpt $openroad scripts/scan_shift/scan_shift.tcl
      if derive scan_shift_broken_chain $cases/scan_shift_broken_chain/break_chain.tcl \
          "$(latest '2_scan.odb' '[3-9]_*.odb')"; then
        expect_failure scan_shift_broken_chain "chain 3: .* expected" \
          env DESIGN_FILE=$work/scan_shift_broken_chain.odb WORK_DIR=$work/scan_shift_broken_chain \
          $openroad scripts/scan_shift/scan_shift.tcl
      fi
      if derive scan_shift_unprefixed_spare $cases/scan_shift_unprefixed_spare/add_group.tcl \
          "$(latest '2_scan.odb' '[3-9]_*.odb')"; then
        expect_failure scan_shift_unprefixed_spare "SCAN SHIFT FAIL: .* scan flops without the spare_ prefix" \
          env DESIGN_FILE=$work/scan_shift_unprefixed_spare.odb WORK_DIR=$work/scan_shift_unprefixed_spare \
          $openroad scripts/scan_shift/scan_shift.tcl
      fi
      if derive scan_shift_clocked_spare $cases/scan_shift_clocked_spare/add_group.tcl \
          "$(latest '2_scan.odb' '[3-9]_*.odb')"; then
        expect_failure scan_shift_clocked_spare "SCAN SHIFT FAIL: spare .*/CLK is on a clock net" \
          env DESIGN_FILE=$work/scan_shift_clocked_spare.odb WORK_DIR=$work/scan_shift_clocked_spare \
          $openroad scripts/scan_shift/scan_shift.tcl
      fi
      ;;
    spare_check)
      expect_failure spare_check_missing "spare_check FAIL: no database" \
        env DESIGN_FILE=$work/missing.odb $openroad scripts/spare_check.tcl
      expect_failure spare_check_none "spare_check FAIL: the database holds no spare groups" \
        env DESIGN_FILE=$build/2_scan.odb $openroad scripts/spare_check.tcl
      expect_failure spare_sizing_none "spare_sizing FAIL: the spares cannot serve the change" \
        env DESIGN_FILE=$build/2_scan.odb $openroad scripts/spare_sizing.tcl
      if derive spare_check_reach $cases/spare_check_reach/remove_groups.tcl "$(latest '3_place.odb')"; then
        expect_failure spare_check_reach "from a whole group, above" \
          env DESIGN_FILE=$work/spare_check_reach.odb $openroad scripts/spare_check.tcl
      fi
      ;;
    used_spares)
      # The patched database with its used spare flops off the chain again must fail both checks.
      if derive used_spare_unchained $cases/used_spare_unchained/unstitch.tcl "$build/eco/final.odb"; then
        expect_failure scan_shift_used_spare_unchained "SCAN SHIFT FAIL: used spare flop .* is on no chain" \
          env DESIGN_FILE=$work/used_spare_unchained.odb WORK_DIR=$work/used_spare_unchained \
          USED_SPARES=$build/eco/cells.txt SCAN_REPORT=$build/eco/scan_chains.rpt \
          $openroad scripts/scan_shift/scan_shift.tcl
        expect_failure floorplan_used_spare_unchained "FAIL 2 used spare flops are in no chain" \
          env CHECK_DB=$work/used_spare_unchained.odb USED_SPARES=$build/eco/cells.txt \
          $openroad flow/scripts/check_floorplan.tcl
      fi
      ;;
    gds_repeat)
      if derive gds_repeat_stamped $cases/gds_repeat_stamped/stamped_copy.tcl "$build/final.odb"; then
        expect_failure gds_repeat_stamped "gds_repeat FAIL: write 1 differs" \
          env DESIGN_FILE=$build/final.odb GDS_FILE=$work/gds_repeat_stamped.gds $openroad scripts/gds_repeat.tcl
      fi
      ;;
    *)
      echo "unknown group $group"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
