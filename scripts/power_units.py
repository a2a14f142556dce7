#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict, deque

MACRO_TYPES = {"fakeram_256x128": "256x128", "fakeram7_256x32": "256x32"}
SPECIFICATION_MW = {"fakeram_256x128": 4.0, "fakeram7_256x32": 1.5}
CLOCK_PINS = {"CLK", "clk"}


def fail(text):
    print("power_units: FAIL, " + text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# UNITS
# Instances are first placed by name. Cells that synthesis or repair named
# without a hierarchy are placed by the loads of the nets they drive.

BANK_ROWS = ["bank %d" % bank for bank in range(8)]
LOGIC_ROWS = ["TST"] + BANK_ROWS + ["ingress", "egress", "AXI4-Lite slave and registers", "BIST controller",
                                    "BIST collars", "clock switch, divider and resets", "clock tree",
                                    "port buffers", "scan lockup latches and output gates", "unattributed",
                                    "fill, taps and end caps"]
BY_LOADS = None
PHYSICAL_NAME = r"^(FILLER_|TAP_|PHY_EDGE_ROW_|DECAP_)"

NAME_RULES = [
    (r"^g_bank\[(\d+)\]\.u_bank\.u_(tag|sharer0|sharer1|waiter)\.g_\w+\.u_sram\.u_macro$", "macro"),
    (r"^g_bank\[(\d+)\]\.u_bank\.u_(tag|sharer0|sharer1|waiter)\.", "BIST collars"),
    (r"^g_bank\[(\d+)\]\.", "bank"),
    (r"^u_tst\.", "TST"),
    (r"^u_(req0|req1|ack)_ingress\.", "ingress"),
    (r"^u_egress\.", "egress"),
    (r"^u_cfg\.", "AXI4-Lite slave and registers"),
    (r"^u_mbist\.", "BIST controller"),
    (r"^(u_clock_switch|u_clock_divider|u_core_reset|u_cfg_reset)\.|^core_reset_delay\d+\$",
     "clock switch, divider and resets"),
    (r"^(clkbuf_|clkload\d|sram_clk_bank\d|clock_root_delay\d)", "clock tree"),
    (r"^(input|output|port_buffer)\d+$", "port buffers"),
    (r"^scan_(lockup|out_gate)_\d+$", "scan lockup latches and output gates"),
    (PHYSICAL_NAME, "fill, taps and end caps"),
    (r"^(_\d+_|rebuffer\d+|hold\d+|remap\d+|load_slew\d+|split\d+|wire\d+|max_length\d+)$", BY_LOADS),
]
REPAIR_NAME = re.compile(r"^(rebuffer|hold|remap|load_slew|split|wire|max_length)\d+$")


def unit_by_name(instance, cell):
    for pattern, unit in NAME_RULES:
        found = re.match(pattern, instance)
        if not found:
            continue
        if unit == "macro":
            if cell not in MACRO_TYPES:
                fail("%s is a %s, not an SRAM macro" % (instance, cell))
            return "macro " + cell
        if unit == "bank":
            return "bank " + found.group(1)
        return unit
    fail("no unit for the instance name '%s' (%s): add a rule" % (instance, cell))


def macro_kind(instance):
    found = re.match(r"^g_bank\[\d+\]\.u_bank\.u_(tag|sharer|waiter)", instance)
    return found.group(1) if found else None


# NETLIST
# Pin directions come from the LEF views, and a netlist line that is neither a
# declaration nor an instance stops the run.

def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as source:
            for text in source:
                words = text.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    if not directions:
        fail("no pin direction in %s" % " ".join(lefs))
    return directions


def read_netlist(path, directions):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not body:
        fail("%s holds no module" % path)
    ports = {}
    cells = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(%s)$" % identifier,
                             statement, re.S)
            if not found:
                fail("%s: unparsed declaration '%s'" % (path, statement[:80]))
            name = plain(found.group(5))
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = found.group(1)
            else:
                ports[name] = found.group(1)
            continue
        if keyword == "wire":
            continue
        found = re.match(r"(%s)\s+(%s)\s*\((.*)\)$" % (identifier, identifier), statement, re.S)
        if not found:
            fail("%s: unparsed statement '%s'" % (path, statement[:80]))
        cell, instance = found.group(1), plain(found.group(2))
        cells[instance] = cell
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", found.group(3)):
            pin, expression = connection.group(1), connection.group(2)
            if not expression:
                continue
            direction = directions.get((cell, pin))
            if direction is None:
                fail("%s: no direction for pin %s of %s" % (path, pin, cell))
            nets = expression.strip("{}").split(",") if expression.startswith("{") else [expression]
            for net in nets:
                net = plain(net.strip())
                if re.match(r"^\d+'[bh]", net):
                    continue
                if direction == "OUTPUT":
                    drivers[net].append((instance, pin))
                else:
                    loads[net].append((instance, pin))
    if not cells:
        fail("%s holds no instance" % path)
    return cells, ports, drivers, loads


