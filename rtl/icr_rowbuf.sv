// Kept events of the open row, one ring of slots per tile.
module icr_rowbuf
  import icr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           insert_valid,
  input  logic [7:0]                     insert_column,
  input  logic [9:0]                     insert_charge,
  input  logic                           clear,          // row close at this edge
  output logic                           overflow,
  output logic                           nonempty,
  output logic [TILES-1:0][BANK_WIDTH-1:0] write_data
);

  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);

  logic                   rowbuf_clock;
  logic [COUNT_WIDTH-1:0] count [TILES];
  logic [TILES-1:0]       insert_here;
  logic [TILES-1:0]       full;
  logic [TILES-1:0]       occupied;

  // REGION GATE
  // Clearing an empty buffer changes nothing. A close opens the region
  // only when the row kept events.
  icr_clock_gate rowbuf_gate (
    .clk        (clk),
    .enable     (insert_valid || (clear && nonempty)),
    .test_enable(scan_en),
    .gclk       (rowbuf_clock)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : tiles
    logic                   tile_clock;
    logic [COUNT_WIDTH-1:0] position;
    logic                   shift;
    logic [14:0]            slots [RING_DEPTH];   // {column in tile, charge}

    assign insert_here[tile] = insert_valid && (insert_column[7:5] == 3'(tile));
    assign full[tile]        = (count[tile] == COUNT_WIDTH'(RING_DEPTH));
    assign occupied[tile]    = (count[tile] != '0);
    assign position          = clear ? '0 : count[tile];

    // Count
    always_ff @(posedge rowbuf_clock or negedge rst_n) begin
      if (!rst_n) begin
        count[tile] <= '0;
      end else if (clear) begin
        count[tile] <= COUNT_WIDTH'(insert_here[tile]);
      end else if (insert_here[tile] && !full[tile]) begin
        count[tile] <= count[tile] + 1'b1;
      end
    end

    // Slots
    // A kept event beyond the ring drops slot 0 and the others shift down,
    // so that slot 0 stays the oldest.
    icr_clock_gate tile_gate (
      .clk        (rowbuf_clock),
      .enable     (insert_here[tile]),
      .test_enable(scan_en),
      .gclk       (tile_clock)
    );

    assign shift = full[tile] && !clear;

    for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : slot_groups
      logic        slot_clock;
      logic [14:0] slot_value;

      icr_clock_gate slot_gate (
        .clk        (tile_clock),
        .enable     (shift || (position == COUNT_WIDTH'(slot))),
        .test_enable(scan_en),
        .gclk       (slot_clock)
      );

      if (slot < RING_DEPTH - 1) begin : shifting
        always_ff @(posedge slot_clock) begin
          slot_value <= shift ? slots[slot + 1] : {insert_column[4:0], insert_charge};
        end
      end else begin : newest
        always_ff @(posedge slot_clock) begin
          slot_value <= {insert_column[4:0], insert_charge};
        end
      end

      assign slots[slot] = slot_value;
    end

    // Bank word, empty slots zero
    for (genvar slot = 0; slot < RING_DEPTH; slot++) begin : words
      assign write_data[tile][SLOT_WIDTH*slot +: SLOT_WIDTH] =
        (COUNT_WIDTH'(slot) < count[tile]) ? {1'b0, slots[slot]} : {SLOT_WIDTH{1'b0}};
    end
  end

  assign overflow = |(insert_here & full) && !clear;
  assign nonempty = |occupied;

endmodule
