// Row close, window advance, bank schedule and row occupancy map.
module icr_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Start after a core reset
  input  logic        cfg_ready,
  input  logic        fifo_flushing,
  output logic        input_enable,

  // Issue into S1
  input  logic        head_valid,
  input  logic        close_needed,
  input  logic        close_rides,
  input  logic [7:0]  open_row,
  input  logic [5:0]  open_tag,
  input  logic        retire_can_take,
  input  logic        retire_free,
  output logic        issue_beat,
  output logic        issue_close,

  // Row close, taking effect at the next edge
  input  logic        rowbuf_nonempty,
  input  logic        pick_keep,
  input  logic [3:0]  entry_valid,      // window entries that hold a stored row
  output logic        close_now,
  output logic        close_next,       // a close takes effect at the edge after next
  output logic [1:0]  close_next_entry, // window entry it frees for the prefetched row
  output logic        load_occupied,
  output logic [5:0]  load_tag,
  output logic        frame_end,
  output logic [5:0]  frame_tag,
  output logic        retire_load,
  output logic [1:0]  retire_entry,
  output logic        retire_valid,     // the entry holds a stored row
  output logic [7:0]  retire_row,

  // Bank schedule
  output logic        bank_enable_next,
  output logic        bank_load_read_next,
  output logic [7:0]  bank_read_address,
  output logic        bank_read_enable,
  output logic        bank_load_write_next,
  output logic [7:0]  bank_write_address,
  output logic        bank_write_enable
);

  logic         core_up;

  logic         close_clock;
  logic         close_busy;

  logic         close_retires;
  logic         close_allowed;

  logic         close_a_valid;      // close token beside its rider in S2
  logic [7:0]   close_a_row;
  logic [5:0]   close_a_tag;
  logic         close_b_valid;      // close token in S3, executes at the next edge
  logic [7:0]   close_b_row;
  logic [5:0]   close_b_tag;
  logic         close_b_read;
  logic         read_a;
  logic         load_a;             // edge C loads a read or the write data
  logic         write_b;

  logic         capture_valid;
  logic [5:0]   capture_tag;
  logic [5:0]   stored_tag;
  logic         pending_last;
  logic         close_retire;
  logic         early_retire;
  logic         retire_next;
  logic [1:0]   retire_next_entry;
  logic [1:0]   close_entry;

  logic         write_phase;
  logic         write_phase_enable;

  logic         occupancy_clock;
  logic         occupancy_enable;
  logic [255:0] occupancy;
  logic         occupied_b;

  // START
  // The port opens once the FIFO flush and the configuration transfer
  // that follow a core reset are both done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else if (cfg_ready && !fifo_flushing) begin
      core_up <= 1'b1;
    end
  end

  assign input_enable = core_up;

  // ISSUE
  // A close is issued only when it can then complete on time: no other
  // close within two cycles, so that the prefetch capture and the bank
  // registers are free, and a retire unit that will have taken its row.
  assign close_retires = (open_row != 8'd0) || pending_last;
  assign close_allowed = !close_a_valid && !close_b_valid && (retire_can_take || !close_retires);
  assign issue_close   = head_valid && core_up && close_needed && close_allowed;
  assign issue_beat    = head_valid && core_up && (!close_needed || (close_allowed && close_rides));

  // CLOSE PIPELINE
  // Every register below changes only while a close is issued or on its
  // way, or while row 255 waits to retire. The group has its own gate and
  // stays shut between rows.
  assign close_busy = issue_close || close_a_valid || close_b_valid || write_phase || pending_last;

  icr_clock_gate close_gate (
    .clk        (clk),
    .enable     (close_busy),
    .test_enable(scan_en),
    .gclk       (close_clock)
  );

  // The close of row 255 ends the frame; its strobe is a flop because it
  // clears the counters and starts the snapshot.
  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      close_a_valid <= 1'b0;
      close_b_valid <= 1'b0;
      frame_end     <= 1'b0;
    end else begin
      close_a_valid <= issue_close;
      close_b_valid <= close_a_valid;
      frame_end     <= close_a_valid && (close_a_row == 8'd255);
    end
  end

  always_ff @(posedge close_clock) begin
    if (issue_close) begin
      close_a_row <= open_row;
      close_a_tag <= open_tag;
    end
    if (close_a_valid) begin
      close_b_row  <= close_a_row;
      close_b_tag  <= close_a_tag;
      close_b_read <= read_a;
    end
  end

  assign read_a  = occupancy[close_a_row + 8'd4];
  assign write_b = rowbuf_nonempty;

  // CLOSE
  assign close_now        = close_b_valid;
  assign close_next       = close_a_valid;
  assign close_next_entry = close_a_row[1:0] - 2'd1;
  assign frame_tag        = close_b_tag;

  // Prefetched row in the capture registers
  // Rows r+4 of the closes of rows 252 to 255 are rows 0 to 3 of the frame
  // now closing, so they carry its tag.
  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_tag   <= 6'd0;
      stored_tag    <= 6'd0;
    end else if (close_b_valid) begin
      capture_valid <= close_b_read;
      capture_tag   <= (close_b_row >= 8'd252) ? close_b_tag : stored_tag;
      if (frame_end) begin
        stored_tag <= close_b_tag;
      end
    end
  end

  assign load_occupied = capture_valid;
  assign load_tag      = capture_tag;

  // Row r-1 to the retire unit
  // The close of row 255 retires row 254 and marks row 255, which leaves
  // as soon as the retire unit is free, and at the latest with the close
  // of row 0, whose entry it holds.
  assign close_retire = close_b_valid && ((close_b_row != 8'd0) || pending_last);
  assign early_retire = pending_last && !close_b_valid && retire_free;
  assign retire_load  = close_retire || early_retire;
  assign retire_entry = close_entry;
  assign retire_row   = early_retire ? 8'd255 : (close_b_row - 8'd1);

  // Entry of the close in S3, then entry 3 for row 255 after the frame
  // end, and whether it holds a stored row. The entry moves only to one
  // that holds a row, which keeps the wide retire read still on blanked
  // frames. No load changes that entry's valid bit before it retires.
  assign retire_next       = close_a_valid || frame_end;
  assign retire_next_entry = close_a_valid ? close_next_entry : 2'd3;

  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else if (retire_next) begin
      retire_valid <= entry_valid[retire_next_entry];
    end
  end

  always_ff @(posedge close_clock) begin
    if (retire_next && entry_valid[retire_next_entry]) begin
      close_entry <= retire_next_entry;
    end
  end

  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_last <= 1'b0;
    end else if (frame_end) begin
      pending_last <= 1'b1;
    end else if (early_retire || close_retire) begin
      pending_last <= 1'b0;
    end
  end

  // BANK SCHEDULE
  // Edge C of the close loads the read of row r+4 and the write data,
  // C+1 reads and loads the write of row r, C+2 writes and captures.
  // The enable for each edge is registered one cycle ahead beside the
  // bank gates, so it is decoded from the close token two cycles ahead.
  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_phase        <= 1'b0;
      write_phase_enable <= 1'b0;
    end else begin
      write_phase <= close_b_valid && (close_b_read || write_b);
      if (close_b_valid) begin
        write_phase_enable <= write_b;
      end
    end
  end

  // A close of an empty row with no stored row to read leaves the banks
  // and their phase flops alone.
  assign load_a = close_a_valid && (read_a || rowbuf_nonempty || pick_keep);

  assign bank_enable_next     = load_a
                              || (close_b_valid && (close_b_read || write_b))
                              || write_phase;
  assign bank_load_read_next  = load_a;
  assign bank_read_address    = close_b_row + 8'd4;
  assign bank_read_enable     = close_b_read;
  assign bank_load_write_next = close_b_valid && (close_b_read || write_b);
  assign bank_write_address   = close_b_row;
  assign bank_write_enable    = write_phase_enable;

  // OCCUPANCY MAP
  // The map is clocked only when the closing row changes its bit, so
  // blanked frames leave it still.
  assign occupied_b       = occupancy[close_b_row];
  assign occupancy_enable = close_b_valid && (occupied_b != write_b);

  icr_clock_gate occupancy_gate (
    .clk        (clk),
    .enable     (occupancy_enable),
    .test_enable(scan_en),
    .gclk       (occupancy_clock)
  );

  always_ff @(posedge occupancy_clock or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy[close_b_row] <= write_b;
    end
  end

endmodule
