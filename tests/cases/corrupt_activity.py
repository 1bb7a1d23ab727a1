#!/usr/bin/env python3
# Writes a broken copy of a window's activity file. "doubled" doubles every toggle count, as a file
# written from another run would differ from the one that the idle check weighed; "garbled" breaks one
# entry halfway through the file, as a cut or damaged dump would.
import re
import sys


def main():
    mode, source, target = sys.argv[1:4]
    with open(source, encoding="utf-8") as handle:
        lines = handle.readlines()

    entries = [index for index, line in enumerate(lines) if "(TC " in line]
    if not entries:
        print(f"no toggle counts in {source}")
        return 1
    if mode == "doubled":
        lines = [re.sub(r"\(TC (\d+)\)", lambda match: f"(TC {2 * int(match.group(1))})", line) for line in lines]
    elif mode == "garbled":
        middle = entries[len(entries) // 2]
        lines[middle] = lines[middle].replace("(TC ", "(TC", 1)
    else:
        print(f"unknown mode {mode}")
        return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.writelines(lines)
    print(f"{mode} copy of {source} in {target}, {len(entries)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
