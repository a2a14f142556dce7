#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from model_check import BOUNDED, GROUPS, LATE, CheckError, Table, group_of, interpolate, read_flat


def templates_of(text):
    templates = {"scalar": {"variables": [], "indices": []}}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, flags=re.S):
        body = match.group(2)
        variables = re.findall(r"variable_\d+\s*:\s*(\w+)\s*;", body)
        indices = [[float(value) for value in found.split(",")] for found in re.findall(r'index_\d+\s*\("([^"]*)"\)', body)]
        templates[match.group(1)] = {"variables": variables, "indices": indices}
    return templates


def blocks(lines, start):
    """Yields (first, last) line numbers of each timing group, with the pin that holds it."""
    pin = None
    depth = 0
    begin = None
    for number in range(start, len(lines)):
        line = lines[number]
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found and begin is None:
            pin = found.group(1)
        if begin is None and re.match(r"\s*timing\(\)\s*\{", line):
            begin, depth = number, 0
        if begin is not None:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                yield pin, begin, number
                begin = None


def arc_keys(pin, attributes, table):
    """The key of the figures file that a table of a timing group stands for, or None."""
    kind = attributes.get("timing_type", "combinational")
    related = attributes.get("related_pin", "")
    found = re.fullmatch(r"(setup|hold|recovery|removal)_(rising|falling)", kind)
    if found:
        data = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table)
        edge = "rise" if found.group(2) == "rising" else "fall"
        quantity = {"recovery": "setup", "removal": "hold"}.get(found.group(1), found.group(1))
        return ("arc", (pin, quantity, related, edge, data), quantity) if data else None
    found = re.fullmatch(r"(rising|falling)_edge", kind)
    if found:
        data = {"cell_rise": "rise", "cell_fall": "fall"}.get(table)
        edge = "rise" if found.group(1) == "rising" else "fall"
        quantity = "early" if "sdf_cond" in attributes else "late"
        return ("arc", (pin, quantity, related, edge, data), quantity) if data else None
    found = re.fullmatch(r"(min|max)_clock_tree_path", kind)
    if found:
        to = {"cell_rise": "rise", "cell_fall": "fall"}.get(table)
        if to is None:
            return None
        inverted = attributes.get("timing_sense") == "negative_unate"
        source = ("fall" if to == "rise" else "rise") if inverted else to
        return ("insertion", (pin, source, to, found.group(1)), found.group(1))
    return None


def clamped(axis, values, point):
    """Linear between measured points, held at the nearest one beyond them."""
    if point <= axis[0]:
        return values[0]
    if point >= axis[-1]:
        return values[-1]
    return interpolate(axis, values, point)


def measured_gap(points, clock, data=None):
    """A gap measured on a grid of clock slews (and data slews), at any point of a table."""
    clocks = sorted({key[0] for key in points})
    if data is None:
        return clamped(clocks, [points[(value,)] for value in clocks], clock)
    datas = sorted({key[1] for key in points})
    across = [clamped(datas, [points[(value, other)] for other in datas], data) for value in clocks]
    return clamped(clocks, across, clock)


def read_top(path):
    """{(pin, side, edge): (delay, slew)}: a top's delay from its port to each of the block's input pins, and the
    slew there, under the delivered SDC's driving cells."""
    pins = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] != "pin" or len(fields) != 6 or fields[2] not in ("min", "max") or fields[3] not in ("rise", "fall"):
                raise ValueError
            pins[(fields[1], fields[2], fields[3])] = (float(fields[4]), float(fields[5]))
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: can't read {line!r}")
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def with_point(axis, point):
    """The axis with the point added, and the point's place in it. A point within 1 fs of an index is that index."""
    for place, value in enumerate(axis):
        if abs(value - point) < 1e-3:
            return list(axis), place
    place = sum(1 for value in axis if value < point)
    return axis[:place] + [point] + axis[place:], place


def read_bounds(path):
    """{("bound" | "arrival", port, data edge, max | min): ps}: the latest and earliest arrival at each timed input
    that meet every check, and the latest and earliest arrival at each output."""
    bounds = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] not in ("bound", "arrival") or len(fields) != 5 or fields[3] not in ("max", "min"):
                raise ValueError
            bounds[tuple(fields[0:4])] = float(fields[4])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: can't read {line!r}")
    if not bounds:
        raise CheckError(f"{path}: no bounds")
    return bounds


