// Gather, pick and write-back of the merge pipeline, with the frame counters.
module icr_merge
  import icr_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,
  input  logic                                            head_valid,
  input  logic [31:0]                                     head_data,
  input  logic [1:0]                                      head_even,
  input  logic [1:0]                                      head_odd,
  input  logic [1:0]                                      gather_row,   // row of the newest event, low bits
  input  logic                                            issue_beat,

  // Window gather for the head beat
  input  logic [2:0][1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0] gather_slots,
  input  logic [2:0]                                      gather_valid,
  input  logic [2:0][5:0]                                 gather_tag,

  // Configuration in use
  input  logic                                            cfg_merge_enable,
  input  logic [9:0]                                      cfg_ceiling,

  // Write-back, slot identity one-hot
  output logic                                            merge_valid,
  output logic [ENTRIES-1:0]                              merge_entry,
  output logic [TILES-1:0]                                merge_tile,
  output logic [RING_DEPTH-1:0]                           merge_slot,
  output logic [9:0]                                      merge_charge,
  output logic                                            keep_valid,
  output logic [7:0]                                      keep_column,
  output logic [9:0]                                      keep_charge,
  input  logic                                            keep_overflow,

  // Counters
  input  logic                                            frame_end,
  input  logic                                            discard_valid,
  input  logic [8:0]                                      discard_count,
  output logic [15:0]                                     merges,
  output logic [15:0]                                     rehits,
  output logic [15:0]                                     overflows,
  output logic [15:0]                                     discards
);

  // Neighborhood positions (row, column offset), nearest first, then row,
  // then column
  localparam int POSITIONS = 9;
  localparam int POSITION_ROW    [POSITIONS] = '{1, 0, 1, 1, 2, 0, 0, 2, 2};
  localparam int POSITION_COLUMN [POSITIONS] = '{1, 1, 0, 2, 1, 0, 2, 0, 2};

  logic        head_event;
  logic        merge_clock;
  logic        gather_clock;
  logic        pick_clock;
  logic        written_clock;
  logic        merges_clock;
  logic        rehits_clock;
  logic        overflows_clock;
  logic        discards_clock;

  // S1
  logic [7:0]  head_row;
  logic [7:0]  head_column;
  logic [5:0]  head_tag;
  logic [9:0]  head_charge;
  logic [5:0]  previous_tag;
  logic [10:0] limit;                     // ceiling less the head charge
  logic [7:0]  target [3];                // columns c-1, c, c+1
  logic [2:0]  target_exists;
  logic [1:0][2:0] in_tile;               // parity, column offset
  logic [2:0]  row_exists;
  logic [2:0]  row_qualified;
  logic [2:0][ENTRIES-1:0] entry_select;  // window entry of rows r-1..r+1
  logic [1:0][TILES-1:0]   tile_select;   // even and odd tile

  logic [2:0][1:0][RING_DEPTH-1:0][2:0]  candidate_match;
  logic [2:0][1:0][RING_DEPTH-1:0]       candidate_merged;
  logic [2:0][1:0][RING_DEPTH-1:0]       candidate_under;
  logic [2:0][1:0][RING_DEPTH-1:0][9:0]  candidate_sum;

  // S2
  logic                                  gather_event;
  logic [2:0][1:0][RING_DEPTH-1:0][2:0]  gather_match;
  logic [2:0][1:0][RING_DEPTH-1:0]       gather_merged;
  logic [2:0][1:0][RING_DEPTH-1:0]       gather_under;
  logic [2:0][1:0][RING_DEPTH-1:0][9:0]  gather_sum;
  logic [2:0][ENTRIES-1:0]               gather_entry;
  logic [1:0][TILES-1:0]                 gather_tile;
  logic [1:0][2:0]                       gather_in_tile;
  logic [7:0]                            gather_column;
  logic [9:0]                            gather_charge;

  logic [2:0]                            picked_entry_hit;
  logic [2:0]                            written_entry_hit;
  logic [1:0]                            picked_tile_hit;
  logic [1:0]                            written_tile_hit;
  logic [2:0][1:0][RING_DEPTH-1:0][2:0]  eligible;
  logic [POSITIONS-1:0]                  position_any;
  logic [POSITIONS-1:0]                  position_win;
  logic [2:0][2:0]                       position_selected;
  logic [2:0]                            row_selected;
  logic [2:0]                            column_selected;
  logic [2:0][1:0][RING_DEPTH-1:0]       winner;
  logic                                  found;
  logic                                  any_candidate;
  logic [ENTRIES-1:0]                    winner_entry;
  logic [TILES-1:0]                      winner_tile;
  logic [RING_DEPTH-1:0]                 winner_slot;
  logic [9:0]                            winner_sum;

  // S3
  logic                                  pick_event;
  logic                                  pick_merge;
  logic                                  pick_rehit;
  logic [ENTRIES-1:0]                    pick_entry;
  logic [TILES-1:0]                      pick_tile;
  logic [RING_DEPTH-1:0]                 pick_slot;
  logic [9:0]                            pick_sum;
  logic [7:0]                            pick_column;
  logic [9:0]                            pick_charge;

  // Slot merged the cycle before
  logic                                  written_valid;
  logic [ENTRIES-1:0]                    written_entry;
  logic [TILES-1:0]                      written_tile;
  logic [RING_DEPTH-1:0]                 written_slot;

  // REGION GATE
  // Row markers carry no charge and need nothing from S1 to S3. Only an
  // event in the port register opens the region.
  assign head_event = head_valid && (head_data[9:0] != 10'd0);

  icr_clock_gate merge_gate (
    .clk        (clk),
    .enable     (head_event || gather_event || pick_event || written_valid || frame_end || discard_valid),
    .test_enable(scan_en),
    .gclk       (merge_clock)
  );

  // =========================================================================
  // S1 GATHER
  // =========================================================================

  assign head_row     = head_data[31:24];
  assign head_column  = head_data[23:16];
  assign head_tag     = head_data[15:10];
  assign head_charge  = head_data[9:0];
  assign previous_tag = head_tag - 6'd1;

  // A stored charge s merges when s + q < ceiling, tested as s < ceiling - q
  // with one subtraction per beat.
  assign limit = {1'b0, cfg_ceiling} - {1'b0, head_charge};

  // Column window and its tiles
  assign target[0]     = head_column - 8'd1;
  assign target[1]     = head_column;
  assign target[2]     = head_column + 8'd1;
  assign target_exists = {head_column != 8'd255, 1'b1, head_column != 8'd0};

  for (genvar parity = 0; parity < 2; parity++) begin : parity_targets
    for (genvar offset = 0; offset < 3; offset++) begin : offsets
      assign in_tile[parity][offset] = target_exists[offset] && (target[offset][5] == 1'(parity));
    end
  end

  // Stored rows r-1..r+1 of the frame before
  assign row_exists = {head_row != 8'd255, 1'b1, head_row != 8'd0};

  for (genvar row = 0; row < 3; row++) begin : row_checks
    assign row_qualified[row] = row_exists[row] && gather_valid[row] && (gather_tag[row] == previous_tag);
  end

  // Slot identities, one-hot, so that the pick compares them in two levels
  for (genvar row = 0; row < 3; row++) begin : entry_selects
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
      assign entry_select[row][entry] = (gather_row + 2'(row) - 2'd1 == 2'(entry));
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : tile_selects
    assign tile_select[0][tile] = ({head_even, 1'b0} == 3'(tile));
    assign tile_select[1][tile] = ({head_odd, 1'b1} == 3'(tile));
  end

  // Candidates
  for (genvar row = 0; row < 3; row++) begin : candidate_rows
    for (genvar parity = 0; parity < 2; parity++) begin : candidate_tiles
      for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : candidate_slots
        logic [SLOT_WIDTH-1:0] stored;
        logic                  occupied;
        logic                  payload_clock;
        logic                  payload_merged;
        logic                  payload_under;
        logic [9:0]            payload_sum;

        assign stored   = gather_slots[row][parity][slot];
        assign occupied = (stored[9:0] != 10'd0);

        for (genvar offset = 0; offset < 3; offset++) begin : offsets
          assign candidate_match[row][parity][slot][offset] = row_qualified[row] && occupied
                                                            && in_tile[parity][offset]
                                                            && (stored[14:10] == target[offset][4:0]);
        end

        assign candidate_merged[row][parity][slot] = stored[15];
        assign candidate_under[row][parity][slot]  = cfg_merge_enable && !limit[10] && (stored[9:0] < limit[9:0]);
        assign candidate_sum[row][parity][slot]    = stored[9:0] + head_charge;

        // The pick reads a candidate's payload only where its match is set,
        // so it loads only for an occupied slot of a qualified row whose tile
        // holds a target. The enable takes the occupied term through the
        // window's gather selection, since no registered slot valid reaches
        // the merge.
        icr_clock_gate payload_gate (
          .clk        (merge_clock),
          .enable     (head_event && row_qualified[row] && occupied && (|in_tile[parity])),
          .test_enable(scan_en),
          .gclk       (payload_clock)
        );

        always_ff @(posedge payload_clock) begin
          payload_merged <= candidate_merged[row][parity][slot];
          payload_under  <= candidate_under[row][parity][slot];
          payload_sum    <= candidate_sum[row][parity][slot];
        end

        assign gather_merged[row][parity][slot] = payload_merged;
        assign gather_under[row][parity][slot]  = payload_under;
        assign gather_sum[row][parity][slot]    = payload_sum;
      end
    end
  end

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      gather_event <= 1'b0;
    end else begin
      gather_event <= issue_beat && (head_charge != 10'd0);
    end
  end

  // S1 data is read only behind gather_event, which a beat with an event
  // sets, so it loads only while such a beat waits in the port register.
  icr_clock_gate gather_gate (
    .clk        (merge_clock),
    .enable     (head_event),
    .test_enable(scan_en),
    .gclk       (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_match   <= candidate_match;
    gather_entry   <= entry_select;
    gather_tile    <= tile_select;
    gather_in_tile <= in_tile;
    gather_column  <= head_column;
    gather_charge  <= head_charge;
  end

  // =========================================================================
  // S2 PICK
  // =========================================================================

  // The loop carries only merged flags: a slot picked by the event in S3 or
  // written the cycle before is not yet in the gathered flags.
  for (genvar row = 0; row < 3; row++) begin : entry_hits
    assign picked_entry_hit[row]  = |(pick_entry & gather_entry[row]);
    assign written_entry_hit[row] = |(written_entry & gather_entry[row]);
  end

  for (genvar parity = 0; parity < 2; parity++) begin : tile_hits
    assign picked_tile_hit[parity]  = |(pick_tile & gather_tile[parity]);
    assign written_tile_hit[parity] = |(written_tile & gather_tile[parity]);
  end

  for (genvar row = 0; row < 3; row++) begin : pick_rows
    for (genvar parity = 0; parity < 2; parity++) begin : pick_tiles
      for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : pick_slots
        logic taken;
        logic available;

        assign taken     = (pick_merge && picked_entry_hit[row] && picked_tile_hit[parity] && pick_slot[slot])
                        || (written_valid && written_entry_hit[row] && written_tile_hit[parity] && written_slot[slot]);
        assign available = gather_under[row][parity][slot] && !gather_merged[row][parity][slot] && !taken;

        for (genvar offset = 0; offset < 3; offset++) begin : offsets
          assign eligible[row][parity][slot][offset] = gather_match[row][parity][slot][offset] && available;
        end
      end
    end
  end

  // Nearest position first
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      position_any[position] = 1'b0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot = 0; slot < RING_DEPTH; slot++) begin
          position_any[position] = position_any[position]
                                 || eligible[POSITION_ROW[position]][parity][slot][POSITION_COLUMN[position]];
        end
      end
    end
  end

  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      logic nearer;
      nearer = 1'b0;
      for (int earlier = 0; earlier < position; earlier++) begin
        nearer = nearer || position_any[earlier];
      end
      position_win[position] = position_any[position] && !nearer;
    end
  end

  always_comb begin
    position_selected = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      position_selected[POSITION_ROW[position]][POSITION_COLUMN[position]] = position_win[position];
    end
  end

  // Oldest slot within the position; one tile holds each column
  always_comb begin
    winner = '0;
    for (int row = 0; row < 3; row++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot = 0; slot < RING_DEPTH; slot++) begin
          for (int offset = 0; offset < 3; offset++) begin
            logic older;
            older = 1'b0;
            for (int index = 0; index < parity * RING_DEPTH + slot; index++) begin
              older = older || eligible[row][index / RING_DEPTH][index % RING_DEPTH][offset];
            end
            if (position_selected[row][offset] && eligible[row][parity][slot][offset] && !older) begin
              winner[row][parity][slot] = 1'b1;
            end
          end
        end
      end
    end
  end

  assign found         = |position_any;
  assign any_candidate = |gather_match;

  // The winning position alone gives the entry and the tile, so those bits
  // of the loop skip the choice of the slot.
  for (genvar index = 0; index < 3; index++) begin : selections
    assign row_selected[index]    = |position_selected[index];
    assign column_selected[index] = position_selected[0][index] || position_selected[1][index]
                                 || position_selected[2][index];
  end

  always_comb begin
    winner_entry = '0;
    winner_tile  = '0;
    winner_slot  = '0;
    winner_sum   = '0;
    for (int row = 0; row < 3; row++) begin
      if (row_selected[row]) begin
        winner_entry = winner_entry | gather_entry[row];
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      if (|(column_selected & gather_in_tile[parity])) begin
        winner_tile = winner_tile | gather_tile[parity];
      end
    end
    for (int row = 0; row < 3; row++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int slot = 0; slot < RING_DEPTH; slot++) begin
          if (winner[row][parity][slot]) begin
            winner_slot[slot] = 1'b1;
            winner_sum        = winner_sum | gather_sum[row][parity][slot];
          end
        end
      end
    end
  end

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      pick_event <= 1'b0;
      pick_merge <= 1'b0;
      pick_rehit <= 1'b0;
    end else begin
      pick_event <= gather_event;
      pick_merge <= gather_event && found;
      pick_rehit <= gather_event && !found && any_candidate;
    end
  end

  // S2 data is read only behind pick_event, pick_merge or keep_valid
  icr_clock_gate pick_gate (
    .clk        (merge_clock),
    .enable     (gather_event),
    .test_enable(scan_en),
    .gclk       (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_entry  <= winner_entry;
    pick_tile   <= winner_tile;
    pick_slot   <= winner_slot;
    pick_sum    <= winner_sum;
    pick_column <= gather_column;
    pick_charge <= gather_charge;
  end

  // =========================================================================
  // S3 WRITE-BACK
  // =========================================================================

  assign merge_valid  = pick_merge;
  assign merge_entry  = pick_entry;
  assign merge_tile   = pick_tile;
  assign merge_slot   = pick_slot;
  assign merge_charge = pick_sum;
  assign keep_valid   = pick_event && !pick_merge;
  assign keep_column  = pick_column;
  assign keep_charge  = pick_charge;

  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= pick_merge;
    end
  end

  // Read only behind written_valid
  icr_clock_gate written_gate (
    .clk        (merge_clock),
    .enable     (pick_merge),
    .test_enable(scan_en),
    .gclk       (written_clock)
  );

  always_ff @(posedge written_clock) begin
    written_entry <= pick_entry;
    written_tile  <= pick_tile;
    written_slot  <= pick_slot;
  end

  // FRAME COUNTERS
  // A count made at the frame's last close edge belongs to the new frame.
  // Each counter is clocked only when it counts or clears.
  icr_clock_gate merges_gate (
    .clk        (merge_clock),
    .enable     (frame_end || pick_merge),
    .test_enable(scan_en),
    .gclk       (merges_clock)
  );

  always_ff @(posedge merges_clock or negedge rst_n) begin
    if (!rst_n) begin
      merges <= 16'd0;
    end else begin
      merges <= (frame_end ? 16'd0 : merges) + {15'd0, pick_merge};
    end
  end

  icr_clock_gate rehits_gate (
    .clk        (merge_clock),
    .enable     (frame_end || pick_rehit),
    .test_enable(scan_en),
    .gclk       (rehits_clock)
  );

  always_ff @(posedge rehits_clock or negedge rst_n) begin
    if (!rst_n) begin
      rehits <= 16'd0;
    end else begin
      rehits <= (frame_end ? 16'd0 : rehits) + {15'd0, pick_rehit};
    end
  end

  icr_clock_gate overflows_gate (
    .clk        (merge_clock),
    .enable     (frame_end || keep_overflow),
    .test_enable(scan_en),
    .gclk       (overflows_clock)
  );

  always_ff @(posedge overflows_clock or negedge rst_n) begin
    if (!rst_n) begin
      overflows <= 16'd0;
    end else begin
      overflows <= (frame_end ? 16'd0 : overflows) + {15'd0, keep_overflow};
    end
  end

  icr_clock_gate discards_gate (
    .clk        (merge_clock),
    .enable     (frame_end || discard_valid),
    .test_enable(scan_en),
    .gclk       (discards_clock)
  );

  always_ff @(posedge discards_clock or negedge rst_n) begin
    if (!rst_n) begin
      discards <= 16'd0;
    end else begin
      discards <= (frame_end ? 16'd0 : discards) + (discard_valid ? {7'd0, discard_count} : 16'd0);
    end
  end

endmodule
