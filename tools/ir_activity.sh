#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
netlist=${1:-$flow_build/final.v}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
work=${IR_SIM_DIR:-build/ir/sim}
test_name=${IR_TEST:-bist}
# ahead of each window edge, so that both clock edges of every cycle fall inside
lead_ps=200

if [ ! -f "$netlist" ]; then
    echo "ir_activity: FAIL, no netlist $netlist"
    exit 1
fi
mkdir -p "$work/cells" || exit 1
rm -f "$work"/cells/*.v "$work"/*.log "$work"/*.saif
echo "ir_activity: $netlist ($(date -r "$netlist" '+%F %T')), +test=$test_name"

# BENCH, CELL VIEWS AND WINDOW MONITOR
python3 scripts/scan_shift.py cells --netlist "$netlist" --skip ICGx1_ASAP7_75t_L --out "$work/cells" \
    "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > "$work/cells.txt" || exit 1
python3 scripts/march_window.py --netlist "$netlist" --out "$work/march_window.sv" || exit 1
bench_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
{
    cat "$work/cells.txt"
    echo tb/cells/ICGx1_ASAP7_75t_L.v
    echo "$netlist"
    echo "$bench_files"
    echo "$work/march_window.sv"
} > "$work/files.f"
# Every register and SRAM word starts at 0, as in sign-off's two-state run. From X, the cells' pessimism carries
# the unknown of unreset registers to the valid outputs, which the testbench fails.
simulate=(poppy sim -f "$work/files.f" --top auklet_dir_tb --timescale 1ns/1ps -nospecify --seed 1
          --threads "$threads" --build-threads "$threads" --cache "$work/cache" -initreg 0 --x-initial 0
          +test="$test_name")

# WINDOW
# The whole test runs once on the netlist and must pass. For BIST the window opens at the clock edge that raises
# the controller's bus enable and closes at the edge that drops it, so it holds every March operation. For the
# workload it is the whole run, as sign-off's power analysis takes it.
start=$(date +%s)
"${simulate[@]}" > "$work/window.log" 2>&1
status=$?
echo "ir_activity: window run exit $status after $(( $(date +%s) - start )) s, log $work/window.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/window.log"; then
    tail -n 20 "$work/window.log"
    echo "ir_activity: FAIL, the test did not pass on the netlist"
    exit 1
fi
grep '^FIGURE' "$work/window.log"
case "$test_name" in
    bist)
        open_ns=$(awk '$1 == "MARCH_WINDOW" && $2 == "open" && $3 == 1 {print $4}' "$work/window.log")
        close_ns=$(awk '$1 == "MARCH_WINDOW" && $2 == "close" && $3 == 1 {print $4}' "$work/window.log")
        ;;
    workload)
        open_ns=0
        close_ns=$(awk '$1 == "MARCH_WINDOW" && $2 == "end" {print $3}' "$work/window.log")
        ;;
    *)
        echo "ir_activity: FAIL, no window is defined for +test=$test_name"
        exit 1
        ;;
esac
if [ -z "$open_ns" ] || [ -z "$close_ns" ]; then
    echo "ir_activity: FAIL, no window found in $work/window.log"
    exit 1
fi
from_ps=$(python3 -c "print(max(0, round($open_ns * 1000) - $lead_ps))")
stop_ns=$(python3 -c "print(($close_ns * 1000 - $lead_ps) / 1000)")
echo "ir_activity: window $open_ns to $close_ns ns, activity from $from_ps ps to $stop_ns ns"
awk '$1 == "MARCH_WINDOW" && $2 == "close" && $3 == 1 {print "ir_activity: March of " $5 " cycles"}' "$work/window.log"

# ACTIVITY
# The same run again, recorded from the window's start and stopped at its end
start=$(date +%s)
"${simulate[@]}" --activity "$work/$test_name.saif" --activity-scope auklet_dir_tb.dut --activity-from "$from_ps" \
    +window_stop_ns="$stop_ns" > "$work/activity.log" 2>&1
status=$?
echo "ir_activity: activity run exit $status after $(( $(date +%s) - start )) s, log $work/activity.log"
first_open=$(grep -m1 '^MARCH_WINDOW open' "$work/window.log")
if [ $status -ne 0 ] || [ "$(grep -m1 '^MARCH_WINDOW open' "$work/activity.log")" != "$first_open" ] \
   || ! grep -q '^MARCH_WINDOW stop' "$work/activity.log" \
   || [ ! -s "$work/$test_name.saif" ]; then
    tail -n 20 "$work/activity.log"
    echo "ir_activity: FAIL, the activity run did not repeat the window"
    exit 1
fi
python3 scripts/saif_pins.py "$work/$test_name.saif" --netlist "$netlist" --scope auklet_dir_tb/dut \
    --out "$work/${test_name}_pins.saif" || exit 1
echo "ir_activity: PASS, $work/${test_name}_pins.saif"
