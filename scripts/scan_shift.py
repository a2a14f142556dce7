#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

SCAN_PERIOD_NS = 10.0
CORE_PERIOD_NS = 0.8333
TAIL_CYCLES = 96


def fail(text):
    print("scan_shift: FAIL, " + text)
    sys.exit(1)


# CHAIN FILE

def read_chains(path):
    chains = {}
    seen = {}
    with open(path) as listing:
        for number, text in enumerate(listing, 1):
            line = text.strip()
            if line.startswith("#"):
                continue
            # the seventh field, the lockup latch ahead of the flop or "-", is optional
            fields = line.split()
            if len(fields) == 6:
                fields.append("-")
            if len(fields) != 7 or not (fields[0].isdigit() and fields[1].isdigit()
                                        and fields[5].isdigit()) \
                    or fields[3] not in ("core", "cfg") or fields[4] not in ("rise", "fall"):
                fail("%s:%d: unparsed line '%s'" % (path, number, line))
            chain, position, instance, branch, edge, inversions, lockup = fields
            chain, position = int(chain), int(position)
            if instance in seen:
                fail("%s:%d: %s is also in chain %d" % (path, number, instance, seen[instance]))
            seen[instance] = chain
            members = chains.setdefault(chain, [])
            if position != len(members):
                fail("%s:%d: chain %d position %d follows %d flops" % (path, number, chain, position, len(members)))
            members.append({"instance": instance, "branch": branch, "edge": edge, "inversions": int(inversions),
                            "lockup": None if lockup == "-" else lockup})
    if not chains:
        fail("%s lists no scan flop" % path)
    if sorted(chains) != list(range(len(chains))):
        fail("%s numbers its chains %s" % (path, sorted(chains)))
    return [chains[k] for k in range(len(chains))]


# A bit is driven a quarter period after a rising edge of scan_clk and sampled at the same point of a later
# cycle. Time counts quarter periods from that rising edge. A falling-edge flop ahead of rising-edge ones
# adds half a cycle, which the next rising edge absorbs.
def shift_cycles(members):
    time = 1
    for flop in members:
        phase = 0 if flop["edge"] == "rise" else 2
        time = time + 1 + (phase - time - 1) % 4
    return (time - 1 + 3) // 4


# TOP PORTS

def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as source:
        for text in source:
            if not inside:
                inside = re.match(r"\s*module\s+%s\b" % re.escape(top), text) is not None
                continue
            found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", text)
            if found:
                direction, high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, width))
            elif re.match(r"\s*(wire|assign|endmodule)\b", text) or re.match(r"\s*[A-Za-z_]\w*\s+\\?\S+\s*\(", text):
                break
    if not ports:
        fail("no module %s with ports in %s" % (top, netlist))
    return ports


# Every scan flop of the netlist must be in exactly one chain of the file, so a stale file is caught. A
# lockup latch is transparent while the launching clock is low, so it adds no cycle, but it must exist.
def check_members(netlist, chains):
    flops = set()
    latches = set()
    with open(netlist) as source:
        for text in source:
            found = re.match(r"\s*(SDF|DLL)\w+\s+\\?(\S+)\s*\(", text)
            if found:
                (flops if found.group(1) == "SDF" else latches).add(found.group(2))
    listed = set(flop["instance"] for members in chains for flop in members)
    lockups = set(flop["lockup"] for members in chains for flop in members if flop["lockup"])
    if lockups - latches:
        fail("lockup latches %s are not in the netlist" % " ".join(sorted(lockups - latches)[:3]))
    missing = sorted(listed - flops)
    extra = sorted(flops - listed)
    if missing or extra:
        fail("%d chain file flops are no scan flops of the netlist (%s), and %d scan flops are in no chain (%s)" %
             (len(missing), " ".join(missing[:3]), len(extra), " ".join(extra[:3])))


# BENCH

