#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (CheckError, ClockTracer, Connectivity, default_liberty, read_cells, read_netlist,  # noqa: E402
                       read_power_dump, region_of, region_order, spare_prefix)

WINDOWS = ["full", "idle"]
SUM_TOLERANCE_MW = 0.001                # the idle check prints mW to three places
HIGH_TIME_CYCLES = 1.0                  # a gated clock's high time against its edges, window ends included
ENABLE_CYCLES = 2.0                     # an enable's high time against the gate's open edges


def fail(message):
    print(f"FAIL gate_fit: can't run: {message}")
    sys.exit(2)


# ACTIVITY
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\) \(IG \d+\)\)$")
SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[\d.]+"\)|DIRECTION "\w+"\)|DESIGN \)|DIVIDER / \)|'
                         r'TIMESCALE 1 ps\))$')


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Activity:
    def __init__(self, path, scope):
        self.path = path
        self.pins = {}                      # (instance or "", pin) -> (T0, T1, TX, TC), times in ps
        self.duration = None
        self.read(scope)

    def read(self, scope):
        if not os.path.isfile(self.path):
            fail(f"no activity file {self.path}")
        stack = []
        in_net = False
        closed = False
        levels = scope.split(".")
        with open(self.path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, start=1):
                line = line.strip()
                match = SAIF_ENTRY.match(line)
                if closed:
                    fail(f"{self.path}:{number}: line after the end")
                if match and in_net:
                    inside = stack[len(levels):]
                    if len(inside) > 1 or stack[:len(levels)] != levels:
                        fail(f"{self.path}:{number}: activity outside the scope {scope}")
                    owner = inside[0] if inside else ""
                    self.pins[(owner, saif_unescape(match.group(1)))] = tuple(int(value) for value in match.group(2, 3, 4, 5))
                elif line.startswith("(INSTANCE ") and not in_net:
                    stack.append(saif_unescape(line[len("(INSTANCE "):]))
                elif re.fullmatch(r"\(DURATION \d+\)", line):
                    self.duration = int(line[len("(DURATION "):-1])
                elif line == "(NET" and not in_net:
                    in_net = True
                elif line == ")":
                    if in_net:
                        in_net = False
                    elif stack:
                        stack.pop()
                    else:
                        closed = True
                elif line == "))" and in_net and stack:
                    in_net = False
                    stack.pop()
                elif not SAIF_HEADER.match(line):
                    fail(f"{self.path}:{number}: unparsed line: {line[:80]}")
        if not closed:
            fail(f"{self.path} ends early")
        if not self.duration or not self.pins:
            fail(f"{self.path} holds no activity")

    def get(self, instance, pin, what):
        entry = self.pins.get((instance, pin))
        if entry is None:
            fail(f"no activity on {instance + '/' if instance else ''}{pin} in {self.path}")
        return entry[what]

    def toggles(self, instance, pin):
        return self.get(instance, pin, 3)

    def high(self, instance, pin):
        return self.get(instance, pin, 1)


# CLOCK STRUCTURE
class Tree:
    """A clock gate, or a clock port for the registers that no gate feeds, with what its output reaches
    through buffers and inverters."""

    def __init__(self, name, root, parent, kind):
        self.name = name
        self.root = root
        self.parent = parent
        self.kind = kind                    # regional, fine or ungated
        self.cells = []                     # buffers and inverters below, before the sinks
        self.sinks = []                     # (instance, pin, kind of sink)


