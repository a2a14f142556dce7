#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
layout=${1:-$(ls "$flow_build"/[0-9]*_*.odb 2>/dev/null | sort -V | tail -1)}
chains=${2:-${SCAN_CHAIN_FILE:-$flow_build/scan_chains.txt}}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
threads=${THREADS:-4}
work=${SCAN_SHIFT_DIR:-build/scan_shift}

for file in "$layout" "$chains"; do
    if [ -z "$file" ] || [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, no file ${file:-for the layout in $flow_build}"
        exit 1
    fi
done
mkdir -p "$work/cells" || exit 1
rm -f "$work"/cells/*.v "$work/sim.log"
echo "scan_shift: $layout ($(date -r "$layout" '+%F %T')), chains $chains"

# NETLIST
# A database is written out by the router without its physical-only cells; a netlist is taken as it is.
case "$layout" in
    *.odb)
        netlist=$work/netlist.v
        cat > "$work/netlist.tcl" <<'EOF'
read_db $::env(SCAN_DATABASE)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF
        if ! SCAN_DATABASE=$layout SCAN_NETLIST=$netlist \
             laypnr -exit -no_init -no_splash -threads "$threads" "$work/netlist.tcl" > "$work/netlist.log" 2>&1; then
            echo "scan_shift: FAIL, no netlist, see $work/netlist.log"
            exit 1
        fi
        ;;
    *.v)
        netlist=$layout
        ;;
    *)
        echo "scan_shift: FAIL, $layout is neither a database nor a netlist"
        exit 1
        ;;
esac

# BENCH AND CELL VIEWS
python3 scripts/scan_shift.py generate --chains "$chains" --netlist "$netlist" --out "$work" || exit 1
python3 scripts/scan_shift.py cells --netlist "$netlist" --skip ICGx1_ASAP7_75t_L --out "$work/cells" \
    "$platform"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v > "$work/cells.txt" || exit 1
{
    cat "$work/cells.txt"
    echo tb/cells/ICGx1_ASAP7_75t_L.v
    echo tb/macros/fakeram_256x128.v
    echo tb/macros/fakeram7_256x32.v
    echo "$netlist"
    echo "$work/scan_shift_tb.sv"
} > "$work/files.f"

# SIMULATION
# Four-state, from X, without the cells' timing.
start=$(date +%s)
poppy sim -f "$work/files.f" --top scan_shift_tb --timescale 1ns/1ps -nospecify --seed 1 \
    --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1
status=$?
echo "scan_shift: simulation exit $status after $(( $(date +%s) - start )) s, log $work/sim.log"
if [ $status -ne 0 ]; then
    tail -n 20 "$work/sim.log"
    echo "scan_shift: FAIL, the simulation did not end cleanly"
    exit 1
fi

# CHECK
python3 scripts/scan_shift.py check --expect "$work/expect.json" --log "$work/sim.log"
