module bank_proof
  import icr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_ready,
  input  logic                  fifo_flushing,
  input  logic                  head_valid,
  input  logic                  close_needed,
  input  logic                  close_rides,
  input  logic [7:0]            open_row,
  input  logic [5:0]            open_tag,
  input  logic                  retire_can_take,
  input  logic                  retire_free,
  input  logic                  rowbuf_nonempty,
  input  logic                  pick_keep,
  input  logic [3:0]            entry_valid,
  input  logic [BANK_WIDTH-1:0] write_data
);

  logic                  started = 1'b0;
  logic                  close_next;
  logic                  load_occupied;
  logic                  bank_enable_next;
  logic                  bank_load_read_next;
  logic [7:0]            bank_read_address;
  logic                  bank_read_enable;
  logic                  bank_load_write_next;
  logic [7:0]            bank_write_address;
  logic                  bank_write_enable;
  logic [BANK_WIDTH-1:0] capture_data;

  // The sequencer schedules the bank and decides when the window reads the
  // capture, so it is kept with its own inputs free.
  icr_sequencer sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_ready           (cfg_ready),
    .fifo_flushing       (fifo_flushing),
    .input_enable        (),
    .head_valid          (head_valid),
    .close_needed        (close_needed),
    .close_rides         (close_rides),
    .open_row            (open_row),
    .open_tag            (open_tag),
    .retire_can_take     (retire_can_take),
    .retire_free         (retire_free),
    .issue_beat          (),
    .issue_close         (),
    .rowbuf_nonempty     (rowbuf_nonempty),
    .pick_keep           (pick_keep),
    .entry_valid         (entry_valid),
    .close_now           (),
    .close_next          (close_next),
    .close_next_entry    (),
    .load_occupied       (load_occupied),
    .load_tag            (),
    .frame_end           (),
    .frame_tag           (),
    .retire_load         (),
    .retire_entry        (),
    .retire_valid        (),
    .retire_row          (),
    .bank_enable_next    (bank_enable_next),
    .bank_load_read_next (bank_load_read_next),
    .bank_read_address   (bank_read_address),
    .bank_read_enable    (bank_read_enable),
    .bank_load_write_next(bank_load_write_next),
    .bank_write_address  (bank_write_address),
    .bank_write_enable   (bank_write_enable)
  );

  icr_bank bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable_next    (bank_enable_next),
    .load_read_next (bank_load_read_next),
    .read_address   (bank_read_address),
    .read_enable    (bank_read_enable),
    .load_write_next(bank_load_write_next),
    .write_address  (bank_write_address),
    .write_enable   (bank_write_enable),
    .write_data     (write_data),
    .capture_data   (capture_data)
  );

  // SHADOW
  // Loads at every edge of the bank region clock, as before its own gate
  logic [BANK_WIDTH-1:0] capture_shadow;

  always_ff @(posedge bank.bank_clock) begin
    capture_shadow <= bank.read_data;
  end

  // ASSUMPTIONS
  // Reset is asserted before the first edge and is free after it. The
  // sequencer's inputs, scan_en and the write data are free at every step,
  // and the macro's read word takes any value at each edge of its clock.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // READER
  // The window's fill strobes: an entry takes the capture (slots and count)
  // at the edge after close_next with load_occupied set. Exactly one entry
  // matches close_next_entry, so their OR is this flop.
  logic fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
    end else begin
      fill <= close_next && load_occupied;
    end
  end

  always_comb begin
    if (fill) begin
      capture_taken: assert (capture_data == capture_shadow);
    end
  end

  // Induction cannot see back to the read of a capture that waits through
  // idle rows, so a capture that the window may still take must equal the
  // shadow while the bank is idle. It is proved like the reader's check.
  always_comb begin
    if (load_occupied && !bank.enable) begin
      capture_waiting: assert (capture_data == capture_shadow);
    end
  end

endmodule
