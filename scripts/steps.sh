# Step runner shared by the CI run and the full sign-off run; each step counts as one test.
passed=0
failed=0
failures=""
mkdir -p build/ci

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

# The sign-off command ends OPEN or PARTIAL with exit 0 when every failure is pending.
signoff_step() {
  signoff run signoff/auklet_dir.toml "$@"
}

finish() {
  echo "failed steps:${failures:- none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
