#!/usr/bin/env python3
# ==============================================================================
# port_budgets.py - bank port budgets from the top's routed timing
# ==============================================================================

import argparse
import fnmatch
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import defaultdict

# Port groups of the bank, by the first word of the port name
GROUP_TITLES = {
    "in": "Ingress",
    "cmd": "Commands",
    "cfg": "Configuration",
    "emit": "Emission hold",
    "llr": "LLR words",
    "hist": "Histogram",
    "slot": "Slot status",
    "rst": "Reset",
    "scan": "Scan",
}


SIDES = {"input": "in", "output": "out"}


class Failure(Exception):
    pass


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pattern_of(bus, pins):
    return bus + "*" if any(pin != bus for pin in pins) else bus


def round_up(value, step=5):
    return step * math.ceil(value / step - 1e-9)


def round_down(value, step=5):
    return step * math.floor(value / step + 1e-9)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def lef_pins(path):
    """Signal pins of the abstract and their directions."""
    pins = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction:
            raise Failure("%s: pin %s has no direction" % (path, name))
        pins[name] = direction.group(1).lower()
    if not pins:
        raise Failure("%s: no signal pin" % path)
    return pins


def key_values(path, corner):
    """The key lines of a bank session at one corner, and its port slack."""
    values = {}
    slack = {}
    hold = {}
    slews = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#") and "source" not in values:
                values["source"] = line[1:].strip()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "slack":
                if len(fields) != 5:
                    raise Failure("%s: unreadable line %r" % (path, line))
                slack[fields[1]] = None if fields[2] == "-" else float(fields[2])
                slews[fields[1]] = float(fields[3])
                hold[fields[1]] = None if fields[4] == "-" else float(fields[4])
            else:
                values[fields[0]] = fields[1:]
    for key in ("corner", "period", "mean_latency", "reference", "budgets", "hold_uncertainty"):
        if key not in values or not values[key]:
            raise Failure("%s: no %s line" % (path, key))
    if values["corner"] != [corner]:
        raise Failure("%s was timed at %s, not at %s" % (path, values["corner"][0], corner))
    if not slack:
        raise Failure("%s: no port slack" % path)
    values["slews"] = slews
    values["hold"] = hold
    return values, slack


def top_pins(path, corner):
    """Figures of every bank pin at the top at one corner."""
    values = {}
    rows = []
    source = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") and source is None:
                source = line[1:].strip()
            if line.startswith("#") or not line.strip():
                continue
            if "\t" not in line:
                key, value = line.split()
                values[key] = value if key == "corner" else float(value)
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 14:
                raise Failure("%s: unreadable line %r" % (path, line))
            bank, pin, direction = fields[:3]
            figures = [None if field == "-" else float(field) for field in fields[3:10] + fields[11:13]]
            rows.append(dict(bank=bank, pin=pin, direction=direction, arrival=figures[0],
                             required=figures[1], clock_early=figures[2], clock_late=figures[3],
                             clock_slew=figures[4], slack=figures[5], pin_slew=figures[6], other=fields[10],
                             hold_time=figures[7], hold_slack=figures[8], hold_other=fields[13]))
    for key in ("corner", "period", "uncertainty", "hold_uncertainty"):
        if key not in values:
            raise Failure("%s: no %s line" % (path, key))
    if values["corner"] != corner:
        raise Failure("%s was timed at %s, not at %s" % (path, values["corner"], corner))
    if not rows:
        raise Failure("%s: no bank pin" % path)
    values["source"] = source
    return values, rows


def view_tree(path):
    """The view's earliest and latest register latency as tables of clock slew."""
    with open(path) as handle:
        text = handle.read()
    tables = {}
    for side in ("min", "max"):
        found = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\(\"([^\"]+)\"\)"
                          % side, text)
        if not found:
            raise Failure("%s: no %s_clock_tree_path" % (path, side))
        template, values = found.groups()
        index = re.search(r"lu_table_template\(%s\) \{[^}]*index_1\(\"([^\"]+)\"\)" % template, text)
        if not index:
            raise Failure("%s: no index of %s" % (path, template))
        tables[side] = ([float(x) for x in index.group(1).split(",")], [float(y) for y in values.split(",")])
    return tables


def interpolate(table, x):
    index, values = table
    i = 1
    while i < len(index) - 1 and index[i] < x:
        i += 1
    x0, x1 = index[i - 1], index[i]
    y0, y1 = values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

