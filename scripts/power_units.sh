#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

flow_build=${FLOW_BUILD:-build/flow}
signoff_dir=${POWER_SIGNOFF:-build/signoff/auklet_dir}
work=${POWER_DIR:-build/power}
runs=${POWER_RUNS:-latency bist}
summary=${POWER_SUMMARY:-$work/power_units.csv}
enables=${POWER_ENABLES:-$work/power_enables.csv}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
macros=${MACRO_MASTERS:-fakeram_256x128 fakeram7_256x32}
threads=${THREADS:-4}

netlist=$flow_build/final.v
layout=$flow_build/final.def
report=$signoff_dir/report.json
instances=$signoff_dir/power/instances.tsv
parasitics=$signoff_dir/parasitics/TT.spef
signoff_activity=$signoff_dir/activity/activity.tcl

fail() {
    echo "power_units: FAIL, $1"
    exit 1
}

# Elapsed seconds of each step
started=$(date +%s)
lap() {
    local now
    now=$(date +%s)
    echo "power_units: $1 in $(( now - started )) s"
    started=$now
}

# INPUTS
for file in "$netlist" "$layout" "$report" "$instances" "$parasitics" "$signoff_activity"; do
    [ -s "$file" ] || fail "no file $file"
done
mkdir -p "$work" || fail "cannot make $work"

# SIMULATIONS OF THE ROUTED NETLIST
# The workload is simulated too, so that the own analysis can be held against
# sign-off's figure.
for run in workload $runs; do
    THREADS=$threads POWER_DIR=$work tools/power_sim.sh "$run" "$netlist" || fail "no activity for $run"
    python3 scripts/power_units.py activity --saif "$work/$run/activity.saif" --out "$work/$run.act" || exit 1
done
python3 scripts/power_units.py activity --signoff "$signoff_activity" --out "$work/signoff_activity.act" || exit 1
lap "simulations"

# POWER OF EACH INSTANCE
# One session a run, at most THREADS at a time, one thread each.
pids=()
for run in signoff_activity workload $runs; do
    rm -f "$work/$run.tsv"
    PLATFORM_DIR=$platform MACRO_MASTERS="$macros" POWER_DEF=$layout POWER_SPEF=$parasitics \
        POWER_ACTIVITY=$work/$run.act POWER_INSTANCES=$work/$run.tsv \
        openroad -exit -no_init -no_splash -threads 1 scripts/power_units.tcl > "$work/$run.log" 2>&1 &
    pids+=($!)
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
        sleep 5
    done
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for run in signoff_activity workload $runs; do
    grep '^power_units:' "$work/$run.log"
    if [ ! -s "$work/$run.tsv" ]; then
        tail -n 5 "$work/$run.log"
        status=1
    fi
done
[ $status -eq 0 ] || fail "a power analysis failed, see $work/*.log"
lap "power analysis"

# TABLES
table_runs=(--run "signoff=$instances" --run "signoff_activity=$work/signoff_activity.tsv"
            --run "workload=$work/workload.tsv")
enable_runs=(--run "signoff=$signoff_activity" --run "workload=$work/workload/activity.saif")
for run in $runs; do
    table_runs+=(--run "$run=$work/$run.tsv")
    enable_runs+=(--run "$run=$work/$run/activity.saif")
done
lefs=("$platform"/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef)
for macro in $macros; do
    lefs+=("$platform/lef/$macro.lef")
done
python3 scripts/power_units.py table --netlist "$netlist" --lef "${lefs[@]}" --report "$report" "${table_runs[@]}" \
    --check signoff_activity=1 --check workload=3 --out "$summary" || exit 1
python3 scripts/power_units.py enables "${enable_runs[@]}" --out "$enables" || exit 1
lap "tables"
