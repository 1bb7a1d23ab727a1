#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys


def judge(log_text, status):
    lines = log_text.splitlines()
    errors = [line.strip() for line in lines if "error" in line.lower() and "0 failed" not in line]
    if status != 0:
        return errors[0] if errors else f"exit status {status}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return next(line for line in lines if line.startswith("BENCH FAIL")).strip()
    if not any(line.startswith("BENCH PASS") for line in lines):
        return "no BENCH PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description="the testbench's runs with the power rules bound in")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True, help="folder for one log a run")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulator's command without plusargs")
    arguments = parser.parse_args()

    # RUNS
    try:
        with open(arguments.design, encoding="utf-8") as handle:
            design = json.load(handle)
        runs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL power_rules: can't run: {arguments.design}: {error}")
        return 2
    command = [word for word in arguments.command if word != "--"]
    if not runs or not command:
        print("FAIL power_rules: can't run: no runs or no command")
        return 2
    os.makedirs(arguments.logs, exist_ok=True)

    failures = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(arguments.logs, name.replace("=", "_").replace(",", "_") + ".log")
        words = command + shlex.split(plusargs) + [f"+period_ns={period}"]
        try:
            result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=arguments.timeout)
            text, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired as error:
            text, status = (error.stdout or b"").decode(errors="replace") + "\ntime-out\n", -1
        except OSError as error:
            print(f"FAIL power_rules: can't run: {error}")
            return 2
        with open(log, "w", encoding="utf-8") as handle:
            handle.write(text)
        reason = judge(text, status)
        if reason:
            failures.append(name)
            print(f"  {name}: {reason}")

    if failures:
        print(f"FAIL power_rules: {len(failures)} of {len(runs)} runs fail, first {failures[0]}")
        return 1
    print(f"PASS power_rules: all {len(runs)} runs pass with the rules bound in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
