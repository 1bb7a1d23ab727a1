// Four stored rows of all tiles, circular by row, with gather and retire reads.
module icr_window
  import icr_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_en,

  // Gather read for the head beat
  input  logic [1:0]                                      gather_row,     // row r, low bits
  input  logic [1:0]                                      gather_even,    // even tile / 2
  input  logic [1:0]                                      gather_odd,     // odd tile / 2
  output logic [2:0][1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0] gather_slots,   // rows r-1..r+1, even and odd tile
  output logic [2:0]                                      gather_valid,
  output logic [2:0][5:0]                                 gather_tag,

  // Retire read
  input  logic [1:0]                                      retire_entry,
  output logic [TILES-1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0] retire_slots,
  output logic [ENTRIES-1:0]                              entry_valid,    // entry holds a stored row
  output logic [5:0]                                      retire_tag,
  output logic [ROW_COUNT_WIDTH-1:0]                      retire_count,

  // Merge write-back
  input  logic                                            merge_valid,
  input  logic [ENTRIES-1:0]                              merge_entry,    // one-hot
  input  logic [TILES-1:0]                                merge_tile,     // one-hot
  input  logic [RING_DEPTH-1:0]                           merge_slot,     // one-hot
  input  logic [9:0]                                      merge_charge,

  // Prefetched row load at a row close, announced a cycle ahead
  input  logic                                            load_next,
  input  logic [1:0]                                      load_next_entry,
  input  logic                                            load_occupied,  // with load_next
  input  logic [5:0]                                      load_tag,       // at the load
  input  logic [TILES-1:0][BANK_WIDTH-1:0]                load_data
);

  logic                                  window_clock;
  logic [ENTRIES-1:0]                    load_strobe;    // entry loads at the next edge
  logic [ENTRIES-1:0]                    fill_strobe;    // and the row it takes is occupied
  logic                                  load_valid;
  logic [RING_DEPTH-1:0][SLOT_WIDTH-1:0] slots [ENTRIES][TILES];
  logic [5:0]                            entry_tag [ENTRIES];
  logic [ROW_COUNT_WIDTH-1:0]            entry_count [ENTRIES];
  logic [ROW_COUNT_WIDTH-1:0]            load_count;
  logic [1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0] parity_slots [ENTRIES];

  // LOAD STROBES
  // Flops per entry, registered a cycle ahead, drive the wide load of that
  // entry and its gates. An empty row into an entry that is already empty
  // changes nothing and strobes nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_strobe <= '0;
      fill_strobe <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        load_strobe[entry] <= load_next && (load_next_entry == 2'(entry)) && (load_occupied || entry_valid[entry]);
        fill_strobe[entry] <= load_next && (load_next_entry == 2'(entry)) && load_occupied;
      end
    end
  end

  assign load_valid = |load_strobe;

  // REGION GATE
  icr_clock_gate window_gate (
    .clk        (clk),
    .enable     (load_valid || merge_valid),
    .test_enable(scan_en),
    .gclk       (window_clock)
  );

  // SLOTS
  // Each entry and tile has its own gate, opened by a load of an occupied
  // row or by a merge into that tile. An empty row only clears the entry's
  // valid bit, so blanked frames leave the slots still.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : entries
    for (genvar tile = 0; tile < TILES; tile++) begin : tiles
      logic                                  load_hit;
      logic                                  merge_hit;
      logic                                  tile_clock;
      logic [RING_DEPTH-1:0][SLOT_WIDTH-1:0] tile_slots;

      assign load_hit  = fill_strobe[entry];
      assign merge_hit = merge_valid && merge_entry[entry] && merge_tile[tile];

      icr_clock_gate tile_gate (
        .clk        (window_clock),
        .enable     (load_hit || merge_hit),
        .test_enable(scan_en),
        .gclk       (tile_clock)
      );

      always_ff @(posedge tile_clock) begin
        for (int slot = 0; slot < RING_DEPTH; slot++) begin
          if (load_hit) begin
            tile_slots[slot] <= load_data[tile][SLOT_WIDTH*slot +: SLOT_WIDTH];
          end else if (merge_slot[slot]) begin
            tile_slots[slot][15]  <= 1'b1;
            tile_slots[slot][9:0] <= merge_charge;
          end
        end
      end

      assign slots[entry][tile] = tile_slots;
    end
  end

  // ENTRY STATE
  always_comb begin
    load_count = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < RING_DEPTH; slot++) begin
        load_count = load_count + ROW_COUNT_WIDTH'(load_data[tile][SLOT_WIDTH*slot +: 10] != 10'd0);
      end
    end
  end

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (load_strobe[entry]) begin
          entry_valid[entry] <= fill_strobe[entry];
        end
      end
    end
  end

  always_ff @(posedge window_clock) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (fill_strobe[entry]) begin
        entry_tag[entry]   <= load_tag;
        entry_count[entry] <= load_count;
      end
    end
  end

  // GATHER READ
  // The two tiles that columns c-1 to c+1 touch are always one even and one
  // odd tile, so each is a four-way choice per entry.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : parity
    assign parity_slots[entry][0] = slots[entry][{gather_even, 1'b0}];
    assign parity_slots[entry][1] = slots[entry][{gather_odd, 1'b1}];
  end

  for (genvar offset = 0; offset < 3; offset++) begin : rows
    logic [1:0] entry;

    assign entry                = gather_row + 2'(offset) - 2'd1;
    assign gather_slots[offset] = parity_slots[entry];
    assign gather_valid[offset] = entry_valid[entry];
    assign gather_tag[offset]   = entry_tag[entry];
  end

  // RETIRE READ
  for (genvar tile = 0; tile < TILES; tile++) begin : retire_tiles
    assign retire_slots[tile] = slots[retire_entry][tile];
  end

  assign retire_tag   = entry_tag[retire_entry];
  assign retire_count = entry_count[retire_entry];

endmodule
