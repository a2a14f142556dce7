#!/usr/bin/env python3
"""Top-level timing session with the delivered views.

For each modelled mode and each corner, a top netlist puts every pin of the block on a top port of the same name,
and links the block to its abstract and timing model alone. The top's SDC gives those ports the block's own port
environment and budgets, with each reference register of the delivered SDC replaced by a virtual clock whose source
latency is that register's clock arrival: the clocks of a top whose registers are clocked together with the
block's. It adds what the integration notes ask of a top: the reset bound at the block's pin, and the multicycle
paths of the AXI4-Lite pins, which the models relate to core_clk.

The check compares the worst setup and hold slack of every port at the top with flat timing of the delivered
netlist and SPEF under the delivered SDC, one corner a session. It fails when a port that flat timing times has no
path at the top, when the top's slack is negative, or when it is more than TOLERANCE above flat timing's.

Usage: top_check.py --views DIR --design NAME --out DIR [--jobs N] [--rst FILE] [--commit TEXT] [--no-multicycle]
                    -- COMMAND...
COMMAND runs an OpenROAD Tcl script given as its last argument.
"""
import argparse
import concurrent.futures
import datetime
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from model_check import PORT_GROUPS, SCAN_GROUPS  # noqa: E402  the port groups of the model check

GROUPS = PORT_GROUPS + SCAN_GROUPS

MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]
TOLERANCE = 1.0
TOP_DESIGN = "auklet_top"
INSTANCE = "u_dir"


class CheckError(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    raise CheckError(f"port {port} is in no group")


# DELIVERED NETLIST AND SDC
def block_ports(netlist):
    """Bit-level ports of the block's module, in order, with their direction."""
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\n\s*(wire|assign|\w+\s+\w+\s*\()", text, re.S)
    if not header:
        raise CheckError(f"{netlist}: no module header")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", header.group(2), re.M):
        direction, _, high, low, name = match.groups()
        if direction == "inout":
            raise CheckError(f"{netlist}: inout port {name}")
        if high is None:
            ports.append((name, direction))
        else:
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction))
    if not ports:
        raise CheckError(f"{netlist}: no ports found")
    return ports


def statements(sdc):
    text = pathlib.Path(sdc).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def read_sdc(sdc):
    """Clocks, uncertainty, port budgets with their reference pins, constants and bounded ports of a delivered SDC."""
    info = {"clocks": {}, "uncertainty": {}, "budget": {}, "constants": {}, "bounds": {}, "generated": {}}
    for line in statements(sdc):
        if line.startswith("create_clock"):
            match = re.match(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]", line)
            if not match:
                raise CheckError(f"{sdc}: unparsed clock: {line}")
            info["clocks"][match.group(1)] = (float(match.group(2)), match.group(3))
        elif line.startswith("create_generated_clock"):
            match = re.match(r"create_generated_clock -name (\w+) .*-master_clock \[get_clocks \{(\w+)\}\] "
                             r"-edges \{([\d ]+)\}", line)
            if not match:
                raise CheckError(f"{sdc}: unparsed generated clock: {line}")
            info["generated"][match.group(1)] = (match.group(2), [int(x) for x in match.group(3).split()])
        elif line.startswith("set_clock_uncertainty"):
            match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)$", line)
            if not match:
                raise CheckError(f"{sdc}: unparsed uncertainty: {line}")
            info["uncertainty"][(match.group(3), match.group(1))] = float(match.group(2))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(max|min) "
                             r"-add_delay( -reference_pin \[get_pins \{([^}]*)\}\])? \[get_ports \{([^}]*)\}\]$", line)
            if not match:
                match = re.match(r"set_input_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\]( -add_delay)? "
                                 r"\[get_ports \{([^}]*)\}\]$", line)
                if not match:
                    raise CheckError(f"{sdc}: unparsed port delay: {line}")
                # A port delay without a reference pin: the bounded reset ports
                info["budget"].setdefault(match.group(4), {})["unreferenced"] = (match.group(2), float(match.group(1)))
                continue
            direction, value, clock, side, _, reference, port = match.groups()
            if reference is None:
                raise CheckError(f"{sdc}: port delay without a reference pin: {line}")
            entry = info["budget"].setdefault(port, {})
            entry[side] = float(value)
            entry["clock"] = clock
            entry["reference"] = reference
        elif line.startswith("set_case_analysis") and "get_ports" in line:
            match = re.match(r"set_case_analysis ([01]) \[get_ports \{([^}]*)\}\]$", line)
            if not match:
                raise CheckError(f"{sdc}: unparsed case analysis: {line}")
            info["constants"][match.group(2)] = match.group(1)
        elif line.startswith("set_max_delay"):
            if "-ignore_clock_latency" not in line or "get_ports" not in line:
                raise CheckError(f"{sdc}: a set_max_delay that the check does not model: {line}")
            value = float(line.split()[-1])
            for port in re.findall(r"get_ports \{([^}]*)\}", line):
                info["bounds"][port] = value
    for port, entry in info["budget"].items():
        if "unreferenced" in entry and port not in info["bounds"]:
            raise CheckError(f"{sdc}: {port} has a delay without a reference pin and no bound")
        if "unreferenced" not in entry and ("max" not in entry or "min" not in entry):
            raise CheckError(f"{sdc}: {port} lacks a -max or -min delay")
    if not info["clocks"] or not info["budget"]:
        raise CheckError(f"{sdc}: no clocks or no port budgets")
    return info


