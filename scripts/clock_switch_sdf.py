#!/usr/bin/env python3
import argparse
import random
import re
import sys


def fail(text):
    print("clock_switch_sdf: FAIL, " + text)
    sys.exit(1)


def span(text):
    low, high = (int(value) for value in text.split(":"))
    if low < 0 or high < low:
        raise argparse.ArgumentTypeError("'%s' is not LOW:HIGH in ps" % text)
    return low, high


# CELL VIEWS
# Pin directions and the delay arcs of each cell, as its specify block gives them

def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for block in re.findall(r"(?ms)^module\s+(\w+)\s*\((.*?)^endmodule", text):
            name, body = block
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            arcs = set()
            for edge, source_pin, target in re.findall(r"\(\s*(?:(posedge|negedge)\s+)?(\w+)\s*=>\s*\(?\s*(\w+)",
                                                       body):
                arcs.add((edge, source_pin, target))
            cells[name] = (pins, sorted(arcs, key=lambda arc: (arc[1], arc[2], arc[0])))
    return cells


# NETLIST

def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    found = re.search(r"(?ms)^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text)
    if not found:
        fail("no module %s in %s" % (top, path))
    body = found.group(1)
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = []
    for cell, name, pins in re.findall(r"(?ms)^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([\w$\\\[\]]*)\s*\)", pins))
        instances.append((cell, name.lstrip("\\"), connections))
    return ports, instances


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Random cell and wire delays for a small netlist, as SDF.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--cell", type=span, default=(10, 25), help="arc delay range, LOW:HIGH ps")
    parser.add_argument("--wire", type=span, default=(0, 4), help="wire delay range, LOW:HIGH ps")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    cells = read_cells(arguments.models)
    ports, instances = read_netlist(arguments.netlist, arguments.top)
    if not instances:
        fail("no instance in %s" % arguments.netlist)
    draw = random.Random(arguments.seed)

    # Each arc and each wire gets its own rise and fall delay. The graph for the longest paths leaves out
    # the arcs from a flop's clock, so that it holds the paths from the source and reset pins to the output.
    drivers = {name: ("port", name) for name, direction in ports.items() if direction == "input"}
    loads = {}
    arcs_of = {}
    for cell, name, connections in instances:
        if cell not in cells:
            fail("no view of %s (instance %s)" % (cell, name))
        pins, arcs = cells[cell]
        for pin, net in connections.items():
            if pins.get(pin) == "output":
                drivers[net] = (name, pin)
            elif pins.get(pin) == "input" and net:
                loads.setdefault(net, []).append((name, pin))
        arcs_of[name] = [(edge, source_pin, target, draw.randint(*arguments.cell), draw.randint(*arguments.cell))
                         for edge, source_pin, target in arcs]

    wires = []
    for net in sorted(loads):
        if net not in drivers:
            continue
        for load in loads[net]:
            wires.append((drivers[net], load, draw.randint(*arguments.wire), draw.randint(*arguments.wire)))

    # LONGEST PATHS
    wire_delay = {}
    for driver, load, rise, fall in wires:
        wire_delay[load] = max(rise, fall)
    output_of = {}
    for cell, name, connections in instances:
        pins = cells[cell][0]
        output_of[name] = {pin: net for pin, net in connections.items() if pins.get(pin) == "output"}
    memo = {}

    def longest(net, depth=0):
        if depth > 64:
            fail("the netlist has a loop through %s" % net)
        if net in memo:
            return memo[net]
        best = 0 if ports.get(net) == "output" else None
        for instance, pin in loads.get(net, []):
            for edge, source_pin, target, rise, fall in arcs_of[instance]:
                if source_pin != pin or source_pin == arguments.clock_pin:
                    continue
                rest = longest(output_of[instance].get(target), depth + 1) if output_of[instance].get(target) \
                    else None
                if rest is not None:
                    total = wire_delay.get((instance, pin), 0) + max(rise, fall) + rest
                    best = total if best is None else max(best, total)
        memo[net] = best
        return best

    paths = {name: longest(name) for name, direction in ports.items() if direction == "input"}

    # SDF
    with open(arguments.out, "w") as sdf:
        sdf.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "%s")\n (DIVIDER .)\n (TIMESCALE 1ps)\n'
                  % arguments.top)
        sdf.write(' (CELL (CELLTYPE "%s") (INSTANCE )\n  (DELAY (ABSOLUTE\n' % arguments.top)
        for (driver, driver_pin), (load, load_pin), rise, fall in wires:
            source = driver_pin if driver == "port" else "%s.%s" % (sdf_name(driver), driver_pin)
            sdf.write("   (INTERCONNECT %s %s.%s (%d) (%d))\n" % (source, sdf_name(load), load_pin, rise, fall))
        sdf.write("  ))\n )\n")
        for cell, name, connections in instances:
            if not arcs_of[name]:
                continue
            sdf.write(' (CELL (CELLTYPE "%s") (INSTANCE %s)\n  (DELAY (ABSOLUTE\n' % (cell, sdf_name(name)))
            for edge, source_pin, target, rise, fall in arcs_of[name]:
                source = "(%s %s)" % (edge, source_pin) if edge else source_pin
                sdf.write("   (IOPATH %s %s (%d) (%d))\n" % (source, target, rise, fall))
            sdf.write("  ))\n )\n")
        sdf.write(")\n")

    for name in sorted(paths):
        print("%s %s" % (name, paths[name] if paths[name] is not None else "-"))


if __name__ == "__main__":
    main()
