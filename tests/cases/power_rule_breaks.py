#!/usr/bin/env python3
# Writes a copy of the RTL folder with one power rule or one rule of the testbench's RTL checks broken. Many breaks
# also upset the testbench's own checks, so --seen then checks that the runs on the copy show the message of the
# rule that the break is aimed at.
import glob
import os
import shutil
import sys


def held_open(file_name, enable):
    return file_name, f".enable     ({enable}),", ".enable     (1'b1),"


def narrowed(file_name, enable, narrow):
    return file_name, f".enable     ({enable}),", f".enable     ({narrow}),"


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

    # Load-condition gates held open
    "bank_control_open": held_open("icr_bank.sv", "load_read || load_write"),
    "bank_data_open": held_open("icr_bank.sv", "load_read"),
    "bank_phase_open": held_open("icr_bank.sv", "enable_next || enable"),
    "retire_pending_open": held_open("icr_retire.sv", "load || emit"),
    "retire_queue_open": held_open("icr_retire.sv", "emit && (queue_write == 2'(entry))"),
    "rowbuf_slot_open": held_open("icr_rowbuf.sv", "shift || (position == COUNT_WIDTH'(slot))"),
    "fifo_discard_open": held_open("icr_fifo.sv", "write_state == WRITE_COUNT"),
    "fifo_spare_open": held_open("icr_fifo.sv", "port_keep != spare_valid"),
    "input_skid_open": held_open("icr_input.sv", "skid_load"),
    "input_row_open": held_open("icr_input.sv", "issue_close || (issue_beat && !frame_open)"),
    "port_open": held_open("icr_input.sv", "port_load"),
    "merges_open": held_open("icr_merge.sv", "frame_end || pick_merge"),
    "rehits_open": held_open("icr_merge.sv", "frame_end || pick_rehit"),
    "overflows_open": held_open("icr_merge.sv", "frame_end || keep_overflow"),
    "discards_open": held_open("icr_merge.sv", "frame_end || discard_valid"),

    # Load-condition gates that miss a load: one term dropped, or shut for good where there is one term
    "bank_control_shut": narrowed("icr_bank.sv", "load_read || load_write", "load_read"),
    "bank_data_shut": narrowed("icr_bank.sv", "load_read", "1'b0"),
    "bank_phase_shut": narrowed("icr_bank.sv", "enable_next || enable", "enable"),
    "retire_pending_shut": narrowed("icr_retire.sv", "load || emit", "load"),
    "retire_queue_shut": narrowed("icr_retire.sv", "emit && (queue_write == 2'(entry))", "1'b0"),
    "rowbuf_slot_shut": narrowed("icr_rowbuf.sv", "shift || (position == COUNT_WIDTH'(slot))",
                                 "position == COUNT_WIDTH'(slot)"),
    "fifo_discard_shut": narrowed("icr_fifo.sv", "write_state == WRITE_COUNT", "1'b0"),
    "fifo_spare_shut": narrowed("icr_fifo.sv", "port_keep != spare_valid", "1'b0"),
    "input_skid_shut": narrowed("icr_input.sv", "skid_load", "1'b0"),
    "input_row_shut": narrowed("icr_input.sv", "issue_close || (issue_beat && !frame_open)", "issue_close"),
    "merges_shut": narrowed("icr_merge.sv", "frame_end || pick_merge", "pick_merge"),
    "rehits_shut": narrowed("icr_merge.sv", "frame_end || pick_rehit", "pick_rehit"),
    "overflows_shut": narrowed("icr_merge.sv", "frame_end || keep_overflow", "keep_overflow"),
    "discards_shut": narrowed("icr_merge.sv", "frame_end || discard_valid", "discard_valid"),

    # S0 without the skid term, in the gate's enable alone and in the head register's load
    "port_gate_no_skid": narrowed("icr_input.sv", "port_load", "port_free && transfer"),
    "port_load_no_skid": ("icr_input.sv", "assign port_load       = port_free && (skid_valid || transfer);",
                          "assign port_load       = port_free && transfer;"),

    # Reader-valid gates that miss one load a reader takes
    "gather_missed": narrowed("icr_merge.sv", "head_event", "head_event && !gather_event"),
    "pick_missed": narrowed("icr_merge.sv", "gather_event", "gather_event && found"),
    "written_missed": narrowed("icr_merge.sv", "pick_merge", "pick_merge && !written_valid"),
    "capture_missed": narrowed("icr_bank.sv", "enable && !load_read && !load_write",
                               "enable && !load_read && !load_write && memory_enable"),
    "write_data_missed": narrowed("icr_fifo.sv", "write_accept", "write_accept && !ram_write"),
}

