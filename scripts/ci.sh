#!/usr/bin/env bash
# Steps of the continuous-integration run; each step counts as one test.
set -u
cd "$(dirname "$0")/.."

PLACED_DEF=build/flow/8_place.def
passed=0
failed=0
failures=""

# An own check whose key stands in signoff/pending may fail without failing the run.
pending_key() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "=== $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif pending_key "$name"; then
    echo "OPEN $name (listed in signoff/pending)"
    passed=$((passed + 1))
  else
    tail -n 25 "$log"
    echo "FAIL $name (log $log)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# The sign-off command ends OPEN or PARTIAL with exit 0 when every failure is pending.
signoff_step() {
  signoff run signoff/auklet_dir.toml "$@"
}

mkdir -p build/ci

# FUNCTION
step function signoff_step --only lock,design,bench,mutants --out build/signoff/ci_function

# LAYOUT TO PLACEMENT
step flow make flow
step early signoff_step --early "$PLACED_DEF" --out build/signoff/ci_early

# OWN CHECKS
step check_floorplan env CHECK_DEF="$PLACED_DEF" SCAN_CHAIN_FILE=build/flow/scan_chains.txt \
  openroad -exit -no_init scripts/check_floorplan.tcl
step check_macros env CHECK_DEF="$PLACED_DEF" openroad -exit -no_init scripts/check_macros.tcl
step check_vt_mix python3 scripts/check_vt_mix.py "$PLACED_DEF"
step check_collars env CHECK_DEF="$PLACED_DEF" openroad -exit -no_init scripts/check_collars.tcl
step reset_x make reset_x

# EQUIVALENCE
step equiv make equiv

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
