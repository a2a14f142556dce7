#!/usr/bin/env python3
import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("--net", required=True)
parser.add_argument("--voltage", type=float, required=True)
parser.add_argument("--size", type=float, required=True, help="side of a feed point's square, in um")
parser.add_argument("--layer", default="M9")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

try:
    with open(arguments.config, "rb") as config_file:
        config = tomllib.load(config_file)
    sources = config["power"]["sources"][arguments.net]
except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
    sys.exit(f"ir_sources: no [power] sources.{arguments.net} in {arguments.config} ({error})")
if not sources:
    sys.exit(f"ir_sources: [power] sources.{arguments.net} in {arguments.config} is empty")

# The solver feeds the top layer's nodes inside each square, so every feed point must be on that layer.
lines = []
for source in sources:
    if len(source) != 3 or source[0] != arguments.layer:
        sys.exit(f"ir_sources: {arguments.net} source {source} is not a feed point on {arguments.layer}")
    lines.append(f"{float(source[1]):.3f},{float(source[2]):.3f},{arguments.size:.3f},{arguments.voltage}")

with open(arguments.out, "w") as out_file:
    out_file.write("\n".join(lines) + "\n")
print(f"ir_sources: {len(lines)} {arguments.net} feed points at {arguments.voltage} V from {arguments.config}")
