#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (CheckError, ClockTracer, Connectivity, clock_sinks, default_liberty, read_cells,  # noqa: E402
                       read_netlist, region_of, region_order)

# Insertion delay and skew limits per clock, in ns
LIMITS = {
    "clk_core": (3.0, 0.6),
    "clk_link": (2.7, 0.5),
}
CORNERS = ("slow", "typ", "fast")


def read_dump(path):
    if not os.path.isfile(path):
        raise CheckError(f"no latency dump {path}")
    corner = None
    parasitics = None
    latency = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) >= 2 and words[0] == "corner":
                corner = words[1]
            elif len(words) >= 2 and words[0] == "parasitics":
                parasitics = " ".join(words[1:])
            elif len(words) == 3 and words[0] == "pin":
                name = words[1].replace("\\", "")
                latency[name] = None if words[2] == "none" else float(words[2])
            else:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()[:60]}")
    if corner is None or not latency:
        raise CheckError(f"{path} holds no latencies")
    return corner, parasitics, latency


def spread(values):
    return (min(values), max(values)) if values else (None, None)


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay, skew and latency per region")
    parser.add_argument("netlist")
    parser.add_argument("dumps", nargs="+", help="latency dumps, one a corner")
    parser.add_argument("--top", default="icr")
    parser.add_argument("--liberty", nargs="+", default=None)
    parser.add_argument("--table", help="file for the table of the trunk plan")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty or default_liberty())
        netlist = read_netlist(arguments.netlist, arguments.top)
        connectivity = Connectivity(netlist, cells)
        if connectivity.missing_masters:
            raise CheckError("cells without a library view: " + " ".join(sorted(connectivity.missing_masters)[:5]))
        tracer = ClockTracer(connectivity)

        # STRUCTURE
        sinks = {}
        for name, pin, kind in clock_sinks(netlist, cells):
            source = tracer.trace(connectivity.net_of(name, pin))
            if source[0] != "constant":
                sinks[f"{name}/{pin}"] = (kind, source[0], source[1])
        gates = {}
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            if cell.kind == "clock_gate":
                root, above = tracer.trace(connectivity.net_of(instance.name, cell.clock_pin))
                gates[instance.name] = (f"{instance.name}/{cell.clock_pin}", root, above)
        if not sinks:
            raise CheckError("no register clock pins")

        corners = {}
        for path in arguments.dumps:
            corner, parasitics, latency = read_dump(path)
            missing = [pin for pin in list(sinks) + [entry[0] for entry in gates.values()] if pin not in latency]
            if missing:
                raise CheckError(f"{len(missing)} clock pins have no latency at {corner}, first {missing[0]}")
            unclocked = [pin for pin in sinks if latency[pin] is None]
            if unclocked:
                raise CheckError(f"{len(unclocked)} clock pins see no clock at {corner}, first {unclocked[0]}")
            corners[corner] = (parasitics, latency)
        if sorted(corners) != sorted(CORNERS):
            raise CheckError(f"corners {sorted(corners)}, expected {', '.join(CORNERS)}")
    except CheckError as error:
        print(f"FAIL clock_report: can't run: {error}")
        return 2

    lines = []
    verdicts = []
    estimate = any(parasitics != "extracted" for parasitics, _ in corners.values())

    # CLOCKS
    clocks = sorted({root for _, root, _ in sinks.values()})
    lines.append("Insertion delay and skew per clock: latest rising-edge arrival at register clock pins (ns)")
    lines.append("")
    lines.append(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'min':>7} {'max':>7} {'skew':>7} {'limits':>12}")
    for clock in clocks:
        for corner in CORNERS:
            latency = corners[corner][1]
            values = [latency[pin] for pin, (_, root, _) in sinks.items() if root == clock]
            low, high = spread(values)
            limit = LIMITS.get(clock)
            limit_text = f"{limit[0]:.1f} / {limit[1]:.1f}" if limit else "-"
            lines.append(f"{clock:<10} {corner:<6} {len(values):>6} {figure(low):>7} {figure(high):>7} "
                         f"{figure(high - low):>7} {limit_text:>12}")
            if limit:
                verdicts.append((clock, corner, high, high - low, limit))

    # REGIONS
    for clock in clocks:
        regions = {}
        for pin, (kind, root, above) in sinks.items():
            if root != clock or kind != "flop":
                continue
            region = region_of(above[0]) if above else "ungated"
            regions.setdefault(region, {"gate": above[0] if above else None, "pins": []})["pins"].append(pin)
        lines.append("")
        lines.append(f"Latency per region on {clock}: regional gate clock pin, and min/max at its flops (ns)")
        lines.append("")
        header = f"{'region':<8} {'flops':>6}"
        for corner in CORNERS:
            header += f"  {corner + ' gate':>10} {'min':>6} {'max':>6}"
        lines.append(header)
        for region in sorted(regions, key=lambda name: (name == "ungated", region_order(name))):
            entry = regions[region]
            row = f"{region:<8} {len(entry['pins']):>6}"
            for corner in CORNERS:
                latency = corners[corner][1]
                gate = latency[gates[entry["gate"]][0]] if entry["gate"] else None
                low, high = spread([latency[pin] for pin in entry["pins"]])
                row += f"  {figure(gate):>10} {figure(low):>6} {figure(high):>6}"
            lines.append(row)

    lines.append("")
    for corner in CORNERS:
        lines.append(f"Parasitics at {corner}: {corners[corner][0]}")

    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")

    failed = 0
    note = " (estimate: no extracted parasitics)" if estimate else ""
    for clock, corner, insertion, skew, (insertion_limit, skew_limit) in verdicts:
        good = insertion <= insertion_limit and skew <= skew_limit
        failed += 0 if good else 1
        print(f"{'PASS' if good else 'FAIL'} clock_report: {clock} at {corner}: insertion {insertion:.3f} ns "
              f"(limit {insertion_limit:.1f}), skew {skew:.3f} ns (limit {skew_limit:.1f}){note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
