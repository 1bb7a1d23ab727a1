#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (CheckError, Connectivity, default_liberty, read_cells, read_netlist,  # noqa: E402
                       read_power_dump, region_of, region_order, spare_prefix)

# Unit of a named instance, by the first part of its synthesis name
UNITS = [
    ("event_input", "input"),
    ("sequencer", "sequencer"),
    ("window", "window"),
    ("merge", "merge"),
    ("rowbuf", "rowbuf"),
    ("banks", "banks"),
    ("retire", "retire"),
    ("output_fifo", "fifo"),
    ("ring", "ring"),
    ("core_reset_sync", "resets"),
    ("link_reset_sync", "resets"),
    ("ring_reset_sync", "resets"),
]
UNIT_ROWS = [unit for _, unit in UNITS if unit != "resets"] + ["resets", "clock gates", "clock tree", "spares",
                                                               "unassigned", "physical"]
KINDS = ["clock tree", "gated flops", "ungated flops", "logic"]
WINDOWS = ["full", "idle"]
SUM_TOLERANCE_MW = 0.001                # the idle check prints mW to three places
SHARE_TOLERANCE = 0.051                 # and the share to one


def fail(message):
    print(f"FAIL idle_breakdown: can't run: {message}")
    sys.exit(2)


def unit_of_name(name, spares):
    if name.startswith(spares):
        return "spares"
    head = re.split(r"[.\[]", name, maxsplit=1)[0]
    if head == name:
        return None
    for prefix, unit in UNITS:
        if head == prefix:
            return unit
    return None


# ACTIVITY
SAIF_ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\) \(IG \d+\)\)$")
SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[\d.]+"\)|DIRECTION "\w+"\)|DESIGN \)|DIVIDER / \)|'
                         r'TIMESCALE 1 ps\))$')


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope):
    """Toggles of every port and cell pin of the scope, and the window's length in ps."""
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    toggles = {}
    duration = None
    stack = []
    in_net = False
    closed = False
    levels = scope.split(".")
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            match = SAIF_ENTRY.match(line)
            if closed:
                fail(f"{path}:{number}: line after the end")
            if match and in_net:
                inside = stack[len(levels):]
                if len(inside) > 1 or stack[:len(levels)] != levels:
                    fail(f"{path}:{number}: activity outside the scope {scope}")
                owner = inside[0] if inside else ""
                toggles[(owner, saif_unescape(match.group(1)))] = int(match.group(5))
            elif line.startswith("(INSTANCE ") and not in_net:
                stack.append(saif_unescape(line[len("(INSTANCE "):]))
            elif line.startswith("(DURATION "):
                duration = int(line[len("(DURATION "):-1])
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
                fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not closed:
        fail(f"{path} ends early")
    if duration is None or not toggles:
        fail(f"{path} holds no activity")
    return toggles, duration


