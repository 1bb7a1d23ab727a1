#!/usr/bin/env python3
# Writes a copy of the RTL folder with one power rule or one rule of the testbench's RTL checks broken. Only the
# early release, the slot gap and the payload enable also change a port, so the others can be rejected only by
# these rules.
import os
import shutil
import sys

BREAKS = {
    "marker_load": ("icr_input.sv", "assign port_event = (port_next[9:0] != 10'd0);",
                    "assign port_event = ({port_next[9:5], 1'b1, port_next[3:0]} != 10'd0);"),
    "retire_gate": ("icr_retire.sv", ".enable     (retire_load || (words_left != '0) || (queue_count != 3'd0)),",
                    ".enable     (retire_load || 1'b1 || (queue_count != 3'd0)),"),
    "empty_write": ("icr_sequencer.sv", "write_phase_enable <= write_b;", "write_phase_enable <= 1'b1;"),
    "bank_gate": ("icr_sequencer.sv", "write_phase <= close_b_valid && (close_b_read || write_b);",
                  "write_phase <= 1'b1;"),
    "link_gate": ("icr_fifo.sv", "    .enable     (read_clock_enable),\n    .test_enable(scan_en),",
                  "    .enable     (read_clock_enable),\n    .test_enable(1'b1),"),
    "release_early": ("icr_reset_sync.sv", "      first_stage <= 1'b0;\n      released    <= 1'b0;",
                      "      released    <= 1'b0;"),
    "payload_neighbor": ("icr_merge.sv", ".enable     (head_event && row_qualified[row] && occupied && (|in_tile[parity])),",
                         ".enable     (head_event && candidate_match[row][parity][slot][1]),"),
    "slot_gap": ("icr_rowbuf.sv", "(COUNT_WIDTH'(slot) < count[tile]) ? {1'b0, slots[slot]}",
                 "(COUNT_WIDTH'(slot) < count[tile] && !(slot == 0 && full[tile])) ? {1'b0, slots[slot]}"),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in BREAKS:
        print(f"usage: {sys.argv[0]} {'|'.join(BREAKS)} RTL_FOLDER TARGET_FOLDER")
        return 2
    name, source, target = sys.argv[1:]
    file_name, old, new = BREAKS[name]

    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = os.path.join(target, file_name)
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"{file_name}: the line to break is not there once")
        return 1
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text.replace(old, new))
    print(f"{name}: {file_name} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
