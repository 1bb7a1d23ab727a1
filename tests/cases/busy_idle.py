#!/usr/bin/env python3
# Writes a copy of a workload log whose idle window covers the full-load stretch, as a bench that
# marked the wrong frames would. The idle power must then come out near full load and fail.
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source, encoding="utf-8", errors="replace") as handle:
        text = handle.read()

    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M))
    if "full_start_ns" not in figures or "full_end_ns" not in figures:
        print("no full-load window in the log")
        return 1
    for name, source_name in (("idle_start_ns", "full_start_ns"), ("idle_end_ns", "full_end_ns")):
        text, count = re.subn(rf"^FIGURE {name} \d+$", f"FIGURE {name} {figures[source_name]}", text, flags=re.M)
        if count != 1:
            print(f"no FIGURE {name} in the log")
            return 1

    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"idle window moved to {figures['full_start_ns']} to {figures['full_end_ns']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
