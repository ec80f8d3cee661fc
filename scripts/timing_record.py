#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_record.py    Timing and clock-tree record from the timer sessions
# ---------------------------------------------------------------------------

import argparse
import csv
import io
import json
import math
import sys
from pathlib import Path

RESETS = ("rst_core_n", "rst_apb_n")
CLOCKS = ("clk_core", "clk_apb")

# Fields after the tag of each line that a session writes
FIELDS = {
    "session": 3, "liberty": 1, "clock": 4, "cell_kind": 2, "listed": 1, "worst": 2, "path": 18,
    "reset": 2, "reset_checks": 4, "reset_sink": 5, "reset_cell": 5,
    "tree_cell": 6, "sink": 9, "skew": 3, "gate_check": 4, "sram": 2, "end": 0,
}


class RecordError(Exception):
    pass


def fail(message):
    raise RecordError(message)


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f"{what}: cannot read {text!r} as a number")
    if not math.isfinite(value):
        fail(f"{what}: {text!r} is not a finite number")
    return value


# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

class TimedPath:
    def __init__(self, name, fields, where):
        (self.start, self.start_kind, self.end, self.launch_clock, self.capture_clock, self.role, self.group,
         slack, arrival, required, target_time, target_latency, margin, crpr, self.reference, early, late) = fields
        self.late = name.endswith("_max")
        self.slack = number(slack, where)
        self.arrival = number(arrival, where)
        self.required = number(required, where)
        self.target_time = number(target_time, where)
        self.target_latency = number(target_latency, where)
        self.margin = number(margin, where)
        self.crpr = number(crpr, where)
        self.check = self.role

        # The sign-off's timer counts an output delay's reference latency on
        # the data path's side (late in setup, early in hold) and without
        # CRPR, where this timer counts it as a capture clock
        self.basis = self.slack
        if self.reference != "-":
            if self.role == "output setup":
                self.basis = self.slack + number(late, where) - self.target_latency - self.crpr
            elif self.role == "output hold":
                self.basis = self.slack + self.target_latency - number(early, where) + self.crpr
            else:
                fail(f"{where}: {self.role} check with a reference pin")

    # Points from the report, times from the path end
    def measure(self, check, clocks, buffers, where):
        try:
            data = check["source_path"]
            clock_path = check.get("source_clock_path") or []
            arrivals = [point["arrival"] * 1e9 for point in data]
            clock_pin = clock_path[-1]["arrival"] * 1e9 if clock_path else None
        except (KeyError, TypeError, IndexError) as error:
            fail(f"{where}: the path to {self.end} has no points ({error})")
        if not arrivals:
            fail(f"{where}: the path to {self.end} has no points")
        if check.get("type") == "path_delay":
            self.check = "max delay" if self.late else "min delay"

        edge = 0.0
        if check.get("source_clock") in clocks:
            period, rise, fall = clocks[check["source_clock"]]
            edge = rise if check.get("source_clock_edge") == "rise" else fall
        if clock_pin is None:
            clock_pin = edge
        self.launch_latency = clock_pin - edge

        steps = {"logic": 0.0, "buffers": 0.0, "wire": 0.0}
        for before, after, time in zip(data, data[1:], [b - a for a, b in zip(arrivals, arrivals[1:])]):
            if after.get("instance") and after.get("instance") == before.get("instance"):
                steps["buffers" if after.get("cell") in buffers else "logic"] += time
            else:
                steps["wire"] += time
        start = {"macro": "SRAM access", "port": "input delay"}.get(self.start_kind, "clock-to-Q")
        self.start_delay = arrivals[0] - clock_pin
        self.stages = {"launch clock latency": self.launch_latency, start: self.start_delay, **steps}
        if abs(arrivals[-1] - self.arrival) > 5e-4 * max(1.0, abs(self.arrival)):
            fail(f"{where}: the points to {self.end} arrive at {arrivals[-1]:.4f} ns, the path end at {self.arrival:.4f} ns")

        if self.late:
            self.uncertainty = self.target_time + self.target_latency + self.crpr - self.margin - self.required
            self.stage = max(self.stages.items(), key=lambda item: item[1])
        else:
            self.uncertainty = self.required - self.target_time - self.target_latency - self.crpr - self.margin
            library = {"removal": "library removal time", "output hold": "output delay"}.get(self.role, "library hold time")
            self.consumers = {library: self.margin, "capture clock lateness": self.target_latency - self.launch_latency,
                              "uncertainty": self.uncertainty}
            self.stage = max(self.consumers.items(), key=lambda item: item[1])


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------