def write_bench(path, top, ports, chains, patterns, total):
    names = {name for _, name, _ in ports}
    for needed in ("core_clk", "core_rst_n", "cfg_rst_n", "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail("the top %s has no port %s" % (top, needed))
    width = dict((name, width) for _, name, width in ports)
    if width["scan_in"] != len(chains) or width["scan_out"] != len(chains):
        fail("%d chains for a %d-bit scan_in" % (len(chains), width["scan_in"]))

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  // PORTS")
    for direction, name, bits in ports:
        vector = "[%d:0] " % (bits - 1) if bits > 1 else ""
        if direction == "input":
            lines.append("  reg  %s%s = '0;" % (vector, name))
        else:
            lines.append("  wire %s%s;" % (vector, name))
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, name, _ in ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // PATTERNS, bit n driven after rising edge n")
    for k, pattern in enumerate(patterns):
        lines.append("  localparam bit [%d:0] PATTERN_%d = %d'b%s;" % (total - 1, k, total, pattern[::-1]))
    lines.append("")
    lines.append("""  // CLOCKS
  // core_clk runs throughout, so a flop left on the core branch of the switch shifts at the wrong rate.
  initial forever #(%(core_half)s) core_clk = ~core_clk;

  bit scan_running = 0;

  initial forever begin
    if (scan_running) begin
      #(%(scan_half)s) scan_clk = 1'b1;
      #(%(scan_half)s) scan_clk = 1'b0;
    end else
      #1;
  end

  // SHIFT
  // Both resets are pulsed with test_mode low, so the clock switch starts from a known side, then test_mode
  // moves the root to scan_clk. Every chain is sampled and driven a quarter period after each rising edge.
  string stream [%(chains)d];
  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    scan_running = 1;
    repeat (2) @(negedge scan_clk);
    test_mode = 1'b1;
    repeat (6) @(negedge scan_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge scan_clk);
    for (int k = 0; k < %(chains)d; k++)
      stream[k] = "";
    for (int n = 0; n < %(total)d; n++) begin
      @(posedge scan_clk);
      #(%(quarter)s);
      for (int k = 0; k < %(chains)d; k++)
        stream[k] = {stream[k], scan_out[k] === 1'b1 ? "1" : scan_out[k] === 1'b0 ? "0" : "x"};
""" % {"core_half": "%.4f" % (CORE_PERIOD_NS / 2), "scan_half": "%.4f" % (SCAN_PERIOD_NS / 2),
       "quarter": "%.4f" % (SCAN_PERIOD_NS / 4), "chains": len(chains), "total": total})
    for k in range(len(chains)):
        lines.append("      scan_in[%d] = PATTERN_%d[n];" % (k, k))
    lines.append("""    end
    for (int k = 0; k < %d; k++)
      $display("SCAN_OUT %%0d %%s", k, stream[k]);
    $display("SCAN_SHIFT DONE");
    $finish;
  end

endmodule""" % len(chains))
    with open(path, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def generate(arguments):
    chains = read_chains(arguments.chains)
    ports = read_ports(arguments.netlist, arguments.top)
    check_members(arguments.netlist, chains)
    expected = []
    for k, members in enumerate(chains):
        expected.append({"chain": k, "flops": len(members), "cycles": shift_cycles(members),
                         "inverted": members[0]["inversions"] % 2 == 1,
                         "first": members[0]["instance"], "last": members[-1]["instance"]})
    total = max(chain["cycles"] for chain in expected) + TAIL_CYCLES
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for _ in range(total)) for _ in chains]
    os.makedirs(arguments.out, exist_ok=True)
    write_bench(os.path.join(arguments.out, "scan_shift_tb.sv"), arguments.top, ports, chains, patterns, total)
    with open(os.path.join(arguments.out, "expect.json"), "w") as record:
        json.dump({"chain_file": os.path.abspath(arguments.chains), "netlist": os.path.abspath(arguments.netlist),
                   "total": total, "chains": expected, "patterns": patterns}, record, indent=1)
    print("scan_shift: %d chains of %d to %d flops, %d shift cycles" %
          (len(chains), min(c["flops"] for c in expected), max(c["flops"] for c in expected), total))


# CELL VIEWS
# The platform's models are named for the RVT library. The layout uses other threshold voltages, so each
# model is written again under the suffixes that the netlist uses, leaving out the cells the project models.

