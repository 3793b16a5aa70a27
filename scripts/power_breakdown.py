#!/usr/bin/env python3
"""Power of a sign-off run by cell class and by unit.

Sums the sign-off power check's instance table (power/instances.tsv: instance,
cell, internal, switching, leakage and total power in W) by class, with the
register macros' clock pins apart, and by unit (the first level of the
instance name; cells that the flow added, with no unit in their name, count
apart). The clock pins' share is the energy that the macro's Liberty view
(power/macro0.lib of the run) charges on each edge of rclk and wclk, at two
edges a cycle of the clock period (--period-ns).

It fails on a missing or empty table, a line it cannot read, a macro view
without the clock pins' energy, and on sums that differ from the table's
total.

A cell whose name has no unit (flat synthesis and the flow name most cells
anew) takes the unit that most of the cells it drives have, through the
routed netlist (--netlist), until nothing changes; cells that drive only
ports or nothing with a unit count apart.

Usage: power_breakdown.py RUN --period-ns 0.909 --netlist 6_final.v
       [--out TABLE.rst] [--name NAME]
"""

import argparse
import collections
import os
import re
import sys

MACRO = "fakeregfile_64x64"
CLASSES = [
    ("register macros", None),
    ("  of which clock pins rclk and wclk", None),
    ("logic", None),
    ("registers", None),
    ("clock tree buffers", None),
    ("clock gates", None),
    ("hold delay cells (HB)", None),
]


def fail(text):
    print(f"power_breakdown: FAIL, {text}")
    sys.exit(1)


def cell_class(instance, cell):
    if cell == MACRO:
        return "register macros"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return None
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("HB"):
        return "hold delay cells (HB)"
    if re.match(r"(S?DFF|SDF|ASYNC_DFF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"(clkbuf_|clock_|clkload)", instance):
        return "clock tree buffers"
    return "logic"


def clock_pin_energy_pj(path):
    """Energy of one edge of rclk and of wclk, from their rise and fall tables."""
    with open(path) as channel:
        text = channel.read()
    energies = {}
    for pin in ("rclk", "wclk"):
        match = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
        if not match:
            fail(f"{path} has no pin {pin}")
        body = match.group(1)
        values = {}
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", body, re.S)
            if not table:
                fail(f"{path}: pin {pin} has no {edge}")
            numbers = [float(x) for x in table.group(1).split(",")]
            if max(numbers) - min(numbers) > 1e-9:
                fail(f"{path}: pin {pin} {edge} depends on the slew, which this script does not follow")
            values[edge] = numbers[0]
        energies[pin] = values
    return energies


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rdata_out"}


def units_by_fanout(path):
    """Instance -> unit, for every instance of the netlist."""
    with open(path) as channel:
        text = channel.read()
    loads = collections.defaultdict(list)
    drives = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    count = 0
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        count += 1
        outputs = []
        for pin, net in re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)", body):
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("rdata_out"):
                outputs.append(net)
            else:
                loads[net].append(name)
        drives[name] = outputs
    if count == 0:
        fail(f"no instance read from {path}")
    unit = {name: name.split(".")[0] for name in drives if "." in name}
    changed = True
    while changed:
        changed = False
        for name, nets in drives.items():
            if name in unit:
                continue
            votes = collections.Counter(unit[load] for net in nets for load in loads.get(net, []) if load in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
    return unit, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--name")
    parser.add_argument("--out")
    args = parser.parse_args()

    table = os.path.join(args.run, "power", "instances.tsv")
    view = os.path.join(args.run, "power", "macro0.lib")
    for path in (table, view):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    energies = clock_pin_energy_pj(view)
    units, instances = units_by_fanout(args.netlist)

    by_class = collections.defaultdict(lambda: [0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    macros = 0
    with open(table) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{table} has the columns {header}")
        for number, line in enumerate(channel, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table} line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, power = (float(x) for x in fields[2:])
            except ValueError:
                fail(f"{table} line {number} is not numeric")
            if abs(internal + switching + leakage - power) > 1e-9 + 1e-6 * abs(power):
                fail(f"{table} line {number}: the parts do not add up to the total")
            total += power
            kind = cell_class(instance, cell)
            if kind is None:
                if power != 0.0:
                    fail(f"{table} line {number}: physical cell {cell} draws {power} W")
                continue
            if kind == "register macros":
                macros += 1
            by_class[kind][0] += 1
            by_class[kind][1] += power
            unit = units.get(instance, "(drives only ports or no unit)")
            by_unit[unit][0] += 1
            by_unit[unit][1] += power
    if not by_class:
        fail(f"{table} holds no instance")
    if macros == 0:
        fail(f"{table} holds no register macro")

    per_cycle = sum(e["rise_power"] + e["fall_power"] for e in energies.values())
    clock_pins_w = macros * per_cycle * 1e-12 / (args.period_ns * 1e-9)
    if clock_pins_w > by_class["register macros"][1]:
        fail("the macros' clock pins would draw more than the macros")
    summed = sum(value for _, value in by_class.values())
    if abs(summed - total) > 1e-9 + 1e-6 * total:
        fail(f"the classes sum to {summed} W, the table to {total} W")

    lines = []
    name = args.name or os.path.basename(os.path.normpath(args.run))
    lines.append(f".. Generated by scripts/power_breakdown.py from {table}; do not edit")
    lines.append("")
    lines.append(f".. list-table:: Power by class, run ``{name}`` (instance table of the power check, "
                 f"without the per-macro allowance of the sign-off configuration)")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Class\n     - Cells\n     - mW")
    for kind, _ in CLASSES:
        if kind.startswith("  of which"):
            lines.append(f"   * - {kind.strip()}\n     - {2 * macros} pins\n     - {clock_pins_w * 1e3:.1f}")
            continue
        count, value = by_class.get(kind, [0, 0.0])
        lines.append(f"   * - {kind}\n     - {count:,}\n     - {value * 1e3:.1f}")
    lines.append(f"   * - total\n     - {sum(c for c, _ in by_class.values()):,}\n     - {total * 1e3:.1f}")
    lines.append("")
    lines.append(f".. list-table:: Power by unit, run ``{name}``")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Unit\n     - Cells\n     - mW")
    for unit, (count, value) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        lines.append(f"   * - ``{unit}``\n     - {count:,}\n     - {value * 1e3:.1f}")
    lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as channel:
            channel.write(text)


if __name__ == "__main__":
    main()
