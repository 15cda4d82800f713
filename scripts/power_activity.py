#!/usr/bin/env python3
# ==============================================================================
# power_activity.py - bench windows, netlist activity and power figures
# ==============================================================================

import argparse
import json
import re
import sys

PERIOD_NS = 0.941
LIMIT = 0.15
TOP_COUNT = 10

# Unmatched registers take the activity that the power engine propagates from
# their D inputs. Beyond this share the annotation is judged too thin.
UNMATCHED_LIMIT = 0.01


def fail(text):
    print("FAIL  " + text)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Bench windows
# ------------------------------------------------------------------------------

CYCLE_LINE = re.compile(r"^\[(\d+)\] rst_n (\S) req (\S) write \S addr \S+ wdata \S+ ack \S rdata \S+ "
                        r"ready \S+ valid (\S+) llr_valid (\S) llr_ready \S tag \S+")


def read_cycles(log):
    cycles = []
    passed = False
    with open(log) as handle:
        for line in handle:
            match = CYCLE_LINE.match(line)
            if match:
                cycle, rst_n, req, valid, llr_valid = match.groups()
                cycles.append((int(cycle), rst_n == "1", req == "1", valid.strip("0") != "", llr_valid == "1"))
            elif line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        fail("%s: the bench run did not pass" % log)
    if not cycles:
        fail("%s: no cycle lines (the run needs +verbose=1)" % log)
    return cycles


# The idle window is the longest stretch after reset with no register access,
# no channel beat and no LLR word, less a settling margin at each end.
def idle_window(cycles, margin):
    best = (0, 0)
    start = None
    for cycle, rst_n, req, valid, llr_valid in cycles:
        quiet = rst_n and not req and not valid and not llr_valid
        if quiet and start is None:
            start = cycle
        if not quiet and start is not None:
            if cycle - start > best[1] - best[0]:
                best = (start, cycle)
            start = None
    if start is not None and cycles[-1][0] - start > best[1] - best[0]:
        best = (start, cycles[-1][0])
    first, last = best[0] + margin, best[1] - margin
    if last - first < 1000:
        fail("no idle stretch of 1000 cycles or more")
    return first, last


# The workload window runs from the start of the second emission to the start
# of the last one. It holds whole periods of fill and emission, and leaves out
# the first fills and the drain at the end.
def workload_window(cycles):
    starts = []
    previous = False
    for cycle, rst_n, req, valid, llr_valid in cycles:
        if llr_valid and not previous:
            starts.append(cycle)
        previous = llr_valid
    if len(starts) < 3:
        fail("fewer than three emissions in the workload run")
    return starts[1], starts[-1]


def command_windows(args):
    window = {}
    idle = read_cycles(args.idle_log)
    window["idle"] = idle_window(idle, args.margin)
    workload = read_cycles(args.workload_log)
    window["workload"] = workload_window(workload)
    for run, cycles in (("idle", idle), ("workload", workload)):
        first, last = window[run]
        inside = [c for c in cycles if first <= c[0] < last]
        beats = sum(1 for c in inside if c[3])
        words = sum(1 for c in inside if c[4])
        accesses = sum(1 for c in inside if c[2])
        print("WINDOW %-8s cycles %5d to %5d (%d cycles): %d beat cycles, %d LLR words, %d access cycles"
              % (run, first, last, last - first, beats, words, accesses))
        if run == "idle" and beats + words + accesses:
            fail("the idle window holds traffic")
        if run == "workload" and (beats == 0 or words == 0):
            fail("the workload window holds no traffic")
    with open(args.output, "w") as handle:
        for run in ("idle", "workload"):
            first, last = window[run]
            # run, from and to in picoseconds, from and to in cycles
            handle.write("%s %d %d %d %d\n" % (run, round(first * PERIOD_NS * 1000), round(last * PERIOD_NS * 1000),
                                                first, last))


# ------------------------------------------------------------------------------
# Activity files
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")


