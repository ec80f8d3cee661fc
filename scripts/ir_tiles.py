#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_tiles.py    Static drop, power and clock cells by tile
# ---------------------------------------------------------------------------
"""Static drop, power and clock cells of a sign-off run by layout tile."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from bisect import bisect_right
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from ir_map import colour, write_png

TILE_UM = 50.0
OVERDRIVE = 1.25
HOT_FACTOR = 2.0
RAIL_LAYER = "Metal1"
MAX_VOTING_PINS = 16
FIT_REACH_UM = 2.0
METAL5_PITCH_UM = 0.42
TILE_PIXELS = 10
ACS_UNIT = "u_decoder.u_acs"

# cut columns that fit under a 6 um TopMetal1 strap, for the what-if figure
WIDE_STACK_CUTS = {"Via1": 8, "Via2": 8, "Via3": 8, "Via4": 8, "TopVia1": 6}


class InputError(Exception):
    pass


def fail_reading(path, error):
    raise InputError(f"cannot read {path}: {error}")


# ---------------------------------------------------------------------------
# Sign-off outputs
# ---------------------------------------------------------------------------

def read_voltages(path, supply, ground):
    names, terminals, xs, ys, drops = [], [], [], [], []
    places = 0
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            for row in reader:
                text = row["Voltage"]
                places = max(places, len(text.partition(".")[2]))
                volts = float(text)
                names.append(row["Instance"].replace("\\", ""))
                terminals.append(row["Terminal"])
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                drops.append(volts if ground else supply - volts)
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail_reading(path, repr(error))
    if not drops:
        raise InputError(f"{path} holds no pin voltages")
    return {"name": names, "terminal": np.array(terminals), "x": np.array(xs), "y": np.array(ys),
            "drop": np.array(drops), "resolution": 10.0 ** -places if places else 1.0}


def read_currents(path):
    stacks, rails = [], []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if len(header) != 7 or "Current" not in header[6]:
                raise ValueError(f"unexpected header {header}")
            for row in reader:
                low, high = row[0], row[3]
                if low == RAIL_LAYER and high == "Metal2":
                    stacks.append([float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))])
                elif low == RAIL_LAYER and high == RAIL_LAYER and row[2] == row[5]:
                    x0, x1 = sorted((float(row[1]), float(row[4])))
                    rails.append([float(row[2]), x0, x1, abs(float(row[6]))])
    except (OSError, StopIteration, IndexError, ValueError) as error:
        fail_reading(path, repr(error))
    if not stacks:
        raise InputError(f"{path} holds no {RAIL_LAYER} to Metal2 via current")
    return np.array(stacks), np.array(rails)


def read_cut_table(folder):
    for path in sorted(Path(folder).glob("*.tcl")):
        match = re.search(r"set ::so::cuts \[list ([^\]]*)\]", path.read_text())
        if match:
            words = match.group(1).replace('"', "").split()
            try:
                return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}, path
            except (IndexError, ValueError) as error:
                fail_reading(path, repr(error))
    raise InputError(f"no cut resistance table in {folder}/*.tcl")


def read_power(path):
    power = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                name = row["instance"].replace("\\", "")
                power[name] = float(row["total_w"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail_reading(path, repr(error))
    if not power:
        raise InputError(f"{path} holds no instance power")
    return power


def check_layout_of_run(run, def_path):
    report = Path(run) / "report.json"
    if not report.is_file():
        return "no report.json, layout not matched to the run"
    try:
        inputs = json.loads(report.read_text()).get("inputs", {})
    except ValueError as error:
        fail_reading(report, repr(error))
    recorded = [digest for name, digest in inputs.items() if name.endswith(".def")]
    if not recorded:
        return "the run records no DEF, layout not matched to the run"
    sha = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    if sha.hexdigest() not in recorded:
        raise InputError(f"{def_path} is not the layout that {run} analysed")
    return "DEF matches the run"


# ---------------------------------------------------------------------------
# Technology and cell views
# ---------------------------------------------------------------------------

def read_sheet_resistance(path, layer):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail_reading(path, repr(error))
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    found = match and re.search(r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)", match.group(1))
    if not found:
        raise InputError(f"{path} gives no sheet resistance for {layer}")
    return float(found.group(1))


def read_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail_reading(path, repr(error))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                blocks.add(match.group(1))
    if not sizes:
        raise InputError("the LEF files give no cell sizes")
    return sizes, blocks


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

POINT = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"


def read_def(path, cut_layers):
    layout = {"components": {}, "vias": {}, "rails": defaultdict(list), "stack_vias": defaultdict(list),
              "clock_drivers": set(), "nets": [], "metal5": [], "taps": defaultdict(list),
              "die": None, "dbu": None}
    section = None
    via_text = ""
    special_net = None
    pin_net = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail_reading(path, repr(error))
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", stripped)]
                    layout["die"] = numbers
                elif stripped.startswith(("VIAS ", "COMPONENTS ", "PINS ", "SPECIALNETS ", "NETS ")):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "VIAS":
                via_text += " " + stripped
                if stripped.endswith(";"):
                    read_via(via_text, cut_layers, layout["vias"])
                    via_text = ""
            elif section == "PINS":
                owner = re.search(r"\+ NET (\S+)", stripped)
                if stripped.startswith("- "):
                    pin_net = owner.group(1) if owner else None
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", stripped)
                if place and pin_net:
                    layout["taps"][pin_net].append((int(place.group(1)), int(place.group(2))))
            elif section == "COMPONENTS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                    if place:
                        layout["components"][words[1].replace("\\", "")] = (
                            words[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "SPECIALNETS":
                if stripped.startswith("- "):
                    special_net = stripped.split()[1]
                read_special(stripped, special_net, layout)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = {"name": stripped.split()[1].replace("\\", ""), "pins": [], "clock": False, "head": True}
                    layout["nets"].append(net)
                if net is None:
                    continue
                if net["head"]:
                    head = stripped.split("+ ROUTED")[0]
                    net["pins"].extend(inst.replace("\\", "") for inst, pin in
                                       re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN")
                    net["clock"] |= "+ USE CLOCK" in head
                    if "+ ROUTED" in stripped or stripped.endswith(";"):
                        net["head"] = False
                if "Metal5" in stripped and not net["clock"]:
                    for x0, y0, x1 in re.findall(r"Metal5 (?:\d+ )?\( (\d+) (\d+) \) \( (\d+) \* \)", stripped):
                        layout["metal5"].append((int(y0), *sorted((int(x0), int(x1)))))
    if layout["die"] is None or layout["dbu"] is None or not layout["components"]:
        raise InputError(f"{path} has no die area, units or components")
    clock_nets = Counter(pin for net in layout["nets"] if net["clock"] for pin in net["pins"])
    layout["clock_drivers"] = {name for name, count in clock_nets.items() if count >= 2}
    return layout


def read_via(text, cut_layers, vias):
    words = text.split()
    if len(words) < 2:
        return
    name = words[1]
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
    if layers and layers.group(2) in cut_layers:
        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        vias[name] = (layers.group(2), cuts, layers.group(1), layers.group(3))
        return
    counts = Counter(re.findall(r"\+ RECT (\S+)", text))
    vias[name] = next(((layer, count, None, None) for layer, count in counts.items() if layer in cut_layers),
                      (None, 0, None, None))


def read_special(line, net, layout):
    followpin = re.search(rf"{RAIL_LAYER} (\d+) \+ SHAPE FOLLOWPIN {POINT} {POINT}", line)
    if followpin:
        width, x0, y0, x1, y1 = followpin.groups()
        x1 = x0 if x1 == "*" else x1
        layout["rails"][net].append((int(y0), *sorted((int(x0), int(x1))), int(width)))
        return
    via = re.search(rf"{POINT} (\S+)\s*;?$", line)
    if via and via.group(3) in layout["vias"]:
        layout["stack_vias"][(net, int(via.group(1)), int(via.group(2)))].append(via.group(3))


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

def unit_of(name):
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    parts = re.sub(r"\[[^\]]*\]", "", name).split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_decoder" and len(parts) > 2:
        return "u_decoder." + parts[1]
    if parts[0] in ("u_core_reset", "u_apb_reset"):
        return "reset synchronizers"
    return parts[0]


def assign_units(layout):
    """Name every logic cell's unit: by its own name, else by the units
    of the cells and nets around it."""
    units = {}
    for name in layout["components"]:
        if not name.startswith("FILLER"):
            units[name] = unit_of(name)
    touching = defaultdict(list)
    for net in layout["nets"]:
        if net["clock"] or not 2 <= len(net["pins"]) <= MAX_VOTING_PINS:
            continue
        for pin in net["pins"]:
            touching[pin].append(net)

    for _ in range(40):
        votes = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            tally = Counter()
            for net in touching.get(name, ()):
                own = unit_of(net["name"])
                if own:
                    tally[own] += 1
                for other in net["pins"]:
                    other_unit = units.get(other)
                    if other != name and other_unit and other_unit != "clock tree":
                        tally[other_unit] += 1
            if tally:
                votes[name] = tally.most_common(1)[0][0]
        if not votes:
            break
        units.update(votes)
    return {name: unit or "unassigned" for name, unit in units.items()}


# ---------------------------------------------------------------------------
# Rail stacks and local drop
# ---------------------------------------------------------------------------

def stack_resistance(layout, net, stacks, cut_ohms):
    """Each rail stack's resistance as built and with the cut counts of
    WIDE_STACK_CUTS."""
    dbu = layout["dbu"]
    ohms = np.empty(len(stacks))
    wide = np.empty(len(stacks))
    for index, (_, _, x, y, _) in enumerate(stacks):
        key = (net, int(round(x * dbu)), int(round(y * dbu)))
        names = layout["stack_vias"].get(key)
        if not names:
            raise InputError(f"{net} rail via stack at {x:.3f}, {y:.3f} um has no via in the DEF")
        ohms[index] = wide[index] = 0.0
        for name in names:
            layer, cuts, _, _ = layout["vias"][name]
            if layer is None or cuts == 0:
                raise InputError(f"via {name} of the DEF has no cuts")
            if layer not in cut_ohms:
                raise InputError(f"cut layer {layer} is missing from the cut table")
            ohms[index] += cut_ohms[layer] / cuts
            wide[index] += cut_ohms[layer] / max(cuts, WIDE_STACK_CUTS.get(layer, cuts))
    return ohms, wide


class RailProfile:
    """I.R summed along one rail's Metal1 resistors, for short distances
    between a pin and a via stack."""

    def __init__(self, segments, ohms_per_um):
        order = np.argsort(segments[:, 1])
        self.starts = segments[order, 1]
        self.ends = segments[order, 2]
        self.slope = segments[order, 3] * ohms_per_um
        self.total = np.concatenate([[0.0], np.cumsum(self.slope * (self.ends - self.starts))])

    def at(self, x):
        index = bisect_right(self.starts, x) - 1
        if index < 0:
            return 0.0
        inside = min(x, self.ends[index]) - self.starts[index]
        return self.total[index] + self.slope[index] * max(inside, 0.0)

    def between(self, a, b):
        return abs(self.at(b) - self.at(a))


def local_drop(net, pins, stacks, rails, layout, cut_ohms, sheet):
    """Drop of each cell pin below the TopMetal1 strap of the nearest via
    stack on its rail, split into the via part and the rail part."""
    dbu = layout["dbu"]
    segments = layout["rails"].get(net)
    if not segments:
        raise InputError(f"the DEF has no {RAIL_LAYER} rails for {net}")
    segments = sorted(segments)
    rail_ys = np.array(sorted({y / dbu for y, _, _, _ in segments}))
    by_y = defaultdict(list)
    for index, (y, x0, x1, width) in enumerate(segments):
        by_y[y / dbu].append((x0 / dbu, x1 / dbu, index))
    width_um = segments[0][3] / dbu

    def segment_of(x, y):
        rail = rail_ys[np.abs(rail_ys - y).argmin()]
        choices = by_y[rail]
        inside = [index for x0, x1, index in choices if x0 - 0.5 <= x <= x1 + 0.5]
        if inside:
            return inside[0]
        return min(choices, key=lambda item: min(abs(x - item[0]), abs(x - item[1])))[2]

    cell = np.array([terminal in ("VDD", "VSS") for terminal in pins["terminal"]])
    pin_index = np.flatnonzero(cell)
    pin_segment = np.array([segment_of(pins["x"][i], pins["y"][i]) for i in pin_index])
    stack_segment = np.array([segment_of(x, y) for x, y, _, _, _ in stacks])
    stack_ohms, wide_ohms = stack_resistance(layout, net, stacks, cut_ohms)

    ohms_per_um = sheet / width_um
    profiles = {}
    for y in np.unique(rails[:, 0]):
        profiles[y] = RailProfile(rails[rails[:, 0] == y], ohms_per_um)

    local = np.full(len(pins["drop"]), np.nan)
    via_part = np.full(len(pins["drop"]), np.nan)
    wide_part = np.full(len(pins["drop"]), np.nan)
    tm1_drop = np.full(len(stacks), np.nan)
    corrections = np.full(len(stacks), np.nan)
    reach = np.full(len(stacks), np.inf)
    serves = np.zeros(len(stacks), bool)
    unfed = 0
    for segment in np.unique(pin_segment):
        members = pin_index[pin_segment == segment]
        feeds = np.flatnonzero(stack_segment == segment)
        if len(feeds) == 0:
            unfed += len(members)
            continue
        members = members[np.argsort(pins["x"][members])]
        member_x = pins["x"][members]
        feeds = feeds[np.argsort(stacks[feeds, 0])]
        feed_x = stacks[feeds, 0]

        for feed in feeds:
            x, y, current = stacks[feed, 0], stacks[feed, 1], stacks[feed, 4]
            near = members[np.abs(member_x - x).argmin()]
            profile = profiles.get(y)
            correction = profile.between(pins["x"][near], x) if profile else 0.0
            corrections[feed] = correction
            reach[feed] = abs(pins["x"][near] - x)
            tm1_drop[feed] = pins["drop"][near] - correction - current * stack_ohms[feed]

        slot = np.searchsorted(feed_x, member_x).clip(1, len(feeds) - 1) if len(feeds) > 1 else None
        if slot is None:
            nearest = np.full(len(members), feeds[0])
        else:
            left, right = feeds[slot - 1], feeds[slot]
            nearest = np.where(np.abs(member_x - stacks[left, 0]) <= np.abs(member_x - stacks[right, 0]), left, right)
        serves[nearest] = True
        local[members] = pins["drop"][members] - tm1_drop[nearest]
        via_part[members] = stacks[nearest, 4] * stack_ohms[nearest]
        wide_part[members] = stacks[nearest, 4] * wide_ohms[nearest]

    return {"local": local, "via": via_part, "wide": local - via_part + wide_part,
            "stack_ohms": stack_ohms, "wide_ohms": wide_ohms, "tm1": tm1_drop, "corrections": corrections,
            "reach": reach, "serves": serves, "unfed": unfed, "rail_pitch": np.diff(rail_ys).min()}


def fit_stack_resistance(stacks, tm1_drop, stack_ohms, reach, pitch):
    """Least-squares stack resistance from the pin voltages: the TopMetal1
    strap is nearly straight over three neighbouring rails, so its second
    difference is small and whatever is left belongs to the stack model."""
    m1 = np.where(reach <= FIT_REACH_UM, tm1_drop + stacks[:, 4] * stack_ohms, np.nan)
    key = {(round(x, 3), round(y, 3)): index for index, (_, _, x, y, _) in enumerate(stacks)}
    dv, di = [], []
    for (x, y), index in key.items():
        above = key.get((x, round(y + pitch, 3)))
        top = key.get((x, round(y + 2 * pitch, 3)))
        if above is None or top is None or np.isnan(m1[[index, above, top]]).any():
            continue
        dv.append(m1[index] - 2 * m1[above] + m1[top])
        di.append(stacks[index, 4] - 2 * stacks[above, 4] + stacks[top, 4])
    dv, di = np.array(dv), np.array(di)
    if len(dv) < 10:
        raise InputError(f"only {len(dv)} stack triples to check the stack resistance against")
    return float((dv * di).sum() / (di * di).sum()), len(dv)


# ---------------------------------------------------------------------------
# Tiles
# ---------------------------------------------------------------------------

class Grid:
    def __init__(self, die, tile):
        self.x0, self.y0, self.x1, self.y1 = die
        self.tile = tile
        self.columns = int(math.ceil((self.x1 - self.x0) / tile - 1e-9))
        self.rows = int(math.ceil((self.y1 - self.y0) / tile - 1e-9))

    def index(self, xs, ys):
        xs, ys = np.asarray(xs), np.asarray(ys)
        column = np.floor((xs - self.x0) / self.tile).astype(int)
        row = np.floor((ys - self.y0) / self.tile).astype(int)
        inside = (xs >= self.x0) & (xs <= self.x1) & (ys >= self.y0) & (ys <= self.y1)
        return column.clip(0, self.columns - 1), row.clip(0, self.rows - 1), inside

    def area_mm2(self):
        widths = np.minimum(self.tile, self.x1 - self.x0 - self.tile * np.arange(self.columns))
        heights = np.minimum(self.tile, self.y1 - self.y0 - self.tile * np.arange(self.rows))
        return np.outer(heights, widths) * 1e-6

    def box(self, column, row):
        return (self.x0 + column * self.tile, self.y0 + row * self.tile,
                min(self.x0 + (column + 1) * self.tile, self.x1), min(self.y0 + (row + 1) * self.tile, self.y1))

    def spread(self, box, value, into):
        """Add value over a rectangle in proportion to the area in each tile."""
        x0, y0, x1, y1 = box
        area = (x1 - x0) * (y1 - y0)
        for column in range(int((x0 - self.x0) // self.tile), int(math.ceil((x1 - self.x0) / self.tile))):
            for row in range(int((y0 - self.y0) // self.tile), int(math.ceil((y1 - self.y0) / self.tile))):
                if 0 <= column < self.columns and 0 <= row < self.rows:
                    tx0, ty0, tx1, ty1 = self.box(column, row)
                    overlap = max(0.0, min(x1, tx1) - max(x0, tx0)) * max(0.0, min(y1, ty1) - max(y0, ty0))
                    into[row, column] += value * overlap / area


def cell_box(place, size, dbu):
    _, x, y, orient = place
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def tile_worst(grid, xs, ys, values):
    """Index of the largest value in each tile, -1 where a tile has none."""
    column, row, _ = grid.index(xs, ys)
    tile = row * grid.columns + column
    keep = np.flatnonzero(~np.isnan(values))
    order = keep[np.lexsort((values[keep], tile[keep]))]
    last = np.flatnonzero(np.diff(np.append(tile[order], -1)) != 0)
    worst = np.full(grid.rows * grid.columns, -1)
    worst[tile[order][last]] = order[last]
    return worst.reshape(grid.rows, grid.columns), column, row


def pick(values, worst):
    return np.where(worst >= 0, values[worst.clip(0)], np.nan)


def left_hot(context):
    """Tiles that the rule still names once P tiles with a local drop under
    the L bar count as cleared."""
    return context["hot_local"] | context["hot_clock"]


def clusters(flags):
    """4-connected groups of flagged tiles, as lists of (row, column)."""
    seen = np.zeros(flags.shape, bool)
    groups = []
    for start in zip(*np.nonzero(flags)):
        if seen[start]:
            continue
        stack, group = [start], []
        seen[start] = True
        while stack:
            row, column = stack.pop()
            group.append((row, column))
            for step_row, step_column in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                near = (row + step_row, column + step_column)
                if (0 <= near[0] < flags.shape[0] and 0 <= near[1] < flags.shape[1]
                        and flags[near] and not seen[near]):
                    seen[near] = True
                    stack.append(near)
        groups.append(sorted(group))
    return groups


# ---------------------------------------------------------------------------
# Metal5 use
# ---------------------------------------------------------------------------

def metal5_use(layout, box, pitch_um=METAL5_PITCH_UM):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = (value * dbu for value in box)
    tracks = int((y1 - y0) / (pitch_um * dbu))
    used, length = set(), 0.0
    for y, a, b in layout["metal5"]:
        if y0 <= y < y1 and b > x0 and a < x1:
            used.add(y)
            length += min(b, x1) - max(a, x0)
    occupancy = length / ((x1 - x0) * tracks) if tracks else math.nan
    return tracks, len(used), occupancy


# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

def panel(values, top, hot, core):
    fraction = np.nan_to_num(values / top if top > 0 else values * 0.0)
    pixels = colour(fraction)
    pixels[~core] = (40, 40, 40)
    pixels = np.repeat(np.repeat(pixels, TILE_PIXELS, axis=0), TILE_PIXELS, axis=1)
    for row, column in zip(*np.nonzero(hot)):
        top_edge, left = row * TILE_PIXELS, column * TILE_PIXELS
        pixels[top_edge, left:left + TILE_PIXELS] = 255
        pixels[top_edge + TILE_PIXELS - 1, left:left + TILE_PIXELS] = 255
        pixels[top_edge:top_edge + TILE_PIXELS, left] = 255
        pixels[top_edge:top_edge + TILE_PIXELS, left + TILE_PIXELS - 1] = 255
    return pixels[::-1]


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def rst_table(intro, header, rows, widths=None):
    lines = [intro, "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines) + "\n"


def fmt(value, digits=2):
    return "" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, repeatable")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=1.6)
    parser.add_argument("--tile", type=float, default=TILE_UM)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference", help="medians.json of an earlier run, whose medians set the bars")
    parser.add_argument("--clock-limit", type=int, default=4, help="clock-tree buffers a tile may hold")
    args = parser.parse_args()
    try:
        return analyse(args)
    except InputError as error:
        print(f"ir_tiles.py: {error}", file=sys.stderr)
        return 1


def analyse(args):
    run = Path(args.run)
    out = Path(args.out)

    # inputs
    cut_ohms, _ = read_cut_table(run / "parasitics")
    sheet = read_sheet_resistance(args.tech_lef, RAIL_LAYER)
    sizes, blocks = read_sizes([args.tech_lef] + args.lef)
    layout = read_def(args.def_path, set(cut_ohms))
    layout_note = check_layout_of_run(run, args.def_path)
    power = read_power(run / "power" / "instances.tsv")
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    grid = Grid(die, args.tile)

    missing = [name for name in power if name not in layout["components"]]
    if len(missing) > 0.01 * len(power):
        raise InputError(f"{len(missing)} instances of the power table are not in the DEF, e.g. {missing[0]}")
    unsized = sorted({place[0] for place in layout["components"].values() if place[0] not in sizes})
    if unsized:
        raise InputError(f"the LEF files give no size for {', '.join(unsized[:5])}")

    # drop by rail
    nets = {}
    for net, ground in (("VDD", False), ("VSS", True)):
        pins = read_voltages(run / "ir" / f"{net}.voltage.csv", args.supply, ground)
        _, _, inside = grid.index(pins["x"], pins["y"])
        if not inside.any():
            raise InputError(f"no {net} pin falls on the {args.tile:g} um tile grid of the die "
                             f"{die[2]:.2f} x {die[3]:.2f} um")
        if not inside.all():
            raise InputError(f"{(~inside).sum()} {net} pins lie outside the die, "
                             f"e.g. {pins['name'][int(np.argmin(inside))]}")
        stacks, rails = read_currents(run / "ir" / f"{net}.current.csv")
        result = local_drop(net, pins, stacks, rails, layout, cut_ohms, sheet)
        result["fit_ohms"], result["fit_points"] = fit_stack_resistance(
            stacks, result["tm1"], result["stack_ohms"], result["reach"], result["rail_pitch"])
        result["pins"], result["stacks"] = pins, stacks
        saving = np.nan_to_num(result["local"] - result["wide"])
        result["drop_wide"] = pins["drop"] - saving
        nets[net] = result

    # tile figures
    tiles = {}
    core = np.zeros((grid.rows, grid.columns), bool)
    for net, result in nets.items():
        pins = result["pins"]
        worst, column, row = tile_worst(grid, pins["x"], pins["y"], pins["drop"])
        tiles[f"drop_{net}"] = pick(pins["drop"] * 1000.0, worst)
        worst, _, _ = tile_worst(grid, pins["x"], pins["y"], result["local"])
        tiles[f"local_{net}"] = pick(result["local"] * 1000.0, worst)
        tiles[f"via_{net}"] = pick(result["via"] * 1000.0, worst)
        worst, _, _ = tile_worst(grid, pins["x"], pins["y"], result["wide"])
        tiles[f"wide_{net}"] = pick(result["wide"] * 1000.0, worst)
        cell = np.array([terminal in ("VDD", "VSS") for terminal in pins["terminal"]])
        core[row[cell], column[cell]] = True

    units = assign_units(layout)
    cell_mw = np.zeros((grid.rows, grid.columns))
    macro_mw = np.zeros((grid.rows, grid.columns))
    clock_mw = np.zeros((grid.rows, grid.columns))
    clock_count = np.zeros((grid.rows, grid.columns), int)
    unit_mw = defaultdict(lambda: np.zeros((grid.rows, grid.columns)))
    unit_cells = Counter()
    # a cell on two clock nets drives one of them, unless it is an SRAM
    clock_cells = {name for name in layout["clock_drivers"] if layout["components"].get(name, ("",))[0] not in blocks}
    clock_cells |= {name for name in layout["components"] if name.startswith(("clkbuf_", "clkload"))}
    for name, place in layout["components"].items():
        watts = power.get(name, 0.0)
        box = cell_box(place, sizes[place[0]], dbu)
        if place[0] in blocks:
            grid.spread(box, watts * 1000.0, macro_mw)
            continue
        column, row, _ = grid.index([(box[0] + box[2]) / 2], [(box[1] + box[3]) / 2])
        column, row = column[0], row[0]
        cell_mw[row, column] += watts * 1000.0
        if name in clock_cells:
            clock_mw[row, column] += watts * 1000.0
            clock_count[row, column] += 1
        if name in units:
            unit_mw[units[name]][row, column] += watts * 1000.0
            unit_cells[units[name]] += 1

    area = grid.area_mm2()
    density = cell_mw / 1000.0 / area
    unit_names = sorted(name for name in unit_mw if name != "clock tree")
    stacked = np.stack([unit_mw[name] for name in unit_names])
    main_unit = np.array(unit_names, dtype=object)[stacked.argmax(0)]
    main_share = np.divide(stacked.max(0), stacked.sum(0), out=np.zeros_like(cell_mw), where=stacked.sum(0) > 0)

    # hot-spot rules
    logic = core & (cell_mw > 0)
    if not logic.any():
        raise InputError("no tile of the core holds cell power")
    median = {key: float(np.nanmedian(tiles[key][logic])) for key in ("local_VDD", "local_VSS")}
    median["density"] = float(np.median(density[logic]))
    median["source"] = "this run"
    if args.reference:
        # thresholds held at an earlier layout's medians, so that a change is judged against fixed bars
        try:
            reference = json.loads(Path(args.reference).read_text())
            median = {key: float(reference[key]) for key in ("local_VDD", "local_VSS", "density")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise InputError(f"cannot read the reference medians {args.reference}: {error!r}")
        median["source"] = str(args.reference)
    hot_local = core & ((np.nan_to_num(tiles["local_VDD"]) > HOT_FACTOR * median["local_VDD"])
                        | (np.nan_to_num(tiles["local_VSS"]) > HOT_FACTOR * median["local_VSS"]))
    hot_density = core & (density > HOT_FACTOR * median["density"])
    hot_clock = clock_count > args.clock_limit
    hot = hot_local | hot_density | hot_clock

    out.mkdir(parents=True, exist_ok=True)

    # pictures
    worst_local = np.fmax(tiles["local_VDD"], tiles["local_VSS"])
    gap = np.full((grid.rows * TILE_PIXELS, TILE_PIXELS, 3), 255, np.uint8)
    figures = [panel(worst_local, np.nanmax(worst_local), hot_local, core),
               panel(density, density[core].max(), hot_density, core),
               panel(clock_count.astype(float), max(clock_count.max(), 1), hot_clock, core)]
    write_png(out / "tiles.png", np.concatenate([figures[0], gap, figures[1], gap, figures[2]], axis=1))

    context = {"args": args, "grid": grid, "nets": nets, "tiles": tiles, "core": core, "logic": logic,
               "median": median, "density": density, "cell_mw": cell_mw, "macro_mw": macro_mw, "clock_mw": clock_mw,
               "clock_count": clock_count, "main_unit": main_unit, "main_share": main_share,
               "unit_mw": unit_mw, "unit_cells": unit_cells, "hot": hot, "hot_local": hot_local,
               "hot_density": hot_density, "hot_clock": hot_clock, "layout": layout, "power": power,
               "cut_ohms": cut_ohms, "sheet": sheet, "layout_note": layout_note}
    medians = {key: median[key] for key in ("local_VDD", "local_VSS", "density")}
    medians["note"] = f"medians of the core tiles, written by scripts/ir_tiles.py from {args.run}"
    (out / "medians.json").write_text(json.dumps(medians, indent=1) + "\n")
    write_tile_csv(out / "tiles.csv", context)
    (out / "hotspots.rst").write_text(report(context))
    print(summary(context))
    return 0


def write_tile_csv(path, context):
    grid, tiles = context["grid"], context["tiles"]
    columns = [("drop_vdd_mv", "drop_VDD", 1.0, 3), ("drop_vss_mv", "drop_VSS", 1.0, 3),
               ("drop_vdd_125_mv", "drop_VDD", OVERDRIVE, 3), ("drop_vss_125_mv", "drop_VSS", OVERDRIVE, 3),
               ("local_vdd_mv", "local_VDD", 1.0, 3), ("local_vss_mv", "local_VSS", 1.0, 3),
               ("via_vdd_mv", "via_VDD", 1.0, 3), ("via_vss_mv", "via_VSS", 1.0, 3),
               ("local_wide_vdd_mv", "wide_VDD", 1.0, 3), ("local_wide_vss_mv", "wide_VSS", 1.0, 3)]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "core"]
                        + [name for name, *_ in columns]
                        + ["cell_mw", "macro_mw", "cell_w_mm2", "clock_buffers", "clock_mw", "unit", "unit_share",
                           "hot"])
        for row in range(grid.rows):
            for column in range(grid.columns):
                cell_mw = context["cell_mw"][row, column]
                writer.writerow([column, row, *(f"{value:.2f}" for value in grid.box(column, row)),
                                 int(context["core"][row, column])]
                                + [fmt(tiles[key][row, column] * scale, digits) for _, key, scale, digits in columns]
                                + [fmt(cell_mw, 4), fmt(context["macro_mw"][row, column], 4),
                                   fmt(context["density"][row, column], 3), context["clock_count"][row, column],
                                   fmt(context["clock_mw"][row, column], 4),
                                   context["main_unit"][row, column] if cell_mw > 0 else "",
                                   fmt(context["main_share"][row, column], 2), flags_of(context, row, column)])


def flags_of(context, row, column):
    return "".join(code for code, key in (("L", "hot_local"), ("P", "hot_density"), ("C", "hot_clock"))
                   if context[key][row, column])


def worst_rail(tiles, key, row, column):
    vdd, vss = tiles[f"{key}_VDD"][row, column], tiles[f"{key}_VSS"][row, column]
    return "VDD" if np.nan_to_num(vdd, nan=-1.0) >= np.nan_to_num(vss, nan=-1.0) else "VSS"


def tile_unit(context, pins, index):
    column, row, _ = context["grid"].index([pins["x"][index]], [pins["y"][index]])
    return context["main_unit"][row[0], column[0]]


def tap_distance(context, rail, box):
    dbu = context["layout"]["dbu"]
    taps = context["layout"]["taps"].get(rail, [])
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return min((math.hypot(x - tx / dbu, y - ty / dbu) for tx, ty in taps), default=math.nan)


def group_summary(context, group):
    grid, tiles = context["grid"], context["tiles"]
    index = tuple(np.array(group).T)
    boxes = [grid.box(column, row) for row, column in group]
    unit_power = Counter({name: float(table[index].sum()) for name, table in context["unit_mw"].items()
                          if name != "clock tree"})
    unit, unit_value = unit_power.most_common(1)[0]
    total = sum(unit_power.values())
    local = np.fmax(tiles["local_VDD"][index], tiles["local_VSS"][index])
    worst = int(np.nanargmax(local)) if not np.isnan(local).all() else 0
    row, column = group[worst]
    rail = worst_rail(tiles, "local", row, column)
    return {
        "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)),
        "tiles": len(group), "unit": unit, "share": unit_value / total if total else 0.0,
        "flags": "".join(code for code, key in (("L", "hot_local"), ("P", "hot_density"), ("C", "hot_clock"))
                         if context[key][index].any()),
        "local": float(local[worst]), "rail": rail, "via": float(tiles[f"via_{rail}"][row, column]),
        "wide": float(tiles[f"wide_{rail}"][row, column]),
        "tap": tap_distance(context, rail, grid.box(column, row)),
        "drop": float(np.nanmax(np.fmax(tiles["drop_VDD"][index], tiles["drop_VSS"][index]))),
        "density": float(context["density"][index].max()),
        "clock": int(context["clock_count"][index].sum()),
        "clock_peak": int(context["clock_count"][index].max()),
    }


def hotspot_table(context):
    groups = sorted((group_summary(context, group) for group in clusters(context["hot"])),
                    key=lambda item: -np.nan_to_num(item["local"]))
    rows = [[f"{item['box'][0]:.0f}-{item['box'][2]:.0f}", f"{item['box'][1]:.0f}-{item['box'][3]:.0f}",
             item["tiles"], item["flags"], f"{item['unit']} ({100 * item['share']:.0f}%)",
             f"{fmt(item['local'], 3)} {item['rail']}", fmt(item["via"], 3), fmt(item["wide"], 3),
             fmt(item["drop"], 2), fmt(item["tap"], 0), fmt(item["density"], 3),
             f"{item['clock']} ({item['clock_peak']})"]
            for item in groups]
    return groups, rst_table(
        "The following table gives each group of touching hot tiles, worst local drop first. The unit is the "
        "one with the most cell power in the group, and the tap distance is measured from the tile of the "
        "worst local drop to the nearest tap of its rail.",
        ["x (um)", "y (um)", "Tiles", "Flags", "Unit (power share)", "Local (mV)", "Via part (mV)",
         "Local, wide stacks (mV)", "Drop (mV)", "Tap (um)", "Density (W/mm2)", "Clock buffers (peak)"], rows)


def acs_region(context):
    owned = (context["main_unit"] == ACS_UNIT) & (context["main_share"] > 0.5) & (context["cell_mw"] > 0)
    groups = clusters(owned)
    if not groups:
        return None
    group = max(groups, key=len)
    summary = group_summary(context, group)
    index = tuple(np.array(group).T)
    tiles, median = context["tiles"], context["median"]
    local = np.fmax(tiles["local_VDD"][index], tiles["local_VSS"][index])
    via = np.where(tiles["local_VDD"][index] >= tiles["local_VSS"][index], tiles["via_VDD"][index],
                   tiles["via_VSS"][index])
    tracks, used, occupancy = metal5_use(context["layout"], summary["box"])
    summary.update({
        "acs_mw": float(context["unit_mw"][ACS_UNIT][index].sum()),
        "acs_total_mw": float(context["unit_mw"][ACS_UNIT].sum()),
        "local_median": float(np.nanmedian(local)),
        "core_median": max(median["local_VDD"], median["local_VSS"]),
        "via_share": float(np.nanmedian(via / local)),
        "hot": int(context["hot"][index].sum()),
        "density_median": float(np.median(context["density"][index])),
        "tracks": tracks, "used": used, "occupancy": occupancy,
    })
    return summary


def clock_table(context):
    grid, tiles = context["grid"], context["tiles"]
    rows = []
    for row, column in sorted(zip(*np.nonzero(context["hot_clock"])),
                              key=lambda item: -context["clock_mw"][item]):
        box = grid.box(column, row)
        rail = worst_rail(tiles, "local", row, column)
        cell_mw = context["cell_mw"][row, column]
        rows.append([f"{box[0]:.0f}", f"{box[1]:.0f}", context["clock_count"][row, column],
                     fmt(context["clock_mw"][row, column], 3),
                     f"{100 * context['clock_mw'][row, column] / cell_mw:.0f}" if cell_mw else "",
                     f"{fmt(tiles[f'local_{rail}'][row, column], 3)} {rail}", context["main_unit"][row, column]])
    return rst_table(
        f"The following table gives the tiles with more than {context['args'].clock_limit} clock-tree buffers, the "
        "largest clock power first.",
        ["x (um)", "y (um)", "Buffers", "Clock (mW)", "Clock share (%)", "Local (mV)", "Unit"], rows)


def unit_rows(context):
    tiles, core = context["tiles"], context["core"]
    rows = []
    for unit in sorted(context["unit_mw"], key=lambda name: -context["unit_mw"][name].sum()):
        table = context["unit_mw"][unit]
        owned = core & (context["main_unit"] == unit) & (context["cell_mw"] > 0)
        local = np.fmax(tiles["local_VDD"], tiles["local_VSS"])[owned]
        rows.append([unit, context["unit_cells"][unit], fmt(table.sum(), 2), int(owned.sum()),
                     fmt(float(np.nanmax(local)) if local.size else math.nan, 3),
                     fmt(float(context["density"][owned].max()) if owned.any() else math.nan, 3),
                     int(context["clock_count"][owned].sum()),
                     int((context["hot"] & owned).sum())])
    return rows


def sram_rows(context):
    by_macro = defaultdict(dict)
    for result in context["nets"].values():
        pins = result["pins"]
        for index, terminal in enumerate(pins["terminal"]):
            if terminal not in ("VDD", "VSS"):
                by_macro[pins["name"][index]][terminal] = pins["drop"][index] * 1000.0
    rows = []
    for name in sorted(by_macro):
        drops = by_macro[name]
        worst = max(drops.values())
        rows.append([name.replace(".u_macro", ""), fmt(context["power"].get(name, 0.0) * 1000.0, 2),
                     *(fmt(drops.get(terminal, math.nan), 2) for terminal in ("VDD!", "VDDARRAY!", "VSS!")),
                     fmt(worst * OVERDRIVE, 2)])
    return rows


def band_summary(context):
    grid, tiles, core = context["grid"], context["tiles"], context["core"]
    worst = np.fmax(tiles["drop_VDD"], tiles["drop_VSS"])
    medians = [float(np.nanmedian(worst[row][core[row]])) if core[row].any() else -1.0 for row in range(grid.rows)]
    row = int(np.argmax(medians))
    column = int(np.nanargmax(np.where(core[row], worst[row], np.nan)))
    rail = worst_rail(tiles, "drop", row, column)
    local = np.fmax(tiles["local_VDD"][row], tiles["local_VSS"][row])[core[row]]
    return {"y0": grid.box(0, row)[1], "y1": grid.box(0, row)[3], "median": medians[row],
            "worst": float(worst[row, column]), "rail": rail, "x0": grid.box(column, row)[0],
            "x1": grid.box(column, row)[2], "unit": context["main_unit"][row, column],
            "worst_local": float(tiles[f"local_{rail}"][row, column]),
            "tap": tap_distance(context, rail, grid.box(column, row)),
            "local": float(np.nanmax(local)), "local_median": float(np.nanmedian(local))}


def method_lines(context):
    lines = []
    for net, result in context["nets"].items():
        corrections = result["corrections"][result["serves"]] * 1e6
        lines.append((net, float(np.median(result["stack_ohms"])), float(np.median(result["wide_ohms"])),
                      result["fit_ohms"], len(result["stack_ohms"]), result["fit_points"],
                      float(np.percentile(corrections, 99)) if corrections.size else 0.0,
                      float(corrections.max()) if corrections.size else 0.0, result["unfed"],
                      result["pins"]["resolution"] * 1e6))
    return lines


def heading(text, rule="="):
    return f"{text}\n{rule * len(text)}\n"


def report(context):
    args, grid, median = context["args"], context["grid"], context["median"]
    limit_mv = args.supply * 1000.0 * args.limit_pct / 100.0
    parts = [f"{'=' * 19}\nStatic drop by tile\n{'=' * 19}\n"]
    parts.append(
        f"The die is cut into {args.tile:g} um tiles from its lower left corner, {grid.columns} columns by "
        f"{grid.rows} rows, the last column and row cut short by the die edge. A core tile holds at least one "
        f"cell supply pin ({int(context['core'].sum())} tiles). Drops are those of the power-virus window and "
        f"are scaled by {OVERDRIVE} for the overdrive case, against a limit of {limit_mv:.1f} mV "
        f"({args.limit_pct}%) at the virus power. The local drop is the part below the TopMetal1 strap, in the "
        f"rail via stack and the {RAIL_LAYER} rail. The wide-stack figure repeats it with "
        + ", ".join(f"{cuts} {layer}" for layer, cuts in WIDE_STACK_CUTS.items())
        + " cuts a stack at the same stack current.\n")

    rows = []
    for net, result in context["nets"].items():
        pins = result["pins"]
        worst = int(np.argmax(pins["drop"]))
        local = result["local"][worst] * 1000.0
        rows.append([net, f"{pins['drop'][worst] * 1000.0:.2f}", f"{pins['drop'][worst] * OVERDRIVE * 1000.0:.2f}",
                     f"{100 * pins['drop'][worst] / args.supply:.2f}",
                     f"{pins['x'][worst]:.0f}, {pins['y'][worst]:.0f}", tile_unit(context, pins, worst),
                     fmt(local, 3), f"{np.max(result['drop_wide']) * 1000.0:.2f}"])
    parts.append(rst_table(
        "The following table gives the worst pin of each rail with the unit of its tile, its local drop, and "
        "the worst pin of the rail if every rail stack had the wide cut counts.",
        ["Rail", "Drop (mV)", f"At {OVERDRIVE}x (mV)", "Drop (%)", "Pin (um)", "Unit", "Local (mV)",
         "Wide stacks (mV)"], rows))

    parts.append("\n" + heading("Rules"))
    parts.append(rst_table(
        "A tile is a hot spot when one of the following holds. "
        + (f"The medians are taken over the {int(context['logic'].sum())} core tiles that hold cell power."
           if median["source"] == "this run" else
           f"The medians are those of an earlier layout ({median['source']}), held as fixed bars."),
        ["Flag", "Rule", "Core median"],
        [["L", f"Local drop on either rail above {HOT_FACTOR:g} times the core median",
          f"VDD {median['local_VDD']:.3f} mV, VSS {median['local_VSS']:.3f} mV"],
         ["P", f"Cell power density above {HOT_FACTOR:g} times the core median", f"{median['density']:.3f} W/mm2"],
         ["C", f"More than {args.clock_limit} clock-tree buffers, the layout flow's limit", ""]], [10, 60, 30]))
    parts.append(
        "A P tile marks where the current is drawn, which no grid change lowers; it is cleared when its local "
        "drop is under the L bar on both rails, that is when it is not also an L tile. A tile is therefore left "
        f"hot by the rule when it is flagged L or C: {int(left_hot(context).sum())} tiles here.\n")

    parts.append("\n" + heading("Hot spots"))
    _, table = hotspot_table(context)
    parts.append(table)

    acs = acs_region(context)
    parts.append("\n" + heading("ACS array"))
    if acs is None:
        parts.append(f"No tile has most of its cell power in {ACS_UNIT}.\n")
    else:
        parts.append(
            f"The ACS array and butterfly shuffle ({ACS_UNIT}) take {acs['acs_total_mw']:.2f} mW, of which "
            f"{acs['acs_mw']:.2f} mW lie in {acs['tiles']} touching tiles where the unit has most of the cell "
            f"power, x = {acs['box'][0]:.0f} to {acs['box'][2]:.0f} um and y = {acs['box'][1]:.0f} to "
            f"{acs['box'][3]:.0f} um. {acs['hot']} of them are hot. The local drop there is {acs['local_median']:.3f} "
            f"mV at the median and {acs['local']:.3f} mV ({acs['rail']}) at worst, against a core median of "
            f"{acs['core_median']:.3f} mV, and the via stack takes {100 * acs['via_share']:.0f}% of it. Cell power "
            f"density is {acs['density_median']:.3f} W/mm2 at the median and {acs['density']:.3f} W/mm2 at "
            f"peak. Signal wires use {acs['used']} of the {acs['tracks']} Metal5 tracks that cross the region "
            f"({METAL5_PITCH_UM} um pitch), and fill {100 * acs['occupancy']:.1f}% of their length.\n")

    parts.append("\n" + heading("Clock-buffer clusters"))
    parts.append(clock_table(context))

    band = band_summary(context)
    parts.append("\n" + heading("Band farthest from the taps"))
    parts.append(
        f"The tile row at y = {band['y0']:.0f} to {band['y1']:.0f} um has the highest median drop, "
        f"{band['median']:.2f} mV ({band['median'] * OVERDRIVE:.2f} mV at {OVERDRIVE} times). Its worst tile, "
        f"x = {band['x0']:.0f} to {band['x1']:.0f} um ({band['unit']}), reaches {band['worst']:.2f} mV on "
        f"{band['rail']}, {band['tap']:.0f} um from the nearest {band['rail']} tap, of which "
        f"{band['worst_local']:.3f} mV is local. The local drop in the row is {band['local_median']:.3f} mV at "
        f"the median and {band['local']:.3f} mV at worst, and the rest of the drop lies in the straps above.\n")

    parts.append("\n" + heading("SRAM supply pins"))
    parts.append(rst_table(
        "The following table gives the drop at each SRAM supply pin and the worst of them at "
        f"{OVERDRIVE} times the virus power.",
        ["Macro", "Power (mW)", "VDD! (mV)", "VDDARRAY! (mV)", "VSS! (mV)", f"Worst at {OVERDRIVE}x (mV)"],
        sram_rows(context)))

    parts.append("\n" + heading("Units"))
    parts.append(rst_table(
        "The following table gives each unit's cells and power, and the tiles in which it has the most cell "
        "power. Unnamed cells take the unit of the cells and nets they connect to.",
        ["Unit", "Cells", "Power (mW)", "Tiles", "Worst local (mV)", "Peak density (W/mm2)", "Clock buffers",
         "Hot tiles"], unit_rows(context)))

    lines = method_lines(context)
    cuts = ", ".join(f"{layer} {ohms:g}" for layer, ohms in context["cut_ohms"].items())
    parts.append("\n" + heading("Method"))
    parts.append(
        f"The local drop of a cell pin is its drop less the drop of the TopMetal1 strap above the nearest rail "
        f"via stack on the same {RAIL_LAYER} rail. The strap's drop is that of the stack's {RAIL_LAYER} node "
        f"less the stack current times the stack resistance. The node's drop is taken from the cell pin nearest "
        f"the stack and corrected by the rail current over the piece of rail between them ({RAIL_LAYER} "
        f"{context['sheet']:g} ohm/sq from the technology LEF). The stack resistance adds, over its via arrays, "
        f"the cut resistance divided by the cut count, with the counts from the DEF via definitions and the "
        f"resistances from the cut table of the run, in ohm a cut: {cuts}. {context['layout_note']}.\n")
    parts.append(rst_table(
        "The stack resistance is checked against the sign-off voltages by a least-squares fit over three "
        "neighbouring stacks of each strap, whose TopMetal1 drop is nearly straight. The following table gives "
        "the figures that bound the error.",
        ["Rail", "Stack (ohm)", "Wide stack (ohm)", "Fit (ohm)", "Stacks", "Fit points",
         "Rail correction p99 / max (uV)", "Pins on rails with no stack", "Voltage step (uV)"],
        [[net, f"{nominal:.2f}", f"{wide:.2f}", f"{fitted:.2f}", stacks, points, f"{p99:.1f} / {peak:.1f}", unfed,
          f"{step:g}"] for net, nominal, wide, fitted, stacks, points, p99, peak, unfed, step in lines]))
    spread = max(abs(fitted / nominal - 1.0) for _, nominal, _, fitted, *_ in lines)
    parts.append(f"\nThe via part of the local drop is therefore known to within {100 * spread:.0f}%, and the "
                 "rail part to the voltage step of the pin file plus the rail correction.\n")
    return "\n".join(parts)


def summary(context):
    grid, tiles, core = context["grid"], context["tiles"], context["core"]
    lines = []
    for net in ("VDD", "VSS"):
        drop, local = tiles[f"drop_{net}"], tiles[f"local_{net}"]
        row, column = np.unravel_index(np.nanargmax(np.where(core, local, np.nan)), local.shape)
        box = grid.box(column, row)
        lines.append(f"ir_tiles: {net} worst drop {np.nanmax(drop):.2f} mV ({np.nanmax(drop) * OVERDRIVE:.2f} mV "
                     f"at {OVERDRIVE}x), worst local {local[row, column]:.3f} mV in tile {box[0]:.0f},{box[1]:.0f} "
                     f"({context['main_unit'][row, column]}), via part {tiles[f'via_{net}'][row, column]:.3f} mV")
    density = np.where(core, context["density"], np.nan)
    row, column = np.unravel_index(np.nanargmax(density), density.shape)
    box = grid.box(column, row)
    lines.append(f"ir_tiles: peak cell power density {density[row, column]:.3f} W/mm2 "
                 f"({context['cell_mw'][row, column]:.3f} mW) in tile {box[0]:.0f},{box[1]:.0f} "
                 f"({context['main_unit'][row, column]})")
    count = context["clock_count"]
    row, column = np.unravel_index(count.argmax(), count.shape)
    box = grid.box(column, row)
    lines.append(f"ir_tiles: most clock buffers {count[row, column]} ({context['clock_mw'][row, column]:.3f} mW) "
                 f"in tile {box[0]:.0f},{box[1]:.0f}; {int(count.sum())} in all, {context['clock_mw'].sum():.2f} mW")
    lines.append(f"ir_tiles: {int(context['hot'].sum())} hot tiles in {len(clusters(context['hot']))} groups "
                 f"(L {int(context['hot_local'].sum())}, P {int(context['hot_density'].sum())}, "
                 f"C {int(context['hot_clock'].sum())})")
    lines.append(f"ir_tiles: {int(left_hot(context).sum())} tiles left hot (L or C); "
                 f"{int((context['hot_density'] & ~context['hot_local']).sum())} of "
                 f"{int(context['hot_density'].sum())} P tiles cleared (local drop under the L bar)")
    for net, nominal, wide, fitted, *_ in method_lines(context):
        lines.append(f"ir_tiles: {net} rail stack {nominal:.2f} ohm from the cut table, {fitted:.2f} ohm fitted "
                     f"to the pin voltages, {wide:.2f} ohm with wide stacks")
    return "\n".join(lines)


if __name__ == "__main__":
    sys.exit(main())