# ATTRIBUTION
# A cell without a unit in its name is shared among the units of the pins that
# it drives, in proportion to their number, through any chain of such cells. The
# gate that drives an SRAM input, with its buffers, is the collar's input mux.
# Logic ahead of a mux is shared among the units of the registers and ports
# that drive it, because a mux passes the bank's data and the BIST data alike.
# A cell that drives a clock pin is part of the clock tree, and one that drives
# the tree's first buffer is part of the clock switch. Cells that drive
# nothing take the units of their drivers.

BY_DRIVERS = "by drivers"


def normal(total):
    weight = sum(total.values())
    return {unit: share / weight for unit, share in total.items()} if weight > 0 else {}


def attribute(cells, ports, drivers, loads):
    named = {}
    pending = []
    for instance, cell in cells.items():
        unit = unit_by_name(instance, cell)
        if unit is BY_LOADS:
            pending.append(instance)
        else:
            named[instance] = unit
    pending_set = set(pending)

    outputs = defaultdict(list)
    for net, pins in drivers.items():
        for instance, pin in pins:
            outputs[instance].append(net)
    inputs = defaultdict(list)
    for net, pins in loads.items():
        for instance, pin in pins:
            if pin not in CLOCK_PINS:
                inputs[instance].append(net)

    def sinks(instance):
        return [(load, pin) for net in outputs[instance] for load, pin in loads.get(net, [])]

    def sources(instance):
        return [driver for net in inputs[instance] for driver, pin in drivers.get(net, [])]

    # Collar input muxes and their buffers
    muxes = set()
    queue = deque(instance for instance in pending
                  if any(named.get(load, "").startswith("macro ") for load, pin in sinks(instance)))
    while queue:
        instance = queue.popleft()
        if instance in muxes:
            continue
        muxes.add(instance)
        if re.match(r"^(BUF|INV|HB)", cells[instance]):
            queue.extend(driver for driver in sources(instance) if driver in pending_set)

    # Units by drivers, from the registers and ports forward
    backward = {}
    for instance, unit in named.items():
        if unit.startswith("macro "):
            unit = "bank " + re.match(r"^g_bank\[(\d+)\]", instance).group(1)
        elif unit == "clock tree":
            unit = None
        backward[instance] = {unit: 1.0} if unit else {}
    waiting = {}
    followers = defaultdict(set)
    for instance in pending:
        unresolved = {driver for driver in sources(instance) if driver in pending_set}
        waiting[instance] = len(unresolved)
        for driver in unresolved:
            followers[driver].add(instance)
    ready = deque(instance for instance in pending if waiting[instance] == 0)
    while ready:
        instance = ready.popleft()
        total = defaultdict(float)
        for net in inputs[instance]:
            if net in ports and ports[net] == "input":
                total["port buffers"] += 1.0
            for driver, pin in drivers.get(net, []):
                for unit, share in backward[driver].items():
                    total[unit] += share
        backward[instance] = normal(total)
        for load in followers[instance]:
            waiting[load] -= 1
            if waiting[load] == 0:
                ready.append(load)
    if len(backward) != len(cells):
        fail("%d cells lie on loops of cells without a unit" % (len(cells) - len(backward)))

    # Units by loads, from the registers, macros and ports back
    forward = {}
    for instance, unit in named.items():
        if unit.startswith("macro "):
            unit = "BIST collars"
        elif unit == "clock tree":
            unit = "clock switch, divider and resets"
        forward[instance] = {unit: 1.0}
    clock_cells = set()
    waiting = {}
    followers = defaultdict(set)
    for instance in pending:
        found = sinks(instance)
        if any(pin in CLOCK_PINS for load, pin in found):
            clock_cells.add(instance)
        unresolved = {load for load, pin in found if load in pending_set}
        waiting[instance] = len(unresolved)
        for load in unresolved:
            followers[load].add(instance)
    ready = deque(instance for instance in pending if waiting[instance] == 0)
    orphans = []
    while ready:
        instance = ready.popleft()
        if instance in clock_cells:
            forward[instance] = {"clock tree": 1.0}
        elif instance in muxes:
            forward[instance] = {"BIST collars": 1.0}
        else:
            total = defaultdict(float)
            for net in outputs[instance]:
                for load, pin in loads.get(net, []):
                    if load in muxes:
                        total[BY_DRIVERS] += 1.0
                    else:
                        for unit, share in forward[load].items():
                            total[unit] += share
                if net in ports and ports[net] == "output":
                    total["port buffers"] += 1.0
            forward[instance] = normal(total)
            if not forward[instance]:
                orphans.append(instance)
        for driver in followers[instance]:
            waiting[driver] -= 1
            if waiting[driver] == 0:
                ready.append(driver)
    if len(forward) != len(cells):
        fail("%d cells lie on loops of cells without a unit" % (len(cells) - len(forward)))

    shares = {}
    for instance in pending:
        share = {BY_DRIVERS: 1.0} if instance in orphans else dict(forward[instance])
        by_drivers = share.pop(BY_DRIVERS, 0.0)
        if by_drivers:
            source = backward[instance] or {"unattributed": 1.0}
            for unit, part in source.items():
                share[unit] = share.get(unit, 0.0) + by_drivers * part
        shares[instance] = share
    for instance, unit in named.items():
        shares[instance] = {unit: 1.0}
    return shares, pending, clock_cells, muxes


