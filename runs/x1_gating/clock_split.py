#!/usr/bin/env python3
# Splits the standard-cell power of the idle check's two windows into the clk_core trunk by branch, the leaves and
# clock pins of the ungated flops by unit, the gated part, the other clocks, logic and leakage. It reads the gate
# fit's figures (every cell, and every flop's clock pin alone) and the netlist that they were made on, and stops
# when a cell has no figure or the parts do not add up to the timer's total.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gatelevel import (CheckError, default_liberty, read_cells, read_netlist, read_power_dump,  # noqa: E402
                       spare_prefix)
from idle_breakdown import Design, trace_clocks, unit_of_name  # noqa: E402

WINDOWS = ["full", "idle"]
BRANCHES = ["main", "north", "south", "low"]
TOLERANCE_MW = 0.001


def fail(message):
    print(f"FAIL clock_split: can't run: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="standard-cell power by clock part, typical corner")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--figures", required=True, help="the gate fit's typ.txt")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    try:
        groups, cells_power, pins_power = read_power_dump(arguments.figures, "typ", clock_pins=True)
        library = read_cells(default_liberty())
        netlist = read_netlist(arguments.netlist, arguments.top)
        design = Design(netlist, library)
        flops, network = trace_clocks(design)
    except CheckError as error:
        fail(str(error))
    spares = spare_prefix()

    def unit(name):
        return unit_of_name(name, spares) or "other"

    # Trunk branch of a cell on the path to the gates: the trunk node that drives it, found upstream
    def branch_of(name):
        seen = 0
        while name is not None and seen < 200:
            found = re.match(r"clock_trunk_(main|north|south|low)_", name)
            if found:
                return found.group(1)
            instance = netlist.instances[name]
            cell = library[instance.master]
            pin = cell.clock_pin if cell.kind == "clock_gate" else cell.inputs[0]
            driver = design.connectivity.driver.get(design.connectivity.net_of(name, pin))
            name = driver[0] if driver and driver[0] != "port" else None
            seen += 1
        return "main"

    # Unit of an ungated leaf: the unit of most flops below it
    def leaf_unit(name):
        counts = {}
        stack = [name]
        while stack:
            current = stack.pop()
            for net in design.output_nets(current):
                for load, _ in design.loads.get(net, []):
                    if not load:
                        continue
                    kind = library[netlist.instances[load].master].kind
                    if kind in ("buffer", "inverter"):
                        stack.append(load)
                    elif kind in ("flop", "clock_gate"):
                        counts[unit(load)] = counts.get(unit(load), 0) + 1
        return max(counts, key=counts.get) if counts else "other"

    part = {}
    for name, instance in netlist.instances.items():
        kind = library[instance.master].kind
        if kind == "macro":
            continue
        if name in network:
            region = network[name]
            if region == "clk_core to gates":
                part[name] = ("trunk", branch_of(name))
            elif region == "clk_core ungated leaves":
                part[name] = ("ungated leaves", leaf_unit(name))
            elif region.startswith(("clk_link", "clk_ring")):
                part[name] = ("other clocks", region.split()[0])
            else:
                part[name] = ("gated clock", "gate cells" if kind == "clock_gate" else "buffers below gates")
        elif kind == "flop":
            root, gates = flops[name]
            if root != "clk_core":
                part[name] = ("other clocks", f"{root} flops")
            elif gates:
                part[name] = ("gated flops", "all")
            else:
                part[name] = ("ungated flops", unit(name))
        else:
            part[name] = ("logic", "all")

    rows = {}
    for window in WINDOWS:
        figures = cells_power[window]
        absent = [name for name in part if name not in figures]
        if absent:
            fail(f"{len(absent)} cells have no figure in the {window} window, such as {absent[0]}")
        for name, (group, item) in part.items():
            _, internal, switching, leakage = figures[name]
            key = (group, item)
            if group == "ungated flops":
                clock_pin = pins_power[window].get(name)
                if clock_pin is None:
                    fail(f"flop {name} has no clock pin figure")
                rows.setdefault(("ungated clock pins", item), {}).setdefault(window, 0.0)
                rows[("ungated clock pins", item)][window] += clock_pin
                internal -= clock_pin
                key = ("ungated flops, data and outputs", item)
            rows.setdefault(key, {}).setdefault(window, 0.0)
            rows[key][window] += internal + switching
            rows.setdefault(("leakage", "all"), {}).setdefault(window, 0.0)
            rows[("leakage", "all")][window] += leakage

    # Totals against the timer's, less memories and pads
    print(f"clock split {arguments.label}, typical corner, mW")
    print(f"{'part':34s} {'item':26s} {'full':>9s} {'blanked':>9s}")
    order = ["trunk", "ungated leaves", "ungated clock pins", "ungated flops, data and outputs", "gated clock",
             "gated flops", "other clocks", "logic", "leakage"]
    status = 0
    for group in order:
        items = sorted(item for key_group, item in rows if key_group == group)
        if group == "trunk":
            items = [item for item in BRANCHES if (group, item) in rows]
        subtotal = {window: 0.0 for window in WINDOWS}
        for item in items:
            values = rows[(group, item)]
            print(f"{group:34s} {item:26s} {values.get('full', 0) * 1e3:9.3f} {values.get('idle', 0) * 1e3:9.3f}")
            for window in WINDOWS:
                subtotal[window] += values.get(window, 0.0)
        if len(items) > 1:
            print(f"{group:34s} {'(sum)':26s} {subtotal['full'] * 1e3:9.3f} {subtotal['idle'] * 1e3:9.3f}")
    for window in WINDOWS:
        summed = sum(values.get(window, 0.0) for values in rows.values())
        session = groups[window]["total"][3] - groups[window]["macro"][3] - groups[window]["pad"][3]
        matched = abs(summed - session) * 1e3 <= TOLERANCE_MW
        status |= 0 if matched else 1
        print(f"total {window}: {summed * 1e3:.3f} mW, timer {session * 1e3:.3f} mW, "
              f"{'equal' if matched else 'DIFFERENT'}")
    print(("PASS" if status == 0 else "FAIL") + " clock_split: parts add up to the timer's totals")
    return status


if __name__ == "__main__":
    sys.exit(main())
