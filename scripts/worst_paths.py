#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py - worst setup and hold paths at sign-off
# ==============================================================================
# Classes, the first that fits: scan shift (worst in mode shift alone, or ending
# at a scan input), memory, port input, port output, top to bank, bank to top,
# bank to bank, inside a bank, inside the level.

import argparse
import os
import re
import sys

CHECKS = (("setup", "max"), ("hold", "min"))
WORST = 3

MEMORY     = re.compile(r"^fakeram")
BANK       = re.compile(r"^(u_bank\d+)(/|$)")
SCAN_INPUT = re.compile(r"/(SI|scan_in\[\d+\])$")
PIN        = re.compile(r"\s[\^v] (\S+) \(([^()]+)\)$")
SLACK      = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
BORROW     = re.compile(r"^(-+|[a-z][a-z ]+\s+-?\d+\.\d+)$")


class ReportError(Exception):
    pass


def point(block, label, where):
    """Name and description of the startpoint or endpoint, wrapped or not."""
    for index, line in enumerate(block):
        if line.startswith(label + ": "):
            text = line[len(label) + 2:].strip()
            if index + 1 < len(block) and block[index + 1].strip().startswith("("):
                text += " " + block[index + 1].strip()
            match = re.match(r"^(\S+)(?: \((.*)\))?$", text)
            if match:
                return match.group(1), match.group(2) or ""
    raise ReportError("%s: no %s line" % (where, label.lower()))


def pin_on(block, name):
    """The first pin of the path that belongs to this point, and its cell."""
    for line in block:
        match = PIN.search(line)
        if match and (match.group(1) == name or match.group(1).startswith(name + "/")):
            return match.group(1), match.group(2)
    return None, None


def parse_block(block, path_type, where):
    start, start_text = point(block, "Startpoint", where)
    end, end_text = point(block, "Endpoint", where)
    types = [line.split(":", 1)[1].strip() for line in block if line.startswith("Path Type:")]
    if len(types) != 1:
        raise ReportError("%s: %d path type lines, not one" % (where, len(types)))
    if types[0] != path_type:
        raise ReportError("%s: path type %s, not %s" % (where, types[0], path_type))

    slacks = [index for index, line in enumerate(block) if "slack (" in line]
    if not slacks:
        raise ReportError("%s: no slack line" % where)
    if len(slacks) > 1:
        raise ReportError("%s: %d slack lines" % (where, len(slacks)))
    slack = SLACK.match(block[slacks[0]])
    if not slack:
        raise ReportError("%s: the slack line does not read: %s" % (where, block[slacks[0]].strip()))
    # A path into a latch ends with the time it may borrow
    trailer = [line.strip() for line in block[slacks[0] + 1:] if line.strip()]
    if trailer and not (trailer[0] == "Time Borrowing Information"
                        and all(BORROW.match(line) for line in trailer[1:])):
        raise ReportError("%s: text after the slack line" % where)

    arrival = [index for index, line in enumerate(block) if line.strip().endswith("data arrival time")]
    end_match = PIN.search(block[arrival[0] - 1]) if arrival and arrival[0] > 0 else None
    if not end_match or not (end_match.group(1) == end or end_match.group(1).startswith(end + "/")):
        raise ReportError("%s: no pin of endpoint %s before the data arrival time" % (where, end))
    start_pin, start_cell = pin_on(block, start)
    if start_pin is None:
        raise ReportError("%s: startpoint %s is not on the path" % (where, start))

    return {"start": start, "start_text": start_text, "start_cell": start_cell,
            "end": end, "end_text": end_text, "end_pin": end_match.group(1),
            "end_cell": end_match.group(2), "slack": float(slack.group(1))}


def read_report(path, path_type):
    with open(path) as handle:
        lines = handle.read().splitlines()
    heads = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    before = "\n".join(lines[:heads[0]] if heads else lines).strip()
    if not heads and before == "No paths found.":
        return []
    if not heads:
        raise ReportError("%s: no path block" % path)
    if before:
        raise ReportError("%s: text before the first path block" % path)
    paths = []
    for number, head in enumerate(heads):
        tail = heads[number + 1] if number + 1 < len(heads) else len(lines)
        where = "%s: path %d (line %d)" % (path, number + 1, head + 1)
        paths.append(parse_block(lines[head:tail], path_type, where))
    return paths


def read_timing(folder):
    """Every path of every mode and corner, by check."""
    if not os.path.isdir(folder):
        raise ReportError("%s: no timing folder" % folder)
    found = {check: [] for check, _ in CHECKS}
    modes = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    if not modes:
        raise ReportError("%s: no mode folder" % folder)
    for mode in modes:
        mode_folder = os.path.join(folder, mode)
        corners = sorted(name for name in os.listdir(mode_folder) if os.path.isdir(os.path.join(mode_folder, name)))
        if not corners:
            raise ReportError("%s: no corner folder" % mode_folder)
        for corner in corners:
            for check, path_type in CHECKS:
                report = os.path.join(mode_folder, corner, check + ".rpt")
                if not os.path.isfile(report):
                    raise ReportError("%s: missing" % report)
                for path in read_report(report, path_type):
                    path.update(mode=mode, corner=corner)
                    found[check].append(path)
    return found


def worst(paths):
    """The worst distinct paths. A path that several modes time alike at its
    worst corner is listed once, with each of those modes."""
    rows = {}
    for path in sorted(paths, key=lambda p: (p["slack"], p["corner"], p["mode"])):
        key = (path["start"], path["end_pin"])
        if key not in rows:
            rows[key] = dict(path, modes=[path["mode"]])
        elif (rows[key]["slack"], rows[key]["corner"]) == (path["slack"], path["corner"]):
            rows[key]["modes"].append(path["mode"])
    return sorted(rows.values(), key=lambda p: (p["slack"], p["corner"], p["modes"]))[:WORST]


def path_class(path, level):
    start_bank, end_bank = BANK.match(path["start"]), BANK.match(path["end"])
    if path["modes"] == ["shift"] or SCAN_INPUT.search(path["end_pin"]):
        return "scan shift"
    if MEMORY.match(path["start_cell"]) or MEMORY.match(path["end_cell"]):
        return "memory"
    if path["start_text"].startswith("input port"):
        return "port input"
    if path["end_text"].startswith("output port"):
        return "port output"
    if start_bank and end_bank:
        return "inside a bank" if start_bank.group(1) == end_bank.group(1) else "bank to bank"
    if end_bank:
        return "top to bank"
    if start_bank:
        return "bank to top"
    return "inside " + level


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join([rule, text[0], rule] + text[1:] + [rule])


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run")
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("level", help="the level signed off, llr_bank or charr_llr")
    args = parser.parse_args()

    try:
        found = read_timing(args.timing)
    except (ReportError, OSError) as error:
        sys.exit("FAIL  %s: %s" % (args.level, error))

    rows = [("Check", "Mode", "Corner", "Startpoint", "Endpoint", "Slack (ps)", "Class")]
    for check, _ in CHECKS:
        if not found[check]:
            sys.exit("FAIL  %s: no %s path in %s" % (args.level, check, args.timing))
        for path in worst(found[check]):
            rows.append((check, ", ".join(path["modes"]), path["corner"],
                         "``%s``" % path["start"], "``%s``" % path["end_pin"],
                         "%+.1f" % (path["slack"] * 1000.0), path_class(path, args.level)))
    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
