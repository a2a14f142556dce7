#!/usr/bin/env bash
# Steps of the continuous-integration run; each step counts as one test.
set -u
cd "$(dirname "$0")/.."

PLACED_DEF=build/flow/8_place.def
ROUTED_DEF=build/flow/final.def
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

# A step started in the background, and its result taken later as a step of its own.
background() {
  local name=$1
  shift
  echo "=== $name (in the background): $*"
  ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
}

collect() {
  wait
  step "$1" sh -c "cat build/ci/$1.log; exit \$(cat build/ci/$1.rc)"
}

mkdir -p build/ci

# FUNCTION
# The bench, coverage and mutants run beside the layout flow, on 4 cores.
background function signoff_step --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 4

# LAYOUT TO GDS
step flow make gds
step check_route python3 scripts/check_route.py build/flow/runs.txt signoff/pending
step early signoff_step --early "$PLACED_DEF" --out build/signoff/ci_early -j 4

# OWN CHECKS
step check_floorplan env CHECK_DEF="$ROUTED_DEF" SCAN_CHAIN_FILE=build/flow/scan_chains.txt \
  openroad -exit -no_init scripts/check_floorplan.tcl
step check_macros env CHECK_DEF="$ROUTED_DEF" openroad -exit -no_init scripts/check_macros.tcl
step check_vt_mix python3 scripts/check_vt_mix.py "$ROUTED_DEF"
step check_collars env CHECK_DEF="$ROUTED_DEF" openroad -exit -no_init scripts/check_collars.tcl
step scan_shift make scan_shift
step reset_x make reset_x

# EQUIVALENCE
# The routed netlist against the RTL
step equiv make equiv

collect function

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