# POWER TABLES

def read_instances(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: unexpected header %s" % (path, header))
        for number, text in enumerate(source, 2):
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                fail("%s:%d: unparsed line '%s'" % (path, number, text.strip()[:80]))
    if not power:
        fail("%s lists no instance" % path)
    return power


def read_report(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as source:
        report = json.load(source)
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail("%s has no power figures" % path)
    return {name: entry["value"] for name, entry in figures.items()}


def unit_table(power, cells, shares):
    rows = defaultdict(float)
    counts = defaultdict(int)
    repair = defaultdict(float)
    macros = defaultdict(int)
    for instance, cell in cells.items():
        if instance not in power:
            continue
        if power[instance][0] != cell:
            fail("%s is a %s in the power table and a %s in the netlist" % (instance, power[instance][0], cell))
    for instance, (cell, watts) in power.items():
        milliwatts = watts * 1e3
        if cell in MACRO_TYPES:
            rows["%s, views" % cell] += milliwatts
            macros[cell] += 1
            continue
        if instance not in shares:
            if re.match(PHYSICAL_NAME, instance):
                rows["fill, taps and end caps"] += milliwatts
                counts["fill, taps and end caps"] += 1
                continue
            fail("%s of the power table is not in the netlist" % instance)
        for unit, share in shares[instance].items():
            rows[unit] += milliwatts * share
            counts[unit] += share
            if REPAIR_NAME.match(instance):
                repair[unit] += milliwatts * share
    for cell, count in macros.items():
        rows["%s, specification" % cell] = count * SPECIFICATION_MW[cell]
        counts["%s, views" % cell] = count
        counts["%s, specification" % cell] = count
    return rows, counts, repair, macros


def macro_rows():
    rows = []
    for cell in MACRO_TYPES:
        rows += ["%s, views" % cell, "%s, specification" % cell]
    return rows


def table(arguments):
    runs = []
    for entry in arguments.run:
        if "=" not in entry:
            fail("a run is NAME=INSTANCES.TSV, not '%s'" % entry)
        name, path = entry.split("=", 1)
        runs.append((name, path))
    report = read_report(arguments.report)
    directions = read_directions(arguments.lef)
    cells, ports, drivers, loads = read_netlist(arguments.netlist, directions)
    shares, pending, clock_cells, muxes = attribute(cells, ports, drivers, loads)

    results = []
    for name, path in runs:
        power = read_instances(path)
        rows, counts, repair, macros = unit_table(power, cells, shares)
        results.append((name, rows, counts, repair, macros))

    # Sign-off's instance table holds the views' power alone. With the
    # specification's figures added, it must give the report's total and macros.
    signoff = results[0]
    total = sum(signoff[1].values())
    macro_total = sum(signoff[1][row] for row in macro_rows())
    if abs(total - report["power_mw"]) > 0.05 or abs(macro_total - report["macro_power_mw"]) > 0.05:
        fail("the %s table gives %.2f mW, %.2f mW of it in the macros, and the report %.2f and %.2f mW"
             % (signoff[0], total, macro_total, report["power_mw"], report["macro_power_mw"]))

    # The own analysis must give sign-off's total on the workload
    for entry in arguments.check or []:
        name, limit = entry.split("=", 1) if "=" in entry else (entry, "")
        found = [result for result in results if result[0] == name]
        try:
            limit = float(limit)
        except ValueError:
            fail("a check is NAME=PERCENT, not '%s'" % entry)
        if not found:
            fail("no run %s to check" % name)
        own = sum(found[0][1].values())
        difference = 100.0 * (own - report["power_mw"]) / report["power_mw"]
        verdict = "within" if abs(difference) <= limit else "outside"
        print("power_units: %s %.2f mW against sign-off's %.2f mW, %+.2f%%, %s %.1f%%"
              % (name, own, report["power_mw"], difference, verdict, limit))
        if verdict == "outside":
            fail("the own analysis of %s is %+.2f%% from sign-off's figure" % (name, difference))

    names = LOGIC_ROWS + macro_rows()
    for name, rows, counts, repair, macros in results:
        extra = set(rows) - set(names)
        if extra:
            fail("%s has rows outside the table: %s" % (name, sorted(extra)))

    with open(arguments.out, "w", newline="") as output:
        output.write("# written by scripts/power_units.py (make power_units) from %s\n" % ", ".join(
            "%s %s" % (name, path) for name, path in runs))
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["unit", "cells"] + ["%s_mw" % name for name, *_ in results])
        for row in names:
            writer.writerow([row, "%d" % round(results[0][2].get(row, 0))] +
                            ["%.3f" % result[1].get(row, 0.0) for result in results])
        writer.writerow(["total", "%d" % round(sum(results[0][2].get(row, 0) for row in LOGIC_ROWS))] +
                        ["%.3f" % sum(result[1].values()) for result in results])
        writer.writerow(["of the logic rows, repair buffers", "-"] +
                        ["%.3f" % sum(result[3].values()) for result in results])
    print("power_units: %d cells placed by their loads, %d of them on clock pins and %d in collar muxes"
          % (len(pending), len(clock_cells), len(muxes)))
    for name, rows, counts, repair, macros in results:
        print("power_units: %s %.2f mW, macros %s" % (name, sum(rows.values()),
                                                     ", ".join("%d %s" % (n, c) for c, n in sorted(macros.items()))))
    print("power_units: sign-off gives %.2f mW, its table adds up to %.2f mW" % (report["power_mw"], total))
    print("power_units: wrote %s" % arguments.out)


# ACTIVITY
# The simulator's SAIF holds the nets of the testbench's DUT scope, and the
# ports of the SRAM models below it. Sign-off's activity names pins as
# instance.pin. Both become lines of kind, name, transitions a nanosecond and
# the share of time at 1.

SAIF_HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE"
                         r"|DURATION)\b.*\)$")
