#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_idle.py    Idle window, annotation, groups and units of power
# ---------------------------------------------------------------------------
"""Idle window and activity check, then the idle power summary."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

from ir_tiles import InputError, assign_units, read_def

SUBFRAME_MS = 0.617
BUSY_CYCLES = 12288
CLOCK_TOLERANCE = 0.01
TOTAL_TOLERANCE = 0.005
PHYSICAL_PREFIXES = ("FILLER_", "DECAP_", "ANTENNA_")

GROUPS = (("Clock", "clock network"), ("Sequential", "registers"), ("Macro", "SRAMs"),
          ("Combinational", "logic"), ("Pad", "pads"))


class PowerError(Exception):
    pass


def fail(message):
    raise PowerError(message)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: cannot read {text!r} as a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def write(path, text):
    part = path.with_name(path.name + ".part")
    part.write_text(text)
    part.replace(path)


# ---------------------------------------------------------------------------
# Window from the simulation log
# ---------------------------------------------------------------------------

def read_window(path):
    start = end = None
    passed = False
    with open_text(path) as handle:
        for line in handle:
            found = re.match(r"IDLE WINDOW (START|END) (\S+) ns$", line.strip())
            if found and found.group(1) == "START":
                start = number(found.group(2), f"{path}: window start")
            elif found:
                end = number(found.group(2), f"{path}: window end")
            passed |= line.startswith("IDLE PASS")
    if start is None or end is None:
        fail(f"{path}: the bench announced no complete idle window")
    if not passed:
        fail(f"{path}: the bench did not pass")
    if end <= start:
        fail(f"{path}: the window ends at {end} ns, before its start at {start} ns")
    return start, end


def read_periods(path):
    periods = {}
    with open_text(path) as handle:
        for line in handle:
            found = re.match(r"set (core|apb)_period\s+(\S+)", line)
            if found:
                periods["clk_" + found.group(1)] = number(found.group(2), f"{path}: {found.group(1)} period")
    if set(periods) != {"clk_core", "clk_apb"}:
        fail(f"{path}: no core and APB periods")
    return periods


# ---------------------------------------------------------------------------
# Activity file
# ---------------------------------------------------------------------------

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_vcd(path, scope):
    """Value changes of every cell pin below scope, initial values left out."""
    scope_path = scope.split("/")
    names = defaultdict(list)
    ports = defaultdict(list)
    widths = {}
    stack = []
    unit_ns = None
    header = True
    first_time = last_time = None
    values = {}
    changes = defaultdict(int)
    line_number = 0

    def change(code, value):
        previous = values.get(code)
        values[code] = value
        if previous is None or first_time is None:
            return
        width = widths.get(code, 1)
        if width == 1:
            if value != previous:
                changes[(code, 0)] += 1
        else:
            value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            previous = previous.rjust(width, previous[0] if previous[0] in "xz" else "0")
            for index, (old, new) in enumerate(zip(previous, value)):
                if old != new:
                    changes[(code, width - 1 - index)] += 1

    with open_text(path) as handle:
        text = ""
        for line in handle:
            line_number += 1
            where = f"{path}:{line_number}"
            if header:
                text += " " + line.strip()
                if not text.rstrip().endswith("$end"):
                    continue
                words = text.split()
                text = ""
                if words[0] == "$timescale":
                    found = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", " ".join(words[1:-1]))
                    if not found:
                        fail(f"{where}: unreadable time scale")
                    unit_ns = int(found.group(1)) * TIME_UNITS[found.group(2)]
                elif words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    widths[code] = width
                    if stack == scope_path and width == 1:
                        ports[(code, 0)].append(name)
                    elif stack[:len(scope_path)] == scope_path and len(stack) == len(scope_path) + 1:
                        pin = plain(stack[-1]) + "/" + name
                        bits = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                        if width == 1:
                            names[(code, 0)].append(pin)
                        elif bits:
                            high, low = int(bits.group(1)), int(bits.group(2))
                            for index in range(width):
                                names[(code, index)].append(f"{pin}[{low + index if high >= low else low - index}]")
                        else:
                            fail(f"{where}: bus {name} without a range")
                elif words[0] == "$enddefinitions":
                    header = False
                elif words[0] not in ("$date", "$version", "$comment"):
                    fail(f"{where}: unparsed header line {words[0]}")
                continue

            line = line.strip()
            if not line:
                continue
            if line[0] == "#":
                time = int(number(line[1:], where))
                if first_time is None:
                    first_time = time
                elif time < last_time:
                    fail(f"{where}: time runs back")
                last_time = time
            elif line[0] in "01xzXZ" and len(line) > 1:
                change(line[1:], line[0].lower())
            elif line[0] in "bB":
                words = line.split()
                if len(words) != 2:
                    fail(f"{where}: unparsed line {line!r}")
                change(words[1], words[0][1:].lower())
            elif line[0] in "rR":
                continue
            elif line in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                continue
            else:
                fail(f"{where}: unparsed line {line!r}")

    if header:
        fail(f"{path}: the header never ends")
    if unit_ns is None:
        fail(f"{path}: no time scale")
    if first_time is None:
        fail(f"{path}: no time in the activity file")
    if not names:
        fail(f"{path}: no cell pin below {scope}")
    toggles = {pin: changes.get(key, 0) for key, pins in names.items() for pin in pins}
    port_toggles = {port: changes.get(key, 0) for key, items in ports.items() for port in items}
    return {"first_ns": first_time * unit_ns, "last_ns": last_time * unit_ns,
            "changes": sum(changes.values()), "toggles": toggles, "ports": port_toggles}


def check_activity(args):
    start, end = read_window(args.log)
    periods = read_periods(args.sdc)
    activity = read_vcd(args.vcd, args.scope)
    span = activity["last_ns"] - activity["first_ns"]
    tolerance = min(periods.values())
    if abs(activity["first_ns"] - start) > tolerance or abs(activity["last_ns"] - end) > tolerance:
        fail(f"{args.vcd} covers {activity['first_ns']:.3f} to {activity['last_ns']:.3f} ns, "
             f"the window {start:.3f} to {end:.3f} ns")
    if span <= 0.0:
        fail(f"{args.vcd}: the window holds no time")
    if activity["changes"] == 0:
        fail(f"{args.vcd}: no value changes in the window")

    # both clocks at their SDC periods through the whole window
    for clock, period in periods.items():
        expected = 2.0 * span / period
        seen = activity["ports"].get(clock)
        if seen is None:
            fail(f"{args.vcd}: no port {clock}")
        if abs(seen - expected) > CLOCK_TOLERANCE * expected:
            fail(f"{clock} made {seen} transitions in the window, {expected:.0f} expected")

    activity.update({"start_ns": start, "end_ns": end, "span_ns": span, "periods": periods})
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    write(out, json.dumps(activity))
    print(f"power_idle.py: window {start:.3f} to {end:.3f} ns, {activity['changes']} value changes "
          f"on {len(activity['toggles'])} cell signals in {args.vcd}")


# ---------------------------------------------------------------------------
# Engine output
# ---------------------------------------------------------------------------

def check_log(path):
    annotated = None
    with open_text(path) as handle:
        for line in handle:
            found = re.match(r"Annotated (\d+) pin activities", line)
            if found:
                annotated = int(found.group(1))
            if re.search(r"\bERROR\b|STA-145[0-3]", line):
                fail(f"{path}: {line.strip()}")
    if not annotated:
        fail(f"{path}: the activity file annotated no pin")


def read_origins(path):
    pins = None
    listed = []
    with open_text(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] == "pins":
                pins = int(words[1])
            elif len(words) == 3:
                listed.append((words[0], words[1], plain(words[2])))
            else:
                fail(f"{path}:{number_of_line}: unparsed line {line.strip()!r}")
    if not pins:
        fail(f"{path}: no pin count")
    return pins, listed


def read_groups(path):
    groups = {}
    with open_text(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            words = line.split()
            if not words or set(line.strip()) == {"-"} or words[0] in ("Group", "Power"):
                continue
            if len(words) == 6 and words[5].endswith("%"):
                groups[words[0]] = [number(word, where) * 1e3 for word in words[1:5]]
            elif len(words) == 3 and all(word.endswith("%") for word in words):
                continue
            else:
                fail(f"{where}: unparsed line {line.strip()!r}")
    missing = [name for name, _ in GROUPS + (("Total", ""),) if name not in groups]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_instances(path):
    powers = {}
    with open_text(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            words = line.split()
            if not words or set(line.strip()) == {"-"} or words[0] in ("Internal", "Power"):
                continue
            if len(words) != 5:
                fail(f"{where}: unparsed line {line.strip()!r}")
            powers[plain(words[4])] = [number(word, where) * 1e3 for word in words[:4]]
    if not powers:
        fail(f"{path}: no instance")
    return powers


def read_busy(figures, report, name):
    if report:
        with open_text(report) as handle:
            try:
                value = json.load(handle)["figures"]["power_mw"]
            except (ValueError, KeyError, TypeError):
                fail(f"{report}: no figures.power_mw")
        return number(str(value), report), report
    with open_text(figures) as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name and row.get("figure") == "power_mw":
                return number(row["value"], figures), figures
    fail(f"{figures}: no power_mw row of {name}")


# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

def judge_annotation(pins, listed, activity):
    """Pins whose activity the engine took from the file, and why the others were not."""
    span = activity["span_ns"]
    rates = [2.0 * span / period for period in activity["periods"].values()]
    toggles = activity["toggles"]
    clock_matched = 0
    clock_differs = []
    unknown_toggling = 0
    other = defaultdict(int)
    for origin, _, pin in listed:
        seen = toggles.get(pin)
        if origin == "clock":
            if seen is not None and any(abs(seen - rate) <= CLOCK_TOLERANCE * rate for rate in rates):
                clock_matched += 1
            else:
                clock_differs.append(pin)
        else:
            other[origin] += 1
            if origin == "unknown" and seen:
                unknown_toggling += 1
    from_file = pins - len(listed)
    return {"pins": pins, "from_file": from_file, "clock_matched": clock_matched,
            "clock_differs": clock_differs, "other": dict(other), "unknown_toggling": unknown_toggling,
            "annotated": from_file + clock_matched}


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

def unit_powers(def_path, powers, clock_cells):
    try:
        layout = read_def(def_path, set())
    except InputError as error:
        fail(str(error))
    units = assign_units(layout)
    unreported = len(set(layout["components"]) - set(powers))
    if unreported:
        fail(f"{unreported} instances of {def_path} are missing from the power report")
    sums = defaultdict(lambda: [0, 0.0])
    for name, power in powers.items():
        if name.startswith(PHYSICAL_PREFIXES):
            unit = "fill, decap and antenna cells"
        elif name in clock_cells:
            unit = "clock tree"
        elif name in units:
            unit = units[name]
        else:
            fail(f"{name} is in the power report but not in {def_path}")
        sums[unit][0] += 1
        sums[unit][1] += power[3]
    return sorted(sums.items(), key=lambda item: -item[1][1])


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

def summary(args):
    folder = Path(args.dir)
    activity_path = folder / "activity.json"
    with open_text(activity_path) as handle:
        try:
            activity = json.load(handle)
        except ValueError:
            fail(f"{activity_path}: unreadable")
    check_log(folder / "power.log")
    pins, listed = read_origins(folder / "origins.txt")
    groups = read_groups(folder / "power.rpt")
    powers = read_instances(folder / "instances.rpt")
    busy, busy_source = read_busy(args.figures, args.report, args.name)

    total = groups["Total"][3]
    listed_total = sum(power[3] for power in powers.values())
    if total <= 0.0 or abs(listed_total - total) > TOTAL_TOLERANCE * total:
        fail(f"instances add up to {listed_total:.4f} mW, the design total is {total:.4f} mW")

    annotation = judge_annotation(pins, listed, activity)
    share = annotation["annotated"] / pins
    clock_cells = {pin.rsplit("/", 1)[0] for origin, direction, pin in listed
                   if origin == "clock" and direction == "output"}
    units = unit_powers(args.def_path, powers, clock_cells)

    span = activity["span_ns"]
    periods = activity["periods"]

    # A subframe is counted at the nominal core clock, the period's frequency
    # in whole MHz, so 8.70 ns counts as 115 MHz (70,955 cycles)
    core_mhz = round(1000.0 / periods["clk_core"])
    subframe_cycles = round(SUBFRAME_MS * 1000.0 * core_mhz)
    idle_cycles = subframe_cycles - BUSY_CYCLES
    average = (busy * BUSY_CYCLES + total * idle_cycles) / subframe_cycles

    lines = [
        "AMBD idle power, typical corner (1.20 V, 25 C), extracted parasitics",
        "",
        f"layout           {args.def_path}",
        f"activity         {args.vcd}",
        f"window           {activity['start_ns']:.3f} to {activity['end_ns']:.3f} ns ({span:.3f} ns, "
        f"{span / periods['clk_core']:.0f} clk_core and {span / periods['clk_apb']:.0f} clk_apb cycles)",
        f"value changes    {activity['changes']}",
        f"annotated pins   {annotation['annotated']} of {pins} ({100.0 * share:.2f}%, limit "
        f"{100.0 * args.min_share:.0f}%)",
        f"  from the file  {annotation['from_file']}",
        f"  clock pins     {annotation['clock_matched']}, taken at their SDC clock, which equals the file's rate",
    ]
    for origin, count in sorted(annotation["other"].items()):
        lines.append(f"  not annotated  {count}, {origin} activity")
    lines.append(f"  not annotated but toggling in the file  {annotation['unknown_toggling']}")
    if annotation["clock_differs"]:
        lines.append(f"  clock pins off their clock's rate in the file  {len(annotation['clock_differs'])}")

    lines += ["", "Groups (mW)", "",
              f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}{'share':>8}"]
    for key, label in GROUPS + (("Total", "total"),):
        internal, switching, leakage, group_total = groups[key]
        lines.append(f"{label:<16}{internal:>10.4f}{switching:>11.4f}{leakage:>10.4f}{group_total:>10.4f}"
                     f"{100.0 * group_total / total:>7.1f}%")
    lines.append(f"{'leakage':<16}{groups['Total'][2]:>41.4f}")

    lines += ["", "Units (mW)", "", f"{'unit':<32}{'cells':>8}{'total':>10}{'share':>8}"]
    for unit, (cells, unit_total) in units:
        lines.append(f"{unit:<32}{cells:>8}{unit_total:>10.4f}{100.0 * unit_total / total:>7.1f}%")

    lines += ["", "Subframe average, ESTIMATE: the power-virus figure stands for busy power and overstates it", "",
              f"busy (power virus)   {busy:10.4f} mW  from {busy_source}",
              f"idle (this window)   {total:10.4f} mW",
              f"busy cycles          {BUSY_CYCLES:10d}",
              f"subframe cycles      {subframe_cycles:10d}  ({SUBFRAME_MS} ms at {core_mhz} MHz)",
              f"average              {average:10.4f} mW  ESTIMATE",
              f"idle energy          {total * SUBFRAME_MS:10.3f} uJ for a subframe spent idle",
              f"subframe energy      {average * SUBFRAME_MS:10.3f} uJ  ESTIMATE"]

    verdict = "PASS"
    if share < args.min_share:
        verdict = "FAIL"
        lines += ["", f"FAIL: {100.0 * share:.2f}% of the pins annotated, below {100.0 * args.min_share:.0f}%"]
    if annotation["clock_differs"]:
        verdict = "FAIL"
        lines += ["", f"FAIL: {len(annotation['clock_differs'])} clock pins toggle in the file at a rate other "
                  "than their clock's, first " + annotation["clock_differs"][0]]
    if args.max_mw is not None and total > args.max_mw:
        verdict = "FAIL"
        lines += ["", f"FAIL: {total:.3f} mW idle, above the target of {args.max_mw:.3f} mW"]
    lines += ["", f"POWER IDLE {verdict}: {total:.3f} mW"]

    text = "\n".join(lines) + "\n"
    write(Path(args.out), text)
    print(text, end="")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Idle window and activity check, then the idle power summary")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("activity", help="check the window and count value changes of every cell pin")
    step.add_argument("--log", required=True, help="simulation log with the window's start and end")
    step.add_argument("--vcd", required=True)
    step.add_argument("--scope", required=True, help="the netlist's scope in the file, such as tb/dut")
    step.add_argument("--sdc", required=True, help="functional SDC with core_period and apb_period")
    step.add_argument("--out", required=True, help="activity.json")

    step = steps.add_parser("summary", help="groups, units and the subframe estimate")
    step.add_argument("--dir", required=True, help="folder with activity.json and the engine's reports")
    step.add_argument("--def", dest="def_path", required=True)
    step.add_argument("--vcd", required=True)
    step.add_argument("--figures", default="runs/signoff.csv", help="figure file holding power_mw")
    step.add_argument("--name", default="ambd", help="configuration whose power_mw row is read")
    step.add_argument("--report", help="sign-off report.json to take power_mw from instead")
    step.add_argument("--min-share", type=float, default=0.95)
    step.add_argument("--max-mw", type=float, help="idle power target in mW")
    step.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.step == "activity":
            check_activity(args)
            return 0
        return 0 if summary(args) else 1
    except PowerError as error:
        print(f"power_idle.py: FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
