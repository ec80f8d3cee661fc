#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_runs.py    Testbench runs on patched RTL copies
# ---------------------------------------------------------------------------
"""Run every testbench run of design.json on a copy of the RTL with one
patch applied, and say whether an assertion of the patched file stops it.

The simulator command compiles and runs one run. It is given --top, the
source files and the run's plusargs, and the assertion pattern matches its
message for a failed assertion, with the file and line as groups.

The unpatched copy runs first and must pass every run, or nothing is judged.
A patch is caught when at least one run fails on an assertion in the file
that the patch changes. Exit 0 when every patch is caught, 1 otherwise.
"""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ASSERTION_NAME = re.compile(r"(\w+)\s*:\s*assert\b")
RUN_SECONDS = 300


def fail(message):
    print(f"mutant-runs: {message}")
    sys.exit(1)


def stage(rtl, folder, patch):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(rtl, folder / "rtl")
    if patch is None:
        return None
    text = patch.read_text()
    changed = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
    if len(changed) != 1:
        fail(f"{patch}: expected one changed file, found {len(changed)}")
    result = subprocess.run(["patch", "-p1", "-d", str(folder / "rtl"), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
    return changed[0]


def sources(args, folder):
    rtl = folder / "rtl"
    package = sorted(rtl.glob("*_pkg.sv"))
    files = [str(p) for p in package] + args.bench + sorted(str(p) for p in Path("tb/models").glob("*.v"))
    return files + sorted(str(p) for p in set(rtl.glob("*.sv")) - set(package))


def run(args, folder, plusargs, period, log):
    command = shlex.split(args.simulator) + ["--top", args.top] + sources(args, folder)
    command += plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + "\ntimeout\n")
        return "timeout", ""
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    return result.returncode, output


def assertions(args, folder, output, changed=None):
    """Names of the failed assertions in the output, of one file if given."""
    names = []
    for path, line in args.assertion.findall(output):
        source = folder / "rtl" / Path(path).name
        if changed is not None and Path(path).name != changed:
            continue
        if not source.exists():
            names.append(f"{path}:{line}")
            continue
        text = source.read_text().splitlines()
        found = [ASSERTION_NAME.search(text[number]) for number in range(int(line) - 1, max(int(line) - 4, -1), -1)]
        found = [match.group(1) for match in found if match]
        names.append(found[0] if found else f"{path}:{line}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs one run")
    parser.add_argument("--assertion", required=True, help="pattern of a failed assertion, file and line")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()
    try:
        args.assertion = re.compile(args.assertion, re.M)
    except re.error as error:
        fail(f"bad assertion pattern: {error}")
    if args.assertion.groups != 2:
        fail("the assertion pattern must have two groups, the file and the line")

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    args.top = bench["top"]
    args.bench = bench["files"]
    period = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if not runs:
        fail("design.json names no testbench run")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = []

    # Control
    control = work / "control"
    stage(Path(args.rtl), control, None)
    for plusargs in runs:
        name = re.sub(r"\W+", "_", plusargs).strip("_")
        status, output = run(args, control, plusargs, period, control / f"{name}.log")
        lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        if not passed or assertions(args, control, output):
            fail(f"the unpatched RTL fails run {plusargs} (status {status}), see {control}/{name}.log")
        rows.append(("none", plusargs, "pass", "-"))

    # Patches
    missed = []
    for patch in [Path(p) for p in args.patches]:
        folder = work / patch.stem
        changed = stage(Path(args.rtl), folder, patch)
        caught = False
        for plusargs in runs:
            name = re.sub(r"\W+", "_", plusargs).strip("_")
            status, output = run(args, folder, plusargs, period, folder / f"{name}.log")
            own = assertions(args, folder, output, Path(changed).name)
            if own:
                caught = True
                rows.append((patch.stem, plusargs, "assertion", own[0]))
            elif status == 0 and "BENCH FAIL" not in output:
                rows.append((patch.stem, plusargs, "pass", "-"))
            else:
                rows.append((patch.stem, plusargs, f"fails otherwise ({status})", "-"))
        if not caught:
            missed.append(patch.stem)

    width = max(len(r[1]) for r in rows)
    text = [f"{'patch':24s} {'run':{width}s} {'result':22s} assertion"]
    text += [f"{p:24s} {r:{width}s} {s:22s} {a}" for p, r, s, a in rows]
    for patch in [Path(p).stem for p in args.patches]:
        verdict = "not caught" if patch in missed else "caught"
        text.append(f"{patch}: {verdict} by an assertion of the patched file")
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if missed:
        fail("not caught: " + ", ".join(missed))
    print("mutant-runs: PASS")


if __name__ == "__main__":
    main()