# The message that each break must raise in at least one run
HELD_OPEN = ": the gate passed an edge at which its registers have nothing to load"
MISSED = ": the gate was shut at an edge at which a flop below it loads or changes"
MESSAGES = {
    "marker_load": "a marker loaded the column, tile pair or gather row of the port register",
    "retire_gate": "the retire gate is open with no row loading",
    "empty_write": "a row that closed with no kept events",
    "bank_gate": "gate open with no close at this edge or the two before",
    "link_gate": "the link gate passed an edge with no flush",
    "release_early": "reset released at the first edge",
    "slot_gap": "slot order: row buffer tile",
    "bank_control_open": ".control" + HELD_OPEN,
    "bank_data_open": ".data" + HELD_OPEN,
    "bank_phase_open": ".phase" + HELD_OPEN,
    "retire_pending_open": ".retire_pending" + HELD_OPEN,
    "retire_queue_open": ".queue" + HELD_OPEN,
    "rowbuf_slot_open": ".slot_check" + HELD_OPEN,
    "fifo_discard_open": ".discard" + HELD_OPEN,
    "fifo_spare_open": ".spare" + HELD_OPEN,
    "input_skid_open": ".skid" + HELD_OPEN,
    "input_row_open": ".open_row" + HELD_OPEN,
    "port_open": ".port" + HELD_OPEN,
    "merges_open": ".merges" + HELD_OPEN,
    "rehits_open": ".rehits" + HELD_OPEN,
    "overflows_open": ".overflows" + HELD_OPEN,
    "discards_open": ".discards" + HELD_OPEN,
    "bank_control_shut": ".control" + MISSED,
    "bank_data_shut": ".data" + MISSED,
    "bank_phase_shut": ".phase" + MISSED,
    "retire_pending_shut": ".retire_pending" + MISSED,
    "retire_queue_shut": ".queue" + MISSED,
    "rowbuf_slot_shut": ".slot_check" + MISSED,
    "fifo_discard_shut": ".discard" + MISSED,
    "fifo_spare_shut": ".spare" + MISSED,
    "input_skid_shut": ".skid" + MISSED,
    "input_row_shut": ".open_row" + MISSED,
    "merges_shut": ".merges" + MISSED,
    "rehits_shut": ".rehits" + MISSED,
    "overflows_shut": ".overflows" + MISSED,
    "discards_shut": ".discards" + MISSED,
    "port_gate_no_skid": ".port" + MISSED,
    "port_load_no_skid": ".port" + MISSED,
    "payload_neighbor": "differs from an ungated S1 where it matches",
    "gather_missed": "S1 holds other data than an ungated S1",
    "pick_missed": "S2 holds other data than an ungated S2",
    "written_missed": "the slot merged the cycle before differs from an ungated copy",
    "capture_missed": "capture differs from an ungated capture",
    "write_data_missed": "the FIFO's write data differs from an ungated copy",
}


def seen(name, folder):
    message = MESSAGES[name]
    logs = sorted(glob.glob(os.path.join(folder, "test_*.log")))
    hits = []
    for log in logs:
        with open(log, encoding="utf-8", errors="replace") as handle:
            if message in handle.read():
                hits.append(os.path.basename(log))
    if not hits:
        print(f"{name}: no run of {len(logs)} shows \"{message}\"")
        return 1
    print(f"{name}: {len(hits)} of {len(logs)} runs show \"{message}\"")
    return 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--seen" and sys.argv[2] in MESSAGES:
        return seen(sys.argv[2], sys.argv[3])
    if len(sys.argv) != 4 or sys.argv[1] not in BREAKS:
        print(f"usage: {sys.argv[0]} {'|'.join(BREAKS)} RTL_FOLDER TARGET_FOLDER")
        print(f"       {sys.argv[0]} --seen NAME LOG_FOLDER")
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