def check_pins(rows, pins, args):
    """Every signal pin of the abstract at every bank, with one direction."""
    banks = sorted({row["bank"] for row in rows}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    seen = {(row["bank"], row["pin"]): row for row in rows}
    for name in banks:
        for pin, direction in pins.items():
            if pin == args.clock:
                continue
            row = seen.get((name, pin))
            if row is None:
                raise Failure("%s/%s of the abstract is not timed at the top" % (name, pin))
            if row["direction"] != direction:
                raise Failure("%s/%s is an %s at the top and an %s in the abstract"
                              % (name, pin, row["direction"], direction))
    extra = sorted({row["pin"] for row in rows} - set(pins))
    if extra:
        raise Failure("pins at the top that the abstract lacks: %s" % extra[:5])
    if len(banks) != args.banks:
        raise Failure("%d bank instances at the top, %d expected" % (len(banks), args.banks))
    return banks


def check_view(view, rows, latency, corner):
    """The bank's mean latency must lie within the view's own tree at every placement."""
    tree = view_tree(view)
    spans = {}
    for row in rows:
        spans[row["bank"]] = (interpolate(tree["min"], row["clock_slew"]), interpolate(tree["max"], row["clock_slew"]))
    for name, (low, high) in spans.items():
        if not low <= latency <= high:
            raise Failure("mean register latency of the bank database at %s %.1f ps lies outside the view's tree "
                          "at %s, %.1f to %.1f ps: the view is not of this layout" % (corner, latency, name, low, high))
    return spans


def hold_side(members, bank, top, corner, bus):
    """The lowest minimum delay of a bus at one corner, measured and by the view."""
    reference_early, reference_late = (float(value) for value in bank["reference"][1:3])
    timed = [row for row in members if row["hold_time"] is not None]
    if len(timed) != len(members):
        lost = [row["bank"] + "/" + row["pin"] for row in members if row["hold_time"] is None]
        raise Failure("%s has setup paths at the top but no hold path at %s at %s" % (bus, lost[:5], corner))
    worst = None
    equivalent = None
    for row in timed:
        # The bank's check launches an input at its reference register's
        # early clock, and the top's check captures it at the late clock of
        # the bank pin, so the earliest arrival counts from that clock. For an
        # output the delay is the top's shortest path from the pin to its
        # capture register, less that register's hold time and its skew to
        # the reference register. The top's check launches it at the early
        # clock of the pin, and the bank's check adds its own uncertainty at
        # the reference register's late clock in place of the top's.
        if row["direction"] == "input":
            pin_delay = row["hold_time"] - row["clock_late"]
            delay = pin_delay - reference_early
        else:
            pin_delay = row["hold_time"] - row["clock_early"] - top["hold_uncertainty"]
            delay = reference_late - pin_delay
        if worst is None or delay < worst["delay"]:
            worst = dict(delay=delay, pin_delay=pin_delay, where="%s/%s" % (row["bank"], row["pin"]),
                         other=row["hold_other"])
        room = bank["hold"].get(row["pin"])
        if room is None:
            raise Failure("the bank has no hold path at %s at %s" % (row["pin"], corner))
        # The bank's hold slack grows by exactly its minimum delay, so at this
        # delay its check reads the top's hold slack with the view.
        candidate = row["hold_slack"] - room
        if equivalent is None or candidate < equivalent[0]:
            equivalent = (candidate, "%s/%s" % (row["bank"], row["pin"]))
    pins = sorted({row["pin"] for row in members})
    worst["equivalent"], worst["equivalent_at"] = equivalent
    worst["floor"] = min(worst["delay"], worst["equivalent"])
    worst["room"] = min(bank["hold"][pin] for pin in pins)
    worst["top_slack"] = min(row["hold_slack"] for row in timed)
    return worst


def budgets(args):
    pins = lef_pins(args.lef)
    sessions = {}
    for corner, bank_path, top_path, view in ((args.corner, args.bank, args.top, args.view),
                                              (args.fast_corner, args.fast_bank, args.fast_top, args.fast_view)):
        bank, room = key_values(bank_path, corner)
        if bank["budgets"] != ["none"]:
            raise Failure("%s was timed under budgets %s, not without any" % (bank_path, bank["budgets"]))
        top, rows = top_pins(top_path, corner)
        if abs(float(bank["period"][0]) - top["period"]) > 1e-6:
            raise Failure("the bank is timed at %s ps and the top at %s ps" % (bank["period"][0], top["period"]))
        if float(bank["hold_uncertainty"][0]) < top["hold_uncertainty"] - 1e-6:
            raise Failure("the bank's hold uncertainty at %s is %s ps, below the top's %.1f ps"
                          % (corner, bank["hold_uncertainty"][0], top["hold_uncertainty"]))
        banks = check_pins(rows, pins, args)
        latency = float(bank["mean_latency"][0])
        spans = check_view(view, rows, latency, corner)
        sessions[corner] = dict(bank=bank, room=room, top=top, rows=rows, banks=banks, latency=latency,
                                spans=spans, view=view)
    if args.corner == args.fast_corner:
        raise Failure("the slow and fast sessions are both at %s" % args.corner)
    slow = sessions[args.corner]
    bank, room, top, rows, banks = (slow[key] for key in ("bank", "room", "top", "rows", "banks"))
    latency = slow["latency"]
    reference_early, reference_late = (float(value) for value in bank["reference"][1:3])
    period = top["period"]
    uncertainty = top["uncertainty"]
    fast_rows = {(row["bank"], row["pin"]): row for row in sessions[args.fast_corner]["rows"]}

    # Buses timed at no bank carry no budget; a bus timed at some only is an error
    buses = defaultdict(list)
    for row in rows:
        buses[(bus_of(row["pin"]), row["direction"])].append(row)
    untimed = []
    measured = {}
    for (bus, direction), members in sorted(buses.items()):
        timed = [row for row in members if row["arrival"] is not None]
        if not timed:
            untimed.append(bus)
            continue
        if len(timed) != len(members):
            lost = [row["bank"] + "/" + row["pin"] for row in members if row["arrival"] is None]
            raise Failure("%s is timed at some banks only, not at %s" % (bus, lost[:5]))
        # The bank's own check launches an input from its reference register's
        # late clock and captures an output at its early clock, so these shift a
        # delay at the pin into a budget without counting that spread twice.
        worst = None
        equivalent = None
        for row in timed:
            clock = (row["clock_early"] + row["clock_late"]) / 2
            if direction == "input":
                pin_delay = row["arrival"] - clock
                budget = pin_delay - reference_late
            else:
                pin_delay = period - uncertainty - (row["required"] - clock)
                budget = pin_delay + reference_early
            if worst is None or budget > worst["budget"]:
                worst = dict(pin_delay=pin_delay, budget=budget, bank=row["bank"], pin=row["pin"],
                             other=row["other"])
            if room.get(row["pin"]) is None:
                raise Failure("%s: the bank has no path at %s" % (args.bank, row["pin"]))
            delay = room[row["pin"]] - row["slack"]
            if equivalent is None or delay > equivalent[0]:
                equivalent = (delay, "%s/%s" % (row["bank"], row["pin"]))
        worst["pins"] = sorted({row["pin"] for row in members})
        worst["top_slack"] = min(row["slack"] for row in timed)
        worst["pin_slew"] = max(row["pin_slew"] for row in timed)
        worst["own_slew"] = max(bank["slews"][pin] for pin in worst["pins"])
        worst["room"] = min(room[pin] for pin in worst["pins"])
        worst["equivalent"], worst["equivalent_at"] = equivalent

        # One SDC serves every corner, so the lower minimum of the two sets the budget
        worst["hold"] = {}
        for corner in (args.corner, args.fast_corner):
            session = sessions[corner]
            corner_rows = members if corner == args.corner else [fast_rows[(row["bank"], row["pin"])]
                                                                for row in members]
            worst["hold"][corner] = hold_side(corner_rows, session["bank"], session["top"], corner, bus)
        worst["hold_corner"] = min(worst["hold"], key=lambda corner: worst["hold"][corner]["floor"])
        measured[(bus, direction)] = worst

    def order(key):
        bus, direction = key
        prefix = bus.split("_")[0]
        rank = list(GROUP_TITLES).index(prefix) if prefix in GROUP_TITLES else len(GROUP_TITLES)
        return direction, rank, bus

    # A negative minimum is kept. Clamped at 0, it would credit the top with
    # data later than it gives.
    result = []
    for bus, direction in sorted(measured, key=order):
        worst = measured[(bus, direction)]
        binding = worst["hold"][worst["hold_corner"]]
        result.append(dict(
            bus=bus, title=GROUP_TITLES.get(bus.split("_")[0], bus.split("_")[0]), direction=direction,
            pattern=pattern_of(bus, worst["pins"]), measured=worst["budget"], pin_delay=worst["pin_delay"],
            where="%s/%s" % (worst["bank"], worst["pin"]), other=worst["other"], top_slack=worst["top_slack"],
            room=worst["room"], equivalent=worst["equivalent"], equivalent_at=worst["equivalent_at"],
            pin_slew=worst["pin_slew"], own_slew=worst["own_slew"],
            budget=round_up(max(worst["budget"], worst["equivalent"]) + args.margin),
            hold=worst["hold"], hold_corner=worst["hold_corner"],
            min_budget=round_down(binding["floor"] - args.hold_margin)))

    fast = sessions[args.fast_corner]
    summary = dict(period=period, uncertainty=uncertainty, latency=latency, margin=args.margin,
                   hold_margin=args.hold_margin, corner=args.corner, fast_corner=args.fast_corner,
                   reference=bank["reference"], view=args.view, view_span=slow["spans"], banks=banks,
                   untimed=untimed, buses=result, top=top["source"], bank=bank.get("source"), run=args.run,
                   hold_uncertainty={corner: sessions[corner]["top"]["hold_uncertainty"] for corner in sessions},
                   fast=dict(latency=fast["latency"], reference=fast["bank"]["reference"], view=args.fast_view,
                             view_span=fast["spans"], top=fast["top"]["source"], bank=fast["bank"].get("source")))
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    write_sdc(args.sdc, summary)
    write_toml(args.toml, args.config, summary)


def write_sdc(path, summary, target="make port-budgets"):
    rule = "# " + "-" * 78
    note = ("Written by scripts/port_budgets.py (%s) from the routed timing of %s, with a "
            "margin of %d ps on the maximum side and %d ps on the minimum side; edits are lost when it is "
            "written again. It replaces the single share of the functional constraints, so that no port gets "
            "a second delay." % (target, summary["run"], summary["margin"], summary["hold_margin"]))
    lines = ["# " + "=" * 78, "# llr_bank.budgets.sdc - bank port budgets from the top's routed timing",
             "# " + "=" * 78, ""]
    lines += ["# " + line for line in textwrap.wrap(note, 76, break_on_hyphens=False)]
    lines += ["", "source /opt/signoff/sdc.tcl", "set outside [at_mean_arrival clk]"]
    section = None
    for entry in summary["buses"]:
        command = "set_input_delay " if entry["direction"] == "input" else "set_output_delay"
        if (entry["title"], entry["direction"]) != section:
            section = (entry["title"], entry["direction"])
            lines += ["", rule, "# %s, %ss" % section, rule]
        ports = "[get_ports {%s}]" % entry["pattern"]
        lines += ["", "%s {*}$outside -max %-4d %s" % (command, entry["budget"], ports),
                  "%s {*}$outside -min %-4d %s" % (command, entry["min_budget"], ports)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_toml(path, config, summary, target="make port-budgets"):
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    base = [entry for entry in entries if entry.get("name") == "*" and "func" in entry.get("modes", [])]
    if len(base) != 1:
        raise Failure("%s: %d functional entries for every port, one expected" % (config, len(base)))
    base = base[0]

    # In scan shift the top's data reaches the bank no earlier than in
    # functional operation, so each bus keeps its minimum there, under the
    # shift mode's own maximum.
    shift = [entry for entry in entries if entry.get("name") == "*" and "shift" in entry.get("modes", [])]
    if len(shift) != 1:
        raise Failure("%s: %d shift entries for every port, one expected" % (config, len(shift)))
    shift = shift[0]

    # Sign-off holds the SDC's -min to at most the first figure and its -max to
    # at least the second, and a named entry may only tighten the entry for
    # every port. That entry therefore takes the highest minimum and the lowest
    # maximum of each direction.
    lowest = {}
    highest = {}
    for entry in summary["buses"]:
        side = entry["direction"]
        lowest[side] = min(lowest.get(side, entry["budget"]), entry["budget"])
        highest[side] = max(highest.get(side, entry["min_budget"]), entry["min_budget"])

    def seconds(value):
        return "%.3f" % (value / 1000.0)

    def span(side):
        if side not in lowest:
            key = "input_ns" if side == "input" else "output_ns"
            return "[%s, %s]" % (seconds(1000 * base[key][0]), seconds(1000 * base[key][1]))
        return "[%s, %s]" % (seconds(highest[side]), seconds(lowest[side]))

    note = ("Port budgets of the partition from the routed timing of %s, written by scripts/port_budgets.py "
            "(%s). Every named entry is tighter than the entry for every port." % (summary["run"], target))
    lines = ["# " + line for line in textwrap.wrap(note, 76, break_on_hyphens=False)]
    lines += [
        "[[timing.port]]",
        'name      = "*"',
        'modes     = ["func"]',
        "input_ns  = %s" % span("input"),
        "output_ns = %s" % span("output"),
        'driver    = "%s"' % base["driver"],
        "load_ff   = %s" % base["load_ff"],
    ]
    for entry in summary["buses"]:
        side = entry["direction"]
        if entry["budget"] == lowest[side] and entry["min_budget"] == highest[side]:
            continue
        key = "input_ns " if side == "input" else "output_ns"
        lines += ["", "[[timing.port]]", 'name      = "%s"' % entry["pattern"], 'modes     = ["func"]',
                  "%s = [%s, %s]" % (key, seconds(entry["min_budget"]), seconds(entry["budget"]))]

    def shift_span(side, minimum):
        key = "input_ns" if side == "input" else "output_ns"
        return "[%s, %s]" % (seconds(minimum), seconds(1000 * shift[key][1]))

    lines += [
        "",
        "[[timing.port]]",
        'name      = "*"',
        'modes     = ["shift"]',
        "input_ns  = %s" % shift_span("input", highest.get("input", 1000 * shift["input_ns"][0])),
        "output_ns = %s" % shift_span("output", highest.get("output", 1000 * shift["output_ns"][0])),
        'driver    = "%s"' % shift["driver"],
        "load_ff   = %s" % shift["load_ff"],
    ]
    for entry in summary["buses"]:
        side = entry["direction"]
        if entry["min_budget"] == highest[side]:
            continue
        key = "input_ns " if side == "input" else "output_ns"
        lines += ["", "[[timing.port]]", 'name      = "%s"' % entry["pattern"], 'modes     = ["shift"]',
                  "%s = %s" % (key, shift_span(side, entry["min_budget"]))]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def bus_slack(slack, bus):
    values = [value for port, value in slack.items() if bus_of(port) == bus and value is not None]
    return min(values) if values else None


def check_floor(summary, room, trial, corner, path):
    """A trial may assume no earlier arrival from the top than the top gives."""
    for entry in summary["buses"]:
        floor = entry["hold"][corner]["floor"]
        for port, value in trial.items():
            if bus_of(port) != entry["bus"] or value is None or room.get(port) is None:
                continue
            delay = value - room[port]
            if delay > floor + 0.5:
                raise Failure("%s times %s with a minimum delay of %.1f ps at %s, above the %.1f ps that the top "
                              "gives" % (path, port, delay, corner, floor))


def check_trial(summary, room, trial, side, path):
    """A trial must time each port exactly as its room and budget say."""
    for entry in summary["buses"]:
        for port, value in trial.items():
            if bus_of(port) != entry["bus"] or value is None or room.get(port) is None:
                continue
            if side == "setup":
                expected = room[port] - entry["budget"]
                what = "its room less its budget"
            else:
                expected = room[port] + entry["min_budget"]
                what = "its hold room plus its minimum budget"
            if abs(value - expected) > 0.5:
                raise Failure("%s times %s at %.1f ps of %s slack, %s is %.1f ps"
                              % (path, port, value, side, what, expected))


def report(args):
    with open(args.json) as handle:
        summary = json.load(handle)
    corner, fast_corner = summary["corner"], summary["fast_corner"]
    trials = {}
    for name, bank_path, check_path in ((corner, args.bank, args.check), (fast_corner, args.fast_bank,
                                                                          args.fast_check)):
        room_values, room = key_values(bank_path, name)
        trial_values, trial = key_values(check_path, name)
        if trial_values["budgets"] == ["none"]:
            raise Failure("%s was timed without the trial budgets" % check_path)
        if room_values["reference"] != trial_values["reference"]:
            raise Failure("%s counts from %s, its room from %s"
                          % (check_path, trial_values["reference"][0], room_values["reference"][0]))
        trials[name] = (room, trial, room_values["hold"], trial_values["hold"], check_path)
    period = summary["period"]
    reference = summary["reference"]

    for name, (_, _, hold_room, hold_trial, check_path) in trials.items():
        check_floor(summary, hold_room, hold_trial, name, check_path)
    room, trial, _, _, check_path = trials[corner]
    check_trial(summary, room, trial, "setup", check_path)
    for name, (_, _, hold_room, hold_trial, check_path) in trials.items():
        check_trial(summary, hold_room, hold_trial, "hold", check_path)
    for entry in summary["buses"]:
        entry["bank_new"] = bus_slack(trial, entry["bus"])
        entry["bank_hold"] = {name: bus_slack(trials[name][3], entry["bus"]) for name in trials}

    fast = summary["fast"]
    lines = [
        "Bank port budgets from the top's routed timing at %s (maximum) and %s and %s (minimum)"
        % (corner, corner, fast_corner),
        "Top: %s" % summary["top"],
        "Bank: %s" % summary["bank"],
        "Top at %s: %s" % (fast_corner, fast["top"]),
        "Bank at %s: %s" % (fast_corner, fast["bank"]),
        "",
        "Period %.1f ps, setup uncertainty %.1f ps, margin %.1f ps, budgets rounded up to 5 ps."
        % (period, summary["uncertainty"], summary["margin"]),
        "Minimum side: hold uncertainty %s, margin %.1f ps, budgets rounded down to 5 ps."
        % (", ".join("%.1f ps at %s" % (value, name) for name, value in summary["hold_uncertainty"].items()),
           summary["hold_margin"]),
        "The bank's registers are clocked %.1f ps after its clock pin on the mean at %s."
        % (summary["latency"], corner),
        "Its constraints count port delays from %s, nearest" % reference[0],
        "that mean, whose clock arrives at %.1f ps early and %.1f ps late."
        % (float(reference[1]), float(reference[2])),
        "The view %s puts the bank's" % summary["view"],
        "registers at %.1f to %.1f ps after its clock pin, at the slew of each placement."
        % (min(low for low, _ in summary["view_span"].values()),
           max(high for _, high in summary["view_span"].values())),
        "At %s the registers are clocked %.1f ps after the clock pin on the mean, the reference" % (fast_corner,
                                                                                               fast["latency"]),
        "is %s, at %.1f ps early and %.1f ps late, and the view" % (fast["reference"][0], float(fast["reference"][1]),
                                                                 float(fast["reference"][2])),
        "%s gives %.1f to %.1f ps." % (fast["view"], min(low for low, _ in fast["view_span"].values()),
                                       max(high for _, high in fast["view_span"].values())),
        "",
        "At pin counts from the clock at the bank's clock pin, midway between early and",
        "late: for inputs the top's latest arrival, for outputs the period less the",
        "uncertainty and the top's required time. From ref counts from the bank's",
        "reference register, as the bank's constraints do: inputs less its late, outputs",
        "plus its early clock arrival. Room is the bank's own slack with no port delay,",
        "the most it leaves the top. Equivalent is room less the top's slack at the pin",
        "with the bank's view: the delay under which the bank's own check is as strict as",
        "the whole crossing. The budget is the larger of from ref and equivalent plus the",
        "margin. Each figure is the worst of every pin and placement of the bus.",
        "",
    ]
    lines += [
        "%-14s %-12s %-4s %-22s %7s %8s %10s %6s %7s %7s %7s %12s"
        % ("group", "bus", "dir", "worst pin", "at pin", "from ref", "equivalent", "budget", "room",
           "top", "bank", "pin slew"),
        "%-14s %-12s %-4s %-22s %7s %8s %10s %6s %7s %7s %7s %12s"
        % ("", "", "", "", "", "", "", "", "", "slack", "slack", "top/bank"),
    ]
    for entry in summary["buses"]:
        after = entry["bank_new"]
        lines.append("%-14s %-12s %-4s %-22s %7.1f %8.1f %10.1f %6d %7.1f %7.1f %7s %12s" % (
            entry["title"], entry["bus"], SIDES[entry["direction"]], entry["where"], entry["pin_delay"],
            entry["measured"], entry["equivalent"], entry["budget"], entry["room"], entry["top_slack"],
            "-" if after is None else "%.1f" % after, "%.1f/%.1f" % (entry["pin_slew"], entry["own_slew"])))
    lines += ["", "Top slack is the top's worst setup slack at the bus's pins with the bank's view,",
              "bank slack the bank's worst setup slack of the bus's ports under the budgets, and",
              "pin slew the slowest edge at the bus's pins at the top and at the bank's own ports."]

    lines += [
        "",
        "Minimum side. At pin counts, for inputs, the top's earliest arrival from the late",
        "clock at the bank's clock pin, and for outputs the top's hold requirement at the",
        "pin less its hold uncertainty from the early clock there. From ref moves it to",
        "the bank's reference register: inputs less its early clock arrival, outputs",
        "subtracted from its late one. Room is the bank's hold slack with a minimum delay",
        "of 0, equivalent the top's hold slack at the pin less that room. The budget is",
        "the lower of from ref and equivalent, at the corner where that is lowest, less",
        "the margin. Bank hold is the bank's worst hold slack of the bus under the budgets.",
        "",
        "%-14s %-12s %-4s %-6s %-22s %7s %8s %10s %6s %7s %7s %15s"
        % ("group", "bus", "dir", "corner", "worst pin", "at pin", "from ref", "equivalent", "budget", "room",
           "top", "bank hold"),
        "%-14s %-12s %-4s %-6s %-22s %7s %8s %10s %6s %7s %7s %15s"
        % ("", "", "", "", "", "", "", "", "", "", "hold", "%s/%s" % (corner, fast_corner)),
    ]
    for entry in summary["buses"]:
        for name in (corner, fast_corner):
            hold = entry["hold"][name]
            mark = "%6d" % entry["min_budget"] if name == entry["hold_corner"] else "%6s" % ""
            bank_hold = entry["bank_hold"]
            lines.append("%-14s %-12s %-4s %-6s %-22s %7.1f %8.1f %10.1f %s %7.1f %7.1f %15s" % (
                entry["title"] if name == corner else "", entry["bus"] if name == corner else "",
                SIDES[entry["direction"]] if name == corner else "", name, hold["where"], hold["pin_delay"],
                hold["delay"], hold["equivalent"], mark, hold["room"], hold["top_slack"],
                "%s/%s" % tuple("-" if bank_hold[side] is None else "%.1f" % bank_hold[side]
                                for side in (corner, fast_corner)) if name == corner else ""))

    if summary["untimed"]:
        lines += ["", "No path at the top in this mode, so no budget: %s" % " ".join(summary["untimed"])]
    above = ["%s (%.1f ps at %s)" % (entry["bus"], entry["equivalent"] - entry["measured"], entry["equivalent_at"])
             for entry in summary["buses"] if entry["equivalent"] > entry["measured"] + 0.05]
    if above:
        lines += [""] + textwrap.wrap("NOTE  the equivalent delay exceeds the measured one, so the bank's own check "
                                      "sees less of the crossing than the top does, at %s" % ", ".join(above), 84)
    below = ["%s (%.1f ps at %s, %s)" % (entry["bus"], hold["delay"] - hold["equivalent"], hold["equivalent_at"], name)
             for entry in summary["buses"] for name, hold in entry["hold"].items()
             if hold["equivalent"] < hold["delay"] - 0.05]
    if below:
        lines += [""] + textwrap.wrap("NOTE  the minimum equivalent delay lies below the measured one, so the bank's "
                                      "own hold check sees less of the crossing than the top does, at %s"
                                      % ", ".join(below), 84)
    negative = [entry["bus"] for entry in summary["buses"] if entry["min_budget"] < 0]
    if negative:
        lines += [""] + textwrap.wrap("NOTE  negative minimum budgets, where the top's data may reach the pin "
                                      "before the reference register's clock: %s" % " ".join(negative), 84)
    failing = [entry["bus"] for entry in summary["buses"] if entry["bank_new"] is not None and entry["bank_new"] < 0]
    lines += ["", ("NOTE  the bank misses the budgets of %s" % " ".join(failing)) if failing
              else "NOTE  the bank meets every budget"]
    failing = ["%s at %s" % (entry["bus"], name) for entry in summary["buses"]
               for name, value in entry["bank_hold"].items() if value is not None and value < 0]
    lines += [("NOTE  the bank misses the minimum budgets of %s" % ", ".join(failing)) if failing
              else "NOTE  the bank meets every minimum budget in hold"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    write_rst(args.rst, summary)
    print("\n".join(lines))


def write_rst(path, summary):
    corner, fast_corner = summary["corner"], summary["fast_corner"]
    rows = [("Group", "Bus", "Dir", "At the pin (ps)", "From the reference (ps)", "Equivalent (ps)",
             "Budget (ps)", "Bank slack (ps)", "Min from the reference (ps)", "Min equivalent (ps)",
             "Min budget (ps)", "Bank hold %s (ps)" % corner, "Bank hold %s (ps)" % fast_corner)]
    for entry in summary["buses"]:
        hold = entry["hold"][entry["hold_corner"]]
        rows.append((entry["title"], "``%s``" % entry["bus"], SIDES[entry["direction"]], "%.1f" % entry["pin_delay"],
                     "%.1f" % entry["measured"], "%.1f" % entry["equivalent"], "%d" % entry["budget"],
                     "-" if entry["bank_new"] is None else "%.1f" % entry["bank_new"],
                     "%.1f" % hold["delay"], "%.1f" % hold["equivalent"], "%d" % entry["min_budget"])
                    + tuple("-" if entry["bank_hold"][name] is None else "%.1f" % entry["bank_hold"][name]
                            for name in (corner, fast_corner)))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    intro = ("The budgets that the routed timing of %s gives, the maximum at %s with a margin of %d ps and the "
             "minimum at the lower of %s and %s with a margin of %d ps, are listed below, with the bank's worst "
             "setup and hold slack of each bus under them. The minimum figures are those of the corner that "
             "sets the budget." % (summary["run"], corner, summary["margin"], corner, fast_corner,
                                   summary["hold_margin"]))
    text = textwrap.wrap(intro, 76, break_on_hyphens=False) + ["",
            rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    text.append(rule)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def combine(args):
    summaries = []
    for path in args.drafts:
        with open(path) as handle:
            summaries.append(json.load(handle))
    first = summaries[0]
    for summary in summaries[1:]:
        for key in ("margin", "hold_margin", "period"):
            if summary[key] != first[key]:
                raise Failure("%s: %s %s, %s in %s" % (key, summary[key], first[key], key, args.drafts[0]))
        if [(entry["bus"], entry["direction"]) for entry in summary["buses"]] \
                != [(entry["bus"], entry["direction"]) for entry in first["buses"]]:
            raise Failure("the drafts do not hold the same buses")

    # The stricter of each pair: the later maximum and the earlier minimum
    buses = []
    for index, entry in enumerate(first["buses"]):
        entry = dict(entry)
        entry["budget"] = max(summary["buses"][index]["budget"] for summary in summaries)
        entry["min_budget"] = min(summary["buses"][index]["min_budget"] for summary in summaries)
        buses.append(entry)
    combined = dict(first, buses=buses, run=args.run)
    with open(args.json, "w") as handle:
        json.dump(combined, handle, indent=1)
    write_sdc(args.sdc, combined)
    write_toml(args.toml, args.config, combined)


# ------------------------------------------------------------------------------
# Budgets in force
# ------------------------------------------------------------------------------

BUDGET_LINE = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+"
                         r"\[get_ports \{([^}]+)\}\]\s*$")


def read_budgets(path):
    """Maximum and minimum budget of each bus of a budget SDC, by pattern."""
    budgets = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text.startswith("set_input_delay") and not text.startswith("set_output_delay"):
                continue
            found = BUDGET_LINE.match(text)
            if not found:
                raise Failure("%s: unreadable budget line %r" % (path, text))
            kind, side, value, pattern = found.groups()
            entry = budgets.setdefault(pattern, dict(direction="input" if kind == "input" else "output"))
            if side in entry:
                raise Failure("%s: %s has two -%s budgets" % (path, pattern, side))
            entry[side] = float(value)
    for pattern, entry in budgets.items():
        if "max" not in entry or "min" not in entry:
            raise Failure("%s: %s lacks a maximum or a minimum" % (path, pattern))
    if not budgets:
        raise Failure("%s: no budget" % path)
    return budgets


def budget_of(budgets, pin, direction):
    found = [entry for pattern, entry in budgets.items()
             if fnmatch.fnmatchcase(pin, pattern) and entry["direction"] == direction]
    if len(found) > 1:
        raise Failure("%s matches %d budgets" % (pin, len(found)))
    return found[0] if found else None


def contract(args):
    """Budgets fixed once: the looser of those in force and one top's drafts."""
    budgets = read_budgets(args.in_force)
    with open(args.drafts) as handle:
        summary = json.load(handle)
    buses = []
    seen = set()
    for entry in summary["buses"]:
        entry = dict(entry)
        force = budgets.get(entry["pattern"])
        if force is None or force["direction"] != entry["direction"]:
            raise Failure("%s has no budget in force for %s (%s)" % (args.in_force, entry["pattern"],
                                                                     entry["direction"]))
        seen.add(entry["pattern"])
        entry["in_force"] = [force["max"], force["min"]]
        entry["drafted"] = [entry["budget"], entry["min_budget"]]
        if entry["bus"] in args.keep:
            entry["budget"], entry["min_budget"] = int(force["max"]), int(force["min"])
        else:
            entry["budget"] = max(entry["budget"], int(force["max"]))
            entry["min_budget"] = min(entry["min_budget"], int(force["min"]))
        buses.append(entry)
    missing = sorted(set(budgets) - seen)
    if missing:
        raise Failure("the drafts of %s hold no bus for %s" % (args.drafts, ", ".join(missing)))
    fixed = dict(summary, buses=buses, run=args.run)
    with open(args.json, "w") as handle:
        json.dump(fixed, handle, indent=1)
    write_sdc(args.sdc, fixed, target="make budget-contract")
    write_toml(args.toml, args.config, fixed, target="make budget-contract")

    # The sign-off configuration ends with the entries written here
    with open(args.config) as handle:
        config = handle.read()
    start = config.find("# Port budgets of the partition")
    if start < 0:
        raise Failure("%s has no port budget entries to replace" % args.config)
    with open(args.toml) as handle:
        entries = handle.read()
    with open(args.config, "w") as handle:
        handle.write(config[:start] + entries)
    for entry in buses:
        print("%-12s %-3s max %4d (in force %4d, drafted %4d)  min %4d (in force %4d, drafted %4d)"
              % (entry["bus"], SIDES[entry["direction"]], entry["budget"], entry["in_force"][0],
                 entry["drafted"][0], entry["min_budget"], entry["in_force"][1], entry["drafted"][1]))


# ------------------------------------------------------------------------------
# The top's side of each bank pin
# ------------------------------------------------------------------------------

def top_side(args):
    """Each bank pin of a top against the budgets in force, less the margins."""
    budgets = read_budgets(args.budgets)
    sessions = []
    for item in args.session:
        fields = item.split(",")
        if len(fields) != 4:
            raise Failure("session %r is not mode,corner,top file,bank file" % item)
        sessions.append(fields)
    modes = {mode for mode, _, _, _ in sessions}
    corners = {corner for _, corner, _, _ in sessions}
    for mode in modes:
        for corner in corners:
            if not any(m == mode and c == corner for m, c, _, _ in sessions):
                raise Failure("no session of %s at %s" % (mode, corner))

    misses = []
    lines = ["The top's side of each bank pin against the budgets of %s" % args.budgets,
             "Maximum side: the budget less %.1f ps; minimum side: the budget plus %.1f ps."
             % (args.margin, args.hold_margin),
             "Inputs count the top's arrival, outputs the top's requirement, from the bank's reference register, "
             "as the drafts do.", ""]
    header = "%-6s %-3s %-12s %-3s %9s %9s %-24s %9s %9s %-24s" % (
        "mode", "cor", "bus", "dir", "max", "limit", "worst pin", "min", "limit", "worst pin")
    lines += [header]
    for mode, corner, top_path, bank_path in sessions:
        bank, _ = key_values(bank_path, corner)
        top, rows = top_pins(top_path, corner)
        reference_early, reference_late = (float(value) for value in bank["reference"][1:3])
        period = top["period"]
        shift_max = None if mode == args.main_mode else args.shift_max
        worst = {}
        unbudgeted = set()
        untimed = defaultdict(int)
        for row in rows:
            budget = budget_of(budgets, row["pin"], row["direction"])
            if budget is None:
                unbudgeted.add(bus_of(row["pin"]))
                continue
            bus = bus_of(row["pin"])
            entry = worst.setdefault((bus, row["direction"]), dict(max=None, min=None, max_at="-", min_at="-",
                                                                    budget=budget))
            where = "%s/%s" % (row["bank"], row["pin"])
            clock = (row["clock_early"] + row["clock_late"]) / 2
            if row["arrival"] is None:
                untimed[(bus, "max")] += 1
            else:
                if row["direction"] == "input":
                    figure = row["arrival"] - clock - reference_late
                else:
                    figure = period - top["uncertainty"] - (row["required"] - clock) + reference_early
                if entry["max"] is None or figure > entry["max"]:
                    entry["max"], entry["max_at"] = figure, where
            if row["hold_time"] is None:
                untimed[(bus, "min")] += 1
            else:
                if row["direction"] == "input":
                    figure = row["hold_time"] - row["clock_late"] - reference_early
                else:
                    figure = reference_late - (row["hold_time"] - row["clock_early"] - top["hold_uncertainty"])
                if entry["min"] is None or figure < entry["min"]:
                    entry["min"], entry["min_at"] = figure, where
        for (bus, direction), entry in sorted(worst.items()):
            budget = entry["budget"]
            if shift_max is None:
                top_limit = budget["max"] - args.margin
            else:
                shares = [float(value) for pattern, value in (item.split("=") for item in args.shift_max_for)
                          if fnmatch.fnmatchcase(bus, pattern)]
                top_limit = (shares[0] if shares else shift_max) - args.margin
            low_limit = budget["min"] + args.hold_margin
            if mode == args.main_mode and (untimed[(bus, "max")] or untimed[(bus, "min")]):
                misses.append("%s at %s in %s: %d pins without a setup path and %d without a hold path"
                              % (bus, corner, mode, untimed[(bus, "max")], untimed[(bus, "min")]))
            if entry["max"] is not None and entry["max"] > top_limit + 1e-6:
                misses.append("%s at %s in %s: %.1f ps at %s above the budget less the margin, %.1f ps"
                              % (bus, corner, mode, entry["max"], entry["max_at"], top_limit))
            if entry["min"] is not None and entry["min"] < low_limit - 1e-6:
                misses.append("%s at %s in %s: %.1f ps at %s below the budget plus the margin, %.1f ps"
                              % (bus, corner, mode, entry["min"], entry["min_at"], low_limit))

            def shown(value):
                return "-" if value is None else "%.1f" % value
            lines.append("%-6s %-3s %-12s %-3s %9s %9.1f %-24s %9s %9.1f %-24s" % (
                mode, corner, bus, SIDES[direction], shown(entry["max"]), top_limit, entry["max_at"],
                shown(entry["min"]), low_limit, entry["min_at"]))
        if mode != args.main_mode:
            for (bus, side), count in sorted(untimed.items()):
                lines.append("NOTE  %s: %d pins of %s have no %s path at %s" % (mode, count, bus,
                                                                               "setup" if side == "max" else "hold",
                                                                               corner))
        if unbudgeted:
            lines.append("NOTE  %s at %s: no budget, not judged: %s" % (mode, corner, ", ".join(sorted(unbudgeted))))
    missing = [pattern for pattern, entry in budgets.items()
               if not any(fnmatch.fnmatchcase(row["pin"], pattern) for row in rows)]
    if missing:
        misses.append("budgets with no bank pin at the top: %s" % ", ".join(sorted(missing)))
    lines.append("")
    for miss in misses:
        lines.append("FAIL  %s" % miss)
    if not misses:
        lines.append("PASS  the top holds every bank pin to the budgets in force, less the margins, in %s at %s"
                     % (" and ".join(sorted(modes)), " and ".join(sorted(corners))))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        raise Failure("the top misses %d budget windows" % len(misses))


def main():
    parser = argparse.ArgumentParser(description="Bank port budgets from the top's routed timing")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("budgets")
    first.add_argument("--top", required=True)
    first.add_argument("--bank", required=True)
    first.add_argument("--fast-top", required=True)
    first.add_argument("--fast-bank", required=True)
    first.add_argument("--lef", required=True)
    first.add_argument("--view", required=True)
    first.add_argument("--fast-view", required=True)
    first.add_argument("--corner", default="SS")
    first.add_argument("--fast-corner", default="FF")
    first.add_argument("--config", required=True)
    first.add_argument("--margin", type=float, required=True)
    first.add_argument("--hold-margin", type=float, required=True)
    first.add_argument("--banks", type=int, default=8)
    first.add_argument("--clock", default="clk")
    first.add_argument("--json", required=True)
    first.add_argument("--sdc", required=True)
    first.add_argument("--toml", required=True)
    first.add_argument("--run", default="the layouts read")
    second = commands.add_parser("report")
    second.add_argument("--json", required=True)
    second.add_argument("--bank", required=True)
    second.add_argument("--fast-bank", required=True)
    second.add_argument("--check", required=True)
    second.add_argument("--fast-check", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--rst", required=True)
    third = commands.add_parser("combine")
    third.add_argument("drafts", nargs="+")
    third.add_argument("--config", required=True)
    third.add_argument("--json", required=True)
    third.add_argument("--sdc", required=True)
    third.add_argument("--toml", required=True)
    third.add_argument("--run", required=True)
    fourth = commands.add_parser("contract")
    fourth.add_argument("--in-force", required=True)
    fourth.add_argument("--drafts", required=True)
    fourth.add_argument("--config", required=True)
    fourth.add_argument("--json", required=True)
    fourth.add_argument("--sdc", required=True)
    fourth.add_argument("--toml", required=True)
    fourth.add_argument("--run", required=True)
    fourth.add_argument("--keep", nargs="*", default=[])
    fifth = commands.add_parser("top-side")
    fifth.add_argument("--budgets", required=True)
    fifth.add_argument("--session", action="append", required=True)
    fifth.add_argument("--main-mode", default="func")
    fifth.add_argument("--shift-max", type=float, required=True)
    fifth.add_argument("--shift-max-for", action="append", default=[])
    fifth.add_argument("--margin", type=float, required=True)
    fifth.add_argument("--hold-margin", type=float, required=True)
    fifth.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "budgets":
            budgets(args)
        elif args.command == "combine":
            combine(args)
        elif args.command == "contract":
            contract(args)
        elif args.command == "top-side":
            top_side(args)
        else:
            report(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("FAIL  %s" % error)
        sys.exit(1)


if __name__ == "__main__":
    main()
