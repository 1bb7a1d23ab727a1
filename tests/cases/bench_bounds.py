#!/usr/bin/env python3
# Runs the testbench with wrong periods fed into its clock-ratio figures (+ratio_core_ns, +ratio_link_ns,
# +ratio_ring_ns) while the clocks keep their own, and passes only when every such run fails on the check that the
# figure guards, with the expected message. The control case derives its figures from the clocks and must pass.
import argparse
import json
import os
import shlex
import subprocess
import sys

# name: plusargs, part of the failure message
CASES = {
    # the figures of 140 MHz on a run at 160 MHz, as the bench stood before they were derived
    "link_pace": ("+test=dense_sparse +period_ns=6.25 +ratio_core_ns=7.1428",
                  "rows 235 to 255 took 6.40 cycles per row, the link gives 5.6"),
    "dense_fill": ("+test=dense_sparse +ratio_core_ns=8.0", "bench: four words a row fill the FIFO only at row"),
    "short_rows_fill": ("+test=short_rows +ratio_core_ns=4.5", "bench: three-beat rows fill the FIFO after"),
    "full_load_fill": ("+test=workload +ratio_core_ns=4.0", "bench: full-load rows fill the FIFO after"),
    "slow_poll": ("+test=workload +ratio_core_ns=5.0", "bench: the slow poll did not see both NEW alone and LOST"),
    "closes_wait": ("+test=registers +ratio_core_ns=1.0", "read after the frame of row 0 alone: FRAME reads"),
    "settle": ("+test=registers +ratio_ring_ns=5.0", "first read after snapshot 0: FRAME reads"),
    "shift_core_reset": ("+test=blanked +ratio_core_ns=20.0", "bench: a reset was released before the end of shift mode"),
    "shift_link_reset": ("+test=blanked +ratio_link_ns=20.0", "bench: a reset was released before the end of shift mode"),
    "config_window": ("+test=reset_core_config +ratio_ring_ns=5.0",
                      "bench: frame T+1 began 10 clk_ring cycles or more after a write at the last edge"),

    # figures derived from the clocks, for the check's own bad case
    "control": ("+test=dense_sparse +period_ns=6.25", "rows 235 to 255 took"),
}
CHECKED = [name for name in CASES if name != "control"]


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        text, status = (error.stdout or b"").decode(errors="replace") + "\ntime-out\n", -1
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + text)
    return text, status


def main():
    parser = argparse.ArgumentParser(description="the testbench with wrong periods in its clock-ratio figures")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", nargs="*", default=CHECKED)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulator's command without files")
    arguments = parser.parse_args()

    # DESIGN
    try:
        with open(arguments.design, encoding="utf-8") as handle:
            design = json.load(handle)
        files = design["files"] + design["bench"]["files"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL bench_bounds: can't run: {arguments.design}: {error}")
        return 2
    command = [word for word in arguments.command if word != "--"]
    unknown = [name for name in arguments.cases if name not in CASES]
    missing = [name for name in files if not os.path.isfile(name)]
    if not command or unknown or missing or not arguments.cases:
        print(f"FAIL bench_bounds: can't run: unknown cases {unknown}, missing files {missing}, "
              f"command {'given' if command else 'missing'}")
        return 2

    # CASES
    missed = []
    for name in arguments.cases:
        plusargs, message = CASES[name]
        words = shlex.split(plusargs)
        if not any(word.startswith("+period_ns=") for word in words):
            words.append(f"+period_ns={period}")
        os.makedirs(arguments.out, exist_ok=True)
        log = os.path.join(arguments.out, f"{name}.log")
        log_text, status = run(command + files + words, log, arguments.timeout)
        lines = log_text.splitlines()
        finished = any(line.startswith(("BENCH PASS", "BENCH FAIL")) for line in lines)
        caught = any(line.startswith("BENCH FAIL") and message in line for line in lines)
        if not finished:
            print(f"FAIL bench_bounds: can't run: {name}: the run ended without a verdict (status {status}), see {log}")
            return 2
        first = next((line for line in lines if line.startswith("BENCH FAIL ")), "no failure")
        print(f"  {name}: {' '.join(words)}: {'caught' if caught else 'MISSED'} ({first})")
        if not caught:
            missed.append(name)

    verdict = "FAIL" if missed else "PASS"
    print(f"{verdict} bench_bounds: {len(arguments.cases) - len(missed)} of {len(arguments.cases)} wrong periods caught"
          + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
