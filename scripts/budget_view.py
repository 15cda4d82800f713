#!/usr/bin/env python3
# ==============================================================================
# budget_view.py - bank timing view from its port budgets
# ==============================================================================

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from port_budgets import Failure, budget_of, bus_of, key_values, read_budgets  # noqa: E402

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def uncertainties(path):
    """Setup and hold uncertainty of the top's clock."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_clock_uncertainty\s+-(setup|hold)\s+(-?[\d.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    for side in ("setup", "hold"):
        if side not in found:
            raise Failure("%s sets no %s uncertainty" % (path, side))
    return found["setup"], found["hold"]


def templates(text):
    """Each table template's variables and indexes."""
    found = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indexes = dict(re.findall(r"index_(\d)\(\"([^\"]+)\"\)", body))
        found[name] = [(variable, [float(x) for x in indexes[number].split(",")]) for number, variable in variables]
    return found


def interpolate(axis, x):
    """Position of x on an axis: the cell below it and the fraction, extrapolated at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    i = 0
    while i < len(axis) - 2 and axis[i + 1] < x:
        i += 1
    return i, (x - axis[i]) / (axis[i + 1] - axis[i])


def table_value(values, axes, point):
    if not axes:
        return values[0][0]
    i, f = interpolate(axes[0], point[0])
    if len(axes) == 1:
        row = values[0]
        return row[i] + f * (row[min(i + 1, len(row) - 1)] - row[i])
    j, g = interpolate(axes[1], point[1])

    def at(a, b):
        return values[min(a, len(values) - 1)][min(b, len(values[0]) - 1)]
    low = at(i, j) + g * (at(i, j + 1) - at(i, j))
    high = at(i + 1, j) + g * (at(i + 1, j + 1) - at(i + 1, j))
    return low + f * (high - low)


def shifted_table(block, library, target, reference, bound):
    """A table moved so that it reads the target at the reference point.

    The table keeps its dependence on slew and load, so that the top's own
    slews and loads count as they count in the bank. bound is max or min: a
    moved entry never lies on the lenient side of the target.
    """
    name = re.match(r"\w+\((\w+)\)", block.strip()).group(1)
    found = re.search(r"values\((.*?)\);", block, re.S)
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", found.group(1))]
    if name == "scalar":
        axes, point = [], []
    else:
        if name not in library:
            raise Failure("no template %s" % name)
        axes = [axis for _, axis in library[name]]
        point = [reference[variable] for variable, _ in library[name]]
        if len(axes) == 1 and len(rows) == 1 and len(rows[0]) != len(axes[0]):
            raise Failure("template %s does not fit its table" % name)
    offset = target - table_value(rows, axes, point)
    moved = [[bound(value + offset, target) for value in row] for row in rows]
    lines = ",\\\n ".join('"%s"' % ",".join("%.2f" % value for value in row) for row in moved)
    return block[:found.start()] + "values(" + lines + ");" + block[found.end():]


def split_pins(text):
    """The library's text around its pin groups, and the pin groups."""
    parts = []
    position = 0
    for match in re.finditer(r"^    pin\(\"([^\"]+)\"\) \{\s*$", text, re.M):
        end = text.find("\n    }\n", match.end())
        if end < 0:
            raise Failure("pin %s has no end" % match.group(1))
        end += len("\n    }\n")
        parts.append(text[position:match.start()])
        parts.append((match.group(1), text[match.start():end]))
        position = end
    parts.append(text[position:])
    return parts


def timing_groups(body):
    """Each timing() group of a pin, with its position."""
    groups = []
    for match in re.finditer(r"^      timing\(\) \{\s*$", body, re.M):
        end = body.find("\n      }\n", match.end())
        if end < 0:
            raise Failure("a timing group has no end")
        groups.append((match.start(), end + len("\n      }\n")))
    return groups


