#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of scripts/ir_drop.tcl")
parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
parser.add_argument("--limit", type=float, required=True, help="worst static drop a rail may have, in % of the supply")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
arguments = parser.parse_args()


def fail(text):
    print(f"check_ir: FAIL, {text}")
    sys.exit(1)


try:
    with open(arguments.log) as log_file:
        text = log_file.read()
except OSError as error:
    fail(f"no log ({error})")
if "ir_drop: done" not in text:
    fail(f"the analysis did not finish, see {arguments.log}")

# IR REPORTS
# One report a net, as the solver prints it
drops = {}
for block in re.findall(r"#+ IR report #+\n(.*?)\n#+", text, re.S):
    fields = dict((key.strip(), value.strip()) for key, value in re.findall(r"^([^:\n]+):(.*)$", block, re.M))
    try:
        drops[fields["Net"]] = (float(fields["Worstcase IR drop"].split()[0]), float(fields["Total power"].split()[0]))
    except (KeyError, ValueError, IndexError):
        fail(f"unparsed IR report in {arguments.log}:\n{block}")

failures = 0
for net in arguments.nets:
    if net not in drops:
        fail(f"no IR report for {net} in {arguments.log}")
    drop, power = drops[net]
    percent = 100.0 * drop / arguments.supply
    verdict = "ok" if percent <= arguments.limit else "FAIL"
    failures += verdict != "ok"
    print(f"check_ir: {net} worst drop {1000 * drop:.2f} mV, {percent:.3f}% of {arguments.supply} V "
          f"(limit {arguments.limit}%), {1000 * power:.1f} mW, {verdict}")
if failures:
    fail(f"{failures} rail(s) above {arguments.limit}% of the supply")
print("check_ir: PASS")