def read_saif(path):
    signals = {}
    scope = []
    duration = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                scope.append(unescape(line[10:].strip()))
            elif line == "(NET":
                scope.append(None)
            elif line == ")":
                if scope:
                    scope.pop()
            elif line.startswith("(DURATION "):
                duration = int(line[10:].rstrip(")"))
            else:
                match = NET_LINE.match(line)
                if match:
                    path_name = "/".join(s for s in scope if s) + "/" + unescape(match.group(1))
                    signals[path_name] = tuple(int(v) for v in match.groups()[1:])
    if duration is None or not signals:
        fail("%s: no duration or no signals" % path)
    return duration, signals


STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_netlist(path):
    cells = []
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[9:]
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        cell, name, body = match.groups()
        pins = re.findall(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", body)
        cells.append((cell, unescape(name), pins))
    if not cells:
        fail("%s: no cells" % path)
    return cells


def split_hierarchy(name):
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


REGISTER = re.compile(r"^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$")
STDCELL = "_ASAP7_75t_"
GATE_PINS = {"GCLK": "gated_clk", "ENA": "enable", "SE": "test_enable", "CLK": "clk"}


def map_scope(signals, duration, cells, port_names, scope, level, output):
    scope = scope.strip("/")

    def lookup(*parts):
        return signals.get(scope + "/" + "/".join(parts))

    entries = {}
    registers = matched = gates = gates_matched = macro_pins = 0
    unmatched = []
    for cell, name, pins in cells:
        if STDCELL not in cell:
            # macro outputs seed the logic behind them
            for pin in sorted(set(pins)):
                prefix = scope + "/" + "/".join(split_hierarchy(name)) + "/" + pin
                if prefix in signals:
                    entries.setdefault(name, {})[pin] = signals[prefix]
                    macro_pins += 1
                bit = 0
                while prefix + "[%d]" % bit in signals:
                    entries.setdefault(name, {})["%s[%d]" % (pin, bit)] = signals[prefix + "[%d]" % bit]
                    macro_pins += 1
                    bit += 1
            continue
        register = REGISTER.match(name)
        if register and ("QN" in pins or "Q" in pins):
            registers += 1
            value = lookup(*split_hierarchy(register.group(1)))
            if value is None:
                unmatched.append(name)
                continue
            matched += 1
            if "QN" in pins:
                t0, t1, tx, tc = value
                entries.setdefault(name, {})["QN"] = (t1, t0, tx, tc)
            else:
                entries.setdefault(name, {})["Q"] = value
        elif cell.startswith("ICG") and name.endswith(".u_icg"):
            gates += 1
            parts = split_hierarchy(name[:-len(".u_icg")])
            found = False
            for pin, net in GATE_PINS.items():
                value = lookup(*parts, net)
                if value is not None:
                    entries.setdefault(name, {})[pin] = value
                    found = True
            if found:
                gates_matched += 1
            else:
                unmatched.append(name)

    ports = 0
    for key, value in signals.items():
        rest = key[len(scope) + 1:] if key.startswith(scope + "/") else ""
        if rest and "/" not in rest and rest.split("[")[0] in port_names:
            entries.setdefault("", {})[rest] = value
            ports += 1

    pins_written = sum(len(v) for v in entries.values())
    with open(output, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        handle.write("(TIMESCALE 1 ps)\n(DURATION %d)\n(INSTANCE %s\n" % (duration, level))
        for instance in sorted(entries):
            if instance:
                handle.write("(INSTANCE %s\n" % escape(instance))
            handle.write("(NET\n")
            for pin, (t0, t1, tx, tc) in sorted(entries[instance].items()):
                handle.write("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % (escape(pin), t0, t1, tx, tc))
            handle.write(")\n")
            if instance:
                handle.write(")\n")
        handle.write(")\n)\n")

    coverage = {"scope": scope, "duration_ps": duration, "registers": registers, "registers_matched": matched,
                "gates": gates, "gates_matched": gates_matched, "macro_pins": macro_pins, "ports": ports,
                "pins_written": pins_written, "unmatched": unmatched}
    with open(output + ".json", "w") as handle:
        json.dump(coverage, handle, indent=1)
    print("COVERAGE %-24s registers %d of %d, clock gates %d of %d, ports %d, macro pins %d, pins written %d"
          % (scope, matched, registers, gates_matched, gates, ports, macro_pins, pins_written))
    share = (registers - matched) / max(registers, 1)
    if registers == 0 or share > UNMATCHED_LIMIT or gates_matched != gates:
        for name in unmatched[:20]:
            print("  unmatched %s" % name)
        fail("%s: %d of %d registers and %d of %d clock gates have no activity"
             % (scope, registers - matched, registers, gates - gates_matched, gates))
    if unmatched:
        print("  %d registers without RTL activity take the propagated activity of their D input" % len(unmatched))


def command_map(args):
    duration, signals = read_saif(args.activity)
    if abs(duration - args.window) > 1:
        fail("%s covers %d ps, not the window of %d ps (the run ended early?)" % (args.activity, duration, args.window))
    cells = read_netlist(args.netlist)
    with open(args.netlist) as handle:
        module = re.search(r"module\s+\S+\s*\((.*?)\);", handle.read(), re.S)
    if not module:
        fail("%s: no module header" % args.netlist)
    port_names = {p.strip() for p in module.group(1).split(",")}
    if len(args.scope) != len(args.output):
        fail("one output is needed for each scope")
    for scope, output in zip(args.scope, args.output):
        map_scope(signals, duration, cells, port_names, scope, args.level, output)


# ------------------------------------------------------------------------------
# Power figures
# ------------------------------------------------------------------------------

def read_report(folder, name):
    base = "%s/%s" % (folder, name)
    with open(base + ".saif.json") as handle:
        written = json.load(handle)["pins_written"]
    annotated = None
    with open(base + ".log") as handle:
        for line in handle:
            match = re.match(r"^Annotated (\d+) pin activities", line)
            if match:
                annotated = int(match.group(1))
    if annotated != written:
        fail("%s: %s pins annotated of %d written" % (name, annotated, written))
    with open(base + ".groups.json") as handle:
        groups = json.load(handle)
    with open(base + ".instances.json") as handle:
        instances = json.load(handle)
    masters = {}
    with open(base + ".cells") as handle:
        for line in handle:
            instance, master = line.split()
            masters[instance] = master
    for group in ("Total", "Macro", "Pad"):
        if group not in groups or "total" not in groups[group]:
            fail("%s: no %s group in the power report" % (name, group))
    cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    with open(base + ".tree") as handle:
        fields = handle.read().split()
    tree = {"buffers": int(fields[1]), "sinks": int(fields[3]), "capacitance": float(fields[5]), "power": 0.0}
    if tree["buffers"]:
        with open(base + ".tree.json") as handle:
            tree["power"] = sum(i["total"] for i in json.load(handle))
    instances = [(i["total"], i["name"], masters.get(i["name"], "?")) for i in instances]
    return cells, tree, instances, written, groups


LEVELS = ["top"] + ["bank%d" % b for b in range(8)]
GROUPS = ("Sequential", "Combinational", "Clock")


def command_summary(args):
    power = {}
    trees = {}
    by_group = {}
    contributors = []
    annotated = 0
    for run in ("idle", "workload"):
        power[run] = {}
        trees[run] = {}
        for level in LEVELS:
            cells, tree, instances, written, groups = read_report(args.folder, "%s_%s" % (run, level))
            for group in GROUPS:
                by_group.setdefault((run, group), 0.0)
                by_group[(run, group)] += groups[group]["total"] if group in groups else 0.0
            power[run][level] = cells
            trees[run][level] = tree
            annotated += written
            if run == "idle":
                prefix = "" if level == "top" else "u_bank%s/" % level[4:]
                contributors += [(total, prefix + name, master) for total, name, master in instances]

    # A top placed without a tree gets one priced by the banks' ungated trees,
    # per fF of the sinks on the clock port
    estimate = {"idle": 0.0, "workload": 0.0}
    if trees["idle"]["top"]["buffers"] == 0:
        for run in estimate:
            banks = [trees[run][level] for level in LEVELS[1:]]
            if any(bank["buffers"] == 0 or bank["capacitance"] <= 0 for bank in banks):
                fail("neither level has a clock tree to price the top's by")
            per_ff = sum(bank["power"] / bank["capacitance"] for bank in banks) / len(banks)
            estimate[run] = per_ff * trees[run]["top"]["capacitance"]
        print("top clock tree estimated: %d sinks, %.1f fF on the clock port, %.4f mW idle and %.4f mW in the workload"
              % (trees["idle"]["top"]["sinks"], trees["idle"]["top"]["capacitance"], estimate["idle"] * 1e3,
                 estimate["workload"] * 1e3))
        bare = sum(power["idle"].values()) / sum(power["workload"].values())
        print("ratio with the top's tree left out: %.1f%%" % (100 * bare))
        contributors.append((estimate["idle"], "top clock tree (estimated)", "-"))
        for run in estimate:
            power[run]["top"] += estimate[run]
    idle = sum(power["idle"].values())
    workload = sum(power["workload"].values())
    if workload <= 0:
        fail("no workload power")
    ratio = idle / workload

    print("Standard-cell power, macros left out")
    print("%-8s %12s %14s %8s" % ("Level", "Idle (mW)", "Workload (mW)", "Ratio"))
    for level in LEVELS:
        print("%-8s %12.4f %14.4f %7.1f%%" % (level, power["idle"][level] * 1e3, power["workload"][level] * 1e3,
                                              100 * power["idle"][level] / max(power["workload"][level], 1e-30)))
    print("%-8s %12.4f %14.4f %7.1f%%" % ("sum", idle * 1e3, workload * 1e3, 100 * ratio))
    if trees["idle"]["top"]["buffers"] == 0:
        print("Reported groups over all levels, top's estimated tree not included")
    else:
        print("Reported groups over all levels")
    print("%-14s %12s %14s" % ("Group", "Idle (mW)", "Workload (mW)"))
    for group in GROUPS:
        print("%-14s %12.4f %14.4f" % (group, by_group[("idle", group)] * 1e3, by_group[("workload", group)] * 1e3))
    print("Largest idle contributors")
    for total, name, master in sorted(contributors, reverse=True)[:TOP_COUNT]:
        print("  %9.3f uW  %-22s %s" % (total * 1e6, master, name))
    print("all %d pins written were annotated, over %d reports" % (annotated, 2 * len(LEVELS)))
    print("FIGURE idle_power_mw %.4f" % (idle * 1e3))
    print("FIGURE workload_power_mw %.4f" % (workload * 1e3))
    print("FIGURE idle_power_share %.2f" % (100 * ratio))
    if ratio > LIMIT:
        fail("idle standard-cell power is %.1f%% of the workload's, over %d%%" % (100 * ratio, 100 * LIMIT))
    print("PASS  idle standard-cell power is %.1f%% of the workload's, at most %d%%" % (100 * ratio, 100 * LIMIT))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    windows = commands.add_parser("windows")
    windows.add_argument("--idle-log", required=True)
    windows.add_argument("--workload-log", required=True)
    windows.add_argument("--margin", type=int, default=100)
    windows.add_argument("--output", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--activity", required=True)
    mapping.add_argument("--netlist", required=True)
    mapping.add_argument("--window", type=int, required=True)
    mapping.add_argument("--level", required=True)
    mapping.add_argument("--scope", action="append", required=True)
    mapping.add_argument("--output", action="append", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--folder", required=True)
    args = parser.parse_args()
    {"windows": command_windows, "map": command_map, "summary": command_summary}[args.command](args)


if __name__ == "__main__":
    main()
