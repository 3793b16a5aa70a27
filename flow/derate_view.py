#!/usr/bin/env python3
"""Put the block's on-chip variation on the arcs of a block timing view.

The model writer times the clock-to-output arcs and the clock tree paths of
the view without the derates, and the setup and hold arcs of the inputs with
them; and a view at a top level meets a lumped pin capacitance where flat
timing of the block meets its wires. flow/abstract.tcl times every port in
the same session at the view's own conditions (--ports, derated and
underated), flat at the boundary that the constraints give the ports
(derated, against the register from which the port budgets count), and
flow/view_top.tcl times the raw view at a top level at that boundary
(--top). This script then:

- checks that each clock-to-output arc of the raw view is the underated
  arrival and each setup and hold arc the derated margin at the view's own
  conditions (no clock or input slew, the output's own wire), so that
  nothing is derated twice or left out;
- shifts each clock-to-output, setup and hold arc so that a top level at
  that boundary, with its neighbours clocked like that register, gives the
  slack of flat timing: the late arc (max path, the SS view's setup) and the
  early arc (min path with sdf_cond, the FF view's hold) of each output, and
  the setup and hold arc of each input, both edges;
- derates what a clock-to-output arc adds for other clock slews and loads
  (late 1.05, early 0.95 of the difference from the boundary's point);
- derates the clock tree paths, max late and min early;
- keeps the clock pin's pulse width and period checks as written;
- fails on an arc or a port that it does not know.

Usage: derate_view.py --raw RAW.lib --ports PORTS.tsv --top TOP.tsv
       --late 1.05 --early 0.95 --derates constraints/derate.sdc --out VIEW.lib
"""

import argparse
import re
import sys

TOLERANCE_PS = 2.0


def fail(text):
    print(f"derate_view: FAIL, {text}")
    sys.exit(1)


def check_derates(path, late, early):
    """The factors given must be the cell and net derates of the constraints."""
    found = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words or words[0] != "set_timing_derate":
                continue
            kinds = [w for w in words if w in ("-cell_delay", "-net_delay")]
            sides = [w for w in words if w in ("-early", "-late")]
            rest = [w for w in words[1:] if not w.startswith("-")]
            if len(kinds) != 1 or len(sides) != 1 or not rest:
                fail(f"cannot read the derate line '{line.strip()}' of {path}")
            if len(rest) == 1:
                found[(kinds[0], sides[0])] = float(rest[0])
    for kind in ("-cell_delay", "-net_delay"):
        for side, factor in (("-late", late), ("-early", early)):
            if found.get((kind, side)) != factor:
                fail(f"{path} sets {kind} {side} {found.get((kind, side))}, not {factor}")


def read_table(path, columns):
    """port, edge, side -> floats; and the header's figures."""
    rows = {}
    header = {}
    with open(path) as channel:
        for line in channel:
            if line.startswith("# port"):
                continue
            if line.startswith("#"):
                words = line[1:].split()
                header[words[0]] = words[1:]
                continue
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 + columns or fields[1] not in ("rise", "fall") or fields[2] not in ("max", "min"):
                fail(f"cannot read the line '{line.strip()}' of {path}")
            rows[(fields[0], fields[1], fields[2])] = tuple(float(x) for x in fields[3:])
    if not rows:
        fail(f"{path} holds no port")
    return rows, header


def numbers(text):
    return [float(x) for x in re.findall(r"[-+0-9.eE]+", text)]


