#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list, so that a session reading it keeps its own
estimate for them (the ECO's new and rewired nets, whose extracted wires no longer hold).
Names compare without escapes. A listed net that the SPEF lacks is no error, since new nets are
in no SPEF; the counts kept and dropped are printed. A SPEF that keeps no net stops it."""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.drop) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    kept = dropped = 0
    section = None
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = names.get(key, key)
                skipping = plain(name) in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit(f"spef_filter: {args.spef} holds no net")
    print(f"spef_filter: {kept} nets kept, {dropped} dropped of {len(drop)} listed, {args.out}")


if __name__ == "__main__":
    main()
