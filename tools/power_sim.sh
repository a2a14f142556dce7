#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

test=${1:-}
netlist=${2:-${FLOW_BUILD:-build/flow}/final.v}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
work=${POWER_DIR:-build/power}/$test

if [ -z "$test" ]; then
    echo "power_sim: FAIL, no test named (usage: tools/power_sim.sh TEST [NETLIST])"
    exit 1
fi
if [ ! -f "$netlist" ]; then
    echo "power_sim: FAIL, no netlist $netlist"
    exit 1
fi

# The bench's own plusargs for the test
plusargs=$(python3 - "$test" <<'EOF'
import json, sys
found = [entry for entry in json.load(open("design.json"))["bench"]["plusargs"]
         if entry.split()[0] == "+test=" + sys.argv[1]]
if len(found) != 1:
    sys.exit("no single bench entry for +test=%s" % sys.argv[1])
print(found[0])
EOF
) || { echo "power_sim: FAIL, design.json has no bench run +test=$test"; exit 1; }

mkdir -p "$work/cells" || exit 1
rm -f "$work"/cells/*.v "$work/sim.log" "$work/activity.saif"

# CELL VIEWS AND FILES
python3 scripts/scan_shift.py cells --netlist "$netlist" --skip ICGx1_ASAP7_75t_L --out "$work/cells" \
    "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > "$work/cells.txt" || exit 1
{
    cat "$work/cells.txt"
    echo tb/cells/ICGx1_ASAP7_75t_L.v
    echo "$netlist"
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$work/files.f"

# SIMULATION
# Without the cells' timing, and with every register and SRAM word at 0 from the
# start, as in sign-off's two-state run: from X, the SRAM words and the flops
# without reset leave the output valids unknown in most runs. The activity of
# the DUT's nets covers the whole run, resets included.
start=$(date +%s)
poppy sim -f "$work/files.f" --top auklet_dir_tb --timescale 1ns/1ps -nospecify --seed 1 -initreg 0 --x-initial 0 \
    --threads "$threads" --build-threads "$threads" \
    --activity "$work/activity.saif" --activity-scope auklet_dir_tb.dut $plusargs > "$work/sim.log" 2>&1
status=$?
echo "power_sim: $test ($plusargs) exit $status after $(( $(date +%s) - start )) s, log $work/sim.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/sim.log" || [ ! -s "$work/activity.saif" ]; then
    grep -v 'warning: the associative array has no such entry' "$work/sim.log" | tail -n 20
    echo "power_sim: FAIL, the run of $test did not pass or wrote no activity"
    exit 1
fi
grep -E '^(FIGURE|test )' "$work/sim.log"