# CLASSIFICATION
class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.connectivity = Connectivity(netlist, cells)
        if self.connectivity.missing_masters:
            raise CheckError("cells without a library view: " + " ".join(sorted(self.connectivity.missing_masters)[:5]))
        self.loads = {}
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if net is not None and pin.split("[")[0] in cell.inputs:
                    self.loads.setdefault(self.connectivity.root(net), []).append((instance.name, pin))
        for port in netlist.outputs:
            self.loads.setdefault(self.connectivity.root(port), []).append(("", port))

    def output_nets(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        return [self.connectivity.root(net) for pin, net in instance.pins.items()
                if net is not None and pin.split("[")[0] in cell.outputs]

    def input_nets(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        return [self.connectivity.root(net) for pin, net in instance.pins.items()
                if net is not None and pin.split("[")[0] in cell.inputs]


def trace_clocks(design):
    """Clock root and gates above every clock net, and the region of each clock-network cell."""
    known = {}

    def trace(net):
        path = []
        while net not in known:
            path.append(net)
            if len(path) > 500:
                raise CheckError(f"clock net {path[0]} loops")
            if net.startswith("1'b"):
                known[net] = ("constant", ())
                break
            driver = design.connectivity.driver.get(net)
            if driver is None:
                raise CheckError(f"clock net {path[0]} has no driver (at {net})")
            if driver[0] == "port":
                known[net] = (driver[1], ())
                break
            instance = design.netlist.instances[driver[0]]
            cell = design.cells[instance.master]
            if cell.kind in ("buffer", "inverter"):
                net = design.connectivity.net_of(instance.name, cell.inputs[0])
            elif cell.kind == "clock_gate":
                net = design.connectivity.net_of(instance.name, cell.clock_pin)
            elif cell.kind == "tie":
                known[net] = ("constant", ())
                break
            else:
                raise CheckError(f"clock net {path[0]} passes through {instance.master} {instance.name}")
        for net in reversed(path):
            if net in known:
                continue
            driver = design.connectivity.driver[net]
            instance = design.netlist.instances[driver[0]]
            cell = design.cells[instance.master]
            upstream = design.connectivity.net_of(instance.name, cell.clock_pin if cell.kind == "clock_gate"
                                                  else cell.inputs[0])
            root, gates = known[upstream]
            known[net] = (root, gates + ((instance.name,) if cell.kind == "clock_gate" else ()))
        return known[path[0]] if path else known[net]

    flops = {}
    network = {}
    for instance in design.netlist.instances.values():
        cell = design.cells[instance.master]
        pins = []
        if cell.kind in ("flop", "clock_gate"):
            pins = [cell.clock_pin]
        elif cell.kind == "macro":
            pins = [pin for pin in cell.clock_inputs if pin in instance.pins]
        for pin in pins:
            net = design.connectivity.net_of(instance.name, pin)
            if net is None:
                continue
            root, gates = trace(net)
            if cell.kind == "flop":
                flops[instance.name] = (root, gates)
    # Cells that carry the clock to a regional gate, from the gate's clock pin up to the port
    to_gates = set()
    for instance in design.netlist.instances.values():
        cell = design.cells[instance.master]
        if cell.kind != "clock_gate":
            continue
        net = design.connectivity.net_of(instance.name, cell.clock_pin)
        while net is not None and not net.startswith("1'b"):
            driver = design.connectivity.driver.get(net)
            if not driver or driver[0] == "port" or driver[0] in to_gates:
                break
            to_gates.add(driver[0])
            upstream = design.cells[design.netlist.instances[driver[0]].master]
            net = design.connectivity.net_of(driver[0], upstream.clock_pin if upstream.kind == "clock_gate"
                                             else upstream.inputs[0])

    # Every driver on a traced clock net is part of the clock network. Above the gates it is split into the
    # path to the gates and the leaves of ungated registers alone.
    for net, (root, gates) in known.items():
        driver = design.connectivity.driver.get(net)
        if driver and driver[0] != "port" and not net.startswith("1'b") and root != "constant":
            if gates:
                region = region_of(gates[0])
            elif driver[0] in to_gates:
                region = f"{root} to gates"
            else:
                region = f"{root} ungated leaves"
            network[driver[0]] = region
    return flops, network


def cone_units(design, named, clock_cells):
    """Unit of each cell without a unit name: the unit of most of the nearest registers that its output reaches
    through logic, else of those that drive it. Returns the unit and the number of units in its whole cone."""
    endpoint_bit = {}
    unit_mask = {}
    for name, unit in named.items():
        bit = 1 << len(endpoint_bit)
        endpoint_bit[name] = bit
        unit_mask[unit] = unit_mask.get(unit, 0) | bit
    logic = [name for name in design.netlist.instances if name not in named and name not in clock_cells]
    logic_set = set(logic)

    def cone(start, step, masks):
        stack = [start]
        open_names = set()
        while stack:
            name = stack[-1]
            if name in masks:
                stack.pop()
                continue
            neighbours = step(name)
            if name not in open_names:
                open_names.add(name)
                for other in neighbours:
                    if other in logic_set and other not in masks:
                        if other in open_names:
                            raise CheckError(f"combinational loop through {other}")
                        stack.append(other)
                continue
            mask = 0
            depth = None
            nearest = 0
            for other in neighbours:
                if other in endpoint_bit:
                    found = (endpoint_bit[other], 1, endpoint_bit[other])
                elif other in logic_set and masks[other][0]:
                    other_mask, other_depth, other_nearest = masks[other]
                    found = (other_mask, other_depth + 1, other_nearest)
                else:
                    continue
                mask |= found[0]
                if depth is None or found[1] < depth:
                    depth, nearest = found[1], found[2]
                elif found[1] == depth:
                    nearest |= found[2]
            masks[name] = (mask, depth, nearest)
            open_names.discard(name)
            stack.pop()

    def forward(name):
        found = []
        for net in design.output_nets(name):
            found.extend(load for load, _ in design.loads.get(net, []) if load)
        return found

    def backward(name):
        found = []
        for net in design.input_nets(name):
            driver = design.connectivity.driver.get(net)
            if driver and driver[0] != "port":
                found.append(driver[0])
        return found

    forward_masks = {}
    backward_masks = {}
    result = {}
    for name in logic:
        cone(name, forward, forward_masks)
        mask, _, nearest = forward_masks[name]
        if not mask:
            cone(name, backward, backward_masks)
            mask, _, nearest = backward_masks[name]
        if not mask:
            result[name] = ("unassigned", 0)
            continue
        counts = {unit: bin(nearest & bits).count("1") for unit, bits in unit_mask.items()}
        counts = {unit: count for unit, count in counts.items() if count}
        best = max(counts, key=lambda unit: (counts[unit], -UNIT_ROWS.index(unit)))
        result[name] = (best, sum(1 for bits in unit_mask.values() if mask & bits))
    return result


# TABLES
def milliwatts(value):
    return 1e3 * value


def format_table(title, rows, columns):
    width = max(len(row[0]) for row in rows) + 2
    lines = [title, f"{'':<{width}}" + "".join(f"{column:>14}" for column in columns)]
    for row in rows:
        lines.append(f"{row[0]:<{width}}" + "".join(f"{value:>14.3f}" if isinstance(value, float) else f"{value:>14}"
                                                  for value in row[1:]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="idle and full-load power of the standard cells by unit and kind")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", action="append", required=True, help="CORNER=FILE, the timer's cell figures")
    parser.add_argument("--full", required=True, help="activity of the full-load window (SAIF)")
    parser.add_argument("--idle", required=True, help="activity of the idle window (SAIF)")
    parser.add_argument("--check-log", required=True, help="the idle check's log, whose totals the breakdown must meet")
    parser.add_argument("--scope", default="icr_tb.dut")
    parser.add_argument("--table", help="file for the tables")
    arguments = parser.parse_args()

    # INPUTS
    corners = []
    for text in arguments.power:
        corner, _, path = text.partition("=")
        if not path:
            fail(f"bad power file argument {text}")
        corners.append((corner, path))
    if "typ" not in [corner for corner, _ in corners]:
        fail("no power file of the typical corner, which the idle check uses")
    power = {}
    for corner, path in corners:
        try:
            power[corner] = read_power_dump(path, corner)[:2]
        except CheckError as error:
            fail(str(error))

    if not os.path.isfile(arguments.check_log):
        fail(f"no idle check log {arguments.check_log}")
    with open(arguments.check_log, encoding="utf-8", errors="replace") as handle:
        check_text = handle.read()
    check = re.search(r"^(PASS|FAIL) idle_power: idle ([\d.]+) mW is ([\d.]+)% of full load ([\d.]+) mW", check_text,
                      re.M)
    if not check:
        fail(f"no verdict with figures in {arguments.check_log}")
    check_idle, check_share, check_full = (float(value) for value in check.group(2, 3, 4))

    activity = {"full": read_saif(arguments.full, arguments.scope), "idle": read_saif(arguments.idle, arguments.scope)}

    try:
        cells = read_cells(default_liberty())
        netlist = read_netlist(arguments.netlist, arguments.top)
        design = Design(netlist, cells)
        flops, clock_cells = trace_clocks(design)
        spares = spare_prefix()
        named = {}
        for name, instance in netlist.instances.items():
            unit = unit_of_name(name, spares)
            if unit:
                named[name] = unit
            elif cells[instance.master].kind in ("flop", "latch", "clock_gate", "macro"):
                named[name] = "unassigned"
        cones = cone_units(design, named, clock_cells)
    except CheckError as error:
        fail(str(error))

    unit = {}
    kind = {}
    for name, instance in netlist.instances.items():
        cell_kind = cells[instance.master].kind
        if cell_kind == "macro":
            continue
        if name in clock_cells:
            unit[name] = "clock gates" if cell_kind == "clock_gate" else "clock tree"
            kind[name] = "clock tree"
            continue
        if cell_kind == "clock_gate":
            fail(f"clock gate {name} drives no traced clock net")
        unit[name] = named.get(name) or cones[name][0]
        if cell_kind == "flop":
            if name not in flops:
                fail(f"flop {name} has no traced clock")
            kind[name] = "gated flops" if flops[name][1] else "ungated flops"
        else:
            kind[name] = "logic"
    multiple = {name for name, (_, count) in cones.items() if count > 1}

    # Every cell of the netlist must have figures, and each figure a cell or a physical cell
    report = []
    verdicts = []
    for corner, (groups, figures) in power.items():
        listed = set(figures["full"])
        absent = [name for name in unit if name not in listed]
        if absent:
            fail(f"{len(absent)} cells have no power at {corner}, such as {absent[0]}")
        for window in WINDOWS:
            table = {}
            by_kind = {}
            ambiguous = 0.0
            for name, (master, internal, switching, leakage) in figures[window].items():
                row = unit.get(name, "physical")
                if row == "physical" and name in netlist.instances:
                    continue                     # memories
                column = kind.get(name, "logic")
                entry = table.setdefault(row, {key: 0.0 for key in KINDS + ["leakage"]})
                entry[column] += internal + switching
                entry["leakage"] += leakage
                totals = by_kind.setdefault(column, [0.0, 0.0, 0.0])
                totals[0] += internal
                totals[1] += switching
                totals[2] += leakage
                if name in multiple:
                    ambiguous += internal + switching + leakage
            group = groups[window]
            session = group["total"][3] - group["macro"][3] - group["pad"][3]
            summed = sum(sum(entry.values()) for entry in table.values())
            power[corner][1][window + "_tables"] = (table, by_kind, summed, session, ambiguous)
            if abs(milliwatts(summed - session)) > SUM_TOLERANCE_MW:
                verdicts.append(f"{corner} {window}: cells add up to {milliwatts(summed):.4f} mW, the timer's total "
                                f"less memories is {milliwatts(session):.4f} mW")

    typ_full = power["typ"][1]["full_tables"][2]
    typ_idle = power["typ"][1]["idle_tables"][2]
    share = 100.0 * typ_idle / typ_full
    for window, summed, logged in (("full", typ_full, check_full), ("idle", typ_idle, check_idle)):
        if abs(milliwatts(summed) - logged) > SUM_TOLERANCE_MW:
            verdicts.append(f"typ {window}: cells add up to {milliwatts(summed):.4f} mW, the idle check gave "
                            f"{logged:.3f} mW")
    if abs(share - check_share) > SHARE_TOLERANCE:
        verdicts.append(f"typ share {share:.2f}% against the idle check's {check_share:.1f}%")

    # TABLES BY UNIT AND KIND
    counts = {}
    for name in power["typ"][1]["full"]:
        row = unit.get(name, "physical")
        if row != "physical" or name not in netlist.instances:
            counts[row] = counts.get(row, 0) + 1
    for corner, _ in corners:
        for window in WINDOWS:
            table, by_kind, summed, session, ambiguous = power[corner][1][window + "_tables"]
            rows = []
            for row in UNIT_ROWS:
                if row not in table:
                    continue
                entry = table[row]
                values = [milliwatts(entry[key]) for key in KINDS + ["leakage"]]
                rows.append([row, counts.get(row, 0)] + values + [sum(values)])
            column_totals = [sum(row[index] for row in rows) for index in range(1, 8)]
            rows.append(["total"] + column_totals)
            report.extend(format_table(f"{corner} {window}, mW", rows, ["cells"] + KINDS + ["leakage", "total"]))
            kind_rows = []
            for column in KINDS:
                internal, switching, leakage = (milliwatts(value) for value in by_kind.get(column, [0.0] * 3))
                kind_rows.append([column, internal, switching, leakage, internal + switching + leakage])
            kind_rows.append(["total"] + [sum(row[index] for row in kind_rows) for index in range(1, 5)])
            report.extend(format_table(f"{corner} {window} by kind, mW", kind_rows,
                                       ["internal", "switching", "leakage", "total"]))
            report.append(f"cells whose cone spans several units: {milliwatts(ambiguous):.3f} mW")
            report.append("")
        full = power[corner][1]["full_tables"][2]
        idle = power[corner][1]["idle_tables"][2]
        report.append(f"SHARE {corner}: idle {milliwatts(idle):.3f} mW is {100.0 * idle / full:.1f}% of full load "
                      f"{milliwatts(full):.3f} mW")
        report.append("")

    # CLOCK TREE BY REGION
    rows = []
    regions = sorted(set(clock_cells.values()),
                     key=lambda region: (not region.startswith("clk_"), region_order(region)))
    for region in regions:
        members = [name for name, value in clock_cells.items() if value == region]
        values = []
        for corner in ("typ",):
            for window in WINDOWS:
                figures = power[corner][1][window]
                values.append(milliwatts(sum(sum(figures[name][1:]) for name in members)))
        rows.append([region, len(members)] + values)
    report.extend(format_table("clock network by region at typ, mW (cells, full, idle)", rows,
                               ["cells", "full", "idle"]))
    report.append("")

    # Leaves of ungated registers, by the units of the registers below them
    below = {}

    def sink_units(name):
        if name not in below:
            found = set()
            for net in design.output_nets(name):
                for load, _ in design.loads.get(net, []):
                    if load in clock_cells:
                        found |= sink_units(load)
                    elif load:
                        found.add(named.get(load, "unassigned"))
            below[name] = frozenset(found)
        return below[name]

    sys.setrecursionlimit(10000)
    groups = {}
    for name, region in clock_cells.items():
        if region.endswith("ungated leaves"):
            key = f"{region.split()[0]}: " + " ".join(sorted(sink_units(name)))
            entry = groups.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += milliwatts(sum(power["typ"][1]["idle"][name][1:]))
    rows = [[key] + values for key, values in sorted(groups.items(), key=lambda item: -item[1][1])]
    report.extend(format_table("ungated leaves by the units of the registers below them, typ idle (cells, mW)", rows,
                               ["cells", "idle"]))
    report.append("")

    # WHAT SWITCHES
    toggles_full, duration_full = activity["full"]
    toggles_idle, duration_idle = activity["idle"]
    cycles = {window: activity[window][0].get(("", "clk_core"), 0) / 2 for window in WINDOWS}
    if not all(cycles.values()):
        fail("no clk_core toggles in the activity")
    report.append(f"clk_core cycles: full {cycles['full']:.0f}, idle {cycles['idle']:.0f}")

    gate_rows = []
    gates = [name for name, instance in netlist.instances.items() if cells[instance.master].kind == "clock_gate"]
    for name in sorted(gates, key=lambda name: (region_order(region_of(name)), name)):
        values = []
        for window in WINDOWS:
            toggles = activity[window][0]
            clock = toggles.get((name, "CLK"))
            gated = toggles.get((name, "GCLK"))
            if clock is None or gated is None:
                fail(f"no activity on the pins of gate {name}")
            values.append(100.0 * gated / clock if clock else 0.0)
        gate_rows.append([region_of(name), name] + values)
    merged = {}
    for region, name, full, idle in gate_rows:
        entry = merged.setdefault(region, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += full
        entry[2] += idle
    rows = [[region, count, full / count, idle / count] for region, (count, full, idle) in merged.items()]
    report.extend(format_table("regional gates open, % of their clock edges (gates, full, idle)", rows,
                               ["gates", "full", "idle"]))
    report.append("")

    rows = []
    for row in UNIT_ROWS:
        members = [name for name in flops if unit.get(name) == row]
        if not members:
            continue
        values = [len(members)]
        for window in WINDOWS:
            toggles = activity[window][0]
            clocks = [toggles.get((name, cells[netlist.instances[name].master].clock_pin), 0) for name in members]
            clocked = sum(1 for count in clocks if count)
            edges = sum(clocks) / 2 / cycles[window]
            changes = sum(toggles.get((name, "Q"), 0) for name in members)
            values += [clocked, edges, changes]
        rows.append([row] + values)
    report.extend(format_table("flops: count; per window flops clocked, clock edges per cycle summed over the flops, "
                               "Q toggles", rows, ["flops", "full clkd", "full edges", "full Q", "idle clkd",
                                                   "idle edges", "idle Q"]))
    report.append("")

    # Data nets by unit of their driver, and the busiest ones on a blanked frame
    net_rows = {}
    busiest = []
    for name, row in unit.items():
        if name in clock_cells:
            continue
        instance = netlist.instances[name]
        cell = cells[instance.master]
        for pin in cell.outputs:
            if pin not in instance.pins:
                continue
            full = toggles_full.get((name, pin), 0)
            idle = toggles_idle.get((name, pin), 0)
            entry = net_rows.setdefault(row, [0, 0, 0])
            entry[0] += full
            entry[1] += idle
            entry[2] += 1 if idle else 0
            if idle:
                busiest.append((idle, instance.pins[pin], row, name))
    for port in netlist.inputs:
        if port in ("clk_core", "clk_link", "clk_ring"):
            continue
        entry = net_rows.setdefault("input ports", [0, 0, 0])
        full = toggles_full.get(("", port), 0)
        idle = toggles_idle.get(("", port), 0)
        entry[0] += full
        entry[1] += idle
        entry[2] += 1 if idle else 0
    rows = [[row] + net_rows[row] for row in UNIT_ROWS + ["input ports"] if row in net_rows]
    report.extend(format_table("data nets by driving unit: toggles (full, idle) and nets that toggle on a blanked "
                               "frame", rows, ["full", "idle", "idle nets"]))
    report.append("")
    busiest.sort(reverse=True)
    report.append("busiest data nets on a blanked frame (toggles, net, unit, driver)")
    for idle, net, row, name in busiest[:25]:
        report.append(f"    {idle:>6} {net:<48} {row:<12} {name}")
    report.append("")

    # Logic that the data inputs drive before the first register, which follows the data ports whether or not
    # a beat or word is valid
    rows = []
    for bus in ("evt_in_data", "ring_in_data"):
        reached = set()
        pending = [design.connectivity.root(port) for port in netlist.inputs if port.startswith(bus + "[")]
        if not pending:
            fail(f"no input {bus}")
        seen_nets = set(pending)
        while pending:
            net = pending.pop()
            for load, _ in design.loads.get(net, []):
                if not load or load in reached or kind.get(load) != "logic":
                    continue
                reached.add(load)
                for output in design.output_nets(load):
                    if output not in seen_nets:
                        seen_nets.add(output)
                        pending.append(output)
        values = [len(reached)]
        for window in WINDOWS:
            figures = power["typ"][1][window]
            values.append(milliwatts(sum(sum(figures[name][1:]) for name in reached)))
        values.append(sum(toggles_idle.get(("", port), 0) for port in netlist.inputs if port.startswith(bus + "[")))
        rows.append([bus] + values)
    report.extend(format_table("logic in the cone of the data inputs up to the first register, typ (cells, full mW, "
                               "idle mW, idle port toggles)", rows, ["cells", "full", "idle", "idle toggles"]))
    report.append("")

    # VERDICT
    report.append(f"unit basis: {len(named)} named cells by their synthesis name, {len(clock_cells)} clock network "
                  f"cells by tracing, {len(cones)} others by their cone, {len(multiple)} of which span several units")
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    for line in verdicts:
        print(f"  {line}")
    verdict = "FAIL" if verdicts else "PASS"
    shares = [(corner, 100.0 * power[corner][1]["idle_tables"][2] / power[corner][1]["full_tables"][2])
              for corner, _ in corners]
    summary = ", ".join(f"{corner} {value:.1f}%" for corner, value in shares)
    print(f"{verdict} idle_breakdown: cells add up to the idle check's {check_idle:.3f} and {check_full:.3f} mW at typ "
          f"(within {SUM_TOLERANCE_MW} mW); idle share {summary}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
