import argparse
import hashlib
import os
import re
import struct
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=2, action="append", metavar=("TOP", "FOLDER"), required=True,
                    help="a level's top and the folder of its hand-off views, the block's first")
parser.add_argument("--corner", required=True)
parser.add_argument("--listed", help="lines of NAME and reason, for a shared structure that may differ")
parser.add_argument("--session", default=os.path.join(os.path.dirname(__file__), "one_library.tcl"))
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []


def verdict(name, passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
    if not passed:
        failures.append(name)


def finish():
    if failures:
        print(f"FAIL library: {', '.join(failures)}")
        sys.exit(1)
    print(f"PASS library: {' and '.join(top for top, folder in arguments.level)} share one library")
    sys.exit(0)


# INPUTS
if len(arguments.level) != 2:
    verdict("inputs", False, f"two levels wanted, {len(arguments.level)} given")
    finish()
(block_top, _), (derivative_top, _) = arguments.level
if block_top == derivative_top:
    verdict("inputs", False, f"both levels have the top {block_top}")
    finish()
views = {}
missing = []
for top, folder in arguments.level:
    views[top] = {
        "gds": os.path.join(folder, f"{top}.gds"),
        "lef": os.path.join(folder, f"{top}.lef"),
        "liberty": os.path.join(folder, f"{top}_{arguments.corner}.lib"),
        "netlist": os.path.join(folder, f"{top}.v"),
    }
    missing += [path for path in views[top].values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
listed = {}
if arguments.listed:
    if not os.path.isfile(arguments.listed):
        missing.append(arguments.listed)
    else:
        with open(arguments.listed, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split(maxsplit=1)
                if len(words) == 2:
                    listed[words[0]] = words[1].strip()
                elif words:
                    verdict("listed", False, f"{arguments.listed} line {number} gives no reason")
if missing:
    verdict("inputs", False, f"{len(missing)} missing, first {missing[0]}")
    finish()
os.makedirs(arguments.out, exist_ok=True)


# The GDS writer stamps every library and structure with the time of writing. The digest leaves those
# dates out, so that two writes of one layout give one digest.
def stream_digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind in (0x0102, 0x0502):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    return hashlib.sha256(bytes(data)).hexdigest()[:16]


# A layout that skipped structures on reading still counts them in cells().
def structure_count(layout):
    return sum(1 for cell in layout.each_cell())


# GDS OF BOTH LEVELS
layouts = {}
for top in views:
    layout = db.Layout()
    layout.read(views[top]["gds"])
    tops = [cell.name for cell in layout.top_cells()]
    verdict(f"gds_top_{top}", tops == [top], f"{os.path.basename(views[top]['gds'])} has top cells {' '.join(tops)}, "
            f"{structure_count(layout)} structures, digest {stream_digest(views[top]['gds'])} without dates")
    layouts[top] = layout
block, derivative = layouts[block_top], layouts[derivative_top]
if block.dbu != derivative.dbu:
    verdict("gds_units", False, f"database units {block.dbu} and {derivative.dbu} um")
    finish()


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


# Two structures of one name are the same when each layer's own shapes XOR to nothing, their texts are
# the same, and they place the same structures, by name, at the same places, which are the same in turn.
def compare(first, second, names):
    first_layers, second_layers = layer_indexes(first), layer_indexes(second)
    layers = sorted(set(first_layers) | set(second_layers))

    def region(layout_layers, cell, layer):
        if layer not in layout_layers:
            return db.Region()
        return db.Region(cell.shapes(layout_layers[layer]))

    def texts(layout_layers, cell):
        found = []
        for layer, index in layout_layers.items():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                found.append((layer, shape.text.string, str(shape.text.trans)))
        return sorted(found)

    def placements(layout, cell):
        found = []
        for instance in cell.each_inst():
            array = instance.cell_inst
            found.append((layout.cell(instance.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
                          array.na, array.nb))
        return sorted(found)

    results = {}

    def same(name):
        if name in results:
            return results[name]
        one, other = first.cell(name), second.cell(name)
        if one is None or other is None:
            results[name] = ["not in both"]
            return results[name]
        reasons = [f"layer {layer[0]}/{layer[1]}" for layer in layers
                   if not (region(first_layers, one, layer) ^ region(second_layers, other, layer)).is_empty()]
        if texts(first_layers, one) != texts(second_layers, other):
            reasons.append("texts")
        one_placements, other_placements = placements(first, one), placements(second, other)
        if one_placements != other_placements:
            reasons.append("placements")
        else:
            reasons += [f"child {child}" for child in sorted({placement[0] for placement in one_placements})
                        if same(child)]
        results[name] = reasons
        return reasons

    for name in names:
        same(name)
    return {name: results[name] for name in names}


# Whether a structure that differs still draws the same when flattened
def flat_layers(first, second, name):
    first_layers, second_layers = layer_indexes(first), layer_indexes(second)
    differ = []
    for layer in sorted(set(first_layers) | set(second_layers)):
        one = db.Region(first.cell(name).begin_shapes_rec(first_layers[layer])) if layer in first_layers else db.Region()
        other = (db.Region(second.cell(name).begin_shapes_rec(second_layers[layer])) if layer in second_layers
                 else db.Region())
        if not (one ^ other).is_empty():
            differ.append(f"{layer[0]}/{layer[1]}")
    return differ


# SHARED NAMES
block_names = {cell.name for cell in block.each_cell()}
derivative_names = {cell.name for cell in derivative.each_cell()}
shared = sorted(block_names & derivative_names)
results = compare(block, derivative, shared)
table = []
counts = {"equal": 0, "different": 0, "listed": 0}
for name in shared:
    if not results[name]:
        state = "equal"
        note = ""
    else:
        differ = flat_layers(block, derivative, name)
        flat = f"flat layers {' '.join(differ)} differ" if differ else "flat geometry equal"
        state = "listed" if name in listed else "different"
        note = f"{', '.join(results[name][:4])}; {flat}" + (f"; listed: {listed[name]}" if name in listed else "")
    counts[state] += 1
    table.append((name, state, note))
stale = sorted(name for name in listed if name not in shared or not results[name])
with open(os.path.join(arguments.out, "structures.txt"), "w", encoding="utf-8") as handle:
    for name, state, note in table:
        handle.write(f"{name} {state}{' ' + note if note else ''}\n")
for name, state, note in table:
    if state != "equal":
        print(f"  {name} {state}: {note}")
verdict("gds_shared", counts["different"] == 0 and not stale,
        f"{len(shared)} names in both, {counts['equal']} equal, {counts['different']} different, "
        f"{counts['listed']} listed; {len(block_names - derivative_names)} only in {block_top}, "
        f"{len(derivative_names - block_names)} only in {derivative_top}"
        + (f"; listed but not different: {' '.join(stale)}" if stale else ""))

# GROUPS
# The kinds of structure, for the record
groups = [
    ("standard_cells", r"^sg13g2_"),
    ("single_port_sram", r"^RM_IHPSG13_1P_"),
    ("two_port_sram", r"^RM_IHPSG13_2P_"),
    ("sram_library_cells", r"^RSC_IHPSG13_"),
    ("sram_vias", r"_CDNS_|^VIA_.*_db_|^lvsres_db_"),
    ("routing_vias", r"^VIA_"),
]


def group_of(name):
    return next((group for group, pattern in groups if re.search(pattern, name)), "other")


with open(os.path.join(arguments.out, "groups.txt"), "w", encoding="utf-8") as handle:
    handle.write(f"group shared equal different listed only_{block_top} only_{derivative_top}\n")
    for group in [group for group, _ in groups] + ["other"]:
        rows = [row for row in table if group_of(row[0]) == group]
        states = [sum(row[1] == state for row in rows) for state in ("equal", "different", "listed")]
        alone = [sum(group_of(name) == group for name in names)
                 for names in (block_names - derivative_names, derivative_names - block_names)]
        handle.write(" ".join(str(item) for item in [group, len(rows)] + states + alone) + "\n")

# ONE LIBRARY
# The block's GDS is read first, and a structure of the derivative whose name is taken is not read again,
# as a chip library holds one structure a name. Each top must then draw as in its own GDS.
library = db.Layout()
library.read(views[block_top]["gds"])
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
library.read(views[derivative_top]["gds"], options)
library_path = os.path.join(arguments.out, "library.gds")
library.write(library_path)
tops = sorted(cell.name for cell in library.top_cells())
drawn = {}
for top, layout in ((block_top, block), (derivative_top, derivative)):
    names = sorted(cell.name for cell in layout.each_cell())
    drawn[top] = [name for name, reasons in compare(library, layout, names).items() if reasons]
    print(f"  {top}: {len(names) - len(drawn[top])} of {len(names)} structures drawn as in its own GDS")
verdict("gds_library", tops == sorted([block_top, derivative_top]) and not drawn[block_top]
        and (not drawn[derivative_top] or counts["listed"] > 0),
        f"{os.path.basename(library_path)} has {structure_count(library)} structures and top cells {' '.join(tops)}; "
        + ", ".join(f"{len(drawn[top])} of {top} drawn otherwise" for top in drawn))

# VIEWS IN ONE SESSION
session_log = os.path.join(arguments.out, "views.log")
environment = dict(os.environ, PNR_BUILD=arguments.out, LIBRARY_CORNER=arguments.corner,
                   LIBRARY_LEVELS=" ".join(f"{top} {views[top]['lef']} {views[top]['liberty']} {views[top]['netlist']}"
                                           for top in views))
try:
    run = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", arguments.session], env=environment,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
    output, status = run.stdout, run.returncode
except subprocess.TimeoutExpired as expired:
    output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    status = f"a time-out after {arguments.timeout} s"
with open(session_log, "w", encoding="utf-8") as handle:
    handle.write(output)

# Every line of the session must be read. The hierarchical link warns that it is new, and that alone is
# expected; any other warning or error fails.
banner = re.compile(r"^(OpenROAD \S+\s*|Features included .*|This program is licensed .*|Components of this program .*)$")
expected_warnings = {"ORD-0011"}
report = {"LEF": {}, "LIBERTY": {}, "NETLIST": {}, "CLASH": [], "TOP": {}, "LINKED": {}, "DONE": None}
problems = []
for line in output.splitlines():
    if not line.strip() or banner.match(line) or re.match(r"^\[INFO [A-Z]+-\d+\]", line):
        continue
    if match := re.match(r"^\[WARNING ([A-Z]+-\d+)\]", line):
        if match.group(1) not in expected_warnings:
            problems.append(line)
    elif match := re.match(r"^LEF (\S+) masters (\d+)$", line):
        report["LEF"][match.group(1)] = int(match.group(2))
    elif match := re.match(r"^LIBERTY (\S+) cells (\d+)$", line):
        report["LIBERTY"].setdefault(match.group(1), []).append(int(match.group(2)))
    elif match := re.match(r"^NETLIST (\S+) modules (.*)$", line):
        report["NETLIST"][match.group(1)] = match.group(2).split()
    elif match := re.match(r"^CLASH (lef_master|liberty_library|liberty_cell|module) (\S+) (.+)$", line):
        report["CLASH"].append(f"{match.group(1)} {match.group(2)} in {match.group(3)}")
    elif match := re.match(r"^TOP (\S+) lef (\d+) liberty (\d+) module (\d+)$", line):
        report["TOP"][match.group(1)] = tuple(int(match.group(index)) for index in (2, 3, 4))
    elif match := re.match(r"^LINKED (\S+) instances (\d+)$", line):
        report["LINKED"][match.group(1)] = int(match.group(2))
    elif match := re.match(r"^DONE (\d+) instances in library_probe$", line):
        report["DONE"] = int(match.group(1))
    else:
        problems.append(f"unparsed: {line}")
for problem in problems[:8]:
    print(f"  {problem}")
for clash in report["CLASH"]:
    print(f"  clash {clash}")
complete = status == 0 and report["DONE"] is not None
liberty_count = sum(len(counts) for counts in report["LIBERTY"].values())
verdict("views_session", complete and not problems,
        f"{len(report['LEF'])} LEF libraries, {liberty_count} Liberty libraries and {len(report['NETLIST'])} netlists "
        f"read in one session"
        + ("" if complete else f", which ended with status {status}"
           + ("" if report["DONE"] is not None else " before its last line") + f", see {session_log}")
        + (f", {len(problems)} lines unexpected, see {session_log}" if problems else ""))
verdict("views_names", complete and not report["CLASH"],
        f"{len(report['CLASH'])} names in more than one library of their kind (LEF masters, Liberty libraries "
        f"and cells, netlist modules)")
found = []
for top in views:
    lef, liberty, module = report["TOP"].get(top, (0, 0, 0))
    found.append(f"{top} {lef} LEF master, {liberty} Liberty cell, {module} module, "
                f"{report['LINKED'].get(top, 0)} instances linked")
verdict("views_tops", complete and all(report["TOP"].get(top) == (1, 1, 1) and report["LINKED"].get(top, 0) > 0
                                       for top in views),
        "one of each wanted, both linked side by side: " + "; ".join(found))

finish()
