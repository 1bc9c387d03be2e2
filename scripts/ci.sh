#!/bin/bash
# Checks of a landing, in order, each counted; run by 'make ci' from the repository root.
set -u

make=${MAKE:-make}
signoff=${SIGNOFF:-signoff}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
names=()

# Row of signoff/pending for a key of the project's own checks, if there is one
pending_row() {
  [ -f signoff/pending ] && grep -E "^$1([[:space:]]|$)" signoff/pending
}

# Runs one check: $1 name, then the command; its output goes to build/ci/NAME.log. A miss of one of the
# project's own scripts passes while signoff/pending lists its name.
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
    if pending_row "$name" > /dev/null; then
      echo "ci: $name passes but is listed in signoff/pending; remove its row"
    fi
  elif [ "${own:-0}" = 1 ] && row=$(pending_row "$name"); then
    passed=$((passed + 1))
    echo "ci: $name missed, pending: $row ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), log $logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# A run of signoff passes on exit 0 with one of the verdicts that leave nothing unlisted
signoff_run() {
  "$signoff" run -j "${THREADS:-8}" "$@" || return 1
}
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# A bad case passes when its check finds the fault (exit 1), not when it can't read the input
must_fail() {
  "$@"
  [ $? -eq 1 ]
}

function_checks() {
  signoff_run signoff/bucheon_ha.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
  local status=$?
  verdict "$logs/function.log" && [ $status -eq 0 ]
}

test_logic() {
  $make synth && python3 scripts/check_test_logic.py build/flow/synth/bucheon_ha.v
}

reset_x() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$logs/rtl.f" &&
    XCHECK_WORK="$logs/xcheck" scripts/xcheck/run.sh "$logs/rtl.f"
}

flow() {
  $make -j2 final && python3 scripts/check_flow.py
}

early() {
  signoff_run signoff/bucheon_ha.toml --early build/flow/6_place.def --out build/signoff-ci-early
  local status=$?
  verdict "$logs/early.log" && [ $status -eq 0 ]
}

floorplan() {
  python3 scripts/check_floorplan.py --def build/flow/6_place.def --start build/flow/5_scan.def --settings flow/config.mk
}

check function function_checks
own=1 check test_logic test_logic
check test_logic_bad must_fail python3 scripts/check_test_logic.py tests/cases/test_logic_bad.v
own=1 check reset_x reset_x
check flow flow
check early early
own=1 check floorplan floorplan
check floorplan_bad must_fail python3 scripts/check_floorplan.py --def tests/cases/check_floorplan_bad.def \
  --settings flow/config.mk
own=1 check scan_shift $make scan_shift
check scan_shift_bad must_fail env SCAN_SHIFT_WORK="$logs/scan_shift_bad" scripts/scan_shift/run.sh tests/cases/scan_shift_bad.v
own=1 check pin_order $make handoff
check views_bad must_fail python3 scripts/check_views.py --def tests/cases/views_bad.def --lef tests/cases/views_bad.lef
check pin_order_bad must_fail python3 scripts/pin_order.py tests/cases/pin_order_bad.def --width 2
own=1 check equivalence $make equivalence

if [ $failed -gt 0 ]; then
  echo "ci: failed: ${names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