def build_trees(netlist, cells, connectivity):
    tracer = ClockTracer(connectivity)
    loads = {}
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        for pin, net in instance.pins.items():
            if net is not None and pin.split("[")[0] in cell.inputs:
                loads.setdefault(connectivity.root(net), []).append((instance.name, pin))

    trees = {}
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.kind != "clock_gate":
            continue
        if cell.clock_pin is None or len(cell.outputs) != 1:
            raise CheckError(f"clock gate {instance.name} of {instance.master} has no clock pins")
        root, above = tracer.trace(connectivity.net_of(instance.name, cell.clock_pin))
        if root == "constant":
            raise CheckError(f"clock gate {instance.name} has a constant clock")
        trees[instance.name] = Tree(instance.name, root, above[-1] if above else None,
                                    "fine" if above else "regional")
    if not trees:
        raise CheckError("no clock gates in the netlist")
    roots = {tree.root for tree in trees.values()}
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.kind == "flop":
            root, _ = tracer.trace(connectivity.net_of(instance.name, cell.clock_pin))
            if root != "constant":
                roots.add(root)

    # Down from every gate output and every clock port
    starts = [(name, connectivity.net_of(name, cells[netlist.instances[name].master].outputs[0])) for name in trees]
    for root in sorted(roots):
        trees[root] = Tree(root, root, None, "ungated")
        starts.append((root, connectivity.root(root)))
    for name, net in starts:
        tree = trees[name]
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                raise CheckError(f"clock net {net} below {name} is reached twice")
            seen.add(net)
            for load, pin in loads.get(net, []):
                cell = cells[netlist.instances[load].master]
                if not cell.outputs:
                    continue                        # antenna diodes
                if cell.kind in ("buffer", "inverter"):
                    tree.cells.append(load)
                    pending.append(connectivity.net_of(load, cell.outputs[0]))
                elif cell.kind == "clock_gate" and pin == cell.clock_pin:
                    tree.sinks.append((load, pin, "gate"))
                elif cell.kind == "flop" and pin == cell.clock_pin:
                    tree.sinks.append((load, pin, "flop"))
                elif cell.kind == "macro" and pin in cell.clock_inputs:
                    tree.sinks.append((load, pin, "macro"))
                else:
                    raise CheckError(f"clock net {net} below {name} drives {pin} of {instance_text(netlist, load)}")
    return trees, tracer, loads


def instance_text(netlist, name):
    return f"{netlist.instances[name].master} {name}"


def sinks_below(netlist, cells, connectivity, loads_of, name, memo):
    """Sink pins that a buffer or inverter of a tree reaches, before the next gate."""
    if name in memo:
        return memo[name]
    found = []
    cell = cells[netlist.instances[name].master]
    for load, pin in loads_of.get(connectivity.net_of(name, cell.outputs[0]), []):
        load_cell = cells[netlist.instances[load].master]
        if not load_cell.outputs:
            continue
        if load_cell.kind in ("buffer", "inverter"):
            found.extend(sinks_below(netlist, cells, connectivity, loads_of, load, memo))
        else:
            found.append((load, pin))
    memo[name] = found
    return found


def unit_of(name, spares):
    if name.startswith(spares):
        return "spares"
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    return head if head != name else "top"


