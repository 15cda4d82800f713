#!/usr/bin/env python3
# ==============================================================================
# spare_faults.py - faulty copies of a DEF for the spare report
# ==============================================================================

import argparse
import math
import os
import re
import sys


def sections(text, name):
    """Start, end and statements of a section."""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.index(f"\nEND {name}", match.end())
    body = text[match.end():end + 1]
    items = re.findall(r"^\s*- .*?;\s*$\n?", body, re.M | re.S)
    if len(items) != int(match.group(1)):
        sys.exit(f"{name}: {match.group(1)} declared, {len(items)} found")
    return match.start(), end + 1, items


def rebuild(text, name, items):
    start, end, _ = sections(text, name)
    return text[:start] + f"{name} {len(items)} ;\n" + "".join(items) + text[end:]


def component_name(item):
    return item.split()[1]


def drop_instances(text, names):
    """Removes components and their connections."""
    _, _, components = sections(text, "COMPONENTS")
    text = rebuild(text, "COMPONENTS", [item for item in components if component_name(item) not in names])
    _, _, nets = sections(text, "NETS")
    pattern = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    kept = []
    for item in nets:
        head, plus, tail = item.partition(" + ")
        head = pattern.sub(lambda match: "" if match.group(1) in names else match.group(0), head)
        kept.append(head + plus + tail)
    return rebuild(text, "NETS", kept)


def placement(item):
    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", item)
    return (int(match.group(1)), int(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    _, _, components = sections(text, "COMPONENTS")
    spares = sorted(component_name(item) for item in components if component_name(item).startswith(args.prefix))
    if not spares:
        sys.exit("no spares in the DEF")
    group = re.match(re.escape(args.prefix) + r"(\d+)_", spares[0]).group(1)
    members = [name for name in spares if name.startswith(f"{args.prefix}{group}_")]
    os.makedirs(args.folder, exist_ok=True)

    def write(name, body, expected):
        with open(os.path.join(args.folder, name + ".def"), "w") as handle:
            handle.write(body)
        with open(os.path.join(args.folder, name + ".expected"), "w") as handle:
            handle.write(expected + "\n")
        print(f"{name}: {expected}")

    # A group without its NOR gate
    lost = next(name for name in members if "NOR2" in name)
    write("missing", drop_instances(text, {lost}), f"group {group} lacks or repeats NOR2x1")

    # The first group's inverter drives the first net that has a load
    inverter = next(name for name in members if "INV" in name)
    _, _, nets = sections(text, "NETS")
    for index, item in enumerate(nets):
        if "( PIN" not in item and not component_name(item).startswith(args.prefix) and " ( " in item.partition(" + ")[0]:
            head, plus, tail = item.partition(" + ")
            head = re.sub(r"(- \S+)", rf"\1 ( {inverter} Y )", head, count=1)
            net = component_name(item)
            nets[index] = head + plus + tail
            break
    write("driven", rebuild(text, "NETS", nets), f"{inverter}/Y drives {net}")

    # Every group but the first removed
    others = {name for name in spares if not name.startswith(f"{args.prefix}{group}_")}
    write("few", drop_instances(text, others), "spares in 1 groups")

    # An own cell moved to the die point farthest from every spare
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    points = [placement(item) for item in components if component_name(item).startswith(args.prefix)]
    step = max(1, (die[2] - die[0]) // 100)
    best, far = -1.0, None
    for x in range(die[0], die[2], step):
        for y in range(die[1], die[3], step):
            gap = min(math.hypot(x - px, y - py) for px, py in points)
            if gap > best:
                best, far = gap, (x, y)
    moved = None
    for index, item in enumerate(components):
        name = component_name(item)
        if not name.startswith(args.prefix) and re.search(r"\+ PLACED \(", item) and "TAPCELL" not in item \
                and "FILLER" not in item and "DECAP" not in item:
            components[index] = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \)", f"+ PLACED ( {far[0]} {far[1]} )", item)
            moved = name
            break
    write("far", rebuild(text, "COMPONENTS", components), f"from {moved} at")

    # The DEF cut in the middle of its components
    start, end, _ = sections(text, "COMPONENTS")
    write("cut", text[:(start + end) // 2], "parse")
    return 0


if __name__ == "__main__":
    sys.exit(main())
