#!/usr/bin/env python3
# Netlist copy for equivalence

import argparse
import re
import sys


def drop_port(text, port):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("netlist_copy: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"netlist_copy: no port {port} in the header")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    # Keep the net, so that its drivers stay and only the port goes
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                          lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"netlist_copy: {count} declarations of output {port}")
    print(f"netlist_copy: port {port} removed")
    return text


def tie_output(text, instance, pin, tie_cell, tie_pin):
    escaped = "\\" + instance + " "
    start = text.find(escaped)
    if start < 0:
        start = text.find(" " + instance + " ")
    if start < 0:
        sys.exit(f"netlist_copy: no instance {instance}")
    end = text.find(");", start)
    body = text[start:end]
    connection = re.search(rf"\.{re.escape(pin)}\(([^)]*)\)", body)
    if not connection or not connection.group(1).strip():
        sys.exit(f"netlist_copy: {instance} has no net on {pin}")
    net = connection.group(1).strip()

    # Open the register's pin and drive its net from a tie cell
    body = body[:connection.start()] + f".{pin}()" + body[connection.end():]
    text = text[:start] + body + text[end:]
    tail = text.rfind("endmodule")
    tie = f" {tie_cell} eco_hold_tie (.{tie_pin}({net}));\n"
    text = text[:tail] + tie + text[tail:]
    print(f"netlist_copy: {instance} pin {pin} opened, net {net} tied by {tie_cell}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist without some ports, or with an output held")
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--tie", nargs=3, metavar=("INSTANCE", "PIN", "CELL/PIN"),
                        help="open an output pin of an instance and tie its net with a tie cell")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if not text.rstrip().endswith("endmodule"):
        sys.exit(f"netlist_copy: {args.netlist} is cut short")

    for port in args.drop_port:
        text = drop_port(text, port)
    if args.tie:
        instance, pin, cell = args.tie
        tie_cell, tie_pin = cell.split("/")
        text = tie_output(text, instance, pin, tie_cell, tie_pin)

    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