SAIF_NET = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)(?:\s*\(IG \d+\))?\)$")


def read_saif(path, scope):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    scale = length = None
    stack = []
    nets = {}
    model_pins = {}
    with open(path) as source:
        for number, text in enumerate(source, 1):
            line = text.strip()
            found = re.match(r"^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)$", line)
            if found:
                scale = int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[found.group(2)]
                continue
            found = re.match(r"^\(DURATION\s+(\d+)\)$", line)
            if found:
                length = int(found.group(1))
                continue
            if line.startswith("(INSTANCE "):
                stack.append(plain(line[len("(INSTANCE "):].strip()))
                continue
            if line == "(NET":
                stack.append(None)
                continue
            if line == ")":
                if not stack:
                    continue
                stack.pop()
                continue
            found = SAIF_NET.match(line)
            if found and stack and stack[-1] is None:
                if not length:
                    fail("%s:%d: a net before the DURATION" % (path, number))
                scope_name = ".".join(stack[:-1])
                values = (int(found.group(5)) / (length * scale), int(found.group(3)) / length)
                if scope_name == scope:
                    nets[plain(found.group(1))] = values
                elif scope_name.startswith(scope + "."):
                    model_pins[scope_name[len(scope) + 1:] + "/" + plain(found.group(1))] = values
                continue
            if line in ("(SAIFILE", "") or SAIF_HEADER.match(line):
                continue
            fail("%s:%d: unparsed line '%s'" % (path, number, line[:80]))
    if scale is None or not length:
        fail("%s has no TIMESCALE or DURATION" % path)
    if not nets:
        fail("%s has no net in the scope %s" % (path, scope))
    return nets, model_pins, length * scale


