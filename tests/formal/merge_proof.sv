module merge_proof
  import icr_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            head_valid,
  input  logic [31:0]                                     head_data,
  input  logic [1:0]                                      head_even,
  input  logic [1:0]                                      head_odd,
  input  logic [1:0]                                      gather_row,
  input  logic                                            issue_beat,
  input  logic [2:0][1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0] gather_slots,
  input  logic [2:0]                                      gather_valid,
  input  logic [2:0][5:0]                                 gather_tag,
  input  logic                                            cfg_merge_enable,
  input  logic [9:0]                                      cfg_ceiling,
  input  logic                                            keep_overflow,
  input  logic                                            frame_end,
  input  logic                                            discard_valid,
  input  logic [8:0]                                      discard_count
);

  logic started = 1'b0;

  icr_merge merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_even       (head_even),
    .head_odd        (head_odd),
    .gather_row      (gather_row),
    .issue_beat      (issue_beat),
    .gather_slots    (gather_slots),
    .gather_valid    (gather_valid),
    .gather_tag      (gather_tag),
    .cfg_merge_enable(cfg_merge_enable),
    .cfg_ceiling     (cfg_ceiling),
    .merge_valid     (),
    .merge_entry     (),
    .merge_tile      (),
    .merge_slot      (),
    .merge_charge    (),
    .keep_valid      (),
    .keep_column     (),
    .keep_charge     (),
    .keep_overflow   (keep_overflow),
    .frame_end       (frame_end),
    .discard_valid   (discard_valid),
    .discard_count   (discard_count),
    .merges          (),
    .rehits          (),
    .overflows       (),
    .discards        ()
  );

  // ASSUMPTIONS
  // Reset is asserted before the first edge and is free after it. Every
  // other input, scan_en included, is free at every step.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The sequencer issues only a beat that waits in the port register,
  // because it decodes issue_beat from head_valid
  always_comb begin
    assume (!issue_beat || head_valid);
  end

  // SHADOWS
  // Each shadow loads at every edge of the merge region clock, as the
  // registers did before their own gates.
  logic [2:0][1:0][RING_DEPTH-1:0][2:0] gather_match_shadow;
  logic [2:0][1:0][RING_DEPTH-1:0]      gather_merged_shadow;
  logic [2:0][1:0][RING_DEPTH-1:0]      gather_under_shadow;
  logic [2:0][1:0][RING_DEPTH-1:0][9:0] gather_sum_shadow;
  logic [2:0][ENTRIES-1:0]              gather_entry_shadow;
  logic [1:0][TILES-1:0]                gather_tile_shadow;
  logic [1:0][2:0]                      gather_in_tile_shadow;
  logic [7:0]                           gather_column_shadow;
  logic [9:0]                           gather_charge_shadow;
  logic [ENTRIES-1:0]                   pick_entry_shadow;
  logic [TILES-1:0]                     pick_tile_shadow;
  logic [RING_DEPTH-1:0]                pick_slot_shadow;
  logic [9:0]                           pick_sum_shadow;
  logic [7:0]                           pick_column_shadow;
  logic [9:0]                           pick_charge_shadow;
  logic [ENTRIES-1:0]                   written_entry_shadow;
  logic [TILES-1:0]                     written_tile_shadow;
  logic [RING_DEPTH-1:0]                written_slot_shadow;

  always_ff @(posedge merge.merge_clock) begin
    gather_match_shadow   <= merge.candidate_match;
    gather_merged_shadow  <= merge.candidate_merged;
    gather_under_shadow   <= merge.candidate_under;
    gather_sum_shadow     <= merge.candidate_sum;
    gather_entry_shadow   <= merge.entry_select;
    gather_tile_shadow    <= merge.tile_select;
    gather_in_tile_shadow <= merge.in_tile;
    gather_column_shadow  <= merge.head_column;
    gather_charge_shadow  <= merge.head_charge;
    pick_entry_shadow     <= merge.winner_entry;
    pick_tile_shadow      <= merge.winner_tile;
    pick_slot_shadow      <= merge.winner_slot;
    pick_sum_shadow       <= merge.winner_sum;
    pick_column_shadow    <= merge.gather_column;
    pick_charge_shadow    <= merge.gather_charge;
    written_entry_shadow  <= merge.pick_entry;
    written_tile_shadow   <= merge.pick_tile;
    written_slot_shadow   <= merge.pick_slot;
  end

  // READERS
  // S2 reads the gather registers only while gather_event is set: the pick
  // registers load behind it, and pick_merge and pick_rehit take it as a term.
  always_comb begin
    if (merge.gather_event) begin
      gather_taken: assert ({merge.gather_match, merge.gather_entry, merge.gather_tile, merge.gather_in_tile,
                             merge.gather_column, merge.gather_charge}
                            == {gather_match_shadow, gather_entry_shadow, gather_tile_shadow, gather_in_tile_shadow,
                                gather_column_shadow, gather_charge_shadow});
    end
  end

  // A candidate's payload (merged, under, sum) is read only where one of
  // its match bits is set, through eligible and the winner's sum.
  for (genvar row = 0; row < 3; row++) begin : payload_rows
    for (genvar parity = 0; parity < 2; parity++) begin : payload_tiles
      for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : payload_slots
        always_comb begin
          if (merge.gather_event && (|merge.gather_match[row][parity][slot])) begin
            payload_taken: assert ({merge.gather_merged[row][parity][slot], merge.gather_under[row][parity][slot],
                                    merge.gather_sum[row][parity][slot]}
                                   == {gather_merged_shadow[row][parity][slot], gather_under_shadow[row][parity][slot],
                                       gather_sum_shadow[row][parity][slot]});
          end
        end
      end
    end
  end

  // The window's write-back, the written registers and the taken term of S2
  // read the slot identity and sum only behind merge_valid (pick_merge).
  always_comb begin
    if (merge.pick_merge) begin
      pick_merge_taken: assert ({merge.pick_entry, merge.pick_tile, merge.pick_slot, merge.pick_sum}
                                == {pick_entry_shadow, pick_tile_shadow, pick_slot_shadow, pick_sum_shadow});
    end
  end

  // The row buffer reads the column and charge only behind keep_valid
  always_comb begin
    if (merge.keep_valid) begin
      pick_keep_taken: assert ({merge.pick_column, merge.pick_charge} == {pick_column_shadow, pick_charge_shadow});
    end
  end

  // The taken term of S2 reads the written slot only behind written_valid
  always_comb begin
    if (merge.written_valid) begin
      written_taken: assert ({merge.written_entry, merge.written_tile, merge.written_slot}
                             == {written_entry_shadow, written_tile_shadow, written_slot_shadow});
    end
  end

endmodule
