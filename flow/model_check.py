#!/usr/bin/env python3
import argparse
import bisect
import datetime
import pathlib
import re
import subprocess
import sys

# PORT GROUPS
PORT_GROUPS = [
    ("mesh_req0", r"mesh_req0_(valid|flit\[\d+\])"),
    ("mesh_req1", r"mesh_req1_(valid|flit\[\d+\])"),
    ("mesh_ack", r"mesh_ack_(valid|flit\[\d+\])"),
    ("mesh_fwd", r"mesh_fwd_(valid|flit\[\d+\])"),
    ("mesh_gnt", r"mesh_gnt_(valid|flit\[\d+\])"),
    ("credits", r"mesh_\w+_credit"),
    ("cfg_clk_phase", r"cfg_clk_phase"),
    ("resets", r"(core|cfg)_rst_n"),
    ("cfg inputs", r"cfg_(awaddr|awvalid|wdata|wstrb|wvalid|bready|araddr|arvalid|rready)(\[\d+\])?"),
    ("cfg outputs", r"cfg_(awready|wready|bresp|bvalid|arready|rdata|rresp|rvalid)(\[\d+\])?"),
]
SCAN_GROUPS = [
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_en", r"scan_en"),
    ("test_mode", r"test_mode"),
    ("scan_out", r"scan_out\[\d+\]"),
]
# Each mode's groups, by port name; the first pattern that matches names the group. The shift
# constraints time every port against scan_clk, so the shift models carry arcs on all of them.
GROUPS = {"func": PORT_GROUPS, "shift": SCAN_GROUPS + PORT_GROUPS}

# Groups that the constraints bound by a maximum delay from the launching edge, in place of a check
BOUNDED = {("func", "resets")}
CLOCKS = {"func": "core_clk", "shift": "scan_clk"}
CORNERS = ["ss", "ff"]
QUANTITIES = ["setup", "hold", "late", "early"]
QUANTITY_NAMES = {"setup": "setup", "hold": "hold", "late": "clock to output, late",
                  "early": "clock to output, early", "min": "insertion, earliest", "max": "insertion, latest",
                  "bound": "latest arrival"}


class CheckError(Exception):
    pass


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream):
    """Returns the list of (name, arguments, value or None, subgroups) under the opening brace just read."""
    items = []
    name = None
    for token in stream:
        if token == "}":
            return items
        if token == ";":
            continue
        if name is None:
            name = token
            continue
        if token == ":":
            value = []
            for part in stream:
                if part in (";", "}"):
                    break
                value.append(part)
            else:
                raise CheckError("Liberty ends inside attribute " + name)
            items.append((name, [], " ".join(value).strip('"'), None))
            name = None
            if part == "}":
                return items
            continue
        if token == "(":
            arguments = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    arguments.append(part.strip('"'))
            else:
                raise CheckError("Liberty ends inside the arguments of " + name)
            following = next(stream, None)
            if following == "{":
                items.append((name, arguments, None, parse_group(stream)))
            elif following in (";", "}"):
                items.append((name, arguments, None, None))
                if following == "}":
                    return items
            else:
                raise CheckError(f"Liberty: unexpected {following!r} after {name}(...)")
            name = None
            continue
        raise CheckError(f"Liberty: unexpected {token!r} after {name}")
    raise CheckError("Liberty ends inside a group")


def numbers(arguments):
    return [[float(value) for value in argument.split(",")] for argument in arguments]


