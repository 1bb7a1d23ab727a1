#!/usr/bin/env python3
# Runs the testbench on copies of the RTL that each carry one fault, and passes only when every copy fails the
# run that guards against it with the expected message. A fault's line must be in its file exactly once, so a
# case that no longer fits the RTL stops the check instead of passing unbroken RTL.
import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys

# name: file under rtl/, text, faulty text, run, part of the failure message
FAULTS = {
    "revision": ("icr_ring.sv", "localparam logic [3:0]  REVISION          = 4'd",
                 "localparam logic [3:0]  REVISION          = 4'd15 ^ 4'd",
                 "+test=registers", "ID reads"),

    # Gating faults that the runs before the clk_link resets in a pause and in a blanked frame did not catch
    "discard_gate": ("icr_merge.sv", "written_valid || frame_end || discard_valid),",
                     "written_valid || frame_end),", "+test=reset_link", "DISCARDS 0, expected"),
    "link_request_gated": ("icr_fifo.sv", "icr_sync #(.WIDTH(2)) write_level_sync (\n    .clk  (clk_core),",
                           "icr_sync #(.WIDTH(2)) write_level_sync (\n    .clk  (write_clock),",
                           "+test=reset_link", "expected (row 98 col 78 tag 55"),
    "flush_state_gated": ("icr_fifo.sv", "  always_ff @(posedge clk_core or negedge rst_core_n) begin\n"
                          "    if (!rst_core_n) begin\n      write_state   <= WRITE_WAIT;",
                          "  always_ff @(posedge write_clock or negedge rst_core_n) begin\n"
                          "    if (!rst_core_n) begin\n      write_state   <= WRITE_WAIT;",
                          "+test=reset_link", "expected (row 98 col 78 tag 55"),

    # Gating faults that earlier runs already catch
    "skid_load": ("icr_input.sv", "assign port_load       = port_free && (skid_valid || transfer);",
                  "assign port_load       = port_free && transfer;", "+test=close_stall", "expected (row"),
    "counter_frame_end": ("icr_merge.sv", "written_valid || frame_end || discard_valid),",
                          "written_valid || discard_valid),", "+test=registers", "MERGES"),
    "flush_request_gated": ("icr_fifo.sv", "icr_sync #(.WIDTH(1)) read_level_sync (\n    .clk  (clk_link),",
                            "icr_sync #(.WIDTH(1)) read_level_sync (\n    .clk  (read_clock),", "+test=reset_core",
                            "evt_in_ready never rose after the clk_core reset inside a clk_ring reset"),

    # A configuration transfer already up when the core leaves its reset taken as fresh, so that a write taken late
    # in a long clk_core reset reaches the core only as a staged transfer, after the next frame has started
    "config_fresh_unarmed": ("icr_ring.sv",
                             "assign config_fresh   = config_capture && config_data[11] && fetch_request && config_armed;",
                             "assign config_fresh   = config_capture && config_data[11] && fetch_request;",
                             "+test=reset_core_config", "were not in use after the clk_core reset"),

    # A fault that changes no function, for the check's own bad case
    "harmless": ("icr_ring.sv", "// CROSSING SIGNALS", "// CROSSING SIGNALS (unchanged)",
                 "+test=registers", "ID reads"),
}
CHECKED = [name for name in FAULTS if name != "harmless"]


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
    parser = argparse.ArgumentParser(description="the testbench against RTL copies with one fault each")
    parser.add_argument("--source", required=True, help="folder that holds rtl/, tb/, model/ and expect/")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--faults", nargs="*", default=CHECKED)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="the simulator's command without files")
    arguments = parser.parse_args()

    # DESIGN
    try:
        with open(arguments.design, encoding="utf-8") as handle:
            design = json.load(handle)
        rtl = design["files"]
        bench = design["bench"]["files"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL bench_faults: can't run: {arguments.design}: {error}")
        return 2
    source_rtl = os.path.normpath(os.path.join(arguments.source, "rtl"))
    outside = [name for name in rtl if os.path.dirname(os.path.normpath(name)) != source_rtl]
    command = [word for word in arguments.command if word != "--"]
    unknown = [name for name in arguments.faults if name not in FAULTS]
    if outside or not command or unknown or not arguments.faults:
        print(f"FAIL bench_faults: can't run: RTL outside {source_rtl}: {outside}, unknown faults {unknown}, "
              f"command {'given' if command else 'missing'}")
        return 2

    # FAULTS
    missed = []
    for name in arguments.faults:
        file_name, old, new, plusargs, message = FAULTS[name]
        folder = os.path.join(arguments.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(source_rtl, os.path.join(folder, "rtl"))
        path = os.path.join(folder, "rtl", file_name)
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        if text.count(old) != 1:
            print(f"FAIL bench_faults: can't run: {name}: the text to change is not in {file_name} once")
            return 2
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(text.replace(old, new))
        files = [os.path.join(folder, "rtl", os.path.basename(item)) for item in rtl] + bench
        words = command + files + shlex.split(plusargs) + [f"+period_ns={period}"]
        log_text, status = run(words, os.path.join(folder, "run.log"), arguments.timeout)
        lines = log_text.splitlines()
        finished = any(line.startswith(("BENCH PASS", "BENCH FAIL")) for line in lines)
        caught = any(line.startswith("BENCH FAIL") and message in line for line in lines)
        if not finished:
            print(f"FAIL bench_faults: can't run: {name}: the run ended without a verdict (status {status}), "
                  f"see {folder}/run.log")
            return 2
        print(f"  {name}: {file_name}, {plusargs}: {'caught' if caught else 'MISSED'}")
        if not caught:
            missed.append(name)

    verdict = "FAIL" if missed else "PASS"
    print(f"{verdict} bench_faults: {len(arguments.faults) - len(missed)} of {len(arguments.faults)} faults caught"
          + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
