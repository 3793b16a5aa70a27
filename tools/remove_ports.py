# Netlist copy without some output ports

import re
import sys


def remove_port(text, top, port):
    # Drop the port from the module header
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_ports: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[: header.start()] + f"module {top} ({kept});" + text[header.end():]

    # Turn the output declaration into a wire, or drop it beside a wire of the same name
    # Some writers declare a port's net twice, and a second wire declaration would be refused.
    output = re.compile(r"^(\s*)output\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if len(output.findall(text)) != 1:
        sys.exit(f"remove_ports: no single output declaration of {port}")
    wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text):
        return output.sub("", text)
    return output.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{port};", text)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py TOP NETLIST COPY PORT...")
    top, source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as stream:
        text = stream.read()

    for port in ports:
        text = remove_port(text, top, port)
        print(f"remove_ports: {port} taken off {top}")

    with open(copy, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