def rewrite_pin(name, body, library, figures, reference):
    direction = re.search(r"direction : (\w+);", body).group(1)
    pieces = []
    position = 0
    seen = {"setup": 0, "hold": 0, "early": 0, "late": 0}
    for start, end in timing_groups(body):
        group = body[start:end]
        kind = re.search(r"timing_type : (\w+);", group)
        kind = kind.group(1) if kind else ""
        if direction == "input" and kind in ("setup_rising", "hold_rising"):
            side = kind.split("_")[0]
            tables = r"(rise|fall)_constraint\(\w+\) \{.*?\n        \}"
            bound = max
        elif direction == "output" and kind in ("rising_edge", "falling_edge"):
            # The budgets count from the rising edge, so an output of the lock-up
            # latch is launched there too, at the time that the budget gives.
            side = "early" if "sdf_cond" in group else "late"
            group = group.replace("timing_type : falling_edge;", "timing_type : rising_edge;")
            tables = r"cell_(rise|fall)\(\w+\) \{.*?\n        \}"
            bound = min if side == "early" else max
        elif kind:
            raise Failure("%s: unexpected %s group" % (name, kind))
        else:
            continue
        group = re.sub(tables, lambda match: shifted_table(match.group(0), library, figures[side], reference, bound),
                       group, flags=re.S)
        seen[side] += 1
        pieces.append(body[position:start])
        pieces.append(group)
        position = end
    pieces.append(body[position:])
    needed = ("setup", "hold") if direction == "input" else ("early", "late")
    for side in needed:
        if not seen[side]:
            raise Failure("%s: the view has no %s group to replace" % (name, side))
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Bank timing view from its port budgets")
    parser.add_argument("--view", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--eco-margin", type=float, required=True)
    parser.add_argument("--eco-hold-margin", type=float, required=True)
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--hold-guard", type=float, required=True)
    parser.add_argument("--free", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        budgets = read_budgets(args.budgets)
        bank, _ = key_values(args.bank, args.corner)
        period = float(bank["period"][0])
        reference_early, reference_late = (float(value) for value in bank["reference"][1:3])
        setup_uncertainty, hold_uncertainty = uncertainties(args.top_sdc)

        # Tables are moved to the budget at the bank's own port environment:
        # its clock and port slews and the load of its constraints
        with open(args.bank_sdc) as handle:
            load = re.search(r"^set_load (\d+(?:\.\d+)?) \[all_outputs\]", handle.read(), re.M)
        if not load:
            raise Failure("%s sets no load on the outputs" % args.bank_sdc)
        slews = bank["slews"]
        if "clk" not in slews:
            raise Failure("%s gives no clock slew" % args.bank)

        # The ECO repairs to its own margins as well, so the view carries what
        # the budget margins add to them, and a guard for the gap between the
        # ECO's timing and that of the final layout.
        setup_margin = args.margin - args.eco_margin + args.guard
        hold_margin = args.hold_margin - args.eco_hold_margin + args.hold_guard

        with open(args.view) as handle:
            text = handle.read()
        if not re.search(r"^library \(llr_bank_%s\)" % args.corner, text, re.M):
            raise Failure("%s is not the bank's view at %s" % (args.view, args.corner))
        text = re.sub(r"^library \(llr_bank_%s\)" % args.corner, "library (llr_bank_budget_%s)" % args.corner,
                      text, count=1, flags=re.M)
        text = text.replace("\n", "\n  /* Budget view of release 1.3: scripts/budget_view.py from %s, %s and %s. */\n"
                            % (args.view.rsplit("/", 1)[-1], args.budgets, args.bank.rsplit("/", 1)[-1]), 1)

        library = templates(text)
        parts = split_pins(text)
        matched = set()
        lines = []
        for index, part in enumerate(parts):
            if isinstance(part, str):
                continue
            name, body = part
            direction = re.search(r"direction : (\w+);", body)
            if not direction:
                raise Failure("pin %s has no direction" % name)
            direction = direction.group(1)
            if "clock : true;" in body:
                parts[index] = body
                continue
            budget = budget_of(budgets, name, direction)
            if budget is None:
                if bus_of(name) not in args.free:
                    raise Failure("pin %s has no budget" % name)
                parts[index] = body
                lines.append("%-14s kept as the bank's view (no budget)" % name)
                continue
            for pattern, entry in budgets.items():
                if entry is budget:
                    matched.add(pattern)
            if direction == "input":
                figures = dict(setup=period - setup_uncertainty - reference_late - budget["max"] + setup_margin,
                               hold=reference_early + budget["min"] + hold_margin - hold_uncertainty)
            else:
                figures = dict(late=period - setup_uncertainty + reference_early - budget["max"] + setup_margin,
                               early=hold_uncertainty + reference_late - budget["min"] - hold_margin)
            if name not in slews:
                raise Failure("%s gives no slew at %s" % (args.bank, name))
            reference = dict(related_pin_transition=slews["clk"], input_net_transition=slews["clk"],
                             constrained_pin_transition=slews[name], total_output_net_capacitance=float(load.group(1)))
            parts[index] = rewrite_pin(name, body, library, figures, reference)
            lines.append("%-14s %s" % (name, "  ".join("%s %.1f" % item for item in sorted(figures.items()))))
        unmatched = sorted(set(budgets) - matched)
        if unmatched:
            raise Failure("budgets without a pin in the view: %s" % ", ".join(unmatched))
        with open(args.out, "w") as handle:
            handle.write("".join(parts))
        print("%s at %s: period %.1f ps, reference %s at %.1f/%.1f ps, uncertainty %.1f/%.1f ps, "
              "view margins %.1f/%.1f ps" % (args.out, args.corner, period, bank["reference"][0], reference_early,
                                             reference_late, setup_uncertainty, hold_uncertainty, setup_margin,
                                             hold_margin))
        print("\n".join(lines))
    except (Failure, OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