# TABLES
def format_table(title, rows, columns, first="", decimals=3):
    width = max([len(first)] + [len(str(row[0])) for row in rows]) + 2
    lines = [title, f"{first:<{width}}" + "".join(f"{column:>12}" for column in columns)]
    for row in rows:
        cells = []
        for value in row[1:]:
            if isinstance(value, float):
                cells.append(f"{value:>12.{decimals}f}")
            else:
                cells.append(f"{value:>12}")
        lines.append(f"{str(row[0]):<{width}}" + "".join(cells))
    return lines


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="how often each clock gate opens and what its open edges change")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", required=True, help="the timer's cell and clock-pin figures at typ")
    parser.add_argument("--full", required=True, help="activity of the full-load window (SAIF)")
    parser.add_argument("--idle", required=True, help="activity of the idle window (SAIF)")
    parser.add_argument("--check-log", required=True, help="the idle check's log, whose totals the figures must meet")
    parser.add_argument("--scope", default="icr_tb.dut")
    parser.add_argument("--table", help="file for the tables")
    arguments = parser.parse_args()

    # INPUTS
    if not os.path.isfile(arguments.check_log):
        fail(f"no idle check log {arguments.check_log}")
    with open(arguments.check_log, encoding="utf-8", errors="replace") as handle:
        check = re.search(r"^(PASS|FAIL) idle_power: idle ([\d.]+) mW is [\d.]+% of full load ([\d.]+) mW",
                          handle.read(), re.M)
    if not check:
        fail(f"no verdict with figures in {arguments.check_log}")
    logged = {"idle": float(check.group(2)), "full": float(check.group(3))}
    try:
        groups, figures, clock_pin_power = read_power_dump(arguments.power, "typ", clock_pins=True)
    except CheckError as error:
        fail(str(error))
    activity = {"full": Activity(arguments.full, arguments.scope), "idle": Activity(arguments.idle, arguments.scope)}

    try:
        cells = read_cells(default_liberty())
        netlist = read_netlist(arguments.netlist, arguments.top)
        connectivity = Connectivity(netlist, cells)
        if connectivity.missing_masters:
            raise CheckError("cells without a library view: " + " ".join(sorted(connectivity.missing_masters)[:5]))
        trees, tracer, loads_of = build_trees(netlist, cells, connectivity)
        memo = {}
        spares = spare_prefix()
        owner = {}
        for tree in trees.values():
            for name, _, kind in tree.sinks:
                if kind == "flop":
                    owner[name] = tree.name
        flops = [name for name, instance in netlist.instances.items() if cells[instance.master].kind == "flop"]
        unowned = [name for name in flops if name not in owner]
    except CheckError as error:
        fail(str(error))
    ungated_roots = {tree.name for tree in trees.values() if tree.kind == "ungated"}
    if "clk_core" not in ungated_roots:
        fail("no clock gate on clk_core")
    for name in unowned:
        root, gates = tracer.trace(connectivity.net_of(name, cells[netlist.instances[name].master].clock_pin))
        if root != "constant":
            fail(f"flop {name} is on {root} but in no traced tree")
    verdicts = []

    # Totals against the idle check, so that the figures rest on its activity, corner and layout
    for window in WINDOWS:
        group = groups[window]
        cells_mw = 1e3 * (group["total"][3] - group["macro"][3] - group["pad"][3])
        if abs(cells_mw - logged[window]) > SUM_TOLERANCE_MW:
            verdicts.append(f"{window}: standard cells {cells_mw:.4f} mW, the idle check gave {logged[window]:.3f} mW")

    # The traced clock network against the timer's own clock group
    network = set(trees) - ungated_roots
    for tree in trees.values():
        network.update(tree.cells)
    for window in WINDOWS:
        missing = [name for name in network if name not in figures[window]]
        if missing:
            fail(f"{len(missing)} clock network cells have no power in the {window} window, such as {missing[0]}")
        absent = [name for name in owner if name not in clock_pin_power[window] or name not in figures[window]]
        if absent:
            fail(f"{len(absent)} flops have no clock-pin power in the {window} window, such as {absent[0]}")
        traced = 1e3 * sum(sum(figures[window][name][1:]) for name in network)
        timer = 1e3 * groups[window]["clock"][3]
        if abs(traced - timer) > SUM_TOLERANCE_MW:
            verdicts.append(f"{window}: the traced clock network takes {traced:.4f} mW, the timer's clock group "
                            f"{timer:.4f} mW")

    # PER WINDOW
    cycles = {}
    results = {window: {} for window in WINDOWS}
    flop_rows = {window: {} for window in WINDOWS}
    for window in WINDOWS:
        saif = activity[window]
        period = {}
        for root in ungated_roots:
            toggles = saif.toggles("", root)
            if toggles < 2:
                fail(f"no {root} edges in the {window} window")
            cycles[(window, root)] = toggles / 2
            period[root] = saif.duration / (toggles / 2)

        # Edges that reach each tree's output: the port's, or those that the gate lets through
        passed = {}
        for name, tree in trees.items():
            if tree.kind == "ungated":
                passed[name] = saif.toggles("", name)
                continue
            cell = cells[netlist.instances[name].master]
            gate_output = cell.outputs[0]
            enable = [pin for pin in cell.inputs if pin != cell.clock_pin]
            incoming = saif.toggles(name, cell.clock_pin)
            outgoing = saif.toggles(name, gate_output)
            for pin in enable:
                saif.toggles(name, pin)
            passed[name] = outgoing
            if outgoing > incoming:
                verdicts.append(f"{window}: gate {name} passes {outgoing} clock toggles of {incoming}")
            source = tree.parent or tree.root
            expected = saif.toggles(source, cells[netlist.instances[source].master].outputs[0]) \
                if tree.parent else saif.toggles("", tree.root)
            if incoming != expected:
                verdicts.append(f"{window}: gate {name} sees {incoming} clock toggles, {source} gives {expected}")
            high_cycles = saif.high(name, gate_output) / (period[tree.root] / 2)
            if abs(high_cycles - outgoing / 2) > HIGH_TIME_CYCLES:
                verdicts.append(f"{window}: gate {name} is high for {high_cycles:.1f} half cycles with "
                                f"{outgoing / 2:.1f} open edges")
            enabled = sum(saif.high(name, pin) for pin in enable) / period[tree.root]
            if not tree.parent:
                if abs(enabled - outgoing / 2) > ENABLE_CYCLES:
                    verdicts.append(f"{window}: gate {name} opens {outgoing / 2:.0f} times with its enables high for "
                                    f"{enabled:.1f} cycles")
                continue

            # A nested gate opens in exactly the cycles in which its enable is high and the gate above lets the
            # edge through. The activity file holds each pin's own high time and toggles but not the time that
            # two pins are high together, so that joint count is bounded here and not counted. It is at most the
            # lesser of the enable's high cycles and the parent's open edges, and at least the enable's high
            # cycles plus the parent's open edges less the clock's cycles. No tighter bound follows from these
            # counts. The enable pins' summed high time bounds their union from above and the longest one bounds
            # it from below.
            parent_open = expected / 2
            most = min(enabled, parent_open)
            least = max(max(saif.high(name, pin) for pin in enable) / period[tree.root]
                        + parent_open - cycles[(window, tree.root)], 0.0)
            if outgoing / 2 > most + ENABLE_CYCLES:
                verdicts.append(f"{window}: nested gate {name} opens {outgoing / 2:.0f} times, more than its enable "
                                f"high for {enabled:.1f} cycles with {tree.parent} open at {parent_open:.0f} "
                                f"allows ({most:.1f})")
            if outgoing / 2 < least - ENABLE_CYCLES:
                verdicts.append(f"{window}: nested gate {name} opens {outgoing / 2:.0f} times, fewer than its enable "
                                f"high for {enabled:.1f} cycles with {tree.parent} open at {parent_open:.0f} "
                                f"of {cycles[(window, tree.root)]:.0f} needs ({least:.1f})")

        # Flops: edges, changes, clock-pin power and their share of the tree above them
        power = figures[window]
        for tree in trees.values():
            tree_cells = tree.cells + ([] if tree.kind == "ungated" else [tree.name])
            share = {}
            for name in tree_cells:
                if name == tree.name:
                    below = [(sink, pin) for sink, pin, _ in tree.sinks]
                    net_power = power[name][2]         # the gate's output net only
                else:
                    below = sinks_below(netlist, cells, connectivity, loads_of, name, memo)
                    net_power = power[name][1] + power[name][2]
                if not below:
                    verdicts.append(f"{window}: clock cell {name} below {tree.name} reaches no register")
                    continue
                for sink in below:
                    share[sink] = share.get(sink, 0.0) + net_power / len(below)
            entry = {"tree": tree, "open": passed[tree.name] / 2, "flops": 0, "edges": 0.0, "wasted": 0.0,
                     "downstream": sum(share.values()), "wasted_power": 0.0, "gates": 0.0,
                     "macros": 0.0}
            for sink, pin, kind in tree.sinks:
                # Edges that reach a shut gate below change nothing either
                if kind == "gate":
                    feed = share.get((sink, pin), 0.0)
                    entry["gates"] += feed
                    if passed[tree.name]:
                        entry["wasted_power"] += feed * (1.0 - passed[sink] / passed[tree.name])
                    continue
                if kind == "macro":
                    entry["macros"] += share.get((sink, pin), 0.0)
                    continue
                clock_toggles = saif.toggles(sink, pin)
                if clock_toggles != passed[tree.name]:
                    verdicts.append(f"{window}: flop {sink} sees {clock_toggles} clock toggles, {tree.name} passes "
                                    f"{passed[tree.name]}")
                outputs = [name for name in cells[netlist.instances[sink].master].outputs
                           if (sink, name) in saif.pins]
                if not outputs:
                    fail(f"no activity on an output of flop {sink} in the {window} window")
                edges = clock_toggles / 2
                changes = saif.toggles(sink, outputs[0])
                if changes > math.ceil(edges):
                    verdicts.append(f"{window}: flop {sink} changes {changes} times in {edges:.0f} clock edges")
                wasted = max(edges - changes, 0.0)
                pin_power = clock_pin_power[window][sink]
                if pin_power > power[sink][1] * 1.0001 + 1e-15:
                    verdicts.append(f"{window}: flop {sink} has more clock-pin power than internal power")
                flop_power = pin_power + share.get((sink, pin), 0.0)
                wasted_power = flop_power * wasted / edges if edges else 0.0
                entry["flops"] += 1
                entry["edges"] += edges
                entry["wasted"] += wasted
                entry["downstream"] += pin_power
                entry["wasted_power"] += wasted_power
                unit = unit_of(sink, spares)
                row = flop_rows[window].setdefault((unit, tree.kind == "ungated"),
                                                   {"flops": 0, "edges": 0.0, "wasted": 0.0, "power": 0.0,
                                                    "wasted_power": 0.0})
                row["flops"] += 1
                row["edges"] += edges
                row["wasted"] += wasted
                row["power"] += flop_power
                row["wasted_power"] += wasted_power
            results[window][tree.name] = entry

    # TABLES
    report = []
    gate_names = [name for name, tree in trees.items() if tree.kind != "ungated"]

    def top_gate(name):
        while trees[name].parent:
            name = trees[name].parent
        return name

    def order(name):
        top = top_gate(name)
        return (trees[top].root, region_order(region_of(top)), top, trees[name].kind != "regional", name)

    report.append("Cycles of each clock: " + ", ".join(f"{window} {root} {cycles[(window, root)]:.0f}"
                                                     for window in WINDOWS for root in sorted(ungated_roots)))
    report.append("")
    columns = ["flops", "full open%", "full waste%", "full mW", "full wst mW", "idle open%", "idle waste%",
               "idle mW", "idle wst mW"]

    def row_values(entries_by_window, count_key="flops"):
        values = [entries_by_window["full"][count_key]]
        for window in WINDOWS:
            entry = entries_by_window[window]
            values += [percent(entry["open"], entry["cycles"]), percent(entry["wasted"], entry["edges"]),
                       1e3 * entry["downstream"], 1e3 * entry["wasted_power"]]
        return values

    def with_cycles(name, window):
        entry = dict(results[window][name])
        entry["cycles"] = cycles[(window, trees[name].root)]
        return entry

    rows = []
    for name in sorted(gate_names, key=order):
        tree = trees[name]
        rows.append([name, tree.kind] + row_values({window: with_cycles(name, window) for window in WINDOWS}))
    for root in sorted(ungated_roots):
        rows.append([root, "ungated"] + row_values({window: with_cycles(root, window) for window in WINDOWS}))
    report.extend(format_table("Each gate: flops right below it; per window the share of clock cycles in which it is "
                               "open, the share of its flops' edges that change nothing, its downstream clock power "
                               "(output net, buffers, flop clock pins) and the part of it spent on those edges",
                               rows, ["kind"] + columns, "gate", 2))
    report.append("")

    # Regional gates with their fine gates, and the figures summed by unit
    summed = {}
    for name in gate_names:
        top = top_gate(name)
        for window in WINDOWS:
            entry = results[window][name]
            target = summed.setdefault(top, {}).setdefault(window, {"open": results[window][top]["open"],
                                                                    "cycles": cycles[(window, trees[top].root)],
                                                                    "flops": 0, "edges": 0.0, "wasted": 0.0,
                                                                    "downstream": 0.0, "wasted_power": 0.0,
                                                                    "gates": 0})
            for key in ("flops", "edges", "wasted", "wasted_power"):
                target[key] += entry[key]
            target["downstream"] += entry["downstream"]
            target["gates"] += 1
    rows = []
    for top in sorted(summed, key=order):
        label = region_of(top) if region_of(top) != top else top
        rows.append([label, summed[top]["full"]["gates"]] + row_values(summed[top]))
    report.extend(format_table("Each regional gate with the fine gates below it (open share of the regional gate; "
                               "power below every gate of the region)", rows, ["gates"] + columns, "region", 2))
    report.append("")

    units = sorted({key for window in WINDOWS for key in flop_rows[window]}, key=lambda key: (key[1], key[0]))
    rows = []
    totals = {window: {"flops": 0, "edges": 0.0, "wasted": 0.0, "power": 0.0, "wasted_power": 0.0}
              for window in WINDOWS}
    for key in units:
        values = [f"{key[0]}{' (ungated)' if key[1] else ''}", flop_rows["full"].get(key, {}).get("flops", 0)]
        for window in WINDOWS:
            row = flop_rows[window].get(key, {"flops": 0, "edges": 0.0, "wasted": 0.0, "power": 0.0,
                                              "wasted_power": 0.0})
            values += [row["edges"] / cycles[(window, "clk_core")] if (window, "clk_core") in cycles else 0.0,
                       percent(row["wasted"], row["edges"]), 1e3 * row["power"], 1e3 * row["wasted_power"]]
            if not key[1]:
                for item in totals[window]:
                    totals[window][item] += row[item]
        rows.append(values)
    gated_total = ["gated flops", totals["full"]["flops"]]
    for window in WINDOWS:
        row = totals[window]
        gated_total += [row["edges"] / cycles[(window, "clk_core")], percent(row["wasted"], row["edges"]),
                        1e3 * row["power"], 1e3 * row["wasted_power"]]
    rows.append(gated_total)
    report.extend(format_table("By unit of the flops: flops; per window clock edges per clk_core cycle summed over "
                               "the flops, the share of them that change nothing, the flops' clock power (clock pin "
                               "and share of the nets above it) and the part spent on those edges",
                               rows, ["flops", "full edges", "full waste%", "full mW", "full wst mW", "idle edges",
                                      "idle waste%", "idle mW", "idle wst mW"], "unit", 2))
    report.append("")

    downstream = {window: sum(results[window][name]["downstream"] for name in gate_names) for window in WINDOWS}
    spent = {window: sum(results[window][name]["wasted_power"] for name in gate_names) for window in WINDOWS}
    report.append("Estimate: typical corner, activity from a simulation without timing, memories' clock pins out of "
                  "the figures (abstract models), nets shared equally among the registers below them.")
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    for line in verdicts[:20]:
        print(f"  {line}")
    if len(verdicts) > 20:
        print(f"  and {len(verdicts) - 20} more")
    verdict = "FAIL" if verdicts else "PASS"
    summary = "; ".join(
        f"{window}: {percent(totals[window]['wasted'], totals[window]['edges']):.1f}% of gated edges change nothing, "
        f"{1e3 * spent[window]:.3f} of {1e3 * downstream[window]:.3f} mW below the gates on them"
        for window in WINDOWS)
    nested = sum(1 for name in gate_names if trees[name].parent)
    print(f"{verdict} gate_fit: {len(gate_names)} gates, {totals['full']['flops']} flops below them; {summary}; "
          f"{nested} nested gates open between enable + parent open - cycles and the lesser of enable and parent "
          f"open, as the joint high time of enable and parent is not in the activity and is bounded, not counted "
          f"(typ, estimate)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
