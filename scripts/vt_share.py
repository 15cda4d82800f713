#!/usr/bin/env python3
# ==============================================================================
# vt_share.py - threshold flavour share of the cells
# ==============================================================================

import argparse
import re
import sys

FLAVOURS = ("R", "L", "SL")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(", re.M)

# Taps, fillers and decaps are placed by the layout and hold no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    counts = dict.fromkeys(FLAVOURS, 0)
    with open(path) as handle:
        text = handle.read()
    for base, flavour in CELL.findall(text):
        if PHYSICAL.match(base):
            continue
        if flavour not in counts:
            print("FAIL  %s: cell %s_ASAP7_75t_%s has no known flavour" % (path, base, flavour))
            sys.exit(1)
        counts[flavour] += 1
    if sum(counts.values()) == 0:
        print("FAIL  %s: no standard cells" % path)
        sys.exit(1)
    return counts


def line(name, counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    print("%-26s %8d %8d %8d %8d %7.2f%%" % (name, counts["R"], counts["L"], counts["SL"], total, share))
    return share


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    bank = count(args.bank)
    top = count(args.top)
    block = {flavour: top[flavour] + args.banks * bank[flavour] for flavour in FLAVOURS}

    print("%-26s %8s %8s %8s %8s %8s" % ("Level", "RVT", "LVT", "SLVT", "Cells", "SLVT"))
    shares = [line("llr_bank", bank), line("charr_llr without banks", top),
              line("charr_llr with %d banks" % args.banks, block)]
    print("netlists: %s, %s" % (args.bank, args.top))
    print("FIGURE slvt_share %.2f" % shares[2])
    worst = max(shares)
    if worst > args.limit:
        print("FAIL  SLVT share %.2f%% is over %.0f%%" % (worst, args.limit))
        sys.exit(1)
    print("PASS  SLVT share at most %.2f%% at every level, limit %.0f%%" % (worst, args.limit))


if __name__ == "__main__":
    main()
