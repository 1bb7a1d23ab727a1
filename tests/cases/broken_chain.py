#!/usr/bin/env python3
# Writes a copy of a stitched netlist in which one flop of a chain takes its scan input from the
# flop two places ahead of it, so that the chain skips one flop. The scan shift must then fail.
import re
import sys

CHAIN = 3


def main():
    chain_list, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    flops = []
    current = None
    with open(chain_list, encoding="utf-8") as handle:
        for line in handle:
            header = re.match(r"chain (\d+) ", line)
            if header:
                current = int(header.group(1))
            elif line.strip() and current == CHAIN:
                flops.append(line.strip().replace("\\", ""))
    if len(flops) < 3:
        print(f"chain {CHAIN} not found")
        return 1
    victim = flops[len(flops) // 2]
    ahead = flops[len(flops) // 2 - 1]

    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    def block(name):
        match = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not match:
            raise SystemExit(f"instance {name} not found")
        return match

    ahead_input = re.search(r"\.SCD\(([^()]*)\)", block(ahead).group(1)).group(1)
    victim_block = block(victim)
    rewired = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({ahead_input})", victim_block.group(0), count=1)
    text = text[:victim_block.start()] + rewired + text[victim_block.end():]

    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"chain {CHAIN}: {victim} now takes {ahead_input.strip()}, the scan input of {ahead}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
