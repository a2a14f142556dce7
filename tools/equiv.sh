#!/bin/bash
set -euo pipefail

design=${DESIGN_NAME:-auklet_dir}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-420}
flow_build=${FLOW_BUILD:-build/flow}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
macros=${MACRO_MASTERS:-fakeram_256x128 fakeram7_256x32}
removed_ports=${EQUIV_REMOVE_PORTS:-scan_out}
rtl_files=${SYNTH_FILES:?SYNTH_FILES must list the RTL}

# FOLDERS
# The checker refuses any path through a symbolic link, and build/ is one. It
# also wants its inputs one folder below the folder it runs in.
mkdir -p "${EQUIV_DIR:-build/equiv}"
work=$(readlink -f "${EQUIV_DIR:-build/equiv}")
inputs=$work/in
rm -rf "$inputs" "$work/out"
mkdir -p "$inputs" "$work/out" "$work/synth"

database=${1:-$(ls "$flow_build"/[0-9]*_*.odb 2>/dev/null | sort -V | tail -1)}
if [ -z "$database" ] || [ ! -f "$database" ]; then
    echo "equiv: no layout database ${database:-in $flow_build}" >&2
    exit 1
fi
database=$(readlink -f "$database")
echo "equiv: $database ($(date -r "$database" '+%F %T'))"
for file in $rtl_files; do
    if [ "$file" -nt "$database" ]; then
        echo "equiv: warning: $file is newer than the layout, so a difference can be expected" >&2
    fi
done
start=$(date +%s)

# LIBRARIES
# The same views as synthesis: slow corner, LVT and SLVT, then the SRAMs.
libraries=()
for vt in LVT SLVT; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*)")
    done
done
for macro in $macros; do
    libraries+=("$platform/lib/NLDM/$macro.lib")
done

# SYNTHESIS STAGES
# A private synthesis run of the current RTL writes its inner stages as hints.
# The checker believes nothing in them, so they only speed up the search.
sed 's/^synthesize /synthesize -stages $::env(EQUIV_STAGES) /' tools/synth.tcl > "$work/synth/synth.tcl"
grep -q 'EQUIV_STAGES' "$work/synth/synth.tcl" || { echo "equiv: no synthesize line in tools/synth.tcl" >&2; exit 1; }
if ! SYNTH_DIR=$work/synth EQUIV_STAGES=$inputs/stages SYNTH_THREADS=$threads \
     gatesyn "$work/synth/synth.tcl" > "$work/synth/synth.log" 2>&1; then
    echo "equiv: synthesis for the hints failed, see $work/synth/synth.log" >&2
    exit 1
fi

# REFERENCE
reference_options=()
for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
done
for parameter in ${SYNTH_PARAMETERS:-}; do
    reference_options+=(-G "$parameter")
done
for port in $removed_ports; do
    reference_options+=(--remove-port "$port")
done
if ! gatesyn ref --top "$design" "${reference_options[@]}" --findings "$work/out/reference.findings" \
     -o "$inputs/reference.v" $rtl_files > "$work/out/reference.log" 2>&1; then
    echo "equiv: no reference, see $work/out/reference.log" >&2
    exit 1
fi

# NETLIST
# The netlist as laid out goes to out/, the copy without the removed ports to in/.
if [ -n "${EQUIV_CANDIDATE:-}" ]; then
    cp "$EQUIV_CANDIDATE" "$inputs/netlist.v"
else
    if ! EQUIV_DATABASE=$database EQUIV_NETLIST=$work/out/$design.v EQUIV_CHECK_NETLIST=$inputs/netlist.v \
         EQUIV_REMOVE_PORTS=$removed_ports \
         laypnr -exit -no_init -no_splash -threads "$threads" tools/equiv_netlist.tcl > "$work/out/netlist.log" 2>&1; then
        echo "equiv: no netlist, see $work/out/netlist.log" >&2
        exit 1
    fi
fi

# JOB
# Several clocks meet at the clock switch, so the pulse guards are off (glitches
# and crossings stay unchecked). Scan shifting is held off. The check starts
# from reset, and an x of the reference may take any value, because the RTL
# reads past the end of its arrays only in states that reset never reaches.
clocks=$(python3 -c 'import json
design = json.load(open("design.json"))
print(", ".join(clock["port"] for clock in design["clocks"]))')
resets=$(python3 -c 'import json
design = json.load(open("design.json"))
resets = [design["reset"]] + design.get("more_resets", [])
print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") for reset in resets))')
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $design"
    echo "verilog_design2_top: $design"
    echo "liberty_files:"
    for library in "${libraries[@]}"; do
        echo "  - '$library'"
    done
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    echo "reset: {$resets}"
    echo "reset_cycles: 6"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > "$work/job.yaml"

# CHECK
status=0
(cd "$work" && eqcheck --config job.yaml > out/eqcheck.out 2>&1) || status=$?
grep -h -E 'Found difference for|Verdict' "$work/out/eqcheck.out" | sed 's/^\(\[[^]]*\] \)*//' || true
echo "equiv: exit $status after $(( $(date +%s) - start )) s, job $work/job.yaml"
exit $status
