#!/usr/bin/env python3
# Writes a copy of a netlist in which revision bits have lost their tie: the output of the tie that drives the
# bit's load is left open, so the load net has no driver. BIT=VALUE names the tie of that value, and a bare BIT
# opens both ties of the bit. The four-state reset simulation must then find the answer to a read of ID unknown.
import re
import sys

TIES = {"1": ("sg13g2_tiehi", "high"), "0": ("sg13g2_tielo", "low")}


def open_tie(text, bit, value):
    master, side = TIES[value]
    tie = re.compile(r"(\n\s*" + master + r"\s+\\?[^\s(]*revision\[" + bit + r"\][^\s(]*" + side
                     + r"_tie\s*\(\s*\.L_(?:HI|LO)\()([^()]*)(\))")
    found = tie.findall(text)
    if len(found) != 1:
        print(f"revision bit {bit}: {len(found)} ties {master} found, expected exactly one")
        return text, None
    net = found[0][1].strip()
    if not net:
        print(f"revision bit {bit}: the {side} tie drives no net")
        return text, None
    loads = len(re.findall(r"\.[A-Z0-9_]+\(\s*" + re.escape(net) + r"\s*\)", text)) - 1
    return tie.sub(lambda match: match.group(1) + match.group(3), text), (net, loads)


def main():
    if len(sys.argv) < 4:
        print("usage: open_revision.py SOURCE TARGET BIT[=VALUE] ...")
        return 1
    source, target = sys.argv[1], sys.argv[2]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    opened = 0
    for argument in sys.argv[3:]:
        bit, _, value = argument.partition("=")
        if not bit.isdigit() or value not in ("", "0", "1"):
            print(f"bad revision bit {argument}")
            return 1
        for side in [value] if value else ["1", "0"]:
            text, result = open_tie(text, bit, side)
            if result is None:
                return 1
            net, loads = result
            print(f"revision bit {bit}: tie of {side} left open, {net} keeps {loads} loads and no driver")
            opened += loads
    if opened == 0:
        print("no load of a revision bit was left without its tie")
        return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