def read_signoff_activity(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    pins = {}
    with open(path) as source:
        for number, text in enumerate(source, 1):
            # Lines without a figure are the file's own code that applies them
            if "::so::activity(" not in text or text.lstrip().startswith("if "):
                continue
            found = re.match(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', text.strip())
            try:
                if not found:
                    raise ValueError
                pins[found.group(1).replace("\\", "")] = (float(found.group(2)) * 1e-9, float(found.group(3)))
            except ValueError:
                fail("%s:%d: unparsed line '%s'" % (path, number, text.strip()[:80]))
    if not pins:
        fail("%s sets no activity" % path)
    return pins


def activity(arguments):
    with open(arguments.out, "w") as output:
        output.write("# kind\tname\ttransitions a ns\tshare at 1\n")
        if arguments.saif:
            nets, model_pins, length = read_saif(arguments.saif, arguments.scope)
            for name, (density, duty) in sorted(nets.items()):
                output.write("net\t%s\t%.6g\t%.6g\n" % (name, density, duty))
            print("power_units: %s, %d nets over %.1f ns" % (arguments.saif, len(nets), length))
        else:
            pins = read_signoff_activity(arguments.signoff)
            for name, (density, duty) in sorted(pins.items()):
                if "." in name:
                    instance, pin = name.rsplit(".", 1)
                    output.write("pin\t%s/%s\t%.6g\t%.6g\n" % (instance, pin, density, duty))
                else:
                    output.write("port\t%s\t%.6g\t%.6g\n" % (name, density, duty))
            print("power_units: %s, %d pins and ports" % (arguments.signoff, len(pins)))


# SRAM ENABLES
# ce_in is launched by registers and settles well before the next clock edge,
# and the runs have no cell delays, so the share of time that ce_in is low is
# the share of the macro's clock edges at which it is low.

KINDS = [("tag", "fakeram_256x128"), ("sharer", "fakeram_256x128"), ("waiter", "fakeram7_256x32")]


def enables(arguments):
    runs = []
    for entry in arguments.run:
        if "=" not in entry:
            fail("a run is NAME=SAIF or NAME=ACTIVITY.TCL, not '%s'" % entry)
        name, path = entry.split("=", 1)
        if path.endswith(".saif"):
            nets, model_pins, length = read_saif(path, arguments.scope)
            duty = {name.rsplit("/", 1)[0]: values[1] for name, values in model_pins.items()
                    if name.endswith("/ce_in")}
        else:
            pins = read_signoff_activity(path)
            duty = {name[:-len(".ce_in")]: values[1] for name, values in pins.items() if name.endswith(".ce_in")}
        duty = {instance: share for instance, share in duty.items() if macro_kind(instance)}
        if len(duty) != arguments.macros:
            fail("%s gives ce_in of %d macros, not %d" % (path, len(duty), arguments.macros))
        runs.append((name, duty))

    groups = [("%s (%s)" % (kind, MACRO_TYPES[cell]), lambda instance, kind=kind: macro_kind(instance) == kind)
              for kind, cell in KINDS]
    groups += [(cell, lambda instance, cell=cell: any(macro_kind(instance) == kind for kind, owner in KINDS
                                                      if owner == cell)) for cell in MACRO_TYPES]
    groups.append(("all macros", lambda instance: True))
    with open(arguments.out, "w", newline="") as output:
        output.write("# written by scripts/power_units.py (make power_units): the share of clock edges with ce_in "
                     "low, from %s\n" % ", ".join(entry for entry in arguments.run))
        writer = csv.writer(output, lineterminator="\n")
        writer.writerow(["macros", "count"] + ["%s_ce_low" % name for name, duty in runs])
        for label, member in groups:
            chosen = [instance for instance in runs[0][1] if member(instance)]
            writer.writerow([label, len(chosen)] +
                            ["%.4f" % (1.0 - sum(duty[instance] for instance in chosen) / len(chosen))
                             for name, duty in runs])
    print("power_units: wrote %s" % arguments.out)


# BEFORE AND AFTER

def read_summary(path):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    with open(path) as source:
        rows = list(csv.reader(line for line in source if not line.startswith("#")))
    if not rows or rows[0][:2] != ["unit", "cells"]:
        fail("%s is not a power summary" % path)
    header = rows[0]
    table = {}
    order = []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail("%s: row %d has %d fields, not %d" % (path, number, len(row), len(header)))
        try:
            table[row[0]] = [float(value) for value in row[2:]]
        except ValueError:
            fail("%s: unparsed row '%s'" % (path, ",".join(row)))
        order.append(row[0])
    return header[2:], table, order


def compare(arguments):
    before_runs, before, before_order = read_summary(arguments.before)
    after_runs, after, after_order = read_summary(arguments.after)
    runs = [run for run in before_runs if run in after_runs]
    if arguments.runs:
        missing = [run for run in arguments.runs if run not in runs]
        if missing:
            fail("both summaries must have the runs %s" % ", ".join(missing))
        runs = arguments.runs
    if not runs:
        fail("the summaries share no run")
    order = before_order + [row for row in after_order if row not in before_order]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - unit"]
    for run in runs:
        label = run[:-3] if run.endswith("_mw") else run
        lines += ["     - %s before (mW)" % label, "     - %s after (mW)" % label, "     - change"]
    for row in order:
        lines.append("   * - %s" % row)
        for run in runs:
            values = []
            for summary, header in ((before, before_runs), (after, after_runs)):
                values.append(summary[row][header.index(run)] if row in summary else None)
            lines += ["     - %s" % ("-" if value is None else "%.2f" % value) for value in values]
            if None in values:
                lines.append("     - -")
            elif values[0] == 0:
                lines.append("     - -" if values[1] == 0 else "     - new")
            else:
                lines.append("     - %+.1f%%" % (100.0 * (values[1] - values[0]) / values[0]))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("table")
    command.add_argument("--netlist", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--run", action="append", required=True, help="NAME=INSTANCES.TSV, sign-off's first")
    command.add_argument("--check", action="append", help="NAME=PERCENT: a run's total against sign-off's")
    command.add_argument("--out", required=True)

    command = commands.add_parser("activity")
    source = command.add_mutually_exclusive_group(required=True)
    source.add_argument("--saif")
    source.add_argument("--signoff", help="sign-off's activity.tcl")
    command.add_argument("--scope", default="auklet_dir_tb.dut")
    command.add_argument("--out", required=True)

    command = commands.add_parser("enables")
    command.add_argument("--run", action="append", required=True, help="NAME=SAIF or NAME=ACTIVITY.TCL")
    command.add_argument("--scope", default="auklet_dir_tb.dut")
    command.add_argument("--macros", type=int, default=32)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--runs", nargs="+", help="columns to compare, such as signoff_mw")
    command.add_argument("--out")

    arguments = parser.parse_args()
    for name in ("netlist", "report"):
        path = getattr(arguments, name, None)
        if path is not None and not os.path.isfile(path):
            fail("no file %s" % path)
    {"table": table, "activity": activity, "enables": enables, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
