#!/usr/bin/env python3
# Reads the trial's variant folders (each made by run.sh) and prints one line of figures per variant: cells and gates
# after synthesis, standard-cell power of the two windows and the idle share, the latest clk_core sink and skew at
# the slow corner on the global routes, setup and hold, the clock gating checks and the gate fit's wasted share.
import argparse
import os
import re
import sys


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL summary: no file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def need(pattern, text, what):
    found = re.search(pattern, text, re.M)
    if not found:
        sys.exit(f"FAIL summary: no {what}")
    return found


def variant(folder):
    log = read(folder + ".log")
    level = "icr_d3" if re.search(r"^level icr_d3:", log, re.M) else "icr"
    base = os.path.join(folder, "build") + ("/icr_d3" if level == "icr_d3" else "")
    cells = read(os.path.join(base, "synth", "cells.rpt"))
    standard = int(need(r"^standard cells\s+(\d+)", cells, "cell count").group(1))
    gates = int(need(r"^clock gates\s+(\d+)", cells, "gate count").group(1))
    power = need(r"^(?:PASS|FAIL) idle_power: idle ([\d.]+) mW is ([\d.]+)% of full load ([\d.]+) mW", log, "idle check")
    route = read(os.path.join(base, "pnr", "logs", "7_global_route.log"))
    region = re.findall(r"^REGION all \d+ sinks, insertion ([\d.]+), skew ([\d.]+)", route, re.M)
    if not region:
        sys.exit(f"FAIL summary: no region table in {folder}")
    latest_rows = re.findall(r"^REGION (\S+)\s+\d+\s+(?:[\d.]+|-)\s+[\d.]+\s+([\d.]+)$", route.split(
        "global routes (ns)")[-1], re.M)
    latest_region = max(latest_rows, key=lambda row: float(row[1]))[0] if latest_rows else "-"
    timing = read(os.path.join(base, "pnr", "7_global_route.timing.txt"))
    slack = {}
    for kind, corner, group, value in re.findall(r"^(SETUP|HOLD) global_route (\w+) \{([^}]+)\} WNS (\S+)", timing,
                                                 re.M):
        if value != "none" and group in ("clk_core", "clk_link", "clk_ring", "asynchronous"):
            key = (kind, corner)
            slack[key] = min(slack.get(key, 1e9), float(value))
    gating = read(os.path.join(base, "pnr", "7_gating_checks.txt"))
    checks = {}
    for kind, count, check, corner, value in re.findall(r"^GATING (\w+) gates (\d+) (setup|hold) (\w+) slack (\S+)",
                                                       gating, re.M):
        checks[(kind, check)] = (int(count), value)
    fit = need(r"^PASS gate_fit: (\d+) gates, (\d+) flops below them; full: ([\d.]+)% of gated edges change nothing, "
               r"([\d.]+) of ([\d.]+) mW", log, "gate fit")
    return {
        "name": os.path.basename(folder), "level": level, "cells": standard, "gates": gates,
        "full": float(power.group(3)), "idle": float(power.group(1)), "share": float(power.group(2)),
        "insertion": float(region[-1][0]), "skew": float(region[-1][1]), "latest": latest_region,
        "setup": slack.get(("SETUP", "slow")), "hold": min(slack.get(("HOLD", "fast"), 1e9),
                                                           slack.get(("HOLD", "slow"), 1e9)),
        "gating": checks, "waste": float(fit.group(3)), "wasted_mw": float(fit.group(4)),
        "below_mw": float(fit.group(5)),
    }


def units(folder):
    """The gate fit's flops by unit: full-load waste share and wasted mW, gated units only."""
    level = "icr_d3" if re.search(r"^level icr_d3:", read(folder + ".log"), re.M) else "icr"
    base = os.path.join(folder, "build") + ("/icr_d3" if level == "icr_d3" else "")
    table = read(os.path.join(base, "checks", "gate_fit", "table.txt"))
    rows = {}
    inside = False
    for line in table.splitlines():
        if line.startswith("unit "):
            inside = True
            continue
        if inside and line.strip():
            words = line.split()
            if "(ungated)" in line:
                continue
            name = " ".join(words[:-9])
            rows[name] = (int(words[-9]), float(words[-7]), float(words[-6]), float(words[-5]))
            if name == "gated flops":
                break
    return rows


def main():
    parser = argparse.ArgumentParser(description="one line of figures per variant of the gating trial")
    parser.add_argument("folders", nargs="+", help="variant folders, each beside its log FOLDER.log")
    parser.add_argument("--units", action="store_true", help="the gate fit's gated flops by unit instead")
    arguments = parser.parse_args()
    if arguments.units:
        tables = [(os.path.basename(folder.rstrip("/")), units(folder.rstrip("/"))) for folder in arguments.folders]
        print(f"{'unit':14s}" + "".join(f" {name:>22s}" for name, _ in tables))
        print(f"{'':14s}" + "".join(f" {'waste%':>8s} {'mW':>6s} {'wst mW':>6s}" for _ in tables))
        for unit in tables[0][1]:
            line = f"{unit:14s}"
            for _, rows in tables:
                _, waste, total, wasted = rows.get(unit, (0, 0.0, 0.0, 0.0))
                line += f" {waste:8.1f} {total:6.2f} {wasted:6.2f}"
            print(line)
        return
    print(f"{'variant':10s} {'cells':>6s} {'gates':>5s} {'full mW':>8s} {'idle mW':>8s} {'share':>6s} "
          f"{'latest':>7s} {'at':>6s} {'skew':>6s} {'setup':>7s} {'hold':>6s} {'fine set':>8s} {'fine hld':>8s} "
          f"{'waste':>6s} {'wst mW':>7s}")
    for folder in arguments.folders:
        figures = variant(folder.rstrip("/"))
        fine = figures["gating"].get(("fine", "setup"), (0, "none"))
        fine_hold = figures["gating"].get(("fine", "hold"), (0, "none"))
        print(f"{figures['name']:10s} {figures['cells']:6d} {figures['gates']:5d} {figures['full']:8.3f} "
              f"{figures['idle']:8.3f} {figures['share']:5.1f}% {figures['insertion']:7.3f} {figures['latest']:>6s} "
              f"{figures['skew']:6.3f} {figures['setup']:7.3f} {figures['hold']:6.3f} {fine[1]:>8s} "
              f"{fine_hold[1]:>8s} {figures['waste']:5.1f}% {figures['wasted_mw']:7.3f}")


if __name__ == "__main__":
    main()
