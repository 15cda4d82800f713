#!/usr/bin/env python3
# ==============================================================================
# ir_total.py - static drop of the bank and the top added, rail by rail
# ==============================================================================

"""Adds the static drop of each level's sign-off run, rail by rail, and
holds the sum to the limit of the specification. The bank's drop counts from
the top's M6 crossings and the top's from its feed points to those
crossings, so on each rail the two add.

Each level is given as NAME=FOLDER, the folder being that level's sign-off
output, whose ir/RAIL.log holds the analysis of each rail. A missing log,
a log without exactly one figure of drop, or a rail that one level lacks
fails the check."""

import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")


def rail_drop(folder, rail):
    """The drop of one rail in percent, from the analysis log of a run."""
    path = os.path.join(folder, "ir", rail + ".log")
    if not os.path.isfile(path):
        return None, "%s: missing" % path
    with open(path) as handle:
        text = handle.read()
    nets = re.findall(r"^Net\s*:\s*(\S+)", text, re.M)
    drops = re.findall(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%", text, re.M)
    if not nets or set(nets) != {rail}:
        return None, "%s: names net(s) %s, not %s alone" % (path, sorted(set(nets)), rail)
    if len(drops) != 1:
        return None, "%s: %d figures of drop, not one" % (path, len(drops))
    return float(drops[0]), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="NAME=FOLDER")
    parser.add_argument("--limit", type=float, default=2.5, help="drop per rail, percent")
    args = parser.parse_args()

    failed = False
    totals = {rail: 0.0 for rail in RAILS}
    for entry in args.levels:
        if "=" not in entry:
            sys.exit("FAIL  level %s is not NAME=FOLDER" % entry)
        name, folder = entry.split("=", 1)
        for rail in RAILS:
            drop, error = rail_drop(folder, rail)
            if error:
                print("FAIL  %s %s: %s" % (name, rail, error))
                failed = True
                continue
            print("FIGURE ir_drop_%s_%s_pct %.3f" % (name, rail, drop))
            totals[rail] += drop

    if failed:
        print("FAIL  static drop of the levels added: a level's figure is missing")
        return 1
    for rail in RAILS:
        print("FIGURE ir_drop_total_%s_pct %.3f" % (rail, totals[rail]))
        verdict = "PASS" if totals[rail] <= args.limit else "FAIL"
        print("%s  %s: %.3f%% over %d levels, at most %.1f%%" % (verdict, rail, totals[rail], len(args.levels), args.limit))
        failed = failed or verdict == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
