#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff.py    Sign-off run match, figures and hand-off README
# ---------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path


def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        sys.exit(f"handoff.py: {path} is missing, run the sign-off first")
    return json.loads(path.read_text())


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ---------------------------------------------------------------------------
# Run match
# ---------------------------------------------------------------------------

def match(args):
    inputs = read_report(args.run)["inputs"]
    layout = args.layout.rstrip("/") + "/"
    names = [name for name in inputs if name.startswith((layout, "constraints/"))]
    if not any(name.startswith(layout) for name in names):
        sys.exit(f"handoff.py: {args.run} names no layout in {args.layout}")
    unread = [name for name in args.sdc if name not in inputs]
    for name in unread:
        print(f"handoff.py: {args.run} did not read {name}")

    # Copies in a hand-off folder stand for the layout folder's files
    files = {name: Path(name) for name in names}
    if args.copies:
        files.update((name, Path(args.copies) / Path(name).name) for name in names if name.startswith(layout))
    changed = [name for name in names if not files[name].is_file() or digest(files[name]) != inputs[name]]
    for name in changed:
        if files[name] == Path(name):
            print(f"handoff.py: {name} has changed since the run in {args.run}")
        else:
            print(f"handoff.py: {files[name]} differs from {name} in the run in {args.run}")
    if unread or changed:
        return 1
    where = f", with the layout copies in {args.copies}" if args.copies else ""
    print(f"handoff.py: {len(names)} layout and constraint files match {args.run}{where}")
    return 0


def figure(args):
    figures = read_report(args.run)["figures"]
    if args.name not in figures:
        sys.exit(f"handoff.py: {args.run} has no figure {args.name}")
    print(figures[args.name])
    return 0


# ---------------------------------------------------------------------------
# README
# ---------------------------------------------------------------------------

def size(path):
    count = path.stat().st_size
    for unit in ("bytes", "kB", "MB", "GB"):
        if count < 1000 or unit == "GB":
            return f"{count} {unit}" if unit == "bytes" else f"{count:.1f} {unit}"
        count /= 1000