def driven_point(quantity, key, figure, top_pins):
    """Where a top under the delivered SDC's driving cells reads a table, and the value that it must read there:
    (clock pin slew, data pin slew or None, value)."""
    def pin(name, side, edge):
        if (name, side, edge) not in top_pins:
            raise CheckError(f"the top's view of the driven pins has no {side} {edge} figure for {name}")
        return top_pins[(name, side, edge)]
    if quantity in ("setup", "hold"):
        port, _, clock, edge, data = key
        # A setup check takes the early capturing clock and the late data, a hold check the reverse
        clock_side, data_side = ("min", "max") if quantity == "setup" else ("max", "min")
        clock_delay, clock_slew = pin(clock, clock_side, edge)
        data_delay, data_slew = pin(port, data_side, data)
        if quantity == "setup":
            return clock_slew, data_slew, figure + clock_delay - data_delay
        return clock_slew, data_slew, figure + data_delay - clock_delay
    if quantity in ("late", "early"):
        _, _, clock, edge, _ = key
        clock_delay, clock_slew = pin(clock, "max" if quantity == "late" else "min", edge)
        return clock_slew, None, figure - clock_delay
    clock, source, _, side = key
    clock_delay, clock_slew = pin(clock, side, source)
    return clock_slew, None, figure - clock_delay


