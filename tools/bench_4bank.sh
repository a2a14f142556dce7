#!/bin/bash
# Sustained workload on a 4-bank slice, outside sign-off: Verilator build with AUKLET_FOUR_BANKS.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb/bench4
mkdir -p "$out"

files=$(python3 -c '
import json
d = json.load(open("design.json"))
print(" ".join(d["files"] + d["bench"]["files"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DAUKLET_FOUR_BANKS --top-module auklet_dir_tb -Mdir "$out/obj" -j 4 \
  tb/cells/*.v $files > "$out/build.log" 2>&1

"$out/obj/Vauklet_dir_tb" +test=workload +period_ns=0.8333 | tee "$out/workload.log"
test "$(grep -v "^- " "$out/workload.log" | tail -n 1)" = "BENCH PASS"

# throughput against the 4-bank bound
minimum=${BENCH_4BANK_MIN:-1.2}
figure=$(awk '$1 == "FIGURE" && $2 == "requests_per_cycle" {print $3}' "$out/workload.log")
[ -n "$figure" ] || { echo "bench_4bank: no requests_per_cycle figure"; exit 1; }
awk -v f="$figure" -v m="$minimum" 'BEGIN {
    printf "bench_4bank: %s requests per cycle, at least %s: %s\n", f, m, (f >= m ? "PASS" : "FAIL")
    exit !(f >= m)
}'
