// Compaction of a retiring row into output words of two events each.
module icr_retire
  import icr_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_en,
  input  logic                                             load,
  input  logic [7:0]                                       load_row,
  input  logic                                             load_valid,
  input  logic [5:0]                                       load_tag,
  input  logic [ROW_COUNT_WIDTH-1:0]                       load_count,
  input  logic [TILES-1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0] load_slots,
  output logic                                             can_take,   // a close three edges ahead finds room
  output logic                                             free,       // a load at the next edge finds room
  output logic                                             wr_valid,
  input  logic                                             wr_ready,
  output logic [63:0]                                      wr_data
);

  localparam int WORDS_WIDTH = $clog2(ROW_SLOTS / 2 + 1);

  logic                        retire_load;
  logic                        retire_clock;
  logic                        row_clock;
  logic                        pending_clock;

  logic [ROW_SLOTS-1:0]        pending;
  logic [14:0]                 events [ROW_SLOTS];   // {column in tile, charge}
  logic [7:0]                  row;
  logic [5:0]                  tag;
  logic [WORDS_WIDTH-1:0]      words_left;

  logic [ROW_SLOTS-1:0]        first;
  logic [ROW_SLOTS-1:0]        second;
  logic                        second_found;
  logic [7:0]                  first_column;
  logic [9:0]                  first_charge;
  logic [7:0]                  second_column;
  logic [9:0]                  second_charge;
  logic [63:0]                 word;
  logic                        emit;

  logic [63:0]                 queue [QUEUE_DEPTH];
  logic [1:0]                  queue_write;
  logic [1:0]                  queue_read;
  logic [2:0]                  queue_count;
  logic                        pop;

  // REGION GATE
  // A close of an empty stored row loads nothing and leaves the region
  // shut. The pending flags are don't-care while no word is left.
  assign retire_load = load && load_valid;

  icr_clock_gate retire_gate (
    .clk        (clk),
    .enable     (retire_load || (words_left != '0) || (queue_count != 3'd0)),
    .test_enable(scan_en),
    .gclk       (retire_clock)
  );

  // ROW BUFFER
  icr_clock_gate pending_gate (
    .clk        (retire_clock),
    .enable     (load || emit),
    .test_enable(scan_en),
    .gclk       (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= '0;
      words_left <= '0;
    end else if (load) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int slot = 0; slot < RING_DEPTH; slot++) begin
          pending[tile*RING_DEPTH + slot] <= load_valid && (load_slots[tile][slot][9:0] != 10'd0);
        end
      end
      words_left <= load_valid ? WORDS_WIDTH'((load_count + 1'b1) >> 1) : '0;
    end else begin
      pending    <= pending & ~first & ~second;
      words_left <= words_left - 1'b1;
    end
  end

  // Row data, clocked only by the load of a stored row
  icr_clock_gate row_gate (
    .clk        (retire_clock),
    .enable     (retire_load),
    .test_enable(scan_en),
    .gclk       (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row <= load_row;
    tag <= load_tag;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < RING_DEPTH; slot++) begin
        events[tile*RING_DEPTH + slot] <= load_slots[tile][slot][14:0];
      end
    end
  end

  // PACKING
  // Tile order then slot order is the order of the index. The first two
  // pending slots are found per tile and then across tiles, to keep the
  // search shallow.
  always_comb begin
    logic [TILES-1:0] tile_any;
    logic [TILES-1:0] tile_two;
    logic [TILES-1:0] tile_first;
    logic [TILES-1:0] tile_next;
    logic [RING_DEPTH-1:0] slot_first [TILES];
    logic [RING_DEPTH-1:0] slot_second [TILES];
    logic seen_one;
    logic seen_two;
    logic first_has_two;

    for (int tile = 0; tile < TILES; tile++) begin
      logic below_one;
      logic below_two;
      below_one = 1'b0;
      below_two = 1'b0;
      for (int slot = 0; slot < RING_DEPTH; slot++) begin
        slot_first[tile][slot]  = pending[tile*RING_DEPTH + slot] && !below_one;
        slot_second[tile][slot] = pending[tile*RING_DEPTH + slot] && below_one && !below_two;
        below_two = below_two || (below_one && pending[tile*RING_DEPTH + slot]);
        below_one = below_one || pending[tile*RING_DEPTH + slot];
      end
      tile_any[tile] = below_one;
      tile_two[tile] = below_two;
    end

    seen_one = 1'b0;
    seen_two = 1'b0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_first[tile] = tile_any[tile] && !seen_one;
      tile_next[tile]  = tile_any[tile] && seen_one && !seen_two;
      seen_two = seen_two || (seen_one && tile_any[tile]);
      seen_one = seen_one || tile_any[tile];
    end
    first_has_two = |(tile_first & tile_two);

    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < RING_DEPTH; slot++) begin
        first[tile*RING_DEPTH + slot]  = tile_first[tile] && slot_first[tile][slot];
        second[tile*RING_DEPTH + slot] = (tile_first[tile] && slot_second[tile][slot])
                                      || (tile_next[tile] && !first_has_two && slot_first[tile][slot]);
      end
    end
    second_found = |second;
  end

  always_comb begin
    first_column  = '0;
    first_charge  = '0;
    second_column = '0;
    second_charge = '0;
    for (int index = 0; index < ROW_SLOTS; index++) begin
      if (first[index]) begin
        first_column = first_column | {3'(index / RING_DEPTH), events[index][14:10]};
        first_charge = first_charge | events[index][9:0];
      end
      if (second[index]) begin
        second_column = second_column | {3'(index / RING_DEPTH), events[index][14:10]};
        second_charge = second_charge | events[index][9:0];
      end
    end
  end

  assign word[31:0]  = {row, first_column, tag, first_charge};
  assign word[63:32] = second_found ? {row, second_column, tag, second_charge} : 32'd0;
  assign emit        = (words_left != '0) && (queue_count != 3'(QUEUE_DEPTH));

  // Room for the row now in the buffer, within the three edges before a
  // close that is issued now, even if the FIFO takes nothing meanwhile.
  assign can_take = (words_left <= WORDS_WIDTH'(3)) && ({1'b0, words_left} + (WORDS_WIDTH+1)'(queue_count) <= (WORDS_WIDTH+1)'(QUEUE_DEPTH));
  assign free     = (words_left == '0) || ((words_left == WORDS_WIDTH'(1)) && emit);

  // WORD QUEUE
  assign wr_valid = (queue_count != 3'd0);
  assign wr_data  = queue[queue_read];
  assign pop      = wr_valid && wr_ready;

  always_ff @(posedge retire_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (emit) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, emit} - {2'd0, pop};
    end
  end

  // Queue words, one gate per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entries
    logic        entry_clock;
    logic [63:0] entry_word;

    icr_clock_gate queue_gate (
      .clk        (retire_clock),
      .enable     (emit && (queue_write == 2'(entry))),
      .test_enable(scan_en),
      .gclk       (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= word;
    end

    assign queue[entry] = entry_word;
  end

endmodule
