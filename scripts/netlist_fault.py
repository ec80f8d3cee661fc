#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# netlist_fault.py    Faulty netlist copies for the check demonstrations
# ---------------------------------------------------------------------------
"""Write a copy of a gate netlist with one scan or reset connection broken."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = ("X", "Y", "Q", "GCLK")


def plain(name):
    return name.strip().lstrip("\\")


def read_instances(text):
    """Instances by name, each with its master, pins and text span."""
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        instances[plain(match.group(2))] = {
            "master": match.group(1), "pins": pins, "span": match.span(3)}
    return instances


def set_pin(text, instance, pin, net, edits):
    start, end = instance["span"]
    body = text[start:end]
    new_body, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"pin {pin} not found once in {instance['master']}")
    edits.append((start, end, new_body))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

def swap_scan(text, instances, args):
    chain = [line.split(maxsplit=1)[1] for line in Path(args.order).read_text().splitlines()
             if line.split(maxsplit=1)[0] == str(args.chain)]
    first, second = chain[args.first], chain[args.second]
    edits = []
    set_pin(text, instances[first], "SCD", escaped(instances[second]["pins"]["SCD"]), edits)
    set_pin(text, instances[second], "SCD", escaped(instances[first]["pins"]["SCD"]), edits)
    print(f"chain {args.chain}: scan inputs of {first} and {second} swapped")
    return edits


def tie_reset(text, instances, args):
    drivers = {}
    for name, instance in instances.items():
        for pin in OUTPUT_PINS:
            if pin in instance["pins"]:
                drivers[instance["pins"][pin]] = name

    # back from the port through buffers to its flop
    net = args.port
    for _ in range(16):
        name = drivers[net]
        instance = instances[name]
        if "RESET_B" in instance["pins"]:
            edits = []
            set_pin(text, instance, "RESET_B", "1'b1", edits)
            print(f"{args.port}: reset of {name} tied high")
            if args.shut_gate:
                shut_gate(text, instances, drivers, instance, edits)
            return edits
        net = instance["pins"]["A"]
    sys.exit(f"no flop found behind {args.port}")


# A clock gate that is open in reset would load the flop with a known value,
# so the gate ahead of it is held shut as well
def shut_gate(text, instances, drivers, flop, edits):
    net = flop["pins"]["CLK"]
    for _ in range(16):
        name = drivers[net]
        instance = instances[name]
        if instance["master"].startswith("sg13g2_slgcp"):
            set_pin(text, instance, "GATE", "1'b0", edits)
            print(f"clock gate {name} ahead of it held shut")
            return
        net = instance["pins"]["A"]
    sys.exit("no clock gate found ahead of the flop")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    faults = parser.add_subparsers(dest="fault", required=True)

    swap = faults.add_parser("swap-scan", help="swap the scan inputs of two flops of a chain")
    swap.add_argument("--order", required=True, help="chain order written by scan_chains.py")
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--first", type=int, required=True)
    swap.add_argument("--second", type=int, required=True)

    tie = faults.add_parser("tie-reset", help="tie off the reset of the flop behind a port")
    tie.add_argument("--port", required=True)
    tie.add_argument("--shut-gate", action="store_true", help="also hold the clock gate ahead of the flop shut")

    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    instances = read_instances(text)
    edits = swap_scan(text, instances, args) if args.fault == "swap-scan" else \
        tie_reset(text, instances, args)

    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
