module icr_power_rules;
  timeunit 1ns;
  timeprecision 1ps;

  // ARMING
  // The rules hold once clk_core has been reset, because the start state is arbitrary.
  bit armed = 0;

  always @(negedge icr_tb.dut.core_reset_n) begin
    armed = 1;
  end

  // MARKERS
  marker_keeps_gather: assert property (
    @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
    (icr_tb.dut.event_input.port_load && icr_tb.dut.event_input.port_next[9:0] == 10'd0)
    |=> $stable({icr_tb.dut.event_input.head_data[23:16], icr_tb.dut.event_input.head_even,
                 icr_tb.dut.event_input.head_odd, icr_tb.dut.event_input.gather_row}))
    else $error("a marker loaded the column, tile pair or gather row of the port register");

  // RETIRE GATE
  retire_gate_shut: assert property (
    @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
    (!(icr_tb.dut.retire.load && icr_tb.dut.retire.load_valid) && icr_tb.dut.retire.words_left == '0
     && icr_tb.dut.retire.queue_count == 3'd0)
    |-> !icr_tb.dut.retire.retire_gate.enable)
    else $error("the retire gate is open with no row loading, no word left and the queue empty");

  // BANK WRITES
  // The macro writes at a clk_core edge when its gate enable, memory enable and write are set. The first access after
  // a core reset may repeat one that the reset cut short, with the occupancy map already cleared.
  for (genvar tile = 0; tile < 8; tile++) begin : banks
    bit repeat_allowed = 1;

    always @(posedge icr_tb.clk_core or negedge icr_tb.dut.core_reset_n) begin
      if (!icr_tb.dut.core_reset_n) begin
        repeat_allowed <= 1;
      end else if (icr_tb.dut.banks[tile].bank.enable) begin
        repeat_allowed <= 0;
      end
    end

    write_of_occupied_row: assert property (
      @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
      (icr_tb.dut.banks[tile].bank.enable && icr_tb.dut.banks[tile].bank.memory_enable
       && icr_tb.dut.banks[tile].bank.write && !repeat_allowed)
      |-> icr_tb.dut.sequencer.occupancy[icr_tb.dut.banks[tile].bank.address])
      else $error("bank %0d wrote address %0d, a row that closed with no kept events", tile,
                  icr_tb.dut.banks[tile].bank.address);
  end

  // BANK GATES
  // A bank's gate passes only edges C to C + 2 of a close, C being the edge at which the close takes effect.
  for (genvar tile = 0; tile < 8; tile++) begin : bank_gates
    bank_gate_in_close: assert property (
      @(posedge icr_tb.clk_core) disable iff (!armed || !icr_tb.dut.core_reset_n)
      icr_tb.dut.banks[tile].bank.enable
      |-> (icr_tb.dut.sequencer.close_b_valid || $past(icr_tb.dut.sequencer.close_b_valid)
           || $past(icr_tb.dut.sequencer.close_b_valid, 2)))
      else $error("bank %0d gate open with no close at this edge or the two before", tile);
  end

  // LINK GATE
  // The read side's gate passes an edge only during a flush, or while a word is available, held or on its way.
  bit link_armed = 0;

  always @(negedge icr_tb.dut.link_reset_n) begin
    link_armed = 1;
  end

  link_gate_shut: assert property (
    @(posedge icr_tb.dut.output_fifo.read_clock) disable iff (!link_armed || !icr_tb.dut.link_reset_n)
    icr_tb.scan_en || !icr_tb.dut.output_fifo.read_running || icr_tb.dut.output_fifo.word_available
    || icr_tb.dut.output_fifo.link_out_valid || icr_tb.dut.output_fifo.spare_valid
    || icr_tb.dut.output_fifo.held_valid || icr_tb.dut.output_fifo.ram_read)
    else $error("the link gate passed an edge with no flush and no word available, held or on its way");

  // FINE GATES
  // Each fine gate must pass every edge at which a flop below it would load under the unit's own condition or
  // change, so a shut gate only hides edges that change nothing. It must also stay shut at every edge at which
  // its registers have nothing to load, so a gate held open fails as well. Shift mode opens every gate, so
  // neither rule is judged while scan_en is set.
  bit core_active;
  bit link_active;
  bit core_judged;
  bit link_judged;

  assign core_active = armed && icr_tb.dut.core_reset_n === 1'b1;
  assign link_active = link_armed && icr_tb.dut.link_reset_n === 1'b1;
  assign core_judged = core_active && icr_tb.scan_en === 1'b0;
  assign link_judged = link_active && icr_tb.scan_en === 1'b0;

  for (genvar tile = 0; tile < 8; tile++) begin : bank_fine_gates
    icr_gate_check control (
      .reference  (icr_tb.clk_core),
      .active     (core_judged),
      .gate_clock (icr_tb.dut.banks[tile].bank.control_gate.clk),
      .gated_clock(icr_tb.dut.banks[tile].bank.control_gate.gclk),
      .needed     (icr_tb.dut.banks[tile].bank.load_read || icr_tb.dut.banks[tile].bank.load_write),
      .loads      (icr_tb.dut.banks[tile].bank.load_read || icr_tb.dut.banks[tile].bank.load_write)
    );

    icr_gate_check data (
      .reference  (icr_tb.clk_core),
      .active     (core_judged),
      .gate_clock (icr_tb.dut.banks[tile].bank.data_gate.clk),
      .gated_clock(icr_tb.dut.banks[tile].bank.data_gate.gclk),
      .needed     (icr_tb.dut.banks[tile].bank.load_read),
      .loads      (icr_tb.dut.banks[tile].bank.load_read)
    );
  end

  icr_gate_check retire_pending (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.retire.pending_gate.clk),
    .gated_clock(icr_tb.dut.retire.pending_gate.gclk),
    .needed     (icr_tb.dut.retire.load || icr_tb.dut.retire.emit),
    .loads      (icr_tb.dut.retire.load || icr_tb.dut.retire.emit)
  );

  for (genvar entry = 0; entry < icr_pkg::QUEUE_DEPTH; entry++) begin : queue_fine_gates
    icr_gate_check queue (
      .reference  (icr_tb.clk_core),
      .active     (core_judged),
      .gate_clock (icr_tb.dut.retire.queue_entries[entry].queue_gate.clk),
      .gated_clock(icr_tb.dut.retire.queue_entries[entry].queue_gate.gclk),
      .needed     (icr_tb.dut.retire.emit && icr_tb.dut.retire.queue_write == 2'(entry)),
      .loads      (icr_tb.dut.retire.emit && icr_tb.dut.retire.queue_write == 2'(entry))
    );
  end

  for (genvar tile = 0; tile < 8; tile++) begin : rowbuf_fine_gates
    for (genvar slot = 0; slot < icr_pkg::RING_DEPTH; slot++) begin : slots
      icr_gate_check slot_check (
        .reference  (icr_tb.clk_core),
        .active     (core_judged),
        .gate_clock (icr_tb.dut.rowbuf.tiles[tile].slot_groups[slot].slot_gate.clk),
        .gated_clock(icr_tb.dut.rowbuf.tiles[tile].slot_groups[slot].slot_gate.gclk),
        .needed     ((icr_tb.dut.rowbuf.full[tile] && !icr_tb.dut.rowbuf.clear)
                     || icr_tb.dut.rowbuf.tiles[tile].position == slot),
        .loads      ((icr_tb.dut.rowbuf.full[tile] && !icr_tb.dut.rowbuf.clear)
                     || icr_tb.dut.rowbuf.tiles[tile].position == slot)
      );
    end
  end

  icr_gate_check discard (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.output_fifo.discard_gate.clk),
    .gated_clock(icr_tb.dut.output_fifo.discard_gate.gclk),
    .needed     (icr_tb.dut.output_fifo.write_state == 3'd2),
    .loads      (icr_tb.dut.output_fifo.write_state == 3'd2)
  );

  icr_gate_check spare (
    .reference  (icr_tb.clk_link),
    .active     (link_judged),
    .gate_clock (icr_tb.dut.output_fifo.spare_gate.clk),
    .gated_clock(icr_tb.dut.output_fifo.spare_gate.gclk),
    .needed     (icr_tb.dut.output_fifo.port_keep != icr_tb.dut.output_fifo.spare_valid),
    .loads      (icr_tb.dut.output_fifo.port_keep != icr_tb.dut.output_fifo.spare_valid)
  );

  icr_gate_check skid (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.event_input.skid_gate.clk),
    .gated_clock(icr_tb.dut.event_input.skid_gate.gclk),
    .needed     (icr_tb.dut.event_input.skid_load),
    .loads      (icr_tb.dut.event_input.skid_load)
  );

  icr_gate_check open_row (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.event_input.row_gate.clk),
    .gated_clock(icr_tb.dut.event_input.row_gate.gclk),
    .needed     (icr_tb.dut.event_input.issue_close
                 || (icr_tb.dut.event_input.issue_beat && !icr_tb.dut.event_input.frame_open)),
    .loads      (icr_tb.dut.event_input.issue_close
                 || (icr_tb.dut.event_input.issue_beat && !icr_tb.dut.event_input.frame_open))
  );

  // Counters change only when they count or clear
  icr_gate_check merges (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.merge.merges_gate.clk),
    .gated_clock(icr_tb.dut.merge.merges_gate.gclk),
    .needed     ((icr_tb.dut.frame_end ? 16'd0 : icr_tb.dut.merges) + {15'd0, icr_tb.dut.merge.pick_merge}
                 != icr_tb.dut.merges),
    .loads      (icr_tb.dut.frame_end || icr_tb.dut.merge.pick_merge)
  );

  icr_gate_check rehits (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.merge.rehits_gate.clk),
    .gated_clock(icr_tb.dut.merge.rehits_gate.gclk),
    .needed     ((icr_tb.dut.frame_end ? 16'd0 : icr_tb.dut.rehits) + {15'd0, icr_tb.dut.merge.pick_rehit}
                 != icr_tb.dut.rehits),
    .loads      (icr_tb.dut.frame_end || icr_tb.dut.merge.pick_rehit)
  );

  icr_gate_check overflows (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.merge.overflows_gate.clk),
    .gated_clock(icr_tb.dut.merge.overflows_gate.gclk),
    .needed     ((icr_tb.dut.frame_end ? 16'd0 : icr_tb.dut.overflows) + {15'd0, icr_tb.dut.keep_overflow}
                 != icr_tb.dut.overflows),
    .loads      (icr_tb.dut.frame_end || icr_tb.dut.keep_overflow)
  );

  icr_gate_check discards (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.merge.discards_gate.clk),
    .gated_clock(icr_tb.dut.merge.discards_gate.gclk),
    .needed     ((icr_tb.dut.frame_end ? 16'd0 : icr_tb.dut.discards)
                 + (icr_tb.dut.discard_valid ? {7'd0, icr_tb.dut.discard_count} : 16'd0) != icr_tb.dut.discards),
    .loads      (icr_tb.dut.frame_end || icr_tb.dut.discard_valid)
  );

  // GATES ON A READER'S VALID
  // These registers skip loads that no reader takes. Each shadow loads at every edge that reaches the gate, as
  // the registers did before, and must equal them at every edge at which a reader takes them.
  localparam int DEPTH = icr_pkg::RING_DEPTH;

  logic [3*2*DEPTH*3+12+16+6+8+10-1:0]  gather_shadow;
  logic [4+8+DEPTH+10+8+10-1:0]         pick_shadow;
  logic [4+8+DEPTH-1:0]                 written_shadow;
  logic [63:0]                          write_data_shadow;

  always @(posedge icr_tb.clk_core) begin
    if (icr_tb.dut.merge.merge_gate.enable) begin
      gather_shadow  <= {icr_tb.dut.merge.candidate_match,
                         icr_tb.dut.merge.entry_select, icr_tb.dut.merge.tile_select, icr_tb.dut.merge.in_tile,
                         icr_tb.dut.merge.head_column, icr_tb.dut.merge.head_charge};
      pick_shadow    <= {icr_tb.dut.merge.winner_entry, icr_tb.dut.merge.winner_tile, icr_tb.dut.merge.winner_slot,
                         icr_tb.dut.merge.winner_sum, icr_tb.dut.merge.gather_column, icr_tb.dut.merge.gather_charge};
      written_shadow <= {icr_tb.dut.merge.pick_entry, icr_tb.dut.merge.pick_tile, icr_tb.dut.merge.pick_slot};
    end
    if (icr_tb.dut.output_fifo.write_gate.enable) begin
      write_data_shadow <= icr_tb.dut.output_fifo.wr_data;
    end
  end

  gather_taken: assert property (
    @(posedge icr_tb.clk_core) disable iff (!core_active)
    icr_tb.dut.merge.gather_event
    |-> {icr_tb.dut.merge.gather_match, icr_tb.dut.merge.gather_entry, icr_tb.dut.merge.gather_tile,
         icr_tb.dut.merge.gather_in_tile, icr_tb.dut.merge.gather_column, icr_tb.dut.merge.gather_charge}
        === gather_shadow)
    else $error("S1 holds other data than an ungated S1 while its event is picked");

  // A candidate's payload is taken only where its match is set
  for (genvar row = 0; row < 3; row++) begin : payload_rows
    for (genvar parity = 0; parity < 2; parity++) begin : payload_tiles
      for (genvar slot = 0; slot < DEPTH; slot++) begin : payload_slots
        logic [11:0] payload_shadow;

        always @(posedge icr_tb.clk_core) begin
          if (icr_tb.dut.merge.merge_gate.enable) begin
            payload_shadow <= {icr_tb.dut.merge.candidate_merged[row][parity][slot],
                               icr_tb.dut.merge.candidate_under[row][parity][slot],
                               icr_tb.dut.merge.candidate_sum[row][parity][slot]};
          end
        end

        payload_taken: assert property (
          @(posedge icr_tb.clk_core) disable iff (!core_active)
          (icr_tb.dut.merge.gather_event && |icr_tb.dut.merge.gather_match[row][parity][slot])
          |-> {icr_tb.dut.merge.gather_merged[row][parity][slot], icr_tb.dut.merge.gather_under[row][parity][slot],
               icr_tb.dut.merge.gather_sum[row][parity][slot]} === payload_shadow)
          else $error("the payload of row %0d, tile parity %0d, slot %0d differs from an ungated S1 where it matches",
                      row, parity, slot);
      end
    end
  end

  pick_taken: assert property (
    @(posedge icr_tb.clk_core) disable iff (!core_active)
    icr_tb.dut.merge.pick_event
    |-> {icr_tb.dut.merge.pick_entry, icr_tb.dut.merge.pick_tile, icr_tb.dut.merge.pick_slot,
         icr_tb.dut.merge.pick_sum, icr_tb.dut.merge.pick_column, icr_tb.dut.merge.pick_charge} === pick_shadow)
    else $error("S2 holds other data than an ungated S2 while its event is written back or kept");

  written_taken: assert property (
    @(posedge icr_tb.clk_core) disable iff (!core_active)
    icr_tb.dut.merge.written_valid
    |-> {icr_tb.dut.merge.written_entry, icr_tb.dut.merge.written_tile, icr_tb.dut.merge.written_slot}
        === written_shadow)
    else $error("the slot merged the cycle before differs from an ungated copy while it masks the pick");

  write_data_taken: assert property (
    @(posedge icr_tb.clk_core) disable iff (!core_active)
    icr_tb.dut.output_fifo.ram_write |-> icr_tb.dut.output_fifo.ram_write_data === write_data_shadow)
    else $error("the FIFO's write data differs from an ungated copy at a write of port A");

  for (genvar tile = 0; tile < 8; tile++) begin : captures
    logic [16*DEPTH-1:0] capture_shadow;

    always @(posedge icr_tb.clk_core) begin
      if (icr_tb.dut.banks[tile].bank.enable) begin
        capture_shadow <= icr_tb.dut.banks[tile].bank.read_data;
      end
    end

    capture_taken: assert property (
      @(posedge icr_tb.clk_core) disable iff (!core_active)
      |icr_tb.dut.window.load_strobe |-> icr_tb.dut.banks[tile].bank.capture_data === capture_shadow)
      else $error("bank %0d's capture differs from an ungated capture at a window load", tile);
  end

  // PORT REGISTER
  // The data flops of S0 sit behind a gate that opens on a port load, a beat from the port or from the skid. The
  // load is rebuilt here from the handshake, so a port_load that drops the skid term fails as well.
  logic port_load;

  assign port_load = (!icr_tb.dut.event_input.head_valid || icr_tb.dut.event_input.issue_beat)
                     && (icr_tb.dut.event_input.skid_valid
                         || (icr_tb.dut.event_input.evt_in_valid && icr_tb.dut.event_input.evt_in_ready));

  icr_gate_check port (
    .reference  (icr_tb.clk_core),
    .active     (core_judged),
    .gate_clock (icr_tb.dut.event_input.port_gate.clk),
    .gated_clock(icr_tb.dut.event_input.port_gate.gclk),
    .needed     (port_load),
    .loads      (port_load)
  );

  // BANK PHASE FLOPS
  for (genvar tile = 0; tile < 8; tile++) begin : phase_gates
    icr_gate_check phase (
      .reference  (icr_tb.clk_core),
      .active     (core_judged),
      .gate_clock (icr_tb.dut.banks[tile].bank.phase_gate.clk),
      .gated_clock(icr_tb.dut.banks[tile].bank.phase_gate.gclk),
      .needed     (icr_tb.dut.banks[tile].bank.enable_next != icr_tb.dut.banks[tile].bank.enable
                   || icr_tb.dut.banks[tile].bank.load_read_next != icr_tb.dut.banks[tile].bank.load_read
                   || icr_tb.dut.banks[tile].bank.load_write_next != icr_tb.dut.banks[tile].bank.load_write),
      .loads      (icr_tb.dut.banks[tile].bank.enable_next || icr_tb.dut.banks[tile].bank.load_read_next
                   || icr_tb.dut.banks[tile].bank.load_write_next || icr_tb.dut.banks[tile].bank.enable
                   || icr_tb.dut.banks[tile].bank.load_read || icr_tb.dut.banks[tile].bank.load_write)
    );
  end

endmodule

bind icr_tb icr_power_rules power_rules ();

// A gate's input edges are seen at the reference clock's rising edge and judged at its falling edge, when
// the zero-delay gated clocks have settled.
module icr_gate_check (
  input logic reference,    // ungated clock of the domain
  input logic active,
  input logic gate_clock,
  input logic gated_clock,
  input logic needed,       // before the edge: a flop below loads or changes at it
  input logic loads         // before the edge: the registers below have something to load
);
  bit reached = 0;
  bit passed = 0;
  bit wanted = 0;
  bit allowed = 0;

  always @(posedge gate_clock) begin
    reached = 1;
  end

  always @(posedge gated_clock) begin
    passed = 1;
  end

  always @(posedge reference) begin
    wanted  = needed;
    allowed = loads;
  end

  always @(negedge reference) begin
    if (active && reached && !passed && wanted) begin
      $error("%m: the gate was shut at an edge at which a flop below it loads or changes");
    end
    if (active && passed && !allowed) begin
      $error("%m: the gate passed an edge at which its registers have nothing to load");
    end
    reached = 0;
    passed  = 0;
    wanted  = 0;
    allowed = 0;
  end
endmodule
