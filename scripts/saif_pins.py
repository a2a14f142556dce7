#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("saif", help="SAIF file with the activity of the netlist's nets")
parser.add_argument("--netlist", required=True, help="flat netlist of the design")
parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF file, with / between")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"saif_pins: {text}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# NET ACTIVITY
# The timer takes a SAIF file's activity for the pins of each instance that it names. The simulator writes the
# nets of the design alone, because the cell views are cells, so each net's activity goes to every pin on it.
with open(arguments.saif) as saif_file:
    tokens = re.findall(r"\(|\)|(?:\\.|[^\s()\\])+|\"[^\"]*\"", saif_file.read())
position = 0


def parse():
    global position
    items = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "(":
            items.append(parse())
        elif token == ")":
            return items
        else:
            items.append(token)
    return items


tree = parse()
if not tree or not tree[0] or tree[0][0] != "SAIFILE":
    fail(f"{arguments.saif} is no SAIF file")
header = [item for item in tree[0][1:] if isinstance(item, list) and item and item[0] != "INSTANCE"]
level = tree[0]
for name in arguments.scope.split("/"):
    found = [item for item in level[1:] if isinstance(item, list) and len(item) > 1
             and item[0] == "INSTANCE" and unescape(item[1]) == name]
    if not found:
        fail(f"no instance {name} of scope {arguments.scope} in {arguments.saif}")
    level = found[0]
activity = {}
for block in level[2:]:
    if isinstance(block, list) and block and block[0] == "NET":
        for net in block[1:]:
            activity[unescape(net[0])] = net[1:]
if not activity:
    fail(f"no net under {arguments.scope} in {arguments.saif}")


def format_item(item):
    if isinstance(item, list):
        return "(" + " ".join(format_item(part) for part in item) + ")"
    return item


# PINS
instance_pattern = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
pins = []
missing = set()
with open(arguments.netlist) as netlist:
    statement = ""
    for line in netlist:
        statement += line
        if ";" not in line:
            continue
        match = instance_pattern.match(statement)
        if match and match[1] not in ("module", "input", "output", "inout", "wire", "assign"):
            instance = match[2][1:] if match[2].startswith("\\") else match[2]
            entries = []
            for pin, connection in pin_pattern.findall(statement[match.end():]):
                # A bus pin takes a concatenation, most significant bit first
                if connection.startswith("{"):
                    nets = [net.strip() for net in connection[1:-1].split(",")]
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                else:
                    bits = [(pin, connection.strip())]
                for bit, net in bits:
                    if not net or "'" in net:
                        continue
                    name = net[1:] if net.startswith("\\") else net
                    if name in activity:
                        entries.append((bit, activity[name]))
                    else:
                        missing.add(name)
            if entries:
                pins.append((instance, entries))
        statement = ""
if not pins:
    fail(f"no cell of {arguments.netlist} connects to a net of {arguments.saif}")
if missing:
    fail(f"{len(missing)} nets of {arguments.netlist} have no activity in {arguments.saif}, "
         f"such as {sorted(missing)[:5]}")

# PIN ACTIVITY
# The timer takes names as they stand, without escapes.
with open(arguments.out, "w") as out_file:
    out_file.write("(SAIFILE\n")
    for item in header:
        out_file.write(format_item(item) + "\n")
    names = arguments.scope.split("/")
    for name in names:
        out_file.write(f"(INSTANCE {name}\n")
    out_file.write("(NET\n")
    for net in sorted(activity):
        out_file.write(f"({net} {' '.join(format_item(field) for field in activity[net])})\n")
    out_file.write(")\n")
    for instance, entries in pins:
        out_file.write(f"(INSTANCE {instance}\n(NET\n")
        for pin, fields in entries:
            out_file.write(f"({pin} {' '.join(format_item(field) for field in fields)})\n")
        out_file.write(")\n)\n")
    out_file.write(")\n" * len(names) + ")\n")
count = sum(len(entries) for _, entries in pins)
print(f"saif_pins: {len(activity)} nets onto {count} pins of {len(pins)} cells, {arguments.out}")
