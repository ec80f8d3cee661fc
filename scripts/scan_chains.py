#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py    Scan chain order and length from a DEF
# ---------------------------------------------------------------------------
"""Trace every scan chain of a layout from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
SPARE = re.compile(r"^spare_\d+_\d+_")


# ---------------------------------------------------------------------------
# DEF reader
# ---------------------------------------------------------------------------

def read_def(path):
    """Masters by instance and terminals by net, without the routing."""
    masters = {}
    nets = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                elif words[0] in ("+", "NEW"):
                    net = None
                if net is not None:
                    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split(" + ")[0])
                    nets[net].extend((inst.replace("\\", ""), pin.replace("\\", ""))
                                     for inst, pin in terms)
    return masters, nets


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------

def successors(net, nets, net_of, masters, seen):
    """Scan inputs and scan_out ports fed by net, through buffers."""
    found = []
    pending = [(net, 0)]
    while pending:
        name, inversions = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for inst, pin in nets.get(name, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((pin, inversions))
                continue
            master = masters.get(inst, "")
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((inst, inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((net_of[(inst, "X")], inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((net_of[(inst, "Y")], inversions + 1))
    return found


def trace(masters, nets):
    net_of = {term: net for net, terms in nets.items() for term in terms}
    chains = []
    errors = []
    chained = set()
    for number in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{number}]"))
        port = f"scan_out[{number}]"
        flops = []
        inversions = 0
        net = start
        while net is not None:
            found = successors(net, nets, net_of, masters, set())
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{number}]"
                errors.append(f"chain {number}: {where} feeds {len(found)} scan inputs "
                              f"({', '.join(name for name, _ in found[:4])})")
                break
            name, steps = found[0]
            inversions += steps
            if name == port:
                break
            if name.startswith("scan_out") or name in chained:
                errors.append(f"chain {number}: runs into {name} after {len(flops)} flops")
                break
            flops.append(name)
            chained.add(name)
            net = net_of.get((name, "Q"))
        chains.append({"flops": flops, "inverted": inversions % 2 == 1})

    # Spare flops stay off the chains until an ECO takes one
    loose = sorted(inst for inst, master in masters.items()
                   if SCAN_FLOP.match(master) and inst not in chained and not SPARE.match(inst))
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain, first {loose[0]}")
    return chains, errors


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plusargs", help="chain lengths for the shift testbench")
    parser.add_argument("--order", help="flop names of each chain, one a line")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    chains, errors = trace(masters, nets)

    print(f"{'chain':>5}  {'flops':>5}  {'inverted':>8}  first and last flop")
    for number, chain in enumerate(chains):
        flops = chain["flops"]
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{number:>5}  {len(flops):>5}  {'yes' if chain['inverted'] else 'no':>8}  {ends}")
    print(f"{'all':>5}  {sum(len(chain['flops']) for chain in chains):>5}")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        return 1

    if args.plusargs:
        lines = []
        for number, chain in enumerate(chains):
            lines.append(f"+chain_length_{number}={len(chain['flops'])}")
            lines.append(f"+chain_inverted_{number}={int(chain['inverted'])}")
        Path(args.plusargs).write_text("\n".join(lines) + "\n")
    if args.order:
        Path(args.order).write_text("".join(
            f"{number} {name}\n" for number, chain in enumerate(chains) for name in chain["flops"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
