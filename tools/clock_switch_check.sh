#!/bin/bash
# Root pulse check of the clock switch in poppy, one random start state a seed, on the RTL and on the
# switch synthesized alone with random cell and wire delays.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" 2>/dev/null && pwd) || { echo "clock_switch: FAIL, no folder ${1:-}"; exit 1; }
work=${CLOCK_SWITCH_DIR:-$root/build/clock_switch}
seeds=${CLOCK_SWITCH_SEEDS:-8}
gate_seeds=${CLOCK_SWITCH_GATE_SEEDS:-8}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
bench=$root/tests/clock_switch/clock_switch_tb.sv
mkdir -p "$work" || exit 1

latch=$root/tb/cells/DLLx1_ASAP7_75t_L.v
for file in "$rtl_dir/clock_switch.v" "$bench" "$root/scripts/clock_switch_sdf.py" "$latch"; do
  [ -f "$file" ] || { echo "clock_switch: FAIL, missing $file"; exit 1; }
done

failed=0
verdict() {
  local log=$1 status=$2 what=$3
  if [ "$status" -ne 0 ] || ! grep -q '^CLOCK_SWITCH PASS' "$log"; then
    grep -E '^ERROR|CLOCK_SWITCH' "$log" | head -n 6
    echo "clock_switch: $what FAIL (exit $status, log $log)"
    failed=$((failed + 1))
  else
    echo "$what: $(grep '^CLOCK_SWITCH PASS' "$log")"
  fi
}

# RTL
for seed in $(seq 1 "$seeds"); do
  log="$work/seed$seed.log"
  poppy sim "$latch" "$rtl_dir/clock_switch.v" "$bench" --top clock_switch_tb \
    --timescale 1ps/1ps --seed "$seed" --threads 1 --build-threads 2 \
    --two-state=random:"$seed" --two-state-module clock_switch +seed="$seed" > "$log" 2>&1
  verdict "$log" $? "rtl"
done

# CELL DELAYS
# The kit's cell views keep 10 ps of precision, which would round every drawn delay, so the copies get 1 ps.
gate=$work/gate
mkdir -p "$gate/cells" || exit 1
rm -f "$gate"/cells/*.v "$gate"/*.sdf "$gate"/*.log
libs=()
for family in AO INVBUF OA SEQ SIMPLE; do
  lib=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_LVT_SS_nldm_*.lib* 2>/dev/null | head -n 1)
  [ -n "$lib" ] || { echo "clock_switch: FAIL, no $family library in $platform"; exit 1; }
  libs+=(--lib "$lib")
done
if ! gatesyn --top clock_switch "${libs[@]}" --threads 2 --same-polarity \
     -o "$gate/clock_switch.v" "$rtl_dir/clock_switch.v" > "$gate/synth.log" 2>&1; then
  echo "clock_switch: FAIL, synthesis of the switch, see $gate/synth.log"
  exit 1
fi
python3 "$root/scripts/scan_shift.py" cells --netlist "$gate/clock_switch.v" --out "$gate/cells" \
  "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > "$gate/cells.txt" || exit 1
sed -i 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' "$gate"/cells/*.v
mapfile -t views < "$gate/cells.txt"

for seed in $(seq 1 "$gate_seeds"); do
  log="$gate/seed$seed.log"
  if ! python3 "$root/scripts/clock_switch_sdf.py" --netlist "$gate/clock_switch.v" --top clock_switch \
       --seed "$seed" ${CLOCK_SWITCH_SDF_ARGS:-} --out "$gate/seed$seed.sdf" "${views[@]}" \
       > "$gate/seed$seed.paths"; then
    cat "$gate/seed$seed.paths"
    echo "clock_switch: cells seed $seed FAIL, no delays"
    failed=$((failed + 1))
    continue
  fi
  source_delay=$(awk '$1 == "clk_a" || $1 == "clk_b" { if ($2 > most) most = $2 } END { print most + 0 }' \
                 "$gate/seed$seed.paths")
  poppy sim "${views[@]}" "$gate/clock_switch.v" "$bench" --top clock_switch_tb \
    --timescale 1ps/1ps --seed "$seed" --threads 1 --build-threads 2 -initreg random:"$seed" \
    -sdf typ:clock_switch_tb.dut="$gate/seed$seed.sdf" +notimingchecks \
    +seed="$seed" +source_delay="$source_delay" > "$log" 2>&1
  status=$?

  # every drawn delay must have been applied
  annotation=$(grep -m 1 '^\[sdf\]' "$log")
  applied='IOPATH ([0-9]+) \(\1 applied\); INTERCONNECT/PORT ([0-9]+) \(\2 applied, 0 unresolved\)'
  if ! echo "$annotation" | grep -Eq "$applied"; then
    echo "clock_switch: cells seed $seed FAIL, delays not all applied: ${annotation:-no annotation line} ($log)"
    failed=$((failed + 1))
    continue
  fi
  verdict "$log" $status "cells, delays to the root up to ${source_delay} ps"
done

total=$((seeds + gate_seeds))
if [ $failed -ne 0 ]; then
  echo "clock_switch: FAIL, $failed of $total runs"
  exit 1
fi
echo "clock_switch: PASS, $seeds seeds on the RTL and $gate_seeds with cell delays"
