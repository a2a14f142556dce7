#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "reset_x: FAIL, no folder ${1:-}"; exit 1; }
work=${RESET_X_DIR:-$root/build/reset_x}
mkdir -p "$work" || exit 1

files=$(python3 -c '
import json, sys
root, rtl = sys.argv[1], sys.argv[2]
for name in json.load(open(root + "/design.json"))["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else root + "/" + name)
' "$root" "$rtl_dir") || { echo "reset_x: FAIL, design.json unreadable"; exit 1; }

for file in $files; do
  [ -f "$file" ] || { echo "reset_x: FAIL, missing $file"; exit 1; }
done

{
  echo "$files"
  echo "$root/tb/macros/fakeram_256x128.v"
  echo "$root/tb/macros/fakeram7_256x32.v"
  echo "$root/tb/cells/ICGx1_ASAP7_75t_L.v"
  echo "$root/tb/cells/DLLx1_ASAP7_75t_L.v"
  echo "$root/tests/reset_x/reset_x_tb.v"
} > "$work/files.f"

poppy sim -f "$work/files.f" --top reset_x_tb --timescale 1ps/1ps --seed 1 --threads 1 --build-threads 4 \
  > "$work/sim.log" 2>&1
status=$?

if [ $status -ne 0 ] || ! grep -q '^RESET_X PASS' "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "reset_x: FAIL (exit $status, log $work/sim.log)"
  exit 1
fi
grep '^RESET_X PASS' "$work/sim.log"
echo "reset_x: PASS"
