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


def main():
    parser = argparse.ArgumentParser(description="Puts the block's derates into every arc of a written timing model.")
    parser.add_argument("--draft", required=True, type=pathlib.Path, help="model as the writer left it")
    parser.add_argument("--derated", required=True, type=pathlib.Path, help="flat figures under the constraints' derates")
    parser.add_argument("--plain", required=True, type=pathlib.Path, help="flat figures without derates")
    parser.add_argument("--data", nargs="*", default=[], type=pathlib.Path,
                        help="flat figures at other data slews, clocks at the reference slew")
    parser.add_argument("--mode", required=True, choices=list(GROUPS))
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.draft.read_text()
    derated_arcs, derated_insertion, _, settings = read_flat(arguments.derated)
    plain_arcs, plain_insertion, _, _ = read_flat(arguments.plain)
    derated = {"arc": derated_arcs, "insertion": derated_insertion}
    plain = {"arc": plain_arcs, "insertion": plain_insertion}
    slew, load = float(settings["slew"]), float(settings["load"])
    templates = templates_of(text)

    # setup and hold at each data slew: {key: [(data slew, clock slew, figure)]}
    checks = {}
    for key, value in derated_arcs.items():
        checks.setdefault(key, []).append((slew, slew, value))
    for path in arguments.data:
        arcs, _, _, found = read_flat(path, one_slew=False)
        if found["corner"] != settings["corner"] or float(found["load"]) != load:
            raise CheckError(f"{path}: measured at another corner or load than {arguments.derated}")
        for key, value in arcs.items():
            if key[1] in ("setup", "hold"):
                checks.setdefault(key, []).append((float(found["slew"]), float(found["clock_slew"]), value))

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
    changes = {"scaled": 0, "raised": 0, "lowered": 0}
    largest = {}
    remove = set()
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

        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": load + own.get(pin, 0.0)}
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
            if key is None:
                number = end + 1
                continue
            kind_of_figure, figure_key, quantity = key
            values = "".join(lines[number + 1:end + 1])
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
            if template not in templates:
                raise CheckError(f"{arguments.draft}: table of unknown template {template}")
            items = [("values", [",".join(str(value) for value in row) for row in rows], None, None)]
            model = Table(templates[template], items).at(point)

            # Clock-to-output and insertion tables come without derates, and are scaled by the
            # ratio that flat timing shows for the same arc. Setup and hold carry them already.
            scale = 1.0
            if quantity in ("late", "early", "min", "max"):
                if figure_key in derated[kind_of_figure] and plain[kind_of_figure].get(figure_key, 0) > 0:
                    scale = derated[kind_of_figure][figure_key] / plain[kind_of_figure][figure_key]
                    changes["scaled"] += 1

            # Then the table is moved by as much as it is still optimistic against flat timing. A
            # constraint table is moved column by column, by the gap at each measured data slew.
            shift = 0.0
            shifts = None
            if figure_key in derated[kind_of_figure]:
                flat = derated[kind_of_figure][figure_key]
                gap = flat - model * scale
                if quantity in LATE and gap > 0:
                    shift = gap
                elif quantity not in LATE and gap < 0:
                    shift = gap
                variables = templates[template]["variables"]
                if quantity in ("setup", "hold") and "constrained_pin_transition" in variables and len(variables) == 2:
                    axis = variables.index("constrained_pin_transition")
                    indices = list(templates[template]["indices"][axis])
                    own_index = re.search(rf'index_{axis + 1}\s*\("([^"]*)"\)', "\n".join(lines[number:end + 1]))
                    if own_index:
                        indices = [float(value) for value in own_index.group(1).split(",")]
                    measured = {}
                    for data_slew, clock_slew, figure in checks[figure_key]:
                        at = dict(point, related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
                        measured[data_slew] = figure - Table(templates[template], items).at(at)
                    gaps = sorted(measured.items())
                    column = [max(0.0, interpolate([x for x, _ in gaps], [g for _, g in gaps], index)) for index in indices]
                    column = [value if index >= gaps[0][0] else max(0.0, gaps[0][1]) for value, index in zip(column, indices)]
                    shifts = (axis, column)
                    shift = max(column)
                if shift:
                    changes["raised" if shift > 0 else "lowered"] += 1
                    if abs(shift) > abs(largest.get(quantity, (0, ""))[0]):
                        largest[quantity] = (shift, " ".join(figure_key))

            indent = re.match(r"\s*", lines[number + 1]).group(0)
            if shifts:
                axis, column = shifts
                moved = [[value + column[index if axis == 1 else row_index] for index, value in enumerate(row)]
                         for row_index, row in enumerate(rows)]
            else:
                moved = [[value * scale + shift for value in row] for row in rows]
            written = [",".join(f"{value:.3f}" for value in row) for row in moved]
            joined = '",\\\n'.join(f'"{row}' if index else f'{indent}values("{row}' for index, row in enumerate(written))
            replacement = (joined + '");').split("\n")
            if len(replacement) != end - number:
                raise CheckError(f"{arguments.draft}:{number + 1}: a table not written one row a line")
            lines[number + 1:end + 1] = replacement
            number = end + 1

    kept = [line for number, line in enumerate(lines) if number not in remove]
    arguments.output.write_text("\n".join(kept))
    slews = sorted({data_slew for entries in checks.values() for data_slew, _, _ in entries})
    print(f"{arguments.output.name}: {changes['scaled']} tables scaled by the flat derate ratio, "
          f"{changes['raised']} raised and {changes['lowered']} lowered to flat timing at {slew:g} ps and {load:g} fF "
          f"(setup and hold at data slews {', '.join(f'{value:g}' for value in slews)} ps)")
    for quantity, (shift, where) in sorted(largest.items()):
        print(f"  largest {quantity} move {shift:+.2f} ps ({where})")
    for entry in dropped:
        print(f"  removed reset arc {entry}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("model finish:", error, file=sys.stderr)
        sys.exit(1)
