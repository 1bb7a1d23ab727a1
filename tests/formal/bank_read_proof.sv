module bank_read_proof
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
  input  logic                  pick_merge,
  input  logic                  gather_event,
  input  logic [3:0]            entry_valid,
  input  logic [BANK_WIDTH-1:0] write_data
);

  logic                  started = 1'b0;
  logic                  bank_enable_next;
  logic                  bank_enable_after;
  logic                  bank_load_read_next;
  logic [7:0]            bank_read_address;
  logic                  bank_read_enable;
  logic                  bank_load_write_next;
  logic [7:0]            bank_write_address;
  logic                  bank_write_enable;
  logic                  bank_capture_next;
  logic [BANK_WIDTH-1:0] capture_data;

  // The sequencer with its inputs free, and one bank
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
    .pick_merge          (pick_merge),
    .gather_event        (gather_event),
    .entry_valid         (entry_valid),
    .close_now           (),
    .close_next          (),
    .close_next_entry    (),
    .load_occupied       (),
    .load_tag            (),
    .frame_end           (),
    .frame_tag           (),
    .retire_load         (),
    .retire_entry        (),
    .retire_valid        (),
    .retire_row          (),
    .retire_take_next    (),
    .bank_enable_next    (bank_enable_next),
    .bank_enable_after   (bank_enable_after),
    .bank_load_read_next (bank_load_read_next),
    .bank_read_address   (bank_read_address),
    .bank_read_enable    (bank_read_enable),
    .bank_load_write_next(bank_load_write_next),
    .bank_write_address  (bank_write_address),
    .bank_write_enable   (bank_write_enable),
    .bank_capture_next   (bank_capture_next)
  );

  icr_bank bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .enable_after   (bank_enable_after),
    .enable_next    (bank_enable_next),
    .load_read_next (bank_load_read_next),
    .read_address   (bank_read_address),
    .read_enable    (bank_read_enable),
    .load_write_next(bank_load_write_next),
    .capture_next   (bank_capture_next),
    .write_address  (bank_write_address),
    .write_enable   (bank_write_enable),
    .write_data     (write_data),
    .capture_data   (capture_data)
  );

  // ASSUMPTIONS
  // Reset is asserted before the first edge and is free after it. Functional mode holds scan_en low. The
  // sequencer's other inputs are free at every step.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // EDGES OF THE BANK
  // Sampled before each clk edge: the gate passes the edge when its enable is set, the macro is accessed when its
  // memory enable is set too, and the capture registers load when their phase is set.
  logic access;
  logic read;
  logic capture;

  assign access  = bank.enable && bank.memory_enable;
  assign read    = access && bank.read;
  assign capture = bank.enable && bank.load_capture;

  // The first access after a reset may repeat the one that the reset cut short
  logic repeat_allowed;
  logic read_last;
  logic read_earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_allowed <= 1'b1;
      read_last      <= 1'b0;
      read_earlier   <= 1'b0;
    end else begin
      if (bank.enable) begin
        repeat_allowed <= 1'b0;
      end
      read_last    <= read && !repeat_allowed;
      read_earlier <= read_last;
    end
  end

  // PROPERTY
  // No access at the edge after a read, a capture at the second edge after it, and no capture at any other edge
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      no_access_between: assert (!(read_last && access));
      capture_second: assert (!(read_earlier && !capture));
      capture_only_second: assert (!(capture && !read_earlier));
    end
  end

  // LEMMAS
  // Induction cannot see back to the reset, so these are proved beside the property. A read stays in the control
  // registers only while the bank's gate is open for it, or after a reset until the first edge that the gate
  // passes. The registered gate enables cover every flop of the close pipeline and of the bank's phase that is set,
  // so neither gate holds back the edge that clears it.
  always_comb begin
    if (started && rst_n) begin
      read_held: assert (!(bank.memory_enable && bank.read) || bank.enable || repeat_allowed);
      close_open_held: assert (sequencer.close_open || !(sequencer.close_a_valid || sequencer.close_b_valid
                                                         || sequencer.write_phase || sequencer.read_phase));
      phase_open_held: assert (bank.phase_open || !(sequencer.write_phase || bank.enable));
    end
  end

endmodule