def interpolate(axis, values, point):
    """Linear in one index, extrapolated beyond its ends as Liberty tables are."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


class Table:
    def __init__(self, template, items):
        self.variables = list(template["variables"])
        self.indices = list(template["indices"])
        rows = None
        for name, arguments, _, _ in items:
            if name.startswith("index_"):
                self.indices[int(name[6:]) - 1] = numbers(arguments)[0]
            elif name == "values":
                rows = numbers(arguments)
        if rows is None:
            raise CheckError("a table without values")
        self.rows = rows

    def at(self, point):
        if not self.variables:
            return self.rows[0][0]
        for variable in self.variables:
            if variable not in point:
                raise CheckError("a table indexed by " + variable)
        if len(self.variables) == 1:
            values = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indices[0], values, point[self.variables[0]])
        across = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], across, point[self.variables[0]])


def read_model(path, slew, load):
    """{(port, quantity, clock, edge, data): ps} and {(clock, from, to, min|max): ps} at the given slew and load."""
    stream = tokens(pathlib.Path(path).read_text())
    if next(stream, None) != "library":
        raise CheckError(f"{path}: not a Liberty library")
    while next(stream, None) not in ("{", None):
        pass
    library = parse_group(stream)
    templates = {"scalar": {"variables": [], "indices": []}}
    cells = []
    for name, arguments, _, group in library:
        if name == "lu_table_template":
            variables = [value for key, _, value, _ in group if key.startswith("variable_")]
            indices = [numbers(args)[0] for key, args, _, _ in group if key.startswith("index_")]
            templates[arguments[0]] = {"variables": variables, "indices": indices}
        elif name == "cell":
            cells.append(group)
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
             "input_net_transition": slew, "total_output_net_capacitance": load}
    arcs, insertion, unknown = {}, {}, []
    pins = [item for item in cells[0] if item[0] == "pin"]
    pins += [sub for item in cells[0] if item[0] == "bus" for sub in item[3] if sub[0] == "pin"]
    for _, (port,), _, pin in pins:
        # An output's tables count the port's own wire, given as its capacitance, into the load.
        own = float(next((value for key, _, value, _ in pin if key == "capacitance"), 0))
        point["total_output_net_capacitance"] = load + own
        for name, _, _, timing in pin:
            if name != "timing":
                continue
            attributes = {key: value for key, _, value, sub in timing if sub is None}
            tables = {key: Table(templates[args[0]], sub) for key, args, _, sub in timing if sub is not None}
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "")
            found = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind)
            if found:
                quantity = {"recovery": "setup", "removal": "hold"}.get(found.group(1), found.group(1))
                edge = "rise" if found.group(2) == "rising" else "fall"
                for table, data in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        arcs[(port, quantity, related, edge, data)] = tables[table].at(point)
                continue
            found = re.fullmatch(r"(rising|falling)_edge", kind)
            if found:
                quantity = "early" if "sdf_cond" in attributes else "late"
                edge = "rise" if found.group(1) == "rising" else "fall"
                for table, data in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        arcs[(port, quantity, related, edge, data)] = tables[table].at(point)
                continue
            found = re.fullmatch(r"(min|max)_clock_tree_path", kind)
            if found:
                inverted = attributes.get("timing_sense") == "negative_unate"
                for table, to in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        source = ("fall" if to == "rise" else "rise") if inverted else to
                        insertion[(port, source, to, found.group(1))] = tables[table].at(point)
                continue
            if kind in ("min_pulse_width", "minimum_period"):
                continue
            unknown.append(f"{port}: {kind}")
    return arcs, insertion, unknown


# FLAT FIGURES
def read_flat(path, one_slew=True):
    """Arcs and insertion delays as flat timing gives them under the constraints' derates."""
    arcs, insertion, constants, settings = {}, {}, {}, {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] in ("corner", "slew", "clock_slew", "load", "drive") and len(fields) == 2:
                settings[fields[0]] = fields[1]
            elif fields[0] == "constant" and len(fields) == 3:
                constants[fields[1]] = fields[2]
            elif fields[0] == "arc" and len(fields) == 7:
                arcs[tuple(fields[1:6])] = float(fields[6])
            elif fields[0] == "insertion" and len(fields) == 6:
                insertion[tuple(fields[1:5])] = float(fields[5])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: can't read {line!r}")
    for key in ("corner", "slew", "load"):
        if key not in settings:
            raise CheckError(f"{path}: no {key} line")
    if settings.setdefault("clock_slew", settings["slew"]) != settings["slew"] and one_slew:
        raise CheckError(f"{path}: clocks at {settings['clock_slew']} ps and data at {settings['slew']} ps, one slew expected")
    if not arcs or not insertion:
        raise CheckError(f"{path}: no figures")
    return arcs, insertion, constants, settings


# COMPARISON
# A model may be pessimistic by any amount, and optimistic by at most this much.
OPTIMISM_LIMIT = 1.0

# Quantities whose larger value is the pessimistic one; the rest are early figures.
LATE = {"setup", "hold", "late", "max"}


def group_of(mode, port):
    for group, pattern in GROUPS[mode]:
        if re.fullmatch(pattern, port):
            return group
    return None


def margin(quantity, model, flat):
    """Pessimism of the model in ps, negative where it is optimistic."""
    return model - flat if quantity in LATE else flat - model


def keep_worst(slots, slot, quantity, model, flat, where):
    value = margin(quantity, model, flat)
    if slot not in slots or value < slots[slot][2]:
        slots[slot] = (model, flat, value, where)