def cells(arguments):
    used = set()
    with open(arguments.netlist) as source:
        for text in source:
            found = re.match(r"\s*(\w+_ASAP7_75t_)(\w+)\s+\\?\S+\s*\(", text)
            if found:
                used.add(found.group(2))
    if not used:
        fail("no kit cell in %s" % arguments.netlist)
    skip = set(arguments.skip)
    for path in arguments.models:
        with open(path) as source:
            text = source.read()
        if "_ASAP7_75t_R" not in text:
            fail("%s holds no RVT cell model" % path)
        blocks = re.split(r"(?m)^(?=module\s)", text)
        for suffix in sorted(used):
            kept = []
            for block in blocks:
                found = re.match(r"module\s+(\w+)_ASAP7_75t_R\b", block)
                if found and "%s_ASAP7_75t_%s" % (found.group(1), suffix) in skip:
                    block = block[block.index("endmodule") + len("endmodule"):]
                kept.append(block)
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, "".join(kept))
            name = os.path.basename(path).replace("RVT", suffix + "VT")
            with open(os.path.join(arguments.out, name), "w") as view:
                view.write(renamed)
            print(os.path.join(arguments.out, name))


# CHECK

def check(arguments):
    with open(arguments.expect) as record:
        expected = json.load(record)
    streams = {}
    done = False
    try:
        with open(arguments.log, errors="replace") as log:
            for text in log:
                found = re.match(r"SCAN_OUT (\d+) ([01x]+)\s*$", text)
                if found:
                    streams[int(found.group(1))] = found.group(2)
                elif text.startswith("SCAN_SHIFT DONE"):
                    done = True
    except OSError:
        fail("no simulation log %s" % arguments.log)
    if not done:
        fail("the simulation did not finish, see %s" % arguments.log)
    total = expected["total"]
    failures = 0
    for chain, pattern in zip(expected["chains"], expected["patterns"]):
        k = chain["chain"]
        stream = streams.get(k)
        if stream is None or len(stream) != total:
            print("chain %2d: FAIL, no complete scan_out record" % k)
            failures += 1
            continue
        cycles = chain["cycles"]
        polarity = "inverted" if chain["inverted"] else "true"

        def compare(lag, invert):
            return [n for n in range(lag, total) if stream[n] != str(int(pattern[n - lag]) ^ invert)]

        wrong = compare(cycles, int(chain["inverted"]))
        if not wrong:
            print("chain %2d: pass, %d flops, %d cycles, %s" % (k, chain["flops"], cycles, polarity))
            continue
        failures += 1
        seen = [(lag, invert) for lag in range(0, total - 32) for invert in (0, 1) if not compare(lag, invert)]
        if seen:
            lag, invert = seen[0]
            found = "%d cycles, %s" % (lag, "inverted" if invert else "true")
        else:
            found = "no shifted copy of the pattern"
        print("chain %2d: FAIL, expected %d cycles, %s; seen %s; first mismatch at cycle %d (%s for %s)" %
              (k, cycles, polarity, found, wrong[0], stream[wrong[0]],
               int(pattern[wrong[0] - cycles]) ^ int(chain["inverted"])))
    if failures:
        print("scan_shift: FAIL, %d of %d chains" % (failures, len(expected["chains"])))
        sys.exit(1)
    print("scan_shift: PASS, %d chains" % len(expected["chains"]))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("generate")
    step.add_argument("--chains", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--top", default="auklet_dir")
    step.add_argument("--seed", type=int, default=1)
    step.add_argument("--out", required=True)
    step = steps.add_parser("cells")
    step.add_argument("--netlist", required=True)
    step.add_argument("--skip", nargs="*", default=[])
    step.add_argument("--out", required=True)
    step.add_argument("models", nargs="+")
    step = steps.add_parser("check")
    step.add_argument("--expect", required=True)
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    for name in ("chains", "netlist", "expect"):
        path = getattr(arguments, name, None)
        if path is not None and not os.path.isfile(path):
            fail("no file %s" % path)
    {"generate": generate, "cells": cells, "check": check}[arguments.step](arguments)


if __name__ == "__main__":
    main()
