#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import (CheckError, ClockTracer, Connectivity, clock_sinks, default_liberty, read_cells,  # noqa: E402
                       read_netlist, region_of, region_order, spare_prefix)

# Insertion delay and skew limits per clock, in ns
LIMITS = {
    "clk_core": (3.0, 0.6),
    "clk_link": (2.7, 0.5),
}
CORNERS = ("slow", "typ", "fast")
# Every gate enable meets its clock gating setup check at these corners
ENABLE_CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "slow corner (1.08 V, 125 C)", "typ": "typical corner (1.20 V, 25 C)",
                "fast": "fast corner (1.32 V, -40 C)"}


def read_dump(path):
    if not os.path.isfile(path):
        raise CheckError(f"no latency dump {path}")
    corner = None
    parasitics = None
    latency = {}
    enables = {}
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
            elif len(words) == 3 and words[0] == "enable" and words[2] == "none":
                enables[words[1].replace("\\", "")] = None
            elif len(words) == 6 and words[0] == "enable":
                enables[words[1].replace("\\", "")] = (float(words[2]), words[3].replace("\\", ""))
            else:
                raise CheckError(f"{path} line {number} unparsed: {line.strip()[:60]}")
    if corner is None or not latency:
        raise CheckError(f"{path} holds no latencies")
    return corner, parasitics, latency, enables


def spread(values):
    return (min(values), max(values)) if values else (None, None)


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def grid_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(row):
        return "|" + "|".join(f" {str(cell):<{width}} " for cell, width in zip(row, widths)) + "|"

    lines = [f".. table:: {title}", ""]
    body = [rule, line(header), rule.replace("-", "=")]
    for row in rows:
        body += [line(row), rule]
    return lines + ["   " + text for text in body] + [""]


