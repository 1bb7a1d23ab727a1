import argparse
import glob
import os
import re
import sys


def lef_macro(path):
    text = open(path, encoding="utf-8").read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    antennas = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shape = [line.strip() for line in body.splitlines() if not line.strip().startswith("ANTENNA")]
        pins[name] = shape
        antennas[name] = [line.strip() for line in body.splitlines() if line.strip().startswith("ANTENNA")]
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not pins:
        raise ValueError(f"{path}: no PIN")
    return size.groups(), pins, antennas, obstruction.group(1) if obstruction else ""


def liberty_pins(path):
    text = open(path, encoding="utf-8").read()
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text):
        pins[match.group(2)] = match.group(3)
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def netlist(path):
    text = open(path, encoding="utf-8").read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module")
    ports = sorted(name.strip() for name in module.group(2).split(",") if name.strip())
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)))
        cells[match.group(2).strip()] = (match.group(1), {pin: net.strip() for pin, net in pins.items()})
    if not cells:
        raise ValueError(f"{path}: no cell")
    return ports, cells


def spef_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        raise ValueError(f"{path}: no *D_NET")
    return caps


def readback_line(folder, name):
    """The text of one item of a hand-off folder's read back."""
    path = os.path.join(folder, "readback.txt")
    for line in open(path, encoding="utf-8"):
        if line.startswith(f"PASS {name}: "):
            return line.split(": ", 1)[1].strip()
    raise ValueError(f"{path}: no passed item {name}")


def sdc_lines(path):
    return [line for line in open(path, encoding="utf-8").read().splitlines()
            if line.strip() and not line.startswith("#")]


NUMBER = re.compile(r"-?\d+\.\d+")


def sdc_difference(base, eco):
    """The lines that differ, and the largest change of a number where only numbers differ."""
    if len(base) != len(eco):
        return None, None
    lines = 0
    largest = 0.0
    for old, new in zip(base, eco):
        if old == new:
            continue
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            return None, None
        lines += 1
        for a, b in zip(NUMBER.findall(old), NUMBER.findall(new)):
            largest = max(largest, abs(float(a) - float(b)))
    return lines, largest


def one(folder, pattern):
    found = sorted(glob.glob(os.path.join(folder, pattern)))
    if not found:
        raise ValueError(f"no {pattern} in {folder}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off views of an ECO with those of its base.")
    parser.add_argument("base", help="hand-off folder of the base")
    parser.add_argument("eco", help="hand-off folder of the ECO")
    parser.add_argument("--top", default="icr")
    parser.add_argument("--out", help="table of the differences")
    options = parser.parse_args()

    results = []
    notes = []

    def verdict(name, good, text):
        results.append((name, good, text))

    try:
        # LEF: outline and pins must be equal, antenna figures may change with the metal
        base_size, base_pins, base_antennas, base_obs = lef_macro(os.path.join(options.base, options.top + ".lef"))
        eco_size, eco_pins, eco_antennas, eco_obs = lef_macro(os.path.join(options.eco, options.top + ".lef"))
        verdict("lef_outline", base_size == eco_size, f"{' x '.join(eco_size)} um against {' x '.join(base_size)} um")
        moved = sorted(name for name in set(base_pins) | set(eco_pins) if base_pins.get(name) != eco_pins.get(name))
        verdict("lef_pins", not moved, f"{len(eco_pins)} pins, {len(moved)} differ" + (f": {', '.join(moved[:8])}" if moved else ""))
        verdict("lef_obstructions", base_obs == eco_obs, "equal" if base_obs == eco_obs else "differ")
        antenna_changed = sorted(name for name in eco_pins if base_antennas.get(name) != eco_antennas.get(name))
        notes.append(f"LEF antenna figures differ on {len(antenna_changed)} pins"
                     + (f": {', '.join(antenna_changed[:8])}" if antenna_changed else ""))

        # Liberty: the same pins and directions at every corner
        for eco_lib in one(options.eco, options.top + "_*.lib"):
            base_lib = os.path.join(options.base, os.path.basename(eco_lib))
            corner = os.path.basename(eco_lib)[len(options.top) + 1:-4]
            base_lib_pins = liberty_pins(base_lib)
            eco_lib_pins = liberty_pins(eco_lib)
            verdict(f"liberty_pins_{corner}", base_lib_pins == eco_lib_pins,
                    f"{len(eco_lib_pins)} pins and buses, {'equal' if base_lib_pins == eco_lib_pins else 'differ'}")
            timings = [readback_line(folder, f"liberty_timing_{corner}") for folder in (options.base, options.eco)]
            notes.append(f"{os.path.basename(eco_lib)}: {timings[1]} (base: {timings[0]})")

        # Netlist: the same ports and cells; connections are what a metal change may alter
        base_ports, base_cells = netlist(os.path.join(options.base, options.top + ".v"))
        eco_ports, eco_cells = netlist(os.path.join(options.eco, options.top + ".v"))
        verdict("netlist_ports", base_ports == eco_ports, f"{len(eco_ports)} ports and buses")
        kinds = {name: master for name, (master, _) in base_cells.items()}
        eco_kinds = {name: master for name, (master, _) in eco_cells.items()}
        verdict("netlist_cells", kinds == eco_kinds,
                f"{len(eco_cells)} cells, {len(set(kinds.items()) ^ set(eco_kinds.items()))} added, removed or changed")
        rewired = sorted(f"{name}/{pin}" for name, (_, pins) in eco_cells.items() if name in base_cells
                         for pin in set(pins) | set(base_cells[name][1])
                         if pins.get(pin) != base_cells[name][1].get(pin))
        notes.append(f"netlist: {len(rewired)} cell pins on another net")

        # SPEF and SDC are reported, not judged
        for eco_spef in one(options.eco, options.top + "_*.spef"):
            base_caps = spef_caps(os.path.join(options.base, os.path.basename(eco_spef)))
            eco_caps = spef_caps(eco_spef)
            changed = [net for net in eco_caps if net not in base_caps
                       or abs(eco_caps[net] - base_caps[net]) > 0.01 * max(base_caps[net], 1e-6)]
            notes.append(f"{os.path.basename(eco_spef)}: {len(eco_caps)} nets ({len(base_caps)} in the base), "
                         f"{len(changed)} new or with a total capacitance changed by more than 1%")
        for eco_sdc in one(options.eco, options.top + "_*.sdc"):
            base_sdc = os.path.join(options.base, os.path.basename(eco_sdc))
            lines, largest = sdc_difference(sdc_lines(base_sdc), sdc_lines(eco_sdc))
            if lines is None:
                text = "differs in its commands"
            elif lines == 0:
                text = "equal"
            else:
                text = f"{lines} lines differ only in numbers, by at most {largest:.4f}"
            notes.append(f"{os.path.basename(eco_sdc)}: {text}")
        for name in (options.top + ".gds",):
            sizes = [os.path.getsize(os.path.join(folder, name)) for folder in (options.base, options.eco)]
            notes.append(f"{name}: {sizes[1]} bytes against {sizes[0]}")
    except (OSError, ValueError) as error:
        verdict("read", False, str(error))

    lines = [f"{'PASS' if good else 'FAIL'} {name}: {text}" for name, good, text in results]
    lines += [f"NOTE {note}" for note in notes]
    print("\n".join(lines))
    if options.out:
        with open(options.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    failed = [name for name, good, _ in results if not good]
    print(f"HANDOFF COMPARE: {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
