#!/usr/bin/env python3
"""Compare the total capacitance of each delivered SPEF with sign-off's own extraction of the same layout."""

import argparse
import os
import sys

CORNERS = ("ss", "ff")
TOLERANCE = 0.01


def fail(text):
    print("check_spef: FAIL, " + text)
    sys.exit(1)


def totals(path):
    """Net count and total capacitance in pF, from the *D_NET lines."""
    if not os.path.isfile(path):
        fail("no file %s" % path)
    nets = 0
    capacitance = 0.0
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                words = line.split()
                try:
                    capacitance += float(words[2])
                except (IndexError, ValueError):
                    fail("%s: cannot read '%s'" % (path, line.strip()))
                nets += 1
    if unit != ["1", "PF"]:
        fail("%s: capacitance unit %s, not 1 PF" % (path, unit))
    if nets == 0:
        fail("%s holds no nets" % path)
    return nets, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run, beside its parasitics folder")
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()
    folder = os.path.join(os.path.dirname(os.path.abspath(arguments.report)), "parasitics")

    print("%-3s %8s %12s %8s %12s %8s" % ("", "nets", "delivered", "nets", "sign-off", "diff"))
    misses = 0
    for corner in CORNERS:
        nets, capacitance = totals(os.path.join(arguments.views, "%s_%s.spef" % (arguments.design, corner)))
        own_nets, own = totals(os.path.join(folder, corner.upper() + ".spef"))
        difference = capacitance / own - 1.0
        print("%-3s %8d %10.3f pF %8d %10.3f pF %+7.2f%%" % (corner.upper(), nets, capacitance, own_nets, own,
                                                            100.0 * difference))
        if abs(difference) > TOLERANCE:
            misses += 1
    if misses:
        fail("%d SPEF files differ from sign-off's extraction by more than %.0f%% of total capacitance"
             % (misses, 100.0 * TOLERANCE))
    print("check_spef: PASS, %d corners within %.0f%%" % (len(CORNERS), 100.0 * TOLERANCE))


if __name__ == "__main__":
    main()