# TOP OF A MODE
def timed_ports(ports, sdc):
    """The ports that carry a budget or a bound in a mode, and aren't held constant."""
    return [port for port, _ in ports if port in sdc["budget"] and port not in sdc["constants"]]


def write_top(path, ports):
    """The top netlist: the block, each of its pins on a top port of the same name."""
    buses = {}
    for port, direction in ports:
        buses.setdefault(port.split("[")[0], []).append((port, direction))
    lines = ["// Generated by scripts/top_check.py: the top of the top-level timing check. Do not edit.",
             f"module {TOP_DESIGN} (" + ", ".join(buses) + ");"]
    for name, bits in buses.items():
        direction = bits[0][1]
        if len(bits) == 1 and "[" not in bits[0][0]:
            lines.append(f"  {direction} {name};")
        else:
            high = bits[0][0].split("[")[1].rstrip("]")
            low = bits[-1][0].split("[")[1].rstrip("]")
            lines.append(f"  {direction} [{high}:{low}] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in buses)
    lines.append(f"  {DESIGN} {INSTANCE} (\n{connections});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_top_sdc(path, sdc_path, sdc, reference, flat, multicycle):
    """The top's SDC: the block's own clocks, port environment, budgets, case analysis and reset bound, with each
    reference register replaced by a virtual clock whose source latency is that register's clock arrival, and the
    AXI4-Lite multicycle paths of the integration notes."""
    lines = ["# Generated by scripts/top_check.py: the top SDC of the top-level timing check. Do not edit.",
             "# The block's clock pins hang on the top's clock ports without a tree, so the models' arcs, which count",
             "# from the block's clock pins, are read as the block delivers them."]
    for name, (period, source) in sdc["clocks"].items():
        lines.append(f"create_clock -name {name} -period {period:.4f} [get_ports {{{source}}}]")
    for (clock, side), value in sdc["uncertainty"].items():
        if clock in sdc["clocks"]:
            lines.append(f"set_clock_uncertainty -{side} {value:.4f} [get_clocks {{{clock}}}]")
    lines.append("set_propagated_clock [all_clocks]")
    # A virtual clock for each clock and reference register, and for launching and capturing apart. Its source
    # latency is the reference register's arrival as the block's SDC counts it: the late arrival where an input
    # is launched, the early one where it is checked for hold, and the early one at both checks of an output.
    # It stands for the top's registers, clocked together with the block's reference register.
    virtual = {}
    for port, entry in sdc["budget"].items():
        if "reference" not in entry or port in sdc["constants"]:
            continue
        role = "in" if DIRECTIONS[port] == "input" else "out"
        key = (entry["clock"], entry["reference"], role)
        if key not in virtual:
            clock, pin, _ = key
            name = f"top_{clock}_{role}_{len(virtual)}"
            virtual[key] = name
            if clock in sdc["clocks"]:
                period = sdc["clocks"][clock][0]
                waveform = f"0 {period / 2:.4f}"
            elif clock == "cfg_clk" and sdc["generated"].get("cfg_clk") == ("core_clk", [1, 2, 5]):
                # The AXI4-Lite clock, rising with cfg_clk at every second core_clk edge
                core = sdc["clocks"]["core_clk"][0]
                period = 2 * core
                waveform = f"0 {core / 2:.4f}"
            else:
                raise CheckError(f"the check does not model the clock {clock}")
            late, early = reference[pin]
            lines.append(f"# {clock} registers of the top, clocked with {pin}")
            lines.append(f"create_clock -name {name} -period {period:.4f} -waveform {{{waveform}}}")
            lines.append(f"set_clock_latency -source -max {late if role == 'in' else early:.3f} [get_clocks {{{name}}}]")
            lines.append(f"set_clock_latency -source -min {early:.3f} [get_clocks {{{name}}}]")
            for side in ("setup", "hold"):
                lines.append(f"set_clock_uncertainty -{side} {sdc['uncertainty'][(clock, side)]:.4f} "
                             f"[get_clocks {{{name}}}]")
    # The block's port environment and case analysis, as its delivered SDC sets them
    for line in statements(sdc_path):
        if line.startswith(("set_driving_cell", "set_load")):
            lines.append(line)
        elif line.startswith("set_case_analysis") and "get_ports" in line:
            lines.append(line)
    for port, entry in sdc["budget"].items():
        if "reference" not in entry or port in sdc["constants"]:
            continue
        role = "in" if DIRECTIONS[port] == "input" else "out"
        name = virtual[(entry["clock"], entry["reference"], role)]
        command = "set_input_delay" if role == "in" else "set_output_delay"
        for side in ("max", "min"):
            lines.append(f"{command} {entry[side]:.4f} -clock [get_clocks {{{name}}}] -{side} -add_delay "
                         f"[get_ports {{{port}}}]")
    # The reset bound of the integration notes, which the functional models carry no arc for: the latest arrival
    # at the block's pin after the launching core_clk edge, clock latency not counted, with no hold check. The
    # figure is flat timing's.
    for port, bound in sdc["bounds"].items():
        clock, delay = sdc["budget"][port]["unreferenced"]
        latest = flat[port]["max"]
        if latest is None:
            raise CheckError(f"{port}: no bounded path in flat timing")
        lines.append(f"set_input_delay {delay:.4f} -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]")
        lines.append(f"set_max_delay -ignore_clock_latency -from [get_ports {{{port}}}] "
                     f"-to [get_pins {{{INSTANCE}/{port}}}] {latest:.3f}")
        lines.append(f"set_false_path -hold -from [get_ports {{{port}}}]")
    cfg = {role: [port for port, entry in sdc["budget"].items()
                  if entry.get("clock") == "cfg_clk" and port not in sdc["constants"]
                  and ("in" if DIRECTIONS[port] == "input" else "out") == role] for role in ("in", "out")}
    if multicycle and (cfg["in"] or cfg["out"]):
        lines += [
            "# The model relates the AXI4-Lite pins to core_clk, since cfg_clk is core_clk divided inside the block.",
            "# cfg_clk rises only at the core_clk edges at which an AXI4-Lite cycle begins, so the block captures these",
            "# inputs at the second core_clk edge after the top launches them, and changes these outputs only after an",
            "# edge that begins an AXI4-Lite cycle. The hold checks stay at the launching edge.",
        ]
        # As the integration notes write them, on the block's pins
        if cfg["in"]:
            objects = " ".join("{" + f"{INSTANCE}/{port}" + "}" for port in cfg["in"])
            for option in ("-setup 2", "-hold 1"):
                lines.append(f"set_multicycle_path {option} -end -to [get_pins [list {objects}]]")
        if cfg["out"]:
            objects = " ".join("{" + f"{INSTANCE}/{port}" + "}" for port in cfg["out"])
            for option in ("-setup 2", "-hold 1"):
                lines.append(f"set_multicycle_path {option} -start -through [get_pins [list {objects}]]")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# SESSIONS
def run(command, script, env, log):
    with open(log, "w") as handle:
        result = subprocess.run(command + [script], env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-5:]
        raise CheckError(f"{script} failed (log {log}):\n" + "\n".join(tail))


def read_slacks(path, ports, with_reference):
    """Each port's worst setup and hold slack (None where no path is timed), and with_reference, the reference
    registers' late and early arrivals, each the same from every port that counts from it."""
    reference = {}
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "reference" and with_reference:
            pin, port, late, early = fields[1], fields[2], float(fields[3]), float(fields[4])
            if pin in reference and (abs(reference[pin][0] - late) > 0.01 or abs(reference[pin][1] - early) > 0.01):
                raise CheckError(f"{path}: {port} counts from {pin} at {late}/{early} ps, other ports at "
                                 f"{reference[pin][0]}/{reference[pin][1]} ps")
            reference[pin] = (late, early)
        elif fields[0] == "port" and len(fields) == 5:
            name, direction, setup, hold = fields[1:5]
            slacks[name] = {side: None if value == "none" else float(value)
                            for side, value in (("max", setup), ("min", hold))}
        else:
            raise CheckError(f"{path}: unparsed line: {line}")
    missing = [port for port in ports if port not in slacks]
    if missing:
        raise CheckError(f"{path}: no figures for {len(missing)} ports, first {missing[0]}")
    return reference, slacks


# COMPARISON
def compare(mode, corner, ports, sdc, flat, top):
    """Rows of (port, group, check, top slack, flat slack, result), and the failures: a port that flat timing times
    and the top does not, a negative slack at the top, or a top slack more than TOLERANCE above flat timing's."""
    rows = []
    failures = []
    for port in ports:
        for side, check in (("max", "setup"), ("min", "hold")):
            if port in sdc["bounds"]:
                if side == "min":
                    continue
                check = "bound"
            top_slack = top[port][side]
            flat_slack = flat[port][side]
            if top_slack is None and flat_slack is None:
                # Neither finds a path: a pin that no logic reads in this mode
                rows.append((port, group_of(port), check, None, None, "not read"))
                continue
            if top_slack is None:
                failures.append(f"{mode} {corner}: {port} {check}: no path at the top, {flat_slack:.1f} ps in flat timing")
                rows.append((port, group_of(port), check, None, flat_slack, "no path"))
                continue
            if flat_slack is None:
                # Flat timing in the open timer leaves registers behind a clock gate whose test enable is held
                # at 1 unclocked, which the models' writer times; nothing to compare with
                rows.append((port, group_of(port), check, top_slack, None, "flat untimed"))
                continue
            optimism = top_slack - flat_slack
            bad = top_slack < 0 or optimism > TOLERANCE
            if bad:
                failures.append(f"{mode} {corner}: {port} {check}: top {top_slack:.1f} ps, flat {flat_slack:.1f} ps")
            rows.append((port, group_of(port), check, top_slack, flat_slack, "fail" if bad else "pass"))
    return rows, failures


def group_rows(rows):
    """The row that stands for each group and check: among failing rows the one whose top slack lies furthest
    above flat timing's, else the least top slack; pins not read come last."""
    worst = {}
    for port, group, check, top_slack, flat_slack, verdict in rows:
        order = {"pass": 1, "flat untimed": 2, "not read": 3}.get(verdict, 0)
        if order == 0 and top_slack is not None and flat_slack is not None:
            rank = (order, flat_slack - top_slack)
        else:
            rank = (order, top_slack if top_slack is not None else 0.0)
        key = (group, check)
        if key not in worst or rank < worst[key][0]:
            worst[key] = (rank, (port, top_slack, flat_slack, verdict))
    return {key: value for key, (_, value) in worst.items()}


DIRECTIONS = {}


def rst_table(headers, rows):
    widths = [max(len(str(header)), *(len(str(row[i])) for row in rows)) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rst")
    parser.add_argument("--commit", default="")
    parser.add_argument("--no-multicycle", action="store_true",
                        help="leave the AXI4-Lite multicycle paths out of the top's SDC")
    parser.add_argument("command", nargs="+")
    args = parser.parse_args()
    DESIGN = args.design
    views = pathlib.Path(args.views).resolve()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    ports = block_ports(views / f"{DESIGN}.v")
    DIRECTIONS.update(dict(ports))
    sdcs = {mode: read_sdc(views / f"{DESIGN}_{mode}.sdc") for mode in MODES}
    for mode in MODES:
        for name in [views / f"{DESIGN}_{mode}_{corner}.lib" for corner in CORNERS] + [views / f"{DESIGN}.lef"]:
            if not name.exists():
                raise CheckError(f"missing view {name}")

    base_env = dict(os.environ, DESIGN_NAME=DESIGN, VIEWS_DIR=str(views))

    # FLAT TIMING
    def flat_job(mode, corner):
        sdc = sdcs[mode]
        timed = timed_ports(ports, sdc)
        # Inputs that count from each reference register, for its arrival and the cross-check
        samples = {}
        for port in timed:
            entry = sdc["budget"][port]
            if DIRECTIONS[port] == "input" and "reference" in entry:
                samples.setdefault(entry["reference"], []).append(
                    f"{entry['reference']}|{port}|{entry['max']}|{entry['min']}")
        references = {entry["reference"] for port, entry in sdc["budget"].items()
                      if "reference" in entry and port not in sdc["constants"]}
        if set(samples) != references:
            raise CheckError(f"{mode}: no input counts from {sorted(references - set(samples))}")
        output = out / f"flat_{mode}_{corner}.txt"
        env = dict(base_env, VIEW_CORNER=corner, TOP_SDC=str(views / f"{DESIGN}_{mode}.sdc"),
                   TOP_FLAT_OUTPUT=str(output), TOP_PORTS=" ".join(timed),
                   TOP_REFERENCE_PORTS=";".join(sample for pin in sorted(samples) for sample in samples[pin]))
        run(args.command, "scripts/top_flat.tcl", env, out / f"flat_{mode}_{corner}.log")
        reference, flat = read_slacks(output, timed, True)
        if set(reference) != references:
            raise CheckError(f"{mode} {corner}: no timed input gives the arrival at "
                             f"{sorted(references - set(reference))}")
        return reference, flat

    # TOP SESSIONS
    def top_job(mode, corner, reference, flat):
        sdc = sdcs[mode]
        timed = timed_ports(ports, sdc)
        top_sdc = out / f"top_{mode}_{corner}.sdc"
        write_top_sdc(top_sdc, views / f"{DESIGN}_{mode}.sdc", sdc, reference, flat, not args.no_multicycle)
        output = out / f"top_{mode}_{corner}.txt"
        env = dict(base_env, VIEW_CORNER=corner, TOP_MODE=mode, TOP_VERILOG=str(out / "top.v"),
                   TOP_SDC=str(top_sdc), TOP_DESIGN=TOP_DESIGN, TOP_INSTANCE=INSTANCE, TOP_PORTS=" ".join(timed),
                   TOP_SESSION_OUTPUT=str(output))
        run(args.command, "scripts/top_session.tcl", env, out / f"top_{mode}_{corner}.log")
        _, top = read_slacks(output, timed, False)
        return timed, compare(mode, corner, timed, sdc, flat, top)

    write_top(out / "top.v", ports)
    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]

    def both(mode, corner):
        reference, flat = flat_job(mode, corner)
        return top_job(mode, corner, reference, flat)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {job: pool.submit(both, *job) for job in jobs}
        results = {job: future.result() for job, future in futures.items()}

    failures = []
    for (mode, corner), (timed, (rows, found)) in results.items():
        failures += found
        counts = {}
        for row in rows:
            counts[row[-1]] = counts.get(row[-1], 0) + 1
        summary = ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items()))
        print(f"top_check: {mode} {corner}: {len(timed)} ports, {len(rows)} checks: {summary}")
    stamp = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    views_time = datetime.datetime.fromtimestamp((views / f"{DESIGN}_func_ss.lib").stat().st_mtime,
                                                 datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    report = [f".. Generated by scripts/top_check.py (make top_check) at commit {args.commit or 'unknown'}, {stamp},",
              f"   from the views written {views_time}. Do not edit.", ""]
    for mode in MODES:
        title = f"{mode.capitalize()} mode"
        report += [title, "~" * len(title), ""]
        table = []
        for corner in CORNERS:
            _, (rows, _) = results[(mode, corner)]
            counts = {}
            for port, group, check, top_slack, flat_slack, verdict in rows:
                counts.setdefault((group, check), {}).setdefault(verdict, 0)
                counts[(group, check)][verdict] += 1
            for (group, check), (port, top_slack, flat_slack, verdict) in group_rows(rows).items():
                tally = ", ".join(f"{count} {name}" for name, count in sorted(counts[(group, check)].items()))
                table.append((group, corner, check,
                              "" if top_slack is None else f"{top_slack:.1f}",
                              "" if flat_slack is None else f"{flat_slack:.1f}",
                              "" if top_slack is None or flat_slack is None else f"{flat_slack - top_slack:+.1f}",
                              port, tally))
        report += rst_table(["Group", "Corner", "Check", "Top", "Flat", "Pessimism", "Pin shown", "Pins"],
                            table)
        report.append("")
    report_text = "\n".join(report)
    (out / "top_check.rst").write_text(report_text)
    if args.rst:
        pathlib.Path(args.rst).write_text(report_text)
    if failures:
        for failure in failures[:40]:
            print(f"top_check: FAIL {failure}")
        print(f"top_check: FAIL, {len(failures)} failures (report {out / 'top_check.rst'})")
        return 1
    print(f"top_check: PASS (report {out / 'top_check.rst'})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"top_check: FAIL, {error}")
        sys.exit(1)
