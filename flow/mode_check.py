#!/usr/bin/env python3
"""Time a database in every sign-off mode and corner, one openroad session each (flow/mode_check.tcl),
and merge the sessions' reports: worst slacks, the hold endpoints under the margin with their worst
slack over all modes and corners, and the register clock pins over the slew limit at TT.
A session that fails, or a report without its lines, stops the check with exit code 1."""

import argparse
import os
import subprocess
import sys
import time

def parse(path, corner):
    """The figures of one session's report; raises ValueError on a missing or unknown line."""
    found = {"reference": [], "hold_endpoint": [], "clock_slew": []}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            words = line.split()
            if not words:
                continue
            if words[0] in ("setup", "hold") and len(words) == 3:
                found[words[0]] = (float(words[1]), float(words[2]))
            elif words[0] == "hold_endpoints" and len(words) == 2:
                found["hold_endpoints"] = int(words[1])
            elif words[0] == "reference" and len(words) == 3:
                found["reference"].append((words[1], words[2]))
            elif words[0] == "hold_endpoint" and len(words) == 3:
                found["hold_endpoint"].append((words[1], float(words[2])))
            elif words[0] == "clock_slew" and len(words) == 6:
                found["clock_slew"].append((words[1], float(words[2]), words[3], words[4], words[5]))
            elif words[0] == "clock_pins" and len(words) == 6 and words[2] == "over" and words[4] == "worst":
                found["clock_pins"] = (int(words[1]), int(words[3]), float(words[5]))
            else:
                raise ValueError(f"{path}: unparsed line '{line}'")
    wanted = ["setup", "hold", "hold_endpoints"] + (["clock_pins"] if corner == "TT" else [])
    missing = [key for key in wanted if key not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    if found["hold_endpoints"] != len(found["hold_endpoint"]):
        raise ValueError(f"{path}: {found['hold_endpoints']} hold endpoints counted, {len(found['hold_endpoint'])} listed")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db")
    parser.add_argument("--spef")
    parser.add_argument("--tag", required=True, help="report name, as reports/TAG_modes.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--hold-margin", type=float, default=10.0, help="ps; hold endpoints under it are listed")
    parser.add_argument("--slew-limit", type=float, default=55.0, help="ps; register clock pins over it at TT are listed")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--merge-only", metavar="FOLDER", help="merge the MODE_CORNER.txt reports already in FOLDER")
    args = parser.parse_args()
    build = os.environ.get("TILER_BUILD", "build/tiler")
    report_dir = os.path.join(build, "reports")
    if args.merge_only:
        os.makedirs(report_dir, exist_ok=True)
        args.db = args.spef = "(reports " + args.merge_only + ")"
        merge(args, args.merge_only, os.path.join(report_dir, f"{args.tag}_modes.txt"), time.time())
        return
    if not args.db or not args.spef:
        sys.exit("mode_check: give --db and --spef, or --merge-only")

    folder = os.path.join(report_dir, f"{args.tag}_modes")
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mode_check.tcl")
    for path in (args.db, args.spef, script):
        if not os.path.isfile(path):
            sys.exit(f"mode_check: {path} does not exist")

    # Run the sessions, args.jobs at a time
    waiting = [(mode, corner) for mode in args.modes for corner in args.corners]
    running = {}
    failed = []
    start = time.time()
    while waiting or running:
        while waiting and len(running) < args.jobs:
            mode, corner = waiting.pop(0)
            report = os.path.join(folder, f"{mode}_{corner}.txt")
            if os.path.exists(report):
                os.remove(report)
            env = dict(os.environ, TILER_MODE=mode, TILER_MODE_CORNER=corner, TILER_MODE_DB=args.db,
                       TILER_MODE_SPEF=args.spef, TILER_MODE_REPORT=report, TILER_THREADS=str(args.threads),
                       TILER_MODE_HOLD_MARGIN=str(args.hold_margin), TILER_MODE_SLEW_LIMIT=str(args.slew_limit))
            log = open(os.path.join(folder, f"{mode}_{corner}.log"), "w")
            process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", script],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
            running[(mode, corner)] = (process, log, time.time())
        time.sleep(2)
        for key, (process, log, began) in list(running.items()):
            if process.poll() is None and time.time() - began > args.timeout:
                process.kill()
                process.wait()
            if process.poll() is None:
                continue
            log.close()
            del running[key]
            if process.returncode != 0:
                failed.append(f"{key[0]} {key[1]} (exit code {process.returncode}, log {log.name})")
            else:
                print(f"mode_check: {key[0]} {key[1]} done at {time.time() - start:.0f} s", flush=True)
    if failed:
        sys.exit("mode_check: sessions failed: " + "; ".join(failed))
    merge(args, folder, os.path.join(report_dir, f"{args.tag}_modes.txt"), start)


def merge(args, folder, summary, start):
    """Write the summary of the sessions' reports in folder."""
    rows = []
    holds = {}
    slews = {}
    clock_pins = {}
    for mode in args.modes:
        for corner in args.corners:
            try:
                found = parse(os.path.join(folder, f"{mode}_{corner}.txt"), corner)
            except (OSError, ValueError) as error:
                sys.exit(f"mode_check: {error}")
            references = " ".join(f"{clock}:{pin}" for clock, pin in sorted(found["reference"]))
            rows.append(f"{mode:5s} {corner} setup {found['setup'][0]:8.1f} ps TNS {found['setup'][1]:9.1f} ps, "
                        f"hold {found['hold'][0]:8.1f} ps TNS {found['hold'][1]:9.1f} ps, "
                        f"{found['hold_endpoints']} hold endpoints under {args.hold_margin:g} ps; reference {references}")
            for pin, slack in found["hold_endpoint"]:
                worst, by_corner = holds.setdefault(pin, [None, {}])
                if worst is None or slack < worst[0]:
                    holds[pin][0] = (slack, mode, corner)
                by_corner[corner] = min(slack, by_corner.get(corner, slack))
            for pin, slew, net, driver, master in found["clock_slew"]:
                if pin not in slews or slew > slews[pin][0]:
                    slews[pin] = (slew, net, driver, master, mode)
            if "clock_pins" in found:
                clock_pins[mode] = found["clock_pins"]
    with open(summary, "w") as handle:
        handle.write(f"# {args.db} with {args.spef}, from flow/mode_check.py\n")
        for row in rows:
            handle.write(row + "\n")
        for mode, (pins, over, worst) in sorted(clock_pins.items()):
            handle.write(f"{mode:5s} TT clock pins {pins}, {over} over {args.slew_limit:g} ps, worst {worst:.1f} ps\n")
        # Each hold endpoint: its worst slack with mode and corner, then its worst slack at each corner
        # where it falls under the margin
        for pin, ((slack, mode, corner), by_corner) in sorted(holds.items(), key=lambda item: item[1][0][0]):
            corners = " ".join(f"{name}={value:.1f}" for name, value in sorted(by_corner.items()))
            handle.write(f"hold {pin} {slack:.1f} {mode} {corner} {corners}\n")
        for pin, (slew, net, driver, master, mode) in sorted(slews.items(), key=lambda item: -item[1][0]):
            handle.write(f"clock_slew {pin} {slew:.1f} {net} {driver} {master} {mode}\n")
    with open(summary) as handle:
        text = handle.read()
    print(text, end="")
    print(f"mode_check: {summary} written after {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
