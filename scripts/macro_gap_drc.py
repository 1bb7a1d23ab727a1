#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAM_DIR = KIT / "libs.ref" / "sg13g2_sram"
DRC_RUNNER = KIT / "libs.tech" / "klayout" / "tech" / "drc" / "run_drc.py"

BANK_64 = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BANK_48 = "RM_IHPSG13_1P_256x48_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MASTERS = {"bank64": BANK_64, "bank48": BANK_48, "fifo": FIFO}

# Upper macro in MX over lower macro in R0, as rows B over C and D over E
PAIRS = {
    "bank64_over_bank64": ("bank64", "bank64"),
    "bank48_over_bank48": ("bank48", "bank48"),
    "bank64_over_fifo": ("bank64", "fifo"),
    "bank48_over_fifo": ("bank48", "fifo"),
}

GRID = 0.005
GAP_BAND = 5.0                 # markers this close to the gap count as the pair's own


def lef_size(master):
    text = (SRAM_DIR / "lef" / f"{master}.lef").read_text()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not match:
        sys.exit(f"no SIZE in the LEF of {master}")
    return float(match.group(1)), float(match.group(2))


def new_layout(masters):
    layout = db.Layout()
    layout.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    for master in sorted(set(masters)):
        layout.read(str(SRAM_DIR / "gds" / f"{master}.gds"), options)
        if not layout.has_cell(master):
            sys.exit(f"the GDS of {master} has no cell of that name")
    return layout


def write_case(layout, name, placements, folder):
    top = layout.create_cell(name)
    for master, x, y, mirrored in placements:
        transform = db.DCplxTrans(1.0, 0.0, mirrored, x, y)
        top.insert(db.DCellInstArray(layout.cell(master).cell_index(), transform))
    path = folder / f"{name}.gds"
    layout.write(str(path))
    return path


def gap_name(gap):
    return f"{gap:.3f}".replace(".", "p")


def build_cases(folder, gaps):
    folder.mkdir(parents=True, exist_ok=True)
    cases = []

    # ONE MACRO
    # The band is the one beside the LEF top edge, which faces the gap in both orientations.
    for key, master in MASTERS.items():
        height = lef_size(master)[1]
        path = write_case(new_layout([master]), f"{key}_alone", [(master, 0.0, 0.0, False)], folder)
        cases.append((path, (height - GAP_BAND, height + GAP_BAND), []))

    # BACK-TO-BACK PAIRS
    # Both macros are flush with the east edge. The lower one's LEF top edge faces the upper one's LEF
    # top edge, which MX turns into its south edge; the GDS origin is the LEF origin.
    for pair, (upper_key, lower_key) in PAIRS.items():
        upper, lower = MASTERS[upper_key], MASTERS[lower_key]
        upper_width, upper_height = lef_size(upper)
        lower_width, lower_height = lef_size(lower)
        east = max(upper_width, lower_width)
        for gap in gaps:
            placements = [
                (lower, east - lower_width, 0.0, False),
                (upper, east - upper_width, lower_height + gap + upper_height, True),
            ]
            name = f"{pair}_gap{gap_name(gap)}"
            path = write_case(new_layout([upper, lower]), name, placements, folder)
            band = (lower_height - GAP_BAND, lower_height + gap + GAP_BAND)
            cases.append((path, band, [f"{upper_key}_alone", f"{lower_key}_alone"]))
    return cases


def run_deck(path, tables, threads):
    run_dir = path.with_suffix("")
    shutil.rmtree(run_dir, ignore_errors=True)
    # Every part of the deck is a process of its own, so each gets one thread.
    command = [sys.executable, str(DRC_RUNNER), f"--path={path}", f"--run_dir={run_dir}", f"--mp={threads}",
               "--density_thr=1", "--disable_extra_rules"]
    command += [f"--table={table}" for table in tables]
    start = time.time()
    with open(run_dir.with_suffix(".log"), "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    elapsed = time.time() - start

    # The runner exits 1 on any marker, so the run is judged by its logs and its one report.
    log_text = run_dir.with_suffix(".log").read_text()
    deck_logs = [log for log in run_dir.glob("*.log") if not log.name.startswith("drc_run_")]
    finished = deck_logs and all("completed in" in log.read_text() for log in deck_logs)
    reports = sorted(run_dir.glob("*.lyrdb"))
    if "exception" in log_text or "Traceback" in log_text or not finished or len(reports) != 1:
        sys.exit(f"the DRC run on {path.name} did not finish, see {run_dir.with_suffix('.log')}")
    return reports[0], elapsed


def read_markers(report):
    database = rdb.ReportDatabase("")
    database.load(str(report))
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
        markers.append((rule, boxes))
    return markers


def in_band(boxes, band):
    return bool(boxes) and all(box.bottom >= band[0] and box.top <= band[1] for box in boxes)


def main():
    parser = argparse.ArgumentParser(description="DRC of SRAM macros alone and back to back")
    parser.add_argument("--work", default="/var/cache/icr/nwb1", help="folder for the test layouts and reports")
    parser.add_argument("--gaps", type=float, nargs="+", default=[2.0])
    parser.add_argument("--tables", nargs="*", default=[], help="DRC tables to run, all when empty")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-only", action="store_true")
    arguments = parser.parse_args()

    known = {re.sub(r"^[\d_]+", "", deck.stem) for deck in DRC_RUNNER.parent.glob("rule_decks/*/*.drc")}
    unknown = sorted(set(arguments.tables) - known)
    if unknown:
        sys.exit(f"the deck has no table {' '.join(unknown)}")
    gaps = [round(gap / GRID) * GRID for gap in arguments.gaps]
    cases = build_cases(Path(arguments.work), gaps)
    if arguments.build_only:
        for path, *_ in cases:
            print(path)
        return

    # RUNS
    # A pair adds what lies in its gap band beyond the two lone macros' edge bands. Density markers
    # cover the whole layout, so they never fall in a band.
    band_counts = {}
    for path, band, parts in cases:
        report, elapsed = run_deck(path, arguments.tables, arguments.threads)
        counts = Counter()
        in_gap = Counter()
        for rule, boxes in read_markers(report):
            counts[rule] += 1
            if in_band(boxes, band):
                in_gap[rule] += 1
        band_counts[path.stem] = in_gap
        added = Counter(in_gap)
        for part in parts:
            added.subtract(band_counts[part])
        added = {rule: count for rule, count in sorted(added.items()) if count}
        listing = " ".join(f"{rule}={count}" for rule, count in sorted(counts.items())) or "none"
        print(f"{path.stem:34s} {elapsed:6.1f} s  NW.b1 {counts['NW.b1']:5d}  in band {in_gap['NW.b1']:5d}  "
              f"added {added or 'none'}  all {listing}", flush=True)


if __name__ == "__main__":
    main()
