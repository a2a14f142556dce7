#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--register", default="u_mbist.bus_q[12]",
                    help="the BIST controller's register of the bus chip enable, high in every March cycle")
parser.add_argument("--bench", default="auklet_dir_tb")
parser.add_argument("--dut", default="dut")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# REGISTER
# Synthesis keeps the register's name with a suffix. The scan flops of the kit have a QN output only, and
# the other flops a Q or a QN.
pattern = re.compile(r"\s*(\w+)\s+\\(" + re.escape(arguments.register) + r"\S*)\s+\((.*)")
found = None
with open(arguments.netlist) as netlist:
    for line in netlist:
        match = pattern.match(line)
        if match:
            if found:
                sys.exit(f"march_window: more than one register {arguments.register} in {arguments.netlist}")
            found = [match[1], match[2], match[3]]
            while ";" not in found[2]:
                found[2] += next(netlist)
if not found:
    sys.exit(f"march_window: no register {arguments.register} in {arguments.netlist}")
cell, instance, connections = found
pins = re.findall(r"\.(\w+)\(", connections)
if "QN" in pins:
    enable = f"~{arguments.bench}.{arguments.dut}.\\{instance} .QN"
elif "Q" in pins:
    enable = f"{arguments.bench}.{arguments.dut}.\\{instance} .Q"
else:
    sys.exit(f"march_window: {instance} ({cell}) has no Q or QN connected")

# MONITOR
# Prints the times of the clock edges that raise and drop the enable and the time at the end of the run, and
# ends the run at +window_stop_ns.
# Edges count only after the first release of the core reset, before which the registers hold their start value.
monitor = f"""`timescale 1ns/1ps
module march_window;
  wire enable = {enable};
  logic last = 1'b0;
  bit released = 0;
  int opened = 0;
  int closed = 0;
  int cycles = 0;
  realtime stop_ns;

  always @(posedge {arguments.bench}.{arguments.dut}.core_clk)
    if (opened > closed)
      cycles++;

  always @(posedge {arguments.bench}.{arguments.dut}.core_rst_n)
    released = 1;

  always @(enable) begin
    if (released && enable === 1'b1 && last === 1'b0) begin
      opened++;
      $display("MARCH_WINDOW open %0d %0.3f", opened, $realtime);
    end
    if (opened > closed && enable === 1'b0 && last === 1'b1) begin
      closed++;
      $display("MARCH_WINDOW close %0d %0.3f %0d", closed, $realtime, cycles);
    end
    last = enable;
  end

  final
    $display("MARCH_WINDOW end %0.3f", $realtime);

  initial begin
    if ($value$plusargs("window_stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("MARCH_WINDOW stop %0.3f", $realtime);
      $finish;
    end
  end
endmodule

bind {arguments.bench} march_window u_march_window();
"""
with open(arguments.out, "w") as out_file:
    out_file.write(monitor)
print(f"march_window: {instance} ({cell}), enable {enable}")
