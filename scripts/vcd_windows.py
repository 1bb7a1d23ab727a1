#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, read_netlist  # noqa: E402

UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}
STATE = {"0": 0, "1": 1}                # anything else counts as unknown (2)


class Window:
    def __init__(self, name, start_ns, end_ns, count):
        self.name = name
        self.start_ns = start_ns
        self.end_ns = end_ns
        self.time = [[0.0, 0.0, 0.0] for _ in range(count)]    # ns at 0, 1 and unknown, per bit
        self.toggles = [0] * count


def read_header(handle, scope):
    """Returns the time unit in ns and the bit names of each VCD code declared right in the scope."""
    unit = None
    stack = []
    declared = {}
    text = ""
    for line in handle:
        text += line
        if "$end" not in line:
            continue
        words = text.split()
        text = ""
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            if not match or match.group(2) not in UNITS:
                raise ValueError(f"unparsed VCD timescale {' '.join(words)}")
            unit = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and ".".join(stack) == scope:
            width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
            bits = [name]
            if width > 1:
                select = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if not select:
                    raise ValueError(f"vector {name} without a range")
                high, low = int(select.group(1)), int(select.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            if code in declared and len(declared[code][0]) != len(bits):
                raise ValueError(f"VCD code {code} names signals of different widths")
            declared.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if unit is None:
        raise ValueError("VCD without a timescale")
    if not declared:
        raise ValueError(f"no signals in scope {scope}")
    return unit, declared


def read_activity(handle, unit, declared, windows):
    """Time in each state and toggles of every bit, per window. Returns the VCD's last time in ns."""
    first_bit = {}
    widths = []
    for code, vectors in declared.items():
        first_bit[code] = len(widths)
        widths.extend([len(vectors[0])] * len(vectors[0]))
    count = len(widths)
    values = [2] * count
    since = [0.0] * count
    begin = min(window.start_ns for window in windows)
    finish = max(window.end_ns for window in windows)

    def settle(bit, state, now):
        for window in windows:
            overlap = min(now, window.end_ns) - max(since[bit], window.start_ns)
            if overlap > 0:
                window.time[bit][state] += overlap

    def update(bit, new, now):
        old = values[bit]
        if old == new:
            return
        if now > begin and since[bit] < finish:
            settle(bit, old, now)
            if old != 2 and new != 2:
                for window in windows:
                    if window.start_ns <= now < window.end_ns:
                        window.toggles[bit] += 1
        values[bit] = new
        since[bit] = now

    # Scalars take the short way: before the first window only their value counts.
    now = 0.0
    for line in handle:
        character = line[0]
        if character == "#":
            now = int(line[1:]) * unit
            if now > finish:
                break
        elif character in "01xXzZ":
            bit = first_bit.get(line[1:].rstrip())
            if bit is not None:
                if now <= begin:
                    values[bit] = STATE.get(character, 2)
                    since[bit] = now
                else:
                    update(bit, STATE.get(character, 2), now)
        elif character in "bB":
            value, _, code = line[1:].partition(" ")
            bit = first_bit.get(code.rstrip())
            if bit is not None:
                width = widths[bit]
                value = value.rjust(width, value[0] if value[0] in "xXzZ" else "0")[-width:]
                for offset, character in enumerate(value):
                    update(bit + offset, STATE.get(character, 2), now)
    for bit in range(count):
        settle(bit, values[bit], now)
    return now, first_bit


def saif_name(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def saif_entry(name, window, bit):
    low, high, unknown = (round(value * 1000) for value in window.time[bit])
    return f"({saif_name(name)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {window.toggles[bit]}) (IG 0))"


# The timer takes activity by pin, so each net's figures go to the ports of the block and to the
# pins of every cell on the net.
def write_saif(path, scope, window, bits, netlist):
    levels = scope.split(".")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {round((window.end_ns - window.start_ns) * 1000)})"]
    lines.extend(f"(INSTANCE {level}" for level in levels)
    lines.append("(NET")
    for port in netlist.inputs + netlist.outputs:
        if port in bits:
            lines.append(saif_entry(port, window, bits[port]))
    lines.append(")")
    pins = 0
    for instance in netlist.instances.values():
        entries = [saif_entry(pin, window, bits[net]) for pin, net in instance.pins.items() if net in bits]
        if entries:
            pins += len(entries)
            lines.append(f"(INSTANCE {saif_name(instance.name)}")
            lines.append("(NET")
            lines.extend(entries)
            lines.append("))")
    lines.extend(")" for _ in levels)
    lines.append(")")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    return pins


def main():
    parser = argparse.ArgumentParser(description="activity of one scope of a VCD over time windows, as SAIF")
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted instance path, such as icr_tb.dut")
    parser.add_argument("--netlist", required=True, help="the simulated netlist, for the pins of each net")
    parser.add_argument("--log", help="the run's log, whose FIGURE lines can name window times; it must pass")
    parser.add_argument("--window", action="append", required=True,
                        help="NAME=START:END:FILE, each time in ns or the name of a FIGURE in the log")
    arguments = parser.parse_args()

    figures = {}
    if arguments.log:
        try:
            with open(arguments.log, encoding="utf-8", errors="replace") as handle:
                log = handle.read()
        except OSError as error:
            print(f"FAIL idle_power: can't read the run's log: {error}")
            return 2
        if not re.search(r"^BENCH PASS$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
            print(f"FAIL idle_power: the workload run did not pass, see {arguments.log}")
            return 2
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([\d.]+)$", log, re.M)}

    windows = []
    outputs = []
    for text in arguments.window:
        match = re.fullmatch(r"(\w+)=([\w.]+):([\w.]+):(.+)", text)
        if not match:
            print(f"FAIL idle_power: bad window {text}")
            return 2
        times = []
        for value in match.group(2, 3):
            if re.fullmatch(r"[\d.]+", value):
                times.append(float(value))
            elif value in figures:
                times.append(figures[value])
            else:
                print(f"FAIL idle_power: no FIGURE {value} in the run's log")
                return 2
        if times[1] <= times[0]:
            print(f"FAIL idle_power: empty window {text}")
            return 2
        windows.append((match.group(1), times[0], times[1]))
        outputs.append(match.group(4))

    try:
        netlist = read_netlist(arguments.netlist)
    except CheckError as error:
        print(f"FAIL idle_power: {error}")
        return 2
    try:
        with open(arguments.vcd, encoding="utf-8", errors="replace") as handle:
            unit, declared = read_header(handle, arguments.scope)
            count = sum(len(vectors[0]) for vectors in declared.values())
            windows = [Window(name, start, end, count) for name, start, end in windows]
            last, first_bit = read_activity(handle, unit, declared, windows)
    except (OSError, ValueError) as error:
        print(f"FAIL idle_power: can't read the VCD: {error}")
        return 2
    for window in windows:
        if last < window.end_ns:
            print(f"FAIL idle_power: the VCD ends at {last:.0f} ns, before the {window.name} window ends")
            return 2

    bits = {}
    for code, vectors in declared.items():
        for names in vectors:
            for offset, name in enumerate(names):
                bits.setdefault(name, first_bit[code] + offset)
    for window, output in zip(windows, outputs):
        pins = write_saif(output, arguments.scope, window, bits, netlist)
        print(f"{window.name} window {window.start_ns:.0f} to {window.end_ns:.0f} ns: {len(bits)} nets, "
              f"{pins} cell pins, {sum(window.toggles)} toggles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
