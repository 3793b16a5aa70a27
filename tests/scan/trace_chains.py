# Scan chain trace from a netlist

import argparse
import re
import sys

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)x\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)x\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


# Split the netlist into tokens with their line numbers
def tokenize(text):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group()
        if word.startswith("//") or word.startswith("/*"):
            continue
        tokens.append((word, line))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        return self.tokens[self.index][0]

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise NetlistError(f"line {self.line()}: expected '{expected}', found '{word}'")
        self.index += 1
        return word

    def done(self):
        return self.index >= len(self.tokens)


# Name a net as the netlist spells it, escaped names without the backslash
def net_name(word):
    return word[1:] if word.startswith("\\") else word


# Read one connection: a net, a constant, or a concatenation of them
def read_expression(reader):
    if reader.peek() == "{":
        reader.take("{")
        parts = [read_expression(reader)]
        while reader.peek() == ",":
            reader.take(",")
            parts.append(read_expression(reader))
        reader.take("}")
        return [net for part in parts for net in part]
    word = reader.take()
    if re.match(r"^\d+'", word):
        return [None]
    if not (word.startswith("\\") or re.match(r"^[A-Za-z_]", word)):
        raise NetlistError(f"line {reader.line()}: cannot read connection '{word}'")
    return [net_name(word)]


# Read the flat top module into ports, instances and aliases
def read_netlist(path):
    with open(path) as handle:
        reader = Reader(tokenize(handle.read()))
    modules = 0
    ports = {}
    instances = []
    aliases = []
    while not reader.done():
        reader.take("module")
        modules += 1
        reader.take()
        if reader.peek() == "(":
            while reader.take() != ")":
                pass
        reader.take(";")
        while reader.peek() != "endmodule":
            word = reader.take()
            line = reader.line()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if reader.peek().startswith("["):
                    msb, lsb = map(int, reader.take()[1:-1].split(":"))
                    width = range(min(msb, lsb), max(msb, lsb) + 1)
                names = [net_name(reader.take())]
                while reader.peek() == ",":
                    reader.take(",")
                    names.append(net_name(reader.take()))
                reader.take(";")
                if word != "wire":
                    for name in names:
                        bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                        for bit in bits:
                            ports[bit] = word
            elif word == "assign":
                target = read_expression(reader)
                reader.take("=")
                source = read_expression(reader)
                reader.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"line {line}: assignment widths differ")
                aliases.extend(zip(source, target))
            elif word.startswith("\\") or re.match(r"^[A-Za-z_]", word):
                master = word
                name = net_name(reader.take())
                pins = {}
                reader.take("(")
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = [] if reader.peek() == ")" else read_expression(reader)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                instances.append((master, name, pins, line))
            else:
                raise NetlistError(f"line {line}: cannot read '{word}'")
        reader.take("endmodule")
    if modules != 1:
        raise NetlistError(f"expected one flat module, found {modules}")
    return ports, instances, aliases


