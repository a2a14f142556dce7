#!/bin/bash
# Every run of each [[extra_bench]] of the sign-off configuration, on the RTL, in poppy.
set -u
cd "$(dirname "$0")/.."

work=${EXTRA_BENCH_DIR:-build/extra_benches}
mkdir -p "$work" || exit 1

# One line a run: top, timescale, file list, plusargs with the first clock's period added last, as sign-off runs them
python3 - "$work" > "$work/runs.txt" <<'EOF' || { echo "extra_benches: FAIL, configuration unreadable"; exit 1; }
import json, sys, tomllib
work = sys.argv[1]
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/auklet_dir.toml", "rb"))
benches = config.get("extra_bench", [])
if not benches:
    sys.exit("no [[extra_bench]] in signoff/auklet_dir.toml")
period = design["clocks"][0]["period_ns"]
for bench in benches:
    top = bench["top"]
    files = design["files"] + [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    files += ["tb/cells/ICGx1_ASAP7_75t_L.v", "tb/cells/DLLx1_ASAP7_75t_L.v"] + bench["files"]
    with open(f"{work}/{top}.f", "w") as listing:
        listing.write("\n".join(files) + "\n")
    for plusargs in bench["plusargs"]:
        print(top, bench.get("timescale", "1ns/1ps"), f"{work}/{top}.f", plusargs, f"+period_ns={period}")
EOF

failed=0
runs=0
while read -r top timescale listing plusargs; do
  runs=$((runs + 1))
  name=$(echo "$top $plusargs" | tr -c 'A-Za-z0-9_=\n' '_')
  log=$work/$name.log
  for file in $(cat "$listing"); do
    [ -f "$file" ] || { echo "extra_benches: FAIL, missing $file"; exit 1; }
  done
  # shellcheck disable=SC2086
  poppy sim -f "$listing" --top "$top" --timescale "$timescale" --seed 1 --threads 1 --build-threads 4 \
    --cache "$work/cache" $plusargs > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $top $plusargs"
  else
    grep -E '^ERROR|BENCH FAIL' "$log" | head -n 12
    echo "FAIL $top $plusargs (exit $status, log $log)"
    failed=$((failed + 1))
  fi
done < "$work/runs.txt"

[ "$runs" -gt 0 ] || { echo "extra_benches: FAIL, no runs"; exit 1; }
echo "extra_benches: $runs runs, $failed failed"
[ "$failed" -eq 0 ]
