#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py    Placed layout against the floorplan and scan plan
# ---------------------------------------------------------------------------
"""Hold a placed AMBD DEF and the flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan as plan_module  # noqa: E402

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
CHANNEL_DEPTH = 60.0          # clear room in front of a macro's pin edge
EDGE_REACH = 2.0              # a port's centre from its die edge

CHAIN_CLOCKS = {**{i: "clk_core" for i in range(7)}, 7: "clk_apb"}
SETTINGS = {
    "MAX_ROUTING_LAYER": lambda v: v == "Metal5",
    "MIN_ROUTING_LAYER": lambda v: v in ("Metal1", "Metal2"),
    "CORNERS": lambda v: v.split() == ["slow", "fast"],
    "NUM_CORES": lambda v: v.isdigit(),
    "CTS_CLUSTER_SIZE": lambda v: v.isdigit() and int(v) <= 8,
    "HOLD_SLACK_MARGIN": lambda v: float(v) >= 0.1,
    "SKIP_CTS_REPAIR_TIMING": lambda v: v == "1",
    "FILL_CELLS": lambda v: v != "" and "decap" not in v,
}
ROUTING_LAYERS = {f"Metal{i}" for i in range(1, 6)}
TAPS = {"N": 3, "S": 2}
DEF_ORIENT = {"N": "R0", "FS": "MX", "W": "R90", "E": "R270", "S": "R180", "FN": "MY"}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def clean(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Macro sizes, pin directions and signal pin rectangles."""
    macros = {}
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "dirs": {}, "rects": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None:
                pin, use = words[1], "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                macro["dirs"][pin] = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                macro["rects"].append(tuple(float(w) for w in words[1:5]))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return macros


def statements(text):
    words, current = [], []
    for word in text.split():
        if word == ";":
            if current:
                words.append(current)
            current = []
        else:
            current.append(word)
    return words


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return statements(match.group(1)) if match else []


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
        rows.append((x, y, x + nx * sx, y + max(ny - 1, 0) * sy))

    components = {}
    for words in section(text, "COMPONENTS"):
        name, master = clean(words[1]), words[2]
        item = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                item.update(status=word, x=int(words[i + 2]), y=int(words[i + 3]), orient=words[i + 5])
        components[name] = item

    pins = {}
    for words in section(text, "PINS"):
        item = {"net": None, "layer": None, "x": None, "y": None, "use": "SIGNAL", "direction": None,
                "ports": []}
        layer = None
        for i, word in enumerate(words):
            if word == "LAYER":
                layer = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM"):
                item["ports"].append((layer, int(words[i + 2]), int(words[i + 3])))
            if word == "NET":
                item["net"] = clean(words[i + 1])
            elif word == "DIRECTION":
                item["direction"] = words[i + 1]
            elif word == "USE":
                item["use"] = words[i + 1]
            elif word == "LAYER" and item["layer"] is None:
                item["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "FIRM") and item["x"] is None:
                item["x"], item["y"] = int(words[i + 2]), int(words[i + 3])
        pins[clean(words[1])] = item

    nets = {}
    for words in section(text, "NETS"):
        members = []
        i = 2
        while i < len(words) and words[i] == "(":
            members.append((clean(words[i + 1]), clean(words[i + 2])))
            i += 4
        layers = {w for w in words if w in ROUTING_LAYERS or w.startswith("TopMetal")}
        nets[clean(words[1])] = {"members": members, "layers": layers}

    blockages = []
    for words in section(text, "BLOCKAGES"):
        if words[1] != "PLACEMENT":
            continue
        owner = clean(words[words.index("COMPONENT") + 1]) if "COMPONENT" in words else None
        at = words.index("RECT")
        box = [int(words[at + 2]), int(words[at + 3]), int(words[at + 6]), int(words[at + 7])]
        blockages.append({"soft": "SOFT" in words, "owner": owner, "box": box})

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "blockages": blockages}


