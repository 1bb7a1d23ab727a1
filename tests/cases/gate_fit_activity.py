#!/usr/bin/env python3
# Writes a broken copy of a window's activity file for the gate fit check. "flop_over" lets the first clocked
# flop change more often than it is clocked, "gate_over" lets the first clock gate pass more edges than it
# receives, and "no_enable" drops the enable of the first clock gate. "nested_over" lowers the enable of the first
# busy nested gate below the edges that it opens, and "nested_under" holds high for the whole window the enable of
# the first nested gate that stays shut at many of its parent's open edges.
import re
import sys

ENTRY = re.compile(r"^\((\w+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\) \(IG 0\)\)$")


def blocks(lines):
    """Line numbers of the pin entries of each cell instance, by pin name."""
    found = []
    current = None
    for index, line in enumerate(lines):
        if line.startswith("(INSTANCE "):
            current = {"name": line.split(maxsplit=1)[1].strip(), "pins": {}}
            found.append(current)
            continue
        match = ENTRY.match(line.strip())
        if match and current is not None:
            current["pins"][match.group(1)] = index
    return found


def set_toggles(lines, index, toggles):
    lines[index] = re.sub(r"\(TC \d+\)", f"(TC {toggles})", lines[index])


def set_high(lines, index, high, duration):
    lines[index] = re.sub(r"\(T0 \d+\) \(T1 \d+\)", f"(T0 {duration - high}) (T1 {high})", lines[index])


def high_of(lines, index):
    return int(ENTRY.match(lines[index].strip()).group(3))


def clock_period(lines):
    """Window length and clk_core period in ps."""
    duration = None
    for line in lines:
        match = re.fullmatch(r"\(DURATION (\d+)\)", line.strip())
        if match:
            duration = int(match.group(1))
        match = ENTRY.match(line.strip())
        if match and match.group(1) == "clk_core" and duration:
            return duration, duration / (int(match.group(5)) / 2)
    return None, None


def toggles_of(lines, index):
    return int(ENTRY.match(lines[index].strip()).group(5))


def main():
    mode, source, target = sys.argv[1:4]
    with open(source, encoding="utf-8") as handle:
        lines = handle.readlines()

    instances = blocks(lines)
    gates = [block for block in instances if {"CLK", "GCLK", "GATE"} <= set(block["pins"])]
    flops = [block for block in instances if {"CLK", "Q"} <= set(block["pins"])
             and toggles_of(lines, block["pins"]["CLK"]) > 0]
    if not gates or not flops:
        print(f"no clock gate or clocked flop in {source}")
        return 1
    if mode == "flop_over":
        flop = flops[0]
        edges = toggles_of(lines, flop["pins"]["CLK"]) // 2
        set_toggles(lines, flop["pins"]["Q"], edges + 5)
        print(f"flop {flop['name']}: {edges + 5} changes in {edges} clock edges")
    elif mode == "gate_over":
        gate = gates[0]
        incoming = toggles_of(lines, gate["pins"]["CLK"])
        set_toggles(lines, gate["pins"]["GCLK"], incoming + 2)
        print(f"gate {gate['name']}: passes {incoming + 2} of {incoming} clock toggles")
    elif mode == "no_enable":
        gate = gates[0]
        del lines[gate["pins"]["GATE"]]
        print(f"gate {gate['name']}: enable removed")
    elif mode in ("nested_over", "nested_under"):
        # A regional gate sees every clk_core edge, so a gate that sees fewer sits below another.
        duration, period = clock_period(lines)
        widest = max(toggles_of(lines, gate["pins"]["CLK"]) for gate in gates)
        nested = [gate for gate in gates if toggles_of(lines, gate["pins"]["CLK"]) < widest
                  and "SCE" in gate["pins"] and high_of(lines, gate["pins"]["SCE"]) == 0]
        if mode == "nested_over":
            chosen = [gate for gate in nested if toggles_of(lines, gate["pins"]["GCLK"]) // 2 >= 20]
        else:
            chosen = [gate for gate in nested
                      if toggles_of(lines, gate["pins"]["CLK"]) - toggles_of(lines, gate["pins"]["GCLK"]) >= 20]
        if not period or not chosen:
            print(f"no nested gate for {mode} in {source}")
            return 1
        gate = chosen[0]
        opened = toggles_of(lines, gate["pins"]["GCLK"]) // 2
        if mode == "nested_over":
            high = int((opened - 10) * period)
            set_high(lines, gate["pins"]["GATE"], high, duration)
            print(f"nested gate {gate['name']}: opens {opened} times, enable high for {high / period:.1f} cycles")
        else:
            set_high(lines, gate["pins"]["GATE"], duration, duration)
            set_toggles(lines, gate["pins"]["GATE"], 0)
            parent = toggles_of(lines, gate["pins"]["CLK"]) // 2
            print(f"nested gate {gate['name']}: opens {opened} of {parent} parent edges, enable high throughout")
    else:
        print(f"unknown mode {mode}")
        return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
