#!/usr/bin/env python3
import sys

# Figure, pending key and the test that fails it
CHECKS = [
    ("router_drc", "router_drc", lambda value: value > 0),
    ("wns_ps", "routed_setup", lambda value: value < 0),
    ("hold_ff_ps", "routed_hold", lambda value: value < 0),
    # The SRAM clock pins must lead their bank's registers by 60 ps at FF for the SRAMs' input hold (R10).
    ("sram_lead_ps", "sram_lead", lambda value: value < 60),
]

# Every stage that routes, or adds cells among the wires, must leave no open,
# dead end or unrouted net.
WIRED_STAGES = ("detail_route", "shift_eco", "eco", "final")

runs = sys.argv[1] if len(sys.argv) > 1 else "build/flow/runs.txt"
pending_file = sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"

# LAST ROUTED FIGURES
# The ECO stage routes again after detailed routing, so its figures are the
# routed ones once it has run.
figures = None
stage_figures = {}
try:
    with open(runs) as runs_file:
        for line in runs_file:
            words = line.split()
            if len(words) > 2 and words[2] in WIRED_STAGES:
                stage_figures[words[2]] = dict(zip(words[3::2], words[4::2]))
            if len(words) > 2 and words[2] in ("detail_route", "eco"):
                stage = words[2]
                figures = dict(zip(words[3::2], words[4::2]))
except OSError as error:
    sys.exit(f"check_route: {error}")
if figures is None:
    sys.exit(f"check_route: no detail_route or eco figures in {runs}")
print(f"figures of the {stage} stage")

pending = set()
try:
    with open(pending_file) as listed:
        pending = {line.split()[0] for line in listed if line.strip()}
except OSError:
    pass

# CHECK
failed = 0
for figure, key, fails in CHECKS:
    if figure not in figures:
        print(f"FAIL {figure}: not in the figures")
        failed += 1
        continue
    value = float(figures[figure])
    if not fails(value):
        print(f"PASS {figure} {value:g}")
    elif key in pending:
        print(f"OPEN {figure} {value:g} (listed as {key})")
    else:
        print(f"FAIL {figure} {value:g} (not listed as {key})")
        failed += 1
# CONNECTIVITY
for wired_stage in WIRED_STAGES:
    value = stage_figures.get(wired_stage, {}).get("wiring_faults")
    if value is None:
        print(f"FAIL wiring_faults of {wired_stage}: not in the figures")
        failed += 1
    elif int(value) == 0:
        print(f"PASS wiring_faults of {wired_stage} 0")
    elif "routed_wiring" in pending:
        print(f"OPEN wiring_faults of {wired_stage} {value} (listed as routed_wiring)")
    else:
        print(f"FAIL wiring_faults of {wired_stage} {value} (not listed as routed_wiring)")
        failed += 1
sys.exit(1 if failed else 0)
