#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_runs.py    Testbench runs on patched RTL copies
# ---------------------------------------------------------------------------
"""Run every testbench run of design.json on a copy of the RTL with one
patch applied, and say whether an assertion of the patched file stops it.

The unpatched copy runs first and must pass every run, or nothing is judged.
A patch is caught when at least one run fails on an assertion in the file
that the patch changes. Exit 0 when every patch is caught, 1 otherwise.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ASSERT_FAILED = re.compile(r"%Error: (\S+\.sv):(\d+): Assertion failed in (\S+?):")
BUILD_SECONDS = 1800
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


def build(args, folder):
    rtl = folder / "rtl"
    package = sorted(rtl.glob("*_pkg.sv"))
    sources = package + sorted(set(rtl.glob("*.sv")) - set(package))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.threads), "-Mdir", str(folder / "obj"), "--top-module", args.top, "-o", "bench"]
    command += [str(p) for p in package] + args.bench + sorted(str(p) for p in Path("tb/models").glob("*.v"))
    command += [str(p) for p in sources if p not in package] + [args.cell_model]
    log = folder / "build.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"the build of {folder.name} timed out")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        fail(f"the build of {folder.name} failed, see {log}")
    return binary


def run(binary, plusargs, period, log):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + "\ntimeout\n")
        return "timeout", ""
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--cell-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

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
    binary = build(args, control)
    for plusargs in runs:
        name = re.sub(r"\W+", "_", plusargs).strip("_")
        status, output = run(binary, plusargs, period, control / f"{name}.log")
        lines = [line for line in output.strip().splitlines() if not line.startswith("- ")]
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        if not passed or ASSERT_FAILED.search(output):
            fail(f"the unpatched RTL fails run {plusargs} (status {status}), see {control}/{name}.log")
        rows.append(("none", plusargs, "pass", "-"))

    # Patches
    missed = []
    for patch in [Path(p) for p in args.patches]:
        folder = work / patch.stem
        changed = stage(Path(args.rtl), folder, patch)
        binary = build(args, folder)
        caught = False
        for plusargs in runs:
            name = re.sub(r"\W+", "_", plusargs).strip("_")
            status, output = run(binary, plusargs, period, folder / f"{name}.log")
            own = [scope for path, _, scope in ASSERT_FAILED.findall(output) if Path(path).name == changed]
            if own:
                caught = True
                rows.append((patch.stem, plusargs, "assertion", own[0].rsplit(".", 1)[-1]))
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