class Design:
    def __init__(self, path):
        self.ports, instances, aliases = read_netlist(path)
        self.flops = {}
        self.gates = {}
        self.loads = {}
        self.drivers = {}

        # Index the scan flops and the loads of each net
        for master, name, pins, line in instances:
            if SCAN_FLOP.match(master):
                for pin in ("SI", "SE", "QN", "CLK", "D"):
                    if len(pins.get(pin, [])) != 1:
                        raise NetlistError(f"line {line}: scan flop {name} has no single {pin} net")
                self.flops[name] = pins
                self.add_load(pins["SI"][0], ("flop", name))
            elif CLOCK_GATE.match(master):
                if len(pins.get("SE", [])) != 1:
                    raise NetlistError(f"line {line}: clock gate {name} has no single SE net")
                self.gates[name] = pins
            elif INVERTER.match(master) or BUFFER.match(master):
                if len(pins.get("A", [])) != 1 or len(pins.get("Y", [])) != 1:
                    raise NetlistError(f"line {line}: {master} {name} has no single A and Y net")
                kind = "inverter" if INVERTER.match(master) else "buffer"
                self.add_load(pins["A"][0], (kind, pins["Y"][0]))
                self.drivers[pins["Y"][0]] = (kind, pins["A"][0])
        for source, target in aliases:
            self.add_load(source, ("buffer", target))
            self.drivers[target] = ("buffer", source)
        for port, direction in self.ports.items():
            if direction == "output":
                self.add_load(port, ("port", port))

    def add_load(self, net, load):
        if net is not None:
            self.loads.setdefault(net, []).append(load)

    # Follow buffers and inverters from a net to the scan inputs and ports it reaches
    def reach(self, net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inverters, buffers = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, target in self.loads.get(current, []):
                if kind in ("flop", "port"):
                    found.append((kind, target, inverters, buffers))
                else:
                    stack.append((target, inverters + (kind == "inverter"), buffers + (kind == "buffer")))
        return found


# Follow a scan enable back through buffers and inverters to its source
def enable_source(design, net):
    inverters = 0
    seen = set()
    while net in design.drivers and net not in seen:
        seen.add(net)
        kind, net = design.drivers[net]
        inverters += kind == "inverter"
    return net, inverters % 2 == 1


# Trace one chain from its scan input to its scan output
def trace(design, chain):
    result = {"chain": chain, "members": [], "inverters": 0, "buffers": 0, "problems": []}
    net = f"scan_in[{chain}]"
    if design.ports.get(net) != "input":
        result["problems"].append(f"no input port {net}")
        return result
    on_chain = set()
    while True:
        reached = design.reach(net)
        flops = [item for item in reached if item[0] == "flop"]
        outputs = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out[")]
        stage = result["members"][-1] if result["members"] else net
        if len(flops) + len(outputs) != 1:
            names = ", ".join(item[1] for item in flops + outputs) or "nothing"
            result["problems"].append(f"after {stage} the chain reaches {names}")
            return result
        kind, target, inverters, buffers = (flops + outputs)[0]
        result["inverters"] += inverters
        result["buffers"] += buffers
        if kind == "port":
            if target != f"scan_out[{chain}]":
                result["problems"].append(f"chain ends at {target}")
            return result
        if target in on_chain:
            result["problems"].append(f"chain loops back to {target}")
            return result
        on_chain.add(target)
        result["members"].append(target)
        net = design.flops[target]["QN"][0]


# Read the chain record that the stitch wrote
def read_record(chains_path, order_path):
    lengths = {}
    inverted = {}
    with open(chains_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "scan_in", "scan_out", "length", "inverted"]:
            raise NetlistError(f"{chains_path}: unexpected header {header}")
        for line in handle:
            chain, _, _, length, flag = line.rstrip("\n").split("\t")
            lengths[int(chain)] = int(length)
            inverted[int(chain)] = flag == "1"
    order = {}
    with open(order_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance"]:
            raise NetlistError(f"{order_path}: unexpected header {header}")
        for line in handle:
            chain, position, instance = line.rstrip("\n").split("\t")
            order.setdefault(int(chain), []).append((int(position), re.sub(r"\\(.)", r"\1", instance)))
    return lengths, inverted, {chain: [name for _, name in sorted(items)] for chain, items in order.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the netlist and the record
    try:
        design = Design(arguments.netlist)
        lengths, recorded_inverted, recorded_order = read_record(arguments.chains, arguments.order)
    except (OSError, NetlistError, ValueError) as error:
        print(f"trace_chains: cannot read input: {error}")
        return 2
    print(f"trace_chains: {arguments.netlist}: {len(design.flops)} scan flops")

    # Trace every chain and hold it to the record
    results = [trace(design, chain) for chain in range(CHAINS)]
    placed = {}
    for result in results:
        chain = result["chain"]
        length = len(result["members"])
        result["length"] = length
        result["inverted"] = (length + result["inverters"]) % 2 == 1
        result["traced"] = not result["problems"]
        for name in result["members"]:
            placed.setdefault(name, []).append(chain)
        if not result["traced"]:
            continue
        if chain not in lengths:
            result["problems"].append("chain missing from the record")
            continue
        if length != lengths[chain]:
            result["problems"].append(f"length {length}, record says {lengths[chain]}")
        elif result["members"] != recorded_order.get(chain):
            recorded = recorded_order.get(chain, [])
            mismatch = next((i for i, (a, b) in enumerate(zip(result["members"], recorded)) if a != b), len(recorded))
            result["problems"].append(f"order departs from the record at position {mismatch}")
        if result["inverted"] != recorded_inverted[chain]:
            result["problems"].append(f"record says {'inverted' if recorded_inverted[chain] else 'upright'}")

    # Count the scan flops on no chain
    orphans = sorted(set(design.flops) - set(placed))
    if orphans:
        print(f"trace_chains: {len(orphans)} scan flops on no chain, first {orphans[0]}")

    # Check that scan_en drives every scan enable upright
    enables = [(name, pins["SE"][0]) for name, pins in list(design.flops.items()) + list(design.gates.items())]
    stray = []
    for name, net in enables:
        source, inverted = enable_source(design, net)
        if source != "scan_en" or inverted:
            stray.append(f"{name} from {source or 'a constant'}{' inverted' if inverted else ''}")
    print(f"trace_chains: scan_en drives {len(enables) - len(stray)} of {len(enables)} scan enables "
          f"({len(design.flops)} flops, {len(design.gates)} clock gates)")
    for item in stray[:5]:
        print(f"trace_chains: scan enable of {item}")

    # Write the chain table, the order and the bench's include
    with open(f"{arguments.out}/chains.tsv", "w") as table:
        table.write("chain\tlength\tinverters\tbuffers\tpolarity\tstructure\n")
        for result in results:
            polarity = "inverted" if result["inverted"] else "upright"
            verdict = "; ".join(result["problems"]) or "ok"
            table.write(f"{result['chain']}\t{result['length']}\t{result['inverters']}\t{result['buffers']}\t{polarity}\t{verdict}\n")
            print(f"trace_chains: chain {result['chain']:2d}: {result['length']} flops, {result['inverters']} inverters, "
                  f"{result['buffers']} buffers, {polarity}, {verdict}")
    with open(f"{arguments.out}/order.tsv", "w") as table:
        table.write("chain\tposition\tinstance\n")
        for result in results:
            for position, name in enumerate(result["members"]):
                table.write(f"{result['chain']}\t{position}\t{name}\n")
    with open(f"{arguments.out}/scan_chains.svh", "w") as header:
        header.write("// Chains traced from the netlist, written by tests/scan/trace_chains.py\n\n")
        lengths = [str(result["length"]) if result["traced"] else "0" for result in results]
        polarities = ["1'b1" if result["inverted"] else "1'b0" for result in results]
        header.write("localparam int CHAIN_LENGTH [16] = '{" + ", ".join(lengths) + "};\n")
        header.write("localparam bit CHAIN_INVERTED [16] = '{" + ", ".join(polarities) + "};\n")
        header.write(f"localparam int LONGEST_CHAIN = {max(map(int, lengths))};\n")

    failed = sum(1 for result in results if result["problems"])
    print(f"trace_chains: {CHAINS - failed} chains match the record, {failed} do not, {len(orphans)} flops on no chain")
    return 1 if failed or orphans or stray else 0


if __name__ == "__main__":
    sys.exit(main())
