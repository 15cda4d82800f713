#!/usr/bin/env python3
# ==============================================================================
# spare_report.py - spare cells of a routed level against their targets
# ==============================================================================

import argparse
import re
import sys

import numpy

ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.cls = ""
        self.pins = {}

    def signal_pins(self):
        return {pin: kind for pin, kind in self.pins.items() if kind[1] not in ("POWER", "GROUND")}


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"LEF {path}: {error}")
        master, pin = None, None
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    if master.width is None:
                        raise ParseError(f"LEF {path}:{number}: {master.name} has no SIZE")
                    master, pin = None, None
                elif words[0] == "CLASS" and pin is None:
                    master.cls = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    try:
                        master.width, master.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise ParseError(f"LEF {path}:{number}: SIZE not read: {line.strip()}")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif pin is not None and words[0] == "USE":
                    master.pins[pin][1] = words[1]
    if not masters:
        raise ParseError("no MACRO in the LEF files")
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


def statements(handle, section):
    """Statements of a section up to its END line, each as one string."""
    parts = []
    for line in handle:
        stripped = line.strip()
        if not parts and stripped.startswith("END "):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []
    raise ParseError(f"{section} section has no END")


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Def:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.special = {}
        self.blockages = []
        try:
            handle = open(path)
        except OSError as error:
            raise ParseError(f"DEF {path}: {error}")
        with handle:
            self.read(handle, path)
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die)):
            if value is None:
                raise ParseError(f"DEF {path}: no {name}")
        if not self.rows or not self.components or not self.nets:
            raise ParseError(f"DEF {path}: rows {len(self.rows)}, components {len(self.components)}, nets {len(self.nets)}")

    def read(self, handle, path):
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0
                try:
                    self.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                except (IndexError, ValueError):
                    raise ParseError(f"DEF {path}: ROW not read: {line.strip()}")
            elif words[0] == "COMPONENTS":
                self.read_components(handle, int(words[1]), path)
            elif words[0] == "NETS":
                self.read_nets(handle, int(words[1]), "NETS", path)
            elif words[0] == "SPECIALNETS":
                self.read_nets(handle, int(words[1]), "SPECIALNETS", path)
            elif words[0] == "BLOCKAGES":
                for statement in statements(handle, "BLOCKAGES"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[-1])]
                    if "PLACEMENT" in statement and len(numbers) >= 4:
                        self.blockages.append(tuple(numbers[:4]))

    def read_components(self, handle, count, path):
        for statement in statements(handle, "COMPONENTS"):
            match = COMPONENT.match(statement)
            if not match:
                raise ParseError(f"DEF {path}: component not read: {statement[:80]}")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if placement:
                status, x, y, orient = placement.groups()
                self.components[name] = Component(name, master, status, int(x), int(y), orient)
            else:
                self.components[name] = Component(name, master, "UNPLACED", None, None, None)
        if len(self.components) != count:
            raise ParseError(f"DEF {path}: COMPONENTS {count} declared, {len(self.components)} read")

    def read_nets(self, handle, count, section, path):
        read = 0
        for statement in statements(handle, section):
            if not statement.startswith("-"):
                raise ParseError(f"DEF {path}: {section} entry not read: {statement[:80]}")
            words = statement.split(None, 2)
            name = words[1]
            head = statement.split(" + ", 1)[0]
            pins = CONNECTION.findall(head)
            read += 1
            if section == "SPECIALNETS":
                self.special[name] = pins
                continue
            self.nets[name] = pins
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = name
        if read != count:
            raise ParseError(f"DEF {path}: {section} {count} declared, {read} read")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cells of a routed level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--cells", required=True, help="masters of the spare kinds, separated by spaces")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--distance", type=float, required=True, help="um, centre to centre")
    parser.add_argument("--share", type=float, required=True, help="percent of the placed standard cells")
    parser.add_argument("--halo", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--list", required=True, help="spare list to write")
    args = parser.parse_args()

    level = args.level
    failures = 0

    def judge(ok, check, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {level} {check}: {text}")
        failures += not ok

    try:
        masters = read_lefs(args.lef)
        layout = Def(args.def_file)
    except (ParseError, OSError, ValueError) as error:
        print(f"FAIL  {level} parse: {error}")
        return 1

    kinds = args.cells.split()
    for name in kinds + [args.tie]:
        if name not in masters:
            print(f"FAIL  {level} parse: no LEF of {name}")
            return 1
    missing = sorted({component.master for component in layout.components.values()} - set(masters))
    if missing:
        print(f"FAIL  {level} parse: no LEF of {', '.join(missing[:5])}")
        return 1

    units = layout.units
    um = lambda value: value / units

    def size(component):
        master = masters[component.master]
        return round(master.width * units), round(master.height * units)

    def physical(master):
        return not master.signal_pins()

    # Spares by group, from their names
    label = re.compile(re.escape(args.prefix) + r"(\d+)_(\S+)$")
    short = {re.sub(r"_ASAP7_.*$", "", kind): kind for kind in kinds}
    tie_short = re.sub(r"_ASAP7_.*$", "", args.tie)
    groups, spares, ties, strangers = {}, [], [], []
    for component in layout.components.values():
        if not component.name.startswith(args.prefix):
            continue
        match = label.match(component.name)
        if not match or (match.group(2) not in short and match.group(2) != tie_short):
            strangers.append(component.name)
            continue
        group, kind = match.groups()
        expected = args.tie if kind == tie_short else short[kind]
        if component.master != expected:
            strangers.append(f"{component.name} ({component.master})")
            continue
        groups.setdefault(group, {}).setdefault(kind, []).append(component)
        (ties if kind == tie_short else spares).append(component)

    # ------------------------------------------------------------------
    # Count
    # ------------------------------------------------------------------

    placed = [component for component in layout.components.values()
              if component.status != "UNPLACED" and masters[component.master].cls.split()[0] == "CORE"
              and not physical(masters[component.master])]
    share = 100.0 * len(spares) / len(placed) if placed else 0.0
    judge(share >= args.share and not strangers, "count",
          f"{len(spares)} spares in {len(groups)} groups, {share:.2f}% of {len(placed)} placed standard cells "
          f"(fill, taps and decap left out), at least {args.share:.2f}%"
          + (f"; names outside the scheme: {', '.join(strangers[:5])}" if strangers else ""))

    # ------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------

    short_kinds = list(short)
    incomplete = []
    for group, members in sorted(groups.items()):
        lacking = [kind for kind in short_kinds + [tie_short] if len(members.get(kind, [])) != 1]
        if lacking:
            incomplete.append(f"group {group} lacks or repeats {', '.join(lacking)}")
    judge(bool(groups) and not incomplete, "groups",
          f"{len(groups)} groups, each to hold {', '.join(short_kinds)} and {tie_short} once"
          + (": " + "; ".join(incomplete[:6]) if incomplete else ""))

    # ------------------------------------------------------------------
    # Ties and open outputs
    # ------------------------------------------------------------------

    tie_nets = {}
    for tie in ties:
        for pin, (direction, _) in masters[tie.master].signal_pins().items():
            if direction == "OUTPUT":
                net = layout.pin_net.get((tie.name, pin))
                if net:
                    tie_nets[net] = tie.name
    loose, driven, clocks, clock_ties = [], [], 0, 0
    inputs = 0
    for spare in spares:
        for pin, (direction, use) in masters[spare.master].signal_pins().items():
            net = layout.pin_net.get((spare.name, pin))
            if direction == "INPUT":
                inputs += 1
                if use == "CLOCK":
                    clocks += 1
                if net not in tie_nets:
                    loose.append(f"{spare.name}/{pin} on {net or 'no net'}")
                elif use == "CLOCK":
                    clock_ties += 1
            elif direction == "OUTPUT" and net is not None:
                others = [f"{instance}/{other}" for instance, other in layout.nets[net] if (instance, other) != (spare.name, pin)]
                if others:
                    driven.append(f"{spare.name}/{pin} drives {net} ({', '.join(others[:3])})")
    foreign = []
    for net, tie in tie_nets.items():
        for instance, pin in layout.nets[net]:
            if instance != tie and not instance.startswith(args.prefix):
                foreign.append(f"{net} reaches {instance}/{pin}")
    judge(not loose and not foreign and inputs > 0, "ties",
          f"{inputs - len(loose)} of {inputs} spare inputs on a tie net of their level's spares"
          + (": " + "; ".join((loose + foreign)[:5]) if loose or foreign else ""))
    judge(clocks > 0 and clock_ties == clocks, "clock pins",
          f"{clock_ties} of {clocks} spare clock pins tied, none on the clock tree")
    judge(not driven, "outputs",
          "every spare output open" if not driven else "; ".join(driven[:5]))

    # ------------------------------------------------------------------
    # Placement
    # ------------------------------------------------------------------

    rows = {}
    for x, y, orient, count, step in layout.rows:
        rows.setdefault(y, []).append((x, x + count * step, step, orient))

    occupied = {}
    macros = []
    for component in layout.components.values():
        if component.status == "UNPLACED":
            continue
        width, height = size(component)
        if masters[component.master].cls.startswith("BLOCK"):
            macros.append((component.x, component.y, component.x + width, component.y + height))
            continue
        row_height = height
        for y in range(component.y, component.y + height, max(row_height, 1)):
            occupied.setdefault(y, []).append((component.x, component.x + width, component.name))
    halo_x, halo_y = round(args.halo[0] * units), round(args.halo[1] * units)
    keep_outs = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1 in macros] + layout.blockages

    faults = []
    for cell in spares + ties:
        width, height = size(cell)
        if cell.status != "FIXED":
            faults.append(f"{cell.name} is {cell.status}")
        segments = [segment for segment in rows.get(cell.y, []) if segment[0] <= cell.x and cell.x + width <= segment[1]]
        if not segments:
            faults.append(f"{cell.name} at ({um(cell.x):.3f}, {um(cell.y):.3f}) lies in no row")
        else:
            x0, _, step, orient = segments[0]
            if (cell.x - x0) % step:
                faults.append(f"{cell.name} is off the site grid")
            if ORIENTS.get(cell.orient) != ORIENTS.get(orient):
                faults.append(f"{cell.name} is {cell.orient} in a row of {orient}")
        for box in keep_outs:
            if cell.x < box[2] and cell.x + width > box[0] and cell.y < box[3] and cell.y + height > box[1]:
                faults.append(f"{cell.name} lies in the halo of a macro or a blockage")
                break
        for x0, x1, name in occupied.get(cell.y, []):
            if name != cell.name and cell.x < x1 and cell.x + width > x0:
                faults.append(f"{cell.name} overlaps {name}")
    judge(bool(spares) and not faults, "placement",
          f"{len(spares) + len(ties)} spare and tie cells FIXED, in rows, on sites, clear of taps, "
          f"other cells and the halos of {len(macros)} macros ({args.halo[0]} by {args.halo[1]} um)"
          + (": " + "; ".join(faults[:6]) if faults else ""))

    # Supply: the supply nets reach every cell by a wildcard or by name
    supplied = all(any(instance == "*" for instance, _ in pins) for pins in layout.special.values()) and layout.special
    if not supplied:
        named = {instance for pins in layout.special.values() for instance, _ in pins}
        unsupplied = [cell.name for cell in spares + ties if cell.name not in named]
        supplied = not unsupplied and bool(layout.special)
    judge(bool(supplied), "supply", f"supply nets {', '.join(sorted(layout.special)) or 'none'} reach the spares")

    # ------------------------------------------------------------------
    # Distance from every own cell to the nearest spare of each kind
    # ------------------------------------------------------------------

    spare_names = {cell.name for cell in spares + ties}
    own = [component for component in placed if component.name not in spare_names]

    def centres(cells):
        points = []
        for cell in cells:
            width, height = size(cell)
            points.append((um(cell.x + width / 2), um(cell.y + height / 2)))
        return numpy.array(points, dtype=float).reshape(-1, 2)

    own_points = centres(own)
    for kind in short_kinds:
        members = [cell for group in groups.values() for cell in group.get(kind, [])]
        if not members or not own:
            judge(False, f"distance {kind}", f"{len(members)} spares and {len(own)} own cells to measure")
            continue
        spare_points = centres(members)
        nearest = numpy.full(len(own_points), numpy.inf)
        for start in range(0, len(spare_points), 64):
            block = spare_points[start:start + 64]
            gaps = numpy.hypot(own_points[:, None, 0] - block[None, :, 0], own_points[:, None, 1] - block[None, :, 1])
            nearest = numpy.minimum(nearest, gaps.min(axis=1))
        worst = int(numpy.argmax(nearest))
        x, y = own_points[worst]
        judge(nearest[worst] <= args.distance, f"distance {kind}",
              f"worst {nearest[worst]:.2f} um from {own[worst].name} at ({x:.2f}, {y:.2f}) um, "
              f"limit {args.distance:g} um, centre to centre over {len(own)} own cells")

    # ------------------------------------------------------------------
    # List
    # ------------------------------------------------------------------

    with open(args.list, "w") as handle:
        handle.write("level,instance,cell,kind,group,x_um,y_um,orient,status\n")
        for cell in sorted(spares + ties, key=lambda cell: cell.name):
            group, kind = label.match(cell.name).groups()
            handle.write(f"{level},{cell.name},{cell.master},{'tie' if kind == tie_short else kind},{group},"
                         f"{um(cell.x):.3f},{um(cell.y):.3f},{ORIENTS.get(cell.orient, cell.orient)},{cell.status}\n")

    print(f"{'PASS' if not failures else 'FAIL'}  {level} spares: {failures} failures, "
          f"{len(spares) + len(ties)} cells listed in {args.list}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
