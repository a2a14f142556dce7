#!/bin/bash
# Root pulse check of the clock switch in poppy, one random start state a seed.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "clock_switch: FAIL, no folder ${1:-}"; exit 1; }
work=${CLOCK_SWITCH_DIR:-$root/build/clock_switch}
seeds=${CLOCK_SWITCH_SEEDS:-8}
mkdir -p "$work" || exit 1

for file in "$rtl_dir/clock_switch.v" "$root/tests/clock_switch/clock_switch_tb.sv"; do
  [ -f "$file" ] || { echo "clock_switch: FAIL, missing $file"; exit 1; }
done

failed=0
for seed in $(seq 1 "$seeds"); do
  log="$work/seed$seed.log"
  poppy sim "$rtl_dir/clock_switch.v" "$root/tests/clock_switch/clock_switch_tb.sv" --top clock_switch_tb \
    --timescale 1ps/1ps --seed "$seed" --threads 1 --build-threads 4 \
    --two-state=random:"$seed" --two-state-module clock_switch +seed="$seed" > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^CLOCK_SWITCH PASS' "$log"; then
    grep -E '^ERROR|CLOCK_SWITCH' "$log" | head -n 6
    echo "clock_switch: seed $seed FAIL (exit $status, log $log)"
    failed=$((failed + 1))
  else
    grep '^CLOCK_SWITCH PASS' "$log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "clock_switch: FAIL, $failed of $seeds seeds"
  exit 1
fi
echo "clock_switch: PASS, $seeds seeds"