def judge(violations, slot, quantity, model, flat, where):
    """Counts each arc that is optimistic beyond the limit, keeping the worst of its group."""
    value = margin(quantity, model, flat)
    if value >= -OPTIMISM_LIMIT:
        return
    count, worst = violations.get(slot, (0, None))
    if worst is None or value < worst[0]:
        worst = (value, model, flat, where)
    violations[slot] = (count + 1, worst)


def report(errors, mode, corner, violations):
    for (group, quantity), (count, (value, model, flat, where)) in violations.items():
        arcs = "arc" if count == 1 else "arcs"
        errors.append(f"{mode} {corner}: {group} {QUANTITY_NAMES[quantity]}, {count} {arcs} optimistic by up to "
                      f"{-value:.1f} ps, at {where} (model {model:.1f}, flat {flat:.1f})")


def compare(mode, corner, views, measured, rows, errors):
    model_path = views / f"auklet_dir_{mode}_{corner}.lib"
    flat_path = measured / f"flat_{mode}_{corner}.txt"
    for path in (model_path, flat_path):
        if not path.is_file():
            errors.append(f"{mode} {corner}: {path} is missing")
            return None
    flat_arcs, flat_insertion, constants, settings = read_flat(flat_path)
    if settings["corner"] != corner:
        errors.append(f"{flat_path}: measured at corner {settings['corner']}, not {corner}")
    slew, load = float(settings["slew"]), float(settings["load"])
    model_arcs, model_insertion, unknown = read_model(model_path, slew, load)

    # every port of a group, from either side
    ports = {key[0] for key in list(flat_arcs) + list(model_arcs)} | set(constants)
    members = {group: sorted(port for port in ports if group_of(mode, port) == group) for group, _ in GROUPS[mode]}
    for group, found in members.items():
        if not found:
            errors.append(f"{mode} {corner}: no port of group {group} in the model or the flat figures")
    for entry in unknown:
        if group_of(mode, entry.split(":")[0]):
            errors.append(f"{model_path}: arc of a kind this comparison does not read, {entry}")

    # The reset ports carry no arc. Their bound is a maximum delay from the launching edge, and the
    # figure shown is the latest arrival at the port that meets it.
    bounds = {}
    for key in sorted(set(flat_arcs) | set(model_arcs)):
        if (mode, group_of(mode, key[0])) not in BOUNDED:
            continue
        if key in model_arcs:
            errors.append(f"{mode} {corner}: {model_path.name} has the reset arc {' '.join(key)}, "
                          "which the top would apply in place of the maximum delay")
        if key not in flat_arcs:
            continue
        if key[1] != "setup":
            errors.append(f"{mode} {corner}: flat timing gives the reset port {key[0]} a {key[1]} figure")
        elif key[0] not in bounds or -flat_arcs[key] < bounds[key[0]][0]:
            bounds[key[0]] = (-flat_arcs[key], f"{key[0]}, {key[4]} data, to {key[2]} {key[3]}")

    worst = {}
    violations = {}
    for key in sorted(set(flat_arcs) | set(model_arcs)):
        port, quantity = key[0], key[1]
        group = group_of(mode, port)
        if group is None or (mode, group) in BOUNDED:
            continue
        if key not in model_arcs:
            errors.append(f"{mode} {corner}: {' '.join(key)} is timed flat but has no arc in {model_path.name}")
            continue
        if key not in flat_arcs:
            errors.append(f"{mode} {corner}: {model_path.name} has {' '.join(key)}, which flat timing does not find")
            continue
        where = f"{port}, {key[4]} data, {key[3]} {key[2]}"
        judge(violations, (group, quantity), quantity, model_arcs[key], flat_arcs[key], where)
        keep_worst(worst, (group, quantity), quantity, model_arcs[key], flat_arcs[key], where)

    for group, found in members.items():
        if (mode, group) in BOUNDED:
            for port in found:
                if port not in bounds:
                    errors.append(f"{mode} {corner}: flat timing finds no bound on the reset port {port}")
            if bounds:
                port = min(bounds, key=lambda name: bounds[name][0])
                rows.append((group, corner, "bound", None, f"{bounds[port][0]:.1f}", bounds[port][1]))
            continue
        timed = [quantity for quantity in QUANTITIES if (group, quantity) in worst]
        held = [port for port in found if port in constants]
        if held and len(held) == len(found) and not timed:
            rows.append((group, corner, "none", None, None, f"held at {constants[held[0]]} by case analysis, no arc on either side"))
        elif held:
            errors.append(f"{mode} {corner}: {group} is held constant only in part ({', '.join(held)})")
        elif not timed:
            errors.append(f"{mode} {corner}: group {group} has no arcs at all")
        for quantity in timed:
            rows.append((group, corner, quantity, worst[(group, quantity)], None, ""))

    clock = CLOCKS[mode]
    keys = sorted(key for key in set(flat_insertion) | set(model_insertion) if key[0] == clock)
    if not keys:
        errors.append(f"{mode} {corner}: no insertion delay of {clock}")
    worst = {}
    for key in keys:
        if key not in model_insertion or key not in flat_insertion:
            side = "model" if key not in model_insertion else "flat figures"
            errors.append(f"{mode} {corner}: {clock} insertion {' '.join(key[1:])} is missing from the {side}")
            continue
        where = f"{key[1]} at port, {key[2]} at pin"
        judge(violations, (clock, key[3]), key[3], model_insertion[key], flat_insertion[key], where)
        keep_worst(worst, key[3], key[3], model_insertion[key], flat_insertion[key], where)
    for side in ("min", "max"):
        if side in worst:
            rows.append((clock, corner, side, worst[side], None, ""))
    report(errors, mode, corner, violations)
    return slew, load