class Session:
    def __init__(self, folder, mode, corner):
        self.folder = folder
        self.mode = mode
        self.corner = corner
        self.libraries = []
        self.clocks = {}
        self.buffers = set()
        self.worst = {}
        self.paths = {}
        self.resets = {}
        self.reset_checks = {}
        self.reset_sinks = {}
        self.reset_cells = {}
        self.tree_cells = {}
        self.sinks = {}
        self.skews = {}
        self.gate_checks = {}
        self.srams = {}
        self.read()

    def read(self):
        table = self.folder / "session.tsv"
        if not table.is_file():
            fail(f"{table} is missing, so the session of {self.mode} at {self.corner} did not finish")
        ended = False
        for line_number, line in enumerate(table.read_text().splitlines(), 1):
            where = f"{table}:{line_number}"
            tag, *fields = line.split("\t")
            if tag not in FIELDS:
                fail(f"{where}: unknown line {tag!r}")
            if len(fields) != FIELDS[tag]:
                fail(f"{where}: {tag} has {len(fields)} fields, not {FIELDS[tag]}")
            if tag == "session":
                if fields[:2] != [self.mode, self.corner]:
                    fail(f"{where}: the session is {fields[0]} at {fields[1]}, not {self.mode} at {self.corner}")
                self.spef = fields[2]
            elif tag == "liberty":
                self.libraries.append(fields[0])
            elif tag == "clock":
                self.clocks[fields[0]] = tuple(number(field, where) for field in fields[1:])
            elif tag == "cell_kind":
                self.buffers.add(fields[0])
            elif tag == "listed":
                self.listed = int(number(fields[0], where))
            elif tag == "worst":
                self.worst[fields[0]] = number(fields[1], where)
            elif tag == "path":
                self.paths.setdefault(fields[0], []).append(TimedPath(fields[0], fields[1:], where))
            elif tag == "reset":
                self.resets[fields[0]] = fields[1]
            elif tag == "reset_checks":
                reset, side, role, count = fields
                self.reset_checks.setdefault((reset, side), {})[role] = int(number(count, where))
            elif tag == "reset_sink":
                reset, kind, pin, level, value = fields
                self.reset_sinks.setdefault(reset, []).append((kind, pin, int(number(level, where)), value))
            elif tag == "reset_cell":
                reset, kind, instance, cell, depth = fields
                self.reset_cells.setdefault(reset, []).append((kind, instance, cell, int(number(depth, where))))
            elif tag == "tree_cell":
                clock, kind, instance, cell, level, slew = fields
                self.tree_cells.setdefault(clock, []).append(
                    (kind, instance, cell, int(number(level, where)), number(slew, where)))
            elif tag == "sink":
                clock, kind, pin, level, early, late, sense, slew, gate = fields
                times = (None, None) if sense == "unclocked" else (number(early, where), number(late, where))
                self.sinks.setdefault(clock, []).append(
                    (kind, pin, int(number(level, where)), *times, sense, number(slew, where), gate))
            elif tag == "gate_check":
                gate, side, slack, role = fields
                self.gate_checks[(gate, side)] = (None if slack == "-" else number(slack, where), role)
            elif tag == "sram":
                self.srams[int(number(fields[0], where))] = fields[1]
            elif tag == "skew":
                self.skews[(fields[0], fields[1])] = number(fields[2], where)
            elif tag == "end":
                ended = True

        if not ended:
            fail(f"{table} stops before its end line")
        if not hasattr(self, "listed"):
            fail(f"{table} does not say how many paths a group lists")
        for side in ("max", "min"):
            if side not in self.worst:
                fail(f"{table} has no worst {side} slack")
            if not self.paths.get(f"worst_{side}"):
                fail(f"{table}: no {side} path in {self.mode} at {self.corner}")
        for clock in CLOCKS:
            if clock not in self.clocks or not self.sinks.get(clock):
                fail(f"{table}: clock {clock} has no sinks in {self.mode}")
            for side in ("setup", "hold"):
                if (clock, side) not in self.skews:
                    fail(f"{table}: no {side} skew of {clock}")
        for reset in RESETS:
            if reset not in self.resets or not self.reset_sinks.get(reset):
                fail(f"{table}: reset {reset} has no loads")
        if not self.srams:
            fail(f"{table}: no SRAM read path")
        for index in self.srams:
            for side in ("max", "min"):
                if not self.paths.get(f"sram_{index}_{side}"):
                    fail(f"{table}: SRAM {self.srams[index]} has no {side} read path")
        for clock, sinks in self.sinks.items():
            for sink in sinks:
                if sink[0] == "gate":
                    for side in ("max", "min"):
                        if (sink[1].rsplit("/", 1)[0], side) not in self.gate_checks:
                            fail(f"{table}: clock gate {sink[1]} has no {side} enable check")

        for name, paths in self.paths.items():
            self.join_points(name, paths)
        for side in ("max", "min"):
            listed = min(path.slack for path in self.paths[f"worst_{side}"])
            if abs(listed - self.worst[side]) > 1e-5:
                fail(f"{table}: the worst {side} slack is {self.worst[side]} ns, the worst listed path has {listed} ns")

    def join_points(self, name, paths):
        report = self.folder / f"{name}.json"
        try:
            checks = json.loads(report.read_text())["checks"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{report}: cannot read the paths ({error})")
        unused = list(checks)
        for path in paths:
            for at, check in enumerate(unused):
                if check.get("startpoint") == path.start and check.get("endpoint") == path.end:
                    break
            else:
                fail(f"{report} lacks the path from {path.start} to {path.end}")
            path.measure(unused.pop(at), self.clocks, self.buffers, report)

    # The basis is never below a path's own slack, so a path that a full
    # group leaves out cannot be worse than the last one it lists
    def signoff_basis(self, side):
        paths = self.paths[f"worst_{side}"]
        worst = min(paths, key=lambda path: path.basis)
        groups = {}
        for path in paths:
            groups.setdefault(path.group, []).append(path)
        for group, members in groups.items():
            if len(members) >= self.listed and max(path.slack for path in members) < worst.basis:
                fail(f"{self.folder}: group {group} lists too few paths for the worst {side} slack on the sign-off's basis")
        return worst


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

def worst_five(paths):
    chosen, ends = [], set()
    for path in sorted(paths, key=lambda path: path.slack):
        if path.end not in ends:
            ends.add(path.end)
            chosen.append(path)
        if len(chosen) == 5:
            break
    return chosen


def reset_fanout(session, reset):
    sinks = session.reset_sinks[reset]
    cells = session.reset_cells.get(reset, [])
    flops = [level for kind, pin, level, value in sinks if kind == "async"]
    if not flops:
        fail(f"{session.folder}: {reset} reaches no reset pin")
    return {
        "flops": len(flops),
        "buffers": sum(1 for cell in cells if cell[0] == "buffer"),
        "logic": sorted(f"{instance} ({cell})" for kind, instance, cell, depth in cells if kind == "logic"),
        "levels": [min(flops), max(flops)],
        "other": sorted(pin for kind, pin, level, value in sinks if kind != "async"),
    }


def reset_values(session, reset):
    return sorted({value for kind, pin, level, value in session.reset_sinks[reset] if kind == "async"})


def tree_structure(session, clock):
    sinks = session.sinks[clock]
    cells = session.tree_cells.get(clock, [])
    levels = [sink[2] for sink in sinks]
    found = {kind: sum(1 for sink in sinks if sink[0] == kind) for kind in ("register", "macro", "gate", "other")}
    found.update(buffers=sum(1 for cell in cells if cell[0] == "buffer"),
                 inverters=sum(1 for cell in cells if cell[0] == "inverter"), levels=[min(levels), max(levels)])
    return found


# Insertion delay is taken midway between the early and late arrival, as the
# sign-off counts its mean clock arrival
def tree_timing(session, clock):
    sinks = [sink for sink in session.sinks[clock] if sink[5] != "unclocked"]
    if not sinks:
        fail(f"{session.folder}: {clock} reaches none of its sinks in {session.mode}")
    delays = [(early + late) / 2 for kind, pin, level, early, late, sense, slew, gate in sinks]
    registers = [(early + late) / 2 for kind, pin, level, early, late, sense, slew, gate in sinks if kind == "register"]
    if not registers:
        fail(f"{session.folder}: {clock} reaches no register in {session.mode}")
    sink = max(sinks, key=lambda sink: sink[6])
    cells = session.tree_cells.get(clock, [])
    cell = max(cells, key=lambda cell: cell[4]) if cells else ("", "-", "", 0, float("nan"))
    return {
        "clocked": len(sinks), "unclocked": len(session.sinks[clock]) - len(sinks),
        "inverted": sum(1 for sink in sinks if sink[5] == "inverted"),
        "min": min(delays), "mean": sum(delays) / len(delays), "max": max(delays),
        "spread": max(delays) - min(delays), "register_mean": sum(registers) / len(registers),
        "register_spread": max(registers) - min(registers),
        "skew_setup": session.skews[(clock, "setup")], "skew_hold": session.skews[(clock, "hold")],
        "sink_slew": sink[6], "sink_slew_pin": sink[1], "cell_slew": cell[4], "cell_slew_instance": cell[1],
    }


# ---------------------------------------------------------------------------
# Text
# ---------------------------------------------------------------------------

def fixed(value, digits=3):
    return f"{round(value, digits) + 0.0:.{digits}f}"


def signed(value, digits=3):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def table(intro, widths, header, rows):
    lines = [intro, "", ".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}" if row[0] != "" else "   * -")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return lines + [""]


def heading(title):
    return [title, "=" * len(title), ""]


def literal(name):
    return f"``{name}``"


def clocks_of(path):
    if path.capture_clock in ("-", path.launch_clock):
        return path.launch_clock
    if path.launch_clock == "-":
        return path.capture_clock
    return f"{path.launch_clock} to {path.capture_clock}"


def path_rows(chosen):
    rows = []
    for mode, paths in chosen:
        for rank, path in enumerate(paths, 1):
            rows.append([mode if rank == 1 else "", literal(path.start), literal(path.end), clocks_of(path), path.check,
                         signed(path.slack), f"{path.stage[0]} {fixed(path.stage[1])}"])
    return rows


# ---------------------------------------------------------------------------
# Record
# ---------------------------------------------------------------------------

class Record:
    def __init__(self, args):
        self.args = args
        self.modes = args.mode
        self.pvt = dict(args.corner)
        for corner in ("slow", "fast"):
            if corner not in self.pvt:
                fail(f"the record needs the {corner} corner")
        self.sessions = {(mode, corner): Session(Path(args.sessions) / f"{mode}_{corner}", mode, corner)
                         for mode in self.modes for corner in ("slow", "fast")}
        report = Path(args.run) / "report.json"
        try:
            self.figures = json.loads(report.read_text())["figures"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{report}: cannot read the sign-off figures ({error})")
        self.report = report
        self.rows = []
        self.text = []

    def figure(self, name):
        if name not in self.figures:
            fail(f"{self.report} has no figure {name}")
        return number(str(self.figures[name]), f"{self.report} {name}")

    def keep(self, section, mode, corner, subject, rank, name, value):
        if isinstance(value, float):
            value = f"{value:.6f}"
        self.rows.append([section, mode, self.pvt.get(corner, corner), subject, rank, name, value])

    def build(self):
        for (mode, corner), session in self.sessions.items():
            self.keep("input", mode, corner, "", "", "spef", session.spef)
            for library in session.libraries:
                self.keep("input", mode, corner, "", "", "liberty", library)
        self.worst_paths()
        self.resets()
        self.clock_trees()
        self.clock_gates()
        self.sram_paths()
        self.agreement()
        return "\n".join(self.text).rstrip() + "\n"

    # ---------------------------------------------------------------------
    # Worst paths
    # ---------------------------------------------------------------------

    def worst_paths(self):
        setup = [(mode, worst_five(self.sessions[(mode, "slow")].paths["worst_max"])) for mode in self.modes]
        hold = [(mode, worst_five(self.sessions[(mode, "fast")].paths["worst_min"])) for mode in self.modes]
        for section, corner, chosen in (("setup", "slow", setup), ("hold", "fast", hold)):
            for mode, paths in chosen:
                for rank, path in enumerate(paths, 1):
                    for name, value in (("startpoint", path.start), ("endpoint", path.end),
                                        ("launch_clock", path.launch_clock), ("capture_clock", path.capture_clock),
                                        ("check", path.check), ("slack_ns", path.slack), ("arrival_ns", path.arrival),
                                        ("required_ns", path.required), ("capture_latency_ns", path.target_latency),
                                        ("library_ns", path.margin), ("uncertainty_ns", path.uncertainty),
                                        ("crpr_ns", path.crpr), ("stage", path.stage[0]), ("stage_ns", path.stage[1])):
                        self.keep(section, mode, corner, path.end, rank, name, value)
                    for name, value in path.stages.items():
                        self.keep(section, mode, corner, path.end, rank,
                                  name.replace(" ", "_").replace("-", "_") + "_ns", value)

        self.text += heading("1 Worst paths")
        self.text += table(
            f"The following table gives the five worst late paths of each mode at the slow corner "
            f"({self.pvt['slow']}), each to an endpoint of its own. The stage is the largest of launch clock "
            f"latency, clock-to-Q or SRAM access, logic, buffers and wire.",
            "8 27 27 10 8 8 12", ["Mode", "Startpoint", "Endpoint", "Clocks", "Check", "Slack (ns)", "Stage (ns)"],
            path_rows(setup))

        rows = []
        for mode, paths in setup:
            path = paths[0]
            rows.append([mode, fixed(path.launch_latency), fixed(path.start_delay), fixed(path.stages["logic"]),
                         fixed(path.stages["buffers"]), fixed(path.stages["wire"]), fixed(path.target_latency),
                         fixed(path.margin), fixed(path.uncertainty), fixed(path.crpr), signed(path.slack)])
        self.text += table(
            "The following table gives the stages of the worst late path of each mode in ns. Start is the "
            "clock-to-Q, SRAM access or input delay, and library is the setup or recovery time or the output delay.",
            "8 9 9 9 9 9 9 9 10 9 10",
            ["Mode", "Launch", "Start", "Logic", "Buffers", "Wire", "Capture", "Library", "Uncertainty", "CRPR", "Slack"],
            rows)

        self.text += table(
            f"The following table gives the five worst early paths of each mode at the fast corner "
            f"({self.pvt['fast']}). The stage is the largest of the library hold or removal time (the output delay "
            f"at a port), the lateness of the capture clock behind the launch clock and the uncertainty.",
            "8 27 27 10 8 8 12", ["Mode", "Startpoint", "Endpoint", "Clocks", "Check", "Slack (ns)", "Stage (ns)"],
            path_rows(hold))

        rows = []
        for mode, paths in hold:
            path = paths[0]
            rows.append([mode, fixed(path.launch_latency), fixed(path.arrival - path.launch_latency),
                         fixed(path.target_latency), fixed(path.margin), fixed(path.uncertainty), fixed(path.crpr),
                         signed(path.slack)])
        self.text += table(
            "The following table gives the times of the worst early path of each mode in ns. Data is the arrival "
            "after the launch clock latency, and library is the hold or removal time or the output delay.",
            "10 12 12 12 12 14 12 16", ["Mode", "Launch", "Data", "Capture", "Library", "Uncertainty", "CRPR", "Slack"],
            rows)

        outputs = {session.resets[reset] for session in self.sessions.values() for reset in RESETS}
        listed = [(mode, side, path) for side, chosen in (("late", setup), ("early", hold)) for mode, paths in chosen
                  for path in paths if path.start in outputs or path.role in ("recovery", "removal")]
        for mode, side, path in listed:
            self.keep("reset", mode, "", path.start, "", "among_five_worst", f"{side} {path.end}")
        if listed:
            self.text += [f"A synchronized reset is among the five worst paths in {len(listed)} cases: "
                          + ", ".join(f"{mode} {side} to {literal(path.end)}" for mode, side, path in listed) + ".", ""]
        else:
            self.text += ["Neither synchronized reset is among the five worst late or early paths of any mode.", ""]

    # ---------------------------------------------------------------------
    # Resets
    # ---------------------------------------------------------------------

    def resets(self):
        rows = []
        for reset in RESETS:
            for mode in self.modes:
                cells = []
                for corner, side, role in (("slow", "max", "recovery"), ("fast", "min", "removal")):
                    session = self.sessions[(mode, corner)]
                    found = sorted((path for path in session.paths.get(f"reset_{reset}_{side}", []) if path.role == role),
                                   key=lambda path: path.slack)
                    values = reset_values(session, reset)
                    if found:
                        checks = session.reset_checks.get((reset, side), {}).get(role, 0)
                        cells += [signed(found[0].slack), literal(found[0].end)]
                        self.keep("reset", mode, corner, reset, "", f"{role}_checks", str(checks))
                        for rank, path in enumerate(found, 1):
                            self.keep("reset", mode, corner, reset, rank, f"{role}_endpoint", path.end)
                            self.keep("reset", mode, corner, reset, rank, f"{role}_slack_ns", path.slack)
                    elif values and all(value in ("0", "1") for value in values):
                        cells += ["none", f"held at {'/'.join(values)} by case analysis"]
                        self.keep("reset", mode, corner, reset, "", f"{role}_slack_ns", "held")
                    else:
                        fail(f"{session.folder}: {reset} has no {role} check in {mode} and its reset pins are not constant")
                rows.append([literal(reset), mode, *cells])

        self.text += heading("2 Resets")
        self.text += table(
            "The following table gives the worst recovery slack at the slow corner and the worst removal slack at "
            "the fast corner of the flops behind each reset synchronizer.",
            "12 8 10 25 10 25", ["Reset", "Mode", "Recovery (ns)", "Endpoint", "Removal (ns)", "Endpoint"], rows)

        rows = []
        first = self.sessions[(self.modes[0], "slow")]
        for reset in RESETS:
            shapes = {json.dumps(reset_fanout(session, reset)) for session in self.sessions.values()}
            if len(shapes) != 1:
                fail(f"the reset tree of {reset} differs between sessions")
            fanout = reset_fanout(first, reset)
            self.keep("reset_tree", "", "", reset, "", "synchronizer", first.resets[reset])
            self.keep("reset_tree", "", "", reset, "", "flops", str(fanout["flops"]))
            self.keep("reset_tree", "", "", reset, "", "buffers", str(fanout["buffers"]))
            self.keep("reset_tree", "", "", reset, "", "levels", "{}-{}".format(*fanout["levels"]))
            for name in fanout["logic"]:
                self.keep("reset_tree", "", "", reset, "", "logic", name)
            for name in fanout["other"]:
                self.keep("reset_tree", "", "", reset, "", "other_load", name)
            rows.append([literal(reset), literal(first.resets[reset]), f"{fanout['flops']:,}", f"{fanout['buffers']:,}",
                         "{} to {}".format(*fanout["levels"]),
                         ", ".join(literal(name) for name in fanout["logic"]) or "none",
                         ", ".join(literal(name) for name in fanout["other"]) or "none"])
        self.text += table(
            "The following table gives the fan-out of each synchronized reset. Levels count the buffers and "
            "inverters between the synchronizer and a reset pin, logic is the test bypass in the tree, and other "
            "loads are pins that are no reset pins.",
            "10 20 8 8 10 22 22", ["Reset", "Synchronizer", "Flops", "Buffers", "Levels", "Logic", "Other loads"], rows)

    # ---------------------------------------------------------------------
    # Clock trees
    # ---------------------------------------------------------------------

    def clock_trees(self):
        rows = []
        first = self.sessions[(self.modes[0], "slow")]
        for clock in CLOCKS:
            shapes = {json.dumps(tree_structure(session, clock)) for session in self.sessions.values()}
            if len(shapes) != 1:
                fail(f"the tree of {clock} differs between sessions")
            shape = tree_structure(first, clock)
            for name in ("register", "macro", "gate", "other", "buffers", "inverters"):
                self.keep("clock_tree", "", "", clock, "", name, str(shape[name]))
            self.keep("clock_tree", "", "", clock, "", "levels", "{}-{}".format(*shape["levels"]))
            rows.append([clock, f"{shape['register']:,}", str(shape["macro"]), str(shape["gate"]), str(shape["buffers"]),
                         str(shape["inverters"]), "{} to {}".format(*shape["levels"])])

        self.text += heading("3 Clock trees")
        self.text += table(
            "The following table gives the sinks and cells of each clock tree, which are the same in every mode. "
            "Levels count the buffers, inverters and clock gates between the clock port and a sink.",
            "16 14 14 14 14 14 14", ["Clock", "Flops", "SRAM clock pins", "Clock gates", "Buffers", "Inverters", "Levels"],
            rows)

        rows = []
        for clock in CLOCKS:
            for mode in self.modes:
                for corner in ("slow", "fast"):
                    found = tree_timing(self.sessions[(mode, corner)], clock)
                    if found["unclocked"] or found["inverted"]:
                        fail(f"{clock} in {mode} at {corner}: {found['unclocked']} sinks unclocked, "
                             f"{found['inverted']} inverted")
                    for name, value in found.items():
                        self.keep("clock", mode, corner, clock, "", name, value if isinstance(value, (float, str)) else str(value))
                    rows.append([clock, mode, corner, fixed(found["min"]), fixed(found["mean"]), fixed(found["max"]),
                                 fixed(found["spread"]), fixed(found["register_spread"]), fixed(found["skew_setup"]),
                                 fixed(found["skew_hold"]), fixed(found["sink_slew"] * 1000, 1),
                                 fixed(found["cell_slew"] * 1000, 1)])
        self.text += table(
            "The following table gives the insertion delay at the sinks in ns, midway between the early and late "
            "arrival, and its spread (latest less earliest sink) over all sinks and over the flops alone. Setup "
            "and hold skew are those that the timer reports between registers joined by a path, with uncertainty "
            "and CRPR. The slews are the worst clock-pin slews in ps at a sink and at a buffer or inverter input.",
            "9 7 6 7 7 7 8 8 9 9 8 8",
            ["Clock", "Mode", "Corner", "Min", "Mean", "Max", "Spread", "Flop spread", "Setup skew", "Hold skew",
             "Sink slew", "Buffer slew"],
            rows)

    # ---------------------------------------------------------------------
    # Clock gates
    # ---------------------------------------------------------------------

    def clock_gates(self):
        self.text += heading("4 Clock gates")
        first = self.sessions[(self.modes[0], "slow")]
        gates = sorted({(clock, sink[1].rsplit("/", 1)[0]) for clock, sinks in first.sinks.items()
                        for sink in sinks if sink[0] == "gate"}, key=lambda item: item[1])
        self.keep("clock_gate", "", "", "", "", "gates", str(len(gates)))
        if not gates:
            self.text += ["The netlist has no clock gates.", ""]
            return

        rows = []
        for clock, gate in gates:
            cells = [literal(gate), clock]
            for corner in ("slow", "fast"):
                session = self.sessions[(self.modes[0], corner)]
                sinks = [sink for sink in session.sinks[clock] if sink[0] == "register" and sink[5] != "unclocked"]
                behind = [(sink[3] + sink[4]) / 2 for sink in sinks if sink[7] == gate]
                free = [(sink[3] + sink[4]) / 2 for sink in sinks if sink[7] == "-"]
                if not behind:
                    fail(f"{session.folder}: clock gate {gate} drives no register")
                if not free:
                    fail(f"{session.folder}: {clock} has no register on a free branch")
                mean, free_mean = sum(behind) / len(behind), sum(free) / len(free)
                for name, value in (("flops", str(len(behind))), ("insertion_mean_ns", mean),
                                    ("insertion_min_ns", min(behind)), ("insertion_max_ns", max(behind)),
                                    ("free_mean_ns", free_mean), ("apart_ns", mean - free_mean)):
                    self.keep("clock_gate", self.modes[0], corner, gate, "", name, value)
                if corner == "slow":
                    cells.append(f"{len(behind):,}")
                cells += [fixed(mean), signed((mean - free_mean) * 1000, 1)]
            for side, corner in (("max", "slow"), ("min", "fast")):
                slacks = []
                for mode in self.modes:
                    slack, role = self.sessions[(mode, corner)].gate_checks[(gate, side)]
                    self.keep("clock_gate", mode, corner, gate, "", f"enable_{side}_slack_ns",
                              slack if slack is not None else f"constant {role}")
                    if slack is not None:
                        slacks.append(slack)
                cells.append(signed(min(slacks)) if slacks else "constant")
            rows.append(cells)
        self.text += table(
            f"The following table gives each clock gate with the flops behind it, their mean insertion delay in ns "
            f"in the {self.modes[0]} mode and how far it lies from the mean of the same clock's flops on free "
            f"branches in ps, at both corners, and the worst setup slack (slow) and hold slack (fast) of the "
            f"gate's enable over the modes in ns.",
            "24 8 7 8 8 8 8 8 8",
            ["Gate", "Clock", "Flops", "Slow", "Apart", "Fast", "Apart", "Setup", "Hold"], rows)

    # ---------------------------------------------------------------------
    # SRAM read paths
    # ---------------------------------------------------------------------

    def sram_paths(self):
        rows = []
        mode = self.modes[0]
        slow, fast = self.sessions[(mode, "slow")], self.sessions[(mode, "fast")]
        if slow.srams != fast.srams:
            fail(f"the SRAMs of {mode} differ between the corners")
        for index, instance in sorted(slow.srams.items(), key=lambda item: item[1]):
            late = slow.paths[f"sram_{index}_max"][0]
            early = fast.paths[f"sram_{index}_min"][0]
            for corner, path in (("slow", late), ("fast", early)):
                for name, value in (("endpoint", path.end), ("slack_ns", path.slack),
                                    ("launch_latency_ns", path.launch_latency),
                                    ("capture_latency_ns", path.target_latency), ("crpr_ns", path.crpr)):
                    self.keep("sram_read", mode, corner, instance, "", name, value)
            rows.append([literal(instance), literal(late.end), signed(late.slack), fixed(late.launch_latency),
                         fixed(late.target_latency), fixed(late.crpr), signed(early.slack), fixed(early.launch_latency),
                         fixed(early.target_latency), fixed(early.crpr)])
        self.text += heading("5 SRAM read paths")
        self.text += table(
            f"The following table gives the worst read path of each SRAM in the {mode} mode, in ns: its setup "
            f"slack at the slow corner and hold slack at the fast corner, each with the launch latency at the "
            f"SRAM's clock pin, the capture latency at the register and the common-path credit (CRPR).",
            "20 20 7 7 7 6 7 7 7 6",
            ["SRAM", "Endpoint", "Setup", "Launch", "Capture", "CRPR", "Hold", "Launch", "Capture", "CRPR"], rows)

    # ---------------------------------------------------------------------
    # Agreement with the sign-off
    # ---------------------------------------------------------------------

    def agreement(self):
        slack_rows, arrival_rows, apart = [], [], []
        for mode in self.modes:
            for corner in ("slow", "fast"):
                session = self.sessions[(mode, corner)]
                pvt = self.pvt[corner]
                cells = [mode, corner]
                for side, word in (("max", "setup"), ("min", "hold")):
                    theirs = self.figure(f"{word}_slack_{mode}_{pvt}_ns")
                    ours = session.worst[side]
                    basis = session.signoff_basis(side)
                    self.keep("signoff", mode, corner, word, "", "record_ns", ours)
                    self.keep("signoff", mode, corner, word, "", "basis_ns", basis.basis)
                    self.keep("signoff", mode, corner, word, "", "basis_endpoint", basis.end)
                    self.keep("signoff", mode, corner, word, "", "signoff_ns", theirs)
                    apart.append((abs(basis.basis - theirs), f"{word} slack of {mode} at {pvt}", basis.basis, theirs))
                    cells += [signed(ours, 4), signed(basis.basis, 4), signed(theirs, 4), signed((basis.basis - theirs) * 1000, 1)]
                slack_rows.append(cells)
                for clock in CLOCKS:
                    theirs = self.figure(f"clock_arrival_{clock}_{mode}_{pvt}_ns")
                    ours = tree_timing(session, clock)["register_mean"]
                    self.keep("signoff", mode, corner, clock, "", "register_mean_ns", ours)
                    self.keep("signoff", mode, corner, clock, "", "signoff_arrival_ns", theirs)
                    apart.append((abs(ours - theirs), f"mean arrival of {clock} in {mode} at {pvt}", ours, theirs))
                    arrival_rows.append([clock, mode, corner, fixed(ours, 4), fixed(theirs, 4), signed((ours - theirs) * 1000, 1)])

        for difference, what, ours, theirs in apart:
            if difference > self.args.tolerance:
                fail(f"the {what} is {ours:.6f} ns here and {theirs:.6f} ns in the sign-off run, "
                     f"{difference * 1000:.1f} ps apart (allowed {self.args.tolerance * 1000:.1f} ps)")
        largest = max(apart)

        self.text += heading("6 Agreement with the sign-off")
        self.text += table(
            f"The following table gives the worst late and early slack of each session in ns, as this timer gives "
            f"it and on the sign-off's basis, against the figures of the sign-off run ({literal(self.args.run)}), "
            f"with the difference in ps. On the sign-off's basis the latency of an output delay's reference "
            f"register is taken late in setup and early in hold, without CRPR.",
            "8 7 10 10 10 7 10 10 10 7",
            ["Mode", "Corner", "Setup", "Basis", "Sign-off", "Apart", "Hold", "Basis", "Sign-off", "Apart"], slack_rows)
        self.text += table(
            "The following table gives the mean insertion delay of the flops against the mean clock arrival that "
            "the sign-off counts port budgets from, in ns with the difference in ps.",
            "16 12 12 16 16 14", ["Clock", "Mode", "Corner", "Record", "Sign-off", "Apart"], arrival_rows)
        self.text += [f"The largest difference is {largest[0] * 1000:.1f} ps ({largest[1]}), against "
                      f"{self.args.tolerance * 1000:.1f} ps allowed.", ""]


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write(path, text):
    part = path.with_name(path.name + ".part")
    part.write_text(text)
    part.replace(path)


def main():
    parser = argparse.ArgumentParser(description="Timing and clock-tree record from the timer sessions")
    parser.add_argument("--sessions", required=True, help="folder with one MODE_CORNER folder for each session")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--out", required=True, help="folder for record.rst and record.csv")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "PVT"))
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference from the sign-off in ns")
    args = parser.parse_args()

    out = Path(args.out)
    for name in ("record.rst", "record.csv"):
        (out / name).unlink(missing_ok=True)
    try:
        record = Record(args)
        text = record.build()
    except RecordError as error:
        print(f"timing_record.py: {error}", file=sys.stderr)
        return 1

    stream = io.StringIO()
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(["section", "mode", "corner", "subject", "rank", "figure", "value"])
    writer.writerows(record.rows)
    out.mkdir(parents=True, exist_ok=True)
    write(out / "record.csv", stream.getvalue())
    write(out / "record.rst", text)
    print(f"timing_record.py: wrote {out / 'record.rst'} and {out / 'record.csv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
