#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (CheckError, ClockTracer, Connectivity, clock_sinks, default_liberty, read_cells,  # noqa: E402
                       read_netlist, region_of, region_order, spare_prefix)

TARGET_PERCENT = 90.0


def main():
    parser = argparse.ArgumentParser(description="share of a clock's flops behind regional clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="icr")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--liberty", nargs="+", default=None)
    parser.add_argument("--target", type=float, default=TARGET_PERCENT)
    parser.add_argument("--table", help="file for the table of regions and gates")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty or default_liberty())
        netlist = read_netlist(arguments.netlist, arguments.top)
        connectivity = Connectivity(netlist, cells)
        if connectivity.missing_masters:
            raise CheckError("cells without a library view: " + " ".join(sorted(connectivity.missing_masters)[:5]))
        if arguments.clock not in netlist.inputs:
            raise CheckError(f"no input {arguments.clock}")
        tracer = ClockTracer(connectivity)
        prefix = spare_prefix()

        flops = {}
        macros = {}
        for name, pin, kind in clock_sinks(netlist, cells):
            source = tracer.trace(connectivity.net_of(name, pin))
            if kind == "flop" and source[0] == "constant":
                raise CheckError(f"flop {name} has a constant clock")
            if kind == "flop":
                flops[name] = source
            else:
                macros[f"{name}/{pin}"] = source
        if not flops:
            raise CheckError("no flops found")
    except CheckError as error:
        print(f"FAIL gated_share: can't run: {error}")
        return 2

    # Spare flops sit on the clock of the design flops around them and are counted apart.
    spares = {name: gates for name, (root, gates) in flops.items()
              if root == arguments.clock and name.startswith(prefix)}
    clocked = {name: gates for name, (root, gates) in flops.items()
               if root == arguments.clock and not name.startswith(prefix)}
    if not clocked:
        print(f"FAIL gated_share: no flop on {arguments.clock}")
        return 1
    gated = {name: gates for name, gates in clocked.items() if gates}
    share = 100.0 * len(gated) / len(clocked)

    # REGION TABLE
    regions = {}
    for name, gates in gated.items():
        entry = regions.setdefault(region_of(gates[0]), {"gate": gates[0], "flops": 0, "gates": set(), "macros": 0})
        entry["flops"] += 1
        entry["gates"].update(gates)
    for pin, (root, gates) in macros.items():
        if root == arguments.clock and gates:
            entry = regions.setdefault(region_of(gates[0]), {"gate": gates[0], "flops": 0, "gates": set(), "macros": 0})
            entry["macros"] += 1
    ungated = {}
    for name, gates in clocked.items():
        if not gates:
            unit = name.split(".")[0]
            ungated[unit] = ungated.get(unit, 0) + 1

    lines = [f"{'region':<8} {'regional gate':<44} {'flops':>6} {'gates':>6} {'macros':>6}"]
    for region in sorted(regions, key=region_order):
        entry = regions[region]
        lines.append(f"{region:<8} {entry['gate']:<44} {entry['flops']:>6} {len(entry['gates']):>6} {entry['macros']:>6}")
    lines.append(f"{'ungated':<8} {'(straight from the ' + arguments.clock + ' tree)':<44} {len(clocked) - len(gated):>6}")
    for unit in sorted(ungated):
        lines.append(f"{'':<8}   {unit:<42} {ungated[unit]:>6}")
    spares_gated = sum(1 for gates in spares.values() if gates)
    lines.append(f"{'spares':<8} {'(counted apart, ' + str(spares_gated) + ' behind gates)':<44} {len(spares):>6}")
    other = sorted({root for root, _ in flops.values()} - {arguments.clock})
    for root in other:
        count = sum(1 for name, value in flops.items() if value[0] == root and not name.startswith(prefix))
        spare_count = sum(1 for name, value in flops.items() if value[0] == root and name.startswith(prefix))
        lines.append(f"{'other':<8} {'flops on ' + root + ' (and ' + str(spare_count) + ' spares)':<44} {count:>6}")

    detail = [f"{'gate':<56} {'flops':>6}"]
    per_gate = {}
    for gates in gated.values():
        per_gate[gates[-1]] = per_gate.get(gates[-1], 0) + 1
    for gate in sorted(per_gate):
        detail.append(f"{gate:<56} {per_gate[gate]:>6}")

    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n\nflops under each gate (innermost)\n" + "\n".join(detail) + "\n")

    verdict = "PASS" if share >= arguments.target else "FAIL"
    print(f"{verdict} gated_share: {share:.1f}% of {len(clocked)} {arguments.clock} design flops behind regional gates "
          f"({len(gated)} gated, target >= {arguments.target:g}%); {len(spares)} spare flops counted apart, "
          f"{spares_gated} of them gated")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
