#!/usr/bin/env python3
# Writes a copy of a netlist in which the flops of one register, or one flop, have lost their reset:
# their reset pins are tied inactive. With the link side's state register so broken, the four-state
# reset simulation must find link_out_valid unknown.
import re
import sys

REGISTER = "output_fifo.read_state"


def main():
    source, target = sys.argv[1], sys.argv[2]
    register = sys.argv[3] if len(sys.argv) > 3 else REGISTER
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    flop = re.compile(r"(\n\s*sg13g2_s?dfrbpq?_\d+\s+\\?" + re.escape(register) + r"[\[ ][^\n]*?\((?:[^;]*?))"
                      r"\.RESET_B\(([^()]*)\)", re.S)
    text, count = flop.subn(lambda match: match.group(1) + ".RESET_B(1'b1)", text)
    if count == 0:
        print(f"no flop of {register} found")
        return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"{count} flops of {register} without reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
