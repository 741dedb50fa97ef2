#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_tests.sh   Landing checks of the three levels, with a pass and fail count
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
mkdir -p build/logs
passed=0
failed=0
failures=""

# A step passes on exit 0; a sign-off step also needs a verdict line that is
# not FAIL or ERROR, because a missing verdict means the run did not finish.
step() {
  local name=$1
  shift
  local log=build/logs/test_$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [[ $name == signoff_* ]]; then
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$log" | sed 's/^/   /'
    if ! grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"; then
      result=fail
    fi
  fi
  echo "   $result in $((SECONDS - start)) s (log $log)"
  if [[ $result == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

# Function checks
step signoff_function signoff run signoff/pri.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

# Flow to placement, equivalence and constraints
step flow make place
step equivalence make equiv
step signoff_early signoff run signoff/pri.toml --early build/pri/3_3_detail_place.def -j 8 --out build/signoff/ci-early
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad

# Kit update: derived kit, its bad inputs, the ECO checks' bad inputs on the
# frozen final layout and the ECO level's constraints on the netlist
step flow_final make final
step kit make kit
step kit_bad_input make kit-bad
step eco_banned_bad_input make eco-banned-bad
step eco_changes_bad_input make eco-changes-bad
step eco_changes_hold_bad_input make eco-changes-hold-bad
step eco_macros_bad_input make eco-macros-bad
step signoff_early_eco signoff run signoff/pri_eco.toml --early build/pri/1_synth.v -j 8 --out build/signoff/ci-early-eco

# Speed grade pri_1000: the locked bench at 1000 MHz, the flow to placement
# on the updated kit, its floorplan check and its bad inputs, and the early
# sign-off of the placed design
step signoff_grade_bench signoff run signoff/pri_1000.toml --only lock,design,bench -j 8 --out build/signoff/ci-grade-bench
step grade_flow make LEVEL=pri_1000 place
step grade_floorplan make grade-floorplan
step grade_floorplan_bad_input make LEVEL=pri_1000 check-floorplan-bad
step grade_floorplan_bad_outline make LEVEL=pri_1000 check-floorplan-bad-outline
step signoff_early_grade signoff run signoff/pri_1000.toml --early build/pri_1000/3_3_detail_place.def -j 8 --out build/signoff/ci-early-grade

# Four-state simulation of the RTL and the placed netlist
step xcheck make xcheck
step xcheck_bad_input make xcheck-bad
step xcheck_netlist make xcheck-netlist
step scan_shift make scan-shift
step scan_shift_bad_input make scan-shift-bad

echo
if [[ -n $failures ]]; then
  echo "failed:$failures"
fi
echo "tests: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
