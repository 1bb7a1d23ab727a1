#!/usr/bin/env python3
# Writes a copy of a netlist whose window flops take clk_core straight from the port, as if the
# window's gates had been lost. The gated share must then fall far below its target.
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    flop = re.compile(r"(\n\s*sg13g2_s?dfrbpq?_\d+\s+\\window\.[^\n]*?\((?:[^;]*?))\.CLK\(([^()]*)\)", re.S)
    text, count = flop.subn(lambda match: match.group(1) + ".CLK(clk_core)", text)
    if count == 0:
        print("no window flop found")
        return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"{count} window flops moved to clk_core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
