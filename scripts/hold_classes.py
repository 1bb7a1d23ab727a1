#!/usr/bin/env python3
# Hold slack of the flow's timer against sign-off's, by path class. The paths are those of sign-off's hold reports
# at the corners that the flow times; the flow's slack of each is read on the routed database by hold_classes.tcl.
import argparse
import glob
import os
import re
import sys

CORNERS = {"slow": "slow_", "fast": "fast_"}
CLASSES = ["memory input", "scan input", "port input", "register"]


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL hold_classes: can't run: {message}")
    sys.exit(2)


def path_class(start, pin, memory_instances):
    instance, _, name = pin.rpartition("/")
    if instance in memory_instances:
        return "memory input"
    if name in ("SCD", "SCE"):
        return "scan input"
    if "/" not in start:
        return "port input"
    return "register"


def read_report(path):
    paths = []
    text = open(path, encoding="utf-8").read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)\s*\(([^)]*)\)", block)
        end = re.search(r"\nEndpoint: (\S+)", block)
        slack = re.search(r"\n\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        arrival = block.split("data arrival time")[0].rstrip().splitlines()
        pin = None
        for line in reversed(arrival):
            found = re.search(r"[v^] (\S+) \(", line)
            if found:
                pin = found.group(1)
                break
        if not (start and end and slack and pin):
            raise CheckError(f"{path}: a path whose start, end, pin or slack can't be read")
        launch = start.group(1) if "input port" in start.group(2) else start.group(1) + "/"
        paths.append((launch, pin, float(slack.group(1))))
    if not paths:
        raise CheckError(f"{path}: no paths")
    return paths


def collect(arguments):
    rows = []
    for corner, prefix in CORNERS.items():
        reports = sorted(glob.glob(os.path.join(arguments.signoff, "timing", "*", prefix + "*", "hold.rpt")))
        if not reports:
            raise CheckError(f"no hold reports at the {corner} corner under {arguments.signoff}/timing")
        for report in reports:
            mode = report.split(os.sep)[-3]
            for launch, pin, slack in read_report(report):
                rows.append((mode, corner, launch, pin, slack))
    with open(arguments.paths, "w", encoding="utf-8") as handle:
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"hold_classes: {len(rows)} sign-off paths written to {arguments.paths}")


def compare(arguments):
    memory_instances = set()
    with open(arguments.memories, encoding="utf-8") as handle:
        memory_instances = {line.strip() for line in handle if line.strip()}
    if not memory_instances:
        raise CheckError("no memory instances listed")
    flow = {}
    with open(arguments.flow, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{arguments.flow} ends early")
    for line in lines[:-1]:
        words = line.split("\t")
        if len(words) != 5:
            raise CheckError(f"{arguments.flow}: unparsed line: {line}")
        mode, corner, launch, pin, slack = words
        if slack == "none":
            raise CheckError(f"the flow's timer finds no path from {launch} to {pin} at {corner}")
        flow[(mode, corner, launch, pin)] = float(slack)
    table = {}
    with open(arguments.paths, encoding="utf-8") as handle:
        for line in handle:
            mode, corner, launch, pin, slack = line.rstrip("\n").split("\t")
            key = (mode, corner, launch, pin)
            if key not in flow:
                raise CheckError(f"no flow slack for {launch} to {pin} at {corner} ({mode})")
            kind = path_class(launch.rstrip("/"), pin, memory_instances)
            table.setdefault((kind, corner), []).append((flow[key] - float(slack), pin, float(slack), flow[key]))
    lines = [f"{'class':<14} {'corner':<6} {'paths':>5} {'min':>7} {'mean':>7} {'max':>7}  worst pin (flow - sign-off, ns)"]
    for kind in CLASSES:
        for corner in CORNERS:
            entries = table.get((kind, corner), [])
            if not entries:
                lines.append(f"{kind:<14} {corner:<6} {0:>5} {'-':>7} {'-':>7} {'-':>7}")
                continue
            differences = [entry[0] for entry in entries]
            worst = max(entries)
            lines.append(f"{kind:<14} {corner:<6} {len(entries):>5} {min(differences):>7.3f} "
                         f"{sum(differences) / len(differences):>7.3f} {max(differences):>7.3f}  {worst[1]} "
                         f"(sign-off {worst[2]:.3f}, flow {worst[3]:.3f})")
    print("\n".join(lines))
    if arguments.out:
        with open(arguments.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="hold slack of the flow against sign-off, by path class")
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths", help="list the paths of sign-off's hold reports")
    paths.add_argument("--signoff", required=True, help="a sign-off run's folder")
    paths.add_argument("--paths", required=True)
    table = commands.add_parser("compare", help="compare with the flow's slacks")
    table.add_argument("--paths", required=True)
    table.add_argument("--flow", required=True, help="the flow's slack of each path, from hold_classes.tcl")
    table.add_argument("--memories", required=True, help="memory instance names, one a line")
    table.add_argument("--out")
    arguments = parser.parse_args()
    try:
        collect(arguments) if arguments.command == "paths" else compare(arguments)
    except (CheckError, OSError, ValueError) as error:
        fail(error)
    return 0


if __name__ == "__main__":
    sys.exit(main())
