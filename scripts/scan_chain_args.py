#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gatelevel import CheckError, spare_prefix  # noqa: E402

CLOCKS = {"clk_core": 0, "clk_link": 1, "clk_ring": 2}
EXPECTED = ["clk_core"] * 6 + ["clk_link", "clk_ring"]


def main():
    if len(sys.argv) != 2:
        print("usage: scan_chain_args.py CHAIN_LIST")
        return 2
    try:
        with open(sys.argv[1], encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL scan_shift: can't read the chain list: {error}")
        return 2

    try:
        prefix = spare_prefix()
    except CheckError as error:
        print(f"FAIL scan_shift: can't run: {error}")
        return 2

    # Spare flops are counted apart from the design's in each chain.
    chains = {}
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line.strip())
        if header:
            index = int(header.group(1))
            if int(header.group(4)) != index or int(header.group(5)) != index or index in chains:
                print(f"FAIL scan_shift: chain list line {number}: {line.strip()}")
                return 2
            current = chains[index] = {"clock": header.group(2), "length": int(header.group(3)), "flops": 0,
                                       "spares": 0}
        elif line.startswith(" ") and current is not None:
            current["flops"] += 1
            current["spares"] += line.strip().startswith(prefix)
        else:
            print(f"FAIL scan_shift: unparsed chain list line {number}: {line.strip()[:60]}")
            return 2

    faults = []
    if sorted(chains) != list(range(len(EXPECTED))):
        faults.append(f"chains {sorted(chains)}, expected 0 to {len(EXPECTED) - 1}")
    for index, chain in sorted(chains.items()):
        if chain["flops"] != chain["length"]:
            faults.append(f"chain {index} lists {chain['flops']} flops for a length of {chain['length']}")
        if index < len(EXPECTED) and chain["clock"] != EXPECTED[index]:
            faults.append(f"chain {index} runs on {chain['clock']}, expected {EXPECTED[index]}")
    if faults:
        print("FAIL scan_shift: " + "; ".join(faults))
        return 2

    for index, chain in sorted(chains.items()):
        print(f"+length{index}={chain['length']} +clock{index}={CLOCKS[chain['clock']]} +spares{index}={chain['spares']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
