// Inter-frame coincidence rejector for one 256x256 quadrant.
module icr
  import icr_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_ring_n,
  input  logic        evt_in_valid,
  output logic        evt_in_ready,
  input  logic [31:0] evt_in_data,
  output logic        link_out_valid,
  input  logic        link_out_ready,
  output logic [63:0] link_out_data,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic link_reset_n;
  logic ring_reset_n;

  // INPUT AND ISSUE
  logic        input_enable;
  logic        head_valid;
  logic [31:0] head_data;
  logic [1:0]  head_even;
  logic [1:0]  head_odd;
  logic [1:0]  gather_row;
  logic        close_needed;
  logic        close_rides;
  logic [7:0]  open_row;
  logic [5:0]  open_tag;
  logic        issue_beat;
  logic        issue_close;
  logic        frame_start;

  // ROW CLOSE
  logic        close_now;
  logic        close_next;
  logic [1:0]  close_next_entry;
  logic        load_occupied;
  logic [5:0]  load_tag;
  logic        frame_end;
  logic [5:0]  frame_tag;

  // WINDOW
  logic [2:0][1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0]        gather_slots;
  logic [2:0]                                             gather_valid;
  logic [ENTRIES-1:0]                                     entry_valid;
  logic [2:0][5:0]                                        gather_tag;
  logic                                                   merge_valid;
  logic [ENTRIES-1:0]                                     merge_entry;
  logic [TILES-1:0]                                       merge_tile;
  logic [RING_DEPTH-1:0]                                  merge_slot;
  logic [9:0]                                             merge_charge;

  // ROW BUFFER
  logic                                                   keep_valid;
  logic [7:0]                                             keep_column;
  logic [9:0]                                             keep_charge;
  logic                                                   keep_overflow;
  logic                                                   rowbuf_nonempty;
  logic [TILES-1:0][BANK_WIDTH-1:0]                       rowbuf_data;

  // BANKS
  logic                                                   bank_enable_next;
  logic                                                   bank_load_read_next;
  logic [7:0]                                             bank_read_address;
  logic                                                   bank_read_enable;
  logic                                                   bank_load_write_next;
  logic [7:0]                                             bank_write_address;
  logic                                                   bank_write_enable;
  logic [TILES-1:0][BANK_WIDTH-1:0]                       capture_data;

  // RETIREMENT
  logic                                                   retire_load;
  logic [1:0]                                             retire_entry;
  logic [7:0]                                             retire_row;
  logic [TILES-1:0][RING_DEPTH-1:0][SLOT_WIDTH-1:0]       retire_slots;
  logic                                                   retire_valid;
  logic [5:0]                                             retire_tag;
  logic [ROW_COUNT_WIDTH-1:0]                             retire_count;
  logic                                                   retire_can_take;
  logic                                                   retire_free;
  logic                                                   wr_valid;
  logic                                                   wr_ready;
  logic [63:0]                                            wr_data;
  logic                                                   wr_flushing;
  logic                                                   discard_valid;
  logic [8:0]                                             discard_count;

  // CONFIGURATION AND COUNTERS
  logic        cfg_merge_enable;
  logic [9:0]  cfg_ceiling;
  logic        cfg_ready;
  logic [15:0] merges;
  logic [15:0] rehits;
  logic [15:0] overflows;
  logic [15:0] discards;

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // =========================================================================
  // RESETS
  // =========================================================================

  icr_reset_sync core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  icr_reset_sync link_reset_sync (
    .clk      (clk_link),
    .rst_in_n (rst_link_n),
    .test_mode(test_mode),
    .rst_out_n(link_reset_n)
  );

  icr_reset_sync ring_reset_sync (
    .clk      (clk_ring),
    .rst_in_n (rst_ring_n),
    .test_mode(test_mode),
    .rst_out_n(ring_reset_n)
  );

  // =========================================================================
  // CORE PIPELINE
  // =========================================================================

  icr_input event_input (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .enable      (input_enable),
    .evt_in_valid(evt_in_valid),
    .evt_in_ready(evt_in_ready),
    .evt_in_data (evt_in_data),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_even   (head_even),
    .head_odd    (head_odd),
    .gather_row  (gather_row),
    .close_needed(close_needed),
    .close_rides (close_rides),
    .open_row    (open_row),
    .open_tag    (open_tag),
    .issue_beat  (issue_beat),
    .issue_close (issue_close),
    .frame_start (frame_start)
  );

  icr_sequencer sequencer (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .cfg_ready           (cfg_ready),
    .fifo_flushing       (wr_flushing),
    .input_enable        (input_enable),
    .head_valid          (head_valid),
    .close_needed        (close_needed),
    .close_rides         (close_rides),
    .open_row            (open_row),
    .open_tag            (open_tag),
    .retire_can_take     (retire_can_take),
    .retire_free         (retire_free),
    .issue_beat          (issue_beat),
    .issue_close         (issue_close),
    .rowbuf_nonempty     (rowbuf_nonempty),
    .pick_keep           (keep_valid),
    .entry_valid         (entry_valid),
    .close_now           (close_now),
    .close_next          (close_next),
    .close_next_entry    (close_next_entry),
    .load_occupied       (load_occupied),
    .load_tag            (load_tag),
    .frame_end           (frame_end),
    .frame_tag           (frame_tag),
    .retire_load         (retire_load),
    .retire_entry        (retire_entry),
    .retire_valid        (retire_valid),
    .retire_row          (retire_row),
    .bank_enable_next    (bank_enable_next),
    .bank_load_read_next (bank_load_read_next),
    .bank_read_address   (bank_read_address),
    .bank_read_enable    (bank_read_enable),
    .bank_load_write_next(bank_load_write_next),
    .bank_write_address  (bank_write_address),
    .bank_write_enable   (bank_write_enable)
  );

  icr_merge merge (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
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
    .merge_valid     (merge_valid),
    .merge_entry     (merge_entry),
    .merge_tile      (merge_tile),
    .merge_slot      (merge_slot),
    .merge_charge    (merge_charge),
    .keep_valid      (keep_valid),
    .keep_column     (keep_column),
    .keep_charge     (keep_charge),
    .keep_overflow   (keep_overflow),
    .frame_end       (frame_end),
    .discard_valid   (discard_valid),
    .discard_count   (discard_count),
    .merges          (merges),
    .rehits          (rehits),
    .overflows       (overflows),
    .discards        (discards)
  );

  icr_window window (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .gather_row     (gather_row),
    .gather_even    (head_even),
    .gather_odd     (head_odd),
    .gather_slots   (gather_slots),
    .gather_valid   (gather_valid),
    .gather_tag     (gather_tag),
    .retire_entry   (retire_entry),
    .retire_slots   (retire_slots),
    .entry_valid    (entry_valid),
    .retire_tag     (retire_tag),
    .retire_count   (retire_count),
    .merge_valid    (merge_valid),
    .merge_entry    (merge_entry),
    .merge_tile     (merge_tile),
    .merge_slot     (merge_slot),
    .merge_charge   (merge_charge),
    .load_next      (close_next),
    .load_next_entry(close_next_entry),
    .load_occupied  (load_occupied),
    .load_tag       (load_tag),
    .load_data      (capture_data)
  );

  icr_rowbuf rowbuf (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .insert_valid (keep_valid),
    .insert_column(keep_column),
    .insert_charge(keep_charge),
    .clear        (close_now),
    .overflow     (keep_overflow),
    .nonempty     (rowbuf_nonempty),
    .write_data   (rowbuf_data)
  );

  // =========================================================================
  // BANKS
  // =========================================================================

  for (genvar tile = 0; tile < TILES; tile++) begin : banks
    icr_bank bank (
      .clk            (clk_core),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .enable_next    (bank_enable_next),
      .load_read_next (bank_load_read_next),
      .read_address   (bank_read_address),
      .read_enable    (bank_read_enable),
      .load_write_next(bank_load_write_next),
      .write_address  (bank_write_address),
      .write_enable   (bank_write_enable),
      .write_data     (rowbuf_data[tile]),
      .capture_data   (capture_data[tile])
    );
  end

  // =========================================================================
  // OUTPUT
  // =========================================================================

  icr_retire retire (
    .clk       (clk_core),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .load      (retire_load),
    .load_row  (retire_row),
    .load_valid(retire_valid),
    .load_tag  (retire_tag),
    .load_count(retire_count),
    .load_slots(retire_slots),
    .can_take  (retire_can_take),
    .free      (retire_free),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data)
  );

  icr_fifo output_fifo (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .clk_link      (clk_link),
    .rst_link_n    (link_reset_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_flushing   (wr_flushing),
    .discard_valid (discard_valid),
    .discard_count (discard_count),
    .link_out_valid(link_out_valid),
    .link_out_ready(link_out_ready),
    .link_out_data (link_out_data)
  );

  // =========================================================================
  // REGISTER RING
  // =========================================================================

  icr_ring ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .cfg_merge_enable(cfg_merge_enable),
    .cfg_ceiling     (cfg_ceiling),
    .cfg_ready       (cfg_ready),
    .snap_valid      (frame_end),
    .snap_merges     (merges),
    .snap_rehits     (rehits),
    .snap_overflows  (overflows),
    .snap_discards   (discards),
    .snap_tag        (frame_tag)
  );

endmodule
