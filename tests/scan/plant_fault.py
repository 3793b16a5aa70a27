# Planted scan chain faults

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINVDC)x\w+_ASAP7_75t_(R|L|SL)$")


# Read the traced order of one chain
def chain_members(order_path, chain):
    members = []
    with open(order_path) as handle:
        handle.readline()
        for line in handle:
            number, position, name = line.rstrip("\n").split("\t")
            if int(number) == chain:
                members.append((int(position), name))
    return [name for _, name in sorted(members)]


# Find the line span of each named instance
def instance_spans(lines, names):
    wanted = set(names)
    spans = {}
    for start, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            continue
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        if name not in wanted:
            continue
        end = start
        while not lines[end].rstrip().endswith(");"):
            end += 1
        spans[name] = (start, end)
    missing = wanted - set(spans)
    if missing:
        raise ValueError(f"instances not in the netlist: {', '.join(sorted(missing))}")
    return spans


# Find the net on one pin of an instance
def pin_net(lines, span, pin):
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    for index in range(span[0], span[1] + 1):
        match = pattern.search(lines[index])
        if match:
            return index, match
    raise ValueError(f"no pin {pin} on lines {span[0] + 1} to {span[1] + 1}")


# Put a new net on one pin
def set_pin(lines, span, pin, net):
    index, match = pin_net(lines, span, pin)
    old = match.group(1)
    lines[index] = lines[index][:match.start(1)] + net + lines[index][match.end(1):]
    return old


# Walk back from a net through buffers and inverters to the instance that drives it
def driving_instance(lines, net):
    drivers = {}
    inputs = {}
    for start, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        end = start
        while not lines[end].rstrip().endswith(");"):
            end += 1
        pins = dict(PIN.findall(" ".join(lines[start:end + 1])))
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin].strip()] = (name, match.group(1))
        inputs[name] = pins.get("A", "").strip()
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, cell = drivers[net]
        if not PASS_THROUGH.match(cell):
            return name
        net = inputs[name]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faulted")
    parser.add_argument("--order", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--swap-scan-inputs", nargs=2, type=int, metavar="POSITION")
    parser.add_argument("--move-scan-input", type=int, metavar="POSITION")
    parser.add_argument("--tie-scan-enable-low", type=int, metavar="POSITION")
    parser.add_argument("--expect", required=True, help="file for the chains that the fault has to fail")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.read().split("\n")
    members = chain_members(arguments.order, arguments.chain)
    positions = arguments.swap_scan_inputs or [arguments.move_scan_input if arguments.move_scan_input is not None
                                               else arguments.tie_scan_enable_low]
    if None in positions or max(positions) >= len(members):
        print(f"plant_fault: chain {arguments.chain} has {len(members)} stages, no position {positions}")
        return 2
    names = [members[position] for position in positions]
    spans = instance_spans(lines, names)
    expected = {arguments.chain}

    # Swap the scan inputs of two stages
    if arguments.swap_scan_inputs:
        first, second = names
        first_net = pin_net(lines, spans[first], "SI")[1].group(1)
        second_net = set_pin(lines, spans[second], "SI", first_net)
        set_pin(lines, spans[first], "SI", second_net)
        print(f"plant_fault: chain {arguments.chain}: scan inputs of {first} and {second} swapped")

    # Move one stage's scan input onto its data net
    elif arguments.move_scan_input is not None:
        data = pin_net(lines, spans[names[0]], "D")[1].group(1)
        old = set_pin(lines, spans[names[0]], "SI", data)
        print(f"plant_fault: chain {arguments.chain}: scan input of {names[0]} moved from {old} to {data}")

        # A data net driven from a stage of another chain forks that chain's scan path too
        driver = driving_instance(lines, data)
        with open(arguments.order) as handle:
            handle.readline()
            for line in handle:
                number, _, name = line.rstrip("\n").split("\t")
                if name == driver and int(number) != arguments.chain:
                    expected.add(int(number))
                    print(f"plant_fault: {data} comes from {driver}, a stage of chain {number}, whose path now forks")

    # Hold one stage out of shift
    else:
        old = set_pin(lines, spans[names[0]], "SE", "1'b0")
        print(f"plant_fault: chain {arguments.chain}: scan enable of {names[0]} moved from {old} to 1'b0")

    with open(arguments.faulted, "w") as handle:
        handle.write("\n".join(lines))
    with open(arguments.expect, "w") as handle:
        handle.write(" ".join(str(chain) for chain in sorted(expected)) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
