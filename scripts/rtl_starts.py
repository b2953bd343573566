#!/usr/bin/env python3
"""Runs a level's design bench on its RTL from several initial states.

Interface, section Reset: every reset leaves the design in one state, and the
timing of the outputs is a function of the inputs alone. The design bench runs
from a start of zeros only, so a register or a combinational variable that
keeps its power-up value through reset (one that no reset or no assignment
reaches) can pass it. Here every run of the bench is built once with
Verilator, whose unknown initial values of variables and memories are then
set at run time, and run from zeros, from all ones and from three random
starts. Each run must end with BENCH PASS from every start, and print the
same report from every start as from zeros, cycle counts included.

usage: scripts/rtl_starts.py [designs/cmp_top.json] [--jobs N] [--out DIR]
The last line is STARTS PASS or STARTS FAIL; the exit status is 0 only with
STARTS PASS.
"""
import argparse
import concurrent.futures
import glob
import json
import re
import os
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEQUENTIAL_MODELS = os.path.join("tests", "scan", "sequential_cells.v")
KIT_CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)\b")

# name: (+verilator+rand+reset value, +verilator+seed value)
STARTS = {
    "zeros": (0, 1),
    "ones": (1, 1),
    "random1": (2, 1),
    "random2": (2, 2),
    "random3": (2, 3),
}
REFERENCE = "zeros"


def fail(message):
    print(f"STARTS FAIL: {message}")
    sys.exit(1)


def expand(patterns, what):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{what}: no file matches {pattern}")
        files += [name for name in matches if name not in files]
    return files


def run_step(command, log, timeout):
    """Runs a command with its output in log; returns its status, or None on a time-out."""
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       cwd=ROOT, start_new_session=True)
        except OSError as error:
            handle.write(f"could not start: {error}\n")
            return -1
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # the compiler runs in child processes of verilator, so the whole group is ended
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def report(log):
    """The bench's own lines: Verilator's lines, which start with '- ', are left out."""
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    return [line for line in lines if not line.startswith("- ") and line.strip()]


def judge(lines, status):
    """None for a passing run, else what failed."""
    if status is None:
        return "timed out"
    if status != 0:
        return f"ended with status {status}"
    if not lines:
        return "printed nothing"
    for line in lines:
        if line.startswith("BENCH FAIL") or line.startswith("%Error") or "Assertion failed" in line:
            errors = [text for text in lines if text.startswith("ERROR")]
            return f"printed '{line}'" + (f" after '{errors[0]}'" if errors else "")
    if lines[-1] != "BENCH PASS":
        return f"last line is '{lines[-1]}', not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", nargs="?", default="designs/cmp_top.json")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default=None)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--build-timeout", type=int, default=1800)
    args = parser.parse_args()
    os.chdir(ROOT)

    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        top = bench["top"]
        plusargs = list(bench["plusargs"])
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        fail(f"cannot read {args.design}: {error}")
    if not plusargs:
        fail(f"{args.design} gives no bench runs")
    if not os.path.isfile(SEQUENTIAL_MODELS):
        fail(f"missing {SEQUENTIAL_MODELS}")

    out = args.out or os.path.join("build", "checks", "starts", design["top"])
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    sources = expand(design["files"], args.design)
    sources += [name for name in expand(bench["files"], args.design) if name not in sources]

    # the kit cells that the RTL instantiates, modelled as the scan shift simulates them,
    # each under the name of its flavour
    with open(SEQUENTIAL_MODELS) as handle:
        library = handle.read()
    modules = {match.group(1): match.group(0) for match in
               re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", library, re.S | re.M)}
    cells = set()
    for name in sources:
        with open(name, errors="replace") as handle:
            cells |= set(KIT_CELL.findall(handle.read()))
    models = []
    for cell, flavour in sorted(cells):
        if cell not in modules:
            fail(f"{SEQUENTIAL_MODELS} has no model of {cell}, which the sources instantiate")
        models.append(modules[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavour}", 1))
    kit_models = os.path.join(out, "kit_cells.v")
    with open(kit_models, "w") as handle:
        handle.write("// written by scripts/rtl_starts.py from tests/scan/sequential_cells.v\n\n")
        handle.write("\n\n".join(models) + "\n")
    sources = [kit_models] + expand(["macros/*.v"], "macros") + sources
    includes = sorted({os.path.dirname(name) or "." for name in sources})
    includes += [path for path in design.get("inc") or [] if path not in includes]
    includes += [path for path in bench.get("inc") or [] if path not in includes]

    build = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", top, "--Mdir", build,
               "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-MODDUP",
               "-O1", "-CFLAGS", "-O1", "-o", "bench"]
    command += [f"-I{path}" for path in includes] + sources
    started = time.monotonic()
    log = os.path.join(out, "build.log")
    status = run_step(command, log, args.build_timeout)
    if status != 0:
        with open(log, errors="replace") as handle:
            print("".join(handle.readlines()[-15:]), end="")
        fail(f"verilator build {'timed out' if status is None else f'ended with status {status}'}, see {log}")
    binary = os.path.join(build, "bench")
    if not os.path.isfile(binary):
        fail(f"verilator wrote no {binary}")
    print(f"built {top} with {len(sources)} files in {time.monotonic() - started:.0f} s")

    tasks = []
    for run in plusargs:
        name = run.replace("+", "").replace(" ", ",")
        for start, (reset, seed) in STARTS.items():
            tasks.append((name, start, [binary, f"+verilator+seed+{seed}", f"+verilator+rand+reset+{reset}"]
                          + run.split() + [f"+period_ns={period:g}"]))

    def simulate(task):
        name, start, line = task
        log = os.path.join(out, f"{name}.{start}.log")
        with open(log + ".cmd", "w") as handle:
            handle.write(f"cd {ROOT} && {' '.join(line)}\n")
        status = run_step(line, log, args.timeout)
        lines = report(log)
        return name, start, lines, judge(lines, status), log

    started = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, start, lines, problem, log in pool.map(simulate, tasks):
            results[(name, start)] = (lines, problem, log)

    misses = []
    for run in plusargs:
        name = run.replace("+", "").replace(" ", ",")
        reference = results[(name, REFERENCE)][0]
        verdicts = []
        for start in STARTS:
            lines, problem, log = results[(name, start)]
            if problem is None and start != REFERENCE and lines != reference:
                for index, (got, want) in enumerate(zip(lines + [""] * len(reference), reference + [""] * len(lines))):
                    if got != want:
                        problem = f"report differs from the start of zeros at line {index + 1}: '{got}' against '{want}'"
                        break
            if problem is None:
                verdicts.append(f"{start} pass")
            else:
                verdicts.append(f"{start} FAIL")
                misses.append(f"run {name} from {start}: {problem} (see {log})")
        print(f"{name}: " + ", ".join(verdicts))
    print(f"{len(tasks)} runs in {time.monotonic() - started:.0f} s")
    for miss in misses:
        print(miss)
    if misses:
        fail(f"{len(misses)} of {len(tasks)} runs")
    print(f"STARTS PASS: {len(plusargs)} bench runs of {top}, each from {len(STARTS)} starts ({', '.join(STARTS)})")


if __name__ == "__main__":
    main()