def table(intro, widths, rows):
    lines = paragraph(intro) + [".. list-table::", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def heading(title, mark="="):
    return [title, mark * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def die_size(def_path):
    units = 1000
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    sys.exit(f"handoff.py: {def_path} has no DIEAREA")


def drop(run, net):
    path = Path(run) / "ir" / f"{net}.log"
    text = path.read_text() if path.is_file() else ""
    volts = re.search(r"Worstcase IR drop\s*:\s*(\S+)", text)
    share = re.search(r"Percentage drop\s*:\s*(\S+)", text)
    if not volts or not share:
        return "not reported", "not reported"
    return f"{1000 * float(volts.group(1)):.2f}", share.group(1)


MODES = [("func", "Functional mode"), ("shift", "Scan shift mode"), ("mbist", "Memory test mode")]


def arrivals(path):
    text = path.read_text()
    found = dict((clock, float(mean)) for mean, clock in
                 re.findall(r"registers, (\d+\.\d+) ns for\n# (\w+) at the", text))
    if not found or re.search(r"at_mean_arrival|^source ", text, re.MULTILINE):
        sys.exit(f"handoff.py: {path} does not give its port delays against the plain clocks")
    return found


def core_period(path):
    found = re.search(r"^set core_period\s+(\S+)", path.read_text(), re.MULTILINE)
    if not found:
        sys.exit(f"handoff.py: {path} sets no core_period")
    return found.group(1)


def grade_sentence(folder, grade, corner):
    func, mbist = (core_period(folder / f"ambd_{mode}_{corner}.sdc") for mode in ("func", "mbist"))
    if func == mbist:
        clock = f"{func} ns in the functional and memory test modes"
    else:
        clock = f"{func} ns in the functional mode and {mbist} ns in the memory test mode"
    return f"These are the views of its {grade}, with ``clk_core`` at {clock}. "


def readme(args):
    folder = Path(args.dir)
    report = read_report(args.run)
    corners = args.corner
    failed = [name for name, check in report["checks"].items()
              if isinstance(check, dict) and check.get("status") == "fail"]
    width, height = die_size(folder / "ambd.def")

    contents = [
        ("ambd.gds", "Layout with the SRAMs merged in"),
        ("ambd.def", "Routed layout"),
        ("ambd.v", "Routed netlist without the fill cells"),
        ("ambd.lef", "Abstract of the block"),
    ]
    contents += [(f"ambd_{name}.lib", f"Timing view at the {name} corner") for name, _, _ in corners]
    contents += [(f"ambd_{pvt}.spef", f"Parasitics at the {name} corner") for name, pvt, _ in corners]
    contents += [(f"ambd_{mode}_{name}.sdc", f"{title} constraints at the {name} corner")
                 for mode, title in MODES for name, _, _ in corners]
    contents += [(f"ambd_model_{name}.sdc", f"Functional constraints that the {name} view was written from")
                 for name, _, _ in corners]
    contents += [
        ("ir/VDD.voltage.csv", "Voltage at every VDD pin of every instance"),
        ("ir/VSS.voltage.csv", "Voltage at every VSS pin of every instance"),
        ("ir_map.png", "Static drop of VDD (left) and VSS (right)"),
    ]
    missing = [name for name, _ in contents if not (folder / name).is_file()]
    if missing:
        sys.exit(f"handoff.py: missing in {folder}: {' '.join(missing)}")

    verdict = f"The run's verdict was {report['verdict']}"
    verdict += f", with these checks failed: {', '.join(failed)}." if failed else "."
    lines = ["=" * 19, "AMBD Hand-off Views", "=" * 19, ""]
    grade = grade_sentence(folder, args.grade, corners[0][0]) if args.grade else ""
    lines += paragraph(
        f"AMBD is a flat IHP SG13G2 block with the top cell ``ambd``, {width:g} um wide and "
        f"{height:g} um high. {grade}This folder holds its routed layout and the views that a chip is "
        f"assembled and timed with. They were written from the sign-off run in ``{args.run}``, "
        f"whose layout and mode constraints they match. {verdict}")

    lines += heading("1 Files")
    lines += table("The following table lists the files of the folder.", "28 12 60",
                   [("File", "Size", "Contents")]
                   + [(f"``{name}``", size(folder / name), text) for name, text in contents])

    lines += heading("2 Corners")
    lines += table("The following table gives the cell and SRAM Liberty and the parasitics of each "
                   "timing view.", "20 25 25 30",
                   [("View", "Cells", "SRAMs", "Parasitics")]
                   + [(f"``ambd_{name}.lib``", pvt, sram, f"``ambd_{pvt}.spef``")
                      for name, pvt, sram in corners])

    lines += heading("3 Timing Views")
    lines += paragraph(
        "Each view was written in a session of its own, because with several corners loaded "
        "the fast view takes the slow corner's clock-to-output. The views hold the functional "
        "mode, with ``test_mode``, ``scan_en`` and ``mbist_mode`` at 0, so these three pins and "
        "``scan_in`` have no arcs. The resets and ``mbist_start`` have setup arcs only, since "
        "their hold is not timed. The scan outputs keep their arcs, because the views leave out "
        "exceptions given with ``-to``.")
    lines += paragraph(
        "The clock pins carry the insertion delay of the block's tree as clock tree path arcs, "
        "so that the top's tree can be balanced against it. Setup and hold values include the "
        "block's derates of 0.95 and 1.05, while the delay arcs are given without them, so "
        "that the top derates them as any cell. Each view was written from the functional "
        "constraints of its corner without the ``set_driving_cell`` line "
        "(``ambd_model_slow.sdc`` for the slow view), since the views would count the driver "
        "into every arc.")

    lines += heading("4 Constraints")
    lines += paragraph(
        "Each mode has a constraint file for every corner, named ``ambd_MODE_CORNER.sdc``, which "
        "holds ``ambd_common.sdc`` in place of its ``source`` line and needs no other file. Read "
        "a file with the Liberty and parasitics of its corner, and propagate the clocks after "
        "it, as the sign-off does.")
    lines += paragraph(
        "The port budgets count from the mean clock arrival at the registers. That arrival was "
        "measured on the routed layout with the parasitics and propagated clocks of the file's "
        "mode and corner. It is added to every input delay and subtracted from every output "
        "delay, and the delays are given against the clock itself. A file read at another "
        "corner therefore moves every port budget by the difference of the arrivals.")
    rows = [("Corner", "clk_core (ns)", "clk_apb (ns)")]
    for name, _, _ in corners:
        found = [arrivals(folder / f"ambd_{mode}_{name}.sdc") for mode, _ in MODES]
        cells = []
        for clock in ("clk_core", "clk_apb"):
            values = [f"{each[clock]:.3f}" if clock in each else "none" for each in found]
            cells.append(values[0] if len(set(values)) == 1 else " / ".join(values))
        rows.append((name, *cells))
    alike = all(" / " not in cell for row in rows for cell in row)
    lines += table("The following table gives the mean clock arrival that the port delays of each "
                   "corner's files include. " + ("It is the same in every mode." if alike else
                   f"Where the modes differ, the values are given for {', '.join(m for m, _ in MODES)}."),
                   "30 35 35", rows)
    lines += paragraph(
        "The sign-off applied the late derate to this arrival in setup and the early one in hold. "
        "A port path timed with these files can therefore differ from the sign-off by up to 5% "
        "of the arrival, while every other path has the sign-off's slack.")

    lines += heading("5 Abstract")
    lines += paragraph(
        "The abstract blocks every layer from Metal1 to TopMetal2 over the whole die, since the "
        "signals take Metal1 to Metal5 and the grid covers TopMetal1 and TopMetal2. The signal "
        "pins carry their antenna areas. VDD and VSS are reached at their TopMetal2 pins on the "
        "north and south edges.")

    lines += heading("6 Supply Drop")
    rows = [("Rail", "Worst drop (mV)", "Share of the supply (%)")]
    rows += [(net, *drop(args.run, net)) for net in ("VDD", "VSS")]
    lines += table("The following table gives the worst static drop of each rail, with the supply "
                   "fed at the TopMetal2 pins.", "20 40 40", rows)
    lines += paragraph(
        "The map gives the worst drop in each square of 10 um, from blue at none to red at 1.6% "
        "of 1.2 V. Grey squares hold no supply pin of a cell, as over the SRAMs.")

    (folder / "README.rst").write_text("\n".join(lines) + "\n")
    print(f"handoff.py: wrote {folder / 'README.rst'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off run match, figures and hand-off README")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("match", help="fail where the layout or constraints differ from the run's")
    command.add_argument("--run", required=True)
    command.add_argument("--layout", default="build/final", help="folder of the run's layout")
    command.add_argument("--sdc", nargs="*", default=[], help="mode constraints that the run must have read")
    command.add_argument("--copies", help="folder whose copies of the layout files are judged instead")
    command.set_defaults(handler=match)

    command = commands.add_parser("figure", help="print one figure of the run")
    command.add_argument("--run", required=True)
    command.add_argument("name")
    command.set_defaults(handler=figure)

    command = commands.add_parser("readme", help="write README.rst of the hand-off folder")
    command.add_argument("--dir", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--corner", nargs=3, action="append", required=True,
                         metavar=("NAME", "CELLS", "SRAMS"))
    command.add_argument("--grade", help="speed grade that the views belong to, such as '125 MHz grade'")
    command.set_defaults(handler=readme)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