def read_settings(path):
    """Settings of a flow makefile and of the files that it includes from the
    same folder, in the order that make reads them."""
    settings = {}
    joined = Path(path).read_text().replace("\\\n", " ")
    for line in joined.splitlines():
        included = re.match(r"\s*include\s+\S*/([^/\s]+\.mk)\s*$", line)
        if included and (Path(path).parent / included.group(1)).is_file():
            settings.update(read_settings(Path(path).parent / included.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print(f"pass  {what}")
        else:
            self.failed += 1
            print(f"FAIL  {what}{': ' + detail if detail else ''}")


def transform(rect, orient, width, height):
    """A LEF rectangle of the macro in placed coordinates, origin at the placed corner."""
    x1, y1, x2, y2 = rect
    if orient == "R0":
        return (x1, y1, x2, y2)
    if orient == "MX":
        return (x1, height - y2, x2, height - y1)
    if orient == "MY":
        return (width - x2, y1, width - x1, y2)
    if orient == "R180":
        return (width - x2, height - y2, width - x1, height - y1)
    if orient == "R90":
        return (height - y2, x1, height - y1, x2)
    if orient == "R270":
        return (y1, width - x2, y2, width - x1)
    raise ValueError(orient)


def pin_edges(rects, width, height):
    """Edges of the placed outline that all signal pins touch."""
    edges = set()
    for side, test in (("S", lambda r: r[1] <= 1.0), ("N", lambda r: r[3] >= height - 1.0),
                       ("W", lambda r: r[0] <= 1.0), ("E", lambda r: r[2] >= width - 1.0)):
        if all(test(r) for r in rects):
            edges.add(side)
    return edges


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, layout, data, cell_area, macro_area):
    units = layout["units"]
    xs1, ys1, xs2, ys2 = zip(*layout["rows"])
    core = [min(xs1) / units, min(ys1) / units, max(xs2) / units, (max(ys2)) / units + plan_module.ROW_HEIGHT]
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = (cell_area + macro_area) / (width * height)
    report.check(abs(utilization - plan_module.UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.2f}% (target {100 * plan_module.UTILIZATION:.0f} +- 1)")
    aspect = width / height
    report.check(abs(aspect - plan_module.ASPECT) <= ASPECT_TOLERANCE,
                 f"core aspect {aspect:.3f} (target {plan_module.ASPECT})")
    report.check(all(abs(a - b) < 0.01 for a, b in zip(core, data["core"])),
                 f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f} as planned",
                 f"plan has {data['core']}")
    die = [v / units for v in layout["die"]]
    report.check(all(abs(a - b) < 0.01 for a, b in zip(die, data["die"])),
                 f"die {die[2]:.2f} x {die[3]:.2f} as planned", f"plan has {data['die']}")
    return core


def check_macros(report, layout, data, lef, core):
    units = layout["units"]
    grid = round(plan_module.GRID * units)
    site = round(plan_module.SITE_WIDTH * units)
    row = round(plan_module.ROW_HEIGHT * units)
    boxes = {}
    placed = {}
    for role, item in data["macros"].items():
        pattern = re.compile(item["pattern"])
        found = [n for n, c in layout["components"].items()
                 if c["master"] == item["master"] and pattern.fullmatch(n)]
        if len(found) != 1:
            report.check(False, f"{role} found once by {item['master']} and {item['pattern']}", f"{len(found)} found")
            continue
        name = found[0]
        comp = layout["components"][name]
        placed[role] = name
        x, y = comp["x"], comp["y"]
        orient = DEF_ORIENT.get(comp["orient"], comp["orient"])
        want = (round(item["x"] * units), round(item["y"] * units), item["orient"])
        report.check(comp["status"] == "FIXED" and (x, y, orient) == want,
                     f"{role} {name} fixed at {x / units:.2f} {y / units:.2f} {orient}",
                     f"planned {want[0] / units:.2f} {want[1] / units:.2f} {want[2]}, status {comp['status']}")
        report.check(x % grid == 0 and y % grid == 0
                     and (x - round(core[0] * units)) % site == 0 and (y - round(core[1] * units)) % row == 0,
                     f"{role} on the manufacturing grid, a site and a row")

        width, height = lef[item["master"]]["size"]
        if orient in ("R90", "R270"):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        boxes[role] = box

        rects = [transform(r, orient, *lef[item["master"]]["size"]) for r in lef[item["master"]]["rects"]]
        edges = pin_edges(rects, width, height)
        report.check(edges == {item["pin_side"]}, f"{role} pins on its {item['pin_side']} edge",
                     f"pins touch {sorted(edges)}")

        # halo: a hard blockage owned by the macro, 20 um on the pin edge, 10 elsewhere
        owned = [b["box"] for b in layout["blockages"] if not b["soft"] and b["owner"] == name]
        if not owned:
            report.check(False, f"{role} halo", "no hard placement blockage owned by the macro")
            continue
        halo_box = [min(b[0] for b in owned) / units, min(b[1] for b in owned) / units,
                    max(b[2] for b in owned) / units, max(b[3] for b in owned) / units]
        halo = {"W": box[0] - halo_box[0], "S": box[1] - halo_box[1],
                "E": halo_box[2] - box[2], "N": halo_box[3] - box[3]}
        at_core = {"W": box[0] - core[0] < plan_module.SITE_WIDTH, "S": box[1] - core[1] < plan_module.ROW_HEIGHT,
                   "E": core[2] - box[2] < plan_module.SITE_WIDTH, "N": core[3] - box[3] < plan_module.ROW_HEIGHT}
        short = [side for side in "WSEN" if not at_core[side]
                 and halo[side] < (plan_module.PIN_HALO if side == item["pin_side"] else plan_module.EDGE_HALO) - 0.005]
        report.check(not short, f"{role} halo " + " ".join(f"{s}{halo[s]:g}" for s in "WSEN"),
                     f"short on {short}")

    # each pin edge faces a logic channel
    for role, box in boxes.items():
        side = data["macros"][role]["pin_side"]
        x1, y1, x2, y2 = box
        front = {"S": (x1, y1 - CHANNEL_DEPTH, x2, y1), "N": (x1, y2, x2, y2 + CHANNEL_DEPTH),
                 "W": (x1 - CHANNEL_DEPTH, y1, x1, y2), "E": (x2, y1, x2 + CHANNEL_DEPTH, y2)}[side]
        inside = front[0] >= core[0] - 0.01 and front[1] >= core[1] - 0.01 \
            and front[2] <= core[2] + 0.01 and front[3] <= core[3] + 0.01
        blocked = [other for other, b in boxes.items() if other != role and overlap(front, b)]
        report.check(inside and not blocked, f"{role} pin edge faces {CHANNEL_DEPTH:g} um of open core",
                     f"outside the core" if not inside else f"blocked by {blocked}")

    stray = [n for n, c in layout["components"].items()
             if c["master"] in plan_module.MACRO_SIZES and n not in placed.values()]
    report.check(not stray, "every SRAM has a planned place", f"unplanned {stray}")


def check_ports(report, layout, data):
    units = layout["units"]
    die = [v / units for v in layout["die"]]
    signal = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    seen = set()
    for side, item in data["pins"].items():
        names = []
        for group in item["ports"]:
            bits = sorted(((int(m.group(1)), n) for n in signal
                           for m in [re.fullmatch(re.escape(group) + r"\[(\d+)\]", n)] if m))
            names += [group] if group in signal else [n for _, n in bits]
        seen.update(names)
        along = []
        wrong = []
        for name in names:
            x, y = signal[name]["x"] / units, signal[name]["y"] / units
            distance = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}[side]
            position = y if side in "WE" else x
            low, high = item["range"]
            if distance > EDGE_REACH or not low - 1.0 <= position <= high + 1.0:
                wrong.append(name)
            along.append(position)
        report.check(not wrong, f"{len(names)} ports on the {side} edge within {item['range'][0]:g} to "
                     f"{item['range'][1]:g}", f"off edge or range: {wrong[:6]}")
        report.check(all(a < b for a, b in zip(along, along[1:])),
                     f"ports on the {side} edge in bus order")
    missing = sorted(set(signal) - seen)
    report.check(not missing, "every port has an edge", f"no edge for {missing[:6]}")
    layers = {p["layer"] for p in signal.values()}
    report.check(layers <= ROUTING_LAYERS, f"port layers {sorted(layers)} within Metal1 to Metal5")