def main():
    parser = argparse.ArgumentParser(description="Completes a written timing model against flat timing.")
    parser.add_argument("--draft", required=True, type=pathlib.Path, help="model as the writer left it")
    parser.add_argument("--derated", required=True, type=pathlib.Path,
                        help="flat figures under the constraints' derates at the reference slew")
    parser.add_argument("--grid", nargs="+", required=True, type=pathlib.Path,
                        help="flat figures at each pair of a clock slew and a data slew")
    parser.add_argument("--driven", required=True, type=pathlib.Path,
                        help="flat figures with the delivered SDC's driving cells, inputs from ahead of their driver")
    parser.add_argument("--plain", required=True, type=pathlib.Path,
                        help="the same as --driven without derates")
    parser.add_argument("--top", required=True, type=pathlib.Path,
                        help="a top's delay and slew at each input pin under the same driving cells")
    parser.add_argument("--bounds-flow", required=True, type=pathlib.Path,
                        help="the driven ports' bounds and arrivals in the session of --driven")
    parser.add_argument("--bounds-open", required=True, type=pathlib.Path,
                        help="the same in the open timer, which sign-off uses")
    parser.add_argument("--mode", required=True, choices=list(GROUPS))
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.draft.read_text()
    reference_arcs, reference_insertion, _, settings = read_flat(arguments.derated)
    driven_arcs, driven_insertion, _, driven_settings = read_flat(arguments.driven)
    plain_arcs, plain_insertion, _, _ = read_flat(arguments.plain)
    driven = {"arc": driven_arcs, "insertion": driven_insertion}
    plain = {"arc": plain_arcs, "insertion": plain_insertion}
    slew, load = float(settings["slew"]), float(settings["load"])
    if (driven_settings["corner"] != settings["corner"] or float(driven_settings["load"]) != load
            or "drive" not in driven_settings):
        raise CheckError(f"{arguments.driven}: not measured with driving cells at the corner and load of {arguments.derated}")
    top_pins = read_top(arguments.top)

    # Where the open timer bounds an input more tightly, or has an output later (late) or earlier (early), than this
    # flow's timer under the same constraints, the figure at the driven point is worse by as much. Where the open
    # timer is the better of the two, the flow's figure stays.
    flow_bounds = read_bounds(arguments.bounds_flow)
    open_bounds = read_bounds(arguments.bounds_open)
    timer_gap = {}
    for key, value in flow_bounds.items():
        if key not in open_bounds:
            continue
        kind, port, data, side = key
        later = open_bounds[key] - value
        if kind == "bound":
            # setup figures grow as the latest arrival comes earlier, hold figures as the earliest comes later
            timer_gap[(port, data, side)] = max(0.0, -later if side == "max" else later)
        else:
            # late clock-to-output grows, early shrinks
            timer_gap[(port, data, side)] = max(0.0, later) if side == "max" else min(0.0, later)
    templates = templates_of(text)

    # Flat figures on the grid of slews: {("arc" | "insertion", key): {(clock slew, data slew): figure}}
    grid = {}
    for path in arguments.grid:
        arcs, insertion, _, found = read_flat(path, one_slew=False)
        if found["corner"] != settings["corner"] or float(found["load"]) != load:
            raise CheckError(f"{path}: measured at another corner or load than {arguments.derated}")
        point = (float(found["clock_slew"]), float(found["slew"]))
        for kind, figures in (("arc", arcs), ("insertion", insertion)):
            for key, value in figures.items():
                grid.setdefault((kind, key), {})[point] = value
    points = {point for measured in grid.values() for point in measured}
    clock_slews = sorted({clock for clock, _ in points})
    data_slews = sorted({data for _, data in points})
    if slew not in data_slews or len(points) != len(clock_slews) * len(data_slews):
        raise CheckError(f"the grid of slews is not complete, or lacks the reference slew {slew:g} ps")
    for (kind, key), measured in grid.items():
        if len(measured) != len(points):
            raise CheckError(f"{' '.join(key)}: timed at {len(measured)} of the {len(points)} pairs of slews")
    for key, value in reference_arcs.items():
        if abs(grid[("arc", key)][(slew, slew)] - value) > 0.01:
            raise CheckError(f"{' '.join(key)}: the grid and the reference differ at {slew:g} ps")

    lines = text.split("\n")
    cell = next((number for number, line in enumerate(lines) if re.match(r"\s*cell\s*\(", line)), None)
    if cell is None:
        raise CheckError(f"{arguments.draft}: no cell")
    own = {}
    pin = None
    for line in lines[cell:]:
        found = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", line)
        if found and pin and pin not in own:
            own[pin] = float(found.group(1))

    dropped = []
    changes = {"scaled": 0, "grid": 0, "driven": 0}
    largest = {}
    left = {}
    edits = {}
    remove = set()

    def note(store, quantity, amount, where):
        if abs(amount) > abs(store.get(quantity, (0, ""))[0]):
            store[quantity] = (amount, where)

    for pin, first, last in list(blocks(lines, cell)):
        block = "\n".join(lines[first:last + 1])
        attributes = dict(re.findall(r'^\s*(related_pin|timing_type|timing_sense|sdf_cond)\s*:\s*"?([^";]*)"?\s*;', block, flags=re.M))
        kind = attributes.get("timing_type", "combinational")

        # The reset ports' bound is a maximum delay from the launching edge, which no check arc of
        # Liberty expresses, so their arcs are taken out and the top applies the bound itself.
        if (arguments.mode, group_of(arguments.mode, pin)) in BOUNDED:
            remove.update(range(first, last + 1))
            dropped.append(f"{pin} {kind} {attributes.get('related_pin', '')}")
            continue

        number = first
        while number <= last:
            found = re.match(r"\s*(\w+)\((\w+)\)\s*\{", lines[number])
            if not found or found.group(1) == "timing":
                number += 1
                continue
            table, template = found.groups()
            key = arc_keys(pin, attributes, table)
            end = number
            while not lines[end].rstrip().endswith(");"):
                end += 1
            if key is None or (key[0], key[1]) not in grid:
                number = end + 1
                continue
            kind_of_figure, figure_key, quantity = key
            if template not in templates:
                raise CheckError(f"{arguments.draft}: table of unknown template {template}")
            body = "".join(lines[number + 1:end + 1])
            if re.search(r"index_\d", body):
                raise CheckError(f"{arguments.draft}:{number + 1}: a table with its own index")
            variables = templates[template]["variables"]
            axes = [list(axis) for axis in templates[template]["indices"]]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body)]
            where = " ".join(figure_key)
            late = quantity in LATE

            def at(axes, rows, point):
                items = [("values", [",".join(str(value) for value in row) for row in rows], None, None)]
                return Table({"variables": variables, "indices": axes}, items).at(point)

            # Clock-to-output and insertion tables come without derates, and are scaled by the ratio that flat
            # timing shows for the same arc. Setup and hold carry them already.
            if quantity in ("late", "early", "min", "max"):
                base = plain[kind_of_figure].get(figure_key, 0)
                if figure_key not in driven[kind_of_figure] or base <= 0:
                    raise CheckError(f"{where}: no flat figure with the driving cells, with and without derates")
                scale = driven[kind_of_figure][figure_key] / base
                rows = [[value * scale for value in row] for row in rows]
                changes["scaled"] += 1

            # Each point of the table is then moved by as much as it is still optimistic against flat timing
            # with ideal slews at its ports, interpolated between the measured slews. A table is never moved to
            # the optimistic side, so pessimism in the draft stays.
            measured = grid[(kind_of_figure, figure_key)]
            moved = False
            if quantity in ("setup", "hold"):
                if sorted(variables) != ["constrained_pin_transition", "related_pin_transition"]:
                    raise CheckError(f"{arguments.draft}:{number + 1}: a constraint table indexed by {variables}")
                gaps = {}
                for (clock, data), figure in measured.items():
                    point = {"related_pin_transition": clock, "constrained_pin_transition": data}
                    gaps[(clock, data)] = figure - at(axes, rows, point)
                for first_index, first_value in enumerate(axes[0]):
                    for second_index, second_value in enumerate(axes[1]):
                        point = dict(zip(variables, (first_value, second_value)))
                        gap = measured_gap(gaps, point["related_pin_transition"], point["constrained_pin_transition"])
                        if gap > 0:
                            rows[first_index][second_index] += gap
                            moved = True
                            note(largest, quantity, gap, where)
            else:
                if variables[0] != "input_net_transition" or variables[1:] not in ([], ["total_output_net_capacitance"]):
                    raise CheckError(f"{arguments.draft}:{number + 1}: a delay table indexed by {variables}")
                clock_axis = 0
                point = {}
                if "total_output_net_capacitance" in variables:
                    point["total_output_net_capacitance"] = load + own.get(pin, 0.0)
                gaps = {}
                for (clock, data), figure in measured.items():
                    if data == slew:
                        gaps[(clock,)] = figure - at(axes, rows, dict(point, input_net_transition=clock))
                for index, value in enumerate(axes[clock_axis]):
                    gap = measured_gap(gaps, value)
                    if (late and gap > 0) or (not late and gap < 0):
                        if len(variables) == 1:
                            rows[0][index] += gap
                        else:
                            rows[index] = [entry + gap for entry in rows[index]]
                        moved = True
                        note(largest, quantity, gap, where)
            changes["grid"] += moved

            # Then the point at which a top reads the table under the delivered SDC's driving cells is added to
            # its axes, with the value that flat timing gives with the same driving cells, where the table would
            # be optimistic there. The rest of the table reads as before.
            if figure_key not in driven[kind_of_figure]:
                raise CheckError(f"{where}: no flat figure with the driving cells")
            clock_slew, data_slew, needed = driven_point(quantity, figure_key, driven[kind_of_figure][figure_key], top_pins)
            if quantity in ("setup", "hold", "late", "early"):
                gap = timer_gap.get((pin, figure_key[4], "max" if quantity in ("setup", "late") else "min"), 0.0)
                needed += gap
                note(largest, f"{quantity}, open timer", gap, where)
            if quantity in ("setup", "hold"):
                old = [list(axis) for axis in axes]
                table_point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
                axes[0], first_place = with_point(old[0], table_point[variables[0]])
                axes[1], second_place = with_point(old[1], table_point[variables[1]])
                reading = at(old, rows, table_point)
                rows = [[at(old, rows, {variables[0]: first, variables[1]: second}) for second in axes[1]]
                        for first in axes[0]]
                gap = needed - reading
                if gap > 0:
                    rows[first_place][second_place] = needed
                    changes["driven"] += 1
                    note(largest, f"{quantity}, driven", gap, where)
                else:
                    note(left, quantity, -gap, where)
            else:
                old = list(axes[clock_axis])
                axes[clock_axis], place = with_point(old, clock_slew)
                table_point = dict(point, input_net_transition=clock_slew)
                old_axes = [list(axis) for axis in axes]
                old_axes[clock_axis] = old
                reading = at(old_axes, rows, table_point)
                if len(variables) == 1:
                    rows = [[at(old_axes, rows, {variables[0]: value}) for value in axes[0]]]
                else:
                    rows = [[at(old_axes, rows, {variables[0]: first, variables[1]: second}) for second in axes[1]]
                            for first in axes[0]]
                gap = needed - reading
                if (late and gap > 0) or (not late and gap < 0):
                    if len(variables) == 1:
                        rows[0][place] += gap
                    else:
                        rows[place] = [entry + gap for entry in rows[place]]
                    changes["driven"] += 1
                    note(largest, f"{quantity}, driven", gap, where)
                else:
                    note(left, quantity, abs(gap), where)

            indent = re.match(r"\s*", lines[number + 1]).group(0)
            written = [",".join(f"{value:.3f}" for value in row) for row in rows]
            replacement = [f'{indent}index_{place + 1}("{",".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in axis)}");'
                           for place, axis in enumerate(axes)]
            replacement += ('",\\\n'.join(f'"{row}' if index else f'{indent}values("{row}' for index, row in enumerate(written))
                            + '");').split("\n")
            edits[number + 1] = (end, replacement)
            number = end + 1

    kept = []
    number = 0
    while number < len(lines):
        if number in edits:
            end, replacement = edits[number]
            kept += replacement
            number = end + 1
            continue
        if number not in remove:
            kept.append(lines[number])
        number += 1
    arguments.output.write_text("\n".join(kept))
    print(f"{arguments.output.name}: {changes['scaled']} tables scaled by the flat derate ratio, {changes['grid']} moved "
          f"to flat timing at clock slews {', '.join(f'{value:g}' for value in clock_slews)} ps and data slews "
          f"{', '.join(f'{value:g}' for value in data_slews)} ps, {changes['driven']} moved at the point that a top "
          f"reads with the driving cells of {driven_settings['drive']}, output load {load:g} fF")
    for quantity, (shift, where) in sorted(largest.items()):
        print(f"  largest {quantity} move {shift:+.2f} ps ({where})")
    for quantity, (margin, where) in sorted(left.items()):
        print(f"  largest {quantity} pessimism left with the driving cells {margin:.2f} ps ({where})")
    for entry in dropped:
        print(f"  removed reset arc {entry}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("model finish:", error, file=sys.stderr)
        sys.exit(1)