def at_point(values, index_1, index_2, variables, load=0.0):
    """Value at no slew on the first axis and the given load on the second,
    between the table's points or along its first two."""
    if not variables:
        return values[0]
    if len(variables) == 1:
        axis, row = index_1, values
        if variables[0] != "total_output_net_capacitance":
            load = 0.0
    else:
        if variables[0] not in ("input_net_transition", "related_pin_transition") or index_1[0] != 0.0:
            fail(f"table with first axis {variables[0]} from {index_1[0]}")
        axis, row = index_2, values[: len(index_2)]
        if variables[1] != "total_output_net_capacitance":
            load = 0.0
    if len(axis) < 2:
        return row[0]
    k = 0
    while k < len(axis) - 2 and load > axis[k + 1]:
        k += 1
    slope = (row[k + 1] - row[k]) / (axis[k + 1] - axis[k])
    return row[k] + slope * (load - axis[k])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--derates", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    check_derates(args.derates, args.late, args.early)
    ports, header = read_table(args.ports, 4)
    top, top_header = read_table(args.top, 1)
    try:
        period = float(header["period_ps"][0])
        reference_early, reference_late = (float(x) for x in header["reference_ps"])
        clock_pin = float(top_header["clock_pin_ps"][0])
    except (KeyError, ValueError, IndexError):
        fail(f"{args.ports} or {args.top} lacks the period, the reference register's or the clock pin's arrival")
    shifts = {"late": [], "early": [], "setup": [], "hold": []}

    with open(args.raw) as channel:
        lines = channel.read().split("\n")

    # Table templates of the library
    templates = {"scalar": {"variables": [], "index": {}}}
    for i, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if not match:
            continue
        template = {"variables": [], "index": {}}
        j = i + 1
        while not lines[j].strip().startswith("}"):
            var = re.match(r"\s*variable_(\d)\s*:\s*(\w+)\s*;", lines[j])
            idx = re.match(r'\s*index_(\d)\s*\("([^"]*)"\)', lines[j])
            if var:
                template["variables"].append(var.group(2))
            elif idx:
                template["index"][int(idx.group(1))] = numbers(idx.group(2))
            j += 1
        templates[match.group(1)] = template

    out = []
    stack = []          # open groups: (kind, argument)
    timing = None       # attributes of the open timing() group
    pin = None
    changed = {"late": 0, "early": 0, "tree": 0}
    checked = {"setup": 0, "hold": 0}
    kept = {}
    worst_check = 0.0
    arcs_of = {}
    i = 0
    while i < len(lines):
        line = lines[i]
        stripped = line.strip()
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', stripped)
        if group:
            kind, argument = group.group(1), group.group(2)
            stack.append((kind, argument))
            if kind == "pin":
                pin = argument
                pin_load = None
            if kind == "timing":
                timing = {}
            if kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint",
                        "rise_transition", "fall_transition") and timing is not None:
                # A table: read its values, which may span several lines
                block = [line]
                j = i + 1
                index = {}
                while True:
                    block.append(lines[j])
                    if lines[j].strip() == "}":
                        break
                    j += 1
                body = "\n".join(block)
                for number, text in re.findall(r'index_(\d)\s*\("([^"]*)"\)', body):
                    index[int(number)] = numbers(text)
                match = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
                if not match:
                    fail(f"table {kind} of pin {pin} has no values")
                rows = re.findall(r'"([^"]*)"', match.group(1))
                values = [numbers(row) for row in rows]
                flat = [v for row in values for v in row]
                template = templates.get(argument)
                if template is None:
                    fail(f"table {kind} of pin {pin} names unknown template {argument}")
                variables = template["variables"]
                index_1 = index.get(1, template["index"].get(1))
                index_2 = index.get(2, template["index"].get(2))
                timing_type = timing.get("timing_type")
                if timing_type is None:
                    fail(f"table {kind} of pin {pin} before its timing_type")
                edge = "rise" if "rise" in kind else "fall"
                new = None
                if timing_type in ("rising_edge",) and kind in ("cell_rise", "cell_fall"):
                    side = "min" if "sdf_cond" in timing else "max"
                    key = (pin, edge, side)
                    if key not in ports or key not in top:
                        fail(f"no timing of {pin} {edge} {side} in {args.ports} and {args.top}")
                    derated, underated, flat_value, credit = ports[key]
                    if pin_load is None:
                        fail(f"output {pin} has no capacitance ahead of its arcs")
                    raw = at_point(flat, index_1, index_2, variables, pin_load)
                    if abs(raw - underated) > TOLERANCE_PS:
                        fail(f"{pin} {edge} {side}: the view gives {raw:.2f} ps at no slew and the pin's "
                             f"own load of {pin_load} fF, the underated arrival is {underated:.2f} ps")
                    factor = args.late if side == "max" else args.early
                    # Flat arrival less the common clock credit, against the
                    # top level's arrival through the raw arc
                    shift = (flat_value - credit) - top[key][0]
                    point = top[key][0] - clock_pin
                    new = [v + shift + (factor - 1.0) * (v - point) for v in flat]
                    changed["late" if side == "max" else "early"] += 1
                    shifts["late" if side == "max" else "early"].append(shift)
                    arcs_of.setdefault(pin, set()).add((edge, side))
                elif timing_type in ("setup_rising", "hold_rising") and kind in ("rise_constraint", "fall_constraint"):
                    side = "max" if timing_type == "setup_rising" else "min"
                    key = (pin, edge, side)
                    if key not in ports or key not in top:
                        fail(f"no timing of {pin} {edge} {side} in {args.ports} and {args.top}")
                    derated, underated, flat_value, credit = ports[key]
                    margin = period - derated if side == "max" else -derated
                    raw = at_point(flat, index_1, index_2, variables)
                    if abs(raw - margin) > TOLERANCE_PS:
                        fail(f"{pin} {edge} {timing_type}: the view gives {raw:.2f} ps at no slew, "
                             f"the derated margin is {margin:.2f} ps")
                    worst_check = max(worst_check, abs(raw - margin))
                    # Flat slack from the register's arrival, against the top
                    # level's slack from the clock's edge moved to that arrival
                    if side == "max":
                        shift = (top[key][0] - reference_late) - flat_value
                    else:
                        shift = (top[key][0] + reference_early) - flat_value
                    new = [v + shift for v in flat]
                    checked["setup" if side == "max" else "hold"] += 1
                    shifts["setup" if side == "max" else "hold"].append(shift)
                elif timing_type in ("max_clock_tree_path", "min_clock_tree_path") and kind in ("cell_rise", "cell_fall"):
                    factor = args.late if timing_type.startswith("max") else args.early
                    new = [factor * v for v in flat]
                    changed["tree"] += 1
                elif kind in ("rise_transition", "fall_transition"):
                    pass
                elif timing_type in ("min_pulse_width", "minimum_period"):
                    # The clock pin's own checks, as the writer gives them
                    kept[timing_type] = kept.get(timing_type, 0) + 1
                else:
                    fail(f"pin {pin}: table {kind} in a {timing_type} arc, which this script does not derate")
                if new is None:
                    out.extend(block)
                else:
                    # Write the values back in the writer's shape, a row a line
                    width = len(values[0])
                    head = re.match(r"(\s*)", lines[i + 1]).group(1)
                    text = []
                    for r in range(len(values)):
                        row = ",".join(f"{v:.2f}".rstrip("0").rstrip(".") for v in new[r * width:(r + 1) * width])
                        text.append(f'"{row}"')
                    before = body[: match.start()]
                    after = body[match.end():]
                    joined = ",\\\n ".join(text)
                    out.extend((before + f"values({joined});" + after).split("\n"))
                stack.pop()
                i = j + 1
                continue
            out.append(line)
            i += 1
            continue
        attribute = re.match(r"(\w+)\s*:\s*(.*?);?$", stripped)
        if attribute and stack and stack[-1][0] == "pin" and attribute.group(1) == "capacitance":
            pin_load = float(attribute.group(2))
        if attribute and timing is not None and stack and stack[-1][0] == "timing":
            timing[attribute.group(1)] = attribute.group(2)
        if stripped == "}" and stack:
            kind, _ = stack.pop()
            if kind == "timing":
                timing = None
            if kind == "pin":
                pin = None
        out.append(line)
        i += 1

    if stack:
        fail(f"{args.raw} ends inside group {stack[-1][0]}")
    if not changed["late"] or not changed["early"]:
        fail(f"no clock-to-output arcs derated ({changed})")
    if not changed["tree"]:
        fail("no clock tree path derated")
    if not checked["setup"] or not checked["hold"]:
        fail(f"no setup or hold arcs checked ({checked})")

    # Every output with a timing must have its arcs in the view, and back
    missing = sorted(p for p in arcs_of if len(arcs_of[p]) != 4)
    if missing:
        fail(f"{len(missing)} outputs lack an early or late arc on an edge, first {missing[:3]}")

    with open(args.out, "w") as channel:
        channel.write("\n".join(out))
    print(f"derate_view: {changed['late']} late and {changed['early']} early clock-to-output tables of "
          f"{len(arcs_of)} outputs, {checked['setup']} setup and {checked['hold']} hold tables, "
          f"{changed['tree']} clock tree path tables")
    print(f"derate_view: the raw setup and hold tables were within {worst_check:.2f} ps of the derated margin")
    for name, values in shifts.items():
        print(f"derate_view: {name} arcs moved by {min(values):+.1f} to {max(values):+.1f} ps")
    print("derate_view: kept as written: " + ", ".join(f"{count} {name} tables" for name, count in sorted(kept.items())))
    print(f"derate_view: wrote {args.out}")


if __name__ == "__main__":
    main()