def check_taps(report, layout):
    units = layout["units"]
    die = layout["die"]
    for net in ("VDD", "VSS"):
        ports = layout["pins"].get(net, {}).get("ports", [])
        north = [p for p in ports if abs(p[2] - die[3]) <= 20 * units]
        south = [p for p in ports if abs(p[2] - die[1]) <= 20 * units]
        layers = {p[0] for p in ports}
        report.check(len(north) == TAPS["N"] and len(south) == TAPS["S"] and len(ports) == sum(TAPS.values())
                     and layers == {"TopMetal2"},
                     f"{net} enters at {len(north)} taps on the north edge and {len(south)} on the south",
                     f"{len(ports)} pins on {sorted(map(str, layers))}")


def check_routing(report, layout, settings):
    for name, test in SETTINGS.items():
        value = settings.get(name)
        try:
            ok = value is not None and test(value)
        except ValueError:
            ok = False
        report.check(ok, f"flow setting {name} = {value}")
    high = sorted({layer for net in layout["nets"].values() for layer in net["layers"]} - ROUTING_LAYERS)
    report.check(not high, "signal wires within Metal1 to Metal5", f"wires on {high}")


def check_scan(report, layout, lef):
    comps = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net_name, net in nets.items():
        for inst, pin in net["members"]:
            pin_net[(inst, pin)] = net_name

    def direction(inst, pin):
        master = lef.get(comps[inst]["master"]) if inst in comps else None
        return master["dirs"].get(pin, "INPUT") if master else "INPUT"

    def passes(inst):
        """Input and output pin of a buffer or inverter, else None."""
        master = comps[inst]["master"]
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return "A", ("Y" if "inv" in master else "X")
        return None

    def driver(net_name):
        for inst, pin in nets[net_name]["members"]:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock_of(inst):
        net_name = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net_name is None:
                return None
            source = driver(net_name)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            inst = source[0]
            step = "CLK" if (inst, "CLK") in pin_net else "A"
            net_name = pin_net.get((inst, step))
        return None

    def scan_loads(net_name, seen=None):
        """SCD pins and ports that a net reaches through buffers."""
        seen = seen or set()
        found, ports = [], []
        if net_name in seen:
            return found, ports
        seen.add(net_name)
        for inst, pin in nets[net_name]["members"]:
            if inst == "PIN":
                ports.append(pin)
            elif pin == "SCD":
                found.append(inst)
            elif passes(inst) and pin == passes(inst)[0]:
                out = pin_net.get((inst, passes(inst)[1]))
                if out:
                    more, more_ports = scan_loads(out, seen)
                    found += more
                    ports += more_ports
        return found, ports

    # Spare flops stay off the chains and off scan_en until an ECO takes one
    flops = {n for n, c in comps.items()
             if c["master"].startswith("sg13g2_sdf") and not re.match(r"spare_\d+_\d+_", n)}
    sync_first = {}
    for name in flops:
        match = re.fullmatch(r"(.*)[./]first(_reg)?([$\[].*)?", name)
        q = pin_net.get((name, "Q"))
        if not match or q is None:
            continue
        for inst, pin in nets[q]["members"]:
            rest = inst[len(match.group(1)):]
            if pin == "D" and inst.startswith(match.group(1)) and re.match(r"[./](q|second)", rest):
                sync_first[name] = inst

    chained = set()
    for number, clock in CHAIN_CLOCKS.items():
        port_in, port_out = f"scan_in[{number}]", f"scan_out[{number}]"
        if port_in not in layout["pins"] or port_out not in layout["pins"]:
            report.check(False, f"chain {number} ports", "port missing")
            continue
        chain, problem = [], ""
        net_name = layout["pins"][port_in]["net"]
        while True:
            found, ports = scan_loads(net_name)
            if port_out in ports and not found:
                break
            if len(found) != 1:
                problem = f"after {len(chain)} flops the chain reaches {len(found)} scan inputs and {ports}"
                break
            if found[0] in chain:
                problem = f"loop at {found[0]}"
                break
            chain.append(found[0])
            net_name = pin_net.get((found[0], "Q"))
            if net_name is None:
                problem = f"{found[0]} has no Q net"
                break
        chained.update(chain)
        clocks = {clock_of(inst) for inst in chain}
        report.check(not problem and chain, f"chain {number}: {port_in} to {port_out} through {len(chain)} flops",
                     problem or "empty")
        report.check(clocks == {clock}, f"chain {number} on {clock} alone", f"clocks {sorted(map(str, clocks))}")
        ends_first = bool(chain) and chain[-1] in sync_first
        split = [f for f in chain[:-1] if f in sync_first and chain[chain.index(f) + 1] != sync_first[f]]
        report.check(not ends_first and not split,
                     f"chain {number} passes each synchronizer first stage straight to its second",
                     f"ends on {chain[-1]}" if ends_first else f"split after {split[:3]}")

    outside = sorted(flops - chained)
    report.check(not outside, f"all {len(flops)} scan flops in the eight chains", f"{len(outside)} outside")
    report.check(len(sync_first) > 0, f"{len(sync_first)} synchronizer first stages found")

    # scan enable: every flop's SCE through buffers to the port
    reached = set()
    fanouts = []
    stack = [layout["pins"]["scan_en"]["net"]] if "scan_en" in layout["pins"] else []
    while stack:
        net_name = stack.pop()
        members = nets[net_name]["members"]
        fanouts.append(len(members) - 1)
        for inst, pin in members:
            if inst == "PIN":
                continue
            if pin == "SCE":
                reached.add(inst)
            elif passes(inst) and pin == passes(inst)[0]:
                out = pin_net.get((inst, passes(inst)[1]))
                if out:
                    stack.append(out)
    report.check(flops <= reached, f"scan_en reaches {len(reached & flops)} of {len(flops)} scan flops")
    report.check(len(fanouts) > 1 and max(fanouts) <= 64,
                 f"scan_en drives a buffer tree of {len(fanouts)} nets, largest fanout {max(fanouts, default=0)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    layout = read_def(args.def_file)
    settings = read_settings(args.config)
    # The outline is frozen, so the plan and its starting utilization come
    # from the frozen cell area, as the flow's floorplan takes them; the
    # netlist's own area is only reported.
    cell_area, macro_area, _ = plan_module.netlist_area(args.netlist, args.lef)
    data = plan_module.plan(plan_module.FROZEN_CELL_AREA, macro_area)

    report = Report()
    core = check_outline(report, layout, data, plan_module.FROZEN_CELL_AREA, macro_area)
    print(f"info  this netlist's cells fill {100 * (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])):.2f}% "
          f"of the frozen core")
    check_macros(report, layout, data, lef, core)
    check_ports(report, layout, data)
    check_taps(report, layout)
    check_routing(report, layout, settings)
    check_scan(report, layout, lef)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