def table(rows):
    heading = ("Group", "Corner", "Quantity", "Model", "Flat", "Pessimism", "Where")
    lines = [heading]
    for group, corner, quantity, compared, bound, note in rows:
        cells = [group, corner, QUANTITY_NAMES.get(quantity, quantity)]
        if compared is not None:
            model, flat, value, where = compared
            cells += [f"{model:.1f}", f"{flat:.1f}", f"{value:+.1f}", where]
        elif bound is not None:
            cells += ["no arc", bound, "", note]
        else:
            cells += ["", "", "", note]
        lines.append(cells)
    widths = [max(len(line[column]) for line in lines) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(lines[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines[1:]]
    text.append(rule)
    return "\n".join(text)


def provenance(views):
    """The commit of the checkout and the date of the layout database that the views came from."""
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise CheckError("git describe: " + commit.stderr.strip())
    netlist = views / "auklet_dir.v"
    stamp = datetime.datetime.fromtimestamp(netlist.stat().st_mtime, datetime.timezone.utc)
    return commit.stdout.strip(), stamp.strftime("%Y-%m-%d %H:%M UTC")


def main():
    parser = argparse.ArgumentParser(description="Compares the block's timing models with flat timing of its netlist.")
    parser.add_argument("--views", required=True, type=pathlib.Path, help="folder of the models")
    parser.add_argument("--measured", required=True, type=pathlib.Path, help="folder of the flat sessions' figures")
    parser.add_argument("--modes", nargs="+", default=list(GROUPS), choices=list(GROUPS))
    parser.add_argument("--rst", type=pathlib.Path, help="write the tables there if every comparison passes")
    arguments = parser.parse_args()

    errors = []
    sections = []
    for mode in arguments.modes:
        rows = []
        conditions = set()
        for corner in CORNERS:
            try:
                measured = compare(mode, corner, arguments.views, arguments.measured, rows, errors)
            except (CheckError, OSError) as error:
                errors.append(f"{mode} {corner}: {error}")
                continue
            if measured:
                conditions.add(measured)
        order = [group for group, _ in GROUPS[mode]] + [CLOCKS[mode]]
        rows.sort(key=lambda row: order.index(row[0]))
        title = f"{mode.capitalize()} mode, against {CLOCKS[mode]}"
        condition = "; ".join(f"input slew {s:g} ps, output load {l:g} fF" for s, l in sorted(conditions))
        text = table(rows)
        print(f"{title} ({condition})")
        print(text)
        print()
        sections.append((title, condition, text))
    for error in errors:
        print("ERROR:", error, file=sys.stderr)
    if errors:
        print(f"model check: FAILED, {len(errors)} errors", file=sys.stderr)
        return 1
    if arguments.rst:
        commit, stamp = provenance(arguments.measured.parent)
        lines = [f".. Generated by flow/model_check.py (make model_check) at commit {commit}, from the views",
                 f"   of the layout written {stamp}. Do not edit.", ""]
        for title, condition, text in sections:
            lines += [title, "~" * len(title), "", f"Read at {condition}.", "", text, ""]
        arguments.rst.write_text("\n".join(lines))
        print(f"model check: tables written to {arguments.rst}")
    print(f"model check: every group, corner and arc compared, none optimistic by more than {OPTIMISM_LIMIT:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
