#!/usr/bin/env python3
# Lane-count bench runs

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP_FILE = "rtl/tiler.sv"
LANES_LINE = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)4(\s*,?\s*)$")
LANE_COUNTS = (2, 4, 8)
# Models of the kit cells that the RTL instantiates, as for the reset X check
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
OWN_MODELS = ["tests/models/ICGx1_ASAP7_75t_R.v"]
SIMULATOR_LINE = re.compile(r"^- (Verilator|S i m u l a t i o n|.*: Verilog \$finish)")
# The workload's figures and rates are required at four lanes only
FOUR_LANE_TESTS = ("workload",)


def plusarg(entry, name):
    for word in entry.split():
        if word.startswith("+%s=" % name):
            return word.split("=", 1)[1]
    return None


def lane_copy(lanes, folder):
    with open(os.path.join(ROOT, TOP_FILE)) as handle:
        lines = handle.read().split("\n")
    matches = [index for index, line in enumerate(lines) if LANES_LINE.match(line)]
    if len(matches) != 1:
        raise RuntimeError("%s has %d lines 'parameter int LANES = 4', expected exactly one"
                           % (TOP_FILE, len(matches)))
    index = matches[0]
    lines[index] = LANES_LINE.sub(r"\g<1>%d\g<2>" % lanes, lines[index])
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "tiler.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def build(design, lanes, folder, log_path):
    copy = lane_copy(lanes, folder)
    bench = design["bench"]
    sources = [copy if name == TOP_FILE else name for name in design["files"]]
    if copy not in sources:
        raise RuntimeError("design.json files do not name %s" % TOP_FILE)
    includes = ["+incdir+%s" % name for name in design.get("inc", []) + bench.get("inc", [])]
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = [os.path.join(kit, name) for name in KIT_MODELS] + OWN_MODELS
    missing = [name for name in models if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        raise RuntimeError("missing cell models: " + " ".join(missing))

    # Let warnings pass, as the bench's own build does
    command = (["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                "-Wno-fatal", "-j", "2", "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj_dir")]
               + includes + sources + bench["files"] + models)
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj_dir", "V" + bench["top"])
    if result.returncode != 0 or not os.path.isfile(binary):
        raise RuntimeError("verilator exit code %d, see %s" % (result.returncode, log_path))
    return binary


def run(binary, arguments, log_path, timeout):
    command = [binary] + arguments
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log.read().split("\n")[1:] if line.strip()]
    bench_lines = [line for line in lines if not SIMULATOR_LINE.match(line)]
    last = bench_lines[-1] if bench_lines else "(no output)"
    if code is None:
        return False, "time-out after %d s, last line: %s" % (timeout, last)
    failure = next((line for line in lines if "BENCH FAIL" in line or re.match("%(Error|Fatal)", line)), None)
    if failure:
        return False, failure
    if code != 0:
        return False, "exit code %d, last line: %s" % (code, last)
    if last != "BENCH PASS":
        return False, "last line: %s" % last
    return True, last


def main():
    parser = argparse.ArgumentParser(description="Run the bench with tiler's LANES changed.")
    parser.add_argument("lanes", nargs="*", type=int, default=[2, 8],
                        help="lane counts, 2 and 8 by default")
    parser.add_argument("--build", default="build/lanes", help="build folder, under the project root")
    parser.add_argument("--case-dir", help="case folder for every lane count, tests/cases/lanesN by default")
    parser.add_argument("--test", action="append", dest="tests", metavar="NAME",
                        help="run only this +test= profile (repeatable)")
    parser.add_argument("--timeout", type=float, default=600, help="seconds per run")
    parser.add_argument("--seed", type=int, default=1, help="Verilator's random seed")
    arguments = parser.parse_args()
    for lanes in arguments.lanes:
        if lanes not in LANE_COUNTS:
            parser.error("LANES must be 2, 4 or 8, not %d" % lanes)

    os.environ["TMPDIR"] = "/tmp"
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    period = "%g" % design["clocks"][0]["period_ns"]

    # Take the bench's runs, leaving out the four-lane ones
    entries = []
    for entry in design["bench"]["plusargs"]:
        test = plusarg(entry, "test")
        if test in FOUR_LANE_TESTS:
            print("%-14s left out, its figures are required at four lanes only" % test)
        elif arguments.tests is None or test in arguments.tests:
            entries.append((test, entry))
    missing = sorted(set(arguments.tests or []) - {test for test, entry in entries})
    if missing:
        sys.exit("no bench run %s" % " ".join(missing))

    failures = []
    total = 0
    for lanes in arguments.lanes:
        folder = os.path.join(ROOT, arguments.build, "lanes%d" % lanes)
        case_dir = arguments.case_dir or ("tests/cases" if lanes == 4 else "tests/cases/lanes%d" % lanes)
        total += len(entries)

        # Build the bench on a copy of the top with LANES changed
        start = time.time()
        try:
            binary = build(design, lanes, folder, os.path.join(folder, "build.log"))
        except (OSError, RuntimeError) as error:
            print("LANES=%d build FAIL: %s" % (lanes, error), flush=True)
            failures += [("LANES=%d %s" % (lanes, test), "not built") for test, entry in entries]
            continue
        print("LANES=%d build ok (%.0f s)" % (lanes, time.time() - start), flush=True)

        # Run each test on the lane count's cases
        for test, entry in entries:
            name = "LANES=%d %s" % (lanes, test)
            case = plusarg(entry, "case") or ""
            if not case or not os.path.isfile(os.path.join(ROOT, case_dir, case, "stim.hex")):
                print("%-24s FAIL: no case %s/%s" % (name, case_dir, case), flush=True)
                failures.append((name, "no case"))
                continue
            start = time.time()
            log_path = os.path.join(folder, "%s.log" % test)
            plusargs = (["+verilator+seed+%d" % arguments.seed] + entry.split()
                        + ["+case_dir=%s" % case_dir, "+period_ns=%s" % period])
            passed, text = run(binary, plusargs, log_path, arguments.timeout)
            status = "PASS" if passed else "FAIL"
            print("%-24s %s (%.0f s): %s" % (name, status, time.time() - start, text), flush=True)
            if not passed:
                print("%-24s log %s" % ("", os.path.relpath(log_path, ROOT)), flush=True)
                failures.append((name, text))

    print("%d of %d lane-count runs passed" % (total - len(failures), total))
    sys.exit(1 if failures or total == 0 else 0)


if __name__ == "__main__":
    main()
