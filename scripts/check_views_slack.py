#!/usr/bin/env python3
"""Time each delivered SDC on the delivered netlist and SPEF, one corner a session, against a sign-off report."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

CORNERS = ("ss", "ff")
SIDES = ("setup", "hold")
TOLERANCE_PS = 2.0
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def fail(text):
    print("check_views_slack: FAIL, " + text)
    sys.exit(1)


# SIGN-OFF FIGURES
# report.json holds the worst slack of each mode and corner among its figures, in ns.

def signoff_slacks(path, modes):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail("cannot read the sign-off report %s: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail("%s has no figures" % path)
    slacks = {}
    for mode in modes:
        for corner in CORNERS:
            for side in SIDES:
                key = "%s_slack_%s_%s_ns" % (side, mode, corner.upper())
                value = figures.get(key)
                if isinstance(value, dict):
                    value = value.get("value")
                if not isinstance(value, (int, float)):
                    fail("%s has no figure %s" % (path, key))
                slacks[mode, corner, side] = 1000.0 * value
    return slacks


# SESSIONS

def run_session(arguments, mode, corner, variant, sdc, spef):
    for path in (sdc, spef, os.path.join(arguments.views, arguments.design + ".v")):
        if not os.path.isfile(path):
            fail("no file %s" % path)
    stem = os.path.join(arguments.out, "%s_%s_%s" % (mode, corner, variant))
    environment = dict(os.environ, SDC_MODE=mode, VIEW_CORNER=corner, VIEWS_DIR=arguments.views,
                       CHECK_SDC=sdc, CHECK_SPEF=spef, CHECK_REPORT=stem)
    with open(stem + ".log", "w") as log:
        try:
            code = subprocess.run(arguments.command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail("the %s session of %s at %s timed out, see %s.log" % (variant, mode, corner, stem))
    with open(stem + ".log") as log:
        text = log.read()
    found = re.findall(r"^slack %s %s setup (\S+) hold (\S+)$" % (mode, corner), text, re.M)
    if code != 0 or len(found) != 1:
        fail("the %s session of %s at %s ended without a slack line (exit %d), see %s.log" % (variant, mode, corner, code, stem))
    return {"setup": float(found[0][0]), "hold": float(found[0][1])}


def references(path):
    found = {}
    with open(path) as source:
        for line in source:
            match = REFERENCE.search(line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def with_references(arguments, mode, corner, delivered, effective):
    """The delivered SDC with the reference register of each clock that sign-off chose at this corner."""
    wanted = references(effective)
    held = references(delivered)
    if set(wanted) != set(held) or any(len(pins) != 1 for pins in list(wanted.values()) + list(held.values())):
        fail("the port references differ in their clocks: delivered %s, sign-off %s" % (held, wanted))
    path = os.path.join(arguments.out, "%s_%s_references.sdc" % (mode, corner))
    with open(delivered) as source, open(path, "w") as target:
        for line in source:
            match = REFERENCE.search(line)
            if match:
                pin = next(iter(wanted[match.group(1)]))
                line = line.replace("-reference_pin [get_pins {%s}]" % match.group(2), "-reference_pin [get_pins {%s}]" % pin)
            target.write(line)
    return path, {clock: (next(iter(held[clock])), next(iter(wanted[clock]))) for clock in wanted}


# COMPARISON
# The delivered SPEF is sign-off's own extraction, so a difference over the tolerance can come only from the
# reference register that each port delay counts from. It is split off by swapping in sign-off's choice, and
# what is left must be within the tolerance.

def compare(arguments, slacks, mode, corner):
    sdc = os.path.join(arguments.views, "%s_%s.sdc" % (arguments.design, mode))
    spef = os.path.join(arguments.views, "%s_%s.spef" % (arguments.design, corner))
    delivered = run_session(arguments, mode, corner, "delivered", sdc, spef)
    rows = []
    for side in SIDES:
        rows.append(dict(mode=mode, corner=corner, side=side, delivered=delivered[side],
                         signoff=slacks[mode, corner, side], causes=[], open=None))
    if all(abs(row["delivered"] - row["signoff"]) <= TOLERANCE_PS for row in rows):
        return rows

    folder = os.path.dirname(os.path.abspath(arguments.report))
    effective = os.path.join(folder, "timing", mode, corner.upper(), "effective.sdc")
    if not os.path.isfile(effective):
        fail("%s at %s differs by more than %.0f ps, and %s, which would tell why, is missing"
             % (mode, corner, TOLERANCE_PS, effective))
    swapped_sdc, pins = with_references(arguments, mode, corner, sdc, effective)
    swapped = run_session(arguments, mode, corner, "signoff_references", swapped_sdc, spef)
    for row in rows:
        side = row["side"]
        reference = row["delivered"] - swapped[side]
        rest = swapped[side] - row["signoff"]
        if abs(reference) > 0.05:
            moved = ", ".join("%s %s to %s" % (clock, held, wanted) for clock, (held, wanted) in sorted(pins.items())
                              if held != wanted)
            row["causes"].append("reference register %+.2f ps (sign-off chose %s at this corner)" % (reference, moved))
        row["causes"].append("rest %+.2f ps" % rest)
        if abs(rest) > TOLERANCE_PS:
            row["open"] = rest
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run with the slack check")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    words = sys.argv[1:]
    if "--" not in words or words.index("--") == len(words) - 1:
        fail("no timing command after --")
    arguments = parser.parse_args(words[:words.index("--")])
    arguments.command = words[words.index("--") + 1:]
    modes = arguments.modes.split()
    os.makedirs(arguments.out, exist_ok=True)

    slacks = signoff_slacks(arguments.report, modes)
    cases = [(mode, corner) for mode in modes for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: compare(arguments, slacks, *case), cases))

    print("%-6s %-3s %-6s %10s %10s %8s  %s" % ("mode", "", "check", "delivered", "sign-off", "diff", "cause"))
    unexplained = 0
    for row in (row for rows in results for row in rows):
        difference = row["delivered"] - row["signoff"]
        if abs(difference) <= TOLERANCE_PS:
            cause = "within %.0f ps" % TOLERANCE_PS
        elif row["open"] is None:
            cause = "; ".join(row["causes"])
        else:
            unexplained += 1
            cause = "; ".join(row["causes"]) + ", UNEXPLAINED"
        print("%-6s %-3s %-6s %10.2f %10.2f %+8.2f  %s" % (row["mode"], row["corner"].upper(), row["side"],
                                                          row["delivered"], row["signoff"], difference, cause))
    if unexplained:
        fail("%d differences over %.0f ps that the reference registers do not explain; read the paths in %s"
             % (unexplained, TOLERANCE_PS, arguments.out))
    print("check_views_slack: PASS, %d modes at %d corners" % (len(modes), len(CORNERS)))


if __name__ == "__main__":
    main()