def trunk_plan(sinks, gates, corners, estimate):
    """RST tables: latency per region at each corner, and the gate enables at the slow corner."""
    gated = {root for _, root, _ in gates.values()}
    regions = {}
    for pin, (kind, root, above) in sinks.items():
        if above:
            region = region_of(above[0])
        else:
            region = "ungated" if root in gated else "all"
        entry = regions.setdefault((root, region), {"gate": above[0] if above else None, "pins": []})
        entry["pins"].append(pin)
    order = sorted(regions, key=lambda key: (key[0], key[1] in ("ungated", "all"), region_order(key[1])))
    note = ", placement estimate" if estimate else ""

    text = []
    for corner in CORNERS:
        latency = corners[corner][1]
        rows = []
        for clock, region in order:
            entry = regions[(clock, region)]
            low, high = spread([latency[pin] for pin in entry["pins"]])
            if entry["gate"]:
                gate = latency[gates[entry["gate"]][0]]
                trunk = figure(gate)
                below = f"{figure(low - gate)} / {figure(high - gate)}"
            else:
                trunk = below = "-"
            rows.append([clock, region, len(entry["pins"]), trunk, below, figure(low), figure(high)])
        text += grid_table(f"Clock latency per region at the {CORNER_NAMES[corner]}, in ns{note}",
                           ["clock", "region", "sinks", "trunk to gate", "gate to sinks", "earliest sink",
                            "latest sink"], rows)

    enables = corners["slow"][2]
    groups = {}
    for name, (pin, root, above) in gates.items():
        region = region_of(above[0] if above else name)
        groups.setdefault((root, region), []).append((name, above))
    rows = []
    for clock, region in sorted(groups, key=lambda key: (key[0], region_order(key[1]))):
        members = groups[(clock, region)]
        for label, chosen in (("regional", [name for name, above in members if not above]),
                              ("fine", [name for name, above in members if above])):
            timed = [name for name in chosen if enables.get(name)]
            if not chosen:
                continue
            if not timed:
                rows.append([clock, region, label, len(chosen), chosen[0], "no timed path", "-"])
                continue
            worst = min(timed, key=lambda name: enables[name][0])
            slack, start = enables[worst]
            rows.append([clock, region, label, len(chosen), worst, start, f"{slack:.3f}"])
    text += grid_table(f"Gate enables at the {CORNER_NAMES['slow']}, worst setup path of each group{note}",
                       ["clock", "region", "gates", "count", "worst gate", "enable from", "slack ns"], rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay, skew and latency per region")
    parser.add_argument("netlist")
    parser.add_argument("dumps", nargs="+", help="latency dumps, one a corner")
    parser.add_argument("--top", default="icr")
    parser.add_argument("--liberty", nargs="+", default=None)
    parser.add_argument("--table", help="file for the table of the trunk plan")
    parser.add_argument("--rst", help="file for the trunk plan's tables in reStructuredText")
    parser.add_argument("--target", action="append", default=[], metavar="CLOCK=NS",
                        help="a trunk plan's insertion target at the slow corner, below the limit")
    arguments = parser.parse_args()
    targets = {}
    for entry in arguments.target:
        clock, _, value = entry.partition("=")
        try:
            targets[clock] = float(value)
        except ValueError:
            parser.error(f"--target {entry}: give CLOCK=NS")

    try:
        cells = read_cells(arguments.liberty or default_liberty())
        netlist = read_netlist(arguments.netlist, arguments.top)
        connectivity = Connectivity(netlist, cells)
        if connectivity.missing_masters:
            raise CheckError("cells without a library view: " + " ".join(sorted(connectivity.missing_masters)[:5]))
        tracer = ClockTracer(connectivity)
        prefix = spare_prefix()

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
            corner, parasitics, latency, enables = read_dump(path)
            missing = [pin for pin in list(sinks) + [entry[0] for entry in gates.values()] if pin not in latency]
            if missing:
                raise CheckError(f"{len(missing)} clock pins have no latency at {corner}, first {missing[0]}")
            unclocked = [pin for pin in sinks if latency[pin] is None]
            if unclocked:
                raise CheckError(f"{len(unclocked)} clock pins see no clock at {corner}, first {unclocked[0]}")
            corners[corner] = (parasitics, latency, enables)
        if sorted(corners) != sorted(CORNERS):
            raise CheckError(f"corners {sorted(corners)}, expected {', '.join(CORNERS)}")
        for corner in ENABLE_CORNERS:
            if gates and not corners[corner][2]:
                raise CheckError(f"no gate enables at the {corner} corner")
    except CheckError as error:
        print(f"FAIL clock_report: can't run: {error}")
        return 2

    lines = []
    verdicts = []
    estimate = any(parasitics != "extracted" for parasitics, _, _ in corners.values())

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

    # SPARES
    # Spare flops are sinks like the design's and count in the figures above; here they stand apart.
    lines.append("")
    lines.append("Spare flops per clock: latest arrival at their clock pins against the design flops' (ns)")
    lines.append("")
    lines.append(f"{'clock':<10} {'corner':<6} {'spares':>6} {'min':>7} {'max':>7} {'design max':>11}")
    spare_counts = {}
    for clock in clocks:
        spare_pins = [pin for pin, (kind, root, _) in sinks.items() if root == clock and pin.startswith(prefix)]
        design_pins = [pin for pin, (kind, root, _) in sinks.items() if root == clock and not pin.startswith(prefix)]
        spare_counts[clock] = len(spare_pins)
        for corner in CORNERS:
            latency = corners[corner][1]
            low, high = spread([latency[pin] for pin in spare_pins])
            _, design_high = spread([latency[pin] for pin in design_pins])
            lines.append(f"{clock:<10} {corner:<6} {len(spare_pins):>6} {figure(low):>7} {figure(high):>7} "
                         f"{figure(design_high):>11}")

    lines.append("")
    for corner in CORNERS:
        lines.append(f"Parasitics at {corner}: {corners[corner][0]}")

    print("\n".join(lines))
    if arguments.table:
        with open(arguments.table, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    if arguments.rst:
        with open(arguments.rst, "w", encoding="utf-8") as handle:
            handle.write("\n".join(trunk_plan(sinks, gates, corners, estimate)))

    failed = 0
    note = " (estimate: no extracted parasitics)" if estimate else ""
    for clock, corner, insertion, skew, (insertion_limit, skew_limit) in verdicts:
        good = insertion <= insertion_limit and skew <= skew_limit
        failed += 0 if good else 1
        print(f"{'PASS' if good else 'FAIL'} clock_report: {clock} at {corner}: insertion {insertion:.3f} ns "
              f"(limit {insertion_limit:.1f}), skew {skew:.3f} ns (limit {skew_limit:.1f}), "
              f"{spare_counts[clock]} spare flops among the sinks{note}")
    for corner in ENABLE_CORNERS:
        timed = {name: entry for name, entry in corners[corner][2].items() if entry is not None}
        late = sorted((entry[0], name, entry[1]) for name, entry in timed.items() if entry[0] < 0)
        failed += 1 if late else 0
        if late:
            print(f"FAIL clock_report: gate enables at {corner}: {len(late)} of {len(timed)} miss the gating check{note}")
            for slack, name, start in late[:10]:
                print(f"  {name} at {corner}: {slack:.3f} ns from {start}")
        elif timed:
            slack, start = min(timed.values())
            worst = min(timed, key=lambda name: timed[name][0])
            print(f"PASS clock_report: gate enables at {corner}: {len(timed)} timed, worst {slack:.3f} ns at {worst} "
                  f"from {start}{note}")
    for clock, target in sorted(targets.items()):
        found = [insertion for name, corner, insertion, _, _ in verdicts if name == clock and corner == "slow"]
        if not found:
            print(f"FAIL clock_report: no slow-corner insertion of {clock} to hold to its target {target:.2f} ns")
            failed += 1
            continue
        good = found[0] <= target
        failed += 0 if good else 1
        print(f"{'PASS' if good else 'FAIL'} clock_report: {clock} at slow: insertion {found[0]:.3f} ns "
              f"against the trunk plan's target of {target:.2f} ns{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
